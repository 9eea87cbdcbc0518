# deliberate bad input: one capture flop's scan enable tied low
set block [ord::get_db_block]
set inst [$block findInst {u_rx_lane2/capture_high\[5\]$_DFF_N_}]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie]
set net [odb::dbNet_create $block case_tie_net]
[$tie findITerm L_LO] connect $net
[$inst findITerm SCE] disconnect
[$inst findITerm SCE] connect $net

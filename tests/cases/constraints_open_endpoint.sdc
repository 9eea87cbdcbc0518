# the partition's constraints with the clock pin of the kick_valid flop held
# constant, which leaves that flop's data input an endpoint without a clock
source constraints/tfb_channel.sdc
set_case_analysis 0 [get_pins {u_output/kick_valid$_DFF_PN0_/CLK}]

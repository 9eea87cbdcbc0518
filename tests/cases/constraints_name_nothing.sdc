# the partition's constraints with a port that the partition does not have
source constraints/tfb_channel.sdc
set_input_delay -clock core_clk 1.0 [get_ports sample_strobe]

source constraints/tfb_chip.sdc

# host_rxd[0] at one host_clk period past its 18.0 ns budget
if {$::MODE eq "func"} {
  set_input_delay -clock host_clk -max 58.0 [get_ports {host_rxd[0]}]
}

# constraints of the routes' bad-input test design (tests/cases/route_fault.v)
create_clock -name clk -period 10.0
set_input_delay 1.0 -clock clk [get_ports a]
set_output_delay 1.0 -clock clk [get_ports y]

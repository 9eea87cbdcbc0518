if {![info exists ::MODE]} {
  error "tfb_channel.sdc: set MODE to func or shift"
}
set mode $::MODE

# core clock
if {$mode eq "func"} {
  set period 8.5034
} else {
  set period 40.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
  # the scan mux and the chain head carry no functional path while test_mode and scan_en are low
  set_case_analysis 0 [get_ports {test_mode scan_en scan_in}]
} else {
  # shift runs with test_mode high; scan_en stays free so that both the chain and the capture paths are timed
  set_case_analysis 1 [get_ports test_mode]
}

# boundary electrical
# every input is driven by a repeater of the top, and every output sees one
# within 100 um; the timing views are written without the driver
set reset [get_ports core_rst_n]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "core_rst_n"} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
if {!([info exists ::VIEWS] && $::VIEWS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.025 $outputs

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "func"} {
  # every port is registered on both sides, so the top keeps 60% of the period
  # for its own clock-to-output, the buffered route through the lane column
  # and the 0.7 ns of skew allowed between its tree and this one
  set_input_delay {*}$outside -max 5.10 $inputs
  set_output_delay {*}$outside -max 5.10 $outputs
  # the reset reaches every flop of the partition, so its own buffer tree
  # across the strip keeps half the period, and the top drives it from a
  # register near the west edge
  set_input_delay {*}$outside -max 4.00 $reset
  # the top's registers may change right at the mean clock arrival
  set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -min 0.0 $outputs
} else {
  # shift budget of every port, as at the chip pins
  set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 10.0 $outputs
  set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -min 0.0 $outputs
}

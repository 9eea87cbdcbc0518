if {![info exists ::MODE]} {
  error "tfb_chip.sdc: set MODE to func or shift"
}
set mode $::MODE
set lanes {0 1 2 3}

# core clock
if {$mode eq "func"} {
  set core_period 8.5034
} else {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# adc, dac and host clocks
if {$mode eq "func"} {
  foreach lane $lanes {
    create_clock -name adc_clk$lane -period 34.0136 [get_ports adc_clk$lane]
  }
  create_clock -name host_clk -period 40.0 [get_ports host_clk]
  foreach lane $lanes {
    create_generated_clock -name dac_clk$lane -source [get_ports core_clk] -divide_by 4 \
      [get_ports dac_clk$lane]
  }
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} elseif {$mode eq "func"} {
  # a forwarded clock is compared with its data at the pins, and both pass
  # the same flop and pad, so its latency is taken from the cells even before the tree
  set_propagated_clock [get_clocks dac_clk*]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
set clock_muxes [get_cells *_clk_mux*/u_mux]
if {$mode eq "func"} {
  # test clock muxes pass the pad clocks, reset synchronizers are in use, and
  # the chain heads and scan_out carry no functional path
  set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
  # the timer keeps a mux's deselected arc under case analysis, so the core
  # clock on the test input of the adc and host clock muxes is cut here
  set_disable_timing -from A1 -to X $clock_muxes
} else {
  # the test clock muxes select the core_clk pad and the reset synchronizers
  # are bypassed; scan_en is held high, so the mode times the chains alone
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# board load and drive
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

if {$mode eq "shift"} {
  # every pin against the core_clk pin at 40 ns, but for the adc data pins
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match adc_data* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set_input_delay -clock core_clk -max 10.0 $inputs
  set_input_delay -clock core_clk -min 0.0 $inputs
  set_output_delay -clock core_clk -max 10.0 [all_outputs]
  set_output_delay -clock core_clk -min 0.0 [all_outputs]

  # the adc data pins reach only the capture flops, which take their scan
  # input while scan_en is high (check_shift_capture), so nothing that shifts
  # depends on them; they are bounded as asynchronous inputs, since a zero
  # hold at the pins would ask the whole tree's insertion of delay, more than
  # their 3.0 ns window in func leaves room for
  set_max_delay 10.0 -from [get_ports adc_data*]
  set_false_path -hold -from [get_ports adc_data*]
} else {
  # adc lanes
  # each byte is stable 3.0 ns either side of the edge that captures it, and
  # edges come half a period apart, so the latest arrival is 3.0 ns before
  # the next edge
  set adc_latest [expr {34.0136 / 2 - 3.0}]
  foreach lane $lanes {
    set pins [get_ports adc_data$lane*]
    set_input_delay -clock adc_clk$lane -max $adc_latest $pins
    set_input_delay -clock adc_clk$lane -min 3.0 $pins
    set_input_delay -clock adc_clk$lane -clock_fall -max $adc_latest -add_delay $pins
    set_input_delay -clock adc_clk$lane -clock_fall -min 3.0 -add_delay $pins
  }

  # dac lanes
  # each byte must be stable 7.0 ns either side of the dac clock edge at the pins
  foreach lane $lanes {
    set pins [get_ports dac_data$lane*]
    set_output_delay -clock dac_clk$lane -max 7.0 $pins
    set_output_delay -clock dac_clk$lane -min -7.0 $pins
    set_output_delay -clock dac_clk$lane -clock_fall -max 7.0 -add_delay $pins
    set_output_delay -clock dac_clk$lane -clock_fall -min -7.0 -add_delay $pins
  }

  # the dac data flops load one core cycle after each dac clock edge and one
  # before the next, never on the core edge that moves the clock, so the hold
  # check starts one core cycle after the edge that the timer assumes
  foreach lane $lanes {
    set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks dac_clk$lane]
  }

  # host link
  set_input_delay -clock host_clk -max 18.0 [get_ports host_rx*]
  set_input_delay -clock host_clk -min 0.0 [get_ports host_rx*]
  set_output_delay -clock host_clk -max 16.0 [get_ports host_tx*]
  set_output_delay -clock host_clk -min 0.0 [get_ports host_tx*]

  # clock crossings
  # the adc lanes hand words to core_clk through gray pointers and two-flop
  # synchronizers, and core_clk resets a lane through its reset synchronizer;
  # one core period bounds the skew between pointer bits and the word behind them
  foreach lane $lanes {
    set_max_delay 8.5034 -ignore_clock_latency -from [get_clocks adc_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks adc_clk$lane] -to [get_clocks core_clk]
    set_max_delay 8.5034 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk$lane]
  }

  # the host fifos cross both ways with gray pointers and two-flop synchronizers,
  # bounded by one core period for the same reason
  set_max_delay 8.5034 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
  set_max_delay 8.5034 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

  # reset
  # rst_n is asserted asynchronously and released through the reset
  # synchronizers, so it is bounded by one core period and has no hold check
  set_max_delay 8.5034 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

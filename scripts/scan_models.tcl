set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models $::env(MODELS)

# functions from the typical Liberty, which gives clock gates none, so a
# netlist that holds one fails to elaborate
yosys read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
yosys opt_clean -purge
yosys write_verilog -noattr $models.raw

set file [open $models.raw]
set text [read $file]
close $file
file delete $models.raw

# flops and latches update 100 ps after their edge, so that a flop behind a
# deeper branch of the clock tree still takes its neighbour's old value in a
# simulation that has no cell delays
set storage [regexp -all {\n  always } $text]
set updates [regexp -all {\n    (if|else)[^\n]*;} $text]
set delayed [regsub -all {(\n    (?:if|else)[^\n]*?) <?= ([^\n]*;)} $text {\1 <= #0.1 \2} text]
if {$storage < 14 || $updates != $delayed} {
  error "scan_models: $updates register updates in $storage always blocks, $delayed of them delayed"
}

set file [open $models w]
puts $file "`timescale 1ns / 1ps"
puts -nonewline $file $text
close $file
puts "scan_models: $delayed register updates delayed in $models"

#!/bin/bash
# Latency run: the testbench's latency test on the chip RTL and on the final
# netlists of both levels together, from the sign-off runs' own exports of the
# two layouts (gatesim/final/flat.sv of each level) and their cell and memory
# models, with the sign-off's Verilator options. The netlists run once from
# each of three random starts and once from all ones, the RTL once from a zero
# start, as the sign-off runs them. The table of phases and latencies is
# written by scripts/latency_table.py.
#
#   scripts/latency_run.sh SIGNOFF_DIR OUT
#
# SIGNOFF_DIR holds the whole sign-off runs of both levels (tfb_chip/ and
# tfb_channel/); OUT is emptied first. The RTL, testbench and model are the
# patched copies in build/src (make sources). Run from the project's root.
set -euo pipefail
so=$(realpath "$1")
out=$2
proj=$(pwd)
src=$proj/build/src
test -f "$src/rtl/patched" -a -f "$src/tb/patched" || { echo "FAIL latency run: $src holds no patched copies"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
for f in "$so/tfb_chip/bench/models.sv" "$so/tfb_chip/gatesim/final/flat.sv" \
         "$so/tfb_chip/gatesim/final/models.sv" "$so/tfb_channel/gatesim/final/flat.sv"; do
  test -s "$f" || { echo "FAIL latency run: $f is missing"; exit 1; }
done
opts=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench
      --top-module tfb_chip_tb -o bench --x-initial unique --x-assign unique --output-groups 4
      --output-split-cfuncs 1000 -I$src/model -I$src/tb)
tail=("$src/model/tfb_model.sv" "$src/tb/tfb_checker.sv" "$src/tb/tfb_chip_tb.sv")
args=(+test=latency +period_ns=8.5034)
build() {
  local name=$1; shift
  verilator "${opts[@]}" --Mdir "$out/$name/obj" "$@" "${tail[@]}" > "$out/$name/build.log" 2>&1
  make -s -C "$out/$name/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/$name/build.log" 2>&1
}
mkdir -p "$out/rtl" "$out/netlist"
build rtl -I$src/rtl -I$proj "$so/tfb_chip/bench/models.sv" "$src"/rtl/*.sv &
build netlist -I$proj "$so/tfb_chip/gatesim/final/flat.sv" "$so/tfb_channel/gatesim/final/flat.sv" \
  "$so/tfb_chip/gatesim/final/models.sv" &
wait %1 || { echo "FAIL latency run: the RTL bench did not build ($out/rtl/build.log)"; exit 1; }
wait %2 || { echo "FAIL latency run: the netlist bench did not build ($out/netlist/build.log)"; exit 1; }
"$out/rtl/obj/bench" +verilator+seed+1 "${args[@]}" > "$out/rtl.zero.log" 2>&1 &
for n in 1 2 3; do
  "$out/netlist/obj/bench" +verilator+seed+1 "${args[@]}" +verilator+rand+reset+2 +verilator+seed+$n \
    > "$out/netlist.seed$n.log" 2>&1 &
done
"$out/netlist/obj/bench" +verilator+seed+1 "${args[@]}" +verilator+rand+reset+1 > "$out/netlist.ones.log" 2>&1 &
fail=0
for job in $(jobs -p); do
  wait "$job" || fail=1
done
${PYTHON_EXE:-python3} "$proj/scripts/latency_table.py" "$out" || fail=1
exit $fail

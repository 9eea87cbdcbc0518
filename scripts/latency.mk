# inputs: the whole sign-off runs of both levels, whose gate-level exports the
# bench runs and whose layouts and parasitics the timer reads
LATENCY_SIGNOFF ?= build/signoff
LATENCY_CHIP ?= $(LATENCY_SIGNOFF)/tfb_chip
LATENCY_CHANNEL ?= $(LATENCY_SIGNOFF)/tfb_channel
LATENCY_SDC ?= constraints/tfb_chip.sdc
LATENCY ?= build/latency
# kept apart from LATENCY, which the bench run empties
LATENCY_DELAYS ?= $(LATENCY)_pins
LATENCY_TIMEOUT ?= 3600
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

LATENCY_CORNERS := slow_1p08V_125C fast_1p32V_m40C

.PHONY: latency latency-delays latency-table check-latency-fails latency-force

# latency run: the bench's latency test over a bunch period of ADC phases on
# the chip RTL and on both final netlists, then the table, which adds the
# delays at the pins of both corners
latency: latency-delays sources
	LATENCY_DELAYS=$(LATENCY_DELAYS) scripts/latency_run.sh $(LATENCY_SIGNOFF) $(LATENCY)

# the table again on the bench logs already in LATENCY
latency-table: latency-delays
	$(PYTHON_EXE) scripts/latency_table.py $(LATENCY) $(LATENCY_DELAYS)

# delays at the pins
# one corner a session; a failed session is left for the table to report
latency-delays: $(LATENCY_CORNERS:%=$(LATENCY_DELAYS)/latency_pins_%.log)

$(LATENCY_DELAYS)/latency_pins_%.log: latency-force
	@mkdir -p $(LATENCY_DELAYS)
	CORNER=$* STA_OUT=$(LATENCY_DELAYS) CHIP_SDC=$(LATENCY_SDC) \
	  CHIP_NETLIST=$(LATENCY_CHIP)/layout/final.v CHANNEL_NETLIST=$(LATENCY_CHANNEL)/layout/final.v \
	  CHIP_SPEF=$(LATENCY_CHIP)/parasitics/$*.spef CHANNEL_SPEF=$(LATENCY_CHANNEL)/parasitics/$*.spef \
	  timeout $(LATENCY_TIMEOUT) sta -no_init -no_splash -exit scripts/latency_pins.tcl > $@ 2>&1; \
	  echo "exit $$?" >> $@

latency-force:

# bad inputs
# the table must fail on a netlist latency 1 ps off the RTL's, a log without
# its closing verdict and a corner without its delay report
LATENCY_BAD := $(LATENCY)_fails

check-latency-fails:
	test -f $(LATENCY)/netlist.seed2.log || { echo "FAIL latency-fails: run make latency first"; exit 1; }
	for corner in $(LATENCY_CORNERS); do \
	  test -f $(LATENCY_DELAYS)/latency_pins_$$corner.tsv || { echo "FAIL latency-fails: run make latency first"; exit 1; }; \
	done
	rm -rf $(LATENCY_BAD) && mkdir -p $(LATENCY_BAD)/a $(LATENCY_BAD)/b $(LATENCY_BAD)/c $(LATENCY_BAD)/delays
	for case in a b c; do cp $(LATENCY)/*.log $(LATENCY_BAD)/$$case/ || exit 1; done
	cp $(LATENCY_DELAYS)/latency_pins_*.log $(LATENCY_DELAYS)/latency_pins_*.tsv $(LATENCY_BAD)/delays/
	perl -pi -e 's/^(latency phase 0 ps skew 0\/0\/0\/0 rep \d+: )(\d+)/$$1.($$2+1)/e' \
	  $(LATENCY_BAD)/a/netlist.seed2.log
	sed -i '/^BENCH PASS/d' $(LATENCY_BAD)/b/netlist.ones.log
	rm $(LATENCY_BAD)/delays/latency_pins_fast_1p32V_m40C.tsv
	if $(PYTHON_EXE) scripts/latency_table.py $(LATENCY_BAD)/a $(LATENCY_DELAYS); then \
	  echo "FAIL latency-fails: the table passed a netlist latency off the RTL's"; exit 1; fi
	grep -q "netlist.seed2: latencies differ from the RTL's" $(LATENCY_BAD)/a/latency_table.txt
	if $(PYTHON_EXE) scripts/latency_table.py $(LATENCY_BAD)/b $(LATENCY_DELAYS); then \
	  echo "FAIL latency-fails: the table passed a log without BENCH PASS"; exit 1; fi
	grep -q "netlist.ones: no BENCH PASS" $(LATENCY_BAD)/b/latency_table.txt
	if $(PYTHON_EXE) scripts/latency_table.py $(LATENCY_BAD)/c $(LATENCY_BAD)/delays; then \
	  echo "FAIL latency-fails: the table passed without the fast corner's delay report"; exit 1; fi
	grep -q "fast_1p32V_m40C: no delay report" $(LATENCY_BAD)/c/latency_table.txt
	echo "PASS latency-fails: the table failed a netlist latency off the RTL's, a log without BENCH PASS and a missing delay report"

# release 1.1: the lane error counters, by a functional ECO on the released
# chip database. rtl/ stays as released; the patch is applied to a copy
ECO := build/tfb_chip_eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/lane_errors.patch
ECO_TEST_PATCH := eco/lane_errors_tests.patch

.PHONY: eco eco-src eco-synth signoff-tfb_chip_eco bench-tfb_chip_eco eco-frozen-list

# the RTL and the testbench are patched apart, so that a new test does not
# call for a new synthesis and layout
eco-src: $(ECO_SRC)/rtl/patched $(ECO_SRC)/tb/patched
eco-synth: $(ECO)/synth.v

$(ECO_SRC)/rtl/patched: $(ECO_PATCH) $(FLOW_RTL)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_SRC)/tb/patched: $(ECO_TEST_PATCH) $(wildcard tb/*.sv) $(wildcard model/*.sv)
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r tb model $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_TEST_PATCH)
	touch $@

# the chip's synthesis script and settings, on the patched copy
$(ECO)/synth.v: $(ECO_SRC)/rtl/patched flow/tfb_chip/config.mk constraints/tfb_chip.sdc
	mkdir -p $(ECO)/reports build/flow_tfb_chip_eco
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/tfb_chip/config.mk PROJECT=$(PROJECT) \
	  WORK_HOME=$(PROJECT)/build/flow_tfb_chip_eco NUM_CORES=$(FLOW_THREADS) TAPS=$(TAPS) \
	  VERILOG_FILES="$$(ls $(PROJECT)/$(ECO_SRC)/rtl/tfb_*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	  $(PROJECT)/build/flow_tfb_chip_eco/results/ihp-sg13g2/tfb_chip/base/1_2_yosys.v
	cp build/flow_tfb_chip_eco/results/ihp-sg13g2/tfb_chip/base/1_2_yosys.v $@
	cp build/flow_tfb_chip_eco/reports/ihp-sg13g2/tfb_chip/base/synth_stat.txt $(ECO)/reports/synth_stat.txt
	perl -0pi -e 's/tfb_channel #\(.*?\) (u_ch\d)/tfb_channel $$1/gs' $@

# the new registers and the registers whose next state changed: the response
# data, which the read mux feeds, and the status bit that a read of 0x09 now
# clears. The sign-off's equivalence check against the resynthesized netlist
# fails on any register left out
ECO_CHANGED := 'rsp_rdata\[\d+\]\$$.*' 'rsp_status\[0\]\$$.*'
ECO_RUN = PROJECT=$(PROJECT) LEVEL=tfb_chip $(OPENROAD_RUN)

$(ECO)/cones_data.tcl: $(ECO)/synth.v $(CHIP)/synth.v eco/cones.py
	$(PYTHON_EXE) eco/cones.py --netlist $(ECO)/synth.v --released $(CHIP)/synth.v \
	  --module '\\tfb_regmap\$$tfb_chip\.u_regmap' --instance u_regmap --changed $(ECO_CHANGED) \
	  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --scan-master sg13g2_sdfrbpq_1 --out $@

$(ECO)/1_cones.odb: $(ECO)/cones_data.tcl eco/cones.tcl eco/common.tcl $(CHIP)/final.odb
	mkdir -p $(ECO)/logs
	$(ECO_RUN) -log $(ECO)/logs/1_cones.log eco/cones.tcl

$(ECO)/2_scan.odb: $(ECO)/1_cones.odb eco/scan.tcl
	$(ECO_RUN) -log $(ECO)/logs/2_scan.log eco/scan.tcl

$(ECO)/3_place.odb: $(ECO)/2_scan.odb eco/place.tcl
	$(ECO_RUN) -log $(ECO)/logs/3_place.log eco/place.tcl

$(ECO)/4_clock.odb: $(ECO)/3_place.odb eco/clock.tcl
	$(ECO_RUN) -log $(ECO)/logs/4_clock.log eco/clock.tcl

# repair of the ECO's own cells and nets in func, then hold in shift
$(ECO)/5_repair.odb: $(ECO)/4_clock.odb eco/repair.tcl
	MODE=func FROM_STAGE=4_clock TO_STAGE=5_repair_func $(ECO_RUN) -log $(ECO)/logs/5_repair_func.log eco/repair.tcl
	MODE=shift FROM_STAGE=5_repair_func TO_STAGE=5_repair $(ECO_RUN) -log $(ECO)/logs/5_repair.log eco/repair.tcl

# the route stage: the ECO's cells repaired once more on the global route,
# the changed nets without wires out as DEF, their route with the released
# wires held, then up to four rounds of repair on the routed wires in the
# released database, each with the route of the nets that it touched
# (eco/route_common.tcl and import_routed in eco/held.tcl say why)
ECO_ROUTE_SCRIPTS := eco/route_export.tcl eco/route_common.tcl eco/route.tcl eco/route_repair.tcl \
  eco/route_touched.tcl eco/route_finish.tcl eco/held.tcl eco/access.tcl
$(ECO)/6_route.odb: $(ECO)/5_repair.odb $(ECO_ROUTE_SCRIPTS)
	$(ECO_RUN) -log $(ECO)/logs/6_route_export.log eco/route_export.tcl
	$(ECO_RUN) -log $(ECO)/logs/6_route.log eco/route.tcl
	rm -f $(ECO)/6_route_repaired.odb
	for round in 0 1 2 3; do \
	  ROUND=$$round $(ECO_RUN) -log $(ECO)/logs/6_route_repair_$$round.log eco/route_repair.tcl || exit 1; \
	  if [ -f $(ECO)/6_route_repaired.odb ]; then break; fi; \
	  next=$$((round + 1)); \
	  for session in 0 1 2; do \
	    SESSION=$$session ROUND=$$next $(ECO_RUN) -log $(ECO)/logs/6_route_$${next}_$$session.log eco/route_touched.tcl || exit 1; \
	    if [ ! -f $(ECO)/6_route_$${next}_again ]; then break; fi; \
	  done; \
	done
	test -f $(ECO)/6_route_repaired.odb
	$(ECO_RUN) -log $(ECO)/logs/6_route_finish.log eco/route_finish.tcl

$(ECO)/final.odb: $(ECO)/6_route.odb eco/final.tcl
	$(ECO_RUN) -log $(ECO)/logs/final.log eco/final.tcl

# the stream as for release 1.0, from the ECO's folder: the merged layout,
# then the seal ring and fill
$(ECO)/merged.gds: $(ECO)/final.odb $(CHANNEL)/final.gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CHIP_LEFS) \
	  --reference-dir $(abspath $(ECO)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=tfb_chip -rd in_def=$(ECO)/final.def \
	  -rd in_files="$(CHIP_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/logs/stream.log 2>&1
	! grep -q "ERROR" $(ECO)/logs/stream.log

$(ECO)/final.gds: FINISH_WORK = $(ECO)/finish
$(ECO)/final.gds: $(ECO)/merged.gds flow/fill.py flow/check_sealring.py
	$(finish_stream)
	$(PYTHON_EXE) flow/check_sealring.py $@ $(ECO)/final.def

eco: $(ECO)/final.gds

# the ECO's whole sign-off run, after the release's own: the chip's DRC
# took 31 GiB, and beside the ECO's route and other runs the release's
# sign-off was stopped by the kernel for want of memory (run eco-signoff-1)
ECO_SIGNOFF := build/signoff/tfb_chip_eco
signoff-tfb_chip_eco: $(ECO)/final.gds $(ECO_SRC)/tb/patched | signoff-tfb_chip
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/tfb_chip_eco.toml -j $(JOBS) --out $(ECO_SIGNOFF); echo $$? > $(ECO_SIGNOFF).status

# every own check of the release, again on the ECO's layout and sign-off
# exports, and the clock arrivals of every released sink held to its own
# slack against the release (eco-compare, flat at both corners)
ECO_CHECKS := build/eco_checks
ECO_STA = STA_CHIP_NETLIST=$(ECO_SIGNOFF)/layout/final.v STA_CHIP_PARASITICS=$(ECO_SIGNOFF)/parasitics
.PHONY: own-checks-eco eco-checks-utilization eco-checks-shift-capture eco-checks-sim eco-checks-sta \
        eco-checks-finish eco-checks-arrivals

own-checks-eco:
	@failed=""; \
	for check in eco-checks-utilization eco-checks-shift-capture eco-checks-sim eco-checks-sta \
	             eco-checks-finish eco-checks-arrivals; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL own checks of the ECO:$$failed"; exit 1; fi; \
	echo "PASS own checks of the ECO"

eco-checks-utilization: $(ECO)/final.odb
	LEVEL=tfb_chip DATABASE=../tfb_chip_eco/final $(CHECK_FLOORPLAN)

eco-checks-shift-capture: $(ECO)/final.odb
	DATABASE=$(ECO)/final.odb openroad -exit -no_init scripts/check_shift_capture.tcl

eco-checks-sim: $(ECO_SRC)/rtl/patched
	$(MAKE) --no-print-directory check-scan-shift check-scan-shift-fails SIM_DIR=$(ECO_CHECKS)/sim \
	  SCAN_CHIP_NETLIST=$(ECO_SIGNOFF)/layout/final.v
	$(MAKE) --no-print-directory $(ECO_CHECKS)/sim/models/cells.v SIM_DIR=$(ECO_CHECKS)/sim
	tclsh scripts/reset_x.tcl $(ECO_CHECKS)/sim/reset_x $(ECO_CHECKS)/sim/reset_x.txt $(ECO_CHECKS)/sim/models/cells.v \
	  rtl/tfb_regmap.sv=$(ECO_SRC)/rtl/tfb_regmap.sv
	$(MAKE) --no-print-directory check-reset-x-fails SIM_DIR=$(ECO_CHECKS)/sim

eco-checks-sta:
	$(MAKE) --no-print-directory -f scripts/sta_checks.mk check-sta $(ECO_STA) STA_OUT=$(ECO_CHECKS)/sta

eco-checks-finish: $(ECO)/final.gds
	$(MAKE) --no-print-directory check-finish-fails FINISH_IN=$(ECO)/merged.gds FINISH_OUT=$(ECO)/final.gds \
	  FINISH_DEF=$(ECO)/final.def FINISH_WORK=$(ECO)/finish

# the release's tables come from its whole sign-off run, in this build or,
# with ECO_RELEASE_SIGNOFF, in the build of the release
ECO_RELEASE_SIGNOFF ?= build/signoff
eco-checks-arrivals:
	$(MAKE) --no-print-directory -j4 -f scripts/sta_checks.mk -f scripts/eco_checks.mk eco-budget \
	  ECO_BUDGET_OUT=$(ECO_CHECKS)/budget_release STA_SIGNOFF=$(ECO_RELEASE_SIGNOFF)
	$(MAKE) --no-print-directory -j4 -f scripts/sta_checks.mk -f scripts/eco_checks.mk eco-budget \
	  ECO_BUDGET_OUT=$(ECO_CHECKS)/budget_eco $(ECO_STA)
	$(MAKE) --no-print-directory -f scripts/sta_checks.mk -f scripts/eco_checks.mk eco-compare \
	  ECO_BEFORE=$(ECO_CHECKS)/budget_release ECO_AFTER=$(ECO_CHECKS)/budget_eco

# the patched design's bench, mutants and coverage, in every landing's checks
bench-tfb_chip_eco: $(ECO_SRC)/rtl/patched $(ECO_SRC)/tb/patched
	$(SIGNOFF) run signoff/tfb_chip_eco.toml -j $(JOBS) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/tfb_chip_eco.bench

# the except list of the sign-off's [frozen] table, renewed from the cone
# stage's report and committed
eco-frozen-list: $(ECO)/1_cones.odb
	$(PYTHON_EXE) eco/frozen_removed.py $(ECO)/reports/removed_cells.txt eco/frozen_removed.toml

# release 1.1's hand-off: the ECO's layout, netlist, extraction and
# constraints with the partition of 1.0, read back by
# make check-handoff HANDOFF=build/handoff_eco
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_eco HANDOFF_CHIP=$(ECO) \
	  HANDOFF_CHIP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_STA_VARS="$(ECO_STA)"

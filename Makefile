SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := tfb_channel tfb_chip

.PHONY: ci bench $(LEVELS:%=bench-%) early layout signoff $(LEVELS:%=signoff-%) own-checks check-utilization check-shift-capture \
        check-shift-capture-fails handoff clean

# checks of every landing; the two levels' bench runs, the partition's
# placement and the routes' bad-input test go side by side, then the checks
# on the placement
CI_JOBS ?= 7
ci:
	$(MAKE) -j4 bench build/tfb_channel/3_place.odb build/tfb_chip/synth.v check-route-fails JOBS=$(CI_JOBS)
	$(MAKE) early check-floorplan

# the levels' runs may go side by side (make -j); the chip's bench runs on
# the patched copies
bench: $(LEVELS:%=bench-%)

bench-tfb_chip: sources

$(LEVELS:%=bench-%): bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/$*.bench

early: build/tfb_channel/3_place.odb build/tfb_chip/synth.v
	$(SIGNOFF) run signoff/tfb_channel.toml -j $(JOBS) --early build/tfb_channel/3_place.odb --out build/signoff/tfb_channel.early
	$(SIGNOFF) run signoff/tfb_chip.toml -j $(JOBS) --early build/tfb_chip/synth.v --out build/signoff/tfb_chip.early

# both levels to gds
layout: build/tfb_channel/final.gds build/tfb_chip/final.gds

# the whole sign-off of each level, then the project's own checks and the
# latency run on the sign-off runs' exports; the partition's run goes beside
# the top's layout, every part runs, and any failure fails the target
signoff:
	$(MAKE) -j2 $(LEVELS:%=signoff-%)
	status=0; \
	for level in $(LEVELS); do \
	  grep -qx 0 build/signoff/$$level.status || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) latency || status=1; \
	$(MAKE) check-latency-fails || status=1; \
	exit $$status

signoff-tfb_chip: sources

$(LEVELS:%=signoff-%): signoff-%: build/%/final.gds
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS) --out build/signoff/$*; echo $$? > build/signoff/$*.status

own-checks: check-utilization check-shift-capture check-shift-capture-fails check-sim check-sta

# utilization as the plan defines it, on each level's routed database
check-utilization: build/tfb_channel/final.odb build/tfb_chip/final.odb
	for level in $(LEVELS); do \
	  LEVEL=$$level DATABASE=final $(CHECK_FLOORPLAN) || exit 1; \
	done

# the shift constraints' bound on the adc data pins rests on the adc capture
# flops taking their scan enable from scan_en; the check must also fail on a
# tied enable
check-shift-capture: build/tfb_chip/final.odb
	DATABASE=build/tfb_chip/final.odb openroad -exit -no_init scripts/check_shift_capture.tcl

check-shift-capture-fails: build/tfb_chip/final.odb
	mkdir -p build/tfb_chip/reports
	if DATABASE=build/tfb_chip/final.odb CASE=tests/cases/shift_capture_tied_enable.tcl openroad -exit -no_init \
	    scripts/check_shift_capture.tcl > build/tfb_chip/reports/shift_capture_fails.txt 2>&1; then \
	  echo "check_shift_capture passed a capture flop with a tied scan enable"; exit 1; \
	fi
	grep -q "takes SCE from case_tie" build/tfb_chip/reports/shift_capture_fails.txt
	echo "check_shift_capture failed on the tied scan enable as it should"

# the views for chip integration and the board: both layouts (the chip's
# sealed and filled), the final netlists and the flow's extracted
# parasitics, each level's constraints of both modes, the partition's
# abstract and timing views, the chip's abstract, the pin list, and the lane
# table and pin margins on the whole sign-off run's extraction. HANDOFF_RUN names the layout
# run whose build is handed over. A lane table or margin table that misses a
# limit is handed over with its verdict, and one that could not be made stops
# the hand-off
HANDOFF ?= build/handoff
HANDOFF_RUN ?=
# the build is handed over as it stands, with no layout prerequisite: the
# partition's abstract is rewritten only when its text changes, so make would
# take it for out of date after views.done and plan the whole chip again.
# HANDOFF_CHIP and HANDOFF_CHIP_SIGNOFF name the chip's build folder and its
# whole sign-off run, and HANDOFF_STA_VARS points the lane table and the pin
# margins at that run
HANDOFF_CHIP ?= build/tfb_chip
HANDOFF_CHIP_SIGNOFF ?= build/signoff/tfb_chip
HANDOFF_STA_VARS ?=
HANDOFF_NEEDS = $(HANDOFF_CHIP)/final.gds $(HANDOFF_CHIP)/final.odb $(HANDOFF_CHIP)/final.v \
                 $(HANDOFF_CHIP)/final.spef build/tfb_channel/final.gds build/tfb_channel/final.v \
                 build/tfb_channel/final.spef build/tfb_channel/views/views.done \
                 $(HANDOFF_CHIP_SIGNOFF)/report.json build/signoff/tfb_channel/report.json
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "name the layout run that is handed over: make handoff HANDOFF_RUN=..."; exit 1; }
	@for file in $(HANDOFF_NEEDS); do \
	  test -f $$file || { echo "handoff: $$file is missing; run make signoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	for level in $(LEVELS); do \
	  dir=build/$$level; [ $$level = tfb_chip ] && dir=$(HANDOFF_CHIP); \
	  cp $$dir/final.gds $(HANDOFF)/$$level.gds && \
	  cp $$dir/final.v $(HANDOFF)/$$level.v && \
	  cp $$dir/final.spef $(HANDOFF)/$$level.spef || exit 1; \
	  for mode in func shift; do \
	    LEVEL=$$level MODE=$$mode OUT=$(HANDOFF)/$$level.$$mode.sdc CORNERS=slow DATABASE=$$dir/final.odb \
	      openroad -exit -no_init scripts/write_sdc.tcl > $(HANDOFF)/logs/$$level.$$mode.sdc.log 2>&1 || exit 1; \
	  done; \
	done
	cp build/tfb_channel/views/tfb_channel.lef $(HANDOFF)/
	for corner in slow typ fast; do \
	  cp build/tfb_channel/views/tfb_channel_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	DATABASE=$(HANDOFF_CHIP)/final.odb OUT=$(HANDOFF)/tfb_chip.lef \
	  openroad -exit -no_init scripts/handoff_lef.tcl > $(HANDOFF)/logs/tfb_chip.lef.log 2>&1
	DATABASE=$(HANDOFF_CHIP)/final.odb OUT=$(HANDOFF)/pins.csv \
	  FUNC_SDC=$(HANDOFF)/tfb_chip.func.sdc SHIFT_SDC=$(HANDOFF)/tfb_chip.shift.sdc \
	  openroad -exit -no_init scripts/pin_list.tcl > $(HANDOFF)/logs/pins.log 2>&1
	$(MAKE) --no-print-directory check-lanes STA_OUT=$(abspath $(HANDOFF))/logs/lanes $(HANDOFF_STA_VARS) > $(HANDOFF)/logs/lanes.log 2>&1 || \
	  grep -q "^FAIL lane table: [0-9]* limits missed" $(HANDOFF)/logs/lanes/lane_table.txt
	$(MAKE) --no-print-directory check-pins STA_OUT=$(abspath $(HANDOFF))/logs/pins $(HANDOFF_STA_VARS) > $(HANDOFF)/logs/pins.log 2>&1 || \
	  grep -q "^FAIL pin margins: [0-9]* margins missed" $(HANDOFF)/logs/pins/pin_margins.txt
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_RUN) $(HANDOFF)/logs/lanes $(HANDOFF)/logs/pins $(HANDOFF_CHIP)

clean:
	rm -rf build/*

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/sta_checks.mk
include scripts/pin_checks.mk
include scripts/handoff_checks.mk
include scripts/latency.mk

PROJECT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# layout pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

# a stage that fails leaves no database behind for the next to trust
.DELETE_ON_ERROR:

# one thread count for every run, so that placement repeats exactly
FLOW_THREADS ?= 8

OPENROAD_RUN = openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_RTL := $(wildcard rtl/*.sv)
CHANNEL := build/tfb_channel
CHIP := build/tfb_chip

# rtl/ stays as released in 1.0; the changes since are patches applied in
# this order to a copy, and the testbench's to a copy of tb/ and model/. The
# partition is built from rtl/ itself, so no patch may touch its files
SRC := build/src
RTL_PATCHES := patches/lane_errors.patch patches/lane_recovery.patch
TEST_PATCHES := patches/lane_errors_tests.patch patches/lane_recovery_tests.patch patches/excitation_table_tests.patch

$(SRC)/rtl/patched: $(FLOW_RTL) $(RTL_PATCHES)
	rm -rf $(SRC)/rtl
	mkdir -p $(SRC)
	cp -r rtl $(SRC)/
	for patch in $(RTL_PATCHES); do \
	  if grep -E '^\+\+\+ b/rtl/(tfb_channel|tfb_sram_512x64)' $$patch; then \
	    echo "$$patch changes a file of the partition"; exit 1; \
	  fi; \
	  patch -p1 --no-backup-if-mismatch -d $(SRC) < $$patch || exit 1; \
	done
	touch $@

$(SRC)/tb/patched: $(TEST_PATCHES) $(wildcard tb/*.sv) $(wildcard model/*.sv)
	rm -rf $(SRC)/tb $(SRC)/model
	mkdir -p $(SRC)
	cp -r tb model $(SRC)/
	for patch in $(TEST_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(SRC) < $$patch || exit 1; \
	done
	touch $@

sources: $(SRC)/rtl/patched $(SRC)/tb/patched

.PHONY: sources channel-synth channel-floorplan channel-place channel-cts channel-views \
        channel-route chip-synth chip-floorplan chip-place chip-cts chip-route check-floorplan check-floorplan-chip check-floorplan-fails \
        check-flow-fails check-route-fails

# synthesis through orfs, into a scratch work area of each level
define orfs_synth
	mkdir -p build/flow_$(1) $(dir $(2))
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk PROJECT=$(PROJECT) \
	  WORK_HOME=$(PROJECT)/build/flow_$(1) NUM_CORES=$(FLOW_THREADS) TAPS=$(TAPS) \
	  $(PROJECT)/build/flow_$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	cp build/flow_$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $(2)
	cp build/flow_$(1)/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(dir $(2))reports/synth_stat.txt
endef

# one openroad session a stage; each reads the database of the stage before
define stage
	mkdir -p $(dir $(2))logs
	$(4) LEVEL=$(1) $(OPENROAD_RUN) -log $(dir $(2))logs/$(notdir $(basename $(2))).log $(3)
endef

# gds from the routed def and the cells' own layouts; the technology file is
# written beside the def, since klayout finds the lefs relative to it. The
# sram layouts hold some empty bit-cell kit cells of their own, which the
# merge would otherwise report as missing
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output build/$(1)/klayout.lyt --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(3) \
	  --reference-dir $(abspath build/$(1)) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def -rd in_files="$(2)" \
	  -rd seal_file="$(4)" -rd out_file=$@ -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/stream.log 2>&1
	! grep -q "ERROR" build/$(1)/logs/stream.log
endef
CHANNEL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
CHANNEL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# channel partition
channel-synth: $(CHANNEL)/synth.v
channel-floorplan: $(CHANNEL)/2_5_pdn.odb
channel-place: $(CHANNEL)/3_place.odb
channel-cts: $(CHANNEL)/4_cts.odb
channel-route: $(CHANNEL)/final.odb
channel-views: $(CHANNEL)/views/views.done

$(CHANNEL)/synth.v: $(FLOW_RTL) flow/tfb_channel/config.mk constraints/tfb_channel.sdc
	mkdir -p $(CHANNEL)/reports
	$(call orfs_synth,tfb_channel,$@)

$(CHANNEL)/2_1_floorplan.odb: $(CHANNEL)/synth.v flow/common.tcl flow/tfb_channel/floorplan.tcl
	$(call stage,tfb_channel,$@,flow/tfb_channel/floorplan.tcl)

$(CHANNEL)/2_2_macros.odb: $(CHANNEL)/2_1_floorplan.odb flow/tfb_channel/macros.tcl
	$(call stage,tfb_channel,$@,flow/tfb_channel/macros.tcl)

$(CHANNEL)/2_3_pins.odb: $(CHANNEL)/2_2_macros.odb flow/tfb_channel/pins.tcl
	$(call stage,tfb_channel,$@,flow/tfb_channel/pins.tcl)

$(CHANNEL)/2_4_scan.odb: $(CHANNEL)/2_3_pins.odb flow/scan_replace.tcl
	$(call stage,tfb_channel,$@,flow/scan_replace.tcl)

$(CHANNEL)/2_5_pdn.odb: $(CHANNEL)/2_4_scan.odb flow/tfb_channel/pdn.tcl
	$(call stage,tfb_channel,$@,flow/tfb_channel/pdn.tcl)

# the stage checks the func constraints; the shift ones are checked on its result
$(CHANNEL)/3_place.odb: $(CHANNEL)/2_5_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl \
                         flow/check_mode.tcl
	$(call stage,tfb_channel,$@,flow/place.tcl)
	MODE=shift LEVEL=tfb_channel $(OPENROAD_RUN) -log $(CHANNEL)/logs/3_check_shift.log flow/check_mode.tcl

# the tree and repair in func, then hold in shift, each in a session of its own
$(CHANNEL)/4_1_cts.odb: $(CHANNEL)/3_place.odb flow/cts.tcl
	$(call stage,tfb_channel,$@,flow/cts.tcl)

$(CHANNEL)/4_cts.odb: $(CHANNEL)/4_1_cts.odb flow/shift_hold.tcl
	$(call stage,tfb_channel,$@,flow/shift_hold.tcl,FROM_STAGE=4_1_cts TO_STAGE=4_cts)
	$(call stage,tfb_channel,$(CHANNEL)/report_cts,flow/report_stage.tcl,STAGE=cts DATABASE=4_cts)

$(CHANNEL)/5_1_grt.odb: $(CHANNEL)/4_cts.odb flow/global_route.tcl
	$(call stage,tfb_channel,$@,flow/global_route.tcl)

$(CHANNEL)/5_2_route.odb: $(CHANNEL)/5_1_grt.odb flow/route.tcl
	$(call stage,tfb_channel,$@,flow/route.tcl)

$(CHANNEL)/final.odb: $(CHANNEL)/5_2_route.odb flow/final.tcl
	$(call stage,tfb_channel,$@,flow/final.tcl)

$(CHANNEL)/final.gds: $(CHANNEL)/final.odb
	$(call stream,tfb_channel,$(CHANNEL_GDS),$(CHANNEL_LEFS),)

# a session for each corner's timing view; the abstract is rewritten only
# when its text changes, so the top's floorplan follows the abstract and its
# later stages follow the timing views
$(CHANNEL)/views/views.done: $(CHANNEL)/final.odb flow/views.tcl
	for corner in fast typ slow; do \
	  CORNERS=$$corner LEVEL=tfb_channel $(OPENROAD_RUN) -log $(CHANNEL)/logs/views_$$corner.log \
	    flow/views.tcl || exit 1; \
	done
	touch $@

$(CHANNEL)/views/tfb_channel.lef $(CHANNEL)/views/tfb_channel_slow.lib $(CHANNEL)/views/tfb_channel_fast.lib: \
  $(CHANNEL)/views/views.done ;

# chip top
chip-synth: $(CHIP)/synth.v
chip-floorplan: $(CHIP)/2_5_pdn.odb
chip-place: $(CHIP)/3_place.odb
chip-cts: $(CHIP)/4_cts.odb
chip-route: $(CHIP)/final.odb

# the partition is a hard macro, so its instances lose the parameters that
# synthesis copies onto them
$(CHIP)/synth.v: $(SRC)/rtl/patched flow/tfb_chip/config.mk constraints/tfb_chip.sdc
	mkdir -p $(CHIP)/reports
	$(call orfs_synth,tfb_chip,$@)
	perl -0pi -e 's/tfb_channel #\(.*?\) (u_ch\d)/tfb_channel $$1/gs' $@

$(CHIP)/2_1_floorplan.odb: $(CHIP)/synth.v $(CHANNEL)/views/tfb_channel.lef flow/common.tcl \
                           flow/tfb_chip/floorplan.tcl flow/tfb_chip/pads.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/floorplan.tcl)

$(CHIP)/2_2_macros.odb: $(CHIP)/2_1_floorplan.odb flow/tfb_chip/macros.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/macros.tcl)

$(CHIP)/2_4_scan.odb: $(CHIP)/2_2_macros.odb flow/scan_replace.tcl
	$(call stage,tfb_chip,$@,flow/scan_replace.tcl)

$(CHIP)/2_5_pdn.odb: $(CHIP)/2_4_scan.odb flow/tfb_chip/pdn.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/pdn.tcl)

$(CHIP)/3_place.odb: $(CHIP)/2_5_pdn.odb flow/place.tcl flow/tfb_chip/place_moves.tcl flow/scan_stitch.tcl \
                      flow/checks.tcl flow/check_mode.tcl
	$(call stage,tfb_chip,$@,flow/place.tcl)
	MODE=shift LEVEL=tfb_chip $(OPENROAD_RUN) -log $(CHIP)/logs/3_check_shift.log flow/check_mode.tcl

# the trunk, lane leaves and tree, with the partitions' insertion from their views
$(CHIP)/4_1_cts.odb: $(CHIP)/3_place.odb flow/cts.tcl flow/tfb_chip/clock.tcl flow/tfb_chip/balance.tcl \
                      $(CHANNEL)/views/views.done
	$(call stage,tfb_chip,$@,flow/cts.tcl)

$(CHIP)/4_cts.odb: $(CHIP)/4_1_cts.odb flow/shift_hold.tcl
	$(call stage,tfb_chip,$@,flow/shift_hold.tcl,FROM_STAGE=4_1_cts TO_STAGE=4_cts)
	$(call stage,tfb_chip,$(CHIP)/report_cts,flow/report_stage.tcl,STAGE=cts DATABASE=4_cts)

# the tree is balanced on global routes, which moves the test clock feeds, so
# hold in shift is repaired once more before detailed routing
$(CHIP)/4_2_balance.odb: $(CHIP)/4_cts.odb flow/tfb_chip/balance_stage.tcl flow/tfb_chip/balance.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/balance_stage.tcl)

$(CHIP)/5_1_grt.odb: $(CHIP)/4_2_balance.odb flow/global_route.tcl flow/tfb_chip/global_route.tcl
	$(call stage,tfb_chip,$@,flow/global_route.tcl,FROM_STAGE=4_2_balance)

$(CHIP)/5_1_shift.odb: $(CHIP)/5_1_grt.odb flow/tfb_chip/shift_hold_grt.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/shift_hold_grt.tcl)

$(CHIP)/5_2_route.odb: $(CHIP)/5_1_shift.odb flow/route.tcl
	$(call stage,tfb_chip,$@,flow/route.tcl,FROM_STAGE=5_1_shift)

# on the routed and extracted chip: the clock trims of func and of shift, a
# new route so that the repair sees the trimmed clock nets' wires, the same
# trims and route once more, repair in shift, left unrouted, then repair in
# func, which guards func setup against shift's hold cells, and a new route.
# The trims measure before they edit and are not timed after it, so the
# second pass measures the first one's result on its new route. Each route
# keeps the guides of the route before it for every net that no edit
# changed. Each stage is a target of its own, so that make restarts from
# the stage whose inputs changed
$(CHIP)/5_3_trim_func.odb: $(CHIP)/5_2_route.odb flow/tfb_chip/trim.tcl flow/tfb_chip/balance.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/trim.tcl,MODE=func FROM_STAGE=5_2_route TO_STAGE=5_3_trim_func)

$(CHIP)/5_3_trim.odb: $(CHIP)/5_3_trim_func.odb flow/tfb_chip/trim.tcl flow/tfb_chip/balance.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/trim.tcl,MODE=shift FROM_STAGE=5_3_trim_func TO_STAGE=5_3_trim)

$(CHIP)/5_3_trim_route.odb: $(CHIP)/5_3_trim.odb flow/eco.tcl
	$(call stage,tfb_chip,$@,flow/eco.tcl,MODE=func REPAIR=0 GUIDES=$(CHIP)/route.guide FROM_STAGE=5_3_trim TO_STAGE=5_3_trim_route)

$(CHIP)/5_3_retrim_func.odb: $(CHIP)/5_3_trim_route.odb flow/tfb_chip/trim.tcl flow/tfb_chip/balance.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/trim.tcl,MODE=func FROM_STAGE=5_3_trim_route TO_STAGE=5_3_retrim_func)

$(CHIP)/5_3_retrim.odb: $(CHIP)/5_3_retrim_func.odb flow/tfb_chip/trim.tcl flow/tfb_chip/balance.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/trim.tcl,MODE=shift FROM_STAGE=5_3_retrim_func TO_STAGE=5_3_retrim)

$(CHIP)/5_3_retrim_route.odb: $(CHIP)/5_3_retrim.odb flow/eco.tcl
	$(call stage,tfb_chip,$@,flow/eco.tcl,MODE=func REPAIR=0 GUIDES=$(CHIP)/5_3_trim_route.guide FROM_STAGE=5_3_retrim TO_STAGE=5_3_retrim_route)

$(CHIP)/5_3_eco_shift.odb: $(CHIP)/5_3_retrim_route.odb flow/eco.tcl
	$(call stage,tfb_chip,$@,flow/eco.tcl,MODE=shift ROUTE=0 FROM_STAGE=5_3_retrim_route TO_STAGE=5_3_eco_shift)

$(CHIP)/5_3_eco.odb: $(CHIP)/5_3_eco_shift.odb flow/eco.tcl
	$(call stage,tfb_chip,$@,flow/eco.tcl,MODE=func GUIDES=$(CHIP)/5_3_retrim_route.guide FROM_STAGE=5_3_eco_shift TO_STAGE=5_3_eco)

# the dac data pads' buffers, after the trims, and the last repair in shift
# and in func with margins that cover what a new route moves, then the last
# route
$(CHIP)/5_4_eco_shift.odb: $(CHIP)/5_3_eco.odb flow/eco.tcl flow/tfb_chip/dac_drive.tcl
	$(call stage,tfb_chip,$@,flow/eco.tcl,MODE=shift ROUTE=0 HOLD_MARGIN=0.15 EDIT=flow/tfb_chip/dac_drive.tcl FROM_STAGE=5_3_eco TO_STAGE=5_4_eco_shift)

$(CHIP)/5_4_eco.odb: $(CHIP)/5_4_eco_shift.odb flow/eco.tcl
	$(call stage,tfb_chip,$@,flow/eco.tcl,MODE=func SETUP_MARGIN=0.5 GUIDES=$(CHIP)/5_3_eco.guide FROM_STAGE=5_4_eco_shift TO_STAGE=5_4_eco)

$(CHIP)/final.odb: $(CHIP)/5_4_eco.odb flow/final.tcl
	$(call stage,tfb_chip,$@,flow/final.tcl,FROM_STAGE=5_4_eco)

# the merged layout; the seal ring and fill follow in flow/finish.mk
CHIP_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(CHANNEL)/final.gds
CHIP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(CHANNEL)/views/tfb_channel.lef
$(CHIP)/merged.gds: $(CHIP)/final.odb $(CHANNEL)/final.gds
	$(call stream,tfb_chip,$(CHIP_GDS),$(CHIP_LEFS),)

# seal ring and fill in the top cell of the merged layout, by flow/fill.py
# through flow/finish.mk, then the ring held to the die. The run takes about
# ten minutes, and fill.py refuses a stream that holds a seal ring already,
# so it always starts from merged.gds
include flow/finish.mk
$(CHIP)/final.gds: $(CHIP)/merged.gds flow/fill.py flow/check_sealring.py
	$(finish_stream)
	$(PYTHON_EXE) flow/check_sealring.py $@ $(CHIP)/final.def

# floorplan and scan targets, on the placed design
CHECK_FLOORPLAN = openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

check-floorplan: $(CHANNEL)/3_place.odb check-floorplan-fails check-flow-fails
	LEVEL=tfb_channel $(CHECK_FLOORPLAN)

check-floorplan-chip: $(CHIP)/3_place.odb
	LEVEL=tfb_chip $(CHECK_FLOORPLAN)

# the check must fail on a partition with known faults, and name each one
check-floorplan-fails: $(CHANNEL)/3_place.odb
	mkdir -p $(CHANNEL)/reports
	if LEVEL=tfb_channel CASE=tests/cases/floorplan_faults.tcl $(CHECK_FLOORPLAN) \
	    > $(CHANNEL)/reports/check_floorplan_faults.txt 2>&1; then \
	  echo "check_floorplan passed a partition with faults"; exit 1; \
	fi
	grep -q "FAIL orientation: .*estimator" $(CHANNEL)/reports/check_floorplan_faults.txt
	grep -q "FAIL keep-out: " $(CHANNEL)/reports/check_floorplan_faults.txt
	grep -q "FAIL routing: signal routing must end on Metal5" $(CHANNEL)/reports/check_floorplan_faults.txt
	echo "check_floorplan failed on the faulty partition as it should"

# the place stage's own checks must fail on constraints that name a missing
# port, hold an exception that matches no path or leave an endpoint open
check-flow-fails: $(CHANNEL)/3_place.odb flow/check_mode.tcl
	mkdir -p $(CHANNEL)/reports
	if LEVEL=tfb_channel SDC=tests/cases/constraints_name_nothing.sdc $(OPENROAD_RUN) \
	    tests/cases/flow_checks.tcl > $(CHANNEL)/reports/flow_checks_name.txt 2>&1; then \
	  echo "the flow accepted a constraint that names nothing"; exit 1; \
	fi
	grep -q "constraints name objects that do not exist" $(CHANNEL)/reports/flow_checks_name.txt
	if LEVEL=tfb_channel SDC=tests/cases/constraints_unmatched_exception.sdc $(OPENROAD_RUN) \
	    tests/cases/flow_checks.tcl > $(CHANNEL)/reports/flow_checks_exception.txt 2>&1; then \
	  echo "the flow accepted an exception that matches no path"; exit 1; \
	fi
	grep -q "1 exceptions match no path" $(CHANNEL)/reports/flow_checks_exception.txt
	if LEVEL=tfb_channel SDC=tests/cases/constraints_open_endpoint.sdc $(OPENROAD_RUN) \
	    tests/cases/flow_checks.tcl > $(CHANNEL)/reports/flow_checks_open.txt 2>&1; then \
	  echo "the flow accepted an endpoint without a check"; exit 1; \
	fi
	grep -q "constraints leave 2 endpoints or clocks open" $(CHANNEL)/reports/flow_checks_open.txt
	echo "the flow's constraint checks failed on all three bad inputs as they should"

# every detailed route of the flow must stop on a route that leaves
# violations, with its database kept as *_failed: the first route
# (flow/route.tcl) and the route after an edit (flow/eco.tcl), on a small
# design whose nets cross an obstruction on every routing layer
# (tests/cases/route_wall.tcl). Both must pass the same design without the
# obstruction. Two threads, so that the test repeats exactly
ROUTE_CASE = build/route_fault
ROUTE_TEST = LEVEL=route_fault SDC=tests/cases/route_fault.sdc
ROUTE_RUN = openroad -exit -no_init -threads 2
ROUTE_ECO = MODE=func REPAIR=0 GUIDES=$(ROUTE_CASE)/route.guide
check-route-fails: flow/common.tcl flow/route.tcl flow/eco.tcl tests/cases/route_fault.tcl \
                   tests/cases/route_fault.v tests/cases/route_fault.sdc tests/cases/route_wall.tcl
	rm -rf $(ROUTE_CASE)
	mkdir -p $(ROUTE_CASE)/logs
	$(ROUTE_TEST) $(ROUTE_RUN) -log $(ROUTE_CASE)/logs/placed.log tests/cases/route_fault.tcl
	$(ROUTE_TEST) FROM_STAGE=placed TO_STAGE=placed_walled $(ROUTE_RUN) -log $(ROUTE_CASE)/logs/placed_walled.log \
	  tests/cases/route_wall.tcl
	if $(ROUTE_TEST) FROM_STAGE=placed_walled $(ROUTE_RUN) flow/route.tcl \
	    > $(ROUTE_CASE)/logs/route_walled.log 2>&1; then \
	  echo "flow/route.tcl passed a route with violations"; exit 1; \
	fi
	grep -q "the detailed route of 5_2_route left [1-9][0-9]* violations" $(ROUTE_CASE)/logs/route_walled.log
	test -f $(ROUTE_CASE)/5_2_route_failed.odb
	test ! -e $(ROUTE_CASE)/5_2_route.odb
	$(ROUTE_TEST) FROM_STAGE=placed $(ROUTE_RUN) -log $(ROUTE_CASE)/logs/route.log flow/route.tcl
	test -f $(ROUTE_CASE)/5_2_route.odb
	$(ROUTE_TEST) $(ROUTE_ECO) FROM_STAGE=5_2_route TO_STAGE=eco $(ROUTE_RUN) -log $(ROUTE_CASE)/logs/eco.log flow/eco.tcl
	test -f $(ROUTE_CASE)/eco.odb
	$(ROUTE_TEST) FROM_STAGE=5_2_route TO_STAGE=routed_walled $(ROUTE_RUN) -log $(ROUTE_CASE)/logs/routed_walled.log \
	  tests/cases/route_wall.tcl
	if $(ROUTE_TEST) $(ROUTE_ECO) FROM_STAGE=routed_walled TO_STAGE=eco_walled $(ROUTE_RUN) flow/eco.tcl \
	    > $(ROUTE_CASE)/logs/eco_walled.log 2>&1; then \
	  echo "flow/eco.tcl passed a route with violations"; exit 1; \
	fi
	grep -q "the detailed route of eco_walled left [1-9][0-9]* violations" $(ROUTE_CASE)/logs/eco_walled.log
	test -f $(ROUTE_CASE)/eco_walled_failed.odb
	test ! -e $(ROUTE_CASE)/eco_walled.odb
	echo "both routes stopped on the route with violations and passed the design without them, as they should"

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

.PHONY: channel-synth channel-floorplan channel-place channel-views \
        chip-synth chip-floorplan chip-place check-floorplan check-floorplan-chip check-floorplan-fails \
        check-flow-fails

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
	LEVEL=$(1) $(OPENROAD_RUN) -log $(dir $(2))logs/$(notdir $(basename $(2))).log $(3)
endef

# channel partition
channel-synth: $(CHANNEL)/synth.v
channel-floorplan: $(CHANNEL)/2_5_pdn.odb
channel-place: $(CHANNEL)/3_place.odb
channel-views: $(CHANNEL)/views/tfb_channel.lef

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
$(CHANNEL)/3_place.odb: $(CHANNEL)/2_5_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/report.tcl \
                         flow/check_mode.tcl
	$(call stage,tfb_channel,$@,flow/place.tcl)
	MODE=shift LEVEL=tfb_channel $(OPENROAD_RUN) -log $(CHANNEL)/logs/3_check_shift.log flow/check_mode.tcl

# a session for each corner's timing view
$(CHANNEL)/views/tfb_channel.lef: $(CHANNEL)/3_place.odb flow/views.tcl
	for corner in fast typ slow; do \
	  CORNERS=$$corner LEVEL=tfb_channel $(OPENROAD_RUN) -log $(CHANNEL)/logs/views_$$corner.log \
	    flow/views.tcl || exit 1; \
	done

# chip top
chip-synth: $(CHIP)/synth.v
chip-floorplan: $(CHIP)/2_5_pdn.odb
chip-place: $(CHIP)/3_place.odb

# the partition is a hard macro, so its instances lose the parameters that
# synthesis copies onto them
$(CHIP)/synth.v: $(FLOW_RTL) flow/tfb_chip/config.mk constraints/tfb_chip.sdc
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

$(CHIP)/3_place.odb: $(CHIP)/2_5_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/report.tcl \
                      flow/check_mode.tcl
	$(call stage,tfb_chip,$@,flow/place.tcl)
	MODE=shift LEVEL=tfb_chip $(OPENROAD_RUN) -log $(CHIP)/logs/3_check_shift.log flow/check_mode.tcl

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
# port or hold an exception that matches no path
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
	echo "the flow's constraint checks failed on both bad inputs as they should"

PROJECT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# one thread count for every run, so that placement repeats exactly
FLOW_THREADS ?= 8
TAPS ?= 4

OPENROAD_RUN = openroad -exit -no_init -threads $(FLOW_THREADS)
RTL := $(wildcard rtl/*.sv)
CHANNEL := build/tfb_channel
CHIP := build/tfb_chip

.PHONY: channel-synth channel-floorplan channel-place channel-views \
        chip-synth chip-floorplan chip-place check-floorplan check-floorplan-fails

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

$(CHANNEL)/synth.v: $(RTL) flow/tfb_channel/config.mk constraints/tfb_channel.sdc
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

$(CHANNEL)/3_place.odb: $(CHANNEL)/2_5_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	$(call stage,tfb_channel,$@,flow/place.tcl)

$(CHANNEL)/views/tfb_channel.lef: $(CHANNEL)/3_place.odb flow/views.tcl
	$(call stage,tfb_channel,$@,flow/views.tcl)

# chip top
chip-synth: $(CHIP)/synth.v
chip-floorplan: $(CHIP)/2_5_pdn.odb
chip-place: $(CHIP)/3_place.odb

$(CHIP)/synth.v: $(RTL) flow/tfb_chip/config.mk constraints/tfb_chip.sdc
	mkdir -p $(CHIP)/reports
	$(call orfs_synth,tfb_chip,$@)

$(CHIP)/2_1_floorplan.odb: $(CHIP)/synth.v $(CHANNEL)/views/tfb_channel.lef flow/common.tcl \
                           flow/tfb_chip/floorplan.tcl flow/tfb_chip/pads.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/floorplan.tcl)

$(CHIP)/2_2_macros.odb: $(CHIP)/2_1_floorplan.odb flow/tfb_chip/macros.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/macros.tcl)

$(CHIP)/2_4_scan.odb: $(CHIP)/2_2_macros.odb flow/scan_replace.tcl
	$(call stage,tfb_chip,$@,flow/scan_replace.tcl)

$(CHIP)/2_5_pdn.odb: $(CHIP)/2_4_scan.odb flow/tfb_chip/pdn.tcl
	$(call stage,tfb_chip,$@,flow/tfb_chip/pdn.tcl)

$(CHIP)/3_place.odb: $(CHIP)/2_5_pdn.odb flow/place.tcl flow/scan_stitch.tcl
	$(call stage,tfb_chip,$@,flow/place.tcl)

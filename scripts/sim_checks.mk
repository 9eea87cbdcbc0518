PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SIM_DIR := build/sim_checks
SIM_MODELS := $(SIM_DIR)/models/cells.v

# final netlists of the whole sign-off run, where the chip's holds the
# partition as a module whose netlist comes from the partition's own run
SCAN_CHANNEL_NETLIST ?= build/signoff/tfb_channel/layout/final.v
SCAN_CHIP_NETLIST ?= build/signoff/tfb_chip/layout/final.v

.PHONY: check-sim check-scan-shift check-scan-shift-fails check-reset-x check-reset-x-fails \
        scan-shift-channel scan-shift-chip sim-dev-netlists

check-sim: check-scan-shift check-scan-shift-fails check-reset-x check-reset-x-fails

# cell models from Liberty, with a clock-to-output delay on flops and latches
$(SIM_MODELS): scripts/scan_models.tcl
	mkdir -p $(dir $@)
	MODELS=$@ yosys -q -c scripts/scan_models.tcl

# scan shift through every chain of both levels
check-scan-shift: scan-shift-channel scan-shift-chip
	cat $(SIM_DIR)/scan_shift_tfb_channel.txt $(SIM_DIR)/scan_shift_tfb_chip.txt > $(SIM_DIR)/scan_shift.txt
	channel=$$(sed -n 's/.*lengths\(.*\) measured,.*/\1/p' $(SIM_DIR)/scan_shift_tfb_channel.txt); \
	chip=$$(sed -n 's/.*lengths\(.*\) measured,.*/\1/p' $(SIM_DIR)/scan_shift_tfb_chip.txt); \
	echo "PASS scan-shift: every chain of both levels shifts exactly, lengths tfb_channel$$channel, tfb_chip$$chip" \
	  >> $(SIM_DIR)/scan_shift.txt
	@tail -n 1 $(SIM_DIR)/scan_shift.txt

scan-shift-channel: $(SIM_MODELS)
	tclsh scripts/scan_shift.tcl tfb_channel $(SIM_DIR)/scan_tfb_channel $(SIM_DIR)/scan_shift_tfb_channel.txt \
	  $(SIM_MODELS) $(SCAN_CHANNEL_NETLIST)

scan-shift-chip: $(SIM_MODELS)
	tclsh scripts/scan_shift.tcl tfb_chip $(SIM_DIR)/scan_tfb_chip $(SIM_DIR)/scan_shift_tfb_chip.txt \
	  $(SIM_MODELS) $(SCAN_CHIP_NETLIST) $(SCAN_CHANNEL_NETLIST)

# the scan check must fail on a partition netlist with a cut chain, and on one
# with a scan flop whose scan enable is tied low
SCAN_FAULT := $(SIM_DIR)/scan_fault
SCAN_FAILS := $(SIM_DIR)/scan_shift_fails.txt

check-scan-shift-fails: $(SIM_MODELS)
	rm -rf $(SCAN_FAULT) $(SCAN_FAILS)
	mkdir -p $(SCAN_FAULT)
	test -f $(SCAN_CHANNEL_NETLIST) || { echo "FAIL scan-shift-fails: $(SCAN_CHANNEL_NETLIST) does not exist"; exit 1; }
	tclsh tests/cases/scan_fault.tcl cut $(SCAN_CHANNEL_NETLIST) $(SCAN_FAULT)/cut.v
	if tclsh scripts/scan_shift.tcl tfb_channel $(SCAN_FAULT)/cut $(SCAN_FAULT)/cut.txt $(SIM_MODELS) \
	    $(SCAN_FAULT)/cut.v > $(SCAN_FAULT)/cut.log 2>&1; then \
	  echo "FAIL scan-shift-fails: the check passed a cut chain"; exit 1; \
	fi
	grep "^FAIL scan-trace tfb_channel: .* is cut: the scan input of .* is tied to a constant" \
	  $(SCAN_FAULT)/cut.log >> $(SCAN_FAILS) || { tail -n 3 $(SCAN_FAULT)/cut.log; \
	  echo "FAIL scan-shift-fails: the cut chain failed for another reason"; exit 1; }
	tclsh tests/cases/scan_fault.tcl enable $(SCAN_CHANNEL_NETLIST) $(SCAN_FAULT)/enable.v
	if tclsh scripts/scan_shift.tcl tfb_channel $(SCAN_FAULT)/enable $(SCAN_FAULT)/enable.txt $(SIM_MODELS) \
	    $(SCAN_FAULT)/enable.v > $(SCAN_FAULT)/enable.log 2>&1; then \
	  echo "FAIL scan-shift-fails: the check passed a flop without scan enable"; exit 1; \
	fi
	grep "^chain 0: no length fits the output" $(SCAN_FAULT)/enable.log >> $(SCAN_FAILS) && \
	grep "^FAIL scan-shift tfb_channel: 0 of 1 chains shift exactly" $(SCAN_FAULT)/enable.log >> $(SCAN_FAILS) || \
	  { tail -n 3 $(SCAN_FAULT)/enable.log; \
	  echo "FAIL scan-shift-fails: the flop without scan enable failed for another reason"; exit 1; }
	echo "PASS scan-shift-fails: the check failed on a cut chain and on a flop without scan enable" >> $(SCAN_FAILS)
	@cat $(SCAN_FAILS)

# no control output unknown after reset, on the chip's patched RTL in Icarus
check-reset-x: $(SIM_MODELS) $(SRC)/rtl/patched
	tclsh scripts/reset_x.tcl $(SIM_DIR)/reset_x $(SIM_DIR)/reset_x.txt $(SIM_MODELS)

# the check must fail when the output stage passes its unloaded SRAMs'
# unknown taps to the kick, with the channel enable ignored
RESET_X_FAULT := $(SIM_DIR)/reset_x_fault
RESET_X_FAILS := $(SIM_DIR)/reset_x_fails.txt

check-reset-x-fails: $(SIM_MODELS) $(SRC)/rtl/patched
	rm -rf $(RESET_X_FAULT) $(RESET_X_FAILS)
	mkdir -p $(RESET_X_FAULT)
	patch -s -o - $(SRC)/rtl/tfb_channel_output.sv tests/cases/reset_x_kick_gate.patch > $(RESET_X_FAULT)/tfb_channel_output.sv
	if tclsh scripts/reset_x.tcl $(RESET_X_FAULT)/run $(RESET_X_FAULT)/reset_x.txt $(SIM_MODELS) \
	    $(SRC)/rtl/tfb_channel_output.sv=$(RESET_X_FAULT)/tfb_channel_output.sv > $(RESET_X_FAULT)/reset_x.log 2>&1; then \
	  echo "FAIL reset-x-fails: the check passed unknown kicks"; exit 1; \
	fi
	grep "^first unknown pin: dac_data" $(RESET_X_FAULT)/reset_x.log >> $(RESET_X_FAILS) && \
	grep "^FAIL reset-x tfb_chip: .* unknown in [1-9][0-9]* pin samples" $(RESET_X_FAULT)/reset_x.log >> $(RESET_X_FAILS) || \
	  { tail -n 3 $(RESET_X_FAULT)/reset_x.log; echo "FAIL reset-x-fails: the unknown kicks failed for another reason"; exit 1; }
	echo "PASS reset-x-fails: the check failed on unknown kicks at the DAC pins" >> $(RESET_X_FAILS)
	@cat $(RESET_X_FAILS)

# netlists written from the placed databases, for work before the sign-off run
sim-dev-netlists:
	mkdir -p $(SIM_DIR)/dev
	DATABASE=build/tfb_channel/3_place.odb NETLIST=$(SIM_DIR)/dev/tfb_channel.v \
	  openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl
	DATABASE=build/tfb_chip/3_place.odb NETLIST=$(SIM_DIR)/dev/tfb_chip.v \
	  openroad -exit -no_init -threads 4 scripts/scan_netlist.tcl

# inputs: each level's layout and parasitics as the sign-off run writes them
STA_SIGNOFF ?= build/signoff
STA_CHIP_NETLIST ?= $(STA_SIGNOFF)/tfb_chip/layout/final.v
STA_CHANNEL_NETLIST ?= $(STA_SIGNOFF)/tfb_channel/layout/final.v
STA_CHIP_PARASITICS ?= $(STA_SIGNOFF)/tfb_chip/parasitics
STA_CHANNEL_PARASITICS ?= $(STA_SIGNOFF)/tfb_channel/parasitics
STA_CHIP_SDC ?= constraints/tfb_chip.sdc
STA_OUT ?= build/sta_checks
STA_TIMEOUT ?= 3600
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
# the flow platform's standard-cell Liberty, the one that the flow and the
# sign-off's timing read (scripts/sta_common.tcl); empty names the kit's
STA_STDCELL_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export PDK_ROOT FLOW_HOME

STA_SLOW := slow_1p08V_125C
STA_FAST := fast_1p32V_m40C
STA_RUN = timeout $(STA_TIMEOUT) sta -no_init -no_splash -exit
STA_SUBMAKE = $(MAKE) --no-print-directory -f scripts/sta_checks.mk

.PHONY: check-sta check-flat-timing check-clock-flat check-lanes \
        check-flat-timing-fails check-clock-flat-fails check-lanes-fails sta-placed-inputs sta-force

# one sta session: corner, extra settings, script, log; the log ends with
# the session's last line and its exit status
define sta_session
	CORNER=$(1) $(2) STA_OUT=$(STA_OUT) CHIP_SDC=$(STA_CHIP_SDC) STDCELL_LIB_DIR=$(STA_STDCELL_LIB_DIR) \
	  CHIP_NETLIST=$(STA_CHIP_NETLIST) CHANNEL_NETLIST=$(STA_CHANNEL_NETLIST) \
	  CHIP_SPEF=$(STA_CHIP_PARASITICS)/$(1).spef CHANNEL_SPEF=$(STA_CHANNEL_PARASITICS)/$(1).spef \
	  $(STA_RUN) $(3) > $(4) 2>&1; echo "exit $$?" >> $(4)
endef

# a verdict over session logs, printed last and kept beside them
define sta_verdict
	STA_OUT=$(STA_OUT) tclsh $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

# every check and every bad-input test runs, and the last line names those that failed
STA_CHECKS := check-flat-timing check-clock-flat check-lanes \
              check-flat-timing-fails check-clock-flat-fails check-lanes-fails

check-sta:
	@failed=""; \
	for check in $(STA_CHECKS); do \
	  $(STA_SUBMAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL sta checks:$$failed"; exit 1; fi; \
	echo "PASS sta checks: $(STA_CHECKS)"

# flat timing
# both modes at both corners, one corner a session; sessions may run in
# parallel (make -j4)
STA_FLAT_RUNS := func_$(STA_SLOW) func_$(STA_FAST) shift_$(STA_SLOW) shift_$(STA_FAST)

check-flat-timing: $(STA_FLAT_RUNS:%=$(STA_OUT)/flat_timing_%.log)
	@$(call sta_verdict,scripts/sta_verdict.tcl "flat timing" $^,$(STA_OUT)/flat_timing.txt)

$(STA_OUT)/flat_timing_%.log: sta-force
	@mkdir -p $(STA_OUT)
	@$(call sta_session,$(patsubst $(firstword $(subst _, ,$*))_%,%,$*),MODE=$(firstword $(subst _, ,$*)),scripts/flat_timing.tcl,$@)

# core_clk insertion and skew
check-clock-flat: $(STA_OUT)/clock_flat_$(STA_SLOW).log $(STA_OUT)/clock_flat_$(STA_FAST).log
	@$(call sta_verdict,scripts/sta_verdict.tcl "core_clk flat" $^,$(STA_OUT)/clock_flat.txt)

$(STA_OUT)/clock_flat_%.log: sta-force
	@mkdir -p $(STA_OUT)
	@$(call sta_session,$*,,scripts/clock_flat.tcl,$@)

# lane table
check-lanes: $(STA_OUT)/lanes_$(STA_SLOW).log $(STA_OUT)/lanes_$(STA_FAST).log
	@$(call sta_verdict,scripts/sta_lane_report.tcl,$(STA_OUT)/lane_table.log)

$(STA_OUT)/lanes_%.log: sta-force
	@mkdir -p $(STA_OUT)
	@$(call sta_session,$*,,scripts/lane_table.tcl,$@)

sta-force:

# bad inputs
# each check must fail on a design fault that it exists to find, and name it
STA_BAD := $(STA_OUT)/bad

# twelve delay cells before one register inside the partition netlist
check-flat-timing-fails:
	@mkdir -p $(STA_BAD)/flat
	tclsh tests/cases/sta_insert_delay.tcl $(STA_CHANNEL_NETLIST) $(STA_CHANNEL_PARASITICS)/$(STA_SLOW).spef \
	  'u_output/kick_data[0]$$' D sg13g2_dlygate4sd3_1 12 $(STA_BAD)/flat/final.v $(STA_BAD)/flat/$(STA_SLOW).spef
	@if $(STA_SUBMAKE) STA_OUT=$(STA_BAD)/flat STA_CHANNEL_NETLIST=$(STA_BAD)/flat/final.v \
	    STA_CHANNEL_PARASITICS=$(STA_BAD)/flat $(STA_BAD)/flat/flat_timing_func_$(STA_SLOW).log; then :; fi
	@grep -q "^exit [1-9]" $(STA_BAD)/flat/flat_timing_func_$(STA_SLOW).log || \
	  { echo "FAIL flat timing passed a partition with a slow register input"; exit 1; }
	@grep -q "^FAIL flat timing func $(STA_SLOW): setup WNS -" $(STA_BAD)/flat/flat_timing_func_$(STA_SLOW).log && \
	  test `grep -Ec "^u_ch[0-3] +-[0-9.]+ +[-0-9.]+ +u_ch[0-3]/u_output/kick_data\[0\]" \
	    $(STA_BAD)/flat/flat_timing_func_$(STA_SLOW).rpt` -eq 4 || \
	  { echo "FAIL flat timing did not find the slow register input as the worst setup of every partition"; exit 1; }
	@echo "PASS flat timing failed on the slow register input, the worst setup endpoint of all four partitions"

# six delay cells, about 4 ns at slow, in front of the clock pin of u_ch2;
# every layout must fail, and the flops of u_ch2 must be found at least
# 2.0 ns after every other sink group's latest
check-clock-flat-fails:
	@mkdir -p $(STA_BAD)/clock
	tclsh tests/cases/sta_insert_delay.tcl $(STA_CHIP_NETLIST) $(STA_CHIP_PARASITICS)/$(STA_SLOW).spef \
	  u_ch2 core_clk sg13g2_dlygate4sd3_1 6 $(STA_BAD)/clock/final.v $(STA_BAD)/clock/$(STA_SLOW).spef
	@if $(STA_SUBMAKE) STA_OUT=$(STA_BAD)/clock STA_CHIP_NETLIST=$(STA_BAD)/clock/final.v \
	    STA_CHIP_PARASITICS=$(STA_BAD)/clock $(STA_BAD)/clock/clock_flat_$(STA_SLOW).log; then :; fi
	@grep -q "^exit [1-9]" $(STA_BAD)/clock/clock_flat_$(STA_SLOW).log || \
	  { echo "FAIL core_clk flat passed a partition clock behind six delay cells"; exit 1; }
	@grep -q "^FAIL core_clk flat $(STA_SLOW): .*skew above" $(STA_BAD)/clock/clock_flat_$(STA_SLOW).log && \
	  awk '$$2 ~ /^(flops|SRAMs)$$/ && $$1 != "u_ch2" && $$5 > others { others = $$5 } \
	    $$1 == "u_ch2" && $$2 == "flops" { late = $$4 } END { exit !(late > others + 2.0) }' \
	    $(STA_BAD)/clock/clock_flat_$(STA_SLOW).rpt || \
	  { echo "FAIL core_clk flat did not find the flops of u_ch2 late"; exit 1; }
	@echo "PASS core_clk flat failed on the delayed clock of u_ch2, its earliest flop 2.0 ns after every other sink"

# two delay cells on the clock of one falling-edge capture flop of lane 1
check-lanes-fails:
	@mkdir -p $(STA_BAD)/lanes
	for corner in $(STA_SLOW) $(STA_FAST); do \
	  tclsh tests/cases/sta_insert_delay.tcl $(STA_CHIP_NETLIST) $(STA_CHIP_PARASITICS)/$$corner.spef \
	    'u_rx_lane1/capture_high[3]$$' CLK sg13g2_dlygate4sd3_1 2 $(STA_BAD)/lanes/final.v \
	    $(STA_BAD)/lanes/$$corner.spef || exit 1; \
	done
	@if $(STA_SUBMAKE) STA_OUT=$(STA_BAD)/lanes STA_CHIP_NETLIST=$(STA_BAD)/lanes/final.v \
	    STA_CHIP_PARASITICS=$(STA_BAD)/lanes check-lanes > $(STA_BAD)/lanes/check.txt 2>&1; then \
	  echo "FAIL the lane table passed a capture clock with two delay cells"; exit 1; fi
	@grep -q "^FAIL lane table: " $(STA_BAD)/lanes/check.txt && \
	  grep -q "^lane 1 $(STA_SLOW) *adc .*spread [0-9.]* from u_rx_lane1/capture_high\[3\]" $(STA_BAD)/lanes/check.txt || \
	  { echo "FAIL the lane table did not find the delayed capture clock of lane 1"; exit 1; }
	@echo "PASS the lane table failed on the delayed capture clock of lane 1, and placed it at the edge of the spread"

# stand-in inputs
# placed databases with estimated wires, written as the sign-off run lays
# out its own; with STA_CLOCK_TREE=1 a stock clock tree is built first. The
# partition's Liberty view only loads the top's nets for the estimate.
STA_PLACED ?= $(STA_OUT)/placed
STA_CHANNEL_ODB ?= build/tfb_channel/3_place.odb
STA_CHIP_ODB ?= build/tfb_chip/3_place.odb
STA_PARTITION_LIB ?= build/tfb_channel/views/tfb_channel_slow.lib
STA_CLOCK_TREE ?= 0

sta-placed-inputs:
	mkdir -p $(STA_PLACED)
	LEVEL=tfb_channel ODB=$(STA_CHANNEL_ODB) OUT=$(STA_PLACED)/tfb_channel CLOCK_TREE=$(STA_CLOCK_TREE) \
	  openroad -no_init -exit -threads 1 scripts/sta_placed_views.tcl > $(STA_PLACED)/tfb_channel.log 2>&1
	LEVEL=tfb_chip ODB=$(STA_CHIP_ODB) OUT=$(STA_PLACED)/tfb_chip CLOCK_TREE=$(STA_CLOCK_TREE) \
	  PARTITION_LIB=$(STA_PARTITION_LIB) \
	  openroad -no_init -exit -threads 1 scripts/sta_placed_views.tcl > $(STA_PLACED)/tfb_chip.log 2>&1
	@echo "stand-in inputs in $(STA_PLACED); run the checks with STA_SIGNOFF=$(STA_PLACED)"

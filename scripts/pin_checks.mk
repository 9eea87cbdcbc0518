# pin margins
# worst setup and hold slack of each pin group, flat, both modes at both
# corners; read together with scripts/sta_checks.mk
PIN_RUNS := func_$(STA_SLOW) func_$(STA_FAST) shift_$(STA_SLOW) shift_$(STA_FAST)
PIN_SUBMAKE = $(MAKE) --no-print-directory -f scripts/sta_checks.mk -f scripts/pin_checks.mk

.PHONY: check-pins check-pins-fails

check-pins: $(PIN_RUNS:%=$(STA_OUT)/pin_margins_%.log)
	@$(call sta_verdict,scripts/pin_margins_report.tcl,$(STA_OUT)/pin_margins.log)

$(STA_OUT)/pin_margins_%.log: sta-force
	@mkdir -p $(STA_OUT)
	@$(call sta_session,$(patsubst $(firstword $(subst _, ,$*))_%,%,$*),MODE=$(firstword $(subst _, ,$*)),scripts/pin_margins.tcl,$@)

# bad input
# host_rxd[0] arrives a whole host_clk period after its budget, which only a
# host_clk insertion above 18 ns could absorb, so every layout must miss
# setup on that pin alone
PIN_BAD := $(STA_OUT)/bad/pins

check-pins-fails:
	@mkdir -p $(PIN_BAD)
	@if $(PIN_SUBMAKE) STA_OUT=$(PIN_BAD) STA_CHIP_SDC=tests/cases/pin_late_host_rx.sdc check-pins \
	    > $(PIN_BAD)/check.txt 2>&1; then \
	  echo "FAIL pin margins passed a host_rxd[0] input delay one period beyond its budget"; exit 1; fi
	@grep -q "^FAIL pin margins: 2 margins missed" $(PIN_BAD)/check.txt && \
	  test `grep -Ec "^miss host_rx\* func (slow|fast)_[0-9p]+V_m?[0-9]+C setup -[0-9.]+ ns from host_rxd\[0\] " \
	    $(PIN_BAD)/pin_margins.txt` -eq 2 || \
	  { echo "FAIL pin margins did not find the late host_rxd[0] as the only miss, at both corners"; exit 1; }
	@echo "PASS pin margins failed on the late host_rxd[0] at both corners, and on nothing else"

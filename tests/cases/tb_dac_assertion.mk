# The patch launches the high byte on the core_clk edge that drops dac_clk, so the
# testbench's dac hold assertion must fail in every run. Run from the project root:
# make -f tests/cases/tb_dac_assertion.mk check-dac-assertion-fails

SIGNOFF ?= signoff
DAC_CHECK_JOBS ?= 4
DAC_CHECK_DIR := $(CURDIR)/build/tb_checks/dac_assertion
DAC_CHECK_COPY := $(DAC_CHECK_DIR)/project
DAC_CHECK_PATCH := $(CURDIR)/tests/cases/tb_dac_launch_on_clock_edge.patch
DAC_CHECK_MESSAGE := changed on the core_clk edge that moved dac_clk
DAC_CHECK_RUNS := workload latency host resets errors identification capture warmup alignment

.PHONY: check-dac-assertion-fails

check-dac-assertion-fails:
	rm -rf $(DAC_CHECK_DIR)
	mkdir -p $(DAC_CHECK_COPY)
	cp -r design.json designs signoff rtl tb model doc constraints flow $(DAC_CHECK_COPY)/
	patch -p1 -d $(DAC_CHECK_COPY) < $(DAC_CHECK_PATCH)

# the bench must fail, not pass and not stop on a configuration error
	cd $(DAC_CHECK_COPY) && $(SIGNOFF) run signoff/tfb_chip.toml --only design,bench -j $(DAC_CHECK_JOBS) \
	  --out $(DAC_CHECK_DIR)/out > $(DAC_CHECK_DIR)/signoff.log 2>&1; echo $$? > $(DAC_CHECK_DIR)/status
	test "$$(cat $(DAC_CHECK_DIR)/status)" = 1 || { cat $(DAC_CHECK_DIR)/signoff.log; \
	  echo "check-dac-assertion-fails: signoff exit $$(cat $(DAC_CHECK_DIR)/status), expected 1"; exit 1; }
	grep -q '^FAIL *bench' $(DAC_CHECK_DIR)/signoff.log || { cat $(DAC_CHECK_DIR)/signoff.log; \
	  echo "check-dac-assertion-fails: the bench check did not fail"; exit 1; }
	grep -q '^PASS *design' $(DAC_CHECK_DIR)/signoff.log || { cat $(DAC_CHECK_DIR)/signoff.log; \
	  echo "check-dac-assertion-fails: the design check did not pass"; exit 1; }

# every run toggles the dac pins, so every run must report the assertion
	for run in $(DAC_CHECK_RUNS); do \
	  log=$(DAC_CHECK_DIR)/out/bench/run.test=$$run.log; \
	  test -f $$log || { echo "check-dac-assertion-fails: no log of run $$run"; exit 1; }; \
	  grep -q '$(DAC_CHECK_MESSAGE)' $$log || { echo "check-dac-assertion-fails: run $$run lacks the dac hold failure"; exit 1; }; \
	  grep -q '^BENCH FAIL' $$log || { echo "check-dac-assertion-fails: run $$run did not end in BENCH FAIL"; exit 1; }; \
	done
	@echo "check-dac-assertion-fails: the dac hold assertion failed as expected in every run"

# The patch lets a host read of the excitation table issue in the oscillator's
# slot phase, where it returns the oscillator's word instead of its own. The
# identification run's table reads must fail on it. Run from the project root:
# make -f tests/cases/tb_table_reads.mk check-table-reads-fails

SIGNOFF ?= signoff
TABLE_CHECK_JOBS ?= 4
TABLE_CHECK_DIR := $(CURDIR)/build/tb_checks/table_reads
TABLE_CHECK_COPY := $(TABLE_CHECK_DIR)/project
TABLE_CHECK_PATCH := $(CURDIR)/tests/cases/table_read_in_oscillator_slot.patch
TABLE_CHECK_LOG := $(TABLE_CHECK_DIR)/out/bench/run.test=identification.log

.PHONY: check-table-reads-fails

check-table-reads-fails:
	$(MAKE) --no-print-directory sources
	rm -rf $(TABLE_CHECK_DIR)
	mkdir -p $(TABLE_CHECK_COPY)/build
	cp -r design.json designs signoff rtl tb model doc constraints flow $(TABLE_CHECK_COPY)/
	cp -r build/src $(TABLE_CHECK_COPY)/build/
	patch -p1 -d $(TABLE_CHECK_COPY)/build/src < $(TABLE_CHECK_PATCH)

# the bench must fail, not pass and not stop on a configuration error
	cd $(TABLE_CHECK_COPY) && $(SIGNOFF) run signoff/tfb_chip.toml --only design,bench -j $(TABLE_CHECK_JOBS) \
	  --out $(TABLE_CHECK_DIR)/out > $(TABLE_CHECK_DIR)/signoff.log 2>&1; echo $$? > $(TABLE_CHECK_DIR)/status
	test "$$(cat $(TABLE_CHECK_DIR)/status)" = 1 || { cat $(TABLE_CHECK_DIR)/signoff.log; \
	  echo "check-table-reads-fails: signoff exit $$(cat $(TABLE_CHECK_DIR)/status), expected 1"; exit 1; }
	grep -q '^PASS *design' $(TABLE_CHECK_DIR)/signoff.log || { cat $(TABLE_CHECK_DIR)/signoff.log; \
	  echo "check-table-reads-fails: the design check did not pass"; exit 1; }

# the identification run must report a table read that returned another word
	test -f $(TABLE_CHECK_LOG) || { echo "check-table-reads-fails: no log of the identification run"; exit 1; }
	grep -E -q 'ERROR [0-9]+: +read 1[01][0-9a-f]{2}: read [0-9a-f]{16}, expected' $(TABLE_CHECK_LOG) || \
	  { tail -n 20 $(TABLE_CHECK_LOG); echo "check-table-reads-fails: no wrong table read in the identification run"; exit 1; }
	grep -q '^BENCH FAIL' $(TABLE_CHECK_LOG) || { echo "check-table-reads-fails: the identification run did not end in BENCH FAIL"; exit 1; }
	grep -h '^\(PASS\|FAIL\) *bench\|^ *fail run/' $(TABLE_CHECK_DIR)/signoff.log
	@echo "check-table-reads-fails: the identification run failed on the table read in the oscillator's phase"

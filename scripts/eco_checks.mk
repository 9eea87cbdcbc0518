# ECO timing budget
# every endpoint's slack, every core_clk sink's clock arrival and every
# register's budget, flat, in both modes at both corners; read together with
# scripts/sta_checks.mk
ECO_BUDGET_OUT ?= build/eco_budget
ECO_BEFORE ?= $(ECO_BUDGET_OUT)
ECO_AFTER ?=
ECO_COMPARE_OUT ?= $(ECO_AFTER)/compare.txt
PYTHON_EXE ?= python3

# the sign-off reads the flow's standard-cell Liberty and the flat checks the
# kit's, a later revision with other delays, so the tables are written with
# each and an ECO must keep within both
ECO_FLOW_LIB_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_LIBRARIES := flow kit

ECO_BUDGET_RUNS := $(foreach library,$(ECO_LIBRARIES),$(foreach run,func_$(STA_SLOW) func_$(STA_FAST) \
                     shift_$(STA_SLOW) shift_$(STA_FAST),$(run)_$(library)))
ECO_SUBMAKE = $(MAKE) --no-print-directory -f scripts/sta_checks.mk -f scripts/eco_checks.mk

# MODE_CORNER_LIBRARY
eco_mode = $(firstword $(subst _, ,$(1)))
eco_library = $(lastword $(subst _, ,$(1)))
eco_corner = $(patsubst %_$(call eco_library,$(1)),%,$(patsubst $(call eco_mode,$(1))_%,%,$(1)))

.PHONY: eco-budget eco-budget-views eco-compare eco-budget-fails eco-compare-fails

# budget tables
# one session a mode, corner and library; sessions may run in parallel (make -j4)
eco-budget: $(ECO_BUDGET_RUNS:%=$(ECO_BUDGET_OUT)/budget_%.log)
	@$(call sta_verdict,scripts/sta_verdict.tcl "eco budget" $^,$(ECO_BUDGET_OUT)/budget.txt)
	@cat $(ECO_BUDGET_RUNS:%=$(ECO_BUDGET_OUT)/budget_%.rpt) > $(ECO_BUDGET_OUT)/budget.rpt

$(ECO_BUDGET_OUT)/budget_%.log: STA_STDCELL_LIB_DIR = $(if $(filter flow,$(call eco_library,$*)),$(ECO_FLOW_LIB_DIR))
$(ECO_BUDGET_OUT)/budget_%.log: sta-force
	@mkdir -p $(ECO_BUDGET_OUT)
	@$(call sta_session,$(call eco_corner,$*),MODE=$(call eco_mode,$*) LIBRARY=$(call eco_library,$*) \
	  ECO_OUT=$(ECO_BUDGET_OUT),scripts/eco_budget.tcl,$@)

# the same tables on the chip's database with each partition by its timing
# view, as the sign-off reads it; an OpenROAD session on the ECO's database
# ahead of its route is compared with these
ECO_DATABASE ?= build/tfb_chip/final.odb
ECO_VIEWS ?= build/tfb_channel/views
ECO_VIEWS_OUT ?= $(ECO_BUDGET_OUT)/views
ECO_VIEWS_RUNS := func_$(STA_SLOW)_flow func_$(STA_FAST)_flow shift_$(STA_SLOW)_flow shift_$(STA_FAST)_flow

eco-budget-views: $(ECO_VIEWS_RUNS:%=$(ECO_VIEWS_OUT)/budget_%.log)
	@$(call sta_verdict,scripts/sta_verdict.tcl "eco budget" $^,$(ECO_VIEWS_OUT)/budget.txt)
	@cat $(ECO_VIEWS_RUNS:%=$(ECO_VIEWS_OUT)/budget_%.rpt) > $(ECO_VIEWS_OUT)/budget.rpt

$(ECO_VIEWS_OUT)/budget_%.log: sta-force
	@mkdir -p $(ECO_VIEWS_OUT)
	@CORNER=$(call eco_corner,$*) MODE=$(call eco_mode,$*) LIBRARY=flow ECO_OUT=$(ECO_VIEWS_OUT) \
	  DATABASE=$(ECO_DATABASE) PARTITION_VIEWS=$(ECO_VIEWS) STDCELL_LIB_DIR=$(ECO_FLOW_LIB_DIR) \
	  CHIP_SDC=$(STA_CHIP_SDC) CHIP_SPEF=$(STA_CHIP_PARASITICS)/$(call eco_corner,$*).spef \
	  timeout $(STA_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 scripts/eco_budget.tcl > $@ 2>&1; \
	  echo "exit $$?" >> $@

# arrivals against the budget
eco-compare:
	@if [ -z "$(ECO_AFTER)" ]; then echo "FAIL eco compare: ECO_AFTER names no folder"; exit 1; fi
	@mkdir -p $(dir $(ECO_COMPARE_OUT))
	@$(PYTHON_EXE) scripts/eco_compare.py $(ECO_BEFORE) $(ECO_AFTER) > $(ECO_COMPARE_OUT) 2>&1; status=$$?; \
	  cat $(ECO_COMPARE_OUT); exit $$status

# bad inputs
ECO_BAD := $(ECO_BUDGET_OUT)/bad

# twelve delay cells before one register inside the partition netlist leave
# it no setup slack, and so the sinks around it no budget
eco-budget-fails:
	@mkdir -p $(ECO_BAD)/budget
	tclsh tests/cases/sta_insert_delay.tcl $(STA_CHANNEL_NETLIST) $(STA_CHANNEL_PARASITICS)/$(STA_SLOW).spef \
	  'u_output/kick_data[0]$$' D sg13g2_dlygate4sd3_1 12 $(ECO_BAD)/budget/final.v $(ECO_BAD)/budget/$(STA_SLOW).spef
	@if $(ECO_SUBMAKE) ECO_BUDGET_OUT=$(ECO_BAD)/budget STA_CHANNEL_NETLIST=$(ECO_BAD)/budget/final.v \
	    STA_CHANNEL_PARASITICS=$(ECO_BAD)/budget $(ECO_BAD)/budget/budget_func_$(STA_SLOW)_flow.log; then :; fi
	@grep -q "^exit [1-9]" $(ECO_BAD)/budget/budget_func_$(STA_SLOW)_flow.log || \
	  { echo "FAIL eco budget passed a partition with a slow register input"; exit 1; }
	@grep -Eq "^FAIL eco budget func $(STA_SLOW) flow: negative slack leaves no budget; setup WNS -[0-9.]+ ns at u_ch[0-3]/u_output/kick_data\[0\]" \
	  $(ECO_BAD)/budget/budget_func_$(STA_SLOW)_flow.log || \
	  { echo "FAIL eco budget did not find the slow register input as the worst setup"; exit 1; }
	@echo "PASS eco budget failed on the slow register input, its worst setup endpoint"

# the tables compared with themselves must pass; then the sinks of the case
# file are moved by their late and early shifts, and exactly those marked as
# a miss must be named; a sink renamed (missing, and listed as new), a sink on
# the other edge, a table cut short, a changed header and a table removed
# must each fail
ECO_MOVED := tests/cases/eco_arrival_moved.tsv
ECO_EDITED := func_$(STA_FAST)_kit

eco-compare-fails:
	@rm -rf $(ECO_BAD)/same $(ECO_BAD)/moved $(ECO_BAD)/renamed $(ECO_BAD)/unparsed $(ECO_BAD)/header $(ECO_BAD)/removed
	@mkdir -p $(ECO_BAD)/same $(ECO_BAD)/moved $(ECO_BAD)/renamed $(ECO_BAD)/unparsed $(ECO_BAD)/header $(ECO_BAD)/removed
	@for case in moved renamed unparsed header removed; do cp $(ECO_BEFORE)/arrivals_*.tsv $(ECO_BAD)/$$case/ || exit 1; done
	@$(PYTHON_EXE) scripts/eco_compare.py $(ECO_BEFORE) $(ECO_BEFORE) > $(ECO_BAD)/same/compare.txt 2>&1 || \
	  { cat $(ECO_BAD)/same/compare.txt; echo "FAIL eco compare failed on the tables against themselves"; exit 1; }
	@for table in `awk -F'\t' 'NR > 1 { print $$2 }' $(ECO_MOVED) | sort -u`; do \
	  awk -F'\t' -v OFS='\t' -v table=$$table \
	    'NR == FNR { if (FNR > 1 && $$2 == table) { late[$$1] = $$3; early[$$1] = $$4 }; next } \
	     FNR > 1 && ($$1 in late) { $$4 = sprintf("%.4f", $$4 + late[$$1]); $$5 = sprintf("%.4f", $$5 + early[$$1]); found[$$1] = 1 } \
	     { print } END { for (sink in late) if (!(sink in found)) { print "no sink " sink > "/dev/stderr"; exit 1 } }' \
	    $(ECO_MOVED) $(ECO_BEFORE)/arrivals_$$table.tsv > $(ECO_BAD)/moved/arrivals_$$table.tsv || exit 1; \
	done
	@if $(PYTHON_EXE) scripts/eco_compare.py $(ECO_BEFORE) $(ECO_BAD)/moved > $(ECO_BAD)/moved/compare.txt 2>&1; then \
	  echo "FAIL eco compare passed a sink moved beyond its budget"; exit 1; fi
	@awk -F'\t' 'NR > 1 && $$5 == "miss" { print $$2, $$1 }' $(ECO_MOVED) | sort -u > $(ECO_BAD)/moved/expected.txt
	@awk '/^miss / { sub(/:$$/, "", $$3); print $$2, $$3 }' $(ECO_BAD)/moved/compare.txt | sort -u > $(ECO_BAD)/moved/found.txt
	@grep -q "^FAIL eco compare: " $(ECO_BAD)/moved/compare.txt && test -s $(ECO_BAD)/moved/expected.txt && \
	  cmp -s $(ECO_BAD)/moved/expected.txt $(ECO_BAD)/moved/found.txt || \
	  { cat $(ECO_BAD)/moved/compare.txt; echo "FAIL eco compare did not name exactly the sinks moved beyond their budget"; exit 1; }
	@awk -F'\t' -v OFS='\t' 'FNR == 2 { $$1 = $$1 "_renamed" } FNR == 3 { $$3 = ($$3 == "rise" ? "fall" : "rise") } { print }' \
	  $(ECO_BEFORE)/arrivals_$(ECO_EDITED).tsv > $(ECO_BAD)/renamed/arrivals_$(ECO_EDITED).tsv
	@if $(PYTHON_EXE) scripts/eco_compare.py $(ECO_BEFORE) $(ECO_BAD)/renamed > $(ECO_BAD)/renamed/compare.txt 2>&1; then \
	  echo "FAIL eco compare passed a renamed sink and a sink on the other edge"; exit 1; fi
	@awk -F'\t' -v table=$(ECO_EDITED) \
	  'FNR == 2 { print "miss " table " " $$1 ": in "; print "new " table " " $$1 "_renamed " } \
	   FNR == 3 { print "miss " table " " $$1 ": " $$2 " " $$3 " before, " $$2 " " ($$3 == "rise" ? "fall" : "rise") " after" }' \
	  $(ECO_BEFORE)/arrivals_$(ECO_EDITED).tsv > $(ECO_BAD)/renamed/expected.txt
	@grep -c -F -f $(ECO_BAD)/renamed/expected.txt $(ECO_BAD)/renamed/compare.txt | grep -qx 3 || \
	  { cat $(ECO_BAD)/renamed/compare.txt; echo "FAIL eco compare did not name the renamed sink, its new name and the sink on the other edge"; exit 1; }
	@sed -n 2p $(ECO_BEFORE)/arrivals_$(ECO_EDITED).tsv | cut -f1-3 >> $(ECO_BAD)/unparsed/arrivals_$(ECO_EDITED).tsv
	@if $(PYTHON_EXE) scripts/eco_compare.py $(ECO_BEFORE) $(ECO_BAD)/unparsed > $(ECO_BAD)/unparsed/compare.txt 2>&1; then \
	  echo "FAIL eco compare passed a table cut short"; exit 1; fi
	@grep -q "^FAIL eco compare: .*: unparsed " $(ECO_BAD)/unparsed/compare.txt || \
	  { echo "FAIL eco compare did not report the line cut short"; exit 1; }
	@sed '1s/late_ns/latest_ns/' $(ECO_BEFORE)/arrivals_$(ECO_EDITED).tsv > $(ECO_BAD)/header/arrivals_$(ECO_EDITED).tsv
	@if $(PYTHON_EXE) scripts/eco_compare.py $(ECO_BEFORE) $(ECO_BAD)/header > $(ECO_BAD)/header/compare.txt 2>&1; then \
	  echo "FAIL eco compare passed a table with another header"; exit 1; fi
	@grep -q "^FAIL eco compare: .*: header is not " $(ECO_BAD)/header/compare.txt || \
	  { echo "FAIL eco compare did not report the other header"; exit 1; }
	@rm $(ECO_BAD)/removed/arrivals_$(ECO_EDITED).tsv
	@if $(PYTHON_EXE) scripts/eco_compare.py $(ECO_BEFORE) $(ECO_BAD)/removed > $(ECO_BAD)/removed/compare.txt 2>&1; then \
	  echo "FAIL eco compare passed a missing table"; exit 1; fi
	@grep -q "^FAIL eco compare: .* has tables for " $(ECO_BAD)/removed/compare.txt || \
	  { echo "FAIL eco compare did not report the missing table"; exit 1; }
	@echo "PASS eco compare passed the tables against themselves, named exactly the sinks moved beyond their budget\
	 ($$(wc -l < $(ECO_BAD)/moved/expected.txt) of $$(($$(wc -l < $(ECO_MOVED)) - 1))), and failed on a renamed sink,\
	 a sink on the other edge, a table cut short, another header and a missing table"

# hand-off read-back
# every view of a hand-off folder read into the tool that will use it; one
# line per view in readback.txt, then the verdict. Slacks are those of the
# flow's nominal extraction and are reported, not judged. The sessions may
# run side by side (make -j4)
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
HANDOFF ?= build/handoff
HANDOFF_CHECK ?= $(HANDOFF)/logs/readback
HANDOFF_TIMEOUT ?= 1800
PYTHON_EXE ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

HANDOFF_FILES := tfb_chip.gds tfb_channel.gds tfb_chip.v tfb_channel.v tfb_chip.spef tfb_channel.spef \
                 tfb_chip.func.sdc tfb_chip.shift.sdc tfb_channel.func.sdc tfb_channel.shift.sdc \
                 tfb_channel.lef tfb_channel_slow.lib tfb_channel_typ.lib tfb_channel_fast.lib tfb_chip.lef \
                 pins.csv lane_table.rst lane_table.txt pin_margins.rst pin_margins.txt
HANDOFF_STA := partition_func partition_shift abstract_func abstract_shift flat_func flat_shift

# each view and the log that reads it; ~ stands for a space
HANDOFF_VIEWS := files:manifest.txt files:lane_table files:pin_margins \
                 gds:tfb_channel.gds gds:tfb_chip.gds \
                 views:tfb_channel.lef views:tfb_chip.lef \
                 views:tfb_channel_slow.lib views:tfb_channel_typ.lib views:tfb_channel_fast.lib \
                 $(foreach session,$(HANDOFF_STA),sta_$(session):sta~$(subst _,~,$(session))) \
                 pins:pins.csv

.PHONY: check-handoff check-handoff-fails handoff-force

# A line counts as a pass only from a log that ends with exit 0, so a view
# whose tool crashed or timed out after printing fails all the same
check-handoff: $(foreach log,files gds views pins $(HANDOFF_STA:%=sta_%),$(HANDOFF_CHECK)/$(log).log)
	@cd $(HANDOFF_CHECK) && { \
	  failed=""; count=0; \
	  for entry in $(HANDOFF_VIEWS); do \
	    log=$${entry%%:*}.log; view=`echo $${entry#*:} | tr '~' ' '`; count=$$((count + 1)); \
	    line=`grep -m1 -E "^(PASS|FAIL) $$view: " $$log`; \
	    status=`tail -n 1 $$log`; \
	    if [ -z "$$line" ]; then \
	      line="FAIL $$view: no result in $$log ($$status)"; \
	    elif [ "$$status" != "exit 0" ] && [ "$${line%% *}" = PASS ]; then \
	      line="FAIL $${line#PASS }; but the tool ended with $$status"; \
	    fi; \
	    echo "$$line"; \
	    [ "$${line%% *}" = PASS ] || failed="$$failed, $$view"; \
	  done; \
	  if [ -n "$$failed" ]; then \
	    echo "FAIL hand-off read-back: `echo "$$failed" | tr , '\n' | grep -c .` of $$count views failed:$${failed#,}"; \
	  else \
	    echo "PASS hand-off read-back: $$count views of `sed -n 's/^run //p' $(abspath $(HANDOFF))/manifest.txt` in $(HANDOFF)"; \
	  fi; \
	} > readback.txt; cat readback.txt; grep -q "^PASS hand-off read-back: " readback.txt

$(HANDOFF_CHECK):
	@mkdir -p $@

# files, manifest and the reports' verdicts
# A lane table or margin table that misses a limit is handed over with its
# verdict, so only a verdict that cannot be read fails here
$(HANDOFF_CHECK)/files.log: handoff-force | $(HANDOFF_CHECK)
	@{ \
	  absent=""; \
	  for file in $(HANDOFF_FILES) manifest.txt; do test -s $(HANDOFF)/$$file || absent="$$absent $$file"; done; \
	  listed=`sed -n '/^file,bytes,sha256$$/,$$p' $(HANDOFF)/manifest.txt 2>/dev/null | tail -n +2`; \
	  unlisted=""; \
	  for file in $(HANDOFF_FILES); do echo "$$listed" | grep -q "^$$file," || unlisted="$$unlisted $$file"; done; \
	  sums=`echo "$$listed" | awk -F, 'NF == 3 { print $$3 "  " $$1 }'`; \
	  if [ -n "$$absent" ]; then echo "FAIL manifest.txt: files missing:$$absent"; \
	  elif [ -n "$$unlisted" ]; then echo "FAIL manifest.txt: files not listed:$$unlisted"; \
	  elif ! bad=`cd $(HANDOFF) && echo "$$sums" | sha256sum --quiet -c - 2>&1`; then \
	    echo "FAIL manifest.txt: SHA-256 unlike the manifest's:" \
	         `echo "$$bad" | grep -v '^sha256sum:' | sed 's/: FAILED.*//' | tr '\n' ' '`; \
	  else \
	    echo "PASS manifest.txt: `echo "$$sums" | grep -c .` files of run `sed -n 's/^run //p' $(HANDOFF)/manifest.txt`" \
	         "(checkout `sed -n 's/^checkout //p' $(HANDOFF)/manifest.txt`), every one with its SHA-256"; \
	  fi; \
	  for report in "lane_table:lane table" "pin_margins:pin margins"; do \
	    name=$${report%%:*}; title=$${report#*:}; \
	    verdict=`grep -v '^ *$$' $(HANDOFF)/$$name.txt 2>/dev/null | tail -n 1`; \
	    if ! echo "$$verdict" | grep -Eq "^(PASS|FAIL) $$title: "; then \
	      echo "FAIL $$name: no verdict as the last line of $$name.txt"; \
	    elif ! grep -qxF "Verdict: $$verdict" $(HANDOFF)/$$name.rst; then \
	      echo "FAIL $$name: $$name.rst does not give the verdict of $$name.txt"; \
	    else \
	      echo "PASS $$name: $$name.rst and .txt carry the verdict '$$verdict'"; \
	    fi; \
	  done; \
	} > $@ 2>&1; echo "exit 0" >> $@

# streams; they give the views their extents
$(HANDOFF_CHECK)/gds.log: handoff-force | $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/gds_sizes.txt
	@timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF) $(HANDOFF_CHECK) > $@ 2>&1; echo "exit $$?" >> $@

# abstracts and timing views; they give the pin list the bond pads
$(HANDOFF_CHECK)/views.log: $(HANDOFF_CHECK)/gds.log
	@rm -f $(HANDOFF_CHECK)/lef_pads.csv
	@HANDOFF=$(HANDOFF) HANDOFF_CHECK=$(HANDOFF_CHECK) timeout $(HANDOFF_TIMEOUT) \
	  openroad -exit -no_init -threads 1 scripts/handoff_views.tcl > $@ 2>&1; echo "exit $$?" >> $@

$(HANDOFF_CHECK)/pins.log: $(HANDOFF_CHECK)/views.log
	@timeout $(HANDOFF_TIMEOUT) $(PYTHON_EXE) scripts/handoff_pins.py $(HANDOFF) $(HANDOFF_CHECK) > $@ 2>&1; echo "exit $$?" >> $@

# netlists, parasitics and constraints, slow corner
$(HANDOFF_CHECK)/sta_%.log: handoff-force | $(HANDOFF_CHECK)
	@HANDOFF=$(HANDOFF) STYLE=$(firstword $(subst _, ,$*)) MODE=$(lastword $(subst _, ,$*)) \
	  timeout $(HANDOFF_TIMEOUT) sta -no_init -no_splash -exit scripts/handoff_sta.tcl > $@ 2>&1; echo "exit $$?" >> $@

handoff-force:

# bad input
# a copy of the hand-off without the rst_n row of the pin list and with the
# partition's abstract cut off halfway; the copy stays outside the hand-off
# folder so that no damaged view travels with it
HANDOFF_BAD ?= $(HANDOFF).bad

check-handoff-fails:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/handoff
	@cp $(foreach file,$(HANDOFF_FILES) manifest.txt,$(HANDOFF)/$(file)) $(HANDOFF_BAD)/handoff/
	@grep -v '^rst_n,' $(HANDOFF)/pins.csv > $(HANDOFF_BAD)/handoff/pins.csv; \
	  test `cat $(HANDOFF_BAD)/handoff/pins.csv | wc -l` -eq $$((`cat $(HANDOFF)/pins.csv | wc -l` - 1)) || \
	  { echo "FAIL hand-off read-back fails: pins.csv has no single rst_n row to remove"; exit 1; }
	@lines=`cat $(HANDOFF)/tfb_channel.lef | wc -l`; \
	  head -n $$((lines / 2)) $(HANDOFF)/tfb_channel.lef > $(HANDOFF_BAD)/handoff/tfb_channel.lef
	@if $(MAKE) --no-print-directory -f $(HANDOFF_MK) check-handoff HANDOFF=$(HANDOFF_BAD)/handoff \
	    HANDOFF_CHECK=$(HANDOFF_BAD)/readback > $(HANDOFF_BAD)/check.txt 2>&1; then \
	  echo "FAIL hand-off read-back passed a pin list without rst_n and a partition abstract cut short"; exit 1; fi
	@grep -q "^FAIL pins.csv: .*ports of tfb_chip.v missing from the list: rst_n" $(HANDOFF_BAD)/readback/readback.txt && \
	  grep -q "^FAIL tfb_channel.lef: read_lef failed" $(HANDOFF_BAD)/readback/readback.txt && \
	  tail -n 1 $(HANDOFF_BAD)/readback/readback.txt | grep "^FAIL hand-off read-back: " | grep "tfb_channel.lef" | grep -q "pins.csv" || \
	  { echo "FAIL hand-off read-back did not name the missing rst_n row and the cut abstract"; exit 1; }
	@echo "PASS hand-off read-back failed on the pin list without rst_n and on the partition abstract cut short"

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# the chip's stream, before and after the seal ring and fill
FINISH_DESIGN ?= tfb_chip
FINISH_IN ?= build/tfb_chip/merged.gds
FINISH_OUT ?= build/tfb_chip/final.gds
FINISH_WORK ?= build/finish
FINISH_THREADS ?= 4
FINISH_RUN = klayout -zz -r flow/fill.py -rd work=$(FINISH_WORK) -rd design=$(FINISH_DESIGN) \
  -rd kit_klayout=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  -rd fill_json=$(FLOW_HOME)/platforms/ihp-sg13g2/fill.json -rd threads=$(FINISH_THREADS)

.PHONY: chip-finish check-finish-fails

chip-finish: $(FINISH_OUT)

$(FINISH_OUT): $(FINISH_IN) flow/fill.py
	mkdir -p $(FINISH_WORK)
	$(FINISH_RUN) -rd input=$< -rd output=$@ > $(FINISH_WORK)/fill.log 2>&1 || \
	  { tail -5 $(FINISH_WORK)/fill.log; exit 1; }

# a finished stream already holds a seal ring, so it must be refused
check-finish-fails: $(FINISH_OUT)
	mkdir -p $(FINISH_WORK)/fails
	if $(FINISH_RUN) -rd input=$< -rd output=$(FINISH_WORK)/fails/final.gds \
	    > $(FINISH_WORK)/fails/fill.log 2>&1; then \
	  echo "fill.py finished a stream that holds a seal ring already"; exit 1; \
	fi
	grep -q "already holds a seal ring" $(FINISH_WORK)/fails/fill.log
	test ! -e $(FINISH_WORK)/fails/final.gds
	echo "fill.py refused the sealed stream as it should"

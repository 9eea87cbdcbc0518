FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

# the chip's stream, before and after the seal ring and fill
FINISH_DESIGN ?= tfb_chip
FINISH_IN ?= build/tfb_chip/merged.gds
FINISH_OUT ?= build/tfb_chip/final.gds
FINISH_DEF ?= build/tfb_chip/final.def
FINISH_WORK ?= build/tfb_chip/finish
FINISH_THREADS ?= 4
FINISH_RUN = klayout -zz -r flow/fill.py -rd work=$(FINISH_WORK) -rd design=$(FINISH_DESIGN) \
  -rd kit_klayout=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  -rd fill_json=$(FLOW_HOME)/platforms/ihp-sg13g2/fill.json -rd threads=$(FINISH_THREADS)

define finish_stream
	mkdir -p $(FINISH_WORK)
	$(FINISH_RUN) -rd input=$< -rd output=$@ > $(FINISH_WORK)/fill.log 2>&1 || \
	  { tail -5 $(FINISH_WORK)/fill.log; exit 1; }
endef

.PHONY: chip-finish check-finish-fails

chip-finish: $(FINISH_OUT)

# the chip's own final.gds has its rule in flow/flow.mk, with the ring check
ifneq ($(abspath $(FINISH_OUT)),$(abspath build/tfb_chip/final.gds))
$(FINISH_OUT): $(FINISH_IN) flow/fill.py flow/check_sealring.py
	$(finish_stream)
	$(PYTHON_EXE) flow/check_sealring.py $@ $(FINISH_DEF)
endif

# a finished stream already holds a seal ring, so it must be refused, and the
# ring check must fail on the stream without one
check-finish-fails: $(FINISH_OUT)
	mkdir -p $(FINISH_WORK)/fails
	rm -f $(FINISH_WORK)/fails/final.gds
	if $(FINISH_RUN) -rd input=$< -rd output=$(FINISH_WORK)/fails/final.gds \
	    > $(FINISH_WORK)/fails/fill.log 2>&1; then \
	  echo "fill.py finished a stream that holds a seal ring already"; exit 1; \
	fi
	grep -q "already holds a seal ring" $(FINISH_WORK)/fails/fill.log
	test ! -e $(FINISH_WORK)/fails/final.gds
	if $(PYTHON_EXE) flow/check_sealring.py $(FINISH_IN) $(FINISH_DEF) \
	    > $(FINISH_WORK)/fails/sealring.log 2>&1; then \
	  echo "check_sealring.py passed a stream without a seal ring"; exit 1; \
	fi
	grep -q "not the die" $(FINISH_WORK)/fails/sealring.log
	echo "fill.py refused the sealed stream and check_sealring.py the unsealed one, as they should"

own-checks: check-finish-fails

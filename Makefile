SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := tfb_channel tfb_chip

.PHONY: ci bench early layout signoff own-checks check-utilization handoff clean

# checks of every landing
ci: bench channel-place early check-floorplan

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/$$level.bench || exit 1; \
	done

early: build/tfb_channel/3_place.odb build/tfb_chip/synth.v
	$(SIGNOFF) run signoff/tfb_channel.toml -j $(JOBS) --early build/tfb_channel/3_place.odb --out build/signoff/tfb_channel.early
	$(SIGNOFF) run signoff/tfb_chip.toml -j $(JOBS) --early build/tfb_chip/synth.v --out build/signoff/tfb_chip.early

# both levels to gds
layout: build/tfb_channel/final.gds build/tfb_chip/final.gds

# the whole sign-off of each level, the partition first, then the project's
# own checks on their results; every part runs, and any failure fails the target
signoff: layout
	status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: check-utilization check-sim check-sta

# utilization as the plan defines it, on each level's routed database
check-utilization: build/tfb_channel/final.odb build/tfb_chip/final.odb
	for level in $(LEVELS); do \
	  LEVEL=$$level DATABASE=final $(CHECK_FLOORPLAN) || exit 1; \
	done

clean:
	rm -rf build/*

include flow/flow.mk

SIGNOFF ?= signoff
JOBS ?= 8
LEVELS := tfb_channel tfb_chip

.PHONY: ci bench early check signoff clean

# checks of every landing
ci: bench channel-place early check-floorplan

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/$$level.bench || exit 1; \
	done

early: build/tfb_channel/3_place.odb build/tfb_chip/synth.v
	$(SIGNOFF) run signoff/tfb_channel.toml -j $(JOBS) --early build/tfb_channel/3_place.odb --out build/signoff/tfb_channel.early
	$(SIGNOFF) run signoff/tfb_chip.toml -j $(JOBS) --early build/tfb_chip/synth.v --out build/signoff/tfb_chip.early

signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level || exit 1; \
	done

clean:
	rm -rf build/*

include flow/flow.mk

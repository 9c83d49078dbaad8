# Crotone-VOQ build: synthesis, layout, views and checks for both levels.

THREADS ?= 4
export THREADS

.PHONY: all check model clean
all: place-voq_port place-crotone_voq

-include $(sort $(wildcard tools/*.mk))

# CHECKS
# The list that CI runs on every landing. Each entry is KEY="COMMAND".
FUNCTION_GROUPS ?= lock,design,bench,mutants
LEVELS := voq_port crotone_voq

CHECKS = lock="signoff lock"
CHECKS += $(foreach level,$(LEVELS),function_$(level)="signoff run signoff/$(level).toml --only $(FUNCTION_GROUPS) --out build/signoff/$(level).function -j $(THREADS)")
CHECKS += $(foreach level,$(LEVELS),synthesis_$(level)="$(MAKE) --no-print-directory synth-$(level)")
CHECKS += withdrawn="$(MAKE) --no-print-directory check-withdrawn"
CHECKS += $(foreach level,$(LEVELS),layout_$(level)="$(MAKE) --no-print-directory place-$(level)")
CHECKS += $(foreach level,$(LEVELS),early_$(level)="signoff run signoff/$(level).toml --early build/$(level)/place/$(level).def --out build/signoff/$(level).early -j $(THREADS)")
CHECKS += floorplan="$(MAKE) --no-print-directory check-floorplan"
CHECKS += $(foreach level,$(LEVELS),equivalence_$(level)="$(MAKE) --no-print-directory equiv-$(level)")

check:
	scripts/run_checks.sh $(CHECKS)

# MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/*

# Crotone-VOQ build: synthesis, layout, views and checks for both levels.

THREADS ?= 4
export THREADS

.PHONY: all check signoff model clean
all: final-voq_port final-crotone_voq

-include $(sort $(wildcard tools/*.mk))
-include $(sort $(wildcard scripts/*.mk))

# CHECKS
# The list that CI runs on every landing. Each entry is KEY="COMMAND".
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
LEVELS := voq_port crotone_voq

CHECKS = lock="signoff lock"
# The function runs read the RTL alone, so they run in the background, one
# level at a time, while the layout builds.
CHECKS += $(foreach level,$(LEVELS),function_$(level)="& flock build/check/function.lock signoff run signoff/$(level).toml --only $(FUNCTION_GROUPS) --out build/signoff/$(level).function -j $(THREADS)")
CHECKS += $(foreach level,$(LEVELS),synthesis_$(level)="$(MAKE) --no-print-directory synth-$(level)")
CHECKS += withdrawn="$(MAKE) --no-print-directory check-withdrawn"
CHECKS += $(foreach level,$(LEVELS),layout_$(level)="$(MAKE) --no-print-directory place-$(level)")
CHECKS += $(foreach level,$(LEVELS),early_$(level)="signoff run signoff/$(level).toml --early build/$(level)/place/$(level).def --out build/signoff/$(level).early -j $(THREADS)")
CHECKS += floorplan="$(MAKE) --no-print-directory check-floorplan"
CHECKS += $(foreach level,$(LEVELS),route_$(level)="$(MAKE) --no-print-directory route-$(level)")
CHECKS += $(foreach level,$(LEVELS),final_$(level)="$(MAKE) --no-print-directory final-$(level)")
CHECKS += sta_cases="$(MAKE) --no-print-directory check-sta-cases"
CHECKS += $(foreach level,$(LEVELS),routed_$(level)="$(MAKE) --no-print-directory check-route-$(level)")
CHECKS += $(foreach level,$(LEVELS),constraints_$(level)="$(MAKE) --no-print-directory check-constraints-$(level)")
CHECKS += $(foreach level,$(LEVELS),area_$(level)="$(MAKE) --no-print-directory check-area-$(level)")
CHECKS += timing_flat="$(MAKE) --no-print-directory flat-timing"
CHECKS += partition_clocks="$(MAKE) --no-print-directory clock-partition"
CHECKS += withdrawn_flow="$(MAKE) --no-print-directory check-withdrawn-flow"
CHECKS += scan_shift="$(MAKE) --no-print-directory check-scan-shift"
CHECKS += reset_x="$(MAKE) --no-print-directory check-reset-x"
CHECKS += reset_assert="$(MAKE) --no-print-directory check-reset-assert"
CHECKS += $(foreach level,$(LEVELS),equivalence_$(level)="$(MAKE) --no-print-directory equiv-$(level)")

check:
	scripts/run_checks.sh $(CHECKS)

# SIGN-OFF
# Both levels to GDS, the sign-off command on each level, one at a time for
# memory, and the project's own checks. Each step runs whatever failed before
# it, and the target fails at the end if any did.
SIGNOFF_THREADS ?= 2
OWN_CHECKS := flat-timing clock-partition check-scan-shift check-reset-x check-reset-assert check-withdrawn-flow \
  check-sta-cases $(foreach level,$(LEVELS),check-route-$(level) check-constraints-$(level) \
  check-area-$(level) equiv-$(level))

signoff: all
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	done; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/*

ifndef synth_mk_included
synth_mk_included := 1

SYNTH_LEVELS := voq_port crotone_voq
SYNTH_THREADS := 4
TECH_DIR := build/tech
TECH_FILES := $(TECH_DIR)/cells.mk $(TECH_DIR)/cells.tcl $(TECH_DIR)/macros.mk $(TECH_DIR)/macros.tcl

SYNTH_SOURCES_voq_port := rtl/voq_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
SYNTH_SOURCES_crotone_voq := $(SYNTH_SOURCES_voq_port) $(sort $(wildcard rtl/top/*.sv))

.PHONY: tech $(addprefix synth-,$(SYNTH_LEVELS)) check-withdrawn FORCE
FORCE:

# INPUT SUMS
# A stage depends on its inputs.sha, which FORCE rewrites only when the sums of
# its inputs differ, so stages rebuild on content and never on dates alone.
define write_if_changed
{ mkdir -p $(@D); cat >$@.new; }; if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# TECHNOLOGY
tech: $(TECH_FILES)

$(TECH_DIR)/inputs.sha: FORCE
	@{ sha256sum flow/tech_setup.sh; echo "FLOW_HOME $(FLOW_HOME)"; } | $(write_if_changed)

$(TECH_FILES) &: $(TECH_DIR)/inputs.sha
	sh flow/tech_setup.sh $(TECH_DIR)
	touch $(TECH_FILES)

# SYNTHESIS
define synth_level
synth-$(1): build/$(1)/synth/$(1).v
	@sed -n '1,15p' build/$(1)/synth/$(1).report.txt

build/$(1)/synth/inputs.sha: $(TECH_FILES) FORCE
	@{ sha256sum $(SYNTH_SOURCES_$(1)) tools/synth.tcl constraints/$(1).func.sdc /opt/signoff/sdc.tcl $(TECH_FILES); \
	   echo "threads $(SYNTH_THREADS)"; gatesyn --version; } | $$(write_if_changed)

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha
	rm -rf build/$(1)/synth/stages
	gatesyn tools/synth.tcl $(1) build/$(1)/synth $(TECH_DIR) $(SYNTH_THREADS) $(SYNTH_SOURCES_$(1)) \
	  >build/$(1)/synth/synth.log 2>&1 || { tail -n 20 build/$(1)/synth/synth.log; exit 1; }
	@grep -E '^Note: \[(FLOW-040|PROOF-001)\]' build/$(1)/synth/synth.log
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# WITHDRAWN SHAPES
# The check must fail on its bad input, then pass on every netlist there is.
WITHDRAWN_NETLISTS = $(foreach level,$(SYNTH_LEVELS),build/$(level)/synth/$(level).v) \
  $(wildcard $(foreach level,$(SYNTH_LEVELS),$(foreach stage,place cts route final,build/$(level)/$(stage)/$(level).v)))

check-withdrawn: $(foreach level,$(SYNTH_LEVELS),build/$(level)/synth/$(level).v)
	@mkdir -p build/check
	@scripts/check_withdrawn.sh tests/cases/withdrawn_shape.v >build/check/withdrawn_case.txt; \
	  status=$$?; cat build/check/withdrawn_case.txt; \
	  if [ $$status -ne 1 ] || ! grep -q 'instantiates withdrawn fakeram_256x128' build/check/withdrawn_case.txt; then \
	    echo "check-withdrawn: no failure on tests/cases/withdrawn_shape.v (exit $$status)"; exit 1; \
	  fi
	scripts/check_withdrawn.sh $(WITHDRAWN_NETLISTS)

endif

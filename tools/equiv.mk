# The equivalence rules use the sources and technology lists of synthesis.
include $(dir $(lastword $(MAKEFILE_LIST)))synth.mk

EQUIV_LEVELS := voq_port crotone_voq
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 2400

# The last netlist of each level: the final stage's, built first if needed.
EQUIV_NETLIST_voq_port ?= build/voq_port/final/voq_port.v
EQUIV_NETLIST_crotone_voq ?= build/crotone_voq/final/crotone_voq.v
EQUIV_BOXES_voq_port :=
EQUIV_BOXES_crotone_voq := --blackbox voq_port

.PHONY: $(addprefix equiv-,$(EQUIV_LEVELS))

# eqcheck refuses links and inputs in its working folder, so each job runs in
# the real folder build/LEVEL/equiv with its inputs copied one folder below.
# A netlist with scan flops is compared with scan_en held at 0 and without the
# scan outputs, which the RTL ties low.
define equiv_level
equiv-$(1): build/$(1)/equiv/result.txt
	@cat build/$(1)/equiv/result.txt

build/$(1)/equiv/inputs.sha: $(TECH_FILES) build/$(1)/final/$(1).def build/$(1)/synth/$(1).v FORCE
	@{ sha256sum $(SYNTH_SOURCES_$(1)) $(EQUIV_NETLIST_$(1)) build/$(1)/synth/stages/ladder.txt \
	     tools/equiv.mk tools/equiv.yaml.in tools/equiv_strip_ports.py $(TECH_FILES); \
	   echo "threads $(EQUIV_THREADS) budget $(EQUIV_BUDGET_S)"; gatesyn --version; eqcheck --version; } | $$(write_if_changed)

build/$(1)/equiv/result.txt: build/$(1)/equiv/inputs.sha
	rm -rf build/$(1)/equiv/in build/$(1)/equiv/result.txt
	mkdir -p build/$(1)/equiv/in
	if grep -q 'SDFH' $(EQUIV_NETLIST_$(1)); then \
	  python3 tools/equiv_strip_ports.py $(EQUIV_NETLIST_$(1)) build/$(1)/equiv/in/net.v $(1) scan_out; \
	  remove='--remove-port scan_out'; constants='constants: {scan_en: 0}'; \
	else \
	  cp $(EQUIV_NETLIST_$(1)) build/$(1)/equiv/in/net.v; remove=''; constants=''; \
	fi; \
	macro_libs=$$$$(sed -n 's/^MACRO_LIBS_SS =//p' $(TECH_DIR)/macros.mk); \
	cell_libs=$$$$(sed -n 's/^CELL_LIBS_\(LVT\|SLVT\|RVT\)_SS =//p' $(TECH_DIR)/cells.mk); \
	gatesyn ref --top $(1) $(EQUIV_BOXES_$(1)) $$$$remove $$$$(printf -- '--lib %s ' $$$$macro_libs) \
	  -o build/$(1)/equiv/in/ref.v --findings build/$(1)/equiv/in/ref.findings $(SYNTH_SOURCES_$(1)) \
	  >build/$(1)/equiv/ref.log 2>&1 || { tail -n 20 build/$(1)/equiv/ref.log; exit 1; }; \
	libs=$$$$(printf "'%s', " $$$$cell_libs $$$$macro_libs | sed 's/, $$$$//'); \
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$$$$libs|" -e "s|@CONSTANTS@|$$$$constants|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv.yaml.in >build/$(1)/equiv/job.yaml
	cp -al $$$$(realpath build/$(1)/synth/stages) build/$(1)/equiv/in/stages
	cd $$$$(realpath build/$(1)/equiv) && eqcheck --config job.yaml >run.log 2>&1; status=$$$$?; \
	  grep -E 'Verdict|why' run.log | tail -n 3; \
	  echo "$(1): eqcheck exit $$$$status ($$$$(grep -o 'Verdict: [A-Z-]*' run.log | tail -n 1))" >result.new; \
	  [ $$$$status -eq 0 ] && mv result.new result.txt
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

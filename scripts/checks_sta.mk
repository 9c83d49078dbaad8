# TIMING, CLOCK, AREA AND ROUTE CHECKS
# Each target reads the layout's files where the flow leaves them and never
# builds them: a file that is missing fails the check. STA_SOURCE points the
# checks at a copy of the databases instead.
STA_SOURCE ?= build
STA_DIR := build/checks_sta
STA_TECH := build/tech
STA_STA = TECH_DIR=$(STA_TECH) sta -no_splash -exit
STA_OPENROAD = TECH_DIR=$(STA_TECH) openroad -no_splash -threads 4 -exit
STA_LEVELS := voq_port crotone_voq
STA_PORT := $(STA_SOURCE)/voq_port
STA_TOP := $(STA_SOURCE)/crotone_voq
STA_BLOCK_LEF := $(STA_PORT)/abstract/voq_port.lef
STA_BLOCK_LIB := $(STA_PORT)/abstract/voq_port_SS.lib

# Lines that the scripts print for each item, kept in the make output.
STA_LINES := grep -E '^(PASS|OPEN|FAIL|ERROR)|^(voq_port|crotone_voq|flat_timing|clock_[a-z]+|SS|FF)[: ]'

# Runs one check script with its log in STA_DIR, prints its verdict lines
# and keeps its exit status.
define sta_run
  @mkdir -p $(dir $(2))
  @$(1) >$(2) 2>&1; status=$$?; $(STA_LINES) $(2); \
    if [ $$status -ne 0 ]; then echo "exit $$status, log in $(2)"; fi; exit $$status
endef

.PHONY: flat-timing flat-timing-SS flat-timing-FF clock-partition clock-partition-SS clock-partition-FF \
  $(foreach level,$(STA_LEVELS),check-route-$(level) check-constraints-$(level) check-area-$(level)) \
  check-withdrawn-flow check-sta-cases

# FLAT TIMING
# Both final netlists linked flat, the partition's parasitics once for each
# copy, one corner a session; the clock checks run in the same session.
STA_FLAT = TOP_NETLIST=$(STA_TOP)/final/crotone_voq.v TOP_SPEF=$(STA_TOP)/final/crotone_voq.spef \
  PORT_NETLIST=$(STA_PORT)/final/voq_port.v PORT_SPEF=$(STA_PORT)/final/voq_port.spef THREADS=4

flat-timing: flat-timing-SS flat-timing-FF

STA_TOP_SDC ?= constraints/crotone_voq.func.sdc

flat-timing-SS flat-timing-FF: flat-timing-%: $(STA_TECH)/cells.tcl
	$(call sta_run,$(STA_FLAT) CORNER=$* SDC=$(STA_TOP_SDC) REPORT_DIR=$(STA_DIR)/flat \
	  $(STA_STA) scripts/flat_timing.tcl,$(STA_DIR)/flat/log_$*.txt)

# PARTITION CLOCKS
# Skew inside the partition from its own final netlist and parasitics.
STA_PARTITION = PORT_NETLIST=$(STA_PORT)/final/voq_port.v PORT_SPEF=$(STA_PORT)/final/voq_port.spef \
  PORT_SDC=constraints/voq_port.func.sdc THREADS=4

clock-partition: clock-partition-SS clock-partition-FF

clock-partition-SS clock-partition-FF: clock-partition-%: $(STA_TECH)/cells.tcl
	$(call sta_run,$(STA_PARTITION) CORNER=$* REPORT_DIR=$(STA_DIR)/clock \
	  $(STA_STA) scripts/clock_check.tcl,$(STA_DIR)/clock/log_$*.txt)

# ROUTED DATABASES
# Router violations, slack after routing, wires, supplies and macros of each
# level's last routed database: the route stage's in the partition, the ECO
# stage's at the top. The route netlist is written for the withdrawn-shape
# check.
STA_ROUTED_voq_port := route
STA_ROUTED_crotone_voq := eco

define sta_level
check-route-$(1): $(STA_TECH)/cells.tcl
	$$(call sta_run,LEVEL=$(1) ROUTE_DIR=$(STA_SOURCE)/$(1)/$(STA_ROUTED_$(1)) ROUTE_NETLIST=$(STA_DIR)/route/$(1).v \
	  $(if $(filter crotone_voq,$(1)),BLOCK_LEFS=$(STA_BLOCK_LEF)) \
	  $(STA_OPENROAD) scripts/route_check.tcl,$(STA_DIR)/route/log_$(1).txt)

check-constraints-$(1): $(STA_TECH)/cells.tcl
	@mkdir -p $(STA_DIR)/constraints; failed=0; for mode in func shift; do \
	  log=$(STA_DIR)/constraints/log_$(1)_$$$$mode.txt; \
	  LEVEL=$(1) MODE=$$$$mode SDC=constraints/$(1).$$$$mode.sdc NETLIST=$(STA_SOURCE)/$(1)/final/$(1).v \
	    REPORT_DIR=$(STA_DIR)/constraints $(if $(filter crotone_voq,$(1)),BLOCK_LIBS=$(STA_BLOCK_LIB)) \
	    $(STA_STA) scripts/constraints_check.tcl >$$$$log 2>&1 || { failed=1; echo "log in $$$$log"; }; \
	  $(STA_LINES) $$$$log; \
	done; exit $$$$failed

check-area-$(1): $(STA_TECH)/cells.tcl
	$$(call sta_run,LEVEL=$(1) NETLIST=$(STA_SOURCE)/$(1)/final/$(1).v DEF=$(STA_SOURCE)/$(1)/final/$(1).def \
	  $(if $(filter crotone_voq,$(1)),BLOCK_LEFS=$(STA_BLOCK_LEF)) \
	  $(STA_OPENROAD) scripts/area_check.tcl,$(STA_DIR)/area/log_$(1).txt)
endef
$(foreach level,$(STA_LEVELS),$(eval $(call sta_level,$(level))))

# WITHDRAWN SHAPES IN EVERY NETLIST
# Synthesis, placement, routing and final netlists of both
# levels, each of which must exist. The routing netlist comes from
# check-route-LEVEL.
STA_NETLISTS := $(foreach level,$(STA_LEVELS),$(foreach stage,synth place final,\
  $(STA_SOURCE)/$(level)/$(stage)/$(level).v) $(STA_DIR)/route/$(level).v)

check-withdrawn-flow:
	@scripts/check_withdrawn.sh tests/cases/withdrawn_shape.v >/dev/null; \
	  if [ $$? -ne 1 ]; then echo "check_withdrawn.sh passed tests/cases/withdrawn_shape.v"; exit 1; fi
	scripts/check_withdrawn.sh $(STA_NETLISTS)

# BAD INPUTS
# Each check must fail on its case under tests/cases, or on one made here
# from a committed file, with the line named there, against an empty pending
# list, before its results count.
STA_CASES := $(STA_DIR)/cases
STA_EMPTY_PENDING := $(STA_CASES)/pending

# Runs a case and requires a nonzero exit and each expected line.
define sta_case
  @mkdir -p $(STA_CASES); : >$(STA_EMPTY_PENDING)
  @PENDING=$(STA_EMPTY_PENDING) $(1) >$(STA_CASES)/$(2).txt 2>&1; status=$$?; \
    $(STA_LINES) $(STA_CASES)/$(2).txt | grep -E '^(FAIL|ERROR)'; \
    if [ $$status -eq 0 ]; then echo "case $(2): the check passed"; exit 1; fi; \
    for line in $(3); do \
      grep -q "^$$line" $(STA_CASES)/$(2).txt || { echo "case $(2): no line '$$line'"; exit 1; }; \
    done
endef

check-sta-cases: $(STA_TECH)/cells.tcl
	$(call sta_case,$(STA_PARTITION) CORNER=SS PORT_SDC=tests/cases/clock_slow_tree.sdc \
	  REPORT_DIR=$(STA_CASES)/clock $(STA_STA) scripts/clock_check.tcl,clock_slow_tree,\
	  "FAIL.clock_partition:")
	$(call sta_case,LEVEL=voq_port ROUTE_DIR=$(STA_PORT)/route CASE=tests/cases/route_faults.tcl \
	  DRC_REPORT=tests/cases/route_drc.rpt SUMMARY_REPORT=tests/cases/route_negative_summary.rpt \
	  $(STA_OPENROAD) scripts/route_check.tcl,route_faults,\
	  "FAIL.route_drc_voq_port" "FAIL.route_slack_voq_port" "FAIL.route_unrouted_voq_port" \
	  "FAIL.route_supply_voq_port" "FAIL.route_macros_voq_port")
	$(call sta_case,LEVEL=voq_port MODE=func SDC=tests/cases/constraints_unmatched.sdc \
	  NETLIST=$(STA_PORT)/final/voq_port.v REPORT_DIR=$(STA_CASES)/constraints \
	  $(STA_STA) scripts/constraints_check.tcl,constraints_unmatched,"FAIL.constraints_sdc_voq_port")
	$(call sta_case,LEVEL=voq_port MODE=func SDC=tests/cases/constraints_clocks_only.sdc \
	  NETLIST=$(STA_PORT)/final/voq_port.v REPORT_DIR=$(STA_CASES)/constraints \
	  $(STA_STA) scripts/constraints_check.tcl,constraints_clocks_only,"FAIL.constraints_endpoints_voq_port")
	@mkdir -p $(STA_CASES); sed '/^set_max_delay.*rst_core_n/d' constraints/voq_port.shift.sdc \
	  >$(STA_CASES)/reset_unbounded.sdc; ! cmp -s constraints/voq_port.shift.sdc $(STA_CASES)/reset_unbounded.sdc \
	  || { echo "case constraints_reset_unbounded: no reset bound to take out"; exit 1; }
	$(call sta_case,LEVEL=voq_port MODE=shift SDC=$(STA_CASES)/reset_unbounded.sdc \
	  NETLIST=$(STA_PORT)/final/voq_port.v REPORT_DIR=$(STA_CASES)/constraints \
	  $(STA_STA) scripts/constraints_check.tcl,constraints_reset_unbounded,"FAIL.constraints_endpoints_voq_port")
	$(call sta_case,LEVEL=voq_port NETLIST=tests/cases/area_slvt.v DEF=$(STA_PORT)/final/voq_port.def \
	  CASE=tests/cases/area_crowded.tcl $(STA_OPENROAD) scripts/area_check.tcl,area_faults,\
	  "FAIL.area_slvt_voq_port" "FAIL.area_macros_voq_port" "FAIL.area_utilization_voq_port")
	$(call sta_case,$(STA_FLAT) CORNER=SS SDC=tests/cases/flat_setup_uncertainty.sdc \
	  REPORT_DIR=$(STA_CASES)/flat $(STA_STA) scripts/flat_timing.tcl,flat_setup_uncertainty,\
	  "FAIL.flat_timing:.setup")
	@echo "check-sta-cases: every case failed as expected"

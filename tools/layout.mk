LAYOUT_THREADS := 4
LAYOUT_TECH_DIR := build/tech
LAYOUT_TECH := $(LAYOUT_TECH_DIR)/cells.tcl $(LAYOUT_TECH_DIR)/macros.tcl
LAYOUT_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LAYOUT_COMMON := flow/read_libraries.tcl flow/scan.tcl

# laypnr runs every stage script; openroad reads the DEF for the check and the pictures.
LAYOUT_RUN = TECH_DIR=$(LAYOUT_TECH_DIR) PLATFORM_DIR=$(LAYOUT_PLATFORM) \
  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

.PHONY: floorplan-voq_port place-voq_port abstract-voq_port floorplan-crotone_voq \
  place-crotone_voq check-floorplan check-floorplan-cases picture FORCE
FORCE:

# INPUT SUMS
# Each stage depends on its inputs.sha, which FORCE rewrites only when the sums
# of the stage's inputs change, so stages rebuild on content, never on dates.
define layout_sums
  mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) >$@.new; echo "threads $(LAYOUT_THREADS)" >>$@.new; \
  laypnr -version >>$@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs a stage script, keeps its log and its wall time in the stage folder.
define layout_stage
  @mkdir -p $(@D)
  @echo "layout: $(1) in $(@D)"
  @start=$$(date +%s); \
  $(2) $(LAYOUT_RUN) $(1) >$(@D)/$(or $(3),log).txt 2>&1; status=$$?; \
  echo "wall_s $$(( $$(date +%s) - start ))" >$(@D)/$(or $(3),log).time.txt; \
  if [ $$status -ne 0 ]; then tail -n 20 $(@D)/$(or $(3),log).txt; exit $$status; fi
endef

# PARTITION
VOQ_PORT := build/voq_port
VOQ_PORT_NETLIST := $(VOQ_PORT)/synth/voq_port.v
VOQ_PORT_SDC := constraints/voq_port.func.sdc

floorplan-voq_port: $(VOQ_PORT)/floorplan/voq_port.def
place-voq_port: $(VOQ_PORT)/place/voq_port.def
abstract-voq_port: $(VOQ_PORT)/abstract/voq_port.lef

$(VOQ_PORT)/floorplan/inputs.sha: $(VOQ_PORT_NETLIST) flow/voq_port_floorplan.tcl \
  flow/voq_port.settings.tcl flow/floorplan_procs.tcl $(LAYOUT_COMMON) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(VOQ_PORT)/floorplan/voq_port.def: $(VOQ_PORT)/floorplan/inputs.sha
	$(call layout_stage,flow/voq_port_floorplan.tcl,NETLIST=$(VOQ_PORT_NETLIST) STAGE_DIR=$(@D))

$(VOQ_PORT)/place/inputs.sha: $(VOQ_PORT)/floorplan/voq_port.def flow/place.tcl \
  flow/voq_port.settings.tcl $(VOQ_PORT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_COMMON) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(VOQ_PORT)/place/voq_port.def: $(VOQ_PORT)/place/inputs.sha
	$(call layout_stage,flow/place.tcl,LEVEL=voq_port SDC=$(VOQ_PORT_SDC) \
	  FLOORPLAN_DB=$(VOQ_PORT)/floorplan/voq_port.odb STAGE_DIR=$(@D))

# Timing views are written from a copy of the SDC without its driving cells,
# one corner a session, so that no view takes another corner's delays.
VOQ_PORT_VIEWS := $(foreach corner,SS FF TT,$(VOQ_PORT)/abstract/voq_port_$(corner).lib)

$(VOQ_PORT)/abstract/inputs.sha: $(VOQ_PORT)/place/voq_port.def flow/abstract.tcl \
  flow/voq_port.settings.tcl $(VOQ_PORT_SDC) /opt/signoff/sdc.tcl flow/read_libraries.tcl $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(VOQ_PORT)/abstract/view.sdc: $(VOQ_PORT)/abstract/inputs.sha
	grep -v '^ *set_driving_cell' $(VOQ_PORT_SDC) >$@

$(VOQ_PORT)/abstract/voq_port.lef $(VOQ_PORT_VIEWS) &: $(VOQ_PORT)/abstract/view.sdc
	$(call layout_stage,flow/abstract.tcl,LEVEL=voq_port CORNER=SS SDC=$< \
	  PLACED_DB=$(VOQ_PORT)/place/voq_port.odb STAGE_DIR=$(@D) WRITE_LEF=1,log_SS)
	$(call layout_stage,flow/abstract.tcl,LEVEL=voq_port CORNER=FF SDC=$< \
	  PLACED_DB=$(VOQ_PORT)/place/voq_port.odb STAGE_DIR=$(@D),log_FF)
	$(call layout_stage,flow/abstract.tcl,LEVEL=voq_port CORNER=TT SDC=$< \
	  PLACED_DB=$(VOQ_PORT)/place/voq_port.odb STAGE_DIR=$(@D),log_TT)

# TOP
TOP := build/crotone_voq
TOP_NETLIST := $(TOP)/synth/crotone_voq.v
TOP_SDC := constraints/crotone_voq.func.sdc
TOP_BLOCK := BLOCK_LEFS=$(VOQ_PORT)/abstract/voq_port.lef \
  BLOCK_LIBS=$(VOQ_PORT)/abstract/voq_port_SS.lib

floorplan-crotone_voq: $(TOP)/floorplan/crotone_voq.def
place-crotone_voq: $(TOP)/place/crotone_voq.def

$(TOP)/floorplan/inputs.sha: $(TOP_NETLIST) $(VOQ_PORT)/abstract/voq_port.lef \
  flow/crotone_voq_floorplan.tcl flow/crotone_voq.settings.tcl flow/floorplan_procs.tcl \
  $(LAYOUT_COMMON) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(TOP)/floorplan/crotone_voq.def: $(TOP)/floorplan/inputs.sha
	$(call layout_stage,flow/crotone_voq_floorplan.tcl,NETLIST=$(TOP_NETLIST) STAGE_DIR=$(@D) $(TOP_BLOCK))

$(TOP)/place/inputs.sha: $(TOP)/floorplan/crotone_voq.def $(VOQ_PORT)/abstract/voq_port_SS.lib \
  flow/place.tcl flow/crotone_voq.settings.tcl $(TOP_SDC) /opt/signoff/sdc.tcl $(LAYOUT_COMMON) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(TOP)/place/crotone_voq.def: $(TOP)/place/inputs.sha
	$(call layout_stage,flow/place.tcl,LEVEL=crotone_voq SDC=$(TOP_SDC) \
	  FLOORPLAN_DB=$(TOP)/floorplan/crotone_voq.odb STAGE_DIR=$(@D) $(TOP_BLOCK))

# FLOORPLAN CHECK
# Each case under tests/cases/ must make the check fail with its own message
# before the placed levels are held to their targets.
LAYOUT_CHECK = TECH_DIR=$(LAYOUT_TECH_DIR) openroad -no_splash -exit scripts/check_floorplan.tcl
LAYOUT_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

check-floorplan-cases: $(VOQ_PORT)/place/voq_port.def
	@mkdir -p build/check
	@for case in $(LAYOUT_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  LEVEL=voq_port DEF=$(VOQ_PORT)/place/voq_port.def CASE=$$case $(LAYOUT_CHECK) \
	    >build/check/$$(basename $$case .tcl).txt 2>&1; status=$$?; \
	  grep '^FAIL' build/check/$$(basename $$case .tcl).txt; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL $$expect" build/check/$$(basename $$case .tcl).txt; then \
	    echo "check-floorplan: $$case did not fail with '$$expect' (exit $$status)"; exit 1; \
	  fi; \
	done

check-floorplan: check-floorplan-cases $(VOQ_PORT)/place/voq_port.def $(TOP)/place/crotone_voq.def
	LEVEL=voq_port DEF=$(VOQ_PORT)/place/voq_port.def $(LAYOUT_CHECK)
	LEVEL=crotone_voq DEF=$(TOP)/place/crotone_voq.def $(TOP_BLOCK) $(LAYOUT_CHECK)

# PICTURES
LAYOUT_PICTURE = TECH_DIR=$(LAYOUT_TECH_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash scripts/picture.tcl

picture: runs/voq_port_placed.png runs/crotone_voq_placed.png

runs/voq_port_placed.png: $(VOQ_PORT)/place/voq_port.def scripts/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=500 $(LAYOUT_PICTURE)

runs/crotone_voq_placed.png: $(TOP)/place/crotone_voq.def scripts/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 $(TOP_BLOCK) $(LAYOUT_PICTURE)

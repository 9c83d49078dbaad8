LAYOUT_THREADS := 4
LAYOUT_TECH_DIR := build/tech
LAYOUT_TECH := $(LAYOUT_TECH_DIR)/cells.tcl $(LAYOUT_TECH_DIR)/macros.tcl
LAYOUT_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LAYOUT_COMMON := flow/read_libraries.tcl flow/scan.tcl flow/reset_trunk.tcl
LAYOUT_CORNERS := flow/read_corners.tcl flow/report_procs.tcl flow/repair_procs.tcl

# laypnr runs every stage script; openroad reads the DEF for the check and the pictures.
LAYOUT_HOOKS := tools/layout_hooks.tcl
LAYOUT_RUN = TECH_DIR=$(LAYOUT_TECH_DIR) PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
  laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

.PHONY: floorplan-voq_port place-voq_port cts-voq_port route-voq_port final-voq_port \
  abstract-voq_port floorplan-crotone_voq place-crotone_voq cts-crotone_voq route-crotone_voq \
  eco-crotone_voq final-crotone_voq views check-floorplan check-floorplan-cases picture FORCE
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
VOQ_PORT_SHIFT_SDC := constraints/voq_port.shift.sdc

floorplan-voq_port: $(VOQ_PORT)/floorplan/voq_port.def
place-voq_port: $(VOQ_PORT)/place/voq_port.def
cts-voq_port: $(VOQ_PORT)/cts/voq_port.def
route-voq_port: $(VOQ_PORT)/route/voq_port.def
final-voq_port: $(VOQ_PORT)/final/voq_port.def $(VOQ_PORT)/abstract/voq_port.lef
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

$(VOQ_PORT)/cts/inputs.sha: $(VOQ_PORT)/place/voq_port.def flow/cts.tcl flow/clock_procs.tcl \
  flow/voq_port.settings.tcl $(VOQ_PORT_SDC) $(VOQ_PORT_SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_CORNERS) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(VOQ_PORT)/cts/voq_port.def: $(VOQ_PORT)/cts/inputs.sha
	$(call layout_stage,flow/cts.tcl,LEVEL=voq_port SDC=$(VOQ_PORT_SDC) SHIFT_SDC=$(VOQ_PORT_SHIFT_SDC) \
	  PLACED_DB=$(VOQ_PORT)/place/voq_port.odb STAGE_DIR=$(@D))

$(VOQ_PORT)/route/inputs.sha: $(VOQ_PORT)/cts/voq_port.def flow/route.tcl $(LAYOUT_HOOKS) flow/clock_procs.tcl \
  flow/voq_port.settings.tcl $(VOQ_PORT_SDC) $(VOQ_PORT_SHIFT_SDC) /opt/signoff/sdc.tcl $(LAYOUT_CORNERS) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(VOQ_PORT)/route/voq_port.def: $(VOQ_PORT)/route/inputs.sha
	$(call layout_stage,flow/route.tcl,LEVEL=voq_port SDC=$(VOQ_PORT_SDC) SHIFT_SDC=$(VOQ_PORT_SHIFT_SDC) \
	  CTS_DB=$(VOQ_PORT)/cts/voq_port.odb STAGE_DIR=$(@D))

$(VOQ_PORT)/final/inputs.sha: $(VOQ_PORT)/route/voq_port.def flow/final.tcl $(LAYOUT_HOOKS) \
  flow/voq_port.settings.tcl flow/read_libraries.tcl $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(VOQ_PORT)/final/voq_port.def $(VOQ_PORT)/final/voq_port.gds &: $(VOQ_PORT)/final/inputs.sha
	$(call layout_stage,flow/final.tcl,LEVEL=voq_port ROUTED_DB=$(VOQ_PORT)/route/voq_port.odb \
	  ROUTED_SPEF=$(VOQ_PORT)/route/voq_port.spef STAGE_DIR=$(@D))

# Timing views are written from the routed database and its parasitics, from
# a copy of the SDC without its driving cells, one corner a session, so that
# no view takes another corner's delays.
VOQ_PORT_VIEWS := $(foreach corner,SS FF TT,$(VOQ_PORT)/abstract/voq_port_$(corner).lib)
VOQ_PORT_ABSTRACT = LEVEL=voq_port SDC=$< FINAL_DB=$(VOQ_PORT)/final/voq_port.odb \
  SPEF=$(VOQ_PORT)/final/voq_port.spef STAGE_DIR=$(@D)

$(VOQ_PORT)/abstract/inputs.sha: $(VOQ_PORT)/final/voq_port.def flow/abstract.tcl \
  flow/voq_port.settings.tcl $(VOQ_PORT_SDC) /opt/signoff/sdc.tcl flow/read_libraries.tcl $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(VOQ_PORT)/abstract/view.sdc: $(VOQ_PORT)/abstract/inputs.sha
	grep -v '^ *set_driving_cell' $(VOQ_PORT_SDC) >$@

$(VOQ_PORT)/abstract/voq_port.lef $(VOQ_PORT_VIEWS) &: $(VOQ_PORT)/abstract/view.sdc
	$(call layout_stage,flow/abstract.tcl,$(VOQ_PORT_ABSTRACT) CORNER=SS WRITE_LEF=1,log_SS)
	$(call layout_stage,flow/abstract.tcl,$(VOQ_PORT_ABSTRACT) CORNER=FF,log_FF)
	$(call layout_stage,flow/abstract.tcl,$(VOQ_PORT_ABSTRACT) CORNER=TT,log_TT)

# TOP
TOP := build/crotone_voq
TOP_NETLIST := $(TOP)/synth/crotone_voq.v
TOP_SDC := constraints/crotone_voq.func.sdc
TOP_SHIFT_SDC := constraints/crotone_voq.shift.sdc
TOP_BLOCK := BLOCK_LEFS=$(VOQ_PORT)/abstract/voq_port.lef \
  BLOCK_LIBS=$(VOQ_PORT)/abstract/voq_port_SS.lib

TOP_BLOCK_CORNERS := BLOCK_LEFS=$(VOQ_PORT)/abstract/voq_port.lef \
  BLOCK_LIBS_SS=$(VOQ_PORT)/abstract/voq_port_SS.lib BLOCK_LIBS_FF=$(VOQ_PORT)/abstract/voq_port_FF.lib
TOP_BLOCK_VIEWS := $(VOQ_PORT)/abstract/voq_port.lef $(VOQ_PORT)/abstract/voq_port_SS.lib \
  $(VOQ_PORT)/abstract/voq_port_FF.lib

floorplan-crotone_voq: $(TOP)/floorplan/crotone_voq.def
place-crotone_voq: $(TOP)/place/crotone_voq.def
cts-crotone_voq: $(TOP)/cts/crotone_voq.def
route-crotone_voq: $(TOP)/route/crotone_voq.def
eco-crotone_voq: $(TOP)/eco/crotone_voq.def
final-crotone_voq: $(TOP)/final/crotone_voq.def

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

$(TOP)/cts/inputs.sha: $(TOP)/place/crotone_voq.def $(TOP_BLOCK_VIEWS) flow/cts.tcl \
  flow/crotone_voq_trunk.tcl flow/clock_procs.tcl flow/crotone_voq.settings.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) \
  /opt/signoff/sdc.tcl $(LAYOUT_CORNERS) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(TOP)/cts/crotone_voq.def: $(TOP)/cts/inputs.sha
	$(call layout_stage,flow/cts.tcl,LEVEL=crotone_voq SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  PLACED_DB=$(TOP)/place/crotone_voq.odb STAGE_DIR=$(@D) $(TOP_BLOCK_CORNERS))

$(TOP)/route/inputs.sha: $(TOP)/cts/crotone_voq.def $(TOP_BLOCK_VIEWS) flow/route.tcl $(LAYOUT_HOOKS) \
  flow/clock_procs.tcl flow/crotone_voq.settings.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) /opt/signoff/sdc.tcl \
  $(LAYOUT_CORNERS) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(TOP)/route/crotone_voq.def: $(TOP)/route/inputs.sha
	$(call layout_stage,flow/route.tcl,LEVEL=crotone_voq SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  CTS_DB=$(TOP)/cts/crotone_voq.odb STAGE_DIR=$(@D) $(TOP_BLOCK_CORNERS))

# The top's routed design is repaired on its own extraction (ECO).
$(TOP)/eco/inputs.sha: $(TOP)/route/crotone_voq.def $(TOP_BLOCK_VIEWS) flow/eco.tcl \
  flow/eco_procs.tcl $(LAYOUT_HOOKS) flow/clock_procs.tcl flow/crotone_voq.settings.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) /opt/signoff/sdc.tcl \
  $(LAYOUT_CORNERS) $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(TOP)/eco/crotone_voq.def: $(TOP)/eco/inputs.sha
	$(call layout_stage,flow/eco.tcl,LEVEL=crotone_voq SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  ROUTED_DB=$(TOP)/route/crotone_voq.odb STAGE_DIR=$(@D) $(TOP_BLOCK_CORNERS))

# The top's GDS takes the partition's GDS in as a cell, so the stage also
# depends on it.
$(TOP)/final/inputs.sha: $(TOP)/eco/crotone_voq.def $(VOQ_PORT)/final/voq_port.gds \
  $(VOQ_PORT)/abstract/voq_port.lef flow/final.tcl $(LAYOUT_HOOKS) flow/crotone_voq.settings.tcl \
  flow/read_libraries.tcl $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(TOP)/final/crotone_voq.def $(TOP)/final/crotone_voq.gds &: $(TOP)/final/inputs.sha
	$(call layout_stage,flow/final.tcl,LEVEL=crotone_voq ROUTED_DB=$(TOP)/eco/crotone_voq.odb \
	  ROUTED_SPEF=$(TOP)/eco/crotone_voq.spef STAGE_DIR=$(@D) \
	  BLOCK_LEFS=$(VOQ_PORT)/abstract/voq_port.lef BLOCK_GDS=$(VOQ_PORT)/final/voq_port.gds)

TOP_VIEWS := $(foreach corner,SS FF TT,$(TOP)/abstract/crotone_voq_$(corner).lib)
TOP_ABSTRACT = LEVEL=crotone_voq SDC=$< FINAL_DB=$(TOP)/final/crotone_voq.odb \
  SPEF=$(TOP)/final/crotone_voq.spef STAGE_DIR=$(@D) BLOCK_LEFS=$(VOQ_PORT)/abstract/voq_port.lef \
  $(foreach corner,SS FF TT,BLOCK_LIBS_$(corner)=$(VOQ_PORT)/abstract/voq_port_$(corner).lib)

$(TOP)/abstract/inputs.sha: $(TOP)/final/crotone_voq.def $(VOQ_PORT_VIEWS) flow/abstract.tcl \
  flow/crotone_voq.settings.tcl $(TOP_SDC) /opt/signoff/sdc.tcl flow/read_libraries.tcl $(LAYOUT_TECH) FORCE
	@$(layout_sums)

$(TOP)/abstract/view.sdc: $(TOP)/abstract/inputs.sha
	grep -v '^ *set_driving_cell' $(TOP_SDC) >$@

$(TOP)/abstract/crotone_voq.lef $(TOP_VIEWS) &: $(TOP)/abstract/view.sdc
	$(call layout_stage,flow/abstract.tcl,$(TOP_ABSTRACT) CORNER=SS WRITE_LEF=1,log_SS)
	$(call layout_stage,flow/abstract.tcl,$(TOP_ABSTRACT) CORNER=FF,log_FF)
	$(call layout_stage,flow/abstract.tcl,$(TOP_ABSTRACT) CORNER=TT,log_TT)

# HAND-OFF VIEWS
# One folder a level: GDS, abstract, timing views, netlist, parasitics and
# the constraints of both modes, with their sums.
views: build/views/voq_port/MANIFEST build/views/crotone_voq/MANIFEST

define layout_views
build/views/$(1)/MANIFEST: build/$(1)/final/$(1).def build/$(1)/final/$(1).gds build/$(1)/abstract/$(1).lef
	@mkdir -p $$(@D)
	cp build/$(1)/final/$(1).gds build/$(1)/final/$(1).v build/$(1)/final/$(1).spef \
	  build/$(1)/abstract/$(1).lef $(foreach corner,SS TT FF,build/$(1)/abstract/$(1)_$(corner).lib) \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(@D)/
	cd $$(@D) && sha256sum $$$$(ls | grep -v MANIFEST) >MANIFEST
endef
$(foreach level,voq_port crotone_voq,$(eval $(call layout_views,$(level))))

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

picture: runs/voq_port_placed.png runs/crotone_voq_placed.png runs/voq_port_routed.png runs/crotone_voq_routed.png

runs/voq_port_placed.png: $(VOQ_PORT)/place/voq_port.def scripts/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=500 $(LAYOUT_PICTURE)

runs/crotone_voq_placed.png: $(TOP)/place/crotone_voq.def scripts/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 $(TOP_BLOCK) $(LAYOUT_PICTURE)

runs/voq_port_routed.png: $(VOQ_PORT)/final/voq_port.def scripts/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=500 PICTURE_ROUTED=1 $(LAYOUT_PICTURE)

runs/crotone_voq_routed.png: $(TOP)/final/crotone_voq.def scripts/picture.tcl
	@mkdir -p runs
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_ROUTED=1 $(TOP_BLOCK) $(LAYOUT_PICTURE)

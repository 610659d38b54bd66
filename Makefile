# ============================================================================
# Makefile : Enping-SCP build from RTL to placement and views
# ============================================================================

SHELL      := /bin/bash
OPENROAD   ?= openroad
YOSYS      ?= yosys
TCLSH      ?= tclsh
SIGNOFF    ?= signoff
SIGNOFF_FLAGS ?=

KIT        := build/kit
CHANNEL    := build/scp_channel
TOP        := build/enping_scp
STAMPS     := build/stamps

RTL        := $(shell sed -n 's/^ *\(rtl\/[a-z0-9_]*\.sv\)$$/\1/p' flow/lib/sources.tcl)
FLOW_LIB   := flow/lib/common.tcl flow/lib/scan.tcl
KIT_SOURCE := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FILES  := $(KIT)/corners.tcl $(KIT)/derate.tcl $(KIT)/tracks.tcl $(KIT)/route_adjust.tcl \
              $(KIT)/rc.tcl $(KIT)/clock_ndr.tcl

.PHONY: all kit synth synth-scp_channel synth-enping_scp floorplan-scp_channel global-scp_channel \
        place-scp_channel cts-scp_channel report-scp_channel views-scp_channel image-scp_channel \
        early early-scp_channel early-enping_scp ci ci-flow ci-bench bench-case ci-reset-crossing ci-model ci-mutants ci-coverage ci-floorplan \
        validate clean content-force cases

all: signoff-build

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and settings and is
# rewritten only when they change, so a stage reruns on new content and
# never on a new date. $(call content_stamp,NAME,FILES[,SETTINGS])
define content_stamp
$(STAMPS)/$(1).sha: $(2) content-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

content-force:

# The trunk pass, in a session of its own. The detailed router can stop on a
# pin that it finds no access point for (DRT-1231): the top's first ECO round
# of run 25 stopped so on a trunk net's driver that the pass had left as the
# ECO routed it. The router's state is lost then, so the stage's input, which
# is routed and repaired, goes on without the pass, and the log says so; the
# trunk rule check counts what the pass would have straightened. Any other
# failure stops the build.
# $(call trunk_pass,LOG,ENVIRONMENT,STAGE_DIR,INPUT_DB)
define trunk_pass
	@mkdir -p $(dir $(1)) $(3)
	@echo "flow: $(notdir $(basename $(1)))"
	@( $(2) STAGE_DIR=$(3) ROUTED_DB=$(4) $(OPENROAD) -no_init -exit flow/lib/trunk_route.tcl ) > $(1) 2>&1 \
	  || { if grep -q 'DRT-1231' $(1); then \
	         grep 'DRT-1231' $(1) | head -3; \
	         cp $(4) $(3)/routed.odb; \
	         for view in final.def final.v; do \
	           if [ -f $(dir $(4))$$view ]; then cp $(dir $(4))$$view $(3)/$$view; fi; \
	         done; \
	         echo "trunk access: the router stopped on a pin without access point (DRT-1231); the input database goes on without the pass" | tee -a $(1); \
	       else tail -30 $(1); echo "flow: $(1) failed"; exit 1; fi; }
endef

# An ECO round that stops on a pin without access point lists the pin's net
# in STAGE_DIR/reroute.nets and says "eco: start again" (eco.tcl, eco_route),
# and one whose antenna round leaves a net without wire lists that net in
# STAGE_DIR/antenna.nets and says the same (eco.tcl, eco_antenna_open).
# It is started again, up to four times in all, with the list of the starts
# before it; the first start begins with an empty list, and the log of each
# start that stopped so is kept beside the last.
# $(call eco_stage,LOG,COMMAND,STAGE_DIR)
define eco_stage
	@mkdir -p $(dir $(1)) $(3)
	@echo "flow: $(notdir $(basename $(1)))"
	@rm -f $(3)/reroute.nets $(3)/antenna.nets $(1).start*
	@for start in 1 2 3 4; do \
	   if ( $(2) ) > $(1) 2>&1; then exit 0; fi; \
	   if ! grep -q 'eco: start again' $(1); then tail -30 $(1); echo "flow: $(1) failed"; exit 1; fi; \
	   grep -o 'eco: start again.*' $(1) | head -1; \
	   cp $(1) $(1).start$$start; \
	 done; \
	 tail -30 $(1); echo "flow: $(1) failed, still a pin without access point after four starts"; exit 1
endef

# A stage's log is kept, and its database copied into place only when the
# tool exits cleanly. $(call run_stage,LOG,COMMAND)
define run_stage
	@mkdir -p $(dir $(1))
	@echo "flow: $(notdir $(basename $(1)))"
	@( $(2) ) > $(1) 2>&1 || { tail -30 $(1); echo "flow: $(1) failed"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
KIT_LIBERTY := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,\
                 $(KIT_SOURCE)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
               $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,\
                 $(KIT_SOURCE)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(corner).lib)

$(eval $(call content_stamp,kit,scripts/kit_setup.tcl $(KIT_LIBERTY)))

$(KIT)/corners.tcl: $(STAMPS)/kit.sha
	$(call run_stage,$(KIT)/kit_setup.log,$(TCLSH) scripts/kit_setup.tcl $(KIT))

$(filter-out $(KIT)/corners.tcl,$(KIT_FILES)): $(KIT)/corners.tcl

kit: $(KIT)/corners.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition is synthesised flat. The top sees it as a black box, because
# it is hardened and placed four times from its own views.
SYNTH_ADDER := brent-kung
SYNTH_FILES := $(RTL) flow/lib/sources.tcl flow/lib/synth.tcl flow/lib/abc.script $(KIT_FILES)

$(eval $(call content_stamp,synth-scp_channel,$(SYNTH_FILES),SYNTH_ADDER=$(SYNTH_ADDER)))
$(eval $(call content_stamp,synth-enping_scp,$(SYNTH_FILES),SYNTH_ADDER=$(SYNTH_ADDER)))

$(CHANNEL)/synth/synth.v: $(STAMPS)/synth-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/synth.log,\
	  SYNTH_TOP=scp_channel SYNTH_OUT=$(CHANNEL)/synth SYNTH_ADDER=$(SYNTH_ADDER) \
	  $(YOSYS) -c flow/lib/synth.tcl)
	@cat $(CHANNEL)/synth/cells.rpt

$(TOP)/synth/synth.v: $(STAMPS)/synth-enping_scp.sha
	$(call run_stage,$(TOP)/logs/synth.log,\
	  SYNTH_TOP=enping_scp SYNTH_OUT=$(TOP)/synth SYNTH_ADDER=$(SYNTH_ADDER) SYNTH_BLACKBOXES=scp_channel \
	  $(YOSYS) -c flow/lib/synth.tcl)
	@cat $(TOP)/synth/cells.rpt

synth-scp_channel: $(CHANNEL)/synth/synth.v
synth-enping_scp: $(TOP)/synth/synth.v
synth: synth-scp_channel synth-enping_scp

# ----------------------------------------------------------------------------
# Partition floorplan and placement
# ----------------------------------------------------------------------------
CHANNEL_SETUP := flow/scp_channel/setup.tcl $(wildcard constraints/scp_channel/*.sdc) $(FLOW_LIB) $(KIT_FILES)

$(eval $(call content_stamp,floorplan-scp_channel,$(CHANNEL)/synth/synth.v flow/lib/floorplan.tcl \
  flow/scp_channel/floorplan.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/floorplan.odb: $(STAMPS)/floorplan-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/floorplan.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/floorplan NETLIST=$(CHANNEL)/synth/synth.v \
	  $(OPENROAD) -no_init -exit flow/lib/floorplan.tcl)
	@cp $(CHANNEL)/floorplan/floorplan.odb $@
	@cat $(CHANNEL)/floorplan/floorplan.rpt

$(eval $(call content_stamp,global-scp_channel,$(CHANNEL)/floorplan.odb flow/lib/global_place.tcl flow/lib/tie_share.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/global.odb: $(STAMPS)/global-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/global_place.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/place FLOORPLAN_DB=$(CHANNEL)/floorplan.odb \
	  $(OPENROAD) -no_init -exit flow/lib/global_place.tcl)
	@cp $(CHANNEL)/place/global.odb $@

$(eval $(call content_stamp,place-scp_channel,$(CHANNEL)/global.odb flow/lib/place.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/place.odb: $(STAMPS)/place-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/place.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/place GLOBAL_DB=$(CHANNEL)/global.odb \
	  $(OPENROAD) -no_init -exit flow/lib/place.tcl)
	@cp $(CHANNEL)/place/placed.odb $@

$(eval $(call content_stamp,cts-scp_channel,$(CHANNEL)/place.odb flow/lib/cts.tcl flow/scp_channel/clock.tcl flow/lib/clock_plan.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/cts.odb: $(STAMPS)/cts-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/cts.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/cts PLACED_DB=$(CHANNEL)/place.odb \
	  $(OPENROAD) -no_init -exit flow/lib/cts.tcl)
	@cp $(CHANNEL)/cts/cts.odb $@
	@cat $(CHANNEL)/cts/cts.rpt

$(eval $(call content_stamp,report-scp_channel,$(CHANNEL)/place.odb flow/lib/place_report.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/reports/place.rpt: $(STAMPS)/report-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/place_report.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/reports PLACED_DB=$(CHANNEL)/place.odb \
	  $(OPENROAD) -no_init -exit flow/lib/place_report.tcl)
	@cat $@

$(eval $(call content_stamp,image-scp_channel,$(CHANNEL)/place.odb flow/lib/image.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/reports/placed.png: $(STAMPS)/image-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/image.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/reports DATABASE=$(CHANNEL)/place.odb IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/image.tcl)

floorplan-scp_channel: $(CHANNEL)/floorplan.odb
global-scp_channel: $(CHANNEL)/global.odb
place-scp_channel: $(CHANNEL)/place.odb
report-scp_channel: $(CHANNEL)/reports/place.rpt
cts-scp_channel: $(CHANNEL)/cts.odb
image-scp_channel: $(CHANNEL)/reports/placed.png

# ----------------------------------------------------------------------------
# Partition routing, extraction and GDS
# ----------------------------------------------------------------------------
KIT_LEFS := $(KIT_SOURCE)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_SOURCE)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT_SOURCE)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
KIT_GDS  := $(KIT_SOURCE)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
            $(KIT_SOURCE)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
KLAYOUT  ?= klayout

$(eval $(call content_stamp,groute-scp_channel,$(CHANNEL)/cts.odb flow/lib/route.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/groute.odb: $(STAMPS)/groute-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/groute.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/route CTS_DB=$(CHANNEL)/cts.odb \
	  $(OPENROAD) -no_init -exit flow/lib/route.tcl)
	@cp $(CHANNEL)/route/groute.odb $@
	@cat $(CHANNEL)/route/route.rpt

# Detailed route, then trunk pin access in a session of its own
# (flow/lib/trunk_route.tcl), since the router keeps its own copy of the
# design for the rest of a session. The detailed route is timed on its own
# extraction before the pass, and the pass's output by the next stage's.
TRUNK_ROUTE := flow/lib/trunk_route.tcl flow/lib/trunk_access.tcl

$(eval $(call content_stamp,route-scp_channel,$(CHANNEL)/groute.odb flow/lib/detail_route.tcl $(TRUNK_ROUTE) \
  flow/lib/extract.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/routed.odb: $(STAMPS)/route-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/detail_route.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/route GROUTE_DB=$(CHANNEL)/groute.odb \
	  $(OPENROAD) -no_init -exit flow/lib/detail_route.tcl)
	$(call run_stage,$(CHANNEL)/logs/route_extract.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/route_extract FINAL_DB=$(CHANNEL)/route/routed.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cat $(CHANNEL)/route_extract/routed.rpt
	$(call trunk_pass,$(CHANNEL)/logs/route_trunk.log,DESIGN=scp_channel,$(CHANNEL)/route_trunk,$(CHANNEL)/route/routed.odb)
	@cp $(CHANNEL)/route_trunk/routed.odb $@
	@grep -E 'Total wire length|Total number of vias|Number of violations' $(CHANNEL)/logs/detail_route.log | tail -3
	@grep -E 'trunk access|Number of violations' $(CHANNEL)/logs/route_trunk.log | tail -8

# Closure repairs on the routed database: electrical, timing and antennas.
# The routed database is extracted first, in a session of its own.
$(eval $(call content_stamp,routed-extract-scp_channel,$(CHANNEL)/routed.odb flow/lib/extract.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/routed.spef: $(STAMPS)/routed-extract-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/routed_extract.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/routed_extract FINAL_DB=$(CHANNEL)/routed.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cp $(CHANNEL)/routed_extract/final.spef $@

# The ECO routes clock nets whose pins changed again, so its database gets
# the same trunk pin access pass. It puts an antenna diode on each signal
# input's net at the pin (INPUT_DIODE, flow/lib/eco.tcl). The ECO's own report times its wires
# before the pass, and the final extraction after it.
#
# The ECO runs twice, as at the top: the second round repairs on the first
# round's own extraction, since the first round times the nets that it
# creates on placement estimates. In run 33 the first round's clock window
# buffers ahead of the resampler's clock gates made those registers' clocks
# later than the round had timed, and ten scan inputs fed from the Hilbert
# filter's tag registers missed hold by up to 0.032 ns at sign-off.
$(eval $(call content_stamp,eco-scp_channel,$(CHANNEL)/routed.odb $(CHANNEL)/routed.spef flow/lib/eco.tcl \
  flow/lib/gate_skew.tcl flow/lib/clock_trim.tcl flow/lib/clock_share.tcl $(TRUNK_ROUTE) $(CHANNEL_SETUP)))

$(CHANNEL)/eco_trunk/routed.odb: $(STAMPS)/eco-scp_channel.sha
	$(call eco_stage,$(CHANNEL)/logs/eco.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/eco ROUTED_DB=$(CHANNEL)/routed.odb ROUTED_SPEF=$(CHANNEL)/routed.spef INPUT_DIODE=sg13g2_antennanp \
	  $(OPENROAD) -no_init -exit flow/lib/eco.tcl,$(CHANNEL)/eco)
	@cat $(CHANNEL)/eco/eco.rpt
	$(call trunk_pass,$(CHANNEL)/logs/eco_trunk.log,DESIGN=scp_channel TRUNK_LAST=1,$(CHANNEL)/eco_trunk,$(CHANNEL)/eco/final.odb)
	@grep -E 'trunk access|Number of violations' $(CHANNEL)/logs/eco_trunk.log | tail -8

$(eval $(call content_stamp,eco-extract-scp_channel,$(CHANNEL)/eco_trunk/routed.odb flow/lib/extract.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/eco_extract/final.spef: $(STAMPS)/eco-extract-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/eco_extract.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/eco_extract FINAL_DB=$(CHANNEL)/eco_trunk/routed.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cat $(CHANNEL)/eco_extract/routed.rpt

$(eval $(call content_stamp,eco2-scp_channel,$(CHANNEL)/eco_trunk/routed.odb $(CHANNEL)/eco_extract/final.spef flow/lib/eco.tcl \
  flow/lib/gate_skew.tcl flow/lib/clock_trim.tcl flow/lib/clock_share.tcl $(TRUNK_ROUTE) $(CHANNEL_SETUP)))

$(CHANNEL)/final.odb: $(STAMPS)/eco2-scp_channel.sha
	$(call eco_stage,$(CHANNEL)/logs/eco2.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/eco2 ROUTED_DB=$(CHANNEL)/eco_trunk/routed.odb ROUTED_SPEF=$(CHANNEL)/eco_extract/final.spef \
	  INPUT_DIODE=sg13g2_antennanp $(OPENROAD) -no_init -exit flow/lib/eco.tcl,$(CHANNEL)/eco2)
	@cat $(CHANNEL)/eco2/eco.rpt
	$(call trunk_pass,$(CHANNEL)/logs/eco2_trunk.log,DESIGN=scp_channel TRUNK_LAST=1,$(CHANNEL)/eco2_trunk,$(CHANNEL)/eco2/final.odb)
	@grep -E 'trunk access|Number of violations' $(CHANNEL)/logs/eco2_trunk.log | tail -8
	@cp $(CHANNEL)/eco2_trunk/final.def $(CHANNEL)/final.def
	@cp $(CHANNEL)/eco2_trunk/final.v $(CHANNEL)/final.v
	@cp $(CHANNEL)/eco2_trunk/routed.odb $@

$(CHANNEL)/final.v $(CHANNEL)/final.def: $(CHANNEL)/final.odb ;

$(eval $(call content_stamp,gds-scp_channel,$(CHANNEL)/final.odb scripts/stream_gds.py))

$(CHANNEL)/final.gds: $(STAMPS)/gds-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/gds.log,\
	  $(KLAYOUT) -b -zz -r scripts/stream_gds.py -rd design=scp_channel -rd def_file=$(CHANNEL)/final.def \
	    -rd out=$@ -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)")
	@tail -1 $(CHANNEL)/logs/gds.log

$(eval $(call content_stamp,extract-scp_channel,$(CHANNEL)/final.odb flow/lib/extract.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/final.spef: $(STAMPS)/extract-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/extract.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/extract FINAL_DB=$(CHANNEL)/final.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cp $(CHANNEL)/extract/final.spef $@
	@cat $(CHANNEL)/extract/routed.rpt

$(eval $(call content_stamp,routed-image-scp_channel,$(CHANNEL)/final.odb flow/lib/image.tcl))

$(CHANNEL)/reports/routed.png: $(STAMPS)/routed-image-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/routed_image.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/reports DATABASE=$(CHANNEL)/final.odb IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/image.tcl)

.PHONY: groute-scp_channel route-scp_channel eco-scp_channel gds-scp_channel extract-scp_channel \
        routed-image-scp_channel
routed-image-scp_channel: $(CHANNEL)/reports/routed.png
groute-scp_channel: $(CHANNEL)/groute.odb
route-scp_channel: $(CHANNEL)/routed.odb
eco-scp_channel: $(CHANNEL)/final.odb
gds-scp_channel: $(CHANNEL)/final.gds
extract-scp_channel: $(CHANNEL)/final.spef

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# Abstract and timing models come from the newest partition database. Each
# corner's model and its early library are written in a session of their
# own. The top's implementation stages read only the model.
CHANNEL_VIEW_DB   ?= $(CHANNEL)/final.odb
CHANNEL_VIEW_SPEF ?= $(CHANNEL)/final.spef
VIEW_CORNERS      := slow typical fast

$(eval $(call content_stamp,views-scp_channel,$(CHANNEL_VIEW_DB) $(CHANNEL_VIEW_SPEF) flow/lib/views.tcl flow/lib/timing_model.tcl flow/lib/trunk_access.tcl flow/lib/antenna_pins.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/views/scp_channel.lef: $(STAMPS)/views-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/views_lef.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/views DATABASE=$(CHANNEL_VIEW_DB) VIEW=lef \
	  $(OPENROAD) -no_init -exit flow/lib/views.tcl)

$(CHANNEL)/views/scp_channel_%.lib: $(STAMPS)/views-scp_channel.sha
	$(call run_stage,$(CHANNEL)/logs/views_$*.log,\
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/views DATABASE=$(CHANNEL_VIEW_DB) SPEF=$(CHANNEL_VIEW_SPEF) VIEW=$* \
	  $(OPENROAD) -no_init -exit flow/lib/views.tcl)
	@tail -n 1 $(CHANNEL)/logs/views_$*.log

$(CHANNEL)/views/scp_channel_%_early.lib: $(CHANNEL)/views/scp_channel_%.lib ;

views-scp_channel: $(CHANNEL)/views/scp_channel.lef \
                   $(foreach corner,$(VIEW_CORNERS),$(CHANNEL)/views/scp_channel_$(corner).lib $(CHANNEL)/views/scp_channel_$(corner)_early.lib)

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# Each level's constraints are held to its limits before routing: the
# partition on its placed database, the top on its synthesised netlist.
early-scp_channel: $(CHANNEL)/place.odb
	$(SIGNOFF) run signoff/scp_channel.toml --early $(CHANNEL)/place.odb --out build/signoff_early_channel

early-enping_scp: $(TOP)/synth/synth.v $(KIT_FILES)
	$(SIGNOFF) run signoff/enping_scp.toml --early $(TOP)/synth/synth.v --out build/signoff_early_top

early: early-scp_channel early-enping_scp

validate: $(KIT)/corners.tcl
	$(SIGNOFF) validate signoff/scp_channel.toml
	$(SIGNOFF) validate signoff/enping_scp.toml

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The partition runs through global placement. The check fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply, in any mode.
CI_MODES := func shift capture

$(eval $(call content_stamp,ci-scp_channel,$(CHANNEL)/global.odb flow/lib/ci_check.tcl $(CHANNEL_SETUP)))

$(CHANNEL)/ci/passed: $(STAMPS)/ci-scp_channel.sha
	@mkdir -p $(@D) $(CHANNEL)/logs
	@failed=""; \
	for mode in $(CI_MODES); do \
	  DESIGN=scp_channel STAGE_DIR=$(CHANNEL)/ci DATABASE=$(CHANNEL)/global.odb MODE=$$mode \
	    $(OPENROAD) -no_init -exit flow/lib/ci_check.tcl > $(CHANNEL)/logs/ci_check_$$mode.log 2>&1 \
	    || failed="$$failed $$mode"; \
	  grep '^ci:' $(CHANNEL)/logs/ci_check_$$mode.log || tail -5 $(CHANNEL)/logs/ci_check_$$mode.log; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-flow: failed in$$failed"; rm -f $@; exit 1; fi
	@touch $@

ci-flow: $(CHANNEL)/ci/passed

# Sign-off reads the kit's Liberty from build/kit, so every run of it
# needs the kit first
ci-bench: $(KIT)/corners.tcl
	$(SIGNOFF) run signoff/scp_channel.toml --only lock,design,bench --out build/signoff_ci_channel
	$(SIGNOFF) run signoff/enping_scp.toml --only lock,design,bench --out build/signoff_ci_top

ci-model:
	python3 tests/model/test_model.py

# Generated test cases, rewritten from the reference model
cases:
	python3 model/make_cases.py tests/cases

ci-mutants: $(KIT)/corners.tcl
	$(SIGNOFF) run signoff/enping_scp.toml --only mutants --out build/signoff_ci_mutants

ci-coverage: $(KIT)/corners.tcl
	$(SIGNOFF) run signoff/scp_channel.toml --only coverage --out build/signoff_ci_coverage_channel
	$(SIGNOFF) run signoff/enping_scp.toml --only coverage --out build/signoff_ci_coverage_top

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan-scp_channel CHANNEL_CHECK_DB=$(CHANNEL)/place.odb
	$(MAKE) --no-print-directory check-floorplan-bad

# Laser reset against a sweep start's take-over, in Icarus. Icarus cannot
# read the RTL's array parameters, so the simulation runs on the RTL as
# Yosys elaborates it, with hierarchy and net names kept, and on the kit's
# models of the clock gate and the SRAM.
CROSSING_DIR := build/reset_crossing
CROSSING_LIB := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
CROSSING_SIM := $(KIT_SOURCE)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(KIT_SOURCE)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

ci-reset-crossing: $(KIT)/corners.tcl
	@mkdir -p $(CROSSING_DIR)
	$(YOSYS) -q -l $(CROSSING_DIR)/elaborate.log -p "$(foreach lib,$(CROSSING_LIB),read_liberty -lib $(lib);) \
	  read_slang --keep-hierarchy --ignore-assertions --top enping_scp $(RTL); \
	  hierarchy -check -top enping_scp; proc; bwmuxmap; opt_clean; write_verilog -noattr $(CROSSING_DIR)/enping_scp.v"
	python3 tb/xcheck/cell_models.py $(KIT_SOURCE)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT_SOURCE)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CROSSING_DIR)/cells.v
	iverilog -g2012 -DFUNCTIONAL -s reset_crossing_tb -o $(CROSSING_DIR)/reset_crossing.vvp \
	  tb/reset_crossing_tb.sv $(CROSSING_DIR)/enping_scp.v $(CROSSING_DIR)/cells.v $(CROSSING_SIM)
	vvp -n $(CROSSING_DIR)/reset_crossing.vvp > $(CROSSING_DIR)/simulation.log 2>&1 || true
	@grep -E '^(reset_crossing:|PASS reset_crossing|FAIL reset_crossing)' $(CROSSING_DIR)/simulation.log || true
	@grep -qx 'PASS reset_crossing' $(CROSSING_DIR)/simulation.log

# Every step runs, so that one report shows all that failed
# One run of the design's testbench on one case, in Verilator with the
# RTL's assertions on and the kit's models of the clock gate and the SRAM:
# make bench-case CASE=end_release. The planted faults of the extra bench
# cases use it, since the sign-off's bench check runs only the design's
# twelve runs.
BENCH_CASE_DIR := build/bench_case
BENCH_CASE_SIM := $(KIT_SOURCE)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  $(KIT_SOURCE)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

bench-case:
	@test -n "$(CASE)" || { echo "FAIL bench_case: no CASE given"; exit 1; }
	@mkdir -p $(BENCH_CASE_DIR)
	python3 tb/xcheck/cell_models.py --delay-on-assign $(KIT_SOURCE)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(KIT_SOURCE)/sg13g2_stdcell/verilog/sg13g2_udp.v $(BENCH_CASE_DIR)/cells.v
	@echo "bench-case: verilator, log $(BENCH_CASE_DIR)/verilator.log"
	@verilator --binary --assert --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module enping_scp_tb -Mdir $(BENCH_CASE_DIR)/obj $(RTL) tb/fft_link_monitor.sv tb/enping_scp_tb.sv \
	  $(BENCH_CASE_DIR)/cells.v $(BENCH_CASE_SIM) > $(BENCH_CASE_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_CASE_DIR)/verilator.log; echo "FAIL bench_case $(CASE): no simulation"; exit 1; }
	@$(BENCH_CASE_DIR)/obj/Venping_scp_tb +test=$(CASE) > $(BENCH_CASE_DIR)/$(CASE).log 2>&1; status=$$?; \
	grep -E '^(run |ch[0-9]|BENCH )|%Error' $(BENCH_CASE_DIR)/$(CASE).log | tail -8; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_CASE_DIR)/$(CASE).log; then \
	  echo "PASS bench_case $(CASE)"; else echo "FAIL bench_case $(CASE)"; exit 1; fi

CI_STEPS := ci-model ci-bench ci-reset-crossing ci-mutants ci-coverage ci-flow early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(KIT) $(CHANNEL) $(TOP) $(STAMPS) build/signoff_* build/handoff

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
include flow/top.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on each, then the project's own
# checks of what the command does not measure. Every step runs, so that one
# report lists all misses.
include flow/signoff_timing.mk flow/signoff_layout.mk flow/signoff_sim.mk
include flow/handoff.mk

CHANNEL_BUILD := $(CHANNEL)/final.gds $(CHANNEL)/final.spef views-scp_channel
TOP_BUILD     := $(TOP)/final.gds $(TOP)/final.spef
OWN_CHECKS    := signoff-flat-timing signoff-clock-tree signoff-utilization signoff-trunk \
                 signoff-gate-offset signoff-gate-offset-bad \
                 signoff-tm2 signoff-partition-antenna signoff-derates signoff-scan-shift signoff-xcheck \
                 signoff-timing-bad signoff-layout-bad signoff-sim-bad \
                 signoff-top-liberty signoff-top-liberty-bad
OWN_CHECKS_LAST := signoff-flat-timing signoff-clock-tree signoff-derates \
                   signoff-top-liberty signoff-top-liberty-bad
SIGNOFF_LOGS  := build/logs

.PHONY: signoff signoff-build signoff-scp_channel signoff-enping_scp

signoff-build: $(CHANNEL_BUILD) $(TOP_BUILD)

signoff-scp_channel: $(CHANNEL)/final.gds
	$(SIGNOFF) run signoff/scp_channel.toml

signoff-enping_scp: $(TOP)/final.gds
	$(SIGNOFF) run signoff/enping_scp.toml

# The partition's sign-off, its random-start reset runs and the reset runs'
# bad input go while the top is built, since the top needs only the
# partition's views. The sign-off is
# called directly, at a lower priority, because a second make would race
# the first on the content stamps; the reset runs' target has no
# prerequisites. The top's level check reads the partition's report, and
# the flat checks read both levels' outputs, so those follow. The top's
# sign-off and reset runs go beside the own checks in the same way. The flat
# timing and clock tree checks read its layout and parasitics, and the
# derate check its timing reports, so those three come last: in run 10, on
# an empty build folder, the flat checks started beside it found no top
# layout to read.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory $(CHANNEL_BUILD)
	@failed=""; \
	{ nice -n 5 $(SIGNOFF) run signoff/scp_channel.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/signoff-scp_channel.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff-scp_channel.status; } & \
	{ nice -n 5 $(MAKE) --no-print-directory signoff-reset-start-scp_channel > $(SIGNOFF_LOGS)/reset-start-scp_channel.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/reset-start-scp_channel.status; \
	  nice -n 5 $(MAKE) --no-print-directory signoff-reset-start-bad > $(SIGNOFF_LOGS)/reset-start-bad.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/reset-start-bad.status; } & \
	$(MAKE) --no-print-directory $(TOP_BUILD) || failed="$$failed top-build"; \
	wait; \
	tail -40 $(SIGNOFF_LOGS)/signoff-scp_channel.log; \
	test "$$(cat $(SIGNOFF_LOGS)/signoff-scp_channel.status)" = 0 || failed="$$failed signoff-scp_channel"; \
	tail -8 $(SIGNOFF_LOGS)/reset-start-scp_channel.log; \
	test "$$(cat $(SIGNOFF_LOGS)/reset-start-scp_channel.status)" = 0 || failed="$$failed signoff-reset-start-scp_channel"; \
	tail -3 $(SIGNOFF_LOGS)/reset-start-bad.log; \
	test "$$(cat $(SIGNOFF_LOGS)/reset-start-bad.status)" = 0 || failed="$$failed signoff-reset-start-bad"; \
	if [ -n "$$failed" ] && [ -z "$${failed##*top-build*}" ]; then \
	  echo "signoff: the top was not built, so its sign-off, its reset runs and the own checks, which read it, were not run"; \
	  echo "signoff: failed:$$failed signoff-enping_scp signoff-reset-start-enping_scp $(OWN_CHECKS)"; exit 1; \
	fi; \
	{ nice -n 5 $(SIGNOFF) run signoff/enping_scp.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/signoff-enping_scp.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/signoff-enping_scp.status; } & \
	{ nice -n 5 $(MAKE) --no-print-directory signoff-reset-start-enping_scp > $(SIGNOFF_LOGS)/reset-start-enping_scp.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/reset-start-enping_scp.status; } & \
	for step in $(filter-out $(OWN_CHECKS_LAST),$(OWN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait; \
	tail -40 $(SIGNOFF_LOGS)/signoff-enping_scp.log; \
	test "$$(cat $(SIGNOFF_LOGS)/signoff-enping_scp.status)" = 0 || failed="$$failed signoff-enping_scp"; \
	tail -8 $(SIGNOFF_LOGS)/reset-start-enping_scp.log; \
	test "$$(cat $(SIGNOFF_LOGS)/reset-start-enping_scp.status)" = 0 || failed="$$failed signoff-reset-start-enping_scp"; \
	for step in $(OWN_CHECKS_LAST); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

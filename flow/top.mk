# ============================================================================
# top.mk : top-level floorplan, placement, clock tree and floorplan check
# ============================================================================
# Included by the Makefile, whose content stamps and stage runner it uses.

TOP_FLOW := flow/enping_scp

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# The partition's own abstract and timing models by default. With
# CHANNEL_VIEWS=provisional the top runs on an abstract written from the
# partition's port list, for work while the partition is not yet placed.
CHANNEL_VIEWS ?= real
ifeq ($(CHANNEL_VIEWS),provisional)
CHANNEL_LEF   := $(TOP)/provisional/scp_channel.lef
CHANNEL_LIBS  :=
else
CHANNEL_LEF   := $(CHANNEL)/views/scp_channel.lef
CHANNEL_LIBS  := slow $(CHANNEL)/views/scp_channel_slow.lib fast $(CHANNEL)/views/scp_channel_fast.lib
endif

TOP_SETUP := $(TOP_FLOW)/setup.tcl $(wildcard constraints/enping_scp/*.sdc) $(FLOW_LIB) $(KIT_FILES) \
             $(CHANNEL_LEF) $(filter %.lib,$(CHANNEL_LIBS))
TOP_ENV   := DESIGN=enping_scp CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_LIBS="$(CHANNEL_LIBS)"

$(eval $(call content_stamp,provisional-enping_scp,rtl/scp_channel.sv $(TOP_FLOW)/provisional.tcl $(TOP_FLOW)/setup.tcl))

$(TOP)/provisional/scp_channel.lef: $(STAMPS)/provisional-enping_scp.sha
	@mkdir -p $(@D)
	$(call run_stage,$(TOP)/logs/provisional.log,$(TCLSH) $(TOP_FLOW)/provisional.tcl $@)

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,floorplan-enping_scp,$(TOP)/synth/synth.v $(TOP_FLOW)/floorplan.tcl \
  $(TOP_FLOW)/pdn.tcl $(TOP_SETUP)))

$(TOP)/floorplan.odb: $(STAMPS)/floorplan-enping_scp.sha
	$(call run_stage,$(TOP)/logs/floorplan.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/floorplan NETLIST=$(TOP)/synth/synth.v \
	  $(OPENROAD) -no_init -exit $(TOP_FLOW)/floorplan.tcl)
	@cp $(TOP)/floorplan/floorplan.odb $@
	@cat $(TOP)/floorplan/floorplan.rpt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,place-enping_scp,$(TOP)/floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_SETUP)))

$(TOP)/place.odb: $(STAMPS)/place-enping_scp.sha
	$(call run_stage,$(TOP)/logs/place.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/place FLOORPLAN_DB=$(TOP)/floorplan.odb \
	  $(OPENROAD) -no_init -exit $(TOP_FLOW)/place.tcl)
	@cp $(TOP)/place/placed.odb $@
	@cat $(TOP)/place/place.rpt

$(eval $(call content_stamp,image-enping_scp,$(TOP)/place.odb flow/lib/image.tcl $(TOP_SETUP)))

$(TOP)/reports/placed.png: $(STAMPS)/image-enping_scp.sha
	$(call run_stage,$(TOP)/logs/image.log,\
	  DESIGN=enping_scp STAGE_DIR=$(TOP)/reports DATABASE=$(TOP)/place.odb IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/image.tcl)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,clock-enping_scp,$(TOP)/place.odb $(TOP_FLOW)/clock.tcl flow/lib/clock_plan.tcl $(TOP_FLOW)/fence.tcl $(TOP_SETUP)))

$(TOP)/clock.odb: $(STAMPS)/clock-enping_scp.sha
	$(call run_stage,$(TOP)/logs/clock.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/clock PLACED_DB=$(TOP)/place.odb \
	  $(OPENROAD) -no_init -exit $(TOP_FLOW)/clock.tcl)
	@cp $(TOP)/clock/clock.odb $@
	@cat $(TOP)/clock/clock.rpt

# ----------------------------------------------------------------------------
# Routing, extraction and GDS
# ----------------------------------------------------------------------------
$(eval $(call content_stamp,groute-enping_scp,$(TOP)/clock.odb flow/lib/route.tcl $(TOP_FLOW)/route.tcl \
  $(TOP_FLOW)/repair.tcl $(TOP_SETUP)))

$(TOP)/groute.odb: $(STAMPS)/groute-enping_scp.sha
	$(call run_stage,$(TOP)/logs/groute.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/route CTS_DB=$(TOP)/clock.odb \
	  $(OPENROAD) -no_init -exit flow/lib/route.tcl)
	@cp $(TOP)/route/groute.odb $@
	@cat $(TOP)/route/route.rpt

$(eval $(call content_stamp,route-enping_scp,$(TOP)/groute.odb flow/lib/detail_route.tcl $(TRUNK_ROUTE) flow/lib/extract.tcl \
  $(TOP_SETUP)))

$(TOP)/routed.odb: $(STAMPS)/route-enping_scp.sha
	$(call run_stage,$(TOP)/logs/detail_route.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/route GROUTE_DB=$(TOP)/groute.odb \
	  $(OPENROAD) -no_init -exit flow/lib/detail_route.tcl)
	$(call run_stage,$(TOP)/logs/route_extract.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/route_extract FINAL_DB=$(TOP)/route/routed.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cat $(TOP)/route_extract/routed.rpt
	$(call trunk_pass,$(TOP)/logs/route_trunk.log,$(TOP_ENV),$(TOP)/route_trunk,$(TOP)/route/routed.odb)
	@cp $(TOP)/route_trunk/routed.odb $@
	@grep -E 'Total wire length|Total number of vias|Number of violations' $(TOP)/logs/detail_route.log | tail -3
	@grep -E 'trunk access|Number of violations' $(TOP)/logs/route_trunk.log | tail -8

# Closure repairs on the routed database: electrical, timing and antennas.
# The routed database is extracted first, in a session of its own.
$(eval $(call content_stamp,routed-extract-enping_scp,$(TOP)/routed.odb flow/lib/extract.tcl $(TOP_SETUP)))

$(TOP)/routed.spef: $(STAMPS)/routed-extract-enping_scp.sha
	$(call run_stage,$(TOP)/logs/routed_extract.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/routed_extract FINAL_DB=$(TOP)/routed.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cp $(TOP)/routed_extract/final.spef $@

# Each ECO round routes the clock nets whose pins changed again and gets
# the trunk pin access pass in a session of its own. The first round's
# database is extracted after the pass, for the clock table and the second
# round.
$(eval $(call content_stamp,eco-enping_scp,$(TOP)/routed.odb $(TOP)/routed.spef flow/lib/eco.tcl flow/lib/gate_skew.tcl flow/lib/clock_trim.tcl flow/lib/clock_share.tcl \
  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/repair.tcl $(TRUNK_ROUTE) flow/lib/extract.tcl $(TOP_SETUP)))

$(TOP)/eco_first.odb: $(STAMPS)/eco-enping_scp.sha
	$(call eco_stage,$(TOP)/logs/eco.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/eco ROUTED_DB=$(TOP)/routed.odb ROUTED_SPEF=$(TOP)/routed.spef \
	  $(OPENROAD) -no_init -exit flow/lib/eco.tcl,$(TOP)/eco)
	@cat $(TOP)/eco/eco.rpt
	$(call trunk_pass,$(TOP)/logs/eco_trunk.log,$(TOP_ENV),$(TOP)/eco_trunk,$(TOP)/eco/final.odb)
	@grep -E 'trunk access|Number of violations' $(TOP)/logs/eco_trunk.log | tail -8
	$(call run_stage,$(TOP)/logs/eco_extract.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/eco_extract FINAL_DB=$(TOP)/eco_trunk/routed.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cat $(TOP)/eco_extract/routed.rpt
	@cp $(TOP)/eco_extract/final.spef $(TOP)/eco_first.spef
	@cp $(TOP)/eco_trunk/final.v $(TOP)/eco_first.v
	@cp $(TOP)/eco_trunk/routed.odb $@

$(TOP)/eco_first.spef $(TOP)/eco_first.v: $(TOP)/eco_first.odb ;

# Flat clock arrivals of the first round's routes and the partitions', at
# the slow corner, for the second round's clock window
CLOCK_FLAT := $(TOP)/clock_flat

$(eval $(call content_stamp,clock-flat-enping_scp,$(TOP)/eco_first.odb $(TOP)/eco_first.spef $(CHANNEL)/final.v \
  $(CHANNEL)/final.spef flow/lib/clock_flat.tcl scripts/signoff/flat_load.tcl $(TOP_SETUP)))

$(CLOCK_FLAT)/arrivals.txt: $(STAMPS)/clock-flat-enping_scp.sha
	@rm -rf $(CLOCK_FLAT)/top $(CLOCK_FLAT)/channel
	@mkdir -p $(CLOCK_FLAT)/top/layout $(CLOCK_FLAT)/top/parasitics $(CLOCK_FLAT)/channel/layout \
	  $(CLOCK_FLAT)/channel/parasitics
	@ln -s $(abspath $(TOP)/eco_first.v) $(CLOCK_FLAT)/top/layout/final.v
	@ln -s $(abspath $(TOP)/eco_first.spef) $(CLOCK_FLAT)/top/parasitics/slow_1p08V_125C.spef
	@ln -s $(abspath $(CHANNEL)/final.v) $(CLOCK_FLAT)/channel/layout/final.v
	@ln -s $(abspath $(CHANNEL)/final.spef) $(CLOCK_FLAT)/channel/parasitics/slow_1p08V_125C.spef
	$(call run_stage,$(TOP)/logs/clock_flat.log,\
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(CLOCK_FLAT) FLAT_TOP_DIR=$(CLOCK_FLAT)/top \
	  FLAT_CHANNEL_DIR=$(CLOCK_FLAT)/channel CLOCK_TABLE=$@ \
	  $(STA) -threads 4 -no_init -no_splash -exit flow/lib/clock_flat.tcl)
	@tail -n 1 $(TOP)/logs/clock_flat.log

# A second round of the same repairs, on the first round's own extraction.
# The nets that a round creates (clock splits, repair buffers) have no
# extracted parasitics inside it, so its hold repair reads them on a wire
# load model: in run 10 a clock split left seven registers 0.43 ns late at
# the fast corner.
$(eval $(call content_stamp,eco2-enping_scp,$(TOP)/eco_first.odb $(TOP)/eco_first.spef $(CLOCK_FLAT)/arrivals.txt flow/lib/eco.tcl \
  flow/lib/gate_skew.tcl flow/lib/clock_trim.tcl flow/lib/clock_share.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/repair.tcl \
  $(TRUNK_ROUTE) flow/lib/extract.tcl $(TOP_SETUP)))

$(TOP)/eco_second.odb: $(STAMPS)/eco2-enping_scp.sha
	$(call eco_stage,$(TOP)/logs/eco2.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/eco2 ROUTED_DB=$(TOP)/eco_first.odb ROUTED_SPEF=$(TOP)/eco_first.spef \
	  CLOCK_TABLE=$(CLOCK_FLAT)/arrivals.txt $(OPENROAD) -no_init -exit flow/lib/eco.tcl,$(TOP)/eco2)
	@cat $(TOP)/eco2/eco.rpt
	$(call trunk_pass,$(TOP)/logs/eco2_trunk.log,$(TOP_ENV),$(TOP)/eco2_trunk,$(TOP)/eco2/final.odb)
	@grep -E 'trunk access|Number of violations' $(TOP)/logs/eco2_trunk.log | tail -8
	$(call run_stage,$(TOP)/logs/eco2_extract.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/eco2_extract FINAL_DB=$(TOP)/eco2_trunk/routed.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cat $(TOP)/eco2_extract/routed.rpt
	@cp $(TOP)/eco2_extract/final.spef $(TOP)/eco_second.spef
	@cp $(TOP)/eco2_trunk/routed.odb $@

$(TOP)/eco_second.spef: $(TOP)/eco_second.odb ;

# A third round on the second round's own extraction, with the clock
# arrivals held as the second round left them (ECO_CLOCK_HELD, this level's
# eco.tcl). The second round is the first with flat arrivals, so it trims
# the clock window, and it times the window buffers' new nets and its own
# repair buffers' nets without wire. The third round repairs hold,
# capacitance and slew with every net on extracted wire.
$(eval $(call content_stamp,eco3-enping_scp,$(TOP)/eco_second.odb $(TOP)/eco_second.spef flow/lib/eco.tcl \
  flow/lib/gate_skew.tcl flow/lib/clock_trim.tcl flow/lib/clock_share.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/repair.tcl \
  $(TRUNK_ROUTE) $(TOP_SETUP)))

$(TOP)/final.odb: $(STAMPS)/eco3-enping_scp.sha
	$(call eco_stage,$(TOP)/logs/eco3.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/eco3 ROUTED_DB=$(TOP)/eco_second.odb ROUTED_SPEF=$(TOP)/eco_second.spef \
	  ECO_CLOCK_HELD=1 $(OPENROAD) -no_init -exit flow/lib/eco.tcl,$(TOP)/eco3)
	@cat $(TOP)/eco3/eco.rpt
	$(call trunk_pass,$(TOP)/logs/eco3_trunk.log,$(TOP_ENV) TRUNK_LAST=1,$(TOP)/eco3_trunk,$(TOP)/eco3/final.odb)
	@grep -E 'trunk access|Number of violations' $(TOP)/logs/eco3_trunk.log | tail -8
	@cp $(TOP)/eco3_trunk/final.def $(TOP)/final.def
	@cp $(TOP)/eco3_trunk/final.v $(TOP)/final.v
	@cp $(TOP)/eco3_trunk/routed.odb $@

$(eval $(call content_stamp,gds-enping_scp,$(TOP)/final.odb $(CHANNEL)/final.gds $(CHANNEL_LEF) scripts/stream_gds.py))

$(TOP)/final.gds: $(STAMPS)/gds-enping_scp.sha
	$(call run_stage,$(TOP)/logs/gds.log,\
	  $(KLAYOUT) -b -zz -r scripts/stream_gds.py -rd design=enping_scp -rd def_file=$(TOP)/final.def \
	    -rd out=$@ -rd lefs="$(KIT_LEFS) $(CHANNEL_LEF)" -rd gds="$(KIT_GDS) $(CHANNEL)/final.gds")
	@tail -1 $(TOP)/logs/gds.log

$(eval $(call content_stamp,extract-enping_scp,$(TOP)/final.odb flow/lib/extract.tcl $(TOP_SETUP)))

$(TOP)/final.spef: $(STAMPS)/extract-enping_scp.sha
	$(call run_stage,$(TOP)/logs/extract.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/extract FINAL_DB=$(TOP)/final.odb \
	  $(OPENROAD) -no_init -exit flow/lib/extract.tcl)
	@cp $(TOP)/extract/final.spef $@
	@cat $(TOP)/extract/routed.rpt

$(eval $(call content_stamp,routed-image-enping_scp,$(TOP)/final.odb flow/lib/image.tcl $(CHANNEL_LEF)))

$(TOP)/reports/routed.png: $(STAMPS)/routed-image-enping_scp.sha
	$(call run_stage,$(TOP)/logs/routed_image.log,\
	  $(TOP_ENV) STAGE_DIR=$(TOP)/reports DATABASE=$(TOP)/final.odb IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/image.tcl)

routed-image-enping_scp: $(TOP)/reports/routed.png

.PHONY: routed-image-enping_scp
.PHONY: floorplan-enping_scp place-enping_scp image-enping_scp clock-enping_scp \
        groute-enping_scp route-enping_scp eco-first-enping_scp eco-second-enping_scp eco-enping_scp gds-enping_scp \
        extract-enping_scp
groute-enping_scp: $(TOP)/groute.odb
route-enping_scp: $(TOP)/routed.odb
eco-first-enping_scp: $(TOP)/eco_first.odb
eco-second-enping_scp: $(TOP)/eco_second.odb
eco-enping_scp: $(TOP)/final.odb
gds-enping_scp: $(TOP)/final.gds
extract-enping_scp: $(TOP)/final.spef

floorplan-enping_scp: $(TOP)/floorplan.odb
place-enping_scp: $(TOP)/place.odb
image-enping_scp: $(TOP)/reports/placed.png
clock-enping_scp: $(TOP)/clock.odb

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK := $(OPENROAD) -no_splash -no_init -python -exit scripts/check_floorplan.py
BAD_FLOORPLAN   := tests/cases/floorplan_bad

.PHONY: check-floorplan check-floorplan-enping_scp check-floorplan-scp_channel check-floorplan-bad

check-floorplan: check-floorplan-scp_channel check-floorplan-enping_scp check-floorplan-bad

check-floorplan-enping_scp: $(TOP)/place.odb
	$(FLOORPLAN_CHECK) --level enping_scp --settings $(TOP_FLOW)/setup.tcl --odb $<

CHANNEL_CHECK_DB ?= $(CHANNEL)/place.odb

check-floorplan-scp_channel: $(CHANNEL_CHECK_DB)
	$(FLOORPLAN_CHECK) --level scp_channel --settings flow/scp_channel/setup.tcl --odb $<

# The bad case must fail, and on each target that it was made to break
check-floorplan-bad:
	@mkdir -p $(TOP)/logs
	@if $(FLOORPLAN_CHECK) --level scp_channel --settings $(BAD_FLOORPLAN)/setup.tcl \
	    --def $(BAD_FLOORPLAN)/placed.def --pending /dev/null \
	    --lef $(KIT_SOURCE)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	    --lef $(KIT_SOURCE)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    --lef $(KIT_SOURCE)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    > $(TOP)/logs/check_floorplan_bad.log 2>&1; then \
	  cat $(TOP)/logs/check_floorplan_bad.log; \
	  echo "check-floorplan-bad: the bad floorplan passed"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL|NOT CHECKED|check_floorplan)' $(TOP)/logs/check_floorplan_bad.log
	@for check in utilization keep-outs "pin sides" "macro orientation" "routing layers" "scan chains"; do \
	  grep -q "^FAIL  *$$check  " $(TOP)/logs/check_floorplan_bad.log \
	    || { echo "check-floorplan-bad: '$$check' did not fail"; exit 1; }; \
	done
	@echo "check-floorplan-bad: failed as expected"

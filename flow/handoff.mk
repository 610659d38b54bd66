# ============================================================================
# handoff.mk : views for chip integration and the timing model check
# ============================================================================
# Included by the Makefile, whose stage runner it uses.

STA ?= sta

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------
# The final databases of both levels, the partition's views and the
# sign-off runs' layouts and parasitics. The sessions read build/kit, as
# every stage of the flow does.
HANDOFF_TOP_DIR     ?= $(TOP)
HANDOFF_CHANNEL_DIR ?= $(CHANNEL)
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_OUT         ?= build/handoff

HANDOFF_WORK      := $(HANDOFF_OUT)/work
HANDOFF_LOGS      := $(HANDOFF_OUT)/logs
HANDOFF_VIEWS     := $(HANDOFF_CHANNEL_DIR)/views
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift capture

HANDOFF_CHANNEL_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_VIEWS)/scp_channel_$(corner).lib)
HANDOFF_SCRIPTS      := scripts/handoff/views.tcl flow/lib/common.tcl flow/lib/antenna_pins.tcl flow/enping_scp/setup.tcl \
                        $(wildcard constraints/enping_scp/*.sdc)
HANDOFF_TOP_INPUTS   := $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_VIEWS)/scp_channel.lef \
                        $(filter %.lib,$(HANDOFF_CHANNEL_LIBS)) $(HANDOFF_SCRIPTS)
HANDOFF_ENV          := DESIGN=enping_scp STAGE_DIR=$(HANDOFF_WORK) CHANNEL_LEF=$(HANDOFF_VIEWS)/scp_channel.lef \
                        CHANNEL_LIBS="$(HANDOFF_CHANNEL_LIBS)" DATABASE=$(HANDOFF_TOP_DIR)/final.odb

HANDOFF_FILES := enping_scp.gds scp_channel.gds \
                 enping_scp.lef enping_scp_pins.rpt scp_channel.lef \
                 $(foreach corner,$(HANDOFF_CORNERS),enping_scp_$(corner).lib enping_scp_$(corner)_early.lib \
                   scp_channel_$(corner).lib scp_channel_$(corner)_early.lib) \
                 enping_scp.v enping_scp.pg.v scp_channel.v scp_channel.pg.v \
                 $(foreach corner,$(HANDOFF_CORNERS),enping_scp_$(corner).spef scp_channel_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),enping_scp_$(mode).sdc) \
                 derate.tcl clock_ndr.tcl

.PHONY: handoff signoff-top-liberty signoff-top-liberty-bad

handoff: $(HANDOFF_OUT)/SHA256SUMS
	@cat $<

$(HANDOFF_OUT)/SHA256SUMS: $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_FILES))
	@cd $(HANDOFF_OUT) && sha256sum $(HANDOFF_FILES) > SHA256SUMS

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The top's GDS is streamed with the partition's layout in place of its
# abstract, so it is handed over as it is once every partition cell is
# found in it unchanged.
$(HANDOFF_OUT)/enping_scp.gds: $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_CHANNEL_DIR)/final.gds scripts/handoff/gds_check.py
	$(call run_stage,$(HANDOFF_LOGS)/gds_check.log,\
	  $(KLAYOUT) -b -zz -r scripts/handoff/gds_check.py -rd top=$< \
	    -rd partition=$(HANDOFF_CHANNEL_DIR)/final.gds -rd instances=4)
	@tail -n 1 $(HANDOFF_LOGS)/gds_check.log
	@cp $< $@

$(HANDOFF_OUT)/scp_channel.gds: $(HANDOFF_CHANNEL_DIR)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
$(HANDOFF_WORK)/enping_scp.lef: $(HANDOFF_TOP_INPUTS)
	$(call run_stage,$(HANDOFF_LOGS)/abstract.log,\
	  $(HANDOFF_ENV) VIEW=abstract $(OPENROAD) -no_init -exit scripts/handoff/views.tcl)

$(HANDOFF_WORK)/enping_scp_pins.rpt: $(HANDOFF_WORK)/enping_scp.lef

$(HANDOFF_OUT)/scp_channel.lef: $(HANDOFF_VIEWS)/scp_channel.lef
	@mkdir -p $(@D)
	@cp $< $@

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each level's parasitics are sign-off's, one file per corner, as both
# sign-off and the flat checks time them. They are taken only from a
# sign-off run of the database that is handed over.
# $(call handoff_spef,LEVEL,LEVEL_DIR,CORNER)
define handoff_spef
$(HANDOFF_OUT)/$(1)_$(3).spef: $(HANDOFF_SIGNOFF_DIR)/$(1)/parasitics/$(FLAT_KIT_CORNER_$(3)).spef $(2)/final.odb
	@mkdir -p $$(@D)
	@cmp -s $(HANDOFF_SIGNOFF_DIR)/$(1)/layout/final.odb $(2)/final.odb \
	  || { echo "handoff: $(HANDOFF_SIGNOFF_DIR)/$(1) was not signed off on $(2)/final.odb"; exit 1; }
	@cp $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,enping_scp,$(HANDOFF_TOP_DIR),$(corner)))\
  $(eval $(call handoff_spef,scp_channel,$(HANDOFF_CHANNEL_DIR),$(corner))))

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# One sta session for each corner on the flat design of both levels, the
# hand-off netlists with that corner's parasitics of the top and of each
# partition instance, after one that measures the inputs' slews under the
# SDC's driving cells. The partition's models are not read.
HANDOFF_MODEL_INPUTS := scripts/handoff/model.tcl flow/lib/timing_model.tcl flow/enping_scp/setup.tcl \
                        $(wildcard constraints/enping_scp/*.sdc) \
                        $(HANDOFF_WORK)/enping_scp.v $(HANDOFF_WORK)/scp_channel.v
HANDOFF_MODEL_ENV    := STAGE_DIR=$(HANDOFF_WORK) TOP_NETLIST=$(HANDOFF_WORK)/enping_scp.v \
                        CHANNEL_NETLIST=$(HANDOFF_WORK)/scp_channel.v

# $(call handoff_liberty,CORNER)
define handoff_liberty
$(HANDOFF_WORK)/enping_scp_$(1).lib: $(HANDOFF_MODEL_INPUTS) $(HANDOFF_OUT)/enping_scp_$(1).spef \
    $(HANDOFF_OUT)/scp_channel_$(1).spef
	$$(call run_stage,$(HANDOFF_LOGS)/slews_$(1).log,\
	  $(HANDOFF_MODEL_ENV) VIEW=slews CORNER=$(1) TOP_SPEF=$(HANDOFF_OUT)/enping_scp_$(1).spef \
	  CHANNEL_SPEF=$(HANDOFF_OUT)/scp_channel_$(1).spef \
	  $(STA) -threads 4 -no_init -no_splash -exit scripts/handoff/model.tcl)
	$$(call run_stage,$(HANDOFF_LOGS)/liberty_$(1).log,\
	  $(HANDOFF_MODEL_ENV) VIEW=model CORNER=$(1) TOP_SPEF=$(HANDOFF_OUT)/enping_scp_$(1).spef \
	  CHANNEL_SPEF=$(HANDOFF_OUT)/scp_channel_$(1).spef SLEWS=$(HANDOFF_WORK)/enping_scp_$(1).slews \
	  $(STA) -threads 4 -no_init -no_splash -exit scripts/handoff/model.tcl)
	@tail -n 1 $(HANDOFF_LOGS)/liberty_$(1).log

$(HANDOFF_WORK)/enping_scp_$(1)_early.lib: $(HANDOFF_WORK)/enping_scp_$(1).lib ;

$(HANDOFF_OUT)/scp_channel_$(1).lib $(HANDOFF_OUT)/scp_channel_$(1)_early.lib: $(HANDOFF_OUT)/%: $(HANDOFF_VIEWS)/%
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
$(HANDOFF_WORK)/enping_scp.v: $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_SCRIPTS)
	$(call run_stage,$(HANDOFF_LOGS)/netlist_enping_scp.log,\
	  $(HANDOFF_ENV) VIEW=netlist $(OPENROAD) -no_init -exit scripts/handoff/views.tcl)

$(HANDOFF_WORK)/scp_channel.v: $(HANDOFF_CHANNEL_DIR)/final.odb $(HANDOFF_SCRIPTS)
	$(call run_stage,$(HANDOFF_LOGS)/netlist_scp_channel.log,\
	  DESIGN=scp_channel STAGE_DIR=$(HANDOFF_WORK) DATABASE=$< VIEW=netlist \
	  $(OPENROAD) -no_init -exit scripts/handoff/views.tcl)

$(HANDOFF_WORK)/%.pg.v: $(HANDOFF_WORK)/%.v ;

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Written from a session of each mode, so that integration reads plain SDC
# without the kit set-up or the sign-off command's procedures
HANDOFF_TOP_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/enping_scp_$(corner).spef)

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/enping_scp_$(mode).sdc): \
$(HANDOFF_WORK)/enping_scp_%.sdc: $(HANDOFF_TOP_INPUTS) $(HANDOFF_TOP_SPEFS)
	$(call run_stage,$(HANDOFF_LOGS)/sdc_$*.log,\
	  $(HANDOFF_ENV) VIEW=sdc MODE=$* SPEF_SLOW=$(HANDOFF_OUT)/enping_scp_slow.spef \
	  SPEF_TYPICAL=$(HANDOFF_OUT)/enping_scp_typical.spef SPEF_FAST=$(HANDOFF_OUT)/enping_scp_fast.spef \
	  $(OPENROAD) -no_init -exit scripts/handoff/views.tcl)

# ----------------------------------------------------------------------------
# Kit set-up scripts and the copies out of work
# ----------------------------------------------------------------------------
$(HANDOFF_OUT)/derate.tcl $(HANDOFF_OUT)/clock_ndr.tcl: $(HANDOFF_OUT)/%: $(HANDOFF_TOP_DIR)/final.odb
	@mkdir -p $(@D)
	@cp $(KIT)/$* $@

HANDOFF_WORK_FILES := enping_scp.lef enping_scp_pins.rpt \
                      $(foreach corner,$(HANDOFF_CORNERS),enping_scp_$(corner).lib enping_scp_$(corner)_early.lib) \
                      enping_scp.v enping_scp.pg.v scp_channel.v scp_channel.pg.v \
                      $(foreach mode,$(HANDOFF_MODES),enping_scp_$(mode).sdc)

$(addprefix $(HANDOFF_OUT)/,$(HANDOFF_WORK_FILES)): $(HANDOFF_OUT)/%: $(HANDOFF_WORK)/%
	@cp $< $@

# ----------------------------------------------------------------------------
# Timing model check
# ----------------------------------------------------------------------------
# The top's model against flat timing of both levels, at one port of each
# class, setup and hold at slow and fast. Flat figures come from a session
# of their own on sign-off's layouts and parasitics, which reruns only when
# they change.
LIBERTY_CHECK_OUT     ?= build/own/liberty
LIBERTY_CHECK_CORNERS := slow fast
LIBERTY_CHECK_PORTS   := adc_ch1_data[3] laser_hop fft_ch2_tdata[7] fft_ch3_tready status_crc_error \
                         scan_in[5] scan_out[5]

# The specification's tolerance in ns
LIBERTY_TOLERANCE := 0.05

LIBERTY_CHECK_ENV = CHECK_PORTS='$(LIBERTY_CHECK_PORTS)' FLAT_TOP_DIR=$(HANDOFF_SIGNOFF_DIR)/enping_scp \
                    FLAT_CHANNEL_DIR=$(HANDOFF_SIGNOFF_DIR)/scp_channel CHECK_TOLERANCE=$(LIBERTY_TOLERANCE) \
                    CHECK_NETLIST=$(HANDOFF_SIGNOFF_DIR)/enping_scp/layout/final.v

# Inputs that do not exist yet are left out, so that the session runs,
# fails to read them and leaves no figures
LIBERTY_FLAT_INPUTS := scripts/handoff/liberty_check.tcl scripts/signoff/flat_load.tcl flow/handoff.mk \
                       flow/enping_scp/setup.tcl $(wildcard constraints/enping_scp/*.sdc) \
                       $(wildcard $(HANDOFF_SIGNOFF_DIR)/enping_scp/layout/final.v $(HANDOFF_SIGNOFF_DIR)/scp_channel/layout/final.v)

# $(call liberty_check,CORNER)
define liberty_check
$(LIBERTY_CHECK_OUT)/flat_$(1).txt: $(LIBERTY_FLAT_INPUTS) \
    $(wildcard $(HANDOFF_SIGNOFF_DIR)/enping_scp/parasitics/$(FLAT_KIT_CORNER_$(1)).spef \
               $(HANDOFF_SIGNOFF_DIR)/scp_channel/parasitics/$(FLAT_KIT_CORNER_$(1)).spef)
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "liberty_check: flat figures at $(1) from $(HANDOFF_SIGNOFF_DIR)"
	@$(LIBERTY_CHECK_ENV) CHECK_SIDE=flat CHECK_CORNER=$(1) CHECK_TABLE=$$@ \
	  $(STA) -threads 4 -no_init -no_splash -exit scripts/handoff/liberty_check.tcl \
	  > $(LIBERTY_CHECK_OUT)/flat_$(1).log 2>&1 || true

$(LIBERTY_CHECK_OUT)/model_$(1).rpt: $(LIBERTY_CHECK_OUT)/flat_$(1).txt $(HANDOFF_OUT)/enping_scp_$(1).lib \
    $(HANDOFF_OUT)/enping_scp_$(1)_early.lib
	@rm -f $$@
	@$(LIBERTY_CHECK_ENV) CHECK_SIDE=model CHECK_CORNER=$(1) CHECK_TABLE=$$< \
	  CHECK_LIBERTY=$(HANDOFF_OUT)/enping_scp_$(1).lib CHECK_LIBERTY_EARLY=$(HANDOFF_OUT)/enping_scp_$(1)_early.lib \
	  CHECK_REPORT=$$@ \
	  $(STA) -no_init -no_splash -exit scripts/handoff/liberty_check.tcl \
	  > $(LIBERTY_CHECK_OUT)/model_$(1).log 2>&1 || true
endef

$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(eval $(call liberty_check,$(corner))))

# A corner without a report, or whose report has no verdict, fails
signoff-top-liberty:
	@mkdir -p $(LIBERTY_CHECK_OUT)
	@failed=0; verdicts=""; \
	for corner in $(LIBERTY_CHECK_CORNERS); do \
	  report=$(LIBERTY_CHECK_OUT)/model_$$corner.rpt; \
	  $(MAKE) --no-print-directory $$report || true; \
	  verdict=$$(tail -n 1 $$report 2>/dev/null); \
	  case "$$verdict" in \
	    "PASS liberty_check $$corner") ;; \
	    "FAIL liberty_check $$corner:"*) failed=$$((failed + 1)) ;; \
	    *) verdict="FAIL liberty_check $$corner: no verdict, $$(tail -n 1 $(LIBERTY_CHECK_OUT)/model_$$corner.log 2>/dev/null \
	          || tail -n 1 $(LIBERTY_CHECK_OUT)/flat_$$corner.log 2>/dev/null)"; \
	       failed=$$((failed + 1)) ;; \
	  esac; \
	  test -f $$report && sed -n '/^port /,/^$$/p' $$report; \
	  verdicts="$$verdicts$$verdict"$$'\n'; \
	done; \
	printf '%s' "$$verdicts" > $(LIBERTY_CHECK_OUT)/liberty_check.rpt; \
	if [ $$failed -eq 0 ]; then echo "PASS liberty_check" >> $(LIBERTY_CHECK_OUT)/liberty_check.rpt; \
	else echo "FAIL liberty_check: $$failed of $(words $(LIBERTY_CHECK_CORNERS)) corners failed" >> $(LIBERTY_CHECK_OUT)/liberty_check.rpt; fi; \
	cat $(LIBERTY_CHECK_OUT)/liberty_check.rpt; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The slow model with the setup arc of one checked input moved. That row
# must fail, and its difference must move by exactly the same amount.
LIBERTY_BAD_OUT   := $(LIBERTY_CHECK_OUT)/bad
LIBERTY_BAD_PIN   := laser_hop
LIBERTY_BAD_SHIFT := 0.3

signoff-top-liberty-bad: $(LIBERTY_CHECK_OUT)/model_slow.rpt
	@test -f $< || { echo "signoff-top-liberty-bad: no report of the good model"; exit 1; }
	@rm -rf $(LIBERTY_BAD_OUT)
	@mkdir -p $(LIBERTY_BAD_OUT)
	@$(TCLSH) scripts/handoff/move_arc.tcl $(HANDOFF_OUT)/enping_scp_slow.lib $(LIBERTY_BAD_OUT)/enping_scp_slow.lib \
	  '$(LIBERTY_BAD_PIN)' setup_rising $(LIBERTY_BAD_SHIFT)
	@if $(LIBERTY_CHECK_ENV) CHECK_SIDE=model CHECK_CORNER=slow CHECK_TABLE=$(LIBERTY_CHECK_OUT)/flat_slow.txt \
	    CHECK_LIBERTY=$(LIBERTY_BAD_OUT)/enping_scp_slow.lib CHECK_LIBERTY_EARLY=$(HANDOFF_OUT)/enping_scp_slow_early.lib \
	    CHECK_REPORT=$(LIBERTY_BAD_OUT)/model_slow.rpt \
	    $(STA) -no_init -no_splash -exit scripts/handoff/liberty_check.tcl > $(LIBERTY_BAD_OUT)/model_slow.log 2>&1; then \
	  echo "signoff-top-liberty-bad: the bad input passed"; exit 1; \
	fi
	@tail -n 1 $(LIBERTY_BAD_OUT)/model_slow.rpt | grep '^FAIL liberty_check slow:' \
	  || { echo "signoff-top-liberty-bad: no verdict"; tail -n 3 $(LIBERTY_BAD_OUT)/model_slow.log; exit 1; }
	@good=$$(awk '$$1 == "$(LIBERTY_BAD_PIN)" && $$4 == "setup" {print $$7}' $<); \
	row=$$(awk '$$1 == "$(LIBERTY_BAD_PIN)" && $$4 == "setup"' $(LIBERTY_BAD_OUT)/model_slow.rpt); \
	echo "$$row"; \
	awk -v good="$$good" -v shift=$(LIBERTY_BAD_SHIFT) -v row="$$row" 'BEGIN { \
	  split(row, field); moved = field[7] - good; \
	  exit !(good != "" && field[9] == "FAIL" && moved > shift - 0.002 && moved < shift + 0.002) }' \
	  || { echo "signoff-top-liberty-bad: the moved arc was not found at its place"; exit 1; }
	@echo "signoff-top-liberty-bad: failed as expected"

# ============================================================================
# signoff_layout.mk : own layout checks beside the sign-off command
# ============================================================================
# Included by the Makefile after CHANNEL, TOP and OPENROAD are set.

CHANNEL    ?= build/scp_channel
TOP        ?= build/enping_scp
OPENROAD   ?= openroad
TCLSH      ?= tclsh
PYTHON_EXE ?= python3

LAYOUT_OWN := build/own/layout
LAYOUT_BAD := $(LAYOUT_OWN)/bad
LAYOUT_TCL := $(OPENROAD) -no_splash -no_init -threads 4 -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Routed databases and GDS of both levels, and the timing folders of the
# sign-off runs, whose constraints as read hold the derates.
LAYOUT_CHANNEL_DB  ?= $(CHANNEL)/final.odb
LAYOUT_TOP_DB      ?= $(TOP)/final.odb
LAYOUT_CHANNEL_GDS ?= $(CHANNEL)/final.gds
LAYOUT_TOP_GDS     ?= $(TOP)/final.gds
DERATE_CHANNEL_RUN ?= build/signoff/scp_channel/timing
DERATE_TOP_RUN     ?= build/signoff/enping_scp/timing

# The trunk rule holds in every routed database of a level: the route
# stage's and each ECO round's, besides the databases above. The ECO
# databases' trunk wires are compared with the route stage's.
TRUNK_CHANNEL_ROUTED ?= $(CHANNEL)/routed.odb
TRUNK_TOP_ROUTED     ?= $(TOP)/routed.odb
TRUNK_CHANNEL_DBS    ?= $(TRUNK_CHANNEL_ROUTED) $(CHANNEL)/final.odb $(LAYOUT_CHANNEL_DB)
TRUNK_TOP_DBS        ?= $(TRUNK_TOP_ROUTED) $(TOP)/eco_first.odb $(TOP)/final.odb $(LAYOUT_TOP_DB)

# Words of a list, each once, in their first order
unique = $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1))))

# Placed databases from which the bad inputs are made
BAD_CHANNEL_SOURCE ?= $(CHANNEL)/cts.odb
BAD_TOP_SOURCE     ?= $(TOP)/place.odb

# ----------------------------------------------------------------------------
# Check runner
# ----------------------------------------------------------------------------
# A check passes only on a clean exit whose last verdict is PASS NAME. A
# crash, a time-out or a missing verdict is a failure.
# $(call layout_check,NAME,SECONDS,COMMAND)
define layout_check
	@mkdir -p $(LAYOUT_OWN)
	@( timeout $(2) env $(3) ) > $(LAYOUT_OWN)/$(1).log 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) $(1)' $(LAYOUT_OWN)/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "PASS $(1)" ]; then echo "$$verdict"; \
	else echo "$${verdict:-FAIL $(1): no verdict}"; \
	  echo "$(1): exit status $$status, log $(LAYOUT_OWN)/$(1).log"; exit 1; fi
endef

# A bad input must end in FAIL NAME with each of the patterns in its log.
# $(call layout_bad,NAME,TAG,COMMAND,PATTERNS)
define layout_bad
	@( timeout 600 env $(3) ) > $(LAYOUT_BAD)/$(1)_$(2).log 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) $(1)' $(LAYOUT_BAD)/$(1)_$(2).log | tail -1); \
	case "$$verdict" in "FAIL $(1):"*) ;; \
	  *) echo "signoff-layout-bad: $(1) on $(2) gave '$$verdict' (exit $$status)"; exit 1;; esac; \
	if [ $$status -eq 0 ]; then echo "signoff-layout-bad: $(1) on $(2) failed with exit 0"; exit 1; fi; \
	for pattern in $(4); do \
	  grep -qE -- "$$pattern" $(LAYOUT_BAD)/$(1)_$(2).log \
	    || { echo "signoff-layout-bad: $(1) on $(2) did not report '$$pattern'"; exit 1; }; \
	done; \
	echo "signoff-layout-bad: $(1) on $(2) failed as expected"
endef

.PHONY: signoff-layout signoff-utilization signoff-trunk signoff-tm2 signoff-derates signoff-partition-antenna \
        signoff-layout-bad

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
signoff-utilization:
	$(call layout_check,utilization,600,\
	  CHANNEL_DB=$(LAYOUT_CHANNEL_DB) TOP_DB=$(LAYOUT_TOP_DB) REPORT=$(LAYOUT_OWN)/utilization.rpt \
	  $(LAYOUT_TCL) scripts/signoff/utilization.tcl)

signoff-trunk:
	$(call layout_check,trunk_rule,3600,\
	  TRUNK_DBS="$(call unique,$(TRUNK_CHANNEL_DBS) $(TRUNK_TOP_DBS))" \
	  TRUNK_ROUTED="scp_channel=$(TRUNK_CHANNEL_ROUTED) enping_scp=$(TRUNK_TOP_ROUTED)" \
	  REPORT=$(LAYOUT_OWN)/trunk_rule.rpt $(LAYOUT_TCL) scripts/signoff/trunk_rule.tcl)

signoff-tm2:
	$(call layout_check,tm2_spacing,1800,\
	  $(PYTHON_EXE) scripts/signoff/tm2_spacing.py --report $(LAYOUT_OWN)/tm2_spacing.rpt \
	  --layout $(LAYOUT_TOP_GDS) enping_scp --layout $(LAYOUT_CHANNEL_GDS) scp_channel --expect-tm2 enping_scp)

signoff-derates:
	$(call layout_check,derates,120,\
	  $(TCLSH) scripts/signoff/derates.tcl $(LAYOUT_OWN)/derates.rpt \
	  signoff/scp_channel.toml $(DERATE_CHANNEL_RUN) signoff/enping_scp.toml $(DERATE_TOP_RUN))

# Gates inside the partitions over the antenna ratio in the top's GDS, by
# the kit's antenna deck made stricter (scripts/signoff/partition_antenna.py):
# the partition's abstract has no ANTENNAGATEAREA, so the sign-off command's
# antenna check does not count them. The deck takes 20 to 30 minutes on the
# top at four threads.
signoff-partition-antenna:
	$(call layout_check,partition_antenna,5400,\
	  $(PYTHON_EXE) scripts/signoff/partition_antenna.py --gds $(LAYOUT_TOP_GDS) --top enping_scp \
	  --partition scp_channel --work $(LAYOUT_OWN)/partition_antenna --threads 4 \
	  --report $(LAYOUT_OWN)/partition_antenna.rpt)

# Every check runs, so that one pass shows all that failed
LAYOUT_CHECKS := signoff-utilization signoff-trunk signoff-tm2 signoff-derates signoff-partition-antenna

# ----------------------------------------------------------------------------
# Clock gate offset
# ----------------------------------------------------------------------------
# The column gap between each clock gate's GCLK pin and its root buffer's A
# pin on both levels' final databases, where the clock stage's placement
# must still stand, and its bad input, a copy of the partition's with one
# buffer moved onto its gate's column.
GATE_CHANNEL_DB ?= $(CHANNEL)/final.odb
GATE_TOP_DB     ?= $(TOP)/final.odb

.PHONY: signoff-gate-offset signoff-gate-offset-bad

signoff-gate-offset:
	@mkdir -p $(LAYOUT_OWN)
	@failed=""; \
	for level in scp_channel:$(GATE_CHANNEL_DB) enping_scp:$(GATE_TOP_DB); do \
	  design=$${level%%:*}; \
	  ( timeout 600 env GATE_DB=$${level#*:} GATE_DESIGN=$$design $(LAYOUT_TCL) scripts/signoff/gate_offset.tcl ) \
	    > $(LAYOUT_OWN)/gate_offset_$$design.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL) gate_offset ' $(LAYOUT_OWN)/gate_offset_$$design.log | tail -1); \
	  echo "$${verdict:-FAIL gate_offset $$design: no verdict}"; \
	  case "$$verdict" in "PASS gate_offset "*) [ $$status -eq 0 ] && continue;; esac; \
	  echo "gate_offset: exit status $$status, log $(LAYOUT_OWN)/gate_offset_$$design.log"; failed="$$failed $$design"; \
	done; \
	[ -z "$$failed" ]

signoff-gate-offset-bad:
	@mkdir -p $(LAYOUT_BAD)
	@env GATE_SOURCE_DB=$(GATE_CHANNEL_DB) OUT_DB=$(LAYOUT_BAD)/bad_gate_offset.odb \
	  $(LAYOUT_TCL) scripts/signoff/bad_gate_offset.tcl > $(LAYOUT_BAD)/bad_gate_offset.log 2>&1 \
	  || { tail -20 $(LAYOUT_BAD)/bad_gate_offset.log; echo "signoff-gate-offset-bad: no bad input"; exit 1; }
	@for input in bad_gate_offset none; do \
	  ( timeout 600 env GATE_DB=$(LAYOUT_BAD)/$$input.odb $(LAYOUT_TCL) scripts/signoff/gate_offset.tcl ) \
	    > $(LAYOUT_BAD)/gate_offset_$$input.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^(PASS|FAIL) gate_offset ' $(LAYOUT_BAD)/gate_offset_$$input.log | tail -1); \
	  case "$$verdict" in "FAIL gate_offset "*) ;; \
	    *) echo "signoff-gate-offset-bad: $$input.odb gave '$$verdict'"; exit 1;; esac; \
	  if [ $$status -eq 0 ]; then echo "signoff-gate-offset-bad: $$input.odb failed with exit 0"; exit 1; fi; \
	done
	@grep -qE ' 0 tracks .* close$$' $(LAYOUT_BAD)/gate_offset_bad_gate_offset.log \
	  && grep -qE '[0-9]+ of [0-9]+ pairs closer than 2 Metal4 tracks' $(LAYOUT_BAD)/gate_offset_bad_gate_offset.log \
	  || { echo "signoff-gate-offset-bad: the moved buffer was not reported"; exit 1; }
	@grep -q 'none.odb is missing' $(LAYOUT_BAD)/gate_offset_none.log \
	  || { echo "signoff-gate-offset-bad: the missing database was not reported"; exit 1; }
	@echo "signoff-gate-offset-bad: gate_offset failed on its bad inputs"

signoff-layout:
	@failed=""; \
	for check in $(LAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-layout: failed:$$failed"; exit 1; fi; \
	echo "signoff-layout: all passed"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Broken copies of the placed databases, a GDS with one close TopMetal2
# pair and a derate record without the aging and hold derates. Each check
# must fail on them for the planted reasons, and on a missing input.
signoff-layout-bad:
	@rm -rf $(LAYOUT_BAD)
	@mkdir -p $(LAYOUT_BAD)
	@CHANNEL_SOURCE_DB=$(BAD_CHANNEL_SOURCE) TOP_SOURCE_DB=$(BAD_TOP_SOURCE) OUT_DIR=$(LAYOUT_BAD) \
	  $(LAYOUT_TCL) scripts/signoff/bad_inputs.tcl > $(LAYOUT_BAD)/bad_inputs.log 2>&1 \
	  || { tail -20 $(LAYOUT_BAD)/bad_inputs.log; echo "signoff-layout-bad: no bad inputs"; exit 1; }
	@$(PYTHON_EXE) scripts/signoff/bad_tm2.py $(LAYOUT_BAD)/tm2_case.gds > $(LAYOUT_BAD)/bad_tm2.log 2>&1 \
	  || { cat $(LAYOUT_BAD)/bad_tm2.log; echo "signoff-layout-bad: no bad GDS"; exit 1; }
	@$(PYTHON_EXE) scripts/signoff/bad_antenna.py $(LAYOUT_BAD)/antenna_case.gds > $(LAYOUT_BAD)/bad_antenna.log 2>&1 \
	  || { cat $(LAYOUT_BAD)/bad_antenna.log; echo "signoff-layout-bad: no bad antenna GDS"; exit 1; }

	$(call layout_bad,utilization,bad,\
	  CHANNEL_DB=$(LAYOUT_BAD)/bad_channel.odb TOP_DB=$(LAYOUT_BAD)/bad_top.odb \
	  $(LAYOUT_TCL) scripts/signoff/utilization.tcl,\
	  'partition utilization 60.00 % is over 53 %' 'and u_channel0 is 31.00 um wide')
	$(call layout_bad,utilization,diodes,\
	  CHANNEL_DB=$(LAYOUT_BAD)/bad_channel_diodes.odb TOP_DB=$(BAD_TOP_SOURCE) \
	  $(LAYOUT_TCL) scripts/signoff/utilization.tcl,\
	  'partition utilization 53.3[0-9] % is over 53 %' 'antenna diodes .* counted')
	$(call layout_bad,utilization,missing,\
	  CHANNEL_DB=$(LAYOUT_BAD)/none.odb TOP_DB=$(LAYOUT_BAD)/none.odb $(LAYOUT_TCL) scripts/signoff/utilization.tcl,\
	  'none.odb is missing')

	$(call layout_bad,trunk_rule,bad,\
	  TRUNK_DBS="$(LAYOUT_BAD)/bad_trunk.odb $(BAD_CHANNEL_SOURCE)" $(LAYOUT_TCL) scripts/signoff/trunk_rule.tcl,\
	  ': 20.00 um on Metal2 at 0.20 um wide .* detour' 'um on Metal4 at 0.20 um wide .* minimum_width' \
	  ': 0.42 um on Metal2 at 0.20 um wide .* pin_access' ' 3 with layer' \
	  ': 0.300 um from spacing_probe on Metal4' 'the database has no routing')
	@legal=$$(sed -n 's/^bad_inputs: via stack with a landing pad at a pin of \([^ ]*\) .*/\1/p' $(LAYOUT_BAD)/bad_inputs.log); \
	if [ -z "$$legal" ] || grep -E "fault: $$legal: ([0-9.]+ um on Metal|via |patch )" $(LAYOUT_BAD)/trunk_rule_bad.log; then \
	  echo "signoff-layout-bad: trunk_rule judged the via stack and landing pad on '$$legal'"; exit 1; fi
	$(call layout_bad,trunk_rule,missing,\
	  TRUNK_DBS=$(LAYOUT_BAD)/none.odb TRUNK_ROUTED=scp_channel=$(LAYOUT_BAD)/none_routed.odb \
	  $(LAYOUT_TCL) scripts/signoff/trunk_rule.tcl,\
	  'none.odb is missing' 'none_routed.odb is missing')

	$(call layout_bad,tm2_spacing,bad,\
	  $(PYTHON_EXE) scripts/signoff/tm2_spacing.py --layout $(LAYOUT_BAD)/tm2_case.gds tm2_case --expect-tm2 tm2_case,\
	  'tm2_case: 1 TopMetal2 pairs closer than 5 um' '4.00 um apart over +100.00 um')
	$(call layout_bad,tm2_spacing,missing,\
	  $(PYTHON_EXE) scripts/signoff/tm2_spacing.py --layout $(LAYOUT_BAD)/none.gds enping_scp,\
	  'none.gds is missing')

	$(call layout_bad,partition_antenna,bad,\
	  $(PYTHON_EXE) scripts/signoff/partition_antenna.py --gds $(LAYOUT_BAD)/antenna_case.gds --top antenna_case \
	  --partition antenna_part --work $(LAYOUT_BAD)/partition_antenna --threads 4,\
	  'inside partition outline 0: gate shape at .0.65' 'outside the partitions.* at .100.65' \
	  '4 gate shapes over the ratio by the stricter deck. 2 of them inside a partition')
	$(call layout_bad,partition_antenna,missing,\
	  $(PYTHON_EXE) scripts/signoff/partition_antenna.py --gds $(LAYOUT_BAD)/none.gds --top enping_scp \
	  --partition scp_channel --work $(LAYOUT_BAD)/partition_antenna_none,\
	  'none.gds is missing')

	$(call layout_bad,derates,bad,\
	  $(TCLSH) scripts/signoff/derates.tcl $(LAYOUT_BAD)/derates.rpt $(LAYOUT_BAD)/derates.toml $(LAYOUT_BAD)/derates,\
	  'slow_1p08V_125C: late derate on cell delays is 1.05' 'slow_1p08V_125C: late derate on net delays is 1.05' \
	  'fast_1p32V_m40C: early derate on net delays is 0.95' 'typ_1p20V_25C +typical .* ok ')
	$(call layout_bad,derates,missing,\
	  $(TCLSH) scripts/signoff/derates.tcl $(LAYOUT_BAD)/none.rpt signoff/scp_channel.toml $(LAYOUT_BAD)/none,\
	  'none is missing')
	@echo "signoff-layout-bad: every check failed on its bad inputs"

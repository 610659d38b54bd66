# ============================================================================
# signoff_sim.mk : scan shift, four-state and reset-start simulations
# ============================================================================
# Included by the Makefile after CHANNEL and TOP are set.

SIM_DIR    := build/own/sim
SIM_PYTHON ?= python3

# ----------------------------------------------------------------------------
# Netlists and chain lists
# ----------------------------------------------------------------------------
# The routed netlists by default. A missing file fails the run.
SIM_CHANNEL_NETLIST    ?= $(CHANNEL)/final.v
SIM_TOP_NETLIST        ?= $(TOP)/final.v
SIM_CHANNEL_CHAINS     ?= $(CHANNEL)/scan/chains.txt
SIM_TOP_CHAINS         ?= $(TOP)/scan/chains.txt
XCHECK_CHANNEL_NETLIST ?= $(SIM_CHANNEL_NETLIST)
XCHECK_TOP_NETLIST     ?= $(SIM_TOP_NETLIST)

SCAN_SHIFT := $(SIM_PYTHON) scripts/signoff/scan_shift.py --pdk $(PDK_ROOT)
XCHECK     := $(SIM_PYTHON) scripts/signoff/xcheck.py --pdk $(PDK_ROOT) \
              --top-netlist $(XCHECK_TOP_NETLIST) --channel-netlist $(XCHECK_CHANNEL_NETLIST)

.PHONY: signoff-scan-shift signoff-scan-shift-scp_channel signoff-scan-shift-enping_scp \
        signoff-xcheck signoff-sim-bad sim-netlist-scp_channel sim-netlist-enping_scp \
        signoff-reset-start signoff-reset-start-scp_channel signoff-reset-start-enping_scp \
        signoff-reset-start-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
signoff-scan-shift-scp_channel:
	$(SCAN_SHIFT) --level scp_channel --netlist $(SIM_CHANNEL_NETLIST) \
	  --chains $(SIM_CHANNEL_CHAINS) --out $(SIM_DIR)/scan_scp_channel

signoff-scan-shift-enping_scp:
	$(SCAN_SHIFT) --level enping_scp --netlist $(SIM_TOP_NETLIST) --chains $(SIM_TOP_CHAINS) \
	  --channel-netlist $(SIM_CHANNEL_NETLIST) --channel-chains $(SIM_CHANNEL_CHAINS) \
	  --out $(SIM_DIR)/scan_enping_scp

# Both levels run, so that one report shows every chain that failed
signoff-scan-shift:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-scan-shift-scp_channel || failed=1; \
	$(MAKE) --no-print-directory signoff-scan-shift-enping_scp || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
signoff-xcheck:
	$(XCHECK) --out $(SIM_DIR)/xcheck

# ----------------------------------------------------------------------------
# Resets from a random start
# ----------------------------------------------------------------------------
# The six runs of reset_start_tb, compiled by Verilator. The partition's
# netlist stands in the top's RTL, and the top's netlist runs with the
# partition's. A level takes 19 to 30 minutes, most of it in the compile,
# so make signoff runs the partition's beside the top's flow and the top's
# beside its sign-off.
RESET_START_JOBS ?= 4
RESET_START      := $(SIM_PYTHON) scripts/signoff/reset_start.py --pdk $(PDK_ROOT) --jobs $(RESET_START_JOBS)

signoff-reset-start-scp_channel:
	$(RESET_START) --level scp_channel --channel-netlist $(SIM_CHANNEL_NETLIST) \
	  --out $(SIM_DIR)/reset_start_scp_channel

signoff-reset-start-enping_scp:
	$(RESET_START) --level enping_scp --top-netlist $(SIM_TOP_NETLIST) \
	  --channel-netlist $(SIM_CHANNEL_NETLIST) --out $(SIM_DIR)/reset_start_enping_scp

signoff-reset-start:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-reset-start-scp_channel || failed=1; \
	$(MAKE) --no-print-directory signoff-reset-start-enping_scp || failed=1; \
	test $$failed -eq 0

# The first run with the partition's fft_tvalid tied high must fail
RESET_START_BAD := FAIL reset_start_scp_channel: 1 of 1 runs failed

signoff-reset-start-bad:
	@mkdir -p $(SIM_DIR); \
	$(RESET_START) --level scp_channel --channel-netlist $(SIM_CHANNEL_NETLIST) --first 1 \
	  --tie-output fft_tvalid=1 --out $(SIM_DIR)/bad_reset_start > $(SIM_DIR)/bad_reset_start.log 2>&1 \
	  && { echo "FAIL signoff_reset_start_bad: the tied output passed"; exit 1; }; \
	grep -E '^(FAIL|PASS) ' $(SIM_DIR)/bad_reset_start.log; \
	tail -1 $(SIM_DIR)/bad_reset_start.log | grep -qx '$(RESET_START_BAD)' \
	  || { echo "FAIL signoff_reset_start_bad: the tied output did not fail as expected"; exit 1; }; \
	echo "PASS signoff_reset_start_bad"

# ----------------------------------------------------------------------------
# Runs on bad inputs
# ----------------------------------------------------------------------------
# Each must fail for the reason given: a partition chain that skips one
# flip-flop, and a run in which no reset is ever asserted.
SIM_BAD_SCAN   := FAIL scan_shift_scp_channel: 1 of 4 chains wrong
SIM_BAD_XCHECK := FAIL xcheck_enping_scp: [0-9]* unknown output samples

signoff-sim-bad:
	@mkdir -p $(SIM_DIR); \
	failed=""; \
	$(SCAN_SHIFT) --level scp_channel --netlist $(SIM_CHANNEL_NETLIST) --chains $(SIM_CHANNEL_CHAINS) \
	  --break-chain 1 --out $(SIM_DIR)/bad_scan > $(SIM_DIR)/bad_scan.log 2>&1 \
	  && failed="$$failed, the broken chain passed"; \
	tail -1 $(SIM_DIR)/bad_scan.log; \
	tail -1 $(SIM_DIR)/bad_scan.log | grep -qx '$(SIM_BAD_SCAN)' \
	  || failed="$$failed, the broken chain did not fail as expected"; \
	$(XCHECK) --plusargs +no_reset --out $(SIM_DIR)/bad_xcheck > $(SIM_DIR)/bad_xcheck.log 2>&1 \
	  && failed="$$failed, the run without reset passed"; \
	tail -1 $(SIM_DIR)/bad_xcheck.log; \
	tail -1 $(SIM_DIR)/bad_xcheck.log | grep -qx '$(SIM_BAD_XCHECK)' \
	  || failed="$$failed, the run without reset did not fail as expected"; \
	if [ -n "$$failed" ]; then echo "FAIL signoff_sim_bad: $${failed#, }"; exit 1; fi; \
	echo "PASS signoff_sim_bad"

# ----------------------------------------------------------------------------
# Netlists from a database
# ----------------------------------------------------------------------------
# For a run before routing, for example
#   make sim-netlist-scp_channel SIM_DB=build/scp_channel/global.odb
#   make signoff-scan-shift-scp_channel SIM_CHANNEL_NETLIST=build/own/sim/netlist/scp_channel.v
sim-netlist-scp_channel:
	@mkdir -p $(SIM_DIR)/netlist
	DATABASE=$(SIM_DB) NETLIST=$(SIM_DIR)/netlist/scp_channel.v \
	  $(OPENROAD) -no_init -exit tb/scan/write_netlist.tcl > $(SIM_DIR)/netlist/scp_channel.log 2>&1

sim-netlist-enping_scp:
	@mkdir -p $(SIM_DIR)/netlist
	DATABASE=$(SIM_DB) NETLIST=$(SIM_DIR)/netlist/enping_scp.v BLOCK_LEF=$(CHANNEL_LEF) \
	  $(OPENROAD) -no_init -exit tb/scan/write_netlist.tcl > $(SIM_DIR)/netlist/enping_scp.log 2>&1

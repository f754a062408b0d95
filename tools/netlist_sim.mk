# netlist simulations: scan shift, four-state reset and the clock controllers
NETSIM_NETLIST ?= $(PLACED_NETLIST)
NETSIM_DIR := $(BUILD)/netsim
NETSIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_MACROS = $(sort $(wildcard models/*.sv))

# the kit's cell models run without their specify blocks, so every path is zero delay. The
# flops get a fixed clock-to-Q delay from scripts/netlist_cells.py instead.
NETSIM_OPTIONS := -nospecify

.PHONY: netlist-sim scan-sim xcheck sim-clock-control-netlist test-netlist-sim test-scan-sim test-xcheck test-clock-control-netlist

# every check runs, and the target fails if any of them failed
netlist-sim:
	@failed=""; \
	( $(scan_sim_run) ) || failed="$$failed scan-sim"; \
	( $(xcheck_all_run) ) || failed="$$failed xcheck"; \
	( $(clock_netlist_all_run) ) || failed="$$failed sim-clock-control-netlist"; \
	if [ -n "$$failed" ]; then echo "netlist checks failed:$$failed"; exit 1; fi; \
	echo "netlist checks passed"

test-netlist-sim: test-scan-sim test-xcheck test-clock-control-netlist

# $(call netsim_prepare,DIR,NETLIST) copies the netlist, which the flow may rewrite during a
# run, and writes the cell models it uses
netsim_prepare = rm -rf $(1)/cache && mkdir -p $(1) && \
  if [ ! -s $(2) ]; then echo "ERROR no netlist at $(2)"; exit 1; fi && \
  cp $(2) $(1)/netlist.v && \
  python3 scripts/netlist_cells.py --kit $(NETSIM_KIT) --netlist $(1)/netlist.v --out $(1)/cells.v

# the seeds of one run share a compile through the cache
netsim_files = $(NETSIM_OPTIONS) --cache $(1)/cache $(1)/cells.v $(NETSIM_MACROS) $(1)/netlist.v

# $(call scan_shift,DIR,CHAIN_ARGUMENTS)
scan_shift = $(call simulate,$(call netsim_files,$(1)) tests/scan/scan_shift_tb.sv,scan_shift_tb,$$(cat $(2))) \
  > $(1)/shift.log 2>&1; status=$$?; \
  grep -E "^(chain|ERROR|SCAN)" $(1)/shift.log | head -40; \
  tail -n 1 $(1)/shift.log | grep -qx "SCAN PASS" || status=1; \
  exit $$status

# scan shift through every chain, with the chain lengths traced from the netlist
SCAN_DIR = $(NETSIM_DIR)/scan

scan_sim_run = $(call netsim_prepare,$(SCAN_DIR),$(NETSIM_NETLIST)) && \
  python3 scripts/scan_chains.py $(SCAN_DIR)/netlist.v --plusargs $(SCAN_DIR)/chains.args --list $(SCAN_DIR)/chains.txt && \
  { $(call scan_shift,$(SCAN_DIR),$(SCAN_DIR)/chains.args); }

scan-sim:
	@$(scan_sim_run)

# chain 2 cut in its middle: the trace must refuse it, and the shift, given the lengths of the
# whole netlist, must fail on chain 2 alone
SCAN_CUT_DIR = $(NETSIM_DIR)/scan_cut

test-scan-sim:
	@$(call netsim_prepare,$(SCAN_CUT_DIR),$(NETSIM_NETLIST)) && mv $(SCAN_CUT_DIR)/netlist.v $(SCAN_CUT_DIR)/original.v
	@python3 scripts/scan_chains.py $(SCAN_CUT_DIR)/original.v --plusargs $(SCAN_CUT_DIR)/chains.args
	@python3 scripts/netlist_damage.py $(SCAN_CUT_DIR)/original.v --cut-chain 2 --out $(SCAN_CUT_DIR)/damaged.v
	@if python3 scripts/scan_chains.py $(SCAN_CUT_DIR)/damaged.v --plusargs $(SCAN_CUT_DIR)/damaged.args; then \
	  echo "ERROR the trace took the cut chain"; exit 1; fi
	@$(call netsim_prepare,$(SCAN_CUT_DIR),$(SCAN_CUT_DIR)/damaged.v)
	@if ($(call scan_shift,$(SCAN_CUT_DIR),$(SCAN_CUT_DIR)/chains.args)); then \
	  echo "ERROR the shift passed on the cut chain"; exit 1; fi
	@grep -q "^chain 2: .*FAIL$$" $(SCAN_CUT_DIR)/shift.log
	@test $$(grep -c "^chain [0-7]: .*pass$$" $(SCAN_CUT_DIR)/shift.log) -eq 7
	@echo "test-scan-sim: the cut in chain 2 was found, the other chains passed"
	@python3 scripts/scan_chains.py $(SCAN_CUT_DIR)/original.v --plusargs $(SCAN_CUT_DIR)/chains.args --list $(SCAN_CUT_DIR)/chains.txt > /dev/null
	@python3 scripts/netlist_damage.py $(SCAN_CUT_DIR)/original.v --tie "$$(awk '$$1 == 3 && $$2 == 0 {print $$3}' $(SCAN_CUT_DIR)/chains.txt)" SE 0 --out $(SCAN_CUT_DIR)/enable.v
	@if python3 scripts/scan_chains.py $(SCAN_CUT_DIR)/enable.v --plusargs $(SCAN_CUT_DIR)/enable.args; then \
	  echo "ERROR the trace took a scan enable tied low"; exit 1; fi
	@echo "test-scan-sim: the scan enable tied low was found"

# four states from power-up: the reset sequence, traffic, then each reset alone
XCHECK_DIR = $(NETSIM_DIR)/xcheck
XCHECK_RTL = $(RTL_FILES) $(NETSIM_MACROS) $(KIT_CELL_MODELS)

# $(call xcheck_run,LOG,FILES)
xcheck_run = $(call simulate,$(2) tests/xcheck/xcheck_tb.sv,xcheck_tb,) > $(1) 2>&1 || status=1; \
  tail -n 3 $(1) | grep -q "XCHECK PASS" || status=1; \
  grep -E "^(ERROR at|fault|XCHECK|.*beats)" $(1)

xcheck_all_run = $(call netsim_prepare,$(XCHECK_DIR),$(NETSIM_NETLIST)) && { \
  status=0; \
  echo "rtl"; \
  $(call xcheck_run,$(XCHECK_DIR)/rtl.log,$(XCHECK_RTL)); \
  echo "netlist"; \
  $(call xcheck_run,$(XCHECK_DIR)/netlist.log,$(call netsim_files,$(XCHECK_DIR))); \
  exit $$status; }

xcheck:
	@$(xcheck_all_run)

# hresp without a driver must show as unknown
XCHECK_FLOAT_DIR = $(NETSIM_DIR)/xcheck_float

test-xcheck:
	@$(call netsim_prepare,$(XCHECK_FLOAT_DIR),$(NETSIM_NETLIST)) && mv $(XCHECK_FLOAT_DIR)/netlist.v $(XCHECK_FLOAT_DIR)/original.v
	@python3 scripts/netlist_damage.py $(XCHECK_FLOAT_DIR)/original.v --float-output hresp --out $(XCHECK_FLOAT_DIR)/damaged.v
	@$(call netsim_prepare,$(XCHECK_FLOAT_DIR),$(XCHECK_FLOAT_DIR)/damaged.v)
	@status=0; $(call xcheck_run,$(XCHECK_FLOAT_DIR)/netlist.log,$(call netsim_files,$(XCHECK_FLOAT_DIR))); \
	if [ $$status -eq 0 ]; then echo "ERROR the check passed with hresp floating"; exit 1; fi
	@grep -q "^fault: hresp unknown" $(XCHECK_FLOAT_DIR)/netlist.log
	@echo "test-xcheck: the floating hresp was found"

# clock controllers in the whole netlist, the core held in reset
CLOCK_NETLIST_DIR = $(NETSIM_DIR)/clock_control
CLOCK_CONTROL_NETLIST_SEEDS ?= 1 2 3
CLOCK_CONTROL_NETLIST_TRIALS ?= 20

# $(call clock_netlist_run,DIR,SEEDS,TRIALS)
clock_netlist_run = status=0; \
  for seed in $(2); do \
    log=$(1)/seed_$$seed.log; \
    $(call simulate,$(call netsim_files,$(1)) $(1)/clock_control_dut.sv $(CLOCK_CONTROL_BENCH),clock_control_tb,+seed=$$seed +trials=$(3)) > $$log 2>&1 || status=1; \
    tail -n 1 $$log | grep -qx "BENCH PASS" || status=1; \
    echo "seed $$seed"; \
    grep -E "^(ERROR|BENCH|core|rx|hclk)" $$log | head -20; \
  done; \
  exit $$status

clock_netlist_all_run = $(call netsim_prepare,$(CLOCK_NETLIST_DIR),$(NETSIM_NETLIST)) && \
  python3 scripts/netlist_clock_dut.py $(CLOCK_NETLIST_DIR)/netlist.v --out $(CLOCK_NETLIST_DIR)/clock_control_dut.sv && \
  { $(call clock_netlist_run,$(CLOCK_NETLIST_DIR),$(CLOCK_CONTROL_NETLIST_SEEDS),$(CLOCK_CONTROL_NETLIST_TRIALS)); }

sim-clock-control-netlist:
	@$(clock_netlist_all_run)

# the core controller's capture gate held open must break the capture pulses
CLOCK_TIED_DIR = $(NETSIM_DIR)/clock_control_tied

test-clock-control-netlist:
	@$(call netsim_prepare,$(CLOCK_TIED_DIR),$(NETSIM_NETLIST)) && mv $(CLOCK_TIED_DIR)/netlist.v $(CLOCK_TIED_DIR)/original.v
	@python3 scripts/netlist_damage.py $(CLOCK_TIED_DIR)/original.v --tie core_clock_control.capture_gate.icg ENA 1 --out $(CLOCK_TIED_DIR)/damaged.v
	@$(call netsim_prepare,$(CLOCK_TIED_DIR),$(CLOCK_TIED_DIR)/damaged.v)
	@python3 scripts/netlist_clock_dut.py $(CLOCK_TIED_DIR)/netlist.v --out $(CLOCK_TIED_DIR)/clock_control_dut.sv
	@if ($(call clock_netlist_run,$(CLOCK_TIED_DIR),1,10)); then \
	  echo "ERROR the controllers passed with the capture gate open"; exit 1; fi
	@grep -q "^ERROR core" $(CLOCK_TIED_DIR)/seed_1.log
	@echo "test-clock-control-netlist: the open capture gate was found"

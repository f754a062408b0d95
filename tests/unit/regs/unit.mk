REGS_UNIT := tests/unit/regs
REGS_RTL := rtl/surigao_pkg.sv rtl/reset_sync.sv rtl/status_sync.sv rtl/config_mirror.sv \
  rtl/config_table_crossing.sv rtl/event_counter.sv rtl/event_bank.sv rtl/event_snapshot.sv rtl/ahb_regs.sv
REGS_RUNS := registers status table snapshot crossing reset

# jitter runs take each synchronizer change one cycle late at random
REGS_JITTER_RUNS := table snapshot crossing reset

# the fast clocks at nominal rates leave a margin that hides a missing
# acknowledge, so these runs slow them to a few hclk periods.
REGS_SLOW_RUNS := crossing reset
REGS_SLOW_CLOCKS := +core_period=9.5 +rx_period=13.3
REGS_SLOW_SEEDS := 1 2 3

.PHONY: unit-regs
unit: unit-regs

# every run is made, and the target fails if any of them failed
unit-regs:
	@mkdir -p $(BUILD)/unit/regs
	@status=0; \
	for run in $(REGS_RUNS); do \
	  log=$(BUILD)/unit/regs/$$run.log; \
	  echo "regs_tb +test=$$run"; \
	  $(call simulate,$(REGS_RTL) rtl/sync_cell.sv $(REGS_UNIT)/regs_tb.sv,regs_tb,+test=$$run) > $$log 2>&1 || status=1; \
	  tail -n 1 $$log | grep -qx "BENCH PASS" || status=1; \
	  grep -E "^(ERROR|BENCH|table|configuration)" $$log | head -20; \
	done; \
	for run in $(REGS_JITTER_RUNS); do \
	  log=$(BUILD)/unit/regs/$$run-jitter.log; \
	  echo "regs_tb +test=$$run, synchronizer jitter"; \
	  $(call simulate,$(REGS_RTL) $(REGS_UNIT)/sync_cell.sv $(REGS_UNIT)/regs_tb.sv,regs_tb,+test=$$run) > $$log 2>&1 || status=1; \
	  tail -n 1 $$log | grep -qx "BENCH PASS" || status=1; \
	  grep -E "^(ERROR|BENCH|table|configuration)" $$log | head -20; \
	done; \
	for run in $(REGS_SLOW_RUNS); do \
	  for seed in $(REGS_SLOW_SEEDS); do \
	    log=$(BUILD)/unit/regs/$$run-slow-$$seed.log; \
	    echo "regs_tb +test=$$run +seed=$$seed, slow fast clocks, synchronizer jitter"; \
	    $(call simulate,$(REGS_RTL) $(REGS_UNIT)/sync_cell.sv $(REGS_UNIT)/regs_tb.sv,regs_tb,+test=$$run +seed=$$seed $(REGS_SLOW_CLOCKS)) > $$log 2>&1 || status=1; \
	    tail -n 1 $$log | grep -qx "BENCH PASS" || status=1; \
	    grep -E "^(ERROR|BENCH|table|configuration)" $$log | head -20; \
	  done; \
	done; \
	exit $$status

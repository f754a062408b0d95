CLOCK_CONTROL_DIR := tests/clock_control

# the netlist run (sim-clock-control-netlist) puts a DUT made around the whole netlist in place
# of clock_control_dut.sv and the RTL
CLOCK_CONTROL_FILES ?= rtl/sync_cell.sv rtl/clock_gate.sv rtl/clock_control.sv rtl/clock_select.sv \
  $(KIT_CELL_MODELS) $(CLOCK_CONTROL_DIR)/clock_control_dut.sv
CLOCK_CONTROL_BENCH := $(CLOCK_CONTROL_DIR)/clock_monitor.sv $(CLOCK_CONTROL_DIR)/clock_control_tb.sv
CLOCK_CONTROL_SEEDS ?= 1 2 3 4
CLOCK_CONTROL_TRIALS ?= 300

.PHONY: sim-clock-control
unit: sim-clock-control

# every seed is run, and the target fails if any of them failed
sim-clock-control:
	@mkdir -p $(BUILD)/unit/clock_control
	@status=0; \
	for seed in $(CLOCK_CONTROL_SEEDS); do \
	  log=$(BUILD)/unit/clock_control/seed_$$seed.log; \
	  $(call simulate,$(CLOCK_CONTROL_FILES) $(CLOCK_CONTROL_BENCH),clock_control_tb,+seed=$$seed +trials=$(CLOCK_CONTROL_TRIALS)) > $$log 2>&1 || status=1; \
	  tail -n 1 $$log | grep -qx "BENCH PASS" || status=1; \
	  echo "seed $$seed"; \
	  grep -E "^(ERROR|BENCH|core|rx|hclk|scan_en)" $$log | head -30; \
	done; \
	exit $$status

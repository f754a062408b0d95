# simulator
SIM_THREADS ?= 2
SIM_SEED ?= 1

# $(call simulate,FILES,TOP,PLUSARGS)
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --top $(2) $(1) --seed $(SIM_SEED) $(3)

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/surigao_rss.v

SYNTH_RUN = PROJECT_ROOT=$(ROOT) TMPDIR=/tmp gatesyn tools/synth.tcl

$(SYNTH_NETLIST): $(BUILD)/stamps/rtl.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) core $(SYNTH_DIR) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/core.log 2>&1 || (tail -40 $(SYNTH_DIR)/core.log; exit 1)
	$(SYNTH_RUN) top $(SYNTH_DIR) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/top.log 2>&1 || (tail -40 $(SYNTH_DIR)/top.log; exit 1)
	grep -h -E "FLOW-040|SEQ-011" $(SYNTH_DIR)/core.log $(SYNTH_DIR)/top.log
	cat $(SYNTH_DIR)/top.v $(SYNTH_DIR)/core.v > $@

synth: $(SYNTH_NETLIST)

# place and route: the flow's makefile with the router as its OpenROAD
FLOW_WORK := $(ROOT)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/surigao_rss/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(ROOT)/$(SYNTH_NETLIST) PROJECT_ROOT=$(ROOT)
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_3_place_gp.odb: $(SYNTH_NETLIST) $(BUILD)/stamps/flow.sha
	rm -rf $(FLOW_WORK)
	$(FLOW_MAKE) do-yosys-canonicalize do-yosys do-synth 2>&1 | tail -5 || true
	$(FLOW_MAKE) floorplan
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_DEF): $(FLOW_RESULTS)/3_3_place_gp.odb
	cd $(FLOW_RESULTS) && /usr/local/bin/laypnr -exit -no_init $(ROOT)/flow/write_def.tcl

place: $(PLACED_DEF)

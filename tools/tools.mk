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

unit-counts:
	mkdir -p $(BUILD)/units
	$(SYNTH_RUN) units $(BUILD)/units $(THREADS) $(RTL_FILES) > $(BUILD)/units/units.log 2>&1 || (tail -20 $(BUILD)/units/units.log; exit 1)
	python3 scripts/unit_counts.py $(BUILD)/units/cells_units.txt

# place and route: the flow's makefile with the router as its OpenROAD
FLOW_WORK := $(ROOT)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/surigao_rss/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(ROOT)/$(SYNTH_NETLIST) PROJECT_ROOT=$(ROOT) PRE_FILLCELL_TCL=$(ROOT)/tools/timing_eco.tcl
PLACED_ODB := $(FLOW_RESULTS)/3_6_place_repair_timing.odb
PLACED_DEF := $(FLOW_RESULTS)/3_place_repaired.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place_repaired.v
LAYOUT_RUN = /usr/local/bin/laypnr -exit -no_init

$(PLACED_ODB): $(SYNTH_NETLIST) $(BUILD)/stamps/flow.sha
	rm -rf $(FLOW_WORK)
	$(FLOW_MAKE) synth > $(BUILD)/flow.log 2>&1 || (tail -30 $(BUILD)/flow.log; exit 1)
	$(FLOW_MAKE) floorplan >> $(BUILD)/flow.log 2>&1 || (tail -30 $(BUILD)/flow.log; exit 1)
	$(FLOW_MAKE) place place_repair_timing >> $(BUILD)/flow.log 2>&1 || (tail -30 $(BUILD)/flow.log; exit 1)
	grep -E "^scan|Design area" $(BUILD)/flow.log | tail -10

# later stages: the first stage's outputs are held, so the router's makefile starts from the
# saved database of the stage before
FLOW_HOLD = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef

# after routing, one timing round on the routed design under each test mode's constraints and a
# last one under the functional constraints; the last round's database becomes the routed one
LAYOUT_ROUND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(ROOT)/$(SYNTH_NETLIST) PROJECT_ROOT=$(ROOT) RUN_SCRIPT=$(ROOT)/tools/test_mode_eco.tcl run
ROUND_HOLD_MARGIN_shift = 10
ROUND_HOLD_MARGIN_capture = 10
ROUND_HOLD_MARGIN_func = 5
layout_round = TEST_ECO_IN=$(2) TEST_ECO_OUT=$(3) TEST_ECO_SDC=$(ROOT)/constraints/$(1).sdc \
  TEST_ECO_HOLD_MARGIN=$(ROUND_HOLD_MARGIN_$(1)) $(LAYOUT_ROUND) RUN_LOG_NAME_STEM=$(basename $(3)) \
  >> $(BUILD)/flow_route.log 2>&1 || (tail -30 $(BUILD)/flow_route.log; exit 1)

$(FINAL_ODB): $(PLACED_ODB) $(BUILD)/stamps/route.sha
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) $(FLOW_HOLD) cts > $(BUILD)/flow_route.log 2>&1 || (tail -30 $(BUILD)/flow_route.log; exit 1)
	$(FLOW_MAKE) $(FLOW_HOLD) route >> $(BUILD)/flow_route.log 2>&1 || (tail -30 $(BUILD)/flow_route.log; exit 1)
	$(call layout_round,shift,5_3_fillcell.odb,5_4_shift.odb)
	$(call layout_round,capture,5_4_shift.odb,5_5_capture.odb)
	$(call layout_round,func,5_5_capture.odb,5_6_func.odb)
	cp $(FLOW_RESULTS)/5_6_func.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) $(FLOW_HOLD) finish >> $(BUILD)/flow_route.log 2>&1 || (tail -30 $(BUILD)/flow_route.log; exit 1)
	grep -E "^cts:|^test clock routes:|^select edits:|^timer delay:|^route layers:|^test eco:|RSZ-0032|Design area" $(BUILD)/flow_route.log | tail -24

# the final report writes the DEF and the netlist beside the database, and the GDS follows it
$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS): $(FINAL_ODB)
	test -s $@

route: $(FINAL_DEF)

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_ODB)
	LAYOUT_ODB=$(PLACED_ODB) LAYOUT_DEF=$(PLACED_DEF) LAYOUT_NETLIST=$(PLACED_NETLIST) $(LAYOUT_RUN) flow/write_def.tcl > $(BUILD)/write_def.log 2>&1

place: $(PLACED_DEF)

# equivalence of the placed netlist with the RTL, in three proofs that chain: the RTL of the
# core and of the top against their synthesized netlists, with synthesis's stages as hints, and
# the synthesized netlist against the placed one, scan held off
EQUIV_DIR := $(BUILD)/equivalence
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACRO_LIBS := $(foreach m,fakeram_256x128 fakeregfile_128x64 fakeram7_128x64,$(KIT_LIBS)/$(m).lib)
equiv_libs = $(foreach vt,$(1),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(KIT_LIBS)/asap7sc7p5t_$(group))) $(EQUIV_MACRO_LIBS)
# the reference reads the kit cells that the RTL instantiates: clock gates, and the clock selects'
# inverters and AO222s
REFERENCE = TMPDIR=/tmp gatesyn ref --lib $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  --lib $(KIT_LIBS)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz --lib $(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(foreach lib,$(EQUIV_MACRO_LIBS),--lib $(lib))
EQUIV_RUN = cd $(EQUIV_DIR)/$(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -v "search is at work" eqcheck.log | tail -1 | cut -c1-300; exit $$status

equivalence: $(PLACED_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	$(REFERENCE) --top surigao_core --findings $(EQUIV_DIR)/core.findings -o $(EQUIV_DIR)/core.v $(RTL_FILES) > $(EQUIV_DIR)/core_reference.log 2>&1
	python3 tools/equivalence_job.py --out $(EQUIV_DIR)/core --top surigao_core --golden $(EQUIV_DIR)/core.v --boxes \
	  --candidate $(SYNTH_DIR)/core.v --clocks core_clk rx_clk hclk --hints $(SYNTH_DIR)/stages_core --libs $(call equiv_libs,R L) --threads $(THREADS)
	$(call EQUIV_RUN,core)
	$(REFERENCE) --top surigao_rss --blackbox surigao_core --findings $(EQUIV_DIR)/top.findings -o $(EQUIV_DIR)/top.v $(RTL_FILES) > $(EQUIV_DIR)/top_reference.log 2>&1
	python3 tools/equivalence_job.py --out $(EQUIV_DIR)/top --top surigao_rss --golden $(EQUIV_DIR)/top.v --boxes \
	  --candidate $(SYNTH_DIR)/top.v --clocks core_clk rx_clk hclk scan_clk --hints $(SYNTH_DIR)/stages_top --libs $(call equiv_libs,R L) --threads $(THREADS)
	$(call EQUIV_RUN,top)
	python3 tools/equivalence_job.py --out $(EQUIV_DIR)/layout --top surigao_rss --golden $(SYNTH_NETLIST) --scan-held \
	  --candidate $(PLACED_NETLIST) --clocks core_clk rx_clk hclk scan_clk --libs $(call equiv_libs,R L SL) --threads $(THREADS)
	$(call EQUIV_RUN,layout)

# own timing of the routed design in every mode at SS and FF, on the flow's extraction
TRIAL_TIMING = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(ROOT) /usr/local/bin/laypnr -exit -no_init -no_splash -threads $(THREADS)
OWN_TIMING_DIR := $(BUILD)/own_timing
OWN_TIMING_DB ?= $(FINAL_ODB)

# the database is timed as it stands: make route builds it
own-timing:
	test -s $(OWN_TIMING_DB)
	mkdir -p $(OWN_TIMING_DIR)
	rm -f $(OWN_TIMING_DIR)/final.spef
	for run in func:SS func:FF shift:SS shift:FF capture:SS capture:FF; do \
	  TRIAL_DB=$(OWN_TIMING_DB) TRIAL_SPEF=$(OWN_TIMING_DIR)/final.spef \
	  TRIAL_MODE=$${run%:*} TRIAL_CORNER=$${run#*:} $(TRIAL_TIMING) tools/trial_timing.tcl \
	    > $(OWN_TIMING_DIR)/timing_$${run%:*}_$${run#*:}.log 2>&1 || exit 1; \
	  grep -A4 "^trial timing:" $(OWN_TIMING_DIR)/timing_$${run%:*}_$${run#*:}.log; \
	done

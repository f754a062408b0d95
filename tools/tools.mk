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

$(FINAL_ODB): $(PLACED_ODB) $(BUILD)/stamps/route.sha
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE) $(FLOW_HOLD) cts > $(BUILD)/flow_route.log 2>&1 || (tail -30 $(BUILD)/flow_route.log; exit 1)
	$(FLOW_MAKE) $(FLOW_HOLD) route >> $(BUILD)/flow_route.log 2>&1 || (tail -30 $(BUILD)/flow_route.log; exit 1)
	$(FLOW_MAKE) $(FLOW_HOLD) finish >> $(BUILD)/flow_route.log 2>&1 || (tail -30 $(BUILD)/flow_route.log; exit 1)
	grep -E "^cts:|Design area" $(BUILD)/flow_route.log | tail -8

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
REFERENCE = TMPDIR=/tmp gatesyn ref --lib $(KIT_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach lib,$(EQUIV_MACRO_LIBS),--lib $(lib))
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

# test-mode timing rounds on the routed design, a trial that the layout built by make does not
# take: one round under the shift constraints with the test-mode edits, one under the capture
# constraints, then the own timing of the result in every mode at SS and FF
TEST_ECO_VARIANT ?= testeco
TEST_ECO_RESULTS := $(FLOW_WORK)/results/asap7/surigao_rss/$(TEST_ECO_VARIANT)
TEST_ECO_SOURCE ?= $(FLOW_RESULTS)
TEST_ECO_HOLD_MARGIN ?= 10
# the test-mode edits ahead of the shift round; the clock trial makes its own at the tree
TEST_ECO_SHIFT_EDITS ?= 1
TEST_ECO_ROUND = env TEST_ECO_HOLD_MARGIN=$(TEST_ECO_HOLD_MARGIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(TEST_ECO_VARIANT) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=/usr/local/bin/laypnr SYNTH_NETLIST_FILES=$(ROOT)/$(SYNTH_NETLIST) PROJECT_ROOT=$(ROOT) \
  RUN_SCRIPT=$(ROOT)/tools/test_mode_eco.tcl run
TRIAL_TIMING = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(ROOT) /usr/local/bin/laypnr -exit -no_init -no_splash -threads $(THREADS)

test-mode-eco: $(TEST_ECO_SOURCE)/6_final.odb
	mkdir -p $(TEST_ECO_RESULTS) $(BUILD)/$(TEST_ECO_VARIANT)
	cp $(TEST_ECO_SOURCE)/5_3_fillcell.odb $(TEST_ECO_RESULTS)/5_3_fillcell.odb
	TEST_ECO_IN=5_3_fillcell.odb TEST_ECO_OUT=7_1_shift.odb TEST_ECO_SDC=$(ROOT)/constraints/shift.sdc TEST_ECO_EDITS=$(TEST_ECO_SHIFT_EDITS) \
	  $(TEST_ECO_ROUND) RUN_LOG_NAME_STEM=7_1_shift > $(BUILD)/$(TEST_ECO_VARIANT)/7_1_shift.log 2>&1 || (tail -30 $(BUILD)/$(TEST_ECO_VARIANT)/7_1_shift.log; exit 1)
	TEST_ECO_IN=7_1_shift.odb TEST_ECO_OUT=7_2_capture.odb TEST_ECO_SDC=$(ROOT)/constraints/capture.sdc TEST_ECO_EDITS=0 \
	  $(TEST_ECO_ROUND) RUN_LOG_NAME_STEM=7_2_capture > $(BUILD)/$(TEST_ECO_VARIANT)/7_2_capture.log 2>&1 || (tail -30 $(BUILD)/$(TEST_ECO_VARIANT)/7_2_capture.log; exit 1)
	grep -h -E "test edits:|test eco:|RSZ-0032|DRT-9905" $(BUILD)/$(TEST_ECO_VARIANT)/7_1_shift.log $(BUILD)/$(TEST_ECO_VARIANT)/7_2_capture.log
	rm -f $(BUILD)/$(TEST_ECO_VARIANT)/7_2_capture.spef
	for run in func:SS func:FF shift:SS shift:FF capture:SS capture:FF; do \
	  TRIAL_DB=$(TEST_ECO_RESULTS)/7_2_capture.odb TRIAL_SPEF=$(BUILD)/$(TEST_ECO_VARIANT)/7_2_capture.spef \
	  TRIAL_MODE=$${run%:*} TRIAL_CORNER=$${run#*:} $(TRIAL_TIMING) tools/trial_timing.tcl \
	    > $(BUILD)/$(TEST_ECO_VARIANT)/timing_$${run%:*}_$${run#*:}.log 2>&1 || exit 1; \
	  grep -A4 "^trial timing:" $(BUILD)/$(TEST_ECO_VARIANT)/timing_$${run%:*}_$${run#*:}.log; \
	done

# the clock trial (flow/route.mk): the flow's later stages again from the placed design, as a
# variant, with the trial's clock settings; then the clock measurement and the test-mode rounds
# on its result, without the test-mode edits, which the trial makes at the tree
CLOCK_TRIAL_RESULTS := $(FLOW_WORK)/results/asap7/surigao_rss/clocktrial
CLOCK_TRIAL_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=clocktrial NUM_CORES=$(THREADS) OPENROAD_EXE=/usr/local/bin/laypnr \
  SYNTH_NETLIST_FILES=$(ROOT)/$(SYNTH_NETLIST) PROJECT_ROOT=$(ROOT) PRE_FILLCELL_TCL=$(ROOT)/tools/timing_eco.tcl CLOCK_TRIAL=1 \
  -o $(CLOCK_TRIAL_RESULTS)/1_2_yosys.v -o $(CLOCK_TRIAL_RESULTS)/1_2_yosys.sdc

clock-trial: $(PLACED_ODB) $(BUILD)/stamps/route.sha
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/surigao_rss/clocktrial) $(BUILD)/clocktrial
	mkdir -p $(CLOCK_TRIAL_RESULTS) $(BUILD)/clocktrial
	cp -rp $(FLOW_WORK)/objects/asap7/surigao_rss/base $(FLOW_WORK)/objects/asap7/surigao_rss/clocktrial
	cp -p $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(CLOCK_TRIAL_RESULTS)/
	$(CLOCK_TRIAL_MAKE) cts > $(BUILD)/clocktrial/flow.log 2>&1 || (tail -30 $(BUILD)/clocktrial/flow.log; exit 1)
	$(CLOCK_TRIAL_MAKE) route >> $(BUILD)/clocktrial/flow.log 2>&1 || (tail -30 $(BUILD)/clocktrial/flow.log; exit 1)
	$(CLOCK_TRIAL_MAKE) finish >> $(BUILD)/clocktrial/flow.log 2>&1 || (tail -30 $(BUILD)/clocktrial/flow.log; exit 1)
	grep -E "^cts:|^scan_clk route:|^select edits:|^route layers:|Design area" $(BUILD)/clocktrial/flow.log
	-$(MAKE) --no-print-directory measure-clocks MEASURE_DIR=$(BUILD)/clocktrial/measure \
	  MEASURE_DB=$(CLOCK_TRIAL_RESULTS)/6_final.odb MEASURE_SPEF=$(CLOCK_TRIAL_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory test-mode-eco TEST_ECO_SOURCE=$(CLOCK_TRIAL_RESULTS) TEST_ECO_VARIANT=clocktrial_testeco \
	  TEST_ECO_SHIFT_EDITS=0

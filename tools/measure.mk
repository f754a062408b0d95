# layout measurements
MEASURE_DIR := $(BUILD)/measure
MEASURE_DB ?= $(ROOT)/$(BUILD)/flow/results/asap7/surigao_rss/base/3_6_place_repair_timing.odb
MEASURE_SPEF ?=
MEASURE_MODES ?= func shift capture
MEASURE_THREADS ?= 2
# the cell count as the specification corrects it after the trial netlist
MEASURE_CORRECTED_CELLS ?= 135000
MEASURE_ROUTER = /usr/local/bin/laypnr -exit -no_init -threads $(MEASURE_THREADS)

# slow corner views of the three flavours and the macros, and the LEFs that a DEF needs
MEASURE_KIT := $(FLOW_HOME)/platforms/asap7
MEASURE_MACROS := fakeram_256x128 fakeregfile_128x64 fakeram7_128x64
MEASURE_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(MEASURE_KIT)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,$(MEASURE_MACROS),$(MEASURE_KIT)/lib/NLDM/$(macro).lib)
MEASURE_LEFS := $(MEASURE_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(MEASURE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MEASURE_MACROS),$(MEASURE_KIT)/lef/$(macro).lef)
MEASURE_ENV = MEASURE_LIBS="$(MEASURE_LIBS)" MEASURE_LEFS="$(MEASURE_LEFS)" MEASURE_RC=$(MEASURE_KIT)/setRC.tcl

.PHONY: measure-area measure-clocks test-measure

# the flow's folder is rebuilt while others work, so each target measures its own copy
measure-area:
	rm -rf $(MEASURE_DIR)/area
	mkdir -p $(MEASURE_DIR)/area
	cp $(MEASURE_DB) $(MEASURE_DIR)/area/
	$(MEASURE_ENV) MEASURE_DESIGN=$(MEASURE_DIR)/area/$(notdir $(MEASURE_DB)) MEASURE_REPORT=$(MEASURE_DIR)/area/area.txt \
	  $(MEASURE_ROUTER) scripts/measure_area.tcl > $(MEASURE_DIR)/area/area.log 2>&1 || (tail -20 $(MEASURE_DIR)/area/area.log; exit 1)
	python3 scripts/measure_area.py --config flow/config.mk --corrected-cells $(MEASURE_CORRECTED_CELLS) $(MEASURE_DIR)/area/area.txt

measure-clocks:
	rm -rf $(MEASURE_DIR)/clocks
	mkdir -p $(MEASURE_DIR)/clocks
	cp $(MEASURE_DB) $(if $(MEASURE_SPEF),$(MEASURE_SPEF)) $(MEASURE_DIR)/clocks/
	for mode in $(MEASURE_MODES); do \
	  $(MEASURE_ENV) MEASURE_DESIGN=$(MEASURE_DIR)/clocks/$(notdir $(MEASURE_DB)) MEASURE_MODE=$$mode MEASURE_SDC=$(ROOT)/constraints/$$mode.sdc \
	    MEASURE_SPEF=$(if $(MEASURE_SPEF),$(MEASURE_DIR)/clocks/$(notdir $(MEASURE_SPEF))) MEASURE_REPORT=$(MEASURE_DIR)/clocks/$$mode.txt \
	    $(MEASURE_ROUTER) scripts/measure_clocks.tcl > $(MEASURE_DIR)/clocks/$$mode.log 2>&1 || { tail -20 $(MEASURE_DIR)/clocks/$$mode.log; exit 1; }; \
	done
	python3 scripts/measure_clocks.py $(foreach mode,$(MEASURE_MODES),$(MEASURE_DIR)/clocks/$(mode).txt) --modes $(MEASURE_MODES)

# damaged inputs, each of which must fail
test-measure:
	rm -rf $(MEASURE_DIR)/test
	mkdir -p $(MEASURE_DIR)/test
	$(MEASURE_ENV) python3 scripts/test_measure_layout.py --work $(MEASURE_DIR)/test --config flow/config.mk --router "$(MEASURE_ROUTER)"

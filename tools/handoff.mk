# hand-off views of the routed block, all from the final database of the layout
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift capture
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_MACROS := fakeram_256x128 fakeregfile_128x64 fakeram7_128x64
handoff_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_KIT)/lib/NLDM/$(macro).lib)
HANDOFF_RUN = PLATFORM_DIR=$(HANDOFF_KIT) PROJECT_ROOT=$(ROOT) HANDOFF_ODB=$(abspath $(FINAL_ODB)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
  HANDOFF_LIBS_SS="$(call handoff_libs,SS)" HANDOFF_LIBS_FF="$(call handoff_libs,FF)" \
  /usr/local/bin/laypnr -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STAMP := written by make handoff

.PHONY: handoff

# the final database, DEF and GDS are taken as they are: make route builds them
handoff:
	@for file in $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS); do test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)/model_sdc

	cp $(FINAL_GDS) $(HANDOFF_DIR)/surigao_rss.gds
	python3 scripts/handoff_views.py gds $(HANDOFF_DIR)/surigao_rss.gds

	$(HANDOFF_RUN) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || (tail -20 $(HANDOFF_WORK)/layout.log; exit 1)
	python3 scripts/handoff_views.py lef $(HANDOFF_WORK)/surigao_rss.lef --out $(HANDOFF_DIR)/surigao_rss.lef \
	  --stamp "# surigao_rss abstract, $(HANDOFF_STAMP) (flow/handoff_layout.tcl, scripts/handoff_views.py)"
	mv $(HANDOFF_WORK)/surigao_rss.v $(HANDOFF_WORK)/surigao_rss.pg.v $(HANDOFF_DIR)/

# timing models in a session each, with that corner's libraries alone, and from a copy of the
# constraints without set_driving_cell
	for file in constraints/*; do sed '/set_driving_cell/d' $$file > $(HANDOFF_WORK)/model_sdc/$$(basename $$file); done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/model_sdc/func.sdc $(HANDOFF_RUN) flow/handoff_model.tcl \
	    > $(HANDOFF_WORK)/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/model_$$corner.log; exit 1; }; \
	  grep -A2 "^handoff model:" $(HANDOFF_WORK)/model_$$corner.log | tr '\n' ' '; echo; \
	  python3 scripts/handoff_views.py liberty $(HANDOFF_WORK)/surigao_rss_$$corner.lib --out $(HANDOFF_DIR)/surigao_rss_$$corner.lib \
	    --stamp "/* surigao_rss at $$corner, $(HANDOFF_STAMP) (flow/handoff_model.tcl, scripts/handoff_views.py) */" || exit 1; \
	  mv $(HANDOFF_WORK)/surigao_rss_$$corner.spef $(HANDOFF_DIR)/; \
	done

	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/surigao_rss_SS.spef $(HANDOFF_RUN) flow/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	  python3 scripts/handoff_views.py sdc $(HANDOFF_WORK)/surigao_rss_$$mode.sdc --out $(HANDOFF_DIR)/surigao_rss_$$mode.sdc \
	    --stamp "# surigao_rss in $$mode mode, $(HANDOFF_STAMP) (flow/handoff_sdc.tcl, scripts/handoff_views.py)" || exit 1; \
	done

	python3 scripts/pin_order.py --def $(FINAL_DEF) --csv $(HANDOFF_DIR)/surigao_rss.pins.csv --rst $(HANDOFF_DIR)/pin_order.rst

ROOT := $(abspath .)
BUILD := build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/surigao_rss.toml

design_list = $(shell python3 scripts/design_files.py $(1))
RTL_FILES := $(call design_list,rtl)
MODEL_FILES := $(call design_list,models)
BENCH_FILES := $(call design_list,bench)
CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: all test function bench model-test lint synth place floorplan-check equivalence early picture clean
all: place

include tools/tools.mk
include tools/measure.mk
-include tests/unit/*/unit.mk
-include tests/clock_control/unit.mk
-include model/murphi/model.mk

# content stamps: a stage is redone when the content of its inputs changes, not their dates
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(sort $(STAMP_$*)) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
FORCE:

STAMP_rtl = $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*)
ROUTE_HOOKS := flow/route.mk flow/cts_macro_clocks.tcl flow/cts_post.tcl flow/final_layers.tcl
STAMP_flow = $(filter-out $(ROUTE_HOOKS),$(wildcard flow/*))
STAMP_route = $(ROUTE_HOOKS)

# function: the bench and its mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/function

model-test:
	python3 -m pytest -q model

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYMRSVDWORD --top-module surigao_rss $(RTL_FILES) $(MODEL_FILES) tests/clock_control/ICGx1_ASAP7_75t_R.sv

# layout through placement, and the checks on it
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --def $(PLACED_DEF) --lef $(CELL_LEFS)
	python3 scripts/test_check_floorplan.py --config flow/config.mk --def $(PLACED_DEF) --lef $(CELL_LEFS)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

picture: $(PLACED_DEF)
	scripts/layout_picture.sh $(PLACED_DEF) doc/images/placement.png

test: function model-test floorplan-check equivalence early

clean:
	rm -rf $(BUILD)/*

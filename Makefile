ROOT := $(abspath .)
BUILD := build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/surigao_rss.toml

design_list = $(shell python3 scripts/design_files.py $(1))
RTL_FILES := $(call design_list,rtl)
MODEL_FILES := $(call design_list,models)
BENCH_FILES := $(call design_list,bench)

.PHONY: all test bench function lint unit model synth floorplan place early floorplan-check equivalence picture clean
all: place

include tools/tools.mk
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

STAMP_rtl = $(RTL_FILES) tools/synth.tcl constraints/*.sdc constraints/*.tcl
STAMP_flow = $(wildcard flow/*) $(STAMP_rtl)

# function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/function

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module surigao_rss $(RTL_FILES) $(MODEL_FILES)

model-test:
	python3 -m pytest -q model

# layout through global placement
floorplan-check: place
	python3 scripts/check_floorplan.py --config flow/config.mk --def $(PLACED_DEF)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

picture: place
	scripts/layout_picture.sh $(PLACED_DEF) doc/images/placement.png

test: function place floorplan-check equivalence early

clean:
	rm -rf $(BUILD)/*

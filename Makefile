ROOT := $(abspath .)
BUILD := build
THREADS ?= 8
# a whole sign-off run of this size took about 38 GB at eight jobs
SIGNOFF_THREADS ?= 8
SIGNOFF_CONFIG := signoff/surigao_rss.toml

design_list = $(shell python3 scripts/design_files.py $(1))
RTL_FILES := $(call design_list,rtl)
MODEL_FILES := $(call design_list,models)
BENCH_FILES := $(call design_list,bench)
# models of the kit cells that the RTL instantiates, for the project's own simulations
KIT_CELL_MODELS := $(foreach cell,ICGx1 AO222x2 INVx1,tests/clock_control/$(cell)_ASAP7_75t_R.sv)
CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: all test function bench model-test lint synth place route floorplan-check equivalence early picture signoff own-checks power-sources final-picture final-floorplan-check clean own-timing handoff-test views seed-sweep timeout-range
all: route

include tools/tools.mk
include tools/measure.mk
include tools/handoff.mk
-include tests/unit/*/unit.mk
-include tests/clock_control/unit.mk
-include model/murphi/model.mk
include tools/netlist_sim.mk

# content stamps: a stage is redone when the content of its inputs changes, not their dates
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(sort $(STAMP_$*)) | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
FORCE:

# run-time copy of the register file's view, with its supply straps clear of its pins
MACRO_LEF_COPY := $(BUILD)/macros/fakeregfile_128x64.lef
$(MACRO_LEF_COPY): scripts/macro_lef.py
	python3 scripts/macro_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --out $@
$(PLACED_ODB): $(MACRO_LEF_COPY)

STAMP_rtl = $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*)
ROUTE_HOOKS := flow/route.mk flow/cts_macro_clocks.tcl flow/cts_post.tcl flow/test_clock_routes.tcl flow/clock_select_edits.tcl flow/route_layers.tcl flow/timer_flop_delay.tcl flow/route_left.tcl tools/timing_eco.tcl tools/test_mode_eco.tcl flow/final_report_pre.tcl
# the hand-off scripts read the final database and change nothing in the layout
HANDOFF_FLOW_FILES := $(wildcard flow/handoff_*.tcl)
STAMP_flow = $(filter-out $(ROUTE_HOOKS) $(HANDOFF_FLOW_FILES),$(wildcard flow/*)) scripts/macro_lef.py
STAMP_route = $(ROUTE_HOOKS)

# function: the bench and its mutants
function: $(MACRO_LEF_COPY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

model-test:
	python3 -m pytest -q model

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYMRSVDWORD --top-module surigao_rss $(RTL_FILES) $(wildcard models/*.sv) $(KIT_CELL_MODELS)

# layout through placement, and the checks on it
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --pins flow/pin_plan.txt --def $(PLACED_DEF) --lef $(CELL_LEFS)
	python3 scripts/test_check_floorplan.py --config flow/config.mk --pins flow/pin_plan.txt --def $(PLACED_DEF) --lef $(CELL_LEFS)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

picture: $(PLACED_DEF)
	scripts/layout_picture.sh $(PLACED_DEF) doc/images/placement.png

test: function model-test floorplan-check equivalence early handoff-test

# the routed layout: hand-off views, sign-off whole, then the project's own checks on the final
# database and netlist. Every step runs even when one before it failed, and the target fails if any did.
OWN_CHECKS := measure-area measure-clocks netlist-sim final-floorplan-check
signoff: $(FINAL_DEF) $(FINAL_GDS)
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/full || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check MEASURE_DB=$(FINAL_ODB) MEASURE_SPEF=$(wildcard $(FINAL_SPEF)) NETSIM_NETLIST=$(FINAL_NETLIST) \
	    > $(BUILD)/own_$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 12 $(BUILD)/own_$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# feed points under the bumps, from the routed grid; the file is committed
power-sources: $(FINAL_DEF)
	python3 scripts/bump_sources.py --def $(FINAL_DEF) --out signoff/power_sources.toml

# hand-off views: the abstract, the timing models and the pin order are committed, and a whole
# sign-off run compares them with those that make handoff has just built
views:
	cp $(HANDOFF_DIR)/surigao_rss.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/surigao_rss_$(corner).lib) $(HANDOFF_DIR)/surigao_rss.pins.csv views/
	cp $(HANDOFF_DIR)/pin_order.rst doc/pin_order.rst

# the hand-off scripts on small views, and on damaged ones, which they must refuse
handoff-test:
	python3 scripts/test_handoff_views.py

# the top-level testbench on the RTL over many seeds, which set the clock phases and the traffic,
# in Verilator; it fails when any seed of any run fails, and lists those seeds
SWEEP_TESTS ?= ipv4_line ipv6_line mixed_sizes backpressure rx_reset core_reset ahb_reset registers timeout_sweep \
  hash truncation lane_enable long_frames lag_line time_step_back disable_count cut_hash held_record lag_spread \
  queue_in_flight step_back_waiting
SWEEP_SEEDS ?= 16
SWEEP_DIR := $(BUILD)/seed_sweep
$(SWEEP_DIR)/obj/bench: $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh) $(wildcard models/*.sv) $(KIT_CELL_MODELS)
	rm -rf $(SWEEP_DIR)/obj
	mkdir -p $(SWEEP_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(THREADS) --Mdir $(SWEEP_DIR)/obj \
	  --top-module surigao_rss_tb -o bench -Itb -Irtl $(wildcard models/*.sv) $(KIT_CELL_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  > $(SWEEP_DIR)/build.log 2>&1 || { tail -20 $(SWEEP_DIR)/build.log; exit 1; }

seed-sweep: $(SWEEP_DIR)/obj/bench
	@failed=""; for test in $(SWEEP_TESTS); do \
	  python3 scripts/seed_sweep.py --bench $< --test $$test --seeds $(SWEEP_SEEDS) --jobs $(THREADS) --out $(SWEEP_DIR)/runs \
	    || failed="$$failed $$test"; \
	done; test -z "$$failed" || { echo "seed sweep failed:$$failed"; exit 1; }

# zero loss with varying timestamp lag over the range of flush timeouts that the integration notes
# state: lag_line (16 flows a lane) at each timeout, and lag_spread (a flow for every frame), whose
# phases set their own timeouts
TIMEOUT_RANGE ?= 384 512 1024 2048 4096
timeout-range: $(SWEEP_DIR)/obj/bench
	@failed=""; for timeout in $(TIMEOUT_RANGE); do \
	  python3 scripts/seed_sweep.py --bench $< --test lag_line --seeds $(SWEEP_SEEDS) --jobs $(THREADS) \
	    --plusargs +timeout=$$timeout --out $(SWEEP_DIR)/timeout_$$timeout || failed="$$failed lag_line@$$timeout"; \
	done; \
	python3 scripts/seed_sweep.py --bench $< --test lag_spread --seeds $(SWEEP_SEEDS) --jobs $(THREADS) \
	  --out $(SWEEP_DIR)/timeout_spread || failed="$$failed lag_spread"; \
	test -z "$$failed" || { echo "timeout range failed:$$failed"; exit 1; }

final-floorplan-check: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --pins flow/pin_plan.txt --def $(FINAL_DEF) --lef $(CELL_LEFS)

# the committed picture is scaled to 1,200 pixels
final-picture: $(FINAL_DEF)
	scripts/layout_picture.sh $(FINAL_DEF) $(BUILD)/layout.png
	convert $(BUILD)/layout.png -resize 1200x doc/images/layout.png

clean:
	rm -rf $(BUILD)/*

export PLATFORM = asap7
export DESIGN_NAME = surigao_rss
export DESIGN_NICKNAME = surigao_rss

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR = $(PROJECT_ROOT)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/surigao_rss.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export PROJECT_SDC_DIR = $(PROJECT_ROOT)/constraints

# flavours: RVT flops and most logic, LVT and SLVT for repair and the clock trees
export ASAP7_USE_VT = RVT LVT SLVT

# macros, typical views only
MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_128x64
MACRO_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# the register file's view comes as a run-time copy whose M4 supply straps end at its own
# obstruction, clear of the pins (scripts/macro_lef.py, made by the Makefile)
MACRO_LEF_COPIES = fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(if $(filter $(m),$(MACRO_LEF_COPIES)),$(PROJECT_ROOT)/build/macros/$(m).lef,$(PLATFORM_DIR)/lef/$(m).lef))
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners: setup at SS, hold at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# outline at 53% utilization of the routed design, a 4.5:1 strip; rows of 0.27 um
export DIE_WIDTH = 623.538
export DIE_HEIGHT = 138.78
export CORE_MARGIN_X = 1.08
export CORE_MARGIN_Y = 1.08
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(DIE_WIDTH) - $(CORE_MARGIN_X)" | bc) $(shell echo "$(DIE_HEIGHT) - $(CORE_MARGIN_Y)" | bc)

# bank cluster: four facing pairs around their channels
export BANK_CHANNEL = 18.0
export BANK_PAIR_GAP = 3.0
# each regfile's 150 pins on M4 face the back of its neighbour: a 3 um gap left 1,600 M4
# violations there, and 18 um holds rows of 14.8 um, long enough for taps
export REGFILE_GAP = 18.0

# floorplan hooks
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
# rows stop 1.6 um short of a macro, so the rows in the bank channels and in the gaps between
# regfiles stay over 14 um long, which get taps
export MACRO_ROWS_HALO_X = 1.6
export MACRO_ROWS_HALO_Y = 0.54

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# repair
export HOLD_SLACK_MARGIN = 0.0
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
export SKIP_LAST_GASP = 1

# clock controllers under the clock pins, with their scan_en samplers and the register select
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/clock_control_place.tcl

# scan: flops swapped after the floorplan, chains stitched by location after global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# cells left out: the platform's own list and DFFHQx4 (no scan twin). LVT and SLVT serve timing
# repair, as the plan has it: held to RVT and LVT, placement's repair stopped at -50 ps on the
# release loop; with SLVT it reached +44 ps with 8.6% of the cells in SLVT (runs/closure.rst)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# targets held by the floorplan check
export UTILIZATION_MIN = 45
export UTILIZATION_MAX = 65

# the floorplan's and the placement's timing repair read no list of cells left out
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl


# clock tree, routing and final stages
include $(FLOW_DIR)/route.mk

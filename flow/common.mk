export PROJECT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PROJECT_FLOW)/..)
LEVEL_BUILD ?= $(PROJECT_ROOT)/build/flow/$(DESIGN_NAME)
ASAP7 := $(FLOW_HOME)/platforms/asap7
SOURCE_ROOT ?= $(PROJECT_ROOT)

# rtl files of a level, as its design description lists them
design_files = $(if $(1),$(addprefix $(SOURCE_ROOT)/,$(shell python3 -c \
	"import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(SOURCE_ROOT)/$(1))))

export PLATFORM = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export WORK_HOME = $(LEVEL_BUILD)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, as generated from the synthesized netlist of the variant
PLAN_DIR = $(LEVEL_BUILD)/floorplan/$(or $(FLOW_VARIANT),base)
-include $(PLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(PLAN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scan_swap.tcl
# the macro placer still checks the fixed macros against the core with this halo
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_FLOW)/place_repair.tcl
export HOLD_SLACK_MARGIN = 10

# clock tree: the SRAMs join the register tree (cts_pre.tcl, cts_post.tcl), and
# the SDC is sourced again after the tree so that port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/cts_post.tcl
# The obstruction-aware tree moved the branch points off the macros to their outer
# edge, and the bank's far side then hung on 150 um wires (122 ps of skew against 70)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
	-no_obstruction_aware

# the SRAMs ship no layout
export GDS_ALLOW_EMPTY = fake.*

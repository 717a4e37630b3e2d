export DESIGN_NAME = tc_tag

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call design_files,designs/tc_tag.json)

export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram7_64x256.lef \
                         $(ASAP7)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram7_64x256.lib \
                         $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib


# power grid and layers of a partition
export PDN_TCL = $(PROJECT_FLOW)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

export PLACE_DENSITY = 0.60

# the routed-level ECO: wires of resized cells stay where the pins did not move, and hold is
# repaired to 3 ps, since at 10 ps the ECO added 268 hold buffers for 4 missing pins (run 027)
export ECO_PIN_GEOMETRY = 1
export ECO_HOLD_MARGIN = 3

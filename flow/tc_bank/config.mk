export DESIGN_NAME = tc_bank

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(call design_files,designs/tc_bank.json)

export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x128.lib

# power grid and layers of a partition
export PDN_TCL = $(PROJECT_FLOW)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

export PLACE_DENSITY = 0.62

# DESIGN
export DESIGN_NAME  = rtu
export PLATFORM     = asap7
export FLOW_VARIANT = base

BLOCK_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
BLOCK_FLOW := $(BLOCK_ROOT)/flow

export VERILOG_FILES      = $(sort $(wildcard $(BLOCK_ROOT)/rtl/*.sv))
export SDC_FILE          ?= $(BLOCK_ROOT)/constraints/rtu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_NAME = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(BLOCK_FLOW)/rc.tcl

include $(BLOCK_FLOW)/synth.mk
include $(BLOCK_FLOW)/floorplan.mk
include $(BLOCK_FLOW)/place.mk
include $(BLOCK_FLOW)/cts.mk
include $(BLOCK_FLOW)/route.mk
include $(BLOCK_FLOW)/finish.mk

export DESIGN_NAME = vfb_subaperture
export DESIGN_NICKNAME = vfb_subaperture
VFB_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# sources
export VERILOG_FILES = $(addprefix $(VFB_ROOT)/rtl/, \
  vfb_subaperture.sv vfb_lane.sv vfb_channel_delay.sv vfb_isqrt.sv vfb_rotator.sv \
  vfb_apodizer.sv vfb_sine_rom.sv vfb_bank_ram.sv vfb_subaperture_regs.sv vfb_sync.sv \
  vfb_clock_gate.sv vfb_ring_node.sv vfb_reg_port.sv vfb_mbist.sv)
export SDC_FILE ?= $(VFB_ROOT)/constraints/vfb_subaperture/flow.sdc
export VFB_SDC_FILE := $(SDC_FILE)
ifneq ($(LANES),)
  export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# floorplan
export MACRO_PLACEMENT_TCL = $(VFB_SCRIPTS)/macros_partition.tcl
export VFB_MACRO_ORIENTATIONS = RM_IHPSG13_2P_1024x32_c2_bm_bist R0
export PDN_TCL = $(VFB_SCRIPTS)/pdn_partition.tcl
export VFB_PINS_TCL = $(VFB_SCRIPTS)/pins_partition.tcl

# placement
export PLACE_DENSITY = 0.62

# routing
export PRE_GLOBAL_ROUTE_TCL = $(VFB_SCRIPTS)/pin_diodes.tcl

# hold ECO on the routed database
export VFB_ECO_CORE_INPUTS = pixel_* subaperture_enable mbist_mode mbist_start core_rst_n
export VFB_ECO_CAPTURE_INPUTS = capture_w* capture_rst_n

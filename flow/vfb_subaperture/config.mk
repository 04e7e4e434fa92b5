export DESIGN_NAME = vfb_subaperture
export DESIGN_NICKNAME = vfb_subaperture
VFB_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# sources
export VERILOG_FILES = $(addprefix $(VFB_ROOT)/rtl/, \
  vfb_subaperture.sv vfb_lane.sv vfb_channel_delay.sv vfb_isqrt.sv vfb_coefficient.sv vfb_term.sv \
  vfb_apodizer.sv vfb_sine_rom.sv vfb_bank_ram.sv vfb_subaperture_regs.sv vfb_sync.sv \
  vfb_clock_gate.sv vfb_ring_node.sv vfb_reg_port.sv vfb_mbist.sv vfb_latency_check.sv)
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

# clock tree, partition only
# Gated tree roots are loads of a size-1 gate, so they are buf_8 rather than buf_16, and a
# gate with more than one load drives them through a buf_8 beside it (post_cts.tcl).
export CTS_ARGS += -root_buf sg13g2_buf_8
export VFB_CLOCK_GATE_BUFFER = sg13g2_buf_8

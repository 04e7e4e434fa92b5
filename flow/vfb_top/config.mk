export DESIGN_NAME = vfb_top
export DESIGN_NICKNAME = vfb_top
VFB_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# sources, with the partition as a hardened block
export VERILOG_FILES = $(sort $(wildcard $(VFB_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = vfb_subaperture
# The front end elaborates the partition's own modules before it sets them aside,
# so it needs the bank macro's cell too.
export LIB_FILES += $(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
export SDC_FILE ?= $(VFB_ROOT)/constraints/vfb_top/flow.sdc
export VFB_SDC_FILE := $(SDC_FILE)

# The early checks synthesize the top with VFB_PARTITION_VIEWS = 0, before the partition
# has views; the partition is a black box in synthesis either way.
PARTITION_VIEWS ?= $(VFB_ROOT)/build/flow/vfb_subaperture
ifneq ($(VFB_PARTITION_VIEWS),0)
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/vfb_subaperture.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/vfb_subaperture_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/vfb_subaperture_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_VIEWS)/vfb_subaperture_typ.lib
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/final.gds
endif

# floorplan
export MACRO_PLACEMENT_TCL = $(VFB_SCRIPTS)/macros_top.tcl
export POST_MACRO_PLACE_TCL = $(VFB_SCRIPTS)/root_gate_top.tcl
export VFB_MACRO_ORIENTATIONS = vfb_subaperture R0 RM_IHPSG13_1P_1024x64_c2_bm_bist {R0 MX}
export PDN_TCL = $(VFB_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(VFB_SCRIPTS)/pdn_taps_top.tcl
export VFB_PINS_TCL = $(VFB_SCRIPTS)/pins_top.tcl

# placement
export PLACE_DENSITY = 0.60
# The top's gated trees are aimed early at the partitions' clock pins, so they arrive
# later than the free-running branches by about the partitions' insertion delay.
export VFB_SCAN_GATED_FIRST = 1

# clock tree
# VFB_CLOCK_DESIGN = 1 selects the designed tree (spines, partition H-trees, balancing
# from timed arrivals). It is not the default yet, because its first build put the spines behind
# the builder's own tree and the gated roots 560 um from their gates.
VFB_CLOCK_DESIGN ?= 0
ifeq ($(VFB_CLOCK_DESIGN),1)
export PRE_CTS_TCL = $(VFB_SCRIPTS)/clock_design.tcl
else
export PRE_CTS_TCL = $(VFB_SCRIPTS)/root_gate_cts.tcl
endif
export VFB_CLOCK_FAR_LOADS = 1
# Port registers get branches of their own after the tree (port_branches.tcl), judged
# in the functional mode and, with these pins held at 1, in shift.
export VFB_PORT_TEST_PINS = test_mode scan_en

# routing
export PRE_GLOBAL_ROUTE_TCL = $(VFB_SCRIPTS)/partition_antennas.tcl
# gates that repair puts behind partition outputs after that get theirs after routing
# and after each ECO round (antenna_margin.tcl)
export VFB_ANTENNA_BLOCKS = vfb_subaperture

# ECO on the routed database, with the shift-mode minimum on the asynchronous pins
export VFB_ECO_ASYNC_INPUTS = core_rst_n=core_clk capture_rst_n=capture_clk trigger=capture_clk \
  ring_rst_n=ring_clk trst_n=tck
# The port registers' branches are built with the tree, so the first three rounds leave
# the clock as built. A list such as capture_clk=0.6 gives late port registers clock taps
# of their own (the fourth round, TOP_PORT_ROUND in the Makefile).
export VFB_ECO_PORT_SKEW ?=
export VFB_ECO_TEST_PINS = test_mode scan_en
# The shift-mode search and the clock-gate moves stay off. In a third round they moved
# the mean they aimed at and left hold and slew misses that the second round had not.
export VFB_ECO_SHIFT_PORT_SKEW =
export VFB_ECO_GATE_MOVE_MAX ?= 0

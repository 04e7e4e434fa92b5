export PLATFORM = ihp-sg13g2

VFB_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VFB_ROOT := $(abspath $(VFB_FLOW)/..)
VFB_SCRIPTS := $(VFB_FLOW)/scripts
export VFB_FLOW VFB_ROOT VFB_SCRIPTS

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# threads, fixed so that runs repeat
export NUM_CORES ?= 4

# corners and macros
export CORNERS = slow fast
export ADDITIONAL_LEFS += $(foreach m,$(VFB_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(VFB_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(VFB_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(VFB_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS += $(foreach m,$(VFB_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# every stage, after the design and its constraints are read
export LAYER_PARASITICS_FILE = $(VFB_SCRIPTS)/stage_load.tcl

# synthesis maps against the slow corner, where timing closes
export LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(VFB_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9710
export SYNTH_SCRIPT = $(VFB_SCRIPTS)/synth.tcl
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS = 4
export POST_SYNTH_TCL = $(VFB_SCRIPTS)/post_synth.tcl

# floorplan
export VFB_FLOORPLAN_MK = $(WORK_HOME)/floorplan.mk
-include $(VFB_FLOORPLAN_MK)
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(VFB_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(VFB_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(VFB_SCRIPTS)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(VFB_SCRIPTS)/macro_check.tcl
export TAPCELL_TCL = $(VFB_SCRIPTS)/tapcell.tcl
export POST_PDN_TCL = $(VFB_SCRIPTS)/pdn_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement and scan
export POST_GLOBAL_PLACE_TCL = $(VFB_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(VFB_SCRIPTS)/placed_timing.tcl
export SCAN_CHAIN_MAX_FLOPS = 400
export VFB_SCAN_CHAINS = 16
export VFB_SCAN_GATED_FIRST ?= 0
export VFB_TIE_LOW = sg13g2_tielo L_LO
# The routability loop never reached its target at either level and took most of the
# placement time, while the partition placed without it routes with no overflow.
export GPL_ROUTABILITY_DRIVEN = 0
# The banks' address and read data pins came out over their slew and load limits
# once routed, so repair keeps a margin on both.
export CAP_MARGIN = 30
export SLEW_MARGIN = 30

# clock tree, with leaves at the kit's fanout limit of 8
# Clock gates and macro pins are clustered within 100 um. The builder's default
# diameter spans the whole block, so one leaf buffer drove gates up to 400 um apart.
# Repeaters go every 300 um, where a buf_16 still drives the estimated clock wire
# with a slew under 0.1 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
  -distance_between_buffers 300
export HOLD_SLACK_MARGIN = 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VFB_SCRIPTS)/post_cts.tcl

# routing
# fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# antenna repair after detailed routing, down to a margin below the limit
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(VFB_SCRIPTS)/antenna_margin.tcl
export VFB_ANTENNA_MARGIN = 10
export VFB_ANTENNA_ROUNDS = 3
# masters whose outputs' gates get a diode each after routing (set by the top), and how
# near an existing diode on the net counts as beside the gate (um)
export VFB_ANTENNA_BLOCKS ?=
export VFB_ANTENNA_BLOCK_REACH = 20
# macros whose signal inputs each get a diode beside the pin (set by an ECO round)
export VFB_ANTENNA_MACROS ?=

# extraction with sign-off's rules, cut resistances (ohm) and capacitance scales
export VFB_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export VFB_CUT_RESISTANCE = Cont=22 Via1=20 Via2=20 Via3=20 Via4=20 TopVia1=4 TopVia2=2.2
export VFB_EXTRACT_CORNERS = slow=1.12 typ=1 fast=0.88

# ECO on the routed database
export VFB_ECO_SETUP_MARGIN = 0.2
export VFB_ECO_SLEW_MARGIN = 20
export VFB_ECO_HOLD_MARGIN = 0.05
# set by the top's third round only: a weak driver near the slew limit hands its net to a
# buffer beside it (flow/scripts/eco_repair.tcl)
export VFB_ECO_SLEW_AT_DRIVER ?= 0

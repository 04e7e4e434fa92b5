FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON ?= python3
comma := ,
BUILD := $(CURDIR)/build/flow
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# The partition's views for the top come from this stage of its run.
PARTITION_ABSTRACT_SOURCE ?= 6_final

# Each level's flow runs at a pinned thread count, since a run repeats exactly only at the
# same count: the databases in the records were made at these.
PARTITION_THREADS ?= 5
TOP_THREADS ?= 10
threads = $(if $(filter $(TOP),$(1)),$(TOP_THREADS),$(PARTITION_THREADS))
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(call threads,$(1)) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) $(ORFS_ARGS)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base

PARTITION = vfb_subaperture
TOP = vfb_top

.PHONY: all clean-partition clean-top
all: finish-top

# partition
.PHONY: synth-partition floorplan-partition place-partition cts-partition route-partition
.PHONY: finish-partition abstract-partition
synth-partition:
	$(call orfs,$(PARTITION)) synth
	cp -p $(call results,$(PARTITION))/1_2_yosys.v $(BUILD)/$(PARTITION)/synth.v

$(BUILD)/$(PARTITION)/floorplan.mk: $(call results,$(PARTITION))/1_synth.odb flow/floorplan.py
	$(PYTHON) flow/floorplan.py partition --lef-dir $(SRAM_LEF_DIR) \
	  --cells $(call reports,$(PARTITION))/synth_cells.json --out $@
	rm -f $(call results,$(PARTITION))/2_1_floorplan.odb

floorplan-partition: synth-partition
	$(MAKE) --no-print-directory $(BUILD)/$(PARTITION)/floorplan.mk
	$(call orfs,$(PARTITION)) floorplan

place-partition: floorplan-partition
	$(call orfs,$(PARTITION)) place
	cp -p $(call results,$(PARTITION))/3_place.odb $(BUILD)/$(PARTITION)/placed.odb

cts-partition: place-partition
	$(call orfs,$(PARTITION)) cts

route-partition: cts-partition
	$(call orfs,$(PARTITION)) route

finish-partition: route-partition
	$(call orfs,$(PARTITION)) finish
	cp -p $(call results,$(PARTITION))/6_final.odb $(BUILD)/$(PARTITION)/final.odb
	cp -p $(call results,$(PARTITION))/6_final.gds $(BUILD)/$(PARTITION)/final.gds

# antenna repair of an ECO's new cells, down to the routing stage's margin
antenna_eco = $(call orfs,$(1)) FLOW_VARIANT=$(2) run \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/antenna_eco.tcl RUN_LOG_NAME_STEM=6_0_antenna

# Parasitics of a database in a variant's results, extracted as sign-off extracts them,
# one SPEF a corner beside it: $(1) level, $(2) variant, $(3) database.
variant_results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(2)
EXTRACT_CORNERS = slow typ fast
extract = rm -f $(foreach corner,$(EXTRACT_CORNERS),$(call variant_results,$(1),$(2))/$(basename $(3))_$(corner).spef) && \
  $(call orfs,$(1)) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract.tcl \
    VFB_EXTRACT_DB=$(3) RUN_LOG_NAME_STEM=$(basename $(3))_extract && \
  $(foreach corner,$(EXTRACT_CORNERS),test -s $(call variant_results,$(1),$(2))/$(basename $(3))_$(corner).spef &&) true

# No net may come out of the extraction in more than one part. Nets that do are written
# again in another order, with the same shapes, and the database is extracted again.
define parasitics
	$(call extract,$(1),$(2),$(3))
	$(PYTHON) flow/spef_parts.py --nets $(call variant_results,$(1),$(2))/$(basename $(3))_split.txt \
	  $(call variant_results,$(1),$(2))/$(basename $(3))_typ.spef || test $$? -eq 1
	if [ -s $(call variant_results,$(1),$(2))/$(basename $(3))_split.txt ]; then \
	  $(call orfs,$(1)) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/rewire.py \
	    VFB_REWIRE_DB=$(3) VFB_REWIRE_NETS=$(call variant_results,$(1),$(2))/$(basename $(3))_split.txt \
	    RUN_LOG_NAME_STEM=$(basename $(3))_rewire && \
	  $(call extract,$(1),$(2),$(3)); \
	fi
	$(PYTHON) flow/spef_parts.py $(call variant_results,$(1),$(2))/$(basename $(3))_typ.spef
endef

# The last misses of a routed level are mended by ECO rounds on its database, each a
# flow variant of its own that starts from the one before: $(1) level, $(2) variant read,
# $(3) variant written, $(4) settings of the round. A round reads the extraction of the
# database it starts from. Only the last round gets the flow's final report and GDS,
# which take about 9 minutes at the top, so a round starts from the filled database of
# the one before, which the report would only copy.
define eco_round
	mkdir -p $(call variant_results,$(1),$(3))
	cp -p $(call variant_results,$(1),$(2))/6_1_fill.odb $(call variant_results,$(1),$(3))/6_0_base.odb
	cp -p $(call variant_results,$(1),$(2))/6_1_fill.sdc $(call variant_results,$(1),$(3))/6_0_base.sdc
	rm -f $(call variant_results,$(1),$(3))/6_1_fill.odb $(call variant_results,$(1),$(3))/6_final.*
	$(call parasitics,$(1),$(3),6_0_base.odb)
	VFB_ECO_SPEF_SLOW=$(call variant_results,$(1),$(3))/6_0_base_slow.spef \
	VFB_ECO_SPEF_FAST=$(call variant_results,$(1),$(3))/6_0_base_fast.spef $(4) \
	  $(call orfs,$(1)) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	test -f $(call variant_results,$(1),$(3))/6_1_fill.odb
	$(4) $(call antenna_eco,$(1),$(3))
endef

# The last round's database is the level's final one, and its own extraction gives the
# hand-off parasitics.
define eco_final
	$(call orfs,$(1)) FLOW_VARIANT=$(2) do-6_report do-gds
	$(call parasitics,$(1),$(2),6_final.odb)
	cp -p $(call variant_results,$(1),$(2))/6_final.odb $(BUILD)/$(1)/final.odb
	cp -p $(call variant_results,$(1),$(2))/6_final.gds $(BUILD)/$(1)/final.gds
endef

PARTITION_ECO = $(call variant_results,$(PARTITION),eco)
.PHONY: eco-partition eco-top
eco-partition: finish-partition
	$(call eco_round,$(PARTITION),base,eco)
	$(call eco_final,$(PARTITION),eco)

# Each timing view is written in a session of its own, so that no corner takes
# another's clock-to-output times.
abstract-partition:
	for corner in slow fast typ; do \
	  $(call orfs,$(PARTITION)) FLOW_VARIANT=eco CORNERS=$$corner \
	    ABSTRACT_SOURCE=$(PARTITION_ABSTRACT_SOURCE) do-generate_abstract || exit 1; \
	  cp -p $(PARTITION_ECO)/$(PARTITION)_$$corner.lib $(BUILD)/$(PARTITION)/ || exit 1; \
	done
	cp -p $(PARTITION_ECO)/$(PARTITION).lef $(BUILD)/$(PARTITION)/

# a variant's final database extracted again and checked, e.g. make parasitics-top VARIANT=eco2
VARIANT ?= eco
.PHONY: parasitics-partition parasitics-top
parasitics-partition:
	$(call parasitics,$(PARTITION),$(VARIANT),6_final.odb)

parasitics-top:
	$(call parasitics,$(TOP),$(VARIANT),6_final.odb)

clean-partition:
	rm -rf $(BUILD)/$(PARTITION)/results $(BUILD)/$(PARTITION)/logs \
	  $(BUILD)/$(PARTITION)/reports $(BUILD)/$(PARTITION)/objects $(BUILD)/$(PARTITION)/floorplan.mk

# top
$(BUILD)/$(PARTITION)/$(PARTITION).lef:
	$(MAKE) --no-print-directory eco-partition abstract-partition

.PHONY: synth-top floorplan-top place-top cts-top route-top finish-top
synth-top: $(BUILD)/$(PARTITION)/$(PARTITION).lef
	$(call orfs,$(TOP)) synth
	cp -p $(call results,$(TOP))/1_2_yosys.v $(BUILD)/$(TOP)/synth.v

$(BUILD)/$(TOP)/floorplan.mk: $(call results,$(TOP))/1_synth.odb $(BUILD)/$(PARTITION)/floorplan.mk flow/floorplan.py
	$(PYTHON) flow/floorplan.py top --lef-dir $(SRAM_LEF_DIR) \
	  --cells $(call reports,$(TOP))/synth_cells.json \
	  --partition $(BUILD)/$(PARTITION)/floorplan.mk --out $@
	rm -f $(call results,$(TOP))/2_1_floorplan.odb

floorplan-top: synth-top
	$(MAKE) --no-print-directory $(BUILD)/$(TOP)/floorplan.mk
	$(call orfs,$(TOP)) floorplan

place-top: floorplan-top
	$(call orfs,$(TOP)) place
	cp -p $(call results,$(TOP))/3_place.odb $(BUILD)/$(TOP)/placed.odb

cts-top: place-top
	$(call orfs,$(TOP)) cts

route-top: cts-top
	$(call orfs,$(TOP)) route

finish-top: route-top
	$(call orfs,$(TOP)) finish
	cp -p $(call results,$(TOP))/6_final.odb $(BUILD)/$(TOP)/final.odb
	cp -p $(call results,$(TOP))/6_final.gds $(BUILD)/$(TOP)/final.gds

eco-top: finish-top
	$(call eco_round,$(TOP),base,eco)
	$(call eco_round,$(TOP),eco,eco2)
	$(call eco_round,$(TOP),eco2,eco3,VFB_ECO_SLEW_AT_DRIVER=1)
	$(MAKE) --no-print-directory eco-port-top

# The third round hands the nets of delay cells near the slew limit to a buffer beside
# each: after two rounds, sign-off read 1.108 ns on such a net of eco2 (limit 1 ns).
.PHONY: eco-slew-top
eco-slew-top:
	$(call eco_round,$(TOP),eco2,eco3,VFB_ECO_SLEW_AT_DRIVER=1)
	$(call eco_final,$(TOP),eco3)

# A fourth round for the port-register spread: scan chain ends more than 80% of their
# clock's limit from its mean arrival trade places with the nearest register of the chain
# within half the limit (flow/scripts/chain_ends.tcl, at most 500 um away), and late
# capture_clk port registers get clock taps of their own. The limits are the clock plan's
# for the functional mode, capture_clk 0.75 ns and core_clk 0.5 ns. The core clock gets
# no taps, since its late port registers are state-macro read registers clocked late on
# purpose, and a tap there broke the macro's read path on the eco3 trial.
TOP_PORT_ROUND = VFB_ECO_CHAIN_ENDS="capture_clk=0.75 core_clk=0.5" VFB_ECO_CHAIN_REACH=500 \
  VFB_ECO_CHAIN_REPORT=$(BUILD)/$(TOP)/reports/ihp-sg13g2/$(TOP)/base/scan_chains.txt \
  VFB_ECO_PORT_SKEW="capture_clk=0.6" VFB_ECO_GATE_MOVE_MAX=1
# The moved chain ends' nets keep their old extraction during that round, so a fifth
# round, for slew as the third, reads them routed: on eco4, sign-off read 1.009 ns at the
# scan_out buffer of a chain end moved 468 um. The same round serves the strict antenna
# count: every partition output with a load more than 20 um from its pin drives its loads
# through a buffer near the pin (flow/scripts/pin_buffers.tcl). The gates over the limit
# on eco3 and eco5 were hold delay cells about 44 um from their partition pin, and on eco3
# the Metal2 wire alone gave one of them a ratio of 223.
TOP_LAST_ROUND = VFB_ECO_PIN_BUFFER_REACH=20 VFB_ECO_SLEW_AT_DRIVER=1
.PHONY: eco-port-top
eco-port-top:
	$(call eco_round,$(TOP),eco3,eco4,$(TOP_PORT_ROUND))
	$(call eco_round,$(TOP),eco4,eco5,$(TOP_LAST_ROUND))
	$(MAKE) --no-print-directory eco-hold-top

# Two more rounds hold every input port's paths 0.1 ns beyond the hold margin, since on
# the rebuild with the mended RTL port paths that eco5 had held to that margin read
# -0.012 ns at sign-off (scan_in[16]) and -0.037 ns in the flat check (core_rst_n), whose
# references for the ports differ from the ECO's. The first also gives each state macro
# input a diode beside its pin, and the second repairs the timing of the nets that this
# routes again. On eco7 the BIST write data trees of the state macros, routed again round
# the diodes, missed setup by 0.18 ns in flat timing behind three hold delay cells, which
# the ECO had not seen, since it read the macros' clock pins without setup uncertainty. A
# third round restores that uncertainty and moves loads short of setup ahead of their
# delay cells.
TOP_HOLD_ROUND = VFB_ECO_INPUT_HOLD_MARGIN=0.1 VFB_ECO_SLEW_AT_DRIVER=1
.PHONY: eco-hold-top
eco-hold-top:
	$(call eco_round,$(TOP),eco5,eco6,$(TOP_HOLD_ROUND) VFB_ANTENNA_MACROS=RM_IHPSG13_1P_1024x64_c2_bm_bist)
	$(call eco_round,$(TOP),eco6,eco7,$(TOP_HOLD_ROUND))
	$(call eco_round,$(TOP),eco7,eco8,$(TOP_HOLD_ROUND) VFB_ECO_HOLD_BYPASS=1 VFB_ECO_MACRO_SETUP_UNCERTAINTY=0.3)
	$(MAKE) --no-print-directory eco-antenna-top

# The last round repairs antennas alone, with each macro input's own metal behind its pin
# counted (antenna_margin.tcl): on eco8 the kit's deck, counting a diode only from the
# layer that joins it, read a state macro's BIST address input at 201.2 where the router's
# check read 139.5. The round starts from eco8's filled database, so timing repair does
# not run again, and only the nets that get a diode are routed again.
TOP_ANTENNA_ROUND = VFB_ANTENNA_MACRO_METAL=1
.PHONY: eco-antenna-top
eco-antenna-top:
	mkdir -p $(call variant_results,$(TOP),eco9)
	cp -p $(call variant_results,$(TOP),eco8)/6_1_fill.odb $(call variant_results,$(TOP),eco9)/6_1_fill.odb
	cp -p $(call variant_results,$(TOP),eco8)/6_1_fill.sdc $(call variant_results,$(TOP),eco9)/6_1_fill.sdc
	rm -f $(call variant_results,$(TOP),eco9)/6_final.*
	$(TOP_ANTENNA_ROUND) $(call antenna_eco,$(TOP),eco9)
	$(call eco_final,$(TOP),eco9)

# one more round on a variant of the top, e.g. make eco-round-top FROM=eco3 TO=eco5
.PHONY: eco-round-top
eco-round-top:
	$(call eco_round,$(TOP),$(FROM),$(TO))

clean-top:
	rm -rf $(BUILD)/$(TOP)/results $(BUILD)/$(TOP)/logs \
	  $(BUILD)/$(TOP)/reports $(BUILD)/$(TOP)/objects $(BUILD)/$(TOP)/floorplan.mk

# checks
.PHONY: check-floorplan-partition check-floorplan-top
check-floorplan-partition:
	openroad -python -exit flow/check_floorplan.py partition $(BUILD)/$(PARTITION)/placed.odb
	openroad -python -exit flow/check_floorplan.py --self-test

check-floorplan-top:
	openroad -python -exit flow/check_floorplan.py top $(BUILD)/$(TOP)/placed.odb

# layout pictures
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEFS = $(SRAM_LEF_DIR)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef,$(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
picture = VFB_ODB=$(BUILD)/$(1)/$(3).odb VFB_DEF=$(BUILD)/$(1)/$(3).def \
	  openroad -no_init -exit flow/scripts/write_def.tcl && \
	klayout -b -r flow/layout_image.py -rd def=$(BUILD)/$(1)/$(3).def \
	  -rd lefs=$(PLATFORM_DIR)/lef/sg13g2_tech.lef,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef,$(SRAM_LEFS)$(2) \
	  -rd layers=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$(BUILD)/$(1)/$(3).png

# PICTURE = placed or final
PICTURE ?= placed
.PHONY: picture-partition picture-top
picture-partition:
	$(call picture,$(PARTITION),,$(PICTURE))

picture-top:
	$(call picture,$(TOP),$(comma)$(BUILD)/$(PARTITION)/$(PARTITION).lef,$(PICTURE))

# synthesis of both levels at each lane count, for the cell counts only
# The top's LANES is a localparam that must follow the partition's default, so its
# build copy turns it into a parameter first; the RTL itself is not touched.
LANES_BUILD = $(BUILD)/lanes
.PHONY: cell-counts
cell-counts:
	mkdir -p $(LANES_BUILD)
	sed 's/^\(\s*\)localparam int LANES =/\1parameter int LANES =/' rtl/vfb_top.sv > $(LANES_BUILD)/vfb_top.sv
	for lanes in 1 2; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(PARTITION)/config.mk WORK_HOME=$(LANES_BUILD)/$(PARTITION)_$$lanes \
	    LANES=$$lanes synth || exit 1; \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(LANES_BUILD)/$(TOP)_$$lanes \
	    VERILOG_FILES="$(LANES_BUILD)/vfb_top.sv $(filter-out %/vfb_top.sv,$(wildcard $(CURDIR)/rtl/*.sv))" \
	    VERILOG_TOP_PARAMS="LANES $$lanes" synth || exit 1; \
	done
	grep -h "FLW-0904" $(LANES_BUILD)/*/logs/ihp-sg13g2/*/base/1_synth.log

# continuous integration
# Each signoff run gets a folder of its own, because a run empties its folder first.
SIGNOFF_OUT = build/signoff
.PHONY: test test-model test-function test-flow test-early synth-top-early
test: test-model test-function test-flow test-early

test-model:
	$(PYTHON) -m pytest -q tests

# coverage joined these checks at RTL freeze
FUNCTION_CHECKS = lock,design,bench,mutants,coverage
test-function:
	signoff run signoff/$(PARTITION).toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/function-$(PARTITION)
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/function-$(TOP)

test-flow: place-partition
	$(MAKE) --no-print-directory check-floorplan-partition

# The top's early netlist is synthesized before the partition has views, in a folder
# of its own, so CI need not route the partition.
TOP_EARLY = $(TOP)_early
synth-top-early:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(BUILD)/$(TOP_EARLY) \
	  VFB_PARTITION_VIEWS=0 $(BUILD)/$(TOP_EARLY)/results/ihp-sg13g2/$(TOP)/base/1_2_yosys.v
	cp -p $(BUILD)/$(TOP_EARLY)/results/ihp-sg13g2/$(TOP)/base/1_2_yosys.v $(BUILD)/$(TOP_EARLY)/synth.v

test-early: test-flow synth-top-early
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/placed.odb \
	  --out $(SIGNOFF_OUT)/early-$(PARTITION)
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP_EARLY)/synth.v \
	  --out $(SIGNOFF_OUT)/early-$(TOP)

# sign-off of every level from a clean checkout, then the project's own checks; every
# step runs, and the target fails if any of them failed. The partition's sign-off run and
# own checks go on while the top is built, their output in $(SIGNOFF_OUT)/partition.log.
# The top's strict antenna count, the longest of its own checks, runs beside its sign-off
# run, its output in $(SIGNOFF_OUT)/antenna-top.log, and the other checks follow, three
# at a time.
.PHONY: signoff
PARTITION_OWN_CHECKS = scan-partition four-state-partition antenna-partition
TOP_OWN_CHECKS = scan-top four-state-top flat-timing gating-share activity-power \
  antenna-top views pin-order
OWN_CHECKS = $(PARTITION_OWN_CHECKS) $(TOP_OWN_CHECKS)
# The top's run holds up to about 41 GB at three jobs. At two, with a strict antenna count
# beside it, the machine of 47 GB read at most 40 GB in use (runs/top-pin-buffers.rst).
SIGNOFF_TOP_JOBS ?= 2
# SIGNOFF_ARGS = --release judges both levels by the release bars, where nothing may be open.
SIGNOFF_ARGS ?=
SIGNOFF_PARTITION_JOBS ?= 4
signoff: eco-partition abstract-partition
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	{ pstatus=0; \
	  signoff run signoff/$(PARTITION).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_PARTITION_JOBS) \
	    --out $(SIGNOFF_OUT)/$(PARTITION) || pstatus=1; \
	  for check in $(PARTITION_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || pstatus=1; \
	  done; \
	  exit $$pstatus; } > $(SIGNOFF_OUT)/partition.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory eco-top || status=1; \
	wait $$partition || status=1; \
	cat $(SIGNOFF_OUT)/partition.log; \
	$(MAKE) --no-print-directory antenna-top > $(SIGNOFF_OUT)/antenna-top.log 2>&1 & antenna=$$!; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_TOP_JOBS) --out $(SIGNOFF_OUT)/$(TOP) || status=1; \
	wait $$antenna || status=1; \
	cat $(SIGNOFF_OUT)/antenna-top.log; \
	$(MAKE) --no-print-directory -k -j 3 $(filter-out antenna-top,$(TOP_OWN_CHECKS)) || status=1; \
	exit $$status

# the power report reads the activity runs
.PHONY: activity-power
activity-power:
	$(MAKE) --no-print-directory activity
	$(MAKE) --no-print-directory power-report

# the project's own gate-level checks
.PHONY: scan-partition scan-top four-state-partition four-state-top verify-self-test
scan-partition:
	$(PYTHON) verify/scan_shift.py --level partition

scan-top:
	$(PYTHON) verify/scan_shift.py --level top

four-state-partition:
	$(PYTHON) verify/four_state.py --level partition

four-state-top:
	$(PYTHON) verify/four_state.py --level top

# each check fed bad copies of the placed partition, all of which must fail
verify-self-test:
	$(PYTHON) verify/scan_shift.py --level partition --self-test --netlist $(BUILD)/$(PARTITION)/placed.odb
	$(PYTHON) verify/four_state.py --level partition --self-test --netlist $(BUILD)/$(PARTITION)/placed.odb

# activity of the testbench's workload, idle and half runs on the final netlists, with
# the SRAM enable check, and the share of flops behind clock gates
.PHONY: activity gating-share activity-self-test
activity:
	$(PYTHON) verify/activity.py simulate

gating-share:
	$(PYTHON) verify/activity.py gating

activity-self-test:
	$(PYTHON) verify/activity.py self-test

# power of the three runs and their ratios, and the static drop of both levels at each
# load and at 1.25 times the workload
.PHONY: power-report check-power-report
power-report:
	$(PYTHON) verify/power_report.py all --jobs 2

check-power-report: power-report
	$(PYTHON) verify/power_report.py all --self-test

# flat timing of both levels from the routed netlists and parasitics
.PHONY: flat-timing check-flat-timing
flat-timing:
	$(PYTHON) verify/flat_timing.py --jobs 2

check-flat-timing:
	$(PYTHON) verify/flat_timing.py --self-test

# antenna rules on each level's GDS, a diode counting only from the layer that joins it
.PHONY: antenna-partition antenna-top check-antenna
antenna-partition:
	$(PYTHON) verify/antenna_strict.py --gds $(BUILD)/$(PARTITION)/final.gds --top $(PARTITION) \
	  --out $(BUILD)/verify/antenna-partition

antenna-top:
	$(PYTHON) verify/antenna_strict.py --gds $(BUILD)/$(TOP)/final.gds --top $(TOP) \
	  --out $(BUILD)/verify/antenna-top

check-antenna:
	$(PYTHON) verify/antenna_strict.py --self-test

# timing of a saved stage by corner, e.g. make timing-partition STAGE=4_cts
STAGE ?= 3_place
.PHONY: timing-partition timing-top
timing-partition:
	$(call orfs,$(PARTITION)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	  VFB_STAGE=$(STAGE) RUN_LOG_NAME_STEM=timing_$(STAGE)

timing-top:
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl \
	  VFB_STAGE=$(STAGE) RUN_LOG_NAME_STEM=timing_$(STAGE)

# one timing path of a variant's final database on its own extraction, e.g.
# make path-top VARIANT=eco5 FROM='u_line_sum/step[2]$$_DFF_PN0_/CLK' TO='u_line_sum/pair_low[16]$$_DFF_P_/D'
TRACE_MODE ?= func
TRACE_CORNER ?= slow
TRACE_DELAY ?= max
path_report = $(call orfs,$(1)) FLOW_VARIANT=$(VARIANT) CORNERS=$(TRACE_CORNER) run \
  RUN_SCRIPT=$(CURDIR)/flow/scripts/path_report.tcl VFB_MODE=$(TRACE_MODE) VFB_DELAY=$(TRACE_DELAY) \
  VFB_FROM='$(subst $$,$$$$,$(FROM))' VFB_TO='$(subst $$,$$$$,$(TO))' RUN_LOG_NAME_STEM=path_$(TRACE_MODE)_$(TRACE_CORNER)
.PHONY: path-partition path-top
path-partition:
	$(call path_report,$(PARTITION))

path-top:
	$(call path_report,$(TOP))

# clock latency of every sink at the slow corner, with the cells on its path, e.g.
# make clock-report-top STAGE=4_cts
.PHONY: clock-report-partition clock-report-top
clock-report-partition:
	$(call orfs,$(PARTITION)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
	  VFB_STAGE=$(STAGE) RUN_LOG_NAME_STEM=clock_$(STAGE)

clock-report-top:
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
	  VFB_STAGE=$(STAGE) RUN_LOG_NAME_STEM=clock_$(STAGE)

# clock arrival of the top's port registers against their clock's mean, in each mode at
# each corner, e.g. make port-skew-top STAGE=4_cts
PORT_SKEW_MODES = func mbist shift
port_skew = $(call orfs,$(TOP)) CORNERS=$(2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_skew.tcl \
  VFB_STAGE=$(STAGE) VFB_MODE=$(1) RUN_LOG_NAME_STEM=port_skew_$(STAGE)_$(1)_$(2)
.PHONY: port-skew-top check-port-skew
port-skew-top:
	status=0; \
	for mode in $(PORT_SKEW_MODES); do \
	  for corner in slow typ fast; do \
	    $(call port_skew,$$mode,$$corner) || status=1; \
	  done; \
	done; \
	exit $$status

# one core port register delayed by a chain of buffers must fail the check
check-port-skew:
	if $(call port_skew,func,slow) VFB_PORT_SKEW_SELF_TEST=1; then \
	  echo "check-port-skew: the delayed register passed"; exit 1; \
	fi
	grep -q "FLW-0996" $(BUILD)/$(TOP)/logs/ihp-sg13g2/$(TOP)/base/port_skew_$(STAGE)_func_slow.log
	@echo "check-port-skew: the delayed register failed as it must"

# clock tree levels and sink latency, rising and falling, at each corner in a session of
# its own, e.g. make clock-levels-partition STAGE=4_cts
# The flow's run target ends in tee, which hides a failure, so the closing line is looked for.
.PHONY: clock-levels-partition
clock-levels-partition:
	for corner in slow fast; do \
	  $(call orfs,$(PARTITION)) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_levels.tcl \
	    VFB_STAGE=$(STAGE) RUN_LOG_NAME_STEM=clock_levels_$(STAGE)_$$corner || exit 1; \
	  grep -q FLW-0989 $(BUILD)/$(PARTITION)/logs/ihp-sg13g2/$(PARTITION)/base/clock_levels_$(STAGE)_$$corner.log \
	    || { echo "clock levels at $$corner did not finish"; exit 1; }; \
	done

# hand-off
# Views of both levels from their final databases into build/views, and the pin order as
# built into doc/pin_order.rst. Both follow the sign-off runs in make signoff.
.PHONY: views check-views pin-order check-pin-order

views:
	$(PYTHON) flow/views.py --threads $(NUM_CORES)

check-views:
	$(PYTHON) flow/views.py --self-test

pin-order:
	openroad -python -no_splash -exit flow/pin_order.py

check-pin-order:
	openroad -python -no_splash -exit flow/pin_order.py --self-test

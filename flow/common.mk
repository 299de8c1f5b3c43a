# Settings shared by the three levels, included at the end of each config.mk

CSVP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CSVP_BUILD ?= $(CSVP_ROOT)/build
CSVP_SCRIPTS = $(CSVP_ROOT)/flow/scripts
export CSVP_ROOT

export PLATFORM = asap7

# Constraints
# Until a level has its own constraints, the Makefile writes a clock-only
# file into the build folder.
ifneq ($(wildcard $(CSVP_ROOT)/constraints/$(DESIGN_NAME).sdc),)
  export SDC_FILE = $(CSVP_ROOT)/constraints/$(DESIGN_NAME).sdc
else
  export SDC_FILE = $(CSVP_BUILD)/$(DESIGN_NAME)/clocks.sdc
endif
export ABC_CLOCK_PERIOD_IN_PS = 889

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(CSVP_SCRIPTS)/synth_canonicalize.tcl

# Register files
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0

# Floorplan, from flow/scripts/floorplan.py
CSVP_FLOORPLAN_DIR = $(CSVP_BUILD)/floorplan
export CSVP_FLOORPLAN = $(CSVP_FLOORPLAN_DIR)/$(DESIGN_NAME).tcl
-include $(CSVP_FLOORPLAN_DIR)/$(DESIGN_NAME).mk

export MACRO_PLACEMENT_TCL = $(CSVP_SCRIPTS)/macro_place.tcl
export IO_CONSTRAINTS = $(CSVP_SCRIPTS)/pin_place.tcl
export PRE_PDN_TCL = $(CSVP_SCRIPTS)/scan_swap.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(CSVP_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(CSVP_SCRIPTS)/place_report.tcl
export CSVP_PLACE_REPORT = $(CSVP_SCRIPTS)/place_report.tcl

# Clock tree. Repair waits for POST_CTS_TCL, which reads the SDC again so
# that the port budgets count from the built tree. SDC_FILE is unset in
# that stage, so the path goes under a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(CSVP_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(CSVP_SCRIPTS)/cts_post.tcl
export CSVP_SDC = $(SDC_FILE)
export CSVP_STAGE_REPORT = $(CSVP_SCRIPTS)/stage_report.tcl

# Layer whose resistance the tree builder assumes for clock wires
# (cts_pre.tcl). A partition sets its own.
export CSVP_CLOCK_WIRE_LAYER ?= M5

# Hold margin of the back end's repairs. The floorplan stage's settings hold
# HOLD_SLACK_MARGIN, which only its setup repair reads, so the hooks pass
# this value to the repairs after the tree and after global routing. Inside
# the top, a block's hold reads 4 to 6 ps worse than alone, so the
# partitions set a margin of their own.
export CSVP_HOLD_MARGIN ?= 10

# Leaf nets of the tree split when their sinks span more than
# CSVP_LEAF_SPAN um or are estimated over CSVP_LEAF_SLEW ps at the slow
# corner, into groups of at most CSVP_LEAF_GROUP_SPAN um (clock_leaves.tcl).
# Clock gates in CSVP_GATE_DELAYS (instance, ps) are clocked later. Clock
# gates in CSVP_GATE_CLONES are cloned before the tree, one copy for each
# group of their registers of at most CSVP_GATE_CLONE_SPAN um and
# CSVP_GATE_CLONE_SINKS pins.
export CSVP_LEAF_SPAN ?= 45
export CSVP_LEAF_GROUP_SPAN ?= 25
export CSVP_LEAF_SLEW ?= 65
export CSVP_GATE_DELAYS ?=
export CSVP_GATE_CLONES ?=
# Cell of every clock gate (clock_leaves.tcl): SLVT, for its enable's setup
export CSVP_GATE_MASTER ?= ICGx1_ASAP7_75t_SL
export CSVP_GATE_CLONE_SPAN ?= 30
export CSVP_GATE_CLONE_SINKS ?= 32
# Clock gates whose registers' mean lies more than this many ps from their
# clock's register mean move to another tap (clock_leaves.tcl)
export CSVP_GATE_AIM_TOLERANCE ?= 20

# Delay of a register file's clock trunk and buffer from their tap, in ps at
# the slow corner (cts_post.tcl). The fifth round measured 119 to 145 ps
# (tokenizer: tap at 234.1 ps, write clocks at 352.8 to 378.7 ps).
export CSVP_MACRO_CLOCK_PATH = 140
# and the register files are aimed again, up to CSVP_MACRO_CLOCK_ROUNDS
# times in all, while one is more than CSVP_MACRO_CLOCK_TOLERANCE ps off
# the registers' mean
export CSVP_MACRO_CLOCK_TOLERANCE ?= 10
export CSVP_MACRO_CLOCK_ROUNDS ?= 3

# Setup margin of the repair on the routed database (eco.tcl), in ps: the
# reroute of the repaired nets takes back a little
export CSVP_ECO_SETUP_MARGIN ?= 5
# and splits clock leaves whose routed slew at the slow corner exceeds this
# (ps): the clock-pin limit is 60 ps at the typical corner
export CSVP_ECO_LEAF_SLEW ?= 65
# and splits signal nets whose routed slew at a load exceeds this (ps, any
# corner; the libraries' limit is 320 ps), which repair_design finds and
# leaves as they are
export CSVP_ECO_SPLIT_SLEW ?= 280
export CSVP_SPLIT_BUFFER ?= BUFx12f_ASAP7_75t_R
# and moves registers on port paths further than this (ps, slow corner)
# from their clock's register mean to another tap (port_registers.tcl):
# sign-off holds them within 5% of the period, 44.45 ps
export CSVP_PORT_AIM_TOLERANCE ?= 30
# Input ports that the function mode holds by case analysis: they are on no
# port path there
export CSVP_PORT_AIM_CONSTANT ?= scan_en
# A level that sets CSVP_PORT_AIM_STEP (um) moves them to a chain of tree
# buffers at most that far apart, the candidates timed with their wires
# (port_registers.tcl): CSVP_PORT_AIM_TRIED taps built and timed for each
# group, each wire CSVP_PORT_AIM_DETOUR times its Manhattan length (the
# ninth round's top: 31.8 ps over 127 um and 8.5 ps over 62 um in the
# SPEF, where the clock wire layer's Elmore delay into a 1 fF pin gives
# 29.4 and 7.6 ps over the Manhattan length, 32.2 and 8.3 over 1.05 times it)
export CSVP_PORT_AIM_TRIED ?= 6
export CSVP_PORT_AIM_DETOUR ?= 1.05

# Repairs of slew aim this far (percent) under the Liberty limit, because
# the routed wires' slews came out up to 24% over the placed estimates (run
# record "Third back-end round": 19 pins over at the top, 41 in the bank)
export SLEW_MARGIN ?= 20

# Global and detailed routing, fill before detailed routing. A level that
# sets CSVP_MACRO_STRAP_PITCH gets M5 straps over its register files first
# (pdn_macro_straps.tcl), from its own grid script.
export PRE_GLOBAL_ROUTE_TCL = $(CSVP_SCRIPTS)/grt_pre.tcl
export CSVP_PDN_TCL = $(PDN_TCL)
export POST_GLOBAL_ROUTE_TCL = $(CSVP_SCRIPTS)/grt_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(CSVP_SCRIPTS)/route_pre.tcl

# Finish, with the final SPEF read for each corner
export POST_FINAL_REPORT_TCL = $(CSVP_SCRIPTS)/final_post.tcl

# Views at the typical corner
export CSVP_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)

# The back-end stages write reports of their own (stage_report.tcl), so the
# stock metrics, which time every path again, are skipped there.
ifneq ($(filter do-4_1_cts do-5_1_grt do-5_2_route do-6_report,$(MAKECMDGOALS)),)
  export SKIP_REPORT_METRICS = 1
endif

# Restart a stage when its own files or settings change
CSVP_STAGE_FILES_synth = $(SYNTH_CANONICALIZE_TCL)
CSVP_STAGE_FILES_floorplan = $(CSVP_FLOORPLAN) $(IO_CONSTRAINTS) $(SDC_FILE)
CSVP_STAGE_FILES_place = $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)

CSVP_STAGE_SETTINGS_synth = DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_ARGS \
  SYNTH_BLACKBOXES ADDER_MAP_FILE ABC_AREA ASAP7_USE_VT CORNER DONT_USE_CELLS
CSVP_STAGE_SETTINGS_floorplan = DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PLACE_HALO \
  CORNERS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PDN_TCL MAKE_TRACKS
CSVP_STAGE_SETTINGS_place = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN SLEW_MARGIN \
  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT
CSVP_STAGE_FILES_cts = $(PRE_CTS_TCL) $(POST_CTS_TCL) $(CSVP_STAGE_REPORT) $(CSVP_SCRIPTS)/clock_leaves.tcl
CSVP_STAGE_FILES_grt = $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(CSVP_STAGE_REPORT) \
  $(CSVP_SCRIPTS)/pdn_macro_straps.tcl
CSVP_STAGE_FILES_route = $(PRE_DETAIL_ROUTE_TCL)
CSVP_STAGE_FILES_final = $(POST_FINAL_REPORT_TCL) $(CSVP_STAGE_REPORT)
CSVP_STAGE_SETTINGS_cts = SKIP_CTS_REPAIR_TIMING CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
  CTS_BUF_DISTANCE CSVP_CLOCK_WIRE_LAYER CSVP_HOLD_MARGIN CSVP_MACRO_CLOCK_PATH CSVP_MACRO_CLOCK_TOLERANCE \
  CSVP_MACRO_CLOCK_ROUNDS CSVP_HOLD_CELLS CSVP_MAX_BUFFER_PERCENT \
  CSVP_LEAF_SPAN CSVP_LEAF_GROUP_SPAN CSVP_LEAF_SLEW CSVP_GATE_DELAYS \
  CSVP_GATE_CLONES CSVP_GATE_CLONE_SPAN CSVP_GATE_CLONE_SINKS CSVP_GATE_AIM_TOLERANCE \
  CSVP_GATE_MASTER
CSVP_STAGE_SETTINGS_grt = CSVP_HOLD_MARGIN SLEW_MARGIN CSVP_GRT_SLEW_MARGIN SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT \
  GLOBAL_ROUTE_ARGS CSVP_MACRO_STRAP_PITCH CSVP_GRT_LAYER_ADJUSTMENT
CSVP_STAGE_SETTINGS_route = FILL_CELLS DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT

# Views and queries run with settings of their own (one corner, for one), so
# they leave the stamps alone.
ifneq ($(OBJECTS_DIR),)
ifeq ($(filter do-generate_abstract print-%,$(MAKECMDGOALS)),)
csvp_settings = $(foreach name,$(CSVP_STAGE_SETTINGS_$(1)),$(name)=$(strip $($(name))))
csvp_settings_file = $(OBJECTS_DIR)/settings_$(1).txt
$(shell mkdir -p $(OBJECTS_DIR))
$(foreach stage,synth floorplan place cts grt route,\
  $(if $(filter-out $(file <$(call csvp_settings_file,$(stage))),$(call csvp_settings,$(stage)))$(filter-out $(call csvp_settings,$(stage)),$(file <$(call csvp_settings_file,$(stage)))),\
    $(file >$(call csvp_settings_file,$(stage)),$(call csvp_settings,$(stage)))))

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(call csvp_settings_file,synth) $(CSVP_STAGE_FILES_synth)
$(RESULTS_DIR)/2_1_floorplan.odb: $(call csvp_settings_file,floorplan) $(CSVP_STAGE_FILES_floorplan)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(CSVP_FLOORPLAN) $(MACRO_PLACEMENT_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(CSVP_FLOORPLAN) $(PDN_TCL) $(PRE_PDN_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(call csvp_settings_file,place) $(POST_GLOBAL_PLACE_TCL) $(CSVP_PLACE_REPORT)
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(call csvp_settings_file,cts) $(CSVP_STAGE_FILES_cts)
$(RESULTS_DIR)/5_1_grt.odb: $(call csvp_settings_file,grt) $(CSVP_STAGE_FILES_grt)
$(RESULTS_DIR)/5_2_route.odb: $(call csvp_settings_file,route) $(CSVP_STAGE_FILES_route)
$(LOG_DIR)/6_report.log: $(CSVP_STAGE_FILES_final)
endif
endif

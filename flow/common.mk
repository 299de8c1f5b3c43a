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

# Restart a stage when its own files or settings change
CSVP_STAGE_FILES_synth = $(SYNTH_CANONICALIZE_TCL)
CSVP_STAGE_FILES_floorplan = $(CSVP_FLOORPLAN) $(IO_CONSTRAINTS) $(SDC_FILE)
CSVP_STAGE_FILES_place = $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)

CSVP_STAGE_SETTINGS_synth = DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_ARGS \
  SYNTH_BLACKBOXES ADDER_MAP_FILE ABC_AREA ASAP7_USE_VT CORNER DONT_USE_CELLS
CSVP_STAGE_SETTINGS_floorplan = DIE_AREA CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MACRO_PLACE_HALO \
  CORNERS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PDN_TCL MAKE_TRACKS
CSVP_STAGE_SETTINGS_place = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT

# Views and queries run with settings of their own (one corner, for one), so
# they leave the stamps alone.
ifneq ($(OBJECTS_DIR),)
ifeq ($(filter do-generate_abstract print-%,$(MAKECMDGOALS)),)
csvp_settings = $(foreach name,$(CSVP_STAGE_SETTINGS_$(1)),$(name)=$(strip $($(name))))
csvp_settings_file = $(OBJECTS_DIR)/settings_$(1).txt
$(shell mkdir -p $(OBJECTS_DIR))
$(foreach stage,synth floorplan place,\
  $(if $(filter-out $(file <$(call csvp_settings_file,$(stage))),$(call csvp_settings,$(stage)))$(filter-out $(call csvp_settings,$(stage)),$(file <$(call csvp_settings_file,$(stage)))),\
    $(file >$(call csvp_settings_file,$(stage)),$(call csvp_settings,$(stage)))))

$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(call csvp_settings_file,synth) $(CSVP_STAGE_FILES_synth)
$(RESULTS_DIR)/2_1_floorplan.odb: $(call csvp_settings_file,floorplan) $(CSVP_STAGE_FILES_floorplan)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(CSVP_FLOORPLAN) $(MACRO_PLACEMENT_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(CSVP_FLOORPLAN) $(PDN_TCL) $(PRE_PDN_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(call csvp_settings_file,place) $(POST_GLOBAL_PLACE_TCL) $(CSVP_PLACE_REPORT)
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
endif
endif

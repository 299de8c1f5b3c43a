# Top level, with the tokenizer and the banks as hardened blocks
export DESIGN_NAME = csvp

CSVP_RTL = $(CSVP_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(CSVP_RTL)/*.sv))
export SYNTH_BLACKBOXES = csvp_tokenizer csvp_bank

# The partitions' register files, which slang resolves inside the black boxes
export MACROS = fakeregfile_64x64 fakeregfile_128x64

# Partitions as hardened blocks, from the base variant of each. A partition
# is read from its views once they exist (views/, with the insertion delay
# of its own clock tree, from the routed database or early from the global
# route, as views/SOURCE says), and from the views of its placed database
# until then (results/, with an ideal clock).
PARTITIONS = csvp_tokenizer csvp_bank
PARTITION_VARIANT ?= base
partition_results = $(CSVP_BUILD)/$(1)/$(PARTITION_VARIANT)/results
partition_views = $(CSVP_BUILD)/$(1)/$(PARTITION_VARIANT)/views
partition_routed = $(wildcard $(call partition_views,$(1))/$(1)_SS.lib)
partition_lef = $(if $(call partition_routed,$(1)),$(call partition_views,$(1)),$(call partition_results,$(1)))/$(1).lef
partition_lib = $(if $(call partition_routed,$(1)),$(call partition_views,$(1))/$(1)_$(2).lib,$(call partition_results,$(1))/$(1)_$(3).lib)
export ADDITIONAL_LEFS += $(foreach block,$(PARTITIONS),$(call partition_lef,$(block)))
BLOCK_SLOW_LIBS = $(foreach block,$(PARTITIONS),$(call partition_lib,$(block),SS,slow))
BLOCK_FAST_LIBS = $(foreach block,$(PARTITIONS),$(call partition_lib,$(block),FF,fast))
BLOCK_TYPICAL_LIBS = $(foreach block,$(PARTITIONS),$(if $(call partition_routed,$(block)),$(call partition_views,$(block))/$(block)_TT.lib))

export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(CSVP_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(CSVP_SCRIPTS)/top_pdn_pins.tcl

# The crossbar's rank gate is cloned, a copy for each group of its
# registers (clock_leaves.tcl): as one gate at the top of the tree it is
# about 250 ps ahead of its 736 registers, and its enable from the banks'
# stall missed by 49.9 ps at sign-off (run record "Third back-end round");
# clocked 72 ps later in the fourth round, it moved its registers with it,
# and their scan inputs missed hold by up to 101.4 ps before repair (run
# record "Fourth back-end round"). The other wide gates of the spine stay
# single: with all 20 gates over 100 registers cloned (477 copies), their
# enables from the banks' stall, broadcast to the copies, missed by
# 143.7 ps after the tree against 113.6 ps single (run record "Fifth
# back-end round").
export CSVP_GATE_CLONES = u_xbar_rank.u_stage_gate.u_icg

# Port registers off the mean move to chains of tree buffers, timed with
# their wires (port_registers.tcl): the ninth round's single buffers,
# counted without their wires, left u_port_stage's registers in the east
# channel 150 ps after the mean (run record "Ninth back-end round"). 100 um
# is near the spacing at which a BUFx12 and its M5 wire take least time a um.
export CSVP_PORT_AIM_STEP = 100

# Setup margin of the repair on the routed database, as the bank's: the
# tenth round's top met setup by +1.5 ps at sign-off on
# m_axis_status_tready into u_status_queue.out_data[0], whose path keeps
# three hold buffers (153 ps at SS) that its hold at FF no longer needs
# (41 ps of hold slack through them), and which the repair left alone at
# its 5 ps margin
export CSVP_ECO_SETUP_MARGIN = 15

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Spine cells out of the die-edge channels before the chains are stitched
export POST_GLOBAL_PLACE_TCL = $(CSVP_SCRIPTS)/top_global_place.tcl
ifneq ($(OBJECTS_DIR),)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
endif

$(RESULTS_DIR)/1_synth.odb: $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)

# Back end
# cts_pre.tcl takes the partitions' clock pins off the net like register
# files, and top_cts_post.tcl hangs each back on the register tree near the
# pin, ahead of the registers' mean by the insertion delay of its view. New
# views of a partition restart the back end from the clock tree.
export POST_CTS_TCL = $(CSVP_SCRIPTS)/top_cts_post.tcl
# Margin for the wire from the tree to a partition's clock pin, in ps, when
# the top's registers are delayed to the partitions' insertion
export CSVP_TOP_CLOCK_MARGIN = 30
# Partitions' clock lines (top_cts_post.tcl): buffer, spacing in um and
# delay a stage at the slow corner in ps. With BUFx12 every 40 um the first
# run measured about 40 ps a stage, which put the banks' lines at 4 to 8
# stages and 300 to 320 ps, and the top's registers 14 chain buffers late.
export CSVP_TOP_LINE_BUFFER = BUFx16f_ASAP7_75t_L
export CSVP_TOP_LINE_STEP = 80
export CSVP_TOP_LINE_STAGE_DELAY = 40
ifneq ($(OBJECTS_DIR),)
$(RESULTS_DIR)/4_1_cts.odb: $(POST_CTS_TCL) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)
endif

# M8 and M9 have no resistance in the platform, which stops the final drop
# analysis (PSM-0021)
export PRE_FINAL_REPORT_TCL = $(CSVP_SCRIPTS)/top_final_pre.tcl

# Partitions' layouts for the GDS merge. A partition that has no routed
# layout yet is left empty in the top's GDS, with a warning, so that the
# rest of the top can still be streamed and checked.
PARTITION_GDS = $(foreach block,$(PARTITIONS),$(call partition_views,$(block))/$(block).gds)
export ADDITIONAL_GDS += $(wildcard $(PARTITION_GDS))
MISSING_GDS_BLOCKS = $(foreach block,$(PARTITIONS),\
  $(if $(wildcard $(call partition_views,$(block))/$(block).gds),,$(block)))
ifneq ($(strip $(MISSING_GDS_BLOCKS)),)
  export GDS_ALLOW_EMPTY := $(GDS_ALLOW_EMPTY)|$(subst $(eval) ,|,$(strip $(MISSING_GDS_BLOCKS)))
  ifneq ($(filter do-gds-merged gds finish,$(MAKECMDGOALS)),)
    $(warning The top's GDS holds no layout of $(strip $(MISSING_GDS_BLOCKS)): no routed views)
  endif
endif

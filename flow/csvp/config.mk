# Top level, with the tokenizer and the banks as hardened blocks
export DESIGN_NAME = csvp

CSVP_RTL = $(CSVP_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(CSVP_RTL)/*.sv))
export SYNTH_BLACKBOXES = csvp_tokenizer csvp_bank

# The partitions' register files, which slang resolves inside the black boxes
export MACROS = fakeregfile_64x64 fakeregfile_128x64

# Partitions as hardened blocks, from the base variant of each
PARTITIONS = csvp_tokenizer csvp_bank
PARTITION_VARIANT ?= base
partition_results = $(CSVP_BUILD)/$(1)/$(PARTITION_VARIANT)/results
export ADDITIONAL_LEFS += $(foreach block,$(PARTITIONS),$(call partition_results,$(block))/$(block).lef)
BLOCK_SLOW_LIBS = $(foreach block,$(PARTITIONS),$(call partition_results,$(block))/$(block)_slow.lib)
BLOCK_FAST_LIBS = $(foreach block,$(PARTITIONS),$(call partition_results,$(block))/$(block)_fast.lib)

export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(CSVP_SCRIPTS)/pdn_top.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Spine cells out of the die-edge channels before the chains are stitched
export POST_GLOBAL_PLACE_TCL = $(CSVP_SCRIPTS)/top_global_place.tcl
ifneq ($(OBJECTS_DIR),)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
endif

$(RESULTS_DIR)/1_synth.odb: $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)

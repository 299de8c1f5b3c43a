# Tokenizer partition
export DESIGN_NAME = csvp_tokenizer

CSVP_RTL = $(CSVP_ROOT)/rtl
export VERILOG_FILES = $(CSVP_RTL)/csvp_pkg.sv $(CSVP_RTL)/csvp_clock_gate.sv \
  $(CSVP_RTL)/csvp_sync.sv $(CSVP_RTL)/csvp_sram_64x64.sv $(CSVP_RTL)/csvp_input_queue.sv \
  $(sort $(wildcard $(CSVP_RTL)/csvp_tokenizer*.sv))

export MACROS = fakeregfile_64x64

export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(CSVP_SCRIPTS)/pdn_partition.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

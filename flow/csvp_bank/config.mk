# Column-bank partition
export DESIGN_NAME = csvp_bank

CSVP_RTL = $(CSVP_ROOT)/rtl
export VERILOG_FILES = $(CSVP_RTL)/csvp_pkg.sv $(CSVP_RTL)/csvp_clock_gate.sv \
  $(CSVP_RTL)/csvp_skid.sv $(CSVP_RTL)/csvp_sram_128x64.sv \
  $(sort $(wildcard $(CSVP_RTL)/csvp_bank*.sv))

export MACROS = fakeregfile_128x64

export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(CSVP_SCRIPTS)/pdn_partition.tcl

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Back end: M5 straps over the register files, at four pairs a macro
export CSVP_MACRO_STRAP_PITCH = 2.16

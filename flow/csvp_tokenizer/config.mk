# Tokenizer partition
export DESIGN_NAME = csvp_tokenizer

CSVP_RTL = $(CSVP_ROOT)/rtl
export VERILOG_FILES = $(CSVP_RTL)/csvp_pkg.sv $(CSVP_RTL)/csvp_clock_gate.sv \
  $(CSVP_RTL)/csvp_sync.sv $(CSVP_RTL)/csvp_sram_64x64.sv $(CSVP_RTL)/csvp_input_queue.sv \
  $(sort $(wildcard $(CSVP_RTL)/csvp_tokenizer*.sv))

export MACROS = fakeregfile_64x64

export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(CSVP_SCRIPTS)/pdn_partition.tcl

# Clock tree: small leaf clusters and buffered trunks, with clock wires
# estimated on M3. With the builder's defaults (clusters by the buffer's
# capacitance, wires on M5) the routed leaves of the input queue's gated
# entries reached 77 ps of slew at the typical corner over 25 x 50 um, and
# the bank's long branches came out 100 to 140 ps late after global routing
# (run record "Partitions from placement to GDS").
export CSVP_CLOCK_WIRE_LAYER = M3
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
export CTS_BUF_DISTANCE = 40

# Back end
# Hold repair after the tree may use the platform's delay cells, and more
# buffers than the resizer's default of 20% of the instances. The chains'
# short links and the input queue's write pins need about 4,300 buffers
# without them, which the default stops at (RSZ-0060).
export CSVP_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export CSVP_MAX_BUFFER_PERCENT = 35

# M5 straps over the register files, at four pairs a macro
export CSVP_MACRO_STRAP_PITCH = 2.16

# Hold margin of the repairs after the tree and after global routing: the
# routed fourth round ended at +2.2 ps (tokenizer) and -2.2 ps (bank) at FF
# from a margin of 10 ps, and inside the top a block's hold reads a few ps
# worse than alone
export CSVP_HOLD_MARGIN = 16

# The stage settings files are written as common.mk is read, so the
# level's own settings come first.
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

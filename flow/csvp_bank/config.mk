# Column-bank partition
export DESIGN_NAME = csvp_bank

CSVP_RTL = $(CSVP_ROOT)/rtl
export VERILOG_FILES = $(CSVP_RTL)/csvp_pkg.sv $(CSVP_RTL)/csvp_clock_gate.sv \
  $(CSVP_RTL)/csvp_skid.sv $(CSVP_RTL)/csvp_sram_128x64.sv \
  $(sort $(wildcard $(CSVP_RTL)/csvp_bank*.sv))

export MACROS = fakeregfile_128x64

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

# The pass gate is clocked 72 ps later (clock_leaves.tcl). It sits at the
# top of the tree, about 300 ps ahead of the registers, so its enable from
# the reset register missed by 48 ps at sign-off, and a path into its
# registers by 26 ps (run record "Third back-end round").
export CSVP_GATE_DELAYS = u_pass_gate.u_icg 72

# Back end: M5 straps over the register files, at four pairs a macro
export CSVP_MACRO_STRAP_PITCH = 2.16

# Global routing with 20% of each layer held back rather than 25%. With the
# smaller leaf clusters the 25% run ended with 8 gcells over by one track,
# scattered over the packers (the router proposed 18%).
export CSVP_GRT_LAYER_ADJUSTMENT = 0.20

# The stage settings files are written as common.mk is read, so the
# level's own settings come first.
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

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

# The pass gate and the output gate are cloned, a copy for each group of
# their registers (clock_leaves.tcl). As single gates they sit near the top
# of the tree, about 300 ps ahead of their registers: the pass gate's enable
# missed by 48 ps at sign-off in the third round; clocked 72 ps later in the
# fourth, it moved its registers with it and their paths into the packers
# missed by 52.3 ps, and the output gate's enable from m_axis_col_tready
# left the pin too little of the top's budget (run record "Fourth back-end
# round").
export CSVP_GATE_CLONES = u_pass_gate.u_icg u_output.u_output_gate.u_icg

# Back end: M5 straps over the register files, at four pairs a macro
export CSVP_MACRO_STRAP_PITCH = 2.16

# Global routing with 20% of each layer held back rather than 25%. With the
# smaller leaf clusters the 25% run ended with 8 gcells over by one track,
# scattered over the packers (the router proposed 18%).
export CSVP_GRT_LAYER_ADJUSTMENT = 0.20

# Hold margin of the repairs after the tree and after global routing: the
# routed fourth round ended at +2.2 ps (tokenizer) and -2.2 ps (bank) at FF
# from a margin of 10 ps, and inside the top a block's hold reads a few ps
# worse than alone
export CSVP_HOLD_MARGIN = 16

# Setup margin of the repair on the routed database, in ps. From the
# common 5 ps, the eighth round's second pass repaired its 20 endpoints to
# +5.5 ps, and the route of the repaired nets took 7 ps back: sign-off read
# -1.5 ps on pass_count[13] into u_pass_gate.u_icg/ENA, as the seventh
# round's second pass had on pass_count[29] (-1.7 ps) (run record "Eighth
# back-end round")
export CSVP_ECO_SETUP_MARGIN = 15

# Port registers off the mean move to chains of tree buffers timed with
# their wires, as at the top. The single buffer, timed without its wire,
# moved the same register under g_packer[4]'s gate in the ninth round's
# second and third passes and left it 41.7 ps off the mean both times; on
# the second pass's bank the chain puts it 14.7 ps off, inside the 30 ps
# that ends the moves.
export CSVP_PORT_AIM_STEP = 100

# Slew repair after global routing 30% under the limit: with 20% (the
# placement's), 16 pins of the routed fourth round still reached up to
# 328.9 ps at SS against 320
export CSVP_GRT_SLEW_MARGIN = 30

# The stage settings files are written as common.mk is read, so the
# level's own settings come first.
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

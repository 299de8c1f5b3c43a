# Dungannon-CSVP tokenizer partition
include = "signoff/csvp_tokenizer.limits.toml"
name = "csvp_tokenizer-$variant"
design = "designs/csvp_tokenizer.json"

[vars]
variant = "base"

[files]
synth = "build/csvp_tokenizer/$variant/results/1_2_yosys.v"
odb = "build/csvp_tokenizer/$variant/results/6_final.odb"
gds = "build/csvp_tokenizer/$variant/results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/csvp_tokenizer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csvp_tokenizer.sdc"]

# Port budgets, as derived in Timing constraints, Partitions
[[timing.port]]
name = ["s_axis_*"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["in_reset"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["core_reset", "cfg_*", "xbar_stall"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["tok_*"]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.250]
output_ns = [0.0, 2.250]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# Input queue
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# Column buffers, simulated in the top's bench only
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_input_queue.write_pointer_gray", "u_input_queue.read_pointer_gray"]
reason = "Gray-coded queue pointers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input_queue.g_sideband*"]
reason = "sideband words are read only below the synchronized write pointer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
workload = "test=workload"

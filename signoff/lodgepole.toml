include = "signoff/lodgepole.limits.toml"
design = "design.json"
patience = 4

# ORFS results of FLOW_VARIANT base
[vars]
results = "build/flow/results/asap7/lodgepole/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/lodgepole.sdc"]
vars = { LODGEPOLE_MODE = "func" }

[[mode]]
name = "scan"
sdc = ["flow/constraints/lodgepole.sdc"]
vars = { LODGEPOLE_MODE = "scan" }

# SRAMs from the kit. The output banks simulate with our own model,
# which also checks their chip enables.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256_model.sv"]

# Power from the sustained workload, between its first start and its last done.
# The grid is fed over the block's M9 supply pins.
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flops after synthesis and the nine chains are stitched after global placement, so the RTL only declares the scan ports"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset pin is asserted asynchronously and released through its own lp_reset_synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["queue.write_gray", "queue.read_gray"]
reason = "the descriptor queue pointers cross as three-bit Gray counts through lp_synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_synchronizer.reset", "ring_reset_synchronizer.reset"]
reason = "each domain's synchronized reset is copied into the other domain through lp_synchronizer, so that both queue pointers are held at zero"

[[crossing]]
scheme = "synchroniser"
from = ["sequencer.core_busy", "sequencer.core_start_overflow"]
reason = "status bits that the ring returns in a status reply, through lp_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["queue.entries[*].entry_bytes"]
reason = "an entry is read on clk only after the write pointer that covers it has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["latency_monitor.read_stamp", "latency_monitor.bypass_stamp"]
reason = "the ring copies the latency stamps only while its synchronized busy bit is low, when the core holds them"

# Two variants of the layout share this configuration: base, release
# 1.0.1's outline, and compact (-D variant=compact), the same block in a
# smaller outline. Each variant's file holds its build's paths, its views
# and its own goals.
include = ["signoff/lodgepole.limits.toml", "signoff/lodgepole-$variant.toml"]
name = "lodgepole-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

# The flow's results; make signoff names the ECO's (-D results=...)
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

# A WS chain of 214 kernel rows, the only case that sets bits 7, 6 and 4 of nfy - 1
[[extra_bench]]
top = "long_kernel_tb"
files = ["tests/long_kernel_tb.sv"]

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

# Planted faults of the own checks
#
# The checks inside the flow's stages (place_check.tcl at the end of
# placement, and the timing stop in route_check.tcl) get no fault. They have
# no target of their own and run only while their stage builds, so a fault
# would have to place or route the block again, in the clean copy as well.
# The layout faults damage the ECO's results, which exist only in a full
# build, so they are planted at a release.
[[fault]]
name = "four_state_fill_count"
patch = "tests/faults/fill_count_without_reset.patch"
command = "make four-state"
says = "FOUR-STATE FAIL fill_ready = x"

[[fault]]
name = "model_unsigned_operands"
patch = "tests/faults/unsigned_operands.patch"
command = "python3 tests/model_test.py"
says = "FAIL random descriptor"

[[fault]]
name = "floorplan_fill_pin"
build = "env FAULT_PATH=$flow/3_place.odb openroad -no_init -no_splash -exit tests/faults/fill_pin_outside_channel.tcl"
command = "make check-floorplan VARIANT=$variant"
says = "pin fill_valid is not in the channel"
needs = ["$flow/3_place.odb"]

[[fault]]
name = "reserved_track_database"
build = "env FAULT_PATH=$eco/6_final.odb openroad -python -no_splash tests/faults/reserved_track_wire.py"
command = "make reserved-tracks-database VARIANT=$variant RESULTS=$eco"
says = "reserved-tracks: FAIL 1 of"
release = true
needs = ["$eco/6_final.odb"]

[[fault]]
name = "reserved_track_gds"
build = "env FAULT_PATH=$eco/6_final.gds python3 tests/faults/reserved_track_shape.py"
command = "make reserved-tracks-gds VARIANT=$variant RESULTS=$eco"
says = "reserved-tracks: FAIL 1 of"
release = true
needs = ["$eco/6_final.gds"]

[[fault]]
name = "scan_link_tied"
build = "env FAULT_PATH=$eco/6_final.v python3 tests/faults/scan_link_tied.py"
command = "make scan-shift VARIANT=$variant RESULTS=$eco"
says = "reaches 1'b0, not scan_in"
release = true
needs = ["$eco/6_final.v"]

[[fault]]
name = "slvt_swap"
build = "env FAULT_PATH=$eco/6_final.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make slvt-share VARIANT=$variant RESULTS=$eco"
says = "slvt-share: FAIL"
release = true
needs = ["$eco/6_final.odb"]

# The views' faults damage the views that make views wrote
[[fault]]
name = "abstract_track_obstructed"
build = "env FAULT_PATH=$views python3 tests/faults/abstract_track_obstructed.py"
command = "make reserved-tracks-abstract VARIANT=$variant RESULTS=$eco"
says = "reserved-tracks: FAIL"
release = true
needs = ["$eco/6_final.odb"]

[[fault]]
name = "abstract_pin_moved"
build = "env FAULT_PATH=$views python3 tests/faults/lef_pin_moved.py"
command = "make view-pins VARIANT=$variant VIEWS_SOURCE=$eco"
says = "drain_valid: rectangles differ"
release = true
needs = ["$eco/6_final.odb"]

[[fault]]
name = "abstract_m7_open"
build = "env FAULT_PATH=$views python3 tests/faults/abstract_m7_open.py"
command = "make abstract-routing VARIANT=$variant"
says = "abstract-routing: FAIL"
release = true

[[fault]]
name = "early_model_from_late"
build = "env FAULT_PATH=$views python3 tests/faults/early_model_from_late.py"
command = "make view-timing VIEW_CHECK_CORNERS=fast VARIANT=$variant VIEWS_SOURCE=$eco"
says = "early fall at 0 fF, clock 5 ps differs"
release = true
needs = ["$eco/6_final.v", "$eco/6_final.spef"]

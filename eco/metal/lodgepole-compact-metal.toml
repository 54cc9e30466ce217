# Variant compact-metal of signoff/lodgepole.toml: a metal-only ECO of the
# compact variant (make metal-eco VARIANT=compact PATCH=eco/NAME.tcl). It is
# a variant of its own so that its figures keep rows of their own.
#
# results and eco: the metal ECO's results; flow: the compact flow's
# results before its ECO; views: the compact views
[vars]
results = "build/compact/results/asap7/lodgepole/compact_metal"
flow = "build/compact/results/asap7/lodgepole/compact"
eco = "build/compact/results/asap7/lodgepole/compact_metal"
views = "build/compact/views"

# The start is the released routed database, copied by the stage
[frozen]
start = "build/compact/results/asap7/lodgepole/compact_metal/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "logic", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change of the released compact block: every cell stays in its place, the patch keeps the function, and the changed nets are routed on M2 to M4 only, with their landing pads on M1"

# The compact variant's goals
[[goal]]
figure = "die_area_um2"
max = 33239

[[goal]]
figure = "hold_slack_ns"
min = 0.008

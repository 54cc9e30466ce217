# Variant compact of signoff/lodgepole.toml: the same block in a smaller
# outline (make VARIANT=compact)
#
# results: the flow's results (make signoff passes the ECO's); flow: the
# flow's results before the ECO; eco: the ECO's; views: the views that make
# views writes
[vars]
results = "build/compact/results/asap7/lodgepole/compact"
flow = "build/compact/results/asap7/lodgepole/compact"
eco = "build/compact/results/asap7/lodgepole/compact_eco"
views = "build/compact/views"

# The variant's own goal: three quarters of the base variant's die
[[goal]]
figure = "die_area_um2"
max = 33239

# Hand-off views, committed in views/compact/ and written again by
# make views VARIANT=compact
[[rebuilt]]
committed = "views/compact/lodgepole.lef"
built = "build/compact/views/lodgepole.lef"

[[rebuilt]]
committed = "views/compact/lodgepole_*.lib"
built = "build/compact/views/lodgepole_*.lib"

[[rebuilt]]
committed = "views/compact/lodgepole.sdc"
built = "build/compact/views/lodgepole.sdc"

[[rebuilt]]
committed = "views/compact/lodgepole_spares.csv"
built = "build/compact/views/lodgepole_spares.csv"

# Hold inside the block keeps 8 ps at FF for flat timing at the NPU level
[[goal]]
figure = "hold_slack_ns"
min = 0.008

# Spare cells, which only this variant has
[[fault]]
name = "spare_xnor_removed"
build = "env FAULT_PATH=$eco/6_final.odb openroad -python -no_splash tests/faults/spare_xnor_removed.py"
command = "make spare-cells VARIANT=$variant RESULTS=$eco"
says = "xnor2: a cell"
release = true
needs = ["$eco/6_final.odb"]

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

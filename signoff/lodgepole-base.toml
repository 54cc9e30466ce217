# Variant base of signoff/lodgepole.toml: release 1.0.1's outline
#
# results: the flow's results (make signoff passes the ECO's); flow: the
# flow's results before the ECO; eco: the ECO's; views: the views that make
# views writes
[vars]
results = "build/flow/results/asap7/lodgepole/base"
flow = "build/flow/results/asap7/lodgepole/base"
eco = "build/flow/results/asap7/lodgepole/eco"
views = "build/flow/views"

# Hand-off views, committed in views/ and written again by make views
[[rebuilt]]
committed = "views/lodgepole.lef"
built = "build/flow/views/lodgepole.lef"

[[rebuilt]]
committed = "views/lodgepole_*.lib"
built = "build/flow/views/lodgepole_*.lib"

[[rebuilt]]
committed = "views/lodgepole.sdc"
built = "build/flow/views/lodgepole.sdc"

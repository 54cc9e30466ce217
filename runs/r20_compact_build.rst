R20 Release build of compact 1.2, with the read latency fix (not finished)
==========================================================================

Release 1.2 of the compact variant is to carry the read latency fix
(8b3504a), the spare clusters, the hold margin inside the block and the
padded bank clock branches of R16. This run is its release build: ``make
signoff VARIANT=compact CORES=8`` in the clean clone of R18's compact
trial, at 3885e6a, with ``build/`` linked to its own folder. It reached
global route in this session, and is not signed off.

Build
-----

Synthesis, floorplan and placement were not run again: their stage keys
at 3885e6a equal those of the trial's build of 8b3504a in the same clone,
and their databases are that build's. 3885e6a changed the clock tree
stage's inputs (the compact variant's tree hook folded into the shared
tree step), so the tree stage and every stage after it ran. The shared
step gives the compact variant the commands of its former hook, and the
tree and global route came out with the trial's figures again.

The machine holds one detailed router at a time (each takes 25 to 30 GB
of its 47 GB at peak), so a script held this build's detailed routing
back while the base variant's ran (run R19). Its first detailed routing,
started at 02:39, was killed in its second pass at 03:30, so that the
base variant's ECO could route and the base release could be signed off
in this session. ``make signoff VARIANT=compact CORES=8`` was started again
at 03:31 and ran the route stage from global routing, with its detailed
routing held until the base ECO's reroute ended at 05:23. That second
detailed routing was 70% through its first pass at 06:02, about two hours
from its end, and was killed so that the base variant's sign-off runs had
the machine's memory and cores to themselves. The route stage is
therefore not done; the next build starts again from global routing.

Figures
-------

Stage reports of the flow (setup at SS, hold at FF, estimated
parasitics):

=====================================  ==========================
Figure                                 R20
=====================================  ==========================
tree step, setup / hold                +22.2 ps SS / +10.0 ps FF
global route, setup / hold             +9.9 ps SS / +14.4 ps FF
global route overflow                  0 (M2 39.9%, M3 44.3%)
hold buffers, tree / global route      1,529 / 3,119
cells at global route                  75,983
bank clock lead at FF, tree step       56.5 ps least (O1)
bank clock lead at FF, global route    67.3 ps least (I4)
=====================================  ==========================

The worst setup path at global route is ``drain_ready ->
drain_port/high_gate/gate/ENA`` (+9.9 ps), a port path. Congestion at
global route: ``r20_grt_congestion.png``.


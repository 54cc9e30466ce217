# Bank clocks padded against the clock wires as extracted

# The placement estimate gives clock wires the platform's full M5
# capacitance, but the tree's wires on M4 to M6 extracted at 0.55 to 0.65 of
# it in R15. The register tree is mostly wire and the output banks' branches
# mostly stacked buffers, so the register tree gained about 30 ps on the
# branches from extraction and the output banks lost 19 to 25 ps of lead.
# We pad the branches against 0.6 of the capacitance instead.
set_wire_rc -clock -resistance 1.93005E-02 -capacitance [expr {0.6 * 1.71593E-01}]

source [file join [file dirname [info script]] .. cts_post.tcl]

R15 Release 1.1, the compact variant
====================================

``make signoff VARIANT=compact CORES=12`` was run in a clean clone at
commit cbc7153, with ``build/`` linked to an empty folder. It built every
stage from synthesis in ``build/compact``: synthesis to the routed GDS in
70 minutes (detailed routing 36), the ECO in 7, which found nothing to
repair, and the views and their checks in 10. The sign-off run with
``--record`` then failed one item of ``rebuilt``::

    FAIL  rebuilt      5 of 6 items passed, 1 s
            fail views/compact/lodgepole.sdc: differs from build/compact/views/lodgepole.sdc

The two files differed only in the order of four lines: write_sdc writes
each SRAM's per-library-cell derate once for each corner, since one
Liberty file serves both corners, and the order of the second copy
differed from R14's build. That run was stopped before its release run.
Commit b0b6aa8 makes ``make views`` write each such repeated run of lines
in the order of its first copy (``scripts/sdc_order.py``); on R13's SDC
this changes nothing. It writes the committed compact SDC again and
changes no stage input. In the same clone, pulled to b0b6aa8,
``make signoff VARIANT=compact CORES=12`` reran no stage (every stage key
equal, below), wrote the views again and ran both sign-off runs, the own
checks and the floorplan check. That second call took 33 minutes (1,993 s) and
exited with 0. A build of every stage from synthesis at b0b6aa8 itself
was not run.

Every stage input of R15 equals that of R14's build of floorplan A
(``make stage-keys VARIANT=compact``), and R15 gave the same databases
(sha256 below), so R14's reading of the worst paths holds for it.

Sign-off
--------

The recording run and the release run both passed (``r15_signoff.txt``
holds the release run's report, ``r15_view_check.txt`` the view check)::

    SIGNOFF PASS lodgepole-compact: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS lodgepole-compact: 31 passed; not applicable: frozen, antenna, levels

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  faults       11 of 11 items passed, 277 s
    PASS  record       22 of 22 items passed, 0 s

The view check (worst 0.77 ps at SS and 0.50 ps at FF, both on an output
slew), the abstract routing check, the own checks and the floorplan check
passed::

    FOUR-STATE PASS
    SCAN PASS
    reserved-tracks: PASS 0 of 21479 M7 shapes on a reserved track, 0 within spacing of one (database and GDS)
    reserved-tracks: PASS 0 of 795 reserved tracks obstructed, 0 of 21479 M7 shapes outside the obstruction (abstract)
    slvt-share: PASS 28.79% SLVT, limit 35%
    Floorplan check: passed

The compact variant's goal (die at most 33,239 um2) and the
specification's (at most 44,319 um2) are met at 32,280 um2, and
``signoff/pending`` holds no row. The planted faults were planted in
copies of the compact variant's build: each fault's build, command and
needs name the variant's folders through the entries ``flow``, ``eco``
and ``views`` of ``signoff/lodgepole-compact.toml``, and its commands pass
``VARIANT=compact`` to make.

Compact against the base
------------------------

=====================================  ==========================  ==========================
Figure                                 R13, base (1.0.1)           R15, compact (1.1)
=====================================  ==========================  ==========================
die                                    178.416 x 248.400 um        152.496 x 211.680 um
die area                               44,319 um2                  32,280 um2 (72.8%)
core area                              42,493 um2                  30,726 um2
free core (less banks and keep-outs)   30,964 um2                  19,197 um2
cells over the free core               35.7%                       57.9%
cells over the core (sign-off)         49.4%                       68.4%
cells                                  73,512                      74,241
cell area                              11,054 um2                  11,112 um2
hold buffers                           2,443                       2,677
routed wire                            441,340 um                  470,199 um
setup WNS at SS                        +55.9 ps                    +22.2 ps
hold WNS at FF                         +5.5 ps                     +3.5 ps
static IR drop, VSS / VDD              2.00% / 1.35% (estimate)    1.80% / 1.91% (estimate)
power over the workload                118.0 mW (estimate)         119.0 mW (estimate)
SLVT share                             29.09%                      28.79%
SRAM clock lead at FF, least           52.4 ps                     42.1 ps
port registers from their mean         21.7 ps (SS)                28.8 ps (FF)
reserved M7 tracks over the block      930, all free and open      795, all free and open
=====================================  ==========================  ==========================

The setup margin and the hold buffers are explained from the worst paths
in R14. The least SRAM clock lead is the output banks' (42.1 and 44.2 ps
at FF). At global route they led by 67.2 and 63.3 ps, and the routed,
extracted tree took about 22 ps of that; the base variant's output banks
went from 64.1 and 72.1 ps to 52.4 ps or more. We did not trace which
part of their clock path grew. IR drop stays under 2% on both rails with
the same macro powers. The VDD rail's worst point moved from an input
bank (1.35% in R13) to a bank clock buffer at (78.6, 209.3) um, in the
central channel at the north edge (1.91%); the VSS rail's is a clock leaf
buffer at (69.7, 31.3) um, in the fill channel (1.80%). Power rises by
1.0 mW: clock power by 0.6 mW and switching power by 0.5 mW, with 9% more
wire capacitance (79.1 against 72.5 pF).

The ECO's results, sha256, against R14's build of the same stage inputs:

================  ================================================================  =========================
File              R15                                                               R14
================  ================================================================  =========================
``6_final.v``     e9c025c771a73d6cdb9f7e9f6c4ad207bd71b78eb528016e027bb24b9f2dfb5e  equal
``6_final.def``   375b759e46e0424ff341ce1e26a96a6508f9ef890f023bf74efaf54259354819  equal
``6_final.gds``   e85312338eac3fcf91e17637132b3d1c4cb2b59c97066dd6579a71a56364f448  equal but for dates
``6_final.spef``  97154f7f24742fd7b9d28ffcf4803ac0fc267f8f59db666ab962cd442e30bdd9  equal but for ``*DATE``
================  ================================================================  =========================

The GDS was compared with the date fields of its library and structure
records left out, and the SPEF without its date line. The compact
variant's stage keys (``make stage-keys VARIANT=compact``) were equal in
both calls::

    compact synth     312bebe6b453cae3d123f0b92fee525dc8f7ebffbdd38d9ebd33b80f4b303d4d
    compact floorplan fe2fff698b267ed254d1503ff63da02398a59cf40c82cbc7af1883ee96e047e3
    compact place     53468e60ae81153e83d9874762d916ca358e1ac171681931ab42204a44e98451
    compact cts       b8fc72220972cb7fe3116c807b4b934c1833a398d713d311d7b613d00ed4525d
    compact route     5da1465a070659a3ec92f10752753905db44d21f61bb4a5b31abd9434dbb069b
    compact final     38f0c18b8e920ea979fd1c66a6e68b020298fb9e3bdd0ecf1b433c4dc2484c0e
    compact eco       2e22073b54e00dc74a1512257fae968db8836280da6cdab8bf9ad2393e105ab5

The synthesis key equals the base variant's, since the two share every
synthesis input.

Layout picture: ``r15_routed.png``, the flow's own picture of the routing
of the ECO's result.

Base variant unchanged
----------------------

``make stage-keys`` (no variant) in a fresh clone at 81a1480 printed the
key of every stage of the base variant from its inputs. Each equals the
key that R13's build stored in its done stamps at dbdffd2::

    base synth     312bebe6b453cae3d123f0b92fee525dc8f7ebffbdd38d9ebd33b80f4b303d4d
    base floorplan 36f064e6ba32e69722d21c93a3a35ae4ec1e1a438d4fedfb4e9b5b354eae9d76
    base place     b0b2c2e8222b076bc2b2870e27a7c9f0bf19ac0418817327f5a0deecf0edd651
    base cts       eda94ee3ff6e85a4a16e9c6e30e5b075ae56dec391c2368959dc83a51537b9de
    base route     ed4966cc5336197b32c6f9795a05bb65e726114e9f2a91c04ba5bbb5205b805a
    base final     8955a04d6ca39bf1fb896fa11b38e52ff0636188f2228d4ce235bc68a7796a38
    base eco       279426d9db713e30a1ba7c64a363dd5dd2eed34755651dd2a1835b7886e23609

so ``make signoff`` with no variant reruns no stage on R13's build and
builds R13's layout from synthesis. The Makefile's changes for the
variants leave the base's keys, ORFS calls and folders as they were; the
compact variant's scripts are files of their own. The sign-off
configuration now names the variants ``lodgepole-base`` and
``lodgepole-compact``, so a sign-off run with ``--record`` of R13's build at
81a1480 wrote the base figures under the new name
(``SIGNOFF PASS lodgepole-base: 30 passed; not applicable: frozen,
antenna, levels, record``). They equal R13's figures one for one, and the
rows under the old name ``lodgepole`` were removed from
``runs/signoff.csv``. The base variant's release run was not repeated.

Not checked
-----------

The compact variant is checked by its release build only; CI places the
base variant. The models were read back in OpenROAD's timer only, and the
abstract was routed across with eight streams and OpenROAD's routers
only, as for the base.

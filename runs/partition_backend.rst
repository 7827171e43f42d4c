.. ============================================================================
.. partition_backend.rst : fec_partition clock tree, routing and repair runs
.. ============================================================================

=============================================
fec_partition clock tree and routing
=============================================

1. Runs
=======

The placed partition of run partition_trial_4 was taken through the stages
``cts``, ``cts_repair``, ``groute`` and ``droute`` of ``mk/flow.mk``
(``make partition-droute``), with 8 threads, on the RTL of commit ca610f8.
Timing is at SS with propagated clocks, 35 ps setup and 10 ps hold
uncertainty and the 5% and 10% derates, with scan_en free as the flow leaves
it. The SRAM timing rests on its typical-only Liberty, so every slack here is
an estimate. The runs that decided something are listed in the following
table.

====================  ==========================================  ===========  ==========  ==========
Run                   Change                                      Setup WNS    Hold WNS    Hold cells
====================  ==========================================  ===========  ==========  ==========
partition_cts_1       hold margin 15 ps                           +19.1 ps     -38.2 ps    6,516
partition_cts_2       hold margin 6 ps, leftover hold             +25.1 ps     +4.2 ps     3,883
                      endpoints mended
partition_groute_1    global route, repair with repair_design     -431.3 ps    -21.2 ps
partition_groute_2    setup repair keeping buffers                -486.3 ps    -8.6 ps
partition_groute_a    as 2, no legalization after repair          +19.6 ps     +6.0 ps
====================  ==========================================  ===========  ==========  ==========

Slacks of the clock-tree runs use placement parasitics, those of the global
routes global-route parasitics. partition_groute_a is an experiment whose
database cannot be routed, since its new cells overlap others.

2. Clock tree
=============

The tree is built by ``clock_tree_synthesis`` with BUFx4, BUFx8 and BUFx12f
buffers, clusters of 20 sinks within 40 um and a BUFx24 root, all SLVT. The
two SRAM clock pins are disconnected before the tree is built.

After the tree, ``join_clock_pins`` (``flow/common/clock.tcl``) joins each
SRAM clock pin to the net of the ungated tree near it whose arrival comes
closest to the register mean less 35 ps, and puts delay buffers in front of
the pin, each sized to the arrival nearest the target. The ungated tree's
leaves arrive at about 175 ps, since the gated branches add a clock gate and
two buffer levels, so each SRAM took one or two buffers. The first version
of the script picked the nearest tree net of any kind and joined an SRAM to
a gated clock, which would have stopped the SRAM with its gate. The script
now follows the net back to the clock port through buffers only.

The tree builder left one clock gate's clock pin open
(``lanes[7].u_lane.vector[4].u_register_gate.u_icg/CLK``), which the scan
shift simulation found as a chain that shifted only 1,020 of 2,075 bits. The
clock stage now records the clock sinks before the tree and joins any that
is open afterwards to the nearest leaf of the ungated tree. It reports::

    open clock pin lanes\[7\].u_lane.vector\[4\].u_register_gate.u_icg/CLK joined to clknet_leaf_142_clk
    open clock pins after the tree: 1

The figures of partition_cts_2 are listed below, at SS with the late derate.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
clock buffers and their area                    2,118, 879 um2
register arrivals from the clock port           259 to 287 ps, mean 268.9 ps
SRAM clock pins (high, low)                     237.7 and 234.6 ps, 31.2 and
                                                34.3 ps before the mean
hold cells, share of cell area                  3,883, 4.8%
setup and hold WNS (placement parasitics)       +25.1 ps, +4.2 ps
==============================================  ==============================

The arrivals include the port's own 24 to 28 ps, so the insertion from the
clock pin is 231 to 259 ps against the budget's 210 to 250 ps. The tree puts
a BUFx24 root and a second level under each of the 612 clock gates, which
is most of the 879 um2 and of the insertion behind the gates.

A hold margin of 15 ps gave 6,601 endpoints to repair and 6,516 hold cells.
With 6 ps, which covers the 4 to 6 ps by which flat timing reads hold inside
a block worse than the block alone, 3,930 endpoints and 3,883 cells. In both
runs ``repair_timing -hold`` stopped with RSZ-0064 and left the scan-enable
pins of late-clocked registers at -38 ps, fed straight from the port
buffer::

    final |      28 |       1 |            0 |    +3.6% | -37.853 | -186.462 | u_control.stage1_init$_DFF_P_/SE
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``mend_hold`` (``flow/common/hold.tcl``) puts an HB delay cell in front of
each endpoint pin still below the margin and sizes it up while it misses.
It added 10 cells in partition_cts_2, and none of the endpoints stayed
below 6 ps. A second ``estimate_parasitics`` after the resizer's own changes
stopped with EST-0104 (inconsistent parasitics state), so the script
estimates once.

3. Global route
===============

The global route itself has no overflow after 30 extra iterations (1 min
17 s). The worst setup path at global route before repair is the scan-enable
tree, a chain of 23 BUFx16f that placement's ``repair_design`` built at the
flow's 1.176 ns period (-123.9 ps). In functional mode scan_en is held, and
shift runs at 10 ns.

In partition_groute_1 and partition_groute_2 the repair reached +19.6 ps on
its own parasitics, and the worst slack after the stage was still -431 and
-486 ps. The worst path runs through a net that a placement buffer at
x = 154 um drives to loads at x = 41 to 62 um (71.8 fF, 655 ps of wire)::

     7   71.8   36.2   49.6  407.0 v place5374/Y (BUFx5_ASAP7_75t_L)
     2    1.7   61.0  655.2 1062.2 v place5373/Y (BUFx2_ASAP7_75t_L)

Runs in ``build/partition_grt_exp`` found the cause. The same repair
without the ``detailed_placement`` that legalizes the new cells ended at
+19.6 ps and +6.0 ps (partition_groute_a). With it, the incremental global
route rerouted the moved cells' nets, and some detoured around the
congestion at the SRAM pin corners, where the first global route already
had its worst cell (capacity 24, usage 211 at x = 34.2, y = 35.9 um, by the
low SRAM's read-data pins). A fresh global route of the legalized database
did not converge in 30 iterations, and neither did one after legalizing in
the same session. The flow keeps the legalization, which the router needs,
and leaves the detoured nets to the ECO stage on extracted parasitics.

4. Detailed route
=================

Detailed routing of partition_groute_2 first ran with 8 threads next to the
top's runs and a CI run. Its first pass took 37 minutes and left 24,680
violations, and the second pass had reached 19,122 violations at 40% after
26 minutes, so it was stopped. The flow then routed with the passes bounded
(``DROUTE_END_ITER=0``, 10 threads, 36 minutes with pin access), which
leaves the first pass's violations in the database::

    [INFO DRT-0199]   Number of violations = 24680.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    380      0    184      0     26      0
    EOL                  0      0   1129      0    362      0    214      0     19      0      0
    Metal Spacing      401      0    599      0   3187      0    733      0    181      0     30
    Recheck              6      0   2878      0   2052      0    541      0     87      0      8
    Short                0      1   1775     79    859     33    549     24    114      4     42
    eolKeepOut           0      0   5883      0   1137      0   1070      0     93      0      0

The routed wire length is 359,144 um (M2 89,303, M3 139,344, M4 83,766, M5
30,548, M6 16,180) with 654,115 vias. This database is the partition's
first full pass: it goes through fill, GDS, views and sign-off as it is, so
that every class of violation shows once, and through the ECO stage beside
it.

5. Sign-off run
===============

``signoff run signoff/fec_partition.toml -D partition_build=build/partition_noeco -j 8``
(partition_signoff_1, 18 minutes) read the bounded route's database with
fill, its GDS and its netlist, in ``build/partition_noeco``, whose
``eco.odb`` is a link to ``droute.odb`` of ``build/partition_flow``, so
that the ECO stage could run beside it. Of 34 checks, 20 passed, 6 did not
apply and 8 failed. The verdict line was::

    SIGNOFF FAIL fec_partition (not signed off): 20 passed; failed: structure, routing, drc, lvs, slack, clocks, electrical, record

The failures are listed in the following table.

===========  ==============================================================  ==============================
Check        Figure                                                          Cause
===========  ==============================================================  ==============================
structure    result_flags[3:2] constant                                      spare bits, now allowed
routing      24,680 router violations                                        route bounded to one pass
lvs          1,267 shorts                                                    route bounded to one pass
drc          about 450 markers in 40 of 198 windows                          route bounded to one pass
slack        setup -237.2 ps at func SS (98 endpoints), hold -10.9 ps at FF  long nets, no ECO yet
electrical   183 pins over slew (worst 1.29 ns), 1 over capacitance          long nets, no ECO yet
clocks       one register clock pin at 80.6 ps of slew at TT                 not traced
record       no row in runs/signoff.csv                                      no clean-checkout run yet
===========  ==============================================================  ==============================

Bench, coverage, mutants, gate simulation, equivalence, crossings,
placement, grid, macros, power (27.8 mW) and static IR drop passed, as did
the constraint checks. The figures were 45,275 cells at synthesis, 8,277
um2 of cells, a die of 17,366 um2, 359,140 um of wire and 42,067 timed
endpoints.

The ECO stage had first run with ``extract_parasitics`` alone, and read a
setup slack of +202.5 ps: the timer sees extracted parasitics only through
a SPEF, so it had timed the wires as ideal. With ``write_spef`` and
``read_spef`` it reads -237.2 ps, as sign-off does. The repair then
resized 497 cells and added 247 hold cells and setup buffers, 670 cells in
all, whose 1,446 nets were unrouted and routed again. The detailed route of
those nets stopped with an error on a net that the repair had not touched::

    [ERROR DRT-1231] Pin lanes\[2\].u_lane.u_check_node.finished\[2\].slot_form\[13\]$_DFF_P_/D does not have access point

The stage now catches that error, unroutes every signal net while keeping
the guides, and routes again. In the second attempt the router logged the
same error on another pin (``lanes[8].u_lane.load_entry[3]``) without
stopping, and its first pass stood at 993,178 violations at 50% after 27
minutes with 22.8 GB, so the run was stopped. The catch did not come into
play, and the ECO stage has no result yet.

The project's own checks on the same database gave a utilization of 62.6%
(the plan's definition), 4,117 hold cells in 5.05% of the cell area, and an
SLVT share of 23.0% of 50,389 cells. The scan shift simulation of its netlist
(``make scan-sim-partition``) shifted every bit through all 4 chains (1,945,
1,945, 1,945 and 1,946 flops).

6. Full detailed route
======================

``droute.tcl`` then ran on the same global route (``groute.odb`` of
partition_groute_2) with its passes unbounded and 11 threads, beside the
top's runs (4 threads), in ``build/partition_route`` (partition_droute_2).
It ended with no violation after 2 hours 59 minutes, 20.5 GB at its peak:

====  ==============  ==========  ========
Pass  Kind            Violations  Time
====  ==============  ==========  ========
0     optimization    24,680      30.8 min
1     optimization    5,388       45.6 min
2     optimization    4,321       41.2 min
3     optimization    273         29.8 min
4     optimization    7           7.6 min
5     guides tiles    4           3.0 min
6     guides tiles    4           2.5 min
7     stubborn tiles  0           18.8 min
====  ==============  ==========  ========

The four that passes 5 and 6 left were one metal spacing on M3 and three
shorts on M2, M3 and M4. The routed wire is 357,008 um (M2 84,455, M3
137,034, M4 86,588, M5 31,778, M6 17,152) with 635,317 vias. The
violations of pass 0 were spread over the whole core at 100 to 700 in each
10 x 10 um window (``reports/droute_drc.rpt`` of the bounded route), not
gathered at the SRAM pin corners, and most were on M2 (EOL keep-out,
recheck, shorts) and M3 (spacing to the grid's via stacks).

The ECO stage (``flow/partition/eco.tcl`` with the procedures of
``flow/common/eco.tcl``, partition_eco_3) then read this route. On its
extracted parasitics setup read -236.0 ps (99 endpoints, TNS -14,174 ps)
and hold -4.7 ps. ``repair_design`` inserted 16 buffers for 40 slew misses,
setup repair reached -66.1 ps (61 endpoints, TNS -1,023 ps, worst
``result_data[75]``) and hold repair +6.0 ps with 253 hold cells; 695
cells were added or resized and legalized with the others locked. The
nets of those cells and of the 5,569 cells beside them, 7,622 nets, were
unrouted. The detailed route then read 538,963 guides, as many as the full
route had (537,421): the incremental global route had given every net its
guides, and the router routed the whole design again over the wires that
were left. Its first pass stood at 592,143 violations at 40% after 14
minutes with 21 GB, and was stopped. The stage's first attempt in this
session had stopped on an error in its own route procedure, now mended.
The route is taken on to fill, GDS, views and sign-off without the ECO
(``eco.odb`` a link to ``droute.odb``), and the ECO's detailed route has to
be given guides for the rerouted nets alone.

7. ECO stage
============

The router routes again every net that it reads with a guide, and in its
workers' first pass every routed net as well: started on the routed
database with the kept nets' guides removed, the top's ECO still stood at
705,224 violations at 20% of its first pass. The ECO stage therefore routes
in a scratch session (``flow/common/eco_route.py``): the repaired
database's DEF is read, every routed signal net is made special with its
wire copied into special boxes and vias, so that the router keeps it as a
fixed shape, and only the unrouted nets are routed with their guides.
``def_splice.py`` puts their wiring into the repaired DEF, which
``eco_load.tcl`` reads into ``eco.odb``. ``eco_rounds.py`` runs the route
in rounds of at most 8 passes; the nets that a round's violations name,
held ones included, lose their wires and are routed in the next round
(section 3 of ``flow/common/README.rst``). A test with 9 nets unrouted by
hand routed them to no violation in 112 s on 8 threads.

The runs on the converged route (partition_droute_2) are listed in the
following table.

=================  ==========================================================  ===================
Run                What was routed                                             Result
=================  ==========================================================  ===================
partition_eco_4    1,022 changed cells, the 8,170 cells within 0.5 um:         6 violations from
                   13,263 nets; passes 19,565, 5,450, 4,256, 136 (pass 4),     pass 11 to 21,
                   53, 33, then 10 and 6                                       stopped
partition_eco_5    the 1,022 changed cells alone: 1,956 nets; round 1:         0 violations,
                   5,515, 780, 535, 154, 126, 113, 110, 103 (19.6 min,         35 min
                   12 threads); round 2, the 187 nets that those name:
                   1,062, 165, 87, 20, 19, 19, 0 (15.3 min)
partition_eco_6    second pass on partition_eco_5's database: 178 changed      0 violations,
                   cells, 440 nets (207 with their pins' box as guide);        37 min
                   round 1: 1,721, 218, 101, 20, 13, 13, 4, 4 (28 min,
                   5 threads); round 2, 7 nets: 142, 25, 9, 3, 0 (9.3 min)
=================  ==========================================================  ===================

partition_eco_5 read setup -236.0 ps (TNS -14,174 ps) and hold -4.7 ps on
its extracted parasitics. ``repair_design -max_wire_length 50`` buffered
659 long wires and the 40 nets over slew with 762 buffers (the placement's
buffers had driven nets of 100 um on M2 and M3: net5373 from x = 154 um to
loads at 41 to 62 um, 0.36 ns of wire); setup repair resized 5 cells and
hold repair added 253 hold cells. The leaf buffer of the register whose
clock pin read 67.8 ps of slew at TT, ``clkbuf_leaf_6_clk_regs``, went
from BUFx8 to BUFx12f. After fill the flow's extracted report read setup
-38.9 ps (26 endpoints, TNS -374.3 ps) and hold +2.1 ps, and a sign-off
run on that database (stopped after its timing checks) read the same setup
and 18 pins over slew at SS (worst 0.43 ns): the first pass repairs with
estimated parasitics for the nets that it makes, and the worst path ran
through two of its wire buffers. The second pass (partition_eco_6) reads
the first's database, extracted as a whole: ``repair_design`` buffered 62
long wires and 6 slew misses, setup repair resized 77 cells and cloned 6
(+20.0 ps estimated), and hold repair added 37 hold cells. A database read
from DEF has no guides, and the incremental global route gives guides only
to the nets that it routes again, so 207 nets of resized cells get one
guide on each layer, the box of their pins grown by a gcell.

The second pass's first attempt at round 2 stopped: 4 of its 7 nets, held
nets that round 1's violations named, had no guides in a database read from
DEF. ``eco_route.py`` now gives such a net its pins' box as guide, and
round 2 was run by hand with the same files. After fill the flow's
extracted report read setup +5.2 ps and hold +5.7 ps, TNS 0.

A sign-off run on that database (partition_signoff_4, 25 minutes) passed
slack (the pending row for it had nothing left to hold), IR drop, power,
equivalence and the rest of the logic checks, but failed routing (875
corner-spacing violations on M2, 4,686 on M3, 1,285 on M4), DRC (11,192
V1 enclosures by M2, 1,121 M3 and 256 M2 corner spacings) and LVS (14 M2
wire ends of the database missing from the GDS), where partition_signoff_3
on the router's own database had passed all three. The repair sessions had
extracted before writing their DEF, and extraction orders the wires in
memory: the DEF then carries paths with points such as ``( 63840 * )
( 63837 * 0 )`` in place of the router's separate segments. A DEF written
from ``droute.odb`` and read back gave the same 1,154,843 wire shapes and
vias, net by net, as the database; only the ordered wires differ. The ECO's
repair session now reads a SPEF written by a session of its own
(``flow/common/eco_extract.tcl``) and never extracts, and both passes were
run again (partition_eco_7 and partition_eco_8).

The same run read 30 pins over slew at SS (worst 0.428 ns), on nets of
OAI22x1 drivers with 2 or 3 loads and one BUFx10 with 62. ``repair_design``
on that database's SPEF found 7 such nets and changed none of them: it
reads no wire estimate for a net annotated from a SPEF. The second pass
therefore puts a BUFx6f beside the driver of each net still over slew,
taking all of its loads (``eco_buffer_slew``, made in the database since
``insert_buffer`` stopped with signal 11 on such a net).

The two passes again, with the extraction in its own session, on 10
threads:

=================  ==========================================================  ===================
Run                What was routed                                             Result
=================  ==========================================================  ===================
partition_eco_7    first pass, the same repair as partition_eco_5 (1,022       0 violations,
                   cells, 1,956 nets); round 1: 5,489, 799, 522, 143, 121,     50 min
                   108, 107, 103 (30 min); round 2, 191 nets: 1,185, 221,
                   156, 29, 22, 22, 3, 1 (17 min); round 3, 2 nets: 34, 17,
                   8, 4, 4, 0 (2.9 min)
partition_eco_8    second pass: setup -11.7 ps (TNS -23.5 ps) and hold +2.5    0 violations,
                   ps read; 62 wire buffers, 6 slew buffers                    33 min
                   (``eco_buffer_slew``), 10 cells resized, 21 hold cells:
                   99 cells, 208 nets (27 with their pins' box as guide);
                   round 1: 1,155, 87, 48, 16, 16, 4, 4, 4 (20 min);
                   round 2, 8 nets: 143, 31, 22, 6, 6, 0 (12.7 min)
=================  ==========================================================  ===================

After fill the flow's extracted report reads setup -12.7 ps (TNS -69.2
ps) and hold +4.9 ps. The whole sign-off run on that database
(partition_signoff_5, ``signoff run signoff/fec_partition.toml -j 6
--record``, 25 minutes) ended::

    SIGNOFF FAIL fec_partition (not signed off): 22 passed; failed: routing, drc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

LVS, equivalence, power (27.8 mW), IR drop and the logic checks passed.
The misses are listed in the following table, each now in
``signoff/pending``.

===========  ==============================================================
Check        Figure
===========  ==============================================================
routing      1,163 violations: 984 corner spacing (M2 201, M3 732, M4 46,
             M5 4, M6 1), 138 EOL keep-out, 35 EOL spacing, 6 metal
             spacing; every one on a net that the ECO routed
drc          250 markers in 40 of 198 windows: M3.S.6 194, M2.S.6 42,
             M4.S.2 10, M5.S.2 4
slack        setup -12.7 ps at func SS, 13 endpoints: lane 0's output-state
             select through ``place5110`` (BUFx10, 61 loads) into
             ``result_data``; hold +3.5 ps at FF
electrical   2 pins over slew at FF by 0.5 ps, loads of the same BUFx10
clocks       68.7 ps of slew at TT at one register, 38 um from its leaf
             buffer (67.8 ps before the leaf buffer went from BUFx8 to
             BUFx12f)
===========  ==============================================================

The scratch route ended each round with the router's count at zero, yet
every routing violation has an ECO-routed net on one side (984 of 1,163
with a held net on the other). The router checks the routed nets against
the special wires of the held ones without these rules.

8. Rule check rounds
====================

``drt::check_drc`` reads these violations on the spliced DEF and on the
database, and none of them at the same places once the held nets are made
special, whether the special wires come from the scratch DEF or are made
in the session (``build/exp_corner``, not kept): the net3936 to _00115_
corner on M3 at (130.815, 51.437) um, and 30 further places of sign-off's
list, read 0 violations with the held nets special and 31 or more with
them as routed nets. Three other ways of holding the nets were tried on
the second pass's 8-net round (section 3 of ``flow/common/README.rst``):
special wires with each via's metal added as boxes (end-of-line seen,
corner spacing still missed, 26 minutes), and regular nets with
``setDoNotTouch`` and ``FIXED`` wires, everywhere or within 2 um of the
routed nets' guides (the router's first pass took 25 to 28 minutes and
17 GB or more; both stopped).

``flow/common/eco_repair.py`` therefore checks the spliced DEF with every
net read as a routed net (``eco_check.py``, in 8 vertical strips, since
one check of the whole partition stopped at 41 GB) and routes the nets that
the violations name again, a held partner of an ECO-routed net with a
keep-out box of 10 nm around the violation. On this partition (run
partition_repair_1, 7 threads):

=====  ================================================  ==================
Round  Routed                                            Checked after
=====  ================================================  ==================
--     the second pass's DEF                             1,884 (no short)
1      949 nets, 872 with their pins' box as guide;      1,122 (70 shorts)
       router: 8,455 after its first pass, 196 after
       its eighth (35 minutes)
2      673 nets; router 6,553 to 249 (30 minutes)        1,019 (86 shorts)
=====  ================================================  ==================

The checked count is ``drt::check_drc``'s, which counts each of sign-off's
end-of-line violations up to three times (1,884 against sign-off's 1,163
on the same DEF). The rounds took the corner spacings from 1,045 to 536
and the end-of-line keep-outs from 615 to 278, but each round left the
router's own violations in place: 86 shorts (M2 45, M3 22, M4 15), 84 of
them between signal nets, where LVS had passed; 102 of their 171 net
sides are nets routed again with only their pins' box as a guide. A third
round was stopped, and the partition kept the second pass's DEF.

Three changes to ``eco_repair.py`` followed. A net routed again takes the
guides of both passes, merged net by net (``ECO_REPAIR_GUIDES``: the first
pass's ``eco_placed.guide`` holds the global route of every net, the
second's only its own 208 nets). A clock net is held with a keep-out box
wherever its partner is a signal net, since the top's rounds had routed a
clock net again three times (``runs/top_backend.rst``, section 11). A last
round routes the nets of each short between two signal nets again without
keep-out boxes (``ECO_SHORT_ROUND``). With two rounds and the last one
(run partition_repair_3, 7 threads, 54 minutes):

=====  ================================================  ==================
Round  Routed                                            Checked after
=====  ================================================  ==================
--     the second pass's DEF                             1,884 (no short)
1      951 nets (15 clock nets), 1,104 keep-out boxes    1,150 (28 shorts,
                                                         27 between signal
                                                         nets)
2      659 nets (8 clock nets), 483 keep-out boxes       1,039 (17 shorts,
                                                         16 between signal
                                                         nets)
3      the 26 nets of the 16 shorts, no keep-out box     1,049 (3 shorts, 2
                                                         between signal
                                                         nets)
4      the 4 nets of the 2 signal shorts, no keep-out    1,045 (1 short, to
       box (``eco2_shorts.def``, partition_repair_4,     VDD)
       9.5 minutes)
=====  ================================================  ==================

The guides took the shorts after round 2 from 86 to 17 (the corner
spacings from 536 to 540 and the end-of-line keep-outs from 278 to 354 are
about as before), and the last round left 2 shorts between signal nets.
A further round for those (``eco2_shorts.def``, a stage of its own after
sign-off had read them) left none. The partition keeps the four rounds
(``ECO_REPAIR_ROUNDS`` 2, the last round, and ``eco2_shorts.def``); its
sign-off runs are partition_signoff_7 and 8 after round 3 and
partition_signoff_9 after round 4 (section 9).

The router's own incremental mode was tried as well, before these rounds:
the second pass's database read with every wire, its 208 unrouted nets
routed in ripup mode INCR and the rest mended by passes in mode DRC. The
first pass took 31 minutes and left 6,891 violations, the first mending
pass 30 minutes and 6,312 (stopped); section 3 of
``flow/common/README.rst`` lists it with the top's trials.

9. Sign-off after the rounds
============================

``flow.mk`` then built ``eco2.odb``, ``final.*``, the GDS and the three
views from ``eco2_repaired.def`` (4 stages, under 2 minutes). The first
sign-off run on the result (partition_signoff_7, 10 minutes) read FAIL on
two items of bookkeeping: the electrical check passed, so its pending row
failed until removed, and LVS, which had passed, found 3 shorts. With the
electrical row removed and a row for the shorts, the whole run again
(partition_signoff_8, ``signoff run signoff/fec_partition.toml -j 10
--record``, 8 minutes) ended::

    SIGNOFF OPEN fec_partition (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========  ==============================================================
Check        Figure (partition_signoff_6 before the rounds)
===========  ==============================================================
routing      685: corner spacing 547 (M2 155, M3 374, M4 15, M5 3),
             end-of-line keep-out 102, end-of-line spacing 23, metal
             spacing 3 (1,163)
drc          137 markers in the 40 of 198 windows that the deck ran on:
             M3.S.6 92, M2.S.6 33, M4.S.2 12 (250)
lvs          3 shorts: VDD to ``_07249_``, ``net5204`` to ``net5324``,
             ``_12000_`` to ``net10799`` (passed)
slack        setup -11.2 ps at func SS, 18 endpoints, lane 0's
             output-state select to ``result_data[56]`` (-12.7 ps, 13
             endpoints); hold +3.2 ps (+3.5)
electrical   passed (2 pins at FF over by 0.5 ps)
clocks       one clock pin at 68.8 ps of slew at TT (68.7)
===========  ==============================================================

Power (27.8 mW), IR drop, equivalence, the bench and the other checks
passed as before.

After round 4 the whole run again (partition_signoff_9, 8 minutes) read
SIGNOFF OPEN with 22 passed, as partition_signoff_8, and these changes:
routing 681 (545 corner spacing, 102 end-of-line keep-out, 23 end-of-line
spacing, 10 metal spacing, 1 short), DRC 136 markers (M3.S.6 92, M2.S.6
32, M4.S.2 12), LVS 1 short (VDD to ``_07249_``); setup, hold, clocks and
power as before. ``runs/signoff.csv`` holds partition_signoff_9's
figures.

10. The first pass's design routed again
=========================================

The check rounds level off (sections 8 and 9) because the scratch route
holds every other net as a special wire. The ECO stage now routes the first
pass's design again whole: ``reroute.tcl`` removes every signal and clock
wire of ``eco_placed.odb``, keeps its guides (the global route's, and the
first pass's incremental global route for the nets that it changed), and
routes it in detail as ``droute.tcl`` (11 threads, pinned in the make
rule); ``eco_routed.odb``. A new global route of the whole design with
``groute.tcl``'s settings was tried first: it kept overflow after 30 extra
iterations, lifted the clock rule of one clock net and began 30 more, three
times in 11 minutes (stopped), where ``groute.tcl``'s had none after 12.

The route (partition_reroute_1, 2 h 49 min) ended with no violation after
12 passes (24,840, 5,563, 4,380, 406, 91, 26, 13, 13, 1, 1, 1, 0), 355,480
um of wire and 640,526 vias, at a peak of 21.7 GB. On its extracted
parasitics the second ECO pass read setup -27.1 ps (TNS -630.6 ps) and hold
+1.5 ps (both corners loaded), and its repair +20.3 ps and +6.0 ps, with
219 cells added or resized (8 of them buffers at slew drivers) and 522 nets
to route.

The scratch route of the 522 nets (three rounds, 19 minutes) ended at 34
router violations: its passes are now bounded at pass 5 for both levels
(``ECO_END_ITER``, set for the top's route, section 12 of
``runs/top_backend.rst``), where the partition's earlier scratch routes,
bounded at 8, had ended at none. Two check rounds and a last round for the
nets of signal shorts (partition_repair_5, 40 minutes) took the checked
count from 1,018 to 733 and 679 (20 shorts between signal nets), and to
727 after the shorts round (43 such shorts); one more round for those
shorts (partition_repair_6, 11 minutes) left 760.
The flow's final report read setup -5.1 ps and hold +4.9 ps.

The whole sign-off run (partition_signoff_10, ``signoff run
signoff/fec_partition.toml -j 8 --record``, 10 minutes) ended::

    SIGNOFF FAIL fec_partition (not signed off): 21 passed; failed: electrical; open: routing, drc, lvs, slack, clocks

===========  ==============================================================
Check        Figure (partition_signoff_9 before)
===========  ==============================================================
routing      400: 267 corner spacing, 75 EOL keep-out, 15 EOL spacing, 10
             metal spacing, 31 shorts, 2 cut spacing (681); all 31 shorts
             within x = 136 to 143 um, y = 72 to 81 um
drc          75 markers: M3.S.6 53, M2.S.6 14, M4.S.2 6, M4.AUX.3 2 (136)
lvs          10 shorts, VDD and VSS each to three signal nets among them,
             on the nets of the routing shorts (1)
slack        setup -5.1 ps at func SS, 4 endpoints, lane 0's output-state
             select to ``result_data[5]`` (-11.2 ps); hold +5.7 ps (+3.2)
clocks       one clock pin at 61.7 ps of slew at TT (68.8)
electrical   12 pins over slew at FF, worst 0.3244 ns against 0.32 (passed);
             no pending row until this run, hence FAIL
===========  ==============================================================

Power (27.8 mW), IR drop, equivalence, the bench, mutants, gate simulation
and the other checks passed. With a pending row for the slew pins the whole
run again (partition_signoff_11, 11 minutes) read SIGNOFF OPEN with 21
passed and the same figures. The whole route removed the first pass's
share of the violations; the second pass on it still changed 219 cells,
and its scratch route and rounds made the same kind of violations again,
fewer (routing 681 to 400, DRC 136 to 75), but with a knot of shorts at
one spot that the rounds' router did not clear (LVS 1 to 10 shorts).

11. Clock gates and the tree's latency balancing
=================================================

The worst setup path of partition_signoff_9 (-11.2 ps, lane 0's
output-state select to ``result_data[56]``) starts at an ungated register
clocked at 269.1 ps and ends at a register behind lane 7's result clock
gate, clocked at 221.4 ps (func SS, extracted): 47.7 ps of the path's
budget is skew between the gated and the ungated tree. The tree builder
sorts the clock's sinks into 612 clock-gate pins, which it builds as its
macro tree ("Clock net clk for macros has 612 sinks"), and 251 ungated
register pins (``clk_regs``), and then inserts 12 delay buffers to balance
the two (CTS-0036); five of them (``delaybuf_7`` to ``delaybuf_11``, 22 to
29 ps each at SS) stand in series in front of the ungated tree's root.

The tree stage alone was run again on the placed database with one
option changed (``build/exp_cts``, one thread, placement parasitics,
``report_clock_latency`` over all register clock pins):

==========================  =====================  ======  ==============
Option                      Register latency       Skew    Delay buffers
                            (min / max, ps)        (ps)
==========================  =====================  ======  ==============
as the flow                 137.8 / 286.6          148.9   12
``-balance_levels``         137.8 / 286.6          148.9   12
``-delay_buffer_derate 0``  137.8 / 286.6          148.9   12
``-no_insertion_delay``     89.7 / 300.2           210.5   none reported
==========================  =====================  ======  ==============

The walk from each of these pins back to the clock port (the flow's tree,
same run) shows where the spread lies: the earliest register,
``lanes[15].u_lane.group_words[10]`` (137.8 ps), sits behind lane 15's
vector-1 clock gate with no delay buffer on its branch; the latest,
``lanes[6].u_lane.group_words[2]`` (286.6 ps), behind lane 6's vector-0
gate with ``delaybuf_4`` on its branch; the ungated registers, as the
launch of the worst path, behind five delay buffers in series. Neither
option changed the spread; with ``-no_insertion_delay`` it grew. The tree
stage needs the gated sub-trees balanced against each other and against
the ungated tree (delay buffers placed by the latency of the registers, not
of the gate pins); that change reruns the flow from the tree through both
detailed routes (about 6 h at the partition) and was not run.

12. Open
========

* The second ECO pass's scratch route and check rounds: routing 400, DRC 75
  markers, 10 LVS shorts at one spot (section 10). The scratch route's
  passes should be bounded at 8 again at the partition (``ECO_END_ITER``;
  at 5 it left 34 router violations for the rounds). A second whole route
  after the second pass, or a second pass that changes fewer cells, would
  leave fewer nets to the scratch route.
* The clock tree's latency balancing puts the gated registers 40 to 48 ps
  ahead of the ungated ones on the worst setup paths (section 11); the
  tree stage needs the gated sub-trees balanced against the ungated tree.
* 12 pins over slew at FF by at most 4.4 ps; one clock pin at 61.7 ps at TT.
* The SRAM pin corners are congested. A wider halo on the pin side of the
  SRAMs, or a partial placement blockage there, is the next floorplan change.
* The tree's root buffer under every clock gate costs area and insertion.
* The placement's ``repair_design`` has no wire-length bound, so the ECO
  buffers hundreds of long wires on the routed database.

13. Rebuild on one detailed route
=================================

The build was lost with the machine, and the chain of section 10 takes
three whole detailed routes of about 3 hours each (partition_droute_2,
partition_reroute_1 and _2), more than one session. The partition was
therefore built again from synthesis with three changes, all from earlier
findings.

* ``place.tcl`` runs ``repair_design -max_wire_length 50``, the bound of
  the ECO passes. Placement buffered 652 nets with 742 buffers, where the
  first ECO pass on the routed database had buffered 659 long wires before.
* make takes the first detailed route straight to the third ECO pass of
  flavour swaps (``PARTITION_LAST_ROUTE``, default ``droute``), which now
  also swaps slower flavours onto hold paths (``eco_vt_hold``). The whole
  chain stays available with ``PARTITION_LAST_ROUTE=eco2_routed``.
* The detailed route runs on 11 threads, as the reroutes did.

The stages up to the detailed route are listed in the following table
(SS, scan_en free as the flow leaves it).

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
synth           111 s
global_place    405 s
place           80 s      742 wire buffers in 652 nets; setup +21.5 ps,
                          hold -41.9 ps before the tree; 61% of the core
cts             65 s      register mean 268.1 ps; 612 gated groups with
                          means of 259.0 to 283.0 ps
cts_repair      347 s     setup +24.7 ps, hold +4.3 ps; 3,905 hold cells
                          (4.7% of cell area); SRAM clock pins 31.2 and
                          34.4 ps before the register mean
groute          437 s     setup -122.8 ps and hold -14.3 ps after the route,
                          -39.4 ps and -11.0 ps after repair (243 hold
                          cells, 45 buffers, 265 cells resized)
==============  ========  ==================================================

The first attempt of the same stages read -61.5 ps and -19.3 ps after the
global route's repair. The tree stage read the same, but the clock tree's
repair differed by up to 0.2 ps in the arrivals of its views, and the global
route's repair took a different course from there. The run is repeatable
only to that extent.

The detailed route (partition_droute_3, 11 threads) ended with no
violation after 8 passes in 2 hours 15 minutes (8,100 s, 20.5 GB at its
peak); its passes read 25,109, 6,040, 4,404, 253, 49, 6, 6 and 0
violations. The third ECO pass (partition_eco_12, 64 s) read the route's
extracted parasitics and swapped flavours alone::

    routed, extracted:     setup -31.35 ps, hold -7.61 ps, TNS -377.11 ps
    eco_vt_swap: 204 swaps kept, SL share 23.2%
    eco_vt_hold: 32 swaps kept
    swapped, as routed:    setup +9.38 ps, hold +0.67 ps, TNS 0

Every stage from synthesis to the views and the stream-out took 9,915 s
(2 h 45 min) in all, against about 10 hours for the chain of section 10.

The swaps leave the slew misses of the route. The pass's timer, with its
limit 10% under the libraries' 320 ps, listed 358 pins over, the worst at
529 ps. They lie on nets of OAI22x1 drivers with two loads over 30 to 47 um
(``_13586_`` from ``_46723_``, 1.6 x 46.2 um), which the placement's
50 um bound leaves unbuffered and which met the slew limit on placement
parasitics. The first ECO pass of the longer chain buffered such nets on
the routed database. A slew margin in the placement's ``repair_design``,
or a slew repair on the global route's parasitics, is the next change.

The worst path after the global route is the one of section 11: a lane 0
output-state select register on the ungated tree, behind five delay
buffers in series (``delaybuf_7`` to ``delaybuf_11``, about 23 ps each),
launches at 278 ps, and the result register behind lane 0's result clock
gate captures at about 244 ps. At the tree stage, on placement parasitics,
the 612 gated groups lie within 259 to 283 ps and the register mean at
268.1 ps, so the gap opens with the global route's parasitics. A padding
step at the tree stage, which put delay buffers ahead of each gate whose
registers' mean lay more than 15 ps before the register mean, placed none
for that reason and was not kept.

Sign-off on the result (``signoff run signoff/fec_partition.toml -j 8
--record``, partition_signoff_13, 9 minutes) passed 26 checks, routing,
DRC, LVS, slack, clocks, IR drop and power (27.9 mW) among them, and failed
on electrical alone::

    FAIL  electrical   7 of 13 items passed, 116 s
          fail slew/func/SS: 63 pins over; worst _47165_/B1 0.5286 ns (at most 0.32)
          fail slew/func/TT: 27 pins over; worst _47165_/B1 0.4443 ns (at most 0.32)
          fail slew/func/FF: 10 pins over; worst _47165_/B1 0.4063 ns (at most 0.32)
    SIGNOFF FAIL fec_partition (not signed off): 26 passed; failed: electrical

Setup slack read +34.4 ps and hold +0.4 ps over 42,067 endpoints. The
electrical miss has a pending row.

14. Slew repair at placement and at the global route
=====================================================

The machine was replaced again and the build lost, so the partition was
built again from synthesis with the slew repair that section 13 named as
the next change:

* ``place.tcl`` repairs slew and capacitance to 70% and 90% of the limits
  (``repair_design -max_wire_length 50 -slew_margin 30 -cap_margin 10``).
  It found 14 slew violations and 652 long wires and put 778 buffers on
  653 nets (742 on 652 in section 13); setup +21.5 ps and hold -41.9 ps
  before the tree, as before.
* ``groute.tcl`` repairs slew and capacitance on the global route's
  parasitics inside its incremental section, ahead of the setup repair
  (``repair_design -slew_margin 20 -cap_margin 10``).

The global route's repair failed twice before it ran through:

==================  ==================================================
Run                 Result
==================  ==================================================
partition_groute_4  ``repair_design -max_wire_length 50`` on the global
                    route's parasitics found 342 long wires (routed
                    detours) and put 446 buffers on 345 nets; 15 of them
                    lay over an SRAM and the legalizer found no site
                    within its default reach of 500 sites and 100 rows
                    (DPL-0036, 611 s)
partition_groute_5  without the wire bound: 30 slew violations, 90
                    buffers on 30 nets, 13 of them over an SRAM (DPL-0036,
                    559 s); this run's script, without the bound and
                    before the reach below, was not committed
partition_groute_6  with ``detailed_placement -max_displacement {1000
                    200}`` (microns, the legalizer's unit): every cell
                    placed; 0 overflow; setup -130.8 ps after the route,
                    -67.3 ps after repair (TNS -1,153 ps), hold -9.7 ps
                    after the route and -40.4 ps after repair; 69% of the
                    core (544 s)
==================  ==================================================

The tree (partition_cts_4) read a register mean of 268.8 ps at SS, the SRAM
clock pins 31.3 and 34.1 ps before it, and its repair setup +25.7 ps and
hold +3.6 ps. After the global route's repair the worst setup path is again
lane 0's output-state select register to a result register (section 13),
and the worst hold path is a scan path inside lane 0's queue,
``queue[3].entry_value[7]`` to ``queue[15].entry_value[7]`` SI, whose
capture leaf buffer ``clkbuf_leaf_43_clk`` reads 56.1 ps of delay at 11.5 fF
where its neighbour ``clkbuf_leaf_42_clk`` reads 19.4 ps at 8.5 fF, both
with their four clock gates within 4 um; the hold repair had left every
endpoint at 6 ps or more before legalization and the incremental route's
end. Why the leaf net's estimate grew was not traced.

The detailed route (partition_droute_4, 11 threads) read 24,986, 5,695,
4,323, 229, 37, 8, 4, 4 and 7 violations in its first nine passes, then 1
from the tenth pass on, which the router's later passes did not clear.
It ended with none after 33 passes, in 2 hours 55 minutes (10,517 s,
21.0 GB at its peak), 40 minutes longer than partition_droute_3. The
third ECO pass (partition_eco_13, 73 s) read on the extracted route::

    routed, extracted:     setup -79.84 ps, hold -36.92 ps, TNS -1,717.17 ps
    eco_vt_swap: 184 swaps kept, SL share 22.9%; 15 slew drivers left
                 (at the pass's 290 ps limit)
    eco_vt_hold: 41 swaps kept
    swapped, as routed:    setup +23.52 ps, hold -29.83 ps, TNS 0

The hold path is the one of the global route: the swaps cannot slow a
path that is one flop's output wired to the next flop's scan input, and
the capture leaf buffer reads 49.6 ps at 9.7 fF on the extracted wire
(``reports/final_hold.rpt``). Every stage from synthesis to the views took
12,291 s (3 h 25 min).

Sign-off (``signoff run signoff/fec_partition.toml -j 8 --record``,
partition_signoff_15, 12 minutes) passed 25 checks and read::

    OPEN  electrical   9 of 13 items passed
          fail slew/func/SS: 8 pins over; worst _69858_/A2 0.4147 ns (at most 0.32),
                            _47148_/A2 0.3638 ns
          fail slew/func/TT: 1 pins over; worst _69858_/A2 0.3283 ns
          (shift the same)
    FAIL  slack        32 of 36 items passed
          fail hold/func/TT: -0.01781 ns, lanes[0].u_lane.queue[3].entry_value[7]$_DFF_P_/QN
                             to lanes[0].u_lane.queue[15].entry_value[7]$_DFF_P_/SI;
                             4 of 16702 endpoints miss
          fail hold/func/FF: -0.030608 ns, the same path; 9 of 16702 endpoints miss
          (shift the same)
    SIGNOFF FAIL fec_partition (not signed off): 25 passed; failed: slack; open: electrical

against partition_signoff_13's 63 pins at SS (worst 0.5286 ns), 27 at TT
and 10 at FF. Setup read +23.5 ps over 42,067 endpoints and power 27.9 mW.
The slew repair therefore took the slew misses from 100 pins to 9, and the
global route's repair cost the hold of lane 0's queue, which the single
route's flavour swaps cannot mend; a hold repair on the routed database
(the first ECO pass of the longer chain) or the cause of the leaf net's
delay is the next step. The scan simulation on the final netlist passed
(4 chains, 7,781 flops, 4,020 cycles), and both broken netlists failed it.

.. ============================================================================
.. top_backend.rst : top level from placement to GDS on the routed partition
.. ============================================================================

======================================================
Top level on the routed partition's views, first pass
======================================================

1. Runs
=======

The top was built again from its floorplan with ``make top-groute
TOP_PARTITION_VIEWS=build/partition_noeco``: the abstract LEF and the slow
and fast Liberty views of the partition written from its routed database
(partition_signoff_1, each corner in a session of its own). The earlier top
runs (top_scan_1 to top_groute_3) had used the placed partition's views,
whose clock pin carries the unbuffered clock net (1,429 fF). The RTL is that
of commit ``f1ad41e``; the flow scripts are those of the commits named in
``runs/runs.csv``. Figures are at the slow corner (setup) and the fast
corner (hold), with the flow's parasitics as named.

==============  ==============  =========================================================
Run             Stage           Result
==============  ==============  =========================================================
top_cts_2       clock tree      partition pins 218.8 to 222.6 ps, registers 458 to 493 ps
top_repair_2    repair          setup +10.2 ps, hold +6.0 / +5.9 ps, hold cells 7.3%
top_groute_4    global route    63 overflows; setup -581.1 ps after repair
top_place_4     placement       61 port buffers beside far inputs; setup +106.0 ps
top_groute_5    global route    45 overflows; setup -141.9 ps after repair, hold -42.4 ps
top_droute_2    detailed route  41 violations after 9 passes (bounded), 676,266 um
top_eco_1       ECO             repair to hold +6.1 ps; detailed route stopped
top_final_1     fill, GDS       extracted setup +93.6 ps, hold -57.6 / -61.4 ps
top_signoff_1   sign-off        20 passed, 8 failed, levels open
top_signoff_2   sign-off        OPEN: 24 passed, the rest pending
top_eco_2       ECO             setup +11.7 ps, hold +6.0 ps; 21 router violations
top_signoff_4   sign-off        FAIL: routing 740, DRC 762, hold -5.2 ps
top_repair_1    check rounds    checked violations 1,019 to 337 in 3 rounds
top_signoff_5   sign-off        OPEN: 23 passed; routing 231, DRC 430, LVS 8 shorts
top_repair_3    check rounds    1,019 to 309 in 3 rounds, 317 after the shorts round
top_signoff_6   sign-off        OPEN: 23 passed; routing 225, DRC 309, LVS 2 (supply)
top_final_5     final           finish.tcl reading its SPEF: setup +25.3 ps, hold -0.1 ps
top_signoff_7   sign-off        as top_signoff_6, on the partition's last layout
==============  ==============  =========================================================

top_cts_2, top_repair_2 and top_groute_4 are the first chain (``make
top-groute`` at commit ``024b563``). top_place_4 to top_groute_5 are the
second, with the port buffers of section 3; their tree and repair figures
equal the first chain's within 0.1 ps.

2. Clock tree
=============

The tree (``flow/top/cts.tcl``) drives the four partition clock pins at
218.8, 222.3, 222.6 and 218.9 ps (slow corner, placement parasitics), and
the partitions' views add their own insertion, so that the partitions'
registers and the band's registers meet near 476 ps. The band's 5,678
registers arrive between 458.3 and 492.6 ps (mean 476.2), the top-side
boundary registers of P0 and P3 between 475.1 and 491.1 ps. The tree has
615 buffers (124.5 um2), 32 of them padding.

The four LLR SRAM clock pins arrive 29.6, 41.4, 42.3 and 46.1 ps before the
band's register mean (DR-1 asks for 30 to 40 ps): three of the four lie
outside the window, by up to 6.1 ps, after the script's padding and sizing.
At the fast corner the leads are 11.5 to 15.0 ps. This stands as a miss of
the insertion budget.

After the tree, setup was -101.9 ps and hold -78.3 ps (slow) and -52.9 ps
(fast). Setup repair and hold repair with a 6 ps margin left +10.2 ps of
setup and +6.0 / +5.9 ps of hold after legalization. The hold cells number
3,580 (365.4 um2, 7.3% of 5,028 um2 of cells, against a limit of 10%), and
5.9% of the cells are SLVT. On the placed partition's views (top_repair_1)
the same stage had needed 8,285 hold cells (15.3%).

3. Global route and the input ports
===================================

The first chain's global route (top_groute_4, 25 minutes, 30 congestion
rounds) left 63 overflowing gcells (M6 46, M4 16, M2 1), all in the band's
west end between the ports and the even-bank SRAMs (x = 0 to 60 um,
y = 160 to 270 um). Setup read -814.7 ps on global-route parasitics and
-581.1 ps after the stage's repair, on the vector load inputs::

     1   86.0   74.7  684.2 2020.0 v vld_data[492] (in)
     2    9.7  109.7  207.2 2227.2 v wire1839/Y (BUFx12f_ASAP7_75t_SL)

The port ``vld_data[492]`` at x = 0 drove its only load, a buffer at
x = 150.4 um, through 86 fF of wire. Of the 621 input ports, 61 had their
nearest load more than 20 um away, 54 of them 120 to 160 um away.
``buffer_ports`` skips a port whose only load is already a buffer, and the
buffers that timing-driven placement had put on those nets stood next to
their far loads. ``flow/top/place.tcl`` now puts a BUFx4 beside the pin of
every input whose nearest load lies beyond 20 um, before ``repair_design``.

The budget's reference is a register clock pin at the mean arrival, found
when the SDC is read. In top_groute_4 it was ``u_intake.head[12]``, behind
the intake's head clock gate, whose output net read 22.2 fF on global-route
parasitics (154 ps of gate delay, 350 ps of slew), so the reference itself
moved 250 ps late and every input budget with it. In top_groute_5 the same
net reads 6.1 fF and the reference 545 ps.

With the port buffers (top_groute_5) the global route left 45 overflowing
gcells (M6 23, M4 22), the repair reached -141.9 ps (TNS -1,373 ps) and hold
read -42.4 ps (slow) and -38.0 ps (fast) on global-route parasitics, hold
having been repaired on placement parasitics. The worst path is still a
vector load input: the port buffer, sized up to BUFx16f, drives 87 fF of
wire to the buffer beside the register (578 ps). ``repair_design`` does not
split that wire at the placement's wire estimate; a bound on wire length in
``repair_design`` is the next change at placement, and the ECO stage
repairs it on extracted parasitics in the meantime.

4. Detailed route
=================

The detailed route of top_groute_5 (``flow/top/droute.tcl``, 4 threads)
went from 21,167 violations after its first pass to 4,351, 3,988, 291, 55,
44, 42, 41 and 41 in passes 1 to 8, in 52 minutes. The router then turned
to a stubborn-tiles pass, which held the 41 violations, grew from 7 to 22
GB and had not ended after ten minutes, where the passes before it had
taken seconds; the run was stopped and repeated with its passes bounded to
nine (``DROUTE_END_ITER=8``, top_droute_2, 3,137 s), which ended with the
same 41 violations: 30 shorts and 7 spacing violations on M3, one EOL and
three EOL keep-out violations on M2. The routed wire is 676,266 um with
463,138 vias, and ``check_antennas`` found no violation.

5. ECO stage
============

The first ECO attempt (top_eco_1) read the route with the views of the
bounded partition route; its detailed route, started on the routed
database with the kept nets' guides removed, stood at 705,224 violations
at 20% of its first pass and was stopped. The stage now routes in a
scratch session with every other wire held (``flow/common/README.rst``,
section 3, and ``runs/partition_backend.rst``, section 7).

``flow/top/eco.tcl`` (top_eco_2) read the route's SPEF, written by a
session of its own, with the partition's views written from
partition_eco_6's database (the final partition, partition_eco_8, has the
same ports and tree and a few more repair cells). On the extracted parasitics setup read -103.3 ps (slow, TNS -443.5
ps) and hold -67.8 ps (slow) and -49.8 ps (fast). In the routed database
531 signal nets have over 150 um of wire: the port buffers' nets run 470
to 485 um over 143 to 153 um of half-perimeter, a detour around the band's
west end, and the -104 ps path (``vld_data[463]``) has 0.54 ns of wire on
such a net. A wire-length bound of 150 um, the resizer's best repeater
spacing on the wire estimate (RSZ-0065), left that path as it was; 50 um
buffered 4,170 nets with 6,323 buffers; 100 um (486 of the 531 nets span
100 um or more) buffered 1,629 long wires and 222 slew misses with 1,654
buffers and resized 18 cells. Setup repair swapped 8 cells' Vt and hold
repair added 102 hold cells: +11.7 ps setup (slow) and +6.0 ps hold by the
resizer's estimate; 1,942 cells were added or resized. Their 3,866 nets
and the 39 nets of the route's 41 violations were unrouted.

The incremental global route did not end: with the band's overflow it ran
over 40 minutes in maze routing with 50 congestion iterations and over 17
with 5 (both stopped). With the box of their pins as guides (3,771 of the
3,906 nets), the scratch route's first pass stood at 80,378 violations at
20% after 13 minutes (stopped). A whole global route after the repair, 5
congestion iterations, routes only the unrouted nets (236,137 um) and gave
every one of them guides. The scratch route then took three rounds of at
most 8 passes on 6 threads: 3,904 nets, 5,379 violations after the first
pass down to 174 (30 minutes); the 174's nets: 1,106 down to 28 (20
minutes); those: 186 down to 21 on 19 nets (15 minutes). The 21 are
shorts and one spacing on M3 against the M2 to M7 via stacks of the grid
(VDD and VSS), where the bounded route had left its own. A fourth round on
their 19 nets held 29 violations after two passes and was stopped; the
stage keeps three rounds (``TOP_ECO_ROUNDS``).

6. Final database
=================

Fill, the final database and netlist, extraction and GDS
(``make top-final``) ran with the views of the partition's converged route
(``build/partition_flow``, partition_signoff_3). The flow's own report on
the extracted parasitics, with one SPEF read for both corners, gives setup
+93.6 ps (slow) and +359.3 ps (fast) and hold -57.6 ps (slow) and -61.4 ps
(fast); with scan_en held at 0, setup +192.7 ps. The stream-out merged the
partition's GDS into the top's (190 MB). Routed wire over the near
partitions, per layer (``reports/near_partition_wires.txt``)::

    layer    u_partition1   u_partition2            die
    M5            23.0 um         6.4 um     72868.7 um
    M6           606.7 um       695.9 um    118052.7 um
    M7         30837.0 um     27849.5 um     76967.0 um

The picture is ``images/top_routed.png``.

7. Own checks on the final views
================================

``make own-checks`` (own_checks_1) read both final netlists, the top's SPEF
and the partition's SPEF for each of its four copies, and the final
databases. Flat setup and hold across both levels, at each mode and corner:

=====  ======  ==========  ===========  =========  ==========  ==================
Mode   Corner  Setup WNS   Setup TNS    Hold WNS   Hold TNS    Hold in partitions
=====  ======  ==========  ===========  =========  ==========  ==================
func   slow    -280.4 ps   -55,381.7    -67.8 ps   -2,972.6    +13.7 ps
func   fast    -26.5 ps    -74.9        -48.6 ps   -795.0      -5.7 ps
shift  slow    +6,504.3    0            -67.8 ps   -3,048.5    +13.7 ps
shift  fast    +6,896.8    0            -48.6 ps   -795.0      -5.7 ps
=====  ======  ==========  ===========  =========  ==========  ==================

The worst setup path is the partition's own (``u_partition3``, lane 0's
output-column select to ``result_data[77]``, 404.7 ps on one BUFx2-driven
net), 44 ps worse flat than in the partition alone; the worst hold path is
the top's scan path into ``vst_data[171]``.

The insertion table, at the slow corner, midway between early and late
arrival:

========================================  =====  ==============  ========  =====  ======  ======
Segment                                   Sinks  Budget (ps)     Earliest  Mean   Latest  Result
========================================  =====  ==============  ========  =====  ======  ======
top port to top registers                 6288   500.0 to 540.0  489.7     525.4  593.1   miss
top port to top SRAM clock pins           4      485.4 to 495.4  467.9     473.8  483.8   miss
top port to u_partition0 clock pin        1      282.5 to 297.5  255.8     255.8  255.8   miss
u_partition0 clock pin to its registers   7781   210.0 to 250.0  209.6     220.6  249.2   miss
top port to u_partition0 SRAM clock pins  2      436.4 to 446.4  441.9     445.0  448.1   miss
top port to u_partition1 clock pin        1      282.5 to 297.5  254.8     254.8  254.8   miss
u_partition1 clock pin to its registers   7781   210.0 to 250.0  208.7     219.8  248.3   miss
top port to u_partition1 SRAM clock pins  2      434.6 to 444.6  440.1     443.2  446.3   miss
top port to u_partition2 clock pin        1      282.5 to 297.5  246.5     246.5  246.5   miss
u_partition2 clock pin to its registers   7781   210.0 to 250.0  208.7     219.7  248.2   miss
top port to u_partition2 SRAM clock pins  2      426.2 to 436.2  431.7     434.8  437.9   miss
top port to u_partition3 clock pin        1      282.5 to 297.5  233.9     233.9  233.9   miss
u_partition3 clock pin to its registers   7781   210.0 to 250.0  209.3     220.3  248.9   miss
top port to u_partition3 SRAM clock pins  2      414.2 to 424.2  419.8     422.9  426.0   miss
top port to any sink                      37428  at most 595.0   233.9     477.5  593.1   met
========================================  =====  ==============  ========  =====  ======  ======

Every segment misses its window: the top's registers spread from 489.7 to
593.1 ps, its SRAM clock pins lead their mean by 42 to 58 ps, the partition
clock pins are reached 27 to 49 ps early, and inside the partitions the
registers start 1.3 ps before the 210 ps floor. The skew over all 37,412
registers of both levels is 149.9 ps at the slow corner (limit 100 ps) and
72.1 ps at the fast corner. Utilization (plan's definition) is 62.6% in the
partition and 25.5% at the top; hold cells are 5.05% of the partition's
cell area and 7.06% of the top's; SLVT cells are 23.0% and 6.1% of the
cells.

8. Sign-off run
===============

``signoff run signoff/bearberry_fec.toml -j 10 --record`` (top_signoff_1, 35
minutes, most of it DRC over 207 windows of the merged GDS) read the final
database, the GDS with the partition's layout and the views of the
partition's converged route. Its verdict line was::

    SIGNOFF FAIL bearberry_fec (not signed off): 20 passed; failed: equiv, rtl, structure, routing, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC, IR drop, power (154 mW), bench, coverage, mutants, gate simulation,
crossings, grid, placement, macros and the constraint checks passed.

===========  ==========================================================  ===========================
Check        Figure                                                      Now
===========  ==========================================================  ===========================
structure    22 constant status bits, 38 unread op_data bits             listed under [[allow]]
equiv, rtl   16 partition scan inputs differ from the netlists           held low under [[inserted]]
routing      41 router violations                                        pending
lvs          2 shorts, VDD and VSS to signal nets on M3                  pending
slack        setup -104 ps (10 endpoints), hold -67.8 ps (66 endpoints)  pending
electrical   471 pins over slew (worst 1.45 ns), 3 over capacitance      pending
clocks       port skew 67.6 ps against 58.8 at SS                        pending
levels       the partition's report says OPEN                            listed at the partition
===========  ==========================================================  ===========================

The constant outputs are status bits 15:5 and 31:21, reserved and 0 in the
interface's status table (section 6), and the unread inputs the op_data bits
outside every field of its operation table (section 4). The partitions'
scan inputs are tied low in the synthesized netlist and carry the top's
chains in the final one; the comparison now holds them low, as it holds
scan_en. With these entries ``--only structure,equiv`` and ``--only rtl``
passed on the same databases, and a second whole run (top_signoff_2, 37
minutes, without ``--record``) ended::

    SIGNOFF OPEN bearberry_fec (not signed off): 24 passed; open: routing, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

with the record check passing against the figures of top_signoff_1.

The scan shift simulation of the final netlists (``make scan-sim``) shifted
every bit through the top's 8 chains (37,412 flops) and the partition's 4
chains (7,781 flops).

9. After the ECO
================

Fill, the final database, extraction and the GDS ran again on the ECO's
database (top_final_2), with the partition's views and layout of
partition_eco_8. The database was read from the spliced DEF a second
time, with the partition's final abstract: sign-off's macros check had
found the abstract in the database 30 nm lower than the final one in its
obstructions (82.019 against 82.049 um), which the partition's ECO had
moved. The flow's own report on the extracted parasitics reads setup +93.6
ps (slow, scan_en to ``vst_data``) and hold -61.4 ps (fast), the latter at
a top LLR SRAM's write-data pin behind its 50 ps library hold, as before
the ECO. Routed wire over the near partitions, per layer
(``reports/near_partition_wires.txt``)::

    layer    u_partition1   u_partition2            die
    M5            23.0 um         6.4 um     67303.0 um
    M6           189.9 um        65.3 um    101565.7 um
    M7         37586.0 um     31546.6 um     81289.5 um

``make own-checks`` (own_checks_2) on both final netlists and SPEFs:
flat func setup -8.5 ps (SS) and +271.7 ps (FF), hold -6.7 ps (SS) and
+1.3 ps (FF); shift hold -18.6 ps (SS) and +1.3 ps (FF); hold inside each
partition copy +4.8 ps or more (FF) and +16.5 ps or more (SS). Skew over the 37,412 registers is 117.8
ps at SS (fail) and 59.1 ps at FF. 14 of the 15 insertion segments miss
their windows: the top port to each partition clock pin reads 219.5 to
241.4 ps against 282.5 to 297.5, the top port to the top registers 471.7
to 550.7 against 500 to 540, and each partition's registers 212.9 to 251.1
against 210 to 250. Utilization is 63.4% (partition) and 26.2% (top),
hold cells 5.31% and 7.36% of cell area, SLVT 23.1% and 5.8%.
``make scan-sim`` shifted every bit through the top's 8 chains (37,412
flops) and the partition's 4 (7,781 flops).

The whole sign-off run (top_signoff_4, ``signoff run
signoff/bearberry_fec.toml -j 8 --record``, 45 minutes, most of it DRC)
read that database, the merged GDS and the partition's final views. Its
verdict line was::

    SIGNOFF FAIL bearberry_fec (not signed off): 23 passed; failed: drc, levels; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met at every corner (+15.0 ps at SS), and the port skew, clock,
macros, IR drop, power (154.0 mW), equivalence, bench, coverage, mutants,
gate simulation and constraint checks passed. The misses:

===========  ==============================================================
Check        Figure
===========  ==============================================================
slack        hold -5.2 ps at FF, one scan endpoint (``vst_data[251]`` to
             ``u_llr_memory.load_entries[906]`` SI)
electrical   14 pins over slew at SS (worst 0.54 ns at
             ``boundary[3].operand[46]``)
routing      740 violations, all but 3 on an ECO-routed net: 521 corner
             spacing, 151 EOL keep-out, 35 EOL spacing, 23 shorts (M3, at
             the grid's via stacks), 10 metal spacing
lvs          4 shorts: VDD and VSS each to three signal nets, net15382 to
             net7264, three ``boundary[0].operand`` nets together
drc          762 markers in 207 of 1,035 windows: M3.S.6 556, M2.S.6 126,
             M4.S.2 76, M5.S.2 4
levels       the partition's report said FAIL: its run predates the
             partition's routing and drc pending rows
===========  ==============================================================

Before the ECO (top_signoff_1) setup missed by 104 ps, hold by 67.8 ps,
471 pins were over slew and the port skew was 67.6 ps; DRC had passed and
the router had left 41 violations. The ECO's repair closed the timing and
most of the slew; its routes, with the partition's, carry the same blind
spot as at the partition (``runs/partition_backend.rst``, section 7).

10. Rule check rounds
=====================

The top's ECO routes carry the blind spot of the partition's
(``runs/partition_backend.rst``, section 8): the router's check does not
apply corner spacing and most end-of-line rules between a routed net and a
held special wire. ``flow/common/eco_repair.py`` (run top_repair_1, 3
rounds on 7 threads, 62 minutes) checked the spliced DEF with every net
read as a routed net (``eco_check.py``, 16 vertical strips, about 2
minutes each check) and routed the nets that the violations name again, a
held partner of an ECO-routed net with a keep-out box of 10 nm around the
violation. The rounds are listed in the following table.

=====  ==========================================  ======================
Round  Routed (router: first pass, eighth pass)     Checked after
=====  ==========================================  ======================
--     the ECO's DEF                                1,019 (23 shorts, 1
                                                    between signal nets)
1      623 nets, 654 keep-out boxes (2,893, 83)     466
2      340 nets, 192 keep-out boxes (2,160, 47)     360
3      225 nets, 181 keep-out boxes (1,663, 42)     337 (31 shorts, 8
                                                    between signal nets)
=====  ==========================================  ======================

Corner spacings went from 578 to 171 and end-of-line keep-outs from 305
to 96; every violation after round 1 has a net of the last round on one
side (231 of round 2's 360 with a held net on the other), so each round
makes new ones where its nets pass held wires. The shorts grew: the 8
between signal nets are on M2, the router's own violations left at the
end of its rounds, and the supply shorts (17 VSS, 6 VDD) are on M3 at the
grid's via stacks. The top keeps the three rounds (``5_eco_repaired.def``,
``TOP_ECO_REPAIR_ROUNDS``); the partition kept none at the time, since its
rounds left 84 shorts between signal nets where LVS had passed (the rounds
of section 11 and of ``runs/partition_backend.rst``, section 8, followed).

The whole sign-off run on the result (top_signoff_5, ``signoff run
signoff/bearberry_fec.toml -j 8 --record``, 39 minutes), after
partition_signoff_6 on the unchanged partition, ended::

    SIGNOFF OPEN bearberry_fec (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

===========  ==============================================================
Check        Figure (top_signoff_4 before the rounds)
===========  ==============================================================
routing      231: 168 corner spacing, 31 shorts, 24 EOL keep-out, 4 EOL
             spacing, 4 metal spacing (740)
drc          430 markers in the same 207 of 1,035 windows: M3.S.6 309,
             M2.S.6 99, M4.S.2 20, M5.S.2 2 (762)
lvs          8 shorts: VDD to three signal nets and VSS to three, and
             signal pairs on M2 such as ``_01197_`` to ``net7988`` (4)
slack        setup +14.2 ps at SS; hold -11.3 ps at FF at the same scan
             endpoint, ``vst_data[251]`` to ``load_entries[906]`` SI (-5.2)
electrical   14 pins over slew at SS, worst 0.54 ns (14)
levels       the partition's report says OPEN (FAIL)
===========  ==============================================================

A trial after the run (``build/exp_shorts``, not kept, not in the flow):
the 15 nets of the 8 signal shorts of round 3's check, routed again alone
with ``eco_route.py`` and no keep-out box on 8 threads (128 s, 1 router
violation left, a VDD short), then checked: 345 violations, no short
between signal nets, supply shorts 23 to 22. A last round of this kind in
``eco_repair.py`` followed (section 11).

Power (154.0 mW), IR drop, macros, port skew, clocks, equivalence and the
logic checks passed as before. ``make own-checks`` on the new final views
(own_checks_3) read flat func setup -8.5 ps (SS) and +272.1 ps (FF), hold
-6.0 ps (SS) and -0.4 ps (FF), shift hold -16.9 ps (SS) and -0.4 ps (FF),
skew 118.9 ps (SS, fail) and 58.8 ps (FF), 14 of 15 insertion segments
outside their windows, and the same utilization, hold-cell and SLVT
shares as own_checks_2; ``make own-checks-fault`` and ``make
scan-sim-fault`` failed on every bad input, as they must.

11. Rounds with clock nets held
===============================

Round 3's nets included a clock net of the skid buffer's gated branch,
``clknet_1_0__leaf_u_llr_memory.u_load_skid.alternate.skid_entry[1].entry_clock``,
which rounds 1, 2 and 3 had all routed again; its registers hold the scan
endpoint whose hold slack went from -5.2 ps (top_signoff_4) to -11.3 ps
(top_signoff_5). ``eco_repair.py`` now holds a clock net with a keep-out
box wherever its partner is a signal net, and ends with a round for the
nets of each short between signal nets, without keep-out boxes. The rounds
ran again from the ECO's DEF (top_repair_3, 7 threads, 37 minutes):

=====  ==========================================  ======================
Round  Routed                                      Checked after
=====  ==========================================  ======================
--     the ECO's DEF                               1,019
1      621 nets (2 clock nets), 660 keep-out       471
       boxes
2      341 nets, 197 keep-out boxes                345
3      223 nets, 169 keep-out boxes                309 (40 shorts, 6
                                                   between signal nets)
4      the 12 nets of the 6 signal shorts, no      317 (34 shorts, none
       keep-out box                                between signal nets)
=====  ==========================================  ======================

``make`` then built ``5_eco.odb``, ``6_final.*`` and the GDS (top_final_4),
after the partition's new views and GDS (``runs/partition_backend.rst``,
section 9). The whole sign-off run (top_signoff_6, ``signoff run
signoff/bearberry_fec.toml -j 10 --record``, 22 minutes), after
partition_signoff_8, ended::

    SIGNOFF OPEN bearberry_fec (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

===========  ==============================================================
Check        Figure (top_signoff_5 before)
===========  ==============================================================
routing      225: 163 corner spacing, 34 shorts (VDD and VSS on M3, at the
             grid's via stacks), 21 EOL keep-out, 3 EOL spacing, 4 metal
             spacing (231, with 31 shorts)
drc          309 markers in the same 207 of 1,035 windows: M3.S.6 212,
             M2.S.6 95, M4.S.2 2 (430)
lvs          2 shorts: VDD to ``_16689_``, ``_16907_`` and ``_17931_``;
             VSS to ``_00650_``, ``_01996_`` and ``net15031`` (8, with 6
             signal pairs)
slack        setup +15.6 ps at SS; hold -12.3 ps at FF at the same scan
             endpoint, ``vst_data[251]`` to ``load_entries[906]`` SI (-11.3)
electrical   14 pins over slew at SS, worst 0.54 ns (14)
levels       the partition's report says OPEN (OPEN)
===========  ==============================================================

Holding the clock nets did not bring the hold slack back: the clock net had
already been routed again in the ECO's DEF, which the rounds start from.
The 14 slew pins are on nets that ``repair_design`` leaves on extracted
parasitics: ``boundary[3].operand[46]`` is fed by ``place5639`` (BUFx3) at
y = 176 um over 92 um with 45.4 fF of wire, ``_36992_/A`` by ``wire10310``
(BUFx12f) over 79 um with 49.7 fF (read on the final database with its
SPEF). The partition's second ECO pass puts a buffer beside the driver of
each such net (``eco_buffer_slew``); the top's single pass does not yet.
Power (154.0 mW), IR drop, macros, port skew, clocks, equivalence and the
logic checks passed as before.

The flow's final report (``reports/6_final_timing.txt``) had read hold
-61.4 ps at FF at an LLR SRAM's write-data pin in every final run since
top_final_1, a miss that sign-off did not report. ``finish.tcl`` extracted
the parasitics and wrote the SPEF, but the timer reads extracted parasitics
only through a SPEF, so that report timed every wire at zero
(``clock_centre`` at 12.8 ps, 65.4 ps in sign-off's report): the SRAM's
clock, behind eight delay buffers, then arrived after the skid register
that launches its write data. ``finish.tcl`` now reads the SPEF back
before its report. The stage run again with it on the same ``5_eco.odb``
(top_final_5, by ``make``) wrote the same DEF and netlist byte for byte
and the same SPEF but for its date line, and its report reads setup +25.3
ps at SS and hold -0.1 ps at FF, at the scan endpoint that sign-off reads
at -12.3 ps. The GDS was then streamed again with the partition's layout
after its fourth round (``runs/partition_backend.rst``, section 8), and the
whole sign-off run again (top_signoff_7, 19 minutes, after
partition_signoff_9) read the same verdict and figures as top_signoff_6;
``runs/signoff.csv`` holds them.

``make own-checks`` on the new final views (own_checks_4) read flat func
setup -6.9 ps (SS) and +271.6 ps (FF), hold -6.1 ps (SS) and -0.3 ps (FF),
shift hold -16.6 ps (SS) and -0.3 ps (FF), skew 118.3 ps (SS, fail) and
58.8 ps (FF), 14 of 15 insertion segments outside their windows,
utilization 63.4% and 26.2%, hold cells 5.31% and 7.36%, SLVT 23.1% and
5.8%; ``make scan-sim`` shifted every bit of the 4 partition and 8 top
chains; ``make own-checks-fault`` and ``make scan-sim-fault`` failed on
every bad input, as they must. After the partition's fourth round and the
top's final stage again, ``make own-checks scan-sim`` (own_checks_5) read
the same figures but shift hold at SS, -16.8 ps; every chain shifted.

12. The first pass's design routed again
========================================

The check rounds level off (section 11) because the scratch route holds
every other net as a special wire, against which the router applies
neither corner spacing nor most end-of-line rules. The ECO stage now routes
the first pass's design again whole: ``reroute.tcl`` removes every signal
and clock wire of ``5_eco_placed.odb``, routes it globally with
``groute.tcl``'s settings and in detail as ``droute.tcl`` (4 threads,
``DROUTE_END_ITER=8``), and writes ``5_rerouted.odb``; a second ECO pass
(``eco.tcl``, ``ECO_PASS=2``) repairs on its extracted parasitics and hands
only its own nets to the scratch route and the check rounds.

The route (top_reroute_1, 58 minutes) ended with an overflow of 54 gcells
in the global route (M6 42, M4 12; 45 in top_groute_5), 686,105 um of
wire, 482,343 vias and 53 router violations (41 in top_droute_2), every
one on M3 between a signal net and VDD or VSS: 38 shorts and 15 metal
spacing. The session then stopped on a command that is not in the script,
after ``write_db`` had written the database: the script had been edited
while the run read it (two characters added to one line), and the run read
the file's last two characters again. The database was read by the
stages after it (extraction, second pass) without error.

Each of the 53 lies in the column of an M7 strap, at a via stack of the
grid: ``add_pdn_connect -layers {M2 M7}`` puts a stack from each M2 rail
up to each 0.544 um M7 strap, and its M3 metal (``VIA23_1_7_80_80``, seven
cuts) is a bar 0.508 um wide across 14 M3 tracks, at every rail, 0.27 um
apart. A vertical M3 wire cannot cross the column, and the pins of the
cells beneath it are reached between the bars, where the router leaves
these violations (for ``net8881``: the VSS bar at y = 240.826 to 240.854
um, x = 56.850 to 57.358 um, the violation at x = 57.060 um, read on
``5_rerouted.odb``). The partition's grid stacks from M2 only to 0.12 um
M5 straps, and its whole route ended with none. Narrower straps between M2
and M7 at the top (as the partition's M5) are the change for the next run
of the top from its grid; it was not run.

On the new route's extracted parasitics (``5_eco2_placed_input.spef``) the
second pass read setup -343.3 ps at SS (TNS -14,081.5 ps) and hold -35.4 ps
at SS and -19.2 ps at FF, with 199 slew violations, the worst 1.55 ns at the
input of the wire buffer ``wire14918`` and up to 1.39 ns at partition 0's
boundary registers. The first pass had read setup -103.3 ps on the first
route and +11.7 ps after its repair (``reports/5_eco.txt``); the cause of
the swing on the new route was not traced. The pass put a buffer beside 135 slew drivers
(``eco_buffer_slew``, new at the top) and its repair read setup +13.7 ps,
hold +6.1 ps at SS and +6.0 ps at FF, with 586 cells added or resized and
1,190 nets to route (46 of them from the route's violations).

The scratch route of the 1,190 nets (three rounds, 17 minutes) ended at
41 router violations. Its router's passes are now bounded at pass 5
(``ECO_END_ITER``, counted from 0): in the first attempt passes 4 and 5
held 87 violations and pass 6, the router's first on stubborn tiles, grew
to 27 GB in 2 minutes and was stopped by the system, beside the
partition's route. Three check rounds and a last round for signal shorts
(25 minutes) took the checked count from 444 to 197.

A routing check of that result (``signoff run --only routing``,
``build/signoff_try/top_routing``) then read 300 nets with wires on M8,
above the top's routing layers: the whole route of ``reroute.tcl`` had
left M8 wires on 367 nets. Its global route ran with M8 as the top layer at
no capacity, as in ``groute.tcl``, and its detailed route ran in the same
session after ``set_routing_layers -signal M2-M7``, where ``droute.tcl``
runs in a session of its own; the guide files hold no M8 guide. The
repair stage now starts with a round 0 that routes every net with a wire
on M8 again with the level's layers (``ECO_ABOVE_LAYER=M8``), before its
check rounds. Running the global and the detailed route of
``reroute.tcl`` in two sessions is the change for the next run of the
stage; it was not made, so that the flow stays the one that built these
databases.

The repair stage again with round 0 (top_repair_5, 30 minutes) routed the
316 nets that ``5_eco.def`` held on M8, then took the checked count from
612 to 364, 333 and 271, and 272 after the shorts round. The final stage
(top_final_6, on the partition's earlier views) read setup +19.1 ps and
hold -9.2 ps at SS. The GDS was streamed with the partition's new layout
(``runs/partition_backend.rst``, section 10), and the whole sign-off run
(top_signoff_8, ``signoff run signoff/bearberry_fec.toml -j 10 --record``,
26 minutes, after partition_signoff_10) ended::

    SIGNOFF FAIL bearberry_fec (not signed off): 22 passed; failed: macros, levels; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

===========  ==============================================================
Check        Figure (top_signoff_7 before)
===========  ==============================================================
routing      206: 134 corner spacing, 27 EOL keep-out, 8 EOL spacing, 7
             metal spacing, 30 shorts (225); each of the 30 shorts and 6 of
             the metal spacing lies within 0.1 um of a VDD or VSS via stack
             from M2 to M7 (read on ``6_final.odb``)
drc          198 markers: M3.S.6 113, M2.S.6 67, M4.S.2 18 (309)
lvs          2 shorts: VDD and VSS each to three signal nets (2)
slack        setup +5.4 ps at SS; hold -12.9 ps at SS, -6.8 ps at TT and
             -3.5 ps at FF on the scan path from ``u_shifter.shift_direct_1[1]``
             to ``boundary[1].operand[32]`` SI: the launch register sits
             behind eight delay buffers of the tree, the capture register
             behind boundary 1's operand clock gate (hold -12.3 ps at FF)
electrical   2 pins over slew at SS (14): the input of
             ``eco_slew_buffer_121``, 2.4 um from partition 2's
             ``result_data[119]`` pin (0.45 ns; its driver is inside the
             partition), and ``boundary[0].control[0]`` D (0.36 ns)
macros       FAIL: the final partition abstract's obstruction boxes on M1
             to M5 and the six threshold-voltage layers reach y = 82.061
             um, the abstract that the top was built on 82.049 um; no
             pending row until this run
levels       the partition's report says FAIL (OPEN)
===========  ==============================================================

Power (154.2 mW), IR drop, clocks, port skew, equivalence, gate simulation,
mutants and the logic checks passed. With a pending row for the abstract
and after partition_signoff_11 (OPEN), the whole run again (top_signoff_9,
23 minutes) ended::

    SIGNOFF OPEN bearberry_fec (not signed off): 22 passed; open: macros, routing, drc, lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

with the same figures; ``runs/signoff.csv`` holds them. ``make own-checks`` (own_checks_6; the
flat-timing sessions fail, so the other checks ran again with ``make -k``)
read flat func setup -0.9 ps (SS) and +276.9 ps (FF), hold -9.2 ps (SS) and
-1.0 ps (FF), shift hold -33.7 ps (SS) and -1.0 ps (FF), skew 130.7 ps (SS,
fail) and 52.0 ps (FF), 14 of 15 insertion segments outside their windows,
utilization 63.5% and 26.5%, hold cells 5.34% and 7.51%, SLVT 23.3% and
6.1%; ``make scan-sim`` shifted every bit of the 4 partition and 8 top
chains. A first ``make scan-sim``, whose targets name the final netlists
as prerequisites, began to rebuild the partition's first ECO pass and its
whole route (the first pass's script had changed); it was stopped within
five minutes and run again with the netlists held (``make -o``). The first
pass's ``eco_placed.odb`` had been written again by the current script,
whose first pass did not change; ``eco_routed.odb`` and every database
after it were not touched.

13. Rebuild on the partition's tree views
=========================================

The build was lost with the machine, and the top was built again from
synthesis beside the partition's detailed route, on the partition's tree
views (``cts_views``: the built tree on placement parasitics,
``views.tcl`` with ``VIEW_STAGE=cts``). Their clock tree path reads 183.7
to 239.6 ps at SS; the placed views' 0 to 154.5 ps is the unbuffered clock
net's own delay, and those views now carry the SDC's latency budget (210 to
250 ps) in its place. The last ECO pass, the stream-out and sign-off read
the routed partition's views, and the last pass stops if the two abstracts
differ (they do not depend on the route). The runs are listed in the
following table.

=============  ==============  ===========================================================
Run            Stage           Result
=============  ==============  ===========================================================
top_place_5    placement       60 port buffers; ``repair_design -max_wire_length 100``
                               put 1,692 buffers on 1,631 nets
top_scan_2     scan            partition chains 1,945, 1,945, 1,945 and 1,946 flops; top
                               chains of 4,676 and 4,677; 349 wire buffers on 333 nets
top_cts_3      clock tree      partition pins 264.6 to 268.5 ps; band registers 487.7 to
                               527.7 ps (mean 503.1), P0's 501.8 to 514.1, P3's 522.2 to
                               548.6; LLR SRAM clock pins 32.0, 36.3, 42.8 and 46.6 ps
                               before the band mean (two outside 30 to 40 ps)
top_repair_4   repair          func setup +16.3 ps, hold +7.0 ps (SS), +4.5 ps (FF)
top_groute_6   global route    overflow 59 (M6 44, M4 12, M2 3); setup -393.4 ps at
                               ``u_partition1/scan_in[2]``; repair stopped after 30 min
top_groute_7   global route    overflow 91 (M6 74, M4 17); repair in func mode stopped
                               after 12 min at -43.8 ps (22 endpoints)
top_groute_8   global route    no setup repair; 8 hold cells; the incremental route's end
                               had run over 35 minutes at the session's stop
=============  ==============  ===========================================================

The partition chain walk of ``scan_chains.tcl`` first stopped on chain 0
("ends at {}"): it followed the first one-input cell on a QN net, and with
the placement's wire buffers that was a functional gate. It now tries each
such cell until one reaches an SI pin or a ``scan_out`` port.

The first global route put -393.4 ps on the net from ``scan_in[3]``'s
buffer to ``u_partition1/scan_in[2]``, across the die, which the scan
stage's ``repair_design`` had left without a wire bound, and the setup
repair did not end its first iteration in 30 minutes. The scan stage now
repairs with the 100 um bound. The second route read -525.8 ps with
scan_en free and -43.8 ps in functional mode over 22 endpoints, and the
repair in functional mode again stayed in its first iteration (12 minutes,
stopped). The global route now repairs hold alone and leaves setup to the
first ECO pass on extracted parasitics. In the third run the hold repair
added 8 cells, and ``global_route -end_incremental`` then ran over 35
minutes with 91 overflowing gcells and had not ended when the session
stopped. The top has no detailed route, ECO, GDS or sign-off in this
rebuild. The band's overflow, against DR-8's 0, is 59 to 91 gcells, where
top_groute_5 had read 45.

14. Rebuild to GDS and sign-off on one detailed route
=====================================================

The machine was replaced again. The top was built again from synthesis on
the partition's tree views of section 14 of the partition's record, beside
the partition's detailed route, with three changes from section 13:

* The global route no longer repairs (``groute.tcl``): its incremental end
  had not finished in 35 minutes (top_groute_8). Hold stays as the tree's
  repair left it on placement parasitics.
* make takes the first detailed route straight to the third ECO pass of
  flavour swaps on the partition's final views (``TOP_LAST_ROUTE``, default
  ``5_route``), as the partition does; the chain of two repairs, each routed
  again whole, takes about four hours and stays available.
* After top_groute_9, the global router's M6 adjustment is 0.10 and the
  placement's repair has a 30% slew margin (below).

=============  ==============  ===========================================================
Run            Stage           Result
=============  ==============  ===========================================================
top_cts_4      clock tree      partition pins 242.5 to 246.4 ps; band register mean 482.7
                               ps; LLR SRAM clock pins 38.7, 34.3, 49.9 and 30.4 ps before
                               it (SS, placement parasitics)
top_groute_9   global route    overflow 221 (M6 177, M4 30, M2 14), all at the band's west
                               end; setup -227.0 ps, hold -76.6 ps at FF (1,195 s)
top_place_7    placement       ``repair_design -max_wire_length 100 -slew_margin 30
                               -cap_margin 10``: 1,779 buffers on 1,652 nets
top_cts_5      clock tree      partition pins 242.5 to 246.4 ps; LLR SRAM clock pins 42.0,
                               31.5, 46.6 and 44.1 ps before the register mean
top_repair_7   repair          setup +13.2 ps, hold +6.5 ps (SS) and +5.4 ps (FF); 3,345
                               hold cells, 6.4% of cell area
top_groute_10  global route    overflow 12 (M4 7, M6 5); setup -108.9 ps (func TNS -230
                               ps), hold -14.7 ps (SS) and -8.9 ps (FF) (1,062 s)
top_droute_3   detailed route  5 router violations after 8 passes, M6 metal spacing over
                               the west SRAMs; no antenna violation (2,491 s, 4 threads)
top_eco_5      flavour swaps   on the final partition views: routed setup -148.4 ps, hold
                               -20.5 ps (SS); swapped setup -34.1 ps (scan_en free), hold
                               -21.1 ps (SS) and +1.2 ps (FF)
top_final_8    final           setup -34.3 ps with scan_en free, +2.4 ps in func mode;
                               hold -21.1 ps (SS), +1.2 ps (FF)
=============  ==============  ===========================================================

In top_groute_9 the 221 overflowing gcells lay over the two west LLR SRAMs
(x = 12 to 45.2 um across the band), whose obstructions take M1 to M4: the
west ports' buses cross them on M6, the only horizontal layer left there,
and the clock nets that went round them put 156 ps between the launch and
capture clocks of a band register pair at FF. M6 reaches no cell pin, so
its global-route adjustment came down from 0.25 to 0.10
(``groute.tcl``, ``reroute.tcl``, ``eco.tcl``), and the overflow fell to
12 gcells. The detailed route's five violations lie at x = 35.1 and 40.5
um over those SRAMs, at the M4 to M7 via stacks of the SRAM grid, where
the denser M6 now runs.

The worst setup path of top_groute_10 runs from the band to
``boundary[3].operand[17]``, one of partition 3's boundary registers in the
channel below partition 2: ``place5596`` (BUFx3) drives 80 fF to
``wire10245``, 482.8 ps of wire. The net's pins lie 96 um apart (HPWL), and
its global route goes north into the band, west over the SRAMs and down the
west channel, about 520 um. Of the 5,157 two- and three-pin nets of 40 um
or more, 404 are routed at over 1.8 times their HPWL, the worst 5.5 times;
M7 over partition 2 carries about 19 crossing nets per 10 um of width,
against 156 tracks. The cause of the detours was not found. The flavour
swaps took the routed -148.4 ps to -34.1 ps, which is ``scan_en`` to the
operand clock gate of boundary 0, a path that sign-off's modes hold
constant; in functional mode the final database reads +2.4 ps. The hold
miss of -21.1 ps at SS is ``u_partition2/result_data[41]`` into
``boundary[2].result[41]``: the partition's final view gives 285.1 ps of
clock-to-output at SS where the top was balanced to its tree view.

Routed wire over the near partitions, per layer
(``reports/near_partition_wires.txt``)::

    layer    u_partition1   u_partition2            die
    M5            23.0 um         6.4 um     70508.0 um
    M6           366.6 um       386.8 um    129756.4 um
    M7         28791.3 um     25840.9 um     66347.3 um

Sign-off (``signoff run signoff/bearberry_fec.toml -j 10 --record``,
top_signoff_10, 26 minutes, most of it DRC) passed 22 checks and read::

    OPEN  electrical   slew/SS: 204 pins over; worst wire11198/A 1.237 ns (at most 0.32); TT 176, FF 166
    OPEN  slack        hold/SS: -0.021113 ns, u_partition2/result_data[41] to boundary[2].result[41] D;
                       47 of 14384 endpoints miss; hold/TT -0.008133 ns, 9 endpoints
    FAIL  macros       nothing fails under the pending row bearberry_fec:macros: remove the row
    OPEN  routing      rules/Metal_Spacing/M6: 5, VDD and _07180_ at 40.784 255.517 um and 4 more
    FAIL  lvs          nothing fails under the pending row bearberry_fec:lvs:shorts: remove the row
    OPEN  drc          rule/M6.S.1: 2 at (40.78, 258.56)
    FAIL  levels       build/signoff/fec_partition/report.json says FAIL
    SIGNOFF FAIL bearberry_fec (not signed off): 22 passed; failed: macros, lvs, levels;
                 open: routing, drc, slack, electrical

Setup read +2.4 ps over 36,146 endpoints, power 156.2 mW; mutants 30 of 30
(one more proved equivalent) and 18 of 20 control mutants. The two rows
with nothing under them were removed and the rows of the earlier build
rewritten with this build's figures.

The own checks (``make -k -j4 scan-sim-top own-checks own-checks-fault``,
own_checks_7) on both final netlists and SPEFs: flat func setup -71.9 ps
(SS) and +178.9 ps (FF); hold -35.8 ps (SS) and -30.6 ps (FF), the latter
inside every partition copy; shift hold the same; skew 88.0 ps (SS) and
65.3 ps (FF) over 37,412 registers; 14 of 15 insertion segments outside
their budgets (partition clock pins 239.2 to 252.4 ps against 282.5 to
297.5 ps); utilization 63.7% and 27.0%, hold cells 4.98% and 6.21%, SLVT
22.9% and 6.8%. Every check failed on its bad input. The top's scan
simulation passed: 8 chains, 37,412 flops, 9,482 cycles.

With the pending rows rewritten, sign-off ran again on both levels
(partition_signoff_16, 9 minutes; top_signoff_11, 23 minutes, both with
``--record``)::

    SIGNOFF OPEN fec_partition (not signed off): 25 passed; open: slack, electrical
    SIGNOFF OPEN bearberry_fec (not signed off): 24 passed; open: routing, drc, slack,
                 electrical, levels

with the figures of partition_signoff_15 and top_signoff_10.

``make handoff`` then gathered both levels' GDS, netlist, SPEF and SDC and
the partition's LEF and Liberty per corner in ``build/handoff`` with their
checksums (exit 0).

.. ============================================================================
.. top_trial_groute.rst : top level placed and globally routed, trial netlist
.. ============================================================================

=========================================
Top level, trial placement and congestion
=========================================

1. Runs
=======

The top level was synthesized, given its floorplan and grid, placed and
globally routed with ``make top-groute`` (``flow/top/*.tcl``) on the RTL of
commit ca610f8. Three runs decided something. They are listed in the
following table, at the slow corner with ideal clocks.

==================  ===========================  ============  ==========  ==========
Run                 Partition view               Setup WNS     Overflow    Die (um)
==================  ===========================  ============  ==========  ==========
top_groute_1        provisional, 178.08 x 65.34  -231.7 ps     28,932      190 x 380
top_place_3         placed, 211.572 x 82.08      +73.9 ps      (placed)    223.8 x 447.7
top_groute_m6open   placed, M6 left open         +47.1 ps      0           223.8 x 447.7
==================  ===========================  ============  ==========  ==========

The setup figures of top_groute_1 and top_groute_m6open are global-route
estimates with scan_en free; top_place_3 is after placement, and gives
+134.3 ps with scan_en held at 0. The placement picture of top_place_3 is
``images/top_placement_density.png`` and the congestion map of
top_groute_1 is ``images/top_groute_congestion.png``.

2. Congestion
=============

top_groute_1 ended its 50 extra iterations with overflow on every routing
layer, most of it on M6 and M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              519480        264018           50.82%             9 /  0 / 1582
    M5              555245        188392           33.93%             1 /  7 / 1206
    M6              593519        208700           35.16%             9 /  1 / 8159
    M7              762268         71056            9.32%             1 /  5 / 17215
    Total          3587834       1218838           33.97%            26 / 22 / 28932

The map marks the overflow over the two near partitions, which the wires
to the far partitions cross, and along the west side of the band. With the partition's M1 to M5
and two thirds of its M6 blocked, only M7 and the reserved M6 stripes cross
a partition, and every wire to P0 and P3 turns onto them within the near
partition's 82 um.

The experiment top_groute_m6open used the placed partition's abstract with
its whole M6 left open (``build/top_flow/exp_noobs_real/run.sh``, not part
of the flow). It routed with no overflow and used 18.5% of M6 and 9.9% of
M7::

    M6             1049780        194577           18.54%             0 /  0 /  0
    M7             1650982        162968            9.87%             0 /  0 /  0
    Total          5584454       1075583           19.26%             0 /  0 /  0

So the top's demand fits the die, but not within the third of M6 that the
partition leaves free. The placement picture also shows the band's logic
packed against the even-bank SRAMs in the west, with the east half of the
band next to the odd-bank SRAMs almost empty.

3. Open
=======

The global route of top_place_3 with the placed partition's real abstract
had not finished when this record was written, so the overflow with the
partition as it stands is not measured; top_groute_1 and the experiment
bound it. DR-8 is therefore not closed. The next runs are to spread the
band's logic between the two SRAM stacks (a region or soft blockages), to
check that the M6 stripes of the abstract line up with the top's M6
tracks, and to move the far partitions' vector-bus legs onto M7 through
the channels. Clock trees, detailed routing and sign-off were not run.

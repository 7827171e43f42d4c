.. ============================================================================
.. partition_trial_placement.rst : fec_partition trial netlist, placed at 850 MHz
.. ============================================================================

=============================================
fec_partition trial placement at 850 MHz
=============================================

1. Result
=========

The partition RTL of commit a158ecd was synthesized at the slow corner, its
flops swapped for SDFHx1, and the netlist floorplanned, given its power grid
and placed (``make partition-place``). The figures of the last run
(partition_trial_4) are listed in the following table. Timing is at SS with
the ideal clock's latency budget (210 ps early, 250 ps late), 35 ps setup
uncertainty and the 5% and 10% derates, with placement parasitics. The SRAM
timing rests on its typical-only Liberty, so every slack here is an estimate.

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
cells at synthesis (2 SRAMs among them)         45,277
flops, all SDFHx1 after the swap                7,781
clock gates (ICGx1, as instantiated)            612
cell area at synthesis (Yosys, SRAMs aside)     6,391 um2
cell area after global placement, with taps     6,982 um2
cell area after placement                       7,011 um2
outline (die), core                             211.572 x 82.08 um, 209.412 x
                                                79.92 um
utilization after global placement              52.5%
utilization after placement                     52.7%
setup WNS, TNS, functional mode (scan_en at 0)  +42.0 ps, 0
setup WNS, TNS, flow view (scan_en timed)       +17.7 ps, 0
hold WNS (FF, ideal clock, before the tree)     -41.9 ps
global route overflow (trial, M2 to M6)         0, 31.2% of resources
flavours (LVT, RVT, SLVT) after placement       28.6%, 51.0%, 20.4%
scan chains                                     1,945, 1,945, 1,945, 1,946
==============================================  ==============================

The stage run times, on 4 threads, are listed below.

============  ======  ===================================================
Stage         Time    Checkpoint
============  ======  ===================================================
synth         127 s   ``synth.v``
scan          19 s    ``scan.odb``
floorplan     18 s    ``floorplan.odb``
pdn           41 s    ``pdn.odb``
global_place  482 s   ``global.odb``
place         83 s    ``placed.odb``
============  ======  ===================================================

The hold figure is the 40 ps early-late spread of the ideal latency and
carries no information until the tree is built. ``signoff run --early`` on
``placed.odb`` gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passed, in 61 s.

2. Outline
==========

The plan sized the partition at 178.08 x 65.34 um for 20,000 cells of
0.20 um2 (4,000 um2). Synthesis gave 44,500 cells and, with scan flops and
taps, 6,930 um2, which in the planned outline would run at 90%. The outline
was derived again from the measured area with the plan's die relation
(w = 2h + 47.4 um, which keeps the die twice as tall as wide). The runs that
settled it are listed in the following table.

=====  ===================  =================  ===============  =============
Run    Outline (um)         Utilization (GP)   Setup WNS        Overflow
=====  ===================  =================  ===============  =============
1      177.98 x 95.04       (stopped)          -820 ps (gpl)
2      214.92 x 83.70       49.7%              +20.0 ps (flow)  0
3      211.572 x 82.08      52.0%              +22.6 ps         0
4      211.572 x 82.08      52.5%              +42.0 ps         0
=====  ===================  =================  ===============  =============

Run 1 kept the plan's width, which breaks the die's aspect ratio, and
stopped in the stitching script (a Tcl error since fixed). Run 2 was sized for
an estimated 7,200 um2 and came out at 49.7%. Run 3 was sized from run 2's
6,916 um2 and met 52.0%. Run 4 is the same outline on the committed RTL,
whose max-star change added 770 cells. The die becomes about 223.6 x 447.1
um instead of 190 x 380 um. Run 2's WNS is the flow view only; the
functional view, with scan_en held, is never worse.

3. Scan enable network
======================

The flow times scan_en at the functional clock, so that the shift paths
get hold repair later. The timing-driven placer's own repair fixed the
slew of its 8,400 loads (SE pins, clock gates and SRAM enables) with a chain
of BUFx16f, 27 deep in run 1, which the placer reported in run 4 as::

    [INFO GPL-0106] Timing-driven: worst slack -6.568899e-10

After ``repair_design`` 2,909 endpoints still failed (``RSZ-0094``), the
worst of them SE pins at the end of the chain. ``repair_timing`` rebuffered
it in about 30 s to +17.7 ps against the 150 ps input budget; it stopped
short of its 20 ps margin, hence ``RSZ-0062``. In the functional sign-off mode
scan_en is held at 0, and in shift the chain uses about 0.9 ns of the 7.7 ns
that the 2.3 ns budget leaves.

4. Critical paths
=================

The five worst functional paths are listed below. None needs an RTL change
at this stage, but the first group is the one to watch after the tree.

=====  ==================================================  ====================================  ======
Slack  Start                                               End                                   Levels
=====  ==================================================  ====================================  ======
42.0   ``compute_step`` (control, stage 3)                 ``lanes[6].u_lane.group_words[38]``   21
44.3   ``compute_step``                                    ``lanes[6].u_lane.group_words[6]``    21
47.1   ``lanes[0].u_lane.output_state_select[0]``          ``result_flags[1]`` register          22
47.9   ``compute_step``                                    ``lanes[6].u_lane.group_words[24]``   21
48.1   ``compute_step``                                    ``lanes[6].u_lane.group_words[56]``   21
=====  ==================================================  ====================================  ======

``compute_step`` is one register in ``fec_partition_control`` that selects
the max-star normalization operand in all 16 lanes. It reaches the lanes
through three buffers (about 175 ps with its clock to QN), and the max-star
adders, the compare and the saturation then take 17 levels into the metric
group words. A copy of the register in each lane would save most of the
buffer delay. The second kind runs from the output state select through the
saturation flags of the lanes to the OR in ``result_flags[1]``.

5. Checks
=========

``scripts/check_floorplan.tcl`` passed on ``placed.odb``. Run with a copy of
the settings that routes to M7 and turns the west SRAM to R0, it failed as
intended::

    FAIL routing reaches M7, the plan stops at M6
    FAIL u_message_memory.u_sram_low.u_ram is MY, settings say R0
    check_floorplan: 2 failures

On a copy of the database with the west SRAM turned to R0 and one SI pin
cut, it reported 7 failures, among them the SRAM's pins facing away from
the lanes, 5,576 cells in the halo, and chain 3 ending at 1,073 flops.

The stage checks were each made to fail once on ``pdn.odb`` or
``placed.odb``: a port name that matches nothing (``[WARNING STA-0366] port
'result_ready' not found``, then the stage's error), an output with no output
delay (``output result_valid ends no timed path``), a cell with its VDD pin
cut (``1 supply pins are not connected``) and an SRAM moved onto placed
cells (``[ERROR DPL-0033] detailed placement checks failed``). The second
case showed that ``check_setup`` passes an output without output delay, so
``check_constraints`` now times every output that is not a constant.

6. Not run
==========

The clock tree, hold repair, routing, DRC, LVS, IR drop and the abstract and
timing views are later stages. The trial global route above was run on the
placed database outside the flow. The cell count is 2.3 times the
specification's 20,000, which the plan has to take up.

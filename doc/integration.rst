.. ============================================================================
.. integration.rst : notes for the chip team that places the slot
.. ============================================================================

=================================
Bearberry-FEC integration notes
=================================

1. Block
========

``bearberry_fec`` is a hard block of ASAP7 standard cells, four LLR SRAMs
and four copies of the hardened partition ``fec_partition``. It runs on
one clock ``clk`` at 850 MHz in operation and 100 MHz in scan shift, and
has one supply pair, VDD and VSS. Its ports, operations and ordering are
specified in Bearberry-FEC slot interface, and its floorplan, clocking and
budgets in Bearberry-FEC plan.

The block is not signed off. Both levels read SIGNOFF OPEN, and every miss
stands in ``signoff/pending`` with its figure (section 13). The figures in
these notes come from the build listed below, which was made by make from
an empty build folder and which the final run will replace. Each figure
names its run.

=================  ===========  ==========================================================
Level              Commit       Runs
=================  ===========  ==========================================================
``fec_partition``  ``111507c``  partition_eco_15 (final database), partition_signoff_21,
                                repeated by partition_signoff_22
``bearberry_fec``  ``f2b3170``  top_final_13 (final database), top_signoff_19
both, flat         ``f2b3170``  own_checks_12 (flat timing, insertion, skew, scan shift
                                simulation of both levels)
=================  ===========  ==========================================================

2. Outline
==========

2.1 Die
-------

Both levels are rectangles. The top is twice as tall as it is wide, and
every one of its signal ports lies on its west edge. The outlines are
derived in Bearberry-FEC plan, sections 2.2 and 2.3, and are the locked
goals of the sign-off configurations. The sizes below were read from the
final databases, and the measured die area from ``runs/signoff.csv``.

=================  =====================  ===============  ============  =====================
Level              Width x height (um)    Goal (um2)       Die (um2)     Run
=================  =====================  ===============  ============  =====================
``fec_partition``  211.572 x 82.080       at most 17,366   17,365.8      partition_signoff_21
``bearberry_fec``  223.830 x 447.660      at most 100,200  100,200       top_signoff_19
=================  =====================  ===============  ============  =====================

2.2 Origin and orientation
--------------------------

The origin of each level is the south-west corner of its die, and every
position in these notes is measured from it. The top's core is its whole
die. The partition's core lies 1.08 um (four rows) inside its die on every
side. The M8 supply straps of the top run east to west, as M8 does in the
kit, so the block can be placed in R0, MX, MY or R180 but not rotated by
90 degrees. In MY the ports face east.

2.3 Hard blocks inside the top
------------------------------

The partitions and SRAMs are placed as the following table gives
(generated, section 3.3).

===============================  ===============  ===========  =======  =======  =======  =======
Instance                         Master           Orientation  x from   x to     y from   y to
===============================  ===============  ===========  =======  =======  =======  =======
u_partition0                     fec_partition    R0           12.000   223.572  365.580  447.660
u_partition1                     fec_partition    R0           12.000   223.572  275.400  357.480
u_llr_memory.u_bank0_low.u_ram   fakeram7_64x256  MY           12.000   45.250   226.608  273.408
u_llr_memory.u_bank1_low.u_ram   fakeram7_64x256  R0           190.580  223.830  226.608  273.408
u_llr_memory.u_bank0_high.u_ram  fakeram7_64x256  MY           12.000   45.250   174.288  221.088
u_llr_memory.u_bank1_high.u_ram  fakeram7_64x256  R0           190.580  223.830  174.288  221.088
u_partition2                     fec_partition    MX           12.000   223.572  90.180   172.260
u_partition3                     fec_partition    MX           12.000   223.572  0.000    82.080
===============================  ===============  ===========  =======  =======  =======  =======

The band between ``u_partition1`` and ``u_partition2`` (y = 172.26 to
275.40 um) holds the top's logic, and the 12 um channel west of the
partitions holds the port registers. Inside each partition the two message
SRAMs stand in the corners away from its pins, at x = 1.080 to 34.330 um
(MY) and 177.242 to 210.492 um (R0), y = 34.176 to 80.976 um.

3. Pins
=======

3.1 Signal pins of bearberry_fec
--------------------------------

Every signal pin lies on the west edge, in one column at 64 nm steps that
alternate between M4 and M6. From north to south the groups are the
vector load port, the operation port, ``clk``, the reset and scan ports,
the status word and the vector store port. The following table lists
them with the centre of the first and the last pin in y.

=========  ======  ====  ====  ======  =======  =======  ==================================
Port       Dir     Pins  Side  Layers  From     To       Shape (um)
=========  ======  ====  ====  ======  =======  =======  ==================================
vld_valid  input   1     west  M6      265.680  265.680  M6 0.070 x 0.032
vld_ready  output  1     west  M4      265.596  265.596  M4 0.084 x 0.024
vld_data   input   512   west  M4, M6  232.812  265.552  M4 0.084 x 0.024, M6 0.070 x 0.032
op_valid   input   1     west  M6      231.056  231.056  M6 0.070 x 0.032
op_ready   output  1     west  M4      230.988  230.988  M4 0.084 x 0.024
op_data    input   96    west  M4, M6  224.844  230.928  M4 0.084 x 0.024, M6 0.070 x 0.032
clk        input   1     west  M4      223.836  223.836  M4 0.084 x 0.024
rst_n      input   1     west  M4      222.828  222.828  M4 0.084 x 0.024
scan_en    input   1     west  M6      222.736  222.736  M6 0.070 x 0.032
scan_in    input   8     west  M4, M6  222.224  222.684  M4 0.084 x 0.024, M6 0.070 x 0.032
scan_out   output  8     west  M4, M6  221.712  222.204  M4 0.084 x 0.024, M6 0.070 x 0.032
status     output  32    west  M4, M6  219.664  221.676  M4 0.084 x 0.024, M6 0.070 x 0.032
vst_data   output  512   west  M4, M6  185.104  217.836  M4 0.084 x 0.024, M6 0.070 x 0.032
vst_ready  input   1     west  M4      185.052  185.052  M4 0.084 x 0.024
vst_valid  output  1     west  M6      184.976  184.976  M6 0.070 x 0.032
=========  ======  ====  ====  ======  =======  =======  ==================================

The 1,177 signal pins take 80.7 um of the west edge, all within the band,
so the chip's wiring reaches them on M4 and M6 from the west. Within each
group the bits run in index order away from ``clk``, and the pins snap to
the tracks of their layer, 64 nm apart on average.

3.2 Signal pins of fec_partition
--------------------------------

The partition's pins lie on its south edge on M5, between the SRAM halos.
Each lane's 8 ``issue_data`` and 8 ``result_data`` bits are interleaved in
a slice of their own, lanes 0 to 7 west and 8 to 15 east of the 65 control
pins, which are 0.144 um apart with ``clk`` at their centre. The following
table gives the centre of the first and the last pin in x, in the
partition's own frame. In the top, ``u_partition0`` and ``u_partition1``
(R0) face south and ``u_partition2`` and ``u_partition3`` (MX) face north,
towards the band or their channel.

=============  ======  ====  =====  ======  =======  =======  ================
Port           Dir     Pins  Side   Layers  From     To       Shape (um)
=============  ======  ====  =====  ======  =======  =======  ================
scan_out       output  4     south  M5      109.980  110.412  M5 0.024 x 0.240
scan_in        input   4     south  M5      109.404  109.836  M5 0.024 x 0.240
scan_en        input   1     south  M5      109.260  109.260  M5 0.024 x 0.240
rst_n          input   1     south  M5      109.116  109.116  M5 0.024 x 0.240
result_valid   output  1     south  M5      108.972  108.972  M5 0.024 x 0.240
result_flags   output  4     south  M5      108.396  108.828  M5 0.024 x 0.240
issue_valid    input   1     south  M5      108.252  108.252  M5 0.024 x 0.240
clk            input   1     south  M5      105.804  105.804  M5 0.024 x 0.240
issue_control  input   48    south  M5      101.196  108.108  M5 0.024 x 0.240
result_data    output  128   south  M5      37.068   174.972  M5 0.024 x 0.240
issue_data     input   128   south  M5      36.588   174.492  M5 0.024 x 0.240
=============  ======  ====  =====  ======  =======  =======  ================

3.3 How the tables were made
----------------------------

The pin tables of section 3, the supply pin tables of section 6.1 and the
hard-block table of section 2.3 are generated. ``scripts/pin_table.tcl``
reads one database and prints them, and they were copied here unchanged
from its output on the final databases of top_final_13 and
partition_eco_15::

    PIN_DB=build/top_flow/6_final.odb openroad -no_init -exit scripts/pin_table.tcl
    PIN_DB=build/partition_flow/final.odb openroad -no_init -exit scripts/pin_table.tcl

The script stops with ``PIN TABLE FAIL`` when the database can't be read
or a signal pin has no placed shape on the die edge. It failed, as it
must, on a missing database and on a copy of the partition's database with
the shape of ``result_flags[2]`` removed. The tables are to be made again
from the final run.

4. Clock
========

4.1 Entry
---------

``clk`` enters on the west edge at y = 223.836 um, the centre of the band,
on M4. The top's tree runs from a root buffer beside the pin to the centre
of the band and branches there to the four partition clock pins, the top's
registers and the four LLR SRAMs (Bearberry-FEC plan, section 3.1). The
same pin and tree serve scan shift at 100 MHz. The block was timed with
the clock of the table below on the port, with no source latency, so
every insertion in these notes counts from the ``clk`` pin.

=============================  =================  =================
Quantity                       ``func``           ``shift``
=============================  =================  =================
period                         1.176 ns           10.0 ns
setup uncertainty              35 ps              35 ps
hold uncertainty               10 ps              10 ps
on-chip variation              5% early and late  5% early and late
driver assumed at the port     BUFx4_ASAP7_75t_R  BUFx4_ASAP7_75t_R
=============================  =================  =================

4.2 Insertion from the clock port
---------------------------------

The insertion at each sink was read flat across both levels on the
extracted parasitics of both final databases (own_checks_12), midway
between early and late arrival, at the slow (SS) and the fast (FF) corner.
The typical corner was not measured flat. These figures are from the build
of commit ``f2b3170`` and will be replaced by those of the final run. The
block-level figures are listed below in ps, with the earliest, the mean and
the latest arrival at each corner.

============================  ======  =====================  =====================
Sinks                         Count   SS                     FF
============================  ======  =====================  =====================
every register, both levels   37,412  510.1 / 535.3 / 587.4  296.5 / 336.0 / 390.2
top registers                 6,288   510.9 / 540.4 / 563.6  296.5 / 319.3 / 343.3
top LLR SRAM clock pins       4       486.5 / 501.6 / 516.2  299.6 / 306.3 / 316.3
any sink, against 595 ps      37,428  latest 587.4           latest 390.2
============================  ======  =====================  =====================

The following table gives each partition copy, with the pin measured at
the first cell behind it, the registers counted from that pin and the two
SRAM clock pins counted from ``clk``.

============  =======  =======  ======================  ======================  ==============  ==============
Copy          Pin, SS  Pin, FF  Registers from pin, SS  Registers from pin, FF  SRAMs, SS       SRAMs, FF
============  =======  =======  ======================  ======================  ==============  ==============
u_partition0  321.3    207.9    209.2 / 221.5 / 264.2   133.1 / 142.7 / 182.3   509.3 to 512.8  331.2 to 333.7
u_partition1  306.3    186.4    209.0 / 221.3 / 264.0   133.0 / 142.7 / 182.2   494.1 to 497.6  309.6 to 312.1
u_partition2  300.9    185.4    209.1 / 221.4 / 264.1   133.1 / 142.7 / 182.3   488.8 to 492.4  308.7 to 311.1
u_partition3  325.1    207.6    207.3 / 219.6 / 262.3   132.5 / 142.1 / 181.7   511.2 to 514.7  330.3 to 332.8
============  =======  =======  ======================  ======================  ==============  ==============

The SS figures are those of own_checks_12's insertion table, and the FF
figures were read from the fast-corner arrivals of the same run with the
same script. A chip tree that balances the block as one sink should take
its insertion as the mean over every register, 535.3 ps at SS and 336.0 ps
at FF. The port budgets of section 5 count from the top's own registers,
whose mean lies 5.1 ps later at SS and 16.7 ps earlier at FF.

At the typical corner ``signoff`` reports only the mean arrival at each
level's own registers, with each level timed alone. It reads 398.9 ps from
``clk`` at the top (top_signoff_19) and 182.8 ps from the partition's
``clk`` pin (partition_signoff_21, against 242.1 ps at SS and 152.0 ps at
FF).

4.3 Insertion against its budgets
---------------------------------

The plan's budgets at SS (Bearberry-FEC plan, section 3.2) and the
measurement of own_checks_12 are compared in the following table. Only the
specification's limit on any sink is met.

=====================================  ==================================  ============================  ======
Segment                                Budget at SS (ps)                   Measured at SS (ps)           Result
=====================================  ==================================  ============================  ======
top port to each partition clock pin   282.5 to 297.5, all within 15       300.9 to 325.1, within 24.2   miss
partition pin to its registers         210 to 250                          207.3 to 264.2                miss
top port to top registers              500 to 540                          510.9 to 563.6                miss
top SRAM clock pins                    30 to 40 before the top mean        24.2 to 53.9 before           miss
partition SRAM clock pins              30 to 40 before the partition mean  29.9 to 33.5 before           miss
any sink                               at most 595 (specification)         587.4                         met
=====================================  ==================================  ============================  ======

One SRAM of each partition leads by 0.1 ps less than 30 ps. At FF the mean
of the SRAM clock pins leads the register mean by 18.2 ps in each
partition and by 13.0 ps at the top.

4.4 Skew
--------

The spread of clock insertion over all 37,412 registers of both levels is
77.4 ps at SS and 93.7 ps at FF (own_checks_12), against the
specification's 100 ps and the plan's budget of 80 ps. At SS the earliest
register is in ``u_partition2`` (510.1 ps) and the latest is a lane 0
queue register of ``u_partition3`` (587.4 ps). At FF the earliest drives
``vst_data[269]`` (296.5 ps) and the latest is the same queue register of
``u_partition0`` (390.2 ps). ``signoff`` passed its clock and port-skew
checks on both levels (top_signoff_19, partition_signoff_21).

5. Port budgets
===============

5.1 Reference
-------------

Every port budget counts from a register clock pin, not from the ``clk``
port. Each SDC sources the sign-off tool's SDC procedures and gives every
input and output delay ``[at_mean_arrival clk]``, which names as reference
the register whose clock arrival (midway between early and late) lies
nearest the mean arrival of the level's registers at every corner. Hard
blocks (partitions and SRAMs) and clock gates are no sinks for it, and
before the tree it gives the ideal clock.

In the top's own timing the reference is therefore one of the top's 6,288
registers, whose mean arrival is 540.4 ps at SS and 319.3 ps at FF after
the edge at ``clk`` (own_checks_12). In top_signoff_19 ``signoff`` chose
the pins listed below, which the hand-off SDC files (section 13) name in
their headings with the arrivals that they resolve the budgets with. Times
are in ps from the edge at ``clk``.

======  ==========================================  =====  =====  =====
Corner  Reference register                          Early  Late   Mean
======  ==========================================  =====  =====  =====
SS      ``u_intake.writeback_info[2][14]``          507.3  573.5  540.4
TT      ``boundary[2].result[2]``                   373.8  424.0  398.9
FF      ``u_intake.head[52]``                       299.6  339.0  319.3
======  ==========================================  =====  =====  =====

An input budget of 470 ps thus lets data reach the port up to about
1,044 ps after the edge at ``clk`` at SS (the budget plus the late
arrival), and a minimum of 0 asks it to hold until about 300 ps after that
edge at FF (507 ps at SS, the early arrival). A chip that clocks its own
launching and capturing registers at the block's register mean meets the
minimum budgets with its own clock-to-output time.

5.2 bearberry_fec
-----------------

The top's budgets are those of the specification and of Bearberry-FEC
plan, section 4, set in
``constraints/bearberry_fec.func.sdc`` and
``constraints/bearberry_fec.shift.sdc``. Each input is driven by a
BUFx4_ASAP7_75t_R and each output drives 10 fF. The budgets are listed
below.

==========================================  =====  ==========================  ==========================
Ports                                       Dir    ``func`` max / min (ps)     ``shift`` max / min (ps)
==========================================  =====  ==========================  ==========================
``op_valid``, ``op_data``                   in     470 / 0                     2,000 / 0
``op_ready``, ``status``                    out    470 / 0                     2,000 / 0
``vld_valid``, ``vld_data``, ``vst_ready``  in     590 / 0                     2,000 / 0
``vld_ready``, ``vst_valid``, ``vst_data``  out    590 / 0                     2,000 / 0
``rst_n``, ``scan_in``                      in     470 / 0                     2,000 / 0
``scan_en``                                 in     held at 0                   2,000 / 0
``scan_out``                                out    470 / 0                     2,000 / 0
==========================================  =====  ==========================  ==========================

Every output comes from a register. Every input enters a register, except
``vst_ready``, which drives the enable of the store output register
directly (Bearberry-FEC slot interface, section 2).

5.3 fec_partition
-----------------

The partition's budgets are derived from the top's timing in
Bearberry-FEC plan, section 4, and set in
``constraints/fec_partition.common.sdc``, one set for all four copies. They
count from the partition's own register mean, 219.6 to 221.5 ps after its
clock pin at SS in the four copies (own_checks_12). Until its tree is built
the partition carries its share of the insertion as a clock latency of
210 ps early and 250 ps late.

==========================================================  =====  ======================  ======================
Ports                                                       Dir    ``func`` max / min      ``shift`` max / min
==========================================================  =====  ======================  ======================
``issue_valid``, ``issue_control``, ``issue_data``          in     150 / 0                 150 / 0
``rst_n``, ``scan_in``                                      in     150 / 0                 150 / 0
``result_valid``, ``result_data``, ``result_flags``         out    80 / -25                80 / -25
``scan_out``                                                out    80 / -25                80 / -25
``scan_en``                                                 in     held at 0               2,300 / 0
==========================================================  =====  ======================  ======================

The derivation assumes that each top-side boundary register is clocked
within 20 ps of the partition's register mean at SS (11 ps at FF). In this
build the boundary registers of each copy are clocked from 27.9 ps before
to 29.9 ps after that copy's mean at SS and from 36.7 ps before to 2.4 ps
after it at FF (own_checks_12), so the assumption does not hold. The
crossings themselves are timed at the top with the partition's Liberty
views, which carry its real clock-to-output and setup, and they met setup
and hold there (top_signoff_19).

5.4 Results at the ports
------------------------

``signoff`` timed the top with the partition's Liberty views in both modes
at SS, TT and FF and read setup +19.3 ps and hold +2.4 ps over 36,146
endpoints (top_signoff_19). Its worst setup path runs from ``vld_valid``
into a clock gate of the load skid buffer. The flat timing of both levels
(own_checks_12) reads the same SDC on the flat netlist, where the reference
is taken from the registers of both levels and lies at about 535 ps at SS,
5.1 ps before the top's own mean, and at about 336 ps at FF, 16.7 ps after
it. On that reference one port path misses hold at SS, as the following
table gives.

=====  ======  =====  ========  ===============================================================
Mode   Corner  Check  Slack     Worst path
=====  ======  =====  ========  ===============================================================
func   SS      setup  +20.8 ps  ``vld_valid`` into a clock gate of the load skid buffer
func   SS      hold   -1.2 ps   ``vld_data[328]`` into ``u_llr_memory.load_entries[840]``
func   FF      hold   +2.8 ps   ``boundary[3].result[64]`` into ``boundary[3].operand[65]`` (scan)
=====  ======  =====  ========  ===============================================================

The ``shift`` mode reads the same hold figures and meets setup. Inside the
partition copies the flat hold is +18.7 ps or more at SS and +3.3 ps at
FF.

Which of the two references the chip's timing of these ports should use
is open (section 13).

6. Power
========

6.1 Supply pins
---------------

The top's supply pins are its M8 straps, which run the full width of the
die. The database also marks the straps' ends on the west and east edges
and the ends of the M1 and M2 rails on those edges as pin shapes, which
need no connection. The following table gives the top's supply pins
(generated, section 3.3), with the strap centres in y.

===  =====  =================  =====  =====  ======  ======  =======
Net  Layer  Shape              Width  Count  Pitch   First   Last
===  =====  =================  =====  =====  ======  ======  =======
VDD  M8     end, east          0.040  20             16.196  426.596
VDD  M8     end, west          0.040  20             16.196  426.596
VDD  M8     strap, horizontal  1.600  20     21.600  16.196  426.596
VDD  M2     end, west          0.018  829            0.270   447.390
VDD  M2     end, east          0.018  17             84.510  363.150
VDD  M1     end, west          0.018  829            0.270   447.390
VDD  M1     end, east          0.018  17             84.510  363.150
VSS  M8     end, east          0.040  21             5.396   437.396
VSS  M8     end, west          0.040  21             5.396   437.396
VSS  M8     strap, horizontal  1.600  21     21.600  5.396   437.396
VSS  M2     end, west          0.018  828            0.540   447.120
VSS  M2     end, east          0.018  18             84.240  363.420
VSS  M1     end, west          0.018  828            0.540   447.120
VSS  M1     end, east          0.018  18             84.240  363.420
===  =====  =================  =====  =====  ======  ======  =======

The partition's supply pins are its M6 straps, from x = 1.08 to 210.492
um. The top joins them from its M7 straps, and they are listed below.

===  =====  =================  =====  =====  =====  =====  ======
Net  Layer  Shape              Width  Count  Pitch  First  Last
===  =====  =================  =====  =====  =====  =====  ======
VSS  M6     strap, horizontal  0.288  19     4.320  1.593  79.353
VDD  M6     strap, horizontal  0.288  19     4.320  1.977  79.737
===  =====  =================  =====  =====  =====  =====  ======

The plan assumes one M9 strap of each net every 50 um from the chip's
grid, joined to the M8 straps (Bearberry-FEC plan, section 6.1).

6.2 Grid
--------

Each level has its own grid, built by ``flow/partition/pdn.tcl`` and
``flow/top/grid.tcl`` as listed below. Widths and pitches are in um.

=========  ======  =========================  =====  =====  ===================================================
Level      Layer   Use                        Width  Pitch  Joined to
=========  ======  =========================  =====  =====  ===================================================
partition  M1, M2  rails on every row         0.018  0.54   each other, M5
partition  M5      vertical straps            0.12   2.16   M2, M6, SRAM M4 supply pins
partition  M6      horizontal straps, pins    0.288  4.32   M5, top M7
top        M1, M2  rails in the top's rows    0.018  0.54   each other, M7 (stacks of two cut columns)
top        M7      vertical straps            0.544  10.8   M2, M8, partition M6 pins, SRAM M4 supply pins
top        M8      horizontal straps, pins    1.6    21.6   M7
=========  ======  =========================  =====  =====  ===================================================

The top's V6 and V7 cuts are set at 80 nm pitch, because the stock via
arrays break the DRC deck's 45 nm cut spacing. M3 to M6 carry no supply at
the top, since the band's buses use them. The stacks from the LLR SRAMs'
M4 supply pins to M7 keep their M5 and M6 metal on the routing tracks and
take a cut pitch of 96 nm, because 80 nm put the V4 cuts of a stack 24 nm
apart against the deck's 33 nm (2,418 violations in top_signoff_15). The
top's DRC passed with this grid (top_signoff_19).

6.3 IR drop
-----------

The specification's 3% static drop per rail is shared between the levels,
1% in each partition and 2% in the top, because a partition cell sees the
top's drop at the partition's pins plus its own (Bearberry-FEC plan,
section 6.2). The limits stand in the two sign-off configurations.
``runs/signoff.csv`` holds no drop figure, so the figures below were read
from the sign-off reports of the runs named. The analysis is static, at
TT and 0.7 V, with ideal supplies on the level's pin shapes.

=================  ====  =====  ========  =======  =============================  ====================
Level              Net   Share  Drop      Drop     Worst point                    Run
=================  ====  =====  ========  =======  =============================  ====================
``fec_partition``  VDD   1%     0.217%    1.52 mV  an SRAM clock delay cell       partition_signoff_21
``fec_partition``  VSS   1%     0.184%    1.29 mV  an SRAM clock delay cell       partition_signoff_21
``bearberry_fec``  VDD   2%     1.314%    9.2 mV   ``u_partition0``               top_signoff_19
``bearberry_fec``  VSS   2%     1.720%    12 mV    ``u_partition2``               top_signoff_19
=================  ====  =====  ========  =======  =============================  ====================

The two levels add to at most 1.90% (VSS). The plan had estimated about
0.4% for the top, and the measured drop leaves 0.28% of the top's share.

6.4 Power
---------

``signoff`` read 155.73 mW for the whole block at TT on the activity of
the sustained workload (top_signoff_19), about 222 mA at 0.7 V. Each
partition counts with the 27.90 mW of its own run (partition_signoff_21),
and each SRAM is charged 3 mW.

7. Layers, keep-outs and halos
==============================

Partitions route signals on M2 to M6 and the top on M2 to M7, with its
clock on M4 to M7. M8 carries only the block's supply straps, and M9 and
the layers above it are the chip's. The use of each layer over the block
is listed below.

=========  ==================================================  ============================================
Layer      Inside a partition                                  Top
=========  ==================================================  ============================================
M1, M2     cells, rails, signals (M2)                          cells, rails, signals (M2)
M3, M4     signals, SRAM pins and obstructions (M1 to M4)      signals, top pins (M4)
M5         signals, supply straps, pins                        signals
M6         signals and supply pins, except 18 stripes          signals, top pins, and over the partitions
           kept for the top                                    only in their stripes
M7         none                                                signals, supply straps
M8         none                                                supply straps, the block's supply pins
M9 and up  none                                                none (the chip's)
=========  ==================================================  ============================================

The stripes are routing blockages of 1.472 um (23 M6 tracks) midway
between the partition's M6 strap pairs, 18 in all and 33.1% of its M6
tracks. The partition's abstract blocks M1 to M6 over its whole outline
except those stripes. Over the near partitions the top runs the buses to
the far partitions north to south on M7 and the vector load word east to
west in the stripes. On this build the routing check found no net above M6
in the partition (partition_signoff_21) and none above M7 at the top
(top_signoff_19), where M8 carries no signal wire.

Every SRAM, at both levels, has a halo of 2 um in which no row lies, and
no rows lie between the stacked LLR SRAMs. The top's rows along its north
and south die edges are removed, and the partitions stand 12 um from the
west edge. The block needs no keep-out from the chip beyond its outline.

8. Reset
========

``rst_n`` is synchronous and active low, with nothing asynchronous in the
block. It is registered once at the top's entry and again at each
partition's entry, and no mode holds it by case analysis. It has the
470 ps input budget in ``func`` and 2.0 ns in ``shift``, with a minimum of
0 (section 5.2). Because the reset is synchronous, ``clk`` must run while
``rst_n`` is low, and it must stay low for at least three edges: the
partitions leave reset two edges after the top, and with a shorter pulse
results in flight can set the saturation bit after the top's reset has
ended. Reset opens every clock gate, so the vector and normalization
registers load undefined values and must be written before use.

While the internal reset is active, no port accepts or offers a transfer.
The edges at which ``op_ready``, ``vld_ready`` and ``vst_valid`` fall and
rise again, and what the reset keeps and clears, are specified in
Bearberry-FEC slot interface, section 2.2. The four-state reset
simulation (``make reset-xcheck``), in which no control output may be
unknown after reset, is part of ``make ci``.

9. Scan
=======

9.1 Chains
----------

Every flop is an SDFHx1 scan flop, whose only output QN inverts the chain
at every stage, so a chain of odd length inverts. Top chain k runs from
``scan_in[k]`` through chains 2(k mod 2) and 2(k mod 2) + 1 of partition
k div 2 and then through a top segment of 786 flops, and ends on a top flop
near the west edge. The chains traced in the top's final netlist are
listed below (own_checks_12).

=====  ===================  ==========================  ===========  =====  ==========
Chain  Ports                Partition chains            Top segment  Flops  Inverting
=====  ===================  ==========================  ===========  =====  ==========
0      scan_in/out[0]       u_partition0 0, 1 (1,945    786          4,676  no
                            each)
1      scan_in/out[1]       u_partition0 2, 3 (1,945,   786          4,677  yes
                            1,946)
2      scan_in/out[2]       u_partition1 0, 1           786          4,676  no
3      scan_in/out[3]       u_partition1 2, 3           786          4,677  yes
4      scan_in/out[4]       u_partition2 0, 1           786          4,676  no
5      scan_in/out[5]       u_partition2 2, 3           786          4,677  yes
6      scan_in/out[6]       u_partition3 0, 1           786          4,676  no
7      scan_in/out[7]       u_partition3 2, 3           786          4,677  yes
=====  ===================  ==========================  ===========  =====  ==========

The chains hold 37,412 flops. The partition's chains are stitched by
location in ``flow/partition/global_place.tcl`` and the top's in
``flow/top/scan_chains.tcl``. The scan shift simulation
(``tests/scan``) shifted every bit through the 8 top chains in 9,482
cycles at 10 ns, and through the partition's 4 chains in 4,020 cycles on
the netlist of partition_eco_15 (both own_checks_12). It fails on a netlist
with a broken chain or a clock gate whose test enable is tied low, as it
must.

9.2 Shift and scan_en
---------------------

Shift runs at 100 MHz on ``clk``, so a load of the longest chain takes
4,677 cycles, 46.8 us. In ``shift`` mode ``scan_en`` is free and timed,
with every other port, against 2.0 ns from the reference register at a
10 ns period. It drives the SE pins of all 37,412 flops and of the 2,472
clock gates, through the top's buffer tree to each partition pin, where
the partition allows 2,300 ps. In ``func`` mode ``scan_en`` is held at 0
by case analysis, so the chip must hold it low in operation. The SRAM
wrappers hold the chip enables low while ``scan_en`` is 1, but the
registers that a shift loads can write both memories in the edges after
``scan_en`` falls, so their contents are not defined after a shift, and a
reset with ``scan_en`` at 0 must follow it (Bearberry-FEC slot interface,
section 2.3).

The flat timing of own_checks_12 reads +6,544.4 ps of setup in ``shift``
at SS, from ``scan_en`` to a register of ``u_partition0``, and the hold
miss of section 5.4. No path that switches ``scan_en`` between two
850 MHz edges is timed.

10. SRAM model
==============

The 12 SRAMs are ``fakeram7_64x256`` of the kit, whose Liberty is typical
only. Both levels' SDCs derate its cell delays by 10% (0.90 early, 1.10
late) at every corner, which takes the LLR SRAM read from 218 ps to
240 ps. Power and IR drop charge each SRAM 3 mW. The macro has no layout,
so DRC and LVS take it as its LEF pins (top_signoff_19,
partition_signoff_21). A real SRAM in its place needs the same footprint
(33.25 x 46.8 um), pins and supply stripes, and timing within the derated
model, or the block must be timed and checked again.

11. Estimates
=============

These figures rest on a model and are estimates:

* every path that starts or ends at an SRAM, since its timing is the
  derated typical model (section 10);
* power and IR drop, since the SRAMs are charged 3 mW each, the activity
  comes from a simulation without cell delays (no glitch power) and the
  supplies are ideal at the pin shapes;
* the top's timing in ``signoff``, which sees each partition through its
  Liberty views and not flat;
* the track counts, wire lengths and hold-cell areas derived in
  Bearberry-FEC plan, marked est. there.

12. Not checked
===============

These were not run or not covered:

* flat clock insertion at the typical corner, where only each level's
  register mean is known (section 4.2);
* DRC beyond the deck's sample of 207 of the top's 1,035 windows
  (top_signoff_19) and 40 of the partition's 198 (partition_signoff_21),
  and LVS of devices, since ASAP7 has no LVS deck (metal and vias were
  traced to the cells' pins);
* antenna rules, which the kit does not have;
* equivalence in scan, which was compared only with ``scan_en`` at 0 and
  the partitions' ``scan_in`` at 0, without ``scan_out``;
* at-speed capture with ``scan_en`` switching at 850 MHz (section 9.2);
* drop in the chip's M9 grid and its joins to M8, dynamic drop and
  electromigration;
* crosstalk, which the flow does not analyse;
* the ports with drivers and loads other than BUFx4_ASAP7_75t_R and 10 fF;
* the partition's timing views against flat timing at its pins on this
  build, since ``make abstract-accuracy`` was not run on it (on the build
  of own_checks_8 the views read boundary setup optimistically for slow
  input edges and had no arc on ``scan_en``, flat_abstract_1).

13. Open items
==============

The misses below stand in ``signoff/pending`` or in the own checks of
this build.

=========================================  ======================================================  ======================
Item                                       Figure                                                  Run
=========================================  ======================================================  ======================
partition slew                             14 pins over at SS (worst 0.4556 ns against 0.32), 4    partition_signoff_21
                                           at TT and 4 at FF, the loads of four OAI22x1 drivers
top sign-off                               OPEN only because the partition reads OPEN, with no     top_signoff_19
                                           pending row of the top's own
flat timing across both levels             hold -1.2 ps at SS, ``vld_data[328]`` into the top      own_checks_12
                                           (section 5.4)
insertion budgets                          14 of 15 segments outside their budgets                 own_checks_12
boundary register clocks                   27.9 ps before to 29.9 ps after the partition's mean    own_checks_12
                                           at SS, against 20 ps
port reference                             flat and top-level references 5.1 ps apart at SS and    own_checks_12
                                           16.7 ps at FF
=========================================  ======================================================  ======================

The SDCs of both levels source ``/opt/signoff/sdc.tcl``, which belongs to
the sign-off tool, for ``at_mean_arrival``. The hand-off folder of this
build (``make handoff``, commit ``285e980``) therefore holds one SDC file
for each level, mode and corner with the reference register and its
arrivals written out (section 5.1), beside both levels' GDS, abstract
LEF, Liberty at SS, TT and FF, netlist and SPEF. ``make handoff-check``
read every one of these SDC files on the hand-off views alone with no
warning, and failed, as it must, on a misspelt port and on missing input
delays.

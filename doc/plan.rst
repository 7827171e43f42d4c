.. ============================================================================
.. plan.rst : specification, floorplan and clocking of the slot
.. ============================================================================

==================
Bearberry-FEC plan
==================

1. Design
=========

Bearberry-FEC is the decoding slot of one baseband DSP core. It executes
96-bit decoded operations from the core's issue stage on 64 lanes of 8-bit
soft values, for layered offset min-sum decoding of NR base graph 2 (3GPP TS
38.212, Table 5.3.2-3) at lifting sizes up to 64 and for the max-star steps
of an LTE turbo decoder. Results carry two guard bits and saturate when they
are written, with a sticky flag in the status word (Buyer's Guide to DSP
Processors, 7.17, Data Path). Ports, operations, ordering and status are
specified in Bearberry-FEC slot interface, and the partition ports in
Partition interface and timing.

The slot is built in ASAP7 for 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, as
the top level ``bearberry_fec`` with four copies of one hardened partition
``fec_partition`` (``u_partition0`` to ``u_partition3``).

1.1 Data flow
-------------

Operations enter a two-entry skid buffer and the intake, which decodes them,
keeps the address and entry scoreboards and plans the slots of the two LLR
banks one cycle ahead. A 512-bit LLR word is read from the bank of its
address (even or odd), selected and rotated by the cyclic shifter. Partition
p receives lanes 16p to 16p + 15 of the shifted word through top boundary
registers, with 48 bits of control sent two cycles earlier, and returns 128
bits of updated LLRs and four flags. The top registers them, the syndrome
check accumulates the hard decisions of lanes below Z, and the LLR memory
writes them back unshifted. Vector loads enter their own skid buffer and are
written to the bank of their address. Vector stores are read through the
shifter into a three-entry skid and the store port register.

The units and their planned sizes are listed below. The counts are estimates
until the first synthesis. They add up to 22,000 cells for a partition and
18,800 for the top, against the specification's estimates of 20,000 and
17,000 on which the floorplan is sized. At 22,000 cells the partition
outline of section 2 runs at 57%.

=========================  =========  ==========================================================  ======
Unit                       Level      Function                                                    Cells
=========================  =========  ==========================================================  ======
``fec_intake``             top        op skid, decode, config packets, scoreboards, slot checks   2,000
``fec_llr_memory``         top        two banks of two ``fec_sram_64x256``, bank muxes, skids     5,500
``fec_cyclic_shifter``     top        two 64-lane log rotators, select on i + s < Z, Z mask       8,000
``fec_syndrome_check``     top        parity of lanes below Z, two codewords                      800
boundary registers         top        4 x 178 out, 4 x 133 in                                     2,500
``fec_lane`` (16)          partition  check node with four layer states, max-star, Q buffer of    1,200
                                      18 x 11 bits, 8 vector registers                            each
``fec_message_memory``     partition  two ``fec_sram_64x256``, 64 entries of 16 x 32 bits         1,500
``fec_partition_control``  partition  control pipeline, pops, lane enables                        1,300
=========================  =========  ==========================================================  ======

1.2 Pipeline
------------

An LDPC update passes the stages below. Edge 0 is the LLR SRAM read edge of
the operation. Because every partition port is registered on both sides,
the crossings at edges 0 to 1, 2 to 3 and 5 to 6 carry no logic.

=====  ==========================================================================  ===================================
Edge   Top                                                                         Partition
=====  ==========================================================================  ===================================
-2     op skid output register
-1     decode, scoreboards, slot and layer-state checks, SRAM address and enables
0      LLR SRAM read (218 ps, 240 ps derated), ``issue_control`` register
1      bank select, rotator levels by 1, 2 and 4 lanes                             ``issue_control`` input register
2      levels by 8, 16 and 32 lanes, select, Z mask, ``issue_data`` register       message SRAM read
3      vector store word at the port                                               ``issue_data`` and R_old registers
4                                                                                  Q, running minimum, Q buffer push
5                                                                                  message SRAM write, result register
6      result boundary register, syndrome
7      LLR SRAM write
=====  ==========================================================================  ===================================

1.3 Layer loop
--------------

A layer's first updated column must be written at most 13 cycles after its
last column is read, because the next layer of the codeword reads the
columns it updates. The pipeline writes it 7 cycles after that read (edge 0
to edge 7) when no earlier column is held in the lanes, and the other 6
cycles absorb held columns. The intake stalls a layer's last read when the
first write would come later than 13 cycles, or while three finished layers
wait for write-back. All four partitions have the same latency. Each added
cycle of loop latency costs about 1.5% of throughput.

2. Floorplan
============

The die is twice as tall as wide, with every port on the west edge. Figures
marked est. rest on the cell-area estimate, and measured figures replace
them after synthesis and placement.

2.1 Cell area
-------------

The average cell area is taken from the platform LEF (asap7sc7p5t, 0.27 um
rows, 0.054 um sites). The cells that set it are listed below.

==================  ==========  ========================
Cell                Area (um2)  Use
==================  ==========  ========================
SDFHx1              0.3645      every flop (scan)
ICGx1               0.2624      clock gate
NAND2xp5            0.0583      simple logic
AO22x1, XOR2xp5     0.1312      select and compare logic
==================  ==========  ========================

A partition is register-heavy. It holds 3,168 Q buffer bits (16 x 18 x 11),
1,792 layer-state bits (16 x 4 x 28), 1,152 vector and normalization
register bits (16 x 72) and about 1,300 pipeline and control bits, about
7,400 flops or 37% of 20,000 cells (est.). With the other cells at 0.10 um2,
between NAND2xp5 and AO22x1, the average is 0.37 x 0.3645 + 0.63 x 0.10 =
0.20 um2 (est.). The top's 6,200 flops, mostly skids and boundary registers,
are a similar share.

2.2 Partition outline
---------------------

The partition's core must hold its cells at 52% and its two SRAMs with a
2 um halo on their inner sides. The table below gives the area.

================================  ====================================  =====
Quantity                          Value                                 Basis
================================  ====================================  =====
cell area                         20,000 x 0.20 = 4,000 um2             est.
free area at 52%                  4,000 / 0.52 = 7,692 um2              est.
SRAMs with halos                  2 x 35.25 x 48.8 = 3,440 um2          LEF
core area needed                  11,133 um2                            est.
core margin                       1.08 um (4 rows) each side
outline, core                     178.08 x 65.34 um, 175.92 x 63.18 um  est.
utilization                       4,000 / (11,115 - 3,440) = 52.1%      est.
================================  ====================================  =====

The shape comes from the die. With the die W = 12 + w wide and H = 4h + 2c
+ B tall (c the channel of 8.1 um and B the band of 102.6 um, sections 2.4
and 2.5) and H = 2W, the outline's width is
w = 2h + (2c + B)/2 - 12 = 2h + 47.4 um. Solving (w - 2.16)(h - 2.16) =
11,133 gives h = 65.4 um, taken as 242 rows (65.34 um), and w = 178.08 um.

The two SRAMs sit flush with the corners away from the pin edge, the western
one mirrored (MY) so that both pin edges face the 16 lane slices between
them. The slices are 6.6 um wide along the pin edge, lanes 0 to 7 in the
west next to the SRAM that holds their entries. The 14.4 um strips between
the SRAMs and the pin edge hold the partition control.

2.3 Die
-------

The regions are placed as in the table below, with y measured from the
south edge. The die is 190.08 x 380.16 um (0.0723 mm2, est.).

=======  ===============  ===========  ===========  ===================
Region   y (um)           x (um)       Orientation  Pins
=======  ===============  ===========  ===========  ===================
P0       314.82 - 380.16  12 - 190.08  R0           south, to channel
channel  306.72 - 314.82  12 - 190.08
P1       241.38 - 306.72  12 - 190.08  R0           south, to band
band     138.78 - 241.38  12 - 190.08
P2       73.44 - 138.78   12 - 190.08  MX           north, to band
channel  65.34 - 73.44    12 - 190.08
P3       0 - 65.34        12 - 190.08  MX           north, to channel
west     0 - 380.16       0 - 12                    every port
=======  ===============  ===========  ===========  ===================

In the band the even-bank SRAMs stand stacked at x = 12 (MY, pins east) and
the odd-bank SRAMs at x = 156.83 (R0, pins west). In each stack the northern
SRAM holds lanes 0 to 31, which serve P0 and P1, and the southern one lanes
32 to 63. Bank select, shifter, write-back, intake and syndrome fill the
107.6 um between the halos, and the boundary registers of P1 and P2 line
the band's edges under their pins.

2.4 Band height
---------------

The 64 lanes are stacked north to south in the band, in the order of the
SRAM halves, so that each lane row runs from the even bank through the bank
select and the rotators towards the odd bank. The band's height is set by
the east-west wires that cross its north-south centre line, counted below.

=============================================  ============  =====
Wires across the centre line                   Per lane row  Total
=============================================  ============  =====
two rotators, data between levels              16            1,024
read data of the bank on the far side          8             512
write data to the bank on the far side         8             512
vector store word, rotator to west channel     8             512
P1 and P2 buses, lane row to pin position      4             256
total                                          44            2,816
=============================================  ============  =====

The vector load word's east-west leg runs on the reserved M6 of the near
partitions (section 2.7), and the far partitions' jogs in the channels. The
usable horizontal tracks are estimated in the table below. M2 mostly serves
cell pins and rails, and M4 and M6 keep a quarter of their tracks as router
reserve and lose some to the grid's via stacks.

=====  ==========  ==============  ======  =============
Layer  Pitch (um)  Tracks per um   Usable  Usable per um
=====  ==========  ==============  ======  =============
M2     0.036       22.2 (6 a row)  20%     4.4
M4     0.048       20.8            70%     14.6
M6     0.064       15.6            70%     10.9
total              58.7                    30.0
=====  ==========  ==============  ======  =============

The count needs 2,816 / 30.0 = 94 um, or 104 um at 90% of the usable
tracks, and the stacked SRAMs need 2 x 46.8 + 3 x 2 = 99.6 um. The band is
102.6 um (380 rows), where the count takes 92% of the usable tracks (est.).
The global-route congestion map of the top's trial placement checks it.

2.5 Channels
------------

Each channel holds the far partition's 311 top-side boundary registers (178
out, 133 in), the end of its clock branch, and the jogs from the M7
crossings to the pin positions. The registers and their buffers take about
130 um2, or 2.5 um of rows at 50% under the 105 um pin span. The jogs are
about 180 wires at the worst cut and need 7.1 um of M4 and M6 at 70% (25.5
tracks per um) above those rows. The channels are 8.1 um (30 rows), within
the 12 um limit (est.).

2.6 West channel and pins
-------------------------

The west channel holds the port registers and skids, 3,304 flops in all (op
skid 194, status 32, vld skid 1,026, vst register and skid 2,052), about
1,400 um2 with their muxes (est.). Beside the band and the two near
partitions (233 um) that fills 50% of a 12 um channel, whose remaining
tracks carry the north-south port wiring on M5 and M7.

West-edge pins use M4 and M6, and partition pins on their south or north
edge use M5, no two closer than two tracks. The table below counts them
against their edges.

===========================================  =====  =========  ======================  ====
Pin group                                    Pins   Edge (um)  Capacity (per um)       Used
===========================================  =====  =========  ======================  ====
top control (clk, op, status, rst_n, scan)   149    20         18.2 (M4 10.4, M6 7.8)  41%
top vector load                              514    39.3       18.2                    72%
top vector store                             514    39.3       18.2                    72%
partition (184 in, 137 out)                  321    105.4      10.4 (M5)               29%
===========================================  =====  =========  ======================  ====

All top pins lie on the band's stretch of the west edge, the clock at its
centre (y = 190.08), control within 10 um of it, vector load pins north and
vector store pins south. Partition pins follow their lanes along the pin
edge, with the 48 control pins at the centre.

2.7 Routing layers over the partitions
--------------------------------------

Partitions route to M6 and the top to M7. A partition's height holds 1,021
M6 tracks. In every 4.32 um pitch of its M6 straps a band of 23 tracks
(1.472 um) is a routing blockage for the partition, 345 tracks or 34% of
the total. Over P1 and P2 these carry the vector load word's east-west legs,
256 bits each (lanes 0 to 31 over P1, 32 to 63 over P2), 74% of the
reserve. The legs drop into the band on M7 beside the odd-bank SRAM that
holds their lanes. The reserve stands in all four copies, which share one
abstract. The far partitions' buses (311 wires each) cross the near ones on
M7 over the 1,647 tracks of the lane region, about 22% of them after the M7
straps (est.).

3. Clocking
===========

3.1 Tree
--------

The clock enters on the west edge at the band's centre. A trunk runs to the
centre of the band, where branches leave for the four partition clock pins,
the top registers and the four LLR SRAMs. The top-side boundary registers of
each partition, in the channel for P0 and P3 and at the band's edge for P1
and P2, hang on that partition's branch. The clock path of a boundary
crossing is therefore common up to the partition pin. SRAM clock pins are
disconnected before tree synthesis and joined to the register tree after
it. The branch to P0 and P3 crosses the near partition on M7 in one
unbuffered span of about 73 um.

3.2 Insertion budget
--------------------

Insertion is budgeted at SS as below. The insertion table compares each
budget with extracted insertion at every partition clock pin, every SRAM
clock pin and the register means of both levels.

=======================================  ====================================  ==========
Segment                                  Budget at SS (ps)                     Estimate
=======================================  ====================================  ==========
top port to each partition clock pin     290, all four within 15               140 to 175
partition pin to its registers           230, skew 40                          215
top port to top registers                520, skew 40                          370
SRAM clock pins, both levels             30 to 40 before the register mean     35
worst sink                               560, against the specification's 595  548
spread of register sinks, both levels    80, against the specification's 100   55
=======================================  ====================================  ==========

The estimates assume LVT BUFx12f clock buffers and clock wires on M5 (19 ohm
and 0.17 fF per um) and M7 (12.5 ohm and 0.15 fF per um). In the SS
Liberty a BUFx12f stage driving 50 um of M5 and the next buffer (about
11 fF) takes 30 ps with its wire, the port's input buffer 25 ps, and an
ICGx1 loaded by a register bank 60 ps.

* Partition pins. The trunk is 101 um (85 ps with the input buffer). P1 and
  P2 pins lie 51 um further (140 ps), P0 and P3 pins 125 um further with
  73 um over the near partition (175 ps). Delay at the branch roots brings
  all four to 290 ps, so that partition registers (290 + 230) meet the top
  registers at 520 ps. The 15 ps window allows one padded stage's error.
* Partition registers. The far corner lies 154 um from the pin. A pin stage,
  four distribution stages, the gate and the leaf take about 215 ps, and the
  40 ps skew allows for gated and free branches.
* Top registers. The farthest lie 210 um from the band centre. Trunk, four
  or five stages, two cluster levels, the gate and the leaf take about
  370 ps. The padding to 520 ps sits at the branch root, common to all top
  registers, so it adds no skew among them.
* SRAM clock pins join the tree one leaf level (about 30 ps) above the
  registers and are trimmed to 35 ps before the mean, 485 ps at both levels
  and about 19 ps early at FF.
* The latest register is at 290 + 7.5 + 230 + 20 = 548 ps and the earliest
  at 290 - 7.5 + 230 - 20 = 493 ps, a spread of 55 ps. Both budgets keep
  about 25 ps for extraction.

The partition's constraints carry the 230 ps as their clock latency budget,
and the same set serves all four copies. Scan shift runs at 100 MHz on the
same ``clk`` pin and tree, with the insertion and skew of the functional
mode, and shift paths are repaired for hold like functional ones.

4. Partition port budgets
=========================

Port budgets count from the mean clock arrival at the partition's registers.
One set of budgets holds for all four copies, because both sides of every
crossing are registered and every top-side boundary register sits within 15
um of its partition pin. A top boundary register is clocked 230 ps after the
partition pin, at the partition's register mean, and lies within 20 ps of it
at SS (11 ps at FF). The non-common clock at each end is the 230 ps local
tree (127 ps at FF), derated by 5% early and late. From the Liberty, SDFHx1
takes 84 ps from clock to QN at SS into 4 fF and 33 ps at FF into 2 fF, with
23 ps setup at SS and 6 ps hold at FF. The 15 um wire to the pin adds under
1 ps (est.).

The longest route to a far partition, from the shifter across the near
partition to the channel (about 145 um, 73 um of it on M7), lies inside the
top's own stage from edge 1 to edge 2 and not in the crossing. Its wire
takes about 15 ps and its two buffers about 95 ps, and that stage closes
near 480 ps of the 1,176 ps period, with 43 ps of derate between the top and
partition branches. The write path from the channel registers to the LLR
SRAMs (edge 6 to 7) closes near 450 ps. The budgets follow in the table.

==========  =====  ========================================================  ======
Port group  Check  Derivation (ps)                                           Budget
==========  =====  ========================================================  ======
inputs      max    20 + 11.5 (launch derate) + 88 (clock to QN) + 1 = 121    150
inputs      min    -11 - 6 (launch derate) + 31 (clock to QN) = +14          0
outputs     max    20 + 11.5 (capture derate) + 23 (setup) + 1 = 56          80
outputs     min    11 + 6 (capture derate) + 6 (hold) = 23                   -25
==========  =====  ========================================================  ======

The inputs are ``issue_valid``, ``issue_control``, ``issue_data``, ``rst_n``
and ``scan_in``, and the outputs ``result_*`` and ``scan_out``. The output
minimum of -25 ps means that a partition output must not change until 25 ps
after the register mean. The shift mode uses the same figures. ``scan_en``
is held at 0 in the functional mode. In shift mode its budget is the top
port's 2.0 ns plus the top's buffer tree (up to 0.3 ns), 2.3 ns.

5. Hold
=======

Hold is judged at FF, where the tree's insertion is about 0.55 times that
at SS. Delay cells are HB1xp67 (17 ps at FF, 0.0583 um2) and HB2xp67 (25 ps,
0.0729 um2), which the flow frees from the platform's default exclusion.

A top SRAM input is launched up to 11 ps before the register mean and
arrives after 31 ps of clock to QN and about 10 ps of mux and wire, 30 ps
after the mean. It must arrive 19 ps before the mean (the early SRAM clock)
plus 50 ps of SRAM hold, 10 ps of uncertainty and 2 ps of derate, 43 ps
after the mean. One HB2xp67 covers the difference. Clocked 30 ps after the
mean instead (Design review findings, DR-1), it would be about 50 ps short.
Shift paths between leaf clusters are counted at one hold cell for every
four scan flops. The table below gives the estimate for each level.

=========  =======================================  ==========  ==========
Level      Paths                                    Hold cells  Area (um2)
=========  =======================================  ==========  ==========
top        LLR SRAM inputs (4 x 264)                1,056 HB2   77
top        branch crossings (130 paths, two each)   260 HB2     19
top        scan shift (6,200 flops)                 1,550 HB1   90
top        total, against 10% of 3,400 um2          5.5%        186
partition  message SRAM inputs (2 x 264)            528 HB2     38
partition  inputs at a 0 ps minimum                 178 HB2     13
partition  outputs at a -25 ps minimum              133 HB1     8
partition  scan shift (7,400 flops)                 1,850 HB1   108
partition  total, against 10% of 4,000 um2          4.2%        167
=========  =======================================  ==========  ==========

Every figure in this table is an estimate. The hold-buffer area is measured
at every routed run of each level.

6. Power
========

6.1 Grid
--------

Each level has its own grid, as listed below.

=========  =====  ===========================================================================
Level      Layer  Use
=========  =====  ===========================================================================
partition  M1 M2  rails on every row
partition  M5     straps 0.12 um at 2.16 um pitch, crossing the SRAMs' M4 supply stripes
partition  M6     straps 0.288 um at 4.32 um pitch, the supply pins
top        M1 M2  rails in the top's rows, joined to M7 by via stacks (M3 to M6 carry buses)
top        M7     straps 0.544 um at 10.8 um pitch, joined to partition M6 pins and SRAM M4
top        M8     straps 1.6 um at 21.6 um pitch, the block's supply pins
=========  =====  ===========================================================================

The top is fed where the SoC's M9 straps cross its M8 pins. Until chip
integration gives that grid, one M9 strap of each net every 50 um is
assumed, four per net across the die.

6.2 Drop
--------

The 3% static drop of each rail is split as 1% in each partition and 2% in
the top. A partition's cells are fed from its M6 pins, which sit on the
top's grid, so a cell sees the top's drop at the pins plus the partition's
own drop, and the two shares add. Each SRAM is charged 3 mW at both levels.

The power estimate below is for TT, 0.7 V, at the workload's activity. Clock
power counts 0.85 fJ per clocked flop and cycle (SDFHx1 clock-pin energy
and capacitance in the TT Liberty), about half the flops clocked in a cycle,
and two thirds more for buffers, gates and wires.

==============================  =========  =======  ======
Part                            Partition  Top      Basis
==============================  =========  =======  ======
clock network                   4.5 mW     4.0 mW   est.
logic, registers and buses      2.0 mW     4.5 mW   est.
SRAMs (2 and 4 at 3 mW)         6.0 mW     12.0 mW  charge
leakage                         0.5 mW     0.5 mW   est.
total                           13 mW      21 mW    est.
==============================  =========  =======  ======

The slot draws about 4 x 13 + 21 = 73 mW (104 mA, 1.0 W per mm2, est.). In
the top an M8 strap carries 1.56 mA over the 50 um between sources, 2.1 mV
of drop, and an M7 strap 0.34 mA over the 21.6 um between M8 straps,
0.7 mV, about 0.4% with the vias against 2%. In a partition an M6 pin strap
carries 75 uA over the 10.8 um between M7 feeds, 0.13 mV, and the M5 straps
and rails less, about 0.05% against 1% (est.).

7. Throughput
=============

Peak rate is one circulant update per cycle, and the loop latency is 7
cycles from a layer's last read to its first write (section 1.3). The stalls
are those of Bearberry-FEC slot interface, section 5. The ones that set the
rate are a read or load of an address whose update is in flight, a read or
load write in the bank that write-back holds, and the 13-cycle guard and the
three-layer cap on a layer's last read.

The first 32 rows of base graph 2 hold 158 circulants, 4.9 a layer on
average, and consecutive layers nearly always share a column. With one
codeword each layer waits about 5 cycles for the write-back of the layer
before, and the rate stays near 0.5 for any layer order. Two codewords are
therefore interleaved layer by layer, and the other codeword's layer (4.9
columns on average) fills most of that wait. The rate is then set by unequal
layer degrees, bank conflicts with write-back, loads and stores, which are
scheduled into stall cycles. A terminated codeword is replaced at once by a
preloaded one. Interleaving covers codewords of up to 32 layers, since each
partition has 64 message entries, and longer ones run alone at about 0.5.

The schedule simulation record in runs/ gives the rate of this schedule for
base graph 2 at Z = 64, with the layer-state cap, loads, stores and early
termination. The testbench measures the sustained workload as ``FIGURE
circulant_rate`` against 0.70, and the worst turnaround as ``FIGURE
layer_turnaround`` against 13.

8. Test
=======

Every flop is an SDFHx1 scan flop. SDFHx1 has no asynchronous reset, which
the slot's synchronous reset does not need, and only a QN output, which
inverts the chain at every flop. A value shifted in appears at ``scan_out``
after n clocks, inverted when the chain length n is odd.

Each partition has 4 chains of about 1,850 flops (est.). The top has 8 scan
ports, and top chain k runs through a top segment of about 775 flops and
then through chains 2(k mod 2) and 2(k mod 2) + 1 of partition k div 2,
about 4,475 flops or 45 us a load at 100 MHz (est.). Chains are stitched in
placement order.

Clock gates are the ICGx1 cell in ``fec_clock_gate``, one for each register
bank. Its SE pin takes ``scan_en``, which clocks every register in shift,
and reset is ORed into the enable to open every gate for the synchronous
reset. The SRAM wrappers hold the chip enable low while ``scan_en`` is 1,
and shifting leaves the SRAM contents unchanged. The two modes are listed
below.

=====  ========  ===================================  ===============================================
Mode   Period    ``scan_en``                          Port budgets
=====  ========  ===================================  ===============================================
func   1.176 ns  0 by case analysis                   top as specified, partitions as in section 4
shift  10 ns     free and timed (about 36,000 SE      2.0 ns at top ports, partitions as in section 4
                 pins and the clock gates)
=====  ========  ===================================  ===============================================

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

The units are listed in the following table.

=========================  =========  ==========================================================
Unit                       Level      Function
=========================  =========  ==========================================================
``fec_intake``             top        op skid, decode, config packets, scoreboards, slot checks
``fec_llr_memory``         top        two banks of two ``fec_sram_64x256``, bank muxes, skids
``fec_cyclic_shifter``     top        two 64-lane log rotators, select on i + s < Z, Z mask
``fec_syndrome_check``     top        parity of lanes below Z, two codewords
boundary registers         top        4 x 178 out, 4 x 133 in
``fec_lane`` (16)          partition  check node with four layer states, max-star, Q buffer of
                                      18 x 11 bits, 8 vector registers, normalization register
``fec_message_memory``     partition  two ``fec_sram_64x256``, 64 entries of 16 x 32 bits
``fec_partition_control``  partition  control pipeline, pops, lane enables
=========================  =========  ==========================================================

The specification estimated 20,000 cells for a partition and 17,000 for the
top. The planned sizes were corrected to the counts that synthesis gave,
listed below, and nothing was padded or trimmed to meet an estimate. The
figures come from run 4 of the run record fec_partition trial placement at
850 MHz and from the run record Top level, first synthesis.

=======================================  =================  =================
Figure                                   ``fec_partition``  ``bearberry_fec``
=======================================  =================  =================
specification's estimate (cells)         20,000             17,000
cells at synthesis, macros included      45,277             23,884
standard cells                           45,275             23,876
flops                                    7,781              6,288
clock gates (ICGx1)                      612                24
cell area at synthesis (um2)             6,391              3,791
cell area after global placement (um2)   6,982              not yet recorded
=======================================  =================  =================

The macros are two SRAMs in a partition, and four LLR SRAMs and the four
partitions at the top. ``VECTOR_REGISTERS`` is 8, the fewest with which the
two-result butterfly keeps the 8 state metrics of a trellis step in place.
The specification accepts up to 12, which would add about 2,700 cells to a
partition.

1.2 Pipeline
------------

An LDPC update passes the stages below. Edge 0 is the LLR SRAM read edge of
the operation. Because every partition port is registered on both sides,
the crossings at edges 0 to 1, 2 to 3 and 5 to 6 carry no logic. The SRAM
read time comes from a typical-only Liberty and is an estimate.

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

1.4 Message memory and ordering
-------------------------------

The message memory of a partition is two ``fec_sram_64x256`` on one
address, lanes 0 to 7 in the western SRAM and 8 to 15 in the eastern one.
Its one port reads at edge 2 and writes at edge 5. The intake never issues
an entry read three cycles after an entry write, so no write waits and the
memory has no write holding register (Design review findings, R2-3). An
entry keeps magnitudes up to 127, and a message is the magnitude less the
offset, clipped to 0 to 31, as R_old and as R_new. The limit keeps a
posterior saturated at 127 from being pulled across zero by one old message
(R2-1). Each lane's 8-bit normalization register is loaded from register a
at the first butterfly of a trellis step, and every butterfly of the step
subtracts it from both results before saturation (R2-2). CONFIG and CLEAR
wait until every earlier operation has finished its write-back and every
vector store read has left the shifter, and never act under an operation
(DR-14, R2-5).

2. Floorplan
============

The die is twice as tall as wide, with every port on the west edge. The
partition outline is derived from the measured cell area, and the die from
the outline, as the floorplan scripts do. Figures marked est. are estimates.

2.1 Cell area
-------------

Cell areas come from the platform LEF (asap7sc7p5t, 0.27 um rows, 0.054 um
sites). At synthesis the partition's cells average 0.141 um2 and the top's
0.159 um2, 17% and 26% of them flops. The swap of DFFHQNx1 (0.2916 um2) for
SDFHx1 (0.3645 um2) adds 567 um2 in a partition and 458 um2 at the top,
which brings the top to about 4,250 um2 (est.). Global placement adds taps
and buffers.

2.2 Partition outline
---------------------

The partition is sized so that its standard cells fill 52% of the core
area that the two SRAMs and their halos leave free. The flow's own script
measures this utilization after global placement as

::

    U = A_cells / (A_core - A_SRAM)

A_SRAM counts each SRAM (33.25 x 46.8 um in its LEF) with a 2 um halo on
its two inner sides, 2 x 35.25 x 48.8 = 3,440 um2. With an outline w wide
and h tall, and core margins of 1.08 um (4 rows) on every side, the outline
must meet

::

    (w - 2.16)(h - 2.16) = A_cells / 0.52 + A_SRAM
    w = 2h + 47.4 um

The second relation keeps the die twice as tall as wide. With the die
W = 12 + w wide and H = 4h + 2c + B tall (c the channel of 8.1 um and B the
planned band of 102.6 um, sections 2.4 and 2.5), H = 2W gives
w = 2h + (2c + B)/2 - 12 = 2h + 47.4 um.

The outline was sized with the cell area of run 2 of the run record
fec_partition trial placement at 850 MHz and checked with run 4, which
carries the present RTL, as the table below gives.

=======================================  =================================================  ========
Quantity                                 Value                                              Basis
=======================================  =================================================  ========
cell area after global placement, run 2  6,916 um2                                          measured
core area needed                         6,916 / 0.52 + 3,440 = 16,740 um2
h from both relations                    (2h + 45.24)(h - 2.16) = 16,740, h = 82.09 um
core height                              296 rows, 79.92 um (h rounded down to rows)
outline height h                         79.92 + 2.16 = 82.08 um
outline width w                          2 x 82.08 + 47.4 = 211.56 um, 3,918 sites,
                                         211.572 um
core                                     209.412 x 79.92 um, 16,736 um2
outline area                             211.572 x 82.08 um, 17,366 um2
cells at synthesis, run 4                45,277                                             measured
cell area after global placement, run 4  6,982 um2                                          measured
utilization, run 4                       6,982 / (16,736 - 3,440) = 52.5%                   measured
=======================================  =================================================  ========

Rounding h down to whole rows leaves the core 4 um2 short of 16,740 um2, so
run 2's cells fill it to 52.0% (run 3). Run 4 adds the final max-star unit,
770 cells more than run 2, and reaches 52.5% in the same outline. The die
follows from the outline in section 2.3.

The two SRAMs sit flush with the north corners, the western one mirrored
(MY) so that both pin edges face the 16 lane slices between them. Their
bottom edges lie on the M4 grid (y = 34.176 um) so that their pins fall on
M4 tracks. Signal pins are on M5 on the south edge, because M4 and M6 run
horizontally in ASAP7. They lie between the SRAM halos (x = 36.33 to
175.24 um), each lane's 16 ``issue_data`` and ``result_data`` bits
interleaved in an 8.10 um slice, lanes 0 to 7 west and 8 to 15 east of the
65 control pins, like the SRAMs that hold their entries. The control pins
are 0.144 um (three M5 tracks) apart, with ``clk`` at their centre. The
supply pins are the M6 straps of the grid (section 6.1).

2.3 Die
-------

The top floorplan derives the die from the partition abstract by the rule
below, and stops with an error when the band would be lower than two
stacked SRAMs with their halos. Rounding W to row heights keeps H and the
band whole rows, and the partitions and channels span whole rows.

===================  ===================================================  ======================
Quantity             Rule                                                 Value
===================  ===================================================  ======================
partition outline    abstract                                             211.572 x 82.08 um
die width W          12 um west channel plus w, rounded up to rows        829 x 0.27 = 223.83 um
die height H         2W                                                   447.66 um (1,658 rows)
channel c            30 rows                                              8.1 um
band B               H - 4h - 2c                                          103.14 um (382 rows)
band minimum         2 x 46.8 + 3 x 2 (SRAMs and halos)                   99.6 um
die area             W x H                                                0.1002 mm2
===================  ===================================================  ======================

These figures are the derivation that the top floorplan applies to this
partition. The top's placement with it is not yet recorded. The regions are
placed as below, with y measured from the south edge.

=======  ===============  ============  ===========  ===================
Region   y (um)           x (um)        Orientation  Pins
=======  ===============  ============  ===========  ===================
P0       365.58 - 447.66  12 - 223.57   R0           south, to channel
channel  357.48 - 365.58  12 - 223.83
P1       275.40 - 357.48  12 - 223.57   R0           south, to band
band     172.26 - 275.40  12 - 223.83
P2       90.18 - 172.26   12 - 223.57   MX           north, to band
channel  82.08 - 90.18    12 - 223.83
P3       0 - 82.08        12 - 223.57   MX           north, to channel
west     0 - 447.66       0 - 12                     every port
=======  ===============  ============  ===========  ===================

In the band the even-bank SRAMs stand stacked at x = 12 (MY, pins east) and
the odd-bank SRAMs at x = 190.58 (R0, pins west), the northern pair at
y = 226.60 holding lanes 0 to 31 (for P0 and P1) and the southern pair at
y = 174.26 lanes 32 to 63. Bank select, shifter, write-back, intake and
syndrome fill the 141.3 um between the halos, and the boundary registers of
P1 and P2 line the band's edges under their pins.

2.4 Band height
---------------

The 64 lanes are stacked north to south in the band in the order of the
SRAM halves, each lane row running from the even bank through the bank
select and the rotators towards the odd bank. The band takes the height
that the partitions and channels leave. It must hold the SRAM stack and the
east-west wires across its centre line, counted below.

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
partitions (section 2.7), and the far partitions' jogs in the channels. Of
the 58.6 horizontal tracks per um on M2, M4 and M6 about 30.0 are usable,
since M2 mostly serves cell pins and rails and M4 and M6 keep a quarter as
router reserve. The count needs 2,816 / 30.0 = 94 um, or 104 um at 90% of
the usable tracks, and the stacked SRAMs need 99.6 um. The outline was
sized for a band of 102.6 um (380 rows), at which the count takes 92% of
the usable tracks, and rounding the die width gives 103.14 um and 91%
(est.). The global-route congestion map of the top's placement checks it.

2.5 Channels
------------

Each channel is 8.1 um (30 rows) high, within the 12 um limit. It holds the
far partition's 311 top-side boundary registers (178 out, 133 in), the end
of its clock branch and the jogs from the M7 crossings to the pins. The
registers stand in the four rows next to the partition's halo, each under
the partition pin that it serves, and stay fixed through global placement,
so that each bus crosses the near partition on M7 at its own pin position
and the rest of the channel stays open to repair buffers. Left to global
placement (run top_groute_1, with fences at the pin edge), the registers
gathered where the band's logic pulled them, and the crossings of P1 used
124 of its 312 gcell columns. The registers take about 130 um2 with their
buffers, and the jogs, about 180 wires at the worst cut, need 7.1 um of M4
and M6 at 70% (est.).

2.6 West channel and pins
-------------------------

The west channel holds the port registers and skids, 3,304 flops in all (op
skid 194, status 32, vld skid 1,026, vst register and skid 2,052), about
1,400 um2 with their muxes, 44% of the 12 um channel beside the band and
the near partitions (267 um). Its remaining tracks carry the north-south
port wiring on M5 and M7 (est.). Every top pin lies on the band's stretch
of the west edge, alternately on M4 and M6 at 64 nm steps, in the groups
listed below.

===========================================  =====  =================
Pin group                                    Pins   y (um)
===========================================  =====  =================
vector load (``vld_*``)                      514    232.83 - 265.66
operations (``op_*``)                        98     224.83 - 231.04
``clk`` (M4)                                 1      223.83
status, ``rst_n``, scan                      50     219.69 - 222.83
vector store (``vst_*``)                     514    185.00 - 217.83
===========================================  =====  =================

2.7 Routing layers over the partitions
--------------------------------------

Partitions route to M6 and the top to M7. In every 4.32 um pitch of the
partition's M6 straps, a stripe of 23 tracks (1.472 um) midway between the
strap pairs is a routing blockage for the partition. The core holds 18
stripes, 414 of its 1,249 M6 tracks or 33.1%, and the one abstract of all
four copies leaves them open to the top. Over P1 and P2 they carry the
vector load word's east-west legs, 256 bits each (62% of the reserve), which
drop into the band on M7 beside the odd-bank SRAM of their lanes. The far
partitions' buses (311 wires each) cross the near ones on M7 over the 2,170
tracks of the lane region, about 16% of them after the M7 straps (est.).

2.8 RTL freeze
--------------

The RTL is frozen at its state of commit ``f1ad41e``, the last commit that
changed ``rtl/``. The runs of the first full pass (the partition's clock
tree, routing, GDS and sign-off runs; the top's clock tree, routes, GDS
and sign-off run) called for no RTL change: their misses are slack on long
nets, slew, routing and the clock tree, which the back end repairs.
The outline that 52% partition utilization gives with this RTL is the one
derived in section 2.2, and the die the one of section 2.3:

==================  ==========================  ===========
Outline             Width x height (um)         Area
==================  ==========================  ===========
``fec_partition``   211.572 x 82.08             17,366 um2
``bearberry_fec``   223.83 x 447.66             0.1002 mm2
==================  ==========================  ===========

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message, and is followed by synthesis
and placement of both levels and the derivation of section 2.2 again.

3. Clocking
===========

3.1 Tree
--------

The clock enters on the west edge at the band's centre. A trunk runs to the
centre of the band, where branches leave for the four partition clock pins,
the top registers and the four LLR SRAMs. The top-side boundary registers of
each partition hang on that partition's branch, so the clock path of a
boundary crossing is common up to the partition pin. SRAM clock pins are
joined to the register tree after tree synthesis. The branch to P0 and P3
crosses the near partition and the channel on M7 in one unbuffered span of
about 90 um.

3.2 Insertion budget
--------------------

Insertion is budgeted at SS as below. The insertion table compares each
budget with extracted insertion at every partition and SRAM clock pin and
the register means of both levels.

=======================================  ====================================  ==========
Segment                                  Budget at SS (ps)                     Estimate
=======================================  ====================================  ==========
top port to each partition clock pin     290, all four within 15               150 to 195
partition pin to its registers           230, skew 40                          220
top port to top registers                520, skew 40                          390
SRAM clock pins, both levels             30 to 40 before the register mean     35
worst sink                               560, against the specification's 595  548
spread of register sinks, both levels    80, against the specification's 100   55
=======================================  ====================================  ==========

The estimates assume LVT BUFx12f clock buffers and clock wires on M5 and
M7. In the SS Liberty a BUFx12f stage driving 50 um of M5 and the next
buffer takes 30 ps with its wire, the port's input buffer 25 ps, and an
ICGx1 loaded by a register bank 60 ps.

* Partition pins. The trunk is 118 um (95 ps with the input buffer). P1 and
  P2 pins lie 52 um further (150 ps), and P0 and P3 pins 142 um further,
  90 um of it over the near partition and the channel (195 ps). Delay at
  the branch roots brings all four to 290 ps.
* Partition registers. The far corner lies 185 um from the pin. A pin stage,
  four distribution stages, the gate and the leaf take about 220 ps.
* Top registers. The farthest, in the west channel beside the near
  partitions, lie 245 um from the band centre and are reached in about
  390 ps. The padding to 520 ps sits at their common branch root.
* SRAM clock pins join one leaf level above the registers and are trimmed
  to 35 ps before the mean, 485 ps, about 19 ps early at FF.
* The latest register is at 290 + 7.5 + 230 + 20 = 548 ps and the earliest
  at 290 - 7.5 + 230 - 20 = 493 ps, a spread of 55 ps. Both budgets keep
  about 25 ps for extraction.

Until the partition's tree is built, its constraints carry the 230 ps as an
ideal clock latency of 210 ps early and 250 ps late, so the 40 ps of skew
already counts against setup and hold. The same set serves all four copies.
Scan shift runs at 100 MHz on the same ``clk`` pin and tree, and shift paths
are repaired for hold like functional ones.

4. Partition port budgets
=========================

Port budgets count from the mean clock arrival at the partition's registers.
One set holds for all four copies, because both sides of every crossing are
registered and every top-side boundary register sits within 15 um of its
partition pin, clocked within 20 ps of the partition's register mean at SS
(11 ps at FF). The non-common clock at each end is the 230 ps local tree
(127 ps at FF), derated by 5%. SDFHx1 takes 84 ps from clock to QN at SS
(88 ps derated) and 33 ps at FF (31 ps derated), with 23 ps setup at SS and
6 ps hold at FF. The 15 um wire adds under 1 ps (est.).

The longest route to a far partition, from the shifter across the near
partition to the channel (about 160 um, 90 um of it on M7), lies inside the
top's stage from edge 1 to edge 2, which closes near 485 ps of the 1,176 ps
period, and not in the crossing (est.). The budgets that the partition
constraints set follow in the table.

==========  ===========  ========================================================  ======
Port group  Check        Derivation (ps)                                           Budget
==========  ===========  ========================================================  ======
inputs      max          20 + 11.5 (launch derate) + 88 (clock to QN) + 1 = 121    150
inputs      min          -11 - 6 (launch derate) + 31 (clock to QN) = +14          0
outputs     max          20 + 11.5 (capture derate) + 23 (setup) + 1 = 56          80
outputs     min          11 + 6 (capture derate) + 6 (hold) = 23                   -25
scan_en     max, shift   2,000 (top port) + 300 (top buffer tree)                  2,300
==========  ===========  ========================================================  ======

The inputs are ``issue_valid``, ``issue_control``, ``issue_data``, ``rst_n``
and ``scan_in``, and the outputs ``result_*`` and ``scan_out``. A partition
output must not change until 25 ps after the register mean. The shift mode
uses the same figures. In the functional mode ``scan_en`` is held at 0, and
the flow times it at the functional clock with the 150 ps input budget to
size its network and repair the shift paths. The top's port budgets are the
specification's (470 ps for the operation, status, reset and scan ports and
590 ps for the vector ports, minimum 0) and 2.0 ns on every port in shift.

5. Hold
=======

Hold is judged at FF, where insertion is about 0.55 times that at SS, and
repaired with HB1xp67 (17 ps at FF, 0.0583 um2) and HB2xp67 (25 ps,
0.0729 um2), which the flow frees from the platform's exclusion. A top SRAM
input arrives about 30 ps after the register mean (11 ps early launch,
31 ps clock to QN, 10 ps of mux and wire) and must arrive 43 ps after it
(SRAM clock 19 ps early, 50 ps hold, 10 ps uncertainty, 2 ps derate). One
HB2xp67 covers the difference, and with the SRAM clocked 30 ps after the
mean (Design review findings, DR-1) it would be about 50 ps short. Shift
paths are counted at one hold cell for every four scan flops. The table
below gives the estimate for each level.

=========  =======================================  ==========  ==========
Level      Paths                                    Hold cells  Area (um2)
=========  =======================================  ==========  ==========
top        LLR SRAM inputs (4 x 264)                1,056 HB2   77
top        branch crossings (130 paths, two each)   260 HB2     19
top        scan shift (6,288 flops)                 1,572 HB1   92
top        total, against 10% of 4,250 um2          4.4%        188
partition  message SRAM inputs (2 x 264)            528 HB2     38
partition  inputs at a 0 ps minimum                 178 HB2     13
partition  outputs at a -25 ps minimum              133 HB1     8
partition  scan shift (7,781 flops)                 1,945 HB1   113
partition  total, against 10% of 6,982 um2          2.5%        172
=========  =======================================  ==========  ==========

Every figure in this table is an estimate. Each routed run measures the
hold-buffer area.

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

The top's V6 and V7 cuts are set at 80 nm pitch, because the stock via
arrays break the DRC deck's 45 nm cut spacing. The M8 pins are assumed fed
by one SoC M9 strap of each net every 50 um.

6.2 Drop
--------

The 3% static drop of each rail is split as 1% in each partition and 2% in
the top. A partition's cells are fed from its M6 pins, which sit on the
top's grid, so a cell sees the top's drop at the pins plus the partition's
own drop, and the two shares add. Each SRAM is charged 3 mW at both levels.

The power estimate below is for TT, 0.7 V, at the workload's activity. Clock
power counts 0.85 fJ per clocked flop and cycle (TT Liberty of SDFHx1) for
the measured flops, half of them clocked in a cycle, and two thirds more for
buffers, gates and wires. Logic and leakage are the first estimates scaled
by the measured cell counts.

==============================  =========  =======  ======
Part                            Partition  Top      Basis
==============================  =========  =======  ======
clock network                   4.7 mW     4.1 mW   est.
logic, registers and buses      6.0 mW     7.3 mW   est.
SRAMs (2 and 4 at 3 mW)         6.0 mW     12.0 mW  charge
leakage                         1.1 mW     0.7 mW   est.
total                           18 mW      24 mW    est.
==============================  =========  =======  ======

The slot draws about 4 x 18 + 24 = 96 mW (137 mA, 0.96 W per mm2). In the
top an M8 strap carries 1.5 mA over the 50 um between sources (2.0 mV) and
an M7 strap 0.32 mA over the 21.6 um between M8 straps (0.7 mV), about 0.4%
with the vias against 2%. In a partition an M6 pin strap carries 70 uA over
the 10.8 um between M7 feeds (0.12 mV), about 0.05% with the M5 straps and
rails against 1% (est.).

7. Throughput
=============

Peak rate is one circulant update per cycle, and the loop latency is 7
cycles (section 1.3). The stalls that set the rate are those of
Bearberry-FEC slot interface, section 5, on addresses, banks, the 13-cycle
guard and the three-layer cap. The first 32 rows of base graph 2 hold 158
circulants, 4.9 a layer on average, and consecutive layers nearly always
share a column. With one codeword each layer waits about 5 cycles for the
write-back of the layer before, and the rate stays near 0.5. Two codewords
are therefore interleaved layer by layer, and a terminated codeword is
replaced at once by a preloaded one. Interleaving covers codewords of up to
32 layers, since each partition has 64 message entries, and longer ones run
alone at about 0.5. The scheduler orders the layers, balances even and odd
columns in every layer and puts loads and stores into stall cycles.

The measured figures are listed below, from the run record Schedule
simulation and model FER (``workload`` stream at Z = 64, with the
layer-state cap, loads, stores and early termination) and from ``make
bench`` on the same stream (``FIGURE circulant_rate``, and ``FIGURE
layer_turnaround`` over every run). The two rates differ only in the cycles
that they count: both count from the first update accepted to the idle bit,
and the schedule simulation's span from the first read to the last
write-back gives 0.8180 (that record, section 5).

====================================  =============  ===================  =========
Figure                                Goal           Schedule simulation  Testbench
====================================  =============  ===================  =========
circulant rate, sustained workload    at least 0.70  0.8169               0.8169
worst layer turnaround (cycles)       at most 13     13                   13
====================================  =============  ===================  =========

8. Test
=======

Every flop is an SDFHx1 scan flop, swapped in by the flow for the DFFHQNx1
that synthesis maps. Its only output is QN, which inverts the chain at
every flop, and a value shifted in appears at ``scan_out`` after n clocks,
inverted when the chain length n is odd.

Each partition has 4 chains, of 1,945, 1,945, 1,945 and 1,946 flops in run
4 of fec_partition trial placement at 850 MHz. The top has 8 scan ports.
Top chain k runs from ``scan_in[k]`` through chains 2(k mod 2) and
2(k mod 2) + 1 of partition k div 2 and then through a top segment of 786
flops, 4,676 or 4,677 flops or 47 us a load at 100 MHz. The top segments
are strips of the die from north to south, stitched in placement order, and
each chain ends on a top flop near the west edge. Ending on the far
partitions left the path to ``scan_out`` with 17 ps of slack against its
470 ps output budget, and the path from ``scan_in`` into a partition has
over 500 ps.

Clock gates are the ICGx1 cell in ``fec_clock_gate``, one for each register
bank. Its SE pin takes ``scan_en``, which clocks every register in shift,
and reset is ORed into the enable to open every gate for the synchronous
reset. The SRAM wrappers hold the chip enable low while ``scan_en`` is 1,
but the registers that a shift loads can write both memories in the edges
after ``scan_en`` falls, so their contents are not defined after a shift
(Bearberry-FEC slot interface, section 2.3). The two modes are listed
below.

=====  ========  ===================================  ===============================================
Mode   Period    ``scan_en``                          Port budgets
=====  ========  ===================================  ===============================================
func   1.176 ns  0 by case analysis                   top as specified, partitions as in section 4
shift  10 ns     free and timed (37,412 SE pins and   2.0 ns at top ports, partitions as in section 4
                 2,472 clock gates)
=====  ========  ===================================  ===============================================

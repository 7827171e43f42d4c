.. ============================================================================
.. design_review.rst : review findings against the plan and their closure
.. ============================================================================

=======================
Design review findings
=======================

1. First review
===============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each finding below gives the failing
case, its severity, the fix, and the bench run (``+test=NAME`` of
``tb/bearberry_fec_tb.sv``) or the record in ``runs/`` that covers it.

The findings are listed in the following table.

=====  ========  ======================================  ==================================  ====================================
Item   Severity  Failing case                            Fix                                 Covered by
=====  ========  ======================================  ==================================  ====================================
DR-1   serious   SRAM clocked 30 ps after the register   SRAM clock pins 30 to 40 ps before  open with R3-1: every SRAM clock pin
                 mean: every SRAM input needed about     the register mean at both levels,   leads its level's register mean, but
                 100 ps of hold delay at FF              HB cells freed                      the insertion budgets are missed;
                                                                                             hold cells 4.98% of the partition's
                                                                                             cell area and 6.29% of the top's,
                                                                                             against 10% (own_checks_8)
DR-2   serious   degree-10 layer then degree-3 layers    one accumulating and three          ``degree10``
                 overwrote a ping-pong state pair        finished states per lane, last
                                                         read waits while three wait
DR-3   serious   8-bit Q buffer lost Q = 227 and the     10-bit Q and sign of L in each Q    ``rails``
                 old sign                                buffer entry
DR-4   serious   metric load after a store of the same   entry scoreboard holds the load     ``turbo``
                 entry read stale data                   until the store is written
DR-5   serious   flopped vst_ready dropped or doubled a  two-entry skids with registered     ``backpressure``
                 word; vld had no skid                   ready on op and vld, vst_ready
                                                         drives the output register and its
                                                         three-entry skid
DR-6   serious   lanes at or above Z carried data and    shifter zeroes lanes at or above    ``zsweep``
                 blocked early termination               Z, lane enables mask flags, writes
                                                         and clocks
DR-7   serious   scan_en held by case analysis in both   case analysis only in func,         ``signoff run --early`` on both
                 modes, enable network never timed       scan_en timed in shift              levels in CI; shift mode with
                                                                                             scan_en free: no unconstrained
                                                                                             endpoint, setup +7,297 ps at SS
                                                                                             (top_signoff_13) and +6,697 ps
                                                                                             (partition_signoff_16 and _17);
                                                                                             the shift hold misses are those
                                                                                             of R3-2
DR-8   serious   one SRAM row in the band could not      SRAMs stacked east and west, band   top global-route congestion map in
                 route the rotators and vector buses     height from a track count           ``runs/``
DR-9   serious   0.7 shown on a decode-only stream       preloaded refill, stores through    ``workload`` and the schedule
                                                         the shifter, loads and stores in    simulation record in ``runs/``
                                                         stall cycles
DR-10  minor     M6 is horizontal                        far buses on M7, a third of M6 for  routed wire over P1: 29,364.5 um on
                                                         jogs and east-west legs             M7, 345.8 um on M6, 23.0 um on M5;
                                                                                             over P2: 26,156.9, 387.1 and 6.4 um
                                                                                             (top_final_9, signed off as
                                                                                             top_signoff_13)
DR-11  minor     8 states could not be updated in place  two-result butterfly                ``turbo``
                 by one-result operations
DR-12  minor     turnaround goal read one run only       goal taken over every run           every LDPC run prints its figure
DR-13  minor     cell limits at twice the estimate       none: the limit is a ceiling, and   cell counts in the README and the
                                                         the planned sizes were corrected    synthesis records in ``runs/``
                                                         to the measured counts
DR-14  minor     CONFIG could overtake updates           CONFIG waits until the slot has     ``zsweep``
                                                         drained
DR-15  minor     vector load overwritten by a pending    address scoreboard holds vector     ``hazards``
                 write-back                              loads
DR-16  minor     clock gate blocked synchronous reset    reset forces every gate open        four-state reset simulation (``make
                                                         (``fec_clock_gate``)                reset-xcheck``), ``reset``
=====  ========  ======================================  ==================================  ====================================

2. Second review
================

A second reading of the plan found the cases below. Each held for the plan
as it then stood and was fixed in the specification, the reference model
and the design. Each has a directed case, and every bench run passes.

=====  ========  ======================================  ==================================  ====================================
Item   Severity  Failing case                            Fix                                 Covered by
=====  ========  ======================================  ==================================  ====================================
R2-1   serious   a posterior saturated at 127 minus a    message magnitudes clipped to 31    ``rails``, frame error rate against
                 full-size old message (100) moved a     after the offset wherever a         a floating-point decoder in
                 correct bit to -73 in the next layer    message is formed                   ``runs/``
R2-2   serious   turbo state metrics clipped at 127 and  normalization register latched at   ``turbo``
                 lost their differences after a few      the first butterfly of each step
                 steps                                   and subtracted before saturation
R2-3   serious   two metric stores followed by loads     the intake never issues an entry    ``turbo``
                 one per cycle lost a write in the       read three cycles after an entry
                 single holding register                 write, so no write waits, and the
                                                         holding register was removed
R2-4   serious   a CONFIG or a dependent access inside   such operations are discarded with  ``illegal``, ``hazards``
                 an open layer waited for a write-back   a sticky sequence error
                 that could not start, and the slot
                 hung
R2-5   serious   CONFIG accepted while a vector store    CONFIG, and CLEAR, also wait for    ``hazards``
                 was in the shifter changed its Z mask   every store read in flight
=====  ========  ======================================  ==================================  ====================================

3. Third review
===============

The third review concerned the design as built to GDS at both levels. Its
findings are listed in the following table. An open item gives its current
figure and the run that measured it, and takes the name of the run or
record that closes it when one does.

=====  ========  ======================================  ==================================  ====================================
Item   Severity  Failing case                            Fix                                 Covered by
=====  ========  ======================================  ==================================  ====================================
R3-1   serious   14 of 15 clock insertion segments       registers at the pin plus the       open: 14 of 15 segments outside;
                 outside their budgets: partition clock  partition's latency budget; pins    the band's registers came out
                 pins 234.8 to 254.4 ps against 282.5    and registers padded to their       later and the pins were padded
                 to 297.5, top registers 475.9 to        budgets at the global route         past their budget; skew 77.4 ps
                 538.0 (500 to 540), top SRAM clock                                          at SS, 93.7 ps at FF
                 pins 439.6 to 458.8 (467.5 to 477.5),                                       (own_checks_12)
                 partition registers 208.1 to 265.6 ps
                 from the pin (210 to 250);
                 the likely common cause of the
                 hierarchy skew of 94.0 ps (limit 100,
                 plan 55), the flat hold miss at
                 ``vld_data[309]``, boundary hold at
                 the top and the 3,740 hold cells of
                 top_repair_9
R3-2   serious   hold is repaired by flavour swaps on    the global route's repair rounds    closed: hold met at every corner,
                 the routed database, which cannot slow  routed (partition); a repair after  partition +3.3 ps
                 a direct scan path: the partition       the route with an incremental       (partition_signoff_21), top by
                 misses at FF on lane 0's queue scan     route (``eco_route.tcl``)           the repair after the route
                 paths, the top at its boundary                                              (top_eco_route_3, top_signoff_19)
                 registers
R3-3   serious   slew over the limit at 8 partition      SRAM grid stacks on the M6 tracks   closed: no pin over at either
                 pins (SS) and 1 top pin; M6             (commit ``91c58c2``) for the M6     level; partition: the slew round
                 violations over the west SRAMs; the     violations; a 320 ps limit on the   left none over at the global
                 global route takes nets round the       top design; a slew round after the  route and none at sign-off
                 partitions by the west channel          partition global route's repair     (partition_groute_11,
                 (``net6690``); band logic crowds the    rounds (commit ``c29fe2a``); none   partition_signoff_24); top slew
                 west SRAMs                              yet for the detours                 met, V4 cut pitch 96 nm passed
                                                                                             DRC (top_signoff_19); the
                                                                                             detours stay measured, not
                                                                                             removed
R3-4   serious   flat timing across both levels fails:   none yet                            open: hold -1.2 ps at SS on one
                 func setup at SS (``scan_in[0]`` into                                       port path, setup +20.8 ps, FF met
                 partition 0), hold at SS                                                    (own_checks_12); the partition
                 (``vld_data[309]``) and at FF; the                                          views read ``scan_in`` setup
                 partition abstract is optimistic on                                         152.1 ps better than flat timing
                 boundary paths                                                              (flat_abstract_1)
R3-5   minor     the partition's detailed route takes    none yet                            open: 7,945 s, 8 passes on 11
                 about three hours on 11 threads                                             threads (partition_droute_7);
                                                                                             9,490 s and 9 passes in
                                                                                             partition_droute_6; the repair
                                                                                             after the route reads about
                                                                                             3,500 violations on the
                                                                                             untouched route and takes 23 to
                                                                                             25 min a pass
                                                                                             (partition_eco_route_5)
R3-6   minor     the partition's clock tree puts a       each gate's buffer and each free    open: in trials, 823 tree buffers
                 BUFx24 root under each of its 612       leaf sized to a common target per   (219 um2) against 2,116 (879
                 clock gates                             tree, SRAMs on buffers of their     um2), clock power 5.5 against
                                                         own (trial patch), sized again on   22.8 mW at SS, registers 223.0
                                                         the global route's parasitics       to 249.3 ps on placement
                                                         (trial)                             parasitics and 233.0 to 259.4
                                                                                             ps at the global route
                                                                                             (partition_cts_trial_5 and _7,
                                                                                             partition record section 22);
                                                                                             not yet built or routed
R3-7   minor     mutants 94 (the reset term of a slot    random start values in a reset      open: both argued equivalent from
                 clock gate) and 105 (a lane enable of   run and a check that a disabled     the RTL, no formal proof; 18 of 20
                 a check node's slot gate) survive       lane holds across a change of Z;    control mutants caught
                                                         neither mutant shows                (bench_mutants_1, Bench mutants)
R3-8   minor     per-lane write-back flags are checked   the ``lanes`` run: each lane alone  closed: 199 write-backs compared
                 only through the sticky status bits,    in the status word                  lane by lane (bench_mutants_1)
                 which many lanes set
R3-9   minor     the bench rate (0.8169) lies 0.0011     the model counts cycles as the      closed: both read 0.8169 over the
                 below the schedule simulation's         bench does, from the first UPDATE   bench's window, and the RTL and the
                 (0.8180)                                taken to the idle bit; its update   model take the same issue, wait and
                                                         span stays a second figure          pop decision in all 10,478 frames
                                                                                             (Schedule simulation and model
                                                                                             FER, section 5)
=====  ========  ======================================  ==================================  ====================================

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
DR-1   serious   SRAM clocked 30 ps after the register   SRAM clock pins 30 to 40 ps before  insertion table and hold-buffer area
                 mean: every SRAM input needed about     the register mean at both levels,   of the first routed run of each
                 100 ps of hold delay at FF              HB cells freed                      level (not yet run)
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
DR-7   serious   scan_en held by case analysis in both   case analysis only in func,         ``signoff run --early`` in CI, shift
                 modes, enable network never timed       scan_en timed in shift              timing of the first full run (not
                                                                                             yet run)
DR-8   serious   one SRAM row in the band could not      SRAMs stacked east and west, band   top global-route congestion map in
                 route the rotators and vector buses     height from a track count           ``runs/``
DR-9   serious   0.7 shown on a decode-only stream       preloaded refill, stores through    ``workload`` and the schedule
                                                         the shifter, loads and stores in    simulation record in ``runs/``
                                                         stall cycles
DR-10  minor     M6 is horizontal                        far buses on M7, a third of M6 for  routed per-layer wire length (not
                                                         jogs and east-west legs             yet run)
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

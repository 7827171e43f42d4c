.. ============================================================================
.. bench_mutants.rst : surviving mutants and the bench runs added after them
.. ============================================================================

===================================
Bench mutants, lane flags and reset
===================================

1. Surviving mutants
====================

The top's mutation check in CI (``signoff run signoff/bearberry_fec.toml
--only lock,design,bench,coverage,mutants``, folder ``top_function``) caught
30 of 30 mutants in the whole draw and 18 of 20 in control logic. Its notes
name the two survivors:

.. code-block:: text

   survivor 94 (control): rtl/fec_clock_gate.v:14: u_partition3.lanes[0].u_lane.u_check_node.finished[0].u_slot_gate.reset
     stuck at 0 in 'enable | reset', in the logic of u_partition3.lanes[14].u_lane.queue[3].u_entry_gate.gate_enable
   survivor 105 (control): rtl/fec_check_node.v:196: u_partition0.u_control.stage4_lane_enable[12] stuck at 1 in
     'output_close & output_copy_select[slot] & output_enable', in the logic of
     u_partition0.lanes[12].u_lane.u_check_node.finished[2].u_slot_gate.enable

Mutant 94 names the partition's reset net by one of its aliases. The mutated
gate is the Q buffer entry 3 of lane 14 in partition 3 (global lane 62), not
a finished-state gate. In the mutant netlist (``mutants/mutated.v``) the
term ``reset & ~on[94]`` feeds only the ``ENA`` of
``u_partition3.lanes[14].u_lane.queue[3].u_entry_gate.u_icg``. Mutant 105
lets the finished state 2 of lane 12 in partition 0 (global lane 12) copy
the accumulating state at every layer close, also while the lane is at or
above Z.

CI had run both from zeros and from all ones. Both were run again against
the bench on signoff's own mutant netlist, every run from random starts
(``+verilator+rand+reset+2 +verilator+seed+5``). Every run passed for both. The sections below show
that neither can change an output of the slot, so neither is answered by a
test.

1.1 Mutant 94
-------------

A Q buffer entry has no reset. Its gate opens for a write of its own
position in an enabled lane (``fec_lane.v`` line 157), and the reset term
only loads it with ``queue_data`` during reset (line 164). The mutant drops
that load, so the entry keeps an older value until its next write.

The entry reaches an output only through the pop of its position:
``llr_new``, ``sign_change`` and ``saturated`` of the check node are
multiplied by ``output_pop & output_pop_enable`` (``fec_lane.v`` lines 342,
360 and 361). Writes take the position of ``push_ring`` and pops that of
``pop_ring`` (``fec_partition_control.v`` lines 360 and 483). Reset sets
both rings to position 0 (lines 238 and 397), each advances once per update
and once per pop, and the intake holds an UPDATE while 18 columns are held
(``fec_intake.v`` lines 288 and 318). The n-th pop after a reset therefore
reads the entry that the n-th update after that reset wrote, and no pop
reads a value loaded during reset. In a lane at or above Z the write is
skipped, but the pop of that column is masked by ``held_lane_enable``, which
holds the enable of the same Z (next section). The mutant is equivalent.

1.2 Mutant 105
--------------

The mutant only adds writes. At a close while lane 12 is at or above Z, the
finished state at ``write_pointer`` takes the lane's accumulating state,
where the design leaves it unchanged.

A finished state reaches an output only through ``pop_form``, and so
through the same masked ``llr_new`` and flags as above. The message entry
comes from the accumulating state, not from a finished one
(``fec_check_node.v`` line 177, ``fec_lane.v`` line 334). A CONFIG is
discarded inside an open layer and waits until write-back has drained
(``fec_intake.v`` lines 298, 301 and 316), so the lane enable
(``lane_mask``, line 357) is the same for every update and every pop
between two CONFIG packets, and ``held_lane_enable`` (line 479 of
``fec_partition_control.v``) equals it at every pop. Two cases remain:

* Every pop of a state written by an extra write comes before the next
  CONFIG, so lane 12 is masked at that pop.
* After a CONFIG that enables lane 12, ``closed_count`` is 0 and the read
  and write pointers are equal (lines 398 to 411). Every finished state that
  a pop then reads was written at its own layer's close under the new Z, in
  the design and in the mutant alike. A pop with ``closed_count`` at 0 reads
  the accumulating state (line 449).

The mutant is equivalent. signoff's proof did not finish within its time,
because the argument rests on the intake's drain rule, which a proof of the
partition alone does not see.

2. Bench changes
================

The bench still has twelve runs, the most that signoff takes. The run
``+test=backpressure +seed=2 +case=small`` was replaced by ``+test=lanes``,
because ``+test=reset`` plays the same case with store back-pressure before
its reset, and two other back-pressure runs remain. The changes
are listed in the following table.

============================================  ==========================================================
Run or part                                   Check
============================================  ==========================================================
``+test=lanes`` (new)                         One-column layers with init, one lane at a time at
                                              L = 100, -10 and -100 for each of the 64 lanes at Z = 64,
                                              then the lanes at or above Z = 37 together and lane 36
                                              alone. Every lane writes back sat8(L + 31), so the bench's
                                              own model gives the saturation and done flags of each
                                              write-back. Status is compared after each layer (199
                                              checks) and every written-back word is stored and compared
``+test=lanes``, first part                   r0 loaded at Z = 64, again at Z = 37 after a load of r1 at
                                              Z = 64, then stored at Z = 64: lanes 37 to 63 must keep
                                              the first value
every run, each reset                         both inputs offer a transfer and ``vst_ready`` is 1 from
                                              the edge after ``rst_n`` is sampled low; ``op_ready``,
                                              ``vld_ready`` and ``vst_valid`` must be 0 from that edge,
                                              one edge earlier than before
every run, each reset                         the first operation and the first load word, offered from
                                              the first cycle after reset, must be taken at the second
                                              edge after it
``+test=reset +seed=3 +case=turbo``           starts from random register values
                                              (``+verilator+rand+reset+2 +verilator+seed+3`` added)
============================================  ==========================================================

The per-lane flags of the partitions are not ports, and a bench of the top
may not reach inside ``dut``. The lane run therefore isolates each lane's
flags in the status word, write-back by write-back, instead of reading them
directly.

3. Checks seen to fail
======================

Each new check was run once against an RTL copy with one edit, or against a
wrong expectation, in a scratch folder outside ``rtl/``. The results are
listed in the following table. "Earlier runs" are the twelve runs listed
before this change.

=================================================  =========================================  =====================
Edit                                               New check                                  Earlier runs
=================================================  =========================================  =====================
``fec_lane.v``: saturation not masked by           ``lanes`` fails, status 0007000b against   all 12 pass
``output_pop_enable``                              00000009 after operation 652 (Z = 37)
``fec_partition_control.v``: sign change of lane   ``lanes`` fails, done0 set after           all 12 pass
0 of each partition left out of ``result_flags``   operation 15
``fec_partition_control.v``: saturation of lane    ``lanes`` fails after operation 161        ``turbo`` and the
15 of each partition left out                                                                 turbo reset run fail
``fec_lane.v``: register gate without              ``lanes`` fails, store word 0 differs in   ``turbo`` and the
``compute_enable``                                 27 lanes (37 to 63)                        turbo reset run fail
``fec_skid_buffer.v``: ``in_ready`` without        both reset runs fail, op_ready high in     all 12 pass
``~reset_request``                                 reset
``fec_syndrome_check.v``: done flags without       every run fails from random or all-ones    all 12 pass from
reset                                              values, status 00000018 in reset           zeros
bench expecting the first transfer one edge        fails at the first operation, and with     not applicable
later                                              the load check alone at the first load
                                                   word
=================================================  =========================================  =====================

The lane run passed on its first build against the register gate edit,
because a disabled lane's input register still held the value that r0 had
taken. The load of r1 before the change of Z was added for that reason.

4. Results
==========

``make bench`` passes all twelve runs, in 11.2 s of run time. The twelve
runs before this change took 8.9 s, timed one by one on a scratch build.
The lane run takes 1.1 s and 4,873 cycles, and the random-start reset run
2.6 s. The mutation check was run again as
``bench_mutants_1`` (``signoff run signoff/bearberry_fec.toml --only
design,bench,coverage,mutants -j 2``). Its figures are listed in the
following table.

=======  =========================  ===================
Draw     CI run ``top_function``    ``bench_mutants_1``
=======  =========================  ===================
all      30 of 30                   30 of 30
control  18 of 20                   18 of 20
=======  =========================  ===================

The same two mutants survive, as sections 1.1 and 1.2 expect, and the
control figure stays at 90% against its bar of 70%. The draw did not move,
and every mutant is caught by the same run as before. Design, bench and
coverage passed in the same run (bench 246 s, mutants 964 s at two jobs).

Random starts in the turbo reset run also apply to signoff's gate-level runs
of that entry, whose own start values are given before the run's plusargs
and so are replaced by seed 3.

5. Lost reset of the entry write
================================

A one-line fault outside signoff's draw survived every CI test on commit
``d3f4651``: ``fec_partition_control.v`` without ``stage4_mstore <= 1'b0``
in its reset branch. A partition reset that starts while an MSTORE is in
stage 4 then holds ``memory_write`` high through the reset, while the
entry address and the lanes' register values change under it, so the
message memory is written at other entries and with other values until
the first edge after the reset. No earlier case let it show: the mid-traffic
reset runs play their whole case again from its start, which writes every
entry again, and the resets within the meets case wait until every
operation has finished.

The case flight, played third in run hazards (``+test=hazards
+case=hazards,meets,flight``), answers it. It writes a different value to
every entry, then resets the slot eight times with one MSTORE alone in
flight, ``rst_n`` first low 1 to 8 edges after the edge that took it, and
reads every entry back through the registers and the store port. Each
MSTORE writes the value that its entry holds, so the model needs no
choice between the old and the new value. The bench takes the gap as a
sixth field of each line of ``resets.txt``; the lines of the meets case
carry a gap of 0 and are otherwise unchanged.

The runs below were made on scratch Verilator builds at ``-O0`` (the bench
built with ``OPT_FAST=-O0``, 2.5 minutes against 34 to 44 with the
flags of ``make bench``), one of the RTL and one of an RTL copy with the
fault, outside ``rtl/``. ``make bench`` itself, built again after the
change, passed all twelve runs in 13.7 s of run time, the hazards run in
0.59 s.

==========================================  ==================================================
Run                                         Result
==========================================  ==================================================
hazards run, RTL                            BENCH PASS, 1,949 cycles for its three cases
hazards run, copy with the fault            BENCH FAIL: store word 0 (entry 0) differs in
                                            64 lanes, expected ``c9`` got ``1a`` in lane 0
flight with one reset line each, RTL        BENCH PASS at each gap 1 to 8
flight with one reset line each, fault      BENCH FAIL at gap 4 only; the MSTORE taken 4 edges
                                            before edge A is in stage 4 at the partitions'
                                            first reset edge (A + 3)
conflict build, all twelve runs             new counter ``reset_mstore_writing`` hit once, in
                                            the hazards run; CONFLICTS PASS
conflict build, hazards without flight      ``reset_mstore_writing hit MISS``, CONFLICTS FAIL
flight with a gap of 17 (scratch case)      BENCH FAIL, reset 0 outside the case
flight with a status check due at the       BENCH FAIL, reset 0 at gap 1: a status check or a
reset (scratch case)                        load or store word before it is still due
==========================================  ==================================================

The fault itself was not run through signoff's mutation check, which
draws its own mutants. The function checks were run again as
``bench_mutants_2`` (``signoff run signoff/bearberry_fec.toml --only
lock,design,bench,coverage,mutants -j 6``): bench 15 of 15 items passed
(197 s, the twelve runs 12.0 s of simulation, the hazards run 0.55 s),
coverage 100% of lines and 99.3% of branches (269 of 271), mutants 30 of
30 and 18 of 20 in control logic, with the same two survivors as section
1, SIGNOFF PARTIAL as ``--only`` leaves the other checks out.

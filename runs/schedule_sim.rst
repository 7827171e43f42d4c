.. ============================================================================
.. schedule_sim.rst : schedule simulation of the workload, model error rate
.. ============================================================================

=====================================
Schedule simulation and model FER
=====================================

1. Sustained workload rate
==========================

The cycle model ``model/schedule_sim.py`` applies the stall rules of the
interface specification (section 5) and of the partition interface
(section 3) to an operation stream, one operation per frame in program
order. It was run on the stream of the ``workload`` case, which
``model/scheduler.py`` writes from ten codewords of base graph 2, rows 0 to
31, at Z = 64. Each codeword has its own Eb/N0 between 1.0 and 3.0 dB and
8-bit channel LLRs at 4 steps per unit. Two codewords are decoded
interleaved layer by layer with offset 2. Each terminates on its done flag
and is replaced at once by a codeword that was loaded into free addresses
during the previous decode. The loads of that codeword and the stores of
the information columns are placed in frames that would otherwise stall.

The command is ``make schedule-sim``, which runs
``python3 model/schedule_sim.py --cases tests/cases``. Its workload lines
are::

    workload: Z = 64, 10 codewords, seed 11, layers run [196, 141, 152, 141, 149, 202, 214, 180, 163, 181], 0 decoded in error
      frames            10435
      updates           8465
      cycles            10349
      circulant_rate    0.8180
      layer_turnaround  13  (worst of 1719 layers)
      stall frames      1449  (bank 883, address 529, guard 37)

Cycles count from the read edge of the first update to the last write-back,
both included. The codewords ran 5 to 7 iterations. Up to the second-to-last
termination the rate is 0.834. The last codeword then runs alone for 680
cycles at 0.585. With the workload seeds 1, 2 and 3 (``--seed``) the rate is
0.8077, 0.8256 and 0.8278, and the worst turnaround is 13 in every run.

2. Cause and fix
================

The first scheduler read the columns of each layer in table order, the
layers in row order, and put column j in bank j mod 2. It reached 0.6065,
below the goal of 0.70. Two causes dominated, as the stall counts show.

* Bank conflicts with write-back, which has priority. With banks by column
  parity the 32 layers differ by 42 columns in total between their even and
  odd columns (row 7 has all six columns odd), so a layer often had no
  column in the bank that was free.
* Reads of a column whose write-back from the codeword's previous layer was
  still in flight.

Three changes followed. The scheduler now chooses, in every frame, a column
of the layer that can issue, and among those one that the codeword's next
layer also reads, so that its write-back comes early. The layer order
minimizes the columns shared by layers one and two apart in the cyclic order
of one codeword (cost 264 against 573 for row order). The bank of each
column minimizes the even and odd difference over all layers (16 against
42), with 21 columns in each bank, so that three codewords always fit into
the 64 addresses of each bank. ``python3 model/schedule_sim.py --derive``
repeats both seeded searches and checks that the scheduler's constants equal
their result.

The effect of each step on the same workload is listed below.

====================================  ======  ==============================  ================================================
Scheduler                             Rate    Stall frames                    Options of ``schedule_sim.py``
====================================  ======  ==============================  ================================================
table order, row order, parity banks  0.6065  5428 (bank 3187, address 2108)  ``--table-order --natural-order --parity-banks``
column chosen in every frame          0.7209  3064 (bank 2204, address 821)   ``--natural-order --parity-banks``
and the searched layer order          0.7417  2513 (bank 2050, address 409)   ``--parity-banks``
and the searched banks                0.8180  1449 (bank 883, address 529)    none
====================================  ======  ==============================  ================================================

3. Directed cases
=================

The same command reports every case under ``tests/cases``. Every case with
updates has a worst turnaround of at most 13. The ``degree10`` case reaches
13 and is the only one in which the limit of three finished layers stalls
the stream (2 frames).

The limit of three finished layers is met only by layers of one or two
columns. A third finished layer with columns still held after the pop needs
at least 2 + 3 + 3 held columns when layers have three or more columns, so
the 13-cycle guard (at most 6 held) stops the last update first. For the same
reason the limit of 18 held columns is never reached: when a layer closes at
most 6 + 10 columns are held, and every later frame pops one column while it
pushes at most one. The most held in any case is 10.

4. What the model leaves out
============================

The load port always has a word, ``vst_ready`` is always 1 (so the store
limit never stalls) and the op port always has an operation. Only Z = 64 is
timed for the workload, and reset is not modelled. A CONFIG issues when no
column is held, every LLR write is done and 6 frames have passed since the
last issue; the RTL drain may differ by a cycle or two. The bench counts
from the acceptance of the first update at the op port, which is about two
cycles ahead of its read edge, so its figure can be lower by about 2 in
10,349 cycles.

5. Frame error rate of the model
================================

``model/fer_compare.py`` decodes each frame on the bit-accurate model (8-bit
channel LLRs at 4 steps per unit, offset 2, messages clipped to 31, stop on
the done flag) and with a floating-point layered offset min-sum decoder
(offset 0.5, no clipping, unquantized LLRs, stop when every check holds). Both
use the same codewords, layer order and limit of 12 iterations. A frame is
in error when any information bit is wrong. The command is
``OPENBLAS_NUM_THREADS=4 python3 model/fer_compare.py``, which took about
3.5 minutes. Its results are listed below.

=========  ==============  ==============  =====================
Eb/N0      Model FER       Float FER       Model layers a frame
=========  ==============  ==============  =====================
0.50 dB    0.3067 (92)     0.3033 (91)     347.2
0.75 dB    0.1000 (30)     0.0800 (24)     305.0
=========  ==============  ==============  =====================

The figures in parentheses are frame errors out of 300. The difference at
0.75 dB is about one standard deviation of 300 frames, so the clip to 31 and
the 8-bit arithmetic cost at most a small fraction of a decibel at these
points. Lower error rates were not measured.

# Bearberry-FEC

Bearberry-FEC is the forward-error-correction slot of a baseband DSP core: a
64-lane, fixed-latency pipeline that executes 96-bit decoded operations for
layered offset min-sum decoding of NR LDPC base graph 2 (lifting sizes up to
64) and for the max-star steps of an LTE turbo decoder. It is built in ASAP7
for 850 MHz at the slow corner, as the top level `bearberry_fec` with four
copies of one hardened partition `fec_partition` (16 lanes, two 64x256
SRAMs each) and four LLR SRAMs at the top.

![fec_partition routed](runs/images/partition_routed.png)

*`fec_partition` after its detailed route to no violation and fill (run
partition_signoff_3): the two message SRAMs in the north corners, the 16
lane slices between them, pins on the south edge.*

![bearberry_fec routed](runs/images/top_routed.png)

*`bearberry_fec` after its detailed route (run top_signoff_2): four
partitions, the LLR SRAM band between P1 and P2, every port on the west
edge.*

## Status

The design is **not signed off**. The RTL is frozen (commit `f1ad41e`, plan
section 2.8). Both levels have been taken through scan, clock tree, global
and detailed routing, fill and GDS, and `signoff` has been run whole on
each level in both modes. The partition routes to no violation, and its
DRC and LVS (metal traced to the cells' pins) pass on the router's own
database (partition_signoff_3). The ECO stage now routes the nets that its
repair changes in a scratch session, every other wire held as a fixed
shape (`flow/common/README.rst`, section 3): at the partition two passes
routed to no violation and took setup from -236 ps to +5.2 ps and hold to
+3.4 ps in sign-off (partition_signoff_4), but that database failed
routing, DRC and LVS, since the repair session had extracted, which orders
the wires, before writing its DEF; the extraction now has a session of its
own and both levels' ECO runs are being repeated
(`runs/partition_backend.rst`, section 7). The top's detailed route was
bounded to nine passes and leaves 41 router violations, which its ECO
routes again.
The RTL and bench figures come from commit
`0359e88`, whose RTL is that of `f1ad41e`; the flow figures come from the
runs named in the table, whose commits `runs/runs.csv` lists (this
session's back-end runs: the working tree of `8a60bca`, its scripts
committed as `8175ab6`). Every figure
that rests on the typical-only SRAM model or on a partition abstract is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained circulant rate (bench) | at least 0.70 | 0.8169 | `signoff --only bench`, top |
| Worst layer turnaround, every run (bench) | at most 13 cycles | 13 | `signoff --only bench`, top |
| Circulant rate, schedule simulation | at least 0.70 | 0.8180 (0.8169 in the bench's window) | `runs/schedule_sim.rst` |
| Bench runs passing | 12 of 12 | 12 of 12 | `signoff --only bench`, both levels |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | `signoff --only mutants`, top |
| Line and branch coverage | 90% | passed | `signoff --only coverage`, top (CI) |
| Partition cells at first synthesis | estimate 20,000 | 45,277 | partition_trial_4 |
| Top cells at first synthesis | estimate 17,000 | 23,884 | top_synthesis_1 |
| Partition utilization after global placement | 52% | 52.5% | partition_trial_4 |
| Partition routing | no violation | 0 router violations after 8 passes (2 h 59 min), 357,008 um | partition_droute_2 |
| Partition DRC and LVS | no violation | both passed | partition_signoff_3 |
| Partition setup and hold, extracted (SS, FF) | no violation | -236 ps setup (98 endpoints), -5.7 ps hold (8 endpoints) | partition_signoff_3 |
| Partition slew and capacitance | Liberty limits | 178 pins over slew, 1 over capacitance | partition_signoff_3 |
| Partition clock slew at TT | at most 60 ps | 67.8 ps at one pin | partition_signoff_3 |
| Partition sign-off checks | all pass | SIGNOFF OPEN: 25 passed, 6 not applicable; open (pending): slack, clocks, electrical | partition_signoff_3 |
| Partition power and static IR drop | IR at most 1% | 27.7 mW, IR passed | partition_signoff_3 |
| Partition insertion, clock pin to registers | 210 to 250 ps | 231 to 259 ps (estimate, placement parasitics) | partition_cts_2 |
| Partition SRAM clock pins | 30 to 40 ps before the register mean | 31.2 and 34.3 ps | partition_cts_2 |
| Scan shift, final netlists | every chain shifts | partition 4 chains (7,781 flops), top 8 chains (37,412 flops), every bit arrived | `make scan-sim` on the final netlists |
| Top clock tree, partition clock pins | balanced | 218.8 to 222.6 ps; registers 458 to 493 ps (slow, placement parasitics) | top_cts_2 |
| Top SRAM clock pins | 30 to 40 ps before the register mean | 29.6, 41.4, 42.3 and 46.1 ps (three outside) | top_cts_2 |
| Top global-route overflow (DR-8) | 0 | 45 gcells (M6 23, M4 22) | top_groute_5 |
| Top routing | no violation | 41 router violations after 9 passes (bound), 676,266 um | top_droute_2 |
| Top setup and hold, extracted (flow) | no violation | setup +93.6 ps, hold -57.6 ps (slow) and -61.4 ps (fast), flow report | top_final_1 |
| Top sign-off checks | all pass | SIGNOFF OPEN: 24 passed, 4 not applicable; open (pending): routing, lvs, slack, clocks, electrical, and levels (the partition is OPEN) | top_signoff_2 |
| Top DRC, power and IR drop | DRC clean, IR at most 1% | DRC passed (207 windows), 154 mW, IR passed | top_signoff_1 |
| Top LVS | no short | 2 shorts (VDD and VSS to signal nets on M3) | top_signoff_1 |
| Flat setup and hold, both levels (`make own-checks`) | no violation | func: setup -280.4 ps (SS), -26.5 ps (FF); hold -67.8 ps (SS), -48.6 ps (FF); shift: hold -67.8 / -48.6 ps | own_checks_1 |
| Clock insertion against the plan's budgets | every segment | every segment misses its window (table in `runs/top_backend.rst`); top port to any sink at most 593.1 ps against 595 | own_checks_1 |
| Skew over all registers of both levels | at most 100 ps | 149.9 ps (SS), 72.1 ps (FF) | own_checks_1 |
| Utilization, final (plan's definition) | reported | partition 62.6%, top 25.5% | own_checks_1 |
| Hold cells, final | under 10% of cell area | partition 5.05%, top 7.06% | own_checks_1 |
| SLVT share, final | at most 32% | partition 23.0%, top 6.1% | own_checks_1 |

The cell counts are 2.3 and 1.4 times the specification's estimates. The
planned sizes were corrected to the measured counts, and the partition
outline was derived again from the measured area (211.572 x 82.08 um, die
223.8 x 447.7 um); nothing was padded or removed to meet an estimate.

### Partition

The partition's detailed route ran with its passes unbounded on 11 threads
and ended with no violation after eight passes (24,680 violations after the
first, then 5,388, 4,321, 273, 7, 4, 4 and 0), 2 hours 59 minutes
(`runs/partition_backend.rst`). Its sign-off run (partition_signoff_3)
read that route with fill, without the ECO stage. Routing, DRC and LVS
passed there; setup misses by 236 ps on a few long nets from lane 0's
output-column select to `result_data`, hold by 5.7 ps on 8 scan-chain
endpoints, 178 pins exceed the slew limit on long nets, and one register's
clock pin, 38 um from its leaf buffer, has 67.8 ps of slew at TT. The ECO
stage repaired these on extracted parasitics (setup -236 to -66 ps, hold to
+6.0 ps, 695 cells), but its detailed route read guides for every net, as
the database keeps them, and stood at 592,143 violations at 40% of its
first pass, so it was stopped.

### Top

The top was built again from its floorplan on the routed partition's
views (`runs/top_backend.rst`). Its tree meets the partition clock pins
within 4 ps; three of the four LLR SRAM clock pins lead the register mean
by 41 to 46 ps, outside DR-1's 30 to 40 ps. A buffer now sits beside every
input whose loads lay over 20 um away (61 vector load and operation ports
drove up to 160 um of wire from the port), which took global-route setup
from -581 to -142 ps. The detailed route was bounded to nine passes, since
the router's stubborn-tiles pass that followed them held 41 violations
flat and grew from 7 to 22 GB. The top's ECO stage read 70,424 guides for
the 3,156 nets that it unrouted, after the guides of the nets that kept
their wires were taken off, and still stood at 705,224 violations at 20% of
its first pass; it was stopped, and the final database is the bounded
route. Its whole sign-off run (top_signoff_1, 35 minutes) passed DRC, IR
drop, power, bench, coverage, mutants, gate simulation, crossings, grid,
placement and the constraint checks; routing (41 violations), LVS (2 supply
shorts), slack (setup -104 ps on the vector load inputs, hold -67.8 ps on
scan paths), slew (471 pins) and one port register's clock skew are in
`signoff/pending`. Its structure, equiv and rtl failures were the interface's
spare status and op_data bits and the partitions' scan inputs, which the
configuration now declares; a second whole run on the same databases
(top_signoff_2, 37 minutes) passed those three and ended SIGNOFF OPEN, every
miss on the pending list.

### What is open

* The ECO stage's detailed route, at both levels (above). Until it works,
  slack, slew and hold are repaired only before detailed routing.
* Partition setup on the output path from lane 0's output-column select,
  which placement leaves long; slew on long nets; one clock pin 38 um from
  its leaf buffer (the tree's cluster diameter is 40 um).
* The top: 41 router violations, the LLR SRAM clock leads, the long input
  wires beyond the port buffers (a wire-length bound in `repair_design` at
  placement is the next change), the band's west-end congestion in front of
  the even-bank SRAMs (45 gcells).
* Flat timing, the insertion table and the skew across both levels miss
  (table above): the partition's long output path, the top's hold on scan
  paths, every insertion segment outside its window, 149.9 ps of skew at
  SS.
* Pending rows must be closed by a working ECO stage and a converged top
  route before `make signoff` from a clean checkout can be recorded.

Known weaknesses: two control mutants survive (a clock-gate reset term of
one Q buffer entry and a lane enable of a finished-state gate), which no
output shows, as far as was worked out; the per-lane write-back flags are
checked only through the sticky status bits, which many lanes set; the
partition's clock tree puts a BUFx24 root under each of its 612 clock gates
(2,118 clock buffers, 879 um2); `runs/signoff.csv` was written by the
sign-off runs named above on built databases, not by a `make signoff` from
a clean checkout.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | self-checking testbench and simulation models of the SRAM and clock-gate cells |
| `model/` | reference model, base graph 2 tables, scheduler, schedule simulation, case generator |
| `tests/cases/` | test inputs written by the model (`make cases`) |
| `constraints/` | SDC by level and mode (func, shift) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, partition interface, design review |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs, is:

    make ci

On this machine it passed from a clean checkout of commit `8175ab6` in 18
minutes.

It runs `signoff` on lock, design, bench, coverage and mutants at the top and
on lock, design and bench for the partition, the partition flow through
placement with its floorplan check, `signoff --early` on both levels, the
regeneration of the cases, and the four-state reset simulation. Other
targets:

| Target | Does |
|---|---|
| `make bench` | build the testbench in Verilator and run all 12 runs |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make schedule-sim` | run the schedule simulation on the cases |
| `make partition-place` | synthesize, scan, floorplan, grid and place `fec_partition` |
| `make partition-cts`, `-groute`, `-droute`, `-final`, `-gds` | the partition's back-end stages, each from the one before (`DROUTE_END_ITER` bounds the detailed route's passes, `FLOW_THREADS` sets the threads) |
| `make partition-views` | abstract LEF and one Liberty view per corner of the routed partition |
| `make partition-placed-views` | the same of the placed partition, for the top's constraint check in CI |
| `make partition-eco`, `make top-eco` | repair on extracted parasitics (two passes at the partition), then a scratch detailed route of the changed nets alone with every other wire held, in rounds, spliced into the repaired database (`flow/common/README.rst`, section 3) |
| `make top-place`, `make top-groute`, `make top-droute`, `make top-final` | the same for `bearberry_fec` with the partition's views; `top-final` streams the GDS with the partition's layout |
| `make signoff` | both levels to GDS and views, `signoff` on each level, the scan shift simulation and the own checks (`SIGNOFF_RECORD=--record` writes `runs/signoff.csv`) |
| `make scan-sim` | scan shift simulation through every chain of both levels' final netlists |
| `make own-checks` | flat timing, insertion table, skew, utilization, hold-cell area and SLVT share |
| `make own-checks-fault`, `make scan-sim-fault` | each own check on a bad input, which must fail |
| `make reset-xcheck` | four-state reset simulation (Icarus) |

Make `build/` a link to a scratch folder before a long run.

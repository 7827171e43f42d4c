# Bearberry-FEC

Bearberry-FEC is the forward-error-correction slot of a baseband DSP core: a
64-lane, fixed-latency pipeline that executes 96-bit decoded operations for
layered offset min-sum decoding of NR LDPC base graph 2 (lifting sizes up to
64) and for the max-star steps of an LTE turbo decoder. It is built in ASAP7
for 850 MHz at the slow corner, as the top level `bearberry_fec` with four
copies of one hardened partition `fec_partition` (16 lanes, two 64x256
SRAMs each) and four LLR SRAMs at the top.

![fec_partition routed](runs/images/partition_routed.png)

*`fec_partition` after its detailed route, the ECO pass of flavour swaps
and fill (run partition_final_7, signed off as partition_signoff_14): the
two message SRAMs in the north corners, the 16 lane slices between them,
pins on the south edge.*

![bearberry_fec routed](runs/images/top_routed.png)

*`bearberry_fec` of the earlier build, before this rebuild (run
top_final_6, signed off as top_signoff_8): four partitions, the LLR SRAM
band between P1 and P2, every port on the west edge.*

## Status

The design is **not signed off**. The machine that held the earlier
builds was replaced, and both levels were built again from synthesis on
2026-12-22 from the committed sources, with a shorter chain so that a
session can build them (below). The partition reached a clean route, met
setup and hold, and failed sign-off on slew alone (partition_signoff_13).
The top was built to its global route on the partition's tree views, and
the global route's incremental end had not finished when this commit was
made, so the top has no route, GDS or sign-off in this rebuild.

The RTL is frozen (commit `f1ad41e`, plan section 2.8). The bench,
coverage and mutant figures come from the partition's sign-off runs of this
rebuild, on that RTL, whose bench runs the whole top.
The flow figures come from the runs named in the table, whose commits
`runs/runs.csv` lists; the records are `runs/partition_backend.rst`
(section 13) and `runs/top_backend.rst` (section 13). Every figure that
rests on the typical-only SRAM model or on a partition view is an estimate.

The earlier chain took three whole detailed routes at the partition (about
3 hours each) and the top only after them, about 12 hours, more than a
session on a new machine. The flow now differs in four ways.

* Placement bounds wires at 50 um at the partition and 100 um at the top,
  the bounds of the ECO passes, which had buffered hundreds of long wires
  on the routed databases.
* The partition's first detailed route goes straight to the ECO pass of
  threshold-voltage swaps, which keeps every wire
  (`PARTITION_LAST_ROUTE=eco2_routed` gives the longer chain).
* The top is built on the partition's tree views (its built tree on
  placement parasitics) up to its last ECO pass, beside the partition's
  detailed route; the last pass, the stream-out and sign-off read the
  routed partition's views.
* The top's global route repairs hold only; its setup repair stalled in its
  first iteration twice.

The partition took 2 h 45 min from synthesis to its views, 2 h 15 min of
it in the detailed route (11 threads, no violation after 8 passes).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained circulant rate (bench) | at least 0.70 | 0.8169 | partition_signoff_14 |
| Worst layer turnaround, every run (bench) | at most 13 cycles | 13 | partition_signoff_14 |
| Mutants caught, all / control | 85% / 70% | 27 of 30 / 18 of 20 | partition_signoff_14 |
| Circulant rate, schedule simulation | at least 0.70 | 0.8180 (0.8169 in the bench's window) | `runs/schedule_sim.rst` |
| Partition cells at first synthesis | estimate 20,000 | 45,275 | partition_signoff_14 |
| Partition routing | no violation | 0 router violations after 8 passes (2 h 15 min, 11 threads); sign-off's routing check passed | partition_droute_3, partition_signoff_14 |
| Partition DRC and LVS | no violation | passed | partition_signoff_14 |
| Partition setup and hold, extracted (SS, FF) | no violation | setup +34.4 ps, hold +0.4 ps (42,067 endpoints); -31.4 ps and -7.6 ps on the route before the flavour swaps | partition_eco_12, partition_signoff_14 |
| Partition slew | Liberty limits | 63 pins over at SS (worst 0.5286 ns against 0.32), 27 at TT, 10 at FF, on nets of OAI22x1 drivers over 30 to 47 um | partition_signoff_14 |
| Partition clocks, power, IR drop | clock checks, IR at most 1% | passed; 27.9 mW | partition_signoff_14 |
| Partition sign-off checks | all pass | SIGNOFF OPEN: 26 passed, electrical open with a pending row (partition_signoff_13 read FAIL before the row) | partition_signoff_14 |
| Partition register arrivals from the clock port | budget 210 to 250 ps from the clock pin | mean 268.1 ps at SS including the port's 24 to 28 ps; 612 gated groups at 259.0 to 283.0 ps (placement parasitics) | partition_cts_3 |
| Partition SRAM clock pins | 30 to 40 ps before the register mean | 31.2 and 34.4 ps | partition_cts_3 |
| Scan shift, partition final netlist | every chain shifts | 4 chains, 7,781 flops, every bit arrived; both broken netlists fail | `make scan-sim-partition scan-sim-fault` |
| Partition utilization, hold cells, SLVT (final) | hold under 10%, SLVT at most 32% | 63.6%; 5.00%; 23.2% | `make utilization hold-area slvt-share` (partition part) |
| Top clock tree, partition clock pins | balanced | 264.6 to 268.5 ps; band registers 487.7 to 527.7 ps (slow, placement parasitics) | top_cts_3 |
| Top SRAM clock pins | 30 to 40 ps before the register mean | 32.0, 36.3, 42.8 and 46.6 ps (two outside) | top_cts_3 |
| Top global-route overflow (DR-8) | 0 | 59 and 91 gcells, mostly M6 | top_groute_6, top_groute_7 |
| Top routing, timing, DRC, LVS, sign-off | all pass | not reached in this rebuild | |
| Flat timing, insertion table, skew (own checks) | no violation, budgets, 100 ps | not run in this rebuild (no top database) | |

The cell count is 2.3 times the specification's estimate. The planned sizes
were corrected to the measured counts, and the partition outline was
derived again from the measured area (211.572 x 82.08 um, die 223.8 x
447.7 um); nothing was padded or removed to meet an estimate.

The earlier build on the longer chain reached, at the partition, SIGNOFF
FAIL only because its pending rows had nothing left under them
(partition_signoff_12: setup +9.8 ps, hold +0.5 ps), and at the top its
final database (top_final_7: setup +5.0 ps, hold +3.3 ps in the flow's
timer) without a GDS or sign-off; `runs/partition_backend.rst` and
`runs/top_backend.rst`, sections 1 to 12, record those runs.

### What is open

* The top: its global route in the band's congestion (59 to 91
  overflowing gcells against DR-8's 0), whose incremental end after the
  hold repair did not finish in 35 minutes; then its detailed route, the
  ECO passes, the stream-out and sign-off on the partition's final views.
* The partition's slew: 63 pins at SS on OAI22x1 nets over 30 to 47 um.
  A slew margin in the placement's repair, or a slew repair on the global
  route's parasitics, then the partition again from placement (about
  2 h 45 min).
* The partition's tree: its register mean (268.1 ps with the port) lies
  above the 230 ps budget, and the ungated registers arrive 44 ps after a
  gated capture on the worst path at global route, while the gated groups
  lie within 259 to 283 ps on placement parasitics.
* The LLR SRAM clock leads (two outside 30 to 40 ps).
* Flat timing, the insertion table and the skew across both levels, and
  the top's scan simulation, which need the top's final database.
* `make signoff` from a clean checkout has not been run; with `-j2` it
  builds the top beside the partition's route. `runs/signoff.csv` holds the
  partition's figures of partition_signoff_14.

Known weaknesses: three of 30 mutants survive in the partition's sign-off
run (a read enable of one check node, an SRAM chip enable and a saturation
term), and two of the 20 control mutants (a compute enable of one lane's
queue write and the reset term of one slot clock gate), which no output
shows, as far as was worked out; the per-lane write-back flags are checked only through the
sticky status bits, which many lanes set; the partition's clock tree puts a
BUFx24 root under each of its 612 clock gates; the partition's clock tree
and its repair are not repeatable to the last 0.2 ps, and the global
route's repair then took a different course (-61.5 ps against -39.4 ps in
two runs of the same scripts); `cts_repair.tcl` was seen to differ between
runs only there.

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

On this machine it passed from a clean checkout of commit `bc68de6` in 14
minutes (857 s).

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
| `make partition-eco`, `make top-eco` | the ECO stage (`flow/common/README.rst`, section 3): at the partition, flavour swaps alone on the first detailed route's extracted parasitics (`PARTITION_LAST_ROUTE=eco2_routed` gives the chain of two repairs, each routed again whole, before the swaps); at the top, a repair, the design routed again whole, a second repair, routed again whole, then the swaps on the partition's final views |
| `make partition-cts-views` | timing views of the partition's built tree on placement parasitics, on which the top is built up to its last ECO pass |
| `make top-place`, `make top-groute`, `make top-droute`, `make top-final` | the same for `bearberry_fec`; `top-final` streams the GDS with the partition's layout |
| `make signoff` | both levels to GDS and views, `signoff` on each level, the scan shift simulation and the own checks (`SIGNOFF_RECORD=--record` writes `runs/signoff.csv`); with `-j2` the top is built beside the partition's detailed route |
| `make handoff` | hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) with their checksums |
| `make scan-sim` | scan shift simulation through every chain of both levels' final netlists |
| `make own-checks` | flat timing, insertion table, skew, utilization, hold-cell area and SLVT share |
| `make own-checks-fault`, `make scan-sim-fault` | each own check on a bad input, which must fail |
| `make reset-xcheck` | four-state reset simulation (Icarus) |

Make `build/` a link to a scratch folder before a long run.

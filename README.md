# Bearberry-FEC

Bearberry-FEC is the forward-error-correction slot of a baseband DSP core: a
64-lane, fixed-latency pipeline that executes 96-bit decoded operations for
layered offset min-sum decoding of NR LDPC base graph 2 (lifting sizes up to
64) and for the max-star steps of an LTE turbo decoder. It is built in ASAP7
for 850 MHz at the slow corner, as the top level `bearberry_fec` with four
copies of one hardened partition `fec_partition` (16 lanes, two 64x256
SRAMs each) and four LLR SRAMs at the top.

![fec_partition routed](runs/images/partition_routed.png)

*`fec_partition` after its detailed route, the flavour swaps and fill (run
partition_eco_15, signed off as partition_signoff_21): the two message
SRAMs in the north corners, the 16 lane slices between them, pins on the
south edge.*

![bearberry_fec routed](runs/images/top_routed.png)

*`bearberry_fec` after its detailed route, the repair after the route, the
flavour swaps and fill (run top_final_13, signed off as top_signoff_19):
four partitions, the LLR SRAM band between P1 and P2 with two SRAMs at each
end, every port on the west edge, the buses to the far partitions across
the near ones on M7.*

## Status

The design is **not signed off**. On a new machine both levels were built
by make from an empty build folder (flow files of commit `c29fe2a`):

* `fec_partition` reads **SIGNOFF PASS**, 28 checks passed
  (partition_signoff_24, --record): the global route's slew round left no
  pin over the slew limit; setup +23.9 ps, hold +3.7 ps; its detailed route
  took 7,945 s in 8 passes on 11 threads (partition record section 23).
* `bearberry_fec` reads SIGNOFF FAIL on slack only (top_signoff_20,
  --record): setup -15.1 ps at SS on `vst_ready` to the output clock gate's
  enable, hold -3.8 ps at SS (and -0.02 ps at TT) on `vld_data[338]`;
  routing, DRC, LVS, electrical, IR and levels pass (top record section 23).
  No pending row covers these; they are open.
* The own checks on this build exited 2 (not yet read). The figures in the
  table below that name own_checks_12 and top_signoff_19 come from the
  previous build and are superseded for the top by top_signoff_20.
* Clock budgets stay open: at the top's global route the band's registers
  came 41 ps later than at the tree, and the partition pins were padded to
  314 to 324 ps. The partition tree trials (partition record section 22)
  cut its tree buffers from 2,116 to 823 and clock power at SS from 22.8 to
  5.5 mW and narrow its spread, but are not yet in the flow.

The RTL is frozen (commit `f1ad41e`, plan section 2.8). The bench,
coverage and mutant figures come from the sign-off runs named, on that
RTL, whose bench runs the whole top. The bench's hazards run also plays
the case flight: eight resets, each meeting one MSTORE at a different edge
of its flight, then every check-message entry read back. It fails on an
RTL copy whose stage-4 entry write keeps its value through reset, a fault
that every earlier test passed (`runs/bench_mutants.rst` section 5), and
the function checks passed on it with the same coverage and mutant
figures (bench_mutants_2). CI passed from a clean checkout of `646e703`
in 18 minutes, at low priority. The flow figures come
from the runs named in the table, whose commits `runs/runs.csv` lists.
Every figure that rests on the typical-only SRAM model or on a partition
view is an estimate.

The partition's stages took 3 h 15 min, 2 h 38 min of them in its detailed
route (partition_droute_6, 11 threads, clean after 9 passes). The top's
stages from its tree to GDS took 79 minutes: the global route with its
clock balancing 19 minutes, the detailed route 28 minutes and the repair
after the route 19 minutes, both on 8 threads. Its floorplan, placement
and scan chains (7 minutes) ran beside the partition's route.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained circulant rate (bench) | at least 0.70 | 0.8169 | partition_signoff_21, top_signoff_19 |
| Worst layer turnaround, every run (bench) | at most 13 cycles | 13 | partition_signoff_21, top_signoff_19 |
| Mutants caught, all / control | 85% / 70% | 30 of 30 (one more proved equivalent) / 18 of 20; survivors 94 and 105 | top_signoff_19, bench_mutants_2 |
| Circulant rate, schedule simulation | at least 0.70 | 0.8169 in the bench's window (0.8180 from the first read to the last write-back) | `runs/schedule_sim.rst` section 5 |
| Partition cells at first synthesis | estimate 20,000 | 45,275 | partition_signoff_21 |
| Partition routing, DRC, LVS | no violation | 0 router violations after 9 passes; routing, DRC and LVS passed | partition_droute_6, partition_signoff_21 |
| Partition setup, extracted (SS) | no violation | +17.8 ps | partition_signoff_21 |
| Partition hold, extracted | no violation | +3.3 ps, met at every corner | partition_signoff_21 |
| Partition slew | Liberty limits | 14 pins over at SS (worst 0.4556 ns against 0.32), 4 at TT and 4 at FF (pending row) | partition_signoff_21 |
| Partition clocks, power, IR drop | clock checks, IR at most 1% | passed; 27.9 mW | partition_signoff_21 |
| Partition sign-off | all pass | SIGNOFF OPEN: 27 passed; electrical open with its pending row | partition_signoff_21 |
| Partition register arrivals from its clock pin | 210 to 250 ps | 207.3 to 264.2 ps, mean 219.6 to 221.5 ps in the four copies (flat, SS, extracted) | own_checks_12 |
| Scan shift, final netlists | every chain shifts | partition: 4 chains, 7,781 flops; top: 8 chains, 37,412 flops; every bit arrived; both broken netlists fail | own_checks_12 |
| Top routing | no violation | 0 router violations after 8 passes, and 0 after the repair's route | top_droute_8, top_eco_route_3, top_signoff_19 |
| Top DRC, LVS | no violation | DRC and LVS passed (2,418 V4 spacing violations in top_signoff_15, before the SRAM grid's V4 cut pitch) | top_signoff_19 |
| Top setup, extracted (SS) | no violation | +19.3 ps (36,146 endpoints) | top_signoff_19 |
| Top hold, extracted | no violation | +2.4 ps, met at every corner (-19.2 ps at SS in top_signoff_16, before the repair after the route) | top_signoff_19 |
| Top slew | Liberty limits | no pin over | top_signoff_19 |
| Top power, IR drop | IR at most 2% | passed; 155.7 mW | top_signoff_19 |
| Top sign-off | all pass | SIGNOFF OPEN: 28 passed; levels open only because the partition reads OPEN; no pending row of its own | top_signoff_19 |
| Flat timing across both levels (own check) | no violation | func and shift at SS: setup +20.8 ps, hold -1.2 ps (`vld_data[328]` to `u_llr_memory.load_entries[840]`), every partition copy +18.7 ps or more; at FF met (hold +2.8 ps) | own_checks_12 |
| Insertion table, DR-1 (own check) | budgets | 14 of 15 segments outside their budgets (10 in own_checks_10); partition clock pins 300.9 to 325.1 ps against 282.5 to 297.5; top registers 510.9 to 563.6 ps against 500 to 540 | own_checks_12 |
| Skew across both levels (own check) | at most 100 ps | 77.4 ps (SS), 93.7 ps (FF) over 37,412 registers | own_checks_12 |
| Utilization, hold cells, SLVT (own checks) | hold under 10%, SLVT at most 32% | partition 63.7%, 5.07%, 23.1%; top 27.7%, 8.21%, 5.6% | own_checks_12 |

The cell count is 2.3 times the specification's estimate. The planned sizes
were corrected to the measured counts, and the partition outline was
derived again from the measured area (211.572 x 82.08 um, die 223.8 x
447.7 um); nothing was padded or removed to meet an estimate.

The earlier builds are recorded in sections 1 to 18 of both records.

### What is open

* Partition slew: 14 pins at SS on seven weak-driver nets that the global
  route's later rounds detoured. The slew round after the repair rounds
  (trial patch, partition_groute_10) goes into the flow with the next whole
  route of the partition, about 2.6 h on 11 threads.
* Clock budgets (DR-1, R3-1): the top's new tree is being routed; the
  partition's own registers and SRAM leads need the partition's tree built
  again, with the SRAM branch that R3-6 also needs.
* Flat timing: hold -1.2 ps at SS on one port path on the section 19
  build; the partition views are optimistic on boundary setup for slow
  input edges (flat_abstract_1).
* The partition's clock tree still puts a BUFx24 root under each of its
  612 clock gates (R3-6): sizing each gated tree to its load cut the tree's
  buffers from 2,112 to 822 and its clock power from 22.8 to 4.7 mW at SS
  in a trial, but the SRAM clock pins lost their lead (partition record
  section 18), so it was not taken into the build.
* The partition's repair after the route is not usable in a session
  (partition record section 21), and its whole detailed route takes 2.6 h
  (R3-5), so a partition change and a release run from a clean checkout
  do not fit one session yet.
* The global route's detours of the far branches and of nets round the
  partitions are measured but not removed. The band's logic sits in its
  western two thirds, pulled by the west-edge ports (top record section
  19); it was not moved.

Known weaknesses: two of the 20 control mutants survive (94, the reset
term of a Q buffer entry's clock gate, and 105, a lane enable of a check
node's finished-state gate), both argued equivalent from the RTL in
`runs/bench_mutants.rst` without a formal proof; a reset shorter than
three edges lets results in flight set the saturation bit after it, so
the interface requires three edges (Bearberry-FEC slot interface, section
2.2); the clock tree's repair is not repeatable to the last 0.2 ps, and
the global route's repair then takes a different course; the partition's
detailed route took 9 passes on this build and 6 on the previous one from
the same scripts.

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

On this machine it passed from a clean checkout of commit `646e703` in
18 minutes, run at low priority.

It runs `signoff` on lock, design, bench, coverage and mutants at the top and
on lock, design and bench for the partition, the partition flow through
placement with its floorplan check, `signoff --early` on both levels, the
regeneration of the cases, and the four-state reset simulation. Other
targets:

| Target | Does |
|---|---|
| `make bench` | build the testbench in Verilator and run all 12 runs |
| `make bench-conflicts` | run the 12 runs with a counter on each conflict and reset case of the interface, and fail on a case that no run meets |
| `make cases` | regenerate `tests/cases` from the reference model |
| `make schedule-sim` | run the schedule simulation on the cases |
| `make partition-place` | synthesize, scan, floorplan, grid and place `fec_partition` |
| `make partition-cts`, `-groute`, `-droute`, `-final`, `-gds` | the partition's back-end stages, each from the one before (`DROUTE_END_ITER` bounds the detailed route's passes, `FLOW_THREADS` sets the threads) |
| `make partition-views` | abstract LEF and one Liberty view per corner of the routed partition |
| `make partition-placed-views` | the same of the placed partition, for the top's constraint check in CI |
| `make partition-eco`, `make top-eco` | the ECO stage (`flow/common/README.rst`, section 3): at both levels, flavour swaps alone on the first detailed route's extracted parasitics, at the top on the partition's final views (`PARTITION_LAST_ROUTE=eco2_routed` and `TOP_LAST_ROUTE=5_eco2_routed` give the chains of two repairs, each routed again whole, before the swaps) |
| `make partition-cts-views` | timing views of the partition's built tree on placement parasitics, on which the top is floorplanned, placed and given its scan chains; its tree and every stage after it read the routed partition's views |
| `make top-place`, `make top-groute`, `make top-droute`, `make top-final` | the same for `bearberry_fec`; `top-final` streams the GDS with the partition's layout |
| `make signoff` | both levels to GDS and views, `signoff` on each level, the scan shift simulation and the own checks (`SIGNOFF_RECORD=--record` writes `runs/signoff.csv`); with `-j2` the top's floorplan, placement and scan chains run beside the partition's detailed route, and its tree waits for the partition's views |
| `make handoff` | hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) with their checksums |
| `make scan-sim` | scan shift simulation through every chain of both levels' final netlists |
| `make own-checks` | flat timing, insertion table, skew, utilization, hold-cell area and SLVT share |
| `make own-checks-fault`, `make scan-sim-fault` | each own check on a bad input, which must fail |
| `make reset-xcheck` | four-state reset simulation (Icarus) |

Make `build/` a link to a scratch folder before a long run.

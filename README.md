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
and fill (run partition_eco_13, signed off as partition_signoff_15): the
two message SRAMs in the north corners, the 16 lane slices between them,
pins on the south edge.*

![bearberry_fec routed](runs/images/top_routed.png)

*`bearberry_fec` after its detailed route, the flavour swaps and fill (run
top_final_9, signed off as top_signoff_13): four partitions, the LLR SRAM
band between P1 and P2 with two SRAMs at each end, every port on the west
edge, the buses to the far partitions across the near ones on M7.*

## Status

The design is **not signed off**. Both levels are built to GDS and
`signoff` runs whole on each level in both modes; every miss stands in a
pending row (`signoff/pending`) with its figure, and with the rows both
levels read SIGNOFF OPEN.

* The partition was routed again with the global route's repair rounds
  (commit `c8a6cdd`) on the placement and tree of `1cfae2f`, then finished
  with the flavour swaps (records section 17 of
  `runs/partition_backend.rst`): the detailed route ended clean after 6
  passes in 2 h (33 passes and 2 h 55 min before), and sign-off meets
  setup (+24.6 ps) and hold (+3.9 ps; -30.6 ps at FF before) at every
  corner. It reads SIGNOFF OPEN with one row, slew on 11 pins at SS
  (partition_signoff_19).
* The top was built again from its tree on the SRAM grid with the stacks
  on the routing tracks (`91c58c2`) and with the clock brought to its
  budgets at the global route (`ebcae68`, records section 18 of
  `runs/top_backend.rst`), in a scratch folder stage by stage, on the
  partition views of `1cfae2f`, and signed off with the partition of
  section 17: SIGNOFF OPEN with rows for DRC, slack, electrical and the
  partition's OPEN (top_signoff_16). The route is clean and LVS
  passes, but the SRAM grid's on-track stacks break the V4 spacing rule
  in 2,418 places that the router does not check; hold misses by 19.2 ps at SS after the route, since the repair
  after the route stopped at a pin without access in its detailed route.
* `make signoff` from a clean checkout last ran on `a149ab6`
  (signoff_make_1, records section 16 of `runs/top_backend.rst`, 4 h
  47 min); it repeated every figure of that build. The present commit has
  not been built from a clean checkout: its top was built stage by stage
  with the scripts of `ebcae68`, and the partition with make's targets.

The RTL is frozen (commit `f1ad41e`, plan section 2.8). The bench,
coverage and mutant figures come from the sign-off runs named, on that
RTL, whose bench runs the whole top. CI passed from clean checkouts of `3b99cc9` (1,078 s) and `c7f1295` (801 s). The flow figures come from the runs
named in the table, whose commits `runs/runs.csv` lists; the records are
`runs/partition_backend.rst` and `runs/top_backend.rst`, sections 14 to
18. Every figure that rests on the typical-only SRAM model or on a
partition view is an estimate.

The partition's detailed route took 2 h (partition_droute_5, 11 threads,
no violation after 6 passes), its global route 8 minutes. The top's
stages from its tree to GDS took about 80 minutes (4 threads), 38 of them
in the detailed route and 33 in the global route with its clock
balancing; its floorplan, placement and scan chains (5 minutes) run
beside the partition's route.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained circulant rate (bench) | at least 0.70 | 0.8169 | partition_signoff_15, top_signoff_10 |
| Worst layer turnaround, every run (bench) | at most 13 cycles | 13 | partition_signoff_15, top_signoff_10 |
| Mutants caught, all / control | 85% / 70% | 30 of 30 (one more proved equivalent) / 18 of 20 | top_signoff_10, top_signoff_13 |
| Circulant rate, schedule simulation | at least 0.70 | 0.8169 in the bench's window (0.8180 from the first read to the last write-back) | `runs/schedule_sim.rst` section 5 |
| Partition cells at first synthesis | estimate 20,000 | 45,275 | partition_signoff_15 |
| Partition routing, DRC, LVS | no violation | 0 router violations after 6 passes (33 in partition_droute_4); routing, DRC and LVS passed | partition_droute_5, partition_signoff_19 |
| Partition setup, extracted (SS) | no violation | +24.6 ps | partition_signoff_19 |
| Partition hold, extracted | no violation | +3.9 ps, met at every corner; -30.6 ps at FF in partition_signoff_17 | partition_signoff_19 |
| Partition slew | Liberty limits | 11 pins over at SS (worst 0.4192 ns against 0.32), 1 at TT, none at FF (pending row) | partition_signoff_19 |
| Partition clocks, power, IR drop | clock checks, IR at most 1% | passed; 27.9 mW | partition_signoff_19 |
| Partition sign-off | all pass | SIGNOFF OPEN: 27 passed; electrical open with its pending row (partition_signoff_18 failed only its record item, before `--record`) | partition_signoff_19 |
| Partition register arrivals from its clock pin | 210 to 250 ps | 208.1 to 265.6 ps, mean 220.9 to 222.2 ps in the four copies (flat, SS, extracted) | own_checks_8 |
| Partition SRAM clock pins | 30 to 40 ps before the register mean | 31.3 and 34.1 ps (placement parasitics) | partition_cts_4 |
| Scan shift, final netlists | every chain shifts | partition: 4 chains, 7,781 flops; top: 8 chains, 37,412 flops; every bit arrived; both broken netlists fail | `make scan-sim scan-sim-fault` |
| Top global-route overflow (DR-8) | 0 | 14 gcells after the first global route, taken by the detailed route; the slew repair's and the clock balancing's incremental routes allow congestion | top_groute_15 |
| Top routing | no violation | 0 router violations after 8 passes (9 in top_droute_5); routing item passed | top_droute_7, top_signoff_16 |
| Top DRC, LVS | no violation | DRC: 2,418 V4 spacing violations in the SRAM grid's via stacks, from the stacks on the tracks of `91c58c2` (pending row); LVS passed | top_signoff_15, top_signoff_16 |
| Top setup, extracted (SS) | no violation | +2.6 ps (36,146 endpoints) | top_signoff_16 |
| Top hold, extracted | no violation | -19.2 ps at SS (11 endpoints), -16.2 ps at FF (75), top scan paths in the band such as u_intake.writeback_info[1][14] to vst_data[171] SI (pending row) | top_signoff_16 |
| Top slew | Liberty limits | 3 pins over at SS and TT, 1 at FF (boundary[0].operand[59] D, 0.3593 ns at SS) (pending row) | top_signoff_16 |
| Top power, IR drop | IR at most 2% | passed; 156.4 mW | top_signoff_16 |
| Top sign-off | all pass | SIGNOFF OPEN: 25 passed; drc, slack, electrical and levels open with pending rows (SIGNOFF FAIL in top_signoff_15 on the V4 spacing, before its row) | top_signoff_16 |
| Flat timing across both levels (own check) | no violation | not run on this build; on the previous one func setup -44.6 ps (SS, scan_in[0] into partition 0), hold -28.1 ps (SS, vld_data[309]) and -30.6 ps (FF, inside every partition copy) | own_checks_8 |
| Insertion table, DR-1 (own check) | budgets | 10 of 15 segments outside their budgets (14 in own_checks_8); partition clock pins 256.9 to 277.9 ps against 282.5 to 297.5; top registers 473.5 to 544.6 ps against 500 to 540; the four partition SRAM rows met | own_checks_10 |
| Skew across both levels (own check) | at most 100 ps | 78.5 ps (SS), 79.7 ps (FF) over 37,412 registers (94.0 and 75.6 in own_checks_8) | own_checks_10 |
| Utilization, hold cells, SLVT (own checks) | hold under 10%, SLVT at most 32% | partition 63.8%, 5.07%, 22.8%; top 27.7%, 6.37%, 6.2% | own_checks_10 |

The cell count is 2.3 times the specification's estimate. The planned sizes
were corrected to the measured counts, and the partition outline was
derived again from the measured area (211.572 x 82.08 um, die 223.8 x
447.7 um); nothing was padded or removed to meet an estimate.

The earlier builds on the longer chain are recorded in sections 1 to 13 of
both records.

### What is open

* Hold at the top: -19.2 ps (SS) and -15.4 ps (FF) on the flow's
  extraction of top_final_11. The repair after the route
  (`flow/top/eco_route.tcl`) mended -40.2 ps to +4.5 ps on an earlier
  route with no router violation (top_eco_route_1) but stopped at a pin
  without access on this one (top_eco_route_2); it now falls back to a
  whole route on its guides, which has not been run, and make leaves it
  out by default until it has.
* Slew: 11 pins in the partition at SS (partition_signoff_19); the
  partition's repair after the route stopped the same way
  (partition_eco_route_1). At the top, one register input and one
  partition scan input after the route (top_final_11).
* Clock budgets (DR-1, R3-1): 10 of 15 insertion segments outside their
  budgets (14 before): the partition clock pins at 256.9 to 277.9 ps
  against 282.5 to 297.5, the top registers 473.5 to 544.6 ps against 500
  to 540, and the partition's own registers 209 to 267 ps from its pin
  against 210 to 250 (own_checks_10). Skew is 78.5 ps at SS (94.0 before).
* Flat timing across both levels (own_checks_8 on the previous build; not
  run on this one). The partition views are optimistic on boundary setup
  by up to 152 ps for slow input edges (flat_abstract_1); views written at
  a stated input edge made the top's timing after its tree fall to
  -192 ps and were not kept.
* The global route's detours of the far branches and of nets round the
  partitions (net6690) are measured but not removed; the partition's clock
  tree still puts a BUFx24 root under each of its 612 clock gates (R3-6).
* A build of the present commit from a clean checkout has not been run.

Known weaknesses: two of the 20 control mutants survive (94, the reset
term of a Q buffer entry's clock gate, and 105, a lane enable of a check
node's finished-state gate), both argued equivalent from the RTL in
`runs/bench_mutants.rst` without a formal proof; a reset shorter than
three edges lets results in flight set the saturation bit after it, so
the interface requires three edges (Bearberry-FEC slot interface, section
2.2); the clock tree's repair is not repeatable to the last 0.2 ps, and
the global route's repair then takes a different course.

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

On this machine it passed from a clean checkout of commit `70838bf` in 12
minutes (740 s).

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

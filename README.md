# Bearberry-FEC

Bearberry-FEC is the forward-error-correction slot of a baseband DSP core: a
64-lane, fixed-latency pipeline that executes 96-bit decoded operations for
layered offset min-sum decoding of NR LDPC base graph 2 (lifting sizes up to
64) and for the max-star steps of an LTE turbo decoder. It is built in ASAP7
for 850 MHz at the slow corner, as the top level `bearberry_fec` with four
copies of one hardened partition `fec_partition` (16 lanes, two 64x256
SRAMs each) and four LLR SRAMs at the top.

![fec_partition placed](runs/images/partition_placement.png)

*`fec_partition` after placement (run partition_trial_4): the two message
SRAMs in the north corners, the 16 lane slices between them, pins on the
south edge.*

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete, and both levels have been taken through placement
at 850 MHz. Clock trees, routing, GDS and the full `signoff` runs are not
done yet, so every timing figure below is a placement estimate with ideal
clocks, and every figure that rests on the typical-only SRAM model is an
estimate. The RTL and bench figures come from commit `ca610f8`, whose RTL
is unchanged since; the flow figures come from the runs named in the table,
whose commits `runs/runs.csv` lists (a trailing + marks a working tree with
uncommitted flow scripts).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained circulant rate (bench) | at least 0.70 | 0.8072 | `signoff --only bench`, top |
| Worst layer turnaround, every run (bench) | at most 13 cycles | 13 | `signoff --only bench`, top |
| Circulant rate, schedule simulation | at least 0.70 | 0.818 | `runs/schedule_sim.rst` |
| Bench runs passing | 12 of 12 | 12 of 12 | `signoff --only bench`, both levels |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 18 of 20 | `signoff --only mutants`, top |
| Line and branch coverage | 90% | passed | `signoff --only coverage`, top |
| Partition cells at first synthesis | estimate 20,000 | 45,277 | partition_trial_4 |
| Top cells at first synthesis | estimate 17,000 | 23,884 | top_synthesis_1 |
| Partition utilization after global placement | 52% | 52.5% | partition_trial_4 |
| Partition setup WNS after placement (SS) | at least -59 ps | +42.0 ps | partition_trial_4 |
| SLVT share, partition | at most 32% | 20.4% | partition_trial_4 |
| SLVT share, top (synthesis) | at most 32% | 11.8% | top_synthesis_1 |
| Top setup WNS after placement (SS) | at least -59 ps | +73.9 ps (+134.3 ps with scan_en held) | top_place_3 |
| Top global-route overflow (DR-8) | 0 | 62,296 (WNS -890 ps at global route) | top_groute_2 (partition's own abstract) |
| Insertion, skew, hold buffers, IR drop | spec section 6 | not run | |
| Flat setup and hold, both levels | no violation | not run | |

The cell counts are 2.3 and 1.4 times the specification's estimates. The
planned sizes were corrected to the measured counts, and the partition
outline was derived again from the measured area (211.572 x 82.08 um, die
223.8 x 447.7 um in place of about 190 x 380 um); nothing was padded or
removed to meet an estimate.

The top does not route yet. With the partition's M1 to M5 and two thirds of
its M6 blocked, global routing overflows 62,296 times, on M7 over the near
partitions (which the wires to the far ones cross) and on M6 where the port
buses cross the even-bank SRAMs; with the partition's M6 obstruction
removed, as an experiment, it routed with no overflow. The band's shifter
region itself shows almost none. `runs/top_trial_groute.rst` has the
figures, the cause and the next steps.

![bearberry_fec placed](runs/images/top_placement_density.png)

*`bearberry_fec` after placement (run top_place_3), cell density: the four
partitions, the band with its four LLR SRAMs, and the west channel.*

Known weaknesses: two control mutants survive (a clock-gate reset term of
one Q buffer entry and a lane enable of a finished-state gate), which no
output shows, as far as was worked out; the per-lane write-back flags are
checked only through the sticky status bits, which many lanes set; the
bench rate (0.8072) lies 0.011 below the schedule simulation (0.818), and
the cause was not traced.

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

On this machine it passed from a clean checkout in 17 minutes.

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
| `make partition-views` | abstract LEF and one Liberty view per corner of the placed partition |
| `make top-place`, `make top-groute` | the same for `bearberry_fec` with the partition's views |
| `make reset-xcheck` | four-state reset simulation (Icarus) |

Make `build/` a link to a scratch folder before a long run.

# Bearberry-FEC

Bearberry-FEC is the forward-error-correction slot of a baseband DSP core: a
64-lane, fixed-latency pipeline that executes 96-bit decoded operations for
layered offset min-sum decoding of NR LDPC base graph 2 (lifting sizes up to
64) and for the max-star steps of an LTE turbo decoder. It is built in ASAP7
for 850 MHz at the slow corner, as the top level `bearberry_fec` with four
copies of one hardened partition `fec_partition` (16 lanes, two 64x256
SRAMs each) and four LLR SRAMs at the top.

![fec_partition routed](runs/images/partition_routed.png)

*`fec_partition` after its detailed route, first ECO pass, whole route
again, second ECO pass with check rounds, and fill (run
partition_signoff_10): the two message SRAMs in the north corners, the 16
lane slices between them, pins on the south edge.*

![bearberry_fec routed](runs/images/top_routed.png)

*`bearberry_fec` after its first ECO pass, whole route again, second ECO
pass, a round for the nets left on M8, three rounds of rule check and
route and a last round for shorts (run top_final_6, signed off as
top_signoff_8): four partitions, the LLR SRAM band between P1 and P2,
every port on the west edge.*

## Status

**Latest (commit after `61a1049`):** the partition, routed again whole after its second ECO pass (partition_reroute_2, 0 router violations) with a third pass of flavour swaps (partition_eco_11), had no failure left under any of its pending rows in partition_signoff_12 (setup +9.8 ps, hold +0.5 ps; the run failed only because those rows were now unneeded); the rows were removed and the run again without them had not ended when this commit was made. The top, rebuilt from its first ECO pass with the narrower grid stacks and the partition's new abstract and routed whole twice (top_reroute_2 and top_reroute_3, 0 router violations each), reached its final stage (top_final_7: setup +5.0 ps, hold +3.3 ps in the flow's timer); its GDS and sign-off were not run. The figures below predate these runs.

The design is **not signed off**. The RTL is frozen (commit `f1ad41e`, plan
section 2.8). Both levels have been taken through scan, clock tree, global
and detailed routing, an ECO stage on the routed database, fill and GDS,
and `signoff` has been run whole on each level in both modes. The ECO
stage now repairs in two passes: the first pass's design is routed again
whole by the detailed router (`reroute.tcl`), and the second pass repairs
on that route and routes only its own nets in a scratch session, every
other wire held as a special wire, followed by rounds of rule check and
route (`flow/common/README.rst`, section 3). The whole route removed the
first pass's scratch routes (the partition's ended with no violation), but
the second pass still changed 219 cells at the partition and 586 at the
top, and its scratch routes make the same kind of violations again, since
the router's check does not apply corner spacing and most end-of-line
rules against a special wire: sign-off's routing check reads 400 at the
partition (681 before) and 206 at the top (225 before). The last
sign-off runs read SIGNOFF OPEN at the partition (partition_signoff_11: 21
passed, every miss a pending row; partition_signoff_10 had read FAIL on 12
pins over slew at FF by at most 4.4 ps, a check whose pending row had been
removed when it passed) and
SIGNOFF OPEN at the top (top_signoff_9: 22 passed, every miss a pending
row, levels reading the partition's OPEN; top_signoff_8 had read FAIL on
macros, since the top was built on the partition's earlier abstract, whose
obstruction boxes end 12 nm lower, and on levels, reading the partition's
FAIL). Two causes were traced and not
yet changed: the partition's clock tree puts the registers behind
clock gates 40 to 48 ps ahead of the ungated ones (the worst setup paths,
`runs/partition_backend.rst`, section 11), and the top grid's M2 to M7 via
stacks put 0.5 um M3 bars across the cells under each M7 strap, where
every supply short and supply spacing violation of the top lies
(`runs/top_backend.rst`, section 12). The RTL and bench figures come from
commit `0359e88`, whose RTL is that of `f1ad41e`; the flow figures come
from the runs named in the table, whose commits `runs/runs.csv` lists (the runs
of 2026-12-22: the scripts of `c57b507`). Every figure that rests on the
typical-only SRAM model or on a partition abstract is an estimate.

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
| Partition routing | no violation | 0 router violations after 8 passes (2 h 59 min) before the ECO; the first ECO pass's design routed again whole, 0 after 12 passes (2 h 49 min); after the second pass's scratch route (34 router violations left, passes bounded at 5), two check rounds and two rounds for signal shorts sign-off's routing check read 400 (267 corner spacing, 75 EOL keep-out, 15 EOL spacing, 10 metal spacing, 31 shorts within one 7 x 9 um spot, 2 cut spacing); 681 in partition_signoff_9 | partition_droute_2, partition_reroute_1, partition_signoff_10 |
| Partition DRC and LVS | no violation | DRC 75 markers (M3.S.6 53, M2.S.6 14, M4.S.2 6, M4.AUX.3 2), 136 in partition_signoff_9; LVS 10 shorts on the nets of the routing shorts at that spot, 1 in partition_signoff_9; both passed before the ECO (partition_signoff_3) | partition_signoff_10 |
| Partition setup and hold, extracted (SS, FF) | no violation | setup -5.1 ps (4 endpoints, lane 0 output-state select to a result register behind a lane clock gate, whose clock arrives 40.3 ps before the launch register's), hold +5.7 ps; before the ECO -236 ps and -5.7 ps | partition_signoff_10 |
| Partition slew and capacitance | Liberty limits | 12 pins over slew at FF, worst 0.3244 ns against 0.32 (passed in partition_signoff_9, 178 pins before the ECO) | partition_signoff_10 |
| Partition clock slew at TT | at most 60 ps | 61.7 ps at one pin, 38 um from its leaf buffer (68.8 ps in partition_signoff_9) | partition_signoff_10 |
| Partition sign-off checks | all pass | SIGNOFF OPEN (21 passed; open: routing, drc, lvs, slack, clocks, electrical, each a pending row); partition_signoff_10 had read FAIL on electrical, whose pending row had been removed when it passed | partition_signoff_11 |
| Partition power and static IR drop | IR at most 1% | 27.8 mW, IR passed | partition_signoff_10 |
| Partition insertion, clock pin to registers | 210 to 250 ps | 231 to 259 ps (estimate, placement parasitics) | partition_cts_2 |
| Partition SRAM clock pins | 30 to 40 ps before the register mean | 31.2 and 34.3 ps | partition_cts_2 |
| Scan shift, final netlists | every chain shifts | partition 4 chains (7,781 flops), top 8 chains (37,412 flops), every bit arrived | `make scan-sim` on the final netlists |
| Top clock tree, partition clock pins | balanced | 218.8 to 222.6 ps; registers 458 to 493 ps (slow, placement parasitics) | top_cts_2 |
| Top SRAM clock pins | 30 to 40 ps before the register mean | 29.6, 41.4, 42.3 and 46.1 ps (three outside) | top_cts_2 |
| Top global-route overflow (DR-8) | 0 | 45 gcells (M6 23, M4 22) | top_groute_5 |
| Top routing | no violation | 41 router violations after 9 passes (bound) before the ECO; the first ECO pass's design routed again whole, 53 after 9 passes, all on M3 at the grid's via stacks (top_reroute_1); after the second pass's scratch route, a round for 316 nets left on M8, three check rounds and a shorts round sign-off's routing check read 206 (134 corner spacing, 27 EOL keep-out, 8 EOL spacing, 7 metal spacing, 30 shorts; the 30 shorts and 6 metal spacing between signal nets and VDD or VSS at the M2 to M7 via stacks); 225 in top_signoff_7 | top_droute_2, top_reroute_1, top_signoff_8 |
| Top setup and hold, extracted (sign-off) | no violation | setup +5.4 ps; hold -12.9 ps at SS, -3.5 ps at FF on scan endpoints (u_shifter to boundary 1's operand registers behind their clock gate); -12.3 ps in top_signoff_7; before the ECO setup -104 ps, hold -67.8 ps | top_signoff_8 |
| Top slew | Liberty limits | 2 pins over at SS: the input of a slew buffer 2.4 um from partition 2's result_data[119] pin (0.45 ns, driven from inside the partition) and one boundary register (0.36 ns); 14 in top_signoff_7, before the top's second pass had `eco_buffer_slew` | top_signoff_8 |
| Top sign-off checks | all pass | SIGNOFF OPEN (22 passed; open: macros, routing, drc, lvs, slack, electrical, each a pending row, and levels, which reads the partition's OPEN); top_signoff_8 had read FAIL on macros (no pending row yet) and levels | top_signoff_9 |
| Top DRC, power and IR drop | DRC clean, IR at most 1% | DRC 198 markers (M3.S.6 113, M2.S.6 67, M4.S.2 18), 309 in top_signoff_7 (passed before the ECO, top_signoff_1); 154.2 mW; IR passed | top_signoff_8 |
| Top LVS | no short | 2 shorts: VDD and VSS each to three signal nets on M3 at the grid's via stacks, as in top_signoff_7 | top_signoff_8 |
| Flat setup and hold, both levels (`make own-checks`) | no violation | func: setup -0.9 ps (SS), +276.9 ps (FF); hold -9.2 ps (SS), -1.0 ps (FF); shift: hold -33.7 ps (SS), -1.0 ps (FF) | own_checks_6 |
| Clock insertion against the plan's budgets | every segment | 14 of 15 segments miss their windows (table in `runs/top_backend.rst`, own_checks_2) | own_checks_6 |
| Skew over all registers of both levels | at most 100 ps | 130.7 ps (SS), 52.0 ps (FF) | own_checks_6 |
| Utilization, final (plan's definition) | reported | partition 63.5%, top 26.5% | own_checks_6 |
| Hold cells, final | under 10% of cell area | partition 5.34%, top 7.51% | own_checks_6 |
| SLVT share, final | at most 32% | partition 23.3%, top 6.1% | own_checks_6 |

The cell counts are 2.3 and 1.4 times the specification's estimates. The
planned sizes were corrected to the measured counts, and the partition
outline was derived again from the measured area (211.572 x 82.08 um, die
223.8 x 447.7 um); nothing was padded or removed to meet an estimate.

### Partition

The partition's detailed route ran with its passes unbounded on 11 threads
and ended with no violation after eight passes, 2 hours 59 minutes
(`runs/partition_backend.rst`); routing, DRC and LVS passed on it
(partition_signoff_3). The ECO stage then repaired it in two passes, each
with a scratch route of the changed nets alone (sections 7 of
`runs/partition_backend.rst`). The first pass (partition_eco_7) buffered
659 wires over 50 um and the nets over slew with 762 buffers and added 253
hold cells; 1,956 nets were routed to no violation in three rounds (50
minutes on 10 threads). The second (partition_eco_8) repaired on the first's
extracted parasitics: 62 wire buffers, 6 buffers beside drivers whose nets
were still over slew, 10 resized cells and 21 hold cells; 208 nets, to no
violation in two rounds (33 minutes). Sign-off on the result
(partition_signoff_5, 25 minutes) passed LVS, equivalence, power (27.8 mW),
IR drop and every logic check; setup misses by 12.7 ps on lane 0's
output-state select, 2 pins exceed the slew limit by 0.5 ps, one clock pin
has 68.7 ps of slew at TT, and the ECO's routes break corner-spacing and
end-of-line rules against the held wires (routing, DRC). Rounds of rule
check and route after the ECO (partition_repair_1) took the router's
checked count from 1,884 to 1,019 in two rounds but left 86 shorts, 84 of
them between signal nets, since 872 of the 949 nets that they routed again
had only their pins' box as a guide. With the guides of both ECO passes, the
clock nets held and a last round for the nets of signal shorts
(partition_repair_3, 54 minutes) the checked count went from 1,884 to 1,049
with 3 shorts, and one more round for the 2 signal shorts
(partition_repair_4) to 1,045 with 1; sign-off on the result
(partition_signoff_9) read SIGNOFF OPEN: routing 681, DRC 136 markers, LVS
1 short, setup -11.2 ps, one clock pin at 68.8 ps, slew passed.

A first pair of ECO passes (partition_eco_5 and 6) had extracted in the
repair session before writing the DEF; extraction orders the wires in
memory, and that database failed routing, DRC and LVS in sign-off
(partition_signoff_4) with thousands of corner-spacing violations. The
extraction now runs in a session of its own.

The first pass's design was then routed again whole (partition_reroute_1,
`reroute.tcl` on the first pass's guides, 11 threads, 2 hours 49 minutes,
no violation after 12 passes; `runs/partition_backend.rst`, section 10).
On its extracted parasitics the second pass read setup -27.1 ps and
changed 219 cells; its 522 nets went to the scratch route (34 router
violations left, its passes now bounded at 5), two check rounds and two
shorts rounds (760 checked). Sign-off on the result (partition_signoff_10)
read routing 400, DRC 75 markers, 10 LVS shorts, all of the routing
check's 31 shorts within one 7 x 9 um spot, setup -5.1 ps, one clock pin at
61.7 ps, and 12 pins over slew at FF by at most 4.4 ps, a check that had
passed and had no pending row: SIGNOFF FAIL; with a pending row for them
the run again (partition_signoff_11) read SIGNOFF OPEN. The worst setup
paths start at
ungated registers and end at registers behind lane clock gates, whose
clock arrives 40 to 48 ps earlier; the tree stage's latency balancing was
run again alone with three options, none of which closed the spread
(section 11).

### Top

The top was built from its floorplan on the routed partition's views
(`runs/top_backend.rst`). Its tree meets the partition clock pins within 4
ps; three of the four LLR SRAM clock pins lead the register mean by 41 to
46 ps, outside DR-1's 30 to 40 ps. A buffer sits beside every input whose
loads lay over 20 um away. The detailed route was bounded to nine passes
and left 41 violations. Its ECO (top_eco_2) read setup -103.3 ps and hold
-67.8 ps on extracted parasitics; the port buffers' nets ran 470 to 485 um
over 143 to 153 um of half-perimeter, a detour around the band's west end.
`repair_design` with a 100 um wire bound added 1,654 buffers, hold repair
102 hold cells; a global route of the unrouted nets gave them guides, since
the incremental one did not end in the band's overflow. The scratch route
took 3,904 nets and the 41 violations' nets to 21 violations in three
rounds (65 minutes on 6 threads), all on M3 against the grid's via stacks.
Sign-off on the result (top_signoff_4) passed setup at every corner,
the port skew and clock checks, macros, IR drop, power, equivalence,
bench, coverage, mutants, gate simulation and the constraint checks; hold
misses by 5.2 ps at FF on one scan endpoint, 14 pins exceed the slew limit
at SS (worst 0.54 ns), LVS finds 4 shorts, and the routing check 740
violations, all but 3 on nets that the ECO routed; DRC finds 762 markers
on the same routes. Its verdict was SIGNOFF FAIL (drc, and levels, since
the partition's run predates the partition's routing and drc pending
rows). Three rounds of rule check and route (top_repair_1, 62 minutes on 7
threads) then took the router's checked count from 1,019 to 337; sign-off
on the result (top_signoff_5) read 231 routing violations, DRC 430
markers, 8 LVS shorts and hold -11.3 ps at the same scan endpoint
(`runs/top_backend.rst`, section 10). The rounds again with clock nets held
and a last round for signal shorts (top_repair_3, 37 minutes) ended at 317
checked violations and no signal short; sign-off (top_signoff_6, and
top_signoff_7 with the partition's last layout) read 225
routing violations, DRC 309 markers, LVS 2 shorts (the supply nets at the
grid's via stacks) and hold -12.3 ps (section 11).

The first pass's design was then routed again whole (top_reroute_1, 58
minutes, 53 router violations, all on M3 at the grid's via stacks;
`runs/top_backend.rst`, section 12). Its session left wires on M8 on 367
nets, above the top's layers: its global route ran with M8 as the top
layer at no capacity and its detailed route in the same session, where
`droute.tcl` runs in one of its own; the repair stage now routes such nets
again first. The second pass read setup -343.3 ps on the new route, put a buffer beside
135 slew drivers (`eco_buffer_slew`, new at the top) and changed 586
cells; its 1,190 nets went to the scratch route (41 left; a first attempt
whose router reached its stubborn-tiles pass grew to 27 GB and was stopped
by the system) and the rounds (272 checked). Sign-off (top_signoff_8) read
routing 206, DRC 198 markers, LVS 2 supply shorts, hold -12.9 ps at SS, 2
slew pins, and a macros failure: the top's database holds the partition
abstract of its earlier route, whose obstruction boxes end 12 nm lower
than the final abstract's; with a pending row for it the run again
(top_signoff_9, after partition_signoff_11) read SIGNOFF OPEN with the
same figures. Every supply short and supply spacing violation
of the top lies at a via stack from M2 to the 0.544 um M7 straps, whose M3
metal is a 0.508 um bar across 14 M3 tracks at every rail; the partition's
grid stacks only to 0.12 um M5 straps and its whole routes end with none.

### What is open

* The second ECO pass's scratch route and check rounds: routing 400 and
  206, DRC 75 and 198 markers, 10 LVS shorts at one spot of the partition.
  The whole route of the first pass's design ended clean at the partition,
  but the second pass still changes 219 and 586 cells. Next: the
  scratch route's passes bounded at 8 again at the partition (at 5 it left
  34 router violations), and a second whole route after the second pass
  or a second pass that changes fewer cells.
* The partition's clock tree: the registers behind clock gates are 40 to
  48 ps ahead of the ungated ones (setup -5.1 ps; skew 130.7 ps at SS
  across both levels); the tree stage needs its gated sub-trees balanced
  against the ungated tree, then the flow again from the tree.
* The top grid: narrower straps between M2 and M7 (as the partition's M5)
  to end the supply shorts and the top's 2 LVS shorts; then the top again
  from its grid, on the partition's final abstract (macros).
* `reroute.tcl` at the top: its global and detailed route in two sessions,
  so that no wire lands on M8.
* The top: hold -12.9 ps on a scan path; 2 slew pins, one of them at a
  partition output whose driver is inside the partition; the LLR SRAM
  clock leads and the band's west-end congestion.
* Flat timing, the insertion table and the skew across both levels miss
  (table above): 14 of 15 insertion segments outside their windows.
* `make signoff` from a clean checkout has not been run: the partition's
  two whole routes alone take 6 hours; `runs/signoff.csv` comes from
  sign-off runs on built databases.

Known weaknesses: two control mutants survive (a clock-gate reset term of
one Q buffer entry and a lane enable of a finished-state gate), which no
output shows, as far as was worked out; the per-lane write-back flags are
checked only through the sticky status bits, which many lanes set; the
partition's clock tree puts a BUFx24 root under each of its 612 clock gates
(2,118 clock buffers, 879 um2); the check rounds route held nets again,
clock nets among them, and the router of the last rounds left a knot of
shorts at one spot of the partition; `make scan-sim` names the final
netlists as prerequisites and so can start flow stages (run it with
`make -o` on both netlists after a flow change); `runs/signoff.csv` was
written by the sign-off runs named above on built databases, not by a
`make signoff` from a clean checkout. The own checks' and the scan
simulation's bad-input runs (`make own-checks-fault`, `make
scan-sim-fault`) were last run on the final views of own_checks_4, where
each check failed on its bad input, as it must; they were not run on the
views of own_checks_6.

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

On this machine it passed from a clean checkout of commit `ad2f063` in 10
minutes (615 s).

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

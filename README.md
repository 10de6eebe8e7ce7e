# Snaefell-IQC

Snaefell-IQC is the frequency-domain IQ-imbalance and carrier-offset
compensator of a Wi-Fi 7 access-point SoC. It corrects the 4096-point FFT
output of two 320 MHz receive chains at one tone per cycle. A shared tap
network adds two adjacent-tone taps and a band of mirror taps to every tone,
with one set of taps per 64-tone group and chain, and a block LMS trains the
mirror taps from pairs of rotated training symbols. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps), with eight 256x256 symbol-buffer SRAMs and
two 64x256 coefficient SRAMs, at `MIRROR_TAPS` = 1.

![Final layout, run 22](runs/final.png)

*Final layout of run 22 (clean clone, commit 2279ad3): symbol-buffer
stacks in the west, their read-register columns (red) in the channels, the
tap network in the east, coefficient SRAMs at the north-east and south-east
corners. Blue cells are flops, green logic.*

**Signed off at every target of the specification.** Run 22 is one
uninterrupted `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
commit 2279ad3 with an empty build folder (`runs/r22-release.rst`). Its
`signoff run` ended `SIGNOFF PASS snaefell_iqc: 27 passed`, with no
pending row of sign-off's items (at that commit the list still held the own
clock check's row, which the release commit removes), and every own script
passed, the clock check included:
insertion delay 331.9 ps against the specification's 350 ps and skew
61.1 ps against 80 ps at SS, extracted, with the late derate. The clock
root stands 40 um west of the centre of the sinks' extent (355.2 ps at the
centre in run 19); each `scan_in` drives its own buffer beside its pin; and
the ECO left no slew pin in one round. `lock` reads not applicable in the
clean clone, which has no locked limits beside it; `signoff lock` passes
in the project's checkout. Run 22 is the run of release 1.1, which stays
the block's signed-off release.

**The flow on main is not signed off.** It carries the work of release 1.2
(power and area recovery), whose closing attempt, run 27 (clean clone of
commit 03f988c), ended `SIGNOFF FAIL`: routing, drc, lvs, slack and
electrical (Release 1.2 below, `signoff/pending`). Release 1.2 has not been
released.

## Targets and results

The table holds the specification's targets against what run 22 (commit 2279ad3) measured
(`runs/r22-release.rst`; figures of `signoff run` in `runs/signoff.csv`).

| target | limit | measured | source |
|---|---|---|---|
| throughput | 1.06 Gtones/s at least | 1.0627 Gtones/s | signoff bench, workload run |
| latency, last tone in to first tone out | 17 cycles at most | 15 cycles | signoff bench |
| bench on RTL, synthesized and final netlist | all pass | pass (bench 15 of 15 items, gatesim 24 of 24) | signoff bench, gatesim |
| coverage, lines and branches | 90% each | pass (coverage 3 of 3 items) | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 | 93.3% of 30, 85% of 20 (survivors 5, 28, 95, 99 and 108, none proved or killed) | signoff mutants |
| equivalence, final netlist to synthesis and to RTL | proved | pass (equiv 6 of 6, rtl 7 of 7) | signoff equiv, rtl |
| placed cells | about 47,000 (estimate) | 60,603 routed, 53,971 synthesized | signoff placement, size |
| setup slack, SS, 5% OCV, extracted | 0 | +21.8 ps | signoff slack |
| hold slack, FF | 0 | +8.5 ps | signoff slack |
| clock insertion delay at SS | 350 ps at most | 331.9 ps | own clock check |
| clock skew at SS | 80 ps at most | 61.1 ps | own clock check |
| clock-pin slew at TT | 60 ps at most | 36.5 ps | signoff clocks |
| port-register clock skew | 5% of the period | 26.3 ps | signoff clocks |
| static IR drop | 3% per rail | 1.85% (13.0 mV) on VSS, 1.63% on VDD | signoff ir |
| signal slew, capacitance | Liberty and SDC limits | none over, worst 293.2 ps (electrical 13 of 13 items) | signoff electrical |
| routing, DRC, LVS | clean | routing 0 markers, DRC 0 beyond the classes that stock blocks break too, in the windows drawn, LVS pass | signoff routing, drc, lvs |
| utilization | 54% at start | 53.56% at the floorplan, 57.04% placed and routed | own check |
| outline | 1.6:1, long side east-west | 321.408 x 200.880 um die, 64,564.4 um2, 1.600:1 | signoff goals |
| SLVT share | 28% of cells at most | 12.3% | own check |
| pin sides, macros, layers, scan chains | as planned | pass: 95 pins, 10 macros, signals on M1 to M7, 9,379 flops on 8 chains | own checks |
| slice registers within 1 um of their sites | every one | pass | own slice check |
| scan shift through every chain, final netlist | no error | pass, 8 chains of 1,172 and 1,173, 0 of 525 bits wrong | own scan shift simulation |
| control outputs known after reset, four-state | every edge | pass on the synthesized and final netlists | own reset simulation |
| hand-off views | each checked | pass, 14 of 14 view checks | `make views` |
| power at 941 ps, workload | not limited | 68.9 mW (TT) | signoff power |

## RTL freeze and outline

The RTL was frozen at commit a142dbc. Two changes have been made since,
each with its reason from a report or a failing run. At commit 6635c0a each
read port keeps its own copy of the tone indexes, because run 12's worst
setup path ran from the one shared index register to all eight ports. At
commit c6b74af the input hold counts the output beats that an output stall
leaves queued in the output FIFO, because every symbol after such a stall
had a latency of 30 cycles (the backpressure run's output-hold segment
fails on the RTL before it). The outline is the one that the
frozen synthesis gives at 54% starting utilization, counted as (standard
cells + macros) / core: 7,871.3 um2 of cells (flops at their scan twin) and
25,456.2 um2 of macros on a core of 317.088 x 196.560 um (53.47%), in a die
of 321.408 x 200.880 um, die_area_um2 = 64,564.4 (doc/plan.rst, Section
7.1). The locked limits hold it as a goal, which passes.

## Release 1.2 (not released)

Release 1.2 aims at less power and fewer cells at 941 ps with every target
still signed off. Its flow changes, judged at the tree and at global route
first (runs 24 to 31, `runs/r24-tree.rst`, `runs/r28-grt-study.rst`,
`runs/r29-buffers.rst`), are:

- a lighter clock tree: `BUFx16f` nodes and `BUFx12f` taps in place of
  `BUFx24`, with the root 20 um west of the sinks' centre;
- hold repair in two passes, in which the shift paths between registers
  below one tap take a 6 ps margin of their own;
- a second repair at global route on the routed estimate of the nets that
  the first repair built;
- a Vt recovery on the routed block, in which SLVT cells with setup slack
  to spare take their LVT twin, timed with the ECO's extraction;
- a slew round after the ECO (`flow/eco_slew.tcl`);
- the power breakdown by unit and group after sign-off
  (`scripts/power_breakdown.py`, run by `make signoff`).

Run 27 is one uninterrupted `make signoff SIGNOFF_FLAGS=--record` from a
clean clone of commit 03f988c, which holds all of these but the slew round,
with the Vt recovery at the end of the ECO (`runs/r27-release.rst`). It
ended `SIGNOFF FAIL snaefell_iqc (not signed off): 22 passed; failed:
routing, drc, lvs, slack, electrical`, with every own script and all 14
view checks passing. The `--release` run was not made. The table below
compares it with run 22.

| figure | run 22 (commit 2279ad3, release 1.1) | run 27 (commit 03f988c) | aim of release 1.2 |
|---|---|---|---|
| power at TT on the workload | 68.9 mW | 65.9 mW | 66.8 mW at most, met |
| of which the clock tree and gates | 14.8 mW | 11.9 mW | |
| routed cells | 60,603 | 60,335 | 59,600 at most, missed |
| hold buffers, inside one tap (own script) | 681, 238 | 402, 1 | 450 and 40 at most, met |
| setup at SS, hold at FF | +21.8 ps, +8.5 ps | +15.0 ps, -0.3 ps | +10 and +5 ps at least, hold missed |
| insertion, skew (own check) | 331.9, 61.1 ps | 324.3, 63.8 ps | 340 and 70 ps at most, met |
| SLVT share | 12.3% | 3.5% | |
| slew pins entering the ECO, ECO slew buffers | 48, 24 | 9, 7 | 5 and 10 at most, pins missed |
| buffers of the repair at global route | 1,319 | 1,352 | half of 1,319, missed |
| ECO time and peak memory | 2,464 s, 18.6 GB | 3,597 s, 18.4 GB | |
| sign-off | PASS, 27 passed | FAIL, 22 passed | PASS |

Of every power figure, 10.8 mW is the macro power that the limits assume
for static drop, which sign-off adds to the SRAM views' own. The
instances draw 55.1 mW in run 27 (58.1 mW in run 22, commit 2279ad3), of which the SRAMs
take 29.9 mW, the clock tree 9.7 mW, the clock gates 2.2 mW, the repair
buffers 4.0 mW and the units' own registers and logic 9.2 mW
(`runs/r27-release.rst`, Section 3). No flow change reaches the SRAMs'
share: their views charge every clock edge, accessed or not.

Run 27 failed for three reasons (`runs/r27-release.rst`, Section 2):

- The Vt recovery wrote the database after the ECO's extraction, which
  drops the router's patches: routing, drc and lvs fail on the lost
  patches. Commit 93c1753 moves the recovery before any extraction.
- The ECO left 15 SE pins of port 5's read-gate clones at up to 337.1 ps,
  on a net that its own repair built and judged by pin load. Commit
  4e8baa9 adds a slew round after the ECO.
- A scan input's hold path misses by 0.3 ps at FF, because sign-off counts
  input delays from the earliest port register's clock arrival, about
  8 ps before the mean that the flow's constraints use. It is not mended.

Run 32 continued run 27's build from the ECO with commit 93c1753
(`runs/r27-release.rst`, Section 4). Its slew round left no slew pin and
no lost patch, and its whole sign-off run ended `SIGNOFF FAIL
snaefell_iqc (not signed off): 26 passed; failed: slack`, on the same
0.3 ps hold miss, with 65.9 mW, 60,336 cells, 9,827.8 um2 and every own
check passing. A clean uninterrupted run of that commit did not fit in the
session. The cell aim was missed in the release
flow and in three further attempts (runs 29 to 31): wider scan flops
overlap in the slice columns, a margin at the tree moves the buffers
there, and a 15% margin at global route left 59,857 cells there (462 fewer
than run 27) but was not carried to sign-off. What limits it is that the
372 read-data and write-data registers that drive about 90 um are slice
flops of fixed size, so every such net is buffered.

## Release 1.1

Release 1.1 is run 22: commit 2279ad3, built by one uninterrupted
`make signoff SIGNOFF_FLAGS=--record` with `make views` in it from a clean
clone with an empty build folder, which ended SIGNOFF PASS (27 passed)
with every own script and all 14 view checks passing
(`runs/r22-release.rst`). The release commit that carries these documents
adds to 2279ad3 only documents, `runs/`, the empty `signoff/pending` (the
clock check's row left it once the check passed), the CI script's default
for `FLOW_HOME` and a test of the ECO's route retry
(`tests/cases/eco_route_retry.tcl`); no input of the flow, the RTL or the
constraints differs, which `git diff 2279ad3 -- rtl constraints flow
scripts signoff/snaefell_iqc.toml Makefile` shows. `signoff run
signoff/snaefell_iqc.toml --release` was then run once on run 22's build:
`SIGNOFF PASS snaefell_iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults` (`runs/r22-release.rst`, Section 4). The views are rebuilt from a clean checkout by `make
views` (which builds the block first), into build/flow/views; their figures
are in doc/integration.rst.

## Release 1.0

Release 1.0 is run 15: commit fef5b7c, built by one `make signoff` with
`make views` in it from a clean clone. Its views passed every check, and
the timing models agree with flat timing within 2.4 ps at SS and FF
(doc/integration.rst). `signoff run signoff/snaefell_iqc.toml --release`
was then run once on that build; its verdict is in `runs/r15-release.rst`.
The block was released not signed off, with run 15's three misses (slew,
V1.S.2 and insertion delay) open in its `signoff/pending`; runs 16 to 21
were not released. Its views are rebuilt from a clean checkout of commit
fef5b7c by `make views` (which builds the block first), into
build/flow/views.

## Open items

- **Release 1.2 is not signed off**: run 27 failed five checks. Run 32
  (run 27's build continued from the ECO with the mended flow) fails only
  slack, on the scan-input hold miss of -0.3 ps at FF, which is not
  mended (Release 1.2 above, `signoff/pending`).
- The cell aim of release 1.2 (59,600) is missed: 60,335 in run 27 (commit 03f988c)
  (`runs/r29-buffers.rst`).
- The ECO still peaks at 18.4 GB, above detailed route. Its router runs
  on top of the timer, two SPEF networks and the resizer, about 3.8 GB
  that the route stage does not hold (`runs/r28-grt-study.rst`,
  Section 4). A route in a session of its own has not been tried.
- The Vt recovery runs one incremental timing update for each candidate
  (714 s in run 27, commit 03f988c), and its check after each swap covers the cell's own
  pins and the drivers of its inputs only; the figures after all swaps
  come from the extraction read again.
- `flow/eco_slew.tcl` repeats the ECO's slew-buffer and route-retry code,
  because changing `flow/eco.tcl` reruns the ECO stage.
- **Slew into the ECO** (run 22, commit 2279ad3): the routed database
  still reads 48 slew pins at the ECO's start (up to 625 ps), on nets that
  the repair at global route buffered by their estimated length and that
  came out far slower once routed in the channels between the SRAM stacks;
  the 25% margin there did not reach them. The ECO cleared all of them in
  one round, so sign-off passes, but the aim of a few pins at most is not
  met. A second repair on the routed estimate of those nets left 3 pins
  (worst 329.7 ps) and +14.1 ps at the end of global route in a
  stage-only trial (run 23, commit 8c6ee86, kept in the history); it has
  not been routed or signed off, so the landed flow stays run 22's
  (`runs/r22-release.rst`, Section 3.3).
- The ECO's retry after DRT-1231 has not met a real failure: run 22's
  route did not stop on it. It passes on a stand-in router that prints the
  message of the router's source (`tests/cases/eco_route_retry.tcl`, run
  after `make place`), which is not the router itself.
- **Hold buffers on shift paths inside one tap** (release 1.1; in release
  1.2's flow 1 of 402 in run 27, commit 03f988c): 50 same-leaf and 188
  same-tap buffers of run 22's 681. The three read keep about 12 ps of hold
  at FF without their buffer; the flow's hold margins (10 and 15 ps on
  estimated parasitics) put them in. A shift-path margin of its own, or
  removal after extraction, has not been made (`runs/r22-release.rst`,
  Section 3.5).
- V1 corner spacing (V1.S.2) is repaired in the ECO by the project's own
  pair finder (`flow/cut_spacing.tcl`), which applies the 23 nm rule only;
  V1.S.3 and V1.S.4 (30 and 27 nm without end-caps) are left to sign-off,
  whose deck reads the markers in the windows drawn as a class that stock
  blocks break too.
- The design is above the specification's estimate of 47,000 placed cells
  even at `MIRROR_TAPS` = 1 (block specification, Section 12): 53,971
  synthesized and 60,603 routed in run 22.
- Five mutants survive the sign-off draw (numbers 5, 28, 95, 99 and 108 at
  iqc_coef.sv:78 and :261, iqc_window.sv:135 and iqc_scheduler.sv:245 and
  :756). None changed any output in any cycle of the 12 bench runs, none is
  proved equivalent (`make mutant-proofs` ended undecided), and checks of
  internal behaviour that caught 108 and 99 in a trial bench are refused by
  the design check (bench/inside) or cannot reach the renamed nets of the
  mutants' netlist (`runs/mutants.rst`). Three different attempts failed;
  they stay listed.
- The views' SS and FF SPEF are the same nominal extraction, because the
  kit's extraction rules hold one corner; a Liberty arc carries one delay,
  so hold must be read from the FF view and setup from the SS view.
- The Booth helper functions in the package use output arguments, which
  Icarus rejects, so an Icarus simulation needs a netlist.
- Listed, not merged: the buffer-type tests are written three times
  (`flow/scan.tcl`, `scripts/check_scan.tcl`, `scripts/hold_buffers.tcl`),
  because flow and own checks are kept apart.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | specification, architecture, budgets, floorplan, clocking, size |
| doc/interface.rst | ports, framing, arithmetic, configuration, ordering, reset |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/integration.rst | the hard block in the SoC: outline, orientation, pins, clock, port budgets, power, scan, reset, views |
| runs/ | table of flow runs, records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy and pytest, with
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

The test command is `make ci`, which `bash .ci/run` calls after checking
the tools (passed under `env -i` with an empty HOME at commit 0821847 in under 9 minutes, while run 32 was in its ECO). A whole `make signoff` from a clean
checkout on 8 threads takes a time that depends on the machine: about two
hours in runs 17 and 19, and 3 h 50 min in run 22 (global route and repair
54 minutes, detailed route 62, ECO 41, sign-off 31), with a peak of
18.6 GB in the ECO's route and 14.8 GB in detailed route
(`runs/r22-release.rst`). Run 27 (commit 03f988c) took 4 h 28 min, with stage trials
sharing the cores during its detailed route (`runs/r27-release.rst`).

| command | what it does |
|---|---|
| `make ci` | model tests; signoff's lock, design, bench, coverage and mutants checks; beside them the flow through global placement with its gates, the own floorplan and scan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, placement, scan stitching and repair |
| `make checks` | the own floorplan and scan checks on the placed database |
| `make cts`, `grt`, `route`, `eco`, `finish` | trunk, quadrant clock tree and repair; global route and two repairs at global route; detailed route; extraction in a session of its own and the timing ECO with incremental routing; the Vt recovery and slew round (`flow/eco_slew.tcl`), fill, DEF, GDS, netlist and picture |
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, functional and shift SDC and slice sites in build/flow/views, then one check of each view: LEF pins against the database, model arcs, netlist, sites, SPEF, SDC, GDS, and the model's port slacks against flat timing at SS (setup) and FF (hold) |
| `make signoff` | the whole flow to GDS, the own checks on the final block (utilization, SLVT share, pins, macros, layers, chains, clock insertion and skew, slice sites, scan shift and four-state reset simulations), the views, and the whole `signoff run`; it fails if any of them fails. `SIGNOFF_FLAGS=--record` records the figures in runs/signoff.csv. It then writes the power by unit and group to build/flow/reports/power_breakdown.rst |
| `make mutant-proofs` | equivalence proofs of the surviving mutants against the RTL, one miter each, undecided ones reported as such |
| `python3 model/make_cases.py` | regenerates the bench vectors in tests/cases |
| `python3 -m pytest -q model` | the model's own tests |

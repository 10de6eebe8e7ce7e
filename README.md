# Snaefell-IQC

Snaefell-IQC is the frequency-domain IQ-imbalance and carrier-offset
compensator of a Wi-Fi 7 access-point SoC. It corrects the 4096-point FFT
output of two 320 MHz receive chains at one tone per cycle. A shared tap
network adds two adjacent-tone taps and a band of mirror taps to every tone,
with one set of taps per 64-tone group and chain, and a block LMS trains the
mirror taps from pairs of rotated training symbols. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps), with eight 256x256 symbol-buffer SRAMs and
two 64x256 coefficient SRAMs, at `MIRROR_TAPS` = 1.

![Final layout, run 35](runs/final.png)

*Final layout of run 35 (clean clone, commit 7b18bbf): symbol-buffer
stacks in the west, their read-register columns (red) in the channels, the
tap network in the east, coefficient SRAMs at the north-east and south-east
corners. Blue cells are flops, green logic.*

**Signed off at every target of the specification.** Run 35 is one
uninterrupted `make signoff SIGNOFF_FLAGS=--record` from a clean clone of
commit 7b18bbf with an empty build folder (`runs/r33-release.rst`). Its
`signoff run` ended `SIGNOFF PASS snaefell_iqc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, with an empty `signoff/pending`, and
every own script and all 14 view checks passed. It carries the latency
repair: after an output stall every later symbol meets 15 cycles again,
where commit dad8394 gave 30. `lock` reads not applicable in the clean
clone, which has no locked limits beside it; `signoff lock` passes in the
project's checkout. Run 35 is the run of release 1.2. Since then
`signoff/pending` holds only the project's own rows, for the missed aims
of release 1.2, which no sign-off item reads.

## Targets and results

The table holds the specification's targets against what run 35 (commit
7b18bbf) measured (`runs/r33-release.rst`; figures of `signoff run` in
`runs/signoff.csv`).

| target | limit | measured | source |
|---|---|---|---|
| throughput | 1.06 Gtones/s at least | 1.0627 Gtones/s | signoff bench, workload run |
| latency, last tone in to first tone out | 17 cycles at most | 15 cycles, also after an output stall | signoff bench |
| bench on RTL, synthesized and final netlist | all pass | pass (bench 15 of 15 items, gatesim 24 of 24) | signoff bench, gatesim |
| coverage, lines and branches | 90% each | 99.76% and 98.85% | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 | 93.3% of 30, 85% of 20 (survivors 5, 28, 95, 99 and 108, none proved or killed) | signoff mutants |
| equivalence, final netlist to synthesis and to RTL | proved | pass (equiv 6 of 6, rtl 7 of 7; 5 of 31,059 compare points rest on random cycles) | signoff equiv, rtl |
| placed cells | about 47,000 (estimate) | 60,691 routed, 53,721 synthesized | signoff placement, size |
| setup slack, SS, 5% OCV, extracted | 0 | +7.7 ps (`rst_n` to a reset flop) | signoff slack |
| hold slack, FF | 0 | +7.2 ps | signoff slack |
| clock insertion delay at SS | 350 ps at most | 317.6 ps | own clock check |
| clock skew at SS | 80 ps at most | 57.2 ps | own clock check |
| clock-pin slew at TT | 60 ps at most | 33.3 ps | signoff clocks |
| port-register clock skew | 5% of the period | 25.0 ps | signoff clocks |
| static IR drop | 3% per rail | 1.48% (10.3 mV) on VSS, 1.32% on VDD | signoff ir |
| signal slew, capacitance | Liberty and SDC limits | none over, worst 281.9 ps (electrical 13 of 13 items) | signoff electrical |
| routing, DRC, LVS | clean | routing 0 markers, DRC 0 beyond the classes that stock blocks break too, in the windows drawn, LVS pass | signoff routing, drc, lvs |
| utilization | 54% at start | 53.52% at the floorplan, 56.98% placed and routed | own check |
| outline | 1.6:1, long side east-west | 321.408 x 200.880 um die, 64,564.4 um2, 1.600:1 | signoff goals |
| SLVT share | 28% of cells at most | 4.4% | own check |
| pin sides, macros, layers, scan chains | as planned | pass: 95 pins, 10 macros, signals on M1 to M7, 9,394 flops on 8 chains | own checks |
| slice registers within 1 um of their sites | every one | pass | own slice check |
| scan shift through every chain, final netlist | no error | pass, 8 chains of 1,174 and 1,175, 0 of 526 bits wrong | own scan shift simulation |
| control outputs known after reset, four-state | every edge | pass on the synthesized and final netlists | own reset simulation |
| hand-off views | each checked | pass, 14 of 14 view checks | `make views` |
| power at 941 ps, workload | not limited | 66.2 mW (TT) | signoff power |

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

## Release 1.2

Release 1.2 carries the latency repair (commit c6b74af, with the
backpressure run's output-hold segment that fails without it), a hold
margin of 20 ps on input port paths (commit 3e1196b), and the power and
area recovery of the flow:

- a lighter clock tree: `BUFx16f` nodes and `BUFx12f` taps in place of
  `BUFx24`, with the root 20 um west of the sinks' centre;
- hold repair in three passes: input port paths to 20 ps, every other
  path to the stage's margin, and the shift paths between registers below
  one tap to 6 ps;
- a second repair at global route on the routed estimate of the nets that
  the first repair built;
- a Vt recovery on the routed block, in which SLVT cells with setup slack
  to spare take their LVT twin, timed with the ECO's extraction, before
  the slew round after the ECO (`flow/eco_slew.tcl`);
- the power breakdown by unit and group after sign-off
  (`scripts/power_breakdown.py`, run by `make signoff`).

Run 35 is release 1.2's closing run (Targets and results above).
`signoff run signoff/snaefell_iqc.toml --release` was then run once on its
build: `SIGNOFF PASS snaefell_iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults` (`runs/r33-release.rst`, Section 3). The
commits after 7b18bbf change only documents, `runs/` and
`runs/signoff.csv`; no input of the flow, the RTL, the testbench or the
constraints differs, which `git diff 7b18bbf -- rtl tb tests model
constraints flow scripts signoff Makefile design.json` shows.

The table below compares run 35 with run 22 (release 1.1) and with the
aims that release 1.2 set itself. Run 27 (commit 03f988c) was its first
closing attempt, which failed five checks (`runs/r27-release.rst`).

| figure | run 22 (commit 2279ad3, release 1.1) | run 35 (commit 7b18bbf) | aim of release 1.2 |
|---|---|---|---|
| power at TT on the workload | 68.9 mW | 66.2 mW | 66.8 mW at most, met |
| of which the clock tree and gates | 14.8 mW | 12.1 mW | |
| routed cells | 60,603 | 60,691 | 59,600 at most, missed |
| hold buffers, inside one tap (own script) | 681, 238 | 469, 0 | 450 and 40 at most, first missed |
| setup at SS, hold at FF | +21.8 ps, +8.5 ps | +7.7 ps, +7.2 ps | +10 and +5 ps at least, setup missed |
| insertion, skew (own check) | 331.9, 61.1 ps | 317.6, 57.2 ps | 340 and 70 ps at most, met |
| SLVT share | 12.3% | 4.4% | |
| slew pins entering the ECO, ECO slew buffers | 48, 24 | 0, 2 | 5 and 10 at most, met |
| buffers of the repair at global route | 1,319 | 1,554 | half of 1,319, missed |
| ECO time and peak memory | 2,464 s, 18.6 GB | 1,279 s, 17.8 GB | |

Of every power figure, 10.8 mW is the macro power that the limits assume
for static drop, which sign-off adds to the SRAM views' own. The
instances draw 55.4 mW in run 35 (commit 7b18bbf), of which the SRAMs take 29.9 mW, the
clock tree 9.8 mW, the clock gates 2.3 mW, the repair buffers 4.0 mW and
the units' own registers and logic 9.2 mW (`build/flow/reports/power_breakdown.rst`,
`runs/r33-release.rst`). No flow change reaches the SRAMs' share: their
views charge every clock edge, accessed or not. The hold-buffer aim is missed
by the port-path margin, whose passes put in 194 buffers (183 at the
tree, 11 at global route). The setup aim is missed on two input paths:
`rst_n` through eight gates of reset logic to a flop whose clock arrives
16 ps before the mean (+7.7 ps), and `m_axis_tready` (+8.8 ps), which
carries a 30 ps hold buffer of the port-path margin.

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

- Missed aims of release 1.2, none of them a target of the
  specification, each an own row of `signoff/pending` with its cause
  (Release 1.2 above), in run 35 (commit 7b18bbf): 60,691 routed cells against 59,600,
  whose limit is that the 372 read-data and write-data slice flops that
  drive about 90 um are of fixed size, so every such net is buffered
  (runs 29 to 31 tried three other ways, `runs/r29-buffers.rst`); 1,554
  buffers of the repair at global route against half of run 22's 1,319;
  469 hold buffers against 450, and +7.7 ps of setup against 10, both
  from the input port paths.
- The ECO still peaks at 17.8 GB in run 35 (commit 7b18bbf), above
  detailed route's 14.2 GB (own row `eco_memory` in `signoff/pending`). Its router runs
  on top of the timer, two SPEF networks and the resizer, about 3.8 GB
  that the route stage does not hold (`runs/r28-grt-study.rst`,
  Section 4). A route in a session of its own has not been tried.
- The Vt recovery runs one incremental timing update for each candidate
  (378 s in run 33, commit 3e1196b), and its check after each swap covers the cell's own
  pins and the drivers of its inputs only; the figures after all swaps
  come from the extraction read again.
- `flow/eco_slew.tcl` repeats the ECO's slew-buffer and route-retry code,
  because changing `flow/eco.tcl` reruns the ECO stage.
- The ECO's retry after DRT-1231 has not met a real failure: run 22's
  route did not stop on it. It passes on a stand-in router that prints the
  message of the router's source (`tests/cases/eco_route_retry.tcl`, run
  after `make place`), which is not the router itself.
- V1 corner spacing (V1.S.2) is repaired in the ECO by the project's own
  pair finder (`flow/cut_spacing.tcl`), which applies the 23 nm rule only;
  V1.S.3 and V1.S.4 (30 and 27 nm without end-caps) are left to sign-off,
  whose deck reads the markers in the windows drawn as a class that stock
  blocks break too.
- The design is above the specification's estimate of 47,000 placed cells
  even at `MIRROR_TAPS` = 1 (block specification, Section 12): 53,721
  synthesized and 60,691 routed in run 35 (commit 7b18bbf).
- Five mutants survive the sign-off draw (numbers 5, 28, 95, 99 and 108 at
  iqc_coef.sv:78 and :261, iqc_window.sv:135 and iqc_scheduler.sv:245 and
  :788). None changed any output in any cycle of the 12 bench runs, none is
  proved equivalent (`make mutant-proofs` ended undecided), and checks of
  internal behaviour that caught 108 and 99 in a trial bench are refused by
  the design check (bench/inside) or cannot reach the renamed nets of the
  mutants' netlist (`runs/mutants.rst`). Three different attempts failed;
  they stay listed.
- The backpressure run's output-hold segment checks one stall of 100
  cycles at one position, in a stream of data symbols only. The repaired
  holds of a pair and of the symbol after a packet are checked by the
  other runs without an output stall before them. The segment's maximum
  latency is printed but is not a `FIGURE` line, so the bench's latency
  figure does not count it (15 cycles in both).
- `scan_en` reaches every SRAM's `ce_in` through one gate, so its timing
  there rests on the SRAMs' typical views; the integration notes do not
  say so.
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
the tools (passed under `env -i` with an empty HOME at commit 49f2114 in
4 min 38 s). A whole `make signoff` from a clean
checkout on 8 threads takes a time that depends on the machine: 3 h 50 min
in run 22 and 4 h 28 min in run 27 on an earlier machine, and 2 h 23 min
in run 35 (commit 7b18bbf, `runs/r33-release.rst`), with a peak of about 18 GB in the
ECO's route and 14 GB in detailed route.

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

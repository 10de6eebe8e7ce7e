# Snaefell-IQC

Snaefell-IQC is the frequency-domain IQ-imbalance and carrier-offset
compensator of a Wi-Fi 7 access-point SoC. It corrects the 4096-point FFT
output of two 320 MHz receive chains at one tone per cycle. A shared tap
network adds two adjacent-tone taps and a band of mirror taps to every tone,
with one set of taps per 64-tone group and chain, and a block LMS trains the
mirror taps from pairs of rotated training symbols. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps), with eight 256x256 symbol-buffer SRAMs and
two 64x256 coefficient SRAMs, at `MIRROR_TAPS` = 1.

![Final layout, run 19](runs/final.png)

*Final layout of run 19 (clean clone, commit 6c0f44f): symbol-buffer
stacks in the west, their read-register columns (red) in the channels, the
tap network in the east, coefficient SRAMs at the north-east and south-east
corners. Blue cells are flops, green logic.*

**Sign-off passes; one own target is missed.** Run 19 is one uninterrupted
`make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 6c0f44f
with an empty build folder (`runs/r17-closure.rst`, Section 5). Its
`signoff run` ended `SIGNOFF PASS snaefell_iqc: 28 passed`, with an empty
pending list for sign-off's own items. Every own script passed except the
clock check: the insertion delay is 355.2 ps against the specification's
350 ps (skew 57.6 ps meets 80 ps), which stands in `signoff/pending` after
five attempts with its cause. So the block is signed off by the command, but
not at every target of the specification. The flow of run 19 closed run 15's
misses: V1.S.2 at the clock gates' pin access (a pair finder in the ECO
blocks the router's offending cuts and routes those nets again), signal
slew (buffers for the load pins within 10% of the limit) and the stale
wide clock rule.

With the root 40 um west, runs 18 and 20 (commits a194b10 and 6f26c8e)
read 337 ps of insertion with every own check passing, but their ECO left
slew pins, and `scan_in[0]` without a port buffer, which sign-off fails
(`SIGNOFF FAIL: 27 passed; failed: electrical` in run 20); that flow is in
the history, not in the landed tree. Run 21, a clean run of commit
6f26c8e, was started at 03:08 UTC beside run 19 and stopped in its first
ECO round at the hand-over; it has no result.

## Targets and results

The table holds the specification's targets against what run 19 (commit 6c0f44f) measured
(`runs/r17-closure.rst`, Section 5; figures of `signoff run` in
`runs/signoff.csv`).

| target | limit | measured | source |
|---|---|---|---|
| throughput | 1.06 Gtones/s at least | 1.0627 Gtones/s | signoff bench, workload run |
| latency, last tone in to first tone out | 17 cycles at most | 15 cycles | signoff bench |
| bench on RTL, synthesized and final netlist | all pass | pass (bench 15 of 15 items, gatesim 24 of 24) | signoff bench, gatesim |
| coverage, lines and branches | 90% each | pass (coverage 3 of 3 items) | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 | 93.3% of 30, 85% of 20 (survivors 5, 28, 95, 99 and 108, none proved or killed) | signoff mutants |
| equivalence, final netlist to synthesis and to RTL | proved | pass (equiv 6 of 6, rtl 7 of 7) | signoff equiv, rtl |
| placed cells | about 47,000 (estimate) | 60,316 routed, 53,971 synthesized | signoff placement, size |
| setup slack, SS, 5% OCV, extracted | 0 | +11.7 ps | signoff slack |
| hold slack, FF | 0 | +8.7 ps | signoff slack |
| clock insertion delay at SS | 350 ps at most | 355.2 ps (fail) | own clock check |
| clock skew at SS | 80 ps at most | 57.6 ps | own clock check |
| clock-pin slew at TT | 60 ps at most | 37.9 ps | signoff clocks |
| port-register clock skew | 5% of the period | 23.7 ps | signoff clocks |
| static IR drop | 3% per rail | 1.85% (12.98 mV) | signoff ir |
| signal slew, capacitance | Liberty and SDC limits | none over (electrical 13 of 13 items) | signoff electrical |
| routing, DRC, LVS | clean | routing 0 markers, DRC 0 beyond the classes that stock blocks break too, in the windows drawn, LVS pass | signoff routing, drc, lvs |
| utilization | 54% at start | 53.56% at the floorplan, 57.01% placed and routed | own check |
| outline | 1.6:1, long side east-west | 321.408 x 200.880 um die, 64,564.4 um2, 1.600:1 | signoff goals |
| SLVT share | 28% of cells at most | 12.5% | own check |
| pin sides, macros, layers, scan chains | as planned | pass: 95 pins, 10 macros, signals on M1 to M7, 9,379 flops on 8 chains | own checks |
| slice registers within 1 um of their sites | every one | pass | own slice check |
| scan shift through every chain, final netlist | no error | pass, 8 chains of 1,172 and 1,173, 0 of 525 bits wrong | own scan shift simulation |
| control outputs known after reset, four-state | every edge | pass on the synthesized and final netlists | own reset simulation |
| hand-off views | each checked | pass, 14 of 14 view checks | `make views` |
| power at 941 ps, workload | not limited | 68.9 mW | signoff power |

## RTL freeze and outline

The RTL was frozen at commit a142dbc. One change has been made since, with
its reason from a report: at commit 6635c0a each read port keeps its own
copy of the tone indexes, because run 12's worst setup path ran from the one
shared index register to all eight ports. The outline is the one that the
frozen synthesis gives at 54% starting utilization, counted as (standard
cells + macros) / core: 7,871.3 um2 of cells (flops at their scan twin) and
25,456.2 um2 of macros on a core of 317.088 x 196.560 um (53.47%), in a die
of 321.408 x 200.880 um, die_area_um2 = 64,564.4 (doc/plan.rst, Section
7.1). The locked limits hold it as a goal, which passes.

## Release 1.0

Release 1.0 is run 15: commit fef5b7c, built by one `make signoff` with
`make views` in it from a clean clone. Its views passed every check, and
the timing models agree with flat timing within 2.4 ps at SS and FF
(doc/integration.rst). `signoff run signoff/snaefell_iqc.toml --release`
was then run once on that build; its verdict is in `runs/r15-release.rst`.
The block was released not signed off, with run 15's three misses (slew,
V1.S.2 and insertion delay) open in its `signoff/pending`; runs after the
release have not been released. The views are rebuilt from a clean checkout of the
release commit by `make views` (which builds the block first), into
build/flow/views.

## Open items

- **Clock insertion delay** (own check, failed): 355.2 ps in run 19 (commit 6c0f44f) against
  350 ps, at `u_network.u_output.entry[24].value_q_reg[2]/CLK`; the trunk
  from the corner pin to the root at the centre of the sinks' extent takes
  100 ps. Attempts: taps of 6 drivers (run 14, commit a3b94bf, 351.6 ps),
  taps of 8 (runs 15 and 16, 362.7 and 361.5 ps), crowded tree nodes split
  (run 17, commit a240687, 355.2 ps, skew 69.3 to 57.6 ps), and the root 40 um west
  (run 18, commit a194b10: 337.2 ps and skew 67.5 ps, every own check
  passing, but 14 slew pins left by its ECO; run 20 at commit 6f26c8e, a
  second ECO round restarted on run 18's database, left 5 slew pins (worst 325.7 ps) and an unbuffered scan_in[0]). The
  landed flow keeps the root at the centre, so the item stays in
  `signoff/pending` with run 19's figure. What closes it is known: the
  root 40 um west, with a slew repair that does not lengthen the nets
  that the ECO routes again (`runs/r17-closure.rst`).
- **No buffer after the scan_in ports** (flow defect, found in run 20, commit 6f26c8e):
  each chain's first SI pin hangs on its `scan_in` port net, while each
  `scan_out` gets a buffer (`flow/scan.tcl`). Sign-off's port_buffers
  check passes only where hold repair happens to put a buffer there, as it
  did on every `scan_in` in run 19; in runs 18 and 20 `scan_in[0]` had
  none. A buffer after each `scan_in` port is the fix; it has not been
  made or run.
- The ECO's slew step buffers load pins within 10% of the limit. At 15% a
  trial on run 16's database stopped in the route with DRT-1231 (no
  access point for a scan-enable pin beside a new buffer); the router's
  error is not handled by the flow.
- V1 corner spacing (V1.S.2) is repaired in the ECO by the project's own
  pair finder (`flow/cut_spacing.tcl`), which applies the 23 nm rule only;
  V1.S.3 and V1.S.4 (30 and 27 nm without end-caps) are left to sign-off,
  whose deck reads the 1,083 V1.S.4 markers in the windows drawn as a class
  that stock blocks break too.
- The design is above the specification's estimate of 47,000 placed cells
  even at `MIRROR_TAPS` = 1 (block specification, Section 12): 53,971
  synthesized and 60,316 routed.
- Hold buffers: 703 in run 14's final block (commit a3b94bf) against about
  4,950 in run 12 (commit 56c7367); 232 of them on shift paths between
  flops of the same leaf or tap were not read one by one
  (`runs/r14-closure.rst`, Section 2.6). Runs 17 to 19 were not broken
  down again.
- Five mutants survive the sign-off draw (numbers 5, 28, 95, 99 and 108 at
  iqc_coef.sv:78 and :261, iqc_window.sv:135 and iqc_scheduler.sv:245 and
  :756). None changed any output in any cycle of the 12 bench runs, none is
  proved equivalent (`make mutant-proofs` ended undecided), and checks of
  internal behaviour that caught 108 and 99 in a trial bench are refused by
  the design check (bench/inside) or cannot reach the renamed nets of the
  mutants' netlist (`runs/mutants.rst`). Three different attempts failed;
  they stay listed.
- Release 1.0's views are run 15's; the block of run 19 has no released
  views (its views passed all 14 checks in the run, pass, 14 of 14 view checks).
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
the tools. A whole `make signoff` from a clean checkout takes about two
hours on 8 threads and about 15 GB of memory in detailed routing.

| command | what it does |
|---|---|
| `make ci` | model tests; signoff's lock, design, bench, coverage and mutants checks; beside them the flow through global placement with its gates, the own floorplan and scan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan swap, placement, scan stitching and repair |
| `make checks` | the own floorplan and scan checks on the placed database |
| `make cts`, `grt`, `route`, `eco`, `finish` | trunk, quadrant clock tree and repair; global route and repair at global route; detailed route; extraction in a session of its own and the timing ECO with incremental routing; fill, DEF, GDS, netlist and picture |
| `make views` | GDS, abstract LEF, Liberty at SS, TT and FF (one session a corner), netlist, SPEF, functional and shift SDC and slice sites in build/flow/views, then one check of each view: LEF pins against the database, model arcs, netlist, sites, SPEF, SDC, GDS, and the model's port slacks against flat timing at SS (setup) and FF (hold) |
| `make signoff` | the whole flow to GDS, the own checks on the final block (utilization, SLVT share, pins, macros, layers, chains, clock insertion and skew, slice sites, scan shift and four-state reset simulations), the views, and the whole `signoff run`; it fails if any of them fails. `SIGNOFF_FLAGS=--record` records the figures in runs/signoff.csv |
| `make mutant-proofs` | equivalence proofs of the surviving mutants against the RTL, one miter each, undecided ones reported as such |
| `python3 model/make_cases.py` | regenerates the bench vectors in tests/cases |
| `python3 -m pytest -q model` | the model's own tests |

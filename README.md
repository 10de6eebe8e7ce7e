# Snaefell-IQC

Snaefell-IQC is the frequency-domain IQ-imbalance and carrier-offset
compensator of a Wi-Fi 7 access-point SoC. It corrects the 4096-point FFT
output of two 320 MHz receive chains at one tone per cycle. A shared tap
network adds two adjacent-tone taps and a band of mirror taps to every tone,
with one set of taps per 64-tone group and chain, and a block LMS trains the
mirror taps from pairs of rotated training symbols. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps), with eight 256x256 symbol-buffer SRAMs and
two 64x256 coefficient SRAMs, at `MIRROR_TAPS` = 1.

![Final layout, run 15](runs/final.png)

*Final layout of run 15 (clean clone, commit fef5b7c): symbol-buffer
stacks in the west, their read-register columns (red) in the channels, the
tap network in the east, coefficient SRAMs at the north-east and south-east
corners. Blue cells are flops, green logic.*

**The block is not signed off.** Run 15 is one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit fef5b7c with an empty
build folder (`runs/r15-release.rst`). Its `signoff run` ended `SIGNOFF
FAIL: 26 passed; failed: electrical; open: drc`. Setup, hold, clocks, IR
drop, routing and LVS pass. Three pins exceed the 320 ps slew limit at SS
(worst 361.9 ps), four V1.S.2 markers stand at the pin access of the
ICGx8DC clock gates, and the own clock check reads 362.7 ps of insertion
delay against 350 ps. Every other own script passes. Each miss stands in
`signoff/pending` with its figure and cause. Run 16 (commit d511122: the 160 nm clock rule at 80 nm spacing, slew
buffers halfway to the far load) did worse: 8 router markers beside the wide
clock nets and insertion 361.5 ps (`runs/r15-release.rst`, Section 4). The
landed flow goes back to taps of 6 drivers, as in run 14 (commit a3b94bf, 351.6 ps); that
flow has not been run as a whole.

## Targets and results

The table holds the specification's targets against what run 15 measured
(`runs/r15-release.rst`, figures of `signoff run` in `runs/signoff.csv`).

| target | limit | measured | source |
|---|---|---|---|
| throughput | 1.06 Gtones/s at least | 1.0627 Gtones/s | signoff bench, workload run |
| latency, last tone in to first tone out | 17 cycles at most | 15 cycles | signoff bench |
| bench on RTL, synthesized and final netlist | all pass | pass (bench 15 of 15 items, gatesim 24 of 24) | signoff bench, gatesim |
| coverage, lines and branches | 90% each | 99.76% lines, 98.84% branches | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 | 93.3% of 30, 85% of 20 (survivors 5, 28, 95, 99 and 108, none proved or killed) | signoff mutants |
| equivalence, final netlist to synthesis and to RTL | proved | pass (equiv 6 of 6, rtl 7 of 7; 5 of 31,002 RTL points by random cycles) | signoff equiv, rtl |
| placed cells | about 47,000 (estimate) | 60,252 routed, 53,971 synthesized | signoff placement, size |
| setup slack, SS, 5% OCV, extracted | 0 | +19.4 ps | signoff slack |
| hold slack, FF | 0 | +8.6 ps | signoff slack |
| clock insertion delay at SS | 350 ps at most | 362.7 ps (fail) | own clock check |
| clock skew at SS | 80 ps at most | 67.5 ps | own clock check |
| clock-pin slew at TT | 60 ps at most | 39.4 ps | signoff clocks |
| static IR drop | 3% per rail | 1.85% (12.97 mV) | signoff ir |
| signal slew, capacitance | Liberty and SDC limits | 3 pins over 320 ps at SS, 1 at TT (fail) | signoff electrical |
| routing, DRC, LVS | clean | routing 0 markers, DRC 4 V1.S.2 in the 139 windows drawn (open), LVS pass | signoff routing, drc, lvs |
| utilization | 54% at start | 53.56% at the floorplan, 56.96% placed and routed | own check |
| outline | 1.6:1, long side east-west | 321.408 x 200.880 um die, 64,564.4 um2, 1.600:1 | signoff goals |
| SLVT share | 28% of cells at most | 12.3% | own check |
| pin sides, macros, layers, scan chains | as planned | pass: 95 pins, 10 macros, signals on M1 to M7, 9,379 flops on 8 chains | own checks |
| slice registers within 1 um of their sites | every one | pass | own slice check |
| scan shift through every chain, final netlist | no error | pass, 8 chains of 1,172 and 1,173, 0 of 525 bits wrong | own scan shift simulation |
| control outputs known after reset, four-state | every edge | pass on the synthesized and final netlists | own reset simulation |
| hand-off views | each checked | pass, 14 of 14 view checks | `make views` |
| power at 941 ps, workload | not limited | 68.2 mW | signoff power |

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
The block is released not signed off, with the three misses above open in
`signoff/pending`. The views are rebuilt from a clean checkout of the
release commit by `make views` (which builds the block first), into
build/flow/views.

## Open items

- **Signal slew** (electrical, failed): 3 pins over 320 ps at SS, worst
  361.9 ps on `wire29876/A`, on nets that the router took longer than
  global route planned. With the ECO's buffer halfway to the far load (run
  16) one pin remained, at 320.7 ps.
- **DRC** (open): 4 V1.S.2 markers, each at the pin access of an
  `ICGx8DC_ASAP7_75t_SL` gate beside a cell of the next row. The router's
  technology LEF has no such rule. No fix has been tried (`runs/r14-closure.rst`).
- **Clock insertion delay** (own check, failed): 354.7 ps in run 12, 351.6 ps
  in run 14 (commit a3b94bf: taps of 6 drivers, 160 nm rule at 64 nm spacing), 362.7 ps in
  run 15 and 361.5 ps in run 16 (taps of 8 drivers), against 350 ps. The
  latest registers are the gated ones of the dense estimator region; the
  tree runs nine buffer stages from the pin. Three tree versions were also
  compared at the tree stage (`runs/r14-closure.rst`, Section 2.4), and the
  estimate there ranked them differently from the extraction. Three
  attempts have missed; the item stays pending with run 14's 351.6 ps as
  the best figure.
- **Wide clock rule**: 160 nm at 64 nm spacing met the LEF's 72 nm rule once
  (run 14), and at 80 nm spacing eight router markers appeared beside it
  (run 16). The landed flow keeps 80 nm, which has to be settled in the next
  run.
- The design is above the specification's estimate of 47,000 placed cells
  even at `MIRROR_TAPS` = 1 (block specification, Section 12): 53,971
  synthesized and 60,252 routed.
- Hold buffers: 703 in run 14's final block (commit a3b94bf) against about 4,950 in run 12 (commit 56c7367);
  232 of them on shift paths between flops of the same leaf or tap were not
  read one by one (`runs/r14-closure.rst`, Section 2.6).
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

# Snaefell-IQC

Snaefell-IQC is the frequency-domain IQ-imbalance and carrier-offset
compensator of a Wi-Fi 7 access-point SoC. It corrects the 4096-point FFT
output of two 320 MHz receive chains at one tone per cycle. A shared tap
network adds two adjacent-tone taps and a band of mirror taps to every tone,
with one set of taps per 64-tone group and chain, and a block LMS trains the
mirror taps from pairs of rotated training symbols. The block is built flat
in ASAP7 at 1.0625 GHz (941 ps), with eight 256x256 symbol-buffer SRAMs and
two 64x256 coefficient SRAMs, at `MIRROR_TAPS` = 1.

![Final layout, run 11](runs/final.png)

*Final layout of run 11 (clean clone, flow of commit ad8e7b0): symbol-buffer
stacks in the west, their read-register columns (red) in the channels, the
tap network in the east, coefficient SRAMs at the north-east and south-east
corners. Blue cells are flops, green logic.*

**The block is not signed off.** Run 12 (clean clone, flow of commit 56c7367, `runs/r12-routed.rst`) is the latest routed block: own quadrant clock tree, ECO applied. Its whole `signoff run` ended `SIGNOFF FAIL: 23 passed; failed: drc; open: ir, slack, clocks, electrical`. Setup misses by 13.9 ps on 8 endpoints, hold passes, clock insertion delay is 354.7 ps against 350 ps (skew 63.3 ps meets 80 ps), 14 clock pins exceed 60 ps slew at TT, static drop on VSS is 3.66%, 16 pins exceed the signal slew limit, and DRC fails on M6.W.3/M7.W.3 markers from the clock tree's double-width rule and 3 V1.S.2 markers. Each miss stands in `signoff/pending` with its figure. The table below still holds run 11's figures where run 12 is not stated here; `runs/signoff.csv` holds run 12's.

## Targets and results

The table holds the specification's targets against what has been measured.
Every figure comes from run 11 (`runs/r11-routed.rst`). Its build started
empty in a clean clone at commit 2132468, and the clone was pulled forward
to ad8e7b0 before each stage whose script had changed, so every stage ran
from a committed script under make. After the final database the own
checks and views ran as `make -k final-checks own-checks views`, and the
whole run as `signoff run signoff/snaefell_iqc.toml -j 8 --record` (the
command that `make signoff` runs last), started by hand beside them to save
an hour. One uninterrupted `make signoff` has not been made yet.

| target | limit | measured | source |
|---|---|---|---|
| throughput | 1.06 Gtones/s at least | 1.0627 Gtones/s | signoff bench, workload run |
| latency, last tone in to first tone out | 17 cycles at most | 15 cycles | signoff bench |
| bench on RTL, synthesized and final netlist | all pass | pass (bench 15 of 15 items, gatesim 24 of 24) | signoff bench, gatesim |
| coverage, lines and branches | 90% each | 99.76% lines, 98.84% branches | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 | 93.3% of 30, 85% of 20 (survivors 5, 28, 95, 99 and 108, none proved) | signoff mutants, `build/signoff/mutants` on 22 December 2026 at commit f71f71c |
| equivalence, final netlist to synthesis and to RTL | proved | pass (5 of 30,892 RTL points by 20,000 random cycles) | signoff equiv, rtl |
| placed cells | about 47,000 (estimate) | 62,291 routed, 53,251 synthesized | run 11, block specification Section 12 |
| setup slack, SS, 5% OCV, extracted | 0 | -45.2 ps, 3 of 21,379 endpoints | signoff slack |
| hold slack, FF | 0 | -12.4 ps, 78 endpoints | signoff slack |
| clock insertion delay at SS | 350 ps at most | 477.9 ps | own clock check |
| clock skew at SS | 80 ps at most | 166.3 ps | own clock check |
| clock-pin slew at TT | 60 ps at most | 239 ps on 1,300 of 9,340 pins | signoff clocks |
| static IR drop | 3% per rail | VDD 3.17% (22.2 mV) | signoff ir |
| routing, DRC, LVS | clean | routing 0 markers, DRC 0 in the 139 windows drawn (of 693), LVS pass | signoff routing, drc, lvs |
| utilization | 54% at start | 53.47% at the floorplan, 56.28% routed (fill left out) | own check |
| outline | 1.6:1, long side east-west | 321.408 x 200.880 um die, 64,564.4 um2, 1.600:1 | floorplan report |
| SLVT share | 28% of cells at most | 9.2% | own check |
| pin sides, macros, layers, scan chains | as planned | pass: 95 pins, 10 macros, signals on M1 to M7, 9,340 flops on 8 chains | own checks |
| slice registers within 1 um of their sites | every one | pass | own slice check |
| scan shift through every chain, final netlist | no error | pass, 8 chains of 1,167 and 1,168, 0 of 524 bits wrong | own scan shift simulation |
| control outputs known after reset, four-state | every edge | pass on the synthesized and final netlists | own reset simulation |
| power at 941 ps, workload | not limited | 58.7 mW | signoff power |

## RTL freeze and outline

The RTL is frozen at commit a142dbc, the last change to `rtl/`. Later RTL
changes need a reason from a report, a review or a failing test, named in
the commit. The outline is the one that the frozen synthesis gives at 54%
starting utilization, counted as (standard cells + macros) / core:
7,871.3 um2 of cells (flops at their scan twin) and 25,456.2 um2 of macros
on a core of 317.088 x 196.560 um (53.47%), in a die of 321.408 x
200.880 um, die_area_um2 = 64,564.4 (doc/plan.rst, Section 7.1).

## Open items

- **ECO held back.** The ECO stage (`flow/eco.tcl`) repaired run 11's routed
  block (228 cells added, 3 resized), but its detailed route after
  `global_route -end_incremental` routed every net again over the existing
  wires and stood at 1,019,812 violations in its first pass. It was stopped,
  and the stage now passes the routed database on unchanged
  (`eco_apply 0`). The setup, hold and slew misses wait for it.
- **Clock tree.** Insertion delay 477.9 ps and skew 166.3 ps at SS against
  350 ps and 80 ps. Nine tree trials are in `runs/r10-clock-tree.rst`.
  Gated registers arrive 50 to 170 ps after ungated ones, and the read ports
  in the west channels lie 150 to 250 um of tree from the centroid root. The
  registers on the unbuffered clock-gate clones see 239 ps of clock slew at
  TT. Not tried yet: a hand-built H-tree with the gates at one level.
- **IR drop** on VDD is 3.17% (22.2 mV) against 3%; the mesh needs more M8 and M9
  straps over the tap network.
- The trunk and SRAM clock nets are named like their buffers; the finish
  stage renames them for the netlist, and the clock-tree stage should name
  them apart at its next rebuild.
- The design is above the specification's estimate of 47,000 placed cells
  even at `MIRROR_TAPS` = 1 (block specification, Section 12).
- Five mutants survive the sign-off draw of 22 December 2026 (mutants run
  in `build/signoff/mutants` at commit f71f71c, 230 s, numbers 5, 28, 95,
  99 and 108 at iqc_coef.sv:78 and :261, iqc_window.sv:135 and
  iqc_scheduler.sv:245 and :756). They are the five of the earlier
  mutants runs. None of them changed any output in any cycle of the 12 bench
  runs, and none is proved equivalent. The formal runs of
  `make mutant-proofs` ended undecided, and mutant 28 moves two
  symbol-buffer reads, which a proof with the SRAMs cut out counts as a
  change (run record "Surviving mutants and their proofs", Section 4).
  Checks of internal behaviour were tried for 99 and 108 in a trial
  testbench. A checker bound to the mirror window's clock gate catches 108
  (control 90% of 20 in that trial), and a checker of the coefficient
  write-back group fails on 99 written into the RTL. The design check
  refuses both (bench/inside), and the mutants check simulates a flattened
  netlist with renamed internal nets, so neither went into the bench.
  Mutant 95 changes no register at all and has no property (same record,
  Section 6). The draw passes both bars with the five.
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
the tools. A whole `make signoff` from a clean checkout takes about three
hours on 8 threads and about 30 GB of memory in detailed routing.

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

.. ===========================================================================
.. r14-closure.rst  Run record: closure of run 12's misses by class
.. ===========================================================================

=====================================================
Run 14: run 12's misses fixed at their causes
=====================================================

1 Run
=====

Run 14 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit a3b94bf with an empty build folder, on 8 threads. Two
earlier starts of it were stopped in placement: one to add the tie-cell fix
below, and one that stopped on EST-0104 (tie cells repaired after the
placement parasitics were estimated). Stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 370 s
     - 377 tie cells; -2.3 ps at placement
   * - clock tree
     - 148 s
     - +1.9 ps setup, +6.4 ps hold (estimate), 295 hold buffers
   * - global route and repair
     - 1,458 s
     - no overflow; -37.5 ps setup, +14.5 ps hold, 60,060 cells
   * - detailed route
     - 1,701 s
     - 0 violations, 14.7 GB peak
   * - extraction and ECO
     - 1,004 s
     - start -26.0 ps, -7.0 ps, 58 slew pins; 79 cells added, 19 resized;
       end +20.4 ps, +8.2 ps, 8 slew pins
   * - finish
     - 159 s
     - 60,139 cells

The whole sign-off run ended as follows:

.. code-block:: text

   SIGNOFF FAIL snaefell_iqc (not signed off): 22 passed; failed: routing,
   ir, slack, clocks; open: drc, electrical

Slack, clocks and ir failed only because their pending rows of run 12 no
longer had anything to cover (``nothing fails under the pending row``): all
three passed. The classes are taken one by one below.

2 Classes
=========

2.1 DRC
-------

Run 12's 62 M6.W.3 and 4 M7.W.3 markers came from the clock rule of twice
the minimum width: the deck allows only odd multiples of 32 nm on M6 and M7
(``M6.W.3 : M6 vertical width may not be an even integer multiple of its
minimum width``). Run 14 took 160 nm, the first wide width of the technology
LEF's width table, and both rules are clean. Its extraction gave the 160 nm
trunk 13.3 ohm/um, close to the kit's estimate for the minimum width
(11.9 ohm/um). Runs 15 (minimum width) and 16 (160 nm) both came out about
11 ps slower than run 14 with taps of 8 drivers, so the width's share is
not resolved by these runs (``r15-release.rst``). The rule also met a neighbour at the rule's 64 nm where the LEF wants 72 nm beside a
wire wider than 33 nm:

.. code-block:: text

   fail rules/Metal_Spacing/M6: 1 ... clkbuf_h2_32_net and net36567 at 44.344 78.064 um

Run 15 kept the minimum width at twice the spacing; the 160 nm rule is back
at 80 nm spacing from commit d511122.

The three V1.S.2 markers (``Min. corner-to-corner spacing between two V1
instances, both with a 5 nm M2 end-cap``) remain, in other places than in
run 12. Each lies at the pin access of an ``ICGx8DC_ASAP7_75t_SL`` gate clone
under or over a cell of the next row (41.21, 65.51 um beside
``g_port[1].u_port.u_read_gate.u_icg_clone_14``; 268.44, 68.21 and 307.97,
76.31 um between estimator gates stacked in adjacent rows). The router's
technology LEF has no such rule, and stock blocks use few of these gates.
No fix has been tried; the item stays pending.

2.2 Electrical
--------------

The 1.6 ns slew of runs 11 and 12 on ``u_scheduler.stage_reg[22]/D`` and the
rotation's partial-product bits came from the tie net. Synthesis maps every
constant to one ``TIELOx1``, which drove 368 unused write-data bits of both
coefficient macros and five constant flop inputs across the die, and
repair_design leaves a tie net alone. Placement now gives each load a tie
cell of its own (``repair_tie_fanout``: 373 low, 4 high), and no pin is near
that figure any more. Of the 58 slew pins at the start of the ECO, 8 on three
nets remained (worst 492 ps on ``_61630_/A``, against 320 ps). The router
had taken these nets two to four times their length (33 fF on a 41 um net
driven by the slice register ``g_port[7].u_port.read_data_reg[135]``), and
repair_design, which judges a routed net by wire load once the extraction is
read, did not see them. The ECO now puts a ``BUFx6f`` beside the driver of
every net still over the limit after repair, which on run 14's final
database gives 3 buffers on those 3 nets.

2.3 Setup
---------

Each read port keeps its own copy of the scheduler's tone indexes (RTL
commit 6635c0a), so the index wire across the band is a register stage of
its own. Run 12's worst path (-13.9 ps, ``forward_index_reg`` to the
``forward_tone`` registers) is gone. The worst path after global route was
a new one, -37.5 ps from port 5's read-select register through a repair
buffer that legalization had moved 55 um to the south edge; the ECO, with a
setup margin of 20 ps, took setup at SS to +20.4 ps.

2.4 Clock tree
--------------

``scripts/clock_check.tcl`` on the final database, extracted, at SS:

.. code-block:: text

   earliest arrival              282.3 ps  u_input.g_assembly[6].slot_tone_reg[8]/CLK
   latest register               351.6 ps  u_network.u_estimator.entry[56].value_q_reg[0]/CLK
   insertion delay               351.6 ps  u_network.u_estimator.entry[56].value_q_reg[0]/CLK
   skew                           69.3 ps
   FAIL clock: insertion delay 351.6 ps over 350 ps (extracted)

The trunk is now one ``BUFx24`` stage before the root, the pin reaching the
root at 134.5 ps against 139.1 ps in run 12. The wide rule gave the
255 um of wire 13.3 ohm/um in extraction, and 88.5 ps remain between the
two trunk buffers. The latest registers are gated ones in the dense
estimator region. Clock-pin slew at TT is 38.1 ps (60 ps limit) with gate
clones of at most 12 registers over 30 um; sign-off's clocks item passes.
Three versions of the lower tree were tried at the tree stage on this
placement (estimate, which reads about 12 ps above the extraction):

.. list-table::
   :header-rows: 1

   * - version
     - insertion (ps)
     - skew (ps)
   * - run 14: taps of at most 6 drivers
     - 363.8
     - 65.8
   * - no tap level, last buffers at most 16 drivers
     - 359.3
     - 83.3
   * - taps of at most 6 drivers, crowded boxes split at 12 taps
     - 364.5
     - 66.5
   * - taps of at most 8 drivers
     - 360.8
     - 62.9

The last is in the next run.

2.5 Static IR drop
------------------

Run 12 dropped 3.66% on VSS in a channel at the north edge. The thin M1 and
M2 rails reach the grid only through the M5 stitches, then 10.8 um apart for
each rail. At 5.4 um, run 14 drops 1.853% (12.97 mV), and the item passes.
An OpenROAD analysis of the working tree's placement with the placer's
default activity read 3.10% and 3.23% (VDD, VSS) with the old stitches and
1.67% and 1.47% with the new ones.

2.6 Hold buffers
----------------

``scripts/hold_buffers.tcl`` counts the buffers that hold repair inserted
(named ``hold*``) by the path they sit on: a scan shift path (the string
ends on an SI pin), a functional one or a macro input, and whether launch
and capture register hang on the same leaf driver, under the same tap, or on
other branches (``-`` where the launch is a port or a macro). With the
chains stitched by location (run 13a), 2,269 of the tree stage's 2,476 hold
buffers were on shift paths between flops of different branches. The
chains are now stitched again after the tree, leaf by leaf and tap by tap,
and run 14 counts these at the tree stage and on the final database:

.. code-block:: text

   class        branch        tree stage   final
   functional   -                    141     145
   functional   other branch          62     148
   macro        other branch           1       1
   scan shift   -                     18      32
   scan shift   other branch          70     145
   scan shift   same leaf              0      50
   scan shift   same tap               3     182
   total                             295     703

Run 12 had about 4,950 (2,445 at the tree stage and 2,500 at global route).
Of the 703, 409 are on shift paths, 232 of them between flops on the same
leaf or tap, where skew is small; those paths were not read one by one, and
the likely cause, the flow's hold margins (10 ps at the tree, 15 ps at
global route, 8 ps in the ECO) against the short clock-to-output of
``SDFHx1`` at FF, is not confirmed. The functional ones are mostly on paths
between branches and from the input ports.

3 Figures
=========

.. list-table::
   :header-rows: 1

   * - item
     - run 12
     - run 14
   * - setup at SS (sign-off)
     - -13.9 ps
     - +20.4 ps
   * - hold at FF (sign-off)
     - +8.3 ps
     - +8.2 ps
   * - slew pins over the limit at SS
     - 16, worst 1.61 ns
     - 8, worst 492 ps
   * - clock insertion, skew (own check)
     - 354.7 ps, 63.3 ps
     - 351.6 ps, 69.3 ps
   * - clock-pin slew at TT
     - 69.5 ps on 14 pins
     - 38.1 ps
   * - static drop
     - VSS 3.66%
     - 1.853%
   * - DRC markers beyond stock blocks
     - 69
     - 3 (V1.S.2)
   * - router's checker
     - 0
     - 1 (M6 spacing)
   * - cells, cell area
     - 63,350, 9,921 um2
     - 60,139, 9,852 um2
   * - power
     - 65.7 mW
     - 68.9 mW

The hand-off views of the current flow (commit 553518b) were built from run
14's final database in a scratch folder, one session a corner, and every view
check passed, the timing models within 2.4 ps of flat timing at SS and FF.

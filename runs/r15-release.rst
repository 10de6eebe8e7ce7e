.. ===========================================================================
.. r15-release.rst  Run record: the release run, commit fef5b7c
.. ===========================================================================

=====================================================
Run 15: one make signoff, views and release verdict
=====================================================

1 Run
=====

Run 15 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit fef5b7c with an empty build folder, on 8 threads,
with ``make views`` in it. It differs from run 14 in three ways: the clock
rule at the minimum width and twice the spacing (in place of 160 nm), taps
of at most 8 drivers (in place of 6), and a buffer beside the driver of each
net still over the slew limit after the ECO's repair. A first start at
5919734 was stopped after 12 minutes, because its pending rows were those
of run 12. Stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to clock tree
     - 453 s
     - -0.1 ps setup, +6.4 ps hold at the tree (estimate)
   * - global route and repair
     - 1,434 s
     - no overflow; -5.6 ps setup, +11.7 ps hold, 60,223 cells
   * - detailed route
     - 1,413 s
     - 0 violations
   * - extraction and ECO
     - 1,059 s
     - start -1.1 ps, -1.4 ps, 47 slew pins; 4 slew buffers on 6 nets,
       29 cells added and 16 resized in all; end +21.3 ps, +9.7 ps, 3 slew
       pins
   * - finish, own checks, views, sign-off
     - about 50 minutes
     -

2 Results
=========

.. code-block:: text

   SIGNOFF FAIL snaefell_iqc (not signed off): 26 passed; failed: electrical;
   open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail slew/func/SS: 3 pins over; worst wire29876/A 0.3619 ns (at most 0.32),
   wire29811/A 0.3426 ns (at most 0.32)
   fail rule/V1.S.2: 4 of 'Min. corner-to-corner spacing between two V1
   instances ...' at (291.60, 84.95), (268.44, 68.21), (307.97, 76.31) and 1 more

   FAIL clock: insertion delay 362.7 ps over 350 ps (extracted)

Slack (+19.4 ps at SS, +8.6 ps at FF), clocks (39.4 ps of clock-pin slew at
TT), ir (1.85%), routing and lvs pass. Every other own script passes, and
all 14 view checks pass. The electrical row had been dropped from
``signoff/pending`` before the run on the strength of the ECO's new slew
buffers, so the run fails rather than stands open.

Every arrival came about 12 ps later than in run 14 (earliest 295.2 ps
against 282.3 ps, latest 362.7 ps against 351.6 ps). This was first put down
to the minimum-width clock rule, and commit d511122 restored the 160 nm rule
at 80 nm spacing. Run 16 ran that commit and read 293.8 ps and 361.5 ps, so
the rule's width is not the cause; the change that runs 15 and 16 share
against run 14 is the taps of 8 drivers, which the tree-stage estimate had
shown 3 ps faster and the extraction shows about 11 ps slower. The three
slew pins sit on long nets where a buffer beside
the driver does not split the wire; commit d511122 places the buffer
halfway to the farthest load over the limit; run 16's ECO ended with one
slew pin in the flow's own count.

.. list-table::
   :header-rows: 1

   * - item
     - run 14
     - run 15
   * - setup at SS, hold at FF
     - +20.4 ps, +8.2 ps
     - +19.4 ps, +8.6 ps
   * - slew pins at SS
     - 8
     - 3
   * - insertion, skew (own check)
     - 351.6 ps, 69.3 ps
     - 362.7 ps, 67.5 ps
   * - V1.S.2, other rules
     - 3, 1 M6 spacing (router)
     - 4, none
   * - static drop
     - 1.853%
     - 1.852%
   * - cells, cell area
     - 60,139, 9,852 um2
     - 60,252, 9,850 um2
   * - power
     - 68.9 mW
     - 68.2 mW

3 Release verdict
=================

``signoff run signoff/snaefell_iqc.toml --release -j 6 --out
build/signoff/release`` was run once on run 15's build after its sign-off
run:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 575 s
   FAIL  drc          3 of 4 items passed, 1591 s
   SIGNOFF FAIL snaefell_iqc (not signed off): 27 passed; failed: drc,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the open V1.S.2 item fails as well, with the same
four markers, and the slew item fails as in the sign-off run. Every other
check passed. Release 1.0 is therefore the released hand-off set of a block
that is not signed off.

4 Run 16
========

Run 16 ran commit d511122 (the 160 nm clock rule at 80 nm spacing, the
ECO's slew buffers halfway to the far load) by one ``make signoff`` from a
clean clone. Global route ended at -171 ps, which the ECO took to +16.6 ps
setup and +8.2 ps hold with one slew pin left in the flow's count. Sign-off,
read while its last checks (rtl and the remaining ones) were still running,
passed slack, clocks and ir and failed:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst g_port[7].u_port.read_data_reg[58]/SI 0.3207 ns
   fail rules/Metal_Spacing/M7: 4 ... clk_trunk_1_net and eco_slew_6_net36789 at 169.776 59.472 um ...
   fail rules/Metal_Spacing/M6: 2, Corner_Spacing/M6: 1, Lef58SpacingEndOfLine/M6: 1
   fail rule/V1.S.2: 4
   FAIL clock: insertion delay 361.5 ps over 350 ps (extracted)

The router's checker finds 8 markers between the wide clock nets and
signal nets, two of them against nets that the ECO routed again, which run
14's 64 nm spacing gave once and run 15's minimum width never. Insertion is
as in run 15, so taps of 8 drivers, common to both, cost the 11 ps. The
flow at the landed commit goes back to taps of 6 drivers; it has not been
run as a whole.

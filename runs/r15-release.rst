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

The minimum-width clock rule made every arrival about 13 ps later than in
run 14 (earliest 295.2 ps against 282.3 ps, latest 362.7 ps against
351.6 ps). Run 14's record had read the 160 nm trunk's 13.3 ohm/um as the
minimum width's resistance, taking the kit's estimate for the minimum width
(11.9 ohm/um) as the extracted one; this comparison shows that the wide
rule does shorten the extracted tree. Commit d511122 restores it, at 80 nm
spacing. The three slew pins sit on long nets where a buffer beside
the driver does not split the wire; commit d511122 places the buffer
halfway to the farthest load over the limit. Run 16 runs that commit.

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

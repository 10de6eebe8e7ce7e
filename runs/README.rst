.. ===========================================================================
.. README.rst  Flow runs of snaefell_iqc
.. ===========================================================================

==============================
Snaefell-IQC flow runs
==============================

1 Runs
======

Every run below is a full-size run of the block at 941 ps, timed at SS
(0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, with scan flops and
clock gates in place. Up to run 9 the clock is ideal and slack comes from
OpenROAD's placement estimate. Run 10 has the clock tree and reads slack
from the global routes, and runs 11, 12, 14 and 15 are routed and timed by
sign-off (WNS and hold are sign-off's). Runs 1 to 6, 9, 10 and 13 were made
in the working tree during development and are identified by their time or
flow commit. Runs 7, 11, 12, 14 to 19, 21, 22, 26, 27 and 33 to 35 were made from
clean clones of the named commits; run 20 was restarted in a copy of run
18's build folder, run 32 in a copy of run 27's, and run 33's sign-off in a
copy of its own. Runs 23 to 25 and 28
to 31 are stage trials in working copies. Overflow figures for runs 7 and 9 come from
estimates with ten and three iterations, which had not converged. With 20
iterations the run 9 placement routes globally with no overflow
(``r10-clock-tree.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - cells
     - cell area (um2)
     - what it decided
   * - 1
     - first RTL, 14:20
     - global placement
     - -861.6
     - -1,570,278
     - +4.3
     - not run
     - 40,396
     - 5,654
     - scan_en, left free for hold repair, is unbuffered before repair, so
       global-placement slack is read only after repair_design
   * - 2
     - MIRROR_TAPS = 3, 15:23
     - global placement
     - -1,182.0
     - -4,632,856
     - -6.6
     - not run
     - 77,097
     - 10,763
     - MIRROR_TAPS = 3 gives 67,000 synthesized cells; the block moves to
       MIRROR_TAPS = 1 (Snaefell-IQC block specification, Section 12)
   * - 3
     - MIRROR_TAPS = 1, 15:36
     - global placement
     - -734.9
     - -466,739
     - -6.2
     - not run
     - 60,556
     - n/a
     - rotation multiply in one stage: record ``r03-rotation.rst``
   * - 4
     - three-stage rotation, 16:43
     - detailed placement
     - -98.4
     - -30,101
     - +19.2
     - not run
     - 55,610
     - 8,948
     - remaining paths spread over taps, sum, estimator and read selects
   * - 5
     - scheduler look-ahead, 17:03
     - detailed placement
     - -149.7
     - -70,301
     - +20.3
     - not run
     - 55,511
     - n/a
     - buffer chains on wide select nets: record ``r06-buffering.rst``
   * - 6
     - gain buffering, 17:33
     - detailed placement
     - -58.4
     - -1,338
     - +20.3
     - not run
     - 64,533
     - n/a
     - fanout trees recover 91 ps
   * - 7
     - commit bfb9f4e, clean clone
     - detailed placement
     - -24.9
     - -386
     - +20.3
     - 8,900
     - 64,751
     - 9,465
     - record ``r07-placed.rst``
   * - 9
     - working tree, flow of commit 24e5d49
     - detailed placement
     - -13.6
     - -353
     - +20.3
     - 133 (3 iterations)
     - 55,850
     - 8,977
     - gain buffering dropped: it added about 15,000 buffers and 23,075
       overflow for 10 ps of slack
   * - 8
     - commit bfb9f4e, on run 7
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - n/a
     - legalization after the tree did not finish in 25 minutes: record
       ``r08-clock-tree.rst``

   * - 10
     - commit 4547082, working tree, on run 9
     - clock tree, then global route and its repair
     - -10.6
     - -42
     - -1.1
     - 0
     - 62,291
     - 9,619
     - tree trials: record ``r10-clock-tree.rst``; the first global
       route read -319 ps on the write bus, which repair at global route
       fixed (592 buffers)

   * - 11
     - ``make signoff``, clean clone, commit 2132468 brought forward to
       7ced2d5 (``r11-routed.rst``)
     - routed, filled, whole sign-off run
     - -45.2
     - -50.3
     - -12.4 (FF)
     - 0
     - 62,291
     - 9,423
     - first routed block: 0 router violations, ECO held back; sign-off
       figures in ``signoff.csv``
   * - 12
     - clean clone, ``make route`` at db30761, ECO and finish at 56c7367
       (``r12-routed.rst``)
     - routed, ECO applied, whole sign-off run by hand
     - -13.9
     - not recorded
     - +8.3 (FF)
     - 0
     - 63,350
     - 9,921
     - quadrant tree: skew 63.3 ps meets 80 ps, insertion 354.7 ps; DRC
       fails on the twice-minimum clock rule (M6.W.3, M7.W.3)
   * - 13
     - working tree, RTL 6635c0a, three versions of the tree stage
       (``r13-tree.rst``)
     - clock tree (placement estimate)
     - +1.9
     - 0.0
     - +6.4
     - not run
     - 58,194
     - 9,837
     - one trunk stage on a 160 nm rule, lighter leaves; chains restitched
       by clock branch take the tree's hold buffers from 2,476 to 295
   * - 14
     - ``make signoff``, clean clone, commit a3b94bf (``r14-closure.rst``);
       two earlier starts stopped in placement
     - routed, ECO, whole sign-off run
     - +20.4
     - 0.0
     - +8.2 (FF)
     - 0
     - 60,139
     - 9,852
     - slack, clocks and ir pass; 8 slew pins on detoured nets, 3 V1.S.2 at
       ICGx8DC pin access, 1 M6 spacing marker beside the 160 nm clock
       rule, insertion 351.6 ps
   * - 15
     - ``make signoff``, clean clone, commit fef5b7c, with ``make views``
       (``r15-release.rst``); a first start at 5919734 stopped after 12
       minutes
     - routed, ECO, views, whole sign-off run, release run
     - +19.4
     - 0.0
     - +8.6 (FF)
     - 0
     - 60,252
     - 9,850
     - release 1.0: fails on 3 slew pins, 4 V1.S.2 open, insertion
       362.7 ps with the clock rule at the minimum width
   * - 16
     - ``make signoff``, clean clone, commit d511122 (``r15-release.rst``,
       Section 4)
     - routed, ECO, whole sign-off run (its last checks unread)
     - +16.6 (ECO)
     - not recorded
     - +8.2 (ECO)
     - 0
     - not recorded
     - not recorded
     - worse than run 15: slack, clocks and ir pass, but 8 router markers
       beside the 160 nm clock nets at 80 nm spacing, 1 slew pin at
       320.7 ps, insertion 361.5 ps; taps of 8 drivers, not the rule's
       width, made runs 15 and 16 slower than run 14
   * - 17
     - ``make signoff``, clean clone, commit a240687 (``r17-closure.rst``)
     - routed, ECO, whole sign-off run
     - +11.7
     - 0.0
     - +8.7 (FF)
     - 0
     - 60,316
     - 9,882
     - V1 pairs and slew pins repaired in the ECO, electrical and drc fail
       only on stale pending rows; tree nodes split, skew 57.6 ps, but
       insertion 355.2 ps in the output FIFO
   * - 18
     - ``make signoff``, clean clone, commit a194b10 (``r17-closure.rst``,
       Section 3); stopped in the views
     - routed, ECO, own checks
     - +18.9 (ECO)
     - 0.0
     - +8.5 (ECO)
     - 0
     - 60,304
     - not recorded
     - root 40 um west: insertion 337.2 ps and every own check pass, but
       14 slew pins on a scan-enable net after the ECO; sign-off not run
   * - 19
     - ``make signoff``, clean clone, commit 6c0f44f (``r17-closure.rst``,
       Section 5)
     - routed, ECO, views, whole sign-off run
     - +11.7
     - 0.0
     - +8.7 (FF)
     - 0
     - 60,316
     - 9,882
     - SIGNOFF PASS (28 passed); every own check passes but the insertion delay, 355.2 ps (pending); the same block as run 17
   * - 20
     - ``make signoff`` at commit 6f26c8e in a copy of run 18's build
       folder, restarted at the second ECO round (``r17-closure.rst``,
       Section 4)
     - second ECO round, finish, own checks, views, whole sign-off run
     - +19.3
     - 0.0
     - +9.2 (FF)
     - 0
     - 60,316
     - 9,894
     - root 40 um west with a second ECO round: insertion 337.3 ps passes, but electrical fails on 5 slew pins and on scan_in[0] without a port buffer
   * - 21
     - ``make signoff``, clean clone, commit 6f26c8e
     - started at 03:08 UTC beside runs 19 and 20, stopped in its first
       ECO round at the hand-over
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - an uninterrupted run of run 20's flow; stopped, no result
   * - 22
     - ``make signoff``, clean clone, commit 2279ad3 (``r22-release.rst``)
     - routed, ECO, own checks, views, whole sign-off run
     - +21.8
     - 0.0
     - +8.5 (FF)
     - 0
     - 60,603
     - 9,902
     - root 40 um west with the scan_in buffers, a 25% slew margin at
       global route and the ECO's wider margin on nets it routes again:
       SIGNOFF PASS (27 passed); every own check passes, insertion 331.9 ps and skew
       61.1 ps; the closing run of release 1.1
   * - 23
     - global-route stage only, working tree, the flow of commit 8c6ee86
       on the tree database of commit 2279ad3 (``r22-release.rst``,
       Section 3.3)
     - global route with a second repair
     - +14.1 (estimate)
     - 0.0
     - +15.0 (estimate)
     - 0
     - 60,679
     - not recorded
     - a second repair on the routed estimate takes the slew pins at the
       end of global route from 43 (up to 725 ps) to 3 (329.7 ps); not
       routed, not in the landed flow
   * - 24
     - tree stage only, six variants in working copies at 3 or 4 threads,
       on run 22's placement (``r24-tree.rst``)
     - clock tree and repair
     - +1.6 (c4, estimate)
     - 0.0
     - +7.4 (c4, estimate)
     - not run
     - 58,530 (c4)
     - 9,797 (c4)
     - ``BUFx12f`` taps and ``BUFx16f`` nodes with the root 20 um west read
       340.1 ps of insertion and 63.7 ps of skew at the tree estimate,
       against 347.6 and 64.0 ps for run 22's tree; taken into release 1.2
   * - 25
     - Vt recovery only, working copy, on run 22's final database
       (``r24-tree.rst``)
     - final database, swaps timed with its extraction
     - +15.0
     - 0.0
     - +8.5 (FF)
     - not run
     - 60,603
     - 9,902
     - 5,337 SLVT cells take their LVT twin in 836 s: SLVT 12.3% to 3.5%,
       standard-cell leakage -25% at SS and -29% at TT (Liberty averages);
       taken into the ECO
   * - 26
     - ``make signoff``, clean clone, commit 71fa854
     - stopped in placement
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - stopped by hand 8 minutes in, to take in the Vt recovery of run 25
   * - 27
     - ``make signoff``, clean clone, commit 03f988c (``r27-release.rst``)
     - routed, ECO, own checks, views, whole sign-off run
     - +15.0
     - 0.0
     - -0.3 (FF)
     - 0
     - 60,335
     - 9,827
     - the closing attempt of release 1.2: SIGNOFF FAIL (routing, drc,
       lvs, slack, electrical), every own check passes; 65.9 mW against
       68.9; the Vt recovery wrote the database after the ECO's extraction
       had dropped the router's patches, the ECO left 15 SE pins at up to
       337.1 ps, and a scan_in hold path misses by 0.3 ps
   * - 32
     - ``make signoff`` continued in a copy of run 27's build folder with
       commit 93c1753, from the ECO on (``r27-release.rst``, Section 4)
     - ECO, Vt recovery and slew round, own checks, views, whole sign-off
       run
     - +15.0
     - 0.0
     - -0.3 (FF)
     - 0
     - 60,336
     - 9,828
     - the ECO repeats run 27's; the slew round buffers 26 pins and leaves
       none, with no lost patch: SIGNOFF FAIL, 26 passed, only slack
       failing on the same scan_in hold path. A first
       pass with commit 4e8baa9 had stopped in the slew round's route on
       run 27's lost patches (checkConnectivity break, then a
       segmentation fault)
   * - 33
     - ``make finish``, clean clone, commit 3e1196b (latency repair and
       port-path hold margin), then ``make signoff`` at commit 85e108c in a
       copy of its build folder (``r33-release.rst``)
     - routed, ECO, Vt recovery, own checks, views, whole sign-off run
     - +7.7
     - 0.0
     - +7.2 (FF)
     - 0
     - 60,691
     - 9,865
     - the latency repair and the port-path margin lay out in 1 h 49 min:
       the hold miss is gone, every other check passes but slack (its
       pending row must go) and record (power 66.2 mW against run 22's
       68.9)
   * - 34
     - ``make signoff SIGNOFF_FLAGS=--record``, clean clone, commit 85e108c
     - stopped by hand after global route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - its pending list still held the row that run 33 showed to be passed
   * - 35
     - ``make signoff SIGNOFF_FLAGS=--record``, clean clone, commit 7b18bbf
       (``r33-release.rst``)
     - routed, ECO, Vt recovery, own checks, views, whole sign-off run
     - +7.7
     - 0.0
     - +7.2 (FF)
     - 0
     - 60,691
     - 9,865
     - the closing run of release 1.2: SIGNOFF PASS, 27 passed, every own check and all 14
       view checks pass; it repeats run 33 exactly (final DEF and netlist
       byte-identical)
   * - 28
     - first half of the global-route stage, working copy, on run 22's tree
       database (``r28-grt-study.rst``)
     - first global route, no repair
     - -325.2 (estimate)
     - not recorded
     - not recorded
     - 0
     - 58,545
     - 9,853
     - 392 of the 578 nets that the repair at global route buffers never
       exceed 320 ps once routed: the 25% margin meets a band that the
       tree stage leaves at 240 to 320 ps
   * - 29
     - tree stage, working copy, commit 03f988c with ``SDFHx2`` to
       ``SDFHx4`` allowed and a 25% slew margin (``r29-buffers.rst``)
     - tree stage, stopped by DPL-0033
     - not reached
     - not reached
     - not reached
     - not run
     - not recorded
     - not recorded
     - wider scan flops overlap their neighbours in the slice columns (190
       overlaps)
   * - 30
     - tree and global route, working copy, commit 03f988c with a 25% slew
       margin at the tree (``r29-buffers.rst``)
     - global route
     - +20.5 (estimate)
     - 0.0
     - +6.9 (estimate)
     - 0
     - 60,451
     - not recorded
     - half the buffers at global route (683), but 738 more at the tree:
       132 cells more than run 27
   * - 31
     - global route, then detailed route, working copy, commit 03f988c
       with a 15% slew margin at global route, on run 27's tree database
       (``r29-buffers.rst``)
     - detailed route, stopped by hand
     - -3.4 (global route, estimate)
     - -3.4 (global route)
     - +7.7 (global route)
     - 0
     - 59,857 (global route)
     - 9,975 (global route)
     - 462 cells fewer than run 27 at global route, 6 slew pins left to
       the ECO; stopped in detailed route to free the cores for run 32

2 Records
=========

The records of the runs that decided something are in this folder:
``r03-rotation.rst``, ``r06-buffering.rst``, ``r07-placed.rst``,
``r08-clock-tree.rst``, ``r10-clock-tree.rst``, ``r11-routed.rst``,
``r12-routed.rst``, ``r13-tree.rst``, ``r14-closure.rst`` (each class of run
12's misses), ``r15-release.rst``, ``r17-closure.rst`` (runs 17 to 21:
V1 spacing, ECO slew, the tree's crowded nodes and the root's position)
``r22-release.rst`` (the closing run of release 1.1, its hold buffers
and its release verdict), ``r24-tree.rst`` (run 22's power by unit, the
tree trials and the Vt recovery), ``r27-release.rst`` (the closing attempt
of release 1.2), ``r28-grt-study.rst`` (what the repair at global route
repairs, and the ECO's memory), ``r29-buffers.rst`` (three attempts at
fewer repair buffers) and ``r33-release.rst`` (the latency repair, laid out,
and the closing run of release 1.2).
``checks-bad-input.rst`` shows the own checks failing on planted faults.
``mutants.rst`` holds the surviving mutants of the sign-off draw and their
equivalence proofs.
The placed layout of run 7 is ``placed.png``, and the final layout of
run 35 is ``final.png`` (run 27's is ``r27-final.png``). ``signoff.csv``
holds the figures of the whole sign-off run of run 35, written by
``signoff run --record``.

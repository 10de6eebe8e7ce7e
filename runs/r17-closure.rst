.. ===========================================================================
.. r17-closure.rst  Run record: V1 spacing, slew and the tree's crowded nodes
.. ===========================================================================

============================================================
Runs 17 to 21: V1 spacing, ECO slew, crowded nodes, the root
============================================================

1 Trials before the run
=======================

Every figure in this section comes from a trial in a scratch build folder,
not from a whole run.

1.1 Clock tree
--------------

The tree stage of the flow at commit 8874a08 was run on one placement
(synthesis to detailed placement of that commit) with one change at a time,
and the insertion delay and skew read by ``scripts/clock_check.tcl`` on the
placement estimate (``CHECK_ESTIMATE=1``). The estimate read 363.8 ps for
run 14's tree, whose extraction read 351.6 ps, so only the differences
count.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
   * - taps of 6 drivers, one trunk stage (run 14, commit 8874a08)
     - 363.8
     - 65.8
   * - two trunk stages (``trunk_spacing`` 120 um)
     - 366.5
     - 65.8
   * - crowded nodes split, at most 8 loads a node
     - 355.1
     - 54.4
   * - the same, at most 6 loads a node
     - 362.0
     - 55.3
   * - the same with 8 loads, taps of 5 drivers
     - 360.3
     - 58.8

The latest registers of run 16 (extracted) sat behind a level-2 buffer
that drove 13 loads (52.8 fF, 42.1 ps slew, 49.5 ps), because the boxes
below it were crowded and each of their quadrant buffers hung on its net.
At the tree stage the same node drove 16 loads (73.7 fF, 55.2 ps). With
such a node split into buffers of at most 8 loads at its own level, the
latest path's level-2 stage reads 36.3 fF and the path 8.7 ps less. The
second trunk stage costs more in its buffer than it saves in the 217 um
wire (root reached at 145.5 ps against 141.7 ps), so the trunk keeps one
stage.

After run 17 had read 355.2 ps with the split tree, the root was moved west
along the band from the centre of the sinks' extent (x = 161 um), again on
the same placement and at the tree stage. The trunk from the first buffer
shortens from 217 um while the east half's branches lengthen:

.. list-table::
   :header-rows: 1

   * - root
     - insertion (ps)
     - skew (ps)
   * - at the centre (run 17)
     - 355.1
     - 54.4
   * - 20 um west
     - 350.7
     - 54.4
   * - 40 um west (x = 121 um)
     - 347.6
     - 64.0
   * - 60 um west
     - 346.1
     - 74.8
   * - 80 um west
     - 350.5
     - 85.0

40 um west stands where the design review's fix of DR-9 puts the root
(centre band near x = 120 um), keeps 16 ps of skew margin, and is taken.
A check of the port registers' arrivals against the mean on these
estimates (a scratch script, not sign-off's measure) read 37.6 ps at the
centre and 32.3 ps at 40 um west, so the port skew is not expected to grow.

1.2 ECO on run 16's routed database
-----------------------------------

The ECO stage was run three times on run 16's routed database and its
extraction (``5_route.odb``, commit d511122), in a scratch folder:

.. list-table::
   :header-rows: 1

   * - ECO version
     - slew buffers
     - V1 pairs after route
     - end (setup, hold, slew pins)
   * - V1 sites blocked; 10% slew margin, one BUFx6f for all loads of a net
     - 73
     - 0
     - +16.2 ps, +8.3 ps, 50 pins (scan enable, up to 392 ps)
   * - V1 sites blocked; 10% margin, one BUFx12f for the loads near the
       limit, halfway to their centroid
     - 73 (214 load pins)
     - 0
     - +15.6 ps, +8.3 ps, 1 pin (322.7 ps)
   * - the same at 15% margin
     - 121 (359 load pins)
     - route stopped
     - DRT-1231 on ``u_scheduler.stage_reg[278]/SE``

The first version hung whole scan-enable nets, which repair had buffered
as trees, on one BUFx6f. The one pin left by the second version is on a net
from a slice register (SDFHx1, left at its size) to a load 90 um away,
which the ECO routed again after a change to one of its cells, 17% longer
(18.8 to 22.0 fF of wire). The 15% margin would have buffered it, but the
route of that trial stopped with no access point for the scan-enable pin of
a register whose row neighbour below was one of the new buffers; the flow
keeps 10%.

2 Run 17
========

Run 17 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit a240687 with an empty build folder, on 8 threads:
the V1 repair and the 10% slew step in the ECO, the crowded-node split in
the tree, and the clock rule at the minimum width and twice the spacing.
Its pending list was still run 15's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement
     - 353 s
     - -2.3 ps at placement
   * - clock tree
     - 142 s
     - -1.5 ps setup, +6.4 ps hold (estimate)
   * - global route and repair
     - 1,541 s
     - no overflow; -25.1 ps setup, +14.8 ps hold, 60,238 cells
   * - detailed route
     - 1,560 s
     - 0 violations, 14.8 GB peak
   * - extraction and ECO
     - 1,192 s
     - start -3.2 ps, +6.4 ps, 55 slew pins, 4 diagonal V1 pairs; 54
       buffers for 176 load pins, 78 cells added, 6 resized; end +11.7 ps,
       +8.1 ps, 0 slew pins, 0 V1 pairs, 0 router violations

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row snaefell_iqc:electrical: remove the row
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row snaefell_iqc:drc: remove the row
   SIGNOFF FAIL snaefell_iqc (not signed off): 26 passed; failed: drc, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL clock: insertion delay 355.2 ps over 350 ps (extracted)

Both sign-off items failed only on their stale pending rows: no slew pin
and no V1.S.2 marker was left (the deck's V1.S.4 markers, 1,083 in the
windows drawn, are of a class that stock blocks break too). Every other
sign-off item and every own check passed except the insertion delay:
setup +11.7 ps, hold +8.7 ps, static drop 1.854%, clock-pin slew 37.9 ps,
port skew 23.7 ps, 60,316 cells, 68.9 mW, all 14 view checks.

The latest register is now in the output FIFO, 355.2 ps, and the skew fell
from 69.3 (run 14) to 57.6 ps. The extracted path:

.. code-block:: text

   clk (in)                        16.5   16.5
   clk_trunk_1/Y  BUFx24            29.2   45.7
   clk_trunk_2/Y  BUFx24 (root)     99.6  145.4   217 um of trunk wire
   clkbuf_h1_77/Y BUFx24, 6 loads   49.4  194.7
   clkbuf_h2_339/Y BUFx24, 8 loads  55.2  249.9
   clkbuf_h3_374/Y BUFx24, 8 loads  35.5  285.4
   clkbuf_tap_376/Y BUFx24, 6 loads 36.5  322.0
   u_network.u_output.entry[24].u_gate.u_icg/GCLK  23.6  345.6
   u_network.u_output.entry[24].value_q_reg[2]/CLK  9.6  355.2

The split brought the estimator's registers (run 14's latest) to 350.2 ps,
1.4 ps better than run 14, where the estimate had promised 8.7 ps; the
output FIFO's branch came out 3.6 ps over run 14's worst. The trunk is the
largest single stage, so the next change moves the root west along the band
(Section 1.1 of this record has the tree-stage figures; ``flow/cts.tcl``
holds them too).

3 Run 18: the root 40 um west
=============================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit a194b10: run 17's flow with the root 40 um west of the sinks' centre
(121.0, 100.4 um) and the pending rows of electrical and drc dropped. It
was stopped after its own checks, in the views, because its ECO had left
slew pins that sign-off would fail; sign-off was not run on it.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - -0.6 ps setup, +6.4 ps hold (estimate)
   * - global route and repair
     - no overflow; -157.8 ps setup on ``wd_in[81]`` of two symbol SRAMs
       (from -338.0 before repair), -62 ps on the read-gate enables of
       port 5, +14.6 ps hold
   * - detailed route, extraction
     - 0 violations; ECO start -68.8 ps, +4.7 ps, 81 slew pins, 4 V1 pairs
   * - ECO
     - 61 buffers for 188 load pins, 93 cells added, 31 resized; end
       +18.9 ps, +8.5 ps, 0 V1 pairs, 0 router violations, 14 slew pins
       (scan-enable pins of port 5's read-gate clones, 320.8 to 333.9 ps)
   * - own checks
     - all pass: insertion 337.2 ps, skew 67.5 ps (extracted, SS), SLVT
       12.3%, 60,304 cells, chains, slice sites, scan shift and reset
       simulations

The shorter trunk took 18 ps off the insertion delay in the extraction,
against 7.5 ps in the tree-stage estimate. The 14 slew pins hang on one
scan-enable net of 66 loads and 74 fF (31 clock-gate SE pins over 50 um of
column and 35 register SE pins), driven by a BUFx16f that repair had put
in; the ECO's slew step had not selected them.

4 Run 20: a second ECO round on run 18's database
=================================================

Commit 6f26c8e adds a second ECO round (``5_eco`` to ``5_eco2``), which
reads the first round's database and extraction. Run 20 is ``make signoff
SIGNOFF_FLAGS=--record`` at that commit in a copy of run 18's build folder,
restarted from the second round: the first round's stamp was rewritten by
hand to the new ``flow/eco.tcl``, whose first-round logic the commit did
not change (it names its input and output files from the environment), so
run 20 is not an uninterrupted run from a clean checkout.

The second round started at +18.9 ps, +8.5 ps and 14 slew pins, put 7
buffers for 13 load pins and 5 repair cells (12 added, 22 nets routed
again) and ended at +19.3 ps, +8.5 ps, 0 V1 pairs, 0 router violations and
5 slew pins, now on other nets it had routed again: ``_75048_/A2`` at
325.7 ps, two pins at 321.3 ps, and the QN of the slice register
``g_port[0].u_port.read_data_reg[32]`` (SDFHx1, left at its size) at
321.1 ps with its load at 321.1 ps.

Its whole sign-off run ended:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 5 pins over; worst _75048_/A2 0.3257 ns (at most 0.32), _71137_/A2 0.3212 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   SIGNOFF FAIL snaefell_iqc (not signed off): 27 passed; failed: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.3 ps, hold +9.2 ps, insertion 337.3 ps and skew 67.4 ps (own
check, passes), port skew 24.7 ps, clock-pin slew 40.4 ps, drop 1.853%,
60,316 cells, 68.9 mW, 0 DRC markers beyond the stock classes. 12 of the
13 view checks passed; the FF hold of ``scan_in[0]`` differed from flat
timing by 15.2 ps.

``scan_in[0]`` drives the SI pin of ``g_port[1].u_port.read_data_reg[254]``
directly, in run 18's first ECO round as in run 20: the flow puts a buffer
before each ``scan_out`` port (``flow/scan.tcl``) but none after a
``scan_in`` port, whose net the chains are stitched to. In runs 17 and 19
hold repair had put a buffer there (``hold36315`` on ``scan_in[0]`` in run
17), so the check passed there by that chance; it is a defect of the flow,
open.

5 Run 19: run 17's flow with its pending list right
===================================================

Run 19 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit 6c0f44f with an empty build folder, on 8 threads, run
beside runs 18, 20 and 21. Its flow is run 17's (the root at the centre of
the sinks' extent, one ECO round); its pending list holds only the own
clock check. Every stage figure equalled run 17's (ECO start -3.2 ps,
+6.4 ps, 55 slew pins, 4 V1 pairs; end +11.7 ps, +8.1 ps, 0 slew pins, 0
V1 pairs), and so did the block.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS snaefell_iqc: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   FAIL clock: insertion delay 355.2 ps over 350 ps (extracted)

Setup +11.7 ps, hold +8.7 ps, clock-pin slew 37.9 ps, port skew 23.7 ps,
static drop 1.854% (12.98 mV), 60,316 cells, 9,882 um2, utilization
57.01%, SLVT 12.5%, 68.9 mW; all 14 view checks, the scan shift and the
reset simulations pass. ``runs/signoff.csv`` and ``runs/final.png`` are
this run's. The insertion delay stays pending: runs 14 to 17 and 19 tried
taps of 6 and 8 drivers, the split crowded nodes and two trunk stages (at
the tree stage); the root 40 um west (runs 18 and 20) closes it but its
ECO has not yet left the slew clean.

6 Run 21
========

Run 21 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 6f26c8e, started at 03:08 UTC. It was stopped in its first ECO round
at the hand-over and has no result.

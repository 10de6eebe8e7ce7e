.. ===========================================================================
.. r17-closure.rst  Run record: V1 spacing, slew and the tree's crowded nodes
.. ===========================================================================

=========================================================
Run 17: V1 spacing, ECO slew and the tree's crowded nodes
=========================================================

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

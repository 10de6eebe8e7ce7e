.. ===========================================================================
.. r22-release.rst  Run record: the closing run of release 1.1, commit 2279ad3
.. ===========================================================================

======================================================
Run 22: the root west, scan_in buffers, release 1.1
======================================================

1 Run
=====

Run 22 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit 2279ad3 with an empty build folder, on 8 threads,
with ``make views`` in it, started at 09:22 and ended at 13:12 UTC on
2026-12-23 (3 h 50 min; ``make`` exit status 0). Its flow differs from run
19's (commit 6c0f44f) in four ways:

- the clock root stands 40 um west of the centre of the sinks' extent, as
  in runs 18 and 20;
- each ``scan_in`` drives its own ``BUFx2`` beside its pin, made when the
  chains are stitched and kept when they are stitched again by clock
  branch (``flow/scan.tcl``); in runs 18 and 20 that second stitching had
  dropped the port buffer of ``scan_in[0]``;
- the repair at global route keeps a 25% slew margin (15% before);
- the ECO reads the slew limit from the SS Liberty pins (320 ps), gives the
  pins of nets that it will route again a 20% margin (10% for the rest),
  keeps one free site beside each of its slew buffers, routes again after a
  DRT-1231 with the named pins' nets cleared (up to twice), and counts the
  diagonal V1 pairs once after its last route.

The same commit was built at the same time in the working tree up to the
clock tree; its figures there equalled run 22's.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to clock tree
     - 1,011 s
     - -0.6 ps setup, +6.4 ps hold at the tree (estimate)
   * - global route and repair
     - 3,230 s
     - no overflow; before repair -325.2 ps (``u_input.write_data_reg[243]``
       to ``g_port[1].u_port.read_data_reg[243]``), 576 slew and 31
       capacitance pins repaired with 1,319 buffers; after the repaired
       nets were routed again -125.8 ps (port 5's read-gate enables) and
       43 slew pins, +14.7 ps hold
   * - detailed route
     - 3,700 s
     - 0 violations, peak 14.8 GB
   * - extraction and ECO
     - 48 s and 2,464 s
     - start -120.9 ps, +2.1 ps, 48 slew pins, 5 diagonal V1 pairs; 24
       slew buffers for 54 load pins, 35 cells added and 42 resized in
       all, 175 nets routed again; no DRT-1231; end +21.8 ps, +8.5 ps,
       0 slew pins, 0 V1 pairs, 0 router violations; peak 18.6 GB
   * - finish, own checks, views
     - 275 s; 10 minutes (log times 12:19 to 12:29); 13 minutes (530 s
       of view sessions, then 4 minutes of view checks)
     - every own check and all 14 view checks pass
   * - sign-off
     - 31 minutes (12:41 to 13:12)
     - SIGNOFF PASS, 27 passed

The peak memory was read every 20 s from the run's processes: 18.6 GB in
the ECO's route, 14.8 GB in detailed route. Stage times depend on the
machine: this one took 54 minutes for global route and 62 for detailed
route, where runs 17 and 19 took about 25 each.

2 Results
=========

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS snaefell_iqc: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

   PASS clock: insertion delay 331.9 ps, skew 61.1 ps over 9389 pins (extracted)

``lock`` is not applicable in the clean clone, which stands where the
locked limits are not beside it; ``signoff lock`` in the project's own
checkout passes. Setup +21.8 ps at SS (``_96630_/QN`` to port 7's read-gate
clone ``u_icg_clone_31/ENA``), hold +8.5 ps at FF (into the coefficient
SRAM's ``addr_in[1]``), clock-pin slew 36.5 ps at TT, port skew 26.3 ps,
worst signal slew 293.2 ps at SS, 0 ports without a buffer, static drop
1.85% (13.0 mV) on VSS and 1.63% on VDD, 68.9 mW at TT on the workload,
60,603 cells, 9,901.8 um2, utilization 57.04%, SLVT 12.3%. The scan shift
simulation (0 of 525 bits wrong) and the reset simulations pass.
``runs/signoff.csv`` and ``runs/final.png`` are this run's.

3 Findings
==========

3.1 Insertion delay and the latest sinks
----------------------------------------

The root 40 um west takes the insertion delay from 355.2 ps (run 19) to
331.9 ps at SS with the late derate, and the skew from 57.6 to 61.1 ps,
within the closing aim of 340 and 70 ps. The latest register is still in
the output FIFO at the east edge (``u_network.u_output.entry[24]``), 18.1
ps under the limit, so the output registers were not moved and the east
branch kept its levels. The SRAM clock pins arrive at 279.8 to 292.8 ps,
inside the registers' 270.8 to 331.9 ps.

3.2 SRAM write data
-------------------

The SRAM write data did not recur as a worst path. At global route before
repair the worst paths ran from the input's write registers to the read
registers (-325.2 ps), and after the ECO the worst ``wd_in`` path, into
``g_port[5].u_port.u_sram.u_ram/wd_in[2]`` from ``u_input.write_data_reg[2]``,
has +126.3 ps at SS (extracted, run 22's final database). The SRAM clock
pins were not balanced further.

3.3 Slew into and out of the ECO
--------------------------------

The aim that the routed database enter the ECO with at most a few slew
pins was not met: it read 48 (55 in run 17, 81 in run 18). The wider
global-route margin did not reach the cause. The pins over the limit at
the end of global route (43, up to 725 ps) lie on nets that the repair
there had itself buffered: for example the SRAM write bit
``g_port[0].u_port.u_sram.write_data[132]``, driven by an ``INVx4`` at
(128.7, 65.9) um to a new buffer ``wire29777`` 99 um north in the channel
between the symbol SRAM stacks. The repair judges the nets that it builds
by their estimated length; routed in the channel, they come out far
slower. The ECO then left no slew pin, with the 20% margin on the 125 nets
that it routed again and 10% on the rest, in one round.

A trial after the run (run 23 in the run table) repeated the global-route
stage on the tree database of commit 2279ad3, built in the working tree
beside run 22, with a second repair (``repair_stage`` with the same
margins) on the routed estimate after the first repair's nets were routed,
and a second incremental route. Its first repair equalled run 22's
(-125.8 ps and 43 slew pins after it). The second found 54 slew pins, put
in 86 buffers in 52 nets, 21 setup buffers and 4 hold buffers, and left
3 slew pins (worst ``_62802_/A`` at 329.7 ps), +14.1 ps setup and +15.0 ps
hold at the end of global route, with 60,679 cells (111 more); the stage
took 58 minutes (54 in run 22). It is kept on the branch merged at commit
d8bb736 and is not in the landed flow: it has not been routed, extracted
or signed off.

3.4 The ECO's own defects
-------------------------

The slew limit is read from the SS Liberty files (every standard-cell pin
gives 320 ps; the SIMPLE files' own default of 4000 ps is set aside, which
the stage checks). The V1 pairs are counted once after the last route.
Each slew buffer keeps one free site on either side while it is
legalized. The router did not stop on DRT-1231 in run 22, so the retry
that clears the named pins' nets and routes again has not run on a real
failure. On a stand-in router that prints the message of the router's
source and fails (``tests/cases/eco_route_retry.tcl``), it cleared the
pin's net and routed once more, and stopped after two retries on a
lasting failure (``runs/checks-bad-input.rst``).

3.5 Hold buffers
----------------

``scripts/hold_buffers.tcl`` on run 22's final database counts 681 hold
buffers in 589 strings:

.. list-table::
   :header-rows: 1

   * - class
     - clock branch
     - buffers
   * - functional
     - launch not a register
     - 102
   * - functional
     - other branch
     - 163
   * - functional
     - same leaf
     - 1
   * - scan shift
     - from a port
     - 16
   * - scan shift
     - other branch
     - 161
   * - scan shift
     - same leaf
     - 50
   * - scan shift
     - same tap
     - 188

Three same-leaf shift strings were read at FF on the final database (the
first three that the database lists, all in ``u_network.u_estimator``, each
one ``BUFx2`` between the QN of one ``SDFHx1`` and the SI of the next under
the same clock gate). Each has 26.2 to 27.0 ps of hold slack with its
buffer, of which the buffer gives 14.0 to 14.9 ps: without it the path
would keep about 12 ps. The clock-to-QN is 29 to 30 ps against 8 ps of
hold uncertainty and 6.9 to 7.5 ps of hold time, with the two clock pins
3 to 9 ps apart after reconvergence pessimism. The buffers are therefore
put in by the flow's hold margins (10 ps at the tree, 15 ps at global
route, on estimated parasitics), not by sign-off's check: the chain order
cannot shorten a path that already joins neighbours under one gate, and
``SDFHx1`` is the smallest scan flop. A hold margin for shift paths of
their own, or the removal of buffers whose path keeps its margin without
them after extraction, would take most of the 238 buffers inside one tap
out; neither has been made. The 50 same-leaf and 188 same-tap buffers
stand, and cost about 238 cells of the 60,603.

4 Release 1.1
=============

``signoff run signoff/snaefell_iqc.toml --release`` was run once on run
22's build folder, into its own output folder:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  bench        15 of 15 items passed, 93 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  crossings    2 of 2 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 607 s
   PASS  grid         7 of 7 items passed, 754 s
   PASS  gatesim      24 of 24 items passed, 768 s
   PASS  placement    4 of 4 items passed, 790 s
   PASS  power        3 of 3 items passed, 904 s
   PASS  parasitics   3 of 3 items passed, 918 s
   PASS  electrical   13 of 13 items passed, 918 s
   PASS  slack        36 of 36 items passed, 920 s
   PASS  corners      11 of 11 items passed, 920 s
   PASS  macros       11 of 11 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1278 s
   PASS  exceptions   3 of 3 items passed, 1308 s
   PASS  constrained  19 of 19 items passed, 1308 s
   PASS  clocks       10 of 10 items passed, 1308 s
   PASS  sdc          20 of 20 items passed, 1309 s
   PASS  routing      6 of 6 items passed, 1762 s
   PASS  mutants      2 of 2 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 2049 s
   PASS  rtl          7 of 7 items passed, 2326 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS snaefell_iqc: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

One line is left out of the listing above: ``lock``, not applicable,
because the clean clone has no locked limits beside it. It started at
13:12 and ended at 13:52 UTC with exit status 0. Its figures
equal those of the run above, and ``record`` compared them with
``runs/signoff.csv`` (16 of 16 items). ``lock`` is not applicable for the
reason given in Section 2.

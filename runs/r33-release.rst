.. ===========================================================================
.. r33-release.rst  Run record: the latency repair, laid out and signed off
.. ===========================================================================

==================================================
Runs 33 and 35: the latency repair, laid out
==================================================

1 Cause and repair
==================

On commit dad8394 every symbol whose first beat was accepted after an
output stall of 29 cycles or more had a latency of 30 cycles, against the
specification's 17, for as long as the input had no gap. The input hold
compared only the sequencer's backlog, and a stall leaves beats queued in
the output FIFO which stay ahead of every later symbol while one tone is
issued and one taken a cycle. The backpressure run's output-hold segment
(ten data symbols on alternating chains, ``m_axis_tready`` low for 100
edges inside the first) shows it:

.. code-block:: text

   dad8394:  job 9 (type 0) latency 115 cycles, not checked: m_axis_tready low for 100 edges
             BENCH FAIL backpressure cycle 88089: job 10 (type 0) latency 30 cycles with m_axis_tready high, above 17
   c6b74af:  output hold segment: max latency 15 cycles over 9 symbols checked
             BENCH PASS

Commit c6b74af makes both input holds compare ``work_ahead``, the backlog
plus the credits held beyond the 15-edge credit loop. Commit 3e1196b gives
input port paths a hold margin of 20 ps in a repair pass of their own,
because runs 27 and 32 missed hold on ``scan_in[3]`` by 0.3 ps at FF:
sign-off, with FF alone loaded, counts the input delays from a register
whose clock arrives about 8 ps before the flow's reference.

2 Runs
======

Run 33 is ``make finish`` from a clean clone of commit 3e1196b with an
empty build folder, on 8 threads, from 15:16 to 17:05 UTC on 2026-12-24,
followed by ``make signoff`` in a clone of commit 85e108c with a copy of
that build folder (17:12 to 17:48). The two commits differ only in the
testbench, its vectors, the documents and ``signoff/pending``, so no
stage ran again. Run 34, a clean clone of 85e108c, was stopped in global
route once run 33 had shown that ``signoff/pending`` must lose its row.
Run 35 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit 7b18bbf with an empty build folder, on 8 threads,
with ``make views`` in it, from 17:46 to 20:09 UTC (2 h 23 min, ``make``
exit status 0, peak 17.8 GB). Its flow inputs equal run 33's, and for its
first 26 minutes it shared the cores with run 33's sign-off.

The table below gives run 33's stages.

================================  ========  =====================================================
stage                             time      result
================================  ========  =====================================================
synthesis to clock tree           620 s     53,721 cells synthesized; -0.4 ps setup, +9.6 ps hold
                                            at the tree (estimate); 289 hold buffers, 183 of them
                                            on the 52 input port paths below 20 ps
global route and repair           2,259 s   no overflow; first repair 1,520 buffers in 561 nets,
                                            175 hold buffers (11 on port paths); second repair 34
                                            buffers in 17 nets; end +18.9 ps, +8.3 ps
detailed route                    1,813 s   0 violations, peak 14.2 GB
extraction and ECO                28 s,     start -29.3 ps, +7.2 ps, 0 slew pins, 2 V1 pairs;
                                  1,196 s   7 cells added, 72 resized, 192 nets routed again;
                                            end +17.1 ps, +7.2 ps, 0 V1 pairs; peak 17.9 GB
Vt recovery and slew round        443 s     5,253 of 6,409 SLVT cells swapped, SLVT 13.0% to
                                            4.4%, +15.0 ps; no load pin near the slew limit
finish                            187 s     60,691 cells
own checks, views, sign-off       36 min    every own check and all 14 view checks pass
================================  ========  =====================================================

3 Sign-off
==========

Run 33's sign-off ended as below. ``slack`` failed on its pending row
alone, whose item now passes (+7.2 ps), and ``record`` on the power, which
the recorded figures of run 22 put 2.7 mW higher. Commit 7b18bbf empties
``signoff/pending``, and run 35 records the figures.

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 449 s
         fail pending/hold/func/FF: nothing fails under the pending row snaefell_iqc:slack:hold/func/FF: remove the row
   FAIL  record       15 of 16 items passed, 0 s
         fail power_mw: 66.176, recorded as 68.913 (within 1.38)
   SIGNOFF FAIL snaefell_iqc (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Run 35 ended as below, with every own check and all 14 view checks
passing, and wrote its figures to ``runs/signoff.csv``. Its figures equal
run 33's in every row of the table that follows but the ECO's time and
memory (1,279 s, 17.8 GB).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 408 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snaefell_iqc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/snaefell_iqc.toml --release`` was then run once on
run 35's build, in its clone (20:13 to 20:35 UTC):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS snaefell_iqc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The table below compares run 33 with run 27 (the closing attempt of
release 1.2) and run 22 (release 1.1). Figures are sign-off's unless named.

=====================================  =================  =================  =================
figure                                 run 22, 2279ad3    run 27, 03f988c    run 33, 3e1196b
=====================================  =================  =================  =================
setup at SS, hold at FF                +21.8, +8.5 ps     +15.0, -0.3 ps     +7.7, +7.2 ps
worst input hold at FF (views)         +10.0 ps           not recorded       +23.7 ps
worst setup path                       not recorded       not recorded       ``rst_n`` to a
                                                                             reset flop
routed cells                           60,603             60,335             60,691
cell area                              9,901.8 um2        9,827.5 um2        9,865.0 um2
power at TT, workload                  68.9 mW            65.9 mW            66.2 mW
hold buffers (own count)               681                402                469
insertion, skew (own check)            331.9, 61.1 ps     324.3, 63.8 ps     317.6, 57.2 ps
SLVT share                             12.3%              3.5%               4.4%
static drop, VSS                       1.85%              1.48%              1.48%
slew pins entering the ECO             48                 9                  0
ECO time, peak memory                  2,464 s, 18.6 GB   3,597 s, 18.4 GB   1,196 s, 17.9 GB
=====================================  =================  =================  =================

The two worst setup paths at SS start at input ports. ``rst_n`` runs
through eight gates of reset logic to ``_95578_``, whose clock arrives at
254 ps against the reference register's 291.6 ps (+7.7 ps; run 22's view
correlation read +42.9 ps on ``rst_n``). ``m_axis_tready`` (+8.8 ps)
carries ``hold35942``, a 30 ps hold buffer of the port-path margin.

.. code-block:: text

   setup/func/SS  0.00774 ns (at least 0), rst_n to _95578_/D
                  0.3800    0.6716 ^ input external delay
                  ...       1.1333   data arrival time
                            1.1411   data required time

4 Not checked
=============

The output-hold segment checks one stall length at one position, with data
symbols only. The repaired holds of a pair and of the symbol after a
packet are covered by the other runs' latency checks without an output
stall, not after one. Run 35 repeats run 33 exactly: its final DEF and
netlist are byte-identical with run 33's, and every stage report matches.
Its databases differ from run 33's in bytes that no report, DEF or
netlist shows, and its GDS in the date of the header.

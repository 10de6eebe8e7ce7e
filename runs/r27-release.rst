.. ===========================================================================
.. r27-release.rst  Run record: the closing attempt of release 1.2
.. ===========================================================================

================================================
Run 27: the closing attempt of release 1.2
================================================

1 Run
=====

Run 27 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit 03f988c with an empty build folder, on 8 threads,
with ``make views`` in it, started at 16:32 and ended at 21:00 UTC on
2026-12-23 (4 h 28 min; ``make`` exit status 2). Its flow differs from run
22's (commit 2279ad3) in five ways:

- the clock tree has ``BUFx16f`` nodes and ``BUFx12f`` taps, with the root
  20 um west of the centre of the sinks' extent (run 24);
- the hold repair runs in two passes, and the shift paths whose registers
  sit below one tap take 6 ps of margin in the second;
- global route repairs a second time on the routed estimate of the first
  repair's nets (run 23);
- the ECO compares the cells with their state before repair in one place
  and finds the pins of the slew report by their full name;
- the ECO ends with the Vt recovery of run 25 (15 ps setup margin).

It ended ``SIGNOFF FAIL snaefell_iqc (not signed off): 22 passed; failed:
routing, drc, lvs, slack, electrical``. Every own check and all 14 view
checks passed. The ``--release`` run was not made, since the build fails
sign-off. Release 1.2 was not released.

The table below gives the stages.

================================  ========  =====================================================
stage                             time      result
================================  ========  =====================================================
synthesis to clock tree           937 s     +1.6 ps setup, +7.4 ps hold at the tree (estimate);
                                            236 hold buffers (run 22: 263)
global route and repair           3,101 s   no overflow; first repair 1,319 buffers in 545 nets
                                            and 159 hold buffers (run 22: 415); second repair 33
                                            buffers in 19 nets; end -13.4 ps, +7.7 ps, 0 slew pins
detailed route                    4,098 s   0 violations, peak 14.1 GB (run 31 shared the cores)
extraction and ECO                61 s,     start -25.2 ps, -6.9 ps, 9 slew pins, 4 V1 pairs;
                                  3,597 s   7 slew buffers, 16 cells added, 9 resized, 58 nets
                                            routed again; end +19.6 ps, +8.1 ps, 15 slew pins,
                                            0 V1 pairs; Vt recovery 714 s; peak 18.4 GB
finish, own checks, views         308 s,    every own check and all 14 view checks pass
                                  608 s
sign-off                          42 min    SIGNOFF FAIL, 22 passed
================================  ========  =====================================================

The finish stage took 308 s and the three view sessions 608 s.

2 Failures
==========

2.1 Patches lost after the Vt recovery
--------------------------------------

The ECO writes its database before it extracts, because extraction drops
the router's patches. The Vt recovery ran after that extraction and wrote
the database again, so the patches were lost. Sign-off says so in its own
words (``note: no wire has a patch: extract_parasitics drops them``), and
three checks fail on it:

.. code-block:: text

   FAIL  routing      5 of 22 items passed
         fail rules/Corner_Spacing/M3: 5190 in .../routing/violations.txt
   FAIL  drc          2 of 8 items passed
         fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS
         fail rule/V1.M2.EN.2: 28247 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS

The fix (commit 93c1753) moves the Vt recovery to the start of the stage
after the ECO, where no extraction has run in the session.

2.2 Slew on the scan enable of port 5's read gate
-------------------------------------------------

The ECO began with 9 SE pins of ``g_port[5].u_port.u_read_gate``'s clone
gates at up to 329.3 ps. ``repair_design`` buffered the net, and the new net
read clean on pin load alone, since it had no extraction yet. Routed, it
left 15 SE pins at 320.3 to 337.1 ps:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/FF: 15 pins over; worst g_port[5].u_port.u_read_gate.u_icg_clone_31/SE 0.3371 ns (at most 0.32)

The fix (commit 4e8baa9) adds a stage after the ECO that reads the ECO's
extraction and buffers every load pin within 10% of the limit or over it,
as the ECO does, then routes those nets again. Its first trial, on run
27's ECO database, put 1 buffer for 26 pins and then stopped in detailed
route on the lost patches (``checkConnectivity break, net s_axis_tdata[30]``,
then a segmentation fault), which is how Section 2.1 was found.

2.3 Hold on a scan input
------------------------

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000271 ns (at least 0), scan_in[3] to u_input.write_data_reg[204]/SI

The ECO left this path at +8.1 ps by the flow's timing. Sign-off counts
the input delay from the clock arrival at ``u_input.config_words_reg[239]``
(178.6 ps at FF), where the flow's constraints count it from the mean
arrival (about 187 ps), so a port path keeps about 8 ps less at sign-off.
The lighter tree lowers the earliest arrivals, which took this path below
zero. It is not mended: the flow's port delays, or its hold margin on
port paths, would have to follow sign-off's reference.

3 Figures against run 22
========================

The table below compares run 27 with run 22 (release 1.1). Figures are
sign-off's unless named.

==============================  ==============  ==============
figure                          run 22          run 27
==============================  ==============  ==============
power at TT on the workload     68.9 mW         65.9 mW
of which the instances          58.1 mW         55.1 mW
clock tree and gates            14.8 mW         11.9 mW
leakage                         1.55 mW         1.46 mW
routed cells                    60,603          60,335
cell area                       9,901.8 um2     9,827.5 um2
utilization                     57.04%          56.92%
hold buffers (own script)       681             402
of them inside one tap          238             1
SLVT share (own check)          12.3%           3.5%
setup at SS                     +21.8 ps        +15.0 ps
hold at FF                      +8.5 ps         -0.3 ps
insertion, skew (own check)     331.9, 61.1 ps  324.3, 63.8 ps
clock-pin slew, port skew       36.5, 26.3 ps   39.2, 27.5 ps
IR drop, worst rail             1.85%           1.48%
slew pins entering the ECO      48              9
ECO slew buffers                24              7
ECO time, peak memory           2,464 s, 18.6   3,597 s (714 s of
                                GB              it Vt), 18.4 GB
==============================  ==============  ==============

The power aim of release 1.2 (66.8 mW or less) is met, mostly by the
tree: its 260 taps now draw a fraction of run 22's 7.7 mW. The cell aim
(59,600 or less) is missed by 735 cells; runs 29 to 31 record three
further attempts (``r29-buffers.rst``). 10.8 mW of each power figure is
the macro power that the limits assume for static drop, which sign-off
adds to the SRAM views' own.

The table below gives run 27's instance power by group, from
``scripts/power_breakdown.py``.

=====================  ======  ===========  ============  ==========  ========  ======
group                   cells  internal mW  switching mW  leakage mW  total mW   share
=====================  ======  ===========  ============  ==========  ========  ======
clock tree and gates     1477        6.490         5.332       0.105    11.927   21.7%
registers                9379        5.117         0.567       0.027     5.710   10.4%
combinational logic     40976        1.723         1.722       0.015     3.460    6.3%
hold buffers              402        0.038         0.022       0.000     0.060    0.1%
repair buffers           8101        1.330         2.623       0.025     3.979    7.2%
macros                     10       28.599         0.047       1.289    29.935   54.4%
=====================  ======  ===========  ============  ==========  ========  ======

4 Run 32
========

Run 32 continued ``make signoff`` in a copy of run 27's build folder with
commit 93c1753, whose only flow changes against 03f988c are the Vt
recovery's move and the slew round after the ECO. Every stage up to
detailed route kept run 27's results, since their inputs are unchanged.
The ECO ran again and matched run 27's to the digit (end +19.6 ps,
+8.1 ps, 15 slew pins). The post-ECO stage then swapped 5,858 cells
(SLVT 13.2% to 3.5%, setup +19.6 to +15.0 ps), buffered the 26 load pins
within 10% of the limit with one ``BUFx12f``, routed the 2 nets again with
no violation and no checkConnectivity break, and ended at +15.0 ps,
+8.1 ps and 0 slew pins. Every own check passed on its final database
(60,336 cells, insertion 324.3 ps, skew 63.8 ps). ``signoff run --only
slack,electrical,lvs`` on it read:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 361 s
   PASS  electrical   13 of 13 items passed, 553 s
   FAIL  slack        34 of 36 items passed, 555 s
         fail hold/func/FF: -0.000271 ns (at least 0), scan_in[3] to u_input.write_data_reg[204]/SI

So the lost patches and the slew pins are mended, and the hold miss of
Section 2.3 stands. The whole sign-off run of ``make signoff`` then ended
at 23:35 UTC ``SIGNOFF FAIL snaefell_iqc (not signed off): 26 passed;
failed: slack``, routing and drc included, at 65.9 mW, 60,336 cells and
9,827.8 um2. Run 32 is not a clean run: its stages before the ECO are run
27's.

5 Not run
=========

``signoff run --release`` was not run on either build, since both fail
sign-off. Run 27's views were built and checked, but from a database that
fails sign-off.

The final layout of run 27 is ``r27-final.png``.

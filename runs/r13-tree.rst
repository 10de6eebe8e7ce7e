.. ===========================================================================
.. r13-tree.rst  Run record: clock tree and scan trials at the tree stage
.. ===========================================================================

=====================================================
Run 13: clock tree, wide rule and scan order, trials
=====================================================

1 Run
=====

Run 13 ran in the working tree on 8 threads, from synthesis to the clock
tree stage only, with the RTL of commit 6635c0a (each read port keeps its
own copy of the tone indexes) and three successive versions of the tree
stage. Each was judged at the tree stage with ``scripts/clock_check.tcl``
(placement estimate, SS, ``CHECK_ESTIMATE=1``) and with
``scripts/hold_buffers.tcl``. The estimate takes every clock wire at the
minimum width of M6 and M7, so it does not see the wide rule of the trunk
and upper tree, and it reads slower than the routed and extracted tree.

2 Causes and fixes
==================

Run 12's trunk ran three ``BUFx16f`` stages of about 85 um at the minimum
width before the root, 100 ps in all. In 13a the trunk took ``BUFx24`` at
150 um spacing (still three stages, since the pin lies 255 um from the
root), and in 13b one ``BUFx24`` drives the whole 255 um to the root on a
wide rule. The rule takes 160 nm on M6 and M7 at twice the spacing, because
the deck allows only odd multiples of the 32 nm minimum width there
(``M6.W.3``, ``M7.W.3``: run 12's twice-minimum rule gave 66 markers) and
the technology LEF's width table lists 160 nm as the first wide width.

Taps take at most 6 drivers, leaf buffers 12 registers, and gate clones 12
registers within 30 um (run 12: 8, 16 and 16 within 40 um), to lower the
clock-pin slew of the read-port tone registers (69.5 ps at TT in run 12). A
last-level buffer whose box needs more than 8 taps becomes one buffer for
each quadrant of the box, at the same depth. In 13a one such buffer drove
16 taps over the output FIFO:

.. code-block:: text

     16   55.9   43.7   35.7  279.9 ^ clkbuf_h3_326/Y (BUFx24_ASAP7_75t_SL)

The hold buffers of 13a, by the path each string sits on (launch and capture
register on the same leaf driver, under the same tap, or on other
branches):

.. code-block:: text

   class        branch          buffers
   functional   -                   134
   functional   other branch         53
   macro        other branch          2
   scan shift   -                     5
   scan shift   other branch       2269
   scan shift   same tap             13
   total                           2476

The chains were stitched by location at placement, so neighbours on a chain
sat on different clock branches with up to 60 ps between them, and nearly
every shift path needed hold buffers. In 13c each chain keeps its flops but
is stitched again once the tree is built (``restitch_by_clock`` in
``flow/scan.tcl``): it visits its flops leaf by leaf, and the leaves tap by
tap, in order of first appearance, so a shift path crosses branches only
between taps (359 crossings over the 8 chains).

3 Figures
=========

The three trials at the tree stage (estimate) compare as follows. 13b's
database was lost: its script file was edited while the stage ran, and the
tool, which reads the script as it goes, stopped on a line cut in two. Its
timing report had been written.

.. list-table::
   :header-rows: 1

   * - trial
     - trunk
     - insertion (ps)
     - skew (ps)
     - setup (ps)
     - hold (ps)
     - hold buffers
     - cells
   * - 13a
     - three ``BUFx24``, 150 um
     - 365.2
     - 64.6
     - -3.1
     - +9.6
     - 2,476
     - 60,355
   * - 13b
     - two ``BUFx24``, wide rule
     - not measured
     - not measured
     - -1.1
     - +9.9
     - not measured
     - 60,312
   * - 13c
     - as 13b, chains restitched
     - 363.8
     - 65.8
     - +1.9
     - +6.4
     - 295
     - 58,194

In 13c the estimate puts 43.2 ps of wire between the trunk buffer and the
root at the minimum width, with 132.6 ps of slew at the root's input; the
wide rule has a fifth of that resistance, so the routed figure is expected
well below the estimate. That is judged on the extracted tree of run 14.

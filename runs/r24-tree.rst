.. ===========================================================================
.. r24-tree.rst  Run record: power of run 22 and the lighter clock tree
.. ===========================================================================

==================================================
Run 24: where run 22's power goes, and the tree
==================================================

1 Power of run 22
=================

Sign-off reads 68.9 mW for run 22 on the locked workload at TT. Of that,
10.8 mW is the macro power that the limits assume for static drop (1.2 mW
for each symbol SRAM, 0.6 mW for each coefficient SRAM), which sign-off adds
to the SRAM views' own power. The instances of ``power/instances.tsv`` add
up to the other 58.1 mW. ``scripts/power_breakdown.py`` sums them by unit
(RTL hierarchy, with unnamed gates given the unit of the registers and
macros that they drive) and by group; ``make signoff`` runs it after
sign-off.

The table below gives run 22's instance power by group.

=====================  ======  ===========  ============  ==========  ========  ======
group                   cells  internal mW  switching mW  leakage mW  total mW   share
=====================  ======  ===========  ============  ==========  ========  ======
clock tree and gates     1477        9.343         5.343       0.115    14.800   25.5%
registers                9379        5.118         0.566       0.027     5.712    9.8%
combinational logic     40977        1.759         1.724       0.075     3.558    6.1%
hold buffers              683        0.047         0.026       0.000     0.074    0.1%
repair buffers           8087        1.351         2.635       0.048     4.034    6.9%
macros                     10       28.599         0.048       1.289    29.936   51.5%
=====================  ======  ===========  ============  ==========  ========  ======

By unit the logic splits as follows: window reader 4.97 mW, tap network
2.50 mW, input 0.63 mW, estimator 0.61 mW, output 0.53 mW and coefficient
path 0.04 mW, besides the clock tree (12.59 mW), the clock gates (2.21 mW),
the hold buffers (0.07 mW) and the repair buffers (4.03 mW).

No flow change reaches the macros' 29.9 mW: each SRAM view charges
1.345 pJ on every clock edge, accessed or not, so only a gated SRAM clock
in the RTL would. The clock is the largest share that the flow sets.
Within it, the 260 tap buffers (``BUFx24``, each driving at most six clock
gates or leaf buffers) take 7.68 mW, about 30 uW each, the 88 node buffers
(``BUFx24``) 2.27 mW and the 222 leaf buffers (``BUFx12f``) 2.38 mW.
Leakage is 1.55 mW in all, of which the SLVT cells take 0.23 mW, so a swap
of Vt recovers at most a few tenths of a milliwatt at TT. Hold buffers
draw almost nothing (0.07 mW): their count matters for area and for the
ECO's routing, not for power.

2 Tree trials
=============

Run 24 built the clock tree on run 22's placement in six variants, in
working copies at 3 or 4 threads (the release runs at 8, so the figures
differ slightly from what a full run gives). Every variant also has the
shift paths below one tap repaired for hold in a pass of their own
(Section 3). Insertion and skew are the own clock check's on the tree-stage
placement estimate (``CHECK_ESTIMATE=1``), at SS. Run 22's own tree read
347.6 ps and 64.0 ps there, and 331.9 ps and 61.1 ps once extracted.

The table below gives the variants.

======  =======  =======  =========  =========  =======  ========  ======  ======  ============
trial   taps     nodes    root west  insertion  skew     setup     hold    cells   hold buffers
======  =======  =======  =========  =========  =======  ========  ======  ======  ============
run 22  BUFx24   BUFx24   40 um      347.6 ps   64.0 ps  -0.6 ps   6.4 ps  58,545  263
c0      BUFx24   BUFx24   40 um      347.6 ps   64.0 ps  -0.6 ps   6.4 ps  58,542  260
c1      BUFx16f  BUFx24   40 um      345.7 ps   67.0 ps  -11.9 ps  6.6 ps  58,534  210
c2      BUFx12f  BUFx24   40 um      346.2 ps   70.3 ps  -2.5 ps   6.8 ps  58,562  264
c3      BUFx12f  BUFx16f  40 um      336.7 ps   73.3 ps  +1.9 ps   7.4 ps  58,510  212
c4      BUFx12f  BUFx16f  20 um      340.1 ps   63.7 ps  +1.6 ps   7.4 ps  58,530  236
c5      BUFx12f  BUFx16f  30 um      338.2 ps   68.5 ps  +1.2 ps   7.4 ps  58,519  223
======  =======  =======  =========  =========  =======  ========  ======  ======  ============

Smaller taps and nodes load the level above them less, so the latest
register (``u_network.u_output.entry[24].value_q_reg[2]``) is reached
sooner, but the earliest (``g_port[4].u_port.mirror_select_reg[2]``), near
the root, gains more still, and skew grows. Moving the root back from 40 to
20 um west lengthens the short branches again and brings the skew back to
run 22's. Trial c4 is taken: taps ``BUFx12f``, nodes ``BUFx16f``, root 20 um
west, every clock buffer still SLVT. LVT tree buffers were not tried: at
run 22's 331.9 ps of extracted insertion against the 340 ps aim of this
release, the slower Vt leaves no room.

3 Hold on shift paths below one tap
===================================

The hold repair now runs in two passes. The first takes every path but the
shift paths whose launch and capture registers sit below one tap buffer to
the stage's margin (10 ps at the tree, 15 ps at global route, 8 ps in the
ECO); a hold false path on those SI pins lives only during that pass. The
second takes every path, those included, to 6 ps. At the tree stage 8,934
of the 9,379 SI pins are such paths; none needed a buffer in the second
pass, and the first inserted 260 buffers in c0 against run 22's 263, so the
tree stage put few buffers on these paths. Run 22 put them in at global
route, where the margin is 15 ps, and the closing run shows the effect
there.

4 Not run
=========

The variants were not routed. LVT or smaller clock gates were not tried.

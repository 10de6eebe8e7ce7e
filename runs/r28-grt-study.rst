.. ===========================================================================
.. r28-grt-study.rst  Run record: slew at the first global route, ECO memory
.. ===========================================================================

=====================================================
Run 28: what the repair at global route repairs
=====================================================

1 Run
=====

Run 28 repeated the first half of the global-route stage (pin access,
global route, ``estimate_parasitics -global_routing``) on run 22's tree
database, at 4 threads in a working copy, and read every net with a pin
over 240 ps (the 25% slew margin of that stage's repair). The route equals
run 22's: 819,401 um, no overflow, and a byte-identical slew report. The
repair in run 22 found 576 nets (RSZ-0034) and put 1,319 buffers in 537 of
them; run 28 reads 578 nets with 1,062 pins over 320 ps (14 of them SRAM
``wd_in`` pins, which the violator report leaves out).

2 Breakdown
===========

The table below gives the 578 nets by class. Lengths are medians in um;
"Steiner" is the placement estimate's wire capacitance over 0.173 fF/um,
"routed" the global route's length, and the last two columns the median
worst pin slew on the placement estimate and on the global routes.

======================  ====  =====  ======  ======  =======  ======  =========  ======
class                   nets  pins   fanout  HPWL    Steiner  routed  placement  routed
======================  ====  =====  ======  ======  =======  ======  =========  ======
SRAM read data          297   384    4       97      100      120     259 ps     290 ps
SRAM write data         134   212    2       89      89       132     250 ps     306 ps
ordinary logic          105   47     2       74      74       108     219 ps     268 ps
high-fanout control     31    281    25      27      44       55      284 ps     301 ps
scan enable             9     138    88      89      145      214     201 ps     294 ps
clock-gate enable       2     0      10      50      62       71      253 ps     262 ps
all                     578   1062   4       90      92       117     251 ps     290 ps
======================  ====  =====  ======  ======  =======  ======  =========  ======

The table below gives the same nets by the ratio of routed to Steiner
length.

=========  ====  ====  =========  ======
ratio      nets  pins  placement  routed
=========  ====  ====  =========  ======
< 1.2      280   50    264 ps     271 ps
1.2 - 1.5  101   422   260 ps     301 ps
1.5 - 2    62    313   248 ps     344 ps
2 - 3      84    136   139 ps     337 ps
>= 3       51    141   122 ps     472 ps
=========  ====  ====  =========  ======

By driver, 494 of the nets have an x1 driver (372 of them ``SDFHx1``, whose
QN drives about 90 um to the read-data and write-data loads), 38 an
``INVx4`` into ``wd_in``, 31 a ``wire*`` buffer of an earlier repair, and
9 a scan-enable ``BUFx24``.

3 Cause
=======

Two effects add up. The larger one is a band just under the limit: the
tree stage repairs to the 320 ps limit with no margin, and global route
then repairs to 240 ps. 392 of the 578 nets never exceed 320 ps once
routed, and 717 of the 1,062 pins stood at 240 to 320 ps already on the
placement estimate. ``SDF*`` is a don't-use class, so the repair cannot
upsize the ``SDFHx1`` drivers and buffers them instead. The smaller effect
carries the worst slews: 135 nets are routed at two or more times their
Steiner length, round the SRAM stacks on M5 and M7 (``u_input.write_data_reg[243]/QN``,
HPWL 94 um, is routed 502 um, and ``_68169_/B`` goes from 306 to 1,847 ps).
Only global route sees those.

The wire RC is not the cause. The global routes' capacitance is a median
0.165 fF/um against the estimate's 0.173, and their layer mix weights the
layers' resistance to 23.0 ohm/um against the estimate's 32.3. An
estimate on M2 and M3 flags 8 of the 1,062 pins; one at 1.5 times the RC
flags 827 of them, but 2,418 pins in the block.

The repair at the tree stage with a 25% slew margin, on the placement
estimate of run 22's tree database, inserted 705 buffers in 308 nets with
the scan flops held at x1, and 155 buffers in 74 nets with 270 flops
resized when ``SDFHx2`` to ``SDFHx4`` were allowed. Neither was legalized
or routed in run 28; runs 29 and 30 carry them through global route.

4 ECO memory
============

The ECO of run 22 took 2,464 s, about 2,030 s of it in the detailed
router, although 175 nets had lost their wires. The table below compares
the router in the route stage and in the ECO, from the two logs.

=======================  ===================  =================
router phase             route stage          ECO
=======================  ===================  =================
memory after pin access  1,522 MB             5,330 MB
pin access               12:15                11:19
guides read              668,351              666,972
iteration 0              16:32, 18,735 viol.  9:55, 1,534 viol.
iteration 1              18:53, 2,695 viol.   9:57, 100 viol.
router's own peak        14,486 MB            18,234 MB
=======================  ===================  =================

The incremental route reads the guides of every net and repeats pin access
and the first two iterations over the whole die. It runs on top of about
3.8 GB that the route stage does not carry: the timer with the SPEF read
for two corners and the resizer. That difference matches the two peaks.
A route in a session that loads only the database, with the repairs
written before it, would leave that out; it has not been tried.

5 Not checked
=============

Net classes were judged from names and load pins. The 31 capacitance nets
of run 22's repair were not reproduced. Why the router takes the 135 nets
round the stacks was not found: there was no overflow, and crossing a
stack alone does not explain it. The ECO was not run in run 28.

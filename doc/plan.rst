.. ===========================================================================
.. plan.rst  Snaefell-IQC block specification and implementation plan
.. ===========================================================================

======================================
Snaefell-IQC block specification
======================================

1 Design
========

Snaefell-IQC is the frequency-domain IQ-imbalance and carrier-offset
compensator of a Wi-Fi 7 access-point SoC. It takes the 4096-point FFT output
of two 320 MHz receive chains, stores each symbol, passes it through one
shared tap network and delivers the corrected tones to the equalizer. The SoC
carries two instances, each serving two of its four receive chains.

The block runs on one clock at 1.0625 GHz (941 ps) in ASAP7 and is
implemented flat, as one level named ``snaefell_iqc``, with eight symbol-buffer
SRAMs (``fakeram7_256x256``), two coefficient SRAMs (``fakeram7_64x256``) and
about 47,000 placed standard cells. A partition was considered and rejected,
because the buses that a boundary would cut (the read streams and the
coefficient fan-out) are the block's critical paths.

What is seen at the ports, the arithmetic, the packets and the ordering rules
are specified in the Snaefell-IQC interface document. This document gives the
architecture, its budgets and the physical plan.

2 Function
==========

2.1 Tap network
---------------

Each output tone is its input plus two adjacent-tone taps, which absorb the
spread from residual carrier offset, plus a band of M mirror taps on the
conjugated mirror tones (the image that IQ imbalance leaves):

    Y[k] = X[k] + a0 X[k-1] + a1 X[k+1] + sum over j of b_j conj(X[m(k)+j])

with m(k) = (4096 - k) mod 4096 and j from -floor((M-1)/2) to floor(M/2). The
mirrored-tone model follows the first reference document, Efficient
compensation of RF impairments for OFDM systems, Section II. Taps are complex
with 12-bit parts, one set per 64-tone group and chain. The sum is kept at
full precision, then rounded to nearest with ties away from zero and
saturated to 16 bits a part. M is the parameter ``MIRROR_TAPS`` in
``rtl/iqc_pkg.sv``, accepted from 1 to 5. It is built with 1 (Section 12).

2.2 Estimator
-------------

Calibration uses pairs of identical training symbols sent with a programmed
rotation R = j e^(j theta) between them, a quarter turn plus the offset phase
step that the modem measures. For a pair the forward stream holds
D = X_B - R X_A and the mirror stream D' = conj(X_B) - R conj(X_A), which is the
pair relation of the first reference document (Section III, equation 16). The
signal cancels in D, and what is left is the image that the mirror taps must
remove.

The same network forms the pair error E from D and D', and with it the
12-bit error e that is kept for the update. During the stalled symbol a
second pass over each group feeds conj(e) to every mirror tap in place of its
coefficient and conjugates the product, so that each tap accumulates its
gradient G_j as the interface defines it in Section 5.4. A block LMS with a
power-of-two step then updates each group's mirror taps, following the second
reference document, A novel adaptive technique for digital I/Q imbalance
compensation in OFDM receivers, Section 3.2. The update is rounded to nearest,
so that taps on groups that carry only noise do not drift. Taps carry over
between bursts until the next reset.

The adjacent taps a0 and a1 are written by configuration. A pair of identical
symbols carries the same adjacent-tone spread in both symbols, so the spread
cancels in D and the pair gives no gradient for them. The modem derives a0 and
a1 from the offset that it measures.

2.3 Jobs
--------

The input stream is a sequence of jobs: data symbols, training symbols A and
B, and configuration packets. One network executes the jobs of both chains in
stream order. A data symbol or training symbol A is one pass of 4096 output
tones. A pair job runs group by group, with an error pass and a gradient pass
over the 64 tones of each group, and takes at most 8704 network cycles
(8192 tone cycles and the pass starts). A configuration packet executes only
after every earlier job has retired, its last write-back included, and before
any later job reads a tone or a tap.

3 Memories
==========

Each chain c has two symbol buffers, and each buffer has a lower macro
(tones 0 to 2047) and an upper macro (tones 2048 to 4095). Word w of a half
holds tones 8w to 8w+7, tone 8w+i in bits [32i+31:32i]. The forward and mirror
streams of one symbol therefore read different macros, except near k = 0 and
around k = 2048, where both pass through the same words and share one read.

The coefficient store is one ``fakeram7_64x256`` per chain. Word g holds group
g, with tap i in bits [24i+23:24i] as {Q, I}, in the order a0, a1, then b_j from
the lowest offset.

The kit's read data is valid only in the cycle after a read, so every read is
captured in a register beside its macro. All SRAMs sit behind the wrappers
``iqc_sram_256x256`` and ``iqc_sram_64x256``, which also hold ``ce_in`` low
while ``scan_en`` is high. The kit ships only an empty stub for
``fakeram7_64x256``, so the project has its own model of it, with the LEF's
pins, in ``models/``.

4 Pipeline and latency
======================

The specification limits the latency to 17 cycles from the edge that accepts
the last tone of a symbol to its first output beat. The last word of a symbol
is never read back: at the edge where it is written, the upper macro's read
register captures the write data. The budget below is for tone 1, whose
mirror window holds the last tones.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - last tone in the input register
     - 0
   * - word complete in the write register
     - 1
   * - SRAM write and write-through capture
     - 1
   * - tone select
     - 1
   * - transport to the network
     - 1
   * - rotation
     - 2
   * - window complete
     - 3
   * - tap multiply
     - 2
   * - sum
     - 2
   * - round and saturate
     - 1
   * - output register, loaded from rounding when the FIFO is empty
     - 1
   * - total
     - 15

The front end presents a job's first slot to the network at most 9 cycles
after its last tone is accepted, and the network transfers the first output
beat at most 7 cycles later. Any stage added in closure comes out of the
margin, and the testbench measures the latency of every symbol.

The input holds the first beat of a symbol until the work still ahead of it
ends before that symbol's last tone can arrive. The count includes every
issue cycle, pass start and window preload, the drain of the pipeline,
packet execution, the coefficient prefetch and the output beats still
queued in the output FIFO (credits held beyond the 15-edge credit loop).
There is no global stall. The scheduler issues a tone only when the output
FIFO has room for it, counting the tones in flight.

5 Clocks, reset and scan
========================

``clk`` is the only clock. Its pin is on the west edge within 10 um of the
southwest corner, where the SoC's baseband clock spine ends beside the FFT.
The specification limits insertion delay to 350 ps and skew to 80 ps. The
longest branches reach the SRAM clock pins at the north and south edges,
about 465 um of wire from the pin, so the upper tree uses SLVT buffers on M6
and M7.

The trunk runs from the pin north through the first channel and east along
the band to the root, a ``BUFx24`` 20 um west of the centre of the extent
of the tree's sinks (the centre is at about 161, 100 um). A ``BUFx24`` beside the pin drives the whole
217 um to the root, where run 12 spent 100 ps in three ``BUFx16f`` stages at
the minimum width; two stages read 3.8 ps later at the tree stage than one.
With the pin at the corner, every path of a balanced tree then runs the
trunk and about half the extent. The fix of DR-9 (design review) puts the
root in the centre band near x = 120 um, 40 um west of the centre of the
sinks' extent (about 121, 100 um). At the centre the trunk took 100 ps and
the insertion delay read 355.2 ps (run 19, commit 6c0f44f); 40 um west it
read 331.9 ps (run 22, commit 2279ad3, ``runs/r22-release.rst``). Release
1.2 takes lighter node and tap buffers, whose shorter branches near the
root widen the skew, and moves the root back to 20 um west, where the
tree-stage estimate read 340.1 ps and 63.7 ps against run 22's tree's
347.6 and 64.0 ps (run 24, ``runs/r24-tree.rst``), and the routed block
317.6 ps and 57.2 ps (run 35, commit 7b18bbf, ``runs/r33-release.rst``). The
first runs with the root there (runs 18 and 20) left slew pins after the
ECO and an unbuffered ``scan_in[0]``; the flow of run 22 mends both where
they start (``runs/r17-closure.rst``, ``runs/r22-release.rst``).

Below the root the project's own quadrant tree (``flow/clock_tree.tcl``)
replaces the tool's tree builder, which missed both targets in the trials of
run 10 and in run 11 (``runs/r10-clock-tree.rst``). Each level splits its quadrant of the extent
into four and puts a ``BUFx16f`` at the centroid of each quadrant's sinks;
three such levels lead to the taps. In each last-level quadrant the drivers
(clock gates, SRAM clock buffers and one ``BUFx12f`` leaf buffer for each
cluster of at most 12 ungated registers) are split into groups of at most
six, each fed by a ``BUFx12f`` tap at its centroid (``BUFx24`` nodes and
taps up to release 1.1, whose 260 taps alone drew 7.7 mW). A last-level buffer whose
quadrant would need more than eight taps is replaced by one buffer for each
of its four quadrants, at the same depth, and a buffer above whose net would
then carry more than eight of them is split at its own level into buffers of
at most eight loads each. Every clock gate is first cloned
so that each copy drives at most 12 registers within 30 um (width plus
height) directly, and every gate and clone is
``ICGx8DC_ASAP7_75t_SL``, so that a gated register sits behind one gate as an
ungated one sits behind one leaf buffer, at the same depth. The SRAM clock
pins are taken off the clock before the tree and each gets a ``BUFx12f``
beside its pin at the leaf level. The trunk and the two upper levels take
the minimum width at twice the spacing on M6 and M7: the deck allows only odd
multiples of the 32 nm minimum width there, and a 160 nm rule extracted as
the minimum width does (the kit's extraction rules hold one width) while it
drew router markers beside its wires at 64 and 80 nm spacing (runs 14 and
16). Nets are named after their
driver with the suffix ``_net``.

Clock gates are instances of ``iqc_clock_gate`` (``ICGx1_ASAP7_75t_L``, test
enable on ``scan_en``) on the read registers, the coefficient registers, the
error buffer, the gradient accumulators, the rotation operands, the
configuration registers and the output FIFO entries.

``rst_n`` is synchronous, because the scan flops (``SDFH*``) have no
asynchronous reset. The raw ``rst_n`` enters the next-state logic of the
``s_axis_tready`` and ``m_axis_tvalid`` registers, so both are low from the
first edge that samples it low. After reset the coefficient macros are
cleared in 64 cycles.

Every flop is a scan flop. The flow swaps the flops after floorplan and
stitches 8 chains by location after global placement, with the scan pins on
the south edge east of the macro field. Once the tree is built, each chain
is stitched again over the same flops, leaf by leaf and tap by tap, so that
a shift path crosses clock branches only between taps. Stitched by location
alone, 2,269 of the tree stage's 2,476 hold buffers sat on shift paths
(``runs/r13-tree.rst``). Each ``scan_in`` drives one ``BUFx2`` beside its
pin, made when the chains are first stitched and kept when they are
stitched again, and each ``scan_out`` is driven through one, so that every
scan port meets sign-off's port-buffer check by construction. Chains invert, because ``SDFH`` has only QN. Scan
shift runs at 100 MHz.

The block is one level, so flat timing across a hierarchy does not apply:
sign-off times the whole block at once.

6 Timing budget
===============

A register-to-register stage at SS (0.63 V, 100 C) has about 790 ps for logic
and wire, after 28 ps of setup uncertainty, setup time, clock-to-output and
the 5% derate. An 18 x 12 complex multiplier and its add do not fit one
stage, so each takes two.

The SRAM Liberty is typical only, so sign-off derates it by 10%. Clock to
read data is 218 ps (240 ps derated), setup is 50 ps, and every input needs
50 ps of hold at every corner. A buffer chain on each of the 2,560 data inputs
would cost about 8,000 cells, so the write registers change only at edges
where their macros do not write. The symbol macros share one write register
(a word is written one cycle after it is loaded, and the next load comes at
least 8 cycles later), and each coefficient macro has its own. Hold on
``wd_in`` is cut by ``set_false_path -hold``, and RTL assertions check the
rule for all ten macros at every edge of every simulation. Address,
``ce_in`` and ``we_in`` are hold-fixed as usual.

The port budgets follow from the specification's delays. Inputs have
941 - 380 - 28 = 533 ps to their first register, less the driver, any logic
before the register and setup. Outputs have 941 - 470 - 28 = 443 ps from
their register, and every output is driven by a flop, each ``scan_out``
through one buffer. ``s_axis_tvalid``, ``m_axis_tready``, ``rst_n`` and
``scan_en`` reach logic before their first register (integration notes,
Section 4).

7 Floorplan
===========

The outline is a rectangle at 1.6:1 with the long side east-west, at a
starting utilization of 54%, counted as (standard cells + macros) / core. The
first estimate, before synthesis, was 308 x 192 um: 25,456 um2 of macros and
about 6,500 um2 of cells. The flow derives the outline from the synthesized
cell area, with flops counted at the size of their scan twins: at
MIRROR_TAPS = 1 that is 7,871 um2 of cells and 25,456 um2 of macros, which
at 54% needs 61,718 um2 of core. With a 2.16 um margin the die is
321.4 x 200.9 um and the core 317.1 x 196.6 um, at 53.5%.

The symbol macros (33.25 x 84 um) stand in four stacks in the west part. Each
stack holds one buffer: its lower macro flush with the north edge and its
upper macro flush with the south edge, flipped about the x axis. The read pins
of both macros then face the 24 um band between the rows, the write-data pins
lie further out, and the address, control and clock pins sit at the die
edges. In stacks 2 and 4 the pins face west (north R0, south MX), and in
stacks 1 and 3 they face east (north MY, south R180), so stacks 1 and 2 share
a 15 um channel, and stacks 3 and 4 another. Stacks 1 and 2 are chain 0,
stacks 3 and 4 chain 1. The macro field is about 167 um wide.

The read registers of each macro are placed in two bit-ordered columns beside
its ``rd_out`` pins. The input stage sits at the west end of the centre band,
with the input pins on the west edge beside it. The write bus runs east along
the band and into the channels, and the read streams run east along the band
to the network.

The network fills the east part. Rotation and the windows sit at the band's
east end, and the tap columns run north and south from them, bit-ordered. The
coefficient macros sit east of the tap columns with their pins facing them.
Sum, rounding, the output FIFO and the output pins are at the east edge. The
slice script places every window register, every tap multiply pipeline
register and every gradient accumulator register, and the project's check
holds each within 1 um of its site on the routed database.

Signals use M1 to M7. Macro halos are 2 um.

7.1 RTL freeze and outline
--------------------------

The RTL was frozen at commit a142dbc, which every run from run 7 to run 12
used. Later RTL changes need a reason from a report, a review or a failing
test, named in the commit. One has been made since: at commit 6635c0a each
read port keeps its own copy of the tone indexes, loaded from scheduler
stage 1, because run 12's worst setup path ran from the one shared index
register across the band to all eight ports. Latency is unchanged. The outline that the frozen
synthesis gives at 54% is fixed with it, counted as (standard cells +
macros) / core:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells (flops at their scan twin) and macros
     - 7,871.3 um2 and 25,456.2 um2
   * - die width and height
     - 321.408 um and 200.880 um (1.600:1)
   * - die_area_um2
     - 64,564.4
   * - core
     - 317.088 x 196.560 um, 62,326.8 um2
   * - starting utilization
     - 53.47%

8 Power grid
============

Rails are on M1 and M2. The main mesh is M8 (horizontal) and M9 (vertical),
1.6 um straps at a 10.8 um pitch for each rail pair, with the block's supply
pins on M9. Run 11, at a 21.6 um pitch, dropped 3.17% on VDD; M8 and M9
carry no signals, so the pitch was halved. M5 straps over each macro join its
M4 supply pins. M5 stitches (0.12 um at 5.4 um for each rail), M6 stitches
(0.288 um at 10.8 um) and M7 straps (0.544 um at 21.6 um) carry the rails up
to M8. The M5 stitches alone feed the thin rails, and at 10.8 um run 12
dropped 3.66% on VSS in a channel, so their pitch was halved. The
specification limits static IR drop to 3% per rail, with 1.2 mW for each
256x256 macro and 0.6 mW for each 64x256 macro, fed at the M9 pins.

9 Verification
==============

The bit-exact Python model (``model/iqc_model.py``) comes before the RTL, and
``model/make_cases.py`` writes the testbench's vectors into ``tests/cases/``.
The model has its own tests (``model/test_model.py``), because a bit-exact
bench cannot find a fault that the model shares: repeated calibration pairs
on a known imbalance must drive the taps towards their ideal values and raise
the image rejection well above the uncorrected figure, several thousand
noise-only pairs must leave the taps near zero, and the model is compared
with a plain scalar form of the equations at ``MIRROR_TAPS`` 1 to 5.

The self-checking testbench (``tb/snaefell_iqc_tb.sv``) is written from the
interface document. Its workload run streams data symbols of both chains back
to back and prints ``FIGURE gtones_per_s`` and ``FIGURE latency_cycles``. The
other runs cover a calibration pair, configuration and its ordering,
backpressure, framing errors, the edge tones, reset in mid-traffic and a pair
on one chain alone. After a reset the backpressure run streams ten data
symbols on alternating chains with the output held for 100 cycles inside
the first, and checks the latency of every symbol whose window from first
beat to first output keeps ``m_axis_tready`` high.

10 Results
==========

The figures below come from run 35 (``runs/r33-release.rst``), one
uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 7b18bbf, timed by signoff with extracted parasitics and 5% OCV. It
is the closing run of release 1.2.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - die and core
     - 321.408 x 200.880 um die, 317.088 x 196.560 um core, 1.600:1
   * - utilization, (cells + macros) / core
     - 53.52% at the start, 56.98% routed
   * - cells, cell area
     - 60,691 cells, 9,865.0 um2 (53,721 synthesized)
   * - setup slack at SS, hold slack at FF
     - +7.7 ps, +7.2 ps
   * - clock insertion delay and skew at SS
     - 317.6 ps and 57.2 ps (own check, extracted, 5% late derate)
   * - clock-pin slew at TT, port-register skew
     - 33.3 ps, 25.0 ps
   * - signal slew over the limit
     - none over (electrical 13 of 13 items; worst 281.9 ps at SS)
   * - router markers, DRC, LVS
     - routing 0 markers, DRC 0 beyond the classes that stock blocks break too, in the windows drawn, LVS pass
   * - static IR drop, power
     - 1.48% (10.3 mV) on VSS, 1.32% on VDD; 66.2 mW on the workload
   * - SLVT share
     - 4.4% of cells
   * - throughput, latency
     - 1.0627 Gtones/s, 15 cycles, also after an output stall
   * - mutants
     - 93.3% of 30 and 85% of 20

11 Open items
=============

No target of the specification is open in run 35 (commit 7b18bbf): sign-off passes with an
empty pending list, and every own check passes. What stays open is listed
in the README (Open items): the size above the specification's estimate of
47,000 placed cells, five surviving mutants that are neither killed nor
proved, the aims of release 1.2 that were missed (cells, buffers at global
route, hold buffers and setup margin), and the checks that the flow's own
V1 finder leaves to sign-off.

12 Size
=======

The plan's estimate was 45,000 placed cells at M = 3, with about 3,800
cells for each further mirror tap, against the specification's 47,000. The
first synthesis of the complete RTL (flow/synth.tcl at SS, before scan
swap and placement) gave the counts below.

.. list-table::
   :header-rows: 1

   * - MIRROR_TAPS
     - cells
     - flops
     - cell area (um2, macros excluded)
   * - 1
     - 53,291
     - 9,025
     - 6,779
   * - 3
     - 66,960
     - 9,889
     - 8,396

Each mirror tap costs about 6,800 cells, nearly twice the estimate, because
every tap holds four 18 x 12 multipliers and the gradient accumulators. The
block is built with MIRROR_TAPS = 1, the setting that comes nearest the
specification's 47,000 placed cells. It is still above that estimate, by
about 13% before placement adds taps, buffers and the clock tree. The
single mirror tap corrects an image that is flat over each 64-tone group,
which the model's calibration test brings from 23.6 dB to better than 50 dB
of image rejection.

The routed block of run 22 (commit 2279ad3) holds 60,603 cells (tie cells, clock tree,
hold and repair buffers and gate clones included), 29% above the
specification's estimate of 47,000. Run 12 held 63,350; the chains restitched by clock
branch took about 4,200 hold buffers out (``runs/r14-closure.rst``).
Run 35 (commit 7b18bbf), with release 1.2's flow, holds 60,691: 212
fewer hold buffers and more repair buffers than run 22
(``runs/r33-release.rst``).

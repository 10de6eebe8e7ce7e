.. ===========================================================================
.. design_review.rst  Plan review findings, fixes and coverage
.. ===========================================================================

==============================
Snaefell-IQC design review
==============================

The plan was reviewed against the specification before design work, for
faults in normal operation, at the limits, on errors and on mode changes, and
against its own budgets. A second review of the plan followed, and its cases
are listed after the first. Each row gives the failing case, its severity,
the fix in the plan or the reason for none, and the test or run that covers
it. A run named here is a testbench run (``+test=NAME``), a model test in
``model/test_model.py``, or a flow script.

1 First review
==============

The first review found the thirteen faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - The mirror stream was rotated before it was conjugated. A 10%, 5
       degree imbalance left the mirror tap near zero and the image at
       23.7 dB.
     - The mirror stream is conjugated first, then rotated by R.
     - Model convergence test; bench run ``calibration``, bit-exact against
       the model.
   * - DR-2
     - high
     - Feeding conj(e) in place of the coefficient gives the conjugate of the
       gradient, so the imaginary part of a tap error grows until it
       saturates.
     - The gradient pass conjugates each product, which gives G_j as the
       Snaefell-IQC interface defines it (Section 5.4).
     - Model convergence test; bench run ``calibration``.
   * - DR-3
     - high
     - A0, B0 on chain 0, then D1 on chain 1: D1 waited about 4,100 cycles
       for its first output.
     - The first beat of a symbol is accepted only when the work ahead of it
       ends before its last tone arrives. One-chain traffic stalls two
       symbols per pair.
     - Bench run ``calibration`` (that sequence, latency of every symbol);
       ``single_chain``.
   * - DR-4
     - high
     - A configuration packet right after training symbol B ran before the
       group 63 write-back, so a tap write was lost and a read was stale.
     - A packet executes only after every earlier job has retired, its
       write-back included.
     - Bench run ``config`` (write and read of group 63 and a rotation
       write directly after B).
   * - DR-5
     - high
     - With the output stalled for 5,000 cycles the buffer was freed at the
       last read issue, and the next symbol overwrote its last eight tones.
     - A buffer is freed only when its last tone has left the read
       registers.
     - Bench run ``backpressure``.
   * - DR-6
     - high
     - A, short B, A', B' locked both buffers of a chain with unpaired A
       symbols. A, data, B paired B with a stale A.
     - B pairs only with the A directly before it on its chain. Any other
       symbol releases a waiting A, and a new A replaces it.
     - Bench run ``framing``; model framing tests.
   * - DR-7
     - medium
     - With rst_n registered, the handshake outputs stayed high for a cycle
       after reset, and a beat was transferred into logic being reset.
     - The raw rst_n enters the next-state logic of both handshake
       registers, and a beat at the reset edge is discarded.
     - Bench run ``reset``, with an access in the first cycle after reset.
   * - DR-8
     - medium
     - Reading one word per stream every 8 cycles at a fixed phase made each
       pass start cost 80 cycles, and a pair 10,240 cycles.
     - Boundary words are read in adjacent cycles and windows load in
       parallel, so a pair takes at most 8704 cycles.
     - Bench runs ``calibration`` and ``single_chain`` (pair span and input
       stall).
   * - DR-9
     - medium
     - The clock branch from the southwest pin to the SRAM clock pins is
       about 465 to 490 um, which with LVT buffers on M5 reaches 329 to
       354 ps against 350 ps.
     - SLVT trunk buffers, the upper tree on M6 and M7, and the root in the
       centre band.
     - Insertion and skew script on the routed, extracted database: run 22
       (commit 2279ad3), with the root 40 um west in the centre band as
       this fix puts it, reads 331.9 ps and 61.1 ps at SS (both met), at
       ``u_network.u_output.entry[24].value_q_reg[23]/CLK``
       (``runs/r22-release.rst``); run 19 (commit 6c0f44f), with the root
       at the centre of the sinks' extent, read 355.2 ps and 57.6 ps
       (``runs/r17-closure.rst``).
   * - DR-10
     - medium
     - The hold exception on wd_in also covered the coefficient macros,
       whose writes did not follow the write-register rule.
     - Each coefficient macro has its own write register under the rule,
       and an RTL assertion checks all ten macros at every edge.
     - RTL assertions, active in every bench run.
   * - DR-11
     - low
     - The latency table left out the input register.
     - Table recounted, and the output register loads straight from
       rounding when the FIFO is empty.
     - ``FIGURE latency_cycles`` on every symbol without backpressure.
   * - DR-12
     - medium
     - At M = 4 or 5 the k = 0 mirror window needs X[2], and at M = 1 or 2
       one read port must serve two directions near k = 2048.
     - The k = 0 mirror window loads from word 0, and each read port has
       separate forward and mirror selects.
     - Bench run ``edges``; model tests at MIRROR_TAPS 1 to 5.
   * - DR-13
     - low
     - 7,400 scan flops alone take 2,700 um2, so the first outline would
       have sat at 56.6%.
     - Cell area raised to about 6,500 um2 and the outline to about
       308 x 192 um, recomputed at the first synthesis.
     - Utilization script: 53.5% at the floorplan of run 7, from the
       synthesized area (Snaefell-IQC block specification, Section 7); again at freeze.

2 Second review
===============

The second review worked three cases through the plan by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - A truncating shift in the tap update rounds towards minus infinity,
       so on groups that carry only noise every tap part rises by about half
       an LSB per pair and reaches +2047 after some thousands of pairs.
     - The update rounds G / 2^s to nearest with ties away from zero
       (Snaefell-IQC interface, Section 5.4).
     - Model test of several thousand noise-only pairs.
   * - 2
     - high
     - A pair of identical symbols carries no information on adjacent-tone
       spread: D = 0 for spread alone, and with imbalance D[k-1] is
       proportional to D'[m(k)+1], so a0 and a1 are undetermined.
     - The pair updates the mirror taps only, and the modem writes a0 and a1
       by configuration from its measured offset.
     - Model tests of spread removal by written taps, and of a pair leaving
       a0 and a1 unchanged.
   * - 3
     - high
     - The acceptance rule counted issue cycles only, so pass starts, drain
       and packet execution pushed the latency of the next symbol to about
       270 cycles.
     - The rule counts every network cycle left before the new job can
       start: issue, pass starts, drain, packet execution and prefetch.
     - Bench runs ``calibration``, ``config`` and ``single_chain``
       (latency of every symbol), and the output-hold segment of
       ``backpressure`` (latency of every symbol after an output stall).

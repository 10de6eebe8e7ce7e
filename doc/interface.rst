.. ===========================================================================
.. interface.rst  Snaefell-IQC ports, packets, registers and ordering
.. ===========================================================================

==============================
Snaefell-IQC interface
==============================

Snaefell-IQC corrects IQ imbalance and residual carrier offset on the tones
of two receive chains. Tones arrive on an AXI4-Stream slave port, one symbol
of 4096 tones at a time, and leave corrected on an AXI4-Stream master port in
the order in which their symbols arrived. Configuration packets travel in the
same input stream and their replies come back in the output stream. This
document gives everything that is seen at the ports, fully enough to verify
the block from. The arithmetic is exact: a reference model that follows
Section 5 gives the same output beats, bit for bit.

1 Ports
=======

The block has one clock and one synchronous reset. Every output is driven
by a register. ``s_axis_tdata`` and ``s_axis_tuser`` go straight into a
register, and each ``scan_in`` reaches the first flop of its chain
through one buffer. ``s_axis_tvalid``, ``m_axis_tready``, ``rst_n`` and
``scan_en`` reach logic before their first register (integration notes,
Section 4).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 1.0625 GHz (941 ps) in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - input beat accepted at this edge when ``s_axis_tvalid`` is also high
   * - ``s_axis_tdata``
     - in
     - 32
     - tone, I in [15:0] and Q in [31:16], two's complement; or packet word
   * - ``s_axis_tuser``
     - in
     - 4
     - [0] first beat of a symbol or packet, [1] chain, [3:2] type
   * - ``m_axis_tvalid``
     - out
     - 1
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - output beat taken at this edge when ``m_axis_tvalid`` is also high
   * - ``m_axis_tdata``
     - out
     - 32
     - corrected tone, pair error or reply word, in the input's format
   * - ``m_axis_tuser``
     - out
     - 4
     - [0] first beat, [1] chain, [3:2] type
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, held low in the RTL until scan insertion

A beat is transferred at a rising edge of ``clk`` at which both valid and
ready are high. ``s_axis_tready`` can fall or rise at any edge, and the
source must hold a beat until it is taken. ``m_axis_tvalid`` stays high and
``m_axis_tdata`` and ``m_axis_tuser`` stay stable until the beat is taken.
In functional mode ``scan_en`` must be low.

The type field has these codes.

.. list-table::
   :header-rows: 1

   * - code
     - input ``s_axis_tuser[3:2]``
     - output ``m_axis_tuser[3:2]``
   * - 0
     - data symbol
     - corrected data tone
   * - 1
     - training symbol A
     - corrected tone of training symbol A
   * - 2
     - training symbol B
     - pair error
   * - 3
     - configuration packet
     - reply

2 Jobs and framing
==================

The input stream is a sequence of jobs. A job starts with a beat whose
``s_axis_tuser[0]`` is high, and its chain and type are taken from that
beat. The chain and type bits of its later beats are ignored. A symbol
(types 0, 1 and 2) has exactly 4096 beats, tone k = 0 to 4095 in beat order,
where k = 0 is DC. A configuration packet (type 3) has exactly 8 beats.

The input recovers from framing errors as follows, and each case increments
one of the status counters of Section 6.3.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - counter
   * - a first beat arrives before the open job has all its beats
     - the open job is dropped, and the new beat starts a job
     - ``partial`` of the dropped job's chain
   * - a beat without a first beat arrives while no job is open
     - the beat is dropped
     - ``stray`` of the chain in that beat's ``s_axis_tuser[1]``
   * - training symbol B completes, and the symbol directly before it on
       its chain is not a complete training symbol A
     - B is dropped and gives no output
     - ``unpaired`` of B's chain
   * - training symbol B completes after a complete A on its chain
     - the pair job runs
     - ``pairs`` of that chain

A dropped partial job leaves the pairing state of its chain unchanged.
A configuration packet never breaks a pair, so A, packet, B is still a pair.
A data symbol or a new training symbol A on the chain releases a waiting A,
and a new A takes its place.

3 Output stream
===============

Jobs execute one at a time in stream order, over one network shared by both
chains, and their output beats leave in the same order.

.. list-table::
   :header-rows: 1

   * - job
     - output
   * - data symbol
     - 4096 corrected tones, type 0, tone 0 first
   * - training symbol A
     - 4096 corrected tones, type 1, tone 0 first
   * - training symbol B, paired
     - 4096 pair-error tones, type 2, tone 0 first, then the tap update
   * - configuration packet
     - an 8-beat reply, type 3
   * - dropped job
     - nothing

``m_axis_tuser[0]`` is high on the first beat of each symbol's output and
of each reply, and ``m_axis_tuser[1]`` carries the job's chain.

4 Throughput and latency
========================

The block accepts and delivers one tone per cycle, 1.0625 Gtones/s at
941 ps, against the 0.60 Gtones/s that two 320 MHz chains need. A stream of
data symbols with no backpressure runs without a gap unless three symbols in
a row are on one chain. The third symbol's first beat then waits for the
buffer of the first, so ``s_axis_tready`` is low for one cycle and the
output has a matching one-cycle gap before that symbol's first tone. On one
chain alone this happens in every second symbol from the third on
(1.0626 Gtones/s, within the specification's 1.06 Gtones/s).

The latency of a symbol is counted from the edge that accepts its last tone
to the edge that transfers its first output beat. When ``m_axis_tready`` is
high at every edge from the one that accepts a symbol's first beat to the
one that transfers its first output beat, the latency is at most 17 cycles,
training symbols included (for B, up to its first pair-error tone). To hold
that limit the input holds the first beats of a symbol in its input
registers until the work ahead of it, including the beats queued for the
output, can finish before its last tone arrives. ``s_axis_tready`` can
therefore be low for a while after a pair job starts, after the output has
been held, and before a symbol that follows a configuration packet. A pair
job holds both buffers of its chain, and takes at most 8704 network cycles.
When the two chains alternate the input stalls for about one symbol per
pair, and on one chain alone for two.

5 Arithmetic
============

5.1 Tones and groups
--------------------

Tone k belongs to group g = floor(k / 64), so a symbol has 64 groups. The
mirror of tone k is m(k) = (4096 - k) mod 4096, so tones 0 and 2048 are
their own mirrors. A tone index outside 0 to 4095 reads as zero. conj()
negates the Q part. The notation rna(v / 2^s) is v divided by 2^s and
rounded to the nearest integer, with ties away from zero, and satN() clamps
to the range of an N-bit two's-complement number. Both act on the I and Q
parts separately.

5.2 Taps
--------

Each chain has 64 groups of M + 2 complex taps, where M is
``MIRROR_TAPS`` (1 to 5, built with 1). Each part is a signed 12-bit
integer c, which stands for c / 2048. The taps are ordered as below.

.. list-table::
   :header-rows: 1

   * - tap
     - name
     - multiplies
   * - 0
     - a0
     - W[k - 1]
   * - 1
     - a1
     - W[k + 1]
   * - 2 to M + 1
     - b_j, j = -floor((M - 1) / 2) to floor(M / 2)
     - V[m(k) + j]

All taps of output tone k come from group g(k) of the job's chain. Reset
clears every tap of both chains to zero, so that the block passes tones
unchanged.

5.3 Data symbols and training symbol A
--------------------------------------

For a data symbol or training symbol A with tones X, the forward stream is
W[n] = X[n] and the mirror stream is V[n] = conj(X[n]). Each output tone is

    acc[k] = 2048 W[k] + a0 W[k-1] + a1 W[k+1] + sum over j of b_j V[m(k)+j]

    Y[k] = sat16(rna(acc[k] / 2^11))

where the products are complex and exact, and acc is kept at full
precision.

5.4 Pair job
------------

A pair is training symbol A (tones X_A) and the symbol B that follows it on
its chain (tones X_B), sent with a programmed rotation between them. The
chain's rotation register holds R = j e^(j theta), where theta is the
offset phase step that the modem has measured, as two signed 12-bit parts
that stand for R / 1024. The forward and mirror streams of the pair are

    W[n] = sat18(X_B[n] - rna(R X_A[n] / 2^10))

    V[n] = sat18(conj(X_B[n]) - rna(R conj(X_A[n]) / 2^10))

and are zero outside 0 to 4095. The network forms acc[k] from W and V as in
Section 5.3, and the pair error is

    E[k] = sat16(rna(acc[k] / 2^11))       (output, type 2)

    e[k] = sat12(rna(acc[k] / 2^15))       (error kept for the update)

For each group g and each mirror tap b_j the gradient is

    G_j = sum over the 64 tones k of group g of e[k] conj(V[m(k)+j])

exact, and the tap is updated as

    b_j = sat12(b_j - rna(G_j / 2^s))

where s is the chain's step register. Every E[k] of the pair uses the taps
as they were before the pair, and the update of every group is complete
before the next job starts. The adjacent taps a0 and a1 are written only by
configuration: a pair of identical symbols carries no information on the
adjacent-tone spread, because that spread is the same in both symbols and
cancels in W. The modem computes a0 and a1 from the residual offset that it
measures.

Rounding the update to nearest, rather than shifting, keeps a tap from
drifting on groups that carry only noise, where G is small and of random
sign.

6 Configuration
===============

6.1 Packets
-----------

A configuration packet has 8 beats. Beat 0 is the command and beats 1 to 7
carry its data. The chain is ``s_axis_tuser[1]`` of beat 0.

.. list-table::
   :header-rows: 1

   * - bits of beat 0
     - field
     - meaning
   * - [1:0]
     - ``op``
     - 0 register write, 1 register read, 2 tap write, 3 tap read
   * - [9:8]
     - ``reg``
     - register of Section 6.3, for ops 0 and 1
   * - [21:16]
     - ``group``
     - tap group, for ops 2 and 3
   * - others
     - reserved
     - ignored, and returned as sent

For a register write, beat 1 holds the new value. For a tap write, beat
1 + t holds tap t as I in [11:0] and Q in [27:16], for t = 0 to M + 1. Bits
of a data beat outside its fields, and beats beyond the last field, are
ignored.

6.2 Replies
-----------

Every packet gives one reply of 8 beats, of type 3 on the packet's chain.
Beat 0 repeats beat 0 of the packet. For a register access, beat 1 holds
the register after the packet, and beats 2 to 7 are zero. For a tap access,
beat 1 + t holds tap t of the group after the packet, in the layout of a
tap write with the other bits zero, and the beats beyond tap M + 1 are
zero. A write to a read-only register changes nothing, and its reply shows
the register as it is.

6.3 Registers
-------------

Each chain has the registers below. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - bits
     - reset
     - access
     - meaning
   * - 0
     - ``rotation``
     - [11:0] I, [27:16] Q
     - I = 0, Q = 1024
     - read, write
     - R in units of 1/1024, for the pair job
   * - 1
     - ``step``
     - [5:0]
     - 20
     - read, write
     - s of the tap update
   * - 2
     - ``status``
     - [7:0] ``partial``, [15:8] ``stray``, [23:16] ``unpaired``,
       [31:24] ``pairs``
     - 0
     - read only
     - framing and pair counters of Section 2, each counting modulo 256
   * - 3
     - reserved
     - none
     - 0
     - read only
     - reads as zero

A status read returns the counts of every event in the stream before the
packet, and of none after it. A partial job that the packet's own first beat
drops counts as an event before the packet.

7 Ordering
==========

A configuration packet takes effect after every job before it in the stream
has finished, its last output beat and its last tap update included, and
before any job after it has read a tone or a tap. Its reply follows the
last output beat of the jobs before it. The table gives the outcome where
requests meet on one resource.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tap write to a group, against a symbol or pair that uses the group
     - jobs before the packet use the old taps and jobs after it the new
       taps, whatever the timing
   * - two packets back to back
     - they take effect in stream order, and their replies leave in that
       order
   * - packet between training symbols A and B of one chain
     - the pair still forms, A's output uses the taps and registers before
       the packet, and the pair job uses those after it
   * - tap read during a pair (packet after B)
     - returns the taps after the whole update of the pair
   * - tap read between A and B
     - returns the taps before the pair
   * - symbol arriving while both buffers of its chain are in use
     - ``s_axis_tready`` stays low until a buffer is free, and no tone is
       lost or overwritten
   * - output held off during a symbol or a pair
     - the network stops issuing tones, results are unchanged, and the input
       stalls by the rule of Section 4 (with the output held from the start
       of a stream of data symbols, after two symbols and the first two
       beats of a third, whatever the chains)
   * - output held off during a reply
     - the reply waits, and later jobs stay behind it
   * - reset during traffic
     - Section 8

8 Reset
=======

``rst_n`` is sampled at each rising edge of ``clk``. The first edge that
samples it low starts the reset, and a beat transferred on either port at
that edge is discarded. From that edge on, while ``rst_n`` is low,
``s_axis_tready`` and ``m_axis_tvalid`` are low. The reset drops every job
in the block, its output included, and a waiting training symbol A, so a B
after the reset is unpaired. After ``rst_n`` is sampled high the block
clears the taps of both chains in 64 cycles with ``s_axis_tready`` low.
``s_axis_tready`` first rises after the 65th edge that follows the edge that
first samples ``rst_n`` high, so the first beat is transferred at the 66th
edge at the earliest. The registers take their reset values and the
counters return to zero. The symbol buffers are not cleared, but nothing
that was in them before the reset is output. The taps then carry over
between bursts until the next reset.

9 Scan
======

With ``scan_en`` high every flip-flop shifts, and the SRAMs are disabled.
The 8 chains run from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop has
an inverting output, so a chain with an odd number of flops delivers the
complement of what was shifted in. The scan shift simulation gives each
chain's length and polarity.

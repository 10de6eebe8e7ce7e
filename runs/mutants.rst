.. ===========================================================================
.. mutants.rst  Surviving mutants, traces and equivalence proofs
.. ===========================================================================

==========================================
Surviving mutants and their proofs
==========================================

1 Result
========

The sign-off mutants check on commit f71f71c (``signoff run
signoff/snaefell_iqc.toml --only mutants -j 3 --out build/signoff/mutants``,
22 December 2026) passed with the same five survivors as the earlier
runs:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 230 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

No survivor was killed and none was proved equivalent. Each is still argued
equivalent from the RTL and from cycle traces. The formal runs either
ran out of time or could not be built to show equivalence (Section 4).
A check of internal behaviour catches 108, and one for 99 fails on that
mutant in the RTL, but the sign-off rules keep both out of the bench
(Section 6).

2 Survivors
===========

The table lists the five survivors with the source line in the present RTL.
The earlier README cited the scheduler's release line as line 752. It is
line 756 since the read ports took their own tone index registers.

.. list-table::
   :header-rows: 1

   * - number
     - site
     - change
     - why no output changes
   * - 5 (all)
     - iqc_coef.sv:78
     - ``!read_q.valid`` stuck at 1 in ``staging_free``
     - a second prefetch can issue only when a request is pending in the
       cycle after an issue or a tap read, and the scheduler sends one
       request per group of 64 slots
   * - 28 (all)
     - iqc_scheduler.sv:245
     - the early mirror term stuck at 1 in the look-ahead decode
     - in group 0 of a pair the mirror lane reads word 0 at the lead step
       and word 511 of A one step early, the same words that it reads later
       in the RTL, and no other read reaches those ports in between
   * - 95 (control)
     - iqc_scheduler.sv:756
     - ``stage[2].pair`` stuck at 0 as the select of ``output_use``
     - the pair's own buffer never has ``output_use`` set while the pair
       holds it, so clearing it at the pair's release changes nothing
   * - 99 (control)
     - iqc_coef.sv:261
     - ``macro[0].copy`` stuck at 1 as the load of ``group_q``
     - at ``MIRROR_TAPS`` = 1 the only write-back load of a group comes with
       ``update_last``, and a configuration job waits for the network to be
       idle, so ``group_q`` is not reloaded before it is used
   * - 108 (control)
     - iqc_window.sv:135
     - ``window_start`` stuck at 1 in the mirror gate enable
     - ``mirror_value`` changes only at the edge where the same step shifts
       or merges the window, so the extra loads write the value already
       held or are overwritten before the next valid slot

3 Cycle traces
==============

Every survivor was simulated against the unmutated RTL in one Verilator
model, with the bench driving both and every output compared at every edge
(``s_axis_tready`` and ``m_axis_tvalid`` in every cycle, the output beat when
valid). The mutated netlist and the renamed RTL came from the folder of the
mutants run. All 12 bench runs showed 0 differences for each of the five
survivors. The same comparison reported the first difference of a caught
mutant (12, at cycle 353 of the backpressure run), so it does see a change.
This comparison bench is not part of the project, and it adds no test.

4 Formal runs
=============

``tests/mutants/prove.py`` (``make mutant-proofs``) writes each mutant as one
edit of a copy of the RTL, reads both copies with read_slang at
``MIRROR_TAPS`` = 1, and builds a miter of the two top levels that compares
every output in every cycle from a start of zeros. ``tests/mutants/cut.py``
turns every gated clock into a register enable (``scan_en`` held at 0), and
cuts the SRAM macros and the modules named for the mutant out of the proof.
Their outputs become inputs shared by both designs, and their inputs are
compared like outputs. ABC then runs signal correspondence and PDR.

The table gives the modules left out and the verdict of each run, with 480 s
of processor time for each (PDR limited to 420 s).

.. list-table::
   :header-rows: 1

   * - mutant
     - left out
     - latches after correspondence
     - verdict
   * - 5, ``coef_staging_free``
     - read ports, rotation, taps, sum
     - 9,711
     - undecided, PDR at frame 34
   * - 28, ``scheduler_mirror_live``
     - taps, sum
     - 8,346
     - undecided, PDR at frame 19
   * - 95, ``scheduler_release``
     - read ports, rotation, window, network
     - 2,647
     - undecided, PDR at frame 49
   * - 99, ``coef_group_copy``
     - read ports, rotation, taps, sum
     - 9,711
     - undecided, PDR at frame 39
   * - 108, ``window_mirror_gate``
     - read ports
     - 9,344
     - undecided, PDR at frame 4

A first attempt on the whole block, with only the SRAM macros cut out, left
13,075 latches after correspondence. Its bounded check stopped at its limit
of 20 frames and the run ended undecided after 900 s, even for a mutant that
stops the mirror window, because no symbol reaches the output in fewer than
about 4,100 cycles. The whole block is therefore out of reach for these
proofs.

Mutant 28 cannot be proved with the symbol buffers cut out, even with more
time. It moves two buffer reads one step earlier, and the cut compares the
macro pins in every cycle. Its proof would need the buffer contents.

The script was run once on a bad input, ``bad_ready``, in which
``s_axis_tready`` no longer waits for the tap clear after reset. It failed
as it should:

.. code-block:: text

   NOT EQUIVALENT bad_ready: Output 0 of miter "miter" was asserted in frame 5.

5 Commands
==========

.. code-block:: text

   signoff run signoff/snaefell_iqc.toml --only mutants -j 3 --out build/signoff/mutants
   signoff run signoff/snaefell_iqc.toml --only design,bench,coverage -j 3 --out build/signoff/bench
   PROOF_SECONDS=480 python3 tests/mutants/prove.py coef_staging_free
   PROOF_SECONDS=480 python3 tests/mutants/prove.py scheduler_mirror_live
   PROOF_SECONDS=480 python3 tests/mutants/prove.py scheduler_release
   PROOF_SECONDS=480 python3 tests/mutants/prove.py coef_group_copy
   PROOF_SECONDS=480 python3 tests/mutants/prove.py window_mirror_gate
   PROOF_SECONDS=90 python3 tests/mutants/prove.py bad_ready

The design, bench and coverage checks passed on commit f71f71c: bench 15
of 15 items, 1.0627 Gtones/s, latency 15 cycles, 99.76% of lines and
98.84% of branches covered, 3.8 s of simulation for the 12 runs.
The proofs were not run again on that commit.

6 Internal checks
=================

The survivors change no output, so a sharper bench check has to watch the
block's inside. Two properties of the intended design were written for the
survivors of the control draw and tried in a copy of the testbench that was
not committed. The table gives each property, its form and its result.

.. list-table::
   :header-rows: 1

   * - mutant
     - property
     - form in the trial testbench
     - result
   * - 108
     - The mirror window's clock gate is open only in a cycle that brings a
       window step. It is checked during the 64-cycle tap clear after reset,
       when no job can have been accepted (Snaefell-IQC interface,
       Section 8).
     - checker bound to every ``ICGx1_ASAP7_75t_L``, active on the
       instance whose path holds ``u_window.u_mirror_gate``, sampled at the
       falling edge
     - holds in all 12 runs on the RTL; caught in the mutants check
       (run ``test=reset,seed=2``)
   * - 99
     - The write-back group (``group_q``) of each coefficient macro is
       reloaded only at the copy that ends the error pass of a pair group.
     - checker bound to ``iqc_coef``, one for each macro
     - holds in all 12 runs on the RTL; fails on the mutant written into a
       copy of the RTL, but cannot reach the mutant in the mutants check
   * - 95
     - none
     - none
     - The mutant also clears ``output_use`` of the pair's B buffer at the
       pair's release. That bit is already clear, because the buffer was
       free when B was created and stays held by ``pair_use``, so no
       register differs in any cycle.

The gate checker stopped mutant 108 in the trial mutants check:

.. code-block:: text

   %Error: snaefell_iqc_tb.sv:965: Assertion failed in snaefell_iqc_tb.dut.u_window.u_mirror_gate.u_icg.gate_check: mirror window gate open during the tap clear after reset

The group checker was seen to fail in a Verilator build outside sign-off,
from a copy of the RTL in which macro 0 loads ``group_q`` at every edge of
its write register gate. The calibration run stopped at 15,654 ns with
"write-back group reloaded without a copy". The config and workload runs
passed on that copy.

The sign-off design check refuses both forms, because the same bench must
also run on the synthesized and final netlists:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 3 places where the bench reaches inside the design: tb/snaefell_iqc_tb.sv:971 bind ICGx1_ASAP7_75t_L, tb/snaefell_iqc_tb.sv:995 bind iqc_coef, tb/snaefell_iqc_tb.sv:996 bind iqc_coef

Its rule matches every ``bind`` and every reference through ``dut``, so no
hierarchical form is accepted. The mutants check also simulates the
mutants in one flattened netlist in which every internal net is renamed.
Only kit cells and macros keep their instance names there, so a bind on a
kit cell is the only form that can see a mutant, and ``group_q`` cannot be
reached at all. The checks were therefore not committed, and the bench is
unchanged.

The table compares the committed bench with the trial bench in the mutants
check.

.. list-table::
   :header-rows: 1

   * - bench
     - all
     - control
     - survivors
   * - committed (``build/signoff/mutants``)
     - 93.3%, 28 of 30
     - 85%, 17 of 20
     - 5, 28, 95, 99, 108
   * - trial, both checkers (``build/signoff/trial-mutants``)
     - 93.3%, 28 of 30
     - 90%, 18 of 20
     - 5, 28, 95, 99

The trial's design, bench and coverage run is in
``build/signoff/trial-bench``. Its gate checker had the same condition but
formatted its instance path at every edge, and the 12 runs took 329 s
(3.8 s without it). The form used in the trial mutants check formats the
path once. Its unmutated runs (24 starts) took 15.9 s there, against
10.7 s with the committed bench.

No property was tried for 5 and 28. Mutant 28 moves two symbol-buffer
reads, which only a bind on the macro could see. Mutant 5 would add a
coefficient read that the argument of Section 2 finds unreachable.

7 Open
======

The five survivors stay unproved. A proof of 5, 95 and 99 needs longer PDR
runs or invariants written for the scheduler's job queue and step pipeline.
A proof of 28 and 108 needs the symbol buffers and the tap network inside
the proof. No bench run was added, because no stimulus was found that makes
any of them differ from the RTL, and the checks of Section 6 are refused by
the design check.

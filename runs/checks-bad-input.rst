.. ===========================================================================
.. checks-bad-input.rst  Own checks on a database with planted faults
.. ===========================================================================

==============================================
Own checks on a database with planted faults
==============================================

The project's floorplan and scan checks were run on a copy of the run 7
database into which ``tests/cases/bad_placement.tcl`` planted these faults:
one symbol macro moved 5 um east and turned to R180, ``m_axis_tvalid``
moved to the west edge on M8, ten scan flops taken off their chains, a third
of the RVT cells swapped to SLVT, and the die made 20 um narrower. Every
check failed and exited non-zero:

.. code-block:: text

   FAIL utilization: aspect 1.500, not 1.60
   FAIL vt_share: SLVT 33.2% of 64751 cells (limit 28%)
   FAIL pins: 38 pins misplaced
   FAIL macros: 6 problems
   FAIL keepouts: symbol macros stand in 5 columns, not 4
   FAIL layers: 1 problems
   FAIL scan: 6 problems

Run on a path with no database, every check failed with ``no database``.
The same checks pass on the run 7 database itself (``r07-placed.rst``).

The same script, run on the final database of run 11, also moves the read
register ``g_port[0].u_port.read_data_reg[0]`` 2 um east of its scripted
site. The slice check then failed:

.. code-block:: text

   moved g_port\[0\].u_port.read_data_reg\[0\] 2.000 um
   FAIL slice: 1 registers more than 1.0 um from their sites, 0 missing

The scan shift and reset simulations failed on the netlist copies that
``tests/cases/bad_scan_netlist.py`` and ``bad_reset_netlist.py`` write from
the run 9 placed netlist: two SI pins swapped in chain 3 (25 of 524 bits
wrong), two swapped in chain 5 (34 wrong), one SI left open in chain 6 (66
bits unknown), the ``m_axis_tvalid`` register without its reset (unknown at
194 of 204 edges) and the ``s_axis_tready`` register without its reset
(unknown at 1 of 204 edges). The clock check fails on the run 11 tree
itself (``r11-routed.rst``) and, on a database with no routed clock, with
``no routed clock nets``.

The hold-buffer count (``scripts/hold_buffers.tcl``), which reports rather
than judges, fails where it finds nothing to count or no database. On the
placed database of the working tree, which has no hold buffers yet, and on
a path with no database:

.. code-block:: text

   FAIL hold_buffers: 0 hold buffers in 0 strings, see /tmp/hb_place.txt
   FAIL hold_buffers: no database (CHECK_DB=/nonexistent.odb)

The view checks passed on the views that the current ``flow/views.tcl``
wrote from run 14's final database, in a scratch folder, one session a
corner (``r14-closure.rst``).


The view checks of ``make views`` were run on the views of a trial build,
in which the clock-tree database (placed, no routing) stood in for the final
database, with placement-estimated parasitics (``VIEWS_ESTIMATE=1``). All
of them passed there. ``tests/cases/bad_views.py`` then copied the views
and planted these faults: ``m_axis_tvalid`` moved 1 um north in the LEF and
its M3 obstruction removed, the setup arc of ``s_axis_tvalid`` removed from
the SS model and its ``VDD`` made a plain pin, one flop of an unknown cell
and ``scan_out[7]`` dropped in the netlist, one slice register renamed, the
second half of the nets cut from the FF SPEF, the clock of the functional
SDC set to 1000 ps and the reason of its hold exception removed, and one
coefficient SRAM taken out of the GDS. Every check failed on its copy and
exited non-zero:

.. code-block:: text

   FAIL view_gds: 1 problems in build/flow/bad_views/snaefell_iqc.gds
   FAIL view_gds: build/flow/bad_views/snaefell_iqc.gds differs from the sign-off stream build/flow/6_final.gds
   FAIL view_lef: 2 differences between build/flow/bad_views/snaefell_iqc.lef and the database
   FAIL view_liberty ss: 2 problems in build/flow/bad_views/snaefell_iqc_ss.lib
   FAIL view_netlist: 2 problems in build/flow/bad_views/snaefell_iqc.v
   FAIL view_sites: 1 of 2959 sites wrong in build/flow/bad_views/snaefell_iqc_slice_sites.txt
   FAIL view_spef ff: 31053 connected drivers without parasitics in build/flow/bad_views/snaefell_iqc_ff.spef
   FAIL view_sdc func: 2 problems in build/flow/bad_views/snaefell_iqc_func.sdc

The first GDS line comes from the faulty copy given as its own sign-off
stream, the second from the same copy against the real stream. The timing
check was given the wrong corner's model: the TT model against flat timing
at SS, and the SS model against flat timing at FF.

.. code-block:: text

   setup input   m_axis_tready               9.4      101.1     91.8  over 5.0 ps
   setup output  s_axis_tready              32.1      214.3    182.3  over 5.0 ps
   FAIL view_timing ss: 10 of 10 setup slacks differ from flat timing by more than 5.0 ps
   hold  input   s_axis_tdata[3]             3.7      -20.2    -24.0  over 5.0 ps
   hold  output  m_axis_tdata[19]           46.7      251.4    204.7  over 5.0 ps
   FAIL view_timing ff: 10 of 10 hold slacks differ from flat timing by more than 5.0 ps

With a missing file every view check failed with ``no file`` (``no
database`` for the LEF check), and the flat timing step with ``FAIL
view_flat ss: no file``. The first version of the SPEF check stopped with a
Tcl error on an unannotated port and gave no verdict, which the make target
reports as ``FAIL view_spef_ff: no verdict``; the check now looks the port
up as a pin.

On the same trial build the timing check also failed on the models that
the previous ``flow/views.tcl`` writes (same database, same SPEF). The
writer leaves the derates out of the setup and hold margins, so the inputs
came out 17.7 to 28.6 ps optimistic at SS, and its clock-to-output tables
count the wire inside the block as load and carry the latest arrival at
every corner, so the outputs missed by up to 43.2 ps. With the margins
measured again from the derated paths, the clock driver taken off, each
clock-to-output table moved through the measured arrival at 10 fF and the
earliest arrival in the FF view, the largest difference is 1.8 ps at SS
(setup) and 3.1 ps at FF (hold):

.. list-table::
   :header-rows: 1

   * - corner and check
     - previous views (ps)
     - views of this flow (ps)
   * - SS setup, worst five inputs
     - 17.7 to 28.6
     - 1.4
   * - SS setup, worst five outputs
     - 38.0 to 43.2
     - 1.5 to 1.8
   * - FF hold, worst five inputs
     - 17.9 to 18.0
     - 3.1
   * - FF hold, worst five outputs
     - 25.2 to 25.3
     - 1.7

The routed database has not been through these checks yet.

V1 corner spacing in the ECO
============================

``flow/cut_spacing.tcl`` finds diagonal pairs of V1 cuts closer than the
deck's 23 nm (V1.S.2), which the router's technology LEF (18 nm) allows;
the ECO blocks the router's cut of each pair and routes its net again. Run
on the routed database of run 16, which sign-off had failed on four V1.S.2
markers, it reported 9 pairs, the four markers among them (the other five
are the same pattern, 18.4 and 20.6 nm, which the deck did not mark):

.. code-block:: text

   ECO: 9 diagonal V1 pairs closer than 23 nm after detailed route
   262.189  81.153  20.6 ...u_write_gate.u_icg_clone_4 (0) clkbuf_tap_315_net (1)
   268.453  68.193  20.6 ...entry[55].u_gate.u_icg (0) clkbuf_tap_294_net (1)
   307.981  76.293  20.6 ...entry[18].u_gate.u_icg_clone_1 (0) clkbuf_tap_354_net (1)
   163.823  95.733  18.4 ...u_mirror_gate.u_icg_clone_1 (0) clkbuf_tap_168_net (1)

The ECO stage of this flow, run on that routed database in a scratch
folder, then read ``0 diagonal V1 pairs after route 1`` with 0 router
violations. At 27 or 30 nm (V1.S.4, V1.S.3) the finder reported 2,053
pairs at 25.5 nm that the deck passed, so only the 23 nm rule is applied.

ECO route retry after DRT-1231
==============================

``tests/cases/eco_route_retry.tcl`` runs the ECO's ``eco_route`` (read from
``flow/eco.tcl``) on the placed database with a stand-in router that prints
the router's DRT-1231 message for one SE pin and fails. With the flow's
setting (``access_retries``, read from ``flow/eco.tcl``) it passed; with no
retries allowed (``access_retries`` 0, in a copy under /tmp) it failed:

.. code-block:: text

   PASS eco_route_retry: one DRT-1231 routed again once, a lasting one stopped after 2 retries
   FAIL eco_route_retry: one failure stopped the route: ECO: detailed route failed: DRT-1231

The stand-in prints the message in the form of the router's source
(``Pin {} does not have access point``) with the database's escaped pin
name; the real router has not stopped on DRT-1231 in run 22, so the form
of its message on this machine has not been seen.

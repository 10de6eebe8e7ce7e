.. ===========================================================================
.. integration.rst  Snaefell-IQC hard block in the SoC
.. ===========================================================================

==================================
Snaefell-IQC integration
==================================

Snaefell-IQC is delivered as a hard block, built flat in ASAP7, with one
clock, one synchronous reset, an AXI4-Stream input on the west edge that
abuts the FFT, an AXI4-Stream output on the east edge that crosses a channel
to the equalizer, and eight scan chains on the south edge. The SoC carries
two instances, each serving two of its four receive chains. Every output is
driven by a register. Most inputs go straight into a register, and the four
that reach logic first are named in Section 4.

The ports and their protocol are specified in the Snaefell-IQC interface
document. The block specification gives the budgets, the floorplan and the
power grid from which the figures below are derived.

Figures of the routed block come from the run of release 1.2, run 35 at
commit 7b18bbf (``runs/r33-release.rst``). Every other figure is fixed by the frozen
outline and the flow settings.

1 Outline and orientation
=========================

The block is a rectangle with its origin at the lower-left corner. The
outline, the core and the rows are fixed with the RTL freeze (block
specification, Section 7.1).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (LEF SIZE)
     - 321.408 x 200.880 um, 64,564.4 um2, 1.600:1
   * - core
     - 317.088 x 196.560 um, 2.16 um inside the die on every side
   * - class
     - BLOCK, SYMMETRY X
   * - routing over the block
     - none on M1 to M8, supply pins only on M9

The block may be placed at R0 or mirrored about the x axis (MX). Mirroring
keeps the input pins on the west edge, the output pins on the east edge and
the M9 supply pins at their x positions. It moves the clock pin to the
northwest corner (6.156 um below the north edge) and the scan pins to the
north edge. MY and R180 are not allowed, because they put the inputs on the
far side from the FFT and move the M9 supply pins off the SoC mesh. Two
instances that share one end of the baseband clock spine can be stacked
with the lower one mirrored, which puts both clock pins 12.3 um apart at the
west end of their common edge.

2 Pins
======

Signal pins are 0.084 um deep and 0.024 um wide, drawn from the die edge
inwards, at a pitch of 0.384 um along the west and east edges. The table
gives the centre of each pin as placed by the floorplan stage. Buses run in
bit order from the first position given to the last.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - position (um)
   * - west
     - ``clk``
     - M4
     - x 0.042, y 6.156
   * - west
     - ``rst_n``, ``s_axis_tdata[0:31]``, ``s_axis_tready``,
       ``s_axis_tuser[0:3]``, ``s_axis_tvalid``
     - M4
     - x 0.042, y 92.988 (``rst_n``) to 107.580 (``s_axis_tvalid``)
   * - east
     - ``m_axis_tdata[0:31]``, ``m_axis_tready``, ``m_axis_tuser[0:3]``,
       ``m_axis_tvalid``
     - M4
     - x 321.366, y 93.132 (``m_axis_tdata[0]``) to 107.340
       (``m_axis_tvalid``)
   * - south
     - ``scan_en``
     - M5
     - x 175.788, y 0.042
   * - south
     - ``scan_in[i]``, ``scan_out[i]``, i = 0 to 7
     - M5
     - ``scan_in`` at x 180.396, 189.612, 198.828, 208.092, 217.308,
       226.524, 235.740 and 244.956, each ``scan_out[i]`` 4.608 um east of
       ``scan_in[i]``, y 0.042
   * - top
     - ``VDD``, ``VSS``
     - M9
     - Section 5

``m_axis_tready`` sits on the east edge with the output stream it belongs
to, and ``s_axis_tready`` on the west edge with the input stream. The scan
pins lie east of the macro field, clear of the symbol-buffer SRAMs.

3 Clock
=======

``clk`` enters on the west edge, 6.156 um above the southwest corner, where
the baseband clock spine ends beside the FFT. A ``BUFx24`` beside the
pin drives the trunk north through the first channel and east along the band
to the root, 40 um west of the centre of the sinks' extent (at about 121,
100 um), from where the block's own
quadrant tree reaches every register and SRAM clock pin. The pin sees one
trunk buffer and its wire (Liberty pin capacitance of the clock).

The insertion delay is folded into the Liberty views: every setup, hold and
clock-to-output arc counts from the ``clk`` pin, and the pin carries the
earliest and latest arrival at a register as ``min_clock_tree_path`` and
``max_clock_tree_path``. The specification limits insertion delay to 350 ps
and skew to 80 ps. In the table below the earliest and latest arrivals are
the views' ``min_clock_tree_path`` and ``max_clock_tree_path``, which count
from the pin without the SDC's driving cell and without derate; the mean
is sign-off's mean clock arrival at the port registers, which counts the
driving cell. The project's clock check on the routed, extracted block
reads 317.6 ps as the latest arrival at SS from the port, driving cell and
5% late derate included, at ``u_network.u_output.entry[28].value_q_reg[2]``,
and 260.5 ps as the earliest: 317.6 ps of insertion and 57.2 ps of skew,
both within the specification's limits.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - SS (0.63 V, 100 C)
     - 223.5
     - 270.2
     - 286.0
     - 57.2 (own check)
   * - TT
     - 182.9
     - 218.4
     - 233.8
     - not measured
   * - FF
     - 162.0
     - 192.2
     - 207.9
     - not measured

The views assume the driving cell of the block's SDC on ``clk``
(``BUFx4_ASAP7_75t_R``). Its delay is taken off every arc, so that the
SoC's own clock driver takes its place. A clock with a much slower edge at
the pin than that cell gives will see a longer trunk delay than the model.

4 Port budgets
==============

The budgets count from the clock at the block's registers, taken at the
register nearest the mean arrival of the tree, in both the block's SDC and
the SoC. The specification gives every input an input delay of 380 ps and
every output an output delay of 470 ps. The input stream abuts the FFT, and
the output stream and ``m_axis_tready`` cross the channel to the equalizer.
After 28 ps of setup uncertainty, the block keeps 941 - 380 - 28 = 533 ps
from an input pin to its first register and 941 - 470 - 28 = 443 ps from
its last register to an output pin.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - minimum delay outside
     - driver and load in the block's SDC
   * - every input in functional mode (the specification's input delay)
     - 380 ps after the clock at the registers
     - 0 ps
     - ``BUFx4_ASAP7_75t_R``
   * - every output in functional mode (the specification's output delay)
     - 470 ps before the next clock at the registers
     - 0 ps
     - 10 fF
   * - ``scan_in``, ``scan_en``, ``scan_out`` in shift (10 ns)
     - 4000 ps on either side
     - 0 ps
     - as above

In the SoC, with the Liberty views, the clock at the block's registers is
the clock at the ``clk`` pin plus the mean insertion delay of Section 3, so
an input arriving 380 ps after that point meets the block's budget. The setup
uncertainty is 28 ps and the hold uncertainty 8 ps. Delays carry 5% OCV,
and the SRAM delays 10%.

``s_axis_tdata`` and ``s_axis_tuser`` go straight into the port register,
and each ``scan_in`` reaches the first flop of its chain through one buffer.
The other inputs, ``clk`` aside, reach logic before their first register, as
listed below.

.. list-table::
   :header-rows: 1

   * - input
     - logic before the first register
   * - ``s_axis_tvalid``
     - the hold multiplexer of the port register
   * - ``m_axis_tready``
     - the output FIFO and the load of the output register, as an
       AXI4-Stream master with a registered output must
   * - ``rst_n``
     - the synchronous reset logic of most units, the next state of
       ``s_axis_tready`` and ``m_axis_tvalid`` included
   * - ``scan_en``
     - the scan enable of every flop, the test enable of every clock gate
       and the chip enable of every SRAM

The worst port slacks of run 35 (commit 7b18bbf) are given below, from flat timing of the
view netlist with its SPEF
(``build/flow/reports/views_correlation_<corner>.txt``).

.. list-table::
   :header-rows: 1

   * - check
     - worst input (ps)
     - worst output (ps)
   * - setup at SS
     - +7.7 (``rst_n``)
     - +56.2 (``s_axis_tready``)
   * - hold at FF
     - +23.7 (``scan_in[6]``)
     - +54.8 (``m_axis_tdata[23]``)

The functional SDC holds ``scan_en`` low and carries one exception: the
hold check into the SRAM ``wd_in`` pins is cut, because the write data of
every SRAM changes only at edges where its macro does not write, which an
RTL assertion checks at every edge. The shift SDC holds ``scan_en`` high,
with the same exception.

5 Power
=======

``VDD`` and ``VSS`` are pins on M9 only, where the block's mesh runs
vertically. Straps are 1.6 um wide at a 10.8 um pitch for each rail pair,
from y 2.151 to 198.729 um, and the SoC connects its supply to them on M9.
The table gives the strap positions (left edges).

.. list-table::
   :header-rows: 1

   * - pin
     - straps
     - x of the left edges (um)
   * - ``VSS``
     - 29
     - 11.360 to 313.760 in steps of 10.8
   * - ``VDD``
     - 28
     - 16.760 to 308.360 in steps of 10.8

Inside the block, M8 carries the horizontal half of the mesh (1.6 um straps
at 10.8 um), M5, M6 and M7 stitch down to the M1 and M2 rails (0.12 um at
5.4 um, 0.288 um at 10.8 um, 0.544 um at 21.6 um), and M5 straps at
2.16 um feed the SRAM supply pins on M4. M8 and M9 carry no signals.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - supply at SS, TT, FF
     - 0.63 V, 0.70 V, 0.77 V (Liberty nominal voltage)
   * - power at 941 ps on the workload
     - 66.2 mW (TT, signoff power)
   * - current per rail
     - about 95 mA on each of VDD and VSS at 0.70 V (power over supply)
   * - static drop inside the block, VDD and VSS
     - 1.32% (9.3 mV) on VDD, 1.48% (10.3 mV) on VSS (limit 3% per rail)
   * - leakage in the Liberty views
     - from each corner's power analysis (``cell_leakage_power``)

6 Scan
======

The block has 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
stitched by location after placement and again, over the same flops, leaf
by leaf of the clock tree once the tree is built. Each ``scan_in`` drives
one buffer beside its pin, and each ``scan_out`` is driven by one. Every flip-flop is a scan flop with
an inverting output, so a chain with an odd number of flops delivers the
complement of what was shifted in. Shift runs at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - inverting
   * - 0 to 7
     - 1,174 (chains 0, 1, 2, 4, 5, 6) and 1,175 (chains 3 and 7)
     - chains 3 and 7 (odd length)

``scan_en`` selects shift in every flop and is the test enable of every
clock gate, so it fans out to about 10,000 pins. In shift it is timed at
10 ns with 4000 ps on either side. In functional mode it must be held low.
Its setup check at 941 ps is not closed, because it changes only in test,
while its hold check is kept in both modes. The timing views are written
with it free, so they also carry its arcs and the shift paths at 941 ps,
which the SoC removes with the same case analysis. The SRAMs are disabled
while ``scan_en`` is high.

7 Reset
=======

``rst_n`` is synchronous and active low, and is timed at every rising
edge of ``clk`` like any other input (380 ps budget). The first edge that
samples it low drives ``s_axis_tready`` and ``m_axis_tvalid`` low, and
both stay low while ``rst_n`` is low. After ``rst_n`` is sampled high the
block clears its taps in 64 cycles with ``s_axis_tready`` low. The control
outputs are checked to be known after reset by a four-state simulation of
the final netlist. ``m_axis_tdata`` and ``m_axis_tuser`` carry no meaning
while ``m_axis_tvalid`` is low, and ``scan_out`` has no meaning in
functional mode.

8 Estimates
===========

The ASAP7 SRAM Liberty is typical only, so every corner reads the same
SRAM timing and power, derated by 10%. No port arc passes through an SRAM,
but the figures below rest on the typical models and are estimates at SS
and FF:

- the setup and hold slack of the SRAM paths inside the block,
- the latest insertion delay and the skew where an SRAM clock pin is the
  latest sink,
- the power, current and static drop (1.2 mW for each 256x256 macro and
  0.6 mW for each 64x256 macro, as specified),
- the leakage in the Liberty views.

The kit's extraction rules hold one model, so the SS and FF SPEF views are
the same nominal extraction. There is no maximum or minimum RC, and the
corners differ only in their cells. The kit has no SRAM layout either: the
GDS view holds each SRAM as an empty cell of its name, as the sign-off
stream leaves it, and the SRAM layouts must be merged into it.

9 Views
=======

``make views`` reads the final database (``6_final.odb``) in one OpenROAD
session a corner, one after the other, because with several corners loaded
the fast view gets the slow clock-to-output. The SS session also writes the
views that have no corner. Each session extracts the parasitics, reads the
functional SDC and writes the timing model. It then measures the setup and
hold margins of every input again from the derated paths, because the
model writer leaves the derates out of them, and moves every
clock-to-output table through the measured arrival at 10 fF. Uncertainty
is left out of the model, since the SoC adds its own. All views are written
to ``build/flow/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``snaefell_iqc.gds``
     - the sign-off stream (``6_final.gds``), SRAMs as empty cells
   * - ``snaefell_iqc.lef``
     - abstract: outline, every pin with its layer and position, supply
       pins on M9, M1 to M8 obstructed over the whole outline
   * - ``snaefell_iqc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model: setup and hold on every input, clock-to-output on
       every output (latest at SS and TT, earliest at FF, for hold), clock
       tree arcs, pin capacitances, outline area, leakage, supply pins
   * - ``snaefell_iqc.v``
     - final netlist without fill, tap and other physical cells
   * - ``snaefell_iqc_ss.spef``, ``_ff.spef``
     - extracted parasitics at each corner (``_tt.spef`` too)
   * - ``snaefell_iqc_func.sdc``, ``_shift.sdc``
     - integration SDC at 941 ps and at 10 ns, with each exception's
       reason
   * - ``snaefell_iqc_slice_sites.txt``
     - slice placement sites of the read, window and tap registers, by
       instance name of the netlist, lower-left corner in um

Each view then gets its own check, which prints one line beginning PASS
or FAIL, and the target fails if any check fails or gives no verdict.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``view_gds``
     - the GDS equals the sign-off stream, its one top cell has the LEF's
       size, the 10 SRAMs and drawn standard cells
   * - ``view_lef``
     - every LEF pin equals the database's pin in name, layer and position
       (1 nm), SIZE equals the die, M1 to M7 are obstructed over the outline
   * - ``view_liberty`` (SS, TT, FF)
     - the model loads into OpenSTA with setup and hold arcs on every
       input, clock-to-output on every output, both clock tree arcs, input
       capacitances, area, leakage and supply pins
   * - ``view_netlist``
     - the netlist links in OpenSTA with every cell found and its ports
       equal the LEF pins
   * - ``view_sites``
     - every site names a scan flop of the netlist, once
   * - ``view_spef`` (SS, FF)
     - every connected driver of the netlist is annotated
   * - ``view_sdc`` (functional, shift)
     - the SDC reads onto the netlist without warnings, with the mode's
       period and ``scan_en`` level, every port constrained, and a reason
       above the first exception of each kind
   * - ``view_timing`` (SS setup, FF hold)
     - the model, timed in a wrapper with the same SDC, gives the slack of
       the worst five inputs and worst five outputs within 5 ps of flat
       timing of the netlist with its SPEF, with the table in
       ``build/flow/reports/views_correlation_<corner>.txt``

10 Not checked
==============

In run 35 (commit 7b18bbf) the checks ran on the routed, extracted final database of the
run, and all 14 passed; the models agree with flat timing within 1.7 ps at
SS and 2.4 ps at FF on the worst five inputs and outputs. The following is
not checked by ``make views``:

- hold with the SS model and setup with the FF model, which a one-table
  Liberty cannot give together with the other side,
- the TT model against flat timing,
- the model at output loads other than 10 fF and at clock edges slower than
  the SDC's driving cell gives,
- the abstract against the SoC's routing rules and the supply straps
  against the SoC mesh,
- the shift mode in the timing model, which is written in functional mode
  only,
- the SRAM layout, which the kit does not have.

v01: hand-off views that stand alone
====================================

The hand-off views of the r14 layout were written again by ``make views``, which now gives a chip team
constraints, parasitics and models that need nothing outside the views and the kit. The run took 9 min 48 s:
65 s for the extraction, 17 s for the constraints of both modes, 15 s for the two timing models, 77 s for the
timing check and 7 min for the clock report.

Constraints
-----------

constraints/func.sdc and shift.sdc source the sign-off command's helper by its installation path, and the old
target copied them unchanged, so a chip's timer could not read them. The view SDC of each mode is now written
from a timer session of the router on the final database with the SS and FF libraries. Every statement of the
project's file runs there in its order and is printed with the value it got. The helper is sourced only in
that session, the branch on the built clock tree keeps the ``set_propagated_clock`` that it runs, and every
port delay keeps its number with the reference pin that the helper chose. The comments stay where they were.
The project's own constraints still use the helper.

With both corners in one session the helper takes the register nearest the mean arrival at SS and at FF alike:

.. list-table::
   :header-rows: 1

   * - mode, ports
     - reference pin
     - off the mean, SS / FF (ps)
   * - func, fr_*
     - gen_link[1].u_link_registers.pend_status[7]$_DFFE_PP_/CLK (clk_h)
     - -0.09 / 0.10
   * - func, pma_*
     - gen_link[1].u_tx_pma_gearbox.pma_tx_data[64]$_DFF_P_/CLK (clk_q)
     - 0.12 / -0.19
   * - func, scan_*
     - gen_link[1].u_rx_pma_gearbox.window[7]$_DFFE_PP_/CLK (clk_f)
     - 0.07 / 0.01
   * - shift, all ports
     - gen_link[0].u_rx_symbol_gearbox.held$_DFFE_PP_/CLK (clk_f)
     - -0.34 / -0.06

Sign-off resolves the helper in one session per corner, and picks other registers at SS and at FF. An SDC
resolved at SS alone put the func FF setup figure 9.7 ps off, because its pma_* reference pin sits that far
from the FF mean. OpenROAD could not serve as that two-corner session: with two corners defined it timed the
early paths of both with the FF libraries (the SS early arrival at one clk_h register was 223.8 ps, against
263.5 ps in a one-corner session). In func mode the router's two-corner means agree with sign-off's one-corner
sessions to within 0.12 ps.

Parasitics and models
---------------------

The view SPEF is extracted by OpenROAD's extractor from the final DEF, with the platform's via resistances set
on the cut layers, because the technology LEF gives none. It is the same as the SS extraction of run s03 for all
59,127 nets (44.748 pF in all). The router's own extraction of the same layout gave 9.7% more capacitance. On
the views it missed five of the eight figures below by more than 2 ps, by up to 5.3 ps (shift SS setup), so
OpenROAD's extractor is used for this view.

The timing models were written before the router's timer had any extracted parasitics, because it takes them
only from a SPEF that is read back. They are now timed on the view SPEF and on the view func SDC without the
driving cell. The netlist leaves out the fill, decap and tap cells, which have no signal pin and no timing view.

Timing from the views alone
---------------------------

scripts/check_view_timing.py runs OpenSTA on the view netlist, the view SPEF and the view SDC of each mode at SS
and FF, with the kit's libraries. The clock gates' sequential libraries are read from a copy in the build folder
(scripts/clock_gate_arcs.py) without the condition ``(ENA) + (!ENA * SE)`` on their clock arcs, as sign-off
reads them. Recovery, removal and clock gating checks are on and the analysis is on-chip variation. The check
compares the worst slacks with the figures of the sign-off report given by SIGNOFF_REPORT, here the report of
run s03. It first makes sure that the report timed the same DEF and constraints. It fails when a figure differs
by more than 2 ps or cannot be read.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - views
     - sign-off (s03)
     - difference
   * - func SS setup
     - 17.1
     - 17.1
     - 0.0
   * - func SS hold
     - 18.4
     - 18.4
     - 0.0
   * - func FF setup
     - 357.8
     - 358.1
     - -0.2
   * - func FF hold
     - 8.0
     - 8.0
     - 0.0
   * - shift SS setup
     - 187.9
     - 187.9
     - 0.0
   * - shift SS hold
     - 17.7
     - 18.1
     - -0.4
   * - shift FF setup
     - 588.4
     - 588.4
     - 0.0
   * - shift FF hold
     - 1.5
     - 1.1
     - 0.4

By capture clock the views give, in func mode at SS, setup clk_f 17.1, clk_h 86.8, clk_q 178.4 ps and hold
clk_f 18.4, clk_h 22.9, clk_q 36.5 ps, and at FF hold clk_f 8.5, clk_h 8.0, clk_q 12.9 ps. These are sign-off's,
except clk_q setup at SS, which sign-off puts at 179.5 ps.

``make views-check-bad`` shows that both checks of the target reject a bad input. It changes one port delay
of the view func SDC with tests/cases/bad_view_sdc_port_delay.sed (scan_in, -max 200 to 205 ps), which moves
the worst FF setup path:

.. code-block:: text

   func   FF     setup      352.8      358.1       -5.2 FAIL
   FAIL func FF setup: 352.8 ps against 358.1 ps
   view timing: 1 failures, tolerance 2.0 ps

It also gives scripts/view_excerpts.py the LEF of tests/cases/bad_view_lef_notch.lef, which has an obstruction
in the notch, and the script exits 1 with ``FAIL obstructions reach into the notch on 1 layers``.

LEF
---

The abstract had carried the layout's routing obstructions over the notch, 2,947.5 um2 on every layer from M1
to M9 and Pad, so a chip could not have placed its clock unit there. Those obstructions only keep the block's
own router out of the notch, and the abstract is now written without them. scripts/view_excerpts.py reads the
LEF at every ``make views`` and fails when an obstruction reaches into the notch (x from 133.38 to 205.2 um,
y from 0 to 41.04 um):

.. code-block:: text

   LEF size 205.2 x 102.6 um, notch x 133.38 to 205.2, y 0 to 41.04
   pins by edge and layer
     north            M5    295
     notch west face  M4     38
     south            M5    321
     supply           M6      2
   obstructions by layer: rectangles, area um2, area in the notch um2
     M1         16    16373.3    0.000
     M2        343    16645.7    0.000
     M3       3987    15029.3    0.000
     M4       3048    14877.7    0.000
     M5       4157    11097.9    0.000
     M6       1779    11311.0    0.000
     M7       1430     4409.8    0.000

The north edge holds the fr_* ports and clk_h_out, the south edge the pma_* ports and clk_q_out, and the notch
west face the clock, reset, test and scan ports. M8 and M9 carry no obstruction. The abstract also lists about
41,000 threshold-voltage implant shapes (LVTN to SLVTP) as obstructions, which a chip's router does not use.

Timing models
-------------

Arcs of the models at 20 ps input slew and 5 fF load, in ps, rise / fall (delay arcs give the early and the
late value, the models' min and max groups):

.. list-table::
   :header-rows: 1

   * - pin
     - arc from clk_f
     - SS
     - FF
   * - clk_h_out
     - combinational, min / max
     - 282.3 / 296.4, 298.1 / 312.3
     - 161.3 / 166.2, 169.8 / 175.2
   * - clk_q_out
     - combinational, min / max
     - 196.2 / 205.1, 204.1 / 213.1
     - 109.1 / 111.8, 113.1 / 116.0
   * - fr_tx_data[0]
     - setup, hold
     - -104.9 / -95.3, 174.8 / 175.2
     - -66.2 / -66.3, 103.9 / 111.4
   * - fr_tx_valid[1]
     - setup, hold
     - -116.7 / -108.2, 184.5 / 185.8
     - -70.7 / -70.9, 107.7 / 115.3
   * - fr_rx_data[0]
     - clock to output, min / max
     - 379.3 / 378.4, 400.8 / 399.6
     - 206.6 / 207.1, 217.4 / 217.9
   * - fr_tx_ready[1]
     - clock to output, min / max
     - 419.9 / 409.7, 444.2 / 433.0
     - 223.2 / 223.2, 235.2 / 235.2
   * - pma_rx_data[0]
     - setup, hold
     - -89.5 / -82.6, 163.6 / 165.9
     - -61.8 / -62.5, 99.1 / 108.7
   * - pma_tx_data[0]
     - clock to output, min / max
     - 424.8 / 425.1, 445.6 / 446.1
     - 231.8 / 231.5, 242.4 / 242.1

The models give clk_f a minimum period of 805.4 ps at SS and 454.3 ps at FF. clk_h_out leaves the block near
the mean clk_h register arrival (287.2 ps at SS), but clk_q_out about 100 ps ahead of the mean clk_q register
arrival (301.0 ps at SS), which a chip that balances its clk_q_out tree to that mean must add.

The models leave out the following, or estimate it:

- They are of the functional mode alone. scan_en and test_mode have no arcs, and shift mode must be timed on the
  netlist, the SPEF and the shift SDC.
- Every check and arc is taken against clk_f. clk_h_out and clk_q_out are combinational arcs from clk_f, so the
  chip must declare them as generated clocks with the edges of the project's constraints, and it needs
  multicycle paths of 2 and 4 clk_f cycles at the fr_* and pma_* ports to see the clk_h and clk_q relation.
- The macro has a typical Liberty view only. It sits in both models at typical with the 10% derate, so the
  minimum period and every figure of the paths through the macros are estimates. The port arcs above start or
  end at registers beside the pins and do not pass through a macro.
- Both corners are timed with the SS extraction, since the kit has one set of extraction rules.
- The view netlist has 2,695 drivers without parasitics, all on nets without a load (the CON outputs of the
  adders and the four unused read data bits of each macro).

Clock report
------------

``make views`` runs ``make clock-report`` on the final DEF and the view SPEF and keeps clock_SS.txt and
clock_FF.txt in the views folder. Without derates, and counting the macro clock pins among the sinks:

.. list-table::
   :header-rows: 1

   * - SS (FF), ps
     - insertion
     - skew
   * - clk_f
     - 294.8 to 318.2 (150.6 to 173.8)
     - 23.4 (23.2)
   * - clk_h
     - 287.2 to 308.2 (155.7 to 169.9)
     - 21.0 (14.1)
   * - clk_q
     - 298.0 to 314.4 (156.2 to 174.0)
     - 16.4 (17.9)

The worst launch-to-capture skew is 40.9 ps at SS (clk_f to clk_h) and 19.6 ps at FF, against 80 ps allowed.
clk_h and clk_q have no paths between them. The insertion delays are up to 4 ps later and the crossing skew
3 ps smaller than in the integration notes, whose figures were taken on the flow's own SPEF.

Open points
-----------

- The check compares the worst slack of each mode and corner only. A change on a port whose paths are not among
  the worst goes unseen, and the figures by clock are printed but not compared.
- The reference pins come from the router's timer. In OpenSTA the func pma_* pin is about 1 ps from the clk_q
  mean at SS, which is where the clk_q setup figure differs from sign-off's.
- The check needs the sign-off report of the same DEF and constraints. After the layout is rebuilt, sign-off
  must run before ``make views``, and SIGNOFF_REPORT must name its report.
- ``make views-check-bad`` needs the views of a ``make views`` run first.
- The clock report takes 7 of the target's 10 minutes.

r21: first synthesis of the derivative and its long paths
=========================================================

The derivative ``adelboden_fec3`` holds the two-link top as ``u_fec`` with LINKS = 3. Its first synthesis ran on
the release RTL, and each later row of the table below is a synthesis and placement of the
derivative in the flow at 6 threads. The rows were run on working states between release 1.1 and the commits
that hold this work (98966e4 to ee2f4de); those states were not kept in the history, and the last row's RTL,
constraints and scripts are the committed ones. Slack is the flow's placed timing at SS in functional mode, with scan
flip-flops, clock gates, the 5% derate and the setup uncertainty, and ideal clocks.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - r00 (LINKS = 3)
     - first synthesis of adelboden_fec3
   * - cells
     - 71,894
     - 72,004
   * - registers
     - 13,394
     - 13,398
   * - cell area
     - 11,683 um2
     - 11,698 um2
   * - worst slack, ideal clocks, wires by fanout, no buffers
     - -330.1 ps
     - -225.0 ps
   * - worst slack, the synthesis's estimate of the layout
     -
     - +4 ps (the solver, slot_last to delta)

The cell count is half the ceiling of 144,000.

The 20 worst endpoints of the ideal-clock report all end in link 0's reverse transcoder on clk_h
(``dt_payload``), on paths through three unbuffered nets of fanout 78, 85 and 64. Those nets are buffered at
placement, where clk_h has 12 to 64 ps of slack in every row below, so this figure names no fault of the RTL.
The first placement shows the real long paths.

Placed paths
------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_f
     - clk_h
     - clk_q
     - failing clk_f ends
   * - p1
     - release RTL, first floorplan (solver region over link 1's stacks)
     - -126.7
     - 63.9
     - 288.6
     - 247
   * - p2
     - solver region east of the stacks of links 0 and 1
     - -92.3
     - 55.0
     - 308.8
     - 87
   * - p3
     - transport stages for LINKS > 2, result stage inside the solver region
     - -52.0
     - 14.9
     - 295.8
     - 46
   * - p4
     - result stage outside the solver region
     - -44.3
     - 12.3
     - 284.6
     - 39
   * - p5
     - synthesis counts the 5% late derate
     - -30.9
     - 17.8
     - 278.5
     - 11

In p1 every one of the 247 failing clk_f endpoints was a solver array register (delta, theta, step_k, gamma)
reached from a link's ``syn_load``, and the syndrome values themselves missed by 23 to 80 ps::

    link 1 syn_load worst -126.7 to u_fec.u_bm_solver.delta[43]
    link 2 syn_value worst -79.6 to u_fec.u_bm_solver.delta[87]
    link 0 result worst +22.2 to u_fec.gen_link[0].u_chien_forney.s1_omega[10]

This is review row D1. A syn_load in the last cycle before its slot selects the incoming syndromes over the
holding register and feeds them into the first iteration in the same cycle: 107 ps of clock to output, about
160 ps to buffer the select to 140 multiplexers in each of three links, the three-way selection, and the first
iteration's multiply and XOR tree of about 215 ps, over 60 to 100 um of wire from the outer links. At two links
the same path has one source less and closes (+23.9 ps placed, +30.7 ps in sign-off). The result routes to the
Chien units had 22 to 73 ps left.

Fix
---

The solver takes a transport stage at three links and more only (``LINKS > 2`` in rtl/bm_solver.v): the
syndromes and their load are registered at the solver's edge, and the results once more at the far end, by the
Chien units that read them. Every codeword then reaches the solver one cycle later in every slot phase and its
result one cycle later again, so codeword_buffer reads back two cycles later: SOLVER_WAIT is 14 x LINKS + 17
(59 cycles), the receive latency 86 cycles and the buffer margin 32 clk_h cycles. The stages add 873 flip-flops
(420 syndrome bits, 3 loads, 450 result bits at each end less those that existed). The bypass of the holding
register stays, now inside the solver. The two-link RTL elaborates to the same registers under the same names.

The decode unit test at three links passes over all 42 slot phases with the new SOLVER_WAIT (504 codewords,
425,304 checks), and at two links over all 28 as before.

In p3 the flow's region script had counted the result stage's far-end registers to the solver and kept them in
its region; p4 leaves them to the placer, which stands them by the Chien units. The synthesis then counted the
constraints' 5% late derate in its own layout estimate for the derivative (p5), which its default leaves out,
so it built the long per-link paths of codeword_lock and the solver in faster cells. The two-link block keeps
its release settings.

The last 11 failing ends of p5 lie in the solver's slot start selection and in each link's codeword_lock slip
selection into rx_pma_gearbox (``align_slip`` to ``slip_word``), the same path that limits clk_f at two links.
Both are within the 41 ps (5% of the period) that the placement may leave to the tree stage's repair.

Outline
-------

The outline follows from the synthesis with the transport stages by the project's rule (flow/netlist_area.py:
flip-flops at the scan size, 52% of the L-shaped core, height half the width, the notch 35% by 40%, a core margin
of 1.08 um, sides on the site and row grid). It stands from p3 on, and the floorplan check of p5 reads it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - width x height
     - 248.4 x 124.2 um
   * - notch
     - 86.94 x 49.68 um
   * - die, bounding box
     - 30,851 um2
   * - die, L-shaped
     - 26,532 um2
   * - core, L-shaped
     - 25,878 um2
   * - cells and macros at the floorplan
     - 11,634 and 1,839 um2
   * - utilization at the floorplan
     - 52.1%

Routes at the first placement
-----------------------------

Measured on p5 by scripts/solver_routes.tcl (Manhattan distance from each launching register to the nearest
capturing one, and the worst setup slack at SS on the placement's estimates):

::

    route                                                      registers median_um   max_um slack_ps
    link 0 syndromes to the solver's transport stage              144     58.4     86.2    517.2
    results of every link to the far-end stage                    450      3.4     25.4    545.8
    link 0 result far end to chien_forney                         450     15.6     71.1     62.6
    link 0 transcoder to tx_symbol_gearbox                        478      1.8     18.4    536.4
    link 0 tx_symbol_gearbox to rs_encoder                        290     73.3    111.1     92.2
    link 0 rx_pma_gearbox to codeword_buffer                      332     27.8     40.0    380.1
    link 0 rx_symbol_gearbox to detranscoder                       87      7.1     17.2    186.0
    link 1 syndromes to the solver's transport stage              144      9.0     34.1    529.3
    link 1 result far end to chien_forney                         450      4.4     27.3     81.0
    link 1 transcoder to tx_symbol_gearbox                        478      1.6     12.7    381.8
    link 1 tx_symbol_gearbox to rs_encoder                        290    183.0    215.9     90.5
    link 1 rx_pma_gearbox to codeword_buffer                      332     26.0     36.5    365.6
    link 1 rx_symbol_gearbox to detranscoder                       87      5.6     12.3    164.4
    link 2 syndromes to the solver's transport stage              144      2.4     24.5    543.3
    link 2 result far end to chien_forney                         450     55.4     87.0     54.9
    link 2 transcoder to tx_symbol_gearbox                        478      1.7     16.5    452.6
    link 2 tx_symbol_gearbox to rs_encoder                        290    115.2    154.8    167.2
    link 2 rx_pma_gearbox to codeword_buffer                      332     79.2    103.7    232.3
    link 2 rx_symbol_gearbox to detranscoder                       87      2.4      6.5    156.2
    solver registers: x 99.2 to 144.7 um, y 30.9 to 108.9 um

The syndrome routes of the outer links run up to 86 um (link 0) to the solver's input stage and keep over 500
ps, and the result routes from the far-end stage to each Chien unit keep 55 to 81 ps, where p1 left 22. The
solver's registers lie within its region. Link 1's transmit symbol gearbox stands 180 um from its RS encoder in
the south band, since the solver region and the stacks hold the middle of the die and the placer took it to the
free rows east of the region; the path keeps 90 ps. Link 2's buses around the notch corner (rx_pma_gearbox to
codeword_buffer up to 104 um, tx_symbol_gearbox to rs_encoder up to 155 um) keep 232 and 167 ps.

.. image:: r21_placed_units.png

The placement of p5 with the units in colour (``flow/picture_units.py --placed``). The solver fills its region
in the middle, the stacks of links 0 and 1 stand west of it and those of link 2 above the notch. Link 1's
transmit chain went to the rows east of the solver region, beside link 2's receive logic, so links 1 and 2 share
the north-east quarter; nothing bounds a link's north logic to a column.

The region script reported for p5::

    divider region: 17 cells within 7.000 x 6.480 um west of clk_f
    south band, link 0: 4583 cells after 12 passes, x 1.080 to 54.108, y to 30.780 um at 0.53
    solver region: 13034 cells, x 98.496 to 145.422, y 30.780 to 109.080 um

The global route of the full pass (r22) gives 78 overflowing edges of 3.6 million, 23.4% of the routing
resources used, and its tightest spot at (93.5, 29.6) um, by the south-west corner of the solver region on top
of link 1's south column, at 106% of what detailed routing can fill; 0.1% of the die lies above 100%.

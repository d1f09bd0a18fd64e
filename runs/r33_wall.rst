r33: release 2.1's routed database timed at the 25G clocks
==========================================================

Release 2.1's routed database (final DEF sha256 9ee10f03..., as in r30) was timed with the 25G grade's functional
constraints (constraints/25g/func.sdc, clk_f 775.8 ps, the same uncertainties and port budgets) before any change,
on the parasitics that the flow extracts from the final DEF: setup at SS and hold at FF, with the constraints' 5%
early and late derates and 10% on the macro. ``make wall LEVEL=adelboden_fec3_25g`` runs scripts/wall_endpoints.tcl
at both corners and tables every timed endpoint with scripts/wall_table.py. The table counts each endpoint once,
by its worst path. The run was made at commit b25c71e.

Against release 2.1's own figures (s15 at 822 ps: clk_f 40.4, clk_h 83.8, clk_q 256.2 ps) the new periods take
46.2 ps from every clk_f path and from every crossing into clk_h or clk_q, which take one clk_f period, 92.5 ps
from clk_h paths and 185 ps from clk_q paths. Only six endpoints fail, all on clk_f inside one unit:

.. list-table:: Setup at SS by launch and capture clock
   :header-rows: 1

   * - clocks
     - endpoints
     - failing
     - worst (ps)
     - total (ps)
     - within 20 ps
   * - clk_f to clk_f
     - 17,857
     - 6
     - -6.5
     - -24.6
     - 74
   * - clk_f to clk_h
     - 3,972
     - 0
     - 39.1
     - 0
     - 0
   * - clk_h to clk_h
     - 6,955
     - 0
     - 181.4
     - 0
     - 0
   * - clk_h to clk_f
     - 118
     - 0
     - 205.2
     - 0
     - 0
   * - clk_f to clk_q
     - 243
     - 0
     - 210.8
     - 0
     - 0
   * - clk_q to clk_q
     - 959
     - 0
     - 1,216.9
     - 0
     - 0

.. list-table:: Setup at SS by path class (capture clock), the tightest first
   :header-rows: 1

   * - path class
     - endpoints
     - failing
     - worst (ps)
     - total (ps)
     - within 20 ps
   * - codeword lock step and slip (clk_f)
     - 286
     - 4
     - -6.5
     - -17.4
     - 10
   * - Chien and Forney (clk_f)
     - 3,785
     - 2
     - -6.5
     - -7.2
     - 46
   * - codeword buffer read select (clk_f)
     - 894
     - 0
     - 2.4
     - 0
     - 4
   * - solver iteration (clk_f)
     - 3,124
     - 0
     - 10.6
     - 0
     - 13
   * - RS encoder (clk_f)
     - 896
     - 0
     - 19.8
     - 0
     - 1
   * - reset broadcast (clk_h, crossing from clk_f)
     - 2,399
     - 0
     - 39.1
     - 0
     - 0
   * - transcoders (clk_h, crossings from clk_f)
     - 3,012
     - 0
     - 39.6
     - 0
     - 0
   * - gearboxes (clk_f)
     - 3,545
     - 0
     - 41.4
     - 0
     - 0
   * - reset broadcast (clk_f)
     - 2,798
     - 0
     - 104.6
     - 0
     - 0
   * - syndromes (clk_f)
     - 2,580
     - 0
     - 110.2
     - 0
     - 0
   * - reset broadcast (clk_q)
     - 240
     - 0
     - 210.8
     - 0
     - 0
   * - port paths (fr_*, clk_h)
     - 443
     - 0
     - 251.5
     - 0
     - 0
   * - port paths (pma_*, clk_q)
     - 480
     - 0
     - 1,216.9
     - 0
     - 0

The clk_h internal paths, listed here for the first time, keep at least 181.4 ps (link registers 90.6 ps
as a crossing from clk_f), and the clk_q internal paths at least 768.8 ps, so neither slower clock needs work.
Hold at FF does not depend on the period: every endpoint keeps at least 9.8 ps, as in release 2.1.

The two failing classes are short of a few ps. The codeword lock's slip path runs from step_bit through the
increment, the slip sum and the modulo-66 word select into align_word (16 cells, 595 ps of logic); the Chien and
Forney path is the power stage from s3_power to s4_power. Both lie within the reach of cell choice at 775.8 ps:
synthesis of the patched RTL at that clock estimates 2 ps to spare with no change (73,412 cells, 12,011 um2),
against the 12,950 um2 goal. The table therefore calls for no RTL change and no floorplan change ahead of a
layout at the new clocks. The 74 clk_f endpoints within 20 ps, mostly in the Chien and Forney power stages,
the codeword lock and the codeword buffer's read select, are the ones to watch in that layout.

Worst path, clk_f (flow timer, SS)::

    Startpoint: u_fec.gen_link[1].u_codeword_lock.step_bit[5]$_DFF_P_
    Endpoint: u_fec.gen_link[1].u_codeword_lock.align_word[2]$_DFF_P_
                          338.9  338.9   clock network delay (propagated)
         6    3.4   66.9  103.7  442.6 ^ ...step_bit[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         ... 15 cells ...
                              1037.9   data arrival time
                        775.8  775.8   clock clk_f (rise edge)
                        275.4 1051.2   clock network delay (propagated)
                                -6.5   slack (VIOLATED)

Not run: the sign-off's own timer on this database at the new clocks (the flow's timer agreed with it within
1.4 ps on release 2.1).

r34: first layouts of the 25G grade
===================================

The table of r33 called for no RTL and no floorplan change, so the first layout of adelboden_fec3_25g is release
2.2's patched sources synthesized and laid out at 775.8 ps with 2.1's floorplan, the pins placed from
flow/pins_fec3.tsv before global placement, and the ECO's setup targets at 5, 10 and 10 ps above the
constraints (flow/grade.mk) in place of the 24G grade's 21, 84 and 256. Synthesis at the new clock gave 73,412
cells and 12,011 um2 (72,130 cells at 822 ps) and estimated 2 ps to spare. ``make finish
LEVEL=adelboden_fec3_25g FLOW_THREADS=8`` took about five minutes from synthesis to GDS.

Run g1 (commit 4cb1533) met setup and hold everywhere on the extracted routes, but its clk_f tree missed the
insertion limit. The clock report at SS gave clk_f 313.9 to 362.9 ps (limit 350, aim 330) with 49.1 ps of
skew (aim 45). The clock segment report showed why: against release 2.1's tree, the same RVT buffers were built
one level deeper on most branches (7 to 9 levels, 6 to 8 in 2.1), and the divider's registers were clocked at
325 ps instead of 309 ps, so every unit's arrival moved 20 to 35 ps later. The tree's shape follows the new
placement and is not set by any constraint of the project.

Run g2 (commit 86d5d96) builds the tree from LVT buffers (flow/config_25g.mk, the grade's own flow settings,
which flow/config.mk takes after its own), the only change. LVT clock buffers are about 15% faster than RVT
ones at SS and do not count against the SLVT limit. The leakage they add is part of the power figure of the
sign-off.

.. list-table:: Flow timer at SS, functional mode, worst setup slack (ps)
   :header-rows: 1

   * - stage
     - g1 clk_f
     - g1 clk_h
     - g1 clk_q
     - g2 clk_f
     - g2 clk_h
     - g2 clk_q
   * - placement (ideal clocks)
     - -29.6
     - -5.3
     - 215.2
     - -29.6
     - -5.3
     - 215.2
   * - clock tree
     - 22.1
     - 42.4
     - 109.0
     - 23.9
     - 43.5
     - 197.7
   * - global route
     - 26.0
     - 55.7
     - 122.2
     - 24.5
     - 50.6
     - 202.2
   * - final, extracted
     - 32.9
     - 53.9
     - 140.3
     - 37.1
     - 47.9
     - 223.6

.. list-table:: Clock report at SS (make clock-report), ps
   :header-rows: 1

   * - clock
     - g1 insertion
     - g1 skew
     - g2 insertion
     - g2 skew
     - release 2.1
   * - clk_f
     - 313.9 to 362.9 (fails 350)
     - 49.1
     - 239.9 to 273.6
     - 33.8
     - 287.7 to 326.4, 38.7
   * - clk_h
     - 308.2 to 349.5
     - 41.3
     - 238.6 to 280.7
     - 42.1
     - 281.6 to 322.3, 40.8
   * - clk_q
     - 334.2 to 356.9
     - 22.6
     - 252.9 to 267.7
     - 14.8
     - 298.9 to 326.3, 27.4

In g2 the largest crossing skew is 46.5 ps (clk_f and clk_h, aim 50). The worst clk_f path is the codeword lock's
slip path (base_slip to align_word, 37.1 ps), the worst clk_h path a crossing from the receive symbol gearbox
into the detranscoder (47.9 ps), and the worst clk_q path the reset broadcast from the divider's hold register
into the transmit PMA gearbox (223.6 ps; 140.3 ps in g1, where the deeper tree delayed the divider). Hold at FF
is 9.8 ps in both modes. Global route ended with no overflow. Hold buffers: 980, against 952 in release 2.1
(make hold-report). SLVT is 4.2% of 81,368 cells (5.0% of 82,296 in g1).

Not run on g1: the whole sign-off. Its quick run (slack, electrical, placement pass) also showed that the
locked bench cannot run at 775.8 ps: the bench advances its clock by half the period at 1 ps resolution
(388 ps), while its cycle count divides time by the stated period, so from cycle 1,939 the count runs one ahead
and every long run fails (the workload failed at cycle 1,942). The grade's bench is therefore its own copy of
release 2.2's patched bench with a time precision of 100 fs (grade/tb_25g.patch, runs/r35_grade_verification.rst),
which keeps the 387.9 ps half period, and the bench runs at 775.8 ps.

r04: first routed run
=====================

The first complete route left 38 M4 spacing violations after six rounds, and one group of hold misses at the
fast corner.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:scan_in[0] obstruction:
       bbox = (128.4420, 1.5360) - (128.4660, 1.5600) on Layer M4

All 38 are the pins on the notch's west face (16 scan inputs, 16 scan outputs, clk_f, rst_n, two link resets,
test_mode and scan_en). Each pin ended one minimum spacing short of the notch's routing obstruction, which is
less than the end-of-line spacing on M4. The floorplan now leaves four minimum spacings between the pins and the
notch.

The hold misses are all on ``wdata_in`` pins of the macros, against ``wclk``:

.. code-block:: text

   gen_link[1].u_codeword_buffer.write_data[33] (clk_f) -> ...bank[4].ram.macro/wdata_in[33] (clk_h)
   library hold time 50.0, slack -5.8 (fast corner, extracted)

At global route the same paths had 10 ps of hold slack, the repair's margin. Extraction at these pins reads
about 15 ps less than the estimate. The clock tree hook now gives the macro clock pins 20 ps more hold
uncertainty than the 8 ps of the constraints, for the repairs after the tree and at global route only. Sign-off
still reads the constraints as written.

.. list-table::
   :header-rows: 1

   * - routed, extracted
     - r04
     - r05
   * - worst setup, clk_f / clk_h / clk_q, slow (ps)
     - 48.4 / 96.2 / 212.2
     - 70.4 / 149.7 / 235.1
   * - worst hold, slow (ps)
     - 3.5
     - 9.0
   * - worst hold, fast (ps)
     - -5.8 (17 endpoints, -54 ps total)
     - 2.3
   * - router violations
     - 38
     - 0

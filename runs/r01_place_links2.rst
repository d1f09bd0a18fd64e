r01: placement at two links
===========================

The netlist at ``LINKS = 2`` has 50,618 cells and 9,088 registers (7,164 um2 of standard cells and 1,226 um2 of
macros). The outline script sized the die to 197.64 x 99.36 um for 52% utilization of the L-shaped core. Scan
replaced 9,057 flip-flops, and 25 stayed plain (the divider, the reset synchronizers and the link reset
counters), which raises the cell area to 9,168 um2.

Synthesis left one group of paths 87 ps short, all from ``u_clock_divider.block_rst_hold`` (clk_f) into the
saturating counters of ``link_registers`` (clk_h):

.. code-block:: text

   Startpoint u_clock_divider.block_rst_hold (clk_f)
   Endpoint   gen_link[0].u_link_registers.uncorr_cw_count[13] (clk_h), 14 logic levels
   block reset -> link_control cfg_reset OR -> counter clear and saturation, a chain of 7 OR3 cells
   slack -86.7 ps (synthesis, ideal clocks, wires by fanout)

The block reset fans out to every register of both links, and the counters' saturation test is an OR chain
over the count. Placement repair buffers the reset net and sizes the chain, and the path closes without an
RTL change. The second group, from ``gen_link[0].u_rx_symbol_gearbox.gb_valid`` into the detranscoder's
pointer ``rel`` (-76 ps at synthesis), closed as well.

.. list-table::
   :header-rows: 1

   * - worst setup, slow corner, ideal clocks (ps)
     - clk_f
     - clk_h
     - clk_q
   * - synthesis
     - -86.7 (all clocks)
     -
     -
   * - placed
     - 12.1
     - 118.8
     - 324.5
   * - bar (5% of the period)
     - -41
     - -82
     - -164

The reset path itself had 125 ps of slack after placement and 65 ps after the clock tree. The placement picture
showed the solver as one compact block in the middle of the core, the macro stacks above the band boundary with
their pins to the west, and no empty or crowded patch.

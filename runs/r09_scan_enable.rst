r09: hold margin, scan enable and sign-off
==========================================

r08 raised the flow's hold margin from 10 to 20 ps. The repairs then added 9,788 hold buffers instead of about
3,900 (the cell area grew from 9,795 to 10,238 um2), and the timing and electrical groups of the sign-off still
failed, on two faults that the margin does not touch:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        39 of 42 items passed
           fail hold/shift/SS: -0.050534 ns (at least 0), scan_en to gen_link[1].u_rs_encoder.rs_pair[13]$_DFF_P_/SE

The flow times the functional constraints alone, in which ``scan_en`` is held at 0 by case analysis. Its paths
into the scan enables were never repaired for hold, and the port buffering skips a port under case analysis, so
the enable tree started at a clock gate's test enable and an inverter. In r05 the shortest enable path happened
to be long enough.

The fix has two parts. The stitching script puts a BUFx4 at the ``scan_en`` pin, with the enable tree behind it,
and keeps every scan port buffer from the repairs. The clock tree hook frees ``scan_en`` for the repairs, with a
0 ps minimum input delay at the mean clk_f arrival, so that the enable paths get their hold cells. The margin
went back to 10 ps, because sign-off reads hold 7 to 15 ps better than the flow's extraction (r05: 9.1 against
2.3 ps, r08: 16.6 against 1.7 ps).

.. list-table::
   :header-rows: 1

   * - sign-off, worst slack (ps)
     - r05
     - r08
     - r09
   * - setup, func, slow: clk_f / clk_h / clk_q
     - 40.2 / 95.8 / 199.3
     - 27.9 / 63.7 / 114.9
     - 35.4 / 84.0 / 110.0
   * - hold, func, fast
     - 9.1
     - 16.6
     - 7.5
   * - hold, shift, worst corner
     - 6.0
     - -50.5
     - 7.0
   * - port buffers
     - pass
     - scan_en misses
     - pass
   * - hold buffers
     - 3,940
     - 9,788
     - 3,916

r09 routed with no router violation. Global routing left 3 gcell edges one track over the adjusted capacity,
with free tracks, and no overflow. The flow's own extraction still shows 6 clk_q endpoints 3 ps short of hold at
the fast corner, which sign-off does not see. Every figure on a macro path rests on the macro's typical view.

The functional constraints gave the scan ports a delay against the ideal clk_f edge, so each scan input took
11 to 14 hold cells to cover the clock tree's 200 ps. r10 counts those delays from the mean clk_f arrival, as
every other port budget does.

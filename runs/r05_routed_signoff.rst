r05: first clean route and sign-off timing
==========================================

With the notch pins moved clear and the macro hold aim raised (r04), the layout routed with no router
violations and reached GDS. Global routing ended without overflow. Four gcell edges stood one track over the
router's adjusted capacity, each with free tracks left, and detailed routing converged with no violation.

The timing and electrical groups of the sign-off command passed on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
         note: paths that touch fakeregfile_32x46 are estimates: the timing views are typical only
   figures: period_ns=0.822 setup_slack_ns=0.040158 hold_slack_ns=0.006017

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - the flow's report, extracted
     - sign-off
   * - setup, slow, clk_f / clk_h / clk_q
     - 70.4 / 149.7 / 235.1
     - 40.2 / 95.8 / 199.3
   * - hold, fast, func
     - 2.3
     - 9.1
   * - hold, fast, shift
     - not reported
     - 6.0

Sign-off reads setup about 30 ps worse than the flow's own extraction and hold about 7 ps better, so the flow
keeps at least 30 ps of setup slack at global route. The figures on the macro paths rest on the macro's typical
Liberty view and are estimates.

The design has 58,321 standard cells (3,177 taps and the fill not counted), of which 3,940 are hold buffers and
1.4% are SLVT. Clock insertion at the slow corner, extracted, is 187 to 263 ps on clk_f, 182 to 266 ps on clk_h
and 193 to 250 ps on clk_q, with 50 to 64 ps of skew within each clock. The macro clock pins arrive at 192 to
243 ps, inside the 137 to 233 ps span of the registers of their buffers plus 10 ps.

The band densities of this placement were 62% in the south band west of the notch and 48% in the rest of the
core, because nothing kept the units to their bands (see r06).

r02: hold cells ahead of the macro write ports
==============================================

The first clock tree on the stitched design met setup and hold, but the slow-corner report listed 39 max-slew
violations, every one on the output of a hold buffer:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   hold5808/Y                            320.00  346.55  -26.55 (VIOLATED)
   hold5756/Y                            320.00  344.39  -24.39 (VIOLATED)

Each of these is the last cell of the hold chain on a shared write-data bit of a link's buffer. The macro inputs
need 50 ps of hold, so the repair puts its chain ahead of the branch point, and the last BUFx2 then drives the
six ``wdata_in`` pins of the link's stacks over about 32 um of wire. Hold repair does not size for slew.

The fix runs a design repair after the hold repair in the clock tree hook and checks hold once more. It resized
41 cells and added one buffer, and hold needed no further cells.

.. list-table::
   :header-rows: 1

   * - after the tree, slow corner
     - before
     - after
   * - max-slew violations
     - 39
     - 0
   * - worst setup, clk_f / clk_h / clk_q (ps)
     - 18.7 / 64.7 / 267.4
     - 18.7 / 64.7 / 267.4
   * - worst hold, slow / fast (ps)
     - 10.6 / 7.6
     - 10.6 / 7.6
   * - hold buffers
     - 2,982
     - 2,982

Of the hold buffers, 1,132 end on scan inputs (``SI``), 1,278 are inner links of longer chains, 355 end on
functional data pins and the rest on the macro inputs and other logic. The global route repair later adds about
900 more.

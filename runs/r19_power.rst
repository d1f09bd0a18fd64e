r19: workload power of release 1.0 and 1.1 by group
===================================================

``make power-table`` (scripts/power_table.py) splits the sign-off's workload power at TT into groups from the
sign-off's own per-instance figures (power/instances.tsv, the activity of the workload run at the signed-off
period) and the final netlist, which tells each register's clock and clock gate. power_mw is the instances'
sum plus 1.0 mW for each of the 12 macros, as the limits model them. The script fails when the groups do not
add up to power_mw within 0.01 mW or when a sign-off group figure differs from its rows; it was seen to fail on
a missing file, an unparsed number, a row whose parts do not add up, a doubled macro figure, a changed
power_mw and a deleted row.

Release 1.0 (run s05, commit f7e661f), in mW:

.. code-block:: text

   group                                   cells  internal switching   leakage     total   share
   clock network
     clock tree buffers (clkbuf, clkload)    387    1.5155    3.1252    0.0002    4.6409  10.53%
     divider clock gates                       2    0.0034    0.0044    0.0000    0.0078   0.02%
     enable clock gates                       31    0.0204    0.0073    0.0001    0.0279   0.06%
     forwarded clock port buffers              2    0.0017    0.0029    0.0000    0.0047   0.01%
     subtotal                                422    1.5411    3.1398    0.0003    4.6812  10.63%
   registers
     clk_f, free-running                     641    0.9895    0.0059    0.0016    0.9970   2.26%
     clk_f, behind a clock gate             4919    8.2723    0.8379    0.0129    9.1231  20.71%
     clk_h, free-running                    1118    1.0139    0.0852    0.0031    1.1022   2.50%
     clk_h, behind a clock gate             2094    1.8751    0.2164    0.0058    2.0973   4.76%
     clk_q, free-running                       0    0.0000    0.0000    0.0000    0.0000   0.00%
     clk_q, behind a clock gate              320    0.1936    0.0631    0.0009    0.2576   0.58%
     subtotal                               9092   12.3444    1.2085    0.0243   13.5772  30.82%
   combinational logic
     hold buffers (hold)                    3705    0.3725    0.3151    0.0008    0.6883   1.56%
     setup repair buffers (rebuffer)        2346    0.1283    0.9862    0.0103    1.1247   2.55%
     port buffers (input, output)            617    0.0558    0.1258    0.0000    0.1817   0.41%
     other logic                           42098    1.7477    2.1781    0.0106    3.9364   8.93%
     fill, decap and tap cells             65358    0.0000    0.0000    0.0000    0.0000   0.00%
     subtotal                             114124    2.3043    3.6051    0.0217    5.9311  13.46%
   macros
     macros, Liberty power                    12    6.3034    0.0164    1.5468    7.8666  17.86%
     macros, modeled power                    12         -         -         -   12.0000  27.24%
     subtotal                                 12    6.3034    0.0164    1.5468   19.8666  45.09%
   total                                  123650   22.4932    7.9698    1.5932   44.0562 100.00%

Release 1.1 (run s06, commit 20d8c85):

.. code-block:: text

   group                                   cells  internal switching   leakage     total   share
   clock network
     clock tree buffers (clkbuf, clkload)    341    1.5737    3.0038    0.0002    4.5777  10.67%
     divider clock gates                       2    0.0035    0.0040    0.0000    0.0076   0.02%
     enable clock gates                       31    0.0204    0.0076    0.0001    0.0282   0.07%
     forwarded clock port buffers              2    0.0017    0.0029    0.0000    0.0046   0.01%
     subtotal                                376    1.5995    3.0183    0.0003    4.6181  10.76%
   registers
     clk_f, free-running                     641    0.9587    0.0057    0.0005    0.9648   2.25%
     clk_f, behind a clock gate             4920    7.8553    0.7377    0.0019    8.5949  20.03%
     clk_h, free-running                    1119    0.9807    0.0804    0.0011    1.0622   2.48%
     clk_h, behind a clock gate             2094    1.7878    0.1895    0.0009    1.9781   4.61%
     clk_q, free-running                       0    0.0000    0.0000    0.0000    0.0000   0.00%
     clk_q, behind a clock gate              320    0.1808    0.0354    0.0001    0.2163   0.50%
     subtotal                               9094   11.7633    1.0486    0.0044   12.8163  29.87%
   combinational logic
     hold buffers (hold)                     881    0.0611    0.1394    0.0008    0.2012   0.47%
     setup repair buffers (rebuffer)        2268    0.1351    1.1131    0.0219    1.2701   2.96%
     port buffers (input, output)            617    0.0522    0.1262    0.0000    0.1784   0.42%
     other logic                           41958    1.7834    2.1517    0.0167    3.9518   9.21%
     fill, decap and tap cells             65159    0.0000    0.0000    0.0000    0.0000   0.00%
     subtotal                             110883    2.0318    3.5303    0.0394    5.6015  13.06%
   macros
     macros, Liberty power                    12    6.3034    0.0161    1.5468    7.8664  18.34%
     macros, modeled power                    12         -         -         -   12.0000  27.97%
     subtotal                                 12    6.3034    0.0161    1.5468   19.8664  46.31%
   total                                  120365   21.6980    7.6133    1.5910   42.9023 100.00%

Savings
-------

.. list-table::
   :header-rows: 1

   * - cause
     - mW
     - share of 1.0's 44.06 mW
   * - 8,301 of the 9,057 scan flip-flops made RVT where the slack allows (r18 E3); the RVT flip-flop takes about
       5% less internal energy an edge and has less leakage
     - -0.761 (registers 13.577 to 12.816)
     - 1.7%
   * - hold buffers 3,705 to 881 (r18); most of 1.0's toggled on functional nets
     - -0.487 (0.688 to 0.201)
     - 1.1%
   * - clock tree buffers 387 to 341 after the new placement and the RVT flip-flops' smaller clock pins
     - -0.063 (4.641 to 4.578)
     - 0.1%
   * - setup repair buffers, after the new order of the scan nets and the RVT flip-flops
     - +0.145 (1.125 to 1.270)
     - -0.3%
   * - other logic and port buffers
     - +0.012
     -
   * - total
     - -1.154 (44.056 to 42.902)
     - 2.6%

What could not be recovered without a functional change: the macros (19.87 mW, 46%) are fixed by the Liberty
view and the modeled 1.0 mW each; about 15 mW sits behind the link clock gates, which the workload keeps open
99.95% of the time because both links carry traffic; and 1,012 flip-flops behind those gates and 588 in the
solver have enables that never toggle in the workload, which only new clock gates in the RTL could use. Logic
leakage at TT is 0.04 mW, so a threshold-voltage swap of the wide-slack logic could save at most that much and
was not made. The tree builder already gives each of the 33 clock gates one tree of its own. A tree of small
buffers alone was tried and cost 0.15 mW more in the clock network (r18).

Figures rest on the macro's typical-only view and on activity from a run without cell delays, so glitch power
is left out; both are estimates, as the sign-off notes.

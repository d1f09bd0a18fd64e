r17: where the hold buffers of release 1.0 are, and why
=======================================================

Release 1.0 (commit f7e661f, run s05) has 3,705 cells named by hold repair among its 58,280 placed cells, all
of them BUFx2 or BUFx4 because the platform's dont-use pattern bars the kit's hold cells. ``make hold-report``
(scripts/hold_buffers.tcl, scripts/hold_buffers_table.py) classifies every one of them on a routed layout. It
reads the final DEF and the SPEF that flow/extract.tcl wrote for it, the parasitics that the flow's routed
reports and sign-off read, and times each endpoint at FF with propagated clocks: scan inputs and the scan enable
tree in shift mode, every other endpoint in functional mode, where scan_en is held at 0. The sequential
libraries are read without the clock gates' enable condition, as sign-off reads them, or shift mode would time
no scan flip-flop. The worst hold it finds is 7.97 ps in func and 2.7 ps in shift, as sign-off's report of s05.

A buffer is traced forward through buffers to the pins it serves, and takes the class of its endpoint with the
lowest slack without hold cells. That slack is the slack of the endpoint's worst hold path less the cell delay
of the hold cells on it; the wire delay of the nets they drive is kept, because the sink would still hang at
the end of a wire. The stage is the first of 4_cts, 5_1_grt, 5_3_fillcell and the final DEF that holds the
name. A margin-only buffer is one whose every endpoint would keep 3 ps without hold cells.

Run on release 1.0's final layout (217 s, two sessions of two threads):

.. code-block:: text

   hold buffers 3705, endpoints served 2821, sinks reached through logic 422
     stage clock tree (4_cts): 2847
     stage global route (5_1_grt): 858
     stage detailed route/fill (5_3_fillcell): 0
     stage ECO (final): 0

   slack without hold cells (ps); endpoints: distinct endpoints served by the row's buffers, so an endpoint
   served from two stages counts in both rows
   class                    stage  buffers  margin-only  endpoints    min  median   max  <-30  -30..-20  -20..-10  -10..0  0..3   >=3
   first scan input           cts       65            4         16  -20.8    -9.4  17.3     0         1         6       5     2     2
   first scan input           grt        8            1          6  -20.8    -4.5  14.4     0         1         1       1     2     1
   first scan input           all       73            5         16  -20.8    -9.4  17.3     0         1         6       5     2     2
   inner scan link            cts     1072          709       1039  -15.2     5.6  16.1     0         0        10     181   139   709
   inner scan link            grt      179          170        179   -6.3    10.4  15.4     0         0         0       9     0   170
   inner scan link            all     1251          879       1209  -15.2     6.5  16.1     0         0        10     181   139   879
   within one clock           cts        2            2          2    8.6     9.7  10.7     0         0         0       0     0     2
   within one clock           grt        9            9          9   10.0    11.2  19.7     0         0         0       0     0     9
   within one clock           all       11           11         11    8.6    10.9  19.7     0         0         0       0     0    11
   crossing between clocks    cts      121          117        100    2.2     9.2  27.0     0         0         0       0     2    98
   crossing between clocks    grt      583          583        573    5.6    14.3  34.1     0         0         0       0     0   573
   crossing between clocks    all      704          700        656    2.2    13.9  34.1     0         0         0       0     2   654
   macro input                cts      839           44        622  -45.6    -9.4  14.7    58        83       160     188    42    91
   macro input                grt       49            0        127  -45.6   -13.2   7.0    10        25        48      35     6     3
   macro input                all      888           44        622  -45.6    -9.4  14.7    58        83       160     188    42    91
   port                       cts      748            1        306  -21.3    -8.5   3.7     0        25       120     149    11     1
   port                       grt       30            1         30  -12.5    -7.0  14.8     0         0         1      27     1     1
   port                       all      778            2        307  -21.3    -8.5  14.8     0        25       120     149    11     2
   all                        all     3705         1641       2821  -45.6     5.6  34.1    58       109       296     523   196  1639

   scan inputs: capture minus launch clock arrival (ps), early launch and late capture arrival as the hold
   check takes them, positive where the capturing flip-flop's clock is later; 'with CRPR' adds the credit
   for the shared clock path (what the check sees). 'needing': slack without hold cells below 3 ps
   class             difference  endpoints   min  median   max  capture later  needing  needing, later  median needing  <-10  -10..0  0..10  10..20  20..30  >=30
   first scan input         raw         16  20.7    27.3  35.6      16 (100%)       14              14            27.3     0       0      0       0      10     6
   first scan input   with CRPR         16  20.7    27.3  35.6      16 (100%)       14              14            27.3     0       0      0       0      10     6
   inner scan link          raw       1209  14.1    26.3  41.6    1209 (100%)      330             330            29.7     0       0      0      96     868   245
   inner scan link    with CRPR       1209   3.6    13.4  35.0    1209 (100%)      330             330            20.5     0       0    372     582     247     8

   endpoints of the data classes by launch and capture clock, and of the port class by port
     crossing between clocks: clk_f -> clk_h: 3
     crossing between clocks: clk_f -> clk_q: 126
     crossing between clocks: clk_h -> clk_f: 431
     crossing between clocks: clk_q -> clk_f: 96
     macro input: clk_f -> clk_h: 622
     port: fr_tx_ctrl (func): 16
     port: fr_tx_data (func): 128
     port: fr_tx_valid (func): 2
     port: pma_rx_data (func): 160
     port: scan_en (shift): 1
     within one clock: clk_f -> clk_f: 8
     within one clock: clk_h -> clk_h: 3

   chains: 2358 buffer chains from a driver hold the 3705 hold buffers; hold buffers per chain 1: 1793, 2: 220, 3: 221, 4: 18, 5: 25, 6: 29, 7: 29, 8: 15, 11: 1, 12: 1, 14: 4, 15: 1, 21: 1
   other buffers on those chains: 362 (input* 304, load_slew* 3, rebuffer* 39, scan_in_buffer_* 16)

What the table shows
--------------------

* 1,641 buffers (44%) are margin-only. They come from the margins of the time: HOLD_SLACK_MARGIN = 10 ps in the
  clock tree and global-route repairs, which also padded ends that met the margin narrowly, and the repair at
  global route, where 764 of its 858 buffers are margin-only. The crossings between clocks (704, all but 4
  margin-only) belong here; at SS their slack without hold cells is 25 to 89 ps.
* Every served scan link captures later than it launches: 14 to 42 ps apart at the raw clock pins, 4 to 35 ps
  after the credit for the shared clock path. The 330 links that really need delay have the larger skews. The
  chains ran column by column through the placement, which takes no account of the clock tree's leaves.
* The macro inputs need delay (531 of 622 below 3 ps without hold cells, down to -45.6 ps), but end at a median
  64.6 ps with 4 cells and 78 ps each, because their repair aimed 20 ps above the constraints.
* The first scan inputs end at 60 ps with 5 cells each, from the -40 ps minimum input delay on scan_in.
* The ports (fr_tx_* and pma_rx_data inputs) need their cells: 305 of 307 endpoints are below 3 ps without them.

Checks of the script
--------------------

The script was seen to fail on bad inputs: the placed DEF, which has no hold cells (``no instance named hold<N>``,
exit 2); the clock-tree DEF with the final SPEF (``1758 connected nets have no parasitics``); a missing stage
DEF; a missing SDC; the shift run given the functional SDC (``sink rebuffer1200/A of hold8794 has no hold path in
mode shift``); a truncated table and a table made from another DEF. The branch for an endpoint that fits no class
was not reached by any input that was tried.

Not covered: the FF corner only; the change of the upstream stage's delay when a hold cell goes is not modelled;
an endpoint served from two stages counts in both rows.

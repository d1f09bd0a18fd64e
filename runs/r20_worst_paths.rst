r20: worst paths of release 1.1
===============================

``make worst-paths`` (scripts/worst_paths.tcl) times the final DEF with the SPEF that flow/extract.tcl wrote
for it, in OpenSTA, each mode at SS for setup and at FF for hold, with the SDC's derates and propagated clocks,
as sign-off times it. The sequential libraries are read without the clock gates' enable condition, so shift mode
times the scan flip-flops through gates held open by their test enable. It gives one row per mode, register
clock and check, then the full path of each row. Run on the release 1.1 layout (commit 20d8c85, the layout of
s06; 2 minutes, four sessions):

.. code-block:: text

   # mode  check clock    slack stages buf    cell    wire  launch capture   skew  crpr arrival required  startpoint (clock) -> endpoint (clock)
     func  setup clk_f     30.7     20   0   738.8     2.7   290.1   242.5  -47.6  37.2  1031.6   1062.3  gen_link[1].u_codeword_lock.step_bit[1]$_DFFE_PP_ (clk_f) -> gen_link[1].u_codeword_lock.align_word[2]$_DFFE_PP_ (clk_f)
     func  setup clk_h     96.8     20   1   583.6    11.1   293.6   235.4  -58.1   0.0  1710.2   1807.0  u_clock_divider.block_rst_hold$_SDFFE_PP1P_ (clk_f) -> gen_link[1].u_link_registers.corr_sym_count[13]$_DFF_P_ (clk_h)
     func  setup clk_q    282.7     11   1   356.9    23.3   293.6   244.5  -49.1  20.2  3139.7   3422.4  u_clock_divider.block_rst_hold$_SDFFE_PP1P_ (clk_f) -> gen_link[0].u_tx_pma_gearbox.pma_tx_data[21]$_DFF_P_ (clk_q)
     func  hold  clk_f      9.7      0   0    48.9     1.2   126.1   161.7   35.6  -7.4   176.2    166.6  u_bm_solver.res_lambda[134]$_DFFE_PP_ (clk_f) -> gen_link[0].u_chien_forney.s1_omega[11]$_DFF_P_ (clk_f)
     func  hold  clk_h      9.6      0   0    45.7     0.1   126.5   158.3   31.7  -9.3   172.3    162.7  gen_link[1].u_tx_ingress.count[0]$_DFF_P_ (clk_h) -> gen_link[1].u_encoder_66b.blk_payload[57]$_DFF_P_ (clk_h)
     func  hold  clk_q     16.0      1   0    53.7     0.2   135.3   158.5   23.1   0.0   189.2    173.2  gen_link[0].u_tx_pma_gearbox.word[46]$_DFFE_PP_ (clk_f) -> gen_link[0].u_tx_pma_gearbox.pma_tx_data[46]$_DFF_P_ (clk_q)
     shift setup clk_f   1554.4      2   0   246.6    12.3   284.1   248.0  -36.1   0.0  2543.0   4097.4  scan_lockup_15_247 (clk_f) -> gen_link[1].u_tx_pma_gearbox.pma_tx_data[31]$_DFF_P_ (clk_f)
     shift hold  clk_f      9.0      2   2    47.6     1.4   132.9   157.8   24.8   0.0   181.9    172.9  pma_rx_data[114] (clk_f) -> gen_link[1].u_rx_pma_gearbox.line_word[34]$_DFF_P_ (clk_f)

Release 1.0 for comparison (s05 layout, same script):

.. code-block:: text

   # mode  check clock    slack stages buf    cell    wire  launch capture   skew  crpr arrival required  startpoint (clock) -> endpoint (clock)
     func  setup clk_f     17.1     20   0   722.0     2.8   326.2   264.8  -61.4  29.3  1051.0   1068.2  gen_link[1].u_codeword_lock.step_bit[1]$_DFFE_PP_ (clk_f) -> gen_link[1].u_codeword_lock.align_word[6]$_DFFE_PP_ (clk_f)
     func  setup clk_h     86.8     10   0   611.7     1.7   333.6   266.6  -67.0   8.9  1769.0   1855.9  gen_link[1].u_rx_symbol_gearbox.gb_word[22]$_DFFE_PP_ (clk_f) -> gen_link[1].u_detranscoder.dt_payload[32]$_DFFE_PP_ (clk_h)
     func  setup clk_q    179.5      6   6   267.6    17.9   320.7   281.1  -39.7   0.0  3272.2   3451.7  scan_in[15] (clk_f) -> gen_link[0].u_rx_pma_gearbox.line_word[39]$_DFF_P_ (clk_q)
     func  hold  clk_f      8.5      0   0    30.8     0.1   146.3   173.9   27.5 -20.1   177.2    168.7  gen_link[0].u_chien_forney.s3_numerator[7]$_DFF_P_ (clk_f) -> gen_link[0].u_chien_forney.s2_numerator[4]$_DFF_P_ (clk_f)
     func  hold  clk_h      8.0      0   0    31.3     0.1   144.6   173.3   28.7 -20.1   176.1    168.2  gen_link[1].u_transcoder.held_payload[115]$_DFFE_PP_ (clk_h) -> gen_link[1].u_transcoder.held_payload[75]$_DFFE_PP_ (clk_h)
     func  hold  clk_q     12.9      0   0    31.7     0.1   154.8   180.1   25.3 -23.0   186.6    173.7  gen_link[0].u_rx_pma_gearbox.line_word[68]$_DFF_P_ (clk_q) -> gen_link[0].u_rx_pma_gearbox.line_word[26]$_DFF_P_ (clk_q)
     shift setup clk_f   2371.2      6   4   240.9    12.2   318.2   120.9 -197.3   0.0  1571.3   3942.5  scan_en (clk_f) -> gen_link[1].u_gate_f.u_icg (clk_f)
     shift hold  clk_f      2.7      2   2    44.0     1.0   146.9   174.5   27.6   0.0   191.8    189.2  pma_rx_data[81] (clk_f) -> gen_link[1].u_rx_pma_gearbox.line_word[1]$_DFF_P_ (clk_f)

What limits each path
---------------------

* func setup, clk_f (30.7 ps): logic depth. The bit-slip step arithmetic of codeword_lock runs through 20 cells,
  among them a full adder, between flip-flops about 5 um apart, with 2.7 ps of wire delay. The capture clock
  arrives 47.6 ps before the launch clock, of which the shared clock path gives 37.2 ps back. 1.0 had the same
  path at 17.1 ps.
* func setup, clk_h (96.8 ps): the release of the block reset. block_rst_hold in the divider (clk_f) reaches the
  synchronous reset and count logic of the clk_h error counters through 20 cells in the one clk_f period that a
  clk_f to clk_h crossing has, and the clk_h registers are clocked 58 ps before it with no shared path to credit.
* func setup, clk_q (282.7 ps): the same reset register fanned out to the 80-bit pma_tx_data registers through a
  tree of inverters (fanout up to 20), again in one clk_f period. In 1.0 this row was a scan input with four hold
  buffers, which the scan input margin had put there.
* func hold, clk_f and clk_h (9.7 and 9.6 ps): flip-flop to flip-flop with no cell between, the capture clocked
  32 to 36 ps after the launch. Both sit at the ECO's aim of 9.5 ps above the constraints (r18).
* func hold, clk_q (16.0 ps): the transmit PMA gearbox word into the pma_tx_data registers, a clk_f to clk_q
  crossing through one cell.
* shift setup (1,554.4 ps): the lock-up latch of chain 15 into the first clk_q flip-flop. The latch opens at the
  falling edge, so the path has half of the 4.0 ns period.
* shift hold (9.0 ps): pma_rx_data[114] into the receive PMA gearbox through its input buffer and one hold cell.
  Shift mode gives the ports 0 ps of minimum delay; the ECO aim sets the slack.

Not covered: the forwarded clocks have no register paths and no rows; macro paths rest on the typical-only
macro view.

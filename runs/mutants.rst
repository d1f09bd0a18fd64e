Mutant survivors
================

The whole sign-off of s02 drew 30 mutants over all modules and 20 in control logic. 27 and 17 were caught, one
and two were shown to change no output, and six survived. None of them changes a port in a run that starts from
reset, and the sign-off's testbench sees the ports only, so its draw still counts all six as survivors. Two of
them are caught by the project's own clock checks (``make clock-checks``, ``tb/clock_checks_tb.sv``), which
reach the divider's registers and the link clock gates:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
     - failure on a copy of the RTL with the mutant
   * - rtl/clock_divider.v:55 ('~h_recent' stuck at 1)
     - run divider_upset
     - 64 failures, clk_h_out rising 1 clk_f cycle after its previous rise
   * - rtl/link_control.v:77 (enable_f inverted for gate_en in the STOPPED state)
     - run disabled_gates
     - gclk_f of link 0 toggling 25 clk_f cycles after the disable was taken, and on every cycle after that

The run divider_start deposits every value of the divider's 15 state bits while clk_f is held low, with the
reset request settled high and low (65,536 starts), and checks that clk_h_out rises at least 2 and clk_q_out at
least 4 clk_f cycles after its previous rise. It catches a copy with the clk_q guard removed ('~(|q_recent)'
stuck at 1), but not the clk_h guard mutant. Without the guard a clk_h pulse still never follows the last one
within 2 cycles, because phase[0] alternates unless a clear holds the enable low. The guard only suppresses the
first pulse after a start with h_recent set, and that pulse has no earlier rise. The run divider_upset therefore
deposits every value of phase and the clear history one clk_f cycle after a clk_h_out rise (with and without
clk_q_out, with the reset request at both levels), while h_recent and q_recent keep the record of the rises
sent. The guard is then all that stops a second clk_h pulse on the next edge.

The run disabled_gates disables each link in turn by a write to control, and checks that none of its gclk_f,
gclk_h and gclk_q changes from 20 clk_f cycles after the edge that took the request (the datapath reset within
12 cycles, the gates closed 8 cycles later) until the enable is taken. The last change comes 15 cycles after that
edge in the RTL. The other link's gated clocks must keep running, and the disabled link's must run again after
the enable.

The divider_start run also shows that from 512 of its starts (phase 3, h_recent set, q_recent clear, no clear
active) clk_q_out rises on the first edge without clk_h_out. The specification pairs the two edges in normal
operation, and this comes before any reset, so it is listed and not failed.

The other four survivors remain as they were argued:

- rtl/rx_symbol_gearbox.v:67 (gb_deliver inverted at clk_h edges): the register is read only by clk_h logic, and
  the mutant flips it back on the clk_f edge in between, so every clk_h capture sees the right value.
- rtl/bm_solver.v:66 (holding register loaded every cycle): syn_value changes only on the edge that raises
  syn_load, so the holding register takes the same value; after a link reset the stale value is never used.
- rtl/chien_forney.v:40 (bit 7 of pair_index + 1 inverted): the mutant's count still reaches 263 on the same
  step, and the count feeds only that compare.
- rtl/codeword_lock.v:90 (bit 0 of queue_read toggling): the pointer is read only at cw_done, which falls an even
  number of cycles after every anchor, release and lock loss, so it is right at every read.

Since the transport stages of the derivative changed the solver's text, the draw moved at both link counts
(runs/b01_bench_links3.rst). The two-link draw of commit 1bec778 keeps five of the survivors above (not
rtl/bm_solver.v:66) and adds one:

- rtl/detranscoder.v:36 (``~gb_first`` stuck at 1): a block could be emitted in the first word of a codeword
  only with blocks of the previous codeword left over, and the 80 blocks of a codeword end by about word 129 of
  132 while a read-back always runs to its last word, so no input reaches it.

The derivative's draw caught 30 of 30 and 17 of 20. Its survivors are rtl/link_control.v:54 (caught by
``make clock-checks``), rtl/rx_symbol_gearbox.v:66 (the argument for line 67 above) and rtl/tx_ingress.v:87
(changes no output in a reachable state, but its proof timed out).

A fault outside the draw, rtl/codeword_lock.v:62 with the wrap term comparing step_bit with 1 in place of 0,
makes the hunt try A0 + 2,641 and A0 - 2,641 before it starts again at A0. Only a hunt past candidate 5,281 shows
it, which ``make hunt-test`` runs (``runs/b03_hunt_order.rst``); ``make hunt-test-bad`` plants it in a copy of
the RTL in every CI run and must see the test fail there.

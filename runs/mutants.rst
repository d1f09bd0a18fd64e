Mutant survivors
================

The whole sign-off of s02 drew 30 mutants over all modules and 20 in control logic. 27 and 17 were caught, one
and two were shown to change no output, and six survived. Five of them were studied in the testbench's update
that killed five earlier survivors; none changes a port in a run that starts from reset:

- rtl/link_control.v:77 (enable_f inverted in the STOPPED state): the gates reopen one cycle early while the
  link is still disabled, and rst_dp holds every register they clock in reset. Only power differs.
- rtl/rx_symbol_gearbox.v:67 (gb_deliver inverted at clk_h edges): the register is read only by clk_h logic, and
  the mutant flips it back on the clk_f edge in between, so every clk_h capture sees the right value.
- rtl/bm_solver.v:66 (holding register loaded every cycle): syn_value changes only on the edge that raises
  syn_load, so the holding register takes the same value; after a link reset the stale value is never used.
- rtl/chien_forney.v:40 (bit 7 of pair_index + 1 inverted): the mutant's count still reaches 263 on the same
  step, and the count feeds only that compare.
- rtl/codeword_lock.v:90 (bit 0 of queue_read toggling): the pointer is read only at cw_done, which falls an even
  number of cycles after every anchor, release and lock loss, so it is right at every read.

The sixth, rtl/clock_divider.v:55 ('~h_recent' stuck at 1), removes the guard that keeps a clk_h pulse from
following the last one early. The guard acts only from a power-up state or a clear cut short, which a run from
reset never produces; the gate-level runs from random starts exercise it, and they failed before the guard was
added (s01).

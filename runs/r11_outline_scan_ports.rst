r10 and r11: scan port budgets and the outline
==============================================

r10 counted the functional-mode delays of the scan ports from the mean clk_f arrival, as every other port budget
is counted, to save the 11 to 14 hold cells that each scan input took against the ideal clock edge. It was
stopped after global route, since the floorplan check then showed that the outline was too small:

.. code-block:: text

   FAIL utilization: 55.4% at the floorplan, cells 7849 and macros 1226 um2 in an L-shaped core of 16368 um2,
        limit 49% to 55%, setting 0.52

The outline script sized the core from the synthesized cells, but every flip-flop but 25 is replaced by its
larger scan twin after the floorplan. The script now counts each flip-flop at its scan twin's size, which makes
the die 205.2 x 102.6 um instead of 197.64 x 99.36 um, and r11 placed at 51.7%.

r11 routed with no router violation and 13 gcell edges over the adjusted capacity, but missed hold on three
scan inputs at both corners after detailed routing, although global route had left them with the 10 ps margin:

.. code-block:: text

   scan_in[15] -> gen_link[0].u_rx_pma_gearbox.line_word[1]/SI (clk_q)   slow -34.1 ps, fast -19.9 ps
   scan_in[1]  -> gen_link[0].u_rs_encoder.remainder[72]/SI (clk_f)      slow -25.0 ps, fast -15.0 ps
   scan_in[12] -> gen_link[0].u_transcoder.tc_block[36]/SI (clk_h)       slow  -5.1 ps, fast  -6.7 ps

Counted from the mean arrival, the budget of a scan input has no room for the difference between that mean and
the latency of the first cell of its chain, which is a clk_h or clk_q register for six of the chains. The hold
slack of these paths fell by more than 30 ps between global and detailed routing. The functional-mode scan port
delays therefore stay against the ideal clk_f edge (r12), which costs about 200 hold cells on the scan inputs.
The shift-mode constraints, where every register is on clk_f, keep the mean arrival.

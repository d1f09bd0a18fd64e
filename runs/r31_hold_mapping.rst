r31: the counter hold mapped onto release 2.1's spares
=====================================================

Run r31 maps the counter hold register of release 2.2 (address 0x06, doc/interface.rst) onto the nets and spare
groups of release 2.1's routed layout, before any routing. The logic of each link is written against the names
of 2.1's netlist in eco/hold_logic.py. ``make eco-table LEVEL=adelboden_fec3_eco1`` runs eco/map_spares.py on
2.1's final DEF and requires the committed table eco/hold_table.tsv to be the same. eco/check_logic.py then
simulates the next state of every register of 2.1's final netlist with the table applied against the patched RTL
synthesized with the locked script, over 8 rounds of 512 states, half of them with the requests and pending
addresses drawn near the decoded values::

    114192 register next states compared over 8 rounds of 512 states
    LOGIC PASS

The check fails on damaged tables. With the rows of one cell left out in turn it reported link 1's lock-loss
counter (cell lock_count of link 1), link 0's hold bit and pend_status[1] (write_hold), link 2's pend_status[0]
(read_known), link 0's corrected-codeword counter (hold_on) and link 1's fr_rx_data[24] (pend_lo_n)::

    DIFFERS u_fec.gen_link[1].u_rx_egress.fr_rx_data[24]$_DFF_P_ in 1 rounds
    LOGIC FAIL

Budget
------

The event nets are clk_f to clk_h crossings timed in one clk_f period. Before the groups were chosen the worst
setup at SS of release 2.1 (s15's layout, its extracted parasitics, functional constraints) was read through every
pin that the table moves (eco_work budget, the same commands as eco/new_paths.tcl):

.. list-table::
   :header-rows: 1

   * - paths through the moved pins
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - corrected event into the counters (links 0 to 2)
     - 144.9 (link 1, _099844_/B2), 148.4 (link 0), 151.9 (link 2)
     - over 60
   * - uncorrectable and lock-loss events into the counters
     - 160.9 to 506.0
     - over 60
   * - request decode into pend_status, control enable
     - 1,106.6 to 1,396.0
     - 20.2 (pend_status[1] of link 0)
   * - read value into fr_rx_data[24]
     - 1,055.1 to 1,090.9
     - over 60

Two gates and up to 30 um of M3 and M4 cost about 100 ps at SS, so the event gates are placed first, in the groups
nearest the counters, and the request and read gates after them.

Cells
-----

Every link needs the write decode of 0x06, the write status widened to it, the read status widened to it, the
hold register with its synchronous clear, the read value of 0x06 and a gate on each of the three events. The spare
cells used, by kind (an OAI22 or AOI22 may stand in for a NAND2 or NOR2 with inputs tied in pairs, and a NAND2 or
NOR2 for an inverter):

.. list-table::
   :header-rows: 1

   * - link
     - logic cells by function
     - spare cells by kind
     - groups
     - pins of 2.1 cells moved
   * - 0
     - 6 NAND2, 7 NOR2, 6 INV, AOI22, OAI22, DFF
     - 5 nand2, 6 nor2, 5 inv, 2 aoi22, 3 oai22, dffhqn
     - 6
     - 13
   * - 1
     - 6 NAND2, 7 NOR2, 7 INV, AOI22, OAI22, DFF
     - 5 nand2, 5 nor2, 6 inv, 3 aoi22, 3 oai22, dffhqn
     - 6
     - 10
   * - 2
     - 7 NAND2, 6 NOR2, 7 INV, AOI22, OAI22, DFF
     - 5 nand2, 5 nor2, 6 inv, 2 aoi22, 4 oai22, dffhqn
     - 6
     - 15

68 spare cells in 18 groups, all in the north columns of the links. The nets that each link reads (its row in
eco/hold_logic.py):

.. list-table::
   :header-rows: 1

   * - input
     - link 0
     - link 1
     - link 2
   * - request bits 16, 17, 18 (true)
     - _022340_, _022341_, _022342_
     - _025011_, _025012_, _025013_
     - _016461_, _017074_, _017075_
   * - request bit 24 (true)
     - _023782_
     - _026753_
     - _017076_
   * - zero-bit term, opcode 0x02 term
     - _023004_, _023006_
     - _025708_, _025710_
     - _016934_, _016982_
   * - write status
     - _023007_
     - _025711_
     - _030127_
   * - take
     - _022941_
     - _025694_
     - _016890_
   * - configuration reset
     - net3456
     - net3427
     - net5869
   * - pending address 7:4 zero, 3:2 = 01, bit 1, bit 0 inverted
     - _022950_, _022951_, _022294_, _003268_
     - _026481_, _026521_, _026545_, _003422_
     - _016907_, _016908_, _016445_, _003576_
   * - read value of bit 0
     - _022953_
     - _051978_
     - _016910_
   * - corrected, uncorrectable, lock-loss events
     - _013989_, net6316, net3242
     - flip-flop output _013993_ (moved), _013991_, _026971_
     - _013997_, _013995_, net3244
   * - clock leaf of control
     - clknet_leaf_67_net1338
     - clknet_leaf_15_net1338
     - clknet_leaf_41_net1338

Cut points and counts
---------------------

The layout step resolves every ``auto`` tap on the net's M2 to M4 wiring and writes the table back with the taps
(connections_resolved.tsv beside the results). The 54 taps of the final table lie 28 on M2, 18 on M3 and 8 on M4;
those of the three clock leaves are M4 23337 104700, M3 118449 112188 and M3 230157 113244. Before the run the
step counts the nets that change::

    rows 258, nets changed 147, routed 122 (68 new), pruned 41

147 nets: 68 new, 54 existing nets that gain a branch from a tap, and 25 that only lose pins (18 tie nets of the
groups used, seven cut nets). The sign-off's goal holds nets_rerouted to 147.

Failed tries
------------

The first mapping put the gates on the pins where the events enter the counters in every link. The layout step
refused three of them and the router a fourth, so the mapping changed in those places (runs/r32_metal_fix_layout.rst):

- link 0's corrected event: the branch to five counter pins runs on M5, so the cut would take an M5 patch. The cut
  now keeps the wiring out to a tap near the pins that leave.
- link 1's lock loss: the net lands from M5 on both counter pins. The inverter's pin keeps the net, and the gate
  reads the inverter's output.
- link 2's write status: its M2 wire to the control enable passes over pend_status[1]'s D pin. The decode of 0x00
  is widened at the AND gate, which needs no pin of that net to move, and the control enable is narrowed back.
- link 1's corrected event: the router left three end-of-line violations against the held neighbour _003839_ at
  _099844_'s pins, with two different spare inverters. The flip-flop's output moves to a new net instead, and the
  old net keeps its six counter pins.

The first order of placement took the spares nearest each cell in table order, which put link 1's lock-loss gate
30 um west of its counters; on that layout clk_h's worst setup at SS fell to 13.0 ps. With the event gates placed
first it is 61.4 ps (r32).

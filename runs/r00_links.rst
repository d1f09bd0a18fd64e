r00: first synthesis and the number of links
============================================

The first synthesis of the whole RTL, with every register kept, LVT first and RVT and SLVT available, counted:

.. list-table::
   :header-rows: 1

   * - LINKS
     - cells
     - registers
     - area (um2)
     - worst slack, ideal clocks (ps)
   * - 2
     - 50,618
     - 9,088
     - 8,153
     - -86.7
   * - 3
     - 71,894
     - 13,394
     - 11,683
     - -330.1

The plan estimated about 14,500 cells a link and 8,300 for the solver, so 52,000 at three links. Synthesis gave
about 21,300 a link and about 8,000 for the solver and the shared logic: the Chien and Forney units, the word
reserve and the transcoders' shifters came out well above their estimates. Two links come nearest the planned
52,000, so LINKS is 2; four links were not synthesized, since three are already 19,900 cells away. At two links
the worst paths ran from the block reset's release register into the link registers' saturating counters;
placement repair closed them (r01).

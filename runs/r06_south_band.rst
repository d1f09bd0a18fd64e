r06 to r08: the south band
==========================

Without any region (r05) the placer filled the south band west of the notch to 62% and left the rest of the core
at 48%. The units of the south band carry their names only on their registers, since synthesis is flat, so the
band needs a rule for their logic cells as well.

r06 put each link's registers of the five south-band units (the PMA gearboxes, codeword lock, syndromes and RS
encoder, 1,207 a link) into a region that spans its half of the whole band, and the divider registers and gates
into a 7 x 6.5 um box west of the clk_f pin. The legalizer first failed on the divider cells, because their box
lay inside link 1's column and a row segment cannot belong to two regions. With the box cut out of the column the
flow ran, but the placer keeps every other cell out of a region, so the units' logic stayed north of the band.
The band ended at 20% and the rest at 62%, global routing had 157 edges over the adjusted capacity (0.4% of the
die above 100%), and hold missed after routing.

r07 grouped the logic cells as well. A cell joins a unit when every cell that it drives belongs to that unit,
found in passes backwards from the registers (14 passes, 4,691 and 4,630 cells for the two links). The full-height
band was then only 36% full, since other logic still could not enter it.

r08 sizes the band from the units' area at the core's mean utilization (0.57). The band is now 23.2 um high, and
the rows above it, up to the notch, take other logic.

.. list-table::
   :header-rows: 1

   * - run
     - south band regions
     - band, strip above, rest of core (density)
     - global route, edges over adjusted capacity
     - routed setup clk_f, slow (ps)
     - routed hold, fast (ps)
   * - r05
     - none
     - 62% (whole band), 48%
     - 4
     - 70.4
     - 2.3
   * - r06
     - registers, full height
     - 20% (whole band), 62%
     - 157
     - 58.1
     - -15.3
   * - r07
     - registers and their logic, full height
     - 36% (whole band), 56%
     - 29
     - 77.3
     - -6.7
   * - r08
     - registers and their logic, sized by area
     - 57%, 56%, 47%
     - 8
     - 40.2
     - 1.7

The hold figures of r06 and r07 are the flow's own extraction at a 10 ps repair margin. Sign-off reads hold
about 7 to 15 ps better than that extraction (r05, r08), so r07 was not judged a failure of the bands, and r08
raised the margin to 20 ps to see the cost (see r09).

r03: macro pins off the routing tracks
======================================

Global routing stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_link\[1\].u_codeword_buffer.bank\[0\].ram.macro/rdata_out[0]
   (fakeregfile_32x46).

The macro script set each macro's origin on the site and row grid. The macros' pins run along the west edge on
M4, whose horizontal tracks do not share that grid, so the router found no access point on 1,764 pins, 147 of
each macro.

The macros are now placed with ``place_macro``, which moves each one to the nearest position that puts its pins
on the M4 tracks. Every later step then ran (see r04).

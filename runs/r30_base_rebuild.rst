r30: release 2.1's routed database rebuilt as the base of release 2.2
=====================================================================

Release 2.2 is a metal revision of release 2.1, so its start is 2.1's routed database, rebuilt from the sources
that the lock holds as released at 587b7bb (rtl/, constraints/, flow/, designs/, design.json, tools/synth.tcl).
``make finish LEVEL=adelboden_fec3 FLOW_THREADS=8`` ran from an empty build folder three times: in a clone at tag
v2.1, in a clone at this job's commit ab40d1e (as part of ``make finish LEVEL=adelboden_fec3_eco1``, which builds
the base first), and earlier in the project checkout from commit bd50de8, whose design and flow files are 2.1's.
Each final DEF has the same digest:

.. list-table::
   :header-rows: 1

   * - build
     - sha256 of 6_final.def
   * - clone at tag v2.1 (587b7bb)
     - 9ee10f034fb75133904ca2cb89dea0145305af9e07db3e7ce09c6a386dfccf20
   * - clone at ab40d1e, before the metal fix
     - 9ee10f034fb75133904ca2cb89dea0145305af9e07db3e7ce09c6a386dfccf20
   * - project checkout (bd50de8's files, the build of s15)
     - 9ee10f034fb75133904ca2cb89dea0145305af9e07db3e7ce09c6a386dfccf20

The clone at ab40d1e then built the metal fix on that base, and its final DEF of the variant eco1 equals the one
of run r32 in the project checkout (sha256 c144d1a8a4feb03b2d2f3fb68adf7848a5994f43609e9c28af9380067d6c3128).
The base took about 6 minutes and the whole target 9 minutes 11 seconds at eight threads (the metal step at four).

The frozen check of adelboden_fec3_eco1 starts from this database
(build/adelboden_fec3/flow/results/asap7/adelboden_fec3/base/6_final.def). Its rebuild is the first step of
``make finish LEVEL=adelboden_fec3_eco1``, so a clean checkout builds the revision with no other step.

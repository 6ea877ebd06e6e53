r22-fill: the metal fill of Metal2 and Metal3 in the GDS, tried on r22's routed database
========================================================================================

r21's sign-off failed the kit's density items M2.j and M3.j (global Metal2
and Metal3 under 35%) and M2Fil.h and M3Fil.h (14 and 3 windows of 800 um
under 25%). The platform's fill rules place 5 x 2 um shapes 1.0 um from
other metal, and between the routes of the logic they find almost no room.
Since ab1b9f7, density_fill keeps those rules for Metal1, Metal4, Metal5 and
TopMetal1 only, and ``scripts/fill_active.py`` fills Metal2 and Metal3 in
the GDS with shapes of 5 down to 2 um, 0.42 um from other metal, and checks
every metal density limit (doc/plan.rst, Fill).

Both fills ran on the same copy of r22's 5_route.odb and 5_route.sdc, the
router's output of 19:49 (r22's own ECO wrote its 5_route.odb again later,
so the copy is the database before the ECO). Each ran ``make finish gds``
with ``NUM_CORES=4`` at low priority, in its own build folder, before with
the fill of 1d43130 and after with that of ab1b9f7. The after column is
fill_active of this record's commit (finer shape sizes, below) run again on
the 6_final.gds of the after build, whose finish and GDS steps it does not
change. The figures are
the kit's density deck on each 6_filled.gds (``density.drc`` with
``-rd threads=4``). The deck reports only the windows that fail, so the
lowest windows of the after column are fill_active's own. Its measurement,
run on the before GDS as well, gave the deck's figures for all 14 failing
windows there to 0.001%, and the deck's global figures on both GDS.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Before
     - After
   * - M1.j
     - at least 35%
     - 36.06%
     - 36.06%
   * - M2.j
     - at least 35%
     - 25.69% (fail)
     - 36.82%
   * - M3.j
     - at least 35%
     - 30.35% (fail)
     - 38.58%
   * - M4.j
     - at least 35%
     - 37.53%
     - 37.53%
   * - M5.j
     - at least 35%
     - 37.97%
     - 37.97%
   * - TM1.c, TM1.d
     - 25% to 70%
     - 40.45%
     - 40.45%
   * - M2Fil.h, lowest window
     - at least 25%
     - 17.64% at (800, 400), 12 windows fail
     - 26.24% at (800, 400), none fails
   * - M3Fil.h, lowest window
     - at least 25%
     - 24.66% at (1200, 1006.84), 2 windows fail
     - 30.71% at (800, 400), none fails
   * - Mn.k, MFil.k and M1Fil.h, M4Fil.h, M5Fil.h
     - 
     - none fails
     - none fails
   * - TM2.c
     - at least 25%
     - 0.00% (fail)
     - 0.00% (fail)

The deck's lines for the after GDS::

   Metal1     Density % = 36.06%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.82%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 38.58%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 37.53%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 37.97%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 40.45%  [Min = 25.00%,  Max = 70.00%]

Its only marker on the after GDS is TM2.c, which the block cannot meet
since TopMetal2 is the chip's. fill_active's summary::

   fill_active: added 53775 Metal2:filler shapes in 1760326 um2 free of Metal2 (14 macro instances kept out whole, 370 s)
   fill_active: added 37310 Metal3:filler shapes in 1369203 um2 free of Metal3 (14 macro instances kept out whole, 441 s)
   PASS  Activ, GatPoly and metal density targets met

The kit's Metal(n):filler table (``run_drc.py --table=metalnfiller``, MFil.c
and MFil.a2 on Metal1 to Metal5) found nothing on either GDS. A measurement
script outside the repository checked the filler of the after GDS against
the rest of the rule values (width 2 um, area 4 um2, 0.6 um apart, 0.42 um
from metal and no overlap, 1.0 um from TRANS, 5 um bounding box) and found
nothing either.

With the sizes of ab1b9f7 (5, 4, 3, 2.5 and 2 um across, 5, 3 and 2 um
along) the same build gave 36.32% and 38.18%, and 25.77% and 30.40% in the
lowest windows. The steps of 0.5 um across and the 4 um length raise the
worst Metal2 window by 0.47%. Filling Metal2 alone on this 6_final.gds took
129 s with the old sizes and 190 s with the new.

Timing
------

The machine ran other flows at the same time (load 10 to 21 on 15 cores),
so the times are only a guide.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - density_fill (6_1_fill)
     - 32 s, Metal1 to Metal5 and TopMetal1
     - 25 s, Metal1, Metal4, Metal5 and TopMetal1
   * - final report (6_report)
     - 7 min 7 s
     - 7 min 55 s
   * - GDS merge
     - 13 s
     - 16 s
   * - fill_active
     - 132 s
     - 697 s: measuring before 132 s, Activ and GatPoly 18 s, Metal2
       220 s, Metal3 71 s, measuring after 254 s
   * - kit density deck (not part of the flow)
     - 18 min 2 s
     - 13 min 36 s

fill_active now measures all six metals at the end with a tiling processor
on four threads. Its peak memory was 3.7 GB.

Not run, and open
-----------------

- Sign-off was not run on either GDS, nor LVS, nor the kit's full DRC deck.
  The database is the one before r22's ECO.
- The margins are small: 1.24% on the worst Metal2 window and 1.82% on
  global Metal2, and Metal1, which this change leaves alone, is 1.06% over
  its minimum. A layout with denser routing in the middle of the core can
  miss M2Fil.h again, and fill_active will then stop without a GDS.
- The kit's layout rules (Rev 0.4) give MFil.a1 as 1.00 um and MFil.b as
  0.42 um, the deck's rule values 2.0 and 0.6 um. We keep the latter. The
  rule values also name MFil_f (0.0) and MFil_g (350) without a description
  in the deck or the rule tables, so neither is applied.
- fill_active added no Activ and no GatPoly filler in either run (free area
  76,032 um2, all but 84 um2 of it in the ring between core and die edge).
  Its keepout takes the whole outline of every instance without FEOL
  layers, and the cell that holds density_fill's metal shapes spans the
  core. Activ is at 35.95% from the cells alone, 0.95% over its minimum.
  This is the behaviour since a0c1ea0 and is not changed here.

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

r22 (``make layout`` of 18c7c97) wrote its final routed database at 20:38,
after its ECO, and its own 6_filled.gds with the old fill. On a copy of that
5_route.odb and 5_route.sdc we ran ``make finish gds`` of this record's
commit (``NUM_CORES=4``, at low priority, in our own build folder). The
figures are the kit's density deck on each 6_filled.gds (``density.drc``
with ``-rd threads=4``). The deck reports only the windows that fail, so
the lowest windows of the after column are fill_active's own. On the old
fill's GDS of the database before the ECO (below), its measurement gave the
deck's figures for all 14 failing windows to 0.001%, and it gave the deck's
global figures on each GDS where both ran.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Before (r22's own GDS)
     - After
   * - M1.j
     - at least 35%
     - 36.01%
     - 36.01%
   * - M2.j
     - at least 35%
     - 25.68% (fail)
     - 36.81%
   * - M3.j
     - at least 35%
     - 30.35% (fail)
     - 38.57%
   * - M4.j
     - at least 35%
     - 37.54%
     - 37.54%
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
     - 17.63% at (800, 400), 12 windows fail
     - 26.25% at (800, 400), none fails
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

   Metal1     Density % = 36.01%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.81%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 38.57%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 37.54%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 37.97%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 40.45%  [Min = 25.00%,  Max = 70.00%]

Its only marker on the after GDS is TM2.c, which the block cannot meet
since TopMetal2 is the chip's. fill_active's summary::

   fill_active: added 53757 Metal2:filler shapes in 1760261 um2 free of Metal2 (14 macro instances kept out whole, 429 s)
   fill_active: added 37304 Metal3:filler shapes in 1368874 um2 free of Metal3 (14 macro instances kept out whole, 509 s)
   PASS  Activ, GatPoly and metal density targets met

The kit's Metal(n):filler table (``run_drc.py --table=metalnfiller``, MFil.c
and MFil.a2 on Metal1 to Metal5) found nothing on the after GDS. A
measurement script outside the repository found no filler there narrower
than 2 um, smaller than 4 um2, closer than 0.6 um to another, closer than
0.42 um to metal or overlapping it, within 1.0 um of TRANS or larger than
5 um.

Before the ECO
--------------

The router's output of 19:49, before r22's ECO rewrote its 5_route.odb,
was copied first. On it we ran ``make finish gds`` of 1d43130 (the old fill)
and of ab1b9f7 in two build folders, and fill_active of this record's
commit again on the 6_final.gds of the second, whose finish and GDS steps
it does not change. The kit's density deck gave 25.69% and 30.35% for
Metal2 and Metal3 with the old fill (12 and 2 windows under 25%, the lowest
17.64% and 24.66%) and 36.82% and 38.58% with the new (lowest windows 26.24%
and 30.71%), the other metals as in the table above to 0.05%. The metal
filler table and the measurement script were clean there too. With the sizes
of ab1b9f7 (5, 4, 3, 2.5 and 2 um across, 5, 3 and 2 um along) the lowest
Metal2 window was 25.77%. The steps of 0.5 um across and the 4 um length
raise it by 0.47%. Filling Metal2 alone on that 6_final.gds took 129 s with
the old sizes and 190 s with the new.

Timing
------

The machine ran other flows at the same time (load 10 to 21 on 15 cores),
so the times are only a guide. The first two columns are our runs on the
database before the ECO, the third is the run of the table above.

.. list-table::
   :header-rows: 1

   * - Step
     - Old fill
     - New fill
     - New fill, after the ECO
   * - density_fill (6_1_fill)
     - 32 s, Metal1 to Metal5 and TopMetal1
     - 25 s, Metal1, Metal4, Metal5 and TopMetal1
     - 32 s
   * - final report (6_report)
     - 7 min 7 s
     - 7 min 55 s
     - 8 min 30 s
   * - GDS merge
     - 13 s
     - 16 s
     - 20 s
   * - fill_active
     - 132 s
     - 697 s: measuring before 132 s, Activ and GatPoly 18 s, Metal2
       220 s, Metal3 71 s, measuring after 254 s
     - 784 s: 156, 18, 255, 80 and 273 s
   * - kit density deck (not part of the flow)
     - 18 min 2 s
     - 13 min 36 s
     - 14 min 56 s

fill_active now measures all six metals at the end with a tiling processor
on four threads. Its peak memory was 3.7 GB.

Not run, and open
-----------------

- Sign-off was not run on the new GDS, nor LVS, nor the kit's full DRC
  deck.
- No timing run includes the new Metal2 and Metal3 fill. It is drawn only
  in the GDS, 0.42 um from the routes where the platform's fill kept 1.0 um,
  and its coupling to the routes is not analysed.
- The margins are small: 1.25% on the worst Metal2 window and 1.81% on
  global Metal2, and Metal1, which this change leaves alone, is 1.01% over
  its minimum. A layout with denser routing in the middle of the core can
  miss M2Fil.h again, and fill_active will then stop without a GDS.
- The kit's layout rules (Rev 0.4) give MFil.a1 as 1.00 um and MFil.b as
  0.42 um, the deck's rule values 2.0 and 0.6 um. We keep the latter. The
  rule values also name MFil_f (0.0) and MFil_g (350) without a description
  in the deck or the rule tables, so neither is applied.
- fill_active added no Activ and no GatPoly filler in any of these runs
  (free area about 76,030 um2, and on the database before the ECO all but
  84 um2 of it lies in the ring between core and die edge). Its keepout
  takes the whole outline of every instance without FEOL layers, and the
  cell that holds density_fill's metal shapes spans the core. Activ is at
  35.92% from the cells alone, 0.92% over its minimum. This is the
  behaviour since a0c1ea0 and is not changed here.

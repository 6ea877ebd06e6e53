r10-antenna-strict: the strict antenna check on r10's GDS
==========================================================

``scripts/check_antenna_strict.py`` (44f6e56) on r10's 6_filled.gds (976b638,
the only GDS of the block so far), 4 KLayout threads, 35 min 40 s (one core
busy most of the time)::

   info  Ant.b_Metal2: 34 markers
   info  Ant.b_Metal3: 635 markers
   info  Ant.b_Metal4: 994 markers
   info  Ant.b_Metal5: 994 markers
   info  Ant.b_TopMetal1: 994 markers
   info  Ant.b_TopMetal2: 994 markers
   FAIL  4645 antenna markers with the diode counted layer by layer: ...
   ANTENNA_STRICT FAIL

Every other rule of the deck (Ant.a, Ant.c, Ant.d to Ant.i, 25 in all) had
no marker. The ratios are cumulative, so one gate over the limit by Metal3
stands in every layer above: 994 gates break Ant.b by Metal4. Sign-off's own
antenna check counted 407 nets on the same layout (runs/r10-signoff.rst).
r10's flow repaired no antenna at all, so this is the figure of a layout with
no diode; which of these gates sit at the SRAM edges was not read. The check
is part of ``make signoff`` (SIGNOFF_SCRIPTS) from 44f6e56 on, so the
sign-off targets of r19 and r20 run it on their own GDS.

r1: first synthesis at 32 scoreboard entries
=============================================

The first full synthesis (commit d3e488b, ``make place``, 8 threads,
ABC_AREA = 1) mapped the whole block with ``SCOREBOARD_ENTRIES`` at 32.

::

   127484  3.3E+06 cells
   47258 3.43E+05   sg13g2_buf_1
   11771 5.77E+05   sg13g2_dfrbpq_1

Without the 67,468 buffers that ABC inserts and the flow removes, the netlist
has 60,016 logic cells, with 11,771 flops. The plan expected about 31,000. The
per-stream arrays (credit, frame and page counts, quota and enable for 64
streams) and the configuration unit's record store take most of the
difference, and they do not depend on the entry count.

The entry count is the only sizing knob. The next run (r2) at 16 entries gave
54,908 logic cells, 5,108 fewer. At 48 entries the unit synthesis of the
scoreboard alone grew by 4,762 cells over 32, so the block would be about
64,800 (an estimate, not a run). No value in the allowed range of 16 to 48
comes near 31,000, so the count is set once to 16, the nearest. Nothing was
added or removed to reach a size.

The placement of this netlist (build/flow, 32 entries) missed by 0.74 ns on
core_clk, and every one of the ten worst endpoints was in the scoreboard's age
matrix or per-stream page counts:

::

   u_release_scoreboard.stream[3].u_frames_gate.u_icg/GATE   -0.74
   u_release_scoreboard.age_row[12].age_col[22].older_q/D    -0.73

.. list-table::
   :header-rows: 1

   * - Entries
     - Logic cells
     - Flops
     - Core (um)
   * - 32
     - 60,016
     - 11,771
     - 2,710 x 1,807
   * - 16
     - 54,908
     - 10,946
     - 2,671 x 1,780

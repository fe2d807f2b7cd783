r01: first synthesis at full size
=================================

The first synthesis of the whole RTL at NUM_EVAL = 4 (``make synth``, SS corner, LVT and RVT cells, registers kept) gave 49,155 cells, 9,092 of them registers, and 15,560 um2, of which the six macros take 8,539 um2.
The plan estimated about 48,000 cells for the units and 57,000 placed.
The units came to 45,448, so the planned size stands and needs no correction.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
   * - intake
     - 3,000
     - 3,308
   * - mask generator
     - 5,000
     - 3,181
   * - evaluator front end
     - 3,300
     - 3,743
   * - evaluator lanes (4)
     - 16,400
     - 17,485
   * - split ranking
     - 2,000
     - 3,056
   * - blend-and-SATD
     - 10,000
     - 9,131
   * - cost and decision
     - 1,500
     - 1,501
   * - sequencer
     - 2,000
     - 979
   * - registers
     - 2,500
     - 997
   * - result chain
     - 2,000
     - 2,067
   * - units
     - 47,700
     - 45,448
   * - SRAM wrappers with read registers
     -
     - 1,214
   * - clock gates and reset pipes
     -
     - 15
   * - top level (inverters between units)
     -
     - 2,478

About 11,000 cells are inverters, because the flops (DFFHQN) have only an inverted output and synthesis keeps the register polarity of the RTL.
Split ranking is over its estimate because it compares all 120 pairs of scores, and the sequencer and registers are under theirs.

Outline
-------

The outline is derived from this area at 52% starting utilization and 1.6:1.
15,560 um2 over 0.52 gives a core of about 29,900 um2, so a core height of sqrt(29,900 / 1.6) = 136.8 um, rounded up to whole row groups.
The floorplan script gives a core of 221.184 x 138.240 um (512 rows of 4,096 sites) in a die of 225.504 x 142.560 um, and the synthesized area is 51.5% of that core.
The west macro stack is 84 + 46.8 = 130.8 um, so the corridor between u_pred_a1 and u_source is 7.4 um.

Settings
--------

Two synthesis settings were taken through placement on the same RTL.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Placed WNS before repair
     - After repair and legalization
   * - medium effort
     - 49,374
     - -98.9 ps
     - +26.3 ps
   * - high effort, 5% derate in the estimate
     - 49,155
     - -2.8 ps
     - +22.9 ps

We kept the second, which reaches global placement nearly met with slightly less area.
Both netlists prove equivalent to the RTL.

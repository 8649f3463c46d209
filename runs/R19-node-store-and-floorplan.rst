R19 node store, band crossings and floorplan trial
==================================================

Run R16's route did not converge, and its middle band stood at 73.9% after
placement. On met1 to met4 in this kit a final 68% has routed clean and 74%
has not (sign-off tool's closing notes, "sky130hd at size"), so the cell area
in the middle band had to fall. The synthesized area was measured by unit
(``synth_units.rpt``, hierarchy kept for the count) before deciding what to
move.

Area by unit
------------

.. list-table::
   :header-rows: 1

   * - unit
     - R16 synthesis (um2)
     - node store in the RAM (um2)
   * - ``u_gain``
     - 70,947
     - 20,697
   * - ``u_correct``
     - 48,668
     - 48,684
   * - ``u_demod``
     - 38,636
     - 38,636
   * - ``u_freq_tracker``
     - 30,006
     - 30,006
   * - ``u_zone_stats``
     - 17,482
     - 17,482
   * - ``u_smoother``
     - 11,098
     - 11,890
   * - ``u_line_delay``
     - 9,661
     - 9,661 (10,787 with the band copies)
   * - ``u_pixel_in``, ``u_nco``
     - 16,096
     - 16,173
   * - AHB slave, crossings, reset synchronizers
     - about 9,120
     - about 9,120
   * - total of the unit map
     - 251,715
     - 202,352

The gain unit was 28% of the map, and 1,536 of its flops, 96 clock gates and
a 96-way read mux were the node store. The smoothed phasor RAM has free words
at every ``HARMONICS`` and an unused read port, so the store moved there. The
flat synthesis (``flow/synth.tcl``) gives:

.. list-table::
   :header-rows: 1

   * - HARMONICS
     - cells
     - flops
     - cell area (um2)
   * - 1, before (R16)
     - 40,495
     - 4,659
     - 277,285
   * - 1
     - 36,690
     - 3,227
     - 226,127
   * - 2
     - 45,215
     - 3,565
     - 270,672
   * - 3
     - 53,659
     - 3,923
     - 315,356

``HARMONICS`` = 1 stays the build (36,690 cells, nearest 37,000). In the frozen
outline the starting utilization falls from 48.3% to about 39%; the outline
does not change.

Review before the RTL
---------------------

The changed plan was reviewed before any RTL was written. The eight findings
(R3-1 to R3-8) and their fixes are in the design review. Two serious ones
changed the plan: port 1's pins of the turned RAM land on three sides, two of
them without rows beside them, and the floorplan check held 48% utilization.

Bench
-----

``make bench``: every run passes bit for bit against the model, ``D`` = 9,
150.0 Mpixel/s; the model was not changed. A new case, ``abort_walk``, covers a
restart walk with a node pending (R3-3). The assertions for a lost pending
node and for both ports on one word fire on broken local copies, which were
not committed. ``make function`` on the node-store branch: lines 99.91%,
branches 98.96%, 29 of 30 mutants, 19 of 20 in control. The smoothed RAM's
address bit 6 alias, the survivor of R04, is now killed, because an aliased
port 0 address moves node writes that port 1 reads. The band register stage
(``make function`` on its branch: 99.91% / 99.46%, 29 of 30) and the mutant
tests of R18 were merged with it; the merged tree's figures are in R20.

Floorplan trial on the old netlist
----------------------------------

Before the new RTL existed, the floorplan changes were tried on R16's
synthesis (clone of cae0d52 to placement, then global route, six threads):

.. list-table::
   :header-rows: 1

   * - figure
     - R16
     - trial
   * - phasor column opening
     - 203 um
     - 167.6 um
   * - tied SRAM pins on the core edge, farthest tie
     - 8, 102 um
     - 0 of 40
   * - SRAM pin inverters over 10 um from their pin
     - not counted
     - 11 of 136, farthest 15.3 um
   * - largest legalization move (reach 450 um)
     - 390 um (reach 600 um)
     - 387 um
   * - middle band after placement
     - 73.9%
     - 78.7% (the opening is smaller, the cells are the same)
   * - global-route overflow at placement
     - not run at placement
     - 4,121 with the new layer shares

Of the 4,121, 3,250 lie on route cells of zero capacity, over the macros: nets
that found no room in the bands and the gaps and were taken straight across
a macro row. The trial says that the new shares do not fit the old netlist;
it says nothing about the new one, whose middle band holds about 55,000 um2
less.

The trial's first placement stopped with RSZ-3006 once the predriver had been
made untouchable, and its second with DPL-0033, because repair sized 86 fixed
predrivers up beyond their rows. The predriver now stays free of dont_touch
and is legalized where it stands after global placement (2d058bf).

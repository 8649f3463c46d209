R02 first placement
===================

The first floorplan kept the plan's 4 x 2 macro array: phasor RAMs in the west
column in R0 and MX, line macros in three columns. With 274,231 um2 of cells the
48% rule gives a core 1,864 um wide, while four columns of macros and five gaps
of the smallest width need 1,939 um::

    FLOORPLAN the 48% rule gives a core 1864.4 um wide, the gaps need 1939.3 um
    FLOORPLAN die 2006.40 x 1254.00 um (ratio 1.6000), core 1957.76 x 1221.28 um
    FLOORPLAN macros 1601065 um2, synthesized cells 274231 um2, utilization outside macros 34.7%

The script grew the die, so this run misses the 48% target. It still showed
that the design places and routes globally at 13.333 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed setup at ss (ideal clocks)
     - WNS 0.000 ns, worst slack 1.526 ns
   * - hold before repair
     - -0.078 ns
   * - global route overflow
     - 0 (met1 46%, met2 43%, met3 38%, met4 11%)
   * - gap usage at the worst cut
     - 134 nets on 361 vertical gap tracks, 37.1% (limit 70%)
   * - setup after global route
     - WNS -1.159 ns, TNS -140.66 ns
   * - band densities
     - north 2.6%, middle 53.1%, south 25.7%

The setup loss at global route comes from long nets that repair had not yet
buffered (a ``nand2_1`` in the AHB read mux drove 0.53 pF in an earlier pass).
The outer bands were sized from too few cells and sit nearly empty.

The floorplan check (``scripts/check_floorplan.py``) failed on utilization,
keep-outs and band density, as it should on this database. The next floorplan
turns the phasor RAMs by 90 degrees so that the array fits the 48% die.

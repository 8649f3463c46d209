R01 trial synthesis
===================

The full RTL was synthesized three times with ``flow/synth.tcl`` (ss_100C_1v60
mapping), once for each accepted ``HARMONICS``, to set the package to the value
nearest the planned 37,000 cells.

.. list-table::
   :header-rows: 1

   * - HARMONICS
     - cells
     - logic cells (no buffers or ties)
     - flops
     - standard-cell area (um2)
   * - 1
     - 40,041
     - 38,466
     - 4,642
     - 274,231
   * - 2
     - 48,967
     - 47,067
     - 4,980
     - 319,847
   * - 3
     - 57,585
     - 55,336
     - 5,336
     - 364,740

The lines behind the first row, from the synthesis log::

    SYNTH cells 40041 (standard cells 40033, macros 8)
    SYNTH logic cells without buffers and ties 38466, flops 4642
    SYNTH standard-cell area 274230.508800 um2

``HARMONICS`` is therefore 1, which lies 8% above the estimate. Nothing was
added or removed to move the count. Each harmonic costs about 8,600 cells,
mostly in the demodulator lane and the gain's reconstruction products.

The area is 26% below the plan's estimate of 0.37 mm2, which shrinks the die
that the 48% rule gives (R02).

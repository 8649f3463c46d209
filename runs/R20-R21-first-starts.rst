R20 and R21 first starts on the node-store netlist
==================================================

The node store moved into the smoothed phasor RAM and the band crossings
became register to register (R19). R20 and R21 took that netlist into the
frozen outline. Neither reached detailed routing: they decided the floorplan
fixes, the clock tree figures and the routing shares that the next full pass
uses. The logs of both runs were on a machine that has since been replaced;
the figures below are those read from the logs while the runs stood, and
the commands are those of the make rules at the commits named.

R20: first starts (commits 2d058bf to 1f29468)
----------------------------------------------

Each start stopped at the stage named, and the fix went into the next commit.

.. list-table::
   :header-rows: 1

   * - stage
     - what stopped it
     - fix
   * - placement
     - 86 SRAM predrivers outside their rows (DPL-0033) once repair sized them up
     - 2d058bf: predrivers fixed through global placement, then legalized where they stand
   * - placement
     - no free site beside the inverter pair of ``u_smooth_ram`` ``addr1[7]``
     - c93a586: the pair searches up to 24 sites along the gap window row
   * - placement
     - fence ``south_band`` full at 7%: the south opening no longer reached the
       core edge, so cells placed east of the band's last opening had no room
     - 79e035a, 1f29468: such cells count 60 um short of the band's end
   * - clock tree
     - setup -3.16 ns at ss: slot A's address counter spread over 1,500 um, and
       the tree pushed one cell 460 um; the middle band stood at 66.1% with
       the south band at 14.8%
     - 146a015: north band open over each whole line-macro column, outer-band
       rows past the phasor RAMs blocked but for their pin cells, predrivers
       kept out of the window blockages, south band no longer sized for the
       AHB slave
   * - global route after the tree
     - 12,871 overflow with the derived shares 0.55/0.40/0.25/0.15
     - carried to R21

R21: placement and clock tree at 146a015
----------------------------------------

A fresh clone at 146a015, eight threads, ``make cts``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesis
     - 36,716 cells, 228,310 um2 (39.8% of the frozen core less the macros)
   * - band heights (north / middle / south)
     - 13.22 / 244.42 / 13.60 um
   * - band density after placement (``check-floorplan``, by row area)
     - north 22.6%, middle 62.1%, south 27.6% (bar: middle at most 65%)
   * - tie cells
     - 28, none on the core edge, farthest 12.4 um from its pin
   * - SRAM pin inverters
     - 19 of 146 predrivers over 10 um from their driver, farthest 15.9 um
   * - placed setup at ss (ideal clocks)
     - 0.000 ns (worst slack +0.377 ns)
   * - clock tree
     - setup +0.076 ns at ss, hold +0.046 ns at ff, 22 hold buffers (0.09%),
       largest legalization move 46 um
   * - ``check_clocks.py`` on ``cts.odb`` (estimated parasitics, ss)
     - pix_clk skew 0.610 ns, insertion 3.295 ns; hclk 0.203 / 1.788 ns (limits 0.7 and 3.5)

Routing shares at global route
------------------------------

Three sets of layer adjustments on met1 to met4 were tried by global route on
R21's ``cts.odb`` (clocks on met2 to met4), each read as the overflow that
remains with congestion allowed:

.. list-table::
   :header-rows: 1

   * - met1 / met2 / met3 / met4
     - overflow
     - setup at ss after global route
   * - 0.55 / 0.40 / 0.25 / 0.15 (derived in the specification, "Routing shares")
     - 5,584
     - -8.53 ns
   * - 0.40 / 0.30 / 0.15 / 0.10
     - 282
     - not read
   * - 0.30 / 0.20 / 0.05 / 0.00
     - 26
     - not read

The derived shares leave too few tracks; the third set, about half of the
derivation, became ``flow/routing.tcl`` (be52339). The choice is empirical:
the derivation overstates what the straps and the macros' edges take, and
the record of the next full pass says whether global route at these shares
predicts detailed route.

R21's route stage was started at be52339 on ten threads and died with the
machine before it reported; its result is unknown. The next full pass starts
from a fresh clone.

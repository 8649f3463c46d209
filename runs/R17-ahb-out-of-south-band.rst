R17 AHB slave out of the south band (trial and clean pass)
==========================================================

R16 and R15 overflowed after the tree (223 and 226) mostly in single nets
that the global router ran straight over the lower macro row, where met1 to
met4 have no capacity. ``scripts/band_demand.py`` (commit 9809d0a) counts, on
the R15 tree, up to 182 nets with pins in the south band spanning one point of
it, against 96 horizontal tracks on met1 and met3 before adjustment. The band
is 21.76 um (8 rows) high and 1,400 um long, and it held the hclk registers,
the AHB read mux and the slave's decode, whose nets ran along its length
(``net2564`` 849 um, ``scan_in[0]`` 1,300 um).

Change (commit 5c12f89)
-----------------------

Only the AHB port buffers, with no cone, and slot B's write registers with
their cones are fenced south. The hclk registers, the read mux and the decode
are placed free, and the placer puts them in the middle band.

Trial (clone of a6deffd with the change, six threads)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R16 (a6deffd)
     - R17 trial
   * - south fence
     - 1,048 cells, 9,753 um2 (R15)
     - 233 cells, 2,033 um2
   * - bands after placement (placement report)
     - 48.7 / 73.9 / 46.4%
     - 48.9 / 75.9 / 16.9%
   * - bands by the floorplan check
     - 30.8 / 71.5 / 40.7%
     - 30.9 / 73.4 / 14.8% (pass)
   * - nets across the worst point of the south band (``band_demand.py``)
     - 182 (R15 tree)
     - 105
   * - global route at placement (``make groute``)
     - 48 overflow, setup -3.696 ns (commit 1ec7d71, same placement flow)
     - 5 overflow, setup -3.529 ns, gap usage 43.2%
   * - global route after the tree, 100 rounds
     - 226 overflow (R15), setup -6.002 ns
     - 5 congestion regions, setup -3.788 ns (``hrdata[0]``, a 0.259 pF net from the middle band to the south pin)

Clean pass (fresh clone at 5c12f89, seven threads)
---------------------------------------------------

``make signoff`` with ``ROUTE_ALLOW_OVERFLOW=1``, ``ROUTE_ITERATIONS=10`` and
``ECO_ROUTE_ITERATIONS=3``. The first attempt stopped in ``flow/route.tcl``
with EST-0104 (inconsistent parasitics state) in a repair round added after
antenna repair; the round was taken out (commit 325885e) and ``make signoff``
was started again in the same clone, which rebuilt the route stage.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree (estimated)
     - setup +0.277 ns at ss, hold +0.031 ns at ff, 55 hold buffers (0.17%)
   * - global route after the tree
     - overflow 33, setup -11.733 ns at ss
   * - repair at global route, two rounds
     - -6.640 and -6.641 ns (each round reached +0.05 ns on estimates, and legalization, with cells moved up to 378 um, undid it on ``u_line_delay.u_line_a_b0.addr0[9]_reg``); fresh route overflow 34, -5.680 ns
   * - antenna repair, cells locked
     - -10.848 ns at ss
   * - detailed route, first route and 8 rounds
     - 50,133, 37,395, 36,617, 18,161, 11,517, 8,324, 6,996, 6,253 and 5,412 violations (R16: 53,777 to 7,382 after 6 rounds); stopped in round 9 to land the session, so the ECO stage, GDS and the sign-off run did not run

Reading
-------

- The overflow is gone for practical purposes (33 against 223), and the
  south band's demand is near its tracks instead of twice over them.
- Setup at global route is worse than in R16, on the north band's slot A
  address counter, fed from the middle band across the upper macro row. Its
  repair buffers stand over the macros and legalization moves them far.
  R16's worst routed path is the same counter.
- The detailed route converges at about the same pace as R16's (6,996
  against 7,382 after six rounds). Its violations were not located; R16's
  stand mostly in the middle band (see that record), which this change does
  not relieve.

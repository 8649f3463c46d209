R15 clean pass from a fresh clone (stopped in detailed routing)
===============================================================

``make signoff`` was started on a fresh clone with an empty HOME, eight
threads, ``ROUTE_ALLOW_OVERFLOW=1``, ``ROUTE_ITERATIONS=30`` and
``ECO_ROUTE_ITERATIONS=30``. The first attempt (commit 686c1c1) was stopped
at detailed routing, and the second (commit 4900229) was stopped in its
14th detailed-route round to land the session. Neither reached the ECO
stage, GDS or the sign-off run, so a single clean ``make signoff``
is still open.

First attempt
-------------

Antenna repair at global route took setup at ss from -0.823 to -33.074 ns.
Its diode legalization had moved the slot A address counter of the north
band into the top row of the middle band, across the upper macro row
(``_44402_`` from y = 1177.8 to 715.4 um). Every placed cell is now locked
while the diodes go in (commit 4900229). On a copy of the repaired design,
antenna repair then took 91 s and ended at -0.094 ns, with 10 held tie nets
left.

Second attempt
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 40,495 cells, 277,285 um2, utilization 48.3% in the frozen outline
   * - placement
     - bands 48.6 / 74.0 / 47.2%, worst setup slack +1.660 ns (ideal clocks)
   * - clock tree (estimated)
     - setup +0.740 ns at ss, hold +0.040 ns at ff, 41 hold buffers (0.13%); pix_clk skew 0.825 ns by the own check, the south band earliest on purpose
   * - global route after the tree
     - overflow 226, setup -6.002 ns at ss
   * - repair at global route, two rounds
     - -0.635 and +0.056 ns; fresh route overflow 259, -0.823 ns
   * - antenna repair, cells locked
     - -4.954 ns at ss
   * - detailed route, 14 rounds
     - 54,255, 42,351, 39,669, 20,655, 11,942, 9,153, 7,512, 6,435, 5,838, 4,951, 3,889, 3,333, 3,133 and 3,004 violations

Stages up to the route took 21 minutes. Each early detailed-route round took
six to nine minutes on eight threads, and the route was still converging
when it was stopped.

Open from this run:

- The drop from -0.823 to -4.954 ns at antenna repair was not traced. With
  every cell locked, the diodes stand wherever a site was free, which may
  lengthen the nets they join.
- The overflow after the tree (226) is again mostly nets across
  ``u_line_b_b1``, among them the clock nets from the gap buffers.
- The ECO stage, finishing, the views and the sign-off run did not run.

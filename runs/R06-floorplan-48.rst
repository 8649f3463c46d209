R06 floorplan at 48%
====================

The phasor RAMs were turned by 90 degrees in the west column (MXR90 north,
R270 south), so that the array fits the die that the 48% rule gives::

    FLOORPLAN die 1914.60 x 1196.62 um (ratio 1.6000), core 1866.22 x 1164.16 um
    FLOORPLAN macros 1601065 um2, synthesized cells 274231 um2, utilization outside macros 48.0%

The first grid failed: the turned RAMs' met4 rings run parallel to the met5
straps, so pdngen found nothing to join (PDN-0233). Joining their met3 ring
segments to met5 fixed it (PSM-0040 on both rails).

Placement with the macro halos kept on the instances (commit 2f96e42, 8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - R02 (34.7%)
     - R06 (48.0%)
   * - starting utilization (floorplan check)
     - 34.72%
     - 47.98%
   * - placed setup at ss, ideal clocks
     - WNS 0.000, worst slack 1.526 ns
     - WNS 0.000, worst slack 0.804 ns
   * - band densities after placement
     - 2.6 / 53.1 / 25.7%
     - 69.6 / 69.1 / 70.7%
   * - floorplan check
     - fails (utilization, keep-outs, bands)
     - passes
   * - gap usage at global route, worst cut
     - 37.1%
     - 55.2% (182 nets on 330 tracks)
   * - global route overflow
     - 0
     - 22,112 (met1 7,538, met2 12,639, met3 1,153, met4 782)
   * - setup after global route
     - WNS -1.159 ns
     - WNS -5.726 ns, TNS -2072.80 ns

The global-route figures of the 48% column come from the same floorplan before
the halos were stored on the instances (``build/fp48``); the placement with
halos has not been routed yet. About 90% of the overflow lies level with the
macro rows, where met1 to met4 have no capacity: nets are routed over the
macros instead of through the gaps. The placer raised its target density from
0.60 to 0.74 (GPL-0302) and filled the eight-row outer bands with logic that
belongs to the middle band, and the nets back from there cross the macro rows.
The outer bands need only 1,087 and 6,839 um2 of their own units.

This is the open item of the floorplan: the gap rule (55% at the worst cut)
holds, but the design does not route globally yet. Keeping foreign logic out of
the outer bands is the next step.

R14 placement trials: band closure and the skipped re-placement
================================================================

Three changes from the R13 findings were judged at global route on the
placed design, each in a build folder of its own, before the next full pass.
All three start from the same synthesis, which no longer recodes state
registers (commit 639d553): 40,495 cells and 277,285 um2, against 40,279 and
275,970 um2 at RTL freeze. The outline stays at the frozen 1916.92 x
1198.08 um, so starting utilization rises from 48.06% to 48.29%.

Baseline
--------

The R13 congestion report puts 1,159 of the 1,565 overflow on tiles of zero
capacity over ``u_line_b_b1``, the middle macro of the south row. About 25 nets
run straight across it (``cfg_word[10]``, ``f_next[*]`` and others), each
adding some 65 tiles of overflow. The new synthesis placed with the R13 flow
(build ``nofsm``) gave the same picture::

    Total           546600        229463           41.98%             6 /  6 / 1094
    GROUTE setup at ss after global route: WNS -11.706 ns, TNS -320.30 ns

Its worst path is the AHB read path to ``hrdata[3]``, through four nets of
0.66 to 0.94 pF that wander along the south band.

Fenced cells dealt toward the gaps (rejected)
---------------------------------------------

Fenced cells with a net to the far side of their macro row were dealt to the
nearest gap instead of their placed x (76 south, 98 north). Overflow rose to
1,584 and setup at global route fell to -13.441 ns, so the change was
dropped. Port nets such as ``hrdata[24]``, whose two ends both lie in the
south band, still crossed ``u_line_b_b1``. That pointed at the band's own
horizontal tracks rather than at the crossing cells.

Re-placement skipped since R10 (adopted)
----------------------------------------

Each placement log since the band fences came in (R10) holds this line after
the fenced cells are dealt into their bands::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

``global_placement -incremental`` only places unplaced cells, so the free cells
never moved. Those that stood where fenced cells were dealt were pushed out by
legalization, which is why the detailed placer needed a reach of 600 um. The
open south band also kept about 8,000 um2 of other logic, whose nets crossed
the macro row and used up the band's few horizontal tracks.

The rest is now placed again from where it stands (``-skip_initial_place``),
with a placement blockage over each outer band that is removed afterwards
(commit 19d4350, build ``excl2``):

.. list-table::
   :header-rows: 1

   * - figure
     - R13 flow (``nofsm``)
     - bands closed (``excl2``)
   * - band density north / middle / south
     - 48.9 / 72.7 / 65.9%
     - 48.6 / 74.0 / 47.2%
   * - global-route overflow at placement
     - 1,094
     - 21
   * - gap usage at the worst cut
     - 47.1%
     - 45.3%
   * - setup at ss after global route
     - -11.706 ns, TNS -320.30 ns
     - -7.343 ns, TNS -104.55 ns

The middle band is still under the 75% of DR-01. The worst path is still the
read path to ``hrdata[3]``, whose mux cells lie between x = 594 and 1580 um
along the south band. The pins of the AHB slave are spread over the whole
south edge, so the read mux is spread along the band too. The largest net on
it loads 0.83 pF after global route. Repair at global route has not been run
on this placement yet.

R09 south band and gap windows
==============================

After R08, 7,371 of the 8,848 overflow lay over the south macro row. The nets
over the macros ran between the middle and south bands (45), between the
middle band and logic that the placer had put into the gap windows (55), inside
the windows (27) and between the windows and the south band (22). Three fixes
went into one run:

- The south band is blocked like the north band, except beside slot B's
  bottom-edge pins and over the AHB, interrupt and scan pins; the opening grows
  east until the south units and the twelve slot-B pin inverters fit at 65%.
- Once the SRAM pin inverters are placed, the gap windows are blocked around
  them (17,205 um2), so no other logic lands there.
- The gap widths follow the worst-cut counts of R08 (51, 44, 33, 34 and 31
  nets): 24.84, 22.02, 19.42, 19.42 and 17.12 um.

Two tie cells beside ``u_smooth_ram`` then found no legal site within the
default reach (DPL-0036), so detailed placement may now move a cell up to 600
um; their nets run from the middle band up the west gap.

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R09
   * - overflow (met1 / met2 / met3 / met4)
     - 3,213 / 4,698 / 448 / 489
     - 1,325 / 2,436 / 224 / 294
   * - overflow total
     - 8,848
     - 4,279
   * - overflow over the south / north macro row
     - 7,371 / 1,098
     - 3,968 / 44
   * - gap usage, worst cut
     - 47.0%
     - 38.6% (128 nets on 332 tracks)
   * - placed worst setup slack at ss (ideal clocks)
     - +0.451 ns
     - +0.168 ns
   * - setup after global route
     - WNS -5.409 ns, TNS -1751.98 ns
     - WNS -9.478 ns, TNS -378.76 ns
   * - hold before repair (ideal clocks)
     - +0.082 ns
     - -0.015 ns
   * - total wire length
     - 2,613,616 um
     - 2,471,152 um

The worst path at global route ends at ``u_smoother.ram_din[27]_reg``, where one
buffer drives 0.775 pF (4.16 ns); the configuration word's paths into the
pixel domain miss their 10 ns bound by up to 0.628 ns. Both are long nets that
no repair has yet buffered on global-route parasitics. The nets over the macros
were not recounted. Overflow stays open, now mostly over the south macro row.

The CI run on a clean clone of d006d60 with an empty HOME (648 s, exit 0)
repeated the placement exactly (worst setup slack +0.168 ns, hold -0.015 ns
before repair) and passed the floorplan check, its five bad inputs, the
four-state run and the early sign-off run.

The scan shift simulation (``scripts/scan_shift_check.py``, Icarus, both clocks
at 40 ns) passed on the placed netlist of this run, 8 chains of 640, 640, 640,
640, 640, 640, 639 and 163 flops in 1,313 edges, and failed with 36 mismatches
on a chain file with two neighbours of chain 2 swapped.

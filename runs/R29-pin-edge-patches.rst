R29 pin edge patches at the turned phasor RAMs
==============================================

Cause of the met4 floor
-----------------------

R23, R26 and R28 ended their detailed routes at 157 to 167 markers, 148 to
150 of them "NS Metal" on met4 at the phasor RAMs' side pins (record
R23-R28). The routed databases were read for this run:

- The RAMs stand turned (``u_raw_ram`` MXR90, ``u_smooth_ram`` R270), so each
  met4 pin is a stub 1.06 um long and 0.38 um tall across met4's preferred
  (vertical) direction, on the macro's west or east edge. The macro's met4
  obstruction begins 0.62 um inside the edge, between the pins.
- The router's access point for most of these pins lies on the pin's
  boundary at the macro's edge, at the pin's centre height: in R28's route,
  x 49.68 um, the edge itself, although a met4 track crosses the pins at
  x 50.14 um. The router reaches it with a vertical met4 wire centred on the
  edge, so wire and pin overlap by half a wire width, 0.15 um, over 0.19 um
  (from the pin's centre to its top or bottom). Its own checker marks that
  overlap, narrower than the layer's 0.30 um width, and later rounds leave
  it, since the access point does not move.
- The run-time LEF copies leave the pins as the kit draws them; changing
  their shapes would part the abstract from the GDS.

``make pin-access-probe`` (``scripts/pin_access_probe.tcl``) reproduces this
in about two minutes: from R28's ``route_global.odb`` it keeps the two RAMs,
the 148 nets on their pins within 3 um of the west edges and the 337 cells on
them, and routes them for eight rounds on four threads. Settings tried there
(commands of the probe's session, not committed):

.. list-table::
   :header-rows: 1

   * - try
     - router's markers after 8 rounds
   * - as the flow routes
     - 126 NS Metal, 8 spacing, 2 shorts
   * - ``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4`` on
       ``pin_access`` and ``detailed_route``
     - the same 126 NS Metal, 8 spacing, 2 shorts
   * - the same with met4 for both
     - the same
   * - a met4 obstruction 0.30 um wide outside each RAM's west edge
     - 176 shorts, 21 spacing (the access points stay on the edge)

The router's options do not move the access point. The fix is therefore a
scripted stage on the routed database, ``flow/pin_patch.tcl``, which the ECO
stage runs: for each NS Metal marker on met4 at a macro pin's edge it adds a
met4 patch to that net's wire, from the wire's outer side to one width inside
the pin and one width tall, flush with the side the wire enters from; where a
wire or via of the same net lies less than a width outside the patch, over
its height, the patch reaches it. Trials on the probe's database, each
checked with the router's checker afresh in a session of its own:

.. list-table::
   :header-rows: 1

   * - patch
     - checker afresh
   * - only inside the pin, one width wide, the pin's height
     - 126 NS Metal (the wire's overlap with the patch is as thin as with the
       pin)
   * - from the wire's outer side to one width inside, the pin's height
     - 1 NS Metal (li1, away from the RAMs), 33 spacing, 2 shorts
   * - the same, one width tall from the entry side, reaching the net's own
       wires
     - 1 NS Metal (li1), 18 spacing, 2 shorts
   * - two boxes, the outer one only as tall as the wire's overlap
     - 127 NS Metal: the checker wants one box of a full width both ways
   * - patch, eight rounds of routing (which read the patches), patch again
     - 1 NS Metal (li1), 8 spacing
   * - the same, with the wires of nets that a first-pass patch comes nearer
       than the spacing removed ahead of the route (6 nets)
     - 1 NS Metal (li1), 1 spacing
   * - the same, with the patch's own net counted where its shape leaves a
       notch (8 nets), and a second box outside the macro that joins a
       patch to its own net's via less than a width above or below it
     - 1 NS Metal (li1)

Of the 8 spacing markers after patch, route and patch, four were a patch's
outer corner 0.29 um from a neighbour's via pad (0.145 um across, 0.255 um
along the edge), one a patch's corner 0.29 um from its own net's via, and
three the router's own, between a stub and the next pin. Removing the
neighbours' wires lets the route take them round the patches. The last row
is what the ECO stage does (first pass and removal ahead of its detailed
route, second pass after it), and what ``make pin-access-probe`` prints
(``PROBE_KEEP_NEIGHBOURS=1`` leaves the removal out). The finishing stage
runs the router's checker afresh on the patched database and prints the
count. The li1 marker is 2 nm square at x 445.88 um, away from the RAMs, on
a net of the cut-down design; it is in the router's own report as well, and
R28's full route had no marker on li1.

Weak points: the patch is drawn from the router's marker and the pin's
shape, not from a rule deck; only the router's checker and, at sign-off, the
kit's DRC deck judge it.

Run
---

R29 is a development run, not a clean pass. It began as ``make signoff
NUM_THREADS=8 ROUTE_ITERATIONS=24 SIGNOFF_FLAGS=--record`` in a clone of
455c3ca whose build folder was a copy of R28's, so that the content stamps
kept synthesis to the tree (the same files as R28). While its route stage
ran, the ECO and finishing scripts of 64346e6, 78d4582, 3b29924 and then the
tie-cell fix were taken into the clone ahead of the ECO stage; the clone's
``flow/floorplan.tcl`` was held at 455c3ca's text (a comment differs), so
that the stamps did not rebuild the floorplan. The route stage's inputs are
R28's.

Route stage (eight threads, 24 rounds a detailed route):

- global route as R28: overflow 0 after the tree and after repair; setup
  -6.977 ns at ss on the fresh route, +0.076 ns after the third repair
  round, +0.021 ns after antenna repair;
- first detailed route: 32,000 markers at round 0 to 158 at round 19, still
  158 at round 24;
- three antenna rounds after it: 147, 26 and 17 nets; 552, 50 and 37 diodes;
  each followed by a whole detailed route of 25 rounds;
- the stage printed 627 markers, but a detailed route run again in the same
  session repeats the markers of the runs before it (158, 317, 473, 627), so
  the report holds 192 distinct markers: 163 NS Metal, 12 shorts, 17 spacing,
  469 of the 473 of the third pass on met4 at the phasor RAMs' edges;
- extracted: setup -0.400 ns (TNS -1.717 ns) at ss, hold -0.020 ns at ff;
  622 slew and 132 capacitance violators at ss.

The route stage took 3 h 36 min: global route and its repair 13 min, the
first detailed route 1 h 29 min, and the antenna rounds with their three
further detailed routes 1 h 53 min.

ECO stage:

- first attempt: the patches went in (163, with the wires of 15 nets near
  them removed), repair added 100 cells and resized 64, and detailed
  placement then stopped on its own padding check (DPL-0033): the route
  stage's antenna repair had placed two diodes, FIRM, against a ``conb_1``
  (``_66654__4528`` at x 1590.22, y 21.76 um). The cause is in the route
  stage: ``repair_antennas`` does not keep the tie cells' padding. The ECO
  stage now frees a locked or firm cell within a site of a tie cell ahead of
  detailed placement (2 cells here), and was started again;
- repair on extracted parasitics: setup +0.053 ns at ss, hold +0.053 ns at
  ff; 111 slew and 11 capacitance violators left at ss, as timed after
  repair (placement estimates for the changed nets): scan-enable branch pins
  (``SCE``), placement buffers and antenna diodes on nets that the three
  antenna rounds loaded with diodes (up to 11 on one net);
- wires of 254 changed nets removed; the ECO's detailed route (no bound on
  rounds) went from 3,918 markers at round 0 to 107 at rounds 15 and 16,
  then rose again and ended its 64 rounds at 166: 146 NS Metal (the nets it
  rerouted at the RAMs' pins got the same access again), 16 shorts, 3
  spacing and 1 recheck, all on met4. The second pass patched all 146;
- extracted after the ECO: setup -1.957 ns at ss (TNS -2.675 ns; worst
  ``sm_word[24]_reg/D``, then ``u_demod.g_lane[0].partial_high`` at -0.24 ns),
  hold +0.051 ns at ff; 170 slew and 75 capacitance violators at ss. The
  repair had read +0.053 ns with the changed nets on placement estimates;
- finishing, the router's checker afresh on the patched database: 84
  markers, 54 spacing, 24 shorts and 6 NS Metal, 49 on met4 (most at x 0 to
  100 um beside the phasor RAMs) and 35 on li1. The bare checker also marks
  tile edges, which sign-off leaves out, so this count is an upper bound for
  sign-off's. The make then went on to the views, the own checks and the
  sign-off run, which had not ended when the session had to land; their
  results are not recorded.

Reading
-------

- The patches take, but the ECO route reroutes nets at the RAMs' pins and
  gives them the same edge access again, so the second pass carries most of
  the load; 84 markers remain by the checker afresh, against 166 from the
  router, of which 35 on li1 are away from the RAMs and not yet read. The route
  stage's own reruns for the antenna rounds each rerouted the whole design
  (11,416 markers at the first round after 552 diodes), and the ECO route
  started from 3,918 after 100 new cells, 2 freed cells and the 15 cleared
  nets. A bound on the ECO route's rounds (``ECO_ROUTE_ITERATIONS``) would
  save most of its 64 rounds, since it was at its best at round 15.
- The antenna rounds cost 1 h 53 min and each adds markers that the next
  detailed route must clear. Diodes placed against a tie cell stopped the
  ECO once (DPL-0033).
- Electrical: 111 slew and 11 capacitance violators stay after the ECO's
  ``repair_design`` at ss, among them nets loaded with many antenna diodes
  and the scan-enable branches; not yet traced.
- Clock tree: ``check_clocks`` on R29's tree (``cts.odb``, placement
  parasitics) reads pix_clk skew 0.693 ns and insertion 3.278 ns at ss
  (limits 0.7 and 3.5). Slot A's leaves in the north band are the latest
  sinks and slot B's in the south band the earliest. That is within 7 ps of
  the skew limit before routing; R16's routed tree read 0.842 and 3.818 ns,
  so this tree needs balancing before it is routed again (not done).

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

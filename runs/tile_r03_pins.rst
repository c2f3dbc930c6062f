Tile pin plan (R3, R4, R6)
==========================

The tile's pins are placed by ``pins.tcl`` in three south groups (command,
issue, control) on M5. R3 was the first
``tile-place`` on the 107.46 x 53.73 um outline (5 min 23 s). The floorplan
check failed with 204 faults, for example::

   pin bank_busy[0] on ['north'] ['M5'], planned south M5

``FOOTPRINT_TCL`` is a floorplan variable, and ORFS erases it in the place
stage. Step 3_2 therefore ran ``place_pins`` and moved the pins that
``pins.tcl`` had left PLACED. The pins are now placed FIRM (no
``-placed_status``), which ``place_pins`` leaves alone, as checked in a
scratch session. The RTL had also grown to 19,514 cells and 2,591.6 um2, so
the outline became 109.08 x 54.54 um (core 106.92 x 52.38 = 5,600 um2).

R4 placed on the new outline (17,284 cells, 2,474.2 um2, 3,369 flops) and the
check passed. A look at the pin spacing in the DEF then found the command
group clamped at the west corner and running into the issue group, with pins
one track apart at 30.8 um. In ``pins.tcl`` the issue group now moves east
only as far as the command group needs, and the flow fails if the control
group would overlap.

R6 placed with the fixed plan. South pins sit at a uniform 0.192 um (four M5
tracks): the command group from 1.98 to 33.3 um, the issue group from 35.5 to
82.7 um with clk at 59.1 um, and the control group from 104.6 to 106.9 um.
The abstract gave a clock-to-output for ``req_valid[0]`` at the smallest load
of 117.8 ps (slow) and 58.7 ps (fast), so each view carries its own corner.
The CI gate was shown failing in ``build/flow_scratch/cicheck`` on three
planted faults::

   [WARNING STA-0363] pin 'u_nothere/CLK' not found.
   There are 116 unconstrained endpoints
   check: 1 supply pins unconnected

.. list-table::
   :header-rows: 1

   * - run
     - outline um
     - cells
     - pin check
     - WNS
     - TNS
     - utilization
     - SLVT
   * - R3
     - 107.46 x 53.73
     - 19,514
     - 204 faults
     -
     -
     -
     -
   * - R4
     - 109.08 x 54.54
     - 17,284
     - pass (spacing fault by inspection)
     - +61.3 ps
     - 0
     - 49.6%
     - 10.4%
   * - R6
     - 109.08 x 54.54
     - 17,433
     - pass
     - +65.4 ps
     - 0
     - 50.0%
     - 9.3%

Timing is at the slow corner with ideal clocks, 5% OCV, 30 ps uncertainty and
``scan_en`` at 0. The R4 hold figure (-0.4 ps) was taken before the clock tree
and means nothing yet. The spacing fault of R4 was found by reading the DEF,
not by the floorplan check, which passed on it.

Top: supply grid study at the tracking memories (on R23)
========================================================

R23's routed top (``build/vlsu/results/asap7/vlsu/base/6_final.odb``, read
only) misses the static IR limit at its sixteen tracking memories. We
rebuilt its supply grid in several variants on a copy of that database and
solved each at 1.25 times the gather power (226.082 mW). The limit for the
top's own grid in ``scripts/ir_map.py`` is 2.0% of 0.7 V (14.0 mV), which is
the specification's 1.6% at sign-off's power scaled by 1.25. No variant was
routed. The scripts are in ``scripts/grid_study/``.

How the figures were made
-------------------------

``scripts/grid_study/run_variant.sh VARIANT ODB`` rebuilds the grid on a
copy of the routed database (``regrid.tcl`` with ``variant_pdn.tcl`` or
``pdn_c3.tcl``, or ``grid_eco.tcl`` for the ECO), places four feed points on
each M9 strap under a bump of its net (``feed_points.tcl``), writes PSM's
resistor network of each rail (``spice.tcl``, ``write_pg_spice``) and solves
it with ``grid_solve.py``. The instance currents and each instance's
terminal node come from R23's own ``scripts/ir_map.py`` run (record "Top:
first routed top, its sign-off and the timing ECO (R23)", section Flat
timing and IR maps of R23), so the solver needs that run's output folder (``GRID_REFERENCE``, default
``build/ir_map/vlsu_r23``). The solver stops if any instance has no
terminal node in the new network. ``feed_points.tcl`` also writes a
sign-off configuration with the variant's feed points, so that
``scripts/ir_map.py`` can check the same database. R23's SPEF serves,
since only the supply nets differ::

   scripts/grid_study/run_variant.sh e1 build/vlsu/results/asap7/vlsu/base/6_final.odb
   $PYTHON_EXE scripts/ir_map.py top --config build/grid_study/e1/vlsu_ir.toml \
     --odb build/grid_study/e1/6_final.odb --spef build/vlsu/results/asap7/vlsu/base/6_final.spef \
     --signoff-run build/signoff/vlsu_r23 --tile-map build/ir_map/vlsu_tile --out build/grid_study/ir_e1

The solver matches PSM where both were run. Rebuilt with the scripts in
``scripts/grid_study/`` at 3 threads (247 s, 3.2 GB peak), e1 reads::

   VDD worst node drop 30.520 mV
   VDD   30.520 mV (4.360%) u_channels/g_port\[11\].u_port/u_track_ram/u_macro at 607.41,47.06
   VSS worst node drop 24.160 mV
   VSS   24.160 mV (3.451%) u_channels/g_port\[7\].u_port/u_track_ram/u_macro at 650.61,143.57

against 30.520 and 24.2 mV from ``scripts/ir_map.py``, which also reads
PSM's worst drop as reported to three digits. R23 (variant ``routed``,
solved as it is) gives 68.845 and 59.364 mV against 68.845 and 59.4 mV,
and the ECO 28.995 and 26.851 mV against 29.0 and 26.9 mV.

Where the drop arises
---------------------

``scripts/grid_study/split.py`` splits the drop at one node into the share
of each layer's wires and vias (by reciprocity, so the shares add up to the
drop). At R23's worst memory on each rail:

.. list-table::
   :header-rows: 1

   * - share
     - VDD, ``g_port[14]``
     - VSS, ``g_port[6]``
   * - M9 wires
     - 16.1 mV (23%)
     - 14.8 mV (25%)
   * - M8 wires
     - 14.5 mV (21%)
     - 12.9 mV (22%)
   * - M7 wires
     - 12.5 mV (18%)
     - 15.2 mV (26%)
   * - M6 wires
     - 10.8 mV (16%)
     - 3.3 mV (5%)
   * - M5 wires
     - 5.1 mV (7%)
     - 3.7 mV (6%)
   * - M4 wires and M4 to M5 vias
     - 5.4 mV (8%)
     - 5.3 mV (9%)
   * - vias M5 to M9
     - 3.3 mV (5%)
     - 3.5 mV (6%)
   * - M1 to M3 and their vias
     - 1.0 mV (2%)
     - 0.8 mV (1%)
   * - total
     - 68.8 mV (2.67 ohm to the feed points)
     - 59.4 mV (2.20 ohm)

Each ``fakeregfile_32x46`` is counted at 5.98 mW, so it draws 10.7 mA per
rail at 1.25 times. The sixteen of them take 171 mA of the top's 323 mA, in
two rows of eight columns within the east 90 um of the 661 um die. R23's
M8 (1.6 um every 12.5 um) and M9 (1.6 um pairs every 25 um, 104 feed points
per rail) carry that current from the bumps with nearly half the drop. On
VDD a further 10.8 mV arises in M6, where the memory's current runs to the
VDD M7 straps beside its column, and the memory reaches M6 only through
the M5 straps of the 2.16 um macro grid that cross its M4 pins.

Variants
--------

Every worst point is a tracking memory, except where the c2 row says
otherwise. The source column says whether a figure comes from
``scripts/ir_map.py`` (PSM) or only from ``grid_solve.py``.

.. list-table::
   :header-rows: 1

   * - variant
     - change from R23
     - VDD worst
     - VSS worst
     - source
   * - R23
     - as routed
     - 68.8 mV (9.84%)
     - 59.4 mV (8.49%)
     - ir_map.py
   * - a1
     - M8 2.0 um every 6.25 um, M9 2.0 um with a second pair per 25 um
     - 36.8 mV (5.25%)
     - 35.0 mV (5.00%)
     - solver
   * - e1
     - M8 2.0 um every 6.0 um, M9 4.0 um pairs every 10 um
     - 30.5 mV (4.36%)
     - 24.2 mV (3.46%)
     - ir_map.py
   * - eco
     - e1 as an ECO on the routed top, 29 M8 pairs inside the routed M7
     - 29.0 mV (4.14%)
     - 26.9 mV (3.84%)
     - ir_map.py
   * - b1
     - a1, a VDD M7 strap over each tracking memory column, their M5 every 1.08 um
     - 24.5 mV (3.50%)
     - 32.0 mV (4.57%)
     - solver
   * - c1
     - e1, a VDD M7 strap over each tracking memory column, their M5 every 1.08 um
     - 19.0 mV (2.72%)
     - 21.3 mV (3.05%)
     - solver
   * - c3
     - c1 with a VSS M7 strap over each column too, their M5 every 0.54 um
     - 17.0 mV (2.43%)
     - 16.2 mV (2.32%)
     - ir_map.py
   * - c2
     - c3 with an M6 grid of the memories' own (0.544 um every 2.7 um)
     - 15.1 mV at the memories
     - 22.0 mV at a rail cut off beside a memory halo
     - solver

The upper layers alone (e1) halve the drop, and the straps over the
memories (c1, c3) take most of the rest. ``grid_eco.tcl`` keeps M1 to M6 as
routed and only shortens M7, and it checks both before it writes the
database. Each check has been seen to stop the script on a bad grid (M5
moved by 0.1 um, one M8 pair short, an M8 strap past the end of the routed
M7). The c3 figures from ``scripts/ir_map.py`` were taken
on the grid of ``pdn_c3.tcl``, which ``dump_grid.tcl`` found identical to the
solver's c3 settings of ``variant_pdn.tcl``.

Power of the tracking memories
------------------------------

Each tracking memory counts 5.98 mW in these figures: 4.98 mW of clock-pin
internal power from the kit's Liberty view of ``fakeregfile_32x46``, plus
the 1 mW that sign-off's ``power.macro_mw`` adds to it. The requirements
(section Power) state 1 mW per tracking memory and 3 mW per index buffer.
Re-solved at the stated powers (``scripts/grid_study/stated_power.py
--stated fakeregfile_32x46=1.0 --stated fakeram7_64x256=3.0``, times 1.25),
with everything else as counted:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
   * - R23
     - 13.9 mV (1.98%), ``g_port[15]``
     - 11.8 mV (1.69%), ``g_port[7]``
   * - e1
     - 5.8 mV (0.82%), ``g_tile[3]``
     - 5.8 mV (0.82%), a clock buffer at the east end

These re-solves come from the solver only and were not checked with
``scripts/ir_map.py``. At the stated powers R23's own grid comes within the
limit, by 0.1 mV on VDD, so the way sign-off counts the tracking memories
decides whether the top needs a new grid at all. That must be settled
before the next floorplan run.

Recommendation
--------------

The next floorplan run should take ``scripts/grid_study/pdn_c3.tcl`` as
``flow/top/pdn.tcl``. At the counted power it still misses the 14.0 mV by
3.0 mV on VDD and 2.2 mV on VSS. The M6 grid of c2 gains another 1.9 mV
on VDD, but it cuts off a rail beside a memory halo (22.0 mV on VSS), which
would have to be connected first. The ECO leaves the drop at twice the
limit, so R23 cannot be brought within it by new M8 and M9 alone.

Not run
-------

No variant was routed, and none went through the sign-off command, DRC or
timing. c3 takes M7 tracks over every tracking memory column and fills
their M5 with supply straps, and the 2.0 um M8 at 1.0 um spacing and the
4.0 um M9 have not been checked against the rule deck. The a1, b1, c1 and
c2 figures and the re-solves of ``scripts/grid_study/whatif.py`` were never
checked with ``scripts/ir_map.py``. After the move to
``scripts/grid_study/``, e1, eco and R23 as routed were rebuilt and solved
again; a1, b1, c1, c2 and c3 were not.

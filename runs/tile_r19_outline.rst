Tile second outline (R19 to R19e)
=================================

The tile was rebuilt from synthesis on its second outline, 106.38 x 53.19 um
(5,658 um2, against the specification's goal of at most 5,700 um2), with
three other changes: the window entries hold the group number and add the
lane after the register, which takes out the four registers that held a
constant 1 (3,431 flops against 3,439); the inputs that leave top
registers assume 25 ps of minimum delay outside, in the SDC and in the
sign-off budgets; and the detailed route runs at a pinned 8 threads.

R19, the first pass (``make tile``, 4 threads and 8 for the route), placed at
52.5% and routed at 58.2% of the 5,318 um2 core, inside the 57% to 59% that
the floorplan check holds. The route ended with no violation in 32 minutes.
The tile's hold repair after the tree put in 1,568 hold buffers, against
1,644 on the first outline, since the command pins no longer need their
delay cells.

=========================  ===============  ===============
figure                     first outline    R19
=========================  ===============  ===============
die, um2                   5,949            5,658
routed utilization         55.4%            58.2%
cells (final)              19,938           19,817
placed setup at SS         +65.4 ps         +18.3 ps
setup after the tree       +6.6 ps          +2.4 ps
SLVT share                 9.2%             10.1%
=========================  ===============  ===============

Its sign-off (R19b, with the final report's slew swap added) failed only
electrical: eight inputs of one net at SS and seventeen at FF over 320 ps::

   _25609_/A1    0.320000    0.334874   -0.014874 (VIOLATED)    (func FF)
   SIGNOFF FAIL vlsu_tile (not signed off): 26 passed; failed: electrical

The net is a BUFx10 with 86 loads from the index queue's read pointer to
the lanes' operand registers. Two faults of our own hid it. The threshold
swap of the final report read the extracted parasitics once without
``-corner``, so they reached the slow corner alone and the swap judged FF
without wires (R19c reads them at every corner, and then finds the 17
inputs); and ASAP7's FF libraries give the AO and AOI inputs about 20% more
capacitance than SS's (1.240 fF against 1.029 fF for an AOI21x1 A1), so
this net is slower at FF than at SS. A faster driver took it only from 17
to 16 inputs over.

R19d ran the route again with the repair on global-route parasitics aiming
20% inside the slew limits (``flow/tile/grt_repair.tcl``). The repair found
three slew misses and put in four buffers, but the net's estimate was inside
the margin, and after the route it read 320.08 ps at FF in sign-off (one
input, 0.08 ps over). R19e adds a post-route slew ECO to the tile's flow
(``flow/tile/eco_slew.tcl``): on the route's own parasitics, every cell input
over 300 ps at any corner gets a BUFx4f beside its cell, and only the nets
on new or moved cells are routed again. It found 19 inputs of that one net.

With R19e the tile gives SIGNOFF PASS (``signoff run signoff/vlsu_tile.toml
--record`` at commit ``953f3af``, excerpt ``runs/excerpts/vlsu_tile_r19e_signoff.txt``)::

   PASS  electrical   13 of 13 items passed, 310 s
   PASS  slack        30 of 30 items passed, 311 s
   SIGNOFF PASS vlsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

===============================  ============  ============
figure                           R17/R18       R19e
===============================  ============  ============
die area                         5,949 um2     5,658 um2
routed utilization               55.4%         58.2%
setup, func SS                   +10.6 ps      +6.7 ps
setup, func TT / FF              +162.8 / +195.0 ps  +138.5 / +185.0 ps
hold, func SS / TT / FF          +25.1 / +15.2 / +8.0 ps  +23.0 / +12.7 / +5.3 ps
setup, shift SS                  +930.4 ps     +902.3 ps
clock latency, skew              228.7, 38.9 ps  230.3, 45.7 ps
port skew                        16.9 ps       21.3 ps
power, gather                    3.64 mW       3.69 mW
IR drop at the workload          0.147%        0.194% (limit 0.4%)
cells at synthesis               17,433        17,373
===============================  ============  ============

Our own checks on R19e (``make tile-checks``): SLVT 10.1% of 19,840 cells,
routed utilization 58.2% of 5,318 um2 (57% to 59%), pins, layers and the
three chains (1,586, 1,586 and 259 flops) as planned, port-register clocks
at SS and FF within 21.2 ps and 16.2 ps of the mean (limit 55.6 ps), and a
shift through every chain. Hold at FF came down from +8.0 ps to +5.3 ps,
which leaves little for flat timing's 4 to 6 ps loss at the tile's inputs;
flat timing of the whole block is the check.

Note that the top run R32 placed and built its clock tree on the tile's
views of R19 (before the slew fixes), and its views were replaced by
R19e's before its post-route ECO (the tile's port timing moved by at most
4.4 ps between the two). The replacement kept the files' dates, since the
flow's make would otherwise have restarted the top from synthesis on a
view whose outline and pins are unchanged; ``make tile-abstract`` writes
them again from the final tile.

``make flat-timing-tile`` on R19e's sign-off netlist and parasitics::

       design   mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  endpoints
    vlsu_tile   func      SS        6.7        0.0      23.0       0.0       7329
    vlsu_tile   func      FF      185.0        0.0       5.3       0.0       7329
    vlsu_tile  shift      SS      902.3        0.0      23.0       0.0       7329
    vlsu_tile  shift      FF     1013.8        0.0       5.3       0.0       7329
    FLAT TIMING PASS vlsu_tile

``make ir-map-tile`` on R19e at 1.25 times the gather power (4.620 mW):
1.293 mV (0.185%) on VDD and 1.700 mV (0.243%) on VSS at worst, against
the tile's 0.5% share (``runs/ir/vlsu_tile.ir.rst`` and its pictures).

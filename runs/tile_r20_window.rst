Tile with the window's hold-back (R20, R21, R21b)
=================================================

Two rules of the interface specification (section Channel requests) failed
at the ports: a waiting tile's bank was taken again 4 or 5 cycles apart at
bank timings 2 and 3, and a tile with one or two elements for a channel
waited for up to 21 requests of other tiles. The window now holds back an
entry whose channel and bank are in flight for as long as the bank timing
would refuse it, and takes the bank timings on two new inputs
(``load_busy``, ``store_busy``). The arbiters, which keep a refused tile's
turn, are in the top and do not touch the tile. Both runs use the second
outline (106.38 x 53.19 um) and the flow of R19e unchanged, with the new
pins in the settings group.

R20 compared every pair of entries. The route was clean and the timing met
(setup +10.3 ps, hold +7.2 ps at the final report), but the tile grew by
8%::

   check_floorplan: utilization 63.0% of 5318 um2, target 57 to 59%
   record cell_area_um2 | 3328, recorded as 3071.8

Synthesis alone went from 2,497 to 2,746 um2. The window's own logic
accounts for about 66 um2 of that when it is synthesized alone, and the
rest came from the whole tile's synthesis, whose pick path now ended on a
compare that arrived after the busy lookup. R21 compares each entry with
the four places in flight, the two request registers and their copy in the
grant cycle, and keeps each entry's channel and bank in binary beside the
one-hot selects, so the compare starts at a register. Synthesis trials of
the tile (``make tile-synth``) gave:

=======================================================  ==============
window                                                   synthesis um2
=======================================================  ==============
before the change (R19e)                                 2,497
new inputs, no hold-back                                 2,532
R20, every pair of entries                               2,746
four places, grant-cycle match registered (fails bench)  2,624
four places, binary per entry, match registered          2,590
R21, four places, binary per entry                       2,616
=======================================================  ==============

The two forms with a registered grant-cycle match lost the bank timing
check (a tile's bank taken 5 cycles apart at timing 2), since an entry
written in the cycle before had no match yet.

=========================  ===============  ===============  ===============
figure                     R19e             R20              R21, R21b
=========================  ===============  ===============  ===============
placed utilization         52.5%            58%              55%
setup after the tree       +2.4 ps          +4.3 ps          +20.9 ps
hold buffers at the tree   1,568            1,229            1,636
final report, setup SS     +6.7 ps          +10.3 ps         +6.6 ps
final report, hold         +5.3 ps          +7.2 ps          +8.0 ps
routed cell area           3,071.8 um2      3,353 um2        3,242 um2 (R21)
routed utilization         58.2%            63.0%            60.8% (R21b)
SLVT share                 10.1%                             10.7%
=========================  ===============  ===============  ===============

R21's detailed route ended with no violation in 26 minutes, and its
post-route slew ECO found 62 inputs over 300 ps (19 in R19e), all on the
one net of 86 loads from the index queue's read pointer to the lanes'
operand registers. A buffer beside each put 62 buffer inputs at the far end
of the same wire, and the sign-off failed electrical alone::

   fail slew/func/FF: 16 pins over; worst eco_slew_74152/A 0.3307 ns (at most 0.32)

R21b takes the slow inputs net by net, twelve to a buffer at their centre
(``flow/tile/eco_slew.tcl``): six buffers on that net, the ECO route clean,
and the whole sign-off passes (``signoff run signoff/vlsu_tile.toml
--record``, excerpt ``runs/excerpts/vlsu_tile_r21b_signoff.txt``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   SIGNOFF PASS vlsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup is +6.6 ps at SS (TT +124.9, FF +168.1 ps), hold +15.2, +14.9 and
+8.0 ps at SS, TT and FF in both modes, shift setup +888.3 ps, power 4.05
mW in the gather workload, and the drop 0.142% at the workload. The
project's checks on R21b: SLVT 10.7% (at most 28%); port registers at most
11.4 ps from their mean at SS and 6.4 ps at FF (limit 55.6 ps); the scan
flush passes on all three chains (1,652, 1,652 and 259 flops). The routed
utilization of 60.8% stays above the 57% to 59% that the floorplan check
holds for the specification's 58%. The outline cannot grow: the
specification's goal for the tile is at most 5,700 um2 and the die is
already 5,658 um2. That row stays open in ``signoff/pending``, and flat
timing and the 1.25 times IR map of the tile were not run on R21b.

R21c rebuilt the tile from an empty build folder on commit ``8e60172``,
whose only change to the tile's RTL is the check of the lane count, which
synthesis drops. The flow and its thread counts are R21b's, and so is the
result: setup +6.6 ps at SS, hold +8.0 ps at FF, 18,119 cells at synthesis
and 3,210.9 um2 routed. The sign-off command's whole run on it, with the
bench and top RTL of commit ``c0f0663``, gives SIGNOFF PASS (27 checks;
excerpt ``runs/excerpts/vlsu_tile_r21c_signoff.txt``), and the recorded
figures move only in the gather workload (2,116 cycles against 2,088, power
4.06 mW against 4.05). The project's checks on R21c: flat timing passes
(setup +6.6 ps at SS, hold +8.0 ps at FF, both modes), SLVT 10.7%, port
registers at most 11.4 ps from their mean at SS, the scan flush passes on
all three chains, and utilization stays at 60.8%. The 1.25 times IR map
was not run again.

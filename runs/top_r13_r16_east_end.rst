Top: RTL cuts, east-end region, pin plan lost at placement (R13 to R16)
======================================================================

R13 was the first top placement after three RTL changes (commit 20a928f):
one write-buffer entry per index memory, alternating polarity in the
completion pipe, and a tracking-memory read for every returned tag. Synthesis
fell from 57,093 to 51,489 counted cells. The pin plan also put the channel
pins two M4 tracks apart instead of three, for a column of 86 um instead of
129 um. As R16 found (below), that plan never reached the placed design.

With five rip-up rounds the global route of R13 finished for the first time
since the port regions came in (R12a stopped on GRT-0229, R12c ran without
rip-up)::

   Total 10815773 3341047 30.89% 29 / 25 / 22604

Binned by 40 x 20 um, all but about 600 of the 22,604 lay in the last 20 um
of the east end, at the two ends of the pin column. The placement there read
72 to 85% cell area per 10 um bin, while the band between the memory rows
stood empty (0 to 1%). In the worst gcells the router listed nets of ports
0 to 7 side by side: every port had been pulled into the corner between its
memory's pin edge and the east edge, since the region held only the band
and the strips east of the memory rows.

R14 made the east-end region one box over the whole east end, memory rows
included, so that the ports can spread into the die corners above and below
the memory rows. It also cleared the outstanding bits with any returned tag
(commit f456a97), which took the 32-to-1 hit select out of the worst path of
R13 (response_tag to outstanding, 8 levels, -276 ps before repair).

R14 was the first top run taken through the flow's placement-stage timing
repair (``make top-place-repair``, 725 s at 6 threads). Its paths after
repair were of two kinds::

   -102.7    3      240.1      g_tile[3].u_tile/scan_out[1] -> scan_out[2]
   -40.1     26     1037.9     u_channels/u_staging/g_requester[1].held[49]$_DFF_P_/QN -> u_channels/grant[3]$_DFF_P_/D

The first is the functional-mode budget of a scan output. Chain 2 ended in
tile 3, 500 um from its pin on the west edge. The scan stitching now splits
the top's flops into six interleaved shares that each span the die, and
every chain runs east through half its share, through its tile chains and
back west through the other half, so that it ends on a top flop near its
pin. The second is the path from the winner registers through the crossbar's
select of the staged command slot, the command table and the bank timers
back into the next decision. Each arbiter now registers its winner's one-hot
bank and store flag from the requests (commit 40d5bb3), and the bank left the
staged payload.

.. list-table::
   :header-rows: 1

   * - figure
     - R12c
     - R13
     - R14
   * - counted cells at synthesis
     - 57,093
     - 51,489
     - 51,341
   * - placed WNS at SS, before repair
     - -804.4 ps
     - -281.7 ps
     - -397.6 ps
   * - placed TNS, before repair
     - -46.3 ns
     - -25.7 ns
     - -41.9 ns
   * - WNS and TNS after placement repair
     - not run
     - not run
     - -102.7 ps, -0.36 ns
   * - global-route overflow, five rounds
     - stopped (GRT-0228)
     - 22,604
     - not run

R15 took both changes through placement. Before repair its worst path ran
from the tile pins through the round robin into the new winner-bank
registers (-381.7 ps at ``u_channels/g_arbiter[8].u_arbiter/winner_bank[5]``),
since registering the bank from the live requests put a 16-way select after
the decision. The arbiter now selects the staged bank by the registered
winner instead (commit d1f89e5), which lengthens only the loop inside the
arbiter, and shares the busy report's threshold select across the sixteen
arbiters (commit a5bea1e, 51,153 counted cells). R15 was stopped in repair.

R16 found that the top's pin plan had been lost in every run so far. The pin
script placed the pins with ``-placed_status``, and the flow's pin placer at
``3_2_place_iop`` moves every pin that is not fixed::

   place_pins -hor_layers M4 -ver_layers M5
   [INFO PPL-0002] Number of I/O             1760

so the completion pins left M6 for M4 and every port went where its logic
pulled it. The pins are now fixed, and ``make top-place`` fails when that
log line shows any pin to place (it fails on R15's log and passes on the
tile's). The congestion and timing figures of R1 to R15 are for the pin
placer's pins, not the plan's.

All top timing here rests on the tile's abstract and typical-only SRAM
views, with ideal clocks, so it is an estimate.

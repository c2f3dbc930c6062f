Integration notes
=================

``vlsu`` is one hardened block in ASAP7 that takes commands and index vectors
from vector issue on its west edge, issues up to sixteen requests per cycle on
sixteen credit-based channel ports on its east edge, and returns one completion
per returned tag to the register file on the west edge. Inside it stand eight
copies of the hardened tile ``vlsu_tile``, four index buffers and sixteen
tracking memories. These notes give what chip integration needs to place,
supply, clock, reset and test the block. What the ports do is specified in the
interface specification, and how the block is built in the plan.

``make handoff`` builds every view named here into ``build/handoff`` from the
final databases of both levels, in about an hour with two threads, most of
it spent on the block's Liberty views. Figures that depend on a routed run
are marked with the run they come from. The tile's second outline (106.38 x
53.19 um) and the top's outline that follows from it (649.89 x 188.73 um)
are the floorplan scripts' figures, and where a routed figure of these
outlines does not exist yet it is given as not yet measured for this
outline.

Outline and pins
----------------

=========  ====================  ==========  ==============  ==================================
level      outline, um           core inset  signal layers   supply pins
=========  ====================  ==========  ==============  ==================================
``vlsu``   649.89 x 188.73       1.08 um     M1 to M7        M9 straps under the bumps
tile       106.38 x 53.19        see text    M1 to M6        M6 straps, a pair every 10.8 um
=========  ====================  ==========  ==============  ==================================

The tile's rows stand 0.054 um in from its west and east edges, 0.27 um from
its north edge and 0.54 um from its south edge. M8 and M9 carry power only,
and over a tile the top routes only on M7. Every pin is placed by script,
fixed, and centred on a routing track. Positions below are given by rule. The
LEF abstract in the hand-off holds the exact rectangles.

.. list-table:: Pins of ``vlsu``
   :header-rows: 1
   :widths: 12 8 12 44 24

   * - edge
     - layer
     - pitch
     - ports, in order from north to south
     - column
   * - west
     - M4
     - 0.144 um (3 tracks)
     - ``ring_clk``, ``ring_rst_n``, ``ring_si``, ``ring_shift``,
       ``ring_update``, ``ring_so``, ``ring_busy``, ``rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``, ``vi_cmd_*``, ``vi_idx_*``
     - 415 pins, 59.8 um, centred on the die's height
   * - west
     - M6
     - 0.128 um (2 tracks)
     - ``cp_*`` lane by lane, lane 0 first, each lane as valid, store, vreg,
       elem, tag, size, offset
     - 448 pins, 57.3 um, centred
   * - east
     - M4
     - 0.096 um (2 tracks)
     - channel by channel, channel 0 first, each as ``ch_req_valid``,
       ``ch_req_data``, ``ch_rsp_valid``, ``ch_rsp_tag``, ``ch_credit``
     - 896 pins, 86.0 um, centred beside the spine band
   * - south
     - M5
     - one pin
     - ``clk``, in the channel between the two middle tiles of the south row
     -

Buses run in bit order within each group. The tile's pins face the top's
spine. All but four stand on its south edge on M5, 424 pins at four M5
tracks (0.192 um) in three groups from west to east: command and index,
then requests, grants and busy bits with ``clk`` in their middle, then
settings apply, ring shift enable, reset, tile number and scan. The ring
pins are on M4 on the short edges at mid-height, ``ring_si``, ``ring_clk``
and ``ring_rst_n`` on the west and ``ring_so`` on the east. The south row of
tiles is placed R180, so its pins face north and its ring pins swap ends.

Power
-----

Supply enters only at bumps, 16 um pads on a 50 um array centred on the die,
VDD where the sum of column and row is even and VSS elsewhere. On the 649.89
x 188.73 um die the array is 13 columns by 4 rows, 26 bumps per rail. Each
bump column has a VDD and a VSS strap on M9 (1.6 um wide, 8 um apart) under
its pad and a second pair halfway to the next column. Sign-off feeds each
bump at four points on its strap's centre line, 2 um and 6 um either side of
the pad's centre. The feed points are written from the floorplan database by
``make top-bumps`` and sit in the top's sign-off configuration.

The static IR limit is 3% per rail at 1.25 times the power of the gather
workload, shared as 0.5% in the tile and 2.5% in the top, since the drops of
the two levels add.

==========================================  ===============================  ==================================
figure at 1.25 times the gather power       run R29c, 660.69 x 191.43 um     run R32 (first ECO), 649.89 x 188.73 um
==========================================  ===============================  ==================================
power, each memory at its stated power      115.4 mW                         116.6 mW
current per rail at 0.7 V                   165 mA                           167 mA
current per bump (26 per rail)              6.3 mA                           6.4 mA
worst drop, VDD / VSS                       2.000% / 1.700%                  1.871% / 1.932%
==========================================  ===============================  ==================================

R32's figures are those of ``scripts/ir_map.py --stated-power`` on the first
post-route ECO's final database (``runs/ir/vlsu_r32_eco_stated.ir.rst``);
the final database of ``make top`` (its closing ECO) is not yet routed.

The requirements state 3 mW for each index buffer and 1 mW for each tracking
memory, and the figures above count them so. R29c's sign-off counted each
memory at its kit view's power with that figure added on top, which came to
227.8 mW at 1.25 times (325 mA per rail). The plan estimated about 180 mA
per rail (plan, section Supply current). The per-instance IR maps of
``make ir-maps`` are collected in ``build/handoff/ir``.

Clocks
------

==============  ==========  ==========  =================================================
clock           ``func``    ``shift``   drives
==============  ==========  ==========  =================================================
``clk``         1.111 ns    10.0 ns     everything but the ring
``ring_clk``    8.0 ns      10.0 ns     the ring segments and the ring side of the update
                                        handshake, asynchronous to ``clk``
==============  ==========  ==========  =================================================

The SDC of both modes sets no source latency and no clock transition. Every
input, the clock pins included, is driven by a ``BUFx4_ASAP7_75t_R`` from an
ideal edge, which at SS gives ``clk`` about 51 ps of transition at the pin
(run R29c). Uncertainty is 30 ps for setup and 8 ps for hold, and every cell
and net is derated by 5% early and late (10% on the memories). The port
budgets count from the register nearest the mean clock arrival of the
block's own registers, which the handed-off SDC names as the
``-reference_pin`` of each port delay. Chip timing should therefore read the
block through its Liberty view, whose clock tree arcs carry the insertion
delay, rather than through an ideal clock.

===================  ========================================  ========================================
insertion delay      SS                                        FF
===================  ========================================  ========================================
``clk``, top         558.2 to 766.3 ps, mean 663.9 ps          325.7 to 471.5 ps, mean 396.6 ps
                     (port registers 624.1 to 688.2 ps)        (port registers 368.9 to 414.0 ps)
``ring_clk``, top    456.8 to 589.4 ps, mean 523.7 ps          310.9 to 356.0 ps, mean 332.3 ps
``clk``, tile        206.7 to 245.6 ps, mean 228.7 ps          117.2 to 148.2 ps, mean 132.4 ps
``ring_clk``, tile   153.7 to 158.1 ps                         85.1 to 89.3 ps
===================  ========================================  ========================================

The top's figures are those of run R32's first post-route ECO (second
outline; ``scripts/clock_report.tcl`` on that ECO's final database, 9,123
registers of ``clk``, the 2,641 port registers within 39.8 ps of their
mean at SS against the 55.6 ps limit), and the tile's those of its run R16
on the first outline, not yet measured on the second. The top's
registers in the table are its own, and a tile's registers see the top's
tree up to the tile pin plus the tile's own tree.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a reset synchronizer of their own domain. The two need no
order between them: either can be asserted alone, or both together. At
power-up ``rst_n`` alone is enough. The ring then holds unknown bits until
it is loaded or ``ring_rst_n`` clears it. The core reset clears the core
side and cancels an update in progress, and the ring reset clears the ring
and its handshake while core traffic goes on (interface specification,
section Resets).

==============  ===========================================  ========================================================
reset           minimum length                               after release
==============  ===========================================  ========================================================
``rst_n``       32 ``clk`` cycles and 4 rising edges of      ``ch_rsp_*`` and ``ch_credit`` are honoured from the
                ``ring_clk``                                 fourth rising edge of ``clk``
``ring_rst_n``  4 ``ring_clk`` cycles                        ``ring_shift`` and ``ring_update`` are honoured from
                                                             the fifth rising edge of ``ring_clk``, and only while
                                                             ``ring_busy`` is low
==============  ===========================================  ========================================================

While a domain is in reset none of its ports accepts a transfer. In the SDC
each reset pin has a maximum delay of one ``clk`` period from the pin, with
clock latency ignored, and no hold check. Both resets must be held high
while the scan chains shift.

Port budgets
------------

The budgets are the outside share of the cycle, counted from the reference
register of the port's clock. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, in both modes.

.. list-table:: Port budgets of ``vlsu``
   :header-rows: 1
   :widths: 42 8 12 19 19

   * - ports
     - dir
     - clock
     - ``func`` max, min
     - ``shift`` max, min
   * - ``vi_cmd_valid``, ``vi_cmd_data``, ``vi_idx_valid``, ``vi_idx_last``,
       ``vi_idx_data``
     - in
     - ``clk``
     - 500 ps, 0
     - 4,000 ps, 0
   * - ``vi_cmd_ready``, ``vi_idx_ready``, ``cp_*``
     - out
     - ``clk``
     - 555 ps, 0
     - 4,000 ps, 0
   * - ``ch_rsp_valid``, ``ch_rsp_tag``, ``ch_credit``
     - in
     - ``clk``
     - 720 ps, 0
     - 4,000 ps, 0
   * - ``ch_req_valid``, ``ch_req_data``
     - out
     - ``clk``
     - 720 ps, 0
     - 4,000 ps, 0
   * - ``ring_si``, ``ring_shift``, ``ring_update``
     - in
     - ``ring_clk``
     - 4,000 ps, 0
     - 4,000 ps, 0
   * - ``ring_so``, ``ring_busy``
     - out
     - ``ring_clk``
     - 4,000 ps, 0
     - 4,000 ps, 0
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - ``clk``
     - 555 ps, 0 (idle)
     - 4,000 ps, 0
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - in, out
     - ``ring_clk``
     - 4,000 ps, 0 (idle)
     - 4,000 ps, 0
   * - ``rst_n``, ``ring_rst_n``
     - in
     - own domain
     - 1,111 ps from the pin, no hold
     - held at 1
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - held at 0
     - held at 1

Paths between ``clk`` and ``ring_clk`` have a maximum delay of 1,111 ps,
clock latency ignored, and no hold check. The channel budgets are larger
than the vector issue budgets because the channel controllers sit across
the die.

The tile's budgets are set by the top and hold only inside ``vlsu``. Requests
get 800 ps outside, grants 350 ps, and the busy bits, command, index and
settings inputs and the command-done and index-credit outputs 700 ps, with
25 ps of minimum delay on every input that leaves a top register. Reset,
tile number and core scan pins get 556 ps and the ring pins 4,000 ps of
``ring_clk``. The derivation is in the plan (section Tile port budgets).

Configuration ring
------------------

The ring controller shifts 2,080 bits into the ring with ``ring_shift``,
most significant bit first, and then raises ``ring_update`` for one
``ring_clk`` cycle. ``ring_busy`` rises at the next edge. The core side then
holds dispatch, waits until the unit is idle, copies the ring into the
settings of the top in one ``clk`` cycle and of all eight tiles in the next,
and acknowledges, and ``ring_busy`` falls once the acknowledge has been seen low
on the ring side. In an idle unit ``ring_busy`` is low again at the sixth
``ring_clk`` edge after the one that takes the update, and by the seventh at
any allowed clock ratio (plan, section Configuration ring). The controller
must not shift or update while ``ring_busy`` is high, and ``ring_busy`` is
also high while either domain is in reset.

A ``ring_clk`` period must span at least six ``clk`` periods, so that a copy
that the core side has begun ends before a ring reset clears the ring data,
two ``ring_clk`` edges after the handshake. In ``func`` the ratio is 7.2. In
``shift`` both clocks run at 10 ns and the ratio does not hold, so an update
belongs to functional mode only.

Channel controllers and store data
----------------------------------

The channel controllers sit outside the block and must keep these rules,
which the block's ordering and tag handling rest on (interface
specification, sections Channel requests, Completions and Resets).

- Each controller serves its queue in order and returns one credit
  (``ch_credit[c]`` high for one cycle) for each request it takes off the
  queue. The block holds 16 credits per channel after a core reset, so the
  queue must hold 16 requests, and a controller never returns more credits
  than it has taken.
- Each request is one naturally aligned element of 1, 2, 4 or 8 bytes. An
  element that is not aligned is issued once, to the channel and bank of the
  8-byte word that holds its first byte, and the controller treats it as a
  program error.
- For a load the controller writes element ``cp_elem`` of register
  ``cp_vreg`` with the data aligned to the element's low bits, taken from
  byte offset ``cp_offset`` of the 8-byte word.
- For a store the returned tag asks for the data. The completion with
  ``cp_store`` set is a read of element ``cp_elem`` of register ``cp_vreg``,
  which the register file sends to channel ``c``. The tag is free for a new
  request once its completion leaves, so the controller matches store data
  to its stores in the order in which it returned their tags. A controller
  must not serve a later request to a store's address until that store's
  data has been written. Vector issue must not let a later instruction write
  a store's source register until every completion of that store has been
  seen.
- The controllers are in the core reset domain. A core reset empties their
  queues and drops their pending responses, and a response to a request made
  before a core reset must not arrive after the first request that follows
  the release, because that request can reuse its tag.

Scan
----

In ``shift`` both clocks run at 100 MHz from the tester, ``scan_en`` is high
so that every scan flop shifts and every clock gate is open, and
``scan_mode`` is high so that both reset synchronizers pass their reset pins
through. ``rst_n`` and ``ring_rst_n`` are held high. Scan flops invert, so a
chain's output is its input inverted once for each flop.

==========  ============  ===============  ==========================================
chain       clock         flops (R29c)     made of
==========  ============  ===============  ==========================================
0           ``clk``       6,291, inverted  1,521 of the top, tile 0 both, tile 1 chain 0
1           ``clk``       6,290            1,520 of the top, tile 1 chain 1, tile 2 both
2           ``clk``       4,700            1,520 of the top, tile 3 both
3           ``clk``       6,290            1,520 of the top, tile 7 both, tile 6 chain 0
4           ``clk``       6,290            1,520 of the top, tile 6 chain 1, tile 5 both
5           ``clk``       4,700            1,520 of the top, tile 4 both
6           ``ring_clk``  1,043, inverted  7 of the top, ring chains of tiles 0 to 3
7           ``ring_clk``  1,044            8 of the top, ring chains of tiles 4 to 7
==========  ============  ===============  ==========================================

The counts are those of run R29c, whose tiles hold 1,590, 1,590 and 259
scan flops in their two core chains and their ring chain. For the second
outline they are not yet measured. At 100 MHz the longest chain shifts in
62.9 us.

Hand-off views
--------------

=================================  ============================================================
file under ``build/handoff``       content
=================================  ============================================================
``vlsu_tile/vlsu_tile.lef``        LEF abstract of the tile, as ``make tile-abstract`` wrote it
``vlsu_tile/vlsu_tile_*.lib``      Liberty table views at SS, TT and FF (slow, typical, fast)
``vlsu_tile/vlsu_tile.v``          final netlist
``vlsu_tile/vlsu_tile_*.spef``     parasitics, one extraction for every corner
``vlsu_tile/vlsu_tile.*.sdc``      SDC of ``func`` and ``shift``
``vlsu_tile/vlsu_tile.gds``        layout
``vlsu_tile/vlsu_tile.odb``        final database
``vlsu/vlsu.lef``                  LEF abstract of the block
``vlsu/vlsu_*.lib``                Liberty table views at SS, TT and FF
``vlsu/vlsu.v``, ``vlsu_*.spef``   final netlist and parasitics, as for the tile
``vlsu/vlsu.*.sdc``                SDC of ``func`` and ``shift``
``vlsu/vlsu.gds``                  layout with the tile's merged in
``vlsu/vlsu.odb``                  final database
``timing/``                        setup, hold and slew reports of both levels, both modes and
                                   every corner, and ``summary.txt``
``ir/``                            IR maps and tables of the tile, the top, and the top with
                                   each memory at its stated power
=================================  ============================================================

ASAP7 has one set of RC rules, so the SPEF of each corner is the same
extraction. Each SDC is written by OpenSTA from the mode's constraints on
the final database with its parasitics, and reads in a plain sta session
without the project's Tcl. The Liberty views of both levels hold setup,
hold and clock-to-output tables over the clock pin's and the input's
transition, with the mode's derates in the checks. The block's views are
made from its functional SDC without the driving cell and without source
latency. Its two reset inputs keep the single setup value that OpenSTA's
timing model gives them at ideal transitions, because the SDC bounds them by
a maximum delay and not by a setup or hold check, and ``scan_en`` and
``scan_mode``, which the mode holds at 0, have no arcs.

Every timing figure of the top and the top's Liberty views rest on the
tile's Liberty views and on the memories' typical-only views (derated by 10%
at every corner), so they are estimates. So are the memories' power and the
top's IR maps, which take it from the kit's views or from the power that the
requirements state. The LEF abstracts block every layer that the level uses.

What is not signed off
----------------------

The block is not signed off. The tile of the first outline passed sign-off.
The top's last whole sign-off, of run R29c on the first outline, left three
checks open: setup at SS in ``func`` (-7.2 ps on one path into tile 4 with
the tile's table views), one input 3.8 ps over the slew limit, and static
IR drop at the tracking memories (8.45% on VDD with the memories' power
counted as above, and 2.000% at 1.25 times the gather power with each
memory at its stated power). The project README (section What is closed
and what is open) keeps the list. Neither level of the second outline has
been signed off, and its timing, IR and power figures are not yet
measured.

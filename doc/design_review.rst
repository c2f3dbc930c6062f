Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in
it, and rows R1 to R12 are the faults they showed with a failing case. Rows S1
to S4 come from a second review of the same kind. Bench runs are named by
their ``+test=`` argument, and the status says whether the covering check has
been run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 21 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Two stores to one address, S1 then S2, sit in one tile or in two. S1's
       element loses the round-robin or finds no credit while S2's is granted,
       so the channel queue holds S2 ahead of S1 and memory keeps the older
       data. Only a switch between loads and stores waited at dispatch.
     - high
     - A store is dispatched only after every element of all earlier commands
       has been granted, and no later command is dispatched until every
       element of the store has been granted. Loads still overlap.
     - bench run ``store_order``, with refusals forced by busy banks and
       withheld credits, and the order check of the Murphi message model
       (``make model``)
     - planned
   * - R2
     - The reader alternates between memories 0 and 1 and memories 2 and 3
       while an arriving vector writes each memory in turn. With writes first,
       the reader gets a pair only every other cycle, eight indices per cycle
       instead of sixteen, and a gather never recovers from a stall.
     - high
     - Reads have priority. Arriving words wait in a four-word write buffer,
       each memory takes its oldest waiting word whenever the reader leaves it
       free, and the reader takes a word that is still in the buffer from
       there.
     - bench runs ``index_stream`` (sixteen indices per cycle while the port
       streams) and ``gather`` (full index rate on every tile)
     - planned
   * - R3
     - With toggle flags a ring reset alone turns the request flag from 1 to
       0, which the core takes as a new request. It copies the cleared ring,
       so every address goes to channel 0, bank 0, with no bank time. A core
       reset alone, with the flag at 1, sees a change after release and
       overwrites the reset settings under the first traffic.
     - high
     - Request and acknowledge are levels of a four-phase handshake. The core
       sees the ring reset through its own reset synchronizer and drops an
       update it has not applied, without copying. ``ring_busy`` holds the
       ring still until the copy is done. What a core reset does to a started
       update is set by S3.
     - bench runs ``reset_core``, ``reset_ring`` and ``reset_both``, each
       reset in each cycle of an update from a random start, and the Murphi
       pipeline model
     - planned
   * - R4
     - With the 46.8 um index buffers standing across a 56 um spine, the cut
       east of the third buffer has about 870 usable horizontal tracks (M6
       over the macro, M2, M4 and M6 in a 9 um gap) for at least 1,281 wires.
       Over the tiles the top has only vertical M7.
     - high
     - The index buffers move to a west head beyond the tile rows. The spine
       band is about 80 um tall with no macro across it, and the crossbar
       stands with the arbiters so that payloads cross the spine once. The
       wire count per cut is in the plan, section Spine band.
     - the top's global-route congestion map
     - planned
   * - R5
     - A store to X is granted to channel 3, an update then moves X to channel
       9, and a later load of X on channel 9 reads memory before the store
       lands. Synchronizers in each tile would also switch the tiles in
       different cycles.
     - medium
     - Settings are applied only while the unit is idle (dispatch held, every
       tag returned), by one apply that reaches the top and all tiles in the
       same cycle.
     - bench run ``ring_update``, an update under mixed traffic, checking
       order and that no request uses mixed settings
     - planned
   * - R6
     - After a core reset the channel controllers still hold 12 queued
       requests while the credits restart at 16 and climb to 28. A stale
       response to tag 3 completes a new request and frees tag 3 twice.
     - medium
     - The channel controllers share the core reset (an integration rule).
       Each tag has an outstanding bit, and a response to a tag that is not
       outstanding is dropped.
     - bench run ``reset_core``, with stale responses injected after release
     - planned
   * - R7
     - A clock-gated group whose enable stays low during reset keeps an old or
       random value, so phantom entries issue in the first cycle after reset.
     - medium
     - The synchronous reset is part of the enable of every gated group with
       reset values.
     - four-state reset simulation (``tests/reset_x_check.sh``), and bench
       runs ``reset_core`` and ``reset_both`` from a random start
     - planned
   * - R8
     - An outline sized for 58% from the first synthesis ends near 70% once
       scan (11 to 13%) and repair and clock tree (8 to 24%) are added.
     - medium
     - The outline is sized for 58% of the routed cell area (synthesized area
       plus about 25%) and confirmed at the first placement with scan.
     - utilization script on the routed tile
     - planned
   * - R9
     - From the west end to the eastern tiles is 315 to 400 um, about 555 ps
       at SS with the index memory read, while one cycle leaves room for only
       about 210 um of wire beside the logic.
     - medium
     - The command broadcast, the index read-out and the completions pass a
       register stage in the middle of the spine, so each leg is a single
       wire between registers. The tile port budgets are derived from the
       floorplan.
     - flat timing at the slow corner
     - planned
   * - R10
     - With 4-byte elements a tile's two picks share one 8-byte word and its
       bank, so a 256-element load takes about 32 cycles. A base not aligned
       to 128 bytes puts two words of a block on one channel under the XOR
       fold.
     - medium
     - The conflict-free case is defined as 8-byte elements from a base
       aligned to 128 bytes under the reset masks. Narrower and unaligned
       loads are not conflict-free by that definition, and their issue times
       are recorded.
     - bench runs ``unit_stride`` (its ``unit_stride_cycles`` figure against
       the specification's goal) and ``narrow_unaligned``
     - planned
   * - R11
     - 1.25 times 100 mW at 0.7 V is about 180 mA per rail, not the 140 mA
       first stated, so a grid sized for that figure drops too much.
     - low
     - Figure corrected. The grid is sized for the current at 1.25 times the
       power, and the tile's share from the tile instance with the highest
       power.
     - IR maps at 1.25 times for every tile instance and the top
     - planned
   * - R12
     - A response, credit or ring command that arrives while a reset
       synchronizer is still releasing is lost without notice.
     - low
     - The interface specification states from which edge after release each
       input without a ready is honoured.
     - bench runs ``reset_core``, ``reset_ring`` and ``reset_both``, each with
       an access in the first cycle after the reset ends
     - planned
   * - S1
     - A ring reset lands while the core copies the ring. Tiles that copy
       before the ring clears get the old masks and the others get zeros, so
       one address hashes to different channels in different tiles.
     - high
     - The apply is one flop in the top, used by all tiles in the same cycle.
       The ring data is cleared only two ``ring_clk`` cycles after the ring
       reset asserts. The core sees the ring reset at once and, within a few
       ``clk`` cycles, either finishes a copy whose apply has fired or drops
       the update.
     - bench run ``reset_ring`` and the Murphi pipeline model
     - planned
   * - S2
     - Stores had no defined data handshake. A store request reached the
       channel, but nothing said when the register file sends the data or
       that the source register must stay unchanged until then.
     - high
     - Fixed in the interface specification. The returned store tag asks for
       the data, the completion with ``cp_store`` is a register read, and
       vector issue protects the source register until every completion of
       the store has been seen.
     - completion checks in bench runs ``store_order`` and
       ``strided_scatter``
     - planned
   * - S3
     - An update started while the core was in reset was accepted, reported
       done by ``ring_busy`` falling, and lost, because the core reset
       discarded it.
     - high
     - ``ring_busy`` stays high while the core is in reset, as seen through a
       synchronizer in the ring domain. An update already started when the
       core reset comes waits and is applied after release, before any
       dispatch.
     - bench run ``reset_core`` and the Murphi pipeline model
     - planned
   * - S4
     - Element size and byte offset never reached the register file, so it
       could not place an element narrower than 8 bytes within its word.
     - medium
     - ``cp_size`` and ``cp_offset`` were added to every completion lane.
     - completion checks of every bench run
     - planned

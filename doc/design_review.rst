Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in
it, and rows R1 to R12 are the faults they showed with a failing case. Rows S1
to S4 come from a second review of the same kind. Rows M1 to M4 are faults
that the protocol models found and that changed the interface specification
(the Protocol models document, section Counterexamples and bench tests).
Rows C1 to C4 come from a review of the change that holds back entries in
the issue window and keeps a refused tile's turn in the channel arbiters
(plan, sections Issue pipeline and Channel arbiters, credits and tags), in
its first version. Rows D1 to D6 come from a review of the change that
keeps a waiting tile's bank, reports a channel without credits as busy and
limits the tile to three or four lanes (plan, sections Channel arbiters,
credits and tags, Busy report and Address lanes), in its first version, and
row D1 from the bench's random sweep on one channel. Rows E1 to E3 are failing
cases of that change's second version, two with channels short of credit
and one with contended channels, each now a case of the bench. Rows F1 to
F3 are failing cases that later bench cases and exploratory runs found in
those fixes, also each a case of the bench now.
Bench runs are named by their ``+test=`` argument, and the status gives only
what has been run.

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
     - passes
   * - R2
     - The reader alternates between memories 0 and 1 and memories 2 and 3
       while an arriving vector writes each memory in turn. With writes first,
       the reader gets a pair only every other cycle, eight indices per cycle
       instead of sixteen, and a gather never recovers from a stall.
     - high
     - Reads have priority. Arriving words wait in a write buffer with one
       entry for each memory, each memory takes its waiting word whenever the
       reader leaves it free, and the reader takes a word that is still in the
       buffer from there.
     - bench runs ``index_stream`` (a buffered vector at sixteen indices per
       cycle, and a vector still arriving at the port's rate) and ``gather``
       (full index rate on every tile)
     - passes
   * - R3
     - With toggle flags a ring reset alone turns the request flag from 1 to
       0, which the core takes as a new request. It copies the cleared ring,
       so every address goes to channel 0, bank 0, with no bank time. A core
       reset alone, with the flag at 1, sees a change after release and
       overwrites the reset settings under the first traffic.
     - high
     - Request and acknowledge are levels of a four-phase handshake, and
       ``ring_busy`` holds the ring still until the copy is done. After a ring
       reset the core sees the request fall and makes no copy that has not
       started. A core reset cancels any update in progress, so the settings
       after it are the reset values (S3, M1).
     - bench runs ``reset_core``, ``reset_ring`` and ``reset_both``, each
       reset in each cycle of an update from a random start, and the Murphi
       pipeline model
     - passes
   * - R4
     - With the 46.8 um index buffers standing across a 56 um spine, the cut
       east of the third buffer has about 870 usable horizontal tracks (M6
       over the macro, M2, M4 and M6 in a 9 um gap) for at least 1,281 wires.
       Over the tiles the top has only vertical M7.
     - high
     - The index buffers move to a west head beyond the tile rows. The spine
       band is about 80 um tall with no macro across it, and the crossbar
       stands with the arbiters so that payloads cross the spine once. The
       plan's section Spine band gives the wire count and the measured cuts.
     - the top's global route and its congestion map
     - run, failing, fix in progress
   * - R5
     - A store to X is granted to channel 3, an update then moves X to channel
       9, and a later load of X on channel 9 reads memory before the store
       lands. Synchronizers in each tile would also switch the tiles in
       different cycles.
     - medium
     - Settings are applied only while the unit is idle (dispatch held, every
       tag returned), by one apply flop whose pulse every tile takes in the
       same cycle.
     - bench run ``ring_update``, an update under mixed traffic, checking
       order and that no request uses mixed settings
     - passes
   * - R6
     - After a core reset the channel controllers still hold 12 queued
       requests while the credits restart at 16 and climb to 28. A stale
       response to tag 3 completes a new request and frees tag 3 twice.
     - medium
     - The channel controllers share the core reset (an integration rule).
       Each tag has an outstanding bit, and a response to a tag that is not
       outstanding is dropped. Stale responses must also stop before the
       first request after release (M4).
     - bench run ``reset_core``, with stale responses injected after release
     - passes
   * - R7
     - A clock-gated group whose enable stays low during reset keeps an old or
       random value, so phantom entries issue in the first cycle after reset.
     - medium
     - The synchronous reset is part of the enable of every gated group with
       reset values.
     - four-state reset simulation (``tests/reset_x_check.sh``), and bench
       runs ``reset_core`` and ``reset_both`` from a random start
     - passes
   * - R8
     - An outline sized for 58% from the first synthesis ends near 70% once
       scan (11 to 13%) and repair and clock tree (8 to 24%) are added.
     - medium
     - The outline is sized for 58% of the routed cell area (the largest
       synthesized area plus 25%), which gives 109.08 x 54.54 um.
     - utilization script on the routed tile (55.4% after detailed route,
       tile-checks) and signoff's placement check
     - passes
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
       fold, and a 128-byte aligned base whose blocks carry into the address
       bits that the bank bits fold (about 3% of them) meets one bank twice
       within five cycles.
     - medium
     - The conflict-free case is defined as 8-byte elements from a base
       aligned to 2 KB under the reset masks. Narrower and unaligned
       loads are not conflict-free by that definition, and their issue times
       are recorded.
     - bench runs ``unit_stride`` (its ``unit_stride_cycles`` figure against
       the specification's goal) and ``narrow_unaligned``
     - passes
   * - R11
     - 1.25 times 100 mW at 0.7 V is about 180 mA per rail, not the 140 mA
       first stated, so a grid sized for that figure drops too much.
     - low
     - Figure corrected. The grid is sized for the current at 1.25 times the
       power, and the tile's share from the tile instance with the highest
       power.
     - IR maps at 1.25 times for every tile instance and the top
     - tile: signoff's ir check passes at 0.147% of the supply at the
       workload's power (0.18% at 1.25 times); per-instance maps and the
       top: planned
   * - R12
     - A response, credit or ring command that arrives while a reset
       synchronizer is still releasing is lost without notice.
     - low
     - The interface specification states from which edge after release each
       input without a ready is honoured.
     - bench runs ``reset_core``, ``reset_ring`` and ``reset_both``, each with
       an access in the first cycle after the reset ends
     - passes
   * - S1
     - A ring reset lands while the core copies the ring. Tiles that copy
       before the ring clears get the old masks and the others get zeros, so
       one address hashes to different channels in different tiles.
     - high
     - The apply is one flop in the top, and every tile takes its pulse in
       the same cycle. The ring data is cleared only two ``ring_clk`` edges
       after the handshake flags, so a copy whose apply has fired reads the
       old data whole, and the core sees the request fall before it starts
       another.
     - bench run ``reset_ring`` and the Murphi pipeline model
     - passes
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
     - passes
   * - S3
     - An update started while the core was in reset was accepted, reported
       done by ``ring_busy`` falling, and lost, because the core reset
       discarded it.
     - high
     - ``ring_busy`` stays high while the core is in reset, as seen through a
       synchronizer in the ring domain. The first fix, which applied an
       update already started after the release, lost updates too (M1), so a
       core reset now cancels any update in progress, and the controller
       restores the settings with ``ring_update`` alone.
     - bench run ``reset_core`` and the Murphi pipeline model
     - passes
   * - S4
     - Element size and byte offset never reached the register file, so it
       could not place an element narrower than 8 bytes within its word.
     - medium
     - ``cp_size`` and ``cp_offset`` were added to every completion lane.
     - completion checks of every bench run
     - passes
   * - M1
     - Under the first fix of S3, ``rst_n`` falls after the copy with the
       acknowledge high and before the ring side sees the reset. The ring
       drops its request on the acknowledge, the reset restores the reset
       values, and nothing requests again, so the update is lost while
       ``ring_busy`` reports it done.
     - high
     - A core reset cancels any update in progress, and the settings after
       any core reset are the reset values. The ring keeps its contents.
     - bench run ``reset_core``, sweeping a 32-cycle core reset over every
       ``clk`` cycle of an update, then one more ``ring_update``
     - passes
   * - M2
     - The minimum ``rst_n`` length was worded as three ``ring_clk`` edges. A
       ``ring_update`` accepted on the first ring edge after ``rst_n`` falls
       is dropped only on the fourth, so a reset released after three lets
       the core copy the cancelled update.
     - low
     - The interface specification requires four ``ring_clk`` edges. Its 32
       ``clk`` cycles always hold four, so only the wording changed.
     - bench run ``reset_core``, a core reset of exactly 32 cycles with
       ``ring_update`` on each of the first two ring edges after it falls
     - passes
   * - M3
     - Bank timers loaded with the setting minus one at the grant let a bank
       be granted one cycle early.
     - medium
     - A bank is busy for ``load_busy`` or ``store_busy`` cycles after its
       grant cycle, so two requests to it are the setting plus one apart. The
       timer is now loaded one cycle after the grant, with the setting minus
       one, which gives that spacing.
     - bench run ``strided_scatter``, its bank spacing check with reset
       settings, longer store settings and settings of 0
     - passes
   * - M4
     - A response that the controller returned before a core reset arrives
       after the first request that follows the release. That request reused
       the tag, so the outstanding bit is set and the stale response
       completes it.
     - high
     - Stale responses must stop before the first request after release, an
       integration rule in the interface specification, because the
       outstanding bit alone cannot tell them apart.
     - bench run ``reset_core``, with the old tags driven on ``ch_rsp_*``
       from release until the first request
     - passes
   * - C1
     - Lone tiles with one element each on channel 0, beside tiles with a
       backlog there, at ``load_busy`` 3 or 4. A refused request that claimed
       its bank comes back in the fourth cycle, not the third, so the first
       version no longer counted the tile away and cleared its mark, and the
       tile waited for up to 97 requests of others.
     - high
     - The arbiter counts the grants to others while a tile waits, counts a
       refused request away for three cycles, and keeps the turn of an away
       tile once its count reaches seven.
     - bench run ``credits_tags`` (round-robin bound, one circulating credit
       and scarce random credits); the lone-tile case was run on the review's
       own harness only
     - passes
   * - C2
     - Holds chained: a tile held for another became away, and with its mark
       already set it held the channel in turn, three idle cycles in a row
       while waiting tiles had free banks (gather, seed 3, channel 4).
     - medium
     - Only a tile whose count has reached seven holds the channel, so a hold
       arises on a busy channel alone. The interface specification lists the
       wait as an exception of the bank rule.
     - bench runs ``gather`` and ``strided_scatter`` (bank timing)
     - passes
   * - C3
     - At bank timing 1 or 2 an entry is held back while another of its
       channel and bank is in flight, also when that one is then refused, so
       the held entry reaches the arbiter up to two cycles later than it
       could have.
     - medium
     - None. The refusal means another tile won the channel, which the bank
       rule excepts, and using the grant in the pick would put the tile's
       grant input on the pick path. Measured against the window without
       hold-back: gather 1% slower over six seeds, ``narrow4`` 18 cycles
       against 26, ``narrow1`` 68 against 79.
     - bench runs ``narrow_unaligned`` and ``gather``
     - accepted
   * - C4
     - The change lengthens the arbiter's decision loop, the top's worst path
       before it (about +10 ps at SS).
     - medium
     - The round robin is over eight tiles and runs on the bank check alone,
       with the channel's credit and tag term after it, the hold comes from
       registers beside the candidates, each arbiter keeps a copy of the bank
       timings and registers its winner's bank and store flag, and the tiles
       read a copy of the timings of their own. After the tree the
       arbiter's winner, bank, store-flag and busy-report registers are
       clocked about 95 ps late and the grant registers about 170 ps, by
       useful skew, since the requests come from the later-clocked tiles and
       the results have time to spare. After the tree's repair at SS: -29.2
       ps (run R34b), against -98.6 ps without the last two changes (R33f)
       and +0.5 ps before the change (R32).
     - top layout, slack at SS
     - open
   * - D1
     - Random loads and stores on channel 0 at bank timings 8 to 14: a tile
       became the one that keeps a bank just as another tile took that bank,
       the round-robin pointer then passed it while it waited out the
       spacing, and it saw 16 or 17 requests of others.
     - high
     - The pointer stays ahead of the tile that keeps a bank, and a tile
       keeps its bank once it has seen five grants to others.
     - bench run ``strided_scatter`` (the sweep at every bank timing), and
       ``bank_timing`` at seeds 1 to 12
     - passes
   * - D2
     - At bank timing 15 a tile with elements on banks 1 and 2 was refused
       on each in turn, so the bank it kept, that of its last refusal, was
       always the one it was not offering (19 requests of others).
     - high
     - The tile keeps the bank of its first refusal since its last grant,
       whose element stays in its window until it is granted.
     - bench run ``strided_scatter``
     - passes
   * - D3
     - A channel reported busy whenever it had no credit: with the first 15
       credits kept and each later one returned a cycle after its request,
       a stride-0 load at ``load_busy`` 4 was spaced 8 cycles instead of 5,
       which the bank rule does not allow.
     - high
     - A bank is reported busy for a closure only once it is free while the
       channel has no credit or tag, never while it runs its timer, so a
       credit that comes back before the bank frees finds the waiting
       tile's request on time (row E1).
     - bench run ``strided_scatter`` (one circulating credit at the reset
       timings and at bank timings 9 to 15)
     - passes
   * - D4
     - The count of grants to others ran while a tile was off the channel,
       so a tile coming back was overdue at once and its first refusal held
       the channel. ``gather`` took 2,624 cycles against 2,088.
     - high
     - The count runs while the tile requests the channel or has been
       refused since its last grant. ``gather`` takes 2,116 cycles.
     - bench run ``gather``
     - passes
   * - D5
     - The pick of the tile that keeps a bank lay in the decision loop, from
       the winner registers back to them: 1,523 ps against 1,124 in an
       unsized synthesis of the arbiter alone.
     - high
     - The keeper and its bank are registered, so the decision path gains
       one gate at the bank check.
     - top layout, slack at SS
     - open
   * - D6
     - The tile refuses two lanes, which the requirements accept.
     - medium
     - None. The requirements accept two to four lanes, and the plan takes
       three or four, which keep the issue rate. Two lanes lose a request
       cycle over back-to-back commands.
     - ``make lanes`` (refusal of two and five lanes)
     - accepted
   * - E1
     - Channels with one circulating credit, each returned four cycles after
       its request, at ``store_busy`` 15: their spells without credit were
       shorter than the bank timings and never reported, so a tile whose
       older entries were on two such channels offered them every cycle and
       never its element for a third, which saw 28 requests of others.
     - high
     - A bank that is free while the channel has no credit or tag is
       reported busy from the next cycle until the channel has both again,
       however short the spell.
     - bench run ``credits_tags`` (one circulating credit on two channels,
       two tiles)
     - passes
   * - E2
     - A tile kept bank 0 of channel 0 while its window offered elements of
       two channels short of credit, so the bank stayed kept and idle: no
       request on the channel for 27 cycles at ``load_busy`` 10, with six
       tiles waiting for the bank.
     - high
     - The bank is kept only while its keeper requests the channel or has
       its refused request away; otherwise it is open to every tile.
     - bench run ``credits_tags`` (kept bank at ``load_busy`` 10, 11 and
       12), and with four tiles on banks 1 to 7 (row F1)
     - passes
   * - E3
     - Every channel open and the bank timings at 0, but two channels
       contended by every tile: a tile whose oldest entries were on those
       two offered them in both request registers every cycle, as each
       refused one came back, and its element for a third channel waited
       through 21 requests of others.
     - high
     - The second pick passes over a channel that the tile requested in the
       previous cycle and that refused its last answered request there
       (row F2). The channels come from the request registers and the
       refusals from a register per channel; the pick gains a 16-way OR and
       a selection ahead of its age network.
     - bench run ``credits_tags`` (two contended channels, two tiles), tile
       layout slack at SS
     - passes in the bench; tile layout in the results below
   * - F1
     - A contended kept bank: tiles 4 to 6 on bank 0 of channel 0 took the
       kept bank in turn, each keeper waiting about ``load_busy`` + 1 cycles
       for it, and the pointer stayed ahead of the keeper meanwhile. The
       held tiles were those after the first overdue tile in the order from
       that pointer, so the first eligible tile after the keeper (tile 7)
       won every grant on banks 1 to 7, and tile 0 saw 16 requests of
       others at ``load_busy`` 7 (27 in ``kept_bank_spread`` at 9).
     - high
     - The order of row F3.
     - bench run ``credits_tags`` (the kept bank at ``load_busy`` 9 with
       tiles 1, 3, 4 and 7 on banks 1 to 7, and the sweep with tiles 7, 0,
       1 and 2 on random banks at ``load_busy`` 7 to 9, credits back from
       the 4th to the 11th request on bank 0)
     - passes
   * - F2
     - The second pick of row E3 passed over every channel requested in
       the previous cycle. In a conflict-free unit-stride load a tile's
       block-11 pair lies on the channels of its block-10 pair, so the pick
       went to the tile's block-15 element, whose bank block 10 had just
       taken and which the busy copy did not show yet. The request was
       refused and the load took 17 cycles from 0x12_3456_7880, and up to
       20 from other conflict-free bases (about one in 64).
     - high
     - The window keeps a mark per channel of whether that channel refused
       the tile's last answered request there, cleared while the window is
       empty, and passes over a recently requested channel only when it is
       marked. A channel that grants keeps the age order.
     - bench run ``unit_stride`` (the three bases above and 256 random
       conflict-free ones)
     - passes
   * - F3
     - With the fix of row F1, tiles 4 to 6 still took the kept bank 0 in
       turn while tiles 7, 0, 1 and 2 were on banks 1 to 7 and the keeping
       tile offered two channels short of credit. The keeper was never held
       and won although an overdue tile's request was at the arbiter on a
       free bank, and each keeper's grant restarted the hold order from the
       last winner, so the tiles between the keeper and the overdue tile won
       again. A tile on banks 1 to 7, mostly tile 2, saw 16 to 28 requests
       of others in 1,209 of 28,800
       draws at ``load_busy`` 7 to 12 (banks, the two short channels, the
       keeping tile, the credit return and the round-robin start drawn).
     - high
     - Overdue tiles win ahead of the others. Of those that requested last
       cycle or were refused in the last four cycles, the one with the most
       grants to others is due and wins whenever its request is eligible,
       whoever keeps a bank. The others but the keeper are held while its
       refused request is away, never into a fourth cycle in a row without
       a grant. The counts, the due tile and every tile's rank come from
       registers, so the pick stays as shallow as a plain round robin, and
       the three cycles from pick to grant are unchanged.
     - bench run ``credits_tags`` (``kept_bank_turns``: 144 draws of the
       case, 48 of them over the bound on the fix of row F1, and a strided
       store on channel 0 at ``store_busy`` 3)
     - passes in the bench; top layout in the results below

Results
-------

The statuses above rest on these runs. The bench runs go through the sign-off
command, and the other checks are the project's own.

==========================================  ================================================================
check                                       result
==========================================  ================================================================
bench, twelve runs                          16 of 16 items pass on commit ``7a5ec1e``, through the sign-off
                                            command at both levels (``make ci-function``)
bench figures                               ``unit_stride_cycles`` 16, ``conflict_free_cycles`` 16 (the
                                            example base and 256 random conflict-free bases), ``gather``
                                            2,123 cycles for 16,384 elements, ``narrow4`` 18, ``narrow2``
                                            37, ``narrow1`` 68, ``unaligned4`` 30, ``offset64`` 17,
                                            ``index_buffered`` 17, ``index_stream`` 30, on ``7a5ec1e``
coverage                                    passes on ``7a5ec1e``, lines and branches over 90%
mutants                                     passes on ``7a5ec1e``, 29 of 30 and 20 of 20 caught; the
                                            survivor is listed in the README
``make model``, message model               passes, 1,114,734 states in 26 s (4 threads)
``make model``, pipeline model              passes, 7,039,593 states in 163 s (4 threads)
four-state reset check (Icarus)             passes on ``7a5ec1e`` (CI)
bench rule checks                           round-robin bound: ``kept_bank_turns`` 0 of 144 draws over 15
                                            on ``7a5ec1e``, 48 of 144 on ``0c22754``; no freed bank left
                                            more than three cycles without a request in the kept-bank cases
                                            on either; bank timing exact at every setting
exploratory kept-bank draws                 1,200 draws outside the bench (``load_busy`` 7 to 12, eight
                                            round-robin starts): 0 over the bound (worst 14) and 0 bank
                                            waits over three cycles on ``cc72caf``, 34 and 14 on ``0c22754``
tile layout of the present RTL              run R26c (``make tile`` at ``924c68a``, the same layout as
                                            R26b): SIGNOFF PASS with the bench of ``c6f898b``, setup +5.5 ps
                                            at SS, hold +8.9 ps at FF, routed utilization 57.2%
top layout of the present RTL               run R38 (``cc72caf``) through tree and global route: -8.8 ps
                                            setup and -17.4 ps hold at SS after the tree, -40.2 ps and 479
                                            slew misses at global route with no overflow; detailed route not
                                            finished, no sign-off
==========================================  ================================================================

Each figure names the commit of the RTL it was run on. The model figures come from an earlier run
and were not run again on ``045cd08`` or later; the models do not cover the window's hold-back or
the arbiters' kept turn and due tile (one entry per tile in the pipeline model).

Plan of the vector load/store unit
==================================

The unit ``vlsu`` sits between the issue stage of one vector core and sixteen
memory channels. Vector issue hands it memory commands (unit-stride, strided
or indexed loads and stores of up to 256 elements) and, for indexed commands,
vectors of 32-bit indices. The unit forms the byte address of every element,
hashes it to one of 16 channels and one of 8 banks, and places up to sixteen
requests per cycle, one on each channel. When a channel returns a request's
tracking tag, the unit tells the register file which element of which
register the tag belongs to. What is seen at the ports is in the interface
specification. This document covers how the unit is built, where its parts
stand on the die, how it is clocked and reset, and how its sizes were derived.

The unit is built in ASAP7 for 0.9 GHz (``clk``, 1.111 ns) as eight identical
hardened tiles (``vlsu_tile``) under a top level. The tiles form addresses and
choose which of them to offer. The top accepts commands and indices, owns
every resource that the tiles have in common (channel credits, tracking tags,
bank timers, index buffers) and decides which offers win.

Normal operation
----------------

A unit-stride load shows the normal flow. Vector issue offers the command on
``vi_cmd_*``. The front end takes it into the command table, where it gets a
command slot number (``cid``), and broadcasts it to all eight tiles once each
tile has a free command slot. Tile ``t`` owns the elements ``e`` with
``(e >> 1) & 7 = t``, two of every sixteen. Tile 0, for example, takes
elements 0, 1, 16, 17, 32 and so on. Its lanes form the element addresses, the hash gives each
address a channel and a bank, and the addresses wait in the tile's issue
window. Each cycle the window offers its two oldest ready entries to the
sixteen channel arbiters in the spine. Each arbiter grants one of the offers
that name its channel, and the granted requests leave on the east edge two
cycles after the arbitration.

For the conflict-free load of the interface specification (section
Throughput) every tile offers two elements on two different channels each
cycle, the sixteen offers of a cycle name sixteen different channels, and all
of them are granted, so the load leaves at sixteen requests per cycle. Later,
each channel returns tags in the order it serves its queue. The top reads the
channel's tracking memory at the returned tag and sends the element's register,
element number, command tag, size and offset west to the register file.

Indexed commands differ only in the lanes, which add a scaled index to the
base. Their indices arrive on their own port, wait in the index buffers, and
are read out two per tile per cycle. Stores take the same path under the
ordering rule of section Order, and the completion of a store asks the
register file for the element's data.

Tile
----

A tile holds the following state. Widths are in ``vlsu_pkg`` and in the port
list of ``vlsu_tile``.

=======================  ===========================  ==========================================
state                    size                         purpose
=======================  ===========================  ==========================================
command slots            2                            broadcast commands and their progress
address lanes            ``LANES`` (4 planned)        one element address each per cycle
index queue              8 pairs                      indices for indexed commands, in order
active masks             7 x 37 bits                  the hash in use
ring segment             259 bits on ``ring_clk``     the next masks, shifted in by the ring
issue window             16 entries, age matrix       addresses waiting for a grant
request registers        2                            offers to the arbiters, at the tile edge
busy input register      128 bits                     the bank-busy broadcast, as the tile sees it
=======================  ===========================  ==========================================

Command slots
~~~~~~~~~~~~~

Each slot holds one broadcast command (``tile_command_t``: cid, mode, size,
store flag, element count, base and stride) with a count of the elements that
this tile still has to form and a count of those not yet granted. A command
whose share in this tile is empty still takes a slot and finishes at once. A
slot is freed when every element of its command in this tile has been
granted, and the tile then pulses ``cmd_done``. Slots finish in the order they
were filled. This is how the top knows which command a ``cmd_done`` refers
to, since the pulse carries no cid.

Address lanes
~~~~~~~~~~~~~

Lane ``l`` forms the tile's own elements ``l``, ``l + LANES`` and so on, where
the tile's element ``i`` is element ``16 * (i >> 1) + 2t + (i & 1)`` of the
command. Unit-stride and strided lanes keep a running address and add the
distance to their next element. With four lanes that distance is always 32
elements, and each lane adds a fixed step (32 times the stride, or 32 times
the element size). Indexed lanes add the index, scaled by the element size,
to the base. They take their indices from the index queue, which the top fills two
indices at a time. The lanes form addresses ahead of the picks and stop when
the window has no free entry. Two lanes would be enough for the issue rate,
and the other two keep the window full while entries wait on busy banks.

Bank hash
~~~~~~~~~

Every lane address passes through seven parity trees, one per hash bit, over
``addr[39:3]`` under the active masks (section Bank hash). The channel and bank
are written into the window entry with the address. The masks are programmable,
so every tree has all 37 inputs.

Issue window
~~~~~~~~~~~~

The window holds 16 entries, each with its address, channel, bank, cid and
element number, and an age matrix that records which entry was written first.
An entry is free, waiting or in flight. Each cycle the window picks up to two
of the oldest waiting entries whose bank is not busy in the tile's copy of the
busy bits, marks them in flight and loads them into the request registers.
Section Issue pipeline gives what follows.

Top
---

Front end and command table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command and index ports each enter a two-entry skid buffer, so
``vi_cmd_ready`` and ``vi_idx_ready`` come straight from flops. The command
table has four entries, one per cid. A command takes an entry when it is
accepted and keeps it until all eight tiles have reported it done, because the
crossbar looks up its store flag, size, register and tag by cid until its last
grant. Commands are dispatched in arrival order.

Tile credits and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps a credit count for each tile, two after reset. A broadcast
spends one credit of every tile and each ``cmd_done`` returns one. The oldest
waiting command is dispatched when every tile has a credit, the ordering rule
allows it (section Order) and no settings update is pending. The broadcast
passes through the mid-spine register stage on its way to the eastern tiles.

Index buffers and reader
~~~~~~~~~~~~~~~~~~~~~~~~

Four ``fakeram7_64x256`` memories behind ``vlsu_index_ram`` hold eight index
vectors. The write side and the read side share them under the rule of
section Index buffers. The reader serves the active indexed command, which
holds the oldest unread vector, and reads two words (sixteen indices) per
cycle. It sends each tile its two indices (elements ``16k + 2t`` and
``16k + 2t + 1`` of word pair ``k``) and reads the next pair only while every
tile has room in its index queue, which the tiles report with ``idx_credit``.

Channel arbiters, credits and tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is one arbiter per channel (``vlsu_channel_arbiter``). It decodes the
channel field of all sixteen request registers and grants one requester per
cycle, round-robin, among those that name its channel and whose bank timer has
run out, while it holds a channel credit and a free tracking tag. Each arbiter
keeps eight bank timers, loaded at a grant from ``load_busy`` or
``store_busy`` and counted down every cycle. They keep two requests to one
bank at the spacing given in the interface specification (section Channel
requests).
It also keeps the channel's credit count. The tag free list
(``vlsu_channel_tags``) picks the lowest free tag one cycle ahead, and a grant
only selects between two prepared picks. The channel port keeps an outstanding
bit per tag and drops a response to a tag that is not outstanding.

The arbiter also drives the eight busy bits of its channel. They are
registered there and again at every tile input, which makes them two cycles
late by the time a pick uses them. A bank is therefore reported busy while its timer will still be running
two cycles on, and the arbiter always checks the timer itself.

Staging registers and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen staging registers, one per requester, take the payload (cid, element
number and address) of every valid request in cycle A. In cycle G the crossbar
(``vlsu_channel_crossbar``) selects, for each channel, the staged payload named
by the registered one-hot grant, and looks up the command's store flag, size,
register and tag by cid. The result goes east to the channel port.

Channel ports and tracking memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel port (``vlsu_channel_port``) at the east edge holds the channel
request register, the return register and one ``fakeregfile_32x46`` behind
``vlsu_track_ram``. The granted request is written into the tracking memory
at its tag (the row) in the cycle it enters the request register, with the
fields of ``track_entry_t``. A returned tag is registered at the edge, checked
against the outstanding bits and read from the memory in the next cycle, and
that read frees the tag.

Completion pipeline
~~~~~~~~~~~~~~~~~~~

The tracking row runs west through three registers (``vlsu_completion_pipe``):
one beside the memories, one in the middle of the spine and the output register
at the west edge. With the return register and the memory read that makes five
cycles from ``ch_rsp_valid`` to ``cp_valid``, on the lane of the returning
channel.

Mid-spine register stage
~~~~~~~~~~~~~~~~~~~~~~~~

The command broadcast, the index read-out and the completions each pass one
register in the middle of the spine. Each leg is then a single wire between
registers. The longest is the completions' leg from the middle of the spine
to the west edge, about 300 um or 270 ps of wire, well inside the cycle.

Ring segment and handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own ring segment holds ``load_busy`` and ``store_busy`` and sits
first on the ring after ``ring_si``. The top also holds the ring side of the
update handshake, ``ring_busy``, the qualified shift enable for the tiles
(``ring_shift_en``) and, on the core side, the single apply flop that drives
``cfg_apply`` to every tile (section Configuration ring).

Issue pipeline
--------------

Pick to grant takes three cycles and the request is on the pins in the fourth.

======  =======================================================  ================================================
cycle   tile                                                     spine and east edge
======  =======================================================  ================================================
P       The window picks up to two entries, marks them in
        flight and loads the request registers.
A       The request registers drive ``req_valid`` and ``req``.   Each arbiter decodes the sixteen requests,
                                                                 masks those behind a running bank timer and,
                                                                 with a credit and a free tag, grants one.
                                                                 The grant, tag, timer, credit count and busy
                                                                 bits are registered at the end of A, and each
                                                                 staging register with a valid request takes
                                                                 its payload.
G       ``grant`` arrives. Granted entries are freed and         The crossbar selects each channel's staged
        refused entries return to waiting.                       payload by the registered grant and adds the
                                                                 command fields. The request register and the
                                                                 tracking memory take the request at the end
                                                                 of G.
G+1     A lane can write a freed entry and the window can pick   The request is on ``ch_req_*`` and its tag is
        a refused one.                                           outstanding.
======  =======================================================  ================================================

A tile can therefore offer an entry again one cycle after its refusal. With
two picks per cycle and three cycles in flight, up to six entries are in
flight at a time, and the other ten let the window look past busy banks.

Tile and top interface
----------------------

The port list of ``vlsu_tile`` is fixed, and the widths are there. The table
gives what each group does and when.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - ports
     - direction
     - use
   * - ``tile_id``
     - in
     - tile number, tied at the top
   * - ``cmd_valid``, ``cmd``
     - in
     - command broadcast for one cycle, sent only while the tile has a free slot
   * - ``cmd_done``
     - out
     - one pulse per command, in dispatch order, once all its elements in this tile are granted
   * - ``idx_valid``, ``idx_data``
     - in
     - the tile's two indices of one word pair, in element order
   * - ``idx_credit``
     - out
     - one pulse per freed index-queue entry, at most one per cycle
   * - ``req_valid``, ``req``
     - out
     - the two request registers (``tile_request_t``), driven in cycle A
   * - ``grant``
     - in
     - one bit per request register, in cycle G
   * - ``bank_busy``
     - in
     - the busy broadcast, registered at the pin
   * - ``cfg_apply``
     - in
     - one-cycle pulse on ``clk`` that copies the ring segment into the active masks
   * - ``ring_shift_en``, ``ring_si``, ``ring_so``
     - in, out
     - the ring segment, on ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - in
     - the synchronized resets, used as synchronous resets
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - two core chains and one ring chain

Order
-----

Loads overlap freely. A store is dispatched only into empty tiles, that is
after all eight tiles have reported every earlier command done, and nothing
is dispatched while a store is in the tiles. Together with in-order channel
queues and a hash that changes only while the unit is idle, this keeps
requests to one address in command order at every channel. The cases where the
order is free, and which a check must compare as sets, are listed in the
interface specification (section Order).

Inside the unit two more orders are fixed. A tile reports its commands done in
dispatch order, and the index reader hands vectors to indexed commands in
arrival order.

Bank hash
---------

Hash bit ``h`` is the parity of ``addr[39:3]`` under mask ``h``, with channel
bits first and bank bits after, and the reset masks fold every seventh address
bit (the interface specification, section Bank hash). Under the reset masks
the sixteen 8-byte words of a 128-byte block differ only in address bits 3 to
6, and these enter channel bits 0 to 3 one each. The words therefore reach
sixteen different channels. Address bits 7 to 9 enter the bank bits, which
moves successive blocks to another bank.

As an example take the address 0x12_3456_7880.

==========  ========================  =================  ======
hash bit    address bits folded       their values       result
==========  ========================  =================  ======
channel 0   3, 10, 17, 24, 31, 38     0, 0, 1, 0, 0, 0   1
channel 1   4, 11, 18, 25, 32, 39     0, 1, 1, 0, 0, 0   0
channel 2   5, 12, 19, 26, 33         0, 1, 0, 1, 1      1
channel 3   6, 13, 20, 27, 34         0, 1, 1, 0, 0      0
bank 0      7, 14, 21, 28, 35         1, 1, 0, 1, 0      1
bank 1      8, 15, 22, 29, 36         0, 0, 1, 1, 1      1
bank 2      9, 16, 23, 30, 37         0, 0, 0, 0, 0      0
==========  ========================  =================  ======

The address goes to channel 5, bank 3. A unit-stride load of 8-byte elements
from this base puts elements 0 to 15 on channels 5, 4, 7, 6, 1, 0, 3, 2, 13,
12, 15, 14, 9, 8, 11 and 10, all in bank 3. Its next seven blocks use banks 0,
1, 6, 7, 4, 5 and 2. In this load a channel comes back to a bank only after
eight cycles.

Index buffers
-------------

Word ``w`` of vector slot ``s`` lies in memory ``w mod 4`` at row
``8s + w / 4``. Word 13 of slot 2, for example, is in memory 1, row 19. The reader takes
words ``2k`` and ``2k + 1`` in one cycle, which uses memories 0 and 1 and
memories 2 and 3 in turn. The reader has priority. An arriving word waits in a
write buffer of four words, and each memory takes its oldest waiting word in
any cycle that the reader leaves it free. A reader that needs a word still in
the buffer takes it from there. Every memory is free at least every other
cycle, so both sides run at the full rate together, and in steady streaming
no more than two words wait.

The example has the reader on an older vector, on memories 0 and 1 in even
cycles, while words 0 to 7 of a new vector arrive one per cycle.

======  ===========  ================  ==========================
cycle   reader on    waiting words     written
======  ===========  ================  ==========================
0       0 and 1      0                 none
1       2 and 3      0, 1              0 to memory 0, 1 to memory 1
2       0 and 1      2                 2 to memory 2
3       2 and 3      3                 none
4       0 and 1      3, 4              3 to memory 3
5       2 and 3      4, 5              4 to memory 0, 5 to memory 1
6       0 and 1      6                 6 to memory 2
7       2 and 3      7                 none
======  ===========  ================  ==========================

Configuration ring
------------------

The ring runs from ``ring_si`` through the top's segment and then through
tiles 0 to 7 in turn to ``ring_so``, which gives the bit layout of the
interface specification (section Configuration ring). The tiles of the north
row are 0 to 3 from west to east and those of the south row 4 to 7 from east
to west. Each hop is then one short wire across a 10 um channel, and the ring
turns across the spine at the east end.

An update is a four-phase handshake between a request flag on ``ring_clk`` and
an acknowledge flag on ``clk``, each seen by the other side through a
``vlsu_sync``. The request is set by the ``ring_clk`` edge that takes
``ring_update`` while ``ring_busy`` is low. The core side, seeing it, holds
dispatch and waits until the unit is idle (no command in the tiles and every
tag back in its free list). The apply flop then pulses ``cfg_apply``, and the
top and all eight tiles copy the ring into their active settings at the same
``clk`` edge. The core raises the acknowledge. The ring side, seeing it, clears
the request, the core then clears the acknowledge, and ``ring_busy`` falls once
the ring side sees the acknowledge low. ``ring_busy`` is high whenever the
request or the acknowledge as seen on the ring side is high, which keeps the
ring still while the core copies it.

The diagram shows an update of an idle unit, one character per nanosecond.

.. code-block:: text

                          0       1       2       3       4       5       6       7
    ring_clk edge         |       |       |       |       |       |       |       |
    ring_update       _____/‾‾‾‾‾‾‾\________________________________________________________
    request           _____________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\________________________________
    cfg_apply         _________________/\___________________________________________________
    acknowledge       __________________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\_____________________________
    acknowledge seen  _____________________________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\________________
    ring_busy         _____________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\________

Edge 1 takes the update. The core sees the request about two ``clk`` cycles
later, applies and acknowledges within the same ``ring_clk`` cycle. The
acknowledge is seen on the ring side after edge 3, the request clears at edge
4, and the acknowledge is seen low after edge 6. A busy unit stretches the time
between the request and ``cfg_apply`` by its wait for idle. Because the flags
are levels, a copy that is repeated after a reset applies the same settings
again and does no harm.

Resets
------

Each domain has a ``vlsu_reset_sync`` (asynchronous assertion, release at the
second clock edge, bypassed by ``scan_mode``), and each domain also sees the
other's reset through one.

=========================  ============  ===============  =====================================================
synchronizer               clock         reset pin        drives
=========================  ============  ===============  =====================================================
core reset                 ``clk``       ``rst_n``        every ``clk`` flop of the top, and the tiles' ``rst_n``
ring reset                 ``ring_clk``  ``ring_rst_n``   the ring segments, the ring-side flags and
                                                          ``ring_shift_en``
ring reset seen by core    ``clk``       ``ring_rst_n``   the core-side flags and the pending update
core reset seen by ring    ``ring_clk``  ``rst_n``        ``ring_busy``
=========================  ============  ===============  =====================================================

Every flop that needs a reset value takes it synchronously, because the kit's
scan flops have no asynchronous reset, and every clock-gated group with reset
values has the reset in its gate enable. The port behaviour during and after
each reset is given in the interface specification (section Resets). Inside
the unit it works as follows.

A core reset empties the command table, the tile slots, windows and index
queues, the staging and channel registers and the completion pipeline. Credits
return to 16, all tags to the free lists and all outstanding bits clear. The
active settings take their reset values. The ring side sees the core reset and
holds ``ring_busy`` high, and no new update can start. An update whose request was
already set stays set, because the ring is not reset. After release the core
side sees that request through its synchronizer, which starts from zero, and
the front end holds dispatch until the synchronizer has had time to show it.
The update is then applied before the first command.

A ring reset clears the ring's flags at its first ``ring_clk`` edge and the
ring data two ``ring_clk`` cycles after it asserts. The core side sees the
ring reset at once, clears its acknowledge and drops a pending update that it
has not yet applied. A copy whose apply has fired finishes within a few ``clk`` cycles,
well inside those two ring cycles, and it copies the old data whole. The
active settings keep their values either way and core traffic goes on.

Both resets together do both of the above. No update is applied because the
request is cleared, and the settings come back at their reset values.

The minimum lengths in the interface specification follow from this. The ring
side must see a core reset for one edge to raise ``ring_busy`` and two more
to flush its acknowledge synchronizer, and the core reset's minimum of 32
``clk`` cycles (35.6 ns) spans at least four ``ring_clk`` edges. A ring reset
must last past the delayed clear of the ring data and one edge more, which its
minimum of four ``ring_clk`` cycles covers. After release the synchronizer
lets go at the second edge and the port logic leaves reset at the third, so
honouring the inputs without a ready from the fourth edge leaves one edge of
margin.

Clocking
--------

============  ======================  =========  =====================================================
clock         period in ``func``      ``shift``  clocks
============  ======================  =========  =====================================================
``clk``       1.111 ns                10.0 ns    everything but the ring
``ring_clk``  8.0 ns, asynchronous    10.0 ns    the ring segments and the ring side of the handshake
============  ======================  =========  =====================================================

The top's ``clk`` tree reaches the eight tile clock pins and its own spine,
west-head and east-end registers. The request and grant paths run from a tile
register to a spine register and back within one cycle, so the tree balances
the tiles' insertion delay, taken from the tile abstract, against the spine
registers. ``ring_clk`` drives only a few hundred flops per tile and is slow,
so its tree is small and is not balanced against ``clk``.

Apart from the resets, which enter each domain through the synchronizers of
section Resets, only two signals cross between the clocks, the request and the
acknowledge, each through a ``vlsu_sync``. The copy of the ring into the active
settings also crosses, from ``ring_clk`` flops into ``clk`` flops, but the ring
is held still by ``ring_busy`` while it happens. That path is therefore given a
maximum delay of one ``clk`` period instead of a timing check between the
clocks.

Register groups that share an enable (window entries, lane registers, command
slots and the command table, setting copies, staging registers, completion
stages) are clock gated through ``vlsu_clock_gate``, which wraps the kit's
ICG cell. Its test enable is ``scan_en``, which opens every gate during shift.

Scan is inserted after synthesis by swapping each flop for a scan flop and
stitching the chains by location. In ``shift`` both clocks run at 100 MHz from
the tester, ``scan_en`` is high, and ``scan_mode`` makes both reset
synchronizers pass their reset pins through. Each tile has two core chains and
one ring chain. The top strings the sixteen tile core chains and its own
``clk`` flops into its six core chains and the tile ring chains and its own
ring flops into its two ring chains. No chain crosses between the clocks.

Floorplan
---------

The tile is one hardened block, placed eight times unchanged. Its signals use
M1 to M6. The arbiter, busy, command and index pins stand on the south long
edge on M5 and the ring pins on the short edges on M4. The tile grid has M1
and M2 rails and M5 and M6 straps, with its supply pins on M6.

At the top the tiles stand in two rows of four, 10 um apart, with the spine
between the rows. The north row is placed R0, so its pin edge faces south onto
the spine. The south row is placed R180, so its pins face north and its ring
pins swap ends. The top routes signals on M1 to M7. Over a tile it has only
M7, which is vertical, so every horizontal top wire runs in the spine.

- The west head, west of the tile rows and the full height of the die, holds
  the command and index front end, the completion output registers and the four
  index buffers, two in each of its north and south corners with their pin
  edges facing the index logic between them.
- The middle of the spine holds the sixteen arbiters, the staging registers,
  the crossbar and the mid-spine register stage, at most about 210 um from the
  farthest tile pin.
- The east end holds the channel ports and the sixteen tracking memories in
  two rows of eight along the band's north and south edges, east of the tile
  rows.

The top grid has M1 and M2 rails, M5 and M6 straps in the spine, M7 straps over
everything, and M8 and M9 straps for power only, with M9 landing the bumps.
The crossbar sits under the densest straps, and the M7 strap pitch over it is
chosen from the IR map and the global-route congestion together.

Derived sizes and margins
-------------------------

Tile outline
~~~~~~~~~~~~

The outline is sized so that the routed tile, with scan, repair and clock tree,
sits at 58% utilization. We take the synthesized cell area ``A``, add 25% for
scan, repair and tree, and divide by 0.58. At 2:1 the width is
``sqrt(2 * 1.25 * A / 0.58) = 2.08 * sqrt(A)``. The flow has not yet given a
synthesized area, and the figures below are the plan's estimate.

====================================  =============
step                                  value
====================================  =============
instances (requirements' estimate)    22,000
synthesized area, plan's estimate     2,110 um2
plus 25%                              2,640 um2
divided by 0.58                       4,550 um2
2:1 outline                           95 x 48 um
====================================  =============

The estimate assumes about 0.096 um2 per instance. The first placement with
scan confirms the outline, and the utilization script checks it on the routed
tile.

The south edge carries all but the four ring pins, 424 pins on 95 um. M5 has a
pitch of 0.048 um, so the edge has about 1,980 tracks, and after 2 um at each
corner and between pin groups each pin still has four of them.

Top outline
~~~~~~~~~~~

The top is built around the tile outline and the two memory outlines. With
the plan's tile estimate it comes to about 604 x 178 um (0.108 mm2).

=============  ==============================================================  ========
part           made of                                                         um
=============  ==============================================================  ========
height         two tile rows, the spine band and a 1.08 um inset at each edge  178
west head      two index buffers (33.25 um each) facing each other across a     96
               16 um logic channel, plus edge space and one tile gap
tile rows      four tiles and three 10 um gaps                                 410
east end       one tile gap, eight tracking memories (6.08 um each) with       99
               4.3 um gaps, and 8.6 um for the channel registers
=============  ==============================================================  ========

Each index buffer pair takes one corner of the head, and the front end sits in
the channel between them and in the band's height between the pairs. The
tracking memories stand east of the tile rows, just outside the band's north
and south edges, and no macro stands in the band.

Spine band
~~~~~~~~~~

The busiest cut across the spine is at the east face of the arbiter and
crossbar block. West of it run the requests of the western tiles, which end at
the arbiters. East of it the crossbar's outputs run to the channel ports
alongside the requests of the eastern tiles.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12 12

   * - group at the east face
     - wires
     - count
     - total
   * - requests of the four eastern tiles (57 bits and valid)
     - 58
     - 8
     - 464
   * - grants to them
     - 1
     - 8
     - 8
   * - bank-busy broadcast
     - 1
     - 128
     - 128
   * - command broadcast (95 bits and valid)
     - 96
     - 1
     - 96
   * - command done of the four eastern tiles
     - 1
     - 4
     - 4
   * - index pairs of the four eastern tiles (two indices, two valid bits, credit)
     - 67
     - 4
     - 268
   * - crossbar outputs (48-bit request, valid, element, register, command tag)
     - 70
     - 16
     - 1,120
   * - completions (valid, store, register, element, tag, size, offset)
     - 28
     - 16
     - 448
   * - settings apply, ring shift, resets and scan
     -
     -
     - 30
   * - total
     -
     -
     - 2,566

The west face carries about 1,450 wires, because the crossbar outputs are
absent there.

The horizontal layers give these tracks, from the pitches in ASAP7's
technology LEF.

=====  =========  ==============
layer  pitch      tracks per um
=====  =========  ==============
M2     0.036 um   27.8
M4     0.048 um   20.8
M6     0.064 um   15.6
sum               64.2
=====  =========  ==============

We plan on 55% of these for through wires (35 per um). The rest goes to the M2
rails (one track in every 0.27 um row), the M6 straps and the local nets of the
arbiters and crossbar, which stand in the band. The east face then needs
2,566 / 35 = 73 um of band. In the 80 um band the through wires use 91% of
the planned tracks. The margin is thin. If the global route overflows at that
cut, the crossbar can send the cid instead of the store flag, size, register
and tag, and the east end can look them up in its own copy of the four command
entries, which takes 224 wires off the cut.

Tile port budgets
~~~~~~~~~~~~~~~~~

The request leaves a tile register, crosses up to about 210 um to the
arbiters and must be decided within the same cycle, and the grant comes back
the same distance in the next. A buffered M4 or M6 wire at SS (BUFx4 every
150 um, 0.18 fF/um and about 16 ohm/um) costs about 0.9 ps/um, so 210 um costs
about 190 ps. A flop's clock to output at SS is about 100 ps, and the pin
driver adds about 40 ps.

=============================================================  ============  ============
share of the 1,111 ps cycle                                    request (A)   grant (G)
=============================================================  ============  ============
setup uncertainty                                              30            30
sending register to its pin                                    140           140
210 um of buffered wire                                        190           190
arbiter decision (A) or window update (G), with setup          751           751
=============================================================  ============  ============

The 751 ps also carry the 5% derate of the whole path, about 55 ps. The tile's
SDC therefore gives ``req_valid`` and ``req`` an output delay of 941 ps, and
``grant`` an input delay of 330 ps. ``bank_busy`` takes the grant's input
delay and is registered at the pin. The command, index, done and credit pins
connect to registers in the head or the middle of the spine, at most about
250 um away, and their outside share is 140 + 225 = 365 ps. The flat timing
of the whole block is the check on these budgets.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the gather's power, and the drops of the
two levels add. The top grid carries the current of all eight tiles and its
own from the bumps down to the tile pins, so it takes the larger share.

=====  ==============================  =============================  =====================
level  share at 1.25 x gather power    limit at the gather's power    that limit at 0.7 V
=====  ==============================  =============================  =====================
tile   1.0%                            0.8%                           5.6 mV
top    2.0%                            1.6%                           11.2 mV
=====  ==============================  =============================  =====================

Signoff measures the drop at the workload's own power, and a static drop
scales with the current. Its limits are therefore the shares divided by
1.25. The
tile's share is checked in every tile instance, and the grid is sized from the
tile instance with the highest power.

Supply current
~~~~~~~~~~~~~~

=====================================================  =============
item                                                   value
=====================================================  =============
gather power, estimate                                 about 100 mW
of which memories (4 x 3 mW and 16 x 1 mW)             28 mW
1.25 times that power                                  125 mW
current per rail at 0.7 V                              about 180 mA
bumps on the 50 um array over 0.108 mm2                about 43
current per bump, with about 21 per rail               about 9 mA
=====================================================  =============

The logic's share of the power is an estimate until the gather run gives its
activity.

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
``vi_cmd_*``. The front end queues it, gives it a command slot number
(``cid``), and broadcasts it to all eight tiles once each tile has room for
it. Tile ``t`` owns the elements ``e`` with ``(e >> 1) & 7 = t``, two of every
sixteen. Tile 0, for example, takes elements 0, 1, 16, 17, 32 and so on. Its
lanes form the element addresses, the hash gives each address a channel and a
bank, and the addresses wait in the tile's issue window. Each cycle the window
offers up to two ready entries on different channels to the sixteen channel
arbiters in the spine. Each arbiter grants one of the offers that name its
channel, and the granted requests leave on the east edge two cycles after the
arbitration.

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

In an idle unit a unit-stride or strided command taken at the pins in cycle 0
places its first request on ``ch_req_*`` in cycle 12, as the table shows. An
indexed command whose index vector is already held places it in cycle 15 or
16, because its indices come through the index reader.

======  ==========================================================
cycle   register at the end of the cycle
======  ==========================================================
0       skid buffer at the west edge
1       command queue
2       broadcast register (dispatch)
3       mid-spine register, and the command table entry at its cid
4 to 9  tile stages I, S, X, L, W and P (section Tile pipeline)
10      winner and grant registers of the arbiters (cycle A)
11      channel request register and tracking memory (cycle G)
======  ==========================================================

Tile
----

A tile holds the following state. Widths are in ``vlsu_pkg`` and in the port
list of ``vlsu_tile``.

=======================  ===========================  ==========================================
state                    size                         purpose
=======================  ===========================  ==========================================
input registers          command, index pair, busy    everything that arrives from the spine
command slots            2                            broadcast commands and their progress
group register           ``LANES`` operands           the next group of elements, ready for the lanes
address lanes            ``LANES`` (4)                one element address each per cycle
index queue              8 pairs                      indices for indexed commands, in order
active masks             7 x 37 bits                  the hash in use
ring segment             259 bits on ``ring_clk``     the next masks, shifted in by the ring
issue window             16 entries, age matrix       addresses waiting for a grant
request registers        2                            offers to the arbiters, at the tile edge
=======================  ===========================  ==========================================

Tile pipeline
~~~~~~~~~~~~~

A command passes six tile stages before its first request leaves. Each stage
ends in the register named in the table.

=====  ====================  =================================================================
stage  register              what happens
=====  ====================  =================================================================
I      input register        the broadcast is registered at the tile pins
S      command slot          the slot takes the command with this tile's element count and its
                             offset from the base (``2 * tile_id`` strides)
X      group register        the oldest slot with elements left forms a group of ``LANES``
                             elements, with the origin, one operand per lane and, for an
                             indexed command, its indices from the index queue
L      lane registers        each lane adds its operand to its running address or the origin
W      window entries        the hash folds each lane address and every lane writes its own
                             window entry
P      request registers     the window picks up to two entries
=====  ====================  =================================================================

The request is at the arbiters in the cycle after P, which is cycle A of the
issue pipeline. A group moves on only when every lane has a free entry, so a
full window stalls stages X to W together.

Command slots
~~~~~~~~~~~~~

Each slot holds one broadcast command (``tile_command_t``: cid, mode, size,
store flag, element count, base and stride) with the count of this tile's
elements that are still to be formed. A command whose share in this tile is
empty still takes a slot and finishes at once. A slot is done when its last
group has formed and none of its elements is left in the group register, the
lanes or the window, so every one of them has been granted. The tile then
pulses ``cmd_done`` and frees the slot. Slots finish in the order they were
filled. This is how the top knows which command a ``cmd_done`` refers to,
since the pulse carries no cid.

Address lanes
~~~~~~~~~~~~~

Lane ``l`` forms the tile's own elements ``l``, ``l + LANES`` and so on, where
the tile's element ``i`` is element ``16 * (i >> 1) + 2t + (i & 1)`` of the
command. Unit-stride and strided lanes keep a running address. The group
register prepares each lane's operand in stage X, which is the lane's offset
from the origin in the first group and a fixed step after that. With four
lanes the step is always 32 elements (32 times the stride, or 32 times the
element size). With two or three lanes it is 16 or 32 elements, and one stride
is added or taken away where the distance is 17 or 31. Indexed lanes add the
index, scaled by the element size, to the base. They take their indices from
the index queue, which the top fills two indices at a time.

The tile has three or four lanes, and it stops elaboration at any other
count. A group never spans two commands, so a command whose last group holds
a single element spends a lane cycle on it. With two lanes that cycle costs
the window one of its two requests when the next command follows at once,
and two lanes would fall short of 16 requests a cycle. Three and four lanes
form more elements a cycle than the window issues, which keeps it full over
such groups and while entries wait on busy banks (``make lanes`` runs the
bench at three lanes and checks that two and five are refused).

Bank hash
~~~~~~~~~

Every lane address passes through seven parity trees, one per hash bit, over
``addr[39:3]`` under the active masks (section Bank hash), in stage W. The
masks are programmable, so every tree has all 37 inputs. The masks copy the
ring segment in the cycle after ``cfg_apply``, because the tile registers that
pulse at its pin.

Issue window
~~~~~~~~~~~~

The window holds 16 entries and an age matrix that records which entry was
written first. Entry ``i`` is written only by lane ``i mod LANES``, into the
lowest free entry of that lane, so no entry needs a lane multiplexer. A group
is written whole or not at all. Each entry keeps its address, cid, element
number, and its channel and bank one-hot, which turns the busy lookup into a
short AND-OR.

An entry is free, ready or in flight. Each cycle the window picks the oldest
ready entry whose bank is free in the tile's copy of the busy bits, and for
its second request register the oldest such entry on another channel. When
every ready entry shares the first pick's channel there is no second pick,
because that channel grants only one of them. An entry refused on a channel
that other tiles keep winning comes back to be offered again, so the age
order alone would let a few such channels fill both request registers while
the tile's element for a third channel waits, and the round robin of
section Channel arbiters, credits and tags would never see the tile there.
The window therefore keeps a mark per channel, set when the channel refuses
the tile's request in its grant cycle and cleared when it grants one, and
the second pick passes over a channel that the tile requested in the
previous cycle and that is marked, where another candidate is left. A
channel that grants keeps the age order. That matters in a conflict-free
unit-stride load, where a tile's pair of block 11 lies on the channels of
its pair of block 10: passing over those channels would send the second
pick to the tile's element of block 15, whose bank block 10 took a cycle
before and which the busy copy does not show yet. The marks clear while
the window is empty, so none is left from an earlier command. The
preference comes from the request registers' channel fields and the
marks, so the pick gains only a 16-way OR and a selection after the busy
lookup. A picked entry is in flight while it stands in its request register
and during the grant cycle after it. Section Issue pipeline gives what
follows.

Top
---

Command front end and command table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command port enters a two-entry skid buffer, so ``vi_cmd_ready`` comes
straight from a flop, and then a four-entry queue. Dispatch takes the head of
the queue into the broadcast register, and the mid-spine stage registers the
broadcast on its way to the tiles. As it passes, the mid-spine stage writes
the command's store flag, size, register and tag into the command table, at
the entry of its cid. The crossbar reads them there by cid. Cids go round
0 to 3, and a tile holds at most two commands, so an entry is rewritten only
after its earlier command has left every tile. Commands are dispatched in
arrival order.

Tile credits and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch counts the commands held by each tile, up to two. A broadcast adds one
to every count and each ``cmd_done`` takes one away. The head of the queue is
dispatched when every tile has room, the ordering rule allows it (section
Order) and no settings update is pending. The unit counts as idle for an
update when every count is zero, every tag is in its free list and no request
waits at the arbiters.

Index buffers and reader
~~~~~~~~~~~~~~~~~~~~~~~~

Four ``fakeram7_64x256`` memories behind ``vlsu_index_ram`` hold eight index
vectors. An arriving word goes straight into the write buffer, which has one
entry for each memory, and ``vi_idx_ready`` is a flop that is low while the
entry of the next word or all eight vector slots are full. The write side and the read side share the memories under the
rule of section Index buffers.

The reader serves indexed commands in dispatch order and reads two words
(sixteen indices) per cycle. Word ``2k`` feeds tiles 0 to 3 and word
``2k + 1`` tiles 4 to 7, two indices each, and the reader goes on only while
every tile has a credit for its index queue, which the tiles return with
``idx_credit``. The read path has an address stage that drives the memories, a
data stage in which the memories and the write-buffer bypass answer, the row
registers beside the memories, the mid-spine register and the tile's input
register, after which the pair enters the tile's index queue.

Channel arbiters, credits and tags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There is one arbiter per channel (``vlsu_channel_arbiter``). The spine decodes
the channel field of each of the sixteen requests once, into a one-hot
select, so every arbiter gets only its own bit of every request, together with
the request's bank (one-hot) and its store flag from the command table. A
requester is eligible when it names the channel and its bank is free, and the
channel holds a credit and a free tracking tag. One eligible requester wins,
round-robin over the tiles that have an eligible request, so a busy bank never
blocks the channel. The round robin is over tiles rather than requesters
because a tile may offer an element on either of its two request registers.
The winner is registered at the end of cycle A, and so is the grant to its
tile.

A refused request is away from the arbiter for two cycles on its way back
to its window (section Issue pipeline), and for three when its own bank
claim made the busy report show the bank busy there. Its element stays in
the window until it is granted. A plain round robin can pass such a tile
again and again: while its request is away, while it waits out the spacing
of a bank that another tile took, and while it offers a bank that another
tile is taking. Each arbiter therefore counts, for each tile, the grants to
other tiles while the tile requests the channel or has been refused since
its own last grant, and keeps the bank of the tile's first refusal since
then. The first refused tile in round-robin order that has seen five grants
to others keeps that bank from the next cycle until it wins. While it
requests the channel or has its refused request on the way back, no other
tile's request for the bank is eligible. In a cycle in which it does
neither, because its window offers other channels, the bank is open to
every tile, so a kept bank never leaves the channel idle. The round-robin
pointer stays ahead of the keeper, so every tile before it wins once at
most before its turn.

A tile that has seen seven grants to others is overdue, and an eligible
overdue tile wins ahead of the others, in round-robin order among the
overdue ones. Of the overdue tiles that requested last cycle or were
refused in the last four cycles, the one with the most grants to others is
due, the lowest number on a tie. A grant to a third tile adds one to the
count of every waiting tile, so the largest count belongs to the tile that
began to wait first, and a keeper's grant does not move it. The due tile
wins whenever its request is eligible. While its refused request is away
and it does not request, every other tile waits, except the keeper, which
may hold the bank that the due tile waits for. A hold never makes a fourth
cycle in a row without a grant, so the channel waits for a refused request
three cycles at most. For example, with tiles 4, 5 and 6 keeping bank 0 in
turn at ``load_busy`` 7, each for about eight cycles, a tile on bank 5
that has seen seven grants wins as soon as its request comes back, ahead
of the keeper and of the tiles between the keeper and it.

The counts, the keeper, its bank and the due tile all come from registers,
and so does each tile's rank against every other: the due tile first, then
the overdue tiles, then the rest, each group in round-robin order from the
pointer. A tile wins when its request is ready and no ready tile ranks
above it, which is as shallow as a plain round robin. The pick is formed
with and without the hold, and the hold, which depends on whether the due
tile requests in the cycle, selects between the two, so the decision path
gains only the bank check's gate and that selection.

Nothing else is updated in cycle A. The eight bank timers, the credit count,
the tag free list (``vlsu_channel_tags``) and the round-robin pointer follow
the registered winner one cycle later, in G. Each of their terms in the
decision looks ahead over that winner. The bank of last cycle's winner counts
as busy, one credit fewer is free, and the free list has prepared its next tag
both with and without last cycle's grant and selects by the registered grant.
The decision is therefore exact, and the request path ends at the winner
registers. The top's placement run R6 found the credit and tag updates at the
end of its worst paths, which is why they moved out of cycle A.

A timer is loaded in G with the ``load_busy`` or ``store_busy`` setting minus
one and counts down to zero, which gives the bank spacing of the interface
specification (section Channel requests), counted from the grant in A. A
released tag can be granted again in the next cycle. The channel port keeps an
outstanding bit per tag and drops a response to a tag that is not outstanding.

Busy report
~~~~~~~~~~~

Each arbiter registers the eight busy bits of its channel, and every tile
registers the 128 bits again at its input. A pick therefore acts on a view
that is three cycles older than the arbitration its request meets. A bank is
reported busy while its timer would still be running when such a pick
arrives. The timer does not yet show the grant of the present cycle, so every
bank named by an eligible requester is also reported busy for one cycle,
unless its setting is too short to matter by then. That covers the winner
exactly and delays the other requesters' picks of that bank by one cycle at
most. A bank that is free, or becomes free, in a cycle in which the channel
has no credit or no free tracking tag is reported busy from the next cycle
until the channel has both again, however short the spell, so that the
windows offer elements of other channels instead of offering the refused
ones again and again. A bank still running its timer is not reported for
the closure: the bank rule binds only in a bank's first free cycle, and a
credit that comes back before then finds the waiting tile's request on
time. After a closure the channel's elements are offered again about three
cycles after a credit or tag comes back. The arbiter still checks the exact timer,
credit and tag itself, so the report only decides how early a tile offers an
entry.

Staging registers and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen staging registers, one per requester, take the payload (cid, element
number and address) of every valid request in cycle A. In cycle G the
crossbar (``vlsu_channel_crossbar``) selects, for each channel, the staged
payload named by the registered winner, and looks up the command's store
flag, size, register and tag by cid. The result goes east to the channel port
with the tag that the free list prepared. Each arbiter registers the bank and
store flag of its own winner beside the winner register, so that neither the
staging registers nor the crossbar and the command table lie in the loop from
the winner registers back into the next decision. The staging registers sit
behind clock gates a spine's width from the arbiters.

Channel ports and tracking memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel port (``vlsu_channel_port``) at the east edge holds the channel
request register, the return register and one ``fakeregfile_32x46`` behind
``vlsu_track_ram``. The granted request is written into the tracking memory
at its tag (the row) in the cycle it enters the request register, with the
fields of ``track_entry_t``, and the tag is outstanding from the cycle the
request is on the pins. A returned tag is registered at the edge and read
from the memory in the next cycle. The read is made for every returned tag,
so that the memory's read enable comes straight from the return register,
and the same cycle's check against the outstanding bits decides whether the
read frees the tag and goes on to the completion pipeline.

Completion pipeline
~~~~~~~~~~~~~~~~~~~

A response on ``ch_rsp_*`` in cycle 0 is registered at the edge, checked and
read in cycle 1, and the tracking row then runs west through three registers
(``vlsu_completion_pipe``), one beside the memories, one in the middle of the
spine and the output register at the west edge. The completion is on ``cp_*``
in cycle 5, on the lane of the returning channel.

Mid-spine register stage
~~~~~~~~~~~~~~~~~~~~~~~~

The command broadcast with the command table, the index pairs, the tiles'
``cmd_done`` and ``idx_credit``, and the completions each pass one register
in the middle of the spine. Each leg is then a single wire between registers,
and no leg is longer than about 330 um on the die of section Floorplan.

Ring segment and handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own ring segment holds ``load_busy`` and ``store_busy`` and sits
first on the ring after ``ring_si``. The top also holds both sides of the
update handshake, ``ring_busy``, the qualified shift enable for the tiles
(``ring_shift_en``) and the flop that drives ``cfg_apply`` to every tile
(section Configuration ring).

Issue pipeline
--------------

Pick to grant takes three cycles and the request is on the pins in the fourth.

======  =======================================================  ================================================
cycle   tile                                                     spine and east edge
======  =======================================================  ================================================
P       The window picks up to two entries, marks them in
        flight and loads the request registers.
A       The request registers drive ``req_valid`` and ``req``.   Each arbiter takes its own bit of every decoded
                                                                 request and grants one eligible requester. The
                                                                 winner with its bank and store flag, the grant
                                                                 and the busy report are registered at the end
                                                                 of A, and each staging register with a valid
                                                                 request takes its payload.
G       ``grant`` arrives. Granted entries are freed and         Timers, credits, free list and round-robin
        refused entries return to ready.                         pointer follow the registered winner. The
                                                                 crossbar selects each channel's staged payload
                                                                 and adds the command fields and the tag. The
                                                                 request register and the tracking memory take
                                                                 the request at the end of G.
G+1     A lane can write a freed entry and the window can pick   The request is on ``ch_req_*`` and its tag is
        a refused one.                                           outstanding.
======  =======================================================  ================================================

A tile can therefore offer an entry again one cycle after its refusal. With
two picks per cycle and two cycles in flight, at most four entries are in
flight at a time, and the other twelve let the window look past busy banks.

The busy report shows a grant only to picks from the third cycle after it
(section Busy report), so the window covers the first two itself. While an
entry is in flight, the other entries of its channel and bank are held back
in the cycle in which it stands in its request register when the bank timing
is 1 or more, and in its grant cycle too when the timing is 2 or more,
because the arbiter would refuse them. The pick then goes to an entry that
can be granted, and no refused entry comes back ahead of one that could have
gone. The timing that applies is that of the last command the tile took,
since a store enters only an empty tile.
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
     - command broadcast (``tile_command_t``) for one cycle, sent only while
       the tile has a free slot, with base 39:0, stride 79:40 (used only in
       strided mode), last 87:80, size 89:88, mode 91:90, store 92 and
       cid 94:93
   * - ``cmd_done``
     - out
     - one pulse per command, in dispatch order, once all its elements in this tile are granted
   * - ``idx_valid``, ``idx_data``
     - in
     - the tile's two indices of one word pair, in element order. The second
       is valid only together with the first. A pair may arrive before or
       after the broadcast of its command.
   * - ``idx_credit``
     - out
     - one pulse per freed index-queue entry, at most one per cycle
   * - ``req_valid``, ``req``
     - out
     - the two request registers (``tile_request_t``), driven in cycle A, each
       with addr 39:0, elem 47:40, cid 49:48, bank 52:50 and channel 56:53
   * - ``grant``
     - in
     - one bit per request register, in cycle G
   * - ``bank_busy``
     - in
     - the busy broadcast, registered at the pin, in which bit 8c + b is bank b
       of channel c
   * - ``load_busy``, ``store_busy``
     - in
     - the top's active bank timings, which the window uses to hold back an
       entry whose bank an entry in flight may take (section Issue pipeline)
   * - ``cfg_apply``
     - in
     - one-cycle pulse on ``clk``, registered at the pin, after which the masks copy the ring segment
   * - ``ring_shift_en``, ``ring_si``, ``ring_so``
     - in, out
     - the ring segment, on ``ring_clk``
   * - ``rst_n``, ``ring_rst_n``
     - in
     - the distributed core reset and the delayed ring reset (section Resets),
       used as synchronous resets. ``rst_n`` is held low for at least 32
       ``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk``
       cycles.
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
1, 6, 7, 4, 5 and 2. Blocks 10 and 15 both use bank 1, so in this load a
channel comes back to a bank after five cycles at the least, which the reset
``load_busy`` of 4 still allows.

Index buffers
-------------

Word ``w`` of vector slot ``s`` lies in memory ``w mod 4`` at row
``8s + w / 4``. Word 13 of slot 2, for example, is in memory 1, row 19. The reader takes
words ``2k`` and ``2k + 1`` in one cycle, which uses memories 0 and 1 and
memories 2 and 3 in turn. The reader has priority. An arriving word waits in
the write-buffer entry of its memory (entry ``w mod 4``), and each memory takes
its waiting word in any cycle that the reader leaves it free. A reader that
needs a word still in the buffer takes it from there. Every memory is free at
least every other cycle, so both sides run at the full rate together, and in
steady streaming no more than two words wait. A vector whose length is not a
multiple of four words can hold the first word of the next vector back by one
or two cycles, while that word's entry still waits for its memory.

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
tag back in its free list). The apply flop then pulses ``cfg_apply``. The top
copies the bank timing at the edge that ends the pulse, and the eight tiles,
which register the pulse, copy their masks together one cycle later. The core
raises the acknowledge at the edge of the tiles' copy and holds dispatch until
then.
The ring side, seeing the acknowledge, clears the request, the core then
clears the acknowledge, and ``ring_busy`` falls once the ring side sees the
acknowledge low. ``ring_busy`` is high while the request or the acknowledge
as seen on the ring side is high, and while either domain is in reset, which
keeps the ring still while the core copies it.

The diagram shows an update of an idle unit, one character per nanosecond.

.. code-block:: text

                          0       1       2       3       4       5       6       7
    ring_clk edge         |       |       |       |       |       |       |       |
    ring_update       _____/‾‾‾‾‾‾‾\________________________________________________________
    request           _____________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\________________________________
    cfg_apply         _________________/\___________________________________________________
    acknowledge       __________________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\_____________________________
    acknowledge seen  _____________________________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\________________
    ring_busy         _____________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\________________

Edge 1 takes the update. The core sees the request about two ``clk`` cycles
later and applies and acknowledges within the same ``ring_clk`` cycle. The
acknowledge is seen on the ring side after edge 3, the request clears at edge
4, and the acknowledge is seen low after edge 6, when ``ring_busy`` falls. A
busy unit stretches the time between the request and ``cfg_apply`` by its
wait for idle. The ring keeps its contents after an update, so the controller
can apply the same settings again with ``ring_update`` alone.

Resets
------

Each domain has a ``vlsu_reset_sync`` (asynchronous assertion, release at the
second clock edge, bypassed by ``scan_mode``), and the ring side also sees the
core reset through a ``vlsu_sync``.

============================  ============  ===================  ===================================================
synchronizer                  clock         input                drives
============================  ============  ===================  ===================================================
core reset                    ``clk``       ``rst_n``            the readies at once, and through one register stage
                                                                 every ``clk`` flop of the top and the tiles
ring reset                    ``ring_clk``  ``ring_rst_n``       the handshake flags and ``ring_busy`` at once, and
                                                                 through two more flops the ring data of the top
                                                                 and the tiles
core reset seen by the ring   ``ring_clk``  distributed core     ``ring_busy``, and the clear of the update request
                                            reset
============================  ============  ===================  ===================================================

Every flop that needs a reset value takes it synchronously, because the kit's
scan flops have no asynchronous reset, and every clock-gated group with reset
values has the reset in its gate enable. The port behaviour during and after
each reset is given in the interface specification (section Resets). Inside
the unit it works as follows.

A core reset empties the command queue and table, the tile slots, windows and
index queues, the staging and channel registers and the completion pipeline.
Credits return to 16, all tags to the free lists and all outstanding bits
clear, and the active settings take their reset values. The ring side sees the
core reset through its synchronizer, raises ``ring_busy`` and clears the
update request, and the reset itself clears the acknowledge. An update in
progress is therefore cancelled in whatever phase it is, and the settings after
any core reset are the reset values. The ring is not reset, so the controller
restores its settings with ``ring_update`` alone once ``ring_busy`` is low.

The request synchronizer on the core side has no reset of its own. The
minimum core reset length lets the cleared request reach it before the core
leaves reset, so the core never acts on a request that the reset cancelled.
The pipeline model of the Protocol models document (section Decisions) shows
why the length must cover four ``ring_clk`` edges and not three.

A ring reset clears the handshake flags at its first ``ring_clk`` edge and
raises ``ring_busy`` at once. The ring data is cleared two ``ring_clk`` edges
after the flags. The core side sees the request fall through its synchronizer.
If ``cfg_apply`` has not fired by then it does not fire, and if it has, the
top and the tiles finish their copies on the old ring data before it is
cleared. After the request falls the core can still see it for up to two
``clk`` periods and raise ``cfg_apply``, the top copies one cycle later and
the tiles one more, about five ``clk`` periods in all plus the later arrival
of ``clk`` at the tiles. The ring reset synchronizer's output falls
asynchronously, so the request flop and the first flop of the data delay can
take it on different ``ring_clk`` edges, and the data can clear one
``ring_clk`` period after the request falls. A ``ring_clk`` period must
therefore span at least six ``clk`` periods, and the rated clocks give 7.2.
The active settings keep their values either way and core traffic goes on.
Both resets together do both of the above, and the settings come back at their
reset values.

After release, the core reset synchronizer lets go at the second ``clk``
edge and the distributed reset at the third, so the return registers first
sample ``ch_rsp_*`` and ``ch_credit`` at the fourth. On the ring side the
flags leave reset at the second ``ring_clk`` edge and the ring data at the
fourth, so ``ring_shift`` and ``ring_update`` are honoured from the fifth, as
the interface specification states.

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
registers. The tile's own tree, built in the tile's run R12, has an insertion
delay of 217 to 254 ps at the slow corner. The top builds its tree on the
tile's views from the tile's tree stage, with that delay estimated on
placement parasitics, so that it need not wait for the tile's route, and
its post-route ECO times it against the routed tile's views.

The die is a strip 660 um long with the clock pin at the middle of its south
edge, so the top's own sinks are split by quarters of the die's length. Four
clock taps stand in the middle of the spine, one at the centre of each
quarter, and every sink of ``clk`` other than the tiles (registers, clock
gates and memory clock buffers) is moved onto the tap of its quarter before
the tree is built. The builder then makes one tree for each tap within its
quarter, and a tree from the clock pin to the four taps and the eight tiles,
in which it balances the taps' subtrees against each other and against the
tiles' insertion delay. Without the taps the builder split the registers into
halves of equal count rather than equal area, hung east-end leaves on branches
near the die's middle and buffered those wires after balancing, so that the
east end's port registers came up to 159 ps after the mean (the top's run
R21). With the taps, in run R22, the port registers lie within 51.7 ps of the
mean of all registers at the slow corner with placement parasitics after the
tree, against a limit of 5% of the period (55.6 ps).

Each memory has a clock buffer of its own beside its clock pins, placed ahead
of the tree builder, which then balances the buffer's input like a clock
gate's. The builder puts the clock gates and these buffers on the macro tree
of their tap, clustered four at most within 40 um, and balances each gate's
input with the registers, so gated registers come one gate and its subtree
after that point. After the tree each memory clock buffer takes its clock
from the tree node about 80 ps earlier, so the memories are clocked ahead of
their registers. Every memory input has a 50 ps hold check, and clocked one
buffer after their registers the index buffers needed over a thousand delay
cells in their channels (run R22). The read side keeps its hold, because a
memory's clock to output is 218 ps.

The channel arbiters are clocked late by useful skew. Their requests come
from the tiles' request registers, which are clocked about 100 ps after the
top's registers, and the decision fills the cycle, while its results reach
the tiles with over 500 ps to spare and the channel ports with about 250 ps.
After the tree, each arbiter's winner, winner bank, store flag and busy
report registers move onto a subtree of their own: a chain of two clock
buffers from the net above one of their leaf buffers, then a leaf buffer for
each cluster of up to ten registers. The sixteen grant registers, which
follow the OR over the channels, get a chain of five. That puts an arbiter
about 80 to 95 ps and the grants about 150 to 170 ps late at the slow
corner. The turn, valid and tag registers keep their clock, since the counts
and the free lists follow them within the cycle. Chains built before the
tree buy nothing, because the builder balances every leaf below them with
the other registers (run R35).

``ring_clk`` drives only a few hundred flops per tile and is slow, so its tree
is small and is not balanced against ``clk``.

Apart from the resets, only the request and the acknowledge cross between the
clocks, each through a ``vlsu_sync``. The copy of the ring into the active
settings also crosses, from ``ring_clk`` flops into ``clk`` flops, but the ring
is held still by ``ring_busy`` while it happens. That path is therefore given a
maximum delay of one ``clk`` period instead of a timing check between the
clocks.

Register groups that share an enable (window entries, lane and group
registers, command slots, the command queue and table, setting copies, staging
registers, completion stages) are clock gated through ``vlsu_clock_gate``,
which wraps the kit's ICG cell. Its test enable is ``scan_en``, which opens
every gate during shift.

Scan is inserted after synthesis by swapping each flop for a scan flop and
stitching the chains by location. In ``shift`` both clocks run at 100 MHz from
the tester, ``scan_en`` is high, and ``scan_mode`` makes both reset
synchronizers pass their reset pins through. Each tile has two core chains and
one ring chain (1,555, 1,555 and 259 flops in the tile's run R6). The top
strings the sixteen tile core chains and its own ``clk`` flops into its six
core chains and the tile ring chains and its own ring flops into its two ring
chains. No chain crosses between the clocks.

Floorplan
---------

The tile is one hardened block, placed eight times unchanged. Its outline is
106.38 x 53.19 um (2:1). Its rows stand one site in from the west and east
edges, one row in from the north edge and two rows in from the south edge
(1,968 sites by 194 rows, 5,566 um2), and its signals use M1 to M6. The first outline, 109.08 x 54.54 um, held the tile up to RTL freeze
(section Tile outline). All pins but the four ring pins stand on the south long edge on M5, at a
pitch of 0.192 um (four M5 tracks), in three groups. The ring pins
(``ring_si``, ``ring_clk`` and ``ring_rst_n`` west, ``ring_so`` east) are on
the short edges on M4.

=============  ==========================================  ================
group          pins                                        south edge, um
=============  ==========================================  ================
command        command, index pairs, ``cmd_done``,         1.98 to 33.3
               ``idx_credit``
issue          requests, grants, busy, with ``clk`` at     35.5 to 82.7
               59.1 um
control        settings apply, ring shift enable,          104.6 to 106.9
               ``rst_n``, tile number, scan
=============  ==========================================  ================

The positions are those of the tile's run R6 on the first outline; the pin
script places the same groups on the new one by the same rules. The tile grid has M1 and M2
rails, VDD and VSS straps on M5 every 2.7 um and on M6 every 10.8 um, and its
supply pins on M6.

At the top the tiles stand in two rows of four, 9.97 um apart, with an
80.19 um spine band between the rows. Each tile's origin lies on the top's
M4 and M5 track grid (0.048 um pitch), so that all its pins stand on top
tracks: off that grid the router found no access point for one pin of each
tile. The north row's origin is on the grid. The R180 copies of the south
row mirror their pins about the tile's width and height, so the south row's
origin lies past the grid by what the tile's size leaves over a whole
number of tracks: 0.012 um in x and 0.018 um in y for the 106.38 x 53.19 um
tile (0.012 um in y alone for the first outline). The north row is placed R0, so its pin
edge faces south onto the spine. The south row is placed R180, so its pins
face north and its ring pins swap ends. The top routes signals on M1 to M7.
Over a tile it has only M7, which is vertical, so every horizontal top wire
runs in the spine.

- The west head, west of the tile rows and the full height of the die, holds
  the command and index front end, the completion output registers and the four
  index buffers, two in each of its north and south corners with their pin
  edges facing across a 16.04 um channel for the index logic.
- The middle of the spine holds the sixteen arbiters, the staging registers,
  the crossbar and the mid-spine register stage.
- The east end holds the channel ports and the sixteen tracking memories in
  two rows of eight just outside the band's north and south edges, pins west,
  east of the tile rows. The memories stand 10.8 um apart, one pair of the
  grid's M7 straps, so that each pin edge keeps 2.24 um from the nearest M7
  strap, and the 4.72 um gaps between them carry no rows: each gap is the
  only way out for the pins of the memory east of it. Every memory sits on
  the M4 and M5 track grid, as the tiles do.

The west edge carries the vector issue, ring, reset and test pins on M4,
three tracks apart, and the completion pins on M6. The east edge carries the
896 channel pins on M4, two tracks apart, channel 0 at the north, so that the
column is 86 um tall and ends beside the 80 um spine band rather than beside
the tracking memories. ``clk`` enters from the south edge on M5, in the
channel between the two middle tiles of the south row. The pins are placed
fixed, because the flow's pin placer moves every pin that is not.

The die is 649.89 x 188.73 um with the tile of the second outline, which is
the floorplan script's figure (section Top outline); it was 660.69 x
191.43 um with the first. The top's runs so far, R2 to R8, used a
placeholder tile of 95.04 x 48.06 um and a die of 604.53 x 178.47 um, and the
figures that the top's sections quote from them refer to that die.

The top grid, as built in the top's run R2, is as follows.

======  ==========================================================================
layer   straps
======  ==========================================================================
M1, M2  rails
M5, M6  0.12 um and 0.288 um, a pair every 5.4 um over the standard cells
M5      every 2.16 um over the memories, connected to their M4 pins
M7      0.544 um, a pair every 10.8 um over the whole die, reaching the tiles' M6
M8      1.6 um, a pair every 12.5 um
M9      1.6 um, a VDD and a VSS strap 8 um apart under each bump column
======  ==========================================================================

The bumps stand on a 50 um array centred on the die, VDD and VSS alternating.
Run R2 placed 12 x 4 bumps, 24 VDD and 24 VSS, and gave signoff 96 feed points
per rail on the M9 straps under the bumps. The same rule gives 13 x 4 bumps
(26 per rail) on the 660.69 um die of RTL freeze and on the 649.89 um die of
the second tile outline. The crossbar
sits under the densest straps, and the M7 strap pitch over it is chosen from
the IR map and the global-route congestion together.

Derived sizes and margins
-------------------------

Figures from the flows are named by their run, the tile's and the top's runs
being numbered apart. Every timing or power figure that passes through a
memory rests on typical-only SRAM models and is an estimate.

Tile outline
~~~~~~~~~~~~

The outline is sized so that the routed tile, with scan, repair and clock tree,
sits at 58% utilization. The first outline took the largest synthesized cell
area, added 25% for scan, repair and tree, and divided by 0.58.

==================================================  =========================
step                                                value
==================================================  =========================
largest synthesized area, ``LANES`` = 4 (run R3)    2,592 um2
plus 25%                                            3,240 um2
divided by 0.58                                     5,586 um2
core on the site and row grid                       106.92 x 52.38 um, 5,600 um2
outline with a 1.08 um inset                        109.08 x 54.54 um
==================================================  =========================

The synthesized area moved between 2,381 and 2,592 um2 while the RTL
settled, so we sized from the largest. The routed tile came out smaller than
that estimate.

==============================================  ==========================
tile run                                        result
==============================================  ==========================
R9, synthesis of the final RTL                  2,497.0 um2
R8, placement with scan                         50.0% utilization
R13, global route after clock tree and repair   3,103.7 um2, 55.4%
==============================================  ==========================

The routed tile of the first outline (run R14, signed off at RTL freeze)
held 3,103 um2 of cells and taps in its 5,600 um2 core, 55.4%, so the 25%
was too much. The second outline is sized from that routed area, and the
specification's goal holds its die to at most 5,700 um2.

==================================================  =========================
step                                                value
==================================================  =========================
routed cells and taps, first outline                3,103 um2
divided by 0.58                                     5,350 um2
2:1 core inside a 1.08 um inset, on the row grid    104.22 x 51.03 um, 5,318 um2
outline (1,970 sites by 197 rows)                   106.38 x 53.19 um, 5,658 um2
the same area in the new core                       58.3%
==================================================  =========================

The next 2:1 outline on the row grid, 106.92 x 53.46 um, is 5,716 um2, over
the goal. The floorplan check holds the routed tile to 57% to 59%.

The issue window's hold-back and second pick brought the routed tile to
3,182 um2 of cells and taps, 59.8% of the 5,318 um2 core above. The
outline stays at the goal, and the rows fill it but for one site at the
west and east edges, which keeps the M1 and M2 rails off the die edge, one
row at the north edge, and two rows at the south edge, which leave 0.33 um
between the ends of the M5 straps and those of the south edge's M5 pins
for the pins' vias and M4 jogs.

==================================================  =========================
step                                                value
==================================================  =========================
core, 1,968 sites by 194 rows                       106.27 x 52.38 um, 5,566 um2
routed cells and taps, run R26b                     3,182 um2, 57.2%
==================================================  =========================

The 424 pins of the south edge take 81.4 um of the 106.38 um at four M5 tracks each,
with 2 um clear at each corner and between the groups.

Lanes and cell counts
~~~~~~~~~~~~~~~~~~~~~

The tile's run R9 synthesized each lane count on one RTL.

=======  ======  ========  =====
LANES    cells   area um2  flops
=======  ======  ========  =====
2        14,301  2,126.9   3,241
3        17,685  2,504.7   3,374
4        17,433  2,497.0   3,439
=======  ======  ========  =====

Four lanes come nearest the requirements' estimate of 22,000 instances per
tile (18,385 once placed with taps, port buffers and repair, before the clock
tree), and three lanes are no smaller, so ``LANES`` is 4. The top's run R1
synthesized 68,334 cells of the top's own, against the requirements' estimate
of 18,000, and after its synthesis settings were fixed run R9 gave 57,563,
counted by block in the record of that run. The top's own logic is about
three times the estimate (sixteen 16-way arbiters with timers and tag lists,
the crossbar, the index front end and the completion pipeline, and an
inverter behind each scan register, whose flops have only QN), while each
tile came in under its estimate, so the whole unit stays near 194,000
instances. The planned size of the top is corrected to 57,600 cells, and no
logic is added or removed for size.

Top outline
~~~~~~~~~~~

The floorplan script builds the die from the tile and memory outlines. With
the tile of the second outline it comes to 649.89 x 188.73 um (0.1227 mm2),
inside the specification's goal of at most 126,500 um2, which is the
660.69 x 191.43 um outline of RTL freeze.

=============  ==============================================================  ========
part           made of                                                         um
=============  ==============================================================  ========
height         two tile rows, the spine band (80.19 um, 297 rows) and a        188.73
               1.08 um inset at each edge
west head      3.24 um of edge space, two index buffers (33.25 um each)         95.80
               facing each other across a 16.04 um channel, one tile gap
tile rows      four tiles and three 9.99 um gaps (9.97 um as placed on         455.49
               the track grid)
east end       one tile gap, eight tracking memories (6.08 um each) with        98.60
               4.72 um gaps, 5.83 um for the channel registers, the inset
=============  ==============================================================  ========

Each index buffer pair takes one corner of the head, and the front end sits in
the channel between them and in the band's height between the pairs. No macro
stands in the band.

Spine band
~~~~~~~~~~

We planned the band from the busiest cut, at the east face of the arbiter and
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

M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks per um (pitches of 0.036,
0.048 and 0.064 um in ASAP7's technology LEF), 64.2 in all. We planned on 55%
of them for through wires, 35 per um, which puts the 2,566 wires in 73 um of
an 80 um band.

The top's run R7 routed the placement of its run R6 globally on the
placeholder die and measured every cut. Each cut has 4,542 free horizontal
tracks once the supply wires are taken out (M2 1,782, M4 1,671 and M6 1,089),
56.6 per um.

=============  ==============================  =============  ==========================
cut at x, um   position on that die            nets crossing  route guides, % of tracks
=============  ==============================  =============  ==========================
90.8           west head                       832            19.4
195.8          between tile columns 0 and 1    1,376          30.0
300.9          between tile columns 1 and 2    2,359          70.6
405.9          between tile columns 2 and 3    3,027          79.7
510.9          east end                        1,070          24.2
=============  ==============================  =============  ==========================

The busiest cut carries 3,027 nets against 4,542 free tracks, more than the
2,566 planned. Its 3,619 route guides are about 106% of the router's derated
capacity, and the route overflowed. The excess comes from the channel output
and index input registers, which were placed near the middle of the spine, so
their port nets run along it to the edges. Placement regions that hold these
registers to their edges are the fix now being run. If the cut is still too
full after that, the crossbar can send the cid instead of the store flag,
size, register and tag, and the east end can look them up in its own copy of
the four command entries, which takes 224 wires off the cut.

Tile port budgets
~~~~~~~~~~~~~~~~~

A request leaves a tile register, crosses up to about 210 um to the
arbiters and must be decided and registered within the same cycle. The grant
comes back from a register over the same distance in the next cycle. We take
about 250 ps for 210 um of buffered wire at the slow corner. Every other
signal between a tile and the top runs from a register to a register at most
about 250 um away. The tile's SDC gives the outside share of each cycle, and
what is left inside, after the 30 ps setup uncertainty, is shown beside it.

=============================  =========  ========  =====================================================
tile pins                      outside    inside    the outside share covers
=============================  =========  ========  =====================================================
``req_valid``, ``req`` (out)   800 ps     281 ps    250 ps of wire and about 550 ps of channel decode,
                                                    bank check, round robin and winner register
``grant`` (in)                 350 ps     731 ps    about 100 ps from the grant register and 250 ps of
                                                    wire
``bank_busy``, ``cmd*``,       700 ps     381 ps    a register and up to 250 um of wire, with room for
``idx*``, ``cfg_apply`` (in)                        the busy broadcast's fanout to eight tiles
``cmd_done``, ``idx_credit``   700 ps     381 ps    the same path in the other direction
(out)
=============================  =========  ========  =====================================================

The 281 ps inside the tile hold the request register's clock to output (117.8
ps at the slow corner in the abstract of the tile's run R6) and its pin
wire. The reset, tile number and scan pins get half a cycle on each side, and
the ring pins half a ``ring_clk`` cycle. The flat timing of the whole block
is the check on these budgets. Note that the top's run
R6, on the earlier arbiter and the placeholder die, measured 457 ps of wire
and buffers from the north-west tile to the arbiters, well over the 250 ps
taken here.

For hold, the grants, busy bits, command, index and settings inputs assume
25 ps outside, in both modes. Each leaves a top register, whose fastest
clock-to-output at FF (SLVT, least load, with the early derate) is 23.5 ps.
With 0 ps there, the tile's own hold repair put two delay cells behind every
command pin, and the far tiles' setup paths, whose spine wire already
covers the hold, paid for them: the command broadcast into ``g_tile[4]`` was
the top's worst setup path in every round up to R30. The top's hold check
reads the tile's table views and repairs any input whose wire falls short.
The reset, tile number and scan inputs keep 0 ps, since the scan chains
cross between tiles and the top with no logic between.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the gather's power, and the drops of the
two levels add. The top grid carries the current of all eight tiles and its
own from the bumps down to the tile pins, so it takes the larger share.

=====  ==============================  =============================  =====================
level  share at 1.25 x gather power    limit at the gather's power    that limit at 0.7 V
=====  ==============================  =============================  =====================
tile   0.5%                            0.4%                           2.8 mV
top    2.5%                            2.0%                           14.0 mV
=====  ==============================  =============================  =====================

The first split was 1.0% in the tile and 2.0% in the top. The routed tile
dropped 0.15% at the gather power (0.18% at 1.25 times), while the top with
each memory at its stated power read 2.0% at 1.25 times at the tracking
memories, so the split moved to 0.5% and 2.5%, which still adds to 3%.

Signoff measures the drop at the workload's own power, and a static drop
scales with the current. Its limits are therefore the shares divided by
1.25. The tile's share is checked in every tile instance, and the grid is
sized from the tile instance with the highest power.

Two static-drop estimates have been made outside signoff, with OpenROAD's
PSM on placed databases. Both are estimates, because the activity is assumed
and the top's rests on typical-only SRAM models.

=====  ========  ==============================================  =================================================
level  run       conditions                                      worst drop
=====  ========  ==============================================  =================================================
tile   R7        input activity 0.2, M5 straps every 2.7 um      2.38 mV at 8.5 mW, about 0.55% at the estimated
                                                                 1.25 times the tile's power
top    R8        placeholder die, typical libraries, 1.25 times  3.07% on VDD and 3.62% on VSS, at the tracking
                 the memories' power, PSM's own bump model       memories
=====  ========  ==============================================  =================================================

The tile's M5 pitch went from 5.4 to 2.7 um on the strength of R7, because
the rails and their via stacks to M5 carry most of the drop. In the top the
cells and tiles stay within about 0.7%, and the worst nodes sit at the
tracking memories, which reach the grid through only two or three of the
2.16 um M5 straps. A denser M5 grid over those memories is the next step and
has not been run.

Supply current
~~~~~~~~~~~~~~

=====================================================  =============
item                                                   value
=====================================================  =============
gather power, estimate                                 about 100 mW
of which memories (4 x 3 mW and 16 x 1 mW)             28 mW
1.25 times that power                                  125 mW
current per rail at 0.7 V                              about 180 mA
bumps per rail on the 649.89 x 188.73 um die           26
current per bump                                       about 7 mA
=====================================================  =============

The memories' power is the specification's: 3 mW for each index buffer and
1 mW for each tracking memory in all. The kit's views give 2.60 mW and
4.99 mW of clock-pin power under the gather workload (the top's run R29c),
and signoff adds each memory's configured figure to that, so the top's
sign-off configuration states +0.40 mW and -3.99 mW, which bring each
memory to its stated power. The logic's share of the power is an estimate until the gather run gives its
activity. The top's run R8 assumed 147 mW in all, 127 mW of it in the top's
own cells with the clock power of ideal clocks, so the estimate above may be
low.

RTL freeze
----------

The RTL of both levels is frozen at commit ``f1b06be``. The tile's RTL has
not changed since commit ``93efb3a``. The top's last change (commit
``f1b06be``) stops the index buffer's address and data stages from
registering bit 0 of the row mask, which holds in every row; the routed top
of runs R25 and R26 comes from the RTL before it, and sign-off's ``rtl`` and
``equiv`` checks prove that netlist equal to the frozen RTL in functional
mode. Every run of the bench passes on it, its coverage is over 90% of
lines and branches, and the two mutants that survive at the top cannot be
reached by a legal input (README, "What is closed and what is open"). Any
later change to ``rtl/`` needs a reason from a report, a review finding or
a failing test, and runs the whole flow of the level again.

One change followed, to the tile. Its issue window loaded each entry's
element number as the group number plus the entry's lane, and at ``LANES`` =
4 the lane's low bits made four of those registers hold a constant 1 (bit 1
of entries 3, 7, 11 and 15, each driven by a tie cell in the synthesized
netlist). The entries now hold the group number and add the lane after the
register, so synthesis folds the constant bits into logic and the four
registers go (3,431 flops against 3,439). The function is unchanged, and
the bench passes on it. Every tile instance is rebuilt with the second
outline anyway.

A second change followed, to both levels, for two rules of the interface
specification (section Channel requests) that the bench did not test and
that failed at the ports: a waiting tile's bank was taken again a cycle
late at bank timings 2 and 3, and a tile with one or two elements for a
channel could wait for 21 requests of other tiles. The window holds back an
entry whose channel and bank are in flight (section Issue pipeline) and
takes the bank timings on two new inputs, and the arbiters keep a waiting
tile's turn (section Channel arbiters, credits and tags). The pipeline and
its stated figures are unchanged, the design review records the change's
findings as rows C1 to C4, and the bench checks both rules at every bank
timing. Both levels are laid out again from synthesis.

A third change followed, to the arbiters and to the tile's parameter check,
for the round-robin bound in cases that the bench did not test and for the
issue rate at two lanes. A tile whose oldest entries were on channels
without credit never offered its element for another channel, and at bank
timings 3 to 6 a tile's count of grants to others started again while it
waited out a bank's spacing. The arbiters now report a channel without
credit as busy, count a tile's wait until its grant and keep the bank of
the first waiting tile (sections Busy report and Channel arbiters, credits
and tags), and the tile takes three or four lanes (section Address lanes).
The pipeline and its stated figures are unchanged, the design review records
the change's findings as rows D1 to D6, and the bench checks the bound from
the rule's text in both cases and in a random sweep on one channel at every
bank timing.

A fourth change, to the arbiters and the window, covers channels that are
short of credits or tags in short spells, a kept bank whose keeper offers
other channels, and a window whose oldest entries are on channels that
other tiles keep winning. The arbiters report each bank that is free while
the channel is closed (section Busy report) and keep a bank only while its
keeper requests the channel or has its refused request away (section
Channel arbiters, credits and tags), and the window's second pick
passes over a channel that the tile requested in the previous cycle and
that refused it (section Issue window). The pipeline and its stated
figures are unchanged, the design review records the cases as rows E1 to
E3, F1 and F2, and the bench checks each of them.

A fifth change, to the arbiters alone, covers a bank that several tiles
keep in turn while other tiles wait on the other banks. Overdue tiles win
ahead of the rest, the one that has waited longest is due and wins
whenever its request is eligible, and every tile's rank comes from
registers (section Channel arbiters, credits and tags). The pipeline and
its stated figures are unchanged, the design review records the case as
row F3, and the bench checks it in 144 draws.

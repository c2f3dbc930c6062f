Interface of the vector load/store unit
========================================

The unit ``vlsu`` takes memory commands and index vectors from vector issue,
turns every element into a channel request, and turns every returned tag into a
completion for the register file. This document gives what can be seen at the
ports, fully enough to verify from. All core-side ports are synchronous to the
rising edge of ``clk``; the ring ports are synchronous to ``ring_clk``.

Ports
-----

=====================  =====  =========  ===============================================
port                   dir    width      meaning
=====================  =====  =========  ===============================================
``clk``                in     1          core clock, 1.111 ns
``rst_n``              in     1          core reset, active low, asynchronous assertion
``ring_clk``           in     1          ring clock, 8.0 ns, asynchronous to ``clk``
``ring_rst_n``         in     1          ring reset, active low, asynchronous assertion
``vi_cmd_valid``       in     1          command offered
``vi_cmd_data``        in     128        command word
``vi_cmd_ready``       out    1          command taken when valid and ready
``vi_idx_valid``       in     1          index word offered
``vi_idx_last``        in     1          word ends its index vector
``vi_idx_data``        in     256        eight 32-bit indices
``vi_idx_ready``       out    1          index word taken when valid and ready
``cp_valid``           out    16         completion on lane c
``cp_store``           out    16         the completion belongs to a store
``cp_vreg``            out    16 x 5     register of the element
``cp_elem``            out    16 x 8     element number within the command
``cp_tag``             out    16 x 8     command tag
``cp_size``            out    16 x 2     element size code
``cp_offset``          out    16 x 3     byte offset of the element in its 8-byte word
``ch_req_valid``       out    16         request on channel c
``ch_req_data``        out    16 x 48    request word
``ch_rsp_valid``       in     16         tag returned on channel c
``ch_rsp_tag``         in     16 x 5     returned tracking tag
``ch_credit``          in     16         one request-queue credit returned
``ring_si``            in     1          ring serial data in
``ring_shift``         in     1          shift the ring by one place
``ring_update``        in     1          apply the ring's contents
``ring_so``            out    1          ring serial data out
``ring_busy``          out    1          ring may not shift or update
``scan_en``            in     1          scan shift enable
``scan_mode``          in     1          test mode, bypasses the reset synchronizers
``scan_in``            in     8          scan chain inputs
``scan_out``           out    8          scan chain outputs
=====================  =====  =========  ===============================================

Lane ``c`` of a per-channel bus occupies bits ``[W*c +: W]``. An offer on
``vi_cmd_*`` or ``vi_idx_*`` may be withdrawn before it is taken.

Command word
------------

=========  ==========  =====================================================
bits       field       meaning
=========  ==========  =====================================================
39:0       base        byte address of element 0
79:40      stride      signed byte distance between elements (strided mode)
87:80      last        number of elements minus one (1 to 256 elements)
89:88      size        element size code: 1, 2, 4 or 8 bytes for 0 to 3
91:90      mode        0 unit-stride, 1 strided, 2 indexed, 3 treated as 0
92         store       1 for a store, 0 for a load
97:93      vreg        destination or source register
105:98     tag         command tag, returned with every completion
127:106    reserved    ignored
=========  ==========  =====================================================

Element ``e`` (0 to ``last``) has the byte address, taken modulo 2^40:

========== ==========================================================
mode       address of element e
========== ==========================================================
unit       base + e * 2^size
strided    base + e * stride
indexed    base + index(e) * 2^size, with index(e) unsigned
========== ==========================================================

Elements should be naturally aligned. An element that is not is issued once
with its own byte address, to the channel and bank of the 8-byte word that
holds its first byte. Bytes past that word are not requested, and the
channel controller treats such an element as a program error.

Index vectors
-------------

An index vector is a sequence of index words on ``vi_idx_*``. Word ``w``
holds indices ``8w`` to ``8w+7``; index ``8w+j`` is in bits ``[32*j +: 32]``.
A vector ends at the word with ``vi_idx_last`` set or at its 32nd word,
whichever comes first. The unit holds up to eight vectors, and
``vi_idx_ready`` is low while all eight slots are taken.

Indexed commands take vectors in arrival order, one vector each, and a
command may start on a vector that is still arriving. Element ``e`` uses
index ``e`` of the vector. A vector shorter than its command supplies index
zero for each element beyond its end. Indices beyond ``last`` are discarded,
and the slot is freed once the command has read its last word.

The command and index ports do not wait on each other: each port's ready
depends only on its own queue.

Bank hash
---------

Each request goes to one of 16 channels and one of 8 banks. Hash output bit
``h`` (channel bits 0 to 3 for ``h`` = 0 to 3, bank bits 0 to 2 for
``h`` = 4 to 6) is the parity of ``addr[39:3] & mask[h]``. The seven 37-bit
masks are settings (see the configuration ring). After a core reset, mask
``h`` has bit ``k`` set where ``k`` = ``h`` + 7m, so channel bit ``i`` folds
address bits 3+i, 10+i, 17+i and so on, and bank bit ``j`` folds 7+j, 14+j
and so on. Under the reset masks the sixteen 8-byte words of any 128-byte
aligned block go to sixteen different channels, and successive blocks from
a base aligned to 2 KB rotate through the eight banks of each channel.

Channel requests
----------------

=========  ==========  ========================================
bits       field       meaning
=========  ==========  ========================================
39:0       addr        byte address of the element
44:40      tag         tracking tag, 0 to 31
46:45      size        element size code
47         store       1 for a store
=========  ==========  ========================================

A request is placed on channel ``c`` only while the unit holds a credit for
that channel. The unit holds 16 credits per channel after a core reset,
spends one per request, and gains one for each cycle with ``ch_credit[c]``
high. The controller must not return more credits than it has taken.

Each channel has 32 tracking tags. A tag is outstanding from its request
until its response has been read, and a request never carries an
outstanding tag. A response (``ch_rsp_valid[c]`` with ``ch_rsp_tag``) to a
tag that is not outstanding on that channel is dropped: it makes no
completion and frees nothing. Credits and responses are independent: a
response may come before or after its request's credit. Tags may return in
any order.

A bank stays busy for ``load_busy`` cycles after the cycle in which a load
to it is granted, and for ``store_busy`` cycles after a store (the
bank-timing settings, 4 and 6 after a core reset). Two requests on one
channel to the same bank are therefore at least ``load_busy + 1`` cycles
apart after a load and ``store_busy + 1`` after a store. A setting of 0
leaves only the limit of one request per channel per cycle.

A tile that is already waiting for a busy bank offers its request in time
for the first cycle in which the bank is free. With no other request for
that bank in between, its request therefore follows the first exactly
``load_busy + 1`` or ``store_busy + 1`` cycles later. Two cases are
excepted, because a tile makes at most two requests a cycle and a channel
grants one: more than two of one tile's elements ready in the same cycle,
among them those whose banks become free then (the window offers the two
that section Issue window of the plan ranks first), and another tile winning the channel in that cycle or the
channel waiting for another tile's refused request, which the round robin
below allows.

Each channel grants its requesters round-robin: while a tile holds an
element for that channel in its window whose bank is free, at most 15
requests of other tiles are placed on the channel between two of its
requests. To keep that bound, a channel may leave up to three cycles in a
row without a request while the tile that has waited longest of those that
have already seen seven requests of others has its refused request on the
way back to its window.

Completions
-----------

Every response accepted on channel ``c`` gives exactly one completion on
lane ``c``, with the register, element, command tag, size code, byte offset
(``addr[2:0]``) and store flag of its request, a fixed number of cycles
later. The lanes have no back-pressure.

For a load the completion tells the register file that the channel
controller writes element ``cp_elem`` of register ``cp_vreg``, already
aligned to the element's low bits. For a store the returned tag asks for the
data: the completion with ``cp_store`` set is a read of element ``cp_elem``
of register ``cp_vreg``, which the register file sends to channel ``c``. The
tag is free for a new request once its completion leaves, so the channel
controller matches store data to its stores in the order in which it
returned their tags. Vector issue must not let a later instruction write a
store's source register until every completion of that store has been seen.

Order
-----

Loads overlap freely. A store is dispatched to the tiles only after every
element of all earlier commands has been granted, and a command that
follows a store waits until every element of the store has been granted.
Since the hash changes only while the unit is idle and a channel controller
serves its queue in order, requests to one address reach memory in command
order, except as noted below.

The order is free in these cases, and a check must compare them as sets:

* requests of one command, across channels and within a channel;
* requests of two loads, which can interleave on a channel;
* two elements of one command on the same address, whose requests may be
  placed in either order;
* completions on different lanes, and completions on one lane relative to
  the requests, which follow the responses.

Throughput
----------

Element ``e`` belongs to tile ``(e >> 1) & 7``. The unit places up to
sixteen requests per cycle. A conflict-free load, of 256 8-byte elements in
unit-stride mode from a base aligned to 2 KB under the reset masks,
issues in 16 cycles from its first request to its last. Narrower elements
share an 8-byte word and its bank with a neighbour, so such loads are not
conflict-free.

Configuration ring
------------------

The ring is one shift register ``R[2079:0]`` on ``ring_clk``. On each
``ring_clk`` edge with ``ring_shift`` high and ``ring_busy`` low,
``R <= {R[2078:0], ring_si}``. ``ring_so`` is ``R[2079]``. To load a value
``V``, the controller presents ``V[2079]`` first and ``V[0]`` last.

=====================  ======================================
bits of R              setting
=====================  ======================================
3:0                    ``load_busy``, bank busy cycles after a load
7:4                    ``store_busy``, bank busy cycles after a store
8+259t+37h +: 37       mask ``h`` of tile ``t``
=====================  ======================================

Every tile must get the same masks. The masks are kept per tile because
each tile hashes its own addresses.

A ``ring_clk`` edge with ``ring_update`` high and ``ring_busy`` low starts
an update, and ``ring_busy`` is high from the next edge until the update
is done. The core side holds dispatch, waits until the unit is idle (no
command in the tiles and every tag returned), and copies the ring into the
active settings of the top in one ``clk`` cycle and of all eight tiles in
the next. Commands dispatched after that use the new settings, and no request
ever uses a mix of old and new settings. The ring keeps its contents, so
the same settings can be applied again with ``ring_update`` alone. An edge
with both ``ring_shift`` and ``ring_update`` high shifts the ring and starts
an update of the shifted contents.

``ring_busy`` is also high while either domain is in reset, so the
controller must watch it before each shift or update. It is low again
from the fifth ``ring_clk`` edge after ``ring_rst_n`` rises and by the
fourth after ``rst_n`` rises, unless an update is pending.

Resets
------

==============  ===============================================================
reset           effect
==============  ===============================================================
``rst_n``       Empties every queue, window and pipeline of the core side.
                Credits return to 16 and all tags to the free lists. The
                active settings return to their reset values, and an
                update in progress is cancelled. The ring contents are
                kept, so the ring controller restores its settings after a
                core reset with ``ring_update`` alone, once ``ring_busy``
                is low.
``ring_rst_n``  Clears the ring and its handshake. An update in progress is
                either applied whole or not at all, and the active settings
                are otherwise unchanged. Core traffic goes on.
both            Both of the above.
==============  ===============================================================

``rst_n`` must stay low for at least 32 ``clk`` cycles and for at least four
rising edges of ``ring_clk``, so that the ring side sees it and has
cancelled any update before the core side leaves reset. ``ring_rst_n`` must
stay low for at least four ``ring_clk`` cycles. A ``ring_clk`` period must
span at least six ``clk`` periods, so that a copy that the core side starts
before it sees a ring reset ends before the ring data is cleared. While a
domain is in reset, none of its ports accepts a transfer: ``vi_cmd_ready``
and ``vi_idx_ready`` are low, ``ch_rsp_valid`` and ``ch_credit`` are
ignored, and ``ring_busy`` is high. The readies fall as ``rst_n`` falls, and
``cp_valid`` and ``ch_req_valid`` are low from the fourth rising edge of
``clk`` after it falls until the reset ends. Before the fourth edge they may
still carry transfers that were under way, which their receivers may take or
ignore. ``ring_busy`` rises as ``ring_rst_n`` falls, and from the fourth
rising edge of ``ring_clk`` after ``rst_n`` falls. After ``rst_n`` rises,
``ch_rsp_valid`` and ``ch_credit`` are honoured from the fourth rising edge
of ``clk`` on. After ``ring_rst_n`` rises, ``ring_shift`` and
``ring_update`` are honoured from the fifth rising edge of ``ring_clk`` on,
and only while ``ring_busy`` is low.

The channel controllers share the core reset, so a core reset also empties
their queues and drops their pending responses. A response to a request
made before a core reset must not arrive after the first request that
follows the release, because that request can reuse its tag.

Scan
----

With ``scan_mode`` high both reset synchronizers pass their reset pins
through. With ``scan_en`` high every scan flop shifts on its clock, and all
clock gates are open. ``scan_in[5:0]`` and ``scan_out[5:0]`` are the core
chains on ``clk``, and ``scan_in[7:6]`` and ``scan_out[7:6]`` the ring chains
on ``ring_clk``. Scan flops invert, so a chain's output is its input
inverted once for each flop.

``rst_n`` and ``ring_rst_n`` must be held high while the chains shift.

Protocol models
===============

Two Murphi models check the protocols of the unit before their RTL settles.
The message model covers what the tiles, a channel arbiter and a channel
controller tell each other. The pipeline model steps the issue pipeline, the
bank timers and the configuration ring handshake cycle by cycle, with both
clock domains and both resets. Both run at the smallest size at which
requests collide, and each check in them has been seen to fail on a design
with a fault put in by hand.

``make model`` compiles each model with rumur (Debian package ``rumur``),
builds the verifier with ``cc -O2 -mcx16``, runs it with four threads and a
limit of 300 s, and fails on any error, counterexample or time-out. The
logs are in ``build/model``. It runs outside CI.

Message model
-------------

The model (``model/messages.m``) holds one channel with its arbiter, its
controller queue and its credits, two tiles and the top's command tracking.
A command is dispatched to both tiles at once. Each tile puts its elements
into its two request registers, and the arbiter answers each request with a
grant or a refusal. A refused element waits in the tile and is requested
again. A grant takes a credit and the lowest free tag, sets the tag's
outstanding bit and puts the request at the tail of the controller queue.
The controller serves its queue in order, returns one credit per request
served, and later returns the tag. A tile reports a command done once all
of its elements have been granted, and the top retires a command when
every tile has reported it.

The top dispatches by the rule of the interface specification, section
Order. A load waits only while a store is in flight. A store waits until
no earlier command is in flight, so every element before it has been
granted and seen as granted by the top.

A core reset can come at any step. It empties the tiles, the arbiter and
the controller queue, returns the credits and frees every tag. Responses
already on their way survive the reset as stale responses. Any message
that its receiver does not expect is an error. Examples are a grant for an
element that is not in flight, a done report for a command the top does not
hold, a credit above the limit, and a live response for a tag that is not
outstanding.

==========================  ==================================================
size                        value
==========================  ==================================================
tiles                       2, element ``e`` in tile ``e mod 2``
commands in flight          2
elements per command        1 or 2
addresses                   1, so every pair of accesses meets
channels, tags, credits     1, 2, 2
request registers per tile  2
==========================  ==================================================

The model checks the following:

* A tag is held by exactly one live request, in the queue or answered, and
  only while its outstanding bit is set.
* Credits plus queued requests plus credits on their way always make 2.
* A stale response never meets an outstanding tag.
* When an element enters the queue, no older command still has an
  ungranted element to the same address while either of the two is a
  store.
* From every state the unit can drain to idle once resets stop (a rumur
  liveness property).

Pipeline model
--------------

The model (``model/pipeline.m``) steps the core side one ``clk`` edge at a
time. In each edge the tile takes the grant results (G), the arbiter
checks the exact timer of each requested bank and grants one eligible
request (A), and the tile picks its oldest ready entries that its busy view
shows free (P). A refused entry becomes pickable in the next cycle, and a
slot freed at G can be written by a lane in the next cycle. The timer of a
granted bank is loaded with ``load_busy`` or ``store_busy`` and counts
down to zero, so a bank is busy for the setting's number of cycles after
the grant cycle. The arbiter registers each busy bit from the timer's next
value, and the tile registers it again. A pick therefore sees the timer one
cycle late and reaches the arbiter two cycles after that view.

The ring side is stepped one ``ring_clk`` edge at a time, and either side
may step next. The core must make at least two edges between two ring
edges. This is far looser than the clocks of the specification, which give
7.2. Synchronizers are modelled as chains of flops. Each reset asserts at
any step, asynchronously, and is held for its minimum length. The handshake
follows the interface specification, sections Configuration ring and
Resets. A core reset cancels an update in progress, and the ring side
drops its request once it sees the core in reset. The cycle structure is
that of the front end RTL. The copy happens on the edge that ends the
``cfg_apply`` cycle, the acknowledge rises one cycle later, and dispatch is
held through both. The ring controller shifts, updates or waits on
each ring edge, whatever ``ring_busy`` shows, and the design ignores it
while busy.

==========================  ==================================================
size                        value
==========================  ==================================================
tiles, window entries       2, 1 per tile
channels, banks, tags       1, 1, 1
bank timing (load, store)   4 and 6 after reset, 1 and 2 or 0 and 0 from
                            the ring
ring contents               cleared, or one value
clock ratio                 at least 2 core edges per ring edge
reset lengths               ring 4 ring edges, core 4 ring edges
==========================  ==================================================

The model checks the following:

* No grant falls within a bank's busy time, by a ghost count of the cycles
  since the bank's last grant.
* A pick made on a free view is never refused by a timer that the view
  already showed. This is the test of a safe offset.
* A bank is never left idle for a cycle because the tile held back an entry
  on a stale busy view while the channel had nothing to grant. This is the
  test of full rate.
* The core copies ring data only if it has not changed since the update
  started, and only if no ring edge can change it before the next core
  edge.
* Every tile always holds the top's settings.
* An element is hashed only with its own command's settings.
* When ``ring_busy`` falls after an update, the active settings are that
  update's values, unless a core reset cancelled it. An update is cancelled
  when ``rst_n`` falls while it is in progress, or when the ring accepts it
  while the core is in reset.
* A cancelled update is never copied after the core reset ends.
* From every state a drain run must reach idle, with the ring free and no
  update open, within 24 ring cycles. In that run the design and its
  environment make no new work, every lane finishes, every tag returns,
  the first eligible request wins and resets are released when allowed.
  The state is restored after the run. This stands in for deadlock
  freedom, because rumur's liveness proof does not finish on this state
  space within the limit.

Busy offset
-----------

The arbiter reports a bank free early so that a pick arrives just as the
timer runs out. The offset was varied in the pipeline model, with the busy
bit set when the timer's next value exceeds the offset.

========  ==========================================================
offset    result
========  ==========================================================
1         fails: the bank stays idle for a cycle (193 states)
2         passes every check
3         fails: a pick on a free view is refused (343 states)
========  ==========================================================

The largest safe offset and the smallest that keeps full rate are both 2.
A busy bit registered from the timer's present value would need 3 instead.

Decisions
---------

The following points had to be decided while writing the models. The
specification should state them.

* A bank granted in cycle A may be granted again from cycle A + busy + 1,
  as the interface specification, section Channel requests, now says. The
  timer is loaded with the setting itself. A timer loaded with the setting
  minus one grants one cycle early and fails the busy check.
* The busy bit is set while the timer's next value is above 2.
* A core reset clears the bank timers. That is safe because ``rst_n`` is
  held for at least 32 cycles, longer than the longest busy time of 15.
* A response or credit that the controller returned before a core reset
  arrives only while the unit ignores ``ch_rsp_valid`` and ``ch_credit``.
  The first request after release therefore comes later than the fourth
  ``clk`` edge, which the command path's latency ensures. The outstanding
  bit alone is not enough, because a stale response to a reused tag
  completes the new request.
* The minimum ``rst_n`` length must cover four ``ring_clk`` edges, not
  three. A ``ring_update`` accepted on the first ring edge after ``rst_n``
  falls, before the core side has seen the reset, is dropped only on the
  fourth edge. A reset released after three edges lets the core copy the
  cancelled update. The specification's 32 cycles (35.6 ns) always hold
  four ring edges, so only the wording is affected.
* The ring data clears two ring edges after the handshake flags, so a
  ``ring_clk`` period must span at least six ``clk`` periods. In the model
  the tiles copy together with the top, no synchronizer goes metastable and
  the ring reset reaches the request flag and the data delay on the same
  edge, so two core edges per ring edge pass there. In the RTL the core can
  still apply up to two cycles after the request falls, the tiles copy two
  cycles after that, and the data can clear one ring edge after the request.

Counterexamples and bench tests
-------------------------------

The first handshake rule promised that an update in progress at a core
reset would be applied after the release. The pipeline model found that
update lost while ``ring_busy`` reported it done, and the specification
now cancels such an update instead. The cases below each call for a
directed bench test.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - case
     - cause
     - bench test
   * - ``rst_n`` falls after the copy, with ``update_ack`` high, before the
       ring sees the reset (found against the earlier rule)
     - The ring drops its request on the acknowledge, the reset restores the
       reset values, and nothing requests again.
     - Start an update with the unit idle. Assert ``rst_n`` for 32 cycles,
       once in each ``clk`` cycle from ``ring_update`` until ``ring_busy``
       falls. Afterwards the settings must be the reset values, and after
       one more ``ring_update`` the ring's values.
   * - ``ring_update`` accepted on the first ring edge after ``rst_n``
       falls, with the reset released after three ring edges (310,247
       states)
     - The ring side sees the core in reset only on its third edge and drops
       the request on the fourth.
     - Assert ``rst_n`` for exactly 32 cycles and present ``ring_update`` on
       each of the first two ``ring_clk`` edges after it falls. The update
       must not be applied after the release.
   * - Timers loaded with the setting minus one (205 states)
     - Off by one against the specification.
     - Two loads from different tiles to one channel and bank. Grants are 5
       cycles apart with reset settings, 7 for stores, and 1 with settings
       of 0.
   * - A stale response after the first grant following a core reset
       (9,209 states)
     - The tag was reused, so the outstanding bit is set.
     - Core reset with responses pending. Drive the old tags on
       ``ch_rsp_valid`` from release until the first request. No completion
       comes, and the tags then serve normally.

The other faults put in by hand were caught by the following checks.

==========================================================  ==============================================  =========
fault                                                       check that failed                               states
==========================================================  ==============================================  =========
store dispatched while an earlier load is ungranted         order                                           225
command after a store dispatched before its grants          order                                           355
tile reports done with an element still in flight           unexpected message (pick from a retired         1,447
                                                            command)
credit on its way kept through a core reset                 credits conserved                               273
controller stops serving when no credit is left             drains to idle (liveness)                       921,798
request kept when the ring side sees a core reset           cancelled update applied after release          246,123
apply waiting for its own dispatch hold                     drain                                           113,243
ring data cleared together with the handshake flags         copy while the ring data can change             537,878
one core edge per ring edge                                 copy from changed ring data                     191,196
==========================================================  ==============================================  =========

Apart from the counterexamples above, nothing was found at these sizes on
the order of loads and stores, on tag ownership or on credits.

The bench tests named in the design review for store ordering, busy banks,
withheld credits and resets cover the remaining cases. One more directed
test follows from the decisions. It asserts ``ring_rst_n`` in each ring
cycle from ``ring_update`` until ``ring_busy`` falls. The settings must end
as either the old or the new set, whole, and never as a cleared ring.

Results
-------

======== ========== ======== =====================
model    states     time     result
======== ========== ======== =====================
messages 1,114,734  33 s     no error found
pipeline 7,039,593  217 s    no error found
======== ========== ======== =====================

These figures come from ``make model`` with four threads.

What the models leave out
-------------------------

The message model has one address and one channel. With two addresses it
ran past 10 minutes, and the order rule does not depend on the address.
Across channels only the hash matters, and the hash changes only while the
unit is idle. The message model leaves out bank timing, which it replaces
by free refusals, and the store data that the register file returns after
a store's completion. Note that a store's tag is free for reuse before its
data reaches the controller, so the controller must match store data by
order and not by tag alone.

The pipeline model was cut to fit the limit. It has one window entry per
tile, so picks by age and the second request register of a tile are not
exercised. It has one bank, so issue around a busy bank to another bank of
the same channel is left out. It has one tag, a single command in flight
and one value of ring contents. The data in the ring is a token, so the
masks and hash are not modelled. Credits are folded into the single tag.
Synchronizers resolve to the value present at the edge and are never
metastable, so a metastable first stage is left out. The drain check is a
bounded witness for one schedule. It is not a proof of liveness under
every environment.

Top on the kept bank: skew branches before the tree (R35, R36)
===============================================================

R35 took the top through the tree on the arbiter with the kept bank (commit
``8e60172``), with the tile of run R21c and the arbiters' useful skew built
as one clock branch per group before the tree (commit ``da18d47``). Each
arbiter's winner, winner bank, store flag and busy report registers hung from
a chain of two BUFx12 from their quarter's tap, and the grant registers from
a chain of five. The idea was to let the tree builder make the subtree under
each chain, after R34's trial had shown that one chain after the tree
cannot drive a whole group (215 to 226 ps of clock slew).

The builder took the chains' inputs as nothing special. It balanced every
leaf below them with the other registers, so the chains bought no skew::

   [INFO FLW-0883] cts: 37 clock buffers delay 544 arbiter and grant registers in 17 branches
   mean register clock arrival 831.9 over 11471
   clock arrival winner[*:      n 256 min 793.9 max 850.4 mean 821.3
   clock arrival bank_busy*:    n 128 min 796.8 max 848.6 mean 817.4
   clock arrival grant*:        n 16  min 785.7 max 821.6 mean 805.8

The repair after the tree ended far short of R34b, and the worst paths were
again the grants and the completion outputs:

.. list-table::
   :header-rows: 1

   * - run
     - skew
     - setup before the tree's repair
     - after it
     - TNS after
     - hold after
   * - R34b
     - a chain in front of each leaf net after the tree (790 buffers)
     - -75.9 ps
     - -29.2 ps
     - -714 ps
     - -20.2 ps
   * - R35
     - a branch per group before the tree (37 buffers)
     - -235.3 ps
     - -129.1 ps
     - -18,781 ps
     - -17.0 ps

The tree took 71 minutes, most of it in the repair after it (4,033 s). R35
was stopped at the start of its global route.

Subtree per group after the tree
--------------------------------

A scratch session on R35's tree database moved each group onto a subtree of
its own after the tree: a chain from the net above one of its leaf
buffers, then a leaf buffer for each cluster of up to ten registers within
30 um (``delay_arbiters`` in ``flow/top/clock_fixes.tcl``, commit
``a8991b5``). With two chain buffers for an arbiter and five for the grants
it took 113 buffers, against 790 for R34b's chains::

   before: arbiters n 256 min 793.9 max 850.4 mean 821.3 grants n 16 min 785.7 max 821.6 mean 805.8
   clock: 113 clock buffers delay 544 arbiter and grant registers in 17 groups
   after:  arbiters n 256 min 859.7 max 949.5 mean 902.5 grants n 16 min 949.8 max 960.9 mean 956.2

The moved registers saw at most 32 ps of clock slew. On that database,
already repaired without skew, the worst setup slack went from -133.8 to
-103.6 ps before any new repair, and hold to -107.8 ps, which the repair
after the tree mends as it did for R34b.

R36 is the top on the present arbiter (commit ``c0f0663``, where a channel
is reported busy only once its wait outlasts the bank timings) with this
skew, from synthesis through the tree (commit ``a8991b5``). Its placement
repair ended at -252.0 ps (TNS -116,770 ps) with ideal clocks, against
R35's -194.0 ps on the arbiter before the report's delay, which adds no
logic to the decision. The worst placed path runs from tile 3's request
(469 ps out of the tile's view) through arbiter 15 to a grant register. The
tree step then applied the skew and the other clock fixes::

   clock: 30 clock buffers on 13 nets with sinks over 55.0 ps
   clock: 115 clock buffers delay 544 arbiter and grant registers in 17 groups
   clock: 106 clock buffers delay 866 early port registers
   tile inputs: 53 buffers at tile inputs slower than 250 ps (slowest 265.2 ps)
   cts: before repair
   worst slack max -211.1
   tns max -70515.0
   worst slack min -299.7

That is well short of R34b's -75.9 ps before the same repair, on the same
kind of placement a stage earlier (-164.8 ps). After the repair R36 read
-59.5 ps setup (TNS -14,240 ps) and -164.0 ps hold at SS. Timed again with
the tree's clock wire setting, the worst setup paths end at arbiters'
winner-tile registers and at the grants, all near -58 ps, and the worst
hold paths at the scan inputs of the bank registers (``loaded``) of
arbiters 11 and 15::

   u_channels/g_arbiter[15].u_arbiter/winner_tile[1]$_DFF_P_/D   -59.5 (VIOLATED)
   u_channels/grant[3]$_DFF_P_/D                                 -58.2 (VIOLATED)
   u_channels/g_arbiter[11].u_arbiter/loaded[6]$_DFF_P_/SI       -164.0 (VIOLATED, hold)

Those two arbiters had their chain hung from the parent of a deep leaf
buffer, and their registers came out about 230 ps late instead of 95, which
breaks setup into the registers that keep their clock and hold from the
scan chain's previous register. R36b therefore builds each group's leaves
from the net above the earliest of its leaf buffers and grows every chain a
buffer a round until the group's mean arrival reaches its arrival before
the move plus 95 ps (arbiters) or 170 ps (grants), with one parasitic
estimate a round (commit ``4f9987d``). In a scratch run on R36's tree it
placed all 17 groups in 36 s. R36b took R36's placement through a new tree
with it. Three arbiters still came out past their target with no chain
buffer at all::

   clock: arbiter_11 0 chain buffers, mean arrival 920.0 ps for a target of 910.4
   clock: arbiter_13 0 chain buffers, mean arrival 936.8 ps for a target of 911.8
   clock: arbiter_15 0 chain buffers, mean arrival 998.3 ps for a target of 911.6
   clock: grant 6 chain buffers, mean arrival 998.3 ps for a target of 993.8
   clock: 102 clock buffers delay 544 arbiter and grant registers in 17 groups
   cts: before repair
   worst slack max -199.0
   worst slack min -278.5

The leaf buffers of those groups hang from a net whose own arrival is
already late, presumably a trunk net that the new loads slow further; this
was not checked. The repair after the tree stood at -124.7 ps (TNS -33,407
ps) after 1,540 iterations, against R36's -59.5 ps at the end of its
repair, and R36b was stopped as not converging. The flow went back to R36's
fixed chains (commit ``8137237``), and R36's tree is the one kept for the
global route.

Open and unchecked
------------------

- R36's global route and everything after it. Its tree leaves -59.5 ps
  setup and -164.0 ps hold, two arbiters 230 ps late; a skew built from
  each group's measured arrivals, with the root chosen near the group and
  checked for its own arrival, was not tried.
- Why R36 placed 58 ps worse than R35 on a decision path that the last
  change does not touch was not found: the two placements were not
  compared path by path.
- Hold after R36's repair was read only at its worst paths.
- The spread of the moved arbiters' arrivals (859 to 950 ps) came from
  R35's branches, whose leaves stood at different depths; on a plain tree
  it was not measured.
- Hold at FF and the shift mode were not read on R35.

Top arbiter registers and useful skew (R34, R34b)
=================================================

R33f left two kinds of path into the arbiters' decision registers after the
tree. The bank and store flag of last cycle's winner came from the staging
registers, which sit behind the requesters' clock gates a spine's width from
the arbiters and were clocked 142 ps after the grant registers. The requests
themselves come from the tiles' request registers, which are clocked about
100 ps after the top's registers, and the decision with the OR over the
channels filled the cycle. The paths on from the decision had time to spare
(+364 ps from the grants to the tiles).

Two changes follow. Each arbiter now registers its winner's bank (one-hot)
and store flag beside the winner register, from the decoded request, so the
staging registers hold only the cid, element and address (commit
``196b04e``). The bench gives the same figures as before, 16 of 16 items,
and the mutants run keeps its one known survivor. After the tree, the
registers after the decision take their clock late by useful skew
(``flow/top/clock_fixes.tcl``).

Placement
---------

R34 (commit ``b4a9424``) placed at -418.7 ps and its repair ended at
-164.8 ps (TNS -49,248 ps), ideal clocks. The worst endpoints were then
the new winner registers themselves, all sixteen arbiters alike::

   u_channels/g_arbiter[8].u_arbiter/winner_store$_DFF_P_/D   -164.8
   u_channels/g_arbiter[6].u_arbiter/loaded[6]$_DFF_P_/D      -154.1   (winner bank)
   u_channels/grant[15]$_DFF_P_/D                             -145.2
   u_channels/g_arbiter[9].u_arbiter/bank_busy[6]$_SDFF_PN0_/D -138.0
   u_channels/g_arbiter[15].u_arbiter/winner[12]$_DFF_P_/D    -114.6

From the same registers the paths on had room: +261 ps from the winner
banks, +120 ps from the store flags, +246 ps from the winners (to the
channel ports and tracking memories), +548 ps from the busy report and
+579 ps from the grants (to the tiles). The winner-valid and turn
registers have little (the tag free lists follow ``winner_valid`` within
the cycle, and ``tags_idle`` was already -52 ps from it), so they keep
their clock.

Clock tree
----------

R34 delayed only the grant registers, by seven buffers. A trial on R34's
tree, with the winner, winner-bank, store-flag and busy-report registers
four buffers later as well, read -79.7 ps (TNS -3,204 ps) against -96.4 ps
(TNS -17,317 ps), its worst paths then the completion outputs. R34b (commit
``5e6eeac``) is R34's placement with both delays before the repair.

=====================================  ==================  ==================  ==================
after the tree, SS, placement RC       R33f                R34                 R34b
=====================================  ==================  ==================  ==================
clock buffers for useful skew          none                98 (16 grants)      98 and 692 (528)
before the repair, setup               -199.7 ps           -150.4 ps           -75.9 ps
before the repair, TNS                 -15,476.6 ps        -33,404.8 ps        -7,752.7 ps
after the repair, setup                -98.6 ps            -100.8 ps           -29.2 ps
after the repair, TNS                  -4,080.6 ps         -15,441.2 ps        -713.6 ps
after the repair, hold                 -17.4 ps            -20.2 ps            -20.2 ps
=====================================  ==================  ==================  ==================

The skew buffers stand in front of each leaf net's chosen registers, one
chain a net, so that 528 registers on 173 leaf nets took 692 buffers.
After R34b's repair the worst paths are ordinary port and index paths
(``u_index`` ``vector_last_word`` from ``vi_*``, ``response_tag`` from
``ch_rsp_tag``, the completion outputs), each near -30 ps, and one store
flag at -27.4 ps.

Global route
------------

R34b's global route ended with no overflow (33.7% of the resources used,
against 30.8% in R33f) in 24 minutes. Its repair_design then put 1,401
buffers on 887 nets (941 slew misses on the global-route parasitics), and
the step's detailed placement failed on twelve of them::

   [INFO DPL-0035]  wire47808
   ...
   [ERROR DPL-0036] Detailed placement failed.

The global-route step legalizes with the placer's default displacement (500
sites, 100 rows), where the flow's own detailed placement has 1,000 sites
and 300 rows, and a buffer set down inside a tile's footprint (197 rows)
has no free row within 100. No database came out. Since R33f's repair at
this step had also run over an hour without closing, global route now
repairs nothing (``SKIP_INCREMENTAL_REPAIR = 1``, commit ``df64f45``) and
the post-route ECO repairs slew, setup and hold on extracted parasitics, as
it did for R32. R34c is R34b's tree through that global route and the
detailed route.

R34c's global route, from R34b's tree, again ended with no overflow and the
same congestion (33.7%). Its detailed route (12 threads) left 138,684
violations after its first pass (45 minutes), against 56,777 in R21's
first pass, and 73,648 after its second (50 minutes); it was in its third
pass when this record was written.

Open and unchecked
------------------

- The useful skew takes 790 clock buffers, one chain for each leaf net's
  chosen registers (528 arbiter registers on 173 leaf nets, 16 grant
  registers on 14), all in the spine's middle. A single delayed branch for
  each group, placed before the tree is built as the memories' clock
  buffers are, would need far fewer. A trial on R34's tree that moved each
  arbiter's 33 registers onto one leaf net and one chain (64 buffers in
  place of 692) left each group behind a single BUFx12 with 215 to 226 ps
  of clock slew and arrivals about 250 ps late (hold -268.7 ps, setup
  -105.1 ps at a tracking memory's write data), so each group needs a
  subtree of its own, which the tree builder would make if the chain stood
  in front of the group before the tree is built. The skew buffers' share
  of the first pass's violations was not measured.
- Nothing after the tree has been timed on the present top: the global
  route's repair did not run, and the slew misses (941 on the
  global-route parasitics) and any setup and hold misses are left to the
  post-route ECO, which has not run.
- Hold at FF and the shift mode were not read at any stage of these runs.

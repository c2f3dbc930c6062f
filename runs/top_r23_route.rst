Top: first routed top, its sign-off and the timing ECO (R23)
============================================================

R23 is variant w1 of the R22 record carried on: R22's synthesis and
floorplan, placement with the index channels left out of the west-head
region, the memories clocked about 80 ps ahead of their registers, clock
tree and global route as committed in ``74f7fe1``. Its detailed route, fill,
final report and GDS ran by ``make top-droute`` and ``make top-dfinal`` at 12
threads, and the sign-off command judged the result in both modes
(``signoff run signoff/vlsu.toml -j 10``, configuration of commit
``920fdb3``, excerpt in ``runs/excerpts/vlsu_r23_signoff.txt``).

Detailed route
--------------

The router converged without the hot spot of R22::

   pass      0       1       2      3    4    5    6    7    8   ...  last
   R22  66,039  22,249  19,220  5,717 4,290 3,748 3,287 2,722 2,555  (stopped at 2,032)
   R23  57,642  15,577  13,266    997   230   56   21   14   14  ...  0

It took 2 h 01 min at 12 threads (peak 31 GB) and left no violation. Its
setup and hold at the slow corner, once extracted, were far from the
global-route estimate::

                                    global route (w1)   routed, extracted
   setup at SS                      -0.6 ps             -92.3 ps, TNS -1213.8
   hold (worst corner)              +10.0 ps            -32.7 ps
   after the final threshold swap                       -19.4 ps, TNS -74.1

The worst setup paths run from the staged requests through the channel
arbiters into ``u_channels/grant``. On them an ``INVx1`` drives 18.2 fF
(201 ps slew) and a ``NAND2x1`` 20.8 fF (329 ps slew, 146.6 ps of delay):
the routed nets are far longer than their global-route estimate. The hold
misses are on the completion pipeline's scan inputs (``SI``, shift paths
timed in every mode) and on the channel ports' response and credit inputs,
whose registers at the east end are clocked about 80 ps after the
reference register of the port budget at FF.

Sign-off of the routed R23
--------------------------

Every group ran in both modes, in about an hour at 10 cores. Layout passes: ``drc`` (268 of
1,340 windows, as the command draws them), ``lvs``, ``routing``, ``grid``,
``placement``, ``macros``; so do ``gatesim``, ``power``, ``mutants`` (2 of
30 survive, control 20 of 20), ``bench``, ``coverage``, ``sdc``,
``constrained`` and ``exceptions``. The misses::

   slack       setup/func/SS -19.4 ps (9 endpoints); hold SS -32.8, TT -25.0,
               FF -23.9 ps (17, 41, 188 endpoints); removal/shift SS -82.9 ps
               at the reset synchronizers
   electrical  slew: 795 pins over 0.32 ns at SS, 170 at TT and FF
   clocks      port_skew/func/SS 99.8 ps (limit 55.6), TT 70.9 ps;
               clock slew at TT 158.8 ps (limit 60), 105 pins
   ir          VDD 8.44%, VSS 7.53% (limit 1.6%), at the tracking memories
   structure   22 unread inputs (reserved command bits), not listed
   crossings   15 crossings with no entry
   equiv, rtl  scan inserted at layout, not described

Fixes that followed
-------------------

- Configuration: the top now describes its inserted scan (``[[inserted]]``),
  the reserved command bits 127 to 106 (``[[allow]]``), its five clock and
  reset crossings, and the flattened register arrays (``[[retimed]]``).
  Checked by ``signoff run --only structure,crossings,equiv,rtl`` on R23:
  structure and crossings pass, equiv and rtl fail only on the tiles' scan
  inputs (24 pins, which the top's RTL ties and the layout stitches into
  the chains) and rtl also on ``u_index.row_valid[0]``, whose mask bit
  synthesis removed as a constant.
- Shift mode holds ``rst_n`` and ``ring_rst_n`` high, which the interface now
  states: with ``scan_mode`` high the pins reach the synchronizer flops, and
  their removal checks timed a tester edge that never comes during shift.
- ``flow/top/eco.tcl`` (``make top-eco``) repairs the routed top against the
  parasitics extracted for its final report: slew and capacitance, setup,
  hold, and then a delay cell in front of each endpoint that hold repair
  left short (it stopped on them with RSZ-0064), sized to the need and
  kept inside the endpoint's setup slack. Only new and resized cells move
  in legalization, the nets on them are routed again, and the result is
  variant ``eco``, which the sign-off now reads.

Before the reroute the ECO read (flow's STA, pre-swap)::

                           routed R23         ECO, before its reroute
   setup at SS             -92.3 ps           -21.3 ps, TNS -105.6
   hold                    -32.7 ps           +0.7 ps
   slew repair             518 pins           257 buffers, 222 resized
   hold cells                                 134 by repair, 97 by endpoint

The ECO's detailed route (12 threads) passed 14,979 and then 2,351
violations, and stopped ten minutes into its third pass::

   [ERROR DRT-1231] Pin u_channels/g_arbiter\[2\].u_tags/taken_tag\[3\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_channels/g_arbiter\[10\].u_tags/taken_tag\[3\]$_DFF_P_/SI does not have access point

Neither net was touched by the ECO. The next round must also remove those
nets' wires before the route. The ECO therefore has no database, and the
sign-off's figures above stay those of R23.

Flat timing and IR maps of R23
------------------------------

``scripts/flat_timing.py`` on R23's final netlists (the tile's SPEF on every
instance) fails: setup -302.6 ps at SS inside ``g_tile[7]`` (73 endpoints,
TNS -2703.7 ps), hold -9.1 ps at FF inside ``g_tile[0]``, and the top's own
hold as sign-off reads it. The tile alone meets timing, so the paths into
the tiles from the top need their budgets checked against the routed top's
clock; they were not analysed in this run. ``scripts/ir_map.py`` at 1.25
times the gather power (``runs/ir/``) reads 9.84% on VDD and 8.49% on VSS at
the tracking memories, and 1.46 to 1.57% for the tile instances with their
own drop.

Left alone
----------

- The port-register skew and the clock slew need the tree rebuilt; the ECO
  does not touch clock nets.
- The drop at the tracking memories: each ``fakeregfile_32x46`` draws 5.0
  mW by its Liberty view, 80 of the 127 mW that the power check gives the
  top's own instances, through
  pins on M4 at the die's east end. The grid there needs more straps or
  feed points, which means a new floorplan and a full run.

Top: first clock tree, scan enable buffered, global route settings (R17)
=======================================================================

R17 is the first top run with the pin plan fixed through placement and the
first to reach the clock tree (``make top-cts``, commit 02a4026, RTL at
a5bea1e, 51,153 counted cells). Two faults stopped the first attempts.

The functional SDC held ``scan_en`` at 0 in the flow as well as in sign-off,
so the flow saw a constant and never buffered the net::

   [WARNING GRT-0281] Net scan_en has a large fanout of 9252 terminals.

It also meant that no shift path got hold repair. The flow now sets
``FLOW_SCAN_EN_FREE``, as the tile's does, and the SDC leaves the enable free
under it.

The tree step's detailed placement then failed on 285 clock buffers
(``[ERROR DPL-0036] Detailed placement failed``), which belong to no region
group and could not be legalized inside the exclusive east-end region. The
regions are now released ahead of the tree builder.

Placed timing before repair was -337.6 ps at SS, TNS -14.6 ns, all on the
channel outputs and the core reset's fan-out to the channel ports. After the
tree and the repair that follows it (6 min 14 s at 8 threads)::

   cts: after repair
   worst slack max -168.7
   tns max -25737.3
   worst slack min -128.1

The worst setup paths are the channel request outputs of ports 3 and 6,
whose registers sit behind the request clock gates. Their clock arrives at
1,029.9 ps against 674.9 ps at the register that the port budgets are
counted from, which costs 355 ps of the 361 ps that the 720 ps output
budget leaves. The tree builder put the clock gates on its macro tree with
the tiles, apart from the registers::

   [INFO CTS-0011]  Clock net "clk" for macros has 117 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3212 sinks.

so every gated register hangs below a tree balanced for the tiles, whose
abstract asks for their own insertion delay, and its subtree is built apart
from the free registers. CTS_ARGS with ``-balance_levels`` changed nothing
(``[WARNING CTS-0132] -balance_levels is obsolete``). Taking the gates off
the macro tree, as the memories already are, is the next change to try. A
script that moved each late gate onto a net of the free tree arriving early
by the gate's lateness was tried on R17's tree and not kept: with 30 gates
moved the worst setup went from -168.7 to -305.7 ps, since the free-tree
nets that arrive early enough lie far from the gates, and the wire to them
gave back more than the move gained (port 3's request registers stayed at
about 960 ps).
The next worst run from the winner registers through the crossbar to the
tracking memories' write data (15 levels, -160 ps). Hold repair stopped at
-132.7 ps on shift paths into the port registers.

Global route of R16's placement stopped in its rip-up rounds with the
setting of the earlier runs (layer adjustment 0.25)::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (969, 97) usage=65535 limit=3300

That gcell lies on the spine edge of tile 4. On R17's placement, routed
without rip-up, its capacity was only just exceeded (M2 16 of 15, M4 13 of
12) and only 13 nets had guides through it, so the saturated counter is the
router's own fault rather than a real demand. The overflow without rip-up was
187,846, most of it on M4 along the tile edges that face the spine (116,397
on M4). With an adjustment of 0.10 the router finished ten rounds without the
fault, at an overflow of 6,400 (M2 1,520, M3 1,693, M4 887, M5 1,218, M6 620,
M7 462). A run with 0.25 and another random seed also went past the round
where the fault had come. On the tree's database, an adjustment of 0.15 went
26 of 30 rounds without the fault before its 40-minute time-out stopped it,
so its overflow is not known. With 0.10 on the tree's database the router
still had overflow after 30 rounds (45 minutes): it then dropped a clock
net's non-default rule and started 30 more::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_channels\/g_port\[13\].u_port\/request_clk

So no setting tried gives a global route without overflow, and the flow's
own global-route stage has not been run.

.. list-table::
   :header-rows: 1

   * - figure
     - R17
   * - counted cells at synthesis
     - 51,153
   * - placed WNS, TNS at SS before repair
     - -337.6 ps, -14.6 ns
   * - setup WNS, TNS after the tree and repair
     - -168.7 ps, -25.7 ns
   * - hold after the tree and repair
     - -128.1 ps
   * - clock arrival, gated port registers against the reference
     - 1,029.9 ps against 674.9 ps
   * - global-route overflow, adjustment 0.10, ten rounds (placement)
     - 6,400

Not run: detailed routing, since neither timing nor overflow is near closed.
All figures rest on the tile's abstract and typical-only SRAM views, and the
tree's figures on placement parasitics, so they are estimates.

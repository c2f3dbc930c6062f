Top: timing ECO with the delay cells kept for hold (R25)
========================================================

R25 is R24's ECO run again (``make top-eco`` at 12 threads, variant
``eco``) with one change: the ``HB*xp67`` delay cells are freed only for
the hold step, so ``repair_design`` no longer takes them as repeaters. The
clock, tile-input and port-register repairs came out exactly as in R24
(273 + 40 clock buffers, 2,077 tile-input buffers); hold repair placed 90
delay cells where R24 placed 97.

Detailed route
--------------

Every signal wire was routed again on its guide::

   pass   0       1       2       3     ...  9    10 to 63
   R25    60,718  15,230  13,476  ...        9    1

It took 2 h 11 min at 12 threads (peak 34.7 GB) and left one M3 spacing
marker, between ``u_channels/u_crossbar/net26519`` and the obstruction of
``g_tile[3].u_tile`` at (553.69, 135.79) um, which the router could not
clear in its last 54 passes.

Timing in the flow and at sign-off
----------------------------------

::

                                 R23 (sign-off)           R25 (sign-off)
   setup at SS                   -19.4 ps, 9 endpoints    -18.4 ps, 38 endpoints
   hold at SS                    -32.8 ps, 17             -5.2 ps, 2
   hold at TT                    -25.0 ps, 41             -3.2 ps, 2
   hold at FF                    -23.9 ps, 188            -16.0 ps, 13
   removal in shift              -82.9 ps                 passes

The flow's own extraction read -77.3 ps (TNS -1,062.5 ps) before the final
threshold swap and +5.1 ps after it. Sign-off's worst setup paths now come
in from the channel response ports (``ch_rsp_tag[20]`` to
``g_port[4].u_port/response_tag[0]``), not from the arbiter grants. The
worst hold paths are scan shift paths into ``SI``
(``u_spine/row_valid[14]`` to ``row_valid[15]`` at FF,
``g_arbiter[14]`` ``bank_busy[4]`` to a staging register at SS).

Flat timing (``scripts/flat_timing.py`` on R25's final netlists) reads -1.4
ps at SS inside the tiles, where R23 read -302.6 ps: the tile-input buffers
removed the slow edges at the tiles' inputs. The top's own setup reads
-78.3 ps there at the response ports with the flow's extraction, and hold
-16.0 ps at FF at the top and -11.6 ps inside ``g_tile[0]``.

Other checks
------------

- Clocks: clock slew at TT passes; port registers 62.9 ps from the mean at
  SS (48 of 2,639 over, all late ones at the east end; R23 99.8 ps, 732),
  and within the limit at TT and FF. ``scripts/clock_report.tcl`` agrees:
  62.9 ps at SS, 34.0 ps at FF, on the same register.
- Electrical: 694 pins over the slew limit at SS (R23 795). The worst are
  inputs of the new tile-input buffers (``eco_tile_132441980/A``, 1.98 ns):
  the net from a driver to a new buffer kept the extracted parasitics of
  the net it was cut from, so the ECO's slew repair did not see its far end.
- Routing: the one marker above. LVS, parasitics, placement, grid,
  macros, structure, crossings, size, sdc, constrained, exceptions,
  bench, coverage and mutants pass.
- The bench did not build at gate level (Verilator lost a fork's join in
  the split initial block, ``__Vfork_2__sync``), so gatesim, power and ir
  failed in the whole run. With the bench fixed in commit ``ed36dbe``,
  ``signoff run --only bench,gatesim,power,ir`` on R25 passes bench,
  gatesim and power; ir reads 8.45% on VDD and 7.54% on VSS.
- Equivalence: only the 24 tile scan inputs differ; rtl also
  ``u_index.row_valid[0]``.
- SLVT share 18.2%, utilization 16.5% of the rows, floorplan and chains
  pass (``scripts/vt_share.py``, ``scripts/check_floorplan.py --routed``).
- Scan flush: all eight chains pass (``scripts/scan_shift.py``, 11 to 16
  minutes for each core chain).
- IR map at 1.25 times with the memories at the power the requirements
  state (``scripts/ir_map.py --stated-power``, ``runs/ir/vlsu_r25_stated.ir.rst``):
  14.000 mV (2.000%) on VDD, at the limit and judged over, and 11.900 mV
  (1.700%) on VSS. With the memories as sign-off counts them it reads
  9.844% and 8.489%, as on R23.
- The figures file ``runs/signoff.csv`` has no power figure from this run,
  since power failed to build in the whole run; the passing power run is
  in ``runs/excerpts/vlsu_r25_sim_signoff.txt``.

Sign-off on the frozen RTL
--------------------------

The whole sign-off ran again on R25's final database at commit
``b3e0dd2`` (``build/signoff/vlsu_r25b``, excerpt
``runs/excerpts/vlsu_r25b_signoff.txt``), with the RTL freeze's change to
the index buffer and the tiles' scan inputs held at 0 in the compare.
``equiv`` and ``rtl`` now pass, and so do bench, gatesim and power (184.9
mW in the gather workload, now in ``runs/signoff.csv``); slack, electrical,
clocks, routing and ir read as before. ``levels`` failed because the
tile's passing run predated the change to ``rtl/vlsu_front_index.sv``,
which the tile's bench (the top's) reads; the tile's sign-off was run
again for it.

After this run, the parts of ``flow/top/eco.tcl`` that the closing ECO
shares (the hold delay cells, the legalization of changed cells, the end
of the route and the clock arrivals) moved to ``flow/top/hold_cells.tcl``,
``flow/top/eco_wires.tcl`` and ``scripts/port_registers.tcl`` with their
logic unchanged; the timing ECO has not been run again since.

Tile grid pitch (R7, R8)
========================

The hand estimate of the tile's static drop was 0.46%. R7 checked it with a scratch PSM session on
the placed database at the slow corner with an input activity of 0.2.

.. list-table::
   :header-rows: 1

   * - M5 pitch um
     - M6 pitch um
     - worst drop
     - at 1.25 times the estimated tile power
   * - 5.4
     - 10.8
     - 3.85 mV at 8.5 mW (first session 8.36 mV at 14.0 mW)
     - about 0.9 to 1.2% of 0.7 V
   * - 5.4
     - 5.4
     - 3.31 mV at 8.5 mW
     - about 0.8%
   * - 2.7
     - 10.8
     - 2.38 mV at 8.5 mW
     - about 0.55%

The estimate missed the hot spots. The rails and their via stacks up to M5
carry most of the drop, so halving the M6 pitch helps little and halving the
M5 pitch helps most. The M5 pitch went to 2.7 um with M6 left at 10.8 um.

R8 placed again with the new straps (80 M5 straps, 40 per net). The RTL was
that of R6, and placement and timing did not move, since the straps are not
placement blockages.

.. list-table::
   :header-rows: 1

   * -
     - R6 (5.4 um M5)
     - R8 (2.7 um M5)
   * - cells
     - 17,433
     - 17,433
   * - WNS, TNS
     - +65.4 ps, 0
     - +65.4 ps, 0
   * - utilization
     - 50.0%
     - 50.0%
   * - SLVT
     - 9.3%
     - 9.3%

``signoff --early`` on ``3_place.odb`` passed lock, placement, exceptions and
constrained. The sdc check failed only on missing port budgets::

   no [[timing.port]] gives input_ns / output_ns / driver / load_ff

With the proposed port entries added in a scratch configuration, sdc passed 23
of 23 and the run ended SIGNOFF PARTIAL.

The power of the PSM sessions is an estimate, not signoff's workload power.
The drop at that power needed the routed tile and the bench's activity and was
left to sign-off, which later measured 1.03 mV (0.147%) on the routed tile
(see the tile sign-off record).

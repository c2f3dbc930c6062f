Tile synthesis settings and LANES (R5, R9)
==========================================

Every tile run synthesizes at the WC corner with LVT, RVT and SLVT cells,
``DFFHQx4`` in ``DONT_USE_CELLS``, an empty ``ADDER_MAP_FILE`` and
``SYNTH_ARGS=-noabc``. R5 checked the two unusual settings against the stock
ones on one RTL snapshot (``build/flow_scratch``, two threads), timing at
global placement.

.. list-table::
   :header-rows: 1

   * - settings
     - cells
     - area um2
     - SLVT
     - WNS
     - TNS
   * - empty adder map, ``-noabc``
     - 17,517
     - 2,530.5
     - 20.6%
     - +89.7 ps
     - 0
   * - stock adder map (``cells_adders_L.v``), ABC in synthesis
     - 17,925
     - 2,521.1
     - 19.2%
     - -264.8 ps
     - -6,264 ps

The stock settings save 9 um2 and lose 355 ps, so the empty adder map and
``-noabc`` stay.

LANES was first swept while the RTL was still changing (parameter override in
synthesis only, ``FLOW_VARIANT lanesN``). LANES=3 and 4 were synthesized
minutes apart on different RTL, so that sweep decided nothing. R9 repeated
it on one RTL (md5 of ``rtl/vlsu_tile*.sv`` 76f86a9a...).

.. list-table::
   :header-rows: 1

   * - LANES
     - first sweep cells
     - first sweep area um2
     - R9 cells
     - R9 area um2
     - R9 flops
     - R9 ICG
   * - 4
     - 18,785
     - 2,498.1
     - 17,433
     - 2,497.0
     - 3,439
     - 39
   * - 3
     - 18,836
     - 2,500.8
     - 17,685
     - 2,504.7
     - 3,374
     - 37
   * - 2
     - 15,859
     - 2,156.6
     - 14,301
     - 2,126.9
     - 3,241
     - 35

LANES=3 is no smaller than LANES=4. LANES=4 is nearest 22,000 instances, with
18,385 placed (taps, port buffers and repair included, before the tree and
hold repair), so LANES=4 is kept.

Unchecked: R5 compared the settings at global placement only, not after
routing. LANES=3 and 2 were never placed.

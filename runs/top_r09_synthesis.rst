Top synthesis settings and cell breakdown (R1, R9)
==================================================

R1 was the first synthesis of the top RTL (``make top-synth``, RTL as of
14:20, tile black box) with the tile's settings: CORNER WC, LVT, RVT and SLVT
cells, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS -noabc``,
``ABC_CLOCK_PERIOD_IN_PS 1111`` and ``DFFHQx4*`` in ``DONT_USE_CELLS``. It took
2 min 30 s (yosys 1 min 50 s) and gave 68,362 instances, 28 of them macros (8
tiles, 4 ``fakeram7_64x256``, 16 ``fakeregfile_32x46``). That leaves 68,334
own cells of about 8,300 um2 in a total of 52,220 um2. There were 8,995
DFFHQNx1 flops (4 DFFASRHQNx1 in the reset synchronizers), 107 ICG, 7,534
BUF and 8,066 INV. By cell count the split was RVT 64.7%, LVT 17.6% and SLVT
17.6% (limit 28%). The plan counted 18,000 cells and the lock 36,000. The flat
netlist carries module names only on registers, so R1 could not say where the
cells came from.

R9 compared eight settings on the landed arbiter RTL (commit 93efb3a: credit,
tag, timer and pointer updates after the registered winner, one-hot channel
decode at the spine), with the tile and SRAMs as black boxes. The committed
files give the same counts as the working copy of 16:21 that the first round
read. Counted cells are signoff's logic cells, that is own cells less buffers
and ties. The lock plans 36,000 and the size check allows 54,000.

.. list-table::
   :header-rows: 1

   * - variant
     - settings
     - own cells
     - counted
     - logic
     - INV
     - BUF
   * - noabc
     - flat, ``-noabc`` (R1's)
     - 65,276
     - 57,800
     - 40,964
     - 7,591
     - 7,474
   * - abc
     - flat, SYNTH_ARGS empty
     - 64,470
     - 57,292
     - 41,129
     - 6,918
     - 7,176
   * - abcarea
     - flat, SYNTH_ARGS empty, ABC_AREA 1
     - 60,370
     - 54,701
     - 35,471
     - 9,985
     - 5,667
   * - base
     - hierarchical, ``-noabc``, SYNTH_MINIMUM_KEEP_SIZE 0
     - 64,601
     - 57,093
     - 39,755
     - 8,093
     - 7,486
   * - hierabc
     - hierarchical, SYNTH_ARGS empty
     - 65,325
     - 57,997
     - 41,239
     - 7,513
     - 7,306
   * - hierarea
     - hierarchical, SYNTH_ARGS empty, ABC_AREA 1
     - 67,940
     - 62,366
     - 43,292
     - 9,829
     - 5,552
   * - hiernoarea
     - hierarchical, ``-noabc``, ABC_AREA 1
     - 77,215
     - 70,407
     - 51,253
     - 9,909
     - 6,786
   * - keeparea
     - flat, SYNTH_ARGS empty, ABC_AREA 1, edge modules kept
     - 61,873
     - 56,139
     - 36,936
     - 9,958
     - 5,716

Every variant has 9,138 flops. No setting reaches 54,000. The best, flat area
mapping, is 701 over at 54,701, and its combinational cells carry no module
name, so the port regions cannot hold them. The hierarchical base netlist
gives the breakdown by block (``scripts/top_cells.py`` on ``synth_stat.txt``).

.. list-table::
   :header-rows: 1

   * - block
     - cells
     - counted
     - logic
     - INV
     - BUF
     - flops
   * - arbiters (16)
     - 13,678
     - 12,906
     - 10,587
     - 943
     - 772
     - 1,376
   * - tag free lists (16)
     - 8,166
     - 7,849
     - 5,985
     - 1,080
     - 317
     - 784
   * - crossbar
     - 13,008
     - 9,776
     - 9,776
     - 0
     - 3,232
     - 0
   * - staging
     - 1,712
     - 1,712
     - 0
     - 848
     - 0
     - 848
   * - channel ports (16)
     - 6,640
     - 5,856
     - 2,992
     - 1,344
     - 768
     - 1,504
   * - completion pipe
     - 3,221
     - 2,784
     - 48
     - 1,344
     - 437
     - 1,344
   * - requester decode, grants
     - 856
     - 818
     - 623
     - 178
     - 37
     - 17
   * - index front end
     - 13,458
     - 11,662
     - 8,753
     - 1,150
     - 1,796
     - 1,754
   * - command queue, dispatch
     - 2,269
     - 2,156
     - 905
     - 470
     - 113
     - 774
   * - mid-spine stage
     - 1,471
     - 1,468
     - 45
     - 706
     - 3
     - 704
   * - ring, resets
     - 112
     - 106
     - 41
     - 30
     - 3
     - 33
   * - total
     - 64,601
     - 57,093
     - 39,755
     - 8,093
     - 7,486
     - 9,138

The arbiters (855 cells each), the crossbar and the index front end make two
thirds of the logic. The crossbar is sixteen 16-to-1 one-hot AND-OR selects of
the 53-bit payload, then a 4-to-1 of the 16-bit command slot, with 3,232
buffers on the winner fan-out. The index front end holds the write buffer of
four 256-bit words, four memory write selects and the read bypass. The kit's
scan flops have only QN, so every pure pipeline register costs an inverter
(staging 848 of 848, completion 1,344 of 1,344, mid-spine 704 of 706). The
9,138 flops bring about 8,000 inverters, and the size check counts them.

Synthesis stays hierarchical with ``-noabc`` (base), since the regions need
module names and R11 found the area mapping 435 ps worse. Getting to 54,000
needs RTL changes, which no run has tried. The counts of R1 and R9 come from
different RTL and are not comparable.

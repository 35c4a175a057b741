Measurement m1: release 1.1 before release 1.2
==============================================

What was measured
-----------------

Release 1.1's routed database of run r5 (commit 5d78333, variant ``eco1``:
``results/ihp-sg13g2/memc/eco1/6_final.odb`` of that run, the same file that sign-off s9 read as its layout) and
sign-off s9's reports of it: ``report.json`` (figures), ``power/instances.tsv`` (power of each leaf instance,
typical corner, workload activity, typical extraction) and the extraction ``parasitics/typ_1p20V_25C.spef``,
``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``. The scripts are committed with this record:
``scripts/measure_clock_tree.tcl``, ``measure_power.py``, ``measure_ties.tcl`` and
``measure_repair.tcl``, and the existing ``scripts/measure_clocks.tcl``. OpenROAD 26Q2, 4 threads. Commands, with
``R`` the run's build folder, ``S`` sign-off s9's folder and ``OUT`` a scratch folder::

    make measure-power MEASURE_OUT=OUT MEASURE_ODB=$R/memc/results/ihp-sg13g2/memc/eco1/6_final.odb \
        CLOCK_SPEF=$S/parasitics/typ_1p20V_25C.spef POWER_REPORT=$S/power/instances.tsv POWER_JSON=$S/report.json
    make measure-ties measure-repair MEASURE_OUT=OUT MEASURE_ODB=$R/memc/results/ihp-sg13g2/memc/eco1/6_final.odb
    scripts/measure_clocks.tcl -mode func -corner slow -spef $S/parasitics/slow_1p08V_125C.spef ODB
    scripts/measure_clocks.tcl -mode func -corner fast -spef $S/parasitics/fast_1p32V_m40C.spef ODB

``measure-power`` runs ``measure-clock-tree`` first (typical corner), which writes the clock network's 2,485
cells to ``OUT/clock_network.txt``. Every script ended ``MEASURE PASS``.

Power by group and kind
-----------------------

``scripts/measure_power.py``, mW; sign-off's figure of each group beside. The script's total equals
``power_mw`` to 0.001 mW, and its clock network (2,485 cells) is the same set of instances that sign-off's power step
lists as clock cells (``power/clocks.log``):

==============  =======  ========  =========  =======  =======  ========  ==========
group           cells    internal  switching  leakage  total    sign-off  difference
==============  =======  ========  =========  =======  =======  ========  ==========
memories        10       34.060    0.126      0.002    34.188   34.188    0.000
clock network   2,485    20.126    10.456     0.003    30.585   30.585    0.000
registers       8,002    26.067    2.033      0.006    28.106   28.106    0.000
physical        408,682  -0.000    0.000      0.000    0.000    -         -
combinational   46,412   2.425     6.747      0.006    9.178    9.178     0.000
- hold cells    1,713    0.378     0.132      0.001    0.511    -         -
- tie cells     9,435    0.000     0.000      0.001    0.001    -         -
- repair bufs   7,053    0.786     4.001      0.001    4.789    -         -
- other logic   28,211   1.261     2.614      0.003    3.877    -         -
total           465,591  82.677    19.363     0.016    102.057  102.057   0.000
==============  =======  ========  =========  =======  =======  ========  ==========

Physical cells: 391,057 ``sg13g2_fill_2`` and 17,388 ``sg13g2_fill_1`` at 0 W; the 237 antenna diodes at 0.8 nW
together (leakage 1.0 nW, internal -0.2 nW). Of the clock network, the 1,943 ``sg13g2_buf_16`` take 29.657 mW
(19.254 internal, 10.401 switching): 15.18 mW the 1,173 ``clkbuf_leaf_*``, 13.78 mW the other 692 tree
buffers, 0.70 mW the 78 dummy loads of that size. All 573 dummy loads together take 1.29 mW.

Clock tree
----------

``scripts/measure_clock_tree.tcl``, typical corner. Cells by master and level (level 1 is the first cell after
``clk`` or ``pclk``; clock gates and the mux count as a level; 60 cells behind the mux take the smaller level):

================  ===========  =====  ======  ===  ===  ===  ===  ===  ===  =====  ========
kind              master       L1-6   L7-12   L13  L14  L15  L16  L17  L18  cells  um2
================  ===========  =====  ======  ===  ===  ===  ===  ===  ===  =====  ========
buffer            buf_16       70     151     132  304  426  281  501  -    1,865  84,596
buffer            buf_8        1      2       9    4    5    -    6    -    27     637
clock gate        slgcp_1      1      15      -    3    -    -    -    -    19     586
clock mux         mux2_1       1      -       -    -    -    -    -    -    1      18
dummy load        buf_16       -      -       1    13   22   17   8    17   78     3,538
dummy load        buf_8        -      -       -    -    7    31   6    46   90     2,123
dummy load        inv_4        -      -       -    5    25   52   34   41   157    1,709
dummy load        inv_2        -      -       -    -    15   36   6    53   110    798
dummy load        inv_1        -      4       -    2    17   36   15   51   125    680
dummy load        buf_1        1      9       -    -    -    -    -    -    10     73
dummy load        inv_8        -      -       -    -    2    -    1    -    3      54
total                          74     181     142  331  519  453  577  208  2,485  94,813
================  ===========  =====  ======  ===  ===  ===  ===  ===  ===  =====  ========

The 1,865 ``sg13g2_buf_16`` are the 1,842 ``clkbuf_*`` and the 23 ``delaybuf_*``; the 27 ``sg13g2_buf_8`` are
the memory clock, clock-slew and port-tap buffers. Sinks: 8,002 register clock pins (every register) and 11
memory clock pins. Nets of the network: 1,914 carrying 106.3 pF (61.6 pin, 44.8 wire); the 1,291 leaf nets 52.7
pF, the 623 upper nets 53.6 pF, of which about 21.5 pF are the inputs of the ``sg13g2_buf_16`` leaves
(17.0 fF each).

Leaves (cells that drive register or memory clock pins), loads at typical:

========================  =====  ======  =====  ======
figure                    min    median  max    sum
========================  =====  ======  =====  ======
register and memory pins  1      7       8      8,013
pin capacitance, fF       3.0    23.8    118.4  30,158
wire capacitance, fF      1.2    16.6    127.5  22,588
total, fF                 4.2    39.7    200.8  52,745
========================  =====  ======  =====  ======

=============  ======  =====  ======  =====  =====  =====  =====  ======  ====  ======
master         leaves  0-10   10-20   20-30  30-40  40-60  60-80  80-120  >120  um2
=============  ======  =====  ======  =====  =====  =====  =====  ======  ====  ======
buf_16         1,264   0      9       130    502    582    9      21      11    57,335
buf_8          27      22     2       2      0      1      0      0       0     637
=============  ======  =====  ======  =====  =====  =====  =====  ======  ====  ======

(columns: total load in fF). 521 of the 573 dummy loads sit on leaf nets. All 573 add 5.0 pF of input
capacitance at typical and 8,976 um2.

Insertion delay and spread (``scripts/measure_clocks.tcl``, mode ``func``, sign-off's SPEF of the corner; ns):

======  =====  =============  =====  =====  =====  ======
corner  clock  pins           min    mean   max    spread
======  =====  =============  =====  =====  =====  ======
slow    clk    7,846 flops    1.919  2.330  2.930  1.011
slow    clk    10 memories    1.795  2.076  2.338  0.543
slow    pclk   156 flops      0.937  0.953  0.970  0.033
slow    pclk   1 memory       0.574  0.574  0.574  -
fast    clk    7,846 flops    0.900  1.025  1.385  0.485
fast    clk    10 memories    0.795  0.930  1.055  0.260
fast    pclk   156 flops      0.395  0.408  0.419  0.024
fast    pclk   1 memory       0.236  0.236  0.236  -
======  =====  =============  =====  =====  =====  ======

The script has no typical corner (``-corner typ`` ends ``FAIL corner typ: not one of slow fast``); sign-off s9
gives the mean arrival at typical: ``clk`` 1.486 ns, ``pclk`` 0.605 ns.

Tie cells
---------

``scripts/measure_ties.tcl``: 9,435 tie cells (7,893 high, 1,542 low), 68,475 um2, each with exactly one load.
No tie drives a logic input: synthesis left no constants in the logic.

===================================  ======  =====  ======  ======  ======
tied pin                             master  ties   median  p90 um  max um
===================================  ======  =====  ======  ======  ======
flop reset, no reset in the RTL      high    7,077  4.8     10.1    159.5
flop reset, synchronous reset        high    192    4.7     6.3     16.8
flop reset, other (lockup latch)     high    1      7.8     7.8     7.8
flop D (reset synchronizers)         high    2      6.7     9.7     9.7
memory pins                          high    621    25-27   -       70.9
memory pins                          low     1,530  24-34   -       94.2
output ports (``vout_data[63:52]``)  low     12     31.6    32.3    32.8
===================================  ======  =====  ======  ======  ======

Memory pins: ``A_BM`` high (608), ``A_BIST_DIN`` and ``A_BIST_BM`` low (608 each), ``A_BIST_ADDR`` (81), the
other BIST controls, ``A_DLY``/``B_DLY`` high (11), the unused data and mask bits of ``vs`` and ``pf``. Distance
from tie to load pin over all 9,435: 2-5 um 4,333, 5-10 um 2,223, 10-20 um 420, 20-50 um 2,284 (the memory pins,
whose ties stand beyond the 20 um halo), 50-100 um 119, 100-200 um 56. The longest is 159.5 um
(``u_win_prev.read_data[63]`` reset). 2,955 pairs lie in one macro channel and 6,425 both outside the channels;
30 pairs have a memory inside the box between tie and load, the longest 125.6 um (a ``u_tile_rx`` reset past
``b1``).

Hold cells and repair buffers
-----------------------------

``scripts/measure_repair.tcl``: 1,713 hold cells (1,712 ``sg13g2_dlygate4sd3_1``, one ``sg13g2_buf_1``), 27,964
um2, by the final loads reached through buffers and delay cells:

================================  =====  =====
final loads                       cells  um2
================================  =====  =====
scan input SCD (hold in shift)    509    8,312
flop data input D                 316    5,160
memory input                      287    4,678
output port                       14     229
logic input (pins A, A1, A2, B)   526    8,589
mixed                             61     996
================================  =====  =====

The memory pins that hold cells reach are ``A_DIN`` (301 cells), ``A_ADDR`` (5) and ``B_ADDR`` (4), mixed ones
counted. Repair buffers: 7,053 cells, 63,167 um2: ``place<N>`` 4,667 (38,317 um2), ``fanout<N>`` 1,482
(10,756), ``wire<N>`` 346 (7,138), the ECO's long-net buffers 199 (4,249), port buffers 351 (2,556), others 8.
By root driver: logic outputs 3,358 (32,988 um2), register outputs 1,843 (15,185), input ports 1,761 (13,029),
memory outputs 91 (1,965). Root nets with the most repair buffers (2,001 root nets in all):

==============================  =======  ======  ======================  =====================================
root net                        buffers  um2     loads                   driver
==============================  =======  ======  ======================  =====================================
``scan_en``                     1,465    10,730  8,029 (SCE 8,020)       port ``scan_en``
``_06628_``                     137      994     829 (A2 359, B 264)     ``sg13g2_nor2_1``
``core_rst_n``                  115      880     671 (RESET_B)           reset bypass mux ``u_rst_core``
``_30807_``                     88       675     514 (A2 257, B1 257)    ``sg13g2_nand2_1``
``u_win_prev.out_pointer_q``    87       631     514 (A1 512)            its register
``b0.read_q``                   85       633     513 (A1 256, A 255)     register ``b3.read_q``
``u_win_next.out_pointer_q``    81       588     514 (A1 510)            its register
``_06778_``                     63       459     386                     ``sg13g2_inv_1``
``b4.read_q``                   63       472     372 (S 141, A 115)      register ``b6.read_q``
``_21283_``                     60       492     345 (S 170, A2 87)      ``sg13g2_nand4_1``
==============================  =======  ======  ======================  =====================================

The 15 nets at the top hold 2,469 of the 7,053 repair buffers; the scan enable alone holds a fifth of them.

What the figures say about the targets
--------------------------------------

Estimates, not layouts, made in a scratch OpenROAD session whose script is not in the repository. Leaf resizing
was computed with OpenSTA on sign-off s9's own power inputs (the typical
Liberty of the cells, its memory views, the typical SPEF, its port loads and workload activity), which give
102.057 mW and 30.585 mW for the clock network as sign-off does; then the buffers were replaced in place, each
by the smallest of ``sg13g2_buf_2``, ``_4``, ``_8``, ``_16`` whose clock pins stay at or under the slew limit at
typical, and the power computed again. Assumptions: wires, placement and activity unchanged; the tree is not
rebalanced, so insertion delay and skew change (not measured); slew checked at typical only, where the flow's
135 ps target and sign-off's 150 ps limit are set; the dummy loads kept. Areas are the LEF outlines
(``sg13g2_buf_16`` 45.36 um2, ``_4`` 14.52, ``_2`` 9.07; tie cell 7.26; input capacitance ``_16`` 17.0 fF,
``_4`` 3.7, ``_2`` 2.6 at typical).

========================================  ==================================  ======  =====  ========
case (slew limit at typical)              leaf sizes                          total   clock  area um2
========================================  ==================================  ======  =====  ========
release 1.1                               1,264 ``_16``, 27 ``_8``            102.06  30.58  -
leaves by load (135 ps)                   1,274 ``_2``, 15 ``_4``, 2 ``_8``   89.68   18.60  -46,149
leaves by load (100 ps)                   1,000 ``_2``, 282 ``_4``, 9 ``_8``  89.84   18.75  -44,594
every leaf ``_4`` (135 ps)                1,289 ``_4``, 2 ``_8``              91.43   20.14  -39,215
leaves and the 601 upper buffers by load  as in the second row                83.37   12.30  -66,619
every leaf ``_4``, upper buffers by load  as in the fourth row                85.12   13.84  -59,609
========================================  ==================================  ======  =====  ========

Total and clock in mW; area is the change of the resized buffers' area. The upper buffers by load (135 ps) came
out as 507 ``_2``, 58 ``_4``, 13 ``_8`` and 23 ``_16`` after the leaves by load.

Tie sharing at up to eight loads of one master (``scripts/measure_ties.tcl``'s estimate: the loads binned into
squares, one tie for every eight loads or fewer in a square, memories and halos not considered): 30 um squares
need 2,361 ties and save 7,074 cells and 51,340 um2; 50 um squares 1,706 ties (-56,094 um2); the place-blind
bound is 1,180 ties (-59,911 um2). Ties draw 0.001 mW; sharing saves no power.

- Clock network, at most 60% of 30.585 mW, that is 18.35 mW: reachable, but not by the leaves alone. Resizing
  the leaves by load gives 18.60 mW, 0.25 mW over; every leaf at ``sg13g2_buf_4`` gives 20.14 mW. With the
  upper tree sized by load too, 12.3 to 13.8 mW, under the target by 4.5 mW or more.
- Total power, at most 90.0 mW: reachable through the clock network only. The memories (34.19 mW) and the registers
  (28.11 mW, the flops' own clock pins included) change little with the layout (all groups but the clock network
  together by 0.4 mW in the estimates), and the combinational cells take 9.18 mW. Leaves by load give 89.68 mW (0.32
  mW of margin); with the upper tree 83.4 mW. The two power targets say nearly the same thing: 60% of the clock
  figure is 12.23 mW less, the total target asks 12.06 mW less, so with the clock exactly at its target only 0.18 mW
  is left for growth elsewhere (hold cells, repair buffers, spare cells).
- Standard-cell area, at most 940,000 um2 with spare cells: reachable with both measures and a margin of a few
  thousand um2. From 1,009,086 um2: leaves by load -46,149, tie sharing in 30 um squares -51,340, the spare cells of
  the plan's first draft +18,797 (140 groups of 134.27 um2) and their tied inputs about +4,100 (about
  4 shared ties a group) give about 934,500 um2, 5,500 under the target. With every leaf at ``sg13g2_buf_4``
  instead, about 941,400: over. With the upper tree sized by load as well, about 914,000. Hold cells and repair
  buffers (91,131 um2 now) change with the new tree and placement and are not estimated.
- The first draft of the plan's release 1.2 section put tie sharing at about 1,100 ties and about 60,000 um2 less
  with 30 um squares: that is the place-blind bound (1,180 ties), not 30 um squares. Binned in 30 um squares the
  loads need 2,361 ties, and the saving is about 51,300 um2: the 7,893 high loads take 2,061 ties, 3.8 loads a tie,
  as the tied resets are spread over the core with the flops. The area target still holds with that figure
  (above); the plan now carries the measured figures.

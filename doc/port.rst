Port from sky130 to IHP SG13G2
==============================

The same RTL is built on both kits. Only the wrapper layer differs (``rtl/kit/sky130/`` and ``rtl/kit/ihp/``), and
no kit cell appears outside it. The sky130 build is synthesized only, at its original 85 MHz, as the reference.

Cells, area and memories
------------------------

==================================  =====================================  ==========================================
item                                sky130 (sky130_fd_sc_hd, 85 MHz)       IHP SG13G2 (120 MHz)
==================================  =====================================  ==========================================
standard cells after synthesis      33,861                                 45,631 (36,214 logic cells, 8,001 flops)
standard-cell area after synthesis  325,410.8 um2                          707,161.7 um2
memory area                         3,526,651.8 um2                        991,813.3 um2
standard cells routed               not laid out                           1,009,070 um2 (run r4, sign-off s6);
                                                                           release 1.1 1,009,086 (s9); release 1.2
                                                                           922,608 (run r6, sign-off s12); release
                                                                           1.3 917,085 (run r9, sign-off s14)
power, workload, typical            not laid out                           release 1.1 102.06 mW (s9); release 1.2
                                                                           86.21 mW (s12); release 1.3 86.56 mW
                                                                           (s14)
flip-flops                          8,022                                  8,001, all scan flops
clock gates                         19                                     19
window banks (8)                    two 1RW+1R 256x32 each, RW port        one 1P 256x64 each
vector store                        two 1RW+1R 512x32, RW port             one 1P 512x64
panel FIFO                          one 1RW+1R 256x32, RW port writes on   one 2P 256x32, port A writes on ``clk``,
                                    ``clk``, R port reads on ``pclk``      port B reads on ``pclk``
memories after synthesis            18 (17 of 256x32, 1 of 512x32)         10
==================================  =====================================  ==========================================

The vector store keeps only the 24 vector bits of each word, because no candidate reads the SAD fields back. On
sky130 the upper 512x32 half of the vector store therefore holds no used bit, and synthesis removes it; on IHP the
unused 40 bits of the 64-bit memory are written as zero.

All figures are of the RTL of commit e3cd6d9, from run r4 (``make signoff`` in a clean clone of commit
044e9ae). The sky130 figures come from ``make sky130`` (``build/memc_sky130/area.txt``:
the sum of the Liberty areas of the cells that Yosys mapped). The IHP synthesis area is Yosys's ``Chip area`` of
the flow's synthesis report, 1,698,975.02 um2, less the ten memories at their outlines (991,813.28 um2); the cell
counts are sign-off's (``synth_cells``, ``logic_cells``, ``registers``). The routed area is sign-off s6's
``cell_area_um2``, standard cells only. The growth from 707,162 to 1,009,070 um2 is broken down by cause in the
plan (section Outline). Release 1.1 is release 1.0's layout with one ECO (sign-off s9 of run r5); release 1.2 is
a new layout of release 1.1's RTL with shared tie cells, a sized clock tree and spare cells (sign-off s12 of run
r6, ``runs/r6-route.rst``), and its synthesis has release 1.1's 45,631 cells. Release 1.3, the delivered release,
is that layout of the sources in the tree: release 1.1's RTL and an unpacker that passes on exactly each packet's
length, 8,008 registers in sign-off s14's equivalence (run r9, ``runs/r8-route.rst``).

Constraints that changed
------------------------

=======================  ==========================  ==========================  ========================================
constraint               sky130                      IHP SG13G2                  cause
=======================  ==========================  ==========================  ========================================
``clk`` period           11.765 ns                   8.333 ns                    the port's purpose: 120 MHz
tile port budget         7.65 ns (65%)               5.4 ns (65%)                kept as a share of the period
vector port budgets      5.3 ns (45%)                3.75 ns (45%)               kept as a share of the period
derates                  5%, 10% on memories         5% on cells and nets        sky130 memories have a typical view only
port driver              ``sky130_fd_sc_hd__buf_4``  ``sg13g2_buf_4``            the kit's four-times buffer
corners                  typical only                slow, typical, fast         the kits' views; sky130 is not laid out
mode ``shift``           not constrained             40 ns, ``scan_mode`` at 1,  scan is inserted in the IHP flow only
                                                     ``scan_en`` free
scan enable in the flow  not used                    four-cycle setup allowance  the tester shifts at 40 ns, not 8.333 ns
=======================  ==========================  ==========================  ========================================

Unchanged on both: ``pclk`` at 13.468 ns with 0.40 ns setup and 0.05 ns hold uncertainty, the ``clk``
uncertainties of 0.25 ns and 0.05 ns, the panel port budget of 5.4 ns, the 10 fF port load, the bounds of 6.0 ns
on the panel FIFO's Gray pointers and 4.0 ns on ``rst_n``, and the false hold paths that go with them.

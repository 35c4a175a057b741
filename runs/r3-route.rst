Run r3: the 52% outline to GDS, and sign-off s3
===============================================

Made by ``make signoff NUM_CORES=8`` in a fresh clone of the repository, with ``build/`` empty at the start, on the
RTL of commit e3cd6d9. The clone started at commit d0bd483 (52% outline, 150 um window channels, read-data
fences, placement optimizer off) and was brought to commit 63d7aa6 before the clock tree, which adds the clock-pin
slew step after the tree; synthesis and placement did not change between the two. The ECO and sign-off s3 ran at
commit 534943b.

Stages of the base variant
--------------------------

=====================  ============  ===========================================================================
stage                  time          result
=====================  ============  ===========================================================================
synthesis              0:30          45,631 cells (sign-off ``synth_cells``)
floorplan, placement   7:50          fences hold 128 ``read_data`` flops; no placement violation
clock tree             3:32          four clock pins over 135 ps at slow got a buffer beside them
global route           9:16          overflow 0; 251 slew and 52 capacitance misses repaired (284 buffers);
                                     setup -1.27 -> +0.116 ns at slow on 6 endpoints (``b3`` write data); 68 hold
                                     buffers, +0.050 ns; 142 antenna diodes
detailed route         27:34         0 violations after 3 optimization iterations; 3,824,939 um of wire
report, GDS            5:05
=====================  ============  ===========================================================================

Standard cells on the routed base: 999,243 um2, 52.30% of the core with the memories
(``scripts/measure_utilization.tcl``).

ECO of commit 534943b, and what sign-off read
---------------------------------------------

The ECO read sign-off's extraction for the first time (``flow/ihp/extract.tcl``). Before it, with those
parasitics, the routed base stood at setup -0.572 ns at slow (+1.802 typical, +2.126 fast) and hold +0.060,
+0.034 and -0.041 ns. The worst setup path was a window bank's write data: a ``sg13g2_nand2_1`` under ``b1``
driving 0.375 pF over 420 um into the channel, with a 3.5 ns edge and 2.6 ns of delay; at global route the
estimate of that wire had been well under its limit. The ECO buffered 91 such nets by geometry (55 buffers at
memory pins, 76 beside weak drivers), then ran the resizer's slew repair, setup and hold repair, and routed 2,056
nets again. Its own extraction afterwards read setup -1.153 ns and hold -0.183 ns at slow: the resizer had put a
``sg13g2_buf_1`` on a 0.23 pF write-data wire (its new nets carry no parasitics in that session, EST-0027), and
hold repair had not seen the paths that the new buffers sped up.

Sign-off s3 (``signoff run signoff/memc.toml`` on that ECO): SIGNOFF FAIL, 23 checks passed.

==================  ===================================================================================
check               result
==================  ===================================================================================
slack               setup func slow -1.152 ns (2 endpoints, the buffer above); hold func -0.183 / -0.097
                    / -0.069 ns at slow / typical / fast (3 to 5 endpoints, write data into ``b1``); hold
                    shift fast -0.103 ns (14 endpoints, ``u_pfifo`` pointer synchronizers), removal shift
                    fast -0.031 ns (``rst_n``)
electrical          slew: 3 pins at slow, worst ``vs.u_macro/A_ADDR[7]`` 2.389 ns against 0.595, and
                    ``b2.u_macro/A_DIN[35]`` 1.976 ns; capacitance: 4 pins at slow, worst 308.6 fF against
                    300 (``u_tile_rx.beat_data[242]``)
clocks              port skew func slow 0.652 ns against 0.5: twelve vector input registers in the strip
                    between the north edge and ``b0`` on a long leaf net, 0.77 ns after the mean; clock-pin
                    slew passes at every corner
antenna             2 nets of the ECO, ratios 259 and 283 against 200 (the ECO repaired without margin)
goals               die area 3,897,010 um2 passes; the pending row is to go
passed              design, size, bench, coverage, structure, equiv, crossings, placement, grid, parasitics,
                    corners, macros, constrained, exceptions, sdc, gatesim (24 of 24), routing, power
                    (101.76 mW), mutants, rtl, ir, lvs, drc
==================  ===================================================================================

Flow against sign-off: with the ECO's extraction equal to sign-off's, the two worst slacks agreed to the
picosecond at every corner (ECO after: setup -1.153, hold -0.183 ns at slow; sign-off: -1.1524 and -0.1832). In
run r2 the ECO had read the flow's nominal extraction at every corner and reported +0.05 ns where sign-off read
-0.387.

Changes that followed, each in its own commit: the ECO runs in three rounds (long nets and clock pins by
geometry, then setup and hold on a new extraction, then hold in shift) without the resizer's slew repair
(commits 84af826 and 3f457db); late port registers get an earlier clock tap, and antenna repair uses the flow's
30% margin (commit 7948097); the utilization check holds a routed database's cells as its rule says (commit
51b5e24).

The ECO that is signed off
--------------------------

The same routed base, repaired by the ECO of commit 436be9e (``make eco``, variants ``eco_nets``, ``eco_func``,
``eco_func2`` and ``eco``, each round on the extraction of the one before), then signed off as run s4
(``s4-signoff.rst``). Each round's own extraction, before and after, worst slack at slow / typical / fast (ns):

===============  ========================  =============================  ====================================
round            setup before -> after     hold before -> after           what it did
===============  ========================  =============================  ====================================
eco_nets         -0.572 -> -0.337          +0.060 -> -0.134 (slow)        5 clock taps for 24 late port
                 (slow)                    -0.041 -> -0.043 (fast)        registers, 1 clock-slew buffer, 91
                                                                          long nets buffered (131 buffers),
                                                                          75 antenna diodes; 718 nets routed
eco_func         -0.337 -> -0.626          -0.134 -> +0.118 (slow)        setup on 6 endpoints, hold on 183
                                           -0.043 -> +0.045 (fast)        (functional mode); 928 nets routed
eco_func2        -0.626 -> +0.053          +0.118 -> +0.118 (slow)        setup on 1 endpoint by 3 resizes, 1
                                           +0.045 -> +0.051 (fast)        hold buffer; 21 nets routed
eco (shift)      shift mode                -0.101 -> +0.118 (slow)        hold in shift; 3 ``vout_`` port buffers
                                           -0.105 -> +0.051 (fast)        a size up, 1 buffer at a memory
                                                                          output; 38 nets routed
===============  ========================  =============================  ====================================

The first timing round made setup worse on the slow corner (-0.626 ns, into ``u_tile_rx.skid0_data_q[123]``): the
resizer's moves in that round sized against parasitics that no longer fitted the nets they changed. The second
round, on a new extraction, needed three resizes. Sign-off s4 read setup +0.0529 ns and hold +0.1181, +0.0966 and
+0.0506 ns at slow, typical and fast in the functional mode, against the last round's +0.053, +0.118, +0.096 and
+0.051: the flow's last slack and sign-off's agree within 1 ps.

Correlation of the flow's last figure with sign-off's (slow corner, functional mode):

========  =====================================  ============================  ============  ==========
run       extraction in the ECO                  ECO's last setup / hold (ns)  sign-off      difference
========  =====================================  ============================  ============  ==========
r2 / s2   flow's nominal, one set for all        +0.05 / +0.05                 -0.387 /      0.44 ns
          corners                                                              +0.096        (setup)
r3 / s3   sign-off's rules and scaling           -1.153 / -0.183               -1.1524 /     under 1 ps
                                                                               -0.1832
r3 / s4   sign-off's rules and scaling           +0.053 / +0.118               +0.0529 /     under 1 ps
                                                                               +0.1181
========  =====================================  ============================  ============  ==========

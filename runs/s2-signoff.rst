Run s2: full sign-off of the routed block r2
============================================

``signoff run signoff/memc.toml --record -j 6 --out build/signoff/memc-s2b`` on the variant ``eco`` of run r2, with
the pending rows of commit 68c2bb6 (flow of 0f0cf49, RTL of e3cd6d9), both modes (``func``, ``shift``) at the slow,
typical and fast corners. An earlier full run on the same database, with the pending rows of run s1, gave the same
figures and ended SIGNOFF FAIL only on pending rows that no longer had a miss and on the new clock slew miss; those
rows were removed and the clock slew row was added before this run.

Verdict (``s2-verdict.txt`` has the lines)::

    SIGNOFF OPEN memc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

Setup, hold, recovery and removal by mode and corner (``s2-slack.txt`` has the lines)::

    fail  setup/func/slow_1p08V_125C    -0.387 ns, u_win_prev.shift2_q[1] to u_win_prev.read_data[26]; 31 endpoints
    pass  setup/func/typ_1p20V_25C      +1.041 ns
    pass  setup/func/fast_1p32V_m40C    +1.642 ns
    pass  hold/func/*                   +0.096, +0.062, +0.033 ns (slow, typical, fast)
    pass  hold/shift/*                  +0.096, +0.062, +0.033 ns
    pass  removal/shift/*               +0.779, +0.459, +0.295 ns
    pass  setup/shift/*                 +18.4 ns or more

Against run s1 the shift clock tap cleared hold in shift (-0.098 ns) and removal in shift (-0.073 ns), and the
port skew of both modes (0.644 and 2.73 ns before). The 20% slew margin cut the slew misses at the slow corner
from 160 to 83 pins and the capacitance misses from 35 to 6, and setup rose from -0.611 to -0.387 ns; the
remaining setup misses are the same aligner-to-``read_data`` paths, since the fences are off (run g1). One clock
pin (``u_pfifo.g_read_sync[5].u_sync.u_stage1/CLK``) has 154 ps of slew against 150 at the typical corner, a miss
that run s1 did not have; it is not analysed yet.

Passing: DRC 0 markers (the kit's main rules; the extra rules are left out at this size), LVS 12 of 12 items with
the memories as black boxes, routing, antennas, equivalence, RTL match, crossings, structure, gate-level simulation
24 of 24 (the ``sizes`` runs of design review R12 among them), power 102 mW, static drop 0.07% at the 950 feed
points, coverage and mutants.

Outside the command, on the same database: ``make crosskit`` passed (identical transactions on the IHP final and
sky130 netlists, two runs), the scan flush passed on all eight chains of the final netlist (1,000 or 1,001
flops), and ``make measure`` gave 56.56% utilization with all cells (the target of 52 +-2 points failed, a
listed miss), clock arrivals in shift of 2.166 ns for the panel flops behind the multiplexer against a mean of
2.255 ns for the core flops, and 1,307 hold cells.

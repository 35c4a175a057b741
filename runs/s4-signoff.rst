Run s4: full sign-off of the routed block r3
============================================

``signoff run signoff/memc.toml --record -v``, started by ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -v"``
in the clone of run r3 at commit 94a7833 (its pending file empty), on the variant ``eco`` of run r3 (flow and ECO
of commit 436be9e, RTL of e3cd6d9), both modes (``func``, ``shift``) at the slow, typical and fast corners. The
figures were recorded into ``runs/signoff.csv``. That clone had no locked limits beside it, so the lock check
was not applicable there; in the repository it passes (``signoff lock``).

Verdict (``s4-verdict.txt`` has the lines)::

    SIGNOFF FAIL memc (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen,
    rebuilt, levels, faults, record

Setup, hold, recovery and removal by mode and corner (``s4-slack.txt`` has the lines), ns::

    setup/func      +0.0529 (slow, u_win_next.out_pointer_q to b3.u_macro/A_DIN[16]), +1.768, +2.093
    hold/func       +0.1181, +0.0966, +0.0506 (slow, typical, fast)
    hold/shift      +0.1181, +0.0965, +0.0506
    removal         func +1.162, +0.667, +0.391; shift +0.622, +0.345, +0.199
    recovery        +2.85 ns or more
    output hold     func +0.435, +0.254, +0.152; shift +0.145, +0.092, +0.050
    setup/shift     +18.4 ns or more

The two misses:

- ``electrical``, capacitance at the slow corner in both modes: ``b1.u_macro/A_DOUT[4]`` drives 64.35 fF against
  the memory's 64 fF (57.98 fF at typical, 51.64 at fast). The net is 246 um of read data from ``b1``'s pin into
  its channel. The ECO buffers a memory output where its own extraction shows the limit broken, which it did for
  ``A_DOUT[2]`` (68 fF); its extraction read ``A_DOUT[4]`` just under. Slew and fanout pass at every corner
  (worst slew ``b2.u_macro/A_DIN[60]``, 0.588 ns against 0.595 at slow).
- ``clocks``, port skew in ``func`` at the slow corner: 0.552 ns against 0.5 at ``vs.rdata[2]$_DFFE_PP_/CLK``
  (2.876 ns, mean 2.324 ns); 0.385 and 0.302 ns at typical and fast. That register is the head of scan chain 0,
  a ``scan_in`` port register. The chain heads are chosen after the clock tree, before the clock-slew step; that
  step then gave this flop, hung on a long upper net of the tree with a 0.61 ns clock edge, a buffer of its own,
  which made it late. The ECO's earlier clock taps serve the data ports and leave ``scan_in`` out. Clock slew
  passes at 133 ps.

Both are listed in ``signoff/pending`` (commit 8c28bde); ``signoff run signoff/memc.toml --only electrical,clocks
--out build/signoff-pending`` on the same database with those rows gave ``SIGNOFF PARTIAL ... open: clocks,
electrical``, each miss under its row. Against s3: setup from -1.152 to +0.053 ns, hold from
-0.183 to +0.051 ns, hold in shift from -0.103 and removal in shift from -0.031 to positive, antennas from two
nets to none, port skew from twelve registers (0.652 ns) to one (0.552 ns), slew from three pins to none and
capacitance from four pins to one.

Everything else passed: design, size, bench (16 runs), coverage (99.827% of lines, 99.812% of branches),
structure, equiv (8,065 registers proved), crossings, antenna, placement, parasitics, slack (42 of 42), corners,
grid, constrained, exceptions, sdc, gatesim (24 of 24), routing, mutants (26 of 30 and 18 of 20; sign-off proved
two further mutants equivalent), power (101.8 mW), macros, rtl, ir (VDD 0.091%, VSS 0.087%), lvs, drc (main rules,
density not checked, memories as black boxes) and goals (die area 3,897,010 um2).

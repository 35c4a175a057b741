Run s1: first full sign-off of the routed block
===============================================

``signoff run signoff/memc.toml --out build/so-full`` on the variant ``eco`` of run r1, commit f38e952, both modes
(``func``, ``shift``) at the slow, typical and fast corners. The block is flat: timing is the whole design in one
session per mode and corner, with extracted parasitics and 5% derates.

Verdict::

    SIGNOFF FAIL memc (not signed off): 26 passed; failed: slack, clocks, electrical, record

``record`` failed only because ``runs/signoff.csv`` did not exist yet. DRC (the kit's main rules; the extra rules
are left out on a block of this size, as at a release) found 0 markers, LVS passed 12 of 12 items with the
memories as black boxes, the router's checker found 0 violations, and antennas, equivalence, RTL match, crossings,
structure, gate-level simulation (24 of 24) and power all passed. Static drop is 0.09% (1.12 mV) at 102 mW, fed at
950 points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps every 150 um.

Setup, hold, recovery and removal by mode and corner (``s1-slack.txt`` has the lines)::

    fail  setup/func/slow_1p08V_125C    -0.611 ns, u_win_prev.shift2_q[2] to u_win_prev.read_data[48]; 16 endpoints
    pass  setup/func/typ_1p20V_25C      +1.741 ns
    pass  setup/func/fast_1p32V_m40C    +2.075 ns
    pass  hold/func/slow_1p08V_125C     +0.128 ns
    pass  hold/func/typ_1p20V_25C       +0.089 ns
    pass  hold/func/fast_1p32V_m40C     +0.023 ns, u_win_nxt422.entry1[70] to b7.u_macro/A_DIN[6]
    fail  hold/shift/*                  -0.098 ns, u_pfifo.write_gray[8] to its synchronizer's first stage; 1 endpoint
    fail  removal/shift/typ, fast       -0.073 ns, rst_n to u_rst_pix.u_stage1/RESET_B; 2 endpoints
    pass  setup/shift/*                 +18.7 ns or more

Other failures:

- electrical: 160 pins over the slew limit at the slow corner (worst 5.39 ns against 2.51) and 38 at the fast
  corner (memory data inputs, 0.72 ns against 0.38), 35 pins over 300 fF. These are the same aligner-to-flop nets
  as the setup miss (run r1).
- clocks: port skew in ``func`` 0.644 ns against 0.5 on one register (``vs.rdata[5]``), and in ``shift`` 2.73 ns
  against 1.2 on the 124 panel-domain port registers, which take ``clk`` through the test clock multiplexer behind
  the tree's delay buffers.

The vector store's read path, the plan's tightest (R8), has +1.66 ns at the slow corner with the extracted
parasitics (``scripts/report_path_groups.tcl``); every window read has at least +1.90 ns.

Each failing item stands in ``signoff/pending`` with its figure and cause.

The same sign-off was repeated with ``--record`` on the same database, with these rows in ``signoff/pending``,
and wrote ``runs/signoff.csv``::

    SIGNOFF OPEN memc (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

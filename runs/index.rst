Runs
====

Every run that decided something, newest last. Slack is at the slow corner (1.08 V, 125 C) with the functional
constraints and 5% derates; hold at the fast corner. A dash means the stage did not produce the figure. Pictures:
``p1-placed.png`` (run p1, commit 42b8b56), ``r1-routed.png`` (run r1, variant ``eco``, commit f38e952),
``r2-routed.png`` (run r2, variant ``eco``, commit 0f0cf49) ``r3-routed.png`` (run r3, variant ``eco``, ECO of commit 436be9e) ``r4-routed.png`` (run r4, variant ``eco``,
commit 044e9ae), ``eco1-before.png`` and ``eco1-after.png`` (run r5, variants ``eco`` and ``eco1``, commit
5d78333: the region of release 1.1's ECO), ``r5-routed.png`` (run r5, variant ``eco1``, commit 5d78333), ``t8-routed.png`` (trial t8, release 1.2 not
signed off, variant ``eco`` of ``build/v12``, flow of commit c96d5fb), ``r6-routed.png`` (run r6, attempt r6e,
release 1.2, variant ``eco`` of ``build/v12``, rounds of commit 365ce9d), and ``r8-routed.png`` (run r8, release 1.3,
variant ``eco`` of ``build/v12``, flow of commit 2a600ac; the same picture made from run r10's database, commit
be0da1f, is byte for byte equal).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - b1
     - 2f789fa
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``b1-block-time.rst``
   * - p1
     - 42b8b56
     - placement
     - +0.72
     - 0
     - -0.37 (before hold repair)
     - -
     - -
     - 856,760
     - ``p1-place.rst``
   * - p1 (tree)
     - 42b8b56
     - clock tree
     - +0.59
     - 0
     - +0.05
     - -
     - -
     - -
     - ``p1-place.rst``
   * - r1 (base)
     - f38e952
     - routed
     - -2.10
     - -14.6
     - -0.23
     - 0
     - 0 (router)
     - 989,026 (after ECO)
     - ``r1-route.rst``
   * - r1 (eco)
     - f38e952
     - routed, ECO
     - +0.058 (flow); -0.611 at sign-off
     - 0; -4.88 at sign-off
     - +0.032; -0.098 in shift at sign-off
     - 0
     - 0 (router)
     - 989,026
     - ``r1-route.rst``
   * - s1
     - f38e952
     - full sign-off of r1 (eco)
     - -0.611
     - -4.876
     - +0.023 func, -0.098 shift
     - 0
     - 0 (KLayout deck)
     - 989,026
     - ``s1-signoff.rst``
   * - p2
     - f38e952
     - placement on the 52% outline
     - +0.258 (input port), +0.695 (vector store)
     - 0
     - -
     - -
     - -
     - 867,965
     - ``p2-outline.rst``
   * - x1
     - 8f9a1ee
     - netlist simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``x1-netlists.rst``
   * - b2
     - e3cd6d9
     - RTL bench, sign-off of the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - ``b2-configuration.rst``
   * - g1
     - 0f0cf49
     - global route, four variants
     - +0.08 (v3, after repair)
     - 0
     - +0.05 (v3)
     - 0 (v3); 28 and 25 on the 52% outline
     - -
     - -
     - ``g1-global-route.rst``
   * - r2 (base)
     - 0f0cf49
     - routed
     - -0.80
     - -3.25
     - -0.02
     - 0
     - 0 (router)
     - -
     - ``r2-route.rst``
   * - r2 (eco)
     - 0f0cf49
     - routed, ECO
     - +0.05 (flow); -0.387 at sign-off
     - 0; -3.64 at sign-off
     - +0.05; +0.033 at sign-off
     - 0
     - 0 (router)
     - 995,155
     - ``r2-route.rst``
   * - s2
     - 68c2bb6
     - full sign-off of r2 (eco)
     - -0.387
     - -3.638
     - +0.033 func and shift
     - 0
     - 0 (KLayout deck)
     - 995,155
     - ``s2-signoff.rst``
   * - g2
     - 0f0cf49, settings on the command line
     - global route, 52% outline, three variants
     - +0.031 (g2b, after repair)
     - 0 (g2b)
     - +0.05 (g2b)
     - 73 (g2a, 120 um channels); 0 (g2b, 150 um)
     - -
     - -
     - ``g2-channels.rst``
   * - r3, s3
     - d0bd483, 63d7aa6 (flow); 534943b (ECO)
     - routed, ECO, full sign-off (SIGNOFF FAIL)
     - -1.152
     - -1.217
     - -0.183 (func slow)
     - 0
     - 0 (router); antenna 2 nets
     - 1,005,600
     - ``r3-route.rst``, ``s3-verdict.txt``
   * - r3 (eco), s4
     - 436be9e (ECO), 94a7833 (pending rows)
     - routed, ECO in four rounds, full sign-off (SIGNOFF FAIL, 26 passed)
     - +0.053
     - 0
     - +0.051 (fast)
     - 0
     - 0 (DRC deck, LVS clean, antennas clean)
     - 1,005,840
     - ``r3-route.rst``, ``s4-signoff.rst``, ``s4-verdict.txt``, ``s4-slack.txt``
   * - s5
     - 8c28bde
     - ``signoff run --release`` on r3 (eco): SIGNOFF FAIL, 27 passed, failed clocks and electrical
     - +0.053
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 1,005,840
     - ``s5-release.txt``
   * - r4 (eco), s6
     - 044e9ae
     - ``make signoff`` from a clean clone: routed, ECO in four rounds, full sign-off (SIGNOFF PASS, 28 passed)
     - +0.056
     - 0
     - +0.051 (fast)
     - 0
     - 0 (DRC deck, LVS clean, antennas clean)
     - 1,009,075
     - ``r4-route.rst``, ``s6-verdict.txt``, ``s6-slack.txt``, ``r4-area.txt``, ``r4-handoff.txt``
   * - s7
     - 30e592a
     - ``signoff run --release`` on r4 (eco), beside the locked limits: SIGNOFF PASS, 30 passed
     - +0.056
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 1,009,070
     - ``s7-release.txt``
   * - t3
     - bfaae1b with a change to ``flow/ihp/eco.tcl`` (not committed)
     - ECO on r4's base with the constraints read after the parasitics; sign-off of slack, clocks, electrical:
       FAIL on port skew (a tap made a register 0.551 ns early)
     - +0.036
     - 0
     - +0.040 (fast)
     - -
     - -
     - -
     - ``t3-eco.rst``
   * - t4 (eco1)
     - first form of ``flow/ihp/eco1.tcl`` (not committed), on a copy of r4's build
     - functional ECO of release 1.1 with the kit's set-and-reset scan flop; its sign-off stopped after frozen
       failed on the renamed register; dropped since the cell is withdrawn (design review R18)
     - +0.053 (flow)
     - 0
     - +0.050 (fast, flow)
     - -
     - -
     - -
     - ``eco1-route.rst``
   * - t5 (eco1)
     - 5a62170, on a copy of r4's build
     - functional ECO of release 1.1 (register stores its inverse between two inverters); sign-off of
       ``signoff/memc_eco1.toml``: SIGNOFF FAIL, 29 passed, failed goals (37 nets rerouted against a first bound
       of 14) and record (no row yet)
     - +0.056
     - 0
     - +0.050 (fast)
     - 0
     - 0 (DRC deck, LVS clean, antennas clean)
     - 1,009,086
     - ``eco1-route.rst``
   * - t6 (eco1)
     - 7aae8e9 with a change to ``flow/ihp/eco1.tcl`` (not committed), on a copy of r4's database
     - ECO of t5 with the nets' non-default rules lifted while routing: five nets change shape, but sign-off's
       ``frozen`` counts 103 rerouted (wires of all 98 nets with the rule rewritten); not adopted
     - +0.053 (flow)
     - 0
     - +0.051 (fast, flow)
     - -
     - -
     - -
     - ``eco1-route.rst``
   * - r5 (eco), s8
     - 5d78333
     - ``make signoff`` from a clean clone beside the locked limits: release 1.0 rebuilt byte for byte as r4;
       sign-off s8 SIGNOFF PASS, 29 passed
     - +0.056
     - 0
     - +0.051 (fast)
     - 0
     - 0 (DRC deck, LVS clean, antennas clean)
     - 1,009,075
     - ``s8-verdict.txt``, ``eco1-route.rst``
   * - r5 (eco1), s9
     - 5d78333
     - the same ``make signoff``: release 1.1's functional ECO on r5 (eco), sign-off s9 of
       ``signoff/memc_eco1.toml`` SIGNOFF PASS, 30 passed; 3 cells added, 1 removed, 37 nets rerouted
     - +0.056
     - 0
     - +0.050 (fast)
     - 0
     - 0 (DRC deck, LVS clean, antennas clean)
     - 1,009,086
     - ``eco1-route.rst``, ``s9-verdict.txt``, ``s9-slack.txt``, ``eco1-case.txt``, ``eco1-before.png``,
       ``eco1-after.png``
   * - m1
     - 81b4d35
     - measurement of release 1.1 (r5's routed database, s9's power report) before release 1.2: power by group and
       kind, clock tree, tie cells, hold cells and repair buffers by cause
     - -
     - -
     - -
     - -
     - -
     - 1,009,086
     - ``m1-measure.rst``
   * - d1 to d3
     - 59eee57
     - the detailed router's first pass on release 1.0's routed database read again: 90 violations at clock pins
       against the Metal1 rails; 8 with the tree's rules at the default Metal1 spacing; 1 after one more routing
     - -
     - -
     - -
     - -
     - 90 / 8 / 1 (router's first pass)
     - -
     - ``d1-ndr.rst``
   * - t7 (v12 base)
     - f2eb9da to c8e006a
     - release 1.2 through placement, the clock tree (sized, three forms) and global routing: 201 spare groups,
       2,115 tie cells, tree of 708 ``_2``, 556 ``_4``, 605 ``_8``, 21 ``_16``; placement checks pass
     - +0.216 (global route, estimate)
     - 0
     - -0.035 (flow, 2 endpoints)
     - 0
     - -
     - 906,552 (global route)
     - ``t7-place-cts.rst``
   * - t8 (v12 eco)
     - c8e006a (flow), 857de8e (rounds)
     - release 1.2 routed (0 router violations) and repaired in four rounds; not signed off; router's first pass on
       the routed base 14 violations; one tied pin 152.7 um from its tie cell
     - +0.095 (flow, as sign-off reads)
     - 0
     - +0.052 (fast, flow)
     - 0
     - -
     - 916,671
     - ``t8-route.rst``, ``t8-routed.png``
   * - t9, t10 (v12 base)
     - 29d60ce to 4781504
     - release 1.2 through the tree stage after trial t8's misses: tree builder's buffer distance 200 um, root
       buffers to a stated arrival, spare flops on leaf nets after the tree, tie cells grouped on legal places; t9
       stopped twice on spare flops without a leaf net in reach; t10: 1,790 tree buffers in 30 levels, clk 2.645 ns
       (sizing step's estimate), farthest tied pin 64.0 um
     - -
     - -
     - -
     - -
     - -
     - -
     - ``t9-tree.rst``
   * - r6 (v12)
     - fd6d757 (flow), 365ce9d (rounds)
     - release 1.2 from an empty ``build/`` (132 minutes at 8 threads), no overflow, 0 router violations; repair
       rounds in five attempts (r6a signed off as s11: an open tie net and port skew 0.518 ns; r6b to r6d stopped,
       their port taps made registers later; r6e at 365ce9d); hand-off check passed
     - +0.059 (sign-off s12)
     - 0
     - +0.050 (fast, s12)
     - 0
     - 0 (router)
     - 922,608
     - ``r6-route.rst``, ``r6-routed.png``, ``r6-handoff.txt``, ``s12-verdict.txt``
   * - r7
     - fd6d757
     - releases 1.0 and 1.1 in the lanes of ``make signoff`` in a clean clone: build-10 99 min, lane-10 39 min,
       lane-11 67 min, no step failed; ``SIGNOFF PASS memc: 30 passed`` and ``SIGNOFF PASS memc_eco1: 31 passed``
       with ``--release``
     - +0.056 (s9's figures)
     - 0
     - +0.050
     - 0
     - 0
     - 1,009,086
     - ``r6-route.rst`` (section Run r7)
   * - r8 (v12)
     - 2a600ac
     - release 1.3 from an empty ``build/`` (98 minutes at 8 threads), no overflow, 0 router violations, four repair
       rounds, the router's first-pass check passed; sign-off s13 (fda48ce's configuration): 30 passed, the record
       check failed for want of a row
     - +0.140 (s13)
     - 0
     - +0.050 (fast, s13)
     - 0
     - 0 (router)
     - 917,080
     - ``r8-route.rst``, ``r8-routed.png``
   * - r9 (v12)
     - fda48ce
     - ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -v"`` in a clean clone: the same layout as r8, figure for
       figure; build 98 min, reference 0, sign-off 19, checks 16; sign-off s14 ``SIGNOFF PASS memc_v13: 30 passed``
       (row of ``runs/signoff.csv``); two own checks failed on their own faults (four-state check's Icarus build,
       spare check counting an antenna diode), mended at 025667a and d180480 and run again on r9's build; s15 with
       ``--release`` on r9's build
     - +0.140 (s14)
     - 0
     - +0.050 (fast, s14)
     - 0
     - 0 (router)
     - 917,085
     - ``r8-route.rst`` (section Run r9), ``s14-verdict.txt``, ``s15-verdict.txt``, ``r9-handoff.txt``
   * - r11
     - d3a62ce
     - release 1.0 placed again (``make place NUM_CORES=4``, 455 s) as the start of a frozen-only sign-off of run r9's
       final database (s16): 0 changes in ports, pins, pin order, outline and TopMetal1
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r8-route.rst`` (section Run r11)
   * - r10 (v12)
     - be0da1f
     - ``make signoff NUM_CORES=8`` (``--release``) in a clean clone: ``make signoff: every step passed``, 114 minutes
       (build 94, reference 1, sign-off 19, checks 15); sign-off s17 ``SIGNOFF PASS memc_v13: 31 passed``; the same
       layout as runs r8 and r9
     - +0.140 (s17)
     - 0
     - +0.050 (fast, s17)
     - 0
     - 0 (router)
     - 917,085
     - ``r8-route.rst`` (section Run r10), ``s17-verdict.txt``

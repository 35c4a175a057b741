Run r6: release 1.2 from a clean build, its repair rounds in five attempts, and sign-off
=========================================================================================

Release 1.2's flow variant ``v12`` after trials t9 and t10 (``runs/t9-tree.rst``), built into an empty ``build/``
of the repository (a new machine: no earlier result was left) with ``make v12 NUM_CORES=8`` at commit fd6d757, from
release 1.1's sources through synthesis, placement, the tree, routing and the repair rounds, in 132 minutes. The
repair rounds were then made again four times, each from the same routed base with the rounds' scripts changed
(commits 56ada11, d15fc70, 9a31b7d, 365ce9d). Release 1.0's routed database, which release 1.2's sign-off names as the start
of its ``[frozen]`` table, was copied from run r7 below (the same commit's flow, 8 threads).

Routed base (variant ``base``)
------------------------------

Stage times at 8 threads: synthesis 36 s, floorplan 43 s, global placement 249 s, placement sizing and legalization
151 s, clock tree with sizing 373 s, global routing with its repair 1,500 s, detailed routing 1,407 s, final report
213 s.

- Placement: every signal pin placed where release 1.0 has it; 201 spare groups (1,809 cells); 8,202 flops in eight
  chains of 1,025 and 1,026; 2,129 tie cells for 12,651 tied pins (18 in fences), at most eight pins a cell.
- Tree: as trial t10's, figure for figure: 1,790 tree buffers in 30 levels, 1,002 ``sg13g2_buf_2``, 262 ``_4``, 512
  ``_8``, 14 ``_16``, one root buffer; ``clk`` mean arrival at the slow corner 2.493 ns with the tree builder's
  buffers, 2.645 ns sized with the root buffer (target 2.63), ``pclk`` 0.999 ns; 169 spare flops on leaf nets of
  ``clk`` (25 on gated ones) and 32 on leaf buffers of their own.
- Global routing: no overflow on any layer (Metal2 41.1%, Metal3 43.1% of their resources). Detailed routing: 16,236
  violations after the first pass, 0 after the eighth; 3,835,385 um of wire. Standard cells and memories 1,905,794
  um2, 50% of the core (the flow's report).

Slack with sign-off's kind of extraction, read by the first repair round before it repairs (ns, slow / typical /
fast): setup -0.680 / +1.548 / +1.950, hold -0.196 / -0.063 / -0.123. The port registers of ``clk`` (355) against
their mean arrival of 2.254 ns at slow: 39 more than 0.5 ns late (at most 0.911 ns, ``u_vstore.vin_vectors_q``
registers on ``clknet_leaf_164_clk_regs`` in the north-west corner, whose ``sg13g2_buf_4`` leaf buffer is fed over
about 370 um), 87 between 0.3 and 0.5 ns late, one between 0.3 and 0.5 ns early (a scratch reading of the round's
own extraction).

Attempt r6a: the repair rounds of commit fd6d757
------------------------------------------------

Worst slack of each round's own extraction after the round (ns, slow / typical / fast); round times 19, 15, 15 and
14 minutes:

==========  ====================================================================================
round       result
==========  ====================================================================================
eco_nets    setup -0.503 / +1.133 / +1.688, hold -0.601 / -0.331 / -0.214; 32 port taps (mean
            2.254 ns), 53 nets over a limit, 749 nets routed again, 111 antenna diodes
eco_func    setup -0.145 / +1.132 / +1.687, hold -0.307 / -0.264 / -0.230; 11 more port taps (mean
            2.307 ns), 6 cells resized, 271 hold buffers, 1,012 nets routed again, 6 diodes
eco_func2   setup +0.121 / +1.132 / +1.687, hold +0.063 / +0.072 / +0.049; no port register over
            0.3 ns late (mean 2.305 ns), 2 cells resized, 21 hold buffers, 77 nets routed again
eco         shift mode: hold +0.063 / +0.072 / +0.049 before, +0.063 / +0.072 / +0.051 after; one
            hold buffer, 3 nets routed again
==========  ====================================================================================

Sign-off s11 (``signoff run signoff/memc_v12.toml -j 8 --record -v`` on this database, commit fd6d757's
configuration) was stopped after 17 minutes, once two failures were known and their causes found; its goals, LVS,
DRC and record had not run, and it wrote no row of ``runs/signoff.csv``. Passed by then: lock, design, size,
bench, structure, equivalence, antennas, crossings, coverage, placement, electrical, grid, slack, corners, frozen,
constrained, exceptions, sdc, power, routing, macros, gatesim, ir, rtl, mutants. Figures: setup +0.118 / +1.132 /
+1.691 ns (an input path from ``s_tile_tdata[42]`` at every corner), hold +0.063 / +0.072 / +0.051 in both modes,
power 86.37 mW with the workload, ``clk`` mean arrival 2.304 / 1.419 / 0.929 ns (goals at most 2.48, 1.486 +- 0.15,
1.025 +- 0.15: met), clock slew 133.8 ps at typical. Failed:

- parasitics, 0 of 3: ``1 of 50501 loaded nets have no or partial parasitics (unrouted or open?):
  memc_tie_low_634_net`` at every corner. The net ties eight pins of the vector store's memory low. Its wire, read
  from the database, touches every pin, but one path of it, to ``vs.u_macro/A_BIST_ADDR[1]``, begins on another
  path's shape without a junction, so the extraction gives that pin a stub of its own with no resistor to the rest.
  The routed base has the same wire: the flow's detailed router made it, and no repair round routed the net again.
  Fix (commit 56ada11): ``scripts/spef_open_nets.py`` lists the nets of an extraction whose pins are not all joined
  by resistors (it finds this net, and only it, in the base's extraction and in sign-off's; a hand-written case in
  ``tests/cases/spef`` has one open net and one joined, and ``make model-test`` runs its test); each repair round
  routes the nets that the extraction before it reads open again, and prints the count after it.
- clocks, 12 of 13: ``port_skew/func/slow_1p08V_125C/clk: 0.51829 ns (at most 0.5),
  u_vstore.vin_vectors_q[17]$_DFF_P_/CLK at 1.786, mean 2.304``. The register had come 0.605 ns late on the routed
  base; the first round moved it to tap buffer 20, fed from ``clknet_leaf_2_clk``, a net of the free-running tree
  whose loads are four clock gates and which is driven about 1,190 um away. The taps' model expected the register
  0.33 ns early (1.922 ns); it came 0.518 ns early. Release 1.2's rounds took "leaf nets" to be nets whose loads are
  all sequential cells, and the kit's clock gates are sequential.

Attempt r6b: taps from leaf nets of flip-flops only (commit 56ada11)
--------------------------------------------------------------------

The leaf test left clock gates and antenna diodes out. Round ``eco_nets`` made 32 taps, but every leaf net with room
near the late registers gave an expected arrival of 2.528 to 2.895 ns against the mean of 2.254 (a tap adds a
buffer after the leaf's own): after the round the extraction read setup -0.482 / +1.592 / +1.982 and hold -0.890 /
-0.533 / -0.329 ns, and 34 leaf nets still had registers over 0.3 ns late (32 before). The open tie net was routed
again: 0 nets open after the round. The run was stopped in round ``eco_func``.

Attempt r6c: taps from nets that feed no clock gate, and a gain rule (commit d15fc70)
--------------------------------------------------------------------------------------

Taps fed from any buffered net of the tree but those that feed clock gates; a tap only where its expected arrival
is nearer the mean than the group's latest register by 0.05 ns; registers on tap nets over 0.3 ns early or late
tapped again in the next round. Round ``eco_nets`` made 32 taps, all on upper nets of the registers' own balanced
tree (``clknet_3_0_0_clk_regs`` and the like), with expected arrivals of 2.233 to 2.278 ns. Their loads delayed
those nets' subtrees: after the round the mean was 2.345 ns, 158 port registers were over 0.3 ns late on 33 nets
(125 before), and the extraction read setup -0.681 / +1.367 / +1.840 and hold -0.658 / -0.395 / -0.287 ns. The run
was stopped in round ``eco_func``.

Attempt r6d: taps from any net of the tree, with the gain rule and the second tap (commit 9a31b7d)
----------------------------------------------------------------------------------------------------

Release 1.0's feeds (any buffered net of the tree) with r6c's two rules. The first round's taps went to the same
upper nets of the registers' tree as in r6c (all but two; those two from nets that feed clock gates), since those
nets' expected arrivals lie nearest the mean; the run was stopped in the first round's routing. Attempt r6a had
taken its feeds from nets whose loads are all sequential cells, which leaves those upper nets out.

Attempt r6e: taps from nets whose loads are all sequential cells, with the gain rule and the second tap (commit 365ce9d)
-----------------------------------------------------------------------------------------------------------------------

r6a's feeds (leaf nets and the nets of the free-running tree that feed clock gates; antenna diodes are no loads)
with r6c's two rules, and the open nets routed again. The first round made 31 taps where r6a made 32, with the same
feeds but for the gain rule: the register on ``clknet_leaf_42_clk_regs``, 0.306 ns late, stays, as the best tap
was expected 0.267 ns early.

Worst slack of each round's own extraction after the round (ns, slow / typical / fast):

==========  ====================================================================================
round       result
==========  ====================================================================================
eco_nets    setup -0.465 / +1.158 / +1.709, hold -0.588 / -0.326 / -0.211; 31 port taps (mean
            2.254 ns, 125 registers over 0.3 ns late on 32 nets), 53 nets over a limit, the open
            tie net and 745 more routed again, 92 antenna diodes; 0 nets open after
eco_func    setup +0.047 / +1.088 / +1.667, hold -0.122 / -0.092 / -0.092; mean 2.311 ns, 28
            registers over 0.3 ns late and 8 on tap nets over 0.3 ns early, on 14 nets: 14 taps
            again, 11 tap buffers left without loads removed; 4 leaf buffers made stronger for
            clock slew; 6 cells resized, 260 hold buffers, 945 nets routed again, 5 diodes
eco_func2   setup +0.059 / +1.157 / +1.709, hold +0.094 / +0.083 / +0.033; mean 2.304 ns, no port
            register over 0.3 ns late and none on a tap net over 0.3 ns early; 1 cell resized, 14
            hold buffers, 36 nets routed again, 4 diodes
eco         shift mode: hold +0.094 / +0.083 / +0.033 before, +0.094 / +0.083 / +0.050 after; one
            hold buffer, 2 nets routed again, 1 diode; 0 nets open after
==========  ====================================================================================

The functional mode's hold at the fast corner, +0.033 ns after round ``eco_func2``, is under release 1.1's +0.050
ns, at which the plan aimed; the last round repairs hold in the shift mode only.

Sign-off s12 (``signoff run signoff/memc_v12.toml -j 8 --record -v`` on attempt r6e's database, commit 365ce9d,
19:05 to 19:29; excerpt ``s12-verdict.txt``), while the own checks and the hand-off ran beside it:

    SIGNOFF PASS memc_v12: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote release 1.2's first rows of ``runs/signoff.csv`` (``--record``). Figures: setup +0.059 / +1.160 / +1.707 ns
and hold +0.094 / +0.083 / +0.050 ns at slow / typical / fast in ``func`` (release 1.1: setup +0.056, hold +0.050 at
their worst), shift hold +0.094 / +0.083 / +0.050; power 86.21 mW with the workload (goal at most 90.0; release
1.1 102.06); standard cells 922,610 um2 (goal at most 940,000; release 1.1 1,009,086); ``clk`` mean arrival 2.304 /
1.419 / 0.929 ns and ``pclk`` 0.894 / 0.551 / 0.357 ns (goals: within 0.15 ns of release 1.1's 2.330 / 1.486 /
1.025 and 0.952 / 0.605 / 0.406, all 12 met); port skew 0.474 ns at slow (at most 0.5), at spare flop
``memc_spare_8_sdfrbpq_1_0``, 0.474 ns before the mean; clock slew 133.3 ps at typical (at most 150);
closest pins: ``place21006/X`` at 299.8 of 300 fF and ``b0.u_macro/A_ADDR[4]`` slew 0.586 of 0.595 ns at slow;
equivalence 8,001 of 8,001 registers; frozen ports, pins, pin order, outline and TopMetal1 against release 1.0's
routed database; LVS (memories black boxes) and DRC (main rules) clean; IR drop passed.

Release 1.2's own checks on this database (``make v12-checks NUM_CORES=4``, 24 minutes) passed but one:
placement and floorplan checks and ``scripts/check_spares.tcl`` on the placed database, the four-state reset check,
the cross-kit comparison (4 runs identical), measurements and the scan flush through its eight chains, the spare
cells and tie cells on the final database (201 groups, 1,809 cells, every place within 147.1 um of a group; 2,129
tie cells, the farthest tied pin 72.3 um from its cell). The router's first pass on the final database
(``make v12-ndr-check``) finds 2 Metal2 spacing violations, at the clock nets ``clknet_0_u_cfg.int_clk`` and
``clknet_0_u_cfg.stream_clk`` and the signal net ``u_cfg.pending_height[3]``: the check fails, and a later change
there would reroute those nets (trial t8's final database read none, release 1.1's start 90). ``make v12-power``:
clock network 13.988 mW (1,839 cells), bound 18.350 mW: pass.

``make handoff`` (release 1.2, 3 threads): ``memc hand-off check: PASS (gds, lef, liberty, netlist, sdc, spef
checked)``; Liberty insertion delay ``clk`` 1.553 to 2.849 ns and ``pclk`` 0.465 to 0.873 ns at slow; the spare
cell list with type, name and place is ``spare_cells.txt`` of the hand-off (excerpt ``r6-handoff.txt``).

Picture: ``r6-routed.png`` (``make picture-routed MEMC_WORK=build/v12 FLOW_VARIANT=eco`` on this database).

Release 1.1 against release 1.2
-------------------------------

Release 1.1 from sign-off s9 (run r5, commit 5d78333) and measurement m1; release 1.2 from sign-off s12 and the own
checks on run r6's database (attempt r6e, commit 365ce9d). Slow / typical / fast where three figures are given.

===========================================  ============================  ==============================================
figure                                       release 1.1                   release 1.2 (run r6, s12)
===========================================  ============================  ==============================================
power, workload, typical                     102.06 mW                     86.21 mW
power by kind: internal, switching, leakage  82.68, 19.36, 0.016 mW        69.15, 17.05, 0.014 mW
memories, clock network                      34.19, 30.59 mW               34.18, 13.99 mW
registers, combinational                     28.11, 9.18 mW                28.81, 9.24 mW
standard-cell area                           1,009,086 um2                 922,608 um2
tie cells                                    9,435, 68,475 um2, one a pin  2,127, 15,437 um2, at most 8 pins
clock tree and clock gates (area class)      2,465, 94,209 um2             1,819, 26,501 um2 (34 port taps included)
clock tree buffers                           1,865 ``_16``, 27 ``_8``      14 ``_16``, 544 ``_8``, 293 ``_4``, 968 ``_2``
dummy loads                                  573                           none
hold cells                                   1,713, 27,964 um2             2,228, 36,442 um2
slew, capacitance and fanout repair          6,701, 60,601 um2             6,660, 58,638 um2
spare cells                                  none                          201 groups, 1,809 cells, 26,987 um2
mean ``clk`` arrival (sign-off)              2.330 / 1.486 / 1.025 ns      2.304 / 1.419 / 0.929 ns
mean ``pclk`` arrival (sign-off)             0.952 / 0.605 / 0.406 ns      0.894 / 0.551 / 0.357 ns
``clk`` flops' arrival spread                -                             1.736 to 2.935 ns at slow, 0.776 to 1.445 at
                                                                           fast (``make measure``, one extraction)
setup ``func``                               +0.056 / +1.758 / +2.087 ns   +0.059 / +1.160 / +1.707 ns
hold ``func``                                +0.127 / +0.081 / +0.050 ns   +0.094 / +0.083 / +0.050 ns
hold ``shift``                               +0.127 / +0.081 / +0.050 ns   +0.094 / +0.083 / +0.050 ns
port skew ``clk``, slow                      0.411 ns                      0.474 ns (a spare flop)
clock slew, typical                          87 ps                         133 ps
closest capacitance, slow                    300 of 300 fF                 299.8 of 300 fF
utilization with memories                    52.56%                        50.28%
===========================================  ============================  ==============================================

The hold cells grew by 515 (8,478 um2): the sized tree spreads the registers' clock arrivals wider (1.2 ns at slow
between the earliest and latest flop), and the repair rounds added 260 hold buffers in ``eco_func`` after the port
taps. The typical and fast setup figures are input paths from ``s_tile_tdata`` to ``u_tile_rx.pin_data_q``, whose
budgets follow the mean clock arrival.

Run r7: releases 1.0 and 1.1 in the lanes of ``make signoff``
-------------------------------------------------------------

In a clean clone of commit fd6d757 beside the locked limits, with ``build/`` a link to an empty folder, ``make
signoff-build-10 NUM_CORES=8`` and then ``make -j2 signoff-lane-10 signoff-lane-11 NUM_CORES=8`` (the first phase's
release 1.0 lane and the second phase's lanes of releases 1.0 and 1.1, as ``make signoff`` runs them, while run r6
took 8 more threads). No step failed (``build/signoff-lanes`` held no list of failed steps):

- build-10 (release 1.0's flow, ECO rounds, sky130 reference): 99 minutes.
- lane-10 (placement and floorplan checks, sign-off with ``--release``, the sky130 reference's sign-off, four-state
  reset and cross-kit checks, measurements and scan flush, hand-off): 39 minutes.
  ``SIGNOFF PASS memc: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
- lane-11 (release 1.1's ECO, sign-off with ``--release``, slack against sign-off, own checks, the R17 case and its
  proof, hand-off): 67 minutes. ``SIGNOFF PASS memc_eco1: 31 passed; not applicable: rebuilt, levels, faults``;
  this is release 1.1's first run with the release bars, and its figures lie within 2% of its row of
  ``runs/signoff.csv`` (the record item passed). The case of design review R17 stops release 1.0's RTL and passes
  release 1.1's, and the proof fails on release 1.0 and passes on release 1.1, as the step requires.

Before this, a clean ``make signoff NUM_CORES=8`` in the repository at commit 2a4aaa6 failed in its first minutes:
under the lanes' job slots the flow's makefile started recipes twice (``No rule to make target
.../2_1_floorplan.sdc``; two syntheses of the sky130 reference writing one memory list, ``JSONDecodeError`` in the
flow's ``mem_dump.py``), and every later step failed on the missing databases. The lanes' steps now run one make at a
time (commit fd6d757). Release 1.2's sign-off in that run also refused ``--record`` together with ``--release``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so release
1.2's first row is written by a sign-off run of its own.

Trial t8: release 1.2 routed, and its repair rounds
====================================================

Release 1.2's flow variant ``v12`` after trial t7 (``runs/t7-place-cts.rst``), in ``build/v12`` of the repository,
8 threads: ``make v12-route v12-finish`` on t7's global routing (commit c8e006a's flow), then ``make v12-eco``
(commit 857de8e; the rounds' script ``flow/ihp/v12/eco.tcl`` is unchanged since 59eee57).

Routed base
-----------

Detailed routing: 39 violations after the first pass, 0 after the fourth; 3,842,191 um of wire (release 1.0's routed
base: 3,812,050 um in run r3). Stage times: global placement 247 s, clock tree with sizing 468 s, global routing with
its repair 1,011 s, detailed routing 1,314 s, final report 258 s. Standard cells 907,265 um2 (the flow's report;
release 1.0's routed base 999,829), utilization with the memories 49.9%.

Slack with sign-off's kind of extraction (the repair rounds' reading before the first round, ns, slow / typical /
fast): setup -0.398 / +1.729 / +2.073, hold -0.354 / -0.184 / -0.127 (release 1.0's routed base in run r4: setup
-0.321 / +1.795 / +2.126 before its rounds).

Clock network power in the timer on the routed base (typical corner, the same extraction, the clocks' own activity;
a proxy for sign-off's clock figure, which uses the workload): 15.5 mW against 31.2 mW for release 1.0's routed base
read the same way (49.7%). The other groups read higher for release 1.2 in this proxy (registers 79.0 against 72.3
mW, memories 47.4 against 44.3, combinational 80.9 against 73.6), with the same total (223 against 222 mW): with the
timer's default activity on data nets, the activity that reaches each pin differs between the two netlists (at
``b0``'s address pin 1.85e8 against 1.69e8 toggles a second), so these groups are not comparable here; sign-off's
workload activity is simulated on every net.

The detailed router's first pass on the routed base read again (``make v12-ndr-check``): 14 violations on Metal2 at
clock-tree nets with the tree's rule, where release 1.0's routed base reads 157 (``runs/d1-ndr.rst``); the check
fails.

Repair rounds
-------------

Worst slack of each round's own extraction after the round (ns, slow / typical / fast):

==========  ====================================================================================
round       result
==========  ====================================================================================
eco_nets    setup -0.417 / +1.713 / +2.066, hold -0.295 / -0.212 / -0.169; 16 port taps (registers
            more than 0.3 ns after the mean of 2.525 ns), 78 long nets, 766 nets routed again, 111
            antenna diodes
eco_func    setup +0.095 / +1.706 / +2.062, hold -0.068 / +0.004 / -0.015; 3 more port taps, 2
            cells resized for setup, 240 hold buffers, 1,107 nets routed again, 18 antenna diodes
eco_func2   setup +0.095 / +1.706 / +2.062, hold +0.026 / -0.057 / -0.093; no port register over
            0.3 ns late (mean 2.578 ns), 31 hold buffers, 127 nets routed again, 10 antenna diodes
eco         shift mode: hold -0.077 / -0.063 / -0.093 before, +0.074 / +0.071 / +0.052 after; 5 hold
            buffers, 41 nets routed again, 1 antenna diode
==========  ====================================================================================

Release 1.0's rounds in run r4 went from setup -0.347 to +0.119 ns in eco_func and left hold at +0.127 / +0.080 /
+0.051 ns after eco_func2 (``runs/t3-eco.rst``).

Final database (variant ``eco``)
--------------------------------

Worst slack in the functional mode as sign-off reads it (``flow/ihp/eco1_slack.tcl`` on ``eco/6_final.odb`` with
the last round's extraction, the constraints read after the parasitics; ns, slow / typical / fast): setup +0.095 /
+1.706 / +2.062 (``b3.u_macro/A_DIN[42]`` at slow), hold +0.074 / +0.071 / +0.052, recovery +2.822 / +3.283 / +3.525,
removal +1.059 / +0.606 / +0.354, output setup +1.791 / +2.128 / +2.327, output hold +0.375 / +0.245 / +0.142.
Release 1.1 (sign-off s9): setup +0.056 / +1.758 / +2.087, hold +0.127 / +0.081 / +0.050.

Standard-cell area by cause (``scripts/measure_area.tcl`` from release 1.2's synthesis, 707,797 um2): 916,671 um2,
+208,874 um2; release 1.1's is 1,009,086 um2 (run r4's table, ``runs/r4-area.txt``, and the ECO's 10.9 um2):

=========================================  ================  ================
cause                                      release 1.1       release 1.2
=========================================  ================  ================
scan flops, chain ports and lockup latch   8,019 / 116,390   8,018 / 116,383
clock tree and clock gates                 2,465 / 94,209    1,916 / 30,482
hold cells                                 1,713 / 27,964    1,598 / 26,153
slew, capacitance and fanout repair        6,701 / 60,601    6,683 / 59,032
port buffers                               351 / 2,556       351 / 2,555
tie cells                                  9,432 / 68,454    2,113 / 15,335
antenna diodes                             237 / 1,290       271 / 1,475
spare cells                                -                 1,809 / 26,987
resizing and timing repair                 10 / 49           20 / 96
synthesis buffers removed                  -9,415 / -69,649  -9,411 / -69,624
=========================================  ================  ================

(cells / um2.) With the memories' 991,813 um2 the core is 50.1% full (the project's rule: 52 +-2 points).

``scripts/check_spares.tcl`` on the final database: every group whole, every spare input tied or on its clock or
chain, outputs only on their chain's links (through hold and repair buffers), every row place within 147.2 um of a
group; but one tied pin, ``u_tile_rx.beat_data[95]``'s reset, lies 152.7 um from its tie cell (at most 150), which
legalization after the clock tree moved away from the group (142.4 um at placement): the check fails. A first run of
the check also failed 63 spare flops whose outputs reach the next link of their chain through hold or long-net
buffers; the check now follows buffers and delay cells.

Picture: ``t8-routed.png`` (``make picture-routed MEMC_WORK=build/v12 FLOW_VARIANT=eco`` on this database, commit
c96d5fb's flow).

The detailed router's first pass on the final database read again (``make v12-ndr-check``): no violation, where the
routed base read 14 (``runs/d1-ndr.rst``).

Sign-off trial s10
------------------

``signoff run signoff/memc_v12.toml -v`` on this database in the repository (beside the locked limits; no
``--record``), commit 0648fab's configuration, 11:45 onwards. Power with the workload (``case=workload``, mode
``func``, typical corner, 100% of 174,946 pins annotated): 87.19 mW (goal at most 90.0; release 1.1, s9: 102.06).
By group, from that run's power report (``make measure-power`` with the clock network's bound, ``CLOCK_POWER_MAX_MW=
18.35``: ``clock network 15.026 mW, bound 18.350 mW: pass``), mW:

=============  ===========  ===========
group          release 1.1  release 1.2
=============  ===========  ===========
memories       34.188       34.179
clock network  30.585       15.026
registers      28.106       28.908
combinational  9.178        9.072
total          102.057      87.185
internal       82.677       69.697
switching      19.363       17.474
leakage        0.016        0.014
=============  ===========  ===========

The clock network is 49.1% of release 1.1's (its 1,936 cells: 625 ``sg13g2_buf_8`` 7.36 mW, 704 ``_2`` 3.51 mW, 560
``_4`` 2.79 mW, 27 ``_16`` 1.31 mW, the clock gates and the multiplexer); the registers gain 0.80 mW with the 201
spare flops. Checks passed by 12:00: lock, design, bench, coverage, mutants, gatesim (24 of 24), slack (42 of 42),
clocks (13 of 13), corners, frozen (5 of 5: ports, pins, pin order, outline, the TopMetal1 layer), grid, routing,
macros, power, rtl, ir, constrained, exceptions, sdc.

Verdict (12:08; excerpt ``s10-verdict.txt``): ``SIGNOFF FAIL memc_v12 (not signed off): 29 passed; failed: goals,
record; not applicable: rebuilt, levels, faults``.

- goals: 16 of 17. ``clock_arrival_clk_func_slow_1p08V_125C_ns`` 2.578 ns against at most 2.48 (release 1.1's
  2.330 + 0.15): the sized tree brings ``clk`` 0.247 ns later than release 1.1 at slow, 0.104 at typical (1.590,
  goal 1.486 +- 0.15) and 0.027 at fast (1.051); ``pclk`` within 0.02 ns at every corner. The flow held the mean to
  the tree builder's on estimated parasitics (2.874 against 2.817 ns); extracted, the small buffers' longer wires
  read later. Met: ``power_mw`` 87.19 (at most 90.0), ``cell_area_um2`` 916,670 (at most 940,000), the clock arrival
  goals but one.
- record: no row for ``memc_v12`` in ``runs/signoff.csv``, since the run was not made with ``--record``.
- Passed: equivalence (8,001 of 8,001 registers), structure, crossings, frozen (ports, pins, pin order, outline,
  TopMetal1), LVS, DRC (main rules; extra rules and density not run, memories black boxes), antennas, IR 0.073%
  at 87.19 mW, slack (setup +0.095 / +1.702 / +2.062, hold +0.074 / +0.071 / +0.052 ns; shift hold +0.074 / +0.071 /
  +0.052), electrical (closest: ``u_win_prev.shift1_q[0]`` Q 297.8 of 300 fF, ``b0.u_macro/A_ADDR[3]`` 0.590 of
  0.595 ns at slow), clocks (port skew 0.493 ns of 0.5 at a spare flop, ``memc_spare_2_sdfrbpq_1_0``, 0.493 ns
  before the mean; clock slew 134 ps of 150, at a spare flop), gatesim 24 of 24, coverage, mutants, power, placement.

Two weak points come from the spare flops: each stands alone at its group, so its leaf of the tree is long and its
clock comes early with a slow edge; one is among the port registers (next to a chain's end) and sets the port skew
at 0.493 ns. Fixes for the next run: the clock arrival (stronger buffers on the trunk, or root buffers sized on
extracted timing), and the spare flops on leaves of their own near their group or out of the port registers' set.

Not run: ``make signoff``, release 1.2's own checks but the ones named here, its hand-off.

Release 1.1 against release 1.2
-------------------------------

Release 1.1 from sign-off s9 (run r5, commit 5d78333) and measurement m1; release 1.2 from sign-off trial s10 on
trial t8's database (not signed off; configuration of commit 0648fab) and ``make measure-power`` on its report.
Slow / typical / fast where three figures are given; standard-cell area by cause is in the table above.

===========================================  ============================  ==============================================
figure                                       release 1.1                   release 1.2 (trial t8, s10)
===========================================  ============================  ==============================================
power, workload, typical                     102.06 mW                     87.19 mW
power by kind: internal, switching, leakage  82.68, 19.36, 0.016 mW        69.70, 17.47, 0.014 mW
memories, clock network                      34.19, 30.59 mW               34.18, 15.03 mW
registers, combinational                     28.11, 9.18 mW                28.91, 9.07 mW
standard-cell area                           1,009,086 um2                 916,671 um2
cells placed                                 57,136                        50,980
tie cells                                    9,435, 68,475 um2, one a pin  2,115, 15,335 um2, at most 8 pins
clock tree buffers                           1,865 ``_16``, 27 ``_8``      27 ``_16``, 625 ``_8``, 560 ``_4``, 704 ``_2``
dummy loads                                  573                           none
clock tree area class                        94,209 um2 (r4's table)       30,482 um2
mean ``clk`` arrival                         2.330 / 1.486 / 1.025 ns      2.578 / 1.590 / 1.051 ns
mean ``pclk`` arrival                        0.952 / 0.605 / 0.406 ns      0.968 / 0.601 / 0.393 ns
clock skew (sign-off)                        1.011 ns                      1.236 ns
hold cells                                   1,713, 27,964 um2             1,598, 26,153 um2
setup ``func``                               +0.056 / +1.758 / +2.087 ns   +0.095 / +1.702 / +2.062 ns
hold ``func``                                +0.127 / +0.081 / +0.050 ns   +0.074 / +0.071 / +0.052 ns
hold ``shift``                               +0.127 / +0.081 / +0.050 ns   +0.074 / +0.071 / +0.052 ns
port skew ``clk``, slow                      0.411 ns                      0.493 ns (a spare flop)
clock slew, typical                          87 ps                         134 ps (a spare flop)
IR drop                                      0.088%                        0.073%
utilization with memories                    52.56%                        50.13%
===========================================  ============================  ==============================================

Insertion-delay spread per corner is given by sign-off only as one clock skew figure; ``scripts/measure_clocks.tcl``
was not run on release 1.2's final database.

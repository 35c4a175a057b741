Run r8: release 1.3 from a clean build, and sign-off s13
========================================================

Release 1.3 is flow variant ``v12`` on the block's sources in the tree, with three changes against release 1.2
(run r6): the unpacker passes on exactly the length of each packet of type 2, 3 or 4 (RTL, commit 2a600ac); sign-off
mode ``shift`` leaves ``scan_en`` free and times it with the tester's 10 ns, and the flow's two hold repairs in that
mode (after the tree and in the last repair round) read the same constraints; the last repair round runs the
detailed router over the whole database. Built into an empty ``build/`` (a new machine: no earlier result was left)
with ``make v12 NUM_CORES=8`` at commit 2a600ac, in 98 minutes. Commits up to fda48ce changed no input of the flow,
only the bench, the sign-off configuration (``signoff/memc_v13.toml``, with the generated feed points), the makefiles'
check and sign-off targets and the documents.

Routed base (variant ``base``)
------------------------------

Stage times at 8 threads: synthesis 25 s, floorplan 28 s, global placement 164 s, placement sizing and legalization
132 s, clock tree with sizing 330 s, hold repair in shift after the tree, global routing with its repair 568 s,
detailed routing 1,054 s, final report 209 s.

- Placement: every signal pin placed where release 1.0 has it; 201 spare groups (1,809 cells, 3,216 inputs tied);
  8,209 flops in eight chains of 1,026 and 1,027 (release 1.2: 8,202; the unpacker's packet count adds seven); 2,126
  tie cells for 12,651 tied pins, at most eight pins a cell.
- Hold repair in shift after the tree, now with ``scan_en`` free: worst hold -0.53 ns at 142 endpoints before, 63 hold
  buffers, +0.05 ns after (the flow's estimate).
- Global routing: no overflow on any layer (Metal2 41.3%, Metal3 43.0% of their resources). Detailed routing: 16,568
  violations after the first pass, 0 at the end; 3,905,267 um of wire.

Repair rounds
-------------

Worst slack of each round's own extraction (ns, slow / typical / fast), from the rounds' logs:

==========  ====================================================================================
round       result
==========  ====================================================================================
eco_nets    before: setup -0.257 / +1.541 / +1.917, hold -0.282 / -0.059 / -0.141; 384 port
            registers of ``clk``, mean 2.258 ns, 147 over 0.3 ns late on 38 nets: 24 taps; clock
            slew mended in three steps; 850 nets routed again, 85 antenna diodes. After: setup
            -0.190 / +1.132 / +1.704, hold -0.721 / -0.466 / -0.325
eco_func    mean 2.336 ns, 74 registers over 0.3 ns late and 57 on tap nets over 0.3 ns early, on
            29 nets, tapped again; setup and hold repair, 90 hold buffers, 550 nets routed again.
            After: setup +0.141 / +1.447 / +1.895, hold -0.012 / +0.024 / -0.029; clock slew 130 ps
eco_func2   mean 2.331 ns, no port register over 0.3 ns late or early; 41 hold buffers, 188 nets
            routed again. After: setup +0.140 / +1.447 / +1.895, hold +0.055 / +0.063 / +0.050
eco         shift mode (``scan_en`` free): hold -0.432 / -0.305 / -0.234 before, 14 hold buffers,
            33 nets routed again, +0.055 / +0.063 / +0.050 after; then the detailed router over the
            whole database: 0 violations
==========  ====================================================================================

``make v12-ndr-check`` on the final database (the router's first pass, read again, 4 threads): ``NDR CHECK PASS``,
no violation (run r6's final database: 2, at two clock nets of ``u_cfg``).

Sign-off s13
------------

``signoff run signoff/memc_v13.toml -j 6 -v`` on run r8's database (commit fda48ce's configuration), 20 minutes:

    SIGNOFF FAIL memc_v13 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The one failure is the record check: ``runs/signoff.csv`` had no row of ``memc_v13`` yet (run r9 writes it). Every
other check passed. Figures (slow / typical / fast where three):

- setup ``func`` +0.140 / +1.448 / +1.898 ns; hold ``func`` +0.055 / +0.063 / +0.050 ns; ``shift`` setup +18.18 /
  +18.74 / +19.07 ns, hold +0.055 / +0.063 / +0.050 ns; recovery +1.636 ns and removal +0.837 ns or more at slow
- mean clock arrival ``clk`` 2.331 / 1.428 / 0.928 ns, ``pclk`` 0.879 / 0.543 / 0.353 ns (goals: within 0.15 ns of
  release 1.1's)
- port skew ``func``: ``clk`` 0.365 ns at slow (a spare flop), ``pclk`` 0.027; ``shift``: 0.793 ns at slow (limit
  1.2), where every scan flop is a port register since ``scan_en`` reaches it; clock slew 131 ps at typical
- power 86.56 mW (internal 69.19, switching 17.36, leakage 0.014; memories 34.18, clock network 14.31, sequential
  28.30, combinational 9.77); standard cells 917,080 um2; utilization 50.14%
- static drop 0.067% on VDD and 0.081% on VSS, fed at the 539 and 550 generated points
- electrical: closest capacitance ``place20649/X`` 297.1 of 300 fF at slow; closest slew ``pf.u_macro/A_ADDR[2]``
  0.575 of 0.595 ns
- equivalence 8,008 of 8,008 registers and 100 of 100 outputs against the flow's synthesis of the sources (compared
  with ``scan_en`` and ``scan_mode`` at 0); frozen ports, pins, pin order, outline and TopMetal1: 0 changes from the
  placed database; DRC 0, LVS and antennas clean; gate-level runs 24 of 24; coverage 99.83% of lines and 99.82% of
  branches; mutants 26 of 30, 18 of 20 in control; ``bench_block_cycles`` 82

Scan enable at sign-off
-----------------------

Mode ``shift`` now leaves ``scan_en`` free (``constraints/memc_shift.sdc``), with the tester's budget of 0 to 10 ns
from the mean clock arrival. Read from sign-off s14's extraction of run r9's database (the same layout) with that
SDC in OpenSTA, paths from ``scan_en`` only, worst (ns, slow / fast): setup +22.24 / +27.09, hold +1.66 / +0.42, the
panel domain's flops behind the clock mux +2.80 / +0.83 for hold (``u_pfifo.g_read_sync[7].u_sync.u_stage1/SCE``).
Before the change no sign-off mode timed these paths, nor the capture paths, which ``scan_en`` held at 1 had
left untimed in mode ``shift``. The hold repair after the tree found 142 endpoints short in this mode (worst -0.53
ns, the flow's estimate; 63 hold buffers), and the last repair round read -0.432 / -0.305 / -0.234 ns before it and
added 14 hold buffers, where run r6's last round, with ``scan_en`` at 1, had read +0.094 / +0.083 / +0.033 ns. Which
paths those endpoints were was not listed.

Run r9: make signoff in a clean clone of fda48ce
------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -v"`` in a clean clone of commit fda48ce with an empty ``build/``,
started while run r8's repair rounds ran (both at 8 threads). Part times: build 98 minutes, reference (sky130
synthesis and its sign-off of design, bench, size and goals) under one, sign-off with the clock network's power 19,
checks and hand-off 16; 118 minutes in all. The layout equals run r8's: the same stage results, 2,126 tie cells,
the farthest spare place 147.4 um, and sign-off figures equal to s13's to the last digit printed.

Sign-off s14 (``signoff run signoff/memc_v13.toml -j 8 --record -v`` in the lane; ``runs/s14-verdict.txt``):

    SIGNOFF PASS memc_v13: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote release 1.3's row of ``runs/signoff.csv``. ``make v12-power`` on its report: clock network 14.314 mW
(bound 18.35 mW) of 86.564 mW; memories 34.182, registers 28.295, combinational 9.773, of which hold cells 1,536
cells and 0.496 mW, tie cells 2,126, repair buffers 7,162 and 4.698 mW. The clock network has 1,785 cells: 20
``sg13g2_buf_16``, 555 ``_8``, 328 ``_4``, 862 ``_2``, 19 clock gates and the clock mux, no dummy loads.

The target ended with ``make signoff: failed: v12-checks handoff``. Two of the project's own checks failed on faults
of their own, not of the layout:

- the four-state reset check could not build: Icarus does not take the unpacker's new assignment of a conditional
  expression of two enum members ("This assignment requires an explicit cast"); mended in the check's copy of the
  RTL (commit 025667a);
- the spare-cell check, in ``make v12-checks`` and again in ``make handoff``, counted an antenna diode that the first
  repair round had put on a spare flop's chain net (``ANTENNA_87`` on ``memc_spare_174_sdfrbpq_1_0``) as a load
  (commit d180480).

Every other step passed: the cross-kit comparison (5 runs, among them the four wrong-length streams), the scan
flush through the eight chains of the final netlist, the measurements, the placement and floorplan checks, the
router's first pass, the feed points, and the hand-off's own check. With the two checks mended, ``make v12-checks``
and ``make handoff`` were run again on run r9's build (section below), and ``signoff run --release`` on it (s15).

Checks again on run r9's build, and sign-off s15 with the release bars
-----------------------------------------------------------------------

In the clone of run r9, brought to commit d7415f5 (the two mended checks and release 1.3's row; no input of the flow
changed, and nothing was built again):

- ``make v12-checks NUM_CORES=6``: ``make v12-checks: every check passed`` (placement and floorplan checks, four-state
  reset ``XCHECK PASS: 2 runs``, cross-kit ``CROSSKIT PASS: 5 runs``, measurements and scan flush, spare and tie
  cells, ``NDR CHECK PASS``, feed points equal to the configuration's);
- ``make handoff NUM_CORES=4``: ``memc hand-off check: PASS (gds, lef, liberty, netlist, sdc, spef checked)``, with
  the spare cell list and the chain report;
- ``signoff run signoff/memc_v13.toml -j 8 --release -v`` (s15, ``runs/s15-verdict.txt``): ``SIGNOFF PASS memc_v13:
  31 passed; not applicable: rebuilt, levels, faults``, the record check comparing the figures with s14's row.

Run r11: frozen parts against release 1.0's placed database
-----------------------------------------------------------

Release 1.3's sign-off compares ports, pins, pin order, outline and TopMetal1 with the run's own placed database.
To compare them with release 1.0 itself, release 1.0 was placed again in a clone at commit d3a62ce (``make place
NUM_CORES=4``, 455 s; its pins, outline and grid are set there, and neither its routing nor its repair rounds move
them), and sign-off s16 read run r9's final database against it: a copy of ``signoff/memc_v13.toml`` outside the
tree with ``frozen.start`` set to that database, ``signoff run COPY --only frozen -v`` in run r9's clone:

    PASS  frozen       5 of 5 items passed, 50 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/TopMetal1: 0 changes

Run r10: make signoff in a clean clone of be0da1f, with the release bars
------------------------------------------------------------------------

``make signoff NUM_CORES=8`` (``SIGNOFF_ARGS`` at its default, ``--release``) in a clean clone of commit be0da1f with
an empty ``build/``, the two mended checks and release 1.3's row of ``runs/signoff.csv`` in it. Part times: build 94
minutes, reference 1, sign-off with the clock network's power 19, checks and hand-off 15; 114 minutes in all
(6,852 s). The layout equals runs r8 and r9: every figure of sign-off s17 equals s14's but the bench's simulation
time, and the repair rounds read the same slack.

    make signoff: every step passed

- sign-off s17 (``runs/s17-verdict.txt``): ``SIGNOFF PASS memc_v13: 31 passed; not applicable: rebuilt, levels,
  faults``, the record check comparing the figures with s14's row;
- ``make v12-power``: clock network 14.314 mW, bound 18.350 mW: pass;
- ``make v12-checks``: ``XCHECK PASS: 2 runs``, ``CROSSKIT PASS: 5 runs``, ``SCAN PASS``, ``NDR CHECK PASS``,
  ``make v12-checks: every check passed``;
- ``make handoff``: ``memc hand-off check: PASS (gds, lef, liberty, netlist, sdc, spef checked)``;
- the reference lane: sky130 synthesis and its sign-off of design, bench, size and goals.

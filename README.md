# MEMC: three-frame motion estimator and interpolator

The MEMC block is the motion estimator and interpolator of a 720p frame-rate converter's timing controller. For
every 60 Hz input frame it matches the current frame's 8x8 luma blocks against the previous and the next frame
with two 3-D recursive-search estimators, marks covering and uncovering blocks, and builds the midway frame for the
120 Hz panel by half-pel bilinear interpolation. It takes tiles and configuration on one 256-bit AXI4-Stream port,
exchanges vector fields with DRAM on two 64-bit streams, and sends two 4:2:2 pixels a beat to the panel on its own
clock. This repository holds the SystemVerilog RTL with wrapper layers for IHP SG13G2 and sky130, the reference
model, the testbench, the constraints and the OpenROAD flow for IHP SG13G2 at 120 MHz.

![routed block](runs/r8-routed.png)

The routed block of release 1.3 (run r8, flow of commit 2a600ac; `make picture-routed MEMC_WORK=build/v12
FLOW_VARIANT=eco` on that run's database; made again from run r10's database at be0da1f, it is byte for byte equal), 2,488.80 x 1,565.82 um on release
1.0's floorplan, outline and pins: eight window banks and the vector store (west, south) and panel FIFO (east,
south) along the core edges with 150 um channels between the banks of each window, the logic in the centre column
and the band between the window pairs, and the luma windows' read-data registers fenced at their channels' inner
ends.

**Release 1.3 is signed off.** `make signoff NUM_CORES=8` in a clean clone of commit be0da1f with `build/` empty
(run r10, 114 minutes) built the layout, passed sign-off with the release bars, `SIGNOFF PASS memc_v13: 31 passed`
(s17), and ended with `make signoff: every step passed`: the sky130 reference, the clock network's power, every own
check of `make v12-checks` and the hand-off views. The row of `runs/signoff.csv` that the release bars compare with
was written by sign-off s14 (`--record`, `SIGNOFF PASS memc_v13: 30 passed`) in the same target's run r9 at commit
fda48ce, which built the same layout; two own checks failed there on faults of their own, mended in commits 025667a
and d180480 before run r10. `signoff/pending` is empty. What is open is listed under Open items.

Release 1.3 is the block's sources in the tree (`rtl/`, `tb/memc_tb.sv`, `design.json`) laid out by flow variant
v12 and signed off by `signoff/memc_v13.toml`. It is made to drop into the chip where release 1.1 sits: the flow
builds release 1.1's outline and supply grid and places every pin from the list written from release 1.0's routed
database, which release 1.1 keeps, and sign-off holds ports, pins, pin order, outline and TopMetal1 from placement
on.

- Function: release 1.1's, that is release 1.0's with the fix of design review R17 (a first frame after reset
  whose configuration clears `first` loses no block), and with the unpacker (`rtl/memc_unpack.sv`) passing on
  exactly the length of each packet of type 2, 3 or 4. It completes a short packet with beats of zeros while the
  tile port waits and discards a long packet's extra beats up to `s_tile_tlast`, so that a protocol error does not
  stop the block: every block still gives its word on `vout_` and its 32 `pix_` beats, their contents unspecified
  until the next reset (MEMC interface and function, section Tile stream). Three runs of the bench check this
  (`+badlen`; Verification, section Cases and runs): each first runs streams with wrong packet lengths and a reset
  after each, and they fail on the unpacker of commit d3a62ce.
- Layout (`make v12`: `flow/v12.mk`, `flow/ihp/config_v12.mk`, `flow/ihp/v12/`): release 1.0's floorplan with
  the pins placed where release 1.0 has them ahead of global placement; tie cells shared by up to eight tied pins
  (the kit's fanout limit), never across a memory; a clock tree whose buffers are sized by their loads, level by
  level; groups of spare cells (two inverters, two NAND2, two NOR2, a multiplexer, a buffer and a scan flop) on
  a grid of at most 145 um, the spare flops in the scan chains; then four repair rounds on the routed database.
  The last round runs the detailed router over the whole database; the router's first pass on the final database
  (`make v12-ndr-check`) then finds no violation (runs r8 and r9), so a later change reroutes only the nets it
  touches. The MEMC block plan, section Release 1.2, gives the reasons for each of these.
- Scan timing: sign-off mode `shift` (`constraints/memc_shift.sdc`) leaves `scan_en` free. It times scan shift,
  capture and the paths from `scan_en` to every scan-enable and test-enable pin, those of the panel domain's
  flops behind the clock mux included, with the tester's 10 ns at the 40 ns period; the flow's hold repairs in
  that mode read the same file. The paths from `scan_en` have setup +22.24 / +27.09 ns and hold +1.66 / +0.42 ns
  at slow / fast (`runs/r8-route.rst`, section Scan enable at sign-off). The hand-off's shift SDC is written from
  it.
- Static IR drop: the feed points are generated from the block's TopMetal1 straps by the chip's rule (Integration
  notes, section Power) with `scripts/write_feed_points.tcl` into `signoff/memc_feed_points.toml`: 539 points on
  VDD and 550 on VSS, up to x = 2,445.08 and 2,470.08 um and y = 1,550 um; `make v12-feed-points` compares them
  with the final database's straps.

## Targets and results

Release 1.3's figures are from sign-off s14 of run r9 (`runs/s14-verdict.txt`, `runs/r8-route.rst`), equal to those
of s13 on run r8 and s17 on run r10, and from `make v12-checks` and `make v12-power` on run r9. Release 1.1's figures, for comparison,
are from its sign-off s9 (`signoff run signoff/memc_eco1.toml --record -v` within `make signoff` of run r5, commit
5d78333; `runs/eco1-route.rst`, `runs/s9-slack.txt`). The goals of power, cell area and clock arrival are those of
`signoff/memc_v13.toml`, set against release 1.1's figures.

| target | requirement or goal | release 1.1 (s9) | release 1.3 (s14, run r9) | state |
|---|---|---|---|---|
| block time (`FIGURE block_cycles`) | at most 88 cycles | 82 | 82 | met |
| power, workload, typical | goal at most 90.0 mW | 102.06 mW | 86.56 mW (memories 34.18, clock network 14.31, registers 28.30, combinational 9.77) | met |
| clock network power | at most 18.35 mW (`make v12-power`) | 30.59 mW | 14.31 mW: 1,785 cells, 20 `buf_16`, 555 `buf_8`, 328 `buf_4`, 862 `buf_2`, 19 gates, the mux | met |
| standard-cell area, spare cells in | goal at most 940,000 um2 | 1,009,086 um2 | 917,085 um2 | met |
| setup, slow | +0.056 ns or better | +0.056 ns | `func` +0.140 ns (+1.448 typical, +1.898 fast); `shift` +18.18 ns | met |
| hold, fast, both modes | +0.050 ns or better | +0.050 ns | +0.050 ns in `func` and `shift` (+0.055 slow, +0.063 typical) | met |
| recovery and removal | every corner | removal +0.198, recovery +2.86 ns or more | removal +0.837, recovery +1.636 ns or more at slow | met |
| mean clock arrival | goals: within 0.15 ns of release 1.1's at every corner | `clk` 2.330 / 1.486 / 1.025 ns, `pclk` 0.952 / 0.605 / 0.406 ns | `clk` 2.331 / 1.428 / 0.928 ns, `pclk` 0.879 / 0.543 / 0.353 ns | met |
| port skew | 0.5 ns (`func`), 1.2 ns (`shift`) | 0.411 ns, shift 0.405 ns | `clk` 0.365 ns at slow (a spare flop), `pclk` 0.027; shift 0.793 ns, where every scan flop is a port register since `scan_en` reaches it | met |
| clock slew | 150 ps at typical | 87 ps | 131 ps | met |
| capacitance | no pin at its limit | 300 of 300 fF | closest `place20649/X` 297.1 of 300 fF at slow | met |
| static IR drop | 2.5% per rail | 0.088% VDD, 0.075% VSS on the first outline's 470 and 480 points | 0.067% VDD, 0.081% VSS on the 539 and 550 generated points | met |
| utilization | 52 +-2 points | 52.56% | 50.14% | met |
| tie cells | at most eight loads each, beside them | 9,435, one a pin | 2,126 for 12,651 tied pins; farthest tied pin 55.3 um | met |
| hold cells | only what the tree and placement need | 1,713 | 1,536 (`sg13g2_dlygate4sd3_1`) | recorded |
| spare cells | every place within about 150 um of a group | none | 201 groups, 1,809 cells; farthest place 147.4 um | met |
| non-default spacing kept | no net rerouted by a later change | 90 places | 0 (`make v12-ndr-check`, runs r8 and r9) | met |
| DRC, LVS, antennas | no marker, no mismatch | clean (main rules) | 0 markers (main rules), LVS and antennas clean | met |
| equivalence | the layout against the synthesis of the sources | 8,001 registers | 8,008 of 8,008 registers, 100 of 100 outputs; the RTL check 100 of 100 outputs | met |
| scan | eight chains balanced within one flop | 1,000 and 1,001 flops | 8,209 flops in chains of 1,026 and 1,027 (spare flops in); the flush passes through every chain of the final netlist | met |
| cross-kit comparison | identical frames, vectors and cycles | 4 runs | 5 runs identical against the sky130 reference of the same sources, among them the four wrong-length streams | met |
| coverage, mutants | 90% lines and branches; 85% of all mutants, 70% in control | 99.8%, 26 of 30, 18 of 20 | 99.83% and 99.82%; 26 of 30, 18 of 20 | met |
| `make signoff`, clean checkout | every step passes | run r5 (releases 1.0 and 1.1) | run r10 at be0da1f: every step passed, 114 minutes, with `--release` | met |

Memories are clocked 0.260 ns ahead of the flops' mean at slow and 0.084 ns at fast (`make v12-measure`, one
extraction at each corner), against 0.35 ns that design review R31 asks (Open items).

## Open items

- Mutant 30 is neither proved nor caught (Verification, section Formal proofs of surviving mutants); the other five
  survivors are proved equivalent (`make prove-mutants`, outside CI and sign-off). Release 1.3's sources draw the
  same six (26 of 30, 18 of 20 in control; the one listed there as 6 is drawn as 5). One mutant of the unpacker
  written by hand survives every run: the beats that complete a short packet taken from the port in place of
  zeros, which the specification leaves free (Verification, section Results).
- The DRC runs the kit's main rules only: the extra rules and density are not run (`[decks]` in
  `signoff/memc_v13.toml`), and the memories are black boxes in it. The Integration notes, section Fill, say what
  the chip's fill must respect.
- Capacitance margin: the repair rounds take only pins over a limit, so a pin near its limit stays (design review
  R33); release 1.3's closest is `place20649/X` at 297.1 of 300 fF at slow (s14).
- The memory clock advance asked by design review R31 (0.35 ns; 0.27 ns in release 1.1) is not reached: 0.260 ns
  at slow and 0.084 ns at fast (run r9, `make v12-measure`).
- Port skew in mode `shift` is 0.793 ns of the 1.2 ns allowed at slow: with `scan_en` free every scan flop is a port
  register, and the spread of the sized tree's arrivals (1.738 to 2.959 ns at slow, `make v12-measure`) sets it.
- Frozen parts: sign-off compares ports, pins, pin order, outline and TopMetal1 with the run's own placed database,
  whose pins come from the committed list written from release 1.0's routed database
  (`flow/ihp/v12/pins_release10.tcl`). Release 1.0's database is built only at commit d3a62ce; against its placed
  database, rebuilt there, run r9's final database has 0 changes in all five (run r11, `runs/r8-route.rst`), but
  that comparison is not part of `make signoff`.
- CI (`make test`) runs the flow through placement only. The routed flow, its sign-off and the project's own checks
  of the layout run only in `make signoff`, outside CI (design review R32).

## Using it

Tools the project needs: the machine's `signoff` command (the sign-off, which this repository configures in
`signoff/` and never reimplements), Verilator, Icarus Verilog, Yosys, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Magic, Python 3 with NumPy and pytest, and the IHP SG13G2 and sky130 kits under
`$PDK_ROOT`. Only the `signoff` command's SIGNOFF PASS is a sign-off.

| command | what it does |
|---|---|
| `make test` | model tests; sign-off of lock, design, bench, coverage and mutants of the sources (`signoff/memc_v13.toml`); the flow through placement (`make v12-place`) with its placement, floorplan and spare-cell checks and its early sign-off on the placed database. This is what CI runs (`.ci/run`, 8 threads); a dry run of `.ci/run` at commit be0da1f with an empty HOME and 6 threads in place of 8 passed in 12 minutes. |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make xcheck` | the testbench on the RTL; the four-state reset check in Icarus |
| `make bench-720p` | three full 720p frames from reset through the RTL bench, outside CI |
| `make prove-mutants` | the formal proofs that surviving mutants change no output, outside CI and sign-off |
| `make sky130` | the sky130 reference synthesis of the sources and its area summary |
| `make v12-synth` ... `make v12-finish`, `make v12-eco`, `make v12` | the flow into `build/v12/` (`NUM_CORES`, default 4): its stages, the repair rounds on the routed database, or all. The flow is dated by file time: an edit of its settings makes it start again from synthesis; the repair rounds follow their scripts. |
| `make v12-place-checks` | placement, floorplan, spare and tie cells on the placed database |
| `make v12-checks` | the project's own checks of the final database, each run whatever the others gave: placement checks, four-state reset (`v12-xcheck`), cross-kit comparison (`v12-crosskit`), measurements and scan flush (`v12-measure`), spare and tie cells (`v12-spares`), the router's first pass (`v12-ndr-check`), the feed points against the final database's straps (`v12-feed-points`) |
| `make v12-power` | after sign-off: power by group from sign-off's power report, and the clock network's bound |
| `make signoff` | from a clean build, in two phases of two lanes of `NUM_CORES` threads each: the flow (`build`) beside the sky130 reference and its sign-off (`reference`), then sign-off with the clock network's power (`signoff`) beside the own checks and the hand-off (`checks`). Every step runs whatever the others gave; it prints the time of each part and fails if a step failed. `SIGNOFF_ARGS` goes to the sign-off run (default `--release`; `--record` renews release 1.3's row of `runs/signoff.csv`, which holds none yet). |
| `make handoff` | release 1.3's views for chip integration into `build/handoff/` (GDS, abstract, Liberty per corner, netlists, SPEF per corner, SDC per mode, with the spare cell list and the scan chain report) and their check |
| `make synth place cts grt route finish`, `make eco`, `make eco-shift` | release 1.0's flow (`flow/flow.mk`, `flow/ihp/config.mk`, `flow/ihp/eco.tcl`, `flow/ihp/eco_shift.tcl`) on the sources in the tree, into `build/memc/`; outside the build and CI. `make crosskit`, `make measure` and `make scan-flush` read `build/memc/` unless given other databases. Release 1.0 itself is built at commit d3a62ce (section Older releases). |

`build/` is a scratch folder; every result can be rebuilt from the committed files.

## Older releases

Releases 1.0, 1.1 and 1.2 stay in the tree, outside the build and CI: release 1.0's flow (`flow/flow.mk`, `make
finish` and `make eco`) and `signoff/memc.toml`; release 1.1's ECO (`flow/eco1.mk`, `flow/eco1_checks.mk`,
`flow/ihp/eco1*.tcl`, `eco/*.patch`, `scripts/eco1_source.sh`) and `signoff/memc_eco1.toml`; release 1.2's
`signoff/memc_v12.toml`. Their flows and configurations run at commit d3a62ce, whose `make signoff` has a lane
for each of the three (it has not had a full run there). Their figures and runs stay in `runs/` (the run table `runs/index.rst`) and in their rows of
`runs/signoff.csv`.

Release 1.0 (commit 044e9ae): run r4 (`make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -v"` in a fresh clone,
`runs/r4-route.rst`, `runs/r4-routed.png`) built the flow, its four repair rounds and the sky130 reference and
passed sign-off s6 (28 passed); `signoff run signoff/memc.toml --release` on that build passed with 30 (s7,
`runs/s7-release.txt`). Run r5 rebuilt it with the same figures (s8: `SIGNOFF PASS memc: 29 passed`), and run r7
(commit fd6d757) passed it again with `--release` (30 passed). It keeps the fault of design review R17, has no
spare cells, and its repair rounds read the input path from `vout_ready` 63 ps better than sign-off (+0.119
against +0.056 ns, run r4). Its `make finish` passes over the hold repair in shift that `make cts` runs after the
tree; the last repair round repairs hold in shift.

Release 1.1 (commit 5d78333): release 1.0's routed block with one functional ECO for design review R17
(`memc_curblk` resets `full_q` to `2'b10`; the register stores the inverse between two `sg13g2_inv_1` in filler
runs). Run r5 (`make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -v"` in a clean clone, `runs/eco1-route.rst`,
`runs/r5-routed.png`, `runs/eco1-before.png`, `runs/eco1-after.png`) signed it off as s9: `SIGNOFF PASS
memc_eco1: 30 passed`; run r7 passed it with `--release` (31 passed). Its figures from s9, beyond the table above:
block time 82 cycles (at most 88); setup +0.056 / +1.758 / +2.087 ns and hold +0.127 / +0.081 / +0.050 ns at slow
/ typical / fast in both modes; static IR drop 0.088% VDD and 0.075% VSS at 102.06 mW on 470 and 480 feed points;
52.55% of 2,488.80 x 1,565.82 um; DRC 0 markers (main rules), LVS and antennas clean; equivalence 8,001 of 8,001
registers and 100 of 100 outputs; coverage 99.8% lines and branches, mutants 26 of 30 (2 more proved equivalent),
18 of 20 in control; the ECO added 3 cells, removed 1 and rerouted 37 nets (at most 40), 33 of them clock-tree
nets that the detailed router rerouted to restore the double spacing of the tree's non-default rule; 1.18 M `clk`
cycles per 720p input frame (at most 2.0 M; trial t5). It has no spare cells.

Release 1.2 (not released): a new layout of release 1.1's sources by flow variant v12. Run r6 (commits fd6d757
for the flow, 365ce9d for the repair rounds; `runs/r6-route.rst`, `runs/r6-routed.png`, `runs/r6-handoff.txt`)
signed it off as s12 (`runs/s12-verdict.txt`): `SIGNOFF PASS memc_v12: 30 passed`. Its figures from s12: power
86.21 mW, clock network 13.99 mW, standard cells 922,608 um2, setup +0.059 ns at slow, hold +0.050 ns at fast in
both modes, `clk` arrival 2.304 / 1.419 / 0.929 ns and `pclk` 0.894 / 0.551 / 0.357 ns, port skew 0.474 ns (shift
0.562), clock slew 133 ps, one pin at 299.8 of 300 fF, utilization 50.28%, 2,129 tie cells (farthest tied pin
72.3 um), 201 spare cell groups (farthest place 147.1 um), 2,228 hold cells. The router's first pass on its final
database found 2 Metal2 spacing violations at the clock nets `clknet_0_u_cfg.int_clk` and
`clknet_0_u_cfg.stream_clk` (`make v12-ndr-check`), and its lane of `make signoff` has not run in a clean clone,
so it was not released.

## Documents

| folder | content |
|---|---|
| `doc/` | MEMC block plan, MEMC interface and function, Integration notes, Design review, Verification, Port from sky130 to IHP SG13G2 |
| `runs/` | the run table (`runs/index.rst`), a record of each run that decided something, pictures and report excerpts, `runs/signoff.csv` |
| `rtl/`, `design.json` | the RTL, one module a file, and its file list; `rtl/kit/ihp/` and `rtl/kit/sky130/` the wrapper layers |
| `model/`, `tests/cases/`, `tb/` | reference model with its unit tests and case generator, the generated cases, the benches |
| `constraints/`, `flow/`, `signoff/` | SDC by mode, OpenROAD-flow-scripts configuration and Tcl hooks, sign-off configuration |

# MEMC: three-frame motion estimator and interpolator

The MEMC block is the motion estimator and interpolator of a 720p frame-rate converter's timing controller. For
every 60 Hz input frame it matches the current frame's 8x8 luma blocks against the previous and the next frame
with two 3-D recursive-search estimators, marks covering and uncovering blocks, and builds the midway frame for the
120 Hz panel by half-pel bilinear interpolation. It takes tiles and configuration on one 256-bit AXI4-Stream port,
exchanges vector fields with DRAM on two 64-bit streams, and sends two 4:2:2 pixels a beat to the panel on its own
clock. This repository holds the SystemVerilog RTL with wrapper layers for IHP SG13G2 and sky130, the reference
model, the testbench, the constraints and the OpenROAD flow for IHP SG13G2 at 120 MHz.

![routed block](runs/r4-routed.png)

The routed block (run r4, variant `eco`: `make signoff` in a clean clone of commit 044e9ae, RTL of commit
e3cd6d9), 2,488.80 x 1,565.82 um: eight window banks and the vector store (west, south) and panel FIFO (east,
south) along the core edges with 150 um channels between the banks of each window, the logic in the centre column
and the band between the window pairs, and the luma windows' read-data registers fenced at their channels' inner
ends (outlined boxes).

**The design is signed off.** `make signoff` from a clean checkout of commit 044e9ae, with `build/` empty, ran
the flow, the ECO, the sign-off and the project's own checks and ended with every step passed; its sign-off (s6)
is `SIGNOFF PASS memc: 28 passed`, with `signoff/pending` empty (`runs/r4-route.rst`). In that clone the lock
check had no locked limits beside it and was not applicable; in the repository it passes, and the release run
below judged it. What is open is listed under Open items.

## Targets and results

Figures from sign-off s6 (`signoff run signoff/memc.toml --record -v` within `make signoff` of run r4, commit
044e9ae, RTL of commit e3cd6d9; `runs/r4-route.rst`, `runs/s6-slack.txt`) unless another run is named.

| target | requirement | result | state |
|---|---|---|---|
| block time (`FIGURE block_cycles`) | at most 88 cycles | 82 | met |
| core clock `clk`, setup | 8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.056 ns at slow, +1.757 typical, +2.086 fast | met |
| hold, `func` and `shift` | every corner, 0.05 ns uncertainty | +0.127 / +0.081 / +0.051 ns at slow / typical / fast, both modes | met |
| recovery and removal | every corner | removal +0.198 ns or more, recovery +2.86 ns or more | met |
| panel clock `pclk` | 13.468 ns, 0.40 ns uncertainty | met at every corner (within the setup and hold items above) | met |
| port budgets | tile 5.4 ns, vectors 3.75 ns, panel 5.4 ns | met in both modes | met |
| port skew | 0.5 ns (`func`), 1.2 ns (`shift`) | `clk` 0.411 ns at slow, 0.200 typical, 0.125 fast; `pclk` 0.017; shift 0.405 | met |
| slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over at any corner; closest: `u_tile_rx.beat_data[244]` Q at 300 fF against 300, `vs.u_macro/A_DIN[18]` slew 0.589 ns against 0.595 (slow) | met |
| clock slew | 150 ps at the typical corner | 87 ps | met |
| outline | 1.6:1 at 52% | 52.55% with every cell on 2,488.80 x 1,565.82 um (die 3,897,010 um2, goal 3.76 to 3.98 M); aspect 1.6007 | met |
| static IR drop | 2.5% per rail | 0.088% VDD, 0.075% VSS at 102.06 mW | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | met |
| DRC, LVS, antennas | no marker, no mismatch | 0 markers (kit's main rules; density and extra rules not run); LVS clean; antennas clean | met |
| scan | eight chains balanced within one flop | 1,000 flops in chains 0 to 6, 1,001 in chain 7; flush passes through every chain of the final netlist (`make scan-flush`) | met |
| cross-kit comparison | identical frames, vectors and cycles | 30,244 transactions identical on the workload run (IHP final netlist against the sky130 netlist, `make crosskit`) | met |
| coverage, mutants | 90% lines and branches; 85% of all mutants, 70% in control | 99.8% and 99.8%; 26 of 30 (2 more proved equivalent by sign-off), 18 of 20 | met |
| 720p workload | 2.0 M `clk` cycles per input frame | 1.18 M cycles per input frame on three full 720p frames from reset (`make bench-720p`, commit c1a898e) | met |
| cells | about 31,000 | 32,270 cells on the routed block without buffers, inverters, ties, fill, diodes and hold cells (`make measure`); 45,631 after synthesis | recorded |

Standard-cell area: 1,009,075 um2 routed against 707,211 after synthesis, broken down by cause in the plan
(section Outline). On paths between registers the flow's last slack agrees with sign-off's within 1 ps (run r3,
`runs/r3-route.rst`); on the port paths it does not: the ECO reads +0.119 ns at slow where sign-off reads +0.056
on the `vout_ready` input path, because the ECO sources its constraints before it reads the parasitics, so their
reference register for the mean clock arrival is chosen on unextracted timing. A session on the final database
with the ECO's extraction that sources them again afterwards reads +0.053 / +1.756 / +2.088 ns against
sign-off's +0.056 / +1.757 / +2.086 (listed under Open items). The RTL
was frozen at commit 2f789fa; commit e3cd6d9 changed the configuration registers (design review R12), and every
figure above is of that RTL.

## Open items

- Design review R17: after reset the current-block buffer can lose a block and stop if the first frame's
  configuration lacks `first`, which the specification forbids; a stream that keeps the specification cannot
  reach it (bench runs and proofs outside the repository). The fix is known and not applied: the RTL stays as
  signed off.
- Mutant 30 is neither proved nor caught (`doc/verification.rst`); the other five survivors are proved
  equivalent (`make prove-mutants`, outside CI and sign-off).
- The DRC ran the kit's main rules only: the extra rules and density were not run, and the memories are black
  boxes in it (sign-off's notes).
- Margins: setup at slow +0.056 ns; one flop output at its 300 fF limit at slow; slew at `vs` input 0.589 ns
  against 0.595.
- Flow against sign-off on port paths: the ECO chooses the constraints' reference register for the mean clock
  arrival before reading the parasitics, and so reads the input path from `vout_ready` 63 ps better than
  sign-off (+0.119 against +0.056 ns, run r4). An ECO that reads the constraints after the parasitics matched
  sign-off within 1 ps (trial t3, `runs/t3-eco.rst`), but its result failed port skew: a clock tap from an upper
  net of the tree made one register 0.551 ns early, which the taps' delay model does not foresee. Neither change
  is in the flow yet.

## Using it

Tools the project needs: the machine's `signoff` command (the sign-off, which this repository configures in
`signoff/` and never reimplements), Verilator, Icarus Verilog, Yosys, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Magic, Python 3 with NumPy and pytest, and the IHP SG13G2 and sky130 kits under
`$PDK_ROOT`. Only the `signoff` command's SIGNOFF PASS is a sign-off.

| command | what it does |
|---|---|
| `make test` | model tests; sign-off of lock, design, bench, coverage and mutants; the flow through placement with its checks and the early sign-off. This is what CI runs. |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make xcheck` | the testbench on the RTL; the four-state reset check in Icarus |
| `make synth place cts grt route finish` | the IHP flow up to that stage, into `build/memc/` (`NUM_CORES`, default 4) |
| `make eco` | repair of the routed database in four rounds, each on sign-off's extraction of the round before: long nets, clock pins and late port registers, then setup and hold twice, then hold in shift; the last is the variant that is signed off |
| `make measure`, `make scan-flush` | utilization, clocks, hold cells per channel, cells by unit, standard-cell area growth by cause; the scan chain flush |
| `make sky130`, `make crosskit` | the sky130 reference synthesis and area summary; the cross-kit comparison |
| `make signoff` | the whole flow to GDS, the full sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the sky130 reference, the placement and floorplan checks, the own checks and the hand-off views; every step after the ECO runs, and the target fails if one failed |
| `make handoff` | the views for chip integration into `build/handoff/` (GDS, abstract, Liberty per corner, netlists, SPEF per corner, SDC per mode) and their check |
| `make bench-720p` | three full 720p frames from reset through the RTL bench, outside CI (about 5 minutes) |

`build/` is a scratch folder; every result can be rebuilt from the committed files.

## Release 1.0

Release 1.0 is commit 044e9ae. `make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -v"` in a fresh clone of that
commit, with an empty `build/` and nothing changed while it ran, built the flow, the ECO and the sky130 reference,
and ran the sign-off (s6: SIGNOFF PASS, 28 passed), the project's own checks and the hand-off views; it ended with
every step passed (run r4, `runs/r4-route.rst`). Every figure above comes from that run. The commits after it add
the run's records and figures, the documents, the formal proofs of mutant 111 and design review R17, correct a
comment in `flow/ihp/long_nets.tcl`, and add the placement and floorplan checks (`make flow-check
floorplan-check`) to `make signoff`, which release 1.0's run did not include; run afterwards on its placed
database they pass (`runs/r4-checks.txt`). None changes a step that builds the layout. An earlier form of this section
named commit 3f34a8c, whose figures came from a run that spanned several commits and ended SIGNOFF FAIL; this
one replaces it.

`signoff run signoff/memc.toml --release` on run r4's build, in a clone of commit 30e592a (the release commit
with the run's record) beside the locked limits (run s7, `runs/s7-release.txt`):

    SIGNOFF PASS memc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock and record checks passed in it. `signoff/pending` is empty. What is not signed off or not checked is
under Open items.

## Documents

| folder | content |
|---|---|
| `doc/` | the plan, the interface specification, the integration notes, the design review table and the verification notes |
| `runs/` | the run table (`runs/index.rst`), a record of each run that decided something, pictures and report excerpts |
| `rtl/` | the RTL, one module a file; `rtl/kit/ihp/` and `rtl/kit/sky130/` the wrapper layers |
| `model/`, `tests/cases/`, `tb/` | reference model with its unit tests and case generator, the generated cases, the benches |
| `constraints/`, `flow/`, `signoff/` | SDC by mode, OpenROAD-flow-scripts configuration and Tcl hooks, sign-off configuration |

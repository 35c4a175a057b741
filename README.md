# MEMC: three-frame motion estimator and interpolator

The MEMC block is the motion estimator and interpolator of a 720p frame-rate converter's timing controller. For
every 60 Hz input frame it matches the current frame's 8x8 luma blocks against the previous and the next frame
with two 3-D recursive-search estimators, marks covering and uncovering blocks, and builds the midway frame for the
120 Hz panel by half-pel bilinear interpolation. It takes tiles and configuration on one 256-bit AXI4-Stream port,
exchanges vector fields with DRAM on two 64-bit streams, and sends two 4:2:2 pixels a beat to the panel on its own
clock. This repository holds the SystemVerilog RTL with wrapper layers for IHP SG13G2 and sky130, the reference
model, the testbench, the constraints and the OpenROAD flow for IHP SG13G2 at 120 MHz.

![routed block](runs/r3-routed.png)

The routed block (run r3, variant `eco`, flow and ECO of commit 436be9e, RTL of commit e3cd6d9), 2,488.80 x
1,565.82 um: eight window banks and the vector store (west, south) and panel FIFO (east, south) along the core
edges with 150 um channels between the banks of each window, the logic in the centre column and the band between
the window pairs, and the luma windows' read-data registers fenced at their channels' inner ends (outlined boxes).

**The design is not signed off.** The full sign-off of run r3 (s4) ends SIGNOFF FAIL on two items, each now in
`signoff/pending`: one memory output at 64.35 fF against its 64 fF limit at the slow corner, and the port skew
of one register (the head of scan chain 0) at 0.552 ns against 0.5 at the slow corner. Everything else passes:
setup, hold, recovery and removal in both modes at every corner, slew and fanout, clock slew, the 52% outline,
antennas, DRC, LVS, IR drop, equivalence, gate-level runs, coverage and mutants.

## Targets and results

Figures from sign-off s4 (`signoff run signoff/memc.toml --record -v` on the routed variant `eco` of run r3,
flow and ECO of commit 436be9e, pending rows of commit 94a7833, RTL of commit e3cd6d9; `runs/s4-signoff.rst`)
unless another run is named.

| target | requirement | result | state |
|---|---|---|---|
| block time (`FIGURE block_cycles`) | at most 88 cycles | 82 | met |
| core clock `clk`, setup | 8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | +0.053 ns at slow, +1.768 typical, +2.093 fast | met |
| hold, `func` and `shift` | every corner, 0.05 ns uncertainty | +0.118 / +0.097 / +0.051 ns at slow / typical / fast, both modes | met |
| recovery and removal | every corner | removal +0.199 ns or more, recovery +2.85 ns or more | met |
| panel clock `pclk` | 13.468 ns, 0.40 ns uncertainty | met at every corner (within the setup and hold items above) | met |
| port budgets | tile 5.4 ns, vectors 3.75 ns, panel 5.4 ns | met in both modes | met |
| port skew | 0.5 ns (`func`), 1.2 ns (`shift`) | 0.552 ns at slow on one register, `vs.rdata[2]` (head of scan chain 0); 0.385 typical, 0.302 fast; `pclk` 0.015; shift 0.558 | open |
| slew, capacitance, fanout | Liberty limits, fanout 8 | slew and fanout met at every corner; one pin over capacitance at slow, `b1.u_macro/A_DOUT[4]` 64.35 fF against 64 | open |
| clock slew | 150 ps at the typical corner | 133 ps | met |
| outline | 1.6:1 at 52% | 52.47% with every cell on 2,488.80 x 1,565.82 um (die 3,897,010 um2, goal 3.76 to 3.98 M) | met |
| static IR drop | 2.5% per rail | 0.091% VDD, 0.087% VSS at 101.8 mW | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | met |
| DRC, LVS, antennas | no marker, no mismatch | 0 markers (kit's main rules; density and extra rules not run); LVS clean; antennas clean | met |
| scan | eight chains balanced within one flop | 1,000 flops in chains 0 to 6, 1,001 in chain 7; flush passes through every chain of the final netlist (`make scan-flush`) | met |
| cross-kit comparison | identical frames, vectors and cycles | 30,244 transactions identical on the workload run (IHP final netlist against the sky130 netlist, `make crosskit`) | met |
| coverage, mutants | 90% lines and branches; 85% of all mutants, 70% in control | 99.8% and 99.8%; 26 of 30 (2 more proved equivalent by sign-off), 18 of 20 | met |
| 720p workload | 2.0 M `clk` cycles per input frame | 1.18 M cycles per input frame on three full 720p frames from reset (`make bench-720p`, commit c1a898e) | met |
| cells | about 31,000 | 32,270 cells on the routed block without buffers, inverters, ties, fill, diodes and hold cells (`make measure`); 45,631 after synthesis | recorded |

The flow's last slack agrees with sign-off's within 1 ps at every corner (`runs/r3-route.rst`). The RTL was
frozen at commit 2f789fa; commit e3cd6d9 changed the configuration registers (design review R12), and every
figure above is of that RTL.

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
| `make signoff` | the whole flow to GDS, the full sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the sky130 reference, the own checks and the hand-off views; every step after the ECO runs, and the target fails if one failed |
| `make handoff` | the views for chip integration into `build/handoff/` (GDS, abstract, Liberty per corner, netlists, SPEF per corner, SDC per mode) and their check |
| `make bench-720p` | three full 720p frames from reset through the RTL bench, outside CI (about 5 minutes) |

`build/` is a scratch folder; every result can be rebuilt from the committed files.

## Release 1.0

Release 1.0 is commit 3f34a8c (the commit after it only names it here). Its figures come from run r3: `make signoff NUM_CORES=8` in a
fresh clone with an empty `build/`, begun at commit d0bd483 and brought forward while it ran (63d7aa6 before the
clock tree; the ECO rounds on the commits up to 436be9e; the sign-off at 94a7833), as `runs/r3-route.rst` lists.
The commits after 436be9e change no flow step that builds the layout; the ECO's rules of commit 436be9e ran only
in its last round, so a clean `make signoff` of this commit, which has not been run end to end, would apply them
from the first round and may give a slightly different layout.

Sign-off s4: SIGNOFF FAIL, 26 checks passed. With the two rows of `signoff/pending` (commit 8c28bde), a run of the
two failing checks gives them as open (`signoff run ... --only electrical,clocks`: SIGNOFF PARTIAL, open: clocks,
electrical). `signoff run signoff/memc.toml --release` on the same database (run s5, `runs/s5-release.txt`): SIGNOFF FAIL,
27 checks passed (the record check among them), failed: clocks and electrical, the two items below, since a release
allows nothing open.

Still in `signoff/pending`:

- `memc:electrical:capacitance/*`: `b1.u_macro/A_DOUT[4]` drives 64.35 fF against 64 fF at the slow corner.
- `memc:clocks:port_skew/*`: `vs.rdata[2]`, the head of scan chain 0, at 0.552 ns against 0.5 ns from the mean
  clock arrival at the slow corner.

## Documents

| folder | content |
|---|---|
| `doc/` | the plan, the interface specification, the integration notes, the design review table and the verification notes |
| `runs/` | the run table (`runs/index.rst`), a record of each run that decided something, pictures and report excerpts |
| `rtl/` | the RTL, one module a file; `rtl/kit/ihp/` and `rtl/kit/sky130/` the wrapper layers |
| `model/`, `tests/cases/`, `tb/` | reference model with its unit tests and case generator, the generated cases, the benches |
| `constraints/`, `flow/`, `signoff/` | SDC by mode, OpenROAD-flow-scripts configuration and Tcl hooks, sign-off configuration |

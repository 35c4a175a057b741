# MEMC: three-frame motion estimator and interpolator

The MEMC block is the motion estimator and interpolator of a 720p frame-rate converter's timing controller. For
every 60 Hz input frame it matches the current frame's 8x8 luma blocks against the previous and the next frame
with two 3-D recursive-search estimators, marks covering and uncovering blocks, and builds the midway frame for the
120 Hz panel by half-pel bilinear interpolation. It takes tiles and configuration on one 256-bit AXI4-Stream port,
exchanges vector fields with DRAM on two 64-bit streams, and sends two 4:2:2 pixels a beat to the panel on its own
clock. This repository holds the SystemVerilog RTL with wrapper layers for IHP SG13G2 and sky130, the reference
model, the testbench, the constraints and the OpenROAD flow for IHP SG13G2 at 120 MHz.

![routed block](runs/r2-routed.png)

The routed block (run r2, variant `eco`, commit 0f0cf49): eight window banks and the vector store (west, south) and panel FIFO
(east, south) along the core edges, the logic in the centre column.

**The design is not signed off.** The full sign-off of the routed block (run s2) ends SIGNOFF OPEN: it misses
setup at the slow corner on the luma windows' read-data paths, slew and capacitance on some nets, clock slew on
one pin at the typical corner, and the utilization target. Everything else passes, hold and port skew in both
modes included.

## Targets and results

Figures from run s2 (`signoff run signoff/memc.toml` on the routed variant `eco` of run r2, flow of commit
0f0cf49, RTL of commit e3cd6d9) unless another run is named.

| target | requirement | result | state |
|---|---|---|---|
| block time (`FIGURE block_cycles`) | at most 88 cycles | 82 | met |
| core clock `clk`, setup | 8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | -0.387 ns on 31 endpoints (window aligner to read flops) | open |
| hold, `func` and `shift` | every corner, 0.05 ns uncertainty | met at every corner | met |
| recovery and removal | every corner | met | met |
| panel clock `pclk` | 13.468 ns, 0.40 ns uncertainty | met at every corner | met |
| port budgets and port skew | tile 5.4 ns, vectors 3.75 ns, panel 5.4 ns; skew 0.5 ns (`func`), 1.2 ns (`shift`) | met | met |
| slew, capacitance, fanout | Liberty limits, fanout 8 | 83 pins over slew at slow, 19 at typical, 11 at fast; 6 over capacitance | open |
| clock slew | 150 ps at the typical corner | 154 ps on one pin | open |
| outline | 1.6:1 at 52% | 56.6% on 2,371 x 1,482 um; the 52% core did not route globally (run g1) | open |
| static IR drop | 2.5% per rail | 0.07% at 102 mW | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | met |
| DRC, LVS | no marker, no mismatch | 0 markers (main rules), LVS clean | met |
| scan | eight chains balanced within one flop | 1,000 to 1,001 flops a chain; flush passes on the final netlist | met |
| cross-kit comparison | identical frames, vectors and cycles | identical on the workload runs (IHP final and sky130 netlists) | met |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.8%; 26 of 30 and 18 of 20 | met |
| cells | about 31,000 | 32,270 cells on the routed block, without buffers, inverters, ties, fill, diodes and hold cells (`make measure`) | recorded |

Each open item stands in `signoff/pending` with its figure and cause. The RTL was frozen at commit 2f789fa;
commit e3cd6d9 changed the configuration registers (design review R12), and every figure above is of that RTL.

## Using it

Tools the project needs: the machine's `signoff` command (the sign-off, which this repository configures in
`signoff/` and never reimplements), Verilator, Icarus Verilog, Yosys, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, Magic, Python 3 with NumPy and pytest, and the IHP SG13G2 and sky130 kits under
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | model tests; sign-off of lock, design, bench, coverage and mutants; the flow through placement with its checks and the early sign-off. This is what CI runs. |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench`, `make xcheck` | the testbench on the RTL; the four-state reset check in Icarus |
| `make synth place cts grt route finish` | the IHP flow up to that stage, into `build/memc/` (`NUM_CORES`, default 4) |
| `make eco` | timing repair on the routed database, the variant that is signed off |
| `make measure`, `make scan-flush` | utilization, clocks, hold cells per channel, cells by unit; the scan chain flush |
| `make sky130`, `make crosskit` | the sky130 reference synthesis and area summary; the cross-kit comparison |
| `make signoff` | the whole flow to GDS and the full sign-off |

`build/` is a scratch folder; every result can be rebuilt from the committed files.

## Documents

| folder | content |
|---|---|
| `doc/` | the plan, the interface specification, the integration notes, the design review table and the verification notes |
| `runs/` | the run table (`runs/index.rst`), a record of each run that decided something, pictures and report excerpts |
| `rtl/` | the RTL, one module a file; `rtl/kit/ihp/` and `rtl/kit/sky130/` the wrapper layers |
| `model/`, `tests/cases/`, `tb/` | reference model with its unit tests and case generator, the generated cases, the benches |
| `constraints/`, `flow/`, `signoff/` | SDC by mode, OpenROAD-flow-scripts configuration and Tcl hooks, sign-off configuration |

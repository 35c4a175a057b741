# MEMC: three-frame motion estimator and interpolator

The MEMC block is the motion estimator and interpolator of a 720p frame-rate converter's timing controller. For
every 60 Hz input frame it matches the current frame's 8x8 luma blocks against the previous and the next frame
with two 3-D recursive-search estimators, marks covering and uncovering blocks, and builds the midway frame for the
120 Hz panel by half-pel bilinear interpolation. It takes tiles and configuration on one 256-bit AXI4-Stream port,
exchanges vector fields with DRAM on two 64-bit streams, and sends two 4:2:2 pixels a beat to the panel on its own
clock. This repository holds the SystemVerilog RTL with wrapper layers for IHP SG13G2 and sky130, the reference
model, the testbench, the constraints and the OpenROAD flow for IHP SG13G2 at 120 MHz.

![routed block](runs/r1-routed.png)

The routed block (run r1, variant `eco`): eight window banks and the vector store (west, south) and panel FIFO
(east, south) along the core edges, the logic in the centre column.

**The design is not signed off.** The full sign-off of the routed block (run s1) ends SIGNOFF OPEN: it misses setup at the slow corner,
hold and removal in shift, slew and capacitance on the same few nets, and port skew. Everything else passes.

## Targets and results

Figures from run s1 (`signoff run signoff/memc.toml` on the routed variant `eco`, commit f38e952, RTL of 2f789fa)
unless another run is named.

| target | requirement | result | state |
|---|---|---|---|
| block time (`FIGURE block_cycles`) | at most 88 cycles | 82 | met |
| core clock `clk`, setup | 8.333 ns at slow, 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | -0.611 ns on 16 endpoints (window aligner to read flops) | open |
| hold, `func` | fast corner, 0.05 ns uncertainty | +0.023 ns | met |
| hold and removal, `shift` | every corner | -0.098 ns (1 endpoint), removal -0.073 ns (2) | open |
| panel clock `pclk` | 13.468 ns, 0.40 ns uncertainty | met at every corner | met |
| port budgets | tile 5.4 ns, vectors 3.75 ns, panel 5.4 ns | met; port skew 0.644 ns against 0.5 on one register in `func` | open |
| slew, capacitance, fanout | Liberty limits, fanout 8 | 160 pins over slew, 35 over capacitance | open |
| outline | 1.6:1 at 52% | routed at 56.4% on 2,371 x 1,482 um; 52% outline 2,469 x 1,543 um placed (run p2) | open |
| static IR drop | 2.5% per rail | 0.09% at 102 mW | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | met |
| DRC, LVS | no marker, no mismatch | 0 markers (main rules), LVS clean | met |
| scan | eight chains balanced within one flop | 988 to 989 flops a chain; flush passes | met |
| cross-kit comparison | identical frames, vectors and cycles | identical on the workload runs (RTL, IHP and sky130 netlists) | met |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8% and 99.8%; 26 of 30 and 18 of 20 | met |
| cells | about 31,000 | 36,066 logic cells (45,435 after synthesis with buffers) | recorded |

Each open item stands in `signoff/pending` with its figure and cause. The RTL was frozen at commit 2f789fa; commit
e3cd6d9 changed the configuration registers (design review R12), so the layout figures above are those of the RTL
before it. The RTL figures of the coverage and mutant row are of commit e3cd6d9.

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

# MEMC: three-frame motion estimator and interpolator

The MEMC block is the motion estimator and interpolator of a 720p frame-rate converter's timing controller. For
every 60 Hz input frame it matches the current frame's 8x8 luma blocks against the previous and the next frame
with two 3-D recursive-search estimators, marks covering and uncovering blocks, and builds the midway frame for the
120 Hz panel by half-pel bilinear interpolation. It takes tiles and configuration on one 256-bit AXI4-Stream port,
exchanges vector fields with DRAM on two 64-bit streams, and sends two 4:2:2 pixels a beat to the panel on its own
clock. This repository holds the SystemVerilog RTL with wrapper layers for IHP SG13G2 and sky130, the reference
model, the testbench, the constraints and the OpenROAD flow for IHP SG13G2 at 120 MHz.

The design is **not signed off**. See the status below.

## Targets and results

| target | requirement | result | from |
|---|---|---|---|
| block time (`FIGURE block_cycles`) | at most 88 cycles | open | |
| core clock `clk` | 8.333 ns at slow, 1.08 V, 125 C, OCV | open | |
| panel clock `pclk` | 13.468 ns | open | |
| port budgets | tile 5.4 ns, vectors 3.75 ns, panel 5.4 ns | open | |
| outline | 1.6:1, 52% utilization | open | |
| static IR drop | 2.5% per rail | open | |
| cross-kit comparison | bit- and cycle-identical | not run | |

## Layout

No routed layout yet.

## Using it

Tools: the `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout,
Python 3 with NumPy and pytest, and the IHP SG13G2 and sky130 kits under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | model unit tests, sign-off of lock, design and bench, the flow through placement and the early sign-off (what CI runs) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench on the RTL, all runs |
| `make synth`, `make floorplan`, `make place` | the IHP flow up to that stage, into `build/memc/` |
| `make sky130` | the sky130 reference synthesis and its area summary |
| `make signoff` | the whole flow to GDS and the full sign-off |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module a file; `rtl/kit/ihp/` and `rtl/kit/sky130/` the wrapper layers |
| `model/` | bit-exact reference model, its unit tests and the case generator |
| `tests/cases/` | generated test cases |
| `tb/` | the testbench |
| `constraints/` | SDC for the modes `func` and `shift` and for the flow |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, plan, integration notes and the review table |
| `runs/` | run table, run records, layout pictures and report excerpts |

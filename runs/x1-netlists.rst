Run x1: cross-kit comparison and scan flush on the final netlists
=================================================================

Made from commit 8f9a1ee on the final IHP netlist of run r1 (variant ``eco``) and the sky130 reference netlist of
``make sky130`` (same RTL, 2f789fa).

``scripts/crosskit.sh`` ran the bench with ``+log=1`` on both netlists in Verilator with the memory models' delays,
``clk`` at 8.333 ns on both, and compared every transaction::

    ihp     case=workload                 exit 0,    3.0 s,   30244 transactions, last line: BENCH PASS
    sky130  case=workload                 exit 0,    3.2 s,   30244 transactions, last line: BENCH PASS
    30244 transactions identical: s_tile 17284 (last at cycle 31450), vin 288 (last at cycle 27776),
        vout 384 (last at cycle 31695), pix 12288 (last at cycle 19691)
    ihp     case=workload,stall=1,seed=1  exit 0,    5.6 s,   30244 transactions, last line: BENCH PASS
    sky130  case=workload,stall=1,seed=1  exit 0,    6.2 s,   30244 transactions, last line: BENCH PASS
    30244 transactions identical: s_tile 17284 (last at cycle 66114), vin 288 (last at cycle 58528),
        vout 384 (last at cycle 66562), pix 12288 (last at cycle 42484)
    CROSSKIT PASS: 2 runs

The sky130 flop primitives pass a value through a chain of flops on one edge under Verilator, so the script models
the sky130 sequential cells from their Liberty functions; the combinational cells are the kit's own models.

``scripts/scan_flush.sh`` shifted a 1,085-bit pattern through all eight chains of the same IHP netlist in shift
mode (``scan_mode`` and ``scan_en`` high, 40 ns), with zero delays, so it checks connection and order, not shift
hold::

    chain  reported  inferred  compared  mismatches  first  verdict
        0       988       988      2073           0     -1  pass
        6       989       989      2074           0     -1  pass
        7       989       989      2074           0     -1  pass
    SCAN PASS

Not run: the other ten bench runs across the kits.

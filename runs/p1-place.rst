Run p1: first placement of the full RTL
=======================================

Made by ``make place`` and ``make cts`` (``NUM_CORES=4``) from commit 42b8b56; the RTL is that of 2f789fa.

The full RTL was synthesized and placed on the first floorplan. The core was widened from the first estimate of
2,300 x 1,440 um to 2,371 x 1,482 um, because at the estimate placement reached 55%. The floorplan check
(``scripts/check_floorplan.tcl``) passed every item::

    PASS utilization: 52.6% (cells 856760 um2, macros 991813 um2)
    PASS window b0/b1 (R0/MX): pins face each other across 120.0 um
    PASS port memory vs (R0): pins face south across 90.0 um
    PASS pins: 259 s_tile_* on the north edge 795-1596 um
    PASS scan: all 7906 flip-flops are scan flops
    PASS layers: signals up to Metal5

Worst setup slack by group of the data flow, placed, ideal clocks, slow corner (``scripts/report_path_groups.tcl``)::

    group                  slack_ns  endpoint
    window read               1.763  b1.rdata[56]$_DFFE_PP_/D
    vector store read         0.719  vs.rdata[23]$_DFFE_PP_/D
    memory inputs             2.074  b2.u_macro/A_ADDR[0]
    tile port                 1.415  u_tile_rx.skid0_data_q[126]$_DFFE_PP_/D
    candidate loop            2.105  u_est_fwd.u_best.best_sad[1]$_DFFE_PP_/D
    interpolator              1.805  u_interp.lower_cb[0][10]$_DFF_P_/D
    input ports               1.048  u_vstore.out_data_q[4]$_DFFE_PP_/D
    output ports              1.947  s_tile_tready

The vector store's read binds, as the plan expected: the 512x64 memory alone takes 6.78 ns at the slow corner, and
its read flops sit at its pins. ``pclk`` has +4.84 ns. Placed hold with ideal clocks was -0.37 ns at the panel
FIFO's inputs, before any hold repair. After the clock tree and its repair (``make cts``, 3.2 minutes, 1,452 hold
buffers) setup was +0.59 ns on ``clk`` (tile port skid register) and +4.68 ns on ``pclk``, and hold +0.05 ns at
both corners. Utilization rose to 55% with the tree and the hold buffers.

``signoff run signoff/memc.toml --early`` on ``3_place.odb`` passed lock, sdc (21 items), constrained (19) and
exceptions (3). The synthesized netlist has 25,370 cells by unit without buffers (hierarchy kept) and 45,445 in
the flat netlist, 9,367 of them buffers.

Not run in p1: global and detailed routing, scan stitching, the full sign-off.

Picture: ``p1-placed.png`` (macros in purple, standard cells in green).

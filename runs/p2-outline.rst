Run p2: the outline at 52% utilization
======================================

Made by ``make place FLOW_VARIANT=outline52 NUM_CORES=4`` with ``DIE_AREA="0 0 2488.80 1565.82"`` and
``CORE_AREA="10.08 11.34 2478.72 1554.42"`` on the command line, commit f38e952.

Run r1 ended at 1,980,839 um2 of cells and macros (989,026 um2 of standard cells after the tree, repair and
ECO, and 991,813 um2 of memories) on a core of 3,512,838 um2, 56.4%. For 52% the core must be
1,980,839 / 0.52 = 3,809,306 um2, which at 1.6:1 is 2,469 x 1,543 um. On the site grid that is a core of
2,468.64 x 1,543.08 um. The floorplan hooks find every object by query, so the same scripts placed the design on
it unchanged. The floorplan check passed every item::

    PASS outline: core 2469 x 1542 um, 1.601 to 1
    PASS utilization: 48.8% (cells 867965 um2, macros 991813 um2)
    PASS window b0/b1 (R0/MX): pins face each other across 120.0 um

48.8% at placement rises to about 52% with the tree, hold repair and the ECO, as from 52.9% to 56.4% in run r1.
Placed setup by group, slow corner, ideal clocks::

    group                  slack_ns  endpoint
    window read               1.828  b5.rdata[3]$_DFFE_PP_/D
    vector store read         0.695  vs.rdata[20]$_DFFE_PP_/D
    memory inputs             1.706  b2.u_macro/A_MEN
    tile port                 1.464  u_tile_rx.beat_data[85]$_DFFE_PP_/D
    candidate loop            2.561  u_est_fwd.u_best.best_sad[11]$_DFFE_PP_/D
    interpolator              2.046  u_interp.lower_luma[0][9]$_DFF_P_/D
    input ports               0.258  u_vstore.spare_data_q[11]$_DFFE_PP_/D
    output ports              1.860  s_tile_tready

Not run on this outline: clock tree, routing and sign-off. The flow's configuration still carries the core of run
r1; the new outline becomes the configuration once a routed run on it has passed.

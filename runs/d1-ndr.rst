Diagnostics d1 to d3: the clock tree's non-default spacing on release 1.0's wiring
==================================================================================

Release 1.1's ECO rerouted 33 clock-tree nets besides the four of its change, because the detailed router, run on
the whole of release 1.0's routed database, first reported 92 violations and cleared them by rerouting
(``eco1-route.rst``). These three sessions find where those violations lie and what removes them. Each is an
OpenROAD session in the flow's settings (the flow's ``run`` target with a script of its own, 4 threads, not
committed) on run r5's ``eco/6_final.odb`` (release 1.0, commit 5d78333); none writes into a flow folder.

- d1: the database as it is, ``detailed_route -droute_end_iter 1``. The first pass reports 90 violations, all
  ``Metal Spacing`` on Metal1, each between a clock net that carries one of the tree's 22 non-default rules
  (``CTS_NDR_0`` to ``CTS_NDR_21``, on 98 nets: ``clknet_0_*``, ``clknet_1_*`` and the like) and the supply net
  ``VDD`` or ``VSS``, at the Metal1 pin shapes of tree buffers next to the rails. The rules ask for 0.36 um of
  Metal1 spacing (twice the default 0.18 um) and 0.42 um on Metal2 to Metal5 (twice 0.21 um). The router tapers a
  clock net to the default rule where it enters a pin, but the written database no longer marks those shapes as
  tapered, so read again they fall under the double spacing. The kit's DRC, LVS and sign-off's routing check find
  the same wiring clean.
- d2: the Metal1 spacing of all 22 rules set to the default 0.18 um, then the same first pass: 8 violations, in
  three places, all ``Metal Spacing`` on Metal2 at the pins of clock-tree nets with the rule
  (``clknet_2_3_0_u_interp.pipe_clk`` with itself, ``clknet_0_u_win_cur422.entry0_clk`` against
  ``clknet_3_0__leaf_u_win_cur422.entry1_clk``, ``clknet_7_30_0_clk_regs`` against ``u_cfg.int_clk``).
- d3: as d2, then the detailed router run to the end (it cleared the 8 in its third pass) and the database
  written; a second session read it and ran the first pass again: 1 violation, ``Metal Spacing`` on Metal2 of
  ``clknet_2_3_0_u_interp.pipe_clk`` with itself at (1517.38, 568.95) um, the place that d2 found first.

Clock nets are routed on Metal2 to Metal5 and reach Metal1 only at the cells' pins, where the router uses the
default rule anyway. Release 1.2 therefore gives the tree's rules the default Metal1 spacing before routing
(``flow/ihp/v12/global_route.tcl``), which keeps the double spacing on every routing layer and removes 82 of the
90 violations that a later router run would clear on release 1.0's wiring. The few that remain on Metal2 come back
after a write and a read even where the router cleared them (d3). Release 1.2's own check (``make v12-ndr-check``)
runs the first pass on its final database and lists what it finds.

Release 1.2's routed base (trial t8, ``make v12-ndr-check`` on ``base/6_final.odb`` of ``build/v12`` before the
repair rounds, commit 857de8e): 14 violations, all ``Metal Spacing`` on Metal2, at clock-tree nets with the rule
(``clknet_0_u_curblk.u_gate_quarter0.gclk``, ``clknet_1_1_3_clk_regs``, ``clknet_2_2_0_u_interp.pipe_clk`` and
others) and four signal nets beside them (among them a tie net): the check fails. Release 1.0's routed base read 157
the same way (design review R29). With the default Metal1 spacing, what remains is the Metal2 kind that d2 found.

Release 1.2's final database (trial t8, variant ``eco``, after the four repair rounds, whose detailed routing passes
cleared those places): ``make v12-ndr-check`` passes, ``NDR CHECK PASS: the router's first pass on
.../eco/6_final.odb finds no violation``. A later change on this database should reroute only the nets it touches;
a trial change that shows it has not been made.


Trial t3: the ECO with its constraints read on extracted timing
================================================================

Run r4's sign-off found the ECO reading the input path from ``vout_ready`` 63 ps better than sign-off, because
the ECO sources its constraints before it reads the parasitics, and the constraints choose their reference
register for the mean clock arrival when they are read (``r4-route.rst``, section Flow against sign-off). Trial
t3 ran the ECO with one change to ``flow/ihp/eco.tcl``, in sign-off's order: read the parasitics, source the
constraints, read the parasitics again, both before the repair and for the report after it. The change is not
committed.

Made by ``make eco MEMC_WORK=<trial folder> NUM_CORES=6`` on a copy of run r4's routed base (``base/6_final.odb``),
on the tree of commit bfaae1b with that change; then ``signoff run signoff/memc.toml --only
slack,clocks,electrical`` on the result, in a clone of bfaae1b whose ``build/`` held the trial. 21:21 to 22:50.

Worst slack of each round's own extraction, at slow / typical / fast (ns):

==========  ==================================  ==================================
round       run r4 (release 1.0)                trial t3
==========  ==================================  ==================================
base        setup -0.321 / +1.795 / +2.126      setup -0.321 / +1.761 / +2.089
eco_nets    setup -0.347 / +1.799 / +2.122      setup -0.347 / +1.761 / +2.086
eco_func    setup +0.119 / +1.800 / +2.124      setup +0.120 / +1.757 / +2.089
            hold +0.025 / +0.022 / +0.002       hold +0.036 / +0.027 / +0.009
eco_func2   setup +0.119 / +1.800 / +2.124      setup +0.036 / +1.756 / +2.088
            hold +0.127 / +0.080 / +0.051       hold +0.087 / +0.065 / +0.046
eco         shift hold +0.127 / +0.081 / +0.051 shift hold +0.082 / +0.078 / +0.040
==========  ==================================  ==================================

Sign-off on the trial's result: setup ``func`` +0.0358 / +1.754 / +2.085 ns, hold +0.082 / +0.079 / +0.040 ns in
both modes, electrical passes. The ECO's last readings equal sign-off's within 1 ps at every corner, port paths
included, where run r4's were 63 ps apart at slow. The slack itself is lower than release 1.0's (+0.056 ns):
with the port paths read as sign-off reads them, the second timing round's hold repair took setup from +0.120 to
+0.036 ns.

Verdict of the three checks: SIGNOFF FAIL, clocks: port skew ``func`` slow 0.551 ns against 0.5 at
``u_pfifo.read_sync_pointer[7]``, whose clock comes at 1.787 ns against the mean 2.338, 0.551 ns early. The second
timing round had given this register a port tap (``memc_port_tap_buffer_10``, fed from the upper tree net
``clknet_2_1_2_clk_regs``, expected at about 2.324 ns), since it was more than 0.3 ns late; the tap made it that
much early. The taps' delay model (``flow/ihp/port_taps.tcl``: the source net's arrival, 0.3 ps per um of wire
and 0.15 ns for the buffer) does not hold for a tap on an upper net of the tree, and the taps look only for late
registers, not for early ones.

Decided: the constraints-after-parasitics order is right and goes into the next full run together with a fix of
the taps (taps only from leaf-level nets, or arrivals checked after each tap and the tap undone when the register
ends more than the limit early). Release 1.0 stays as it is.

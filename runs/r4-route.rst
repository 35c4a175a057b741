Run r4: the block from a clean checkout to SIGNOFF PASS (sign-off s6)
=====================================================================

Made by ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -v"`` in a fresh clone of the repository at commit
044e9ae, with ``build/`` empty at the start (a link to an empty folder), on the RTL of commit e3cd6d9. Nothing in
the clone changed while it ran; the only file it changed is ``runs/signoff.csv`` (``--record``), whose figures
are committed with this record. Started 18:21, ended 20:50 (2 h 29 min); the target ended with ``make signoff:
every step passed``. Picture: ``r4-routed.png``.

What changed against run r3
---------------------------

Commit 165b734 aimed at the two misses of sign-off s4 (``s4-signoff.rst``):

- Port skew, 0.552 ns against 0.5 at ``vs.rdata[2]``, the head of scan chain 0. The chain heads are now chosen
  after the clock-slew step of the clock-tree stage (``flow/ihp/post_cts.tcl``), which gives some flops a buffer
  of their own, and the ECO's port taps (``flow/ihp/port_taps.tcl``) count the ``scan_in`` and ``scan_out``
  registers among the port registers. The restitched chain needs a new estimate of the parasitics before the
  timing repair (EST-0104 without it, seen on r3's placement in a trial of the clock-tree stage).
- Capacitance, 64.35 fF against 64 at ``b1.u_macro/A_DOUT[4]``. Every ECO round that repairs long nets now gives
  a memory output whose net spans more than 150 um a ``sg13g2_buf_8`` at the pin (``flow/ihp/long_nets.tcl``),
  over its limit or not. On r3's routed base, with the ECO's extraction, the 15 memory outputs over 50 fF all had
  nets of 209 to 260 um; nets of 140 to 160 um read 24 to 41 fF. A trial of the first ECO round on r3's base buffered 69
  memory outputs.

Synthesis, floorplan and placement are those of run r3 (same commits, same thread count): the same 45,631 cells.

Stages of the base variant
--------------------------

=====================  ============  ===========================================================================
stage                  time          result
=====================  ============  ===========================================================================
synthesis              0:43          45,631 cells
floorplan, placement   8:00          fences hold the ``read_data`` flops; no placement violation
clock tree             3:50          four clock pins over 135 ps at slow got a buffer beside them; then the
                                     chain heads: chain 0 starts at ``vs.rdata[22]`` (3.149 ns against the mean
                                     2.877 at the clock-tree estimate), chains 1 to 7 within 0.18 ns of the mean
global route           14:15         overflow 0; 298 buffers from slew and capacitance repair, 29 hold buffers,
                                     103 antenna diodes
detailed route         20:44         0 violations; 3,822,721 um of wire
report, GDS            4:21
=====================  ============  ===========================================================================

ECO
---

``make eco``, four rounds, each on sign-off's extraction of the round before (``flow/ihp/extract.tcl``). Worst
slack of each round's own extraction, before and after, at slow / typical / fast (ns):

==========  ===============================  ==================================  =====================================
round       before                           after                               what it did
==========  ===============================  ==================================  =====================================
eco_nets    setup -0.321 / +1.795 / +2.126   setup -0.347 / +1.799 / +2.122      5 port taps (one a ``scan_in``
            hold +0.054 / +0.014 / -0.041    hold -0.275 / -0.180 / -0.139       register), 3 clock-pin buffers, 71
                                                                                 memory outputs buffered at the pin,
                                                                                 46 buffers at memory inputs, 73 at
                                                                                 weak drivers, 4 port buffers larger;
                                                                                 1,057 nets routed again
eco_func    as above                         setup +0.119 / +1.800 / +2.124      3 port taps, 6 long-net buffers,
                                             hold +0.025 / +0.022 / +0.002       setup and hold repair; 1,153 nets
eco_func2   as above                         setup +0.119 / +1.800 / +2.124      1 port tap, 3 long-net buffers, hold
                                             hold +0.127 / +0.080 / +0.051       repair; 41 nets
eco         shift: hold -0.174 / -0.131 /    shift: hold +0.127 / +0.081 /       hold repair in shift; 88 nets
            -0.128                           +0.051
==========  ===============================  ==================================  =====================================

The hold misses after the first round are on scan paths: a ``scan_in`` register that a tap brought 0.5 ns
earlier launches into the next flop's scan input (seen at -0.495 ns in the trial on r3's base). The timing
rounds repaired them with delay cells.

Sign-off s6
-----------

``signoff run signoff/memc.toml --record -v``, run by the ``make signoff`` target in the clone (``s6-verdict.txt``,
``s6-slack.txt``)::

    SIGNOFF PASS memc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so its lock check was not applicable; in the repository ``signoff lock``
passes on the same ``signoff/`` files. ``record`` is not applicable in a run that writes the record.

The two misses of s4, and the figures that stand closest to their limits:

=============================  ==================================  ==============================================
item                           s4 (run r3)                         s6 (run r4)
=============================  ==================================  ==============================================
capacitance, slow              1 pin over: ``b1.u_macro/A_DOUT[4]``  0 pins over; worst ``u_tile_rx.beat_data[244]``
                               64.35 fF against 64                 Q at 300 fF against 300 (at the limit, a flop
                                                                   whose output feeds 8 loads); memory outputs at
                                                                   most 36.27 fF at typical
port skew ``func`` slow        0.552 ns against 0.5                0.411 ns (``u_vstore.vin_vectors_q[1]``, 0.41
                                                                   ns before the mean); typical 0.200, fast 0.125
setup ``func`` slow            +0.053 ns                           +0.056 ns (``vout_ready`` to
                                                                   ``u_vstore.out_data_q[34]``)
hold                           +0.118 / +0.097 / +0.051 ns         +0.127 / +0.081 / +0.051 ns, both modes
slew, slow                     0.588 ns against 0.595              0.589 ns against 0.595 (``vs.u_macro/A_DIN[18]``)
clock slew, typical            133 ps                              87 ps
=============================  ==================================  ==============================================

The other checks: removal +0.198 ns or more, recovery +2.86 ns or more, output hold +0.069 ns or more; IR drop
0.088% VDD and 0.075% VSS at 102.06 mW; DRC 0 markers with the kit's main rules (590 rules; the extra rules and
density not run, the memories black boxes), LVS clean, antennas clean; equivalence of the final netlist to the
RTL; gate-level runs 24 of 24; coverage 99.827% of lines and 99.812% of branches; mutants 26 of 30 and 18 of 20;
die 3,897,010 um2 within its goal.

The project's checks in the same target
---------------------------------------

==============================  ===========================================================================
check                           result
==============================  ===========================================================================
sky130 reference                sign-off of design, size, bench and goals: 4 passed (33,861 cells)
four-state reset check          XCHECK PASS, 2 runs
cross-kit comparison            CROSSKIT PASS, 2 runs, 30,244 transactions identical
utilization                     52.55% with every cell (52 +-2), aspect ratio 1.6007
clocks                          ``clk`` flops 1.835 to 2.824 ns at slow, 0.923 to 1.446 at fast; ``pclk`` flops
                                0.921 to 0.952 and 0.401 to 0.426 ns (``scripts/measure_clocks.tcl``, the flow's
                                SPEF at each corner)
hold cells by channel           1,713 cells, every channel within its limit
scan flush                      SCAN PASS: chains 0 to 6 of 1,000 flops and chain 7 of 1,001, 0 mismatches, on
                                the final netlist
hand-off                        12 views, check PASS (``r4-handoff.txt``)
==============================  ===========================================================================

Standard-cell area: 1,009,075 um2 against 707,211 after synthesis (+42.7%; ``r4-area.txt``). Against run r3:
+3,231 um2, of which 65 more long-net buffers (+1,597 um2, the memory outputs) and 79 more hold cells (+1,288
um2).

Flow against sign-off
---------------------

The ECO's last functional round read setup +0.119 ns at slow; sign-off read +0.056 on an input path, from
``vout_ready`` to ``u_vstore.out_data_q[34]``. Both take the input delay from a reference register at the mean
clock arrival (``at_mean_arrival``), whose path is derated late by 5%: sign-off's reference arrives at 2.447 ns
(2.330 x 1.05), the ECO's at 2.384 ns. The ECO sources its constraints before reading the parasitics, so it picks
the reference register on unextracted timing. A timing session on the final database with the ECO's extraction
that sources the constraints again after the parasitics reads +0.053 / +1.756 / +2.088 ns at slow / typical /
fast against sign-off's +0.056 / +1.757 / +2.086. The ECO has not been changed; paths between registers agreed
within 1 ps in run r3.

Trials t9 and t10: release 1.2's clock tree, spare flop clocks and tie cells after trial t8
===========================================================================================

Sign-off trial s10 on trial t8's database (``runs/s10-verdict.txt``, ``runs/t8-route.rst``) failed one goal: clk's
mean arrival at the slow corner, 2.578 ns against at most 2.48 (release 1.1's 2.330 + 0.15). It passed the clock
checks with little room at spare flops (port skew 0.493 of 0.5 ns at ``memc_spare_2``, clock slew 134 of 150 ps),
and the own spare check failed on one tied pin 152.7 um from its tie cell (limit 150). These trials find the causes
and try the fixes up to the tree stage. Both ran in scratch work folders from trial t8's pin placement (stage
``3_2``) with release 1.2's settings, at 7 and 8 threads.

Causes, read on trial t8's databases
------------------------------------

Clock arrival. A register's clock path at the slow corner with sign-off s10's extraction (the register at the
median arrival, ``u_win_cur422.input_beat[3]``): the clock port's net 0.239 ns (165 fF from the pin to the tree),
the buffer at its end 0.219 ns (input slew 0.272 ns), then 15 ``sg13g2_buf_8`` of 0.118 to 0.166 ns, 8 of them
driving a single buffer each, and the leaf ``sg13g2_buf_2`` 0.191 ns: 2.630 ns. Summed over every register of clk
(stage delay a register, mean): release 1.1 (run r5, sign-off s9's extraction) has 15.0 ``sg13g2_buf_16`` stages of
1.947 ns in all and 0.59 clock gates of 0.131 ns; release 1.2 (trial t8) has the same depth, 13.3 ``sg13g2_buf_8``
stages of 1.934 ns, 0.65 ``sg13g2_buf_16`` of 0.087 ns and 1.05 leaf stages of ``sg13g2_buf_2`` and ``_4`` of 0.216
ns. A stage of ``sg13g2_buf_8`` takes 0.145 ns where one of ``sg13g2_buf_16`` took 0.130, and the leaves 0.2 ns
where release 1.1's took 0.13; turning the 566 ``sg13g2_buf_8`` back into ``sg13g2_buf_16`` would cost about 3.7
mW of clock power (11.5 uW a ``sg13g2_buf_8`` in s10's power report, about twice that for ``sg13g2_buf_16``; an
estimate) for about 0.2 ns, which would take the clock network (15.03 mW) over its bound of 18.35 mW. The depth
itself comes from the tree builder's buffer distance of 100 um: the trunk's single-load buffers stand about 100 um
apart.

Port skew and clock slew at spare flops. Given to the tree builder as sinks, the spare flops (one a group, 145 um
apart) were clustered among themselves where no other register stood near: 13 leaf nets drove 39 spare flops
alone, up to five of them 145 um apart on one net, and 162 spare flops shared a leaf net with other registers (up
to four spare flops on one).

Tie distance. The tie cell ``memc_tie_high_1056`` drove four fenced read-data flops of ``u_win_next`` and four
registers outside the fence; their middle lay inside the fence, so the cell went just outside its edge, and
legalization after the tree moved it on to 152.7 um from ``u_tile_rx.beat_data[95]``.

Changes
-------

- The tree builder's buffer distance is 200 um in release 1.2 (``CTS_BUF_DISTANCE``, commit 29d60ce).
- The buffers at the clock ports bring each clock's mean arrival at the slow corner, as the sizing step estimates
  it, up to a stated target instead of the tree builder's own: release 1.1's signed-off arrival plus trial t8's
  difference between that estimate and sign-off (clk 2.330 + 0.296 = 2.63 ns, pclk 0.952 + 0.055 = 1.01 ns).
- Spare flops are held apart from the tree builder (``flow/ihp/v12/pre_cts.tcl``) and hung after it on the nearest
  leaf net of clk with fewer than 8 loads within 150 um, a free-running one first, a gated one otherwise; a spare
  flop with neither gets a leaf buffer of its own, fed from the nearest net of the free-running tree that drives
  leaf buffers (``flow/ihp/v12/spare_clocks.tcl``; commits 29d60ce, f6e8e1a, 45a6628, f4c765b).
- Tied pins of fenced cells are grouped apart and their tie cell joins the fence (29d60ce); the tied pins are
  grouped after a legalization (commit 4781504).

Trial t9
--------

Placement with the fenced tie cells, then the tree stage three times:

- ``Error: cts.tcl, 90 memc spare clocks: memc_spare_172_sdfrbpq_1_0 finds no leaf net of clk with room within
  150 um``: the first form took free-running leaf nets only; the interpolator's registers are behind a clock gate.
  Fix: gated leaf nets as the second choice (f6e8e1a). Then: ``nearest free-running leaf net's register 195.8 um
  away``; the reach was raised to 300 um (45a6628).
- ``memc_spare_4_sdfrbpq_1_0 finds no leaf net of clk with room within 300 um: nearest free-running leaf net's
  register 366.1 um away``: the spare groups cover every row place, also where no register stands. Fix: a leaf
  buffer of its own for such a flop, and the reach back at 150 um (f4c765b).
- Third run: passed. 169 spare flops on leaf nets (25 of them gated), nearest register clock pin 50.9 um away on
  average, 149.2 at most; 32 on leaf buffers of their own, fed from nets at most 449.7 um away.
- The own spare check (``scripts/check_spares.tcl``) on t9's tree-stage database: passes, but the farthest tied pin
  lies 148.2 um from its tie cell (``memc_tie_high_1021``, whose eight pins lay up to 134 um apart): registers that
  global placement had put inside a fence, which legalization moved out to both its edges after the tie cells were
  grouped. Fix: a legalization before the grouping (4781504).

Trial t10
---------

The same from stage ``3_2`` with commit 4781504's scripts, through the tree stage (255 s at 8 threads).

- Tie cells: 2,129 for 12,651 tied pins (18 in fences); ``scripts/check_spares.tcl`` on the placed database passes
  with the farthest tied pin 64.0 um from its tie cell (t8: 142.4 um on its placed database).
- Spare flop clocks as in t9's third run (169 on leaf nets, 25 gated; 32 on leaf buffers of their own).

Tree stage, trial t8 against t10 (slow corner, parasitics estimated from placement; the sizing step's own figure,
and ``scripts/measure_clocks.tcl`` on the tree stage's database):

=============================================  =================================  =================================
figure                                         trial t8                           trial t10
=============================================  =================================  =================================
tree buffers the sizing sees, levels           1,890 in 35 levels                 1,790 in 30 levels (32 of them
                                                                                  spare flop leaves)
sizes after the sizing                         708 ``_2``, 556 ``_4``, 605        1,002 ``_2``, 262 ``_4``, 512
                                               ``_8``, 21 ``_16``                 ``_8``, 14 ``_16``
clk mean arrival: tree builder / sized / with  2.817 / 2.874 / 2.874 (no root     2.493 / 2.588 / 2.645 (one root
root buffers (sizing step, ns)                 buffer)                            buffer; target 2.63)
clk registers at the stage's end (ns)          3.016 (chain heads step)           2.814
clk mean, min, max (measure_clocks, ns)        2.816, 2.469, 3.197                2.551, 2.259, 2.883
pclk mean (measure_clocks, ns)                 1.032                              0.964
clock pins over 0.18 ns before the clock-pin   20                                 182 (0 after three rounds)
slew step
=============================================  =================================  =================================

From t8's difference between the tree stage (``measure_clocks``, 2.816 ns) and sign-off (2.578), t10's tree
would come to about 2.31 ns at sign-off against release 1.1's 2.330 (pclk about 0.90 against 0.952). This is an
estimate; the routed run that follows (run r6) measures it.

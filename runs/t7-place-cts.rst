Trial t7: release 1.2 through placement, the clock tree and global routing
===========================================================================

The first runs of release 1.2's flow variant ``v12`` (``flow/v12.mk``, ``flow/ihp/config_v12.mk``,
``flow/ihp/v12``) on release 1.1's sources, in ``build/v12`` of the repository, 8 threads: ``make v12-place``,
``make v12-cts``, ``make v12-grt``. Made from commits 59eee57 to c8e006a as the findings below came in; each
stage named here ran with the scripts of the commit given for it.

Synthesis
---------

``make v12-synth``: release 1.1's sources in the patched copy, synthesized with release 1.0's settings. The netlist
equals release 1.1's synthesis (``build/eco1/1_2_yosys.v``) line for line once the ``src`` attributes, which name
the source files' paths, are left out (compared with ``grep -v`` and ``diff``: no difference).

Placement (commit f2eb9da, tie cells outside the fences from c8e006a)
---------------------------------------------------------------------

The hooks after global placement printed, in order:

- fences of the read-data flops as in release 1.0;
- spare cells: 201 groups, 188 on an 18 x 11 grid (64 points moved off memories, fences and blockages, 10
  dropped) and 13 more where a row place lay over 135 um from every group; 1,809 cells, 3,216 inputs tied;
- scan: 8,202 flops in 8 chains of 1,025 and 1,026 (8,001 of the design and the 201 spare flops), 156 panel-domain
  flops behind the lockup latch on chain 7;
- tie sharing: 2,115 tie cells in place of 12,651 (8,094 tied-high pins in 1,441 cells, 4,545 tied-low pins in 662,
  12 cells on output ports kept).

Standard cells after placement (``scripts/measure_area.tcl`` against release 1.2's synthesis): 850,217 um2, of
which 15,335 um2 are the 2,113 tie cells and 26,987 um2 the spare cells; release 1.0's placement held 875,179 um2
at the same stage, with 68,454 um2 of tie cells.

``make v12-place-checks``: release 1.0's placement and floorplan checks pass (among them: every pin where release
1.0 has it, 8,202 scan flops, the grid's straps); ``scripts/check_spares.tcl``: every row place within 147.2 um of
a spare group (at most 150), tie cells with 1 to 8 loads (881 with eight), the farthest tied pin 142.4 um from its
tie cell (at most 150; release 1.1's farthest, one tie cell a pin, was 159.5 um). On the first placement, before the
tie cells were kept out of the fences, one tied pin lay 151.3 um from its tie cell, whose group's middle had fallen
in the ``u_win_next`` read-data fence, so that legalization moved it out; the check failed on it. Early sign-off
(``signoff run signoff/memc_v12.toml --early`` on the first placement): lock, constrained, exceptions and sdc pass.

Clock tree
----------

Three forms of the sizing step (``flow/ihp/v12/clock_size.tcl``) were tried:

- commit f2eb9da: each buffer sized in turn, its slew read at once after the change. The timer reads a changed
  cell's nets without parasitics until they are estimated again, so the slew read low: 1,888 of 1,890 buffers went
  to ``sg13g2_buf_2``, and the clock arrival read 1.80 ns while it was about 1 ns later than the tree builder's.
  The buffer put at the clock port to make up the difference then appeared to add 2.2 ns. Stopped.
- on release 1.2's own tree (the tree builder alone, in a scratch session), sizing level by level with the
  parasitics estimated after each level, to 0.13 ns of slew at the slow corner. Clock network power in the timer at
  the typical corner with the clocks' own activity (the proxy for sign-off's clock figure: 31.6 mW before sizing
  against sign-off's 30.6 mW for release 1.1):

  ===========================  ===============================================  ========  ===================
  least size above the leaves  buffers after sizing                             clock mW  mean clk arrival ns
  ===========================  ===============================================  ========  ===================
  tree builder (none)          1,890 ``sg13g2_buf_16``                          31.6      2.817
  ``sg13g2_buf_2``             987 ``_2``, 835 ``_4``, 47 ``_8``, 21 ``_16``    not read  3.525
  ``sg13g2_buf_4``             597 ``_2``, 1,225 ``_4``, 47 ``_8``, 21 ``_16``  12.7      3.497
  ``sg13g2_buf_8``             597 ``_2``, 665 ``_4``, 607 ``_8``, 21 ``_16``   14.8      2.871
  ===========================  ===============================================  ========  ===================

  (slow corner, estimated from placement). The flow takes ``sg13g2_buf_8`` as the least size above the leaves.
- commit c8e006a, in the flow (``make v12-cts``): 1,869 of 1,890 buffers resized in 35 levels with 50 estimates (708
  ``sg13g2_buf_2``, 556 ``_4``, 605 ``_8``, 21 ``_16``); mean ``clk`` arrival 2.874 ns against the tree builder's
  2.817; ``pclk`` 1.025 against 1.082 ns, where a port buffer would have made it 1.183 and was left out. The
  sizing took about 8 minutes. The first run of this form stopped on its own check after leaving the buffer out
  (the check did not allow for it); fixed in the same commit.

After the sizing, release 1.0's steps: memory clocks hung 0.35 ns ahead (``b0`` at 2.347 ns against its tree's
flops at 2.979), the shift clock multiplexer moved, clock-pin slew repaired at the slow corner to 0.18 ns (20 pins
in one round; the worst before it, 0.39 ns, at a spare flop, whose leaf nets are long), and repair in the
functional mode: 2 buffers for setup, 716 hold buffers; then 10 more hold buffers in shift.

Not run or not checked
----------------------

- The placement was made again three times by the flow after edits to its settings and to the patched copy,
  which the flow dates by file time; one of these ran beside another run in the same folder, after an interrupted
  make left its sub-make running, and was stopped. The placement that the clock tree above used was made alone and
  equals the first in every figure printed here.
- Timing at placement and after the tree is the flow's estimate from placement; the sign-off figures come with
  the routed database.

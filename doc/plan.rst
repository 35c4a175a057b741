MEMC block plan
===============

The block is the three-frame motion estimator and interpolator of a 720p frame-rate converter, on IHP SG13G2 at
120 MHz, with a sky130 build at 85 MHz as the reference. Its function and ports are specified in the interface
specification (*MEMC interface and function*); this page describes how the RTL is built, how its memories are
scheduled, and the floorplan and clocking.

Units
-----

=================  ==========================================================================================
unit               function
=================  ==========================================================================================
``memc_tile_rx``   tile port: input flops under the pins, three-entry buffer, ``s_tile_tready`` from a flop
``memc_unpack``    reads each packet header, steers payload beats to the window write buffers and the current-block
                   buffer, passes configuration headers to ``memc_cfg``
``memc_cfg``       pending configuration set and its copies for the stream, the estimators and the interpolator
``memc_seq``       estimator-side sequencer: block position, row and frame starts, the 82-cycle block schedule of
                   both estimators in lockstep, write grants of both luma windows
``memc_win_luma``  previous- or next-luma window: column ring, two-beat write buffer, two banks, byte aligner
``memc_win_422``   current or next 4:2:2 window for the interpolator
``memc_curblk``    current 8x8 luma block, double buffered, one row a cycle to both estimators
``memc_est``       one estimator: ``memc_cand`` candidates, ``memc_sad`` SAD lanes and accumulator,
                   ``memc_best`` compare and select
``memc_vstore``    vector store: three block rows in the 512x64 memory, ``vin_`` and ``vout_``, and the vector queue
                   to the interpolator side
``memc_class``     classifier: normal, covering or uncovering
``memc_interp``    half-pel bilinear interpolator, one output pair a cycle; also the interpolator side's block counter
``memc_pfifo``     panel FIFO: two-port memory, Gray pointers across the clocks, ``pix_`` output buffer
=================  ==========================================================================================

Memories
--------

All ten memories are instantiated in the top module, each behind a wrapper of the kit layer, so that the floorplan
finds them by one name: ``b0`` to ``b7`` (``kit_sram_256x64``), ``vs`` (``kit_sram_512x64``) and ``pf``
(``kit_sram_2p256x32``). A wrapper holds the read-data flops, which load in exactly the cycle after a read and
hold their value otherwise. A read requested in cycle ``t`` therefore gives data at the wrapper output from cycle
``t + 2`` on, until the next read.

======  ===================  ===============================  ==============================================
name    wrapper              content                          address
======  ===================  ===============================  ==============================================
b0, b1  kit_sram_256x64      previous luma window             ``{slot[3:0], row[4:1]}``, bank ``(slot + row) mod 2``
b2, b3  kit_sram_256x64      next luma window                 same
b4, b5  kit_sram_256x64      current 4:2:2 window             ``12 row + (wcol div 2)``, bank ``(wcol + row) mod 2``
b6, b7  kit_sram_256x64      next 4:2:2 window                same
vs      kit_sram_512x64      vector store, three block rows   ``160 (R mod 3) + e``
pf      kit_sram_2p256x32    panel FIFO, 256 pairs            write pointer on ``clk``, read pointer on ``pclk``
======  ===================  ===============================  ==============================================

Luma windows
  Column ``g`` (the global column index of the stream) lives in ring slot ``g mod 16``. A column has 32 rows;
  ``row`` is the row within the column. Words of neighbouring columns and rows lie in opposite banks, so one
  cycle reads one unaligned 8-pixel row (columns ``c`` and ``c + 1`` from both banks) or writes two rows of a
  column. The estimators read column ``c = min(x div 8, W - 2)`` and ``c + 1`` for a candidate row starting at
  pixel ``x``, so no column outside the frame is ever read; the aligner then takes 8 bytes at offset
  ``x - 8c`` (0 to 8). A block needs columns ``e - 4`` to ``e + 5`` of its row.

4:2:2 windows
  A column is 8 pixels wide, two words a row (word columns ``wcol = 2 (g mod 12)`` and ``+1``), 21 rows. One cycle
  writes one row of a column (two words in opposite banks). A block of the interpolator needs columns ``e - 2`` to
  ``e + 3`` of its row, clamped to the frame.

Vector store
  Slot ``R mod 3``, where ``R`` counts the estimators' block rows since reset across frames, holds the previous
  field's row ``r + 1`` when the estimators start row ``r`` of a frame. At block ``e`` they read its words ``e``
  and ``e + 1`` (temporal candidates), and word ``e`` of slot ``(R - 1) mod 3`` (upper candidate), then
  overwrite word ``e`` of slot ``R mod 3`` with the new word. ``vin_`` writes the previous field's row ``r + 2``
  into slot ``(R + 1) mod 3`` during row ``r``. Each new word also goes to ``vout_`` and into a four-entry queue
  towards the classifier.

Estimator pipeline and block schedule
-------------------------------------

Both estimators run in lockstep on the same current block. A block reads 8 candidates x 8 rows; one window read
returns one candidate row, so with 8 SAD lanes a candidate takes 8 cycles. The candidate loop, issued at cycle E0:
E1 memory access, data into the wrapper's read flops; E2 alignment; E3 absolute differences against the current
row; E4 adder tree; E5 accumulate and add the penalty; E6 compare and select; E7 the next block's first read
address from the new best vector. The next block reads its left candidate first, so the gap between a block's last
window read and the next block's first read is 7 cycles against the 10 allowed. ``memc_est`` carries an assertion
of that bound.

A block takes 82 cycles when nothing stalls: candidates 0 to 3 read in cycles 0 to 31, cycles 32 to 43 are a write
slot of both luma windows, candidates 4 to 7 read in cycles 44 to 75, and cycles 76 to 81 are the second write slot
while the pipeline drains. A luma column needs 16 write cycles a block (two rows a cycle), which these 18 cycles
hold. The first slot is 12 cycles long because of the stream order: with two-beat write buffers, the 12 cycles take
the rest of the luma packet, so the current block that follows it in the stream arrives before the running block
ends. With a first slot of 10 cycles the packet's last beats waited for the second slot, and a block took 91
cycles. Between blocks, when the next block cannot start, every cycle is a write cycle. A block never stalls once
started, so the SAD pipeline has no stall logic.

The tile port holds three entries behind its input flops. Its ready is a flop and the pins are registered, so two
beats can still arrive after ready falls; with two entries the port passed only two beats in three cycles.

Unit interfaces
---------------

Valid/ready pairs inside the block follow the same rule as the ports. ``rst_n`` inside is the synchronized reset of
the unit's domain.

``memc_unpack`` to the windows and buffers (one 256-bit payload beat each):

============================================================  ====================================
signals                                                       to
============================================================  ====================================
``prev_luma_valid``, ``prev_luma_data``, ``prev_luma_ready``  ``u_win_prev`` (8 beats a column)
``next_luma_valid``, ``next_luma_data``, ``next_luma_ready``  ``u_win_next``
``block_valid``, ``block_data``, ``block_ready``              ``u_curblk`` (2 beats a block)
``cur422_valid``, ``cur422_data``, ``cur422_ready``           ``u_win_cur422`` (12 beats a column)
``nxt422_valid``, ``nxt422_data``, ``nxt422_ready``           ``u_win_nxt422``
``config_valid``, ``config_data``, ``block_header``           ``u_cfg`` (header beats)
============================================================  ====================================

``memc_cfg`` takes every configuration header into the pending set, and counts the current-block headers with the
stream set's size, so that the first block of each frame loads the stream set from the pending set. It outputs the
stream set (``stream_pending``, ``stream_width``, ``stream_height``, ``stream_first``) to the vector store, the
estimator set (``est_width``, ``est_height``, ``est_first``, ``est_penalty_temporal``, ``est_penalty_update``)
and the interpolator set (``int_width``, ``int_height``, ``int_class_sad``, ``int_class_vector``), with
``est_pending`` and ``int_pending`` (a set is there that this side may take), and takes the pulses ``est_take``
and ``int_take``.

``memc_vstore`` to the interpolator side: ``vq_valid``, ``vq_data[63:0]``, ``vq_ready``, one word a block in
block order.

``memc_interp`` to ``memc_pfifo``: ``pair_valid``, ``pair_data[31:0]``, and ``fifo_free[8:0]`` back (free entries
as seen on the ``clk`` side), which the interpolator checks for 32 before starting a block.

Memory wrappers:

=====================  ===================================================================================
wrapper                ports
=====================  ===================================================================================
``kit_sram_256x64``    ``clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]``
``kit_sram_512x64``    ``clk, ce, we, addr[8:0], wdata[63:0], rdata[63:0]``
``kit_sram_2p256x32``  ``wclk, wce, waddr[7:0], wdata[31:0], rclk, rce, raddr[7:0], rdata[31:0]``
=====================  ===================================================================================

Clocking, reset and test
------------------------

``clk`` clocks everything except the panel FIFO's read side and the ``pix_`` flops. These run on ``pix_clk``, the
output of ``kit_clkmux``, which is ``pclk`` in functional operation and ``clk`` with ``scan_mode`` high, so that
shift has one clock. ``kit_rst_sync`` releases ``rst_n`` in each domain; with ``scan_mode`` high its output
follows ``rst_n``. Clock gates (``kit_icg``, test enable from ``scan_en``) are instantiated for each unit enable:
each estimator's pipeline, the interpolator, each window's write buffer, the current-block buffer and the
configuration registers. The memory read flops are never gated.

Size
----

``LANES`` is 8. One window read returns one unaligned 8-pixel row a cycle from the two banks of a window, so 16
lanes would need two rows a cycle and four banks per luma window, which the memory map does not have. With 16
lanes the SAD tree would wait on the window half the time and the block time would not fall.

The first synthesis (run p1, ``flow/ihp/report_units.tcl``, hierarchy kept, buffers, inverters and ties not
counted) gave 25,370 cells and 7,919 flops:

======================================  =====  =====
units                                   cells  flops
======================================  =====  =====
``u_interp``, ``u_class``               8,385  1,417
``u_tile_rx``, ``u_unpack``, ``u_cfg``  2,822  1,169
``u_curblk``                            2,160  1,094
``u_est_bwd``, ``u_est_fwd``            3,492  570
``u_win_prev``, ``u_win_next``          2,198  1,180
``u_win_cur422``, ``u_win_nxt422``      1,997  1,078
``u_vstore``, ``u_seq``                 2,549  660
``u_pfifo``, memory read flops, rest    1,767  751
======================================  =====  =====

The flat netlist of the flow has 45,445 cells, of which 9,367 are buffers: 36,066 without them, near the statement
of work's estimate of about 31,000. The interpolator is the largest unit: it keeps two 16-pixel rows of both
sides and selects every sample through its own multiplexer, for one output pair a cycle.

Floorplan
---------

The core is 2,468.64 x 1,543.08 um (1.6:1, die 2,488.80 x 1,565.82 um). Each side column holds four window banks
and one port memory: the two banks of a window face each other across a 150 um channel that holds their read
flops, write data and aligner, and ``vs`` (west) and ``pf`` (east) face the south edge across 90 um channels.
Macros sit flush with the core's west and east edges with 20 um halos, and soft blockages keep the channel mouths
for the channels' own cells. The logic of the estimators, the sequencer, the vector store controller and the
interpolator fills the centre column between the two macro columns and the band between the north and south
window pairs. Tile and vector ports are on the north edge (``vin_`` west, ``s_tile_`` centre, ``vout_`` east), the
panel port at the south end of the east edge next to ``pf``, and clocks, reset and scan on the south edge.

Every net between a channel and the rest of the block crosses the channel's inner end (its mouth) on a
horizontal layer, Metal3 or Metal5. ``scripts/measure_channels.tcl`` counts, for each channel, the tracks across
the mouth less the global router's reserve (the supply) and the global-route guides that cross it (the demand).
On the global-route databases of run g2 (record ``runs/g2-channels.rst``):

=======  ===========  ===========================  ===========================
channel  use          supply / demand, 120 um      supply / demand, 150 um
=======  ===========  ===========================  ===========================
b0/b1    previous     375 / 361                    469 / 450
b2/b3    next luma    375 / 372                    469 / 483
b4/b5    current 422  374 / 374                    468 / 443
b6/b7    next 422     374 / 407                    468 / 345
vs       vectors      281 / 55 (90 um)             281 / 58 (90 um)
pf       panel        288 / 76 (90 um)             288 / 80 (90 um)
=======  ===========  ===========================  ===========================

At 120 um every window channel stood at or near its supply, and the mouth of b6/b7, where the next 4:2:2
window's write data come in and its aligned output goes out, was over it: global routing of the 52% core
overflowed there (runs g1 and g2a). At 150 um it routed with no overflow (run g2b). The count is not the
router's own capacity, which is kept per gcell: at the mouth of b2/b3 the guides exceed it by 14 at 150 um
without overflow. The port channels carry few nets.

After global placement, ``flow/ihp/fences.tcl`` fences each luma window's 64 ``read_data`` flops just outside the
inner end of its channel, next to the aligner that drives them, at a fill of 0.4 (``MEMC_READ_FENCE_FILL``; 0
leaves them out). Placed freely they landed below or above a bank, and the aligner's nets ran round the memory.
The placement optimizer that follows legalization swaps cells without regard to fences and moved fenced flops out
of them, so it is off (``ENABLE_DPO = 0``).

After the clock tree, ``flow/ihp/post_cts.tcl`` moves the clock inputs of the memories to an earlier point of the
tree, and two more things. In shift the ``pclk`` domain takes ``clk`` through the test clock multiplexer, which the
tree builder balanced as a sink of its own, so its flops came 2.4 ns after the core flops: the multiplexer's
``clk`` input moves to the tree net that brings them to the core flops' mean arrival. The head of each scan chain
is a port register of ``scan_in``, whose clock arrival must lie near the mean: of the first 16 flops of each chain,
the one whose clock arrives nearest the mean moves to the head. Last, clock pins over 135 ps of slew at the slow
corner get a stronger driver, or, where a flop hangs on a long upper net of the tree and its driver is the
strongest buffer already, a buffer beside it (``flow/ihp/clock_slew.tcl``); sign-off allows 150 ps at the typical
corner. The ECO repeats this at the typical corner.

The power grid has Metal1 rails, Metal5 straps running east-west over the macros, which connect the macros'
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and TopMetal1 straps running north-south, which are the
block's supply pins. TopMetal2 is left to the chip.

Outline
-------

Run r1 ended at 1,980,839 um2 of cells and memories: 989,026 um2 of standard cells after the clock tree, the
repairs and the ECO, and 991,813 um2 of memories, which is 56.4% of the first core of 2,371 x 1,482 um. The core
that gives 52% at 1.6:1 is 1,980,839 / 0.52 = 3,809,306 um2, that is 2,469 x 1,543 um, or 2,468.64 x 1,543.08 um
on the site grid (die 2,488.80 x 1,565.82 um, 3,897,010 um2). Global routing on it failed with 120 um window
channels (runs g1 and g2a, see Floorplan) and passed with 150 um (run g2b); the flow is on this outline from
commit d0bd483. Release 1.0's signed-off block (run r4, variant ``eco``) holds 1,009,075 um2 of standard cells,
52.55% of the core with the memories (``scripts/measure_utilization.tcl``; sign-off s6's ``cell_area_um2``
1,009,070); release 1.3's (run r9, sign-off s14) holds 917,085 um2, 50.14%.

Growth of the standard-cell area from synthesis, by cause (``scripts/measure_area.tcl``, ``make measure`` within
``make signoff`` of run r4; ``runs/r4-area.txt``): 707,211 um2 after synthesis to 1,009,075 um2 routed, +301,864
um2 (+42.7%):

==========================================  ======  ===========  ======
cause                                       cells   um2          share
==========================================  ======  ===========  ======
scan flops in place of plain flops, chain   8,019   116,390      38.6%
ports and lockup latch
clock tree (1,173 leaf and 669 other        2,465   94,209       31.2%
buffers, all ``sg13g2_buf_16``; loads,
delay, memory-clock, slew and tap buffers)
tie cells, one for each tied pin (7,891     9,432   68,454       22.7%
high, 1,541 low)
slew, capacitance and fanout repair, the    6,701   60,601       20.1%
ECO's long-net buffers included (38,317
um2 inside global placement, 4,249 in the
ECO)
hold cells                                  1,713   27,964       9.3%
port buffers                                351     2,556        0.8%
antenna diodes                              237     1,290        0.4%
resizing and timing repair                  10      49           0.0%
synthesis buffers removed at the floorplan  -9,415  -69,649      -23.1%
==========================================  ======  ===========  ======

The ECO's four rounds added 9,246 um2 (4,066 of hold cells, 4,532 of long-net, tap and clock-slew buffers, 631 of
diodes); of the long-net buffers, 71 at memory outputs with nets over 150 um (``runs/r4-route.rst``). Two causes are
larger than their function needs and are not reduced in release 1.0's layout: the tie cells, one for every tied pin
where a shared tie cell could serve up to eight (about 60,000 um2, 1.5 points of utilization), and the clock tree,
whose leaf buffers are all of the strongest size. Run r3, before the memory-output buffers, stood at 1,005,843 um2.
The layout of releases 1.2 and 1.3 shares the tie cells and sizes the tree (section Release 1.2).

RTL freeze
----------

The RTL was frozen at commit 2f789fa. From there an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The bench, the model and the flow may change without one. Three changes have
been made since. Commit e3cd6d9 passes the configuration sets from side to side (design review R12); that RTL is
release 1.0's, which commit d3a62ce holds. Release 1.1 changes one reset value (design review R17: ``memc_curblk``
resets ``full_q`` to ``2'b10``); its routed block takes it as a functional ECO on release 1.0's database
(``flow/eco1.mk``, ``flow/ihp/eco1.tcl``, run at commit d3a62ce with the patches ``eco/rtl.patch`` and
``eco/bench.patch`` applied to a copy by ``scripts/eco1_source.sh``), not by a new layout. Release 1.3's sources,
the RTL in the tree, carry that change and one more (commit 2a600ac): the unpacker passes on exactly the length of
each packet of type 2, 3 or 4, so that no count behind it slips after a protocol error (MEMC interface and
function, section Tile stream; the bench's runs with wrong-length streams fail on the unpacker of commit d3a62ce).

Release 1.2
-----------

Release 1.2 is a new layout of release 1.1's function (the RTL with ``eco/rtl.patch``, as
``scripts/eco1_source.sh`` builds it) that drops into the chip where release 1.1 sits: the same outline, ports,
pin shapes and pin order, and the same TopMetal1 supply straps and feed points. It changes no RTL. It draws less
power, holds fewer cells and carries spare cells. Release 1.0's and 1.1's flows are left as they are (outside the
build; they run at commit d3a62ce); the new layout is the flow variant ``v12`` in a work folder of its own
(``build/v12``, ``flow/v12.mk``), with its own settings (``flow/ihp/config_v12.mk``) and scripts
(``flow/ihp/v12/``), and its own sign-off configuration (``signoff/memc_v12.toml``). Its synthesis equals release
1.1's netlist but for the source paths that Yosys writes into attributes. Release 1.2 was signed off (sign-off s12
of run r6) but not released: the router's first pass found violations on its final database (item on the clock
tree's non-default spacing below), and its lane of ``make signoff`` did not run in a clean clone.

Release 1.3, the delivered release, is this layout (flow variant ``v12``) of the sources in the tree (section RTL
freeze), signed off by ``signoff/memc_v13.toml`` (sign-off s14 of run r9; ``runs/r8-route.rst``). Its flow differs
from release 1.2's in two points: the hold repairs in mode ``shift`` leave ``scan_en`` free, as that mode's
sign-off constraints do, and the last repair round runs the detailed router over the whole database.

Measured on release 1.1 (run r5, sign-off s9's power report, workload activity at the typical corner; record
``runs/m1-measure.rst``): 102.06 mW, of which the memories take 34.19, the clock network 30.58, the registers 28.11
and the combinational cells 9.18. The clock network's 2,485 cells are 1,865 ``sg13g2_buf_16``, 27 ``sg13g2_buf_8``,
19 clock gates, the clock multiplexer and 573 dummy loads; its 1,943 strongest buffers take 29.66 mW. A leaf drives
a median of 7 clock pins and 39.7 fF. The standard cells hold 1,009,086 um2, of which 68,475 are 9,435 tie cells
(7,077 on reset pins of registers without a reset, 2,151 on memory pins, one cell for every tied pin) and 94,813
the clock network.

Targets, set before the first run (goals of ``signoff/memc_v12.toml`` and the project's own check; release 1.3's
``signoff/memc_v13.toml`` keeps them):

==================================  ===============  ===============================  ===============  ===============
figure                              release 1.1      release 1.2 target               release 1.2,     release 1.3,
                                                                                      run r6           run r9
                                                                                      (sign-off s12)   (sign-off s14)
==================================  ===============  ===============================  ===============  ===============
power, workload, typical            102.06 mW        at most 90.0 mW (goal            86.21 mW         86.56 mW
                                                     ``power_mw``)
clock network power                 30.58 mW         at most 18.35 mW, 60% of         13.99 mW         14.31 mW
                                                     release 1.1's figure, as
                                                     ``scripts/measure_power.py``
                                                     reads it from the same report
standard-cell area, spare cells in  1,009,086 um2    at most 940,000 um2 (goal        922,608 um2      917,085 um2
                                                     ``cell_area_um2``)
worst setup, slow                   +0.056 ns        +0.056 ns or better              +0.059 ns        +0.140 ns
worst hold, fast                    +0.050 ns        +0.050 ns or better              +0.050 ns        +0.050 ns
capacitance                         one pin at 300   no pin at its limit              one pin at       closest pin
                                    of 300 fF                                         299.8 of 300 fF  297.1 of 300 fF
                                                                                      (missed)
==================================  ===============  ===============================  ===============  ===============

Release 1.2's figures come from sign-off s12 of run r6 (``runs/r6-route.rst``, which holds the before-and-after
table); utilization with the memories is 50.28%, within the project's 52 +-2 points. Release 1.3's come from
sign-off s14 of run r9 and ``make v12-power`` on its report (``runs/r8-route.rst``); its utilization is 50.14%.

Every locked limit holds in both modes at every corner, as for release 1.1. Utilization at release 1.0's outline
is expected to fall below the project's 52 +-2 points (about 930,000 um2 of cells and 991,813 of memories in
3,807,235 um2 of core is 50.5%); it is then listed with its figure, and nothing is added to reach a size.

The measurement shows what the targets need (``runs/m1-measure.rst``, estimates by swapping cells in the timer
with sign-off's activity): smaller leaf buffers alone leave the clock network at about 18.6 mW, over its target;
sized by load through the whole tree it comes to about 12.3 mW and the block to about 83.4 mW. The total target
then leaves little else to spend: the clock target alone gives 12.2 of the 12.1 mW that the total needs. The area
target is met with the tree sized by load and the tie cells shared (about 934,500 um2 with the spare cells below);
with leaves alone it is missed.

Proposal:

- Tie cells. The floorplan stage still gives every tied pin its own tie cell, so that global placement sees
  local nets. After global placement, ``flow/ihp/v12/tie_share.tcl`` groups the tied pins of each kind (high,
  low): each pin in row order takes the nearest free pins within 30 um in x and in y, at most eight to a group
  (the kit's fanout limit), and a group of standard-cell pins never has a memory or its halo inside the box of its
  pins; memory pins are grouped only with pins of the same memory, in order along its edge. Each group's tie cell
  stands at the median of its pins before legalization; the old tie cells go; a tie cell that drives an output
  port stays. Tried on release 1.0's placed database with the spare cells below: 2,188 tie cells for 12,798 tied
  pins (9,435 of the design, 3,363 of spare cells), a mean of 17.9 um and at most 75 um from tie cell to pin after
  legalization. The pins of cells in a fence are grouped apart and their tie cell joins the fence, and the pins are
  grouped on legal places, after a legalization (trials t8 to t10, ``runs/t9-tree.rst``: grouped on the global
  placer's places, registers that legalization moved out of a fence ended 148.2 to 152.7 um from their tie cell;
  on legal places the farthest is 64.0 um after placement). Each tie net is a few tens of um long; a tie cell's output is a diffusion, so the nets carry no
  antenna risk once the path to the tie cell is built, which the flow's antenna repair and check cover.
- Clock tree. The tree builder runs with release 1.0's arguments but without dummy loads. Right after it,
  ``flow/ihp/v12/clock_size.tcl`` sizes every buffer of the tree, level by level from the leaves up, to the smallest
  of ``sg13g2_buf_2`` to ``sg13g2_buf_16`` whose loads' clock pins see at most 0.13 ns of slew at the slow corner
  (about 0.085 ns at typical), with the parasitics estimated again after each level; buffers above the leaves keep
  ``sg13g2_buf_8`` at least, since they drive the tree's long wires and set most of its insertion delay. Tried on
  release 1.2's own tree (trial t7, ``runs/t7-place-cts.rst``): the clock network's power in the timer (typical
  corner, the clocks' own activity) falls from 31.6 to 14.8 mW and the mean clock arrival at the slow corner stays
  within 0.06 ns of the tree builder's (2.871 against 2.817 ns, estimated from placement); with ``sg13g2_buf_4`` as
  the least size above the leaves the power is 12.7 mW but the clock comes 0.68 ns later. Release 1.0's steps after
  the tree follow (memory clock advance, the shift-mode clock multiplexer, port budgets and repair, chain heads),
  with its clock-pin slew step at 0.18 ns at the slow corner (about 0.12 ns at typical; sign-off allows 0.15 at
  typical). A first form of the sizing read the slew with the parasitics of the changed buffers' nets dropped,
  which reads them too fast; it put almost every buffer at ``sg13g2_buf_2`` and the clock 1 ns later than it
  reported.
- Spare cells. After global placement and before scan stitching, ``flow/ihp/v12/spare_cells.tcl`` places a group
  of spare cells at every point of a grid of at most 145 um pitch over the core (18 x 11 points); a point on a
  memory, a halo, a fence or a placement blockage (the channel mouths) moves to the nearest place outside them, or
  is dropped if that lies within half a pitch of another group. A group is two ``sg13g2_inv_2``, two
  ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one ``sg13g2_buf_2`` and one scan flop
  ``sg13g2_sdfrbpq_1``. The gates' inputs are tied low through the shared tie cells and their outputs unconnected;
  they are ``dont_touch``. The flop is an ordinary register of ``clk`` (design review R22): its clock pin is on a
  leaf net of the tree (spare flop clocks, below), its data input tied low and its reset high, and the scan stitching
  takes it into a chain, so the chains test it and a metal change that uses it keeps its scan; it is not
  ``dont_touch``, since that stops the tree builder. Tried on release 1.0's placed database at 150 um pitch: 177
  groups, 1,593 cells (134.3 um2 a group). ``scripts/check_spares.tcl`` checks each group, its ties, clock, chain
  and outputs, and the largest distance from any standard-cell row place to a group's middle (at most 150 um,
  Manhattan; 150.4 um at 150 um pitch, hence 145), and lists every spare cell for the hand-off.
- Pins: every signal pin is placed where release 1.0's routed database has it, ahead of global placement
  (``flow/ihp/v12/pins.tcl``, design review R23), since the pin placer would follow the new placement.
- Clock arrival: the chip's tree is balanced to the block's, and goals hold each clock's mean arrival within 0.15
  ns of release 1.1's at every corner (design review R24). The tree builder's dummy loads, which balance leaf loads
  for a tree of one size, are left out. First form: where the sizing brought a clock earlier, buffers at its port
  brought the mean arrival back to the tree builder's; sign-off trial s10 read clk 0.247 ns later than release 1.1
  at slow (2.578 ns against at most 2.48), from a trunk of ``sg13g2_buf_8`` about 100 um apart (``runs/t9-tree.rst``).
  Second form: the tree builder's buffer distance is 200 um, and buffers at the port bring each clock's mean arrival
  at the slow corner, as the sizing step estimates it, up to release 1.1's plus trial t8's difference between that
  estimate and sign-off (clk 2.63, pclk 1.01 ns; within 0.03 ns, unless a buffer would overshoot by more). Trial t10:
  1,790 tree buffers in 30 levels (t8: 1,890 in 35), clk 2.645 ns by the sizing step's estimate with one root
  buffer.
- Spare flop clocks: the spare flops are held apart from the tree builder, which in trial t8 clustered them among
  themselves (13 leaf nets of spare flops alone, where s10 read its worst clock slew and port skew), and hung after
  it on the nearest leaf net of clk with fewer than 8 loads within 150 um, a free-running one first, a gated one
  otherwise; a spare flop with neither gets a leaf buffer of its own beside it, fed from the nearest net of the
  free-running tree that drives leaf buffers. Trial t10: 169 on leaf nets (25 gated), 32 on leaf buffers of their
  own. The hand-off's spare list names each spare flop's clock source.
- Hold cells and repair buffers: the same repair settings as release 1.0 (hold margin 0.05 ns, slew and
  capacitance to 80% of the limits); their number follows from the new tree and placement (release 1.3, run r9:
  1,536 hold cells and 7,162 repair buffers).
- The repair rounds on the routed database (``flow/ihp/v12/eco.tcl``, from release 1.0's ``flow/ihp/eco.tcl``)
  read the constraints after the parasitics, as sign-off reads them, and make port taps only from leaf clock nets
  (``flow/ihp/v12/port_taps.tcl``; trial t3, ``runs/t3-eco.rst``).
- The clock tree's non-default spacing (record ``runs/d1-ndr.rst``). The detailed router, run again on release
  1.0's unchanged routed database, finds 90 spacing errors, all on Metal1 between the clock pins of tree buffers on
  nets with the tree's rule and the Metal1 supply rails: the router tapers a clock net to the default rule at its
  pins, but the written database no longer marks those shapes as tapered, so read again they fall under the rule's
  double spacing. The clock nets are routed on Metal2 to Metal5 and touch Metal1 only at pins, so release 1.2's rules
  keep the default Metal1 spacing (``flow/ihp/v12/global_route.tcl``); on release 1.0's wiring that leaves 8 errors
  in three places on Metal2. An own check runs the detailed router's first pass once more on the final database, in
  a scratch session, and fails on any error (``make v12-ndr-check``). On release 1.2's final database (run r6) it
  found 2 Metal2 spacing violations at two clock nets of ``u_cfg``; release 1.3's last repair round runs the
  detailed router over the whole database, and the check finds none (runs r8 and r9).
- Sign-off: ``signoff/memc_v12.toml`` includes the locked limits unchanged, carries release 1.1's feed points,
  scan ports, allowances, crossings and port drivers, takes release 1.1's synthesis as ``files.synth``, and has a
  ``[frozen]`` table whose start is release 1.0's routed database, keeping ports, pins, pin order and outline and the
  layer TopMetal1 (the supply straps that the chip connects to). Release 1.3's ``signoff/memc_v13.toml`` differs in
  three points: ``files.synth`` is the flow's synthesis of the sources in the tree; the static drop is fed at points
  generated from the block's TopMetal1 straps by the chip's rule (539 on VDD, 550 on VSS, ``make v12-feed-points``);
  and ``[frozen]`` starts from the run's own placed database, whose pins come from the list written from release
  1.0's routed database.

The proposal was reviewed before the first run (design review R22 to R35); the items above carry the review's
fixes.

Design review
=============

The plan was reviewed against the statement of work before any RTL was written. Each finding below gives the case
that failed, its severity, the fix now in the plan and the test or run that shows it handled. A row stays open until
that test has passed on the current design. Rows R12 to R14 come from a second reading of the plan, made after the
first layout had been routed; each was tested on the design as it stood before anything was changed. Rows R15 and
R16 are findings of the layout runs that changed the floorplan. Row R17 is a finding of the formal work on the
surviving mutants, after the RTL was frozen; release 1.1 fixes it. Rows R18 to R21 come from an independent review
of that fix, made from the specification, the plan and the patch alone; it worked through a reset of each clock
domain alone in mid-traffic, an access in the first cycle after each reset, scan shift and capture with the changed
reset state, the four-state reset check and both kits, and found no functional fault in the RTL change. Rows R22 to
R35 come from an independent review of release 1.2's proposal (plan, section Release 1.2), made before its first
run from the statement of work, the plan and the proposal; it worked through tie sharing, spare cells, the resized
clock tree and the clock tree's non-default rule, with OpenSTA and router sessions on copies of release 1.0's
databases. It found no fault in the tie nets' capacitance and fanout (eight loads and at most 60 um of wire stay
under 40 fF), in later repair of tie nets, in the four-state reset check (it simulates the RTL, which release 1.2
keeps), in the cross-kit comparison (it compares transactions, and the sky130 reference needs no spare cells), in
unconnected outputs for structure, equivalence and LVS (release 1.1's 573 dummy loads have them and passed), in the
spare cells' leakage (about 0.3 uW), in clock-pin slew with smaller buffers, or in the TopMetal1 straps (the grid
scripts are release 1.0's and ``[frozen]`` compares the layer). Release 1.3, the delivered release, is that
layout (flow variant ``v12``) of the sources in the tree; where a row's test applies to it, the state column gives
release 1.3's result (runs r8 and r9, sign-off s14) beside the earlier release's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 18 6

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - Luma windows filled one after the other: the estimators stall together, so the two windows wrote together
       for only about 2 beats, giving 28 to 30 write cycles and 92 to 94 cycles a block against 88.
     - serious
     - One luma packet with previous and next beats alternating; ``memc_seq`` grants both luma windows the same
       write cycles: 16 write cycles, 82 a block.
     - bench run ``workload``: ``FIGURE block_cycles`` at most 88 (locked goal)
     - closed: ``bench_block_cycles`` 82 (run s1)
   * - R2
     - Window writes in the block gap: with all 16 write cycles after a block's last read, the next block's
       left-candidate read came 17 cycles later, against the 10 allowed.
     - serious
     - The left-candidate read has priority over writes; 6 write cycles in the gap, 12 in a slot between
       candidates 3 and 4.
     - RTL assertion of the 10-cycle bound in every run; run ``tilehold`` with full write buffers at block
       boundaries
     - closed: assertion held in all runs, ``tilehold`` passes (run s1)
   * - R3
     - Vector-store slot schedule one row out, and broken for row counts that are not a multiple of 3.
     - serious
     - A block-row counter that runs across frames; previous row ``r + 2`` into slot ``(R + 1) mod 3``.
     - bench run ``sizes`` (4, 5 and 7 block rows, three frames each), compared with the model
     - closed: ``sizes`` passes on the RTL and both netlists (run s1)
   * - R4
     - The sky130 memory models drive X after each rising edge, the IHP models hold the last read; a read flop that
       loads late gets X on sky130 only.
     - serious
     - Read flops inside each ``kit_sram_*`` load exactly in the cycle after a read, outside gates and stalls,
       with an assertion; both netlists simulated with delays kept.
     - cross-kit comparison with random stalls on every port
     - closed on the workload runs: identical transactions on both netlists (cross-kit)
   * - R5
     - One configuration set for units a block row apart: a size change at one frame start cut the interpolator's
       last blocks of the frame before.
     - serious
     - A pending set and a copy for each side, each taken at that side's frame start. The first form of this fix,
       in which a further packet waited until both sides had taken the pending set, failed in R12; the copies
       are now passed down from side to side.
     - bench run ``sizes`` (width and height change between frames), compared beat for beat
     - closed: ``sizes`` passes (run s1, and on the RTL of R12)
   * - R6
     - A long ``pix_`` stall, and a panel rate the estimation cannot follow.
     - serious
     - ``pix_`` delivers one midway frame per input frame to a panel path that holds it; a long stall stops the
       block without loss, stated in the integration notes.
     - bench run ``pixhold`` (stalls far longer than the 256-beat FIFO, every beat compared)
     - closed: ``pixhold`` passes (run s1)
   * - R7
     - Scan-shift hold across the test clock multiplexer between the ``clk`` and ``pclk`` trees.
     - serious
     - The ``pclk``-domain flops form one segment at the end of one chain, behind a lockup latch; hold repaired in
       shift too.
     - sign-off timing in mode ``shift`` at every corner; chain flush on the final netlist
     - closed: hold and removal in ``shift`` met at every corner (run s2), after the clock multiplexer's ``clk``
       input moved to an earlier point of the tree; chain flush passes on the final netlist
   * - R8
     - The vector store reads in 6.48 ns at the slow corner, and ``vs`` and ``pf`` had no pin channel.
     - serious
     - Both placed with their pins facing channels of about 90 um that hold their read flops; ``pix_`` pins at the
       east end of the ``pf`` channel.
     - placed and signed-off setup on the ``vs`` read paths at the slow corner, by path group
     - closed: +1.66 ns on the vector store read at the slow corner (run s1)
   * - R9
     - A registered ready moved a beat twice or lost one.
     - serious
     - ``vout_ready`` and ``pix_ready`` drive only the load enables of their output registers, behind two-entry
       buffers with registered fullness.
     - bench runs with random stalls compare every beat; port timing against the 3.75 ns and 5.4 ns budgets
     - closed: stall runs pass, port budgets met (run s1)
   * - R10
     - Macro input hold of 1.05 ns (data) and 0.85 ns (address) at the slow corner on about 730 inputs would crowd
       the channels with delay cells.
     - serious
     - Macro clock pins taken from an earlier point of the tree by the clock hook; delay cells for the rest; window
       channels of about 120 um.
     - sign-off hold at every corner; hold-cell count per channel
     - closed: hold met at every corner in ``func``, 3 to 10 hold cells per window channel (run r1)
   * - R11
     - The interpolator read outside the frame: ``p - v/2`` and its half-pel neighbours leave the frame at its edges
       and read never-written words whose contents differ between kits.
     - serious
     - Every sample index clamped to the frame in ``memc_interp``; window reads limited to columns of the frame.
     - bench run ``edges`` on the RTL and both netlists, compared with the model
     - closed: ``edges`` passes on the RTL and both netlists (run s1)
   * - L1
     - First frame of a sequence: no previous frame or field.
     - lesser
     - The ``first`` bit gives zero temporal candidates and no ``vin_`` traffic.
     - every case begins with a first frame; run ``sizes`` starts three sequences
     - closed (run s1)
   * - L2
     - A reset after scan is needed; the unpacker must find its framing again.
     - lesser
     - The stream restarts with a configuration packet after reset; framing on ``s_tile_tlast``.
     - bench run ``reset`` (reset in mid-traffic, stream restarted in the first cycle after it)
     - closed (run s1)
   * - L3
     - ``clk`` (8,333 ps) and ``pclk`` (13,468 ps) edges coincide every 8.63 us in simulation.
     - lesser
     - The ``pclk`` start is offset by a time that is not a multiple of 13 ps.
     - every bench run; run with another ``pclk`` period
     - closed (run s1)
   * - L4
     - The sky130 memory models print every access.
     - lesser
     - The cross-kit run turns the printing off.
     - cross-kit comparison log
     - closed: cross-kit run with printing off
   * - L5
     - Metal5 straps in the window channels would take the tracks that the read buses need.
     - lesser
     - Metal5 straps only over the macros; nets at each channel mouth counted against its tracks.
     - global route without overflow; floorplan check script
     - closed: overflow 0 (run r1)
   * - R12
     - Configuration packets away from frame starts. A second packet before a frame had to wait until both sides
       had taken the first, and they take it only from tiles behind the waiting packet, so the stream stopped for
       good; a packet in the first block row of a frame for the frame after likewise. In the RTL as it stood,
       the estimators took the first of two packets sent before frame 0 and built the frame at the wrong size
       (run ``sizes``: first ``vout_`` word wrong). A frame without a packet waited for one.
     - serious
     - Packets never wait. A frame takes the pending set at its first current block, in the unpacker, which then
       clears the pending ``first`` bit; the estimators load the stream set at their frame start, the
       interpolator side loads the estimators' set at its own, and the estimators start a frame only after the
       interpolator has taken the set before. A frame without a packet keeps the set before with ``first``
       clear. The rule is in the interface specification and the model.
     - bench runs ``sizes`` (with ``vin_`` held back, and with stalls that make the estimators wait for the
       interpolator at frame starts); model unit tests of the rule
     - closed: both runs pass on the RTL and, in sign-off's gate-level simulation, on the final netlist (run s2)
   * - R13
     - With the interpolator a block row behind the estimators and one 4:2:2 column sent per estimator block, a
       frame wider than the one before (80 to 160 blocks), or the first frame after reset, would fill the
       12-column 4:2:2 ring with columns that the interpolator cannot use yet, and stop the stream.
     - serious
     - Already in the specification: 4:2:2 column ``n`` is sent with block ``n`` (up to ``n + 3``), and the
       interpolator works a few blocks behind the estimators in the same row, since the classifier reads only
       the left and right neighbours. The ring never holds columns for a later row.
     - bench run ``tall``, whose first frames are 160 blocks wide after reset and then go from 80 to 160
       blocks, with sources always ready
     - closed: ``tall`` passed on the design as it stood and passes after R12
   * - R14
     - Row 1 of the next frame's previous field was to be loaded during the last row of the frame before, before
       that frame's ``first`` bit is known: a source that follows the bit sends nothing and the store waits,
       or words of a later field fill the request.
     - serious
     - Already in the specification: ``vin_`` accepts a frame's field only once that frame's configuration is
       known with ``first`` clear (now: once the unpacker has taken the frame's first current block); a frame
       with ``first`` set takes no word, after reset or in mid-stream.
     - bench run ``tall`` (a new sequence at full width right after a frame that took a field); ``sizes`` with
       ``vin_`` held back
     - closed: both passed on the design as it stood and pass after R12
   * - R15
     - On the 52% outline, the mouth of the channel between ``b6`` and ``b7``, where the next 4:2:2 window's
       write data come in and its aligned output goes out, needed more horizontal tracks than its 120 um give
       (407 global-route guides against 374 tracks after the router's reserve): global routing overflowed
       there, 25 to 73 (runs g1 and g2a). The other window channels stood near their supply as well.
     - serious
     - Window channels of 150 um: 94 more tracks at each mouth, taken from the band between the north and south
       pairs, which the 52% core makes 61 um taller.
     - global routing of the 52% core with no overflow, then detailed routing with no violation
     - closed: global routing with no overflow (runs g2b, r3), detailed routing with 0 violations and DRC clean
       at sign-off (run r3, sign-off s4)
   * - R16
     - The luma windows' ``read_data`` flops were placed below the lower bank while their aligner sat in the
       channel, so the aligner's nets ran round the memory: setup missed by 0.387 ns at the slow corner on 31
       such paths (run s2). The fences that keep the flops at the channel's inner end failed detailed
       placement's region check (runs g1, g2b).
     - serious
     - Fences on. The optimizer after legalization swaps cells without regard to regions and moved fenced flops
       out of them; it is off (``ENABLE_DPO = 0``), at 2.4% of wirelength.
     - detailed placement with every fenced flop inside its region; setup at the slow corner in sign-off
     - closed: every fenced flop in its region (runs g2b, r3); setup +0.053 ns at the slow corner at sign-off
       (run r3, sign-off s4), the worst path now a window bank's write data
   * - R17
     - After reset the current-block buffer (``memc_curblk``) takes two blocks before the sequencer's first take,
       since its reset state marks neither buffer full while the buffer in use is buffer 1; the first take then
       clears buffer 1 while it holds block 1. Block 1 is lost and the block hangs (no further begin, the tile
       port held not ready). A stream whose first frame after reset has ``first`` set cannot get there: the first
       take comes 4 cycles after block 0 is in, and the order of the stream puts 4:2:2 column 3 between blocks 0
       and 1, so block 1 is in 28 cycles or more after block 0. A first frame whose configuration packet clears
       ``first`` reaches it whenever block 1's current block comes in before the words of the field that block 0
       reads: case ``nofirst``, a 160 x 2 frame, took 272 tile beats and gave one vector word, then stopped.
     - minor in release 1.0 (its specification required ``first`` in the first frame); fixed in release 1.1
     - Release 1.1: ``full_q`` resets to ``2'b10``, the state between blocks, so that block 1 waits at the block
       port for the first take (``eco/rtl.patch``). The specification now states what the block does with such a
       frame (MEMC interface and function, section Tile stream, First frame after reset without first) and the
       model does the same. The routed block takes the change as a functional ECO on release 1.0's database
       (``flow/ihp/eco1.tcl``, row R18).
     - At commit d3a62ce, ``make eco1-case`` (``scripts/eco1_case.sh``): release 1.1's bench on case
       ``nofirst``, alone and in the two runs of the patched ``design.json`` that go on with it (with output
       stalls, tile holds and ``vin_`` held back 5,000 cycles), stops on release 1.0's RTL with the bench's stop
       message and passes on release 1.1's; the same runs pass at gate level on the ECO's netlist in sign-off
       (``bench``, ``gatesim``). ``make eco1-prove`` (``scripts/prove_r17.sh``, ``tests/formal/r17``): an
       unbounded SymbiYosys proof over the sequencer and the current-block buffer, every other input and the
       reset free, that no block is lost, no beat is written into a buffer in use and blocks begin in order,
       passes on release 1.1's RTL with its covers reached (block 1 held at the block port while the first take
       waits, then begun in its turn), and fails at the loss on release 1.0's. In the tree, two runs of
       ``design.json`` go on with case ``nofirst``, and ``make v12-crosskit`` runs it twice.
     - closed in release 1.1 (``runs/eco1-route.rst``); release 1.0 keeps the fault, and its specification
       section says so. Release 1.3's sources carry the fix: sign-off s14's bench (16 of 16) and gate-level runs
       (24 of 24) pass, and the cross-kit comparison of run r9 (5 runs) is identical
   * - R18
     - The ECO's first form put the kit's scan flop with set and reset (``sg13g2_sdfbbp_1``) in place of
       ``full_q[1]``'s reset flop. The kit's Liberty marks that cell ``dont_use`` and ``dont_touch`` at every
       corner and its release notes call it obsolete; release 1.0 has none, since synthesis builds each register
       set by the reset as a reset flop that stores the inverse. The renamed flop would also have been paired by
       equivalence with a register of opposite polarity in the patched RTL's synthesis.
     - serious (a cell that the kit withdraws, in a layout for masks)
     - The ECO builds the register as synthesis does: ``full_q[1]``'s ``sg13g2_sdfrbpq_1`` stays in its place
       and stores the inverse, with an ``sg13g2_inv_1`` ahead of D and one after Q that drives the old output
       net; the scan chain takes the stored bit from Q directly, so shift passes bits unchanged.
     - sign-off of the ECO (``signoff/memc_eco1.toml``): equivalence with the patched RTL's synthesis,
       structure, frozen, and the scan flush through every chain of the ECO's netlist
     - closed (``runs/eco1-route.rst``)
   * - R19
     - The specification said that a change of frame size must come with ``first`` set, while reset leaves a
       160 x 90 set pending and case ``nofirst`` begins with a 160 x 2 frame that clears ``first``.
     - minor
     - The rule covers a change from one frame to the next; the first frame after reset may have any size, and
       without ``first`` the field that the source supplies has the frame's own size (MEMC interface and
       function, section Tile stream).
     - reading of the specification; case ``nofirst`` passes on release 1.1
     - closed
   * - R20
     - The four-state reset check's first run (no traffic) never brings the current-block buffer out of its reset
       state, so only the run with traffic would show a register of it left out of the reset.
     - minor
     - No change: the run with traffic reaches it; a copy with ``full_q`` left out of the reset failed that run.
     - ``make xcheck``, and ``make v12-xcheck`` within ``make v12-checks``
     - open as a limit of the check
   * - R21
     - The flow's scan chain report names the register by its release 1.0 name, which the ECO changes.
     - minor
     - The ECO writes its own chain report with the new name (``flow/eco1.mk``); the scan flush of release 1.1
       reads it.
     - ``make eco1-checks`` at commit d3a62ce (scan flush on the ECO's netlist)
     - closed; release 1.3 is laid out anew and its flow writes its own chain report
   * - R22
     - Spare scan flops with the clock pin tied low are registers without a clock: the placement check, sign-off's
       constraint check and the clock measurements fail on them, and a metal change could not give one a clock,
       since the nearest leaf of the tree is often at the kit's fanout limit (238 of 505 ``clk_regs`` clusters at
       eight sinks in release 1.0).
     - serious
     - The spare flops are ordinary registers of ``clk``: data input tied low, reset tied high; scan stitching
       takes them into the chains, so the chains test them and a metal change that uses one keeps its scan. First
       form: clock pin on the clock port's net before the tree is built, so that the tree builder balances them; in
       trial t8 it clustered them among themselves (13 leaf nets of spare flops alone), and sign-off trial s10 read
       its worst clock slew (134 ps) and port skew (0.493 ns) at spare flops. Second form (``runs/t9-tree.rst``):
       held apart from the tree builder and hung after it on the nearest leaf net of ``clk`` with room within 150
       um (free-running first, gated otherwise), or on a leaf buffer of their own where no register is that near.
     - placement check on the placed database, ``signoff run --early``, sign-off (equivalence, structure,
       crossings, clocks), scan flush through the layout's chains, ``scripts/check_spares.tcl``
     - closed by run r6 (attempt r6e): sign-off s12 passes equivalence, structure, crossings and clocks; the scan flush
       passes through release 1.2's eight chains and ``scripts/check_spares.tcl`` passes (``make v12-checks``); port
       skew 0.474 ns at slow at a spare flop, 0.026 ns under the limit. Release 1.3 (run r9): sign-off s14 passes
       the same checks; the scan flush passes through the eight chains of 1,026 and 1,027 flops (8,209, the spare
       flops in) and ``make v12-checks`` passes; port skew 0.365 ns at slow at the spare flop
       ``memc_spare_8_sdfrbpq_1_0``
   * - R23
     - The flow's pin placer puts each pin near its logic, and release 1.1's synthesis numbers its cells anew, so a
       new layout would move pins; ``[frozen]`` would find it only at the end.
     - serious
     - Every signal pin is placed from release 1.0's routed database ahead of global placement
       (``flow/ihp/v12/pins.tcl``, from ``pins_release10.tcl`` that ``scripts/write_pins.tcl`` wrote).
     - the hook's own check (every port placed from the file), ``[frozen]`` ports, pins and pin order, the
       hand-off LEF against release 1.1's
     - closed by sign-off s12: frozen ports, pins, pin order, outline and TopMetal1 pass against release 1.0's routed
       database; the hand-off LEF (446 signal pins) was not compared with release 1.1's file. Release 1.3's
       sign-off s14 finds 0 changes against the run's own placed database, whose pins come from the committed list
       written from release 1.0's routed database, and 0 changes against release 1.0's placed database, rebuilt at
       commit d3a62ce (run r11, sign-off s16, outside ``make signoff``)
   * - R24
     - Smaller clock buffers bring the clock earlier, while the chip's tree is balanced to the block's clock
       arrival (release 1.1: ``clk`` 2.330 / 1.486 / 1.025 ns, ``pclk`` 0.952 / 0.605 / 0.406 ns at slow /
       typical / fast); the plan only recorded the change.
     - serious
     - After sizing, buffers at each clock port bring the mean arrival up to a target within 0.03 ns at the slow
       corner (``flow/ihp/v12/clock_size.tcl``); goals hold each clock's mean arrival within 0.15 ns of release
       1.1's at every corner. First form: the target was the tree builder's own arrival, which sign-off trial s10
       read 0.247 ns late at slow. Second form (``runs/t9-tree.rst``): the tree builder's buffer distance 200 um
       in place of 100 (a shallower trunk), and a target of release 1.1's arrival plus trial t8's difference
       between the sizing step's estimate and sign-off.
     - goals ``clock_arrival_*_func_*`` of ``signoff/memc_v12.toml`` and ``signoff/memc_v13.toml``
     - closed by sign-off s12 (run r6): ``clk`` 2.304 / 1.419 / 0.929 ns and ``pclk`` 0.894 / 0.551 / 0.357 ns at slow
       / typical / fast, all 12 goals met; release 1.3 (sign-off s14, run r9): ``clk`` 2.331 / 1.428 / 0.928 ns and
       ``pclk`` 0.879 / 0.543 / 0.353 ns, all 12 goals met
   * - R25
     - Smaller leaf buffers alone leave the clock network at about 19.6 mW and the block at about 91 mW, over both
       power targets.
     - moderate
     - Every buffer of the tree is sized by its load (plan), and the tree builder's dummy loads are left out
       (1.29 mW and 8,976 um2 in release 1.1).
     - goal ``power_mw``, ``make v12-power`` (clock network at most 18.35 mW)
     - closed by sign-off s12: 86.21 mW (goal 90.0); clock network 13.99 mW by ``make v12-power`` (bound 18.35).
       Release 1.3 (sign-off s14, run r9): 86.56 mW; clock network 14.31 mW
   * - R26
     - The first draft's tie count (about 1,100) was the place-blind bound; in 30 um squares the pins need about
       2,350 ties (51,400 um2 saved, not 60,000), and the draft did not say how memory pins are grouped or count the
       spare cells' ties.
     - moderate
     - Grouping by nearest pins within 30 um (2,188 ties with the spare cells on release 1.0's placement), memory
       pins only with pins of the same memory along its edge, spare cells and their ties counted (plan).
     - goal ``cell_area_um2``, ``scripts/check_spares.tcl`` (at most eight loads a tie, distance)
     - closed by sign-off s12: ``cell_area_um2`` 922,610 (goal 940,000); 2,129 tie cells, at most eight loads, the
       farthest tied pin 72.3 um from its cell (``scripts/check_spares.tcl`` in the hand-off of run r6). Release
       1.3 (sign-off s14, run r9): 917,085 um2; 2,126 tie cells for 12,651 tied pins, at most eight loads, the
       farthest tied pin 55.3 um from its cell (``make v12-checks``)
   * - R27
     - Tie cells on ports (``scan_out``, ``vout_data[63:52]``) merged with others would put several ports on one
       net, and the scan stitching unties ``scan_out`` only while its net holds nothing else; the draft placed the
       spare cells after the ties were shared but tied them through the shared ties.
     - moderate
     - Order after global placement: fences, spare cells, scan stitching, tie sharing; a tie cell on a port's net
       stays as it is.
     - the hook's messages in the placement log, ``scripts/check_spares.tcl``, scan flush
     - closed by run r6: the placement log keeps 12 tie cells on ports, ``scripts/check_spares.tcl`` and the scan flush
       pass; both pass on release 1.3's run r9 (``make v12-checks``)
   * - R28
     - Grid points on memories moved into the channels would add cells at window channel mouths that stand near
       their track supply (b2/b3: 483 guides against 469 tracks).
     - moderate
     - A point on a memory, halo, fence or placement blockage (the channel mouths) moves to the nearest place
       outside all of them, and is dropped within half a pitch of another group.
     - global routing overflow, ``scripts/check_spares.tcl`` (every row place within 150 um of a group)
     - closed by run r6: no overflow in global routing, every standard-cell place within 147.1 um of a group;
       release 1.3 (runs r8 and r9): no overflow, every place within 147.4 um of a group
   * - R29
     - The non-default-rule misses come from the flow's own detailed routing, not the repair rounds: the
       router's first pass on release 1.0's ``5_2_route.odb`` finds 157, on the final database 90, all at clock
       nets with the rule, most on Metal1 against the rails; the router's own standalone check sees none.
     - moderate
     - The tree's rules keep the default Metal1 spacing (``flow/ihp/v12/global_route.tcl``; records
       ``runs/d1-ndr.rst``). The last repair round runs the detailed router over the whole database (release 1.3).
     - ``make v12-ndr-check`` (the router's first pass on the final database, no violation)
     - closed by runs r8 and r9 (release 1.3): ``NDR CHECK PASS``, no violation on the final database. Release 1.2's
       run r6 found 2 Metal2 spacing violations at the clock nets ``clknet_0_u_cfg.int_clk`` and
       ``clknet_0_u_cfg.stream_clk``; trial t8's final database read none
   * - R30
     - The flow passes only a buffer list to the tree builder; other options need ``CTS_ARGS``, which replaces
       every argument, so cluster size, diameter and distance could be lost.
     - minor
     - ``CTS_ARGS`` repeats release 1.0's arguments in full.
     - the tree builder's log, fanout of the tree's nets at most 8
     - closed by run r6: the tree builder's log shows every argument of release 1.0 and ``-dont_use_dummy_load``; sign-off
       s12's fanout check passes (at most 7 of 8)
   * - R31
     - A tree of mixed buffer sizes balanced at one corner drifts at others; the memory clock advance (0.35 ns
       asked, 0.27 ns reached in release 1.1) and the gated branches may move against the flops.
     - moderate
     - Report the memory advance and each clock's spread at slow and fast after the tree and at sign-off.
     - ``scripts/measure_clocks.tcl`` after the tree and on the final database (``make v12-measure``); sign-off's
       clocks and timing
     - open: the memory clock advance asked (0.35 ns) is not reached. Release 1.3 (``make v12-measure`` on run r9,
       one extraction at each corner): memories clocked 0.260 ns ahead of the flops' mean at slow, 0.084 ns at
       fast; flops' arrival ``clk`` 1.738 to 2.959 ns at slow, 0.765 to 1.409 ns at fast; sign-off s14's clocks and
       timing pass. Release 1.2 (run r6, ``make measure``): memories' clock minus flops -0.137 ns at slow, -0.019
       at fast; flops' arrival 1.736 to 2.935 ns at slow
   * - R32
     - CI's placement takes about 8 minutes; placing both release 1.0 and release 1.2 would pass 20 minutes.
     - moderate
     - CI places release 1.3 only (``make test``: the checks of the sources, ``make v12-place``, its checks and
       the early sign-off); releases 1.0 to 1.2 are outside the build and CI (they run at commit d3a62ce).
     - CI's time
     - open until CI runs it; the routed flow, its sign-off and the own checks of the layout run only in ``make
       signoff``. A dry run of ``.ci/run`` on commit 2a4aaa6 (release 1.2 placed) with an empty HOME (6 threads)
       passed in 16 minutes
   * - R33
     - The repair rounds take only pins over a limit, so a pin exactly at its limit (release 1.1: a flop output at
       300 of 300 fF) stays.
     - minor
     - To be decided from release 1.2's first sign-off: a margin in the repair rounds' list of pins.
     - sign-off's electrical check, closest pin under its limit
     - open: no margin was added to the repair rounds, so a pin near its limit can stay. Release 1.3 (sign-off
       s14) has no pin at its limit, the closest ``place20649/X`` at 297.1 of 300 fF at slow; release 1.2 (s12)
       had ``place21006/X`` at 299.8 of 300 fF
   * - R34
     - The configuration of release 1.2 must carry the supply feed points, inserted scan ports, allowances,
       crossings and port drivers of release 1.1's, and its synthesis must be release 1.1's.
     - minor
     - ``signoff/memc_v12.toml`` carries them; release 1.2's synthesis equals release 1.1's netlist but for the
       source paths in attributes (compared with those lines left out).
     - ``signoff validate``, sign-off
     - closed by sign-off s12, which read and ran release 1.2's configuration. Release 1.3's
       ``signoff/memc_v13.toml`` takes the flow's synthesis of the sources in the tree and the feed points generated
       from the block's TopMetal1 straps (539 on VDD, 550 on VSS); sign-off s14 read and ran it
   * - R35
     - Scripts and targets default to release 1.0's folders (cross-kit, scan flush, hand-off), and the scan chain
       order changes, which the chip's test patterns need.
     - minor
     - Release 1.2's targets name its own databases, netlist and chain report (``flow/v12.mk``); the hand-off
       carries the chain report and the spare cell list.
     - ``make v12-checks``, ``make handoff``
     - closed by run r6: ``make v12-checks`` ran on release 1.2's databases (all but the router's first pass
       passed), and the hand-off carries the chain report (``test/scan_chains.txt``) and the spare cell list. On
       release 1.3's build of run r9, with two own checks mended after that run, ``make v12-checks`` passes every
       check and ``make handoff`` writes and checks the views with the chain report and the spare cell list

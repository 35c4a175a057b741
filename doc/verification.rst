Verification
============

The block is verified against a bit-exact Python model of the interface specification. The model writes
reduced-frame cases into ``tests/cases/`` (``model/gen_cases.py``), and the self-checking testbench
``tb/memc_tb.sv`` replays each case's tile stream and previous fields and compares every ``vout_`` word and every
``pix_`` beat, in order and in number. The bench also checks the stream rules on the outputs, that no port accepts
or offers a beat in reset, and a watchdog ends a run that hangs. The model has its own unit tests
(``python3 -m pytest model``), each with a value worked out by hand from the specification.

Cases and runs
--------------

=============  ========================================================================================
case           content
=============  ========================================================================================
``workload``   16 x 6 blocks, four frames of one sequence: a panning textured background, a moving
               object and a static logo, so that covering and uncovering blocks and every candidate kind occur
``sizes``      configuration packets away from frame starts: two right after reset, frames without a
               packet, a packet in the first block row of a frame for the frame after, packets replaced
               before their frame, a size change announced in the last row of the frame before, and frames
               of 2 x 2 blocks whose estimators run a whole frame ahead of the interpolator; then three
               sequences of 8 x 4, 6 x 5 and 5 x 7 blocks, three frames each, with other penalties and
               thresholds in each
``edges``      6 x 4 blocks, ten frames of motion beyond the vector range, so that candidates clamp at all four
               frame edges and all four range limits and the interpolator clamps samples at all four edges
``noise``      4 x 3 blocks of random pixels, random configuration values and reserved bits, and packets of
               unknown types
``tall``       frames 160 blocks wide and 2 high: the first frame after reset at full width, a frame twice as
               wide as the one before, and a new sequence of the same size right after a frame that took a
               previous field; then 2 x 72 blocks of low contrast with penalties that decide between
               candidates, so that vector store rows above 63 are used
``nofirst``    a first frame after reset whose configuration packet clears ``first``, the case of design
               review R17 (section Release 1.1)
=============  ========================================================================================

The twelve runs of ``design.json`` take about 5 s together. Three of them first run streams with protocol errors
(``+badlen``; the bench's header comment gives the syntax): each a stream of the first frames of a case with
packets of type 2, 3 or 4 made short, long or a header alone, then a reset. Each such stream must have every tile
beat taken, every ``vout_`` word and 32 ``pix_`` beats a block, then 3,000 cycles with no beat moving; the case that
follows the last reset is checked in full. The error streams are ahead of existing runs because sign-off's design
check takes twelve runs at most.

=========================================  =================================================================
run                                        purpose
=========================================  =================================================================
``+case=workload``                         sources and sinks always ready; prints ``FIGURE block_cycles``
``+case=workload +stall=1 +seed=1``        random gaps on every stream; then, after a reset, case ``nofirst``
``+then=nofirst +thentilehold=1``          with gaps, ``vout_ready`` held every few blocks and ``vin_`` held
``+thenvindelay=5000``                     back 5,000 cycles
``+case=edges +stall=1 +seed=2``           motion at the range ends with stalls
``+case=sizes +vinhold=1 +badlen=...``     first four error streams of the first two frames of ``sizes`` (6 x 3
                                           blocks; frame 1 without ``first``): luma column 8 with 15 payload
                                           beats, 4:2:2 column 8 with 16, current block 8 with 1 and with 9;
                                           then configuration packets and frame-size changes; ``vin_`` held
                                           back so blocks wait on it
``+case=sizes +stall=1 +seed=3 +badlen=``  first an error stream of five frames of ``sizes`` with seven packets
``random +badframes=5``                    of random length (one right before a configuration packet that
                                           changes the size, and the stream's last packet); then ``sizes`` with
                                           stalls, so that the estimators wait at a frame start until the
                                           interpolator has taken the set of the frame before
``+case=noise +stall=1 +seed=4``           odd configuration values and ignored packets with stalls
``+case=tall +then=nofirst``               full-width frames with sources always ready, then a tall frame with
                                           penalties deciding; then, after a reset, case ``nofirst``
``+case=edges +pixhold=1``                 ``pix_ready`` held far longer than the panel FIFO; the stall must reach
                                           ``s_tile_tready``
``+case=workload +tilehold=1``             ``vout_ready`` held every few blocks so that all write buffers fill
``+case=noise +reset=1 +seed=5``           a reset in mid-traffic, the stream restarted in the first cycle after it
``+case=edges +pclk_ps=11017 +badcase=``   first three error streams with a header alone, of type 2, 3 and 4;
``sizes +badlen=2:8:0_3:8:0_4:8:0``        then another panel clock, whose edges never meet ``clk``'s
``+case=noise +scanmode=1 +stall=1``       test mode with functional data: the panel side on ``clk`` through the
                                           test clock multiplexer, resets bypassing their synchronizers
=========================================  =================================================================

Results
-------

Figures from ``signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`` at commit e3cd6d9:
design 14 of 14, bench 16 of 16, ``bench_block_cycles`` 82 (limit 88), coverage 99.8% of lines and 99.8% of
branches, mutants 26 of 30 over all modules and 18 of 20 in control logic. The full sign-off s4 of run r3 gave the
same (coverage 99.827% of lines and 99.812% of branches; sign-off proved two further mutants equivalent by
itself), and its gate-level runs on the final netlist passed 24 of 24; sign-off s6 of run r4, on release 1.0's
layout, gave the same figures and again 24 of 24.

Six mutants survive, the same six as before commit e3cd6d9 under new numbers; ``signoff run signoff/memc.toml
--only mutants`` at commit f72290f (26 of 30 over all modules and 18 of 20 in control logic) drew the same six
again under the same numbers. Five of them are now proved formally to change no output of memc, with the proofs of
``make prove-mutants`` (section Formal proofs of surviving mutants); 111 among them rests on the stream order of
the interface specification, as its proof assumes at the tile port. The sixth is not proved and stays listed: 30,
which neither a proof nor a bench run can settle:

=====  =====================================================  ==========================================================
id     mutant                                                 status
=====  =====================================================  ==========================================================
6      ``memc_cand``: ``read_index_q == 7`` becomes ``== 5``  proved equivalent: parts ``cand`` and ``est`` of
       for ``evaluate_q`` (bit 1 of the constant inverted)    ``tests/formal/mutant_6``; the candidate's vector is
                                                              unchanged between its rows 5 and 7, and reads never stop
                                                              in between
9      ``memc_seq``: ``next_right_near_q`` inverted where it  proved equivalent: parts ``seq``, ``cand``, ``sad``,
       is read                                                ``window`` and ``est`` of ``tests/formal/mutant_9``;
                                                              columns ``c-1, c`` at offset 8 give the same bytes as
                                                              ``c, c+1`` at offset 0
24     ``kit_sync``: in the first read-pointer synchronizer   proved equivalent: parts ``fifo``, ``pairs`` and
       of ``memc_pfifo``, the D pin of the second stage       ``interp`` of ``tests/formal/mutant_24``; the interpolator
       stuck at 1                                             tests the free count only when the write pointer is a
                                                              multiple of 32, where an error in the low five bits of
                                                              the read pointer never changes the decision
30     ``memc_interp``: bit 7 of the select index of          not provable and not caught: under Yosys's reading the
       ``raw_cr`` inverted, beyond the operand                select is out of range and gives x, so the mutant is not
                                                              equivalent; Verilator drops the index bits above those it
                                                              needs, so it simulates the mutant as the original (no
                                                              run of the sign-off check fails on it), and the bench may
                                                              not reach inside ``dut``
90     ``memc_class``: the enable of ``stage_class_vector``   proved equivalent: ``tests/formal/mutant_90``; the
       inverted                                               configuration it loads changes only in a cycle without a
                                                              valid input and then stays while the frame's blocks are
                                                              classified
111    ``memc_seq``: ``cycle_q <= LAST_READ`` stuck at 0 in   proved equivalent under the stream order of the interface
       ``reads_pending``                                      specification: parts ``stream``, ``window`` and ``seq`` of
                                                              ``tests/formal/mutant_111``; the two bounds differ only
                                                              with 11 columns ahead, which that order never allows
=====  =====================================================  ==========================================================

With release 1.3's sources (commit fda48ce, which adds the protocol-error streams), ``signoff run
signoff/memc_v13.toml --only lock,design,bench,coverage,mutants`` in a dry run of CI gave design 14 of 14, bench
16 of 16, ``bench_block_cycles`` 82, coverage 99.8% of lines and branches, and mutants 26 of 30 over all modules
and 18 of 20 in control logic, with the same six survivors; the mutants are numbered over the whole RTL, and the
one of ``memc_cand`` listed above as 6 is drawn there as 5 (its proof, ``tests/formal/mutant_6``, keeps its
name). Sign-off s14 of release 1.3 (run r9) gave the same: bench 16 of 16, coverage 99.83% of lines and 99.82% of
branches, mutants 26 of 30 and 18 of 20, and gate-level runs on the final netlist 24 of 24. No drawn mutant of the
unpacker survives. One written by hand does: the beats that complete a short packet taken from the port's data in
place of zeros. The specification leaves the windows' contents unspecified after a protocol error, so no run can
tell the two apart. The zeros are there so that those contents hold no unknown value in four-state simulation;
no run checks that.

A stream whose first frame after reset has no configuration packet, and so takes the reset set of 160 x 90
blocks, is not among the committed cases (a case of that size is over a million cycles and about 140 MB); it is
run outside CI by ``make bench-720p`` (section Full 720p workload), which passes.

Formal proofs of surviving mutants
----------------------------------

``make prove-mutants`` (``scripts/prove_mutants.sh``, outside ``make test``, CI and sign-off) runs every SymbiYosys
setup in ``tests/formal/mutant_<id>/``. The mutated RTL is not committed: for each setup,
``tests/formal/make_gate.sh`` copies the RTL files that the setup names, applies the recorded patch of the mutant
(``mutant.patch``, which must apply exactly and change the text) and renames every module in the copies to
``<name>__gate``, so that ``read_slang`` reads the original and the mutated module into one design. A setup counts
only when sby ends in PASS. The script then runs each setup again on bad inputs, patches of mutants that the bench
catches (the sign-off draw's numbers in their names) or of other changes that are not equivalent, and each of
these must end in FAIL with a counterexample, so every setup is seen to fail on a bad input. Any other outcome, a
time-out (30 minutes a run), an undecided or crashed run or a missing tool, makes the script exit non-zero.
``FORMAL_OUT`` sets the build folder (default ``build/formal``) and ``FORMAL_JOBS`` the processes of one run
(default 2).

How the setups prove:

- Every proof is unbounded: sby mode ``prove`` with two engines in parallel, ABC's property-directed reachability
  (``abc pdr``) on the model as it is and after ABC's sequential signal correspondence (``&scorr``); the first to
  finish decides. No bounded check is used.
- A setup holds the mutated module and the RTL that drives it in memc, with every other input free, so that the
  result holds in any environment of that scope. The check is either a miter (the scope twice, original and
  mutated, on the same inputs, outputs compared at every step) or a second copy of the mutated module beside the
  original inside the scope, on exactly the original's inputs, with its outputs compared to the original's.
  Where a mutant changes an output that memc reads only in some steps, a proof has parts: one part shows the
  outputs equal in those steps, another, with that result as an assumption, shows the scope's outputs equal, and
  also asserts the inputs that the first part takes as equal. Each part's assumption at a step rests on the other
  part's assertions at earlier steps and at that step's inputs, so the parts together prove the mutated memc
  equal to the original for every input sequence.
- Scopes with an estimator hold one of the two: both are the same module on the same sequencer outputs, and the
  inputs that differ between them (window data, neighbour vectors, window reads) are free in the proofs, so one
  stands for both. A mutated module is mutated in every instance of it.
- Every flop starts at zero, as in sign-off's own mutant proofs, and the resets are free in every step; an equal
  but arbitrary start is not covered. The RTL's own assertions are left out (``chformal -remove``).
- Single-clock setups take one step per ``clk`` cycle: ``formalff -declockgate`` turns every flop behind a
  ``kit_icg`` into a flop with an enable, and the assumption ``clock_low`` keeps the clock-gate latches open in every
  step, so that the enable is the gate's input of that cycle. Part ``fifo`` of mutant 24 has both clocks: sby
  ``multiclock on``, with ``clk`` and the panel clock free in every step.
- Assumption on the environment, in every setup: ``scan_en`` is 0 (MEMC interface and function, section Ports: 0 in
  functional operation). Further assumptions are named under the mutant.

Mutant 6 (``tests/formal/mutant_6``), scope: ``memc_seq`` and one ``memc_est`` (``tests/formal/common/seq_est.sv``),
every other input free. Part ``cand``: a mutated ``memc_cand`` beside the estimator's own, on its inputs, gives the
same outputs at every step but ``evaluate_vector``, and that one in every step of a compare (E6 of a candidate's last
row), the only steps in which ``memc_best`` loads it. Part ``est``: a miter of the scope, with part ``cand``'s result
as an assumption, gives the same outputs at every step, and the same inputs to both candidate units. Bad inputs:
mutant 26 of the sign-off draw (``prepare2_next_q`` stuck at 1) for both parts, and ``evaluate_q`` loaded at read
index 3 (bit 2 of the constant inverted) for part ``cand``.

Mutant 24 (``tests/formal/mutant_24``). Part ``fifo``: the original ``memc_pfifo`` and a mutated one on the same
free inputs, both clocks and both resets free, the FIFO memory outside (its read data free; the memory ports are
among the outputs compared), give the same outputs at every step but ``fifo_free``; and in every step where the
number of pairs written up to the cycle before is a multiple of 32, the test ``fifo_free >= 32`` comes out the same
for both (an error in the low five bits of the read pointer cannot move ``256 + read - write`` across a multiple of
32 when ``write`` is one). Part ``pairs``: the interpolator, from free inputs, looks at ``fifo_free`` only
(``~running | block_end``) when the pairs it has sent up to the cycle before are a multiple of 32, since a block's
32 pairs leave in its cycles 12 to 43 and it ends in cycle 45. Part ``interp``: two interpolators on the same
inputs, whose free counts differ only as the other two parts allow (the second count is free, and in the steps
where the test is made it is free only among values that the test judges alike), give the same outputs at every
step; these include the FIFO's inputs. Bad inputs: mutant 108 (``drop`` stuck at 0) for part ``fifo``, 33 pairs a
block (``LastPair`` 42) for part ``pairs`` and mutant 109 (``active_covering`` never loaded) for part ``interp``.

Mutant 90 (``tests/formal/mutant_90``), scope ``memc_cfg``, ``memc_interp`` and ``memc_class``, every other input
free: a mutated classifier beside the original, on its inputs, gives the same outputs at every step. The
classifier's outputs then drive the interpolator alike, so nothing else changes. Bad input: mutant 91
(``stage_bwd_margin`` never loaded).

Mutant 9 (``tests/formal/mutant_9``). The mutant only changes which pair of columns a candidate whose step reaches
the right limit reads (``c-1, c`` at offset 8 or ``c, c+1`` at offset 0), so the read column and offset, the bank
addresses and the window's read data in the cycles that the estimator does not use differ. Five parts:

- ``seq``: the original and the mutated ``memc_seq`` on the same free inputs give the same outputs but the two
  right-edge flags, the next block's inverted and the running block's inverted once a block has begun (that flag
  has no reset, so before the first begin both hold their common start value).
- ``cand``, scope ``memc_cfg``, ``memc_seq`` and one ``memc_est`` (``tests/formal/mutant_9/scope.sv``): a candidate
  unit with the flags of the mutant beside the original gives the same outputs but the read column and offset,
  and those give the same byte position ``8 x column + offset`` (modulo the ring of 128 bytes) with offsets of at
  most 8; the original never reads in a luma write cycle, and every block end falls in a step with a valid E6
  stage. With the frame size free instead of from ``memc_cfg`` this part fails: a width that changes while a
  candidate is prepared makes the clamp and the edge test disagree, which ``memc_cfg`` rules out.
- ``sad``, same scope: SAD lanes whose window data is free in every cycle but three cycles after a valid read give
  the same cost and SAD as the original's in every step with a valid E6 stage.
- ``window``: two luma windows that read the same byte positions give the same read data three cycles after a
  read, and the same bank writes and buffer outputs. The memories are modelled in the setup, an assumption:
  ``kit_sram_256x64`` holds in ``rdata`` the word of the latest read from two cycles after it (its header comment
  and its assertion), and both windows' banks take the same writes at the same times (asserted), so a bank's data
  is free and the second window's is the first one's whenever the latest reads of both were of the same address.
- ``est``: two estimators on the same free inputs, schedule included, the second with the flags of the mutant and
  window data free but three cycles after a valid read, give the same outputs but the read column and offset, the
  same SAD inputs and the same state in every register but the SAD lanes' and the read column's and offset's,
  with the results of ``sad`` and ``cand`` (cost and SAD equal in steps with a valid E6 stage and at block ends) as
  the assumption.

Bad inputs: mutant 103 (``block_slot`` loaded outside a begin) for ``seq``, mutant 26 for ``cand``, mutant 1
(``row_sum_q`` bit 9 at 1) for ``sad``, mutant 29 (``in_pointer_q`` inverted in an entry clock enable) and a window
whose right neighbour column is ``c-1`` for ``window``, and mutant 13 (``penalty`` bit 4 at 1) for ``est``.
``mutant.patch`` records the mutant; part ``seq`` reads it, and the other parts take its effect from ``seq``.

Mutant 111 (``tests/formal/mutant_111``). The mutant lets the sequencer write a luma column while a block still
reads with 11 columns ahead of the blocks begun instead of 10; the two differ only there, and only the stream order
keeps the luma columns that far ahead out of reach. The proof is split in three parts whose assumptions chain back
to the specification:

- ``stream``, scope the tile port and the unpacker, the ready inputs behind them free. Assumed, each a rule of MEMC
  interface and function, section Tile stream (the packet table and Order of the stream), on the beats the port
  takes: the packet lengths of types 1 to 4; a luma column header is taken only while at most 5 more luma columns
  than current blocks have been taken (columns up to ``n + 5`` before block ``n``); a current-block header only
  while more luma columns than blocks have been (column ``n`` before block ``n``). Asserted at the unpacker's
  outputs: the first beat of luma column ``m`` goes to the previous-frame window only once the last beat of block
  ``m - 6`` has gone to the current-block buffer.
- ``window``, scope the previous-frame luma window, the current-block buffer and the sequencer, the next window's
  beat flag free, ``scan_en`` at 0. Assumed: the assertion of part ``stream``. Asserted: both windows hold a beat
  only of a column at most 10 ahead of the blocks begun (the buffer holds at most two blocks not begun, so the
  head column is at most 7 ahead).
- ``seq``: the original and the mutated sequencer on the same inputs, free but for the assertion of part
  ``window`` as an assumption, give the same outputs at every step.

Parts ``stream`` and ``window`` carry auxiliary invariants (the beats held in the port's buffer replayed against the
unpacker's framing state; the window's beat count, the buffer's full flags and the sequencer's count tied to the
monitors' counts) so that their properties are inductive; without them ABC PDR left both undecided after 15
minutes, and earlier single-scope setups over all five modules were undecided after 15 to 30 minutes. Bad inputs:
mutant 94 (``block_end_q`` inverted) and a limit of 9 columns while a block reads for ``seq``, mutant 3 (a push
without ``luma_valid``) for ``window``, mutant 98 (the unpacker's current-block header match stuck at 0) for
``stream``. A probe run with part ``stream``'s bound tightened from 5 to 4, and one with part ``window``'s from 10
to 6, failed (steps 118 and 122), so the assumptions do not make the bounds empty. Mutant 30 cannot be proved or
caught, as the table says.

Results of ``make prove-mutants`` on the tree of commit a19be68 with these setups added (mutants 6 to 90), and of
``scripts/prove_mutants.sh 111`` on the tree that added mutant 111's setups: every proof PASS and every bad input
FAIL, 3 min 57 s and 2 min 30 s (wall-clock time of each run below, two ABC processes at a time, on a machine
shared with other jobs; the seq part of 111 took 93 to 145 s in four runs):

=====  ======  ============  ==========================================================
id     part    proof         bad inputs (each must fail)
=====  ======  ============  ==========================================================
6      cand    PASS 7 s      killed_26 FAIL 4 s, index3 FAIL 4 s
6      est     PASS 121 s    killed_26 FAIL 4 s
9      cand    PASS 13 s     killed_26 FAIL 4 s
9      est     PASS 4 s      killed_13 FAIL 3 s
9      sad     PASS 18 s     killed_1 FAIL 3 s
9      seq     PASS 2 s      killed_103 FAIL 2 s
9      window  PASS 2 s      killed_29 FAIL 3 s, neighbour FAIL 1 s
24     fifo    PASS 1 s      killed_108 FAIL 3 s
24     interp  PASS 11 s     killed_109 FAIL 16 s
24     pairs   PASS 2 s      pairs33 FAIL 2 s
90     check   PASS 1 s      killed_91 FAIL 2 s
111    seq     PASS 113 s    killed_94 FAIL 2 s, room9 FAIL 7 s
111    stream  PASS 19 s     killed_98 FAIL 5 s
111    window  PASS 2 s      killed_3 FAIL 1 s
=====  ======  ============  ==========================================================

An earlier form of part ``fifo`` of mutant 24, with the interpolator in its scope, passed in 50 to 80 s in three
runs and timed out after 30 minutes in a fourth on the same model, since ABC's PDR schedules its work by time; the
committed form splits out part ``pairs`` and takes seconds.

Own checks
----------

``scripts/xcheck.sh`` simulates the RTL in Icarus with four-state values and the kit's own cell models, resets it,
and fails if any control output (``s_tile_tready``, ``vin_ready``, ``vout_valid``, ``pix_valid``, ``scan_out``) is
unknown at any edge after reset. It passes idle and with traffic, and fails on a copy of the tile port with one
flop's reset removed. Icarus does not take an assignment to an array slice in ``memc_interp``, nor a conditional
expression of two enum members assigned to that enum (the unpacker's state), so the script writes those lines
element by element, and that assignment as an if and an else, in a copy, and it leaves the concurrent assertions
out.

``scripts/crosskit.sh`` runs the bench with ``+log=1`` (one line per transaction, with its cycle number) on the IHP
netlist and on the sky130 reference netlist, both in Verilator with the memory models' delays kept, and
``scripts/crosskit_compare.py`` compares the two logs line by line. The sky130 flop primitives pass a value through
a chain of flops on one edge under Verilator, so the script models the sequential sky130 cells from their Liberty
functions; the combinational cells are the kit's models.

On release 1.3's final database, ``make v12-checks`` runs these with the layout's other own checks, each whatever
the others gave: the placement and floorplan checks, the four-state reset check (``make v12-xcheck``), the cross-kit
comparison of the final netlist with the sky130 reference of the same sources (``make v12-crosskit``: two workload
runs, case ``nofirst`` as it comes and with ``vin_`` held back 5,000 cycles, and the four error streams of packets
of wrong length), the measurements and the scan flush through every chain of the final netlist (``make
v12-measure``), the spare and tie cells (``make v12-spares``), the router's first pass (``make v12-ndr-check``) and
the feed points against the final database's straps (``make v12-feed-points``). ``make v12-power`` reads sign-off's
power report, and ``make handoff`` writes and checks the views. On run r9's build, with the four-state and
spare-cell checks mended after that run's ``make signoff`` (``runs/r8-route.rst``): ``make v12-checks: every check
passed`` (``XCHECK PASS: 2 runs``, ``CROSSKIT PASS: 5 runs``, ``NDR CHECK PASS``), and the hand-off check passed.

Full 720p workload
------------------

``make bench-720p`` (``scripts/bench_720p.sh``) runs the bench on full 720p frames, outside ``make test``, CI and
sign-off. Such a stream is too large to commit (about 140 MB of case files for three frames), so
``model/gen_720p.py`` writes it from the reference model at run time into the build folder ``BENCH_720P_OUT``
(default ``build/bench-720p``), together with the expected outputs; the files are never committed. The pictures
are seeded (``BENCH_720P_SEED``, default 720), and the same seed writes the same files. The stream holds:

- three frames of 160 x 90 blocks from reset, from four pictures: a textured background that pans 4 pixels right
  and 1 pixel down a picture, three textured objects of 256 x 160, 128 x 96 and 96 x 64 pixels that move by
  (-13, 5), (21, -7) and (-30, 10) pixels a picture, and a static logo;
- frame 0 on the reset configuration: no configuration packet comes before its first current block, so it takes
  160 x 90 blocks with ``first`` set and every other field zero;
- frame 1 without a packet as well, so it keeps that set with ``first`` clear; it is the first frame that takes a
  previous field on ``vin_``, so its backward and forward fields use the temporal candidates;
- frame 2 with a packet right before its first block: penalties 6 and 12, ``class_sad`` 48, ``class_vector`` 3.

The script builds the bench with Verilator from the sources and options of ``make bench``, with two differences:
the bench's case capacities are set to fit the case, and the build adds ``--x-initial-edge`` (see below). It runs
the bench with sources and sinks always ready, one simulation thread and a limit of one hour, with
``+casedir=`` for the case folder and ``+frametimes=1``. With that option the bench prints, for each frame, the clk
cycle of its first tile beat (the header of its first luma column), of its first and last ``vout_`` words and of
its last ``pix_`` beat; the committed runs do not set it. The bench compares every ``vout_`` word and ``pix_``
beat with the model, as in the committed runs. The cycles of an input frame run from the last output beat of the
frame before (from the reset release for frame 0) to the frame's last ``vout_`` or ``pix_`` beat, and the budget is
2.0 M ``clk`` cycles, one 60 Hz input frame at 120 MHz. The script exits non-zero on a bench failure, a missing
case file, a build failure, a time-out, a missing or inconsistent figure, or a frame over the budget, and ends with
one summary line.

Results of ``make bench-720p`` at commit 3a74e88 with the generator, script, bench options and make target of
this subsection uncommitted (they were committed unchanged as commit c1a898e); seed 720:
PASS. It sent 1,944,001 tile beats and 28,800 ``vin_`` words, and compared 43,200 ``vout_`` words and 1,382,400
``pix_`` beats, all equal to the model. This is the bench run of the reset configuration; the committed runs do
not cover it.

=====  ================  ================  ===============  ===========  ===========
frame  first ``vout_``   last ``vout_``    last ``pix_``    input frame  budget used
=====  ================  ================  ===============  ===========  ===========
0      273               1,180,991         1,181,120        1,181,120    59.1%
1      1,181,200         2,361,918         2,362,047        1,180,927    59.0%
2      2,362,127         3,542,845         3,542,974        1,180,927    59.0%
=====  ================  ================  ===============  ===========  ===========

Cycles are counted from the reset release. In every frame the field pair takes 1,180,718 cycles from its first to
its last ``vout_`` word, 82 cycles for each of the 14,399 blocks after the first, with no gap at row or frame
starts, against the up to 1.27 M (88 cycles a block) that the Integration notes give, section Panel output. The run
took 4 min 12 s of wall time on this machine, shared with other work: 216 s for the model and the case files, 9 s
for the build and 26 s for the simulation. Two earlier runs with the same seed, at commit d42404e with the same RTL
and model and before later changes to the script and to the layout of the bench's new lines, gave the same files
(equal SHA-256 digests) and the same figures in 5 min 10 s and 4 min 50 s.

In the expected fields, the background's vector is the best vector of about 90% of the blocks of each field
(backward (-4, -1), forward (4, 1)), except the backward field of frame 0, which matches the current picture
against itself (a first frame sends its current picture as the previous one) and is (0, 0) throughout. The first
object's forward vector (-13, 5) is found in 83 blocks of frames 1 and 2 each; the two faster objects' vectors
are not found within three frames, since the update candidates move a vector by at most 4 pixels, and no best
vector lies at a range end. The classifier marks 2,152 blocks covering and 875 uncovering.

The check was seen to fail on bad input, each time with a non-zero exit and a ``bench-720p: FAIL`` line: on a copy
of the case with one bit of one expected ``pix_`` beat of frame 1 changed (the bench stops at that beat, frame 1
block (18, 24)); on a copy with one bit of one current-block pixel of frame 1 changed in the tile stream (the bench
stops at that block's ``vout_`` word, SAD 1 where the model gives 0); with a limit of 20 s (time-out); on a case
folder without ``pix.hex``; and, for the summary step alone, on run logs with one frame's figures removed or
negative and with a budget below the measured cycles. None of these inputs is kept.

Reset start in Verilator. Without ``--x-initial-edge`` (``scripts/bench_720p.sh --no-x-initial-edge``) the run
fails: the bench's watchdog stops it after 271 tile beats, with no ``vout_`` word sent. The pending configuration
set in ``memc_cfg`` resets asynchronously and is clocked through a clock gate that opens only on a configuration
header or a frame start. Verilator starts every variable at zero without an event, and the synchronized reset is low
from time zero, so during the first reset these flops see neither a reset edge nor a clock edge, and the pending set
reads 0 x 0 blocks with ``first`` clear instead of its reset value. The same stream with a configuration packet of
the reset values ahead of frame 0 passes without the option (run once outside the script). ``--x-initial-edge``
gives the X-to-0 edge at time zero that a four-state simulator sees, so the flops take their reset values, as the
asynchronous reset sets them in the hardware. Built with the option, the twelve committed runs give the same output
as without it (logs compared once with diff, outside any script). ``make bench`` builds without it; every committed
case sends a configuration packet before frame 0, so its runs are not affected, but a case without one would stop
there in the same way.

Not covered by this run: stalls, holds, a reset in mid-traffic, other clock periods and test mode at 720p (the
sources and sinks are always ready); other seeds and contents, a second sequence or a change of frame size at
720p; motion at the ends of the vector range; the netlists; and any run in CI or sign-off, which do not run it.

Release 1.1
-----------

Release 1.1 is release 1.0 with one reset value changed (design review R17) as a patch, ``eco/rtl.patch``, and the
bench changed by a second patch, ``eco/bench.patch``. The tree's ``rtl/``, ``tb/memc_tb.sv`` and ``design.json``
carry both changes, and release 1.3 keeps them. Release 1.1 itself is built at commit d3a62ce, whose tree holds
release 1.0's sources: there ``scripts/eco1_source.sh`` applies both patches to a copy of the project in
``build/eco1/src``, and ``signoff/memc_eco1.toml`` signs off the copy's RTL and bench with the ECO's layout. The
make targets named below (``eco1-*``) are those of commit d3a62ce; the tree's Makefile has none of them.

The new case ``nofirst`` (``model/gen_cases.py``) is written from the reference model: after reset, a 160 x 2
frame whose configuration packet clears ``first``, its previous field supplied on ``vin_`` (the model's own field
for an earlier picture, passed to ``run`` as ``first_field``), then a second frame without ``first``. 28,801 tile
beats, 640 ``vin_`` words, 640 ``vout_`` words and 20,480 pixel beats.

The bench patch:

- takes the field of a first frame without ``first`` from the case's ``vin.hex`` and checks each word, instead of
  failing with "the first frame of the stream lacks first";
- names a stop: the watchdog's message becomes ``BENCH FAIL: stop:`` with the current blocks taken at the tile
  port against the ``vout_`` words and pixel beats that came, frame by frame, and the first block taken whose word
  has not come, so that a lost block reads as such;
- adds ``+vindelay=N`` (``vin_`` held back N cycles after each reset release) and ``+then=NAME`` (after the case
  ends, a reset and the case NAME under the same options, or those given again as ``+thenstall=``,
  ``+thenpixhold=``, ``+thentilehold=``, ``+thenvinhold=``, ``+thenvindelay=``);
- makes two of the twelve runs go on with the case, since sign-off allows twelve: ``+case=tall +then=nofirst``
  (sources always ready) and ``+case=workload +stall=1 +seed=1 +then=nofirst +thentilehold=1
  +thenvindelay=5000`` (gaps on every stream, ``vout_ready`` held every few blocks, ``vin_`` held back 5,000
  cycles). The first part of each run is unchanged.

``make eco1-case`` (``scripts/eco1_case.sh``) runs those two runs and the case alone with release 1.1's bench on
release 1.0's RTL and on release 1.1's. On release 1.0 each ends ``BENCH FAIL: stop: 20001 cycles without a beat
at any port with outputs owed; current blocks taken at the tile port 3, vout_ words 1, pix_ beats 0 (0 blocks):
block 1 (frame 0 block (1, 0)) was taken and its word has not come, a lost block or a stop``; on release 1.1 each
passes. The script fails unless both hold, and was seen to fail with release 1.0's ``memc_curblk`` in the copy.
The 12 runs of the patched ``design.json`` pass on release 1.1's RTL in 5.4 s together; its runs of release 1.0's
bench options pass on release 1.0's RTL with the same cycle counts as release 1.0's bench.

``make eco1-prove`` (``scripts/prove_r17.sh``) runs the SymbiYosys setup ``tests/formal/r17`` over
``memc_seq`` and ``memc_curblk`` as connected in ``memc``, with every other input and the reset free and
``scan_en`` low: a monitor gives each buffer a state and each block an order tag, and asserts that a beat is
written only into a free buffer, that a take never frees a buffer holding a block not yet taken, and that blocks
begin in the order they were filled. On release 1.1's RTL the proof (``abc pdr``) ends in PASS and both covers are
reached (block 1 held at the block port for 20 cycles while the first take waits, then begun in its turn, at
steps 25 and 106); on release 1.0's RTL it ends in FAIL at the assertion ``loss`` (step 20), which the script
requires. The three runs take about a minute (commit of this section, tree of the patched copy).

Model: ``run`` refuses a first frame without ``first`` unless a field is given, as before; five unit tests cover
the field (its words on ``vin_``, the vectors that follow from it, a field's vector deciding block (0, 0), a bad
field refused, and case ``nofirst``), 42 tests in all.

Release 1.1's own checks (``make eco1-checks``, ``flow/eco1_checks.mk``) are release 1.0's, run in the copy and on
the ECO's database and netlist: the four-state reset check, the cross-kit comparison (the sky130 reference
synthesized from the copy, where ``full_q[1]`` becomes ``sky130_fd_sc_hd__dfstp_1``; the workload runs and two runs
of case ``nofirst``, one with ``vin_`` held back 5,000 cycles), the measurements and the scan flush through every
chain of the ECO's netlist, whose chain report names the renamed register. ``make eco1-720p`` runs the 720p
workload on the copy: 1,181,120, 1,180,927 and 1,180,927 cycles per input frame, as release 1.0's, since that
stream's first frame keeps ``first`` set.

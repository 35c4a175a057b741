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
=============  ========================================================================================

The twelve runs of ``design.json`` take about 7 s together:

=========================================  =================================================================
run                                        purpose
=========================================  =================================================================
``+case=workload``                         sources and sinks always ready; prints ``FIGURE block_cycles``
``+case=workload +stall=1 +seed=1``        random gaps on every stream
``+case=edges +stall=1 +seed=2``           motion at the range ends with stalls
``+case=sizes +vinhold=1``                 configuration packets and frame-size changes; ``vin_`` held back so
                                           blocks wait on it
``+case=sizes +stall=1 +seed=3``           the same with stalls, so that the estimators wait at a frame start
                                           until the interpolator has taken the set of the frame before
``+case=noise +stall=1 +seed=4``           odd configuration values and ignored packets with stalls
``+case=tall``                             full-width frames with sources always ready, then a tall frame with
                                           penalties deciding
``+case=edges +pixhold=1``                 ``pix_ready`` held far longer than the panel FIFO; the stall must reach
                                           ``s_tile_tready``
``+case=workload +tilehold=1``             ``vout_ready`` held every few blocks so that all write buffers fill
``+case=noise +reset=1 +seed=5``           a reset in mid-traffic, the stream restarted in the first cycle after it
``+case=edges +pclk_ps=11017``             another panel clock; edges never meet ``clk``'s
``+case=noise +scanmode=1 +stall=1``       test mode with functional data: the panel side on ``clk`` through the
                                           test clock multiplexer, resets bypassing their synchronizers
=========================================  =================================================================

Results
-------

Figures from ``signoff run signoff/memc.toml --only lock,design,bench,coverage,mutants`` at commit e3cd6d9:
design 14 of 14, bench 16 of 16, ``bench_block_cycles`` 82 (limit 88), coverage 99.8% of lines and 99.8% of
branches, mutants 26 of 30 over all modules and 18 of 20 in control logic. The full sign-off s4 of run r3 gave the
same (coverage 99.827% of lines and 99.812% of branches; sign-off proved two further mutants equivalent by
itself), and its gate-level runs on the final netlist passed 24 of 24.

Six mutants survive, the same six as before commit e3cd6d9 under new numbers. Each was analysed, and five of them
were shown by reasoning and by simulation assertions (in copies of the RTL before commit e3cd6d9, which held in its
twelve runs and failed when perturbed, and were not run again on the present cases) to change no output; none of
this is a formal proof:

=====  ===========================================================  ===================================================
id     mutant                                                       why no test catches it
=====  ===========================================================  ===================================================
6      ``read_index_q == 7`` becomes ``== 5`` for ``evaluate_q``    the candidate's vector is unchanged between its rows
                                                                    5 and 7, and reads never stop in between
9      ``next_right_near_q`` inverted                               columns ``c-1, c`` at offset 8 give the same bytes
                                                                    as ``c, c+1`` at offset 0
24     read-pointer synchronizer bit 0 stuck at 1                   the interpolator tests the free count only when the
                                                                    write pointer is a multiple of 32, where the error
                                                                    never changes the decision
30     select index beyond the operand in ``memc_interp``           Yosys gives x, Verilator drops the index bits above
                                                                    those it needs, so the mutant simulates as the
                                                                    original
90     classifier input register enable inverted                    the configuration it loads is stable for two cycles
                                                                    around every valid input
111    ``cycle_q <= LAST_READ`` stuck at 0                          under the specified stream order the two bounds
                                                                    differ only at values the counter cannot reach
=====  ===========================================================  ===================================================

A stream whose first frame after reset has no configuration packet, and so takes the reset set of 160 x 90
blocks, is not among the committed cases (a case of that size is over a million cycles and about 140 MB); it is
run outside CI by ``make bench-720p`` (section Full 720p workload), which passes. The survivors' assertions above
were not run again on the cases of commit 1f335ed.

Own checks
----------

``scripts/xcheck.sh`` simulates the RTL in Icarus with four-state values and the kit's own cell models, resets it,
and fails if any control output (``s_tile_tready``, ``vin_ready``, ``vout_valid``, ``pix_valid``, ``scan_out``) is
unknown at any edge after reset. It passes idle and with traffic, and fails on a copy of the tile port with one
flop's reset removed. Icarus does not take an assignment to an array slice in ``memc_interp``, so the script
writes those two lines element by element in a copy, and it leaves the concurrent assertions out.

``scripts/crosskit.sh`` runs the bench with ``+log=1`` (one line per transaction, with its cycle number) on the IHP
netlist and on the sky130 reference netlist, both in Verilator with the memory models' delays kept, and
``scripts/crosskit_compare.py`` compares the two logs line by line. The sky130 flop primitives pass a value through
a chain of flops on one edge under Verilator, so the script models the sequential sky130 cells from their Liberty
functions; the combinational cells are the kit's models.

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

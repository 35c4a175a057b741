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
branches, mutants 26 of 30 over all modules and 18 of 20 in control logic.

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

Not covered by a bench run: a stream whose first frame after reset has no configuration packet, and so takes
the reset set of 160 x 90 blocks. A case of that size would take over a million cycles and a tile file of about
40 MB, so the rule is checked only by the model's unit tests and by reading ``memc_cfg``. The survivors' assertions
above were not run again on the cases of commit 1f335ed.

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

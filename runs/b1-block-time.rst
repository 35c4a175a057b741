Run b1: block time of the estimators
====================================

Made by the testbench's workload run (``+case=workload``, sources and sinks always ready) on the RTL of commit
2f789fa and the two states before it. The figure is the largest number of ``clk`` cycles between two ``vout_`` words
of one frame; the limit is 88.

.. list-table::
   :header-rows: 1

   * - RTL state
     - ``FIGURE block_cycles``
   * - first integration: tile port with two entries, first luma write slot of 10 cycles, 4:2:2 start-up columns
       after block 0
     - 180 (first blocks), 98 to 99 in steady state
   * - tile port with three entries
     - 92 (91 in steady state)
   * - first luma write slot of 12 cycles, start-up 4:2:2 columns ahead of block 0
     - 82

The start-up gap came from the stream order: four 4:2:2 columns (100 beats) sat between block 0 and the luma
column and current block of block 1. The specification now sends three of them ahead of block 0.

The tile port's ready is a flop and its pins are registered, so two beats can still arrive after ready falls;
with two entries it passed two beats in three cycles, and a block took 98 cycles. A third entry gives one beat a
cycle.

At 91 cycles a block, the luma packet's last beats waited for the second write slot at the end of the block, and the
current block that follows the luma packet in the stream arrived only after the block had ended. A first write slot
of 12 cycles takes the whole packet with two-beat write buffers, and the block time fell to 82 cycles (80 cycles of
schedule plus the two extra slot cycles). The gap from a block's last read to the next block's first read stays 7
cycles, checked by the assertion ``next_block_read_gap`` in every run.

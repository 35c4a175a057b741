Run g1: outline, read-data fences and global routing
====================================================

Made by ``make -f flow/flow.mk place cts grt`` on the RTL of commit e3cd6d9, with the hooks of commit 0f0cf49
(shift clock tap, chain heads, 20% slew and capacitance margins), in four work folders at 4 to 7 threads. The
variants differ only in the outline and in ``MEMC_READ_FENCE_FILL``, given on the command line:

.. list-table::
   :header-rows: 1

   * - variant
     - outline (core)
     - read-data fences
     - utilization after the tree
     - global route
   * - v1
     - 2,469 x 1,543 um (52% plan)
     - 0.4
     - 51%
     - failed (GRT-0116): overflow 28 (Metal3 9, Metal5 19) after 30 extra iterations
   * - v2
     - 2,469 x 1,543 um
     - none
     - 51%
     - failed (GRT-0116): overflow 25 (Metal2 1, Metal3 7, Metal4 2, Metal5 15)
   * - v3
     - 2,371 x 1,482 um (first outline)
     - none
     - 56%
     - overflow 0; setup +0.075 ns after repair at the slow corner
   * - v4
     - 2,371 x 1,482 um
     - 0.4
     - -
     - not reached: detailed placement failed its region check (DPL-0033), with two of the 128 fenced flops of
       ``u_win_next`` outside their region

On both runs of the larger outline the overflow lay at the inner end of the channel between ``b6`` and ``b7``
(x = 1,692 to 1,771 um, y = 418 to 554 um), on the horizontal layers, one or two tracks over in each cell of the
routing grid::

    violation type: Horizontal congestion
        comment: capacity:22 usage:23 overflow:1
        bbox = (1699.2000, 532.8000) - (1720.8000, 540.0000)

The fences made no difference to it. A further run of v1 with a Metal3 reserve of 0.3 in place of 0.5 inside the
four window channels still had overflow after a second round of 30 iterations and was stopped; that setting is
not in the flow. The cause on the larger outline is not found yet: its channels are as wide as on the first
outline, whose global route had no overflow here in runs r1 and v3.

The fences (v1) put the 64 ``read_data`` flops of each luma window into a region just outside its channel's inner
end (794.6 to 929.0 um for ``u_win_prev``, 1,559.8 to 1,694.2 um for ``u_win_next``, y = 1,296.5 to 1,372.1 um).
At placement the path group ``window read`` improved from +1.34 to +1.79 ns with them, but the flow cannot use
them before a fenced variant routes.

v3 is the flow of commit 0f0cf49 and goes on to detailed routing as run r2. Its global route, final congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          212977         97933           45.98%             0 /  0 /  0
    Metal3          402775        188589           46.82%             0 /  0 /  0
    Metal4          527280         90575           17.18%             0 /  0 /  0
    Metal5          676700        134797           19.92%             0 /  0 /  0

Repair at global route found 256 slew and 48 capacitance misses at the 20% margins (306 buffers), three setup
misses at memory data inputs (-0.446 ns, repaired to +0.075 ns by two resizes) and 246 hold misses.

In shift, the clock tap moved the mux input from 4.30 ns to a tree net at 1.76 ns (panel flops at 5.20 ns,
core flops at 2.80 ns, before the move), and hold in shift was repaired from -0.25 to +0.05 ns after the tree.

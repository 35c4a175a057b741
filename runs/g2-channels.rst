Run g2: window channels on the 52% outline
==========================================

Made by ``make -f flow/flow.mk place cts grt`` on the RTL of commit e3cd6d9 with the hooks of commit 0f0cf49, the
52% outline (die 2,488.80 x 1,565.82 um, core 10.08 11.34 2,478.72 1,554.42) and the read-data fences at a fill
of 0.4, all given on the command line, at 4 threads a variant. The flow of commit d0bd483 takes the settings of
g2b. Measurements by ``scripts/measure_channels.tcl`` and ``scripts/report_congestion_nets.tcl`` (commit 3a74e88)
on each variant's global-route database.

.. list-table::
   :header-rows: 1

   * - variant
     - window channels
     - other settings
     - global route
   * - g2a
     - 120 um (as runs g1 and r2)
     - placement optimizer on
     - failed (GRT-0116) after 10 extra iterations: overflow 73 (Metal2 34, Metal3 13, Metal4 1, Metal5 25)
   * - g2b
     - 150 um
     - placement optimizer off (see below)
     - overflow 0 after 10 minutes; setup -1.272 ns on 4 endpoints at ``b3.u_macro/A_DIN`` before repair,
       +0.031 ns after; hold repaired to +0.05 ns
   * - g2c
     - 120 um for the luma windows, 150 um for the 4:2:2 windows
     - placement optimizer off
     - stopped at the clock tree once g2b had routed

Diagnosis
---------

Of the 71 violations of g2a, 36 lay at the inner end of the channel between ``b6`` and ``b7`` (x = 1,692 to
1,771 um, y = 425 to 554 um, one track over on a horizontal gcell) and 35 in two upright strips at the west end of
``b1`` (x = 58 to 94 um, y = 1,145 to 1,281 um, Metal2). The nets named in the violations, followed through
buffers to the cells they join:

======  ==========  =====================================================================
nets    violations  source -> load
======  ==========  =====================================================================
118     32          logic in the b6/b7 channel -> logic outside the channels
61      33          logic outside the channels -> ``b6`` (write data, address, enables)
56      29          logic outside the channels -> ``b7``
28      13          ``u_interp`` -> logic in the b6/b7 channel and outside
======  ==========  =====================================================================

So the channel of the next 4:2:2 window carries both the banks' write data in and the aligned window out across
its inner end; the other channels carry less (below). Track supply and demand at each channel's mouth, counted
on the horizontal layers between the two memory edges; supply is the free tracks less the global router's
reserve (0.5 on Metal3, 0.15 on Metal5), demand the global-route guides that cross the mouth:

=======  ==========  ====================  ====================  ====================
channel  height      g2a supply / demand   g2b supply / demand   nets across (g2a/g2b)
=======  ==========  ====================  ====================  ====================
b0/b1    120 / 150   375 / 361             469 / 450             145 / 203
b2/b3    120 / 150   375 / 372             469 / 483             157 / 222
b4/b5    120 / 150   374 / 374             468 / 443             191 / 250
b6/b7    120 / 150   374 / 407             468 / 345             197 / 149
vs       90          281 / 55              281 / 58              1 / 7
pf       90          288 / 76              288 / 80              31 / 23
=======  ==========  ====================  ====================  ====================

At 120 um every window channel stood at or near its supply at the mouth, and the one between ``b6`` and ``b7``
was over it by 33 tracks; the first core routed at 120 um (runs r1, r2), and its mouths were not measured. At
150 um the mouths have 94 tracks more and global routing had no overflow. The count is not the router's own
capacity, which is kept per gcell: at the mouth of b2/b3 in g2b the guides exceed it by 14 without overflow. The
60 um that the wider channels take come out of the band between the north and south pairs, which the 52% core
makes 61 um taller than the first core. The upright overflow at the west end of ``b1`` in g2a was not analysed
further; it is gone in g2b.

Fences and the placement optimizer
----------------------------------

g2b first stopped in detailed placement with DPL-0033: legalization put every fenced flop in its region ("Found
0 cells in wrong regions"), and the optimizer that follows it (``improve_placement``, set matching and global
swaps) moved six of ``u_win_prev``'s ``read_data`` flops out of their fence. The same step left two of
``u_win_next``'s outside in run g1 (v4). With ``ENABLE_DPO = 0`` detailed placement passed with all 128 flops in
their fences; the optimizer had shortened the wirelength by 2.4%.

Run r2: routing of the block with the configuration change
==========================================================

Made by ``make -f flow/flow.mk place cts grt route finish`` and ``make -f flow/flow.mk eco`` at commit 0f0cf49
(RTL of e3cd6d9), in the work folder of variant v3 of run g1, at 4 threads to global route and 8 after. The
variant ``base`` is the flow to the routed database; ``eco`` is ``flow/ihp/eco.tcl`` run on it with its extracted
parasitics, and is the database that is signed off (run s2). Compared with run r1 it has the new configuration
registers, the shift clock tap and chain heads after the tree, and repair to 80% of the slew and capacitance
limits; the outline is the same, and the read-data fences are off.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS (ns), slow
     - worst hold (ns)
     - other
   * - placement and scan stitching
     - about 16 min at 4 threads
     - -
     - -
     - 8 chains of 1,000 or 1,001 flops
   * - clock tree, repair, shift hold
     - 4.2 min (tree step)
     - -
     - shift hold -0.25 repaired to +0.05
     - mux input moved from 4.30 to 1.76 ns in shift
   * - global route
     - 40 min at 4 threads
     - +0.08 / 0 after repair
     - +0.05
     - overflow 0; 306 repair buffers; 20 hold buffers
   * - detailed route
     - 44.8 min
     - -
     - -
     - 0 violations, two antenna rounds
   * - finish, ``base``
     - 6.6 min
     - -0.80 / -3.25
     - -0.02
     - r1: -2.10 / -14.6
   * - ECO, ``eco``
     - about 27 min with the final views
     - +0.05 (flow's figures)
     - +0.05
     - 285 nets routed again, 0 violations

The setup miss after extraction fell from -2.10 ns (r1) to -0.80 ns: repair at 80% of the slew limit shortened
the aligner-to-``read_data`` nets, which still run round the lower bank, since the fences are off. The ECO
repaired what the flow saw; sign-off (run s2) reads -0.387 ns on the same paths.

Picture: ``r2-routed.png`` (run r2, variant ``eco``, commit 0f0cf49).

Run r1: routing of the full block and the timing ECO
====================================================

Made by ``make place cts grt route finish NUM_CORES=8`` and ``make eco`` from commit f38e952 (RTL of 2f789fa).
The variant ``base`` is the flow to the routed database; the variant ``eco`` is ``flow/ihp/eco.tcl`` run on
``base``'s routed database with its extracted parasitics, and is the database that is signed off.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS (ns), slow
     - worst hold (ns)
     - other
   * - placement and scan stitching
     - 11 min
     - +0.71 after global placement
     - -
     - 52.9% utilization; 8 chains of 988 or 989 flops
   * - clock tree, repair, shift hold
     - 4.2 min
     - clk +0.67, pclk +1.88
     - +0.05 slow and fast
     - 843 + 55 hold buffers
   * - global route
     - 20.5 min
     - +0.145 / 0
     - -0.008
     - overflow 0 on every layer; 4.69 m of wire; 83 antenna diodes
   * - detailed route
     - 42.5 min
     - -
     - -
     - 0 violations after 7 iterations; two antenna rounds (33 diodes)
   * - finish, ``base``
     - 7 min
     - -2.10 / -14.6
     - -0.23
     - 132 slew violations with extracted parasitics
   * - ECO, ``eco``
     - 39 min
     - +0.058 / 0 (flow's figures)
     - +0.032
     - 1,715 nets routed again, 0 violations, 56,163 cells, 56.4%

Global route, final congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          212977         96981           45.54%             0 /  0 /  0
    Metal3          402775        186517           46.31%             0 /  0 /  0
    Metal4          527280         89273           16.93%             0 /  0 /  0
    Metal5          676700        136079           20.11%             0 /  0 /  0

Diagnosis of the finish stage's -2.10 ns: the worst paths run from the window aligner to the ``read_data`` flops of
the luma windows. The aligner sits in the window channel (for example ``u_win_next.aligned[29]``, driven from
x = 2195 um, y = 1270 um, between b2 and b3), while placement put the ``read_data`` flop below the lower bank
(x = 2008 um, y = 1066 um). The memories block Metal1 to Metal4 and the channel is closed at the core edge, so
the net leaves through the channel's inner mouth and comes back: about 0.33 pF on an ``o21ai_1``, 4.8 ns of slew.
Global routing estimated these nets far shorter than the detailed router made them, so the repair at global route
did not see them. The ECO repaired what extraction showed and brought setup to -0.61 ns at sign-off (run s1), but
the cause is the placement of the ``read_data`` flops: they must stay in the channel with their aligner. That is
the next change of the floorplan hooks.

Picture: ``r1-routed.png``.

Runs
====

Every run that decided something, newest last. Slack is at the slow corner (1.08 V, 125 C) with the functional
constraints and 5% derates; hold at the fast corner. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - b1
     - 2f789fa
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - ``b1-block-time.rst``
   * - p1
     - 42b8b56
     - placement
     - +0.72
     - 0
     - -0.37 (before hold repair)
     - -
     - -
     - 856,760
     - ``p1-place.rst``
   * - p1 (tree)
     - 42b8b56
     - clock tree
     - +0.59
     - 0
     - +0.05
     - -
     - -
     - -
     - ``p1-place.rst``

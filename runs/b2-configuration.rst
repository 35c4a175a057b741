Run b2: configuration packets away from frame starts
====================================================

Made by ``scripts/sim_bench.sh`` (the twelve runs of ``design.json``) on the cases of commit 1f335ed, first with
the RTL of commit a9ee160 and then with that of commit e3cd6d9, and by ``signoff run signoff/memc.toml --only
lock,design,bench,coverage,mutants`` at commit e3cd6d9.

Case ``sizes`` now begins with configuration packets away from frame starts, and case ``tall`` with frames 160
blocks wide (design review R12 to R14). With the RTL as it stood, both ``sizes`` runs failed at the first word::

    BENCH FAIL: vout word 0 (frame 0 block (0, 0)): expected 0001c28000000000, got 00012b4204000000

The estimators had taken the first of the two packets sent after reset as soon as it was pending and built frame 0
at 4 x 2 blocks; the second packet then waited until both sides had taken the first. The fix passes the set from
the stream to the estimators and on to the interpolator, each at its own frame start (``memc_cfg``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL of a9ee160
     - RTL of e3cd6d9
   * - ``+case=sizes +vinhold=1``
     - fail (word 0)
     - pass, 36,399 cycles
   * - ``+case=sizes +stall=1 +seed=3``
     - fail (word 0)
     - pass, 71,780 cycles
   * - ``+case=tall``
     - pass, 180,245 cycles
     - pass, 180,357 cycles
   * - the other nine runs
     - not run again
     - pass
   * - coverage, lines and branches
     - -
     - 99.8%, 99.8%
   * - mutants, all and control
     - -
     - 26 of 30, 18 of 20
   * - ``FIGURE block_cycles``
     - -
     - 82

A copy of the new ``memc_cfg`` in which the estimators take a set without waiting for the interpolator fails
``+case=sizes +stall=1 +seed=3`` and passes ``+case=sizes +vinhold=1``: only the run with stalls makes the
estimators reach a frame start before the interpolator has taken the set of the frame before. A copy of case
``sizes`` without frame 0's configuration packet fails the bench's own frame check (``frame 0: configuration gives
4 x 2 blocks, meta.hex 18``).

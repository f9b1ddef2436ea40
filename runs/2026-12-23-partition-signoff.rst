Partition sign-off on the current RTL
=====================================

The first whole sign-off of ``dg_diffuse`` (run 9, on the RTL before commit
47e3b9f) passed 28 checks and failed one item, ``crossings reset/rst_n``. The
reset synchronizer then ANDed its release with the raw ``rst_n`` port, so the
raw reset reached all 102 reset flip-flops, which the reset scheme does not
allow. The gate had been added only to cover a simulation that starts with the
reset already low. We removed it and made the testbench drive both resets high
at time zero and low 0.5 ns later, so that asynchronous resets act before the
first clock edge.

We then rebuilt the partition from a clean clone of commit 47e3b9f (``make
diffuse-final diffuse-views``, four threads) and ran ``signoff run
signoff/dg_diffuse.toml -j 5``. That run failed only ``record``, because the
recorded bench cycles, excepted endpoints and power had moved with the
testbench's new runs and the new reset. We renewed them with ``--record`` on
bench, constrained, exceptions and power, and ran the whole sign-off again.

Verdict lines of the second run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 10 s
    PASS  antenna      1 of 1 items passed, 20 s
    PASS  crossings    3 of 3 items passed, 31 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  placement    3 of 3 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  corners      12 of 12 items passed, 121 s
    PASS  slack        39 of 39 items passed, 122 s
    PASS  routing      6 of 6 items passed, 193 s
    PASS  macros       7 of 7 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  bench        4 of 4 items passed, 237 s
    PASS  rtl          7 of 7 items passed, 326 s
    PASS  lvs          10 of 10 items passed, 353 s
    PASS  clocks       10 of 10 items passed, 385 s
    PASS  exceptions   3 of 3 items passed, 385 s
    PASS  constrained  19 of 19 items passed, 385 s
    PASS  sdc          20 of 20 items passed, 385 s
    PASS  power        3 of 3 items passed, 398 s
    PASS  ir           2 of 2 items passed, 449 s
    PASS  gatesim      2 of 2 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 714 s
    PASS  drc          3 of 3 items passed, 728 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dg_diffuse: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

    figures: synth_cells=15795 setup_slack_ns=1.1143 hold_slack_ns=0.058703
             power_mw=17.73 bench_tile_cycles=3950 die_area_um2=1.0897e+06

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (before)
     - Commit 47e3b9f (after)
   * - verdict
     - FAIL (crossings reset/rst_n)
     - PASS, 29 checks
   * - setup slack, slow
     - +1.192 ns
     - +1.114 ns
   * - hold slack, worst corner
     - +0.041 ns
     - +0.059 ns
   * - power
     - 18.3 mW
     - 17.7 mW
   * - synthesized cells
     - 15,712
     - 15,795

Notes from the run: the rtl check rests 82 of 7,855 compare points (lane sum
bits) on 20,000 random cycles rather than a proof; the RC corners are the kit's
nominal rules scaled by 1.12 and 0.88; the mutants check passed with survivors
17, 27 and 28 in the all-modules draw.

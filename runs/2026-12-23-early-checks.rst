Early constraint checks
=======================

``signoff run --early`` holds each level's SDC to the specification's limits
before routing: lock, sdc, constrained, exceptions and the tap rule, in both
modes and at both corners, with ideal clocks. CI runs it on the partition's
placed DEF and on the top's synthesized netlist at every landing
(``make ci-flow``). We also ran it once on the top's placed DEF, with the
partition's timing views, on the RTL of commit 402f447:

    note: an early run on build/dg_top/placed.def, with ideal clocks and no parasitics; 'signoff help early' says what it leaves out
    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 39 s
    PASS  constrained  19 of 19 items passed, 39 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          21 of 21 items passed, 40 s
    SIGNOFF PARTIAL dg_top (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

The only note is that ``rst_n`` is bounded by a ``set_max_delay`` and has no
port budget. That is intended: it is the asynchronous chip reset, released by a
synchronizer in each domain and in each partition, and its paths are bounded
by one core period. The top's placed DEF holds 59,035 timed endpoints against
32,212 in its synthesized netlist, because the partitions' views add their
link and scan endpoints.

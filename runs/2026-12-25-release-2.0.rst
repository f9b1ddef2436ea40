Release 2.0: a 125 MHz grade, respun from RTL with the depth limits
===================================================================

Release 2.0 implements both levels again from RTL that holds release 1.4's
depth limits, and signs off one layout of each level at the requirements'
115 MHz (8.7 ns) and at a 125 MHz grade (8.0 ns), whose limits differ only in
the functional core clock. The flow closes at 8.0 ns. The plan's clocking
section gives the grade's budgets (plan, section 125 MHz grade), and design
review cases G1 to G5 are its review.

Run 20 was the first pass: both levels built at 8.0 ns from a working clone,
each sign-off configuration run once with ``--record``, and the own checks.
Run 21 is the release run, ``make signoff`` and then ``make`` in a clean clone
of commit c4cd541 with an empty build folder.

The release run
---------------

Run 21 ran ``make signoff`` once in a clean clone of commit c4cd541 with an
empty build folder, then ``make``. Its routed DEF of each level is run 20's
byte for byte, and its sign-off figures equal run 20's record, so the record
check passed at every level. Every sign-off ran with ``--release``:

.. code-block:: text

   SIGNOFF PASS dg_diffuse_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dg_diffuse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dg_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dg_top_125: 31 passed; not applicable: frozen, rebuilt, faults

The own checks passed: flat timing at both grades (``FLAT_TIMING PASS``
twice), scan flush of 3 and 32 chains of at most 808 flip-flops, exactly two
register stages on all 272 pass-through bits, the clock report, the four-state
reset run in both orders, both 1080p frames at both read latencies, the link
monitor and the strict antenna run (31 rules, no marker). ``make`` then wrote and read
back the hand-off set (HANDOFF PASS, 30 files). ``make signoff`` took 1 hour 59 minutes.

RTL changes for the grade
-------------------------

- ``dg_tile_writer``: the blend's base no longer waits for the row compare. In
  release 1.4's sign-off (run 19, func, slow) the top's worst path ran from
  ``u_regs.tile_lines[1]`` through the compare ``line >= height`` and the
  base multiplexer into ``u_tile_writer.stage_difference[1][15]``, +0.576 ns
  at 8.7 ns, so about -0.12 ns at 8.0 ns. A dropped row never loads the blend
  stage (its clock gate is closed), so the base can follow ``blending`` alone.
  The path is gone from the top's worst paths in run 20.
- ``dg_tile_writer``: eight D[prev] rows instead of six (1,024 flip-flops).
  Design review case G3: at 8.0 ns the fabric's read latency, a time, is 22 to
  70 cycles. The two-frame run (``scripts/frame_cycles.py --latency 22 70``)
  gave a longest residency of 4,004 cycles with six rows, over the
  4,000-cycle limit:

  .. code-block:: text

     frame      image  tile phase  of plan of frame TILE_CYCLES        depth
         1  outdoor:2   1,529,531    99.3%    79.8%        4004        match
     failure: frame 1 TILE_CYCLES 4004 over 4000

  Seven rows gave 3,962 cycles and eight 3,923, the first frame's figure,
  which no D[prev] wait sets.

Neither change touches the partition.

Flow changes
------------

- The flow's SDC sets the core clock at 8.0 ns at both levels. The crossing
  and reset bounds follow the functional period, and the shift mode keeps
  8.7 ns.
- A closure stage after routing has the sign-off command extract the routed
  layout, reads both corners' SPEF and repairs setup and hold there if they
  miss 0.05 and 0.02 ns. In both runs both levels met the margins, so the
  layouts were kept as routed. The repair branch was run once, on a copy of the
  partition with forced margins (tool notes, section Closure).
- The floorplan script states both frozen outlines in um; its outline, macro
  and pin files are byte for byte release 1.4's.

Flow extraction against sign-off's, worst setup at 8.0 ns (slow corner):

.. list-table::
   :header-rows: 1

   * - Level, layout
     - Flow's final report
     - Sign-off extraction (closure stage)
     - Sign-off, ``_125``
   * - ``dg_diffuse``, run 20
     - +0.877 ns
     - +0.843 ns
     - +0.844 ns
   * - ``dg_top``, first 8.0 ns build (six rows)
     - +1.028 ns
     - +0.649 ns
     - not run
   * - ``dg_top``, run 20
     - +1.104 ns
     - +0.955 ns
     - +0.957 ns

The flow's own extraction was up to 0.38 ns optimistic at the top, which is
why the closure stage judges on sign-off's.

Worst paths
-----------

Release 1.4 (run 19) against run 20, setup at the slow corner, functional mode:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.4 at 8.7 ns
     - Run 20 at 8.7 ns
     - Run 20 at 8.0 ns
     - Worst endpoint in run 20
   * - ``dg_diffuse``
     - +1.098 ns
     - +1.544 ns
     - +0.844 ns
     - ``g_lane[3].u_lane.total[15]``
   * - ``dg_top``
     - +0.576 ns
     - +1.657 ns
     - +0.957 ns
     - ``u_tile_loader.link_word[36]``

Hold is +0.054 ns at the partition (``scan_out[1]``, fast) and +0.030 ns at
the top (``u_tile_writer.g_prev[5].row[2][11]``, a scan input, fast), at
either grade. Release 1.4 had +0.046 and +0.075 ns.

Flat timing of both levels on sign-off's extraction (run 20):

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, func slow
     - Setup, shift slow
     - Hold, worst
     - Far link inputs (``u_part2``)
     - Near link input hold (``u_part0``, fast)
   * - 115 MHz
     - +1.543 ns
     - +4.476 ns
     - +0.030 ns
     - 3.835 of 5.5 ns
     - 0.138 against 0.1 ns
   * - 125 MHz
     - +0.843 ns
     - +4.476 ns
     - +0.030 ns
     - 3.835 of 5.5 ns
     - 0.138 against 0.1 ns

Power
-----

At the typical corner on the workload run, with the partitions counted from
their own sign-off (run 20):

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.4 (8.7 ns)
     - 115 MHz
     - 125 MHz
     - Goal at 125 MHz
   * - ``dg_diffuse``
     - 14.8 mW
     - 14.55 mW
     - 15.77 mW
     -
   * - ``dg_top``, partitions included
     - 87.1 mW
     - 86.77 mW
     - 94.05 mW
     - 114.4 mW

The faster clock cost 7.3 mW at the top, 8.4%, close to the 8.75% that the
clock ratio gives, since the workload run does the same work in fewer
nanoseconds. At 115 MHz the top, with its eight D[prev] rows and its repair
for 8.0 ns, takes 86.77 mW, against release 1.4's 87.1 mW. The goal at
125 MHz (114.4 mW) keeps release 1.3's energy per cycle; the grade uses 82%
of it.

What failed on the way
----------------------

- The first sign-off of ``dg_diffuse_125`` failed power and IR drop, because
  the workload run kept the bench's 8.7 ns clock. ``[power] workload`` now
  passes ``+period_ns=8.0``.
- Run 20 ran the four configurations side by side. The top's runs found no
  partition run that had judged its GDS, so LVS and levels failed and the
  top's power left the partitions out (28.6 mW). Both DRC runs of the top were
  stopped by the kernel when memory ran out (two DRC runs and the strict
  antenna run together). ``make signoff`` now runs the partition's sign-off
  first and the top's two grades one after the other. Once the partition's
  runs had passed, ``--only lvs`` passed at both grades of the top, and power
  was recorded again with ``--only power,ir``.
- The throughput run at 22 to 70 cycles of latency (above).
- The top's 125 MHz sign-off counted each partition copy at the partition's
  115 MHz power (89.2 mW), because the command finds a block's run by the
  block's name. Each grade's configuration now names the partition run of its
  grade (``report`` of the partition's ``[[macro]]``), which gave 94.1 mW on
  run 20's layout.
- The first release run, at commit 01ba2da, stopped in the partition's route
  stage: ``make -j 3`` passed its job slots to the flow's own make, which ran
  the detailed route and the fill step side by side, and the fill step found
  no routed database. The flow's make now runs with ``-j 1``. The second, at
  commit f1a14dc, was stopped when a process of the first wrote into its
  sign-off folder, and was restarted with the configuration fix above as
  commit c4cd541.

What is missed
--------------

- The top's hold margin is +0.030 ns, against +0.075 ns in release 1.4. It is
  met at both corners and in flat timing; the closure stage's hold margin of
  0.02 ns did not ask for a repair.
- The top's global route ended with 138 tracks of overflow on 100 gcell edges
  (release 1.3: 8 tracks); detailed routing finished with no violation.
- The D3 and D4 alignments are now tested in a unit testbench of the register
  block. A write still in AHB wait states at ``vid_sof`` is decided before the
  register block and is not tested.
- Neither level has metal fill or a density check; IR drop is judged with ideal
  supplies at every TopMetal2 strap.
- The locked bench still lacks the items listed at release 1.4 (odd-row and
  odd-column tiles, one request after each reset, a watch on the tile buffers'
  accesses, a count of gated clock edges).

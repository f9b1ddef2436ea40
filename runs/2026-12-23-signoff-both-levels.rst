Sign-off of both levels, first complete pass
============================================

Both levels were built from the committed sources of commit d579b20 (RTL of commit 47e3b9f)
through GDS, and each was given a whole sign-off run, the partition first, since the top's
``levels`` check needs the partition's own passing run on the same GDS:

.. code-block:: sh

   signoff run signoff/dg_diffuse.toml -j 6 --record --out build/signoff/dg_diffuse
   signoff run signoff/dg_top.toml -j 8 --record --out build/signoff/dg_top

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dg_diffuse: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN dg_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The partition ran in 12 minutes, the top in 27. ``record`` is not applicable because the runs
wrote their figures into ``runs/signoff.csv``. The one open item of the top is its pending row:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1623 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The five survivors change nothing at a port, and ``signoff/pending`` gives the reason for each.
For number 6 we checked that the clear with bit 6 of its address inverted still writes all 256
bins once, only in another order. The control bar is met (17 of 20).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dg_diffuse
     - dg_top
   * - setup slack, slow, worst of both modes
     - +1.085 ns
     - +1.179 ns
   * - setup slack, shift, slow
     - +5.175 ns
     - +4.085 ns
   * - hold slack, worst of both modes and corners
     - +0.077 ns (fast)
     - +0.073 ns (fast)
   * - clock skew at the registers
     - 0.040 ns
     - 0.307 ns
   * - synthesized cells
     - 15,795
     - 42,778
   * - placed cells
     - 18,135
     - 55,141 (102,588 with the partitions' logic)
   * - die area
     - 1.089 mm2
     - 7.466 mm2
   * - static IR drop
     - 0.03%
     - 0.10%
   * - power, bench workload
     - 18.1 mW
     - 132.6 mW, each partition with its own run
   * - DRC, LVS, router
     - clean
     - clean
   * - lines and branches covered
     - 97.5%, 94.0%
     - 99.4%, 98.5%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 25 of 30, 17 of 20

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Top sign-off check
     - First route (``2026-12-23-top-to-gds.rst``)
     - This pass
   * - slack
     - fail, -3.044 ns at 31 endpoints
     - pass, 48 of 48
   * - routing
     - fail, 2,285 router markers
     - pass, 6 of 6
   * - lvs
     - fail, 54 shorts
     - pass, 13 of 13
   * - antenna
     - fail, 11 nets over ratio 200
     - pass
   * - structure
     - fail, 3 of 6
     - pass, 7 of 7
   * - crossings
     - fail, no entries
     - pass, 11 of 11
   * - macros
     - fail, partition LEF rewritten during the run
     - pass, 19 of 19
   * - drc, gatesim, ir, levels
     - not finished
     - pass
   * - mutants
     - not finished
     - open, 25 of 30

What was left out or not checked
--------------------------------

- The top's DRC ran the kit's main rules only. The kit's extra rules run on one core each and
  were left out with ``[decks] extra_rules = false``, as sign-off itself leaves them out of a
  release run above 10,000 cells. The partition's runs include them.
- Neither level checks metal density, since neither has metal fill. The chip's fill is outside
  this block.
- Static IR drop is taken with ideal supplies at every TopMetal2 pin shape of the top (117 for
  VDD, 119 for VSS), which is where the chip's grid joins the block. Bump positions are not
  known here.
- Sign-off times the top with the partition's timing views, not flat. Flat timing of both
  levels is the project's own check (``make flat-timing``), which passes on these layouts
  with the flow's nominal extraction read at both corners.
- Sign-off's equivalence of the top rests on random simulation for 235 of 41,956 compare points
  (``u_tile_loader.link_word`` and others), and the partition's for 83 of 7,855, as its notes
  say.
- Sign-off's antenna check does not see nets that cross a hardened block's edge, and the kit's
  deck credits a driver that only a higher metal joins. We ran the kit's antenna deck by hand on
  the top's GDS (partitions merged) with diode credit taken only from a diode on the net itself,
  and no other relief. It took 24 minutes on one core and found no marker in any of its 31
  rules. The run is not scripted in the project.

Rebuilt from a clean clone
--------------------------

``make signoff`` in a fresh clone with an empty build folder first gave a different outline
(partition 1,300.8 x 839.2 um, die 3,216 x 2,472 um), with record failing on the areas and one
SRAM output pin over its capacitance limit (67.2 fF against 64). The partition's floorplan had
taken the top's area from whatever top netlist the build folder held. With the top's area
committed in ``flow/floorplan.py`` (commit c45b842), a second clean run of that commit
reproduced the working build exactly and ended with exit 0 after 53 minutes:

.. code-block:: text

   SIGNOFF PASS dg_diffuse: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF OPEN dg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
   FLAT_TIMING PASS
   SCAN_SHIFT PASS: 3 chains of at most 805 flops, clocks clk at 25 MHz
   SCAN_SHIFT PASS: 32 chains of at most 805 flops, clocks clk, hclk at 25 MHz
   PASSTHROUGH PASS: all 272 bits reach pass_out through exactly 2 register stages
   CLOCK_REPORT PASS
   XCHECK PASS: RTL, seed 1, exit code 0
   FRAME_CYCLES PASS: 2 of 2 frames kept, 5,298,289 cycles in 35 s

Both record checks pass there, so the figures in ``runs/signoff.csv`` are those of a build
from committed files.

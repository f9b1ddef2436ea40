Release 1.3: power recovery
===========================

Release 1.3 is commit c4f61ce. It draws 87.9 mW at the typical corner on the testbench's
workload run, against 131.5 mW in release 1.2 (33% less, goal 105.2 mW). The power breakdown of
release 1.2 (run record "Power breakdown of release 1.2") gave the causes, and each fix below
names its line there (B1 to B9). The RTL changes are clock gates and the row window's storage;
the flow and the outlines are unchanged.

Figures in the tables come from the trial build of the same design (clones of the integration
branch at 0668be3 for the partition and 526629a for the top, the layouts that
``runs/signoff.csv`` was recorded from). The release run is described at the end.

Before and after
----------------

By group, in mW at the typical corner, from each level's sign-off power figures:

.. code-block:: text

   dg_top                    release 1.2   release 1.3
   sequential                37.42         13.33
   combinational              7.64          6.52
   clock network             12.31          6.48
   top SRAMs                  2.68          2.52
   four partitions           71.45         59.02
   level                    131.51         87.88

   dg_diffuse                release 1.2   release 1.3
   sequential                 7.08          4.24
   combinational              1.57          1.68
   clock network              2.61          2.29
   tile buffers               6.61          6.54
   level                     17.86         14.75

By unit (``make power-breakdown``), in mW, each with its registers, its logic, its part of the
clock network and its SRAMs:

.. code-block:: text

   dg_top             1.2     1.3     line      dg_diffuse      1.2     1.3     line
   clock tree         12.22   6.35    B1, B2    u_window        3.91    2.57    B3
   u_pass_south        6.15   6.08    B8        u_buffer_a      3.74    3.51    B4
   u_tile_loader       5.88   2.55    B2        u_buffer_b      3.50    3.25    B4
   u_luma_writer       4.56   0.21    B1        clock tree      2.60    2.25    B3, B4
   u_axi_master        4.45   0.91    B1        g_lane[*]       1.91    1.89
   u_tile_writer       4.41   1.11    B2, B6    u_tin           0.94    0.32    B4
   u_regs              4.13   0.13    B1        u_seq           0.48    0.33    B4
   u_pass_north        3.60   3.46    B8        u_tout          0.37    0.23    B4
   u_scene             3.05   0.37    B1        own registers   0.34    0.32
   u_downscale         2.50   1.69    B1
   u_edge_hist         2.46   1.82    B2
   u_video_in          1.86   0.77    B1
   u_color_hist        1.44   0.96    B2
   u_template_store    1.16   0.52    B1
   u_tile_sched        0.52   0.52
   u_reg_bridge        0.46   0.17    B1
   other               1.21   1.23

Register clock edges per cycle at the top fell from 6,477 to 1,802, and those that load held
data from 5,949 to 1,357; in each partition from 1,214 to 628, and from 1,015 to 512. The
pass-through stages (272 held edges of the top's) move on every edge by specification.

Fixes
-----

- B1 and B2: 21 gates at the top and 13 in each partition, all ``dg_clock_gate`` with the test
  enable on ``scan_en``. A unit has one gate for registers that are written rarely and at
  different times (``dg_regs``: 861 of 864 registers; ``dg_scene``, ``dg_template_store``,
  ``dg_reg_bridge``), and more only where they stop many edges: one per beat of the luma
  writer's burst buffer, five in the AXI master. The tile loader's pipeline gate, open in every
  cycle in release 1.2, now opens when a word enters a stage, and the loader and writer kept 40
  gates by merging small ones.
- B3: the row window's two untapped seven-word stretches are circular buffers with a slot
  pointer and a gate per slot, so 763 of its 1,531 flip-flops are clocked per step instead of
  all 1,528.
- B4: the tile buffers' read-data registers load only in the cycle after a read, and the
  tile-in, sequencer and tile-out registers sit behind gates.
- B6: the shared read bus of the loader's row store and the writer's D[prev] rows is held at zero
  outside their beats.

Weighed and not done:

- B5, the pass accesses outside the cone that the core depends on (about 1 mW a partition): the
  design review found that an error in that window would hardly reach the ports (Q1), so it
  waits for a testbench that watches the buffer accesses.
- B7, the clock trunk (6.31 mW at the top, now 2.55 mW over 112 buffers): gating removed most of
  the tree below the gates; the trunk was not changed.
- B9, cells that repair upsized: the flow's power recovery gives all spare setup slack to power
  and area, while sign-off keeps about 1.05 ns of it at slow, and all the top's logic draws
  6.5 mW. It was not tried.

Each gate whose registers have an asynchronous reset is also open while the reset is asserted.
The testbench starts in reset with no reset edge, so without this the simulator never ran those
reset branches: the partition's branch coverage was 84.6% against 90% in the first trial, 94.1%
after. The sign-off RTL check also read the window's slots and the luma writer's beats, each
written on its own gated clock, as memories that it cannot map; each is now a register of its
own.

Clock arrival across the levels
-------------------------------

In release 1.2 the partitions' registers led the top's by 0.165 ns at slow and 0.068 ns at fast.
Measured on that build (flat and with views, with and without derate, at both extractions):
0.046 ns was left by the tree step, 0.078 ns comes from balancing on the flow's extraction
against sign-off's, and 0.042 ns from the view giving the latest register where the budgets count
from the mean; the views carry no derate in their clock-tree arcs. A trial with the partition
pins built 0.165 ns late put the far pair within 4 ps of the top but the near pair 0.101 to
0.111 ns behind it, so it was dropped. In release 1.3 the lead is 0.038 to 0.078 ns at slow and
0.021 to 0.032 ns at fast. The integration notes give the partition's insertion delay at both
corners.

What is missed
--------------

- Flat timing's comparison of the partition views: two arcs are 11 ps optimistic at slow against
  the bound of 10 ps (early clock to output at ``u_part0/scan_out[2]``, setup at
  ``u_part1/tout_ready``); release 1.2 was within 2 ps. Flat timing itself meets every budget
  (smallest margin 0.069 ns). ``signoff/pending`` lists it; the cause is not found.
- The testbench simulates more slowly: 7.83 G instructions in the workload run against 6.22 G
  (26% more, callgrind on the sign-off build). Each gate instance costs the simulator about the
  same in every cycle. The twelve runs took 25.6 s under load against the 40 s allowed.

Release run
-----------

A fresh clone of c4f61ce, with ``build/`` a link to an empty folder, ran ``make signoff`` from
07:28. Both sign-offs passed, and every figure lay within 2% of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dg_diffuse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dg_top: 31 passed; not applicable: frozen, rebuilt, faults
   goals: power_mw 87.878 (at most 105.2)

``make signoff`` then stopped with exit 2 at flat timing (the view comparison above) at 08:21.
``make -k own-checks`` ran the rest; all of them passed:

.. code-block:: text

   FLAT_TIMING FAIL: func slow clock to output, early: the view is 0.011 ns optimistic at u_part0/scan_out[2]
   SCAN_SHIFT PASS: 32 chains of at most 808 flops, clocks clk, hclk at 25 MHz
   PASSTHROUGH PASS: all 272 bits reach pass_out through exactly 2 register stages
   CLOCK_REPORT PASS
   XCHECK PASS (both orders of release)
   FRAME_CYCLES PASS: 2 of 2 frames kept, 5,298,289 cycles in 51 s
   ANTENNA_STRICT PASS: dg_top, 31 rules, 0 markers, 18.9 minutes on 4 thread(s)
   LINK_MONITOR_PROBE PASS

``make`` then wrote and read back the hand-off set (exit 0). ``signoff run --release`` on the
partition ran in the trial clone after it was brought to c4f61ce, on the same layouts, and gave
SIGNOFF PASS; the top had no ``--release`` run. Flat timing of the release build gave the same
clock arrivals as the trial build to the last digit.

Power breakdown of release 1.2
==============================

Release 1.3 is a power job: 20% off the block's ``power_mw`` on the same workload, with every
target of release 1.2 kept. This record is its starting point. Each later fix names the line
below that gives its reason.

All figures come from the sign-off runs of the release 1.2 build (commit dbe96f2, run 15), at
the typical corner (1.20 V, 25 C) on the testbench's workload run (94,509 cycles of ``clk``,
822 us), with the activity that sign-off took from that run:

- ``scripts/power_breakdown.py`` reads a level's ``power/instances.tsv``, its
  ``power/clocks.log`` (sign-off's own grouping of clock and sequential cells),
  ``activity/activity.tcl`` and the routed netlist. Unnamed cells go to the unit of most of the
  registers that they drive, and clock buffers to the unit of the registers below them, or to
  the trunk where those belong to several units.
- ``scripts/sram_accesses.py`` runs the same workload on the RTL of commit 61dd266 (the RTL of
  dbe96f2) with a counter beside the testbench, and counts every SRAM's reads and writes, and
  the partition accesses that the drained core depends on.

The block is 131.51 mW: the top's own cells 60.06 mW and four partitions at 17.86 mW each from
the partition's own run (71.45 mW).

By group
--------

.. code-block:: text

   dg_top          internal  switching  leakage  total
   sequential      35.41     2.01       0.01     37.42
   combinational   1.18      6.46       0.00     7.64
   clock           3.70      8.61       0.00     12.31
   macro (SRAMs)   2.68      0.00       0.00     2.68
   partitions                                    71.45
   level           42.97     17.07      0.02     131.51

   dg_diffuse      internal  switching  leakage  total
   sequential      6.67      0.40       0.00     7.08
   combinational   0.54      1.02       0.00     1.57
   clock           1.05      1.56       0.00     2.61
   macro (SRAMs)   6.60      0.01       0.00     6.61
   level           14.87     2.99       0.01     17.86

Leakage is 0.02 mW, so the job is dynamic power. Internal power of registers and SRAMs is most
of it.

By unit
-------

Total power of each unit in mW, with its registers, its logic, its part of the clock network
and its SRAMs (internal, switching and leakage are in the script's output).

.. code-block:: text

   dg_top             total  registers  logic  SRAM     dg_diffuse     total  registers  logic  SRAM
   clock tree         12.22                             u_window       3.91   3.87       0.04
   u_pass_south       6.15   2.26       3.89            u_buffer_a     3.74   0.31              3.43
   u_tile_loader      5.88   4.73       1.10            u_buffer_b     3.50   0.32       0.01   3.18
   u_luma_writer      4.56   4.53       0.02            clock tree     2.60
   u_axi_master       4.45   4.26       0.19            g_lane[*]      1.91   0.53       1.39
   u_tile_writer      4.41   3.77       0.60            u_tin          0.94   0.92       0.03
   u_regs             4.13   4.12       0.01            u_seq          0.48   0.46       0.02
   u_pass_north       3.60   3.16       0.44            u_tout         0.37   0.36       0.01
   u_scene            3.05   3.02       0.04            own registers  0.34   0.32       0.02
   u_downscale        2.50   1.25       0.03   1.22
   u_edge_hist        2.46   1.57       0.06   0.83
   u_video_in         1.86   1.69       0.17
   u_color_hist       1.44   0.92       0.06   0.45
   u_template_store   1.16   0.98       0.00   0.18
   ports and ties     0.94              0.94
   u_tile_sched       0.52   0.50       0.01
   u_reg_bridge       0.46   0.39       0.06
   u_ahb_slave        0.20   0.18       0.02

``u_pass_south``'s logic is the 272 output buffers of ``pass_out``, which switch with the
display engine's data into the 20 fF port loads.

Registers clocked while their data holds
----------------------------------------

For each register, the clock edges that reach it and the edges at which its output does not
change. The last column is that held share of the register's own power, without its clock
wires.

.. code-block:: text

   dg_top             flops   edges/cycle  held/cycle  register mW  held share mW
   u_luma_writer      1,085   1,085        1,080       4.53         4.51
   u_regs               864     864          864       4.12         4.12
   u_axi_master         823     823          760       4.26         3.77
   u_scene              638     638          637       3.02         3.01
   u_tile_loader      3,062     563          496       4.73         3.75
   u_tile_writer      4,489     441          421       3.77         3.10
   u_edge_hist          531     318          301       1.57         1.45
   u_video_in           323     323          281       1.69         1.46
   u_downscale          247     247          222       1.25         1.11
   u_template_store     211     211          210       0.98         0.98
   u_color_hist         270     182          175       0.92         0.86
   u_pass_south         272     272          136       2.26         1.13
   u_pass_north         272     272          136       3.16         1.58
   u_tile_sched         111     111          107       0.50         0.48
   u_reg_bridge          85      85           85       0.39         0.39
   u_ahb_slave           90      39           39       0.18         0.18
   level             13,375   6,477        5,949      37.36        31.89

   dg_diffuse         flops   edges/cycle  held/cycle  register mW  held share mW
   u_window           1,528     580          423       3.87         2.71
   u_tin                185     185          180       0.92         0.89
   u_seq                100     100           95       0.46         0.43
   u_tout               196      77           75       0.36         0.35
   g_lane[*]            212      78           62       0.53         0.40
   u_buffer_b            64      64           61       0.32         0.30
   u_buffer_a            64      64           60       0.31         0.29
   own registers         64      64           58       0.32         0.29
   level              2,415   1,214        1,015       7.08         5.65

Of the top's 6,477 register clock edges per cycle, 5,949 load data that is already there.
Eleven top units clock every register on every edge (``u_regs``, ``u_scene``,
``u_luma_writer``, ``u_axi_master`` and the rest have no gate). A partition's window shifts
all 1,472 history flip-flops on every step, although the lanes read only nine of its 23 words.

Clock gates
-----------

Enable duty on the workload (fraction of cycles open) and registers behind each gate; the
script lists every gate.

.. code-block:: text

   u_tile_loader.u_pipe_gate                    1.000   306
   u_tile_loader.u_launch_gate                  0.247    64
   u_tile_loader.u_prior.u_sample_gate          0.250    29
   u_tile_loader.u_rows.u_shift_gate            0.086   704
   u_tile_writer.u_stage_gate                   0.098   108
   u_tile_writer.g_buffer[0..4].u_gate          0.049   128 each
   u_tile_writer.g_prev[0..5].u_gate            0.003   512 each
   u_edge_hist.u_sobel_gate                     0.137   247
   u_color_hist.u_class_gate                    0.131   101
   (21 more loader gates, each below 0.03)
   dg_diffuse u_window_gate                     0.379 1,528
   dg_diffuse u_lane_gate                       0.370   212
   dg_diffuse u_tout.u_hold_gate                0.005   120

``u_pipe_gate`` is open in every cycle: its enable is wider than the data's changes. Every
other gate opens close to the duty of its unit's work. ``g_prev``'s 3,072 registers still draw
1.65 mW at 0.3% duty, because their shared data inputs toggle in every cycle.

SRAMs
-----

.. code-block:: text

   SRAM (per partition)   reads    writes   per cycle   mW (from counts)
   buffer A               20,880   23,232   0.467       4.01
   buffer B               17,424   23,232   0.430       3.72
   SRAM (top)
   luma line              12,288   12,288   0.260       1.17
   Sobel lines 0 and 1     3,072    1,536   0.049       0.16 each
   edge histogram          6,308    6,564   0.136       0.47
   colour histogram        6,656    6,912   0.144       0.49
   template store          1,216      768   0.021       0.13

The milliwatts here multiply the counts by the macros' read and write energies (68.9 and 80.0 pJ
for the 512 x 64 macro); sign-off's own figure for the partition's two buffers is 6.61 mW,
since it weighs the Liberty's access states by the pins' static probabilities.

Each partition runs twelve residencies in this run. A pass reads and writes every one of the
484 words, but pass p (0 to 5) only needs rows and columns p to 43 - p, and its result only
rows and columns p + 1 to 42 - p, because the drained core is 32 x 32 and each pass reaches one
sample further:

.. code-block:: text

   partition   pass reads  needed   pass writes  needed   unneeded (mW from counts)
   each        34,848      29,208   34,848       26,856   1.25

So 16% of the pass reads and 23% of the pass writes are not used. A load also writes every word
into both buffers, so that buffer B holds the guides (5,808 writes, 0.57 mW); the passes then
write depth bits only. Every other SRAM read in the run feeds a register that uses it: the
drain's 288 reads per residency hold the 32 x 32 core off its word boundary, the histograms
read each bin before they write it, and the line SRAMs read each word once a line.

Clock tree
----------

.. code-block:: text

   dg_top       2,451 buffers and inverters, 12.22 mW (9.3% of the block); 42 gates, 0.09 mW
                trunk (feeds several units) 450 buffers 6.31 mW; tile loader 629 1.13 mW;
                luma writer 111 0.90 mW; AXI master 79 0.68 mW; register block 70 0.55 mW;
                pass-through 74 0.77 mW; tile writer 800 0.32 mW; others 1.56 mW
   dg_diffuse   448 buffers and inverters, 2.60 mW (14.6% of the partition); 3 gates
                trunk 85 buffers 1.13 mW; window 256 0.90 mW; lanes 41 0.19 mW; others 0.38 mW

Most of the top's tree is sg13g2_inv_4 (1,616), under the kit's fanout limit of eight.

Causes, costs and fixes
-----------------------

Costs are for the whole block (a partition's four times over), in mW at the typical corner.
The savings are estimates from the tables above, before layout.

.. list-table::
   :header-rows: 1

   * - Line
     - Cause
     - Cost
     - Fix
     - Expected saving
   * - B1
     - top registers clocked with their data held, in units with no gate (``u_luma_writer``,
       ``u_regs``, ``u_axi_master``, ``u_scene``, ``u_video_in``, ``u_downscale``,
       ``u_template_store``, ``u_tile_sched``, ``u_reg_bridge``), their held share
     - 19.8, and 3.0 of clock tree below them
     - a gate per register group on its load condition, so that only the group being written
       is clocked; the luma writer's burst slots and the AXI tables gated per entry
     - 17 to 20
   * - B2
     - held edges in the gated top units (``u_tile_loader``, ``u_tile_writer``,
       ``u_edge_hist``, ``u_color_hist``), among them ``u_pipe_gate`` open in every cycle
     - 9.2, and 1.7 of clock tree
     - narrower enables and gates on the pipeline stages by their valid
     - 4 to 6
   * - B3
     - the partition's window shifts 1,472 history flip-flops per step, of which only the
       tapped words are read
     - 10.8 (held share), 3.6 of clock tree
     - write pointer for the two untapped stretches (seven words each), one gated word written
       per step
     - 7 to 9
   * - B4
     - other partition registers clocked on every edge (tile-in, sequencer, tile-out, the
       buffers' read-data registers, lanes)
     - 11.8
     - gates on header, skid, token and read-data registers
     - 6 to 8
   * - B5
     - partition pass accesses outside the cone that the core depends on, and the load's copy
       of the guides into buffer B
     - 5.0 and 2.3 (from counts; sign-off weighs SRAM power about 15% lower)
     - deassert the SRAM enable outside the cone
     - about 4
   * - B6
     - shared data inputs of gated registers that toggle in every cycle (``g_prev``)
     - 1.65
     - hold the bus when no register takes it
     - up to 1.4
   * - B7
     - clock trunk (buffers that feed several units)
     - 6.31 at the top, 4.5 in the partitions
     - none planned: gating removes leaves, not the trunk
     - none
   * - B8
     - pass-through stages and their 272 output buffers
     - 9.75
     - none: they move on every edge by specification
     - none
   * - B9
     - cells that repair upsized
     - part of 7.64 (top) and 1.57 (partition) of logic
     - power recovery in the flow's repair once timing has margin
     - under 1

B1 to B4 need only gates and the window's storage; together they are estimated at 34 to
43 mW against the 26.3 mW that the goal asks for (131.5 to 105.2 mW). B5 changes a memory's use
and B6 a datapath, so each goes through the plan's review first.

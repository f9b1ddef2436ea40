Dumbleyung-DG plan
==================

Dumbleyung-DG is the 2D-to-3D depth generator of a 3D TV and signage
processor. It reduces the 1080p60 RGB stream from the scaler to a 960 x 540
luma image, gathers edge and colour statistics, picks a blend of sky, ground
and wall depth templates at each frame end, refines that prior with local cues
and 18 passes of edge-aware diffusion, and blends the result with the previous
frame's depth. It is built in IHP SG13G2 with a 115 MHz core clock (8.7 ns).

The design has two levels. The top ``dg_top`` holds the video statistics, the
tile scheduler, the frame-buffer master, the register block and the
display pass-through. The partition ``dg_diffuse`` is hardened once and placed
four times (``u_part0`` to ``u_part3``). Everything that is seen at the ports
and registers is in the interface specification; this note covers how it is
built and the sizes and margins behind it.

Data flow
---------

Frame N arrives while the tile phase of frame N-1 runs.

1. ``dg_video_in`` takes a pair per cycle, checks the geometry and computes
   luma. ``dg_downscale`` averages 2 x 2 blocks through the luma line SRAM.
   ``dg_luma_writer`` writes the 960 x 540 plane L in 64-byte bursts.
2. ``dg_color_hist`` classifies every other pair of the even lines and
   ``dg_edge_hist`` runs a 3 x 3 Sobel over the downscaled stream with two
   line SRAMs. Each updates its 256-bin histogram SRAM.
3. At frame end ``dg_scene`` reads and clears both histograms, computes the
   template weights and the scene-change flag, and writes the blended prior
   into the template store. It starts the tile phase once the luma writer has
   a write response for every burst that it sent, because AXI gives a read no
   order against an earlier write.
4. ``dg_tile_sched`` runs three sweeps over the tiles. ``dg_tile_loader``
   fetches each 44 x 44 tile, adds the prior and cues in sweep 0, and sends it
   to an idle partition. The partition runs six diffusion passes and returns
   the 32 x 32 core to ``dg_tile_writer``, which writes W0, W1 or, after the
   temporal blend, D.

Units
-----

The sizes below come from a synthesis of the RTL frozen at commit 47e3b9f in
which every unit stays a module of its own. Everything else is as in the
level's own synthesis: the slow corner, every register kept under its own name
and polarity, the level's constraints and, at the top, its layout estimate
(``make -f tools/synth.mk DESIGN_CONFIG=flow/LEVEL/config.mk units``). Cells
are standard cells, without the SRAMs and the partitions, and the area is
their area at synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Cells
     - Flip-flops
     - Area (um2)
   * - top
     - ``dg_video_in``
     - pair capture, geometry counters, luma
     - 1,259
     - 323
     - 24,934
   * - top
     - ``dg_downscale``
     - 2 x 2 average through the luma line SRAM
     - 397
     - 247
     - 13,551
   * - top
     - ``dg_luma_writer``
     - 128-bit beats of plane L, eight-beat buffer
     - 4,608
     - 1,085
     - 84,179
   * - top
     - ``dg_edge_hist``
     - Sobel with two line SRAMs, edge histogram
     - 1,786
     - 531
     - 37,638
   * - top
     - ``dg_color_hist``
     - colour class, colour histogram
     - 1,255
     - 270
     - 22,681
   * - top
     - ``dg_scene``
     - frame-end analysis, weights, scene change, prior build
     - 3,874
     - 638
     - 60,916
   * - top
     - ``dg_template_store``
     - template SRAM shared by loader, prior builder and host
     - 273
     - 211
     - 10,828
   * - top
     - ``dg_tile_sched``
     - sweeps, tile order, partition assignment, barrier
     - 679
     - 111
     - 10,689
   * - top
     - ``dg_tile_loader``
     - tile reads, prior interpolation, cues, tile-in links
     - 11,753
     - 3,062
     - 234,653
   * - top
     - ``dg_tile_writer``
     - tile-out links, temporal blend, tile writes
     - 9,431
     - 4,489
     - 267,627
   * - top
     - ``dg_axi_master``
     - AXI4 arbitration and port registers
     - 3,550
     - 823
     - 64,251
   * - top
     - ``dg_ahb_slave``, ``dg_reg_bridge``, ``dg_regs``
     - AHB-Lite slave, crossing, register block
     - 3,963
     - 1,039
     - 76,479
   * - top
     - ``dg_pass_stage`` (two)
     - 272-bit register stages of the display read-return bus
     - 544
     - 544
     - 26,650
   * - top
     - ``dg_top`` itself
     - reset synchronizer, tie cells, buffers between units
     - 366
     - 2
     - 2,647
   * - top
     - all units
     -
     - 43,738
     - 13,375
     - 937,722
   * - partition
     - ``dg_tin_rx``
     - tile-in pin registers, header, tile writes
     - 692
     - 185
     - 13,369
   * - partition
     - ``dg_pass_seq``
     - pass sequencing, buffer addresses, work tokens
     - 530
     - 100
     - 8,749
   * - partition
     - ``dg_row_window``
     - two-row history of the read stream, 3 x 3 windows
     - 1,705
     - 1,528
     - 76,390
   * - partition
     - ``dg_lane`` (four)
     - neighbour weights, weighted sum, update
     - 11,501
     - 212
     - 119,358
   * - partition
     - ``dg_tout_tx``
     - drain into core beats
     - 440
     - 196
     - 11,937
   * - partition
     - ``dg_diffuse`` itself
     - tile buffer read and write registers, reset synchronizer, buffers
     - 716
     - 194
     - 13,605
   * - partition
     - all units
     -
     - 15,584
     - 2,415
     - 243,407

The first plan gave the top's units about 15,100 cells and the partition
11,000, against the requirements' estimates of 15,000 and 16,000. The flow's
flat synthesis, which the sign-off size figures count, gives 42,778 cells at
the top (41,316 without buffers and ties) and 15,795 in a partition (15,318
without them). Without buffers and ties the top and its four partitions hold
102,588 cells, against about 79,000 in the requirements. These are the
sign-off figures of the runs of commit c45b842. The histogram fix that
followed (commit ded4fd2) took the top to 42,631 cells (41,097 without buffers
and ties). In release 1.2 synthesis gives the top 42,802 cells (41,193 without
buffers and ties) from the same RTL. Synthesis reads the partition's timing views,
which changed, and the release holds 102,465 such cells over both
levels. The unit table above is of the earlier RTL.

Most of the top's excess is storage that no SRAM is left for, which is held
in flip-flops. The top's 13,375 flip-flops take 70% of its cell area.

- ``dg_tile_writer`` keeps eight D[prev] rows of four 128-bit beats (4,096
  flip-flops; six, 3,072, before release 2.0), which cover the read latency
  while a partition drains, a
  six-beat write buffer (768) and the pin registers and skid buffer of the
  tile-out links (320). The rest is drain control and the four multipliers of
  the temporal blend.
- ``dg_tile_loader`` keeps its rows in ``dg_tile_loader_rows`` (3,505 cells,
  2,132 flip-flops): the incoming luma row, the three luma rows of the Sobel
  window, and the depth row being sent with its buffered beats. The prior
  interpolation ``dg_tile_loader_prior`` takes 2,308 cells and the cues,
  Sobel, read requests and link the other 5,940.
- ``dg_luma_writer`` holds two burst slots of four 128-bit beats (1,024
  flip-flops). Every bit is loaded through a multiplexer, so the flip-flops
  and their input logic make up most of its 4,608 cells.
- ``dg_regs`` keeps the host, frame and tile copies of about 230 setting bits,
  with the status, the counters and the read multiplexer (864 flip-flops).
- ``dg_scene`` keeps the sixteen 18-bit colour signatures of the previous
  frame (288 flip-flops) beside the histogram sums, the restoring divider and
  the prior blend.
- ``dg_axi_master`` backs its output registers with a spare entry each (two
  128-bit write words and four addresses) and holds a two-beat read skid
  buffer (256) and the read-data register (128).
- ``dg_pass_stage`` makes up the two 272-bit stages that the interface
  specification requires.

In the partition the four lanes take 11,501 cells, about 2,800 each for their
eight 4 x 11-bit weighted products, and lane 0 forms its own west term
(3,087). The row window holds 23 words of the read stream (1,472
flip-flops).

The per-unit sums differ from the flat synthesis of the same RTL. At the top
they are 960 cells (0.6% of the area) above the flat 42,778, 406 of them
buffers. With the units kept nothing is shared or simplified across their
borders, and we take that to be the cause. In the partition they are 211
cells below the flat 15,795, of which 17 are buffers. We have not traced
where the flat run spends those cells. The flip-flops agree exactly at both
levels.

We neither pad nor cut the function to meet the estimate. The sign-off size
check allows the top at most 45,000 cells without buffers and ties, so 3,807
remain in release 1.2. A later change that adds cells to the top names, in its commit
message, the saving that pays for them.

The partition's lane count ``LANES`` (2 to 4) is a package constant, because a
hardened block is instantiated without overrides. We build four lanes, the
largest accepted count and the one nearest the requirements' 16,000 cells.

Throughput
----------

At four lanes a partition reads and writes one 64-bit word (four samples) per
cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - tile-in: 2 header beats and 484 words
     - 486
   * - six passes of 484 words, about 18 cycles of fill each
     - 3,012
   * - tile-out: 256 beats from 288 word reads
     - 292
   * - residency
     - 3,790

A full frame has 30 x 17 = 510 tiles, so three sweeps make 1,530 residencies,
or 383 rounds of four partitions: 383 x 3,790 = 1.45 M cycles. With about
12,000 cycles at the two sweep barriers and the frame end, the tile phase takes
about 1.46 M of the 1.917 M cycles of a frame at 60 Hz.

``LANES`` also accepts two and three. A word then takes two cycles in each
pass, so three lanes are no faster than two, and a residency comes to about
6,900 cycles. A 1080p tile phase takes 383 x 6,900 = 2.64 M cycles and, with
the barriers, about 2.66 M, which is longer than a frame. The frame that
completes during it is dropped as an overrun, so at 60 Hz every second frame is
kept and the block delivers 30 depth maps a second.

A sweep 1 or 2 load reads 440 beats (4 luma and 6 depth beats a row, 44 rows)
in 486 link cycles. With a read latency of up to 64 cycles, counted from the
read address handshake to the first beat of the burst with its beats back to
back, 64 x 440 / 486 = 58 beats must be in flight, which 16 outstanding row
bursts (80 beats) cover. Reserving buffer room for all of them would cost about
10,000 flip-flops, so the loader issues reads against the drain of the tile
that it loads and pauses ``axi_rready`` while its row buffer is full. A pause
lasts until the loading partition has taken the rows ahead of the waiting one,
and nothing in it waits on the writer. It is longest in sweep 0 of a tile of
the top tile row, whose six rows above the frame are sent again from the row
store. The fourth fetched row is complete three cycles after the header starts
and waits for the two header words and the 77 words of tile rows 0 to 6, which
takes 76 cycles, and the master's two-beat skid buffer can add one, so
``axi_rready`` stays low for up to 77 cycles. The writer keeps buffer room for
every D[prev] beat that it requests.

In sweep 2 a load (about 530 cycles at 0.9 read beats a cycle) and a drain with
D[prev] reads (about 385 cycles at 0.5 beats a cycle) cannot share the read
channel. Loads back to back at the start of the sweep put each drain of the
first round under the next load, and two full 1080p frames then showed a
longest residency of 4,294 cycles. Sweep 2 tile starts are therefore spaced by
at least 950 cycles, which lies between a load plus a drain and the natural gap
between tile starts in that sweep (about 1,005), so only the first round is
slowed. The writer's eight D[prev] row buffers cover about 64 cycles of drain,
the whole read latency.

Memories
--------

All memories are single-port IHP macros behind ``dg_sram_*`` wrappers, with
A_DLY tied to 1, the BIST port tied off and the array disabled while
``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - tile buffers
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 per partition
     - ping-pong, 484 words of four samples
   * - luma line
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 1,920 luma samples of an even line
   * - downscaled lines
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - rows k-1 and k-2 for the Sobel
   * - histograms
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - edge and colour, 256 bins of 32 bits
   * - template store
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 16 x 16 grid, four 16-bit fields

The 512-word macros set the clock. Their slow-corner clock-to-output is 6.42 to
6.56 ns, so the read data goes straight into flip-flops at the macro's pins:
8.7 - 6.56 x 1.05 - 0.26 - 0.1 (setup) leaves about 1.45 ns for wire and
clock skew. Input hold reaches 1.05 ns at the slow corner (A_DIN of the x64
macros) and 0.41 ns at the fast one, against a flip-flop clock-to-output of
0.29 and 0.13 ns, so the SRAM clock pins are put on a branch that arrives about
0.6 ns ahead of the flip-flops around them, and hold buffers cover the rest
(about 1,500 delay cells reserved beside the SRAM pins).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func, shift)
     - Uncertainty (setup, hold)
   * - core
     - ``clk``
     - 8.7 ns, 40 ns
     - 0.26 ns, 0.05 ns
   * - AHB fabric
     - ``hclk``
     - 20 ns, 40 ns
     - 0.6 ns, 0.05 ns

The two clocks are asynchronous. Register accesses cross by a four-phase
handshake with two-flop synchronizers each way, and the interrupt level is
synchronized into ``hclk`` and registered. ``rst_n`` is released through
``dg_reset_sync``; ``hresetn`` is taken directly by the AHB slave's
address-phase logic and through a synchronizer by the core side. Timing
targets hold at the slow corner (1.08 V, 125 C) and hold also at the fast one.

Full scan uses the kit's scan flip-flops in chains per clock domain of at most
1,000 flip-flops. Each partition has three chains, which the top brings to
ports 0 to 11 through lockup latches. The top adds nineteen core-clock chains
and one fabric-clock chain. Clock gates are ``dg_clock_gate`` around
sg13g2_slgcp_1 with the test enable on ``scan_en``.

125 MHz grade (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds a 125 MHz grade: the core clock at 8.0 ns in the functional
mode, with the same 0.26 ns setup and 0.05 ns hold uncertainty. The fabric
clock, the shift mode and every neighbour's budget in ns stay as they are,
because the scaler, the memory fabric and the display engine keep their own
paths. One layout of each level serves both grades, so the flow closes at
8.0 ns and sign-off judges each layout at 8.7 and at 8.0 ns.

The figures below take release 1.4's sign-off slack at 8.7 ns (run 19,
functional mode) and remove the 0.7 ns that the shorter period costs. A hold
check does not depend on the period.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at 8.7 ns, slow
     - At 8.0 ns, slow
     - Plan
   * - 512-word tile buffer read, ``A_DOUT`` to its register
     - 1.631 ns
     - 0.93 ns
     - Keep the register at the macro's pins and the SRAM branch's lead.
   * - top SRAM read (the 512 x 32 luma line)
     - 1.881 ns
     - 1.18 ns
     - As above.
   * - SRAM write and enable pins
     - 5.63 ns
     - 4.93 ns
     - None needed.
   * - top, ``u_regs.tile_lines`` to ``u_tile_writer.stage_difference``
     - 0.576 ns
     - -0.12 ns
     - RTL: the base of the blend no longer waits for the row compare.
   * - top, ``u_tile_loader.send`` to ``link_word``
     - 0.651 ns
     - -0.05 ns
     - Repair: size-1 drivers with 1.3 ns slews, which repair left alone at
       8.7 ns.
   * - partition, lane sum (``corner_weight`` to ``total``)
     - 1.098 ns
     - 0.40 ns
     - None needed.
   * - ``axi_wready`` into the write data skid
     - 1.282 ns
     - 0.58 ns
     - Repair if it falls below zero.
   * - an AXI port into the enable of a clock gate (``axi_wready`` into
       ``u_w_gate``, the least of the AXI master's gates)
     - 1.527 ns
     - 0.83 ns
     - See below.
   * - ``pass_in`` to stage 1, stage 1 to stage 2, stage 2 to ``pass_out``
     - 2.566, 3.958, 2.861 ns
     - 1.87, 3.26, 2.16 ns
     - None needed.
   * - core reset and register crossings, bounded by one core period
     - 1.866 ns
     - 1.17 ns
     - The bound follows the grade's period.

SRAM read and write. The 512-word macros' slow clock-to-output is up to
6.56 ns, so 8.0 - 6.56 x 1.05 - 0.26 - 0.1 leaves 0.75 ns for wire and skew,
against 1.45 ns at 8.7 ns. The SRAM branch of the tree arrives about 0.6 ns
ahead of the registers around it, which adds that much to the read and takes
it from the write. The write side has over 4.9 ns left at 8.0 ns, so the lead
stays. At the fast corner the read has about 5 ns, and hold at the SRAM inputs
does not change.

Clock gates enabled from a port. The AXI master's gates open on a ready or
valid input (``axi_awready``, ``axi_arready``, ``axi_wready``,
``axi_rvalid``) or on their register being empty. Such an enable has
8.0 - 4.3 - 0.26 = 3.44 ns less the tree's insertion below the gate, about
0.5 ns, since the gate's check is at its own clock pin. That leaves about
2.9 ns for the wire from the north edge, the logic after the port and the
gate's setup. In release 1.4 the least slack of any gate enabled from a port
was the write gate's (1.527 ns at 8.7 ns, 0.83 ns at 8.0 ns), and every other
one had more.

Partition links. The link budgets stay as at 8.7 ns (inputs at most 5.5 ns,
outputs 3.0 ns after the mean clock arrival). A use in the top does not depend
on the period: an input's arrival at the pin is wire and clock-to-output, and
an output's use is the wire, setup and uncertainty after the pin less the
capture clock's offset. In release 1.4's flat run the far pair's inputs
arrived at 4.565 ns at the slow corner, so 0.94 ns is left at either grade,
and the far pair's outputs are judged again in the 8.0 ns layout's flat run.
What the grade shortens is inside the partition: a link input has
8.0 - 5.5 - 0.26 = 2.24 ns from the pin to its register at the pin (2.33 ns
of slack at 8.7 ns, 1.63 ns at 8.0 ns), and a link output has
8.0 - 3.0 - 0.26 = 4.74 ns from the clock to the pin, where release 1.4's
partition had 4.1 ns of slack at 8.7 ns.

Pass-through stages. ``pass_in`` leaves 8.0 - 4.8 - 0.26 = 2.94 ns to stage 1,
the full-height wire between the stages has a whole cycle, and stage 2 has
8.0 - 3.9 - 0.26 = 3.84 ns to ``pass_out``. The layout keeps both stages where
they are.

Throughput. The memory fabric's read latency is a time, so the bench's 20 to
64 cycles at 8.7 ns, from the read address handshake to the first beat of a
burst, are 22 to 70 cycles at 8.0 ns. The longest residency was
3,950 cycles in the bench's workload run, so the two-frame run is repeated with
22 to 70 cycles and must keep every residency under 4,000 cycles.

That run failed with the writer's six D[prev] rows: the longest residency of
the second frame came to 4,004 cycles, against 3,971 at 20 to 64 cycles. A
partition drains a core row of D[prev] every eight cycles, so six rows in
flight cover about 48 cycles of the read latency, and the drain of a sweep-2
tile waits whenever a row takes longer. With seven rows the longest residency
was 3,962 cycles, and with eight 3,923, the same as the first frame, whose
longest residency no D[prev] wait sets. We keep eight rows, which adds 1,024
flip-flops behind the rows' existing clock gates, and widen the row counters to
four bits.

Power and IR drop. Dynamic power grows with the clock, so at the same activity
release 1.4's 87.1 mW would become about 87.1 x 8.7 / 8.0 = 94.7 mW, under the
grade's 114.4 mW goal. The supply current grows by the same 8.75%, so each
level's static IR drop is judged again at 8.0 ns against its 1.5% share.

Hold at the fast corner. Setup repair for 8.0 ns upsizes drivers and shortens
paths, which takes hold margin from short paths beside them. The flow repairs
hold at both corners after each setup repair, and the least hold slack in
release 1.4 was 0.075 ns (top, fast), so hold is judged again at sign-off and
in flat timing at both grades.

Closure on sign-off's extraction. The flow's own extraction was 0.23 ns
optimistic on the top's worst path in release 1.3. A stage after routing
therefore reads sign-off's extraction of each corner with ``read_spef
-corner`` and repairs setup and hold on it before the final reports, so that
the repair sees what sign-off sees.

Power
-----

Release 1.2 draws 131.5 mW at the typical corner on the testbench's workload run, and release
1.3 must draw at most 105.2 mW on the same run. The breakdown of release 1.2 (run record "Power
breakdown of release 1.2") puts most of the power into registers clocked while their data
holds: 5,949 of the top's 6,477 register clock edges per cycle, and in each partition the
window's shift of 1,472 flip-flops per step. We therefore gate the clock of every register
group that holds for most of the run, and change the storage of the row window. The SRAMs' use
is unchanged, apart from the tile buffers' read-data registers.

Release 1.3 draws 87.0 mW on that run in its release build, run 17 (run record "Release 1.3:
power recovery").

Clock gating follows these rules at both levels:

- Every gate is a ``dg_clock_gate`` on ``clk``, with its test enable on ``scan_en``, so that
  shift clocks every flip-flop. ``hclk`` registers are not gated.
- A group shares one load condition, and the gate's enable is that condition: the OR of every
  case in which a register of the group takes new data, a host write or clear as well as the
  hardware update. Behind the gate the registers load on every gated edge, with no multiplexer
  that holds them, except where a register in the group loads on a narrower condition.
- A register that must load while its stage is empty (an output register that takes the next
  request when it holds none) has that case in its enable, not only the handshake.
- Valid and state flags, request and acknowledge levels and synchronizers stay on the free
  clock. They are few, and a gate that misses their one load cycle stops the unit.
- Enables come from registers or from a few gates after them, because the gate's clock arrives
  earlier than its registers' by the insertion delay below the gate. An enable that must come
  from an input port (AXI ready) has its budget in the timing reports: one core period
  less 4.3 and 0.26 ns (3.44 ns at 8.0 ns), less the insertion below the gate.
- A group has at least eight flip-flops. Smaller ones join a neighbour or stay ungated.
- The pass-through stages move on every edge and are not gated. The histogram owners stay
  clocked while the scene analyser or a clear uses their SRAMs.

Every gate costs the simulator about the same in every cycle, whether it opens or not (about
0.4% of the workload run's instructions for each gate instance). A unit therefore has one gate
for all registers that are written rarely and at different times, with each group's own load
condition kept behind it, and more gates only where they stop many edges.

The gates of ``dg_regs``, ``dg_scene`` and ``dg_template_store`` at the top, and of
``dg_tin_rx``, ``dg_pass_seq``, ``dg_tout_tx`` and the row window in the partition, are also
open while reset is asserted, so that a simulation that starts in reset clears their registers
on the clock as well. The histogram gates open with the clear that the reset requests. The other
gates have no reset term. Where their registers have an asynchronous reset (the tile writer's
queue and beat-count gates, the AXI master's write and read address gates, the tile loader's
tile gate, the prior loader's point gate and the video input's pixel gate), a two-state
simulation that starts in reset leaves those registers as they started, while in silicon the
asynchronous clear acts on its level.

The gates per unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates and what they enable
   * - ``dg_regs``
     - one gate for 861 of 864 registers: host accesses, returning template reads, status
       events, scene updates and the frame and tile-phase copies
   * - ``dg_scene``
     - one gate on all but its pulse registers, open while the sequencer runs and on a frame's
       completion or error
   * - ``dg_template_store``
     - one gate on the SRAM input and read-return registers, open on a request or a returning read
   * - ``dg_reg_bridge``
     - one gate on the request and response fields
   * - ``dg_luma_writer``
     - one gate for each of the eight beats of the burst buffer, open when that beat is written
   * - ``dg_axi_master``
     - five gates: addresses, write data, read capture and skid registers, each open when its
       register is empty or its transfer completes
   * - ``dg_video_in``, ``dg_downscale``
     - one gate each on the data registers, open while a pair or sample is in flight
   * - ``dg_edge_hist``, ``dg_color_hist``
     - a gate on the bin update registers; the Sobel line registers move onto the Sobel gate
   * - ``dg_tile_loader``, ``dg_tile_writer``
     - the pipeline gate opens only when a word enters a stage (it was open in every cycle);
       read requests, the prior's grid and point reads, the tile queue, D[prev] requests, write
       address and beat counters behind gates; one gate per tile-out link on the pin data,
       open while that link's tile is at the head of the queue; small gates merged, 40 in all
       as before
   * - ``dg_tin_rx``
     - two gates: the header fields, and the pin data and counts while a beat can arrive
   * - ``dg_pass_seq``
     - one gate on the tile state, counters and window flags, open outside the load state
   * - ``dg_tout_tx``
     - one gate on the word index, realignment and beat count during the drain
   * - ``dg_row_window``
     - seven slot gates for the two circular stretches (below)
   * - ``dg_sram_512x64`` (tile buffers)
     - the read-data register, on the cycle after a read
   * - ``dg_tile_sched``, ``dg_ahb_slave``, lanes
     - not gated: the scheduler's residency counters count in every cycle of a residency, the
       AHB slave is on ``hclk``, and the lanes take new data in every cycle of a pass behind
       the lane gate

The loader's row store and the writer's D[prev] rows see their shared read bus held at zero
outside their own beats, because gated registers still draw power when their inputs toggle.

The read-data register of the tile buffers' wrapper loads only in the cycle after a read and
holds otherwise. The macro's output changes only on a read, so the register held the same value
between reads before, and no consumer can tell the two apart. The top's SRAM wrappers keep their
free-running registers, since they hold 32 or 64 flip-flops each and each gate costs the
simulator as much as a larger one.

The partition passes still read and write every word of the tile. In the workload run 16% of
the pass reads and 23% of the pass writes fall outside the cone that the drained core depends
on, about 1 mW in each partition by access count. We reviewed skipping them (design review,
Q1 to Q3) and did not build it: the gates are estimated to reach the goal without it, and an
error in the skipped window would hardly show at the ports, so it needs a testbench that
watches the buffer accesses first.

The row window keeps the same 23-word history of the read stream, but only the words that the
lanes read shift: words 1 to 3, 11 to 14 and 22 to 23 of the stream's past. The two untapped
stretches, words 4 to 10 and 15 to 21, are each seven-word circular buffers with one write
pointer. In each step one word of each stretch is written through its own gate, and the word
that leaves the stretch is read at the pointer through a seven-to-one multiplexer. The window
therefore presents the same words to the lanes in every step, and clocks 704 history
flip-flops per step instead of 1,472. The window's clock already has one edge per step at every
lane count, so at two or three lanes, where a step lasts two cycles, the figure is the same per
step. The pointer is reset, so that no unknown reaches the lanes after a reset.

Gates that only save power change nothing at the ports: a mutant that holds such an enable
high passes every testbench run. The sign-off mutant draw can pick one, and we answer a
survivor of that kind with a test that watches the enable, outside the locked testbench.

Floorplan
---------

The outline is rectangular at 1.3 : 1. Its size followed from the synthesized
area at the RTL freeze, as derived at the end of this part, and the floorplan
script now states both outlines in um, so that a respin whose synthesis changes
the area keeps them and only the utilization moves.

- A partition is 1,358.4 x 801.4 um at 52% utilization. Its two 512 x 64
  SRAMs (784 x 191 um) sit at the north and south edges with their pins facing
  the lanes between them, and lane k lies under bits 16k to 16k+15 of both.
  The link, clock, reset and scan pins are on the east edge, on Metal3
  tracks 1.68 um apart. The first is 39.90 um below the north-east corner, on
  the track nearest to 40 um. The tile-in link takes the first pins, nearest
  the strip, because its input budget is the tightest.
- Each link's capture and launch registers stand beside their pins, and every
  port buffer at its pin, so no port net runs inside the partition. A port
  net that crosses the partition is modelled by the timing views as if driven
  from an ideal source, while in the chip the top's buffer drives it, and at
  up to 160 fF the two differed by 13.5 ps.
- The partitions form a 2 x 2 block below a top strip about 520 um high.
  ``u_part0`` and ``u_part2`` are placed R0 on the west and ``u_part1`` and
  ``u_part3`` mirrored on the east, so the pins of every copy face the bus
  channel.
- A bus channel about 345 um wide runs the full height between the partition
  columns, with the pass-through, the links of all four partitions, the
  register crossing, scan, resets and the clock trunk. Its north end carries
  the most, about 900 wires. With the top's global-route adjustments (0.3 on
  Metal2, 0.1 on Metal4 and TopMetal1) there are about 3.7 usable vertical
  tracks per um, so 345 um runs at about 70%. The links leave the channel on
  Metal3 straight into the partition pins beside it.
- The plain channel between the partition rows is 37.8 um (ten rows), under
  the 40 um that the requirements allow. It holds no logic and no link. In
  the first top route the lower pair's pins sat on their north edges, facing
  this gap, and the links that turned into it overflowed global routing there
  (``runs/2026-12-23-top-to-gds.rst``).
- Video enters at the west end of the strip beside the luma line, downscaled
  line and histogram SRAMs. The scheduler, loader, writer, AXI master and
  registers sit at the centre by the AXI and pass-through pins, and the
  template store beside them, off the column above the bus channel.
- Pass-through stage 1 sits beside the ``pass_in`` pins and stage 2 at the
  south end of the channel. The input has one core period less 4.8 ns after
  its budget (3.9 ns at 8.7 ns, 3.2 ns at 8.0 ns), the output one period less
  3.9 ns before its budget (4.8 and 4.1 ns), and the full-height wire a whole
  cycle.

The outlines were derived at the RTL freeze in the order below, from the
partition's synthesized area then (244,382 um2 of cells, 15,795 cells) and the
top's cell area of run 12 (932,227 um2, 42,778 cells). The per-unit sum under
`Units`_ is 0.6% larger. From release 2.0 on, the floorplan script takes the
two outlines as stated figures (1,358.4 x 801.36 um and 3,115.2 x 2,396.52 um),
and derives only the channel (die width less both partitions and margins) and
the strip (die height less the partition stack), which it checks against the
channel's wires and the SRAM columns.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition content: 244,382 um2 of cells and two 512 x 64 SRAMs of
       784.48 x 191.34 um (300,205 um2)
     - 544,587 um2
   * - partition core at 52% utilization
     - 1,047,282 um2
   * - channel: 896 wires at its north end, 3.73 usable vertical tracks per
       um, 70% of them used
     - 345.6 um
   * - strip content: 932,227 um2 of top cells, the 512 x 32 luma line SRAM,
       four 256 x 32 and one 256 x 64 SRAMs (370,854 um2)
     - 1,303,082 um2
   * - strip height at 60% over the top's core width, rounded up to two rows
     - 709.2, on the grid 710.64 um
   * - partition core width chosen so that the die comes to 1.3 : 1, plus
       margins of 9.6 um east and west and 7.56 um north and south
     - 1,358.4 x 801.36 um
   * - die height: strip, two partitions, the 37.8 um row gap and two margins
       of 22.68 um
     - 2,396.52 um
   * - die width: two partitions, the channel and two margins of 20.16 um come
       to 3,102.7 um, widened to 1.3 times the height on the 4.8 um grid
     - 3,115.2 um

The die is therefore 3,115.2 x 2,396.52 um (7.466 mm2, 1.300 : 1). The
widening gives the channel 358.08 um. In the floorplan of the sign-off runs
of commit c45b842 the partition fills its 1,339.2 x 786.24 um core to 51.7%
and the top's cells and SRAMs fill the strip to 59.6%. The SRAMs are 28% of
the strip's content, and the flip-flops, at 70% of the top's cell area, most
of the rest.

The partitions route on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1. The top routes up to TopMetal1, since TopMetal2 is chip power. The
3% static IR-drop limit per rail is split 1.5% to the top and 1.5% to the
partition, because the drops of the two levels add.

Budgets at the top
------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``vid_*``
     - 0.1, 3.5 ns
     -
   * - ``axi_*``
     - 0.1, 4.3 ns
     - 0.0, 4.3 ns
   * - ``pass_in``
     - 0.1, 4.8 ns
     -
   * - ``pass_out``
     -
     - 0.0, 3.9 ns
   * - ``ahb_*``, ``irq``, ``scan_*``, ``test_mode`` (against ``hclk`` or the shift clock)
     - 0.1, 8.0 ns
     - 0.0, 8.0 ns

Delays count from the mean clock arrival at the registers. Every port is
driven by sg13g2_buf_4 and loaded with 20 fF.

Partition port budgets
----------------------

The partition is hardened once and placed four times, so one set of budgets
serves all four. Setup budgets come from the far pair (``u_part2`` and
``u_part3``), whose pins lie on the channel about 850 um below the strip, and
hold budgets from the near pair (``u_part0`` and ``u_part1``), whose pins lie
just below it. They were first measured at the top's placement.

The table gives each budget as the partition's SDC sets it, with the use that
flat timing measured at each placement. The run is the flat run of the release
build of release 1.2 (``make signoff`` in a clean clone of commit dbe96f2), with sign-off's own
extraction of each level at maximum RC for the slow corner and minimum RC for
the fast one. Each use is
given as slow / fast, in ns. For an input, use is the arrival at the pin after
the copy's mean register clock arrival. For an output, it is the external
delay that the top leaves, counted as the partition's own output delay is
(Verification scripts, section Flat timing across both levels). A maximum
holds when the use is at most the budget, and a minimum when it is at least the
budget. Where both modes gave the same use, to within 1 ps, one row serves
both.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - Mode
     - Budget
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
     - Reason
   * - ``tin_*``, ``tout_ready``
     - input max
     - both
     - 5.5 ns
     - 2.254 / 0.785
     - 2.427 / 0.813
     - 3.986 / 1.349
     - 3.980 / 1.342
     - The loader drives ``tin_data`` to all four partitions from registers in
       the strip. They reached the far pair at 4.24 and 5.10 ns in two
       placements of the top. The partition registers its inputs at the pins
       and keeps about 2 ns.
   * - ``tin_*``, ``tout_ready``
     - input min
     - both
     - 0.1 ns
     - 0.640 / 0.233
     - 0.664 / 0.241
     - 1.158 / 0.384
     - 1.156 / 0.382
     - The earliest input reached the near pair at 0.14 ns in the placed top.
   * - ``tout_data``, ``tout_valid``, ``tin_ready``
     - output max
     - both
     - 3.0 ns
     - 0.398 / 0.136
     - 0.407 / 0.133
     - 1.812 / 0.622
     - 1.752 / 0.600
     - The top captures these outputs in registers beside the pins. The far
       pair needed 2.27 ns after the pin, setup and uncertainty included, so
       3.0 ns leaves 0.7 ns.
   * - ``tout_data``, ``tout_valid``, ``tin_ready``
     - output min
     - both
     - -0.1 ns
     - 0.068 / -0.003
     - 0.072 / -0.000
     - 0.767 / 0.227
     - 0.632 / 0.186
     - The top's capture allows an output change 0.15 ns before the edge, so
       -0.1 ns leaves 0.25 ns for skew.
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - input max
     - func
     - 3.0 ns
     - not timed
     - not timed
     - not timed
     - not timed
     - ``scan_en`` and ``test_mode`` are held at 0 in the functional mode, so
       no path starts at these pins.
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - input max
     - shift
     - 12.0 ns
     - 9.389 / 8.562
     - 9.376 / 8.544
     - 9.214 / 8.444
     - 8.720 / 8.272
     - The chains start at the top's ``scan_in`` pins, which have 8.0 ns
       outside the chip, so the shift mode gives these pins 12 ns of its 40 ns
       period. ``scan_en`` and ``test_mode`` are held at 1.
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - input min
     - both
     - 0.1 ns
     - 0.817 / 0.399
     - 0.988 / 0.448
     - 0.775 / 0.333
     - 0.432 / 0.199
     - As for the link inputs. The figures are from the shift mode, since the
       functional mode times no path here.
   * - ``scan_out``
     - output max
     - func
     - 3.0 ns
     - 0.189 / 0.096
     - 0.504 / 0.207
     - 0.974 / 0.363
     - 0.987 / 0.373
     - As for the link outputs. Each chain ends in a lockup latch at the top,
       which needs its data only by its closing edge.
   * - ``scan_out``
     - output max
     - shift
     - 14.0 ns
     - 10.709 / 8.982
     - 9.777 / 8.668
     - 10.511 / 8.919
     - 10.516 / 8.898
     - The lockup latches drive the top's ``scan_out`` pins, which have 8.0 ns
       outside the chip, so the shift mode gives these pins 14 ns of its 40 ns
       period.
   * - ``scan_out``
     - output min
     - both
     - -0.2 ns
     - -0.129 / -0.034
     - -0.123 / -0.026
     - 0.105 / 0.095
     - 0.158 / 0.118
     - Each chain ends in a lockup latch of the top, which the tree clocks up
       to 0.14 ns after the near pair's mean arrival, so the scan outputs hold for
       twice the links' 0.1 ns.
   * - ``rst_n``
     - input
     - both
     - none
     -
     -
     -
     -
     - The chip reset, which each partition releases through its own
       synchronizer. Its paths are bounded by one functional period from the
       port (8.7 or 8.0 ns, and 8.0 ns in the flow, which covers both grades),
       and have no hold check.

Every use was within its budget at all four placements, at both corners and
in both modes. Of the maximum budgets, the far pair's links leave the least:
1.514 ns on the inputs and 1.188 ns on the outputs at ``u_part2``, both at the
slow corner. Of the minimum budgets, the near pair leaves the least: 0.071 ns
on the scan outputs (slow), 0.097 ns on the link outputs and 0.133 ns on the
link inputs (both fast), all at ``u_part0``. Release 1.1, whose partition had
its link registers away from the pins and the tile-in pins farthest from the
strip, had 4.521 ns on the far link inputs, and release 1.0 4.598 ns, so the
figures move by a few tenths of a nanosecond with each route.

The top does not repair the input links to the far pair, because the
partition's view shows slack there. The 5.5 ns budget therefore holds only by
measurement, and flat timing across both levels must confirm it after every
route of the top.

Depth limits (release 1.4)
--------------------------

The display engine asks for a programmable depth range, for viewing comfort.
Release 1.3 is frozen and signed off, so the change is made as an ECO on its
routed top. The partition does not change. The register, its field layout and
what software sees are in the interface specification as patched for release
1.4; this section gives where the change sits in the design and its cost.

- ``DEPTH_LIMITS`` at 0x048 holds MIN [9:0] and MAX [25:16], RW, reset
  0x03FF0000. It is a frame setting like ALPHA: ``dg_regs`` copies it into a
  frame copy at the accepted ``vid_sof`` and into a tile copy when that frame's
  tile phase starts. All three sit on the register block's gated clock and use
  the load conditions of the existing settings (the address decode of a host
  write, ``frame_accepted`` and ``tile_start``).
- ``ID`` reads 0x44470101. Only bit 0 of the read multiplexer changes.
- In sweep 2 every state ``y`` written to plane D is limited to
  ``[64 MIN, 64 MAX + 63]``: first raised to ``64 MIN``, then lowered to
  ``64 MAX + 63``. With MIN above MAX every sample is therefore ``64 MAX + 63``.
  The limit is compared on the upper ten bits of ``y`` only, so each sample
  needs two 10-bit comparisons and a 16-bit choice of three values. Planes W0
  and W1 are not limited, and the scene-change frame is.

At the reset value (MIN 0, MAX 1023) the limit passes every ``y``, so the block
computes exactly what release 1.3 computes, and every depth, luma and histogram
vector of the existing test cases stays as it is. Two register checks of the
testbench change: ``ID`` and the offset 0x048, which release 1.3 leaves
unlisted.

A host write reaches the frame copy only if its register write lands in a cycle
before the frame's acceptance, and the tile copy is loaded at the tile-phase
start. The scene analysis raises its ready for the next frame in the same cycle
as ``tile_start``, and acceptance is registered a cycle later, so a frame's tile
copy is always taken before the next frame's settings replace the frame copy.
A written limit therefore shows first in the map of the next accepted frame,
which is the third map that completes after the write at the latest.

Place in the writer
~~~~~~~~~~~~~~~~~~~

The writer's blend stage (``stage_depth``, ``stage_difference``) feeds the
multiplier tree, whose result is registered in ``top_high``, the upper half of
the write buffer's top entry. From there each half moves into ``top_low`` and
then the whole beat into the next buffer entry. The limit is placed on
``top_high``'s output, ahead of both of those loads, and not ahead of
``top_high``:

- The top's worst path in release 1.3 ends at ``stage_difference`` (+0.642 ns
  at the slow corner, run 17), and the multiplier behind it fills most of the
  next cycle. A limit in front of ``top_high`` would add about 3 ns to that
  stage.
- Behind ``top_high`` the path is a register output, a comparison of ten bits
  and two levels of choice into ``top_low`` and the buffer entry. At the slow
  corner that is about 0.4 ns clock-to-output, 2.5 ns for the comparison and
  0.6 ns for the choice, against the 8.7 ns period less 0.26 ns uncertainty,
  so it has about 5 ns of slack. The tile copy of the limits changes only at
  the tile-phase start, so its paths into the comparison are as short.
- The buffer's latency and the tile residency do not change, and ``top_high``
  itself keeps the unlimited value that its scan chain shifts.

The limit applies while the writer's sweep is 2. The sweep changes only at the
sweep barrier, after every write of the sweep before has been answered, so no
beat of sweep 1 is in the buffer when the limit comes on.

Size of the change
~~~~~~~~~~~~~~~~~~

Estimated from the structure above, in the kit's cells:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - ``DEPTH_LIMITS`` and its two copies: 60 scan flip-flops and 60 load
       multiplexers
     - 120
   * - address decode of 0x048 and the write enable
     - 8
   * - read multiplexer: 20 data bits and ``ID`` bit 0
     - 45
   * - limit of four samples: two 10-bit comparisons and 16 bits of choice
       each
     - 350
   * - MIN above MAX and the sweep-2 enable, shared by the four samples
     - 35
   * - total
     - 560

The ECO's own sign-off allows at most twice this, 1,120 cells, which leaves
room for the buffers that split wide enables and for hold repair. Release 1.3's
top has 39,880 cells without buffers and ties (run 17) against the size check's
45,000, so the change is paid from that headroom and no saving is made for it.

The sixty new flip-flops need no clock cell. The register block's gated clock
ends in 150 leaves, and 146 of them drive fewer than the eight registers that
the kit's fan-out limit allows. Each new flip-flop takes a leaf of its own
with room and is placed among that leaf's registers, so the tree's cells and
places stay as they are, only its sinks change, and no leaf carries a long new
wire that would delay its existing registers. Scan enable and reset come from
the nearest existing nets of their kind with room. The new flip-flops join a
core-clock chain between two register block flip-flops, which keeps that chain
below 1,000 (760 in release 1.4).

How the ECO is made
~~~~~~~~~~~~~~~~~~~

- The RTL, model, testbench and specification changes are one patch under
  ``eco/``, which ``make`` applies to a copy of the tree. The release 1.3 tree
  is not changed, so its databases rebuild byte for byte.
- The changed copy is synthesized with the release 1.3 settings. Its netlist
  is the reference for the ECO's equivalence check.
- A Tcl script on the routed release 1.3 top adds the new cells by query,
  names the new flip-flops as synthesis names them, scan-replaces them and
  joins them to a core-clock chain beside ``u_regs``. Existing cells are locked
  while the new ones are placed and legalized. Global routing is incremental,
  the wires of every net whose pins changed are removed, and detailed routing,
  fill and the supply connections follow. Timing is judged and repaired on the
  sign-off extraction of each corner.
- The ECO's sign-off configuration has the same limits as the top, a frozen
  table whose start is the release 1.3 top, and goals on power (105.2 mW), on
  cells added (1,120) and on cells moved (none).

From release 2.0 on, the depth limits are part of the RTL, the model and the
testbench, and ``make`` no longer runs the ECO. Release 1.4 is rebuilt from its
own commit.

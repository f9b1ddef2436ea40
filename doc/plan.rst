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
   into the template store.
4. ``dg_tile_sched`` runs three sweeps over the tiles. ``dg_tile_loader``
   fetches each 44 x 44 tile, adds the prior and cues in sweep 0, and sends it
   to an idle partition. The partition runs six diffusion passes and returns
   the 32 x 32 core to ``dg_tile_writer``, which writes W0, W1 or, after the
   temporal blend, D.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
     - Planned cells
   * - top
     - ``dg_video_in``
     - pair capture, geometry counters, luma
     - 900
   * - top
     - ``dg_downscale``
     - 2 x 2 average through the luma line SRAM
     - 500
   * - top
     - ``dg_luma_writer``
     - 128-bit beats of plane L, eight-beat buffer
     - 600
   * - top
     - ``dg_edge_hist``
     - Sobel with two line SRAMs, edge histogram
     - 1,600
   * - top
     - ``dg_color_hist``
     - colour class, colour histogram
     - 900
   * - top
     - ``dg_scene``
     - frame-end analysis, weights, scene change, prior build
     - 1,800
   * - top
     - ``dg_template_store``
     - template SRAM shared by loader, prior builder and host
     - 300
   * - top
     - ``dg_tile_sched``
     - sweeps, tile order, partition assignment, barrier
     - 800
   * - top
     - ``dg_tile_loader``
     - tile reads, prior interpolation, cues, tile-in links
     - 2,800
   * - top
     - ``dg_tile_writer``
     - tile-out links, temporal blend, tile writes
     - 1,500
   * - top
     - ``dg_axi_master``
     - AXI4 arbitration and port registers
     - 1,400
   * - top
     - ``dg_ahb_slave``, ``dg_reg_bridge``, ``dg_regs``
     - AHB-Lite slave, crossing, register block
     - 1,300
   * - top
     - ``dg_pass_stage`` (two)
     - 272-bit register stages of the display read-return bus
     - 700
   * - partition
     - ``dg_tin_rx``, ``dg_pass_seq``, ``dg_row_window``, ``dg_lane``, ``dg_tout_tx``
     - tile load, pass sequencing, 3 x 3 windows, lanes, drain
     - 11,000 at four lanes

The requirements estimate 15,000 cells for the top and 16,000 for a
partition. The partition's lane count ``LANES`` (2 to 4) is a package constant,
because a hardened block is instantiated without overrides. We build four
lanes, the largest accepted count and the one nearest the estimate.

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

A sweep 1 or 2 load reads 440 beats (4 luma and 6 depth beats a row, 44 rows)
in 486 link cycles. With the bench's latency of up to 64 cycles, 64 x 440 / 486
= 58 beats must be in flight, which 16 outstanding row bursts (80 beats)
cover. Reserving buffer room for all of them would cost about 10,000
flip-flops, so the loader issues reads against the drain of the tile that it
loads and may pause ``axi_rready``. A loading partition never stops accepting
for long, so the pause is short and nothing waits on the writer. The writer
keeps buffer room for every D[prev] beat that it requests.

In sweep 2 a load (about 530 cycles at 0.9 read beats a cycle) and a drain with
D[prev] reads (about 385 cycles at 0.5 beats a cycle) cannot share the read
channel. Loads back to back at the start of the sweep put each drain of the
first round under the next load, and two full 1080p frames then showed a
longest residency of 4,294 cycles. Sweep 2 tile starts are therefore spaced by
at least 950 cycles, which lies between a load plus a drain and the natural gap
between tile starts in that sweep (about 1,005), so only the first round is
slowed. The same run then gave 3,971 cycles. The margin is small, because six
D[prev] row buffers cover about 48 cycles of drain against a read latency of up
to 64.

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

Floorplan
---------

The outline is rectangular at 1.3 : 1. The first estimate below is recomputed
by the floorplan script from the synthesized area.

- A partition is 1,358.4 x 801.4 um at 52% utilization. Its two 512 x 64
  SRAMs (784 x 191 um) sit at the north and south edges with their pins facing
  the lanes between them, and lane k lies under bits 16k to 16k+15 of both.
  The link, clock, reset and scan pins are on the east edge, from 40 um
  below the north-east corner, on Metal3 tracks 1.68 um apart.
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
  south end of the channel. The input has 8.7 - 4.8 = 3.9 ns after its budget,
  the output 8.7 - 3.9 = 4.8 ns before its budget, and the full-height wire a
  whole cycle.
- The die comes to 3,115.2 x 2,396.5 um (7.47 mm2, 1.30 : 1), with a strip
  of 710.6 um, a channel of 358.1 um and the partitions 37.8 um apart.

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
serves all four. Setup comes from the far pair (``u_part2`` and ``u_part3``),
whose pins lie on the channel about 850 um below the strip, and hold from the
near pair (``u_part0`` and ``u_part1``), whose pins lie just below it. The
figures were measured at the top's placement, at the slow corner for setup and
the fast one for hold, and flat timing of the routed levels checks them at all
four placements.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``tin_*``, ``tout_ready``
     - 0.1, 5.5 ns
     -
   * - ``tout_data``, ``tout_valid``, ``tin_ready``
     -
     - -0.1, 3.0 ns
   * - ``scan_*``, ``test_mode``
     - 0.1, 3.0 ns
     - -0.1, 3.0 ns

- The loader drives ``tin_data`` to all four partitions from registers in the
  strip. They reached the far pair at 4.24 and 5.10 ns in two placements, so
  we allow 5.5 ns. The partition registers its inputs at the pins and keeps
  about 2 ns.
- The top captures the partition's outputs beside the pins. The far pair
  needs 2.27 ns after the pin, setup and uncertainty included, so 3.0 ns
  leaves 0.7 ns.
- For hold at the near pair the earliest input arrives at 0.14 ns, above the
  0.1 ns minimum. The top's capture allows an output change 0.15 ns before the
  edge, so -0.1 ns leaves 0.25 ns for skew.
- ``rst_n`` is the chip reset, which each partition releases through its own
  synchronizer, so it has no budget and is bounded by one period.

The top does not repair the input links to the far pair, because the
partition's view shows slack there. The 5.5 ns budget therefore holds by
measurement at each placement, and flat timing across both levels must confirm
it after routing.

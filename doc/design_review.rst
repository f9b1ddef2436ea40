Design review
=============

The plan was reviewed before design work by reviewers who had not written it
and who had only the requirements and the plan. They worked concrete cases
through it and reported faults only where they could show a failing case. A
second reading of the plan, also without runs, added cases S1 to S5. The table
keeps each finding, the fix now in the specification, and the test or run that
must show it. Every testbench run named below passes on the current RTL, and
every layout run named passes on the current layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile links are registered at both ends with a registered ready. When the writer drops ``tout_ready``, the partition sees it a cycle later and has two to four beats in flight, so beats are lost or repeated and the 256-beat raster shifts.
     - high
     - A beat counts when the receiver captures valid. Ready means room for at least four more beats, and every receiver has a four-entry skid buffer.
     - testbench run ``backpressure`` (random write stalls, bit-exact planes)
   * - R2
     - A 10-bit temporal state stalls: at alpha = 1/256, x = 600 and y = 480 the step rounds to zero for ever, 12% of full scale short.
     - high
     - State kept as u10.6 in the 16-bit D word, with a guarded 17-bit difference and a 25-bit product.
     - model test of 64 static frames at alpha 1/256 and 16/256; testbench run ``blend``
   * - R3
     - A histogram update that writes two edges after its read collides with the next update's read on the single port.
     - high
     - Reads on even edges, write at edge 3 from a registered count, forwarding from the update in flight.
     - testbench run ``histogram`` (one bin, alternating bins)
   * - R4
     - An AHB slave released through a synchronizer misses a transfer in the first cycle after ``hresetn`` rises. An early ``vid_sof`` after ``rst_n`` is missed the same way.
     - high
     - The address-phase logic takes ``hresetn`` directly and waits until the crossing is ready. Each port's first cycle counts from the end of the core's internal reset.
     - testbench runs ``reset_fabric`` and ``reset_core``
   * - R5
     - The bus channel's north end carries about 820 wires in 240 um, 119% of the usable tracks, with the template store above it.
     - high
     - Channel about 300 um wide, ``u_part0`` and ``u_part1`` links enter from the strip, no macro above the channel, stage 1 beside the ``pass_in`` pins. Later changed by R16: every partition's links enter from the channel, which is 358 um wide.
     - global-route overflow and channel usage of the top, ``make top-channel`` (9 tracks over on edges with free tracks, worst cut 60.9%, ``runs/2026-12-23-top-floorplan.rst``)
   * - R6
     - Histograms are never cleared, so the SRAMs' power-up contents or a dropped frame's counts corrupt the weights and the scene-change flag.
     - medium
     - Both are cleared after every core reset and at every frame end, kept or dropped. No frame is accepted before the clear ends.
     - four-state run ``scripts/xcheck.py`` (passes); testbench runs ``reset_core`` and ``drops``
   * - R7
     - A host write during the tile phase leaves a seam in the depth map, and template loads hit ERROR part way.
     - medium
     - Settings are copied when a frame starts and again at its tile phase. The template port waits and never refuses. The template lock keeps the last prior.
     - testbench runs ``settings`` and ``scene``
   * - R8
     - Tile row 16 covers rows 512 to 543, so every sweep writes 7,680 bytes past a 540-row plane.
     - medium
     - The writer drops rows at or below the frame height, and D[prev] reads skip them.
     - testbench memory model flags any write outside the programmed planes' rows, every run
   * - R9
     - With row strides of 960 and 1,920 bytes a row burst crosses a 4 KB boundary.
     - medium
     - Row pitch 1,024 bytes (luma) and 2,048 bytes (depth), 4 KB aligned bases.
     - AXI assertions in the testbench, every run
   * - R10
     - With one read ID, the writer's D[prev] bursts queue among the loader's, hold ``rready`` low, and the partition never finishes loading or draining.
     - medium
     - Loader and writer read with separate IDs. The writer issues a read only with room for all its beats.
     - testbench runs ``workload`` and ``backpressure`` (out-of-order returns across IDs, latency 20 to 64)
   * - R11
     - Clock gating in blanking stops the histogram owners while the analyser reads and clears them, and drops the last write of each line.
     - medium
     - Gates cover datapaths only, stay open while their pipeline holds work, and never stop an SRAM owner that a clear or the analyser needs.
     - histogram counts checked in every testbench run
   * - R12
     - A top strip 430 um high holds the top SRAMs and about 4,000 flip-flops at 72% utilization before halos.
     - medium
     - Strip about 520 um for 60%, die about 3,100 x 2,380 um.
     - floorplan script and ``scripts/check_floorplan.py`` at placement (strip at 59.6% at synthesis, 65.8% placed, ``make clock-report``)
   * - R13
     - The top grid never reaches the top SRAMs, whose supplies are Metal4 stripes.
     - medium
     - Metal5 straps across each top SRAM, tied to TopMetal1.
     - sign-off grid and macros of the top (pass, ``runs/2026-12-23-signoff-both-levels.rst``)
   * - R14
     - SRAM input hold is up to 1.05 ns at the slow corner, so with the SRAM clock only 0.2 ns early about 860 pins need delay cells the plan had no room for.
     - medium
     - SRAM clock branch about 0.6 ns early, about 1,500 delay cells reserved beside the SRAM pins.
     - hold at both corners in sign-off (partition +0.077 ns, top +0.063 ns) and flat timing (+0.063 ns), release build; SRAM branch 0.61 to 0.64 ns early (``make clock-report``)
   * - R15
     - About 2,400 partition flip-flops in two chains of 1,200 exceed the 1,000-flop limit.
     - low
     - Three chains per partition.
     - ``scripts/check_floorplan.py`` (three chains of 805); scan shift through every chain of the routed levels (``make scan-shift``)
   * - S1
     - Room for all beats of 16 outstanding reads costs about 10,000 flip-flops in the loader. With room for only 20 beats the loads take about 1,400 cycles and a residency about 4,700.
     - high
     - The loader issues reads against the guaranteed drain of the tile that it loads and may hold ``axi_rready`` low, for up to 77 cycles. The writer keeps the room rule for D[prev].
     - testbench run ``workload`` (TILE_CYCLES at most 4,000 at latency 20 to 64)
   * - S2
     - Video has no backpressure, so an AXI write stall of 40 cycles loses luma silently.
     - high
     - The luma writer holds eight beats and absorbs a stall of 48 cycles. A longer stall discards luma, sets DROP_LUMA and drops the frame. Luma has priority on the write address channel.
     - testbench run ``luma_stall``
   * - S3
     - A one-cycle gap in ``vid_valid`` moves a counted sample onto an odd cycle, where its read meets the last update's write.
     - high
     - Reads start only on the even phase of a free-running two-cycle counter. A counted sample that arrives on the odd phase waits one cycle.
     - testbench run ``histogram`` with random gaps
   * - S4
     - After a core reset the block writes to memory at the reset values of the plane bases before the host has set them.
     - medium
     - CTRL.RUN is 0 after reset and sampled at ``vid_sof``. No frame is accepted and no AXI access issued until it is set.
     - testbench run ``run_enable``
   * - S5
     - A plane base written in mid-frame makes that frame's tile phase read luma from the new base, and D[prev] is looked for at the new depth base.
     - medium
     - The tile phase copies the set captured at its frame's ``vid_sof``. The base at which D[prev] was written is stored and used.
     - testbench run ``settings``

Floorplan change after the first top route
------------------------------------------

The first top route overflowed global routing in the gap between the partition
rows, where the lower pair's links turned towards pins on the partition's north
edge, and the 41.6 um gap was over the 40 um that the requirements allow for a
plain channel. We moved the partition's link, clock, reset and scan pins to
its east edge, which faces the bus channel in every copy, cut the gap to
37.8 um and spread the AXI pins. The change was reviewed in the same way, by a
reviewer who had the requirements, the plan, the floorplan script and the run
record only. R16 is the fault that started the change; R17 to R22 are the
review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The lower pair's 118 link pins face the 41.6 um row gap. Global routing ends 6,484 tracks over capacity there, and the gap breaks the 40 um limit for a plain channel.
     - high
     - Partition pins on the east edge, on Metal3, 1.68 um apart. Row gap 37.8 um with soft blockages over all of it.
     - ``scripts/check_floorplan.py`` (gap and pin edge); global route of the top (``runs/2026-12-23-top-floorplan.rst``)
   * - R17
     - 346 of the 388 AXI, clock and reset pins west of ``pass_in`` stand over the north SRAMs, which block Metal1 to Metal4. Their wires need about 512 tracks where 284 reach the margin and the lanes beside the SRAMs.
     - medium
     - AXI, clock and reset pins east of ``pass_in``, where no SRAM stands on the north edge.
     - global route of the top (``runs/2026-12-23-top-floorplan.rst``)
   * - R18
     - The channel width is derived at one height, while the first route's cut at y = 300 um carried 1,038 wires against 428 in the model.
     - medium
     - The excess came from the south port buffers, which the regions kept out and which sat above them. The regions now leave a band of four rows along each edge. The channel takes the width that the die's aspect leaves.
     - ``make top-channel`` (worst cut 59% at global route)
   * - R19
     - With the gap window gone, the lower pair's link capture registers and lockup latches sit 315 um or more from their pins, and the far pair's output and hold budgets were measured with them beside the pins.
     - medium
     - Budgets confirmed at all four placements and both corners: outputs at most 1.585 ns of 3.0 (``u_part3``), at least 0.084 ns against -0.1 (``u_part2``).
     - flat timing of both levels (``make flat-timing``)
   * - R20
     - ``tin_data`` takes the pin indices farthest from the strip, so its worst arrival (5.10 ns against 5.5 ns) is on the longest wires.
     - low
     - The tile-in pins now come first from the north-east corner, nearest the strip, and the link registers stand beside their pins.
     - flat timing of both levels (3.986 ns of 5.5 at ``u_part2`` at maximum RC, against 4.521 ns before)
   * - R21
     - The partition's last TopMetal1 straps stop 29 um short of the east core edge, where the link registers now sit, so the rails there run twice as far to a strap as elsewhere.
     - low
     - One more VSS strap, centred 11.2 um inside the east core edge, so the rails there reach a strap of each net within 30 um.
     - sign-off ir of the partition (0.02% against 1.5%, 0.03% before)
   * - R22
     - The die is 1.2959 : 1 because the strip sets the height, and a 2.9 um sliver of rows is left at the east edge.
     - low
     - The die widens to 1.3 : 1 and the channel takes the width that the partitions leave.
     - ``flow/floorplan.py`` summary (3,115.2 x 2,396.5 um)

Power change of release 1.3
---------------------------

The plan's Power section (clock gating, the SRAM wrappers' read-data registers and the row
window's storage) had the same kind of review: one reviewer with only the requirements and the
changed plan, who worked failing cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The floorplan script shapes the partition from the synthesized netlist's area, so a change to the partition's cells moves both outlines after the RTL freeze.
     - high
     - The partition is shaped from its cell area at the freeze (244,381.9 um2); the netlist's utilization is only reported, against the 52% at which it was sized.
     - floorplan check in CI; sign-off's die-area goal at the top
   * - P2
     - AXI output registers gated on their handshake never load while empty, so after reset no read or write is issued and the tile phase hangs.
     - high
     - A port register's enable includes the empty case: it loads when it holds nothing or when its transfer completes.
     - every testbench run (each issues AXI reads and writes from reset)
   * - P3
     - Enables that name only the main load miss other load cycles: a stage's valid in blanking, a state machine's start from idle, a host write-one-to-clear, a synchronizer that joins a group.
     - medium
     - An enable is the OR of every load condition. Valid and state flags, request levels and synchronizers stay on the free clock.
     - all twelve testbench runs bit-exact, two 1080p frames (``make frame-cycles``)
   * - P4
     - A gate that only saves power gives mutants that no port shows: with the read-data register's enable held high the wrapper behaves as in release 1.2.
     - medium
     - A survivor of this kind gets a test that watches the enable, outside the locked testbench.
     - sign-off mutant runs of both levels: 28 of 30 at each, with one such survivor in the partition (the window gate's reset term), release 1.3 record
   * - P5
     - An enable taken straight from an input port (``vid_valid``, AXI ready) has less time than the plan's rule assumes.
     - low
     - Such an enable is registered first, or its budget is in the timing reports.
     - sign-off setup at slow (top +1.05 ns, partition +1.09 ns) and flat timing, release 1.3
   * - P6
     - The window's 704 flip-flops per step would hold only at four lanes if the shifted words were clocked in every cycle of a two-cycle step.
     - low
     - None needed: the window's clock already has one edge per step at every lane count. The plan now says so.
     - the window's gate enable in the power breakdown
   * - P7
     - Gating each burst slot of the luma writer clocks 512 flip-flops per beat, not the 128 of the beat written.
     - low
     - One gate per beat of each slot.
     - ``u_luma_writer``'s registers take 26 clock edges per cycle, against 1,085 (power breakdown, release 1.3)
   * - P8
     - The top's cell headroom is stated as 3,903; with 41,193 cells it is 3,807.
     - low
     - Corrected in the plan.
     - sign-off size check

A second change, that the passes skip the tile-buffer accesses outside the cone that the drained
core depends on, was reviewed the same way. The reviewer's own model of the passes confirmed
that the core stays exact and that 470 of 2,904 pass reads and 666 of 2,904 pass writes per
residency go. The change was not built in release 1.3, because of Q1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The ports hardly show an error in the skipped window: with the last pass's write window one row short, core row 6 keeps pass 3's value, which differed in 0 to 4 of 1,024 core samples on a noisy ramp. Widening the window changes nothing at the ports.
     - medium
     - A testbench outside the locked one that counts the reads and writes of each pass and checks every enabled address against its window.
     - not built; the change waits for that testbench
   * - Q2
     - After reset, buffer B's read-data register is unknown until its first read, and pass 1 skips row 0, so unknowns enter the window (but reach no buffer or port).
     - low
     - Reset the read-data registers, or repeat the window's newest word on a skipped read.
     - not built
   * - Q3
     - "A skipped write leaves the word from two passes before" is false for many words, which keep an older pass's or the load's value. No later pass reads them either way.
     - low
     - Reworded in the plan draft.
     - not built

Depth limits of release 1.4
---------------------------

The programmable depth range of release 1.4 (the plan's section on depth limits)
was reviewed in the same way, by a reviewer who had only the requirements and
the changed plan. The cases worked through were host writes in each cycle around
an accepted ``vid_sof`` and around the tile-phase start, a scene change with
limits set, MIN equal to MAX, MIN above MAX, the first frame after reset and
after a change of limits, resets in mid-frame and mid tile phase, scan, the
limit's place in the writer and its timing, and the cost. The limit arithmetic,
the reset value, MIN equal to MAX, the place in the writer with about 4.9 ns of
slack on the plan's figures, the sweep-change argument, both resets and the
chain length held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The blend's stated properties break under a limit. In a scene-change frame with x = 100 and MIN = 500, D holds 32,000, not ``x << 6``. In the first frame after MIN goes from 0 to 500, with D[prev] = 6,400 and x = 100, ``y`` is 32,000, far beyond ``x << 6``. A check written from the release 1.3 wording fails on correct hardware.
     - medium
     - The specification states the range properties for the blend before the limit, and that the stored state is the limited one, in the scene-change frame too.
     - testbench run ``limits`` (scene-change frame and frames after each change of limits, bit-exact planes); model tests of the limit
   * - D2
     - Nothing says when a written limit first shows. A write just after an accepted ``vid_sof`` first shows in a map that completes about 2.7 frame times later, and tightening acts in one frame while relaxing converges at the blend's rate.
     - medium
     - The specification says that a write applies from the next accepted frame, which is the third map completed after the write at the latest, and that a relaxed limit is followed at the blend's rate unless a scene change comes with it.
     - testbench run ``limits`` (a write while a frame is received changes only the next accepted frame)
   * - D3
     - The plan does not order the tile-phase start against the next accepted ``vid_sof``. If the frame copy took frame N+1's limits a cycle before frame N's tile copy was taken, frame N would use limits written after it was accepted.
     - medium
     - No fault in the design: the scene analysis becomes ready for the next frame in the cycle of ``tile_start``, and acceptance is registered a cycle later, so the tile copy is always taken first. The plan and the specification now state the order.
     - unit testbench ``dg_regs_copies_tb`` (an acceptance in the cycle of ``tile_start`` and one and two cycles after it, with and without a host write beside them)
   * - D4
     - The outcome of a host write in the same core cycle as an accepted ``vid_sof`` is unstated.
     - low
     - The specification gives it: the write applies to that frame only if it reaches the register before the cycle of acceptance, a transfer answered before ``vid_sof`` always does, and one still in wait states may apply to either frame.
     - unit testbench ``dg_regs_copies_tb`` (a write two cycles before to two cycles after the acceptance); testbench run ``limits`` covers a write well inside a frame
   * - D5
     - MIN above MAX has two readings (600 or 400 for MIN 600, MAX 400), and a driver that moves the window field by field passes through a crossed window.
     - low
     - The specification gives the order (raised to MIN, then lowered to MAX, so every sample becomes ``64 MAX + 63``) and asks for both fields in one write.
     - testbench run ``limits`` (MIN above MAX frame); unit testbench of the tile writer
   * - D6
     - "Every existing test vector stays as it is" is false: ``ID`` changes and 0x048 no longer reads zero.
     - low
     - The plan now says that every depth, luma and histogram vector stays, and the verification notes list the two register checks that change.
     - register access test of the testbench runs ``reset_min`` and ``run_enable``; ``make eco-check`` (every earlier case folder from the changed model, byte for byte)
   * - D7
     - The plan shows no cell headroom for the change under the 45,000-cell size check.
     - low
     - The plan gives release 1.3's 39,880 cells without buffers and ties, and says that the change is paid from that headroom.
     - sign-off size check of the changed top
   * - D8
     - The ECO steps give no clock for the sixty new flip-flops on the register block's gated clock, whose tree is routed and balanced.
     - low
     - Each new flip-flop joins its own leaf of that clock, one with room below the fan-out limit, and is placed among that leaf's registers, so no clock cell is added.
     - sign-off clock, slack and frozen checks of the changed top; scan flush of the changed top

125 MHz grade of release 2.0
----------------------------

The plan's 125 MHz grade (section Clocks and resets) was reviewed by a reviewer
who had only the requirements and the changed plan. The cases worked through
were the SRAM read and write paths at both corners with the SRAM branch's lead,
the clock gates enabled from ports, the partition links at the near and far
placements, the pass-through stages, the reset and crossing bounds, hold at the
fast corner, throughput, power and IR drop. The SRAM figures, the write gate's
budget, the far links' input margin, the near pair's minimum budgets, the
pass-through budgets, the reset bound and the period-independence of hold held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Only the write gate's enable is given. The AXI master's other gates open on ``axi_awready``, ``axi_arready`` or ``axi_rvalid``, or on their register being empty, and each has the same 2.94 ns at 8.0 ns. One with under 0.7 ns of slack at 8.7 ns would fail at 8.0 ns, and the plan shows none of them.
     - medium
     - The plan gives every gate enabled from a port: the least in release 1.4 was the write gate's, 1.527 ns at 8.7 ns, so every such gate has at least 0.83 ns at 8.0 ns.
     - sign-off timing of ``dg_top_125``; flat timing at 8.0 ns
   * - G2
     - The plan said that the floorplan script derives the outline from the partition's synthesized area. A partition synthesized at 8.0 ns with 1.2% more cell area would give a larger partition and die, and the outline frozen at RTL freeze would be lost.
     - medium
     - The script states both outlines in um and derives only the channel and the strip from them. The plan says so.
     - the outline goals (``die_area_um2``) in sign-off of both levels at both grades
   * - G3
     - Throughput is not checked at the faster clock. The fabric's latency is a time, so the bench's 64 cycles at 8.7 ns are 70 at 8.0 ns, and the longest residency of 3,950 to 3,971 cycles leaves under 30 cycles for the longer waits.
     - medium
     - The two-frame run is repeated with a read latency of 22 to 70 cycles and must keep every residency under 4,000 cycles. Its first run gave 4,004 cycles, so the writer now keeps eight D[prev] rows instead of six (3,923 cycles).
     - ``make frame-cycles`` (second run, 22 to 70 cycles)
   * - G4
     - The plan said that the partition's output use grows by 0.7 ns at 8.0 ns. By its own definition the use is the wire, setup and uncertainty after the pin less the capture clock's offset, which does not depend on the period. What shrinks is the partition's own time from clock to pin, which the plan did not state.
     - low
     - The plan states that every use is independent of the period and gives the partition's 4.74 ns from clock to output pin at 8.0 ns.
     - flat timing at 8.0 ns (partition budgets at all four placements)
   * - G5
     - Figures that depend on the period still read 8.7 ns: the budget of a gate enabled from a port, the partition's reset bound, and the pass-through margins under Floorplan. A partition reset path of 8.4 ns would pass an 8.7 ns bound and miss the 8.0 ns grade.
     - low
     - Each is now one core period of the grade. The reset and crossing bounds in the SDC follow the functional period, and the flow closes at 8.0 ns, which covers both grades.
     - sign-off of ``dg_diffuse_125`` and ``dg_top_125`` (constraints check and timing)

Top-level testbench
===================

The testbench ``dg_top_tb`` checks ``dg_top`` at its ports against the
interface specification and the vectors of the frame-level reference model. It
was written from the specification alone: it uses the port list of ``dg_top``
and the constants of ``dg_pkg``, and never looks inside the design. Each run
programs the registers over AHB, sends frames on the video input, serves the
AXI4 master from its own memory, and compares the frame buffer and the
registers with the model bit for bit. A run ends with ``BENCH PASS``, or with
one ``BENCH FAIL`` line that says what differed.

Bench units
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Unit
     - Function
   * - ``tb/dg_top_tb.sv``
     - ``dg_top_tb``
     - clocks and resets, the design as ``dut``, case loading, frame flow, checks and the tests
   * - ``tb/dg_axi_memory.sv``
     - ``dg_axi_memory``
     - 8 MB AXI4 slave memory with random latency and stalls, and the AXI4 and plane checks
   * - ``tb/dg_ahb_host.sv``
     - ``dg_ahb_host``
     - AHB-Lite master on ``hclk``, single transfers, response checks
   * - ``tb/dg_video_source.sv``
     - ``dg_video_source``
     - sends frames from ``video.hex`` with blanking, random gaps and a shortened line on request
   * - ``tb/dg_tb_pkg.sv``
     - ``dg_tb_pkg``
     - random numbers and the failure report

``clk`` runs at ``+period_ns`` (8.7 ns unless given) and ``hclk`` at 20 ns,
with a phase offset that depends on the seed. The AHB host, the video source
and ``hresetn`` change 1 ns after their clock edge, because an assignment at
the edge itself, made from a test's sequence, races with the design's
flip-flops in Verilator, which runs it as a blocking assignment. The memory
model drives its outputs from a clocked process and has no such race.
Random numbers come from a xorshift generator in each unit, so a seed gives
the same stimulus in every simulator.

Frame flow
----------

A case is a folder of ``tests/cases`` written by the model's generator. The
bench reads ``case.hex``, ``frames.hex``, ``templates.hex`` and ``video.hex``,
writes the 256 template points, and then runs the frames in order:

- The registers of frame f are written from its record before its
  ``vid_sof``. For f > 0 this happens in the tile phase of frame f-1, which is
  what makes the settings case test the copy of settings at each frame. An
  optional ``templates_<f>.hex`` is written at the same point and read back.
- When a kept frame's video has ended, the bench polls ``STATUS`` until
  ``TILE_BUSY`` is set, then checks ``WEIGHTS``, ``STATUS.SCENE_CHANGE`` and
  ``FRAMES``, and reads the 256 priors and wall fields over AHB.
- The next frame is started, but its last line is held back until the current
  frame has been checked, so that its own tile phase cannot overwrite W0 and
  W1 before the compare.
- ``FRAME_DONE`` is taken from ``irq`` (``IRQ_ENABLE`` is 0x1F in every run).
  The bench then checks ``DEPTH_INDEX``, ``FRAMES`` and ``TILE_CYCLES`` and
  compares the luma plane that the frame used, W0, W1 and the D plane that it
  wrote with the ``expect_<f>_*.hex`` files.
- Checked planes are overwritten with an address pattern, except the new
  D[prev] and any plane that the next frame's luma may reach. A write missing
  from a later frame then shows as a mismatch instead of passing on old data.
- A dropped frame must raise its own ``STATUS`` drop bit, and no
  ``FRAME_DONE``, and must leave ``WEIGHTS`` as it was. The frame after a drop
  starts 1,024 cycles later, which covers the histogram clear.

Every ``STATUS`` read checks that only the events expected at that point are
set, and clears them. ``irq`` must rise within three ``hclk`` cycles of an
enabled event and fall within three cycles of its clear.

Checks
------

The memory model stops the run at the first breach of any of these rules:

- every burst is INCR with ``AxSIZE`` 4, 1 to 16 beats, aligned to its beat,
  inside the 8 MB memory and clear of a 4 KB boundary, and uses ID 0 or 1
- write bursts and ID 1 reads have four beats, every ``WSTRB`` is all ones and
  ``WLAST`` marks exactly the last beat
- address and data hold still while valid is high and ready is low
- ID 0 writes land only in rows 0 to H-1 and columns 0 to W-1 of the luma
  plane of the frame being received, and ID 1 writes only in W0, W1 and the D
  plane of the frame in its tile phase (design review finding R8)
- ID 0 reads stay in rows 0 to H-1 of that frame's luma plane, W0 and W1, and
  ID 1 reads in D[prev], which must be the plane that the last completed map
  was written to, and only for a frame without a scene change
- no valid is high while ``rst_n`` is low, and there is no access at all
  between a core reset and the write that sets ``CTRL.RUN``

Read data of ID 0 and ID 1 is returned out of order and interleaved beat by
beat, in order within an ID. A burst's data is held back for 20 to 64 cycles
from its read address handshake, drawn per burst, so that its first beat comes
no sooner. Write responses come after a random delay.

Beside the frame compares, every run checks that ``pass_out`` equals
``pass_in`` two ``clk`` cycles earlier in every cycle, resets included, while
``pass_in`` and ``scan_in`` carry random data. ``vid_data``, ``vid_sof`` and
``vid_eol`` are random whenever ``vid_valid`` is low. The AHB host checks the
two-cycle ERROR response, an answer within 2,000 wait states, and
``HREADYOUT`` high during ``hresetn``. A watchdog ends a run after 400,000
``clk`` cycles, or 1,200,000 in the scene run (``+watchdog=N``), and each wait
for a frame event has its own limit with its own message.

Runs
----

Every run resets both domains, checks the reset value of each register, and
uses the case named in the table. Only the limits run and the register access
test read ``DEPTH_LIMITS`` (see `Depth limits (release 1.4)`_). Read latency is 20 to 64 cycles in all runs.
Unless the table says otherwise, a run has short address and data stalls (3%
of cycles, up to 8 cycles), 5% idle cycles on the read data channel and six
blanking cycles after each line.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Run (plusargs)
     - Case
     - Drives
     - Checks, and what it covers
   * - ``+test=workload``
     - workload
     - two 128 x 96 frames, all four partitions busy, no stalls
     - bit-exact planes, registers, ``FIGURE tile_cycles`` and ``FIGURE cycles``, ``TILE_CYCLES`` at most 4,000 at four lanes (throughput target)
   * - ``+test=backpressure +seed=2``
     - workload
     - address and data stalls of up to 64 cycles on AR, AW and W, 10% read data gaps, write responses up to 64 cycles late, random ``vid_valid`` gaps, one SLVERR write response, and AW and W held together for 100 to 300 cycles at a time while no luma burst can be waiting
     - bit-exact planes (R1, R10), tile-out held at the partitions, ``BUS_ERROR`` set and processing going on
   * - ``+test=blend``
     - blend
     - three frames of a static image at ALPHA 16, no line blanking
     - u10.6 state of the D plane (R2)
   * - ``+test=histogram +seed=3``
     - histogram
     - one constant colour, then alternating classes, with gaps before 35% of the pairs, so counted pairs arrive in both phases of the histogram port
     - ``WEIGHTS`` and scene change, bit-exact planes (R3, R11)
   * - ``+test=scene``
     - scene, tall
     - a scene change at frame 1, a new template set written while running and ``TEMPLATE_LOCK`` at frame 2, then a core reset and two 64 x 1,080 frames
     - filter reset, prior kept under the lock, template writes never refused and read back (R7), then every template grid row, every histogram band and the cut at the bottom of the frame
   * - ``+test=limits``
     - settings, limits
     - LAMBDA, ALPHA, the LUT and the plane bases changed in the tile phase of frame 0, then a core reset and six frames with ``DEPTH_LIMITS`` changed at each, and written again while each frame is received
     - settings copied per frame, D[prev] read from the plane where it was written (R7), then ``DEPTH_LIMITS`` read back, copied at ``vid_sof`` and at the tile-phase start, plane D bit-exact and every depth within the limits
   * - ``+test=drops``
     - drops
     - frames 1 and 4 with line 32 cut to five pairs, frame 4 started on the other ``clk`` cycle parity, then two added frames: a ``vid_sof`` 14 cycles after the end of frame 2, and a 64 x 8 frame completed in its tile phase
     - ``DROP_GEOMETRY`` and ``DROP_OVERRUN``, histogram clear after a drop with samples still on their way to the bins (R6), plane indices skipping dropped frames, ``FRAMES.DROPPED``
   * - ``+test=reset_core``
     - reset
     - ``rst_n`` in the middle of a frame and in the middle of a tile phase, AHB accesses while it is low, a ``vid_sof`` and an AHB access in the first cycle after the core leaves reset
     - ERROR during reset, answer in the first cycle and OKAY three cycles later, no AXI access before ``RUN``, register reset values, then the case bit-exact (R4, R6)
   * - ``+test=reset_fabric``
     - reset
     - ``hresetn`` for 4 cycles at each of ten delays from the start of an access, in the video and tile phases of frame 0, and once with ``FRAME_DONE`` pending
     - access in the first cycle after release taken, registers and ``irq`` kept, frames in flight bit-exact (R4)
   * - ``+test=reset_min +verilator+rand+reset+2``
     - reset
     - random start state, both resets at their minimum (80 ns and 4 ``hclk`` cycles) together from time 0, then ``rst_n`` alone, ``hresetn`` alone and both together at each of eight delays from the start of an access
     - every access answered, register read and write rules, reset values, then the case bit-exact (R6)
   * - ``+test=luma_stall``
     - reset
     - a 960 x 8 frame under write stalls of up to 40 cycles, then the same frame with a 200-cycle write stall in line 3, then the case under write stalls of up to 64 cycles
     - full-width luma plane against the bench's own luma, ``DROP_LUMA`` with no tile phase, then the case bit-exact
   * - ``+test=run_enable``
     - reset
     - frames with ``RUN`` at 0 before and after the registers are programmed, ``RUN`` set in the middle of a frame, ``RUN`` cleared during the last frame
     - no AXI access and no event while ``RUN`` is 0, acceptance from the next ``vid_sof``, the frame in flight finishing, nothing accepted after

The register access test of ``reset_min`` and ``run_enable`` writes two
patterns to every RW register (``DEPTH_LIMITS`` included, which it then sets
back to its reset value), writes ones to the read-only and unlisted
addresses, refuses byte and halfword accesses with ERROR and no effect, and
checks that a template low word takes effect only with its high word.

In the drops run, no count of a dropped frame may reach the next kept frame.
The short line of each geometry drop ends after five pairs. With six blanking
cycles after each line, the histogram clear that the drop starts then meets the
colour sample of pair 2 and the edge sample closed by the last pair of line 31.
A probe of the RTL outside the bench showed both samples held for the even
phase of the histogram port in the cycle in which the clear starts. Frame 4
starts on the other ``clk`` cycle parity than frame 1, so one of the two drops
has them held, whichever cycles the even phase falls on.

The kept frames after the drops (2 and 5) show one count more in bin 3 (band 0,
class 3) of either histogram:

- their ``SCENE_THRESHOLD`` equals the difference of their colour signature
  from the last kept frame, and no kept frame of the case has colour class 3,
  so an extra colour count sets ``SCENE_CHANGE``
- one more edge count in the wall sum lowers their sky weight, so an extra edge
  count changes ``WEIGHTS``

The generator sets these thresholds from the model and refuses the case if
either property is lost, as it did with outdoor image 46 as frame 5 (weights)
and with an indoor frame 3 (scene change). On the RTL of commit 47e3b9f the run
fails at frame 2:

.. code-block:: text

   BENCH FAIL frame 2: STATUS.SCENE_CHANGE is 1 and WEIGHTS 0x09800068, expected 0 and 0x0950006b (after the drop of frame 1)

The held sample is still issued, and the clear's fourth step writes its update,
so bin 3 keeps the count read back plus one instead of zero. In the probe, frame
2 read colour bin 3 as 200 against 0 and edge bin 3 as 94 against 65. With the
held sample dropped in the cycle in which the clear starts, all twelve runs
passed in a copy of the tree. In a copy of the RTL of commit 47e3b9f with the
phase counter reset to 1 instead of 0, the run failed at frame 5 instead.

Full-height case
----------------

The other cases are at most 48 rows high, so they use only template grid rows
0 to 2 and histogram bands 0 and 1, and their ground weight is 0. The tall
case has 64 pairs by 1,080 lines (W = 64, H = 540) in two outdoor frames, with
weights of 114, 66 and 76 for sky, ground and wall in frame 0. Each sweep has 2 x 17 tiles, so all four partitions are
busy, and the bottom tile row holds rows 512 to 543, of which the writer must
drop rows 540 to 543. Frame 1 runs without a scene change, so it also shows
that every histogram band is cleared between frames.

The case starts from the state after reset, because the model does. The scene
run therefore resets the core after its own frames and runs the tall case
from there. Its planes are placed as follows, which is why the memory model
holds 8 MB:

.. list-table::
   :header-rows: 1

   * - Plane
     - Base
     - Size
   * - luma 0 and 1
     - 0x000000, 0x100000
     - 540 KB each
   * - W0 and W1
     - 0x200000, 0x320000
     - 1,080 KB each
   * - D 0 and 1
     - 0x440000, 0x560000
     - 1,080 KB each

The two frames add about 317,000 ``clk`` cycles to the scene run.

Depth limits (release 1.4)
--------------------------

Release 1.4 adds ``DEPTH_LIMITS`` and the limit of every state that sweep 2
writes to plane D (interface specification, sections Temporal blend and
Registers). The model applies the limit after the blend and stores the limited
state as D[prev]. At the reset value it changes nothing, and every release 1.3
case folder comes out of the generator byte for byte. The frame record of
``frames.hex`` keeps its sixteen words, and a case with limits carries them in
its own ``limits.hex``, two words for each frame. The first is the value at the
frame's ``vid_sof``, and the second a value that the host writes while the
frame is received.

The limits case has six 64 x 64 frames at ``SCENE_THRESHOLD`` 300. The
generator refuses it unless each limited frame has samples that its limits
raise and samples that they lower.

.. list-table::
   :header-rows: 1

   * - Frame
     - Image
     - MIN, MAX
     - Covers
   * - 0
     - outdoor
     - 325, 350
     - scene-change frame (first after reset), 387 samples raised, 549 lowered
   * - 1
     - outdoor
     - 324, 335
     - blend from the limited D[prev], limits changed
   * - 2
     - outdoor
     - 325, 325
     - MIN equal to MAX
   * - 3
     - outdoor
     - 335, 320
     - MIN above MAX, every state 64 x 320 + 63
   * - 4
     - indoor
     - 340, 400
     - scene change with a D[prev] in memory, which is not read
   * - 5
     - indoor
     - reset value
     - reset value again, blend from the limited state of frame 4

The sign-off command takes twelve runs at most, and the bench had twelve. The
limits run therefore plays the settings case first and replaces the settings
run in the design's run list. ``+test=settings`` still runs the settings case
alone.

Bench changes for this release, each with the line of the interface
specification that asks for it:

- The limits run (``+test=limits``) plays the settings case, resets the core
  and plays the limits case, with plane D compared bit for bit. "Settings that shape a frame's
  processing are copied when the frame is accepted at its ``vid_sof``:
  GEOMETRY, LAMBDA, RANGE_LO, RANGE_HI, ALPHA, CUES, SCENE_THRESHOLD,
  DEPTH_LIMITS and the six bases." (Registers)
- ``+test=limits`` in place of ``+test=settings`` in the design's run list. No
  line of the specification asks for this. The limit of twelve runs is the
  sign-off command's.
- The case loader reads ``limits.hex`` where a case has it. The bench then
  writes ``DEPTH_LIMITS`` with the other registers of each frame and reads it
  back before frame 0. "0x048, ``DEPTH_LIMITS``, RW, 0x03FF0000, MIN [9:0], MAX
  [25:16]" (Registers, register table) and "Bits outside the listed fields read
  as zero and ignore writes." (Registers)
- While each frame of the limits case is received, after its ``vid_sof``, the
  host writes the next frame's limits with ones in the unused bits, checks that
  ``TILE_BUSY`` is still clear and reads the value back without them. The
  frame must still come out with its own limits. "A host write therefore never
  changes a frame in flight, and changes the first frame accepted after it."
  (Registers)
- In the limits run every check of a D plane also checks, with its own failure
  message, that the upper 10 bits of every sample lie from MIN to MAX, or equal
  MAX when MIN is above MAX. "The limit then places ``y`` in ``[64 MIN, 64 MAX
  + 63]``, so the display engine, which reads the upper 10 bits of ``y``, sees a
  depth from MIN to MAX in every frame." and "With MIN above MAX every ``y`` of
  the frame is therefore ``64 MAX + 63``." (Temporal blend)
- Before the limits case the run writes ``DEPTH_LIMITS``, resets the core and
  reads the reset value, then writes all ones (read as 0x03FF03FF) and all
  zeros. "``rst_n`` resets the core: every register in ``dg_regs`` returns to
  its reset value" (Resets) and the register table row above.
- The limits run reads ``ID`` against 0x44470101 and checks that ``dg_pkg``
  gives 0x048 and 0x44470101, since every other check takes the offset and
  ``ID`` from the package. "0x000, ``ID``, RO, 0x44470101" (Registers,
  register table)
- The register access test writes two patterns to ``DEPTH_LIMITS``, reads them
  back with the unused bits at zero and sets the reset value again. Its
  unlisted addresses are now 0x02C, 0x04C, 0x060 and 0x7FC, and ``ID`` is still
  compared with the package's ``ID_VALUE``. "Addresses that are not listed read
  as zero and ignore writes." (Registers)
- No other run reads or writes ``DEPTH_LIMITS``. They keep the stimulus and the
  timing of release 1.3 cycle for cycle (the workload run's ``FIGURE cycles``
  81,594 and ``TILE_CYCLES`` 3,950), so a change in the release figures comes
  from the RTL. No line of the specification asks for this.

The unit testbenches of ``dg_regs`` and ``dg_tile_writer`` connect the new
ports. The first checks the reset value, the field mask, the frame copy at
``frame_accepted``, the tile copy at ``tile_start`` (also when both come in one
cycle) and the reset of both copies. The second runs sweeps 0 and 1 and four
sweeps 2 with limits of 300 to 700 (scene change and blend), MIN equal to MAX
and MIN above MAX, and requires samples both raised and lowered in each.

Results on the RTL of commit e685f35, from ``signoff run signoff/dg_top.toml
--only design,bench -j 4``, whose bench check took 80 s with its build. Times
are Verilator's for each run, four runs at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - ``FIGURE cycles``
     - Time
   * - workload
     - 81,594
     - 1.9 s
   * - backpressure
     - 107,832
     - 2.0 s
   * - blend
     - 59,357
     - 1.0 s
   * - histogram
     - 60,978
     - 1.7 s
   * - scene
     - 70,187
     - 6.7 s
   * - limits
     - 41,210
     - 2.5 s
   * - drops
     - 89,925
     - 1.4 s
   * - reset_core
     - 41,194
     - 1.6 s
   * - reset_fabric
     - 41,233
     - 1.4 s
   * - reset_min
     - 41,212
     - 0.9 s
   * - luma_stall
     - 42,269
     - 1.6 s
   * - run_enable
     - 41,249
     - 1.0 s

All twelve runs pass, together in 23.6 s of simulation. A second run of the
same command on the shared machine took 32.0 s, with 4.5 s for the limits run,
against the 40 s that the testbench allows. ``FIGURE cycles`` of
the limits run covers the settings case alone, and equals the settings run's
before. The limits case ends at ``clk`` cycle 182,259 of the run. The runs
without the register access test give the figures of release 1.3. Those with
it (``reset_min``, 41,180 before, and ``run_enable``, 41,154 before) differ by
the extra accesses.

The limits run was seen to fail on each of these patched copies of the RTL,
and the writer's unit testbench on each patch of the writer, the register
block's on each patch of the register block:

.. list-table::
   :header-rows: 1

   * - Patch
     - First failing line of the limits run
   * - limit never applied
     - ``BENCH FAIL frame 0: 936 of 2048 samples of plane depth differ from the model``
   * - limit never applied, with D vectors made by the model without the limit
     - ``BENCH FAIL frame 0: 936 D samples lie outside DEPTH_LIMITS 0x015e0145``
   * - limit off in scene-change frames
     - ``BENCH FAIL frame 0: 936 of 2048 samples of plane depth differ from the model``
   * - limit in every sweep
     - ``BENCH FAIL frame 0: 2048 of 2048 samples of plane work0 differ from the model``
   * - MIN above MAX not treated apart (raised after lowering)
     - ``BENCH FAIL frame 3: 14 of 2048 samples of plane depth differ from the model``
   * - tile copy of MIN taken from the register instead of the frame copy
     - ``BENCH FAIL frame 0: 387 of 2048 samples of plane depth differ from the model``
   * - upper half of each beat not limited
     - ``BENCH FAIL frame 0: 443 of 2048 samples of plane depth differ from the model``
   * - fraction bits of a lowered sample 0 instead of 63
     - ``BENCH FAIL frame 0: 549 of 2048 samples of plane depth differ from the model``
   * - bit 10 of the ``DEPTH_LIMITS`` read set
     - ``BENCH FAIL register DEPTH_LIMITS at reset reads 0x03ff0400, expected 0x03ff0000 under mask 0xffffffff``

Only the write while a frame is received catches the tile copy patch, since
every other write of the limits comes after the tile-phase start. The MIN above
MAX patch shows in 14 samples alone, those of frame 3 whose blend lies at or
below 64 MAX + 63. Coverage, mutants and the netlist runs were not repeated for
this change.

Long write stalls
-----------------

Short write stalls hold a partition's tile-out beats for about 20 cycles at
most, which leaves its tile-out credit untested. The backpressure run also holds
``AWREADY`` and ``WREADY`` low together for 100 to 300 cycles, with 50 to 400
open cycles between these stalls. A luma burst must still be taken within 48
cycles, so a long stall starts only after 512 cycles without a video pair,
either between frames or while the bench holds back the last line of the next
frame. Before the video source sends a frame or its held line, it waits for
the current stall to end, and no new one starts until the source is idle
again.

The run applies 200 long stalls. In a probe outside the bench, the tile-out
hold buffers of all four partitions were full for 11,600 to 18,400 cycles, and
the longest stretch with beats held and ``tout_ready`` low was 1,100 to 3,100
cycles per partition, against at most 22 cycles in the workload and scene
runs.

The generator works on falling ``clk`` edges, and the flags that it reads
change on rising ones. An ``hclk`` edge can fall on the same instant as a
``clk`` edge, and the order of processes within one instant differs between
builds of the bench, so without this the stimulus would depend on the build.
The stall lengths are drawn from the memory model's random numbers.

Choices where the specification is open
---------------------------------------

- Bursts must start on a 16-byte boundary, since every beat is 16 bytes with
  all strobes set.
- Write stalls in the 960-pair frame last at most 40 cycles, to keep within
  the 48 cycles that the fabric has for a luma burst (interface specification,
  section Luma plane). The bench frames of 64 and 128 pairs leave the luma
  writer far more margin, and there the stalls reach 64 cycles.
- The histogram counts of ``expect_<f>_colour.hex`` and
  ``expect_<f>_edge.hex`` are not visible at the ports. They are checked
  through ``WEIGHTS``, the scene change and the planes.

Running the bench
-----------------

The bench builds with the design, the kit's SRAM models and the cell models:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module dg_top_tb \
     rtl/dg_pkg.sv OTHER_RTL_FILES tb/dg_tb_pkg.sv tb/dg_axi_memory.sv \
     tb/dg_ahb_host.sv tb/dg_video_source.sv tb/dg_top_tb.sv SRAM_AND_CELL_MODELS
   obj_dir/Vdg_top_tb +test=workload +period_ns=8.7

``OTHER_RTL_FILES`` stands for the rest of ``rtl/``, and the models are the
kit's four single-port SRAM views used by the wrappers, their behavioural core,
and the standard-cell and primitive models.

It runs from the project root, where it reads ``tests/cases``. ``+cases=DIR``
points it at another case folder. The files carry a 1 ns time unit, so the
design should be given the same (``--timescale 1ns/1ps``) to avoid the
simulator's warnings. The bench also runs unchanged in the four-state
simulator.

Results
-------

All twelve runs pass against the RTL of commit ded4fd2 in Verilator. The drops
run failed on the RTL before that commit, as its section above describes. The four-state simulator
and the five further random start states of ``reset_min`` were last run before
the tall case and the long stalls were added, and have not been repeated since.
Times are Verilator's on one core, after a build of about 50 s.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - ``FIGURE cycles``
     - Time
   * - workload
     - 94,500
     - 81,594
     - 0.9 s
   * - backpressure
     - 120,700
     - 107,832
     - 1.1 s
   * - blend
     - 72,300
     - 59,357
     - 0.8 s
   * - histogram
     - 73,900
     - 60,978
     - 0.7 s
   * - scene
     - 399,100
     - 70,187
     - 4.4 s
   * - settings
     - 54,100
     - 41,210
     - 0.5 s
   * - drops
     - 102,800
     - 89,925
     - 0.9 s
   * - reset_core
     - 99,400
     - 41,194
     - 1.1 s
   * - reset_fabric
     - 54,100
     - 41,233
     - 0.5 s
   * - reset_min
     - 58,200
     - 41,180
     - 1.0 s
   * - luma_stall
     - 89,400
     - 42,269
     - 1.0 s
   * - run_enable
     - 74,600
     - 41,154
     - 0.8 s

The workload run reports ``TILE_CYCLES`` of 3,950, under the 4,000-cycle
target, and fails above it. ``FIGURE cycles`` of the scene run covers the scene
case alone. Together the runs take about 15 s.

Each kind of check was seen to fail once on a bad input: a depth sample
changed by one in a copy of the workload case (plane compare), the
``WEIGHTS`` word of frame 0 changed by one (register compare), the luma plane
index of frame 0 flipped (write outside the planes), ``+watchdog=50000``
(watchdog), a design with ports only (pass-through check), and a
small driver of the memory model alone that issued a burst across 4 KB, an
``AxSIZE`` of 3, a read outside the planes, an address changed before
``AWREADY``, a wrong ``WLAST`` and an access before ``RUN``.

The full-height case was seen to fail with bit 1 of the template grid row held
at 0 in the loader's prior row sum (16,128 of 34,560 W0 samples of frame 0
differ), and the ``TILE_CYCLES`` limit with the tile-out read credit of one
partition miscounted (5,273 cycles).

Release 1.3 clock gates
-----------------------

Release 1.3 gates the clocks of most registers and changes the row window's
storage (plan, section Power). The testbench was not changed for it. On the
release 1.3 RTL:

- All twelve runs pass bit-exact against the model, with the same ``FIGURE
  cycles`` and ``TILE_CYCLES`` as before (81,594 and 3,950 in the workload
  run). Every gate's registers feed data that the runs compare, so a gate that
  missed a load cycle would show there.
- ``make frame-cycles`` passes both 1080p frames against the model, with the
  same 5,298,289 cycles as release 1.2.
- The four-state reset run passes in both orders of release.
- The unit testbenches pass, among them ``tests/partition/dg_row_window_tb.sv``,
  which compares every output of the new window with a plain shift history in
  every cycle, at two, three and four lanes. It fails when the slot pointer
  wraps one slot early. It was written with the RTL, by the same author.

The runs simulate more slowly, which the change should have avoided. Counted
with callgrind on the sign-off bench's own build, the workload run takes 7.83 G
instructions against 6.22 G for release 1.2 (26% more). A gated clock costs
the simulator about the same in every cycle whether it opens or not, about
0.3% of the run for each gate instance: the partition adds 13 gates in each of
its four copies and the top 21. The units were first built with more gates and
merged to fewer for this reason, and the tile loader and writer kept their
count. Seven of the partition's gates are the window's slot gates, which save
about 1.9 mW in each copy. On this machine the twelve runs take 25.6 s together
under load, against 17.6 s for release 1.2 on an idle machine, and the
testbench allows 40 s.

Gates that only save power leave mutants that no port shows. Sign-off replaces
a mutant when it can prove that nothing changes, and the rest are listed under
Mutants below.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic from the RTL, and counts a mutant as caught when one of the
twelve runs fails or hangs.

.. list-table::
   :header-rows: 1

   * - Bench
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
   * - before the tall case and the long stalls
     - 23
     - 18
   * - with them, and the ``TILE_CYCLES`` limit
     - 25
     - 17

The tall case catches the grid row mutant in the prior loader, and the
``TILE_CYCLES`` limit catches a credit count that holds back one partition's
tile-out reads. These survivors remain in the draw over all modules. None of them changes
what the ports show in functional operation, with ``scan_en`` and
``test_mode`` low:

- Bit 6 of the edge histogram's clear address inverted. The clear still
  writes each of the 256 bins once in the same 256 cycles, in another order,
  and ends at bin 255.
- Bit 1 of the skid replay count held at 0 in ``dg_tin_rx``. It acts only on
  a partition's skid entries, which the top never fills: the loader starts a
  tile only for a partition that already waits in its load state. A probe of
  the skid writes counted none in any partition in the workload,
  backpressure, histogram, scene and drops runs.
- The first flop of ``u_part0``'s reset synchronizer held at 1. That
  partition leaves reset one edge early, while the core is still in reset,
  and both reach the same idle state before a tile can be sent.
- The centre row flag held at 1 in the neighbour enables of lane 3. It updates
  samples of rows outside the frame, which feed no sample inside it and which
  the tile writer drops.
- The enable of one partition's buffer A held on. The macro then reads while
  idle. The read data reaches the partition's tile-out register and the row
  window, but the writer takes no beat without ``tout_valid`` and the lanes
  weight those words at zero.

The first, fourth and fifth could show only with ``test_mode`` raised while a
memory is in use, for which the interface specification defines no result.
We made three attempts on the bar, and each left these five survivors and 25
of 30:

- a sign-off run with a patience of 8 in place of 2, in case the sign-off's
  own analysis would then set aside the idle buffer reads
- a probe of each survivor's reach to the ports (above), which gave no
  behaviour that the specification defines and a test could check
- new checks in the drops run, whose clears meet a held histogram sample.
  They found that such a sample was written into bin 3 during the clear,
  which the RTL now prevents, but they reach none of the five survivors

Three of the five change what a partition shows at its own link ports, which
the interface specification gives (section Partition links). We therefore
wrote a link monitor (``tb/dg_link_monitor.sv``), bound to every copy of
``dg_diffuse``. For each tile it checks the header, every tile-in beat for
edge repeats outside the frame and agreement with the other tiles and with the
previous sweep's tile-out, all 256 tile-out beats against a reference of six
diffusion passes computed from the same tile-in (rows and columns outside the
frame included), and the cycle rules of the links, with those of the reset
and of ``tout_data`` between tiles that the specification now states. On the
RTL it passes all twelve runs. On patched copies of the RTL it fails:

.. list-table::
   :header-rows: 1

   * - Survivor
     - First failing line (``make link-monitor``, workload run)
   * - 18, reset synchronizer of ``u_part0``
     - ``LINK FAIL dg_top_tb.dut.u_part0 tin_ready high after clk edge 2 from the rst_n rise, expected low until edge 3``
   * - 19, centre row flag of lane 3
     - ``LINK FAIL dg_top_tb.dut.u_part0 sweep 0 tile (0, 1) tile-out beat 129 (row 22, columns 10 to 13) = 47d214a12d, expected 47d214912d``
   * - 28, enable of buffer A (the patch also opens the read-data register in every cycle
       without a write, as the release 1.2 wrapper did, since with the gated register an
       extra read no longer reaches the port)
     - ``LINK FAIL dg_top_tb.dut.u_part0 tout_data changed from 49d274e937 to 000004e937 between tiles``

The monitor cannot count in sign-off. The design check fails a bench that
binds into the design (``bench/inside``), and the top's mutant runs simulate a
flattened copy of ``dg_top`` in which no ``dg_diffuse`` module or partition
port is left. It therefore runs as a check of its own, on the RTL only, and in
release 1.2 the top's figure stayed at 25 of 30, under a row in
``signoff/pending`` that named this as a limit of the sign-off command.
Survivors 6 and 16 change no behaviour that the specification states.

The monitor leaves some tile-in data unchecked against the model. Sweep 0
loads (``d0`` and the guide) are checked only for edge repeats and agreement
between tiles, so an error that is the same in every tile reaches only the
bench's comparison of the W0 plane. Reserved header bits are not checked.

The control draw changed with the loader's spacing of sweep-2 tiles, which
added one survivor: the spacing wait skipped, which only lengthens residencies
in full-size frames. ``WEIGHTS`` loaded in every cycle and a read flag of the
AXI master without reset also survive. We have not analysed these two, since
the control bar is met.

Release 1.3 changed the RTL of most units, and with it the draw. In the
trial build of the release 1.3 RTL the top catches 28 of 30 and 16 of 20, and
the partition 28 of 30 (two more set aside by sign-off's own proof) and 16 of
20, so both bars are met and the pending row is gone. The survivors:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Why no run fails
   * - top
     - first flop of ``u_part0``'s reset synchronizer held at 1
     - as in release 1.2 (survivor 18 then); the link monitor catches it
   * - top
     - the register bridge's ``busy`` held at 1 in its abandon condition
     - the bridge then marks an access abandoned whenever ``hresetn`` is
       low at the core, also in the two cycles after each core reset, and
       runs the next access twice. The bridge's unit testbench
       (``tests/units/dg_reg_bridge_tb.sv``) fails on it: its ``one
       request`` check sees two register requests for the first access
       after each reset. In the top's runs the repeated access changes
       nothing that the runs compare; which access it is was not examined
   * - partition
     - the reset term of the window gate's enable held at 0
     - the window's slot pointer then starts wherever the simulator leaves
       it, and any start gives the same delay; it only saves power
   * - partition
     - bit 0 of ``y_first`` held at 0 in the row flags of ``dg_pass_seq``
     - the top's tiles start at row 0 or 6, so no run of the top's bench has
       an odd first row. The partition's unit testbench
       (``tests/partition/dg_diffuse_unit_tb.sv``) has a fifth tile
       whose window starts at row 9 and column 7; it fails on this mutant
       (16 errors) and passes on the RTL

The control draws leave 4 survivors at each level (the tile-in skid replay
and ``load_done`` conditions of ``dg_tin_rx``, a pass index bit, the loader's
spacing wait, the weight register's load condition, two registers without
reset). We have not analysed them, since the control bars are met.

The draw of release 1.4's changed copy (the ECO's sign-off, run 18) leaves six
survivors at the top, and both bars are met. One is the register bridge's
``busy`` above, which its unit testbench catches. The other five now fail unit
testbenches and pass on the RTL of both releases. The partition testbench checks
that ``tin_ready`` rises exactly at the third ``clk`` edge after ``rst_n``
rises, at the first release and after a second reset (``u_part0``'s reset
synchronizer held at 1). The tile loader testbench checks that sweep-2
dispatches are at least 950 cycles apart (the spacing wait skipped). A new
register testbench (``tests/units/dg_regs_scene_tb.sv``) checks that
``WEIGHTS`` and ``STATUS.SCENE_CHANGE`` hold the last scene result while the
analyser's outputs change every cycle (``WEIGHTS`` loaded in every cycle). The
scene and AXI master testbenches check their pulses and valid outputs,
``read_last`` included, in a reset asserted during a drop pulse and in
mid-traffic (``drop_geometry`` and the AXI master's ``r_last`` without reset).
These checks run in the unit tests, not in the sign-off command's mutant runs,
so the top's mutant figure is unchanged.

The AXI master's unit testbench takes write data before, with or after its
address, as AXI4 allows. Its bus model switches every 50 to 200 cycles between
four acceptance orders, and the bench fails if any of the three orders of data
and address never occurs. The unit tests run it at its default seed and at
seeds 1, 3, 7, 13 and 28; seeds 1 to 100 passed when it was written, where
the earlier model had failed 8 of seeds 1 to 30.

``tests/units/dg_regs_copies_tb.sv`` drives a register write (DEPTH_LIMITS or
ALPHA), ``frame_accepted`` and ``tile_start`` of ``dg_regs`` in 39 alignments
within two cycles of each other, and checks the frame and tile copies after
every edge: a write reaches a frame's copy only if it comes before the cycle of
``frame_accepted``, and a tile phase takes its own frame's copy when the next
frame is accepted in the same cycle or one later. An acceptance one cycle
before ``tile_start`` cannot occur and is not driven. A write still in AHB wait
states at ``vid_sof`` is decided before the register block and is not covered
there.

``tests/units/dg_luma_order_tb.sv`` runs the same frames through two copies of
``dg_top``. One memory model answers each luma write (ID 0) 700 to 6,000 cycles
after its last beat and makes its data visible to reads only then, and the
other answers every write within 12 cycles. Six frames of 8 to 76 lines run
under ``TEMPLATE_LOCK`` and four without it. W0, W1 and D must match bit for
bit, with ``FRAME_DONE`` as the only event, and the late memory model fails the
run on any read of a beat whose write has no response yet. The unit benches of
the luma writer, the scene analyser and the AXI master check the response
count, the hold at 255 unanswered bursts and the tile-phase start around a
falling ``luma_writes_pending``. On the RTL before the tile phase waited for
the luma responses, nine of the ten frames failed (328 reads before their
write's response). The bench does not cover fabric stalls, widths other than
64 pairs or dropped frames, whose bursts the wait also counts.

With the tile phase's wait for the luma write responses (release 2.1) the top's
draw leaves 2 survivors of 30 and 5 of 20 in control (sign-off's mutant check
in run 22), so both bars are met. Six are the survivors above. The new one is
``first_frame`` of the scene analyser held at 0 where the tile phase starts:
the first kept frame after a reset then takes the template lock and the
scene-change decision as a later frame would. No run of the bench fails on
it. A likely reason, which we have not traced, is that no run locks the
templates on that frame and that its signature difference is above the
threshold anyway. ``tests/units/dg_scene_tb.sv`` (the
first tile start after a reset, with the prior built under the lock) and
``tests/units/dg_luma_order_tb.sv`` fail on a copy of the RTL with this
flip-flop held at 0, and pass on the RTL.

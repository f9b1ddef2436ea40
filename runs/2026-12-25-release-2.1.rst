Release 2.1: the tile phase waits for the luma write responses
==============================================================

Release 2.1 mends a read-after-write hazard on the frame-buffer port. The
tile loader read a frame's luma plane back before the fabric had answered the
writes of that plane, and AXI orders no read against an earlier write, so a
fabric that answers luma writes late gave the depth map old luma. The tile
phase now starts only when every luma burst sent so far has its write
response. The change is in the top alone. Both levels were laid out again from
RTL at both grades, on the same outline and scripts as release 2.0.

Run 22 was the first pass in a working clone: the partition's sign-off at
both grades, the top's flow, and the top's figure checks and power run once
with ``--record``. Run 23 is the release run, ``make signoff`` and then
``make`` in a clean clone of commit e5e315a with an empty build folder.

The fault
---------

A fabric that takes every address and data beat at once, returns read data 20
to 64 cycles after the read address and answers each luma write (ID 0) 709
cycles after its last beat, making the data visible only then. After a reset,
GEOMETRY 64 pairs by 8 lines, RUN and TEMPLATE_LOCK: frame 1 builds its prior,
so about 4,100 cycles pass before its tile phase and it comes out right.
Frame 2, sent after frame 1's tile phase, has only the scene analysis at its
end, and its tile phase started 568 cycles after its last pair. The loader read
luma row 3 four cycles later, before that row's write had been answered, and
W0, W1 and D of frame 2 came from the plane's old contents, with no status bit
set. Without TEMPLATE_LOCK the same happens once the responses come more than
about 4,100 cycles late.

``dg_axi_master`` counted only the tile writer's write responses (ID 1, for
the sweep barrier) and dropped the luma writer's. ``dg_scene`` raised
``tile_start`` whatever luma writes were unanswered.

The mend
--------

- ``dg_axi_master`` gives the luma writer a pulse for each ID 0 response
  (``luma_b_done``).
- ``dg_luma_writer`` counts the bursts that it has sent and that have no
  response yet, in eight bits. It sends no burst while 255 are unanswered, so
  the count never wraps; a fabric that holds that many overflows the buffer
  and the frame is dropped with ``DROP_LUMA``. ``writes_pending`` is high
  while a slot is full or a burst is unanswered.
- ``dg_scene`` stays in its start state until ``writes_pending`` is low. The
  wait covers every luma burst sent, also those of a dropped frame, whose
  plane the next frame writes again.

The other planes already had the rule: each sweep starts after every write
response of the sweep before, and the frame is done, and the next D[prev]
readable, only when sweep 2's responses are in. With prompt responses the
last luma response arrives long before the scene analysis ends (at least 569
cycles after the last pair), so the tile phase starts in the same cycle as
before, and the throughput runs give release 2.0's figures.

The interface specification says, in its Video input and Tile phase sections,
that the frame-end work that decides acceptance and the tile phase's start
wait for the luma write responses, and in Luma plane that they may come at any
latency and that 255 unanswered bursts stop the writer.

The test
--------

``tests/units/dg_luma_order_tb.sv`` runs ten frames of 8 to 76 lines through two
copies of ``dg_top``: six under TEMPLATE_LOCK with luma responses 700 to 2,000
cycles late, then four after a reset without it at 4,600 to 6,000 cycles; the
other copy's fabric answers within 12 cycles. The unit benches of the luma
writer, the scene analyser and the AXI master check the new ports.

.. list-table::
   :header-rows: 1

   * - RTL
     - Frames failing
     - Reads before their write's response
     - ``dg_luma_writer_tb``, ``dg_scene_tb``, ``dg_axi_master_tb``
   * - release 2.0 (commit 97d54bf)
     - 9 of 10
     - 328
     - fail
   * - release 2.1
     - 0 of 10
     - 0
     - pass

On the old RTL the first locked frame after a built one gave 126 of 256 W0
samples and 128 of 256 D samples different from the prompt copy's. The locked
top-level testbench passed 16 of 16 runs on the new RTL with the unchanged
tile-cycle figure (3,888), since its memory model answers writes within 64
cycles.

The release run
---------------

Run 23's routed DEF of each level is run 22's byte for byte, and its sign-off
figures equal run 22's record, so the record check passed at every level.
Every sign-off ran with ``--release``:

.. code-block:: text

   SIGNOFF PASS dg_diffuse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dg_diffuse_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dg_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dg_top_125: 31 passed; not applicable: frozen, rebuilt, faults

The own checks passed: flat timing at both grades (``FLAT_TIMING PASS``
twice), scan flush of 3 and 32 chains of at most 808 flip-flops, exactly two
register stages on all 272 pass-through bits, the clock report, the four-state
reset run in both orders, both 1080p frames at both read latencies, the link
monitor and the strict antenna run (31 rules, no marker). ``make`` then wrote
and read back the hand-off set (HANDOFF PASS, 30 files). ``make signoff`` took
93 minutes.

Release 2.0 against release 2.1
-------------------------------

The partition's RTL and scripts are unchanged, and its sign-off figures are
release 2.0's (setup +1.544 and +0.844 ns, hold +0.054 ns, 14.55 and 15.77 mW).
The top, 115 MHz / 125 MHz where the grade changes a figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 21)
     - Release 2.1 (run 23)
   * - Synthesized cells
     - 42,968
     - 43,240
   * - Setup, func slow
     - +1.657 / +0.957 ns
     - +1.532 / +0.832 ns
   * - Hold, worst
     - +0.030 ns
     - +0.068 ns
   * - Power, partitions included
     - 86.77 / 94.05 mW
     - 86.67 / 93.94 mW
   * - Static IR drop
     - 0.105 / 0.114%
     - 0.124 / 0.135%
   * - Global route overflow, last count
     - 138 tracks on 100 gcell edges
     - 29 tracks on 28 gcell edges
   * - Clock spread at the registers, SRAM lead
     - 0.240 ns, 0.57 to 0.66 ns
     - 0.161 ns, 0.60 to 0.67 ns
   * - Flat setup, func and shift slow
     - +1.543 / +0.843 ns, +4.476 ns
     - +1.531 / +0.831 ns, +3.016 ns
   * - Flat hold, worst
     - +0.030 ns
     - +0.061 ns (inside ``u_part2``, fast)
   * - Far link inputs (``u_part2``), near link input hold
     - 3.835 of 5.5 ns, 0.138 against 0.1 ns
     - 3.462 of 5.5 ns, 0.191 against 0.1 ns
   * - Coverage, lines and branches
     - 99.3% and 98.3%
     - 99.3% and 98.2%
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 15 of 20
   * - Tile residency, 1080p frames at 20 to 64 and 22 to 70 cycles
     - 3,914 and 3,923
     - 3,914 and 3,923

The top's worst setup path now runs from ``u_regs.tile_gain_contrast[0]`` to
``u_tile_loader.link_word[4]``, and its worst hold endpoint is
``u_tile_writer.g_prev[7].row[0][45]`` at the fast corner. The new placement
left the global route with a fifth of release 2.0's overflow; detailed routing
finished with no violation in both.

What failed on the way
----------------------

Nothing in the runs. The top's mutant draw changed with the RTL and left one
new control survivor, ``first_frame`` of the scene analyser held at 0 where the
tile phase starts; the locked bench passes on it, and two unit testbenches fail
on it (verification notes, section on mutants).

What is missed
--------------

- The end-to-end unit bench runs 64-pair frames with no fabric stalls and no
  dropped frame. The wait for a dropped frame's bursts is not tested end to
  end; the luma writer's unit bench checks that ``writes_pending`` counts every
  burst sent, across frames.
- A write still in AHB wait states at ``vid_sof`` is decided before the
  register block and is not tested.
- Neither level has metal fill or a density check; IR drop is judged with ideal
  supplies at every TopMetal2 strap.
- The locked bench still lacks odd-row and odd-column tiles, one request after
  each reset, a watch on the tile buffers' accesses, a count of gated clock
  edges, and a test of late write responses like the unit bench above.

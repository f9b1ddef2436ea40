Release 1.4: depth limits as an ECO on release 1.3
==================================================

Release 1.4 adds the programmable depth range that the display engine asked
for: ``DEPTH_LIMITS`` at 0x048 bounds every state that sweep 2 writes to plane
D, and ``ID`` reads 0x44470101 (plan, section Depth limits). Release 1.3 is
frozen, so the change is an ECO. Its RTL, model, testbench and specification
changes are the patch ``eco/depth_limits.patch``, which ``make`` applies to a
copy of the tree, and ``eco/depth_limits.tcl`` makes the change on the routed
release 1.3 top. The partition is release 1.3's.

Two runs gave the figures below. Run 18 applied the ECO to the release 1.3
build of run 17 and ran the ECO's sign-off with ``--record``, and later with
``--release``. Run 19 is the release run, in a clean clone with an empty build
folder. It ran in two parts: ``make diffuse-signoff top-signoff`` in the clone
at commit cb1d08f, and then, with the clone moved to commit 7c2e046, ``make
signoff``. Between the two commits no input of the two levels' stages changed
(only the ECO's scripts, documents and unit testbenches), and ``make signoff``
found every stage of both levels up to date. The first attempt at the second
part, at commit 421de28, failed on the clock report (section What failed on
the way) and was stopped. Both levels that run 19 rebuilt are byte for byte
those of run 17, and its ECO'd top DEF and the changed copy's netlist are byte
for byte those of run 18.

The ECO
-------

The script finds every object by query, with the release 1.3 names: the
register bridge's address, data and request registers, ``frame_accepted``,
``tile_start``, the writer's ``sweep`` and ``top_high`` registers, the read
data registers of ``dg_regs`` and the register block's gated clock. It adds:

- sixty scan flip-flops, named as synthesis names them (``u_regs.depth_min``,
  ``depth_max`` and their ``frame_`` and ``tile_`` copies; MAX is held as its
  complement, since the kit has no flip-flop that sets), with their load
  multiplexers on the existing write, ``frame_accepted`` and ``tile_start``
  conditions;
- the decode of 0x048 and of ``ID``'s bit 0, and an OR into the D input of
  the twenty read data bits and of bit 0;
- the limit of the four samples of ``top_high``: two 10-bit comparisons by
  carry, a choice of three values and the sweep-2 enable, ahead of the D
  inputs of ``top_low`` and of the next buffer entry, which it finds as the
  registers that load ``top_high``;
- 64 buffers, where the change loaded a net beyond the kit's fan-out of 8
  (``frame_accepted``, ``tile_start``, the write and read enables, the MAX
  copy and each sample's choice).

Each new flip-flop joins a leaf of the register block's gated clock that
drives fewer than eight registers, one new flip-flop per leaf, and is placed
among that leaf's registers, so no clock cell is added. Scan enable and reset
come from the nearest nets of their kind with room. The sixty join a
core-clock chain between two register block flip-flops, in an order that walks
between neighbours, and the script counts that chain and stops above 1,000
(760 registers, as the scan flush counts chain 19; with the bound set to 700 in
a copy of the script it stopped). The start cells are locked while the new cells are legalized (no start
cell moved; the farthest new cell moved 188 um from its first place). Global
routing is incremental, the wires of every net whose pins changed are removed
(259 nets), and detailed routing, fill and the supply connections follow.
The edit took 15 s, routing and fill 20 s, the final report and GDS 70 s.

Timing is then read on sign-off's extraction of each corner (``read_spef
-corner``, ``make eco-timing``): setup +0.575 ns at slow, hold +0.075 ns at
fast, the same as sign-off to 1 ps. Nothing missed, so no repair round ran.

Testbench changes
-----------------

The patch changes the top's testbench only where the release 1.4
specification asks for it. Each change, with the line of the interface
specification behind it (the patched verification notes, section Depth limits,
quote each line):

.. list-table::
   :header-rows: 1

   * - Change
     - Specification
   * - The limits run plays the settings case, resets the core and plays the
       new limits case (six 64 x 64 frames), with plane D compared bit for bit.
     - Registers: DEPTH_LIMITS is among the settings copied when a frame is
       accepted at its ``vid_sof``.
   * - ``+test=limits`` replaces ``+test=settings`` in the changed copy's run
       list.
     - none; the sign-off command takes twelve runs at most, and the bench had
       twelve
   * - The case loader reads ``limits.hex``; the bench writes DEPTH_LIMITS with
       each frame's registers and reads it back.
     - Registers, table: 0x048, RW, 0x03FF0000, MIN [9:0], MAX [25:16], other
       bits read as zero.
   * - A write of the next frame's limits while each frame is received, which
       must not change that frame.
     - Registers: a host write never changes a frame in flight, and changes
       the first frame accepted after it.
   * - Every D plane of the limits run is checked to lie from MIN to MAX (MAX
       everywhere when MIN is above MAX).
     - Temporal blend: the limit places ``y`` in ``[64 MIN, 64 MAX + 63]``;
       with MIN above MAX every ``y`` is ``64 MAX + 63``.
   * - The reset value after a core reset, all ones read as 0x03FF03FF, all
       zeros.
     - Resets: every register of the register block returns to its reset
       value; the register table.
   * - ``ID`` read against 0x44470101.
     - Registers, table: ``ID`` reads 0x44470101.
   * - The register access test writes two patterns to DEPTH_LIMITS, and its
       unlisted address 0x048 becomes 0x04C.
     - Registers: addresses that are not listed read as zero and ignore
       writes; 0x048 is now listed.

No other run reads or writes DEPTH_LIMITS, so each keeps release 1.3's
stimulus and cycle counts (the workload run's 81,594 cycles and 3,950 cycles
per tile).

Before and after
----------------

From the sign-off runs of release 1.3 (run 17) and of the ECO'd top (run 19;
run 18's recorded figures are the same):

.. code-block:: text

                                   release 1.3   release 1.4
   setup slack, slow, func (ns)       +0.642        +0.576
   hold slack, fast (ns)              +0.075        +0.075
   power, typical, workload (mW)      87.00         87.07
   synthesized cells                  41,288        41,631
   cells without buffers and ties     39,880        40,227
   cell area (um2)                 1,229,349     1,239,901
   wire length (um)                4,514,381     4,630,884
   timed endpoints                    59,084        59,444

   ECO: cells added 629, removed 0, resized 0, moved 0; nets rerouted 1,157

The plan estimated 560 cells; the script added 565 logic cells and 64
buffers, against the goal of at most 1,120. The worst setup path is release
1.3's (``u_regs.tile_lines[1]`` into ``u_tile_writer.stage_difference``); it
lost 66 ps because its launching leaf drives one new flip-flop (the leaf's load
went from 24.6 to 34.2 fF). The limit's own paths, from ``top_high`` and the
tile copy into ``top_low`` and the buffer entry, have 1.99 ns of setup slack at
slow and 0.14 ns of hold at fast (run 18, read on sign-off's extraction), and
the new registers' own inputs 0.22 ns of hold. The plan's estimate of about
5 ns of setup slack for the limit was optimistic by 3 ns; the limit's worst
path starts at the tile copy, which sits by its clock leaf in the register
block, away from the writer.

Sign-off of the ECO'd top
-------------------------

Run 19, ``make signoff`` (exit 0, 47 minutes for the ECO part, 59 for the two
levels before it):

.. code-block:: text

   SIGNOFF PASS dg_diffuse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dg_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dg_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 60 changes
   PASS  equiv        6 of 6 items passed
   PASS  goals        6 of 6 items passed

``dg_diffuse`` also gave SIGNOFF PASS with ``--release`` in run 19, and
``dg_top_eco`` gave SIGNOFF PASS with ``--release`` (32 checks) on run 18's
layouts, whose DEF and changed copy's netlist equal run 19's byte for byte.
``make``
then wrote the hand-off set from the changed top and read it back (HANDOFF
PASS, 28 files).

The project's own checks on the changed top, in the same ``make signoff``:

.. code-block:: text

   FLAT_TIMING PASS      setup +0.575 ns func, +5.227 ns shift; hold +0.046 ns;
                         link inputs 4.565 of 5.5 ns (u_part3); views within
                         1 ps optimistic and 3 ps pessimistic of flat
   SCAN_SHIFT PASS       32 chains of at most 808 flops (chain 19: 700 -> 760)
   PASSTHROUGH PASS      all 272 bits through exactly 2 register stages
   CLOCK_REPORT PASS     top register spread 0.224 ns at slow (release 1.3
                         0.209 ns), SRAM leads 0.576 to 0.662 ns
   ANTENNA_STRICT PASS   31 rules, 0 markers, 26.3 minutes
   XCHECK PASS           changed copy, rst_n first and hresetn first
   FRAME_CYCLES PASS     two 1080p frames bit-exact, 5,298,311 cycles
   LINK_MONITOR_PROBE PASS

Coverage of the changed copy is 99.3% of lines and 98.3% of branches, and the
mutant draw catches 28 of 30 and 16 of 20 (bars 26 and 14). IR drop is 0.11%
of VDD, as in release 1.3.

What failed on the way
----------------------

- The first frozen table kept ``logic`` too, and failed on 149 registers whose
  next state the change alters by design (the read data bits, ``top_low`` and
  the buffer entry). The equivalence check with the changed copy's synthesis
  judges that logic, so the table keeps ports, pins, pin order, outline,
  placement and clock tree.
- The first script hung each new flip-flop on the nearest leaf with room. Two
  landed on the leaf of ``u_regs.tile_lines[1]``, whose load grew from 24.6 to
  91.1 fF, and the top's worst setup path lost 0.141 ns (+0.642 to +0.501 ns).
  One new flip-flop per leaf, placed among that leaf's registers, brought it
  back to +0.575 ns.
- The clock report needs the changed top's ``6_final.sdc``, which the first
  routing step did not write, so the first attempt at run 19's second part
  failed there. The step now copies release 1.3's constraints, since the
  change adds no port or clock.
- The first script left the fan-out to the flow's design repair, which also
  buffered 121 nets and resized 31 cells that the change did not touch. The
  script now splits only the loads that it added.
- The first script counted the chain only through buffers, and stopped at
  the inverter behind a register that holds its complement (415 registers);
  it now follows inverters too, and its 760 equals the scan flush's count.
- The first script sorted nets by their handles, which can differ from run
  to run. Sorted by name, two runs gave the same database byte for byte.
- The RTL change first declared the limited value after its first use, which
  the simulator and the synthesis accept but the language does not; the
  declaration now comes first.
- The sign-off command takes twelve testbench runs at most, and the bench had
  twelve, so the new limits run replaces the settings run in the changed copy's
  design description and plays the settings case first (verification notes,
  Depth limits).
- The first design review of the change found eight cases (D1 to D8 in the
  design review). The specification now states the blend's range before the
  limit, when a write applies, the order around ``vid_sof`` and the tile-phase
  start, and the order of the limits.

What is missed
--------------

- A host write in the same cycle as a frame's acceptance or the tile-phase
  start (design review D3, D4) is stated in the specification but not tested
  cycle by cycle.
- Six mutants of the changed copy survive the top's testbench, as in release
  1.3 one of them from the register bridge. Unit testbenches catch all six; the
  sign-off mutant figure counts the top's testbench only.
- The AXI master's unit testbench fails at seeds 3 and 7, which the unit tests
  do not use, because its bus model takes the write address before the data.
- Wire length grew 2.6%: the router's incremental passes rerouted 1,157 nets
  for the 259 whose pins changed.
- The new cells spread over about 840 x 1,170 um, since the tile copies sit at
  the leaves nearest to them and the logic between settles around them.
- No repair round is built into the ECO; the timing stage fails if the
  change misses timing on sign-off's extraction.
- The ECO runs in ``make signoff`` and ``make``, not in CI. CI applies the
  patch and runs the changed model's tests and vectors.
- As in release 1.3: no fill or density check, and IR drop with ideal supplies.

Integration notes
=================

These notes are for the team that places ``dg_top`` in the 3D TV and signage
processor. The ports, registers and behaviour are in the interface
specification; the floorplan, budgets and clocking are in the plan.

Supply
------

The block has one supply pair, VDD and VSS at 1.2 V, in a single power
domain. Its supply pins are the top's TopMetal2 straps, 6 um wide across the
whole die and repeated every 60 um for each net (39 straps and 117 pin shapes
for each), and the chip's grid joins them there. *Floorplan and pins*, section
Supply pins, gives their centres. The partitions and SRAMs are
fed from these straps inside the block, so the chip connects nothing else.
The block's signals stay on TopMetal1 and below.

The specification allows a static IR drop of 3% per rail. Because the drops
of the two levels add, we give 1.5% to the top and 1.5% to the partition. The
figures below come from the release sign-off runs (``make signoff`` in a
clean clone of commit 00df99c, release 1.3, run 17), static, with every supply pin shape
held at the ideal supply.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``dg_top``
     - ``dg_diffuse``
   * - static IR drop, VDD
     - 1.5%
     - 0.11% (1.35 mV)
     - 0.03% (0.34 mV)
   * - static IR drop, VSS
     - 1.5%
     - 0.09% (1.07 mV)
     - 0.02% (0.26 mV)
   * - power at the typical corner, bench workload
     -
     - 87.0 mW, each partition counted at 14.8 mW
     - 14.8 mW

The drop in the chip's own grid up to the TopMetal2 straps is not in these
figures. Nor is glitch power, since the activity comes from a run without cell
delays.

Clocks and resets
-----------------

- ``clk`` is the core clock and ``hclk`` the 50 MHz AHB fabric clock. They are
  asynchronous, and every crossing between them is inside the block.
- The block has two speed grades on the same layouts: ``clk`` at 115 MHz
  (8.7 ns) and at 125 MHz (8.0 ns). The hand-off set holds the functional SDC of
  each grade for both levels (``LEVEL.func.sdc`` and ``LEVEL.func_125.sdc``);
  the shift mode, the fabric clock, every port budget in ns and the partition's
  budgets are the same at both. At either grade a tile takes at most 4,000
  ``clk`` cycles with the frame buffer's reads returning within about 560 ns
  (64 cycles at 115 MHz, 70 at 125 MHz), counted from the read address
  handshake to the first beat of the burst, with its beats back to back.
- ``rst_n`` resets the core and may be asserted at any time. It is also
  ARESETn of the AXI4 port, so the fabric must reset its side of that port with
  it. The core leaves reset two ``clk`` edges after ``rst_n`` rises, and each
  partition releases ``rst_n`` through its own synchronizer with the same two
  edges.
- ``hresetn`` resets the AHB slave alone and must be released in step with
  ``hclk``, as AHB requires.
- Each reset must be held low for at least 8 ``clk`` cycles and at least 4
  ``hclk`` cycles (80 ns). The two may be asserted and released in any order.
- After ``rst_n`` the histograms are cleared for 256 ``clk`` cycles before the
  first frame can be accepted. Until the crossing is ready again, at most
  three ``hclk`` cycles after the core leaves reset, the AHB slave answers
  every access with ERROR.
- In scan shift both clocks run at 25 MHz from their own ports, with
  ``test_mode`` and ``scan_en`` high.

Clock insertion
~~~~~~~~~~~~~~~

Each partition copy has its own clock tree below its ``clk`` pin, which the
top's tree drives. The tree's root buffer stands beside the pin. Its
insertion delay, from the pin to the partition's 2,422 flip-flops and to its
two tile-buffer SRAMs, from the release 1.3 build (both levels at sign-off's
extraction, flat, each arrival the mean of its early and late figure, so
without the 5% derate), over the four copies:

.. list-table::
   :header-rows: 1

   * - Corner
     - min
     - mean
     - max
     - tile-buffer SRAM clock pins
   * - slow (1.08 V, 125 C)
     - 1.277 to 1.301 ns
     - 1.323 to 1.347 ns
     - 1.359 to 1.383 ns
     - 0.709 to 0.734 ns
   * - fast (1.32 V, -40 C)
     - 0.562 to 0.569 ns
     - 0.599 to 0.606 ns
     - 0.624 to 0.631 ns
     - 0.333 to 0.339 ns

The upper figure of each range is ``u_part3``'s, whose pin sees a slower
clock edge from the top. The partition's timing views give the same tree as
``min_clock_tree_path`` (the SRAM branch) and ``max_clock_tree_path`` (the
latest flip-flop) against the pin's slew: 0.687 and 1.337 ns at slow, 0.456
and 0.876 ns at typical (1.20 V, 25 C, which has no flat run), 0.326 and
0.618 ns at fast, at the smallest slew of their tables.

The top's tree builder balances each partition pin against the latest
flip-flop of the partition's slow view, while the port budgets and flat
timing count from the mean flip-flop. The partitions' registers therefore
arrive ahead of the top's. In release 1.2 they led by 0.165 ns at slow and
0.068 ns at fast: 0.042 ns (0.031 ns) from the latest flip-flop against the
mean, 0.078 ns (0.038 ns) from the flow's extraction against sign-off's, and
0.046 ns (none) left by the tree step. The views carry no derate in their
clock-tree figures, and the top's timer does not derate them twice.

We tried to make up the difference by building the partition pins 0.165 ns
late. The far pair then arrived within 4 ps of the top's registers at slow,
but the tree builder put the near pair's pins 0.105 ns later still, so the
worst offset only moved to the other side (0.111 ns). We therefore left the
balance to the tree builder. In the release 1.3 build the top's mean register
arrival is 2.333 ns at slow and 1.009 ns at fast, and each copy's is:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``clk`` pin, slow
     - registers, slow
     - lead, slow
     - ``clk`` pin, fast
     - registers, fast
     - lead, fast
   * - ``u_part0``
     - 0.945 ns
     - 2.268 ns
     - 0.065 ns
     - 0.402 ns
     - 1.001 ns
     - 0.008 ns
   * - ``u_part1``
     - 0.952 ns
     - 2.275 ns
     - 0.058 ns
     - 0.399 ns
     - 0.998 ns
     - 0.011 ns
   * - ``u_part2``
     - 0.919 ns
     - 2.242 ns
     - 0.091 ns
     - 0.369 ns
     - 0.968 ns
     - 0.041 ns
   * - ``u_part3``
     - 0.788 ns
     - 2.135 ns
     - 0.198 ns
     - 0.320 ns
     - 0.927 ns
     - 0.083 ns

The four copies' trees are equal within 24 ps, so the spread of the leads
comes from the top's tree: it brings the clock to ``u_part3``'s pin 0.16 ns
before the near pair's at slow. The top's tree is built with a skew bound of
0.15 ns, which the tree builder may spend on timing (Tools, section
Place and route), and the pins' spread is about that; we have not found
which paths it spent it on. Flat timing meets every budget with these arrivals; the least margin of a link input is
0.935 ns at ``u_part3`` (4.565 of 5.5 ns at slow), whose inputs come from a
top register clocked later than its own. Flat timing's comparison of the
partition views agrees within 3 ps on every arc (verification notes).

The four-state reset run passes in the release build in both orders of
release. From just after power-up it holds both resets low for the minimum of
80 ns and releases each just after an edge of its own clock, ``rst_n`` first
in one run and ``hresetn`` first in the other. No control output is unknown
from the release on, and every output is known once the histogram clear has
ended.

Display pass-through
--------------------

``pass_in`` reaches ``pass_out`` through exactly two 272-bit register stages
on ``clk``, with only wire and buffers between them. The value on ``pass_in``
in one ``clk`` cycle appears on ``pass_out`` two cycles later (17.4 ns at
115 MHz), and the bus moves on every edge, with no valid or stall. The
display engine's prefetch depth assumes these two cycles. The pass-through
check of the routed top in the release build found two stages on all 272
bits.

- The stages have no reset, so that display traffic flows through a core
  reset. Neither ``rst_n`` nor ``hresetn`` clears or stops them, and after
  power-up ``pass_out`` is undefined until two ``clk`` edges have passed.
- Both stages are on the scan chains. While ``scan_en`` is high ``pass_out``
  carries scan data, not display traffic.
- Stage 1 stands beside the ``pass_in`` pins on the north edge and stage 2
  beside ``pass_out`` on the south edge. The port budgets are in the plan,
  under *Budgets at the top*.

Frame-buffer port
-----------------

- The master uses read IDs 0 (tile loader) and 1 (tile writer) and write IDs 0
  (luma) and 1 (tiles). Data of different read IDs may be returned in any
  order.
- The port has no lock, cache, protection, QoS or region signals. The fabric
  must tie them for both channels to a normal, non-bufferable, unprivileged,
  secure data access, as listed below.
- Every burst is INCR, 16 bytes a beat, at most 16 beats, inside one 4 KB page.
- The luma writer cannot stall the video input, so the fabric must take a luma
  burst within 48 cycles, counted as the interface specification gives in
  section Luma plane. A longer stall drops the frame and sets
  ``STATUS.DROP_LUMA``.
- A write response may come at any latency, but the block reads a plane only
  after the responses of its writes, so the fabric must give a response only
  once later reads see the write. Late luma responses delay the start of the
  tile phase and with it the acceptance of the next frame.
- Plane bases must be 4 KB aligned. A luma plane takes 540 rows of 1,024 bytes
  and a depth plane 540 rows of 2,048 bytes.

.. list-table::
   :header-rows: 1

   * - AXI4 signals
     - Tie at the fabric to
     - Meaning
   * - AWLOCK, ARLOCK
     - 0
     - normal access, never exclusive
   * - AWCACHE, ARCACHE
     - 4'b0000
     - non-bufferable
   * - AWPROT, ARPROT
     - 3'b000
     - unprivileged, secure, data
   * - AWQOS, ARQOS
     - 4'b0000
     - no priority
   * - AWREGION, ARREGION
     - 4'b0000
     - region 0

Host software
-------------

After a core reset the block accepts no frame and issues no memory access
until ``CTRL.RUN`` is set. Before setting it the host writes the six plane
bases, the settings (``DEPTH_LIMITS`` too, from release 1.4) and all 256
template points. Settings written later apply from the next frame accepted. The display engine should read the depth plane
that ``DEPTH_INDEX`` names.

Release 1.4
-----------

Release 1.4 adds the ``DEPTH_LIMITS`` register at 0x048 (MIN [9:0], MAX
[25:16], reset 0x03FF0000), which bounds the depth that the block writes to
plane D, and ``ID`` reads 0x44470101. Software tells the two releases apart by
``ID`` and, on release 1.4, writes both limits in one access. At the reset value
the block computes exactly what release 1.3 computes. The interface
specification of release 1.4 gives the field rules, when a write takes effect
and what MIN above MAX gives.

Release 1.4 made the change as an ECO on the routed release 1.3 top. From
release 2.0 on it is part of the RTL, and both levels are implemented again
from it. The ports, pins, pin order and outlines are those of release 1.4, so
the pin tables and the chip's view of the block's edge stay as they were.

Outside the block
-----------------

- Metal fill and density. Neither level has metal fill, and the release
  sign-off runs did not check density at either level. The chip's fill
  and its density check must cover the block, partitions and SRAMs included.
- Bumps. Their places are not known here. The IR figures above take every
  TopMetal2 strap as an ideal supply, so the bumps and the chip's grid above
  the block carry their own share of the drop.
- Design rules. The top's DRC in the sign-off runs checks the kit's main
  rules only, with the extra rules left out as sign-off does in a release run
  above 10,000 cells. The partition's runs include them. The extra rules were
  run once on the release GDS of the top, as the release record says, with
  the result given there.
- Antennas. Sign-off's antenna check does not see nets that cross a
  partition's edge. The project's strict antenna run (``make antenna-strict``,
  part of ``make signoff``) checks the top's GDS with the partitions merged,
  with diode credit only from a diode on the net itself. It found no marker
  in the release build. Wires that the chip adds to the block's pins are the chip's to
  check, with the antenna figures of the LEF abstract.
- Seal ring, pads and ESD are not in the block.

Pins
----

Video enters on the west edge, ``pass_in``, the clock and reset and the AXI4
port are on the north edge, and ``pass_out``, the AHB port, ``irq`` and scan
are on the south edge. The pin order of every edge by bus and bit, with
layers, pitches and offsets, is in *Floorplan and pins*, section Pins, and the
outlines, SRAM places, keep-outs and supply pins of both levels are in the
other sections of the same notes.

Hand-off views
--------------

``make`` builds both levels to GDS, runs the sign-off command at each level at
both grades, and collects the hand-off set in ``build/handoff/LEVEL``. None of it is committed,
because each file is rebuilt from the sources.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the top with the partitions and SRAMs merged
   * - ``LEVEL.lef``
     - abstract with pins, obstructions and antenna figures
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the sign-off extraction at maximum, typical and minimum RC
   * - ``constraints/LEVEL.func.sdc``, ``.func_125.sdc``, ``.shift.sdc``, ``.common.sdc``
     - constraints of the functional mode at 115 and at 125 MHz and of the scan shift mode, which source the
       common file by this path from the level's folder. The partition's
       port budgets are in its common file.
   * - ``floorplan.json``, ``pins.tcl``
     - outline, macro places and pin places as the floorplan script wrote them

The partition's views are written one corner a session, from constraints
without port drivers, since a session with several corners loaded gives the
fast view the slow clock-to-output. Each corner's view is characterized on the
sign-off extraction of that corner (maximum RC at slow, minimum at fast),
which the sign-off command writes from the final DEF. The flow's own
extraction has about a tenth less capacitance, and a slow view written from it
was 0.225 ns fast on the clock-to-``scan_out[0]`` arc at ``u_part2``. Every
port buffer of the partition stands at its pin and every link register beside
it, so no port net runs inside the partition and the views need no model of
a long wire driven from outside. The hand-off netlist is written from the final database with the antenna diodes
that the SPEF names. ``MANIFEST.txt`` lists every file with its size and
checksum. ``readback.txt`` gives the result of reading each LEF and Liberty
view back into the timer, one corner a session, where every pin must match a
port of the routed netlist in name and direction.

The project's SDC files count port delays from the mean clock arrival at the
registers, which they take from the sign-off command's own helper
(``at_mean_arrival``). The hand-off copy of each level's common SDC needs no
helper. In its place it names the register clock pin that the helper picks in
this layout as each clock's reference (``-reference_pin``), the register whose
arrival lies closest to the mean over all corners, so every corner counts from
the same point as in sign-off. ``make`` reads each mode with the project's SDC and
with the hand-off copy on the routed netlist and its slow extraction, and the
worst setup and hold slacks must agree to 0.5 ps. ``readback.txt`` lists the
slacks and the reference pins.

Floorplan and pins
==================

``dg_top`` is a rectangle of 3,115.2 x 2,396.52 um (7.47 mm2, 1.30 : 1). The
four copies of the partition ``dg_diffuse`` form a 2 x 2 block in the south
part of the die, a bus channel runs north to south between the two partition
columns, and the top's own logic and SRAMs fill a strip along the north edge.
Video from the scaler enters on the west edge. The memory fabric's AXI4 port
and the display read-return bus (``pass_in``) are on the north edge, and the
delayed bus to the display engine (``pass_out``), the AHB port and the test
pins are on the south edge. The east edge has no pins.

These notes are for the teams that place the block and route to it. Every
figure below comes from the floorplan script's outputs and the routed layouts
of both levels built from commit c45b842. The pin tables are written by the
floorplan script itself, so they follow the script. The sizes and margins
behind the outline are derived in the Floorplan section of the plan.
Coordinates are in um from the south-west corner of the die, or of the
partition for the partition's own figures.

.. figure:: floorplan.png
   :width: 100%

   Floorplan of ``dg_top`` in the routed layout of commit c45b842. Bars
   outside the die mark the top's pins, and bars on the partitions mark
   their signal pins.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Area
     - x (um)
     - y (um)
     - Size (um)
   * - die
     - 0 to 3115.20
     - 0 to 2396.52
     - 3115.20 x 2396.52
   * - core
     - 20.16 to 3095.04
     - 22.68 to 2373.84
     - 3074.88 x 2351.16
   * - strip
     - 20.16 to 3095.04
     - 1663.20 to 2373.84
     - 3074.88 x 710.64
   * - bus channel
     - 1378.56 to 1736.64
     - 22.68 to 1663.20
     - 358.08 wide
   * - gap between partition rows
     - 20.16 to 3095.04
     - 824.04 to 861.84
     - 37.80 high
   * - partition, own outline
     - 0 to 1358.40
     - 0 to 801.36
     - 1358.40 x 801.36
   * - partition, own core
     - 9.60 to 1348.80
     - 7.56 to 793.80
     - 1339.20 x 786.24

The top's core keeps 42 sites (20.16 um) from the east and west edges and six
rows (22.68 um) from the north and south edges. The partition keeps 20 sites
(9.60 um) and two rows (7.56 um).

Partitions
----------

The west copies are placed R0 and the east copies mirrored (MY), so the signal
pins of every copy face the bus channel. MY flips x only, so the order of the
pins along the edge is the same in all four copies.

.. list-table::
   :header-rows: 1

   * - Copy
     - Origin (um)
     - Orientation
     - Pin edge, x (um)
     - Pins, y (um)
   * - ``u_part0``
     - 20.16, 861.84
     - R0
     - 1378.56
     - 1426.74 to 1623.30
   * - ``u_part1``
     - 1736.64, 861.84
     - MY
     - 1736.64
     - 1426.74 to 1623.30
   * - ``u_part2``
     - 20.16, 22.68
     - R0
     - 1378.56
     - 587.58 to 784.14
   * - ``u_part3``
     - 1736.64, 22.68
     - MY
     - 1736.64
     - 587.58 to 784.14

SRAMs
-----

The origin is the lower-left corner of the placed macro. The script asks for
each place, and place_macro moved every SRAM 0.02 to 0.42 um east of it in the
layout. The table gives the routed places.

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Macro
     - Origin (um)
     - Orientation
     - Size (um)
   * - top
     - ``u_downscale.u_line.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 60.42, 2182.50
     - R0
     - 416.64 x 191.34
   * - top
     - ``u_color_hist.u_bins.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 60.42, 1693.20
     - MX
     - 416.64 x 118.78
   * - top
     - ``u_edge_hist.g_line[0].u_line.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 506.82, 2255.06
     - R0
     - 416.64 x 118.78
   * - top
     - ``u_edge_hist.g_line[1].u_line.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 506.82, 1693.20
     - MX
     - 416.64 x 118.78
   * - top
     - ``u_edge_hist.u_bins.u_macro``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 953.70, 2255.06
     - R0
     - 416.64 x 118.78
   * - top
     - ``u_template_store.u_sram.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1836.90, 1693.20
     - MX
     - 784.48 x 118.78
   * - partition
     - ``u_buffer_a.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 10.02, 602.46
     - R0
     - 784.48 x 191.34
   * - partition
     - ``u_buffer_b.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 10.02, 7.56
     - MX
     - 784.48 x 191.34

The top's SRAMs stand in three columns at the west end of the strip, upright
along the north edge and flipped along the strip's south edge, so the pins of
each column face the lane between the two rows. The video pins enter that lane.
The template store sits on the strip's south edge, 100 um east of the channel.
In the partition both tile buffers are flush with the west edge of the core,
the north one upright and the south one flipped.

Bus channel and keep-outs
-------------------------

The channel carries the pass-through bus, the links, scan and resets of all
four partitions, the register crossing and the clock trunk. The partitions'
views block Metal1 to TopMetal1 over their whole outline, so no top-level
signal crosses a partition, and every wire between the strip and the south
edge runs in the channel.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Box (um)
     - Effect
   * - ``u_pass_north`` region
     - 1378.56, 2208.72 to 1736.64, 2358.72
     - pass-through stage 1 is drawn under the ``pass_in`` pins
   * - ``u_pass_south`` region
     - 1378.56, 37.80 to 1736.64, 187.80
     - pass-through stage 2 is drawn to the ``pass_out`` pins
   * - ``u_ahb_slave`` region
     - 1378.56, 187.80 to 1736.64, 287.80
     - the AHB slave is drawn next to its pins
   * - channel blockage
     - 1378.56, 287.80 to 1736.64, 1663.20
     - soft, kept for wires and their repeaters
   * - gap blockages
     - 20.16, 824.04 to 1378.56, 861.84 and 1736.64, 824.04 to 3095.04, 861.84
     - soft, no logic between the partition rows

The regions draw their own cells in without fencing other cells out. Global
placement keeps out of the soft blockages, which repair buffers may still use.
A band of four rows (15.12 um) between each region and the core edge is left
for the port buffers.

The top's abstract in the hand-off views blocks Metal1 to TopMetal2 over the
whole die, apart from its pins, so nothing of the chip may be routed over the
block. The top routes its own signals on Metal2 to TopMetal1, because TopMetal2
is the chip's power layer. The partition routes on Metal2 to Metal5.

Supply pins
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
     - VSS centres (um)
     - VDD centres (um)
   * - top
     - TopMetal2
     - horizontal, 6 um wide, 60 um pitch, across the full die width
     - y = 47.68 + 60 k, k = 0 to 38
     - y = 77.68 + 60 k, k = 0 to 38
   * - partition
     - TopMetal1
     - vertical, 4 um wide, 60 um pitch, over the full partition height
     - x = 29.60 + 60 k, k = 0 to 21, and x = 1337.60
     - x = 59.60 + 60 k, k = 0 to 21

The chip grid joins the top at its TopMetal2 straps, which are also the straps
that cross every partition copy and join its TopMetal1 straps. These 78 straps,
with their pin shapes at the die edges, are the only TopMetal2 shapes of the
block. The offset puts one strap of each
net inside the 37.8 um gap between the partition rows (VSS at y = 827.68 um,
VDD at 857.68 um), where the top's TopMetal1 straps are short. With the VSS
strap over the lower partitions instead, the grid builder had added a VSS strap
off the pattern in the gap. The top's TopMetal1 straps also end in pin shapes
of 4 x 1.64 um at the north and south die edges (57 for each net), which the
chip need not join. The partition's x positions above are in its own
coordinates and are mirrored in ``u_part1`` and ``u_part3``. Its last VSS
strap, at x = 1337.60 um, is off the 60 um pattern, 11.2 um inside the east
core edge, so the rails by the link registers reach a strap of each net
within 30 um.

Pins
----

The neighbouring blocks see the pins as follows.

- West edge, to the scaler: ``vid_*``, 51 pins in the lane between the SRAM
  rows.
- North edge, to the memory fabric and the display read-return source:
  ``pass_in`` centred over the bus channel at 0.96 um, then ``clk``,
  ``rst_n`` and the AXI4 port at 1.92 um to its east, where no SRAM stands on
  the north edge.
- South edge, to the display engine and the AHB fabric: scan and
  ``test_mode``, ``pass_out``, ``hclk``, ``hresetn``, the AHB port and
  ``irq``, at 0.48 um over the channel.

Every signal pin is a 0.2 um wide rectangle that reaches 0.72 um into the die
from the edge, centred on the offset that the tables give. Offsets are
measured along the edge from the corner that each table names. The west-edge
pins are on Metal3 and Metal5 tracks (multiples of 0.42 um), and the north and
south pins on Metal2 and Metal4 tracks (multiples of 0.48 um). Where a row
names two layers, neighbouring pins alternate between them along the whole
edge, and the first layer named is that of the first bit. "From" is the offset
of the first bit in the Bits column and "To" that of the last.

A comparison with the routed DEF of both levels of commit c45b842 found every
pin at exactly the offset and on the layer that the tables give.

Top level
~~~~~~~~~

.. include:: pins_dg_top.rst

Partition
~~~~~~~~~

All signal pins of the partition lie on its east edge, on Metal3, from the
north end southwards. The top's places of these pins are in the Partitions
section above.

.. include:: pins_dg_diffuse.rst

Keeping the tables current
--------------------------

The two included files are written by the floorplan script from the pin places
that it gives the layout, and are never edited by hand. After a change to the
pins or the outline they are rewritten with

.. code-block:: sh

   python3 flow/floorplan.py dg_diffuse --out build/pin_tables/dg_diffuse --pin-tables doc
   python3 flow/floorplan.py dg_top --out build/pin_tables/dg_top --pin-tables doc

The script reads both synthesized netlists and the partition's LEF view, so
the synthesis of both levels and the partition's views must be built first.
``--out`` keeps its layout files out of ``build/LEVEL/floorplan``. ``make
check-pin-tables`` does the same and fails when a committed table differs from
the script's output.

The picture is drawn by ``flow/floorplan_picture.py``, in a Python with the
klayout module, from the routed top DEF and the floorplan summaries of both
levels, and is not checked. It was drawn with ``--label "dg_top, routed
layout of commit c45b842"`` and must be drawn again, with the new run named,
after a change to the floorplan.

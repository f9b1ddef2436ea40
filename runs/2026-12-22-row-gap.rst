The gap between the partition rows
==================================

The 41.6 um gap between the upper and lower partition rows faces the lower partitions' link
pins. Global placement treated all of it as free room for the strip, which runs at 0.59
utilization, so strip logic spilled 800 um down into it and its paths ran down and back.

We put soft blockages over the gap west and east of a window that spans the lower partitions'
pins, from 30 um west of ``u_part2``'s pin span to 30 um east of ``u_part3``'s (x 1094 to
2014 um in this floorplan). Global placement keeps out of them, while repair buffers may still
use them. The window keeps the pin registers and lockup latches of the lower links beside their
pins. ``flow/floorplan.py`` writes the boxes and records them in the floorplan summary.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Before WNS (ns)
     - After WNS (ns)
     - Before TNS (ns)
     - After TNS (ns)
   * - dg_top
     - -0.637
     - -0.026
     - -6.847
     - -0.052

The two endpoints left were ``scan_en`` paths into ``u_tile_writer.pin_data[3]`` (SCE pins),
timed at the functional period with the 2 ns pin budget of the flow SDC.

Two more faults
---------------

The floorplan check then failed on ``no macro over the bus channel``: the third column of strip
SRAMs ended at x 1390.1 um, 1.9 um past the channel's west edge. The columns started 60 um in
from the core, and the partition, now 1368 um wide, moved the channel 4.8 um west. The lane west
of the columns is now 40 um, which leaves 18 um to the channel. The check had failed the same
way on the last placement, whose partition was 1363 um wide.

The new layout check (``make top-check``) then failed on the top:

.. code-block:: text

   [ERROR FLW-0920] 90 supply pins on no net, such as scan_out_driver_scan_out_12_/VDD ...

The scan hook makes 45 cells at the top (output gates, lockup latches and their tie cell) after
the grid's global connections were made, so they had no supply. The hook now ends with
``global_connect``, which applies the rules that the grid script stored. The partition did not
show the fault, because global placement removes its three output buffers (``RSZ-0026``) and
puts port buffers with their supplies in their place.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Floorplan check
     - Layout check
   * - dg_diffuse
     - +0.875
     - 0.000
     - -0.627
     - 18 passed
     - pass
   * - dg_top
     - +0.253
     - 0.000
     - -0.732
     - 24 passed
     - pass

The worst top endpoint is now ``scan_out[9]`` (+0.253 ns) behind a partition's lockup latch.
Hold is still before repair. Clock skew is not in these figures, since clocks are ideal at
placement, and nothing has been routed.

Both levels on the current RTL
==============================

We ran both levels through placement on the RTL in which each partition releases its own reset,
the top has 32 scan ports and the reset bypass is a kit mux. The flow was unchanged but for the
top's chain split, which still named 24 ports (``SCAN_CHAINS = clk:12:11 hclk:23:1``). It now
stitches 19 core-clock chains from port 12 and the fabric chain on port 31, as the RTL
declares.

The partition placed at +0.785 ns. At the top, the reset recovery paths through the test bypass
that had set the last figure (-1.178 ns) now meet by 0.36 ns, because the partitions no longer
hang on the top's synchronizer. Three groups of endpoints missed instead, 29 in all:

.. code-block:: text

   u_tile_writer.stage_difference[0][16]$_DFF_P_/D    8.031    9.135   -1.103 (VIOLATED)
   scan_out[22] (output)                              6.440    7.407   -0.967 (VIOLATED)
   u_regs.reg_read_data[12]$_DFFE_PP_/D               8.063    8.830   -0.767 (VIOLATED)

- ``stage_difference``: the select ``queue_part`` runs from the strip down to the mux of the four
  ``pin_data`` banks, which the placer had put in the gap between the partition rows and at the
  channel's edge (y 850 to 1310 um), and back up to a 17-bit ripple subtract. Synthesis had made
  the subtract for area, since its estimate called the clock met by 0.04 ns, and the mux cells
  were a22oi_1 driving 0.1 pF.
- ``scan_out[22]``: ``scan_en`` reaches the gate that holds the port low through the whole scan
  enable tree. This path exists in no sign-off mode, because ``scan_en`` is held in both.
- ``reg_read_data``: the read address left ``u_reg_bridge``, which the placer had put in the row
  gap near the AHB slave, and the read mux wandered between the gap and the strip (about 4 mm of
  wire for a 1.7 mm distance).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells at synthesis
   * - dg_diffuse
     - last placement
     - +1.093
     - 0.000
     - -0.590
     - 15,542
   * - dg_diffuse
     - current RTL
     - +0.785
     - 0.000
     - -0.645
     - 15,797
   * - dg_top
     - last placement
     - -1.178
     - -19.201
     - -0.717
     - 42,240
   * - dg_top
     - current RTL
     - -1.103
     - -14.465
     - -0.732
     - 42,501

Hold is before any repair, which comes after the clock tree. The fixes went into the next run,
recorded under *Test mode, scan outputs and the top's synthesis estimate*.

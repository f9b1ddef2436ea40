.. Written by flow/floorplan.py (dg_diffuse --pin-tables DIR) from the pin places of the
   floorplan. Do not edit by hand: make check-pin-tables fails when this file differs from
   what the script writes.

.. list-table:: Pin edges of ``dg_diffuse``
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Offsets (um)
   * - East
     - 118
     - Metal3
     - 564.90 to 761.46

.. list-table:: East edge of ``dg_diffuse`` (x = 1358.40 um), offsets from the south-east corner
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Layers
     - Pitch (um)
     - From (um)
     - To (um)
   * - ``tin_data``
     - in
     - 0 to 63
     - Metal3
     - 1.68
     - 761.46
     - 655.62
   * - ``tin_valid``
     - in
     -
     - Metal3
     -
     - 653.94
     -
   * - ``tin_ready``
     - out
     -
     - Metal3
     -
     - 652.26
     -
   * - ``tout_data``
     - out
     - 0 to 39
     - Metal3
     - 1.68
     - 650.58
     - 585.06
   * - ``tout_valid``
     - out
     -
     - Metal3
     -
     - 583.38
     -
   * - ``tout_ready``
     - in
     -
     - Metal3
     -
     - 581.70
     -
   * - ``clk``
     - in
     -
     - Metal3
     -
     - 580.02
     -
   * - ``rst_n``
     - in
     -
     - Metal3
     -
     - 578.34
     -
   * - ``scan_en``
     - in
     -
     - Metal3
     -
     - 576.66
     -
   * - ``test_mode``
     - in
     -
     - Metal3
     -
     - 574.98
     -
   * - ``scan_in``
     - in
     - 0 to 2
     - Metal3
     - 1.68
     - 573.30
     - 569.94
   * - ``scan_out``
     - out
     - 0 to 2
     - Metal3
     - 1.68
     - 568.26
     - 564.90

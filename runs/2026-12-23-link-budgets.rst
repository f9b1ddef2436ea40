Partition link budgets and shift paths
======================================

We measured the time that the top takes outside each partition's link ports at every
placement, and set the partition's input budget from what we found. The partition is hardened
once, so one set must serve the near pair (``u_part0``, ``u_part1``, beside the strip) and the
far pair (``u_part2``, ``u_part3``, 850 um further down, with their pins on the gap).

The loader drives ``tin_data`` to all four partitions from one set of registers in the strip.
At the far pair these paths had no timing repair to make them shorter, because the partition's
view gives its input registers so little time that the top sees 3 ns of slack. They arrived
at the pins at 4.24 ns in one placement and 5.10 ns in the next (``u_part3``), against an input
budget of 3.0 ns. We raised the budget in two steps, to 4.5 ns and then to 5.5 ns. The
partition registers its inputs at the pins, so its own input paths still meet with 2 ns to
spare.

.. list-table::
   :header-rows: 1

   * - Port time outside (ns)
     - u_part0
     - u_part1
     - u_part2
     - u_part3
     - Budget
   * - input, latest (slow)
     - 4.06
     - 1.79
     - 4.46
     - 5.10
     - 5.5
   * - input, earliest (fast)
     - 0.22
     - 0.14
     - 0.58
     - 0.41
     - 0.1
   * - output, needed after the pin (slow)
     - 0.89
     - 0.87
     - 2.27
     - 2.22
     - 3.0
   * - output, hold needed after the edge (fast)
     - -0.17
     - -0.15
     - -0.66
     - -0.63
     - 0.1

The figures come from run 6, with ideal clocks. The output rows include the setup or hold of
the top's capturing register and the uncertainty.

Two faults of the flow showed on the way:

- A change of the SDC alone reran synthesis, which wrote the same netlist, and the floorplan
  and placement counted as up to date, so the first run at 4.5 ns placed with the old
  constraints. The floorplan stage now has the level's SDCs among its inputs, which the later
  stages follow.
- At the next placement of the top, the scan outputs of the partition chains missed by up to
  2.555 ns (``scan_out[8]``), where the run before had passed them by 0.25 ns. Each leaves
  through a lockup latch that opens half a cycle late, and its wire to the south pins had no
  repair. ``scan_en`` paths into ``u_pass_south`` missed by 0.28 ns as well. These paths switch
  only at the shift period, which sign-off gives 40 ns, so the flow SDC now gives their setup
  two core periods and keeps hold at the first edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - dg_diffuse WNS (ns)
     - dg_top WNS (ns)
     - dg_top TNS (ns)
   * - 6
     - input budget 4.5 ns, typical view
     - +0.971
     - +0.611
     - 0.000
   * - 7
     - input budget 5.5 ns
     - +0.772
     - -2.555
     - -12.427
   * - 8
     - shift paths over two periods
     - +0.772
     - +0.295
     - 0.000

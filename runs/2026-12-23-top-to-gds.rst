The top from clock tree to GDS
==============================

We took ``dg_top`` on from placement through the clock tree, global and detailed routing and
its GDS, on the routed views of the partition built from the current RTL, and ran its whole
sign-off once. The four
partitions enter the GDS as copies of the partition's own ``final.gds``. This is a first pass.
Global routing does not close, and the layout carries the router's markers into sign-off.

Clock tree
----------

The top SRAMs get the partition's early branch (``flow/sram_clock.tcl``, 0.6 ns), and the tree
builder takes each partition's clock pin as a sink with the insertion delay of its view
(``max_clock_tree_path``, 1.19 to 1.51 ns at the slow corner). The partition pins are therefore
reached about 1.4 ns before the top's registers, and the skew within the tree itself is 99 ps.

.. code-block:: text

   [WARNING CTS-0912] The tree of clk has a skew of 98.7 ps, and routing may add 74.1 ps. That passes -max_skew.
   [INFO CTS-0901]  Latency 689.4 - 2184.6 ps, skew 1495.3 ps, largest slew at a register 104.9 ps

The SRAM branch arrives 0.57 to 0.65 ns ahead of the mean register arrival at the slow corner
and 0.24 to 0.29 ns ahead at the fast one, as in the partition.

Antennas at the partition edge
------------------------------

Before global routing, ``flow/partition_antennas.tcl`` puts an ``sg13g2_antennanp`` beside
each partition input and beside each top gate that a partition drives, 472 diodes in all,
and legalizes them. Note that the partition's views do carry antenna areas on their pins, so
``check_antennas`` now sees the partition side too.

Global routing
--------------

With the partition's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above), global
routing failed with 14,000 tracks over capacity (GRT-0116). The overflow sat in three places:
the gap between the partition rows next to the channel, where the links of ``u_part2`` and
``u_part3`` turn towards their pins, the south end of the channel through the ``u_pass_south``
and ``u_ahb_slave`` regions, and the north edge along the AXI pins.

The top's rows are sparse, so the top now has its own adjustments
(``flow/dg_top/route_layers.tcl``: 0.3 on Metal2 and Metal3, 0.1 above). That more than
halved the overflow but did not close it, and the last run lets global routing through with
``-allow_congestion`` so that detailed routing could be judged.

.. code-block:: text

   [INFO GRT-9038] Overflow: 6484 tracks on 3646 gcell edges, 1437 edges short of tracks.

The channel itself is not the problem. ``make top-channel`` counts the route guides that
cross lines across it, against the upright tracks on Metal2, Metal4 and TopMetal1 that the
adjustments leave (1,235 over 331 um). Usage is 54 to 70% over the height of the partitions,
and highest just above the AHB slave:

.. list-table::
   :header-rows: 1

   * - Line across the channel (y, um)
     - Metal2
     - Metal4
     - TopMetal1
     - Usage
   * - 300 (above the AHB slave)
     - 408
     - 597
     - 33
     - 84%
   * - 400
     - 395
     - 508
     - 27
     - 75%
   * - 800 (row gap)
     - 349
     - 459
     - 9
     - 66%
   * - 900 to 1600 (upper partitions)
     - 292 to 300
     - 367 to 380
     - 6 to 11
     - 54 to 56%
   * - 1700 (strip edge)
     - 343
     - 454
     - 9
     - 65%
   * - 1800 to 2300 (strip)
     - 156 to 233
     - 317 to 407
     - 9 to 17
     - 41 to 53%

The overflow that is left lies where wires turn out of the channel: into the row gap towards the
link pins of ``u_part3`` and ``u_part2``, and along the north edge, where the AXI pins stand
0.96 um apart, alternating between Metal2 and Metal4.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - placed, ideal clocks
     - +0.675
     - 0.000
     - -0.728
     - 0.096
     - not routed
     - 5,938,573
   * - clock tree, placement wires
     - +1.266
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 5,979,432
   * - global route
     - +1.16
     - 0.00
     - +0.10
     - 6,484
     - not routed
     - 5,950,488
   * - routed, sign-off
     - -3.044
     - -53.18
     - +0.283
     - 6,484
     - 2,285
     - not reported

Setup is at the slow corner and hold the worst of both. Placed hold is before any repair.

Detailed routing did not close. It ended with 2,285 markers after two calls of five and six
rounds, and the router names the cause:

.. code-block:: text

   [WARNING DRT-9910] 2278 violations are left after 6 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1942 to 1686 in 16 passes).

Of the markers, 1,755 lie in the row gap just east of the channel, 150 in the gap just west of
it and 368 along the north edge over the AXI pins. The other 12 are scattered, 4 of them at the
south end of the channel. In all there are 1,128 shorts and 1,119 spacing faults. Antenna
repair left 11 nets.

Because of the shorts, the flow's final report stops at extraction (RCX-0577, 531 faults), after
it has written ``6_final.odb``, ``6_final.def`` and ``6_final.v``. ``make top-final`` therefore
fails, and we streamed this GDS by hand with the flow's ``do-gds``, which merges the four
partitions from ``build/dg_diffuse/final.gds``. The routed row above is sign-off's timing.

The layout has 54,956 cells without fill (13,375 registers at synthesis, 511 antenna diodes),
and the clock tree has 2,338 buffers and inverters on ``clk`` and 18 on ``hclk``. Hold repair
added 992 buffers behind the tree and 291 at global routing, against the 1,500 delay cells of
the plan.

Sign-off
--------

The whole sign-off run (``signoff run signoff/dg_top.toml -j 6``) reads ``final.def`` and
``final.gds`` as they are above. For it, the configuration gained ``patience = 2``,
``[decks] extra_rules = false`` and a ``report`` for the partition macro, which points at a
run of the partition's drc and lvs alone on the GDS that the top merged (both passed).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Items
   * - lock, design, size, placement, equiv, rtl, bench, coverage
     - pass
     - all
   * - parasitics, corners, grid, electrical, clocks, sdc, constrained, exceptions, power
     - pass
     - all
   * - structure
     - fail
     - 3 of 6
   * - antenna
     - fail
     - 0 of 1
   * - slack
     - fail
     - 45 of 48
   * - crossings
     - fail
     - 1 of 2
   * - routing
     - fail
     - 4 of 17
   * - lvs
     - fail
     - 11 of 13
   * - macros
     - fail
     - 18 of 19
   * - drc, gatesim, mutants, ir, levels, goals, faults, record
     - not finished
     - 

The run started at 02:08 and had not ended by 02:46, with the kit's DRC deck still reading the
layers of the 350 MB checked GDS. Its reports and logs are in ``build/signoff/dg_top``. Levels and record will fail as things stand, because the
partition has passed no whole run on this GDS and ``runs/signoff.csv`` has no rows for the top.

Hold is met by 0.283 ns at the fast corner. The failures fall into four groups:

- The layout itself: routing (the router's 2,285 markers, found afresh), lvs (54 shorts from
  the same places) and antenna (11 top input nets, such as ``ahb_haddr[2]`` at a ratio of 296
  on Metal5, against 200).
- Setup in the functional mode misses by up to 3.04 ns on 31 endpoints, the worst of them from
  ``scan_in`` ports into chain heads in the strip (``scan_in[29]`` to
  ``u_tile_loader.u_prior``). Sign-off gives these ports 8.0 ns of the 8.7 ns core period,
  where the flow gives them 2.0 ns, and the stitch starts the chains far from the south pins.
- Entries that the top configuration lacks: no ``[[crossing]]`` entries at all (91 crossings,
  drafts in ``crossings/unlisted.toml`` of the run), and no ``[[allow]]`` entries for the 12
  lockup latches at the partition chains, 34 constant AXI outputs and 8 unread AHB inputs.
- The partition was built again at 02:11, while the run was going. Its GDS and LEF then no
  longer equalled those that the top was made with, which fails lvs ``gds/macros`` and macros
  ``lef/dg_diffuse`` (127 differences, its size among them).

Not done
--------

- The layout does not route clean, so the top is not signed off on this pass. The next pass
  must give the row gap beside the channel more room (the link pins of ``u_part2`` and
  ``u_part3`` are 118 wires each) and spread the AXI pins, and then be judged at global route
  again.
- ``make top-final`` fails at extraction while the layout has shorts, and this GDS was
  streamed by hand.
- The chains should start at the flop nearest each ``scan_in`` pin, or func mode needs an
  exception for the scan inputs.
- The strict antenna deck of the partition edge and flat timing of both levels were not run.
- The repair steps' buffering against crosstalk stayed small (repair at global route added 155
  buffers in all, and named ``hresetn`` as the one net that neighbours could flip), so it was
  left on.

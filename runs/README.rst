Flow runs
=========

Each level of Dumbleyung-DG runs from synthesis through global and detailed placement with
``make diffuse-place`` and ``make top-place``. The partition goes on through the clock tree,
routing and its GDS with ``make diffuse-cts``, ``diffuse-route`` and ``diffuse-final``, and
``make diffuse-views`` writes its timing views from the routed layout. The top reads the
partition by these views, so a top run follows a partition run to GDS. The placed figures below
come from ``reports/.../3_place_timing.txt`` of each run, at the slow corner for setup and the
fast one for hold, with scan flops, clock gates, 5% derates and 0.26 ns of setup uncertainty, and
with ideal clocks. Hold there is before any repair, which the flow does after the clock tree.
The later stages have propagated clocks and repaired hold (``4_cts_timing.txt`` and
``6_final_timing.txt``), the routed ones extracted parasitics.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - last placement
     - dg_diffuse
     - placed
     - +1.093
     - 0.000
     - -0.590
     - not kept
     - not routed
     - not kept
   * - last placement
     - dg_top
     - placed
     - -1.178
     - -19.201
     - -0.717
     - not kept
     - not routed
     - not kept
   * - 1, current RTL
     - dg_diffuse
     - placed
     - +0.785
     - 0.000
     - -0.645
     - 0.099
     - not routed
     - 591,137
   * - 1, current RTL
     - dg_top
     - placed
     - -1.103
     - -14.465
     - -0.732
     - not kept
     - not routed
     - 5,930,562
   * - 2, test mode and estimate
     - dg_diffuse
     - placed
     - +0.875
     - 0.000
     - -0.627
     - 0.099
     - not routed
     - 591,605
   * - 2, test mode and estimate
     - dg_top
     - placed
     - -0.637
     - -6.847
     - -0.732
     - not kept
     - not routed
     - 5,948,861
   * - 3, row gap
     - dg_top
     - placed
     - -0.026
     - -0.052
     - -0.732
     - 0.098
     - not routed
     - 5,938,900
   * - 4, SRAM columns
     - dg_top
     - placed
     - +0.253
     - 0.000
     - -0.732
     - 0.095
     - not routed
     - 5,938,201
   * - 5, scan cell supplies
     - dg_diffuse
     - placed, checked
     - +0.875
     - 0.000
     - -0.627
     - 0.099
     - not routed
     - 591,605
   * - 5, scan cell supplies
     - dg_top
     - placed, checked
     - +0.253
     - 0.000
     - -0.732
     - 0.095
     - not routed
     - 5,938,201
   * - 6, input budget 4.5 ns
     - dg_diffuse
     - placed, checked
     - +0.971
     - 0.000
     - -0.644
     - 0.100
     - not routed
     - 591,380
   * - 6, input budget 4.5 ns
     - dg_top
     - placed, checked
     - +0.611
     - 0.000
     - -0.732
     - 0.098
     - not routed
     - 5,937,103
   * - 7, input budget 5.5 ns
     - dg_diffuse
     - placed, checked
     - +0.772
     - 0.000
     - -0.620
     - 0.099
     - not routed
     - 591,603
   * - 7, input budget 5.5 ns
     - dg_top
     - placed, checked
     - -2.555
     - -12.427
     - -0.725
     - not kept
     - not routed
     - 5,937,671
   * - 8, shift paths
     - dg_top
     - placed, checked
     - +0.295
     - 0.000
     - -0.732
     - 0.093
     - not routed
     - 5,936,958
   * - 9, clock tree to GDS
     - dg_diffuse
     - placed, checked
     - +0.577
     - 0.000
     - -0.624
     - 0.098
     - not routed
     - 590,516
   * - 9, clock tree to GDS
     - dg_diffuse
     - clock tree
     - +1.187
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 600,911
   * - 9, clock tree to GDS
     - dg_diffuse
     - global route
     - +1.10
     - 0.00
     - +0.10
     - 16
     - not routed
     - 601,646
   * - 9, clock tree to GDS
     - dg_diffuse
     - routed
     - +1.237
     - 0.000
     - +0.044
     - 16
     - 0
     - 601,711
   * - 10, top to GDS
     - dg_diffuse
     - routed
     - +1.252
     - 0.000
     - +0.061
     - 7
     - 0
     - 601,488
   * - 10, top to GDS
     - dg_top
     - placed
     - +0.675
     - 0.000
     - -0.728
     - 0.096
     - not routed
     - 5,938,573
   * - 10, top to GDS
     - dg_top
     - clock tree
     - +1.266
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 5,979,432
   * - 10, top to GDS
     - dg_top
     - global route
     - +1.16
     - 0.00
     - +0.10
     - 6,484
     - not routed
     - 5,950,488
   * - 10, top to GDS
     - dg_top
     - routed, sign-off
     - -3.044
     - -53.18
     - +0.283
     - 6,484
     - 2,285
     - not reported
   * - 11, pins on the channel edge
     - dg_diffuse
     - routed
     - +1.120
     - 0.000
     - +0.057
     - 6
     - 0
     - 600,746
   * - 11, pins on the channel edge
     - dg_top
     - global route
     - not kept
     - not kept
     - not kept
     - 1,462
     - not routed
     - not kept
   * - 12, port band and AXI east
     - dg_top
     - placed
     - +0.364
     - 0.000
     - -0.730
     - not kept
     - not routed
     - 5,912,273
   * - 12, port band and AXI east
     - dg_top
     - clock tree
     - +1.203
     - 0.000
     - +0.100
     - not routed
     - not routed
     - not kept
   * - 12, port band and AXI east
     - dg_top
     - global route
     - not kept
     - not kept
     - not kept
     - 9
     - not routed
     - 5,957,820
   * - 12, port band and AXI east
     - dg_top
     - routed
     - +1.359
     - 0.000
     - +0.072
     - 9
     - 0
     - 5,957,902
   * - 13, release
     - dg_diffuse
     - routed
     - +1.120
     - 0.000
     - +0.057
     - 17
     - 0
     - 600,746
   * - 13, release
     - dg_top
     - placed
     - +1.246
     - 0.000
     - -0.729
     - 0.095
     - not routed
     - 5,909,029
   * - 13, release
     - dg_top
     - clock tree
     - +1.214
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 5,944,372
   * - 13, release
     - dg_top
     - routed
     - +1.397
     - 0.000
     - +0.048
     - 6
     - 0
     - 5,951,078
   * - 14, release 1.1
     - dg_diffuse
     - routed
     - +1.120
     - 0.000
     - +0.057
     - 17
     - 0
     - 600,746
   * - 14, release 1.1
     - dg_top
     - placed
     - -0.294
     - -0.294
     - -0.730
     - 0.098
     - not routed
     - 5,907,560
   * - 14, release 1.1
     - dg_top
     - clock tree
     - +1.527
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 5,943,379
   * - 14, release 1.1
     - dg_top
     - routed
     - +1.702
     - 0.000
     - +0.045
     - 17
     - 0
     - 5,957,851
   * - 15, release 1.2
     - dg_diffuse
     - placed
     - +0.382
     - 0.000
     - -0.645
     - 0.099
     - not routed
     - 591,646
   * - 15, release 1.2
     - dg_diffuse
     - clock tree
     - +1.093
     - 0.000
     - +0.101
     - not routed
     - not routed
     - 598,654
   * - 15, release 1.2
     - dg_diffuse
     - routed
     - +1.188
     - 0.000
     - +0.073
     - 3
     - 0
     - 601,047
   * - 15, release 1.2
     - dg_top
     - placed
     - -0.537
     - -1.752
     - -0.730
     - 0.096
     - not routed
     - 5,910,845
   * - 15, release 1.2
     - dg_top
     - clock tree
     - +1.465
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 5,949,875
   * - 15, release 1.2
     - dg_top
     - routed
     - +1.552
     - 0.000
     - +0.060
     - 11
     - 0
     - 5,963,349
   * - 16, release 1.3
     - dg_diffuse
     - placed
     - +1.052
     - 0.000
     - -0.636
     - 0.099
     - not routed
     - 602,330
   * - 16, release 1.3
     - dg_diffuse
     - clock tree
     - +0.982
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 614,482
   * - 16, release 1.3
     - dg_diffuse
     - routed
     - +1.123
     - 0.000
     - +0.061
     - 1
     - 0
     - 615,823
   * - 16, release 1.3
     - dg_top
     - placed
     - +0.280
     - 0.000
     - -0.730
     - 0.095
     - not routed
     - 5,895,688
   * - 16, release 1.3
     - dg_top
     - clock tree
     - +1.050
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 5,938,332
   * - 16, release 1.3
     - dg_top
     - routed
     - +1.184
     - 0.000
     - +0.080
     - 20
     - 0
     - 5,953,959
   * - 17, release 1.3
     - dg_diffuse
     - placed
     - +1.052
     - 0.000
     - -0.636
     - 0.099
     - not routed
     - 602,330
   * - 17, release 1.3
     - dg_diffuse
     - clock tree
     - +0.982
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 615,292
   * - 17, release 1.3
     - dg_diffuse
     - routed
     - +1.146
     - 0.000
     - +0.057
     - 2
     - 0
     - 616,633
   * - 17, release 1.3
     - dg_top
     - placed
     - +0.873
     - 0.000
     - -0.727
     - 0.099
     - not routed
     - 5,896,015
   * - 17, release 1.3
     - dg_top
     - clock tree
     - +0.795
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 5,942,474
   * - 17, release 1.3
     - dg_top
     - routed
     - +0.868
     - 0.000
     - +0.069
     - 8
     - 0
     - 5,954,473
   * - 18, release 1.4
     - dg_top
     - ECO routed
     - +0.575
     - 0.000
     - +0.075
     - 7
     - 0
     - 5,965,025
   * - 20, release 2.0 first pass
     - dg_diffuse
     - placed
     - +0.530
     - 0.000
     - -0.653
     - not kept
     - not routed
     - 615,822
   * - 20, release 2.0 first pass
     - dg_diffuse
     - clock tree
     - +0.705
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 614,176
   * - 20, release 2.0 first pass
     - dg_diffuse
     - routed
     - +0.877
     - 0.000
     - +0.056
     - 3
     - 0
     - 616,892
   * - 20, release 2.0 first pass
     - dg_top
     - placed
     - +0.691
     - 0.000
     - -0.721
     - not kept
     - not routed
     - 6,048,569
   * - 20, release 2.0 first pass
     - dg_top
     - clock tree
     - +1.135
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 6,019,339
   * - 20, release 2.0 first pass
     - dg_top
     - routed
     - +1.104
     - 0.000
     - +0.061
     - 138
     - 0
     - 6,046,182
   * - 21, release 2.0
     - dg_diffuse
     - routed
     - +0.877
     - 0.000
     - +0.056
     - 3
     - 0
     - 616,892
   * - 21, release 2.0
     - dg_top
     - routed
     - +1.104
     - 0.000
     - +0.061
     - 138
     - 0
     - 6,046,182
   * - 22, release 2.1 first pass
     - dg_top
     - placed
     - +0.689
     - 0.000
     - -0.730
     - not kept
     - not routed
     - 5,976,305
   * - 22, release 2.1 first pass
     - dg_top
     - clock tree
     - +1.103
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 6,039,236
   * - 22, release 2.1 first pass
     - dg_top
     - routed
     - +1.090
     - 0.000
     - +0.084
     - 29
     - 0
     - 6,049,369
   * - 23, release 2.1
     - dg_diffuse
     - routed
     - +0.877
     - 0.000
     - +0.056
     - 3
     - 0
     - 616,892
   * - 23, release 2.1
     - dg_top
     - routed
     - +1.090
     - 0.000
     - +0.084
     - 29
     - 0
     - 6,049,369

Run 20 is the first pass of release 2.0 at commit 5ba6002 and later, with the flow at 8.0 ns:
its figures are the flow's own at 8.0 ns, where the sign-off extraction read +0.843 ns at the
partition and +0.955 ns at the top (closure stage), and sign-off +0.844 and +0.957 ns at
125 MHz. The top's overflow is the global route's last count, 138 tracks on 100 gcell edges with
none short of tracks (release 1.3: 8); detailed routing left no violation.

Run 21 is the release run of release 2.0, ``make signoff`` in a clean clone of commit c4cd541;
both levels' routed DEF files are run 20's byte for byte.

Run 22 is the first pass of release 2.1 at commit 750a29b, whose RTL change (the tile phase
waits for the luma write responses) touches only the top. Its partition was built again from
the same RTL and scripts and signed off with run 20's figures (setup +1.544 and +0.844 ns,
hold +0.054 ns), so the table repeats no partition row. The top's overflow is the global route's last count,
29 tracks on 28 gcell edges with none short of tracks; detailed routing left no violation.

Run 23 is the release run of release 2.1, ``make signoff`` in a clean clone of commit e5e315a;
both levels' routed DEF files are run 22's byte for byte.

A checked run passed ``make LEVEL-check`` (floorplan and layout checks). From run 6 on, each
partition placement was also proved equal to its RTL with ``make diffuse-equivalence``.
Run 13 is the release build of both levels, from a clean clone of commit 4429de6 (RTL with the
histogram fix), on the floorplans of runs 11 and 12. Run 14 is the release 1.1 build, from a
clean clone of commit ed8dab9. Its partition layout equals run 13's, and its top was routed
again on the new partition views, a new TopMetal2 offset and port nets kept from repair. Its
placed top misses by 0.294 ns on one ``hclk`` endpoint with ideal clocks (``u_ahb_slave.state[2]``),
which the repair after the clock tree clears. Run 15 is the release 1.2 build, from a clean clone
of commit dbe96f2. Both levels were routed again: the partition with its link registers and
port buffers at its pins, its tile-in pins first and one more VSS strap, and the top on the new
partition views. Its placed top misses by 0.537 ns with ideal clocks on seven bits of
``u_tile_writer.stage_difference[2]``, which the repair after the clock tree clears. Run 16 is
the release 1.3 build, from a clean clone of commit c4f61ce: both levels were built again from
the RTL with the clock gates and the row window's slots, on unchanged floorplans. Run 17 is the
release 1.3 build of the release commit 00df99c, also from a clean clone. The flow now moves each
clock port's root buffer beside its port after the tree is built, and the top's die is shaped
from the frozen top cell area, so both levels were routed again on the same outlines. The
routed top's setup slack in the flow's report fell from +1.184 to +0.868 ns, on a path from
``u_regs.tile_lines`` into ``u_tile_writer.stage_difference``. Run 18 is the release 1.4 ECO
(``eco/depth_limits.tcl``) on run 17's routed top; its timing is read on sign-off's extraction
(``make eco-timing``), and its overflow is that of the incremental global route before the
router's own passes around the congestion, after which the detailed router found nothing.
The release run of release 1.4 (run 19) rebuilt both levels and the ECO byte for byte, so it has
no rows of its own. Run 10's routed timing is
sign-off's, since the flow's own final report stopped at the shorts of that layout. Run 12's is the flow's final report on extracted wires. Overflow is
the final overflow of global placement, and for routed stages the tracks over the adjusted
capacity at the end of global routing. DRC counts the detailed router's markers. Area is the
design area that the stage's report gives, macros and partitions included (56% of the partition
and 82% of the top at placement). Runs that decided something have their own record:

- *Both levels on the current RTL* (run 1)
- *Test mode, scan outputs and the top's synthesis estimate* (run 2)
- *The gap between the partition rows* (runs 3 to 5)
- *Partition link budgets and shift paths* (runs 6 to 8)
- *The partition from clock tree to GDS* (run 9)
- *The top from clock tree to GDS* (run 10)
- *The top's floorplan after its first route* (runs 11 and 12)
- *Sign-off of both levels, first complete pass* (runs 11 and 12, commit c45b842)
- *Release 1.0* (run 13)
- *Release 1.1* (run 14)
- *Release 1.2* (run 15)
- *Power breakdown of release 1.2* (run 15's design)
- *Release 1.3: power recovery* (runs 16 and 17)
- *Release 1.4: depth limits as an ECO on release 1.3* (runs 18 and 19)

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - First flow synthesis
     - Last placement
     - Runs 11 and 12, synthesized
     - Runs 11 and 12, placed
     - Runs 11 and 12, routed
   * - dg_diffuse
     - 20,240 (2,786 registers)
     - 15,542 (2,413 registers)
     - 15,797 (2,415 registers)
     - 17,499
     - 18,137
   * - dg_top
     - 76,755 (14,443 registers)
     - 42,240 (13,365 registers)
     - 42,688 (13,375 registers)
     - 51,605
     - 55,151

The placed and routed counts include the SRAMs and, at the top, the four partitions, as well as
the buffers and inverters of repair and the clock tree, but not fill or decap cells. The top's registers do not include the partitions'
own, and its routed count includes 487 antenna diodes (28 in the partition).
The release build's counts, as sign-off counts them, are in its record.

Pictures
--------

``dg_diffuse_place.png`` and ``dg_top_place.png`` show the placed layouts of run 20 (release 2.0)
and run 23 (release 2.1), cells, macros and pins without the supply grid. ``dg_diffuse_route.png``
and ``dg_top_route.png`` show the routed layouts of the same runs, signal wires included.
They are the flow's ``3_place.png`` and ``6_final.png``, scaled to 700 and 1,000 pixels wide with
32 and 64 colours. ``dg_top_eco_cells.png`` shows the top of run 18 after the release 1.4
ECO, with the 629 cells that it added highlighted (``eco/image.tcl``), scaled to 1,000 pixels wide
with 64 colours.

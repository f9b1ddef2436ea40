The partition from clock tree to GDS
====================================

We took ``dg_diffuse`` on from placement through the clock tree, routing, the GDS and its timing
views, with ``make diffuse-cts``, ``diffuse-route``, ``diffuse-final`` and ``diffuse-views``, and
ran its whole sign-off with ``make diffuse-signoff``. The placement is the current RTL's, whose
reset synchronizer now gates its release with the port. It placed at +0.577 ns (15,714 cells at
synthesis), against +0.772 ns for run 7.

Clock tree
----------

With the flow's own tree options the tree builder traded skew for slack. On the previous
placement it built 505 buffers 13 to 25 deep, with latencies from 0.79 to 2.10 ns:

.. code-block:: text

   [INFO CTS-0901]  Latency 785.2 - 2095.3 ps, skew 1310.1 ps, largest slew at a register 84.7 ps

A skew bound of 0.15 ns gave a tree 7 to 9 deep with 105 ps of skew at the registers and latencies
of 1.44 to 1.55 ns at the slow corner. That tree balanced the SRAM clock pins with the flip-flops,
and the SRAM data inputs then missed hold by 0.60 ns at the slow corner and 0.26 ns at the fast
one before any repair, as the plan expects without an early branch:

.. code-block:: text

   u_buffer_a.u_macro/A_DIN[63] (RM_IHPSG13_1P_512x64_c2_bm_bist)    2.41    1.81   -0.60 (VIOLATED)

The SRAM clock pins now get a latency of -0.6 ns before the tree (``flow/sram_clock.tcl``), which
the tree builder turns into an early branch and then removes. The branch arrives 0.63 ns ahead of
the mean register arrival at the slow corner and 0.25 ns ahead at the fast one, and the worst SRAM
input then missed hold by only 0.05 ns before repair. Repair behind the tree, with the
constraints read again for the port budgets and a hold margin of 0.1 ns, added 168 hold buffers,
and global routing 24 more, against the 1,500 delay cells that the plan reserves.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Buffers and inverters
     - Depth
     - Register latency, slow (ns)
     - SRAM clock ahead, slow and fast (ns)
     - SRAM input hold before repair (ns)
   * - skew bound only
     - 399
     - 7 to 9
     - 1.44 to 1.55
     - 0
     - -0.60
   * - skew bound and SRAM branch
     - 439
     - 5 to 10
     - 1.40 (mean)
     - 0.63, 0.25
     - -0.05

``report_clock_skew`` reads 1.2 ns, because it sets the latest register against the clock gate
of the row window (``u_window_gate``), which sits near the root. Sign-off, which compares the
registers on port paths with their mean arrival, reads 0.081 ns.

Routing
-------

Global routing keeps the layer adjustments of the floorplan (0.65 on Metal2, 0.5 on Metal3 and
0.15 above). It ended with 16 tracks over the adjusted capacity on 16 gcell edges, all of which
still had free tracks, and 94% in the tightest gcell. Detailed routing was clean after three
passes. Antenna repair put in 7 diodes at global route, and 42 jumpers and 12 more diodes over
two rounds after detailed routing. ``check_antennas`` then found nothing.

Before detailed routing, ``flow/decap.tcl`` puts in 898 decap cells (40 pF). We take 48 fF for
``sg13g2_decap_8`` and 24 fF for ``sg13g2_decap_4``, from their gate areas (0.84 um2 of
n-channel and 2.0 um2 of p-channel gate in the larger cell) and the kit's oxide thicknesses of
2.24 and 1.97 nm (about 15 and 17.5 fF/um2).
The fill after routing is plain fill cells, since decap cells placed there break Metal1 spacing.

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
   * - placed, ideal clocks, checked
     - +0.577
     - 0.000
     - -0.624
     - 0.098
     - not routed
     - 590,516
   * - clock tree, placement wires
     - +1.187
     - 0.000
     - +0.100
     - not routed
     - not routed
     - 600,911
   * - global route
     - +1.10
     - 0.00
     - +0.10
     - 16
     - not routed
     - 601,646
   * - routed, extracted
     - +1.237
     - 0.000
     - +0.044
     - 16
     - 0
     - 601,711

Setup is at the slow corner and hold the worst of both, here at the fast corner on an SRAM data
input (``u_buffer_b.u_macro/A_DIN[9]``). Setup was +0.465 ns with the tree built, and repair
behind it resized 585 cells to reach +1.187 ns. The routed layout has 18,093 cells without fill
and decap (2,415 registers, 439 clock buffers and inverters, 19 antenna cells and the two SRAMs).

The timing views are written from the routed database with its extracted parasitics, one corner
to a session. The top now reads these views, so a top run builds the partition to GDS first.

Sign-off
--------

The whole sign-off run (``make diffuse-signoff``) failed on one item, and 28 checks passed,
among them slack, clocks, electrical, routing, antenna, drc, lvs, power, ir and record.

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 29 s
           fail reset/rst_n: rst_n to u_seq.a_enable: stage 1 of 2 (u_seq.a_enable) must feed one
           flip-flop of its own clock and nothing else, and feeds u_buffer_a.u_macro.A_MEN, ...
   SIGNOFF FAIL dg_diffuse (not signed off): 28 passed; failed: crossings

The first run had no ``[[crossing]]`` entry for ``rst_n`` at all, and its 102 crossings from the
port came out unlisted. The configuration now lists ``rst_n`` under the reset scheme in the
functional mode. The shift mode is not searched. The reset synchronizer of the current RTL
gates its release with the port (``released = held & rst_n``). The raw reset then reaches all
102 reset flip-flops directly, so the check takes each of them as the first stage of a
synchronizer, and fails those that feed logic (the SRAM enables among them). We built the
same flow on the synchronizer without that gate in a copy outside the repository, and there
the entry passed (3 of 3 items). This is a fault of the RTL, not of the layout. A run before
with ``--record`` wrote ``runs/signoff.csv``, and the record check passed against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack, slow corner (ns)
     - +1.192
   * - hold slack, fast corner (ns)
     - +0.041
   * - clock latency, slow corner (ns)
     - 1.335
   * - clock skew (ns)
     - 0.081
   * - clock slew (ps)
     - 51
   * - power (mW)
     - 18.3
   * - static IR drop (%)
     - 0.03
   * - router violations, DRC markers
     - 0, 0

Not checked here: flat timing with the top, which needs the top routed, the kit's density rules
(``[decks] density`` is not set), and the stricter antenna deck for the top's nets across the
partition edge. The mutants check passed at 90% (85% in control logic), with six survivors in
the tile receiver, the pass sequencer and the SRAM wrapper.

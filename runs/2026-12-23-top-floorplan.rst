The top's floorplan after its first route
=========================================

The first top route (``2026-12-23-top-to-gds.rst``) ended global routing 6,484 tracks over
capacity and left 2,285 router markers, most of them in the row gap east of the bus channel and
over the north AXI pins. The gap was also 41.6 um, over the 40 um that the requirements allow for
a plain channel between partitions. We changed the floorplan in three runs, each judged at global
route, and then took the top through detailed routing and GDS again. The RTL did not change.

Run A: pins on the channel edge
-------------------------------

The lower partitions' 118 link, clock, reset and scan pins sat on their north edges, so their
wires came down the channel and turned into the gap. The partition now has these pins on its east
edge, from 40 um below the north-east corner, on Metal3 tracks 1.68 um apart. Every copy faces
the channel with them, the upper pair just below the strip. The gap is 37.8 um (ten rows) and
carries soft blockages over its whole length. The channel width now counts the links of all four
partitions at its north end and the top's own layer adjustments (896 wires, 345.6 um at 70%).
The AXI pins were spread to 1.92 um. The partition was routed again (setup +1.120 ns, hold
+0.057 ns, no router violation).

Global routing of the top fell to 1,462 tracks over capacity, 183 after repair. The congestion
report put almost all of it in the channel at y 200 to 300 um, on nets named ``pass_out``:

.. code-block:: text

   violation type: Vertical congestion ... net:pass_out[...]    (2,752 of the listed nets)
   [INFO GRT-9011] Tightest area (1353.6, 259.2) (1382.4, 288.0) um: 129% of what detailed routing can fill

The output buffers of all 272 ``pass_out`` ports stood at y 276 to 290 um, just above the
``u_ahb_slave`` region, since the soft regions keep cells of other units out. Each ``pass_out``
net ran from its flip-flop up through the AHB slave to its buffer and back down to its pin. A
second, smaller hot spot lay over the north SRAMs, which 346 of the AXI pins still stood over.

Run B: port band, AXI pins east, aspect
---------------------------------------

- The regions at the channel's ends leave a band of four rows (15.1 um) along the die edge for
  the port buffers.
- The clock, reset and AXI pins moved east of ``pass_in``, where no SRAM stands on the north edge.
- Where the strip sets the height, the die widens to 1.3 : 1 and the channel takes the width that
  the partitions leave (358.1 um), so no sliver of rows is left at the east edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Router markers
     - Setup WNS (ns)
     - Hold (ns)
     - Channel, worst cut
     - Die (um)
   * - first route
     - 6,484
     - 2,285
     - -3.044 (sign-off)
     - +0.283
     - 84%
     - 3,148.8 x 2,426.8
   * - A
     - 1,462, 183 after repair
     - not routed
     - not routed
     - not routed
     - 65.9%
     - 3,124.8 x 2,404.1
   * - B
     - 9, on edges that all have free tracks
     - 0
     - +1.359 (flow), sign-off slack passes
     - +0.072
     - 60.9%
     - 3,115.2 x 2,396.5

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          436637        137445           31.48%             0 /  0 /  0
   Metal4          567711        180909           31.87%             0 /  0 /  0
   TopMetal1        47664          9005           18.89%             0 /  1 /  9
   [INFO DRT-0199]   Number of violations = 0.

Run B holds 54,654 cells in the routed netlist (without fill), 487 antenna diodes beside the
partition pins and 844 hold buffers from the tree stage. ``make top-check`` passes all 25
floorplan and scan items, among them the 37.8 um gap and 32 chains of at most 805 flip-flops.
The layout picture is ``runs/dg_top_route.png``.

Constraints that the routed levels showed up
--------------------------------------------

Flat timing of both routed levels (``scripts/flat_timing.py``) then failed in the shift mode:

- 25 recovery checks missed by up to 0.444 ns. ``rst_n`` reaches the top's registers through the
  test-mode bypass and about 20 buffers in 8.83 ns, against a bound of one core period that the
  constraints had fixed at 8.7 ns in every mode. The bound is now the mode's own period.
- The partitions' scan ports met the top's 8 ns scan pins at 9.34 ns in and 10.76 ns out,
  against a partition budget of 3.0 ns in both modes. The partition's shift mode now gives them
  12 and 14 ns of its 40 ns period.

In the functional mode the top's ``scan_in`` ports are no longer timed, since ``scan_en`` is held
low and no scan input reaches a register. Sign-off had failed them by 3.04 ns against the 8.0 ns
pin budget. The top's sign-off configuration gained its crossing entries and the allow entries
for the lockup latches, the constant AXI burst fields and the unread AHB inputs.

After these changes flat timing passes in both modes at both corners, with the far pair binding
the input budget (3.893 ns of 5.5 at ``u_part2``) and the near pair the minimum (0.134 ns of
0.1 at ``u_part0``).

Not done here
-------------

- The partition's pin order still puts ``tin_data`` farthest from the corner (review finding
  R20), and its last TopMetal1 straps stop 29 um short of the east edge (R21).
- The whole sign-off runs of both levels on these layouts are recorded separately.

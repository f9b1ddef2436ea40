Release 1.2
===========

Release 1.2 is commit dbe96f2. It was built in a fresh clone of that commit, with ``build/`` a
link to an empty folder, by ``make signoff`` and then ``make``. The run started at 00:07.
``make signoff`` built both levels, ran both sign-offs and then every own check, and exited
0 after 83 minutes. ``make`` found every stage up to date and collected the hand-off set, reading
its constraints and views back into the timer. ``signoff run --release`` ran on the partition
beside the top's layout and sign-off (10 minutes). The top has a pending row, so it had no
release run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dg_diffuse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

   signoff run signoff/dg_diffuse.toml --release -j 4 --out build/signoff/dg_diffuse.release
   SIGNOFF PASS dg_diffuse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top is open on its pending row alone, the mutant bar, with the same five survivors as in
release 1.1:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

``record`` found every main figure within 2% of ``runs/signoff.csv``, which the sign-off
command's ``--record`` had written from full runs of both levels on the same layouts before the
release commit (a trial build of the same commits, whose final DEFs equal the release build's
line for line).

The project's own checks, in the order that ``make signoff`` runs them:

.. code-block:: text

   FLAT_TIMING PASS
   SCAN_SHIFT PASS: 3 chains of at most 805 flops, clocks clk at 25 MHz
   SCAN_SHIFT PASS: 32 chains of at most 805 flops, clocks clk, hclk at 25 MHz
   PASSTHROUGH PASS: all 272 bits reach pass_out through exactly 2 register stages
   CLOCK_REPORT PASS
   XCHECK PASS: RTL, rst_n first, seed 1, exit code 0
   XCHECK PASS: RTL, hresetn first, seed 1, exit code 0
   FRAME_CYCLES PASS: 2 of 2 frames kept, 5,298,289 cycles in 33 s
   ANTENNA_STRICT PASS: dg_top, 31 rules, 0 markers, 21.2 minutes on 4 thread(s)
   LINK_MONITOR_PROBE PASS

Flat timing passes on every item, the view comparison included. The design is still not signed
off, because of the top's mutant bar.

What changed since release 1.1
------------------------------

Both levels were built again from synthesis. The RTL and constraints are unchanged. The
partition's flow places its link registers and port buffers at its pins, its pin order puts the
tile-in link first, and its grid has one more VSS strap. The top was routed again on the new
partition views. ``runs/signoff.csv`` was rewritten by ``signoff run --record`` at both levels.

Partition port nets and the views
---------------------------------

Release 1.1 left the partition's slow and fast views up to 13.5 ps optimistic against flat
timing on the setup arc of ``tin_valid`` (the same at all four copies) and 12.6 ps on
``tin_data[28]`` at fast, against a 10 ps bound. The two arcs had the longest port nets
inside the partition. Global placement had pulled the link registers, and the port buffers
with them, towards the logic that they feed or that feeds them, up to 1,044 um from their pins
(``tin_ready``). ``tin_valid``'s net ran 880 um on Metal5 from its pin to a ``sg13g2_buf_1``
beside its register, at 134 fF, and ``tin_data[28]``'s was the largest of the link nets at
158 fF. A timing view models such a net as driven from an ideal source at the view's slew index,
while in the chip the top's buffer drives the net, so the two can disagree on a long net.
With the port nets cut to stubs (below) the error is gone, which bears this out.

The partition's flow now locks each link register (``tin_*`` and ``tout_*``, 108 registers)
beside its pin after the first placement, before the scan chains are ordered, and keeps it
there through global placement (``flow/link_registers.tcl``). After global placement every port
buffer is moved to its pin and the registers are released to the legalizer
(``flow/port_buffers.tcl``), and timing repair keeps off the port nets
(``KEEP_PORT_NETS``, as at the top).

.. list-table::
   :header-rows: 1

   * - Partition port nets, slow extraction
     - Release 1.1
     - Release 1.2
   * - largest link net (``tin_*``, ``tout_*``)
     - 158.0 fF (``tin_data[28]``)
     - 2.9 fF (``tout_ready``)
   * - mean of the 108 link nets
     - 32.6 fF
     - 1.6 fF
   * - largest port net
     - 174.7 fF (``scan_in[0]``)
     - 159.8 fF (``test_mode``, which has no port buffer and is held constant in every mode)

The floorplan check (``scripts/check_floorplan.py``, run in CI on the placed partition) now
holds every port buffer within 40 um of its pin and every link register within 100 um
(Manhattan distance). On the placed partition of release 1.1 it fails:

.. code-block:: text

   FAIL port buffers at their pins: 91 farther than 40 um ['scan_in[0] 1298 um', 'tin_ready 977 um', 'tin_valid 970 um']
   FAIL link registers by their pins: 87 farther than 100 um ['tin_ready 1044 um', 'tin_valid 984 um', 'tin_data[28] 920 um']

and on release 1.2's it passes (farthest port buffer 32 um, ``scan_out[1]``; farthest link
register 72 um, ``tout_data[14]``).

Flat timing compares every boundary net from the top's side, with the partition netlist and
with its views. Worst difference in ns, view less flat, positive where the view is optimistic:

.. list-table::
   :header-rows: 1

   * - Arc class, corner
     - Release 1.1, optimistic / pessimistic
     - Release 1.2, optimistic / pessimistic
   * - clock to output, late, slow
     - -0.001 / 0.010
     - -0.000 / 0.002
   * - clock to output, early, slow
     - 0.006 / 0.001
     - 0.000 / 0.001
   * - setup, slow
     - **0.014** / 0.020
     - 0.000 / -0.000
   * - hold, slow
     - -0.000 / 0.013
     - 0.000 / 0.000
   * - clock to output, late, fast
     - -0.001 / 0.003
     - -0.000 / 0.001
   * - clock to output, early, fast
     - 0.004 / 0.000
     - 0.000 / 0.000
   * - setup, fast
     - **0.013** / 0.011
     - 0.000 / -0.000
   * - hold, fast
     - 0.000 / 0.013
     - -0.000 / 0.000

Every arc of both views is now within 2 ps of flat timing, against the 10 ps bound, so the
``flat_timing`` row is gone from ``signoff/pending``. Sign-off and flat timing of the top agree
on setup at slow (1.435 ns in both, top endpoints). ``rst_n`` is still judged flat alone.

Tile-in pins first, and the east VSS strap
------------------------------------------

Design review item R20 found ``tin_data`` on the pin indices farthest from the strip, and R21
the partition's last VSS TopMetal1 strap 57 um from the east core edge, where the link
registers sit. Both applied once the partition was routed again. The partition's east-edge
pin order is now reversed, with the tile-in link from the north-east corner, and one more VSS
strap stands 11.2 um inside the east core edge (``x = 1337.60 um``). Flat timing's worst
link input arrival fell from 4.521 to 3.986 ns of 5.5 ns (``u_part2``, slow), which also
counts the registers at the pins, and the partition's static IR drop from 0.03% to 0.02%.

Retried with sign-off 1.6d
--------------------------

The top's mutant check ran again with sign-off version 1.6d, alone and in the release run: 25
of 30, with survivors 6, 16, 18, 19 and 28 as before. The idle-read analysis still leaves 28
(``u_part3.u_buffer_a``'s enable held on) a survivor. ``signoff/pending`` keeps its row with
this note. The link monitor (``make link-monitor``) still catches 18, 19 and 28 on the RTL.

Figures, release 1.1 and 1.2
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure, ``dg_top``
     - Release 1.1 (run 14)
     - Release 1.2 (run 15)
   * - sign-off setup slack, func, slow
     - 1.582 ns
     - 1.435 ns
   * - sign-off hold slack, worst
     - 0.060 ns
     - 0.064 ns
   * - flat setup slack, top endpoints, func, slow
     - 1.581 ns
     - 1.435 ns
   * - flat hold slack, worst
     - 0.055 ns
     - 0.064 ns
   * - longest link input, ``u_part2``, slow
     - 4.521 of 5.5 ns
     - 3.986 of 5.5 ns
   * - least link input hold margin, fast
     - 0.123 ns (``u_part1``)
     - 0.133 ns (``u_part0``)
   * - least link output hold margin, fast
     - not recorded
     - 0.097 ns (``u_part0``, -0.003 against -0.1 ns)
   * - mean clock arrival, top / partitions, slow
     - 1.958 / 1.836 to 1.842 ns
     - 2.217 / 2.052 to 2.056 ns
   * - placed cells
     - 55,222
     - 55,443
   * - wire length
     - 4.466 m
     - 4.559 m
   * - global-route overflow at the end, router markers
     - 17 tracks, 0
     - 11 tracks, 0
   * - worst cut of the bus channel
     - 58.8%
     - 57.6%
   * - clock skew at the registers (``make clock-report``)
     - 0.267 ns
     - 0.202 ns
   * - static IR drop, worst rail
     - 0.09%
     - 0.12%
   * - power, bench workload, typical corner
     - 132.1 mW
     - 131.5 mW
   * - TopMetal2 shapes of the VSS pin, from the hand-off LEF
     - 39 straps and 78 end shapes
     - 39 straps and 78 end shapes

.. list-table::
   :header-rows: 1

   * - Figure, ``dg_diffuse``
     - Release 1.1 (run 14)
     - Release 1.2 (run 15)
   * - sign-off setup slack, func, slow
     - 1.085 ns
     - 1.146 ns
   * - sign-off setup slack, shift, slow
     - 5.175 ns
     - 2.760 ns
   * - sign-off hold slack, worst
     - 0.065 ns
     - 0.064 ns
   * - placed cells
     - 18,135
     - 18,092
   * - wire length
     - 0.917 m
     - 0.911 m
   * - global-route overflow at the end, router markers
     - 17 tracks, 0
     - 3 tracks, 0
   * - clock skew at the registers (sign-off)
     - 0.040 ns
     - 0.067 ns
   * - static IR drop, worst rail
     - 0.03%
     - 0.02%
   * - power, bench workload, typical corner
     - 18.1 mW
     - 17.9 mW

The partition's shift-mode setup slack is that of ``rst_n``'s path through the reset
synchronizer's test bypass to the registers' reset pins, bounded by ``set_max_delay`` of one
period (8.7 ns). With the port buffer at the pin, timing repair built this net as a chain of
single-drive buffers across the partition. It passes with 2.760 ns to spare.

The top's registers now lead the partitions' by 0.165 ns at slow in flat timing (0.12 ns in
release 1.1). The clock report puts each partition pin at 0.828 ns and the slow view's clock
tree, with the late derate, at 1.344 ns, 0.048 ns short of the top's mean register arrival
(2.221 ns), so the tree builder balanced the partitions about 0.05 ns early against the view.
The rest of the 0.165 ns was not analysed. Every link setup and hold budget passes.

The kit's extra DRC rules
-------------------------

The kit's extra rules ran on the top's GDS of the trial build, with the partitions and SRAMs
merged, with the kit's ``run_drc.py`` and the same options as for release 1.0 (main tables
with the front-end and back-end rules switched off, density, off-grid and angle rules off,
four parts). That GDS holds the same cells and shapes as the release build's (the files differ
in their time stamps only), and both builds' final DEFs are equal line for line.

.. code-block:: text

   KLayout DRC run for maximum ruleSet completed in 6732.11 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Total DRC Run time: 6736.91 seconds

The report has 292 rule categories and no marker. The run took 1 hour 52 minutes wall time,
mostly on one core, and 7.2 GB.

Hand-off set
------------

``make`` collected these files in ``build/handoff`` from the databases and sign-off runs above.
Sizes are in bytes, from ``MANIFEST.txt``, which also gives each file's SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``dg_diffuse/dg_diffuse.gds``
     - 22,858,804
   * - ``dg_diffuse/dg_diffuse.lef``
     - 55,325
   * - ``dg_diffuse/dg_diffuse.v``
     - 2,138,697
   * - ``dg_diffuse/floorplan.json``
     - 786
   * - ``dg_diffuse/pins.tcl``
     - 11,895
   * - ``dg_diffuse/dg_diffuse_slow.lib``
     - 395,685
   * - ``dg_diffuse/dg_diffuse_slow.spef``
     - 18,041,733
   * - ``dg_diffuse/dg_diffuse_typ.lib``
     - 385,138
   * - ``dg_diffuse/dg_diffuse_typ.spef``
     - 18,041,730
   * - ``dg_diffuse/dg_diffuse_fast.lib``
     - 383,955
   * - ``dg_diffuse/dg_diffuse_fast.spef``
     - 18,041,733
   * - ``dg_diffuse/constraints/dg_diffuse.common.sdc``
     - 2,964
   * - ``dg_diffuse/constraints/dg_diffuse.func.sdc``
     - 78
   * - ``dg_diffuse/constraints/dg_diffuse.shift.sdc``
     - 108
   * - ``dg_top/dg_top.gds``
     - 98,507,614
   * - ``dg_top/dg_top.lef``
     - 596,150
   * - ``dg_top/dg_top.v``
     - 8,265,949
   * - ``dg_top/floorplan.json``
     - 1,906
   * - ``dg_top/pins.tcl``
     - 115,757
   * - ``dg_top/dg_top_slow.lib``
     - 3,366,808
   * - ``dg_top/dg_top_slow.spef``
     - 63,831,730
   * - ``dg_top/dg_top_typ.lib``
     - 3,398,928
   * - ``dg_top/dg_top_typ.spef``
     - 63,831,727
   * - ``dg_top/dg_top_fast.lib``
     - 3,427,954
   * - ``dg_top/dg_top_fast.spef``
     - 63,831,730
   * - ``dg_top/constraints/dg_top.common.sdc``
     - 4,849
   * - ``dg_top/constraints/dg_top.func.sdc``
     - 533
   * - ``dg_top/constraints/dg_top.shift.sdc``
     - 98

``readback.txt`` gives the constraint lines of each level, then the views read back one corner
a session. With the hand-off SDC the timer gave the same worst slacks as with the project's
own, and every LEF and Liberty view has exactly the pins of the routed netlist:

.. code-block:: text

   dg_diffuse	func	SDC at slow	setup 1.145 ns	hold 0.226 ns	outside=u_window.line[3][16]$_DFF_P_/CLK
   dg_diffuse	shift	SDC at slow	setup 2.760 ns	hold 0.226 ns	outside=u_window.line[3][16]$_DFF_P_/CLK
   dg_diffuse	slow	118 ports	118 LEF pins	118 Liberty pins	231 arcs
   dg_diffuse	typ	118 ports	118 LEF pins	118 Liberty pins	231 arcs
   dg_diffuse	fast	118 ports	118 LEF pins	118 Liberty pins	231 arcs
   dg_top	func	SDC at slow	setup 1.435 ns	hold 0.194 ns	core=u_axi_master.skid_data[1][55]$_DFFE_PP_/CLK fabric=u_ahb_slave.ahb_hrdata[23]$_DFFE_PN0P_/CLK
   dg_top	shift	SDC at slow	setup 2.325 ns	hold 0.197 ns	core=u_axi_master.skid_data[1][55]$_DFFE_PP_/CLK fabric=u_ahb_slave.ahb_hrdata[23]$_DFFE_PN0P_/CLK
   dg_top	slow	1145 ports	1145 LEF pins	1145 Liberty pins	2075 arcs
   dg_top	typ	1145 ports	1145 LEF pins	1145 Liberty pins	2075 arcs
   dg_top	fast	1145 ports	1145 LEF pins	1145 Liberty pins	2075 arcs

Not checked, or open
--------------------

- The top's mutant bar, 25 of 30 against 26, as above.
- The link monitor runs on the RTL only. Sweep-0 tile-in samples are checked for edge repeats
  and agreement between tiles, not against the model, and reserved header bits are not checked.
- Neither level has metal fill or a density check, and IR drop uses ideal supplies at every
  TopMetal2 strap, since the bump positions are not known here.
- The locked size limits plan 32,000 partition and 30,000 top cells, about twice the
  requirements' estimates of 16,000 and 15,000. The lock is unedited, and this stands as a
  possible misstatement of the requirements.
- The 0.165 ns by which the top's registers lead the partitions' in flat timing was not
  analysed beyond the clock report's 0.05 ns.

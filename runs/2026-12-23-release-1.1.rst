Release 1.1
===========

Release 1.1 is commit ed8dab9. It was built in a fresh clone of that commit, with ``build/`` a
link to an empty folder, by ``make signoff`` and then ``make``. The run started at 19:35 and
``make signoff`` built both levels and ran both sign-offs, and after 53 minutes stopped with
exit code 2 at flat timing, its first own check, which failed on one item (below). ``make -k own-checks`` then
ran every own check in 37 minutes, with only flat timing failing, and ``make`` found every stage
up to date and collected the hand-off set in 13 seconds, reading its constraints back into the
timer. A CI run (``.ci/run`` with an empty HOME, 22 minutes, passed) shared the machine for the
first 22 minutes, and ``signoff run --release`` ran on the partition beside the own checks
(10 minutes). The top has a pending row, so it had no release run.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dg_diffuse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN dg_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

   signoff run signoff/dg_diffuse.toml --release -j 4 --out build/signoff/dg_diffuse.release
   SIGNOFF PASS dg_diffuse: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top is open on its pending row alone, the mutant bar:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

With this and the flat timing miss the design is not signed off. ``record`` found every main
figure within 2% of ``runs/signoff.csv``, which the sign-off command's ``--record`` had written from full runs of
both levels on the same layouts before the release commit.

The project's own checks, in the order that ``make signoff`` runs them:

.. code-block:: text

   FLAT_TIMING FAIL: func slow setup: the view is 0.014 ns optimistic at u_part1/tin_valid at rebuffer14493/X; func fast setup: the view is 0.013 ns optimistic at u_part3/tin_data[28] at load_slew22109/X
   SCAN_SHIFT PASS: 3 chains of at most 805 flops, clocks clk at 25 MHz
   SCAN_SHIFT PASS: 32 chains of at most 805 flops, clocks clk, hclk at 25 MHz
   PASSTHROUGH PASS: all 272 bits reach pass_out through exactly 2 register stages
   CLOCK_REPORT PASS
   XCHECK PASS: RTL, rst_n first, seed 1, exit code 0
   XCHECK PASS: RTL, hresetn first, seed 1, exit code 0
   FRAME_CYCLES PASS: 2 of 2 frames kept, 5,298,289 cycles in 35 s
   ANTENNA_STRICT PASS: dg_top, 31 rules, 0 markers, 23.8 minutes on 4 thread(s)
   LINK_MONITOR_PROBE PASS

Flat timing's slacks and partition budgets all pass (whole design: setup 1.085 ns in func and
4.370 ns in shift, hold 0.055 ns). The strict antenna run took longer on four threads than on
one in release 1.0 (17.5 minutes), on a machine shared with the other checks.

What changed since release 1.0
------------------------------

Both levels were built again from synthesis. The partition's inputs changed only in its
constraints (the scan output hold budget below), and its layout came out equal to that of
release 1.0 (``final.def`` identical). The top was routed again, with the new partition views,
the TopMetal2 offset and the port nets kept from repair.

Partition link monitor
~~~~~~~~~~~~~~~~~~~~~~

Three of the top's five mutant survivors change what a partition shows at its own link ports.
We added a monitor of those ports (``tb/dg_link_monitor.sv``, bound to every ``dg_diffuse``
copy), which checks each tile's header, tile-in samples, all 256 tile-out beats against six
diffusion passes computed from the same tile-in, and the link and reset cycle rules. The
interface specification now states the partition's first ``tin_ready`` after reset (the third
``clk`` edge after ``rst_n`` rises) and what ``tout_data`` does between beats and tiles.

Sign-off could not take it. With the monitor in both bench lists the design check failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/inside: 1 places where the bench reaches inside the design: tb/dg_link_monitor.sv:324 bind dg_diffuse

and the top's mutant runs simulate a flattened copy of ``dg_top`` that holds no ``dg_diffuse``
module and keeps no partition port. ``make link-monitor`` therefore runs it as a check of our
own on the RTL: all twelve testbench runs pass, and a patched copy of the RTL for each of the
three survivors fails (workload run):

.. code-block:: text

   survivor_18_reset_sync: LINK FAIL dg_top_tb.dut.u_part0 tin_ready high after clk edge 2 from the rst_n rise, expected low until edge 3 (at 117.5 ns)
   survivor_19_row_window: LINK FAIL dg_top_tb.dut.u_part0 sweep 0 tile (0, 1) tile-out beat 129 (row 22, columns 10 to 13) = 47d214a12d, expected 47d214912d (at 327733.3 ns)
   survivor_28_sram_enable: LINK FAIL dg_top_tb.dut.u_part0 tout_data changed from 49d274e937 to 000004e937 between tiles (at 295021.3 ns)

The top's figure stays at 25 of 30, and ``signoff/pending`` now gives the reason as a limit of
the sign-off command. Survivors 6 and 16 change no stated behaviour.

Partition views
~~~~~~~~~~~~~~~

The slow view of release 1.0 gave the clock-to-``scan_out[0]`` arc 0.225 ns short at
``u_part2``. The cause was the extraction that the views were written from: the flow's own
``6_final.spef``, which has about a tenth less capacitance than sign-off's maximum-RC
extraction. The same path inside the partition, with the top's load of 0.193 pF on the pin,
took 3.907 ns on the flow's SPEF and 4.133 ns on sign-off's. The views stage now runs the
sign-off command's extraction (half a minute) and writes each corner's view from that corner's
SPEF, one corner a session as before.

Flat timing now times the top a second time with the views in place of the partition netlist,
and compares every boundary net from the top's side. Worst difference in ns, view less flat,
positive where the view is optimistic:

.. list-table::
   :header-rows: 1

   * - Arc class, corner
     - Release 1.0 views, optimistic / pessimistic
     - Release 1.1 views, optimistic / pessimistic
     - Worst optimistic in 1.1
   * - clock to output, late, slow
     - 0.225 / -0.078
     - -0.001 / 0.010
     - ``u_part1/tout_data[23]``
   * - clock to output, early, slow
     - -0.071 / 0.191
     - 0.006 / 0.001
     - ``u_part3/tin_ready``
   * - setup, slow
     - 0.056 / 0.072
     - **0.014** / 0.020
     - ``u_part1/tin_valid``
   * - hold, slow
     - 0.080 / 0.006
     - -0.000 / 0.013
     - ``u_part1/tout_ready``
   * - clock to output, late, fast
     - 0.050 / -0.000
     - -0.001 / 0.003
     - ``u_part1/scan_out[0]``
   * - clock to output, early, fast
     - -0.008 / 0.058
     - 0.004 / 0.000
     - ``u_part2/tout_data[31]``
   * - setup, fast
     - -0.027 / 0.144
     - **0.013** / 0.011
     - ``u_part3/tin_data[28]``
   * - hold, fast
     - 0.052 / -0.000
     - 0.000 / 0.013
     - ``u_part1/tin_data[32]``

The release 1.0 column is the same comparison on the release 1.0 layouts and views, run after
the fact. Two setup arcs of the new views are over the 10 ps bound, so flat timing fails on
this item alone:

.. code-block:: text

   FLAT_TIMING FAIL: func slow setup: the view is 0.014 ns optimistic at u_part1/tin_valid at rebuffer14493/X; func fast setup: the view is 0.013 ns optimistic at u_part3/tin_data[28] at load_slew22109/X

Over the 264 timed input nets the views err by 0.8 ps on average, with a standard deviation
of 4 ps at slow and 3 ps at fast. The ``tin_valid`` figure is the same at all four copies
(13.4 to 13.5 ps), so it comes from the view's model of the net inside the partition, not from
the top's loads. We have not found its cause. The miss stands in ``signoff/pending``; every
flat slack and partition budget passes. Sign-off and flat timing of the top agree to 1 ps on
setup at slow (1.582 against 1.581 ns, top endpoints).

``rst_n`` is left out of the comparison and judged flat alone, because both levels bound it by
``set_max_delay`` with clock latency ignored, which a view's check against its clock pin cannot
carry (0.6 ns apart on the views of both releases).

Rerouting the top on the new views moved the partitions' registers 0.12 ns ahead of the top's
own at slow in flat timing (mean arrival 1.84 against 1.96 ns; 1.98 against 1.97 in release
1.0). The new slow view gives a clock latency of 1.204 ns at the smallest slew, 0.065 ns more
than before, and the tree builder balanced the partition pins against it. Flat timing, however,
puts the mean latency inside the partition at 1.20 ns behind a pin slew at which the view gives
1.30 ns. We have not analysed this further. Flat timing then found the lockup latches behind
``u_part0`` and ``u_part1`` needing the scan outputs held 0.138 and 0.115 ns after the
partition's mean arrival, against a budget of 0.1 ns. The scan
outputs had at least 0.59 ns (slow) and 0.13 ns (fast) of hold slack in the partition's
sign-off, so their budget is now 0.2 ns. The flow keeps aiming at 0.1 ns with its 0.1 ns hold
margin, so the partition's layout did not change.

Hand-off corrections
~~~~~~~~~~~~~~~~~~~~

- The hand-off SDC files no longer source the sign-off command's helper. Each common file
  names the register clock pin that the helper picks as each clock's reference, and ``make``
  reads each mode with the project's SDC and with the hand-off copy, whose worst slacks must
  agree to 0.5 ps.
- The hand-off netlist now holds the antenna diodes that the hand-off SPEF names. The flow's
  ``6_final.v`` left them out, so an integrator's timer would have warned on every diode node.
- The VSS TopMetal2 straps at y 831 to 837 um came from the grid builder. With the straps at a
  20 um offset the VSS strap lay over the lower partitions, and the builder added a VSS strap
  off the pattern in the 37.8 um gap between the partition rows to reach the short TopMetal1
  straps there. At a 25 um offset one strap of each net lies in the gap (VSS at 827.68 um, VDD
  at 857.68 um), and the 78 straps of the pattern, with their pin shapes at the die edges, are the
  only TopMetal2 shapes.
- ``floorplan.json`` gives the partition's pin range as the pins are placed (564.90 to
  761.46 um), and the plan says that the first pin is 39.90 um below the corner.
- ``runs/signoff.csv`` was rewritten by ``signoff run --record`` at both levels.
- The strict antenna run now has four threads. On the two bad cases, one and four threads
  gave the same six markers with the same polygons and ratios, and on the release 1.0 top both
  gave no marker.

One fault on the way
~~~~~~~~~~~~~~~~~~~~

The first route of the top with the new grid failed sign-off's electrical check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ahb_hsize[0]

Timing repair behind the clock tree had rebuilt a cone of logic onto the port's own net
(``remap23528``, a NOR4) and bypassed its input buffer. The top's 1,143 non-clock port nets are
now left alone by repair (``KEEP_PORT_NETS``), and the next route passed.

Figures, release 1.0 and 1.1
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure, ``dg_top``
     - Release 1.0 (run 13)
     - Release 1.1 (run 14)
   * - sign-off setup slack, func, slow
     - 1.324 ns
     - 1.582 ns
   * - sign-off hold slack, worst
     - 0.063 ns
     - 0.060 ns
   * - flat setup slack, top endpoints, func, slow
     - 1.099 ns
     - 1.581 ns
   * - flat hold slack, worst
     - 0.063 ns
     - 0.055 ns
   * - longest link input, ``u_part2``, slow
     - 4.598 of 5.5 ns
     - 4.521 of 5.5 ns
   * - least link input hold margin, fast
     - 0.066 ns (``u_part0``)
     - 0.123 ns (``u_part1``)
   * - mean clock arrival, top / partitions, slow
     - 1.972 / 1.981 ns
     - 1.958 / 1.836 to 1.842 ns
   * - placed cells
     - 54,812
     - 55,222
   * - wire length
     - 4.478 m
     - 4.466 m
   * - global-route overflow at the end, router markers
     - 6 tracks, 0
     - 17 tracks, 0
   * - worst cut of the bus channel
     - 57.2%
     - 58.8%
   * - clock skew at the registers
     - 0.277 ns
     - 0.267 ns
   * - static IR drop, worst rail
     - 0.09%
     - 0.09%
   * - power, bench workload, typical corner
     - 131.2 mW
     - 132.1 mW
   * - TopMetal2 shapes of the VSS pin, from the hand-off LEF
     - 41 straps and 78 end shapes
     - 39 straps and 78 end shapes

The partition's figures are those of release 1.0, since its layout is the same, except its
worst hold slack, which the scan outputs' new budget sets at 0.065 ns (shift mode, fast) in
place of 0.077 ns.

Hand-off set
------------

``make`` collected these files in ``build/handoff`` from the databases and sign-off runs above.
Sizes are in bytes, from ``MANIFEST.txt``, which also gives each file's SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``dg_diffuse/dg_diffuse.gds``
     - 22,789,466
   * - ``dg_diffuse/dg_diffuse.lef``
     - 75,862
   * - ``dg_diffuse/dg_diffuse.v``
     - 2,138,816
   * - ``dg_diffuse/floorplan.json``
     - 786
   * - ``dg_diffuse/pins.tcl``
     - 11,895
   * - ``dg_diffuse/dg_diffuse_slow.lib``
     - 393,342
   * - ``dg_diffuse/dg_diffuse_slow.spef``
     - 17,961,415
   * - ``dg_diffuse/dg_diffuse_typ.lib``
     - 393,762
   * - ``dg_diffuse/dg_diffuse_typ.spef``
     - 17,961,412
   * - ``dg_diffuse/dg_diffuse_fast.lib``
     - 398,897
   * - ``dg_diffuse/dg_diffuse_fast.spef``
     - 17,961,415
   * - ``dg_diffuse/constraints/dg_diffuse.common.sdc``
     - 2,964
   * - ``dg_diffuse/constraints/dg_diffuse.func.sdc``
     - 78
   * - ``dg_diffuse/constraints/dg_diffuse.shift.sdc``
     - 108
   * - ``dg_top/dg_top.gds``
     - 99,225,258
   * - ``dg_top/dg_top.lef``
     - 606,731
   * - ``dg_top/dg_top.v``
     - 8,242,070
   * - ``dg_top/floorplan.json``
     - 1,906
   * - ``dg_top/pins.tcl``
     - 115,757
   * - ``dg_top/dg_top_slow.lib``
     - 3,364,975
   * - ``dg_top/dg_top_slow.spef``
     - 64,096,034
   * - ``dg_top/dg_top_typ.lib``
     - 3,391,263
   * - ``dg_top/dg_top_typ.spef``
     - 64,096,031
   * - ``dg_top/dg_top_fast.lib``
     - 3,424,433
   * - ``dg_top/dg_top_fast.spef``
     - 64,096,034
   * - ``dg_top/constraints/dg_top.common.sdc``
     - 4,846
   * - ``dg_top/constraints/dg_top.func.sdc``
     - 533
   * - ``dg_top/constraints/dg_top.shift.sdc``
     - 98

``readback.txt`` gives the two new constraint lines of each level, then the views read back
one corner a session. With the hand-off SDC the timer gave the same worst slacks as with the
project's own, and every LEF and Liberty view has exactly the pins of the routed netlist:

.. code-block:: text

   dg_diffuse	func	SDC at slow	setup 1.085 ns	hold 0.158 ns	outside=u_window.line[6][22]$_DFF_P_/CLK
   dg_diffuse	shift	SDC at slow	setup 5.177 ns	hold 0.260 ns	outside=u_window.line[6][22]$_DFF_P_/CLK
   dg_diffuse	slow	118 ports	118 LEF pins	118 Liberty pins	231 arcs
   dg_diffuse	typ	118 ports	118 LEF pins	118 Liberty pins	231 arcs
   dg_diffuse	fast	118 ports	118 LEF pins	118 Liberty pins	231 arcs
   dg_top	func	SDC at slow	setup 1.581 ns	hold 0.153 ns	core=u_tile_writer.skid[2][5]$_DFF_P_/CLK fabric=u_ahb_slave.cross_write_data[22]$_DFFE_PP_/CLK
   dg_top	shift	SDC at slow	setup 4.370 ns	hold 0.159 ns	core=u_tile_writer.skid[2][5]$_DFF_P_/CLK fabric=u_ahb_slave.cross_write_data[22]$_DFFE_PP_/CLK
   dg_top	slow	1145 ports	1145 LEF pins	1145 Liberty pins	2075 arcs
   dg_top	typ	1145 ports	1145 LEF pins	1145 Liberty pins	2075 arcs
   dg_top	fast	1145 ports	1145 LEF pins	1145 Liberty pins	2075 arcs

Not checked, or open
--------------------

- The top's mutant bar, 25 of 30 against 26, as above.
- Flat timing's view comparison, 13.5 ps optimistic against a 10 ps bound, as above. The
  partition's ``tin_valid`` view was not analysed further.
- The link monitor runs on the RTL only. Sweep-0 tile-in samples are checked for edge repeats
  and agreement between tiles, not against the model, and reserved header bits are not checked.
- R20 and R21 of the design review stay as recorded, since the partition was not routed again
  (its layout is that of release 1.0).
- The kit's extra DRC rules ran once on the release 1.0 top (no marker) and not on this top,
  whose TopMetal2 straps and routing changed. Sign-off's DRC of both levels passed.
- Neither level has metal fill or a density check, and IR drop uses ideal supplies at every
  TopMetal2 strap, since the bump positions are not known here.
- The locked size limits plan 32,000 partition and 30,000 top cells, about twice the
  requirements' estimates of 16,000 and 15,000. The lock is unedited, and this stands as a
  possible misstatement of the requirements.
- The verification notes still name Yosys where the scan flush makes its cell models. That is
  the open tool that runs the step, not the project's synthesis.

Verification scripts
====================

The sign-off command covers the testbench, equivalence, timing and layout.
Seven checks that it does not make are kept as short scripts in ``scripts/``.
Each one builds in its own folder under ``/var/cache/dg_build`` (``scripts``
by default, ``flat`` for flat timing, ``netchecks`` for the scan, pass-through
and clock checks under make), prints a last line that starts
with its name and PASS or FAIL, and exits non-zero on a failure. A check that
cannot run (a missing file, a netlist line that cannot be read, a failed
build, a time-out) fails.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Simulator
     - Run time
   * - ``xcheck.py``
     - no unknown output after reset, before and after one frame
     - four-state simulator
     - 3 s (RTL)
   * - ``passthrough_check.py``
     - exactly two register stages on each of the 272 pass-through bits
     - none, netlist graph
     - 6 s (flat top)
   * - ``frame_cycles.py``
     - tile-phase cycles and depth of full 1080p frames
     - Verilator
     - 15 s build, 35 s run
   * - ``scan_shift.py``
     - shift through every scan chain, chain lengths
     - Verilator
     - 6 s for a small netlist, 1.2 minutes for the routed partition, 4 minutes for the routed top
   * - ``clock_report.py``
     - utilization, clock insertion delay and skew, SRAM branch lead, partition clock arrival
     - none, static timing
     - 6 s for both routed levels
   * - ``flat_timing.py``
     - slack of the routed top with its partitions flat, partition port budgets at all four
       copies, partition views against flat timing
     - none, static timing
     - 8 s for both routed levels, four sessions at once
   * - ``link_monitor_probe.py``
     - partition link monitor on the RTL in all twelve testbench runs, and on three patched
       copies of the RTL
     - Verilator
     - about 8 minutes, four builds

Four-state reset run
--------------------

``xcheck.py`` runs ``dg_top`` from reset in the four-state simulator with its
own testbench (``scripts/xcheck_tb.sv``). The simulator command comes from
``FOUR_STATE_SIM``, which the tool settings in ``tools/`` give. Both clocks run (``clk`` at 8.7 ns, ``hclk`` at
20 ns) and every input is held at a defined idle value. Both resets fall from
unknown just after time 0, so that every asynchronous reset sees an edge, and
are held for their minimum length from the interface specification (section
Resets), 80 ns, which covers both 8 ``clk`` and 4 ``hclk`` cycles. Each is
then released just after an edge of its own clock. ``make xcheck`` runs it
twice, releasing ``rst_n`` first and then, with ``--fabric-first``,
``hresetn`` first.

The control outputs are watched from the release of the resets: every AXI
valid, ready and last, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq``. From 272
cycles after the release, once the 256-cycle histogram clear is over, the AXI
address and data fields are watched while their valid is high, and
``pass_out`` and ``scan_out`` always. Payloads outside their valid phase and
``ahb_hrdata`` outside a read's data phase carry no meaning on these buses
and are not judged.
After 3,000 cycles the testbench programs a 64 x 8 frame and the 256
template points, sets ``CTRL.RUN`` and sends the frame with defined data. An
AXI responder in the testbench accepts the traffic. Once ``FRAME_DONE`` is set
it reads ``STATUS``, ``WEIGHTS``, ``FRAMES``, ``DEPTH_INDEX``, ``TILE_CYCLES``
and a prior, and each must read without unknown bits. This is the run that
shows that the histograms' random start never reaches the weights or the AXI
port. A frame that is dropped at the input is reported and sent once more.

.. code-block:: sh

   python3 scripts/xcheck.py                       # RTL, rst_n released first
   python3 scripts/xcheck.py --fabric-first        # RTL, hresetn released first
   python3 scripts/xcheck.py --netlist NETLIST.v   # gate netlist, kit cell models, no specify

It does not check timing, the scan ports in shift, a reset in the middle of
traffic or a random start state. The main testbench covers those.

Pass-through register stages
----------------------------

``passthrough_check.py`` reads a gate netlist of ``dg_top``, flat or
hierarchical, and the kit's typical Liberty. Sequential cells are those with a
``ff``, ``latch`` or ``statetable`` group, and scan pins are those that the
``test_cell`` group marks as scan in or scan enable. From each bit of
``pass_in`` the script follows every net forward through combinational cells
and counts flip-flops. The bit passes when:

- it reaches ``pass_out`` of the same index, through exactly two flip-flops and
  without inversion
- it reaches no other output, register pin or macro (scan outputs aside)
- every other input on its path is a clock, a scan input or scan enable, or
  holds a constant value in functional operation (``scan_en`` and
  ``test_mode`` low, tie cells)
- no flip-flop on its path has a clear or preset that can act

The longest path, counted in cells, is printed when every bit passes.

On a routed netlist the paths also hold input, output, hold and repair
buffers, which count as combinational cells. Fill, decap and antenna cells
have no output and end no path. The top is read with the partition netlist,
so that a bit that entered a partition would be followed inside it.

.. code-block:: sh

   make passthrough                                          # routed top and partition
   python3 scripts/passthrough_check.py NETLIST.v [PARTITION.v ...]

It does not check timing or placement of the stages. Flat timing and the
placement script cover those.

Sustained throughput
--------------------

``frame_cycles.py`` simulates ``dg_top`` in Verilator with the kit's SRAM
models on full 960-pair by 1,080-line frames from the reference model's image
generator, with templates and cue gains as in the workload case. The
testbench (``scripts/frame_cycles_tb.sv``) sends frames with 1080p60 timing at
115 MHz: 1,125 line periods of 1,704 cycles (1.917 M cycles a frame), of which
1,080 carry 960 pairs at their start. Its own AXI memory (8 MB) answers
every burst after 20 to 64 cycles, keeps the order within an ID and lets the
other ID overtake. It polls ``STATUS`` over AHB to time each tile phase from
``TILE_BUSY`` rising to ``FRAME_DONE``, with a resolution of about 25 cycles,
and dumps both depth planes at the end. The script then runs the reference
model on the same frames and compares each depth plane bit for bit.

The run passes when every frame is kept, every tile phase takes at most
1.54 M cycles, ``TILE_CYCLES`` is at most 4,000, both depth planes match the
model and no bus or memory error was seen. At least two frames must be kept.

.. code-block:: sh

   python3 scripts/frame_cycles.py --frames 2 [--threads 1] [--reuse]

``--reuse`` keeps the simulator that was built before, ``--image KIND:SEED``
picks the frames, and ``--design-writes FILE`` gives the design register
writes that the model does not get, to see the comparison fail.

It does not measure power, nor the bench's random stalls on ``tout_ready``.

Scan shift
----------

``scan_shift.py`` simulates a scan-stitched netlist in Verilator in shift mode:
``scan_en`` and ``test_mode`` high, both resets released, every other input
low, and ``clk`` and ``hclk`` driven together at 25 MHz. The cell models are
made at run time from the kit's Liberty by Yosys's Liberty reader, the form
in which Verilator runs gate netlists of this kit. Clock gate cells, whose
state table that reader skips, get a latch model from their pin roles.

Each chain gets its own random pattern for 4,200 cycles. A chain of N
flip-flops returns the bit sent in cycle t in cycle t + N, so the script finds
the delay at which the output repeats the input and reports it as the chain's
length. A lockup latch adds no cycle. A chain passes when a delay is found and
it is at most 1,000. An inverted copy is accepted and marked. When every
``scan_in`` bit is checked, the chain lengths must also add up to the number
of scan flip-flops in the netlist (cells with a ``test_cell`` group, counted
through the hierarchy), so a flip-flop left off every chain fails the run.

Routed netlists run as they are. Fill, decap, antenna and tie cells get their
models from the same Liberty, the SRAMs run on the kit's functional models,
and the lockup latches (``sg13g2_dllrq_1``) that end the partition chains at
the top are plain latches there. The top is simulated with the partition
netlist linked in for its four copies, so that chains 0 to 11 pass through
them. The top's scan outputs are ANDed with ``scan_en``, which stays high.

.. code-block:: sh

   make scan-shift                                                     # routed partition, then routed top
   python3 scripts/scan_shift.py NETLIST.v --top dg_top                # chains scan_in[k] to scan_out[k]
   python3 scripts/scan_shift.py TOP.v PARTITION.v --top dg_top        # top with its partitions
   python3 scripts/scan_shift.py NETLIST.v --chain scan_in[3]:scan_out[3]

It does not check capture or the order of flip-flops within a chain, nor
timing in shift, which flat timing and sign-off cover.

Flat timing across both levels
------------------------------

``flat_timing.py`` times the routed ``dg_top`` with the routed ``dg_diffuse``
linked in at ``u_part0`` to ``u_part3``, so that every partition cell sits flat
under its copy. Each mode (``func``, ``shift``) and corner (slow, fast) runs in
a timer session of its own, because with several corners loaded the generated
latencies mix. Each session reads both levels' extraction at its own corner,
the partition's once for each copy (``read_spef -path u_partN``) and the top's
without a path. The sessions run ``scripts/flat_timing.tcl`` in the timer that
``OPENROAD_EXE`` names in the tool settings, four at a time on one thread each.

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - netlists
     - ``layout/final.v`` of each level's sign-off run, which holds the
       antenna diodes that its SPEF names and no fill or decap cells. The
       flow's ``6_final.v`` leaves out the diodes.
   * - parasitics
     - ``parasitics/slow_1p08V_125C.spef`` (maximum RC) at the slow corner and
       ``parasitics/fast_1p32V_m40C.spef`` (minimum RC) at the fast one, from
       the same sign-off runs
   * - Liberty
     - ``SLOW_LIB_FILES`` or ``FAST_LIB_FILES`` of both levels' flow
       configurations, without the partition's own timing views
   * - constraints
     - ``constraints/dg_top.func.sdc`` and ``dg_top.shift.sdc``, read from the
       project's root with the clock tree built and clocks propagated
   * - budgets
     - port groups, delays and clock uncertainty of the partition's SDC of
       each mode (``constraints/dg_diffuse.func.sdc`` and
       ``dg_diffuse.shift.sdc``), run in a plain Tcl interpreter whose delay
       commands only print their figures, so that budgets set through
       variables are read as the timer reads them

The sign-off runs are found in ``build/signoff/dg_diffuse`` and
``build/signoff/dg_top`` (``--signoff`` names another folder). ``--grade 125``
takes the functional SDC of the 125 MHz grade at both levels, with the
partition's budgets from its ``dg_diffuse.func_125.sdc``, and ``--top-run`` and
``--partition-run`` name the sign-off runs of that grade (``make
flat-timing-125``, on ``dg_top_125`` and ``dg_diffuse_125``). The flow's own
extraction (``6_final.spef``) is a single nominal corner, and sign-off
extracts each level again for each corner, so the flat run takes sign-off's
extraction and times the same wires that sign-off times. The two SPEF files of
a level differ only in their capacitance unit (1.12 pF at slow, 0.88 pF at
fast), which the script prints beside each file.

The run fails before any session starts when a netlist, SPEF or sign-off
report is missing, when a SPEF names another design, or when a sign-off run
was made on another layout than the one in ``build/``. Each level's
``build/LEVEL/final.def`` must have the checksum that its sign-off report
lists among its inputs, and both reports must list the same partition GDS.
``make flat-timing`` builds nothing. It stops with the name of the first
missing input when a sign-off run has not been made, and ``make signoff`` runs
both sign-offs first.

Whole design
~~~~~~~~~~~~

The worst slack and the number of failing endpoints are taken over the whole
flat design, with the uncertainties and 5% derates of the top's SDC. Setup and
hold are judged at both corners in both modes, and every figure must be at
least zero with no failing endpoint. The top's port budgets are input and
output delays in its SDC, so this slack covers them too. The script also gives
the worst slack by level, where an endpoint inside a copy counts to the
partition and every other endpoint to the top, so that each figure can be set
beside that level's sign-off. Note that the SDC's mean clock arrival counts
the partitions' registers here, as they are flat, while sign-off of the top
counts the top's registers alone. The script prints both means.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each budget is judged at each copy against the mean clock arrival of that
copy's registers, taken midway between early and late arrival as the SDC's
own mean is. Macros, SRAMs, latches and cells that drive a clock are left out
of the mean.

.. list-table::
   :header-rows: 1

   * - Pin
     - Figure
     - Corner
     - Passes when
   * - input
     - latest arrival at the pin, less the copy's mean
     - slow and fast
     - at most the budget's maximum
   * - input
     - earliest arrival at the pin, less the copy's mean
     - slow and fast
     - at least the budget's minimum
   * - output
     - period plus mean, less setup uncertainty, less the setup requirement at the pin
     - slow and fast
     - at most the budget's maximum
   * - output
     - mean plus hold uncertainty, less the hold requirement at the pin
     - slow and fast
     - at least the budget's minimum

The output figures are the external delays that the top leaves, counted as
the partition's own output delays are, with the partition's uncertainties.
The timer gives a hierarchical pin the timing of the cell pin on its inner
side, so the script reads the outer side from the top's cells on the same net.
Each figure then errs to the safe side by at most the wire delay between the
pin and the nearest cell. A scan output that ends in a lockup latch is needed
there only by the latch's closing edge, or earlier where the path on from the
latch asks, and buffers between the pin and the latch are followed.

``scan_en`` and ``test_mode`` are held by case analysis in both modes and are
never timed. ``scan_in`` is timed in shift mode only. Each budget must be
timed at some copy in some mode, or the check fails. The table gives the
worst figure of each port group at each copy, for each mode and corner, with
the margin left and the copy that binds. The whole report is also written to
``flat_timing.rpt`` in the build folder.

The check also fails when a session finds fewer or more than four copies, when
a driver whose net has a load has no parasitics or only part of them, or when
the SPEF names a net, pin or node that the netlist lacks. Unused top inputs
have no wire and no load, so they are listed and let pass.

Partition views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of the top reads each partition copy as its timing view. Two more
sessions, one a corner in the functional mode for which the views are written,
time the top in that way: the same top netlist, extraction and SDC, with the
partition's view of that corner in place of its netlist. The view must be the
file that the top's sign-off run read (by checksum). For every partition pin
both sessions report the top's side of the net, where they share every cell
and wire: the latest and earliest arrival at each of the top's loads of an
output, and the setup and hold requirement at the top's driver of an input.
The difference is then the view's own error on that arc at the load and slew
that the top gives that copy.

.. list-table::
   :header-rows: 1

   * - Arc class
     - Figure compared
     - Optimistic when the view gives
   * - clock to output, late
     - latest arrival at the top's loads
     - an earlier arrival
   * - clock to output, early
     - earliest arrival at the top's loads
     - a later arrival
   * - setup
     - setup requirement at the top's driver
     - a later requirement
   * - hold
     - hold requirement at the top's driver
     - an earlier requirement

The check fails where a view is optimistic by more than 10 ps on any arc, or
where a net is timed in one session only. We take 10 ps as the error that a
view's tables may add: each arc is sampled at 4 to 9 loads and input slews and
interpolated linearly between them, and the view applies the 5% derate to the
arc as a whole and has no clock reconvergence credit inside the partition.
Views written from the flow's nominal extraction were up to 0.225 ns
optimistic. Those from sign-off's extraction were still up to 13.5 ps
optimistic on the setup arcs of inputs whose port nets ran up to 900 um
inside the partition (release 1.1 record, section Partition views), because a
view models such a net as driven from an ideal source. With every port buffer
at its pin and the link registers beside them, the views agree with flat
timing within 2 ps on every arc (release 1.2 record). The first release 1.3
build's views were up to 11 ps optimistic at slow on two arcs (early clock to
output at ``u_part0/scan_out[2]``, setup at ``u_part1/tout_ready``) and up to
15 ps pessimistic: the clock reached every arc of the view 6 to 15 ps late, since the
partition's clock tree had put its root buffer 0.53 mm from the ``clk`` port.
The view holds that wire's 0.06 pF as the pin's own capacitance, lumped, where
flat timing sees it behind the wire's resistance, so the top's driver of the
pin was 8 ps slower against the view. The flow now moves a clock port's root
buffer beside the port after the tree is built (``flow/post_cts.tcl``), which
takes the pin's capacitance from 0.083 to 0.018 pF. In the release 1.3
build (run 17) every arc of both views then agreed with flat timing within
1 ps optimistic and 3 ps pessimistic. ``rst_n`` is left out:
both levels bound it by ``set_max_delay`` with clock latency ignored, which a
view's check against its clock pin cannot carry, so its paths are judged in
the flat sessions alone. The table gives the worst optimistic and pessimistic
difference of each class at each corner, and where the worst optimistic one
lies.

.. code-block:: sh

   make flat-timing
   python3 scripts/flat_timing.py --tool "$OPENROAD_EXE"                        # routed levels and their sign-off
   python3 scripts/flat_timing.py --tool "$OPENROAD_EXE" --signoff DIR          # sign-off runs elsewhere
   python3 scripts/flat_timing.py --tool "$OPENROAD_EXE" --budgets FILE.sdc     # other budgets

It does not check skew at the port registers, which sign-off does, nor slew,
capacitance or crosstalk (coupling capacitance is counted to ground).

Clock trees and utilization
---------------------------

``clock_report.py`` measures both levels on their routed databases
(``6_final.odb``). For each level and corner it writes a short timer session,
runs it in the tool that ``OPENROAD_EXE`` names and reads back what the
session prints. A session loads one corner only, so that every arrival belongs
to that corner. It reads the corner's cell and SRAM libraries (at the top also
the partition's timing view of that corner), the level's ``6_final.sdc`` with
clocks propagated, and its ``6_final.spef``. Without a SPEF the wires are
estimated from placement and the report says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
   * - utilization
     - standard cells (fill and decap cells left out) over the core less its
       macros, and at the top also over the strip above the partitions less
       the strip's SRAMs
   * - insertion delay
     - minimum, mean and maximum clock arrival at the clock pins of
       edge-triggered registers of each clock, macros left out, with derates.
       Late arrivals at slow and early ones at fast, as in the flow's own clock
       report.
   * - skew
     - maximum less minimum of those arrivals
   * - SRAM lead
     - mean register arrival of ``clk`` less the arrival at each SRAM's
       ``A_CLK``
   * - partition arrival
     - arrival at a partition's ``clk`` pin plus ``max_clock_tree_path`` of its
       slow view at that pin's slew, less the top's mean register arrival

The view's clock tree delay is nominal, so the late derate of the top's SDC
(1.05) is applied to it, as the top's own tree gets it. Lockup latches and
clock gates are not counted as registers. The mean register arrival and the
SRAM arrivals agree with the flow's own clock report, whose mean also counts
the macros and latches (2.173 against 2.185 ns at the top).

Every target is judged at the slow corner and can be tightened by an option.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
     - Option
   * - register arrivals, each level and clock
     - within 0.35 ns of each other
     - ``--max-spread``
   * - SRAM lead, each SRAM
     - 0.4 to 0.8 ns
     - ``--sram-lead``
   * - partition arrival, each copy
     - within 0.35 ns of the top's mean
     - ``--max-partition-offset``

.. code-block:: sh

   make clock-report
   python3 scripts/clock_report.py --tool "$OPENROAD_EXE" --partition P.odb --top T.odb [--views DIR]
   python3 scripts/clock_report.py --tool "$OPENROAD_EXE" --partition P.odb --max-spread 0.05    # FAIL

A database from before the clock tree has no tree to measure and fails. The
script does not check the shift mode, slack, or the slew and load of the
tree's nets, which sign-off covers.

Strict antenna check across the partition edges
-----------------------------------------------

``antenna_strict.py`` runs the kit's KLayout antenna deck in batch on the
top's final GDS, in which the four copies of ``dg_diffuse`` are merged with
their cells and SRAMs. Every net is then judged whole, including those that
cross a partition edge. The script stands in for two parts of the antenna
check that sign-off does not make:

- Nets that cross a hardened block's edge. Sign-off's antenna check does not
  see them whole, because it reads the partition as an abstract that gives
  only the antenna figures of its pins.
- The driver credit. The kit's deck judges a gate by the limits with a diode
  (Ant.e and Ant.f) once diffusion is anywhere on its net, so a driver that only
  a higher metal joins also protects the gate while the lower metals are
  etched.

The script writes a copy of the kit's deck into its build folder with the
edits that the sign-off command's notes on closing give (section
ihp-sg13g2):

- A gate's ratio on a layer counts as zero when its net, as connected up to
  that layer, holds more than 0.16 um2 of diffusion (a diode or a driver's
  drain), and in full otherwise.
- No net gets the kit's net-wide diode flag, so Ant.b (200 on metal) and
  Ant.d (20 on vias) apply to every gate, and Ant.e and Ant.f never do.

Each edit must match exactly once in the kit's deck, or the check fails, so
that a changed deck is never run unedited. The copy reads its rule values
from the kit's own folder. The check passes when:

- the GDS can be read, its top cell holds GatPoly and Activ, and each cell
  given with ``--require-cell`` (``dg_diffuse`` under make) is placed under
  the top with transistor layers of its own, so that an abstract in place of
  a partition fails
- KLayout exits with 0 within the time-out (180 minutes by default)
- the report database can be read, names the top cell and lists all 31 rules
  of the deck
- no rule has a marker

The same notes let a ratio up to 220 stand with this deck. We allow no such
band, because the notes give no reason for it and the top has no marker that
would need one, so the kit's limits stand as they are. Each marker of a
cumulative rule is printed with the worst ratio on its net, so a marker just
over a limit can be told from a real fault.

.. code-block:: sh

   make antenna-strict
   python3 scripts/antenna_strict.py GDS --topcell dg_top --require-cell dg_diffuse [--threads N] [--build DIR]
   python3 tests/antenna/make_antenna_case.py CASE.gds [--diode none|metal1|metal3] [--wire UM]

``tests/antenna/make_antenna_case.py`` draws a 0.13 x 1 um gate whose poly
reaches a 0.2 um Metal2 wire (1,000 um by default), with no diode, a diode
joined on Metal1, or a diode joined only through Metal3. Its GDS is written at
run time into the build folder and is not kept. We ran the script on these
cases, on broken inputs and on the routed top of commit c45b842. For a KLayout
run that fails or leaves a bad report, small stand-in programs took KLayout's
place through ``--klayout``. The time-out was shown with KLayout itself and
``--timeout 0.001``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - no diode
     - FAIL: Ant.b_Metal2 to Ant.b_TopMetal2, one marker each, ratio 1,540.3. The
       kit's deck unedited gives the same six markers.
   * - diode joined on Metal1
     - PASS: no marker
   * - diode joined only through Metal3
     - FAIL: the same six markers. The kit's deck unedited passes this case.
   * - no diode, 135 um wire
     - FAIL: six markers, ratio 209.5
   * - no diode, 120 um wire
     - PASS: no marker
   * - no GDS, a GDS that cannot be read, ``dg_diffuse`` missing or without
       transistor layers
     - FAIL, before KLayout runs
   * - KLayout exits with 1, writes no report, a cut-off report or one with a
       single rule, or exceeds the time-out
     - FAIL
   * - routed top (``make antenna-strict``)
     - PASS: 31 rules, no marker, 17.9 minutes on one thread, 3.5 GB
   * - no diode, and diode joined only through Metal3, on one and on four threads
     - FAIL: the same six markers, with the same polygons and ratios, on both thread counts
   * - routed top of release 1.0, on four threads
     - PASS: 31 rules, no marker, as on one thread. 23.3 minutes, on a machine that ran a
       sign-off and other builds at the same time

It judges only what the kit's antenna deck judges. The layout is read whole,
so nets inside the partitions and the SRAMs are judged as well. Sign-off's
antenna check of each level still runs as before.

Partition link monitor
----------------------

``tb/dg_link_monitor.sv`` watches the link ports of every ``dg_diffuse`` copy
(it is bound to the module) and checks what the interface specification gives
for them, section Partition links: the tile headers, the tile-in samples, all
256 tile-out beats against six diffusion passes computed from the tile-in that
the same copy received, and the cycle rules of the links and of the
partition's reset. Sign-off's bench may not hold a monitor inside the design,
so ``link_monitor_probe.py`` builds the testbench with it in Verilator on a
copy of the RTL. The unpatched copy must pass every run of ``design.json``.
Each patch in ``tests/cases/link_monitor`` (survivors 18, 19 and 28 of the
top's mutant draw) must then make the workload or the short reset run fail
with a ``LINK FAIL`` line.

.. code-block:: sh

   make link-monitor
   python3 scripts/link_monitor_probe.py --build DIR [--all-runs] [--test "+test=workload"]...

It checks the RTL only, since the netlists reach the monitor in no simulation
of ours.

Power reports
-------------

Two scripts report where the power goes. They judge nothing, so they print
tables and no verdict, but they stop with an error on an input that they
cannot read.

- ``power_breakdown.py`` reads a level's sign-off power figures,
  ``power/instances.tsv``, sign-off's grouping of clock and sequential cells,
  the workload's activity and the routed netlist. It gives power by group and
  by unit, the register clock edges at which the data holds, each clock gate's
  enable duty and the registers behind it, and the clock tree by the unit that
  it feeds. Cells without a unit name go to the unit of most of the registers
  that they drive.
- ``sram_accesses.py`` builds the top testbench with ``sram_access_probe.sv``
  beside it, runs the workload on the RTL and counts every SRAM's reads and
  writes, and the partition pass accesses that the drained core depends on.

.. code-block:: sh

   make power-breakdown      # after both sign-off runs; tables in build/power
   make sram-accesses

Running from make
-----------------

``flow/netchecks.mk`` gives ``make scan-shift``, ``make passthrough`` and
``make clock-report``. They read the layouts already in ``build/`` and build
nothing upstream, so a missing netlist or database fails them.
``TOP_STAGE=3_place`` runs them on the placed top, whose netlist is then
written from ``3_place.odb`` into ``build/netchecks`` by the place and route
tool.

Results
-------

We ran each script on the RTL or on a netlist that we synthesized from it,
and on a bad input. The bad inputs are in ``tests/cases/scripts``. The
modified synthesized netlists stay in the build folder, because netlists are
not kept in the repository. The scan, pass-through and clock checks were then
run on the routed layouts of both levels and on the placed top. Their bad
netlists are written from the routed ones by
``tests/cases/scripts/netlist_faults.py``.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``xcheck.py``
     - RTL
     - PASS: no unknown control output, payload while valid, weight or status (seed 1)
   * - ``xcheck.py``
     - synthesized netlist, before payloads were judged only while valid
     - FAIL: ``axi_wdata`` unknown while ``axi_wvalid`` is low, ``ahb_hrdata`` outside read data phases; not run since
   * - ``xcheck.py``
     - ``xcheck_unreset_irq.sv``
     - FAIL: ``irq`` unknown
   * - ``passthrough_check.py``
     - synthesized netlist (132,963 cells)
     - PASS: 272 bits, two stages each
   * - ``passthrough_check.py``
     - bit 17 with one stage, bit 200 with three
     - FAIL on that bit
   * - ``passthrough_check.py``
     - ``passthrough_scan_good.v`` and ``passthrough_faults.v``
     - PASS, and FAIL on all four bits (reset, inversion, gating, fan-in)
   * - ``frame_cycles.py``
     - RTL, three frames
     - FAIL: first frame dropped, ``TILE_CYCLES`` 4,339
   * - ``frame_cycles.py``
     - ``frame_cycles_lambda.txt``
     - FAIL: depth differs from the model
   * - ``scan_shift.py``
     - ``scan_chains_good.v``
     - PASS: chains of 5 and 3
   * - ``scan_shift.py``
     - ``scan_chains_broken.v``
     - FAIL: chain 0 broken
   * - ``scan_shift.py``
     - synthesized netlist, not yet stitched
     - FAIL: none of the 24 chains shifts, as expected before stitching
   * - ``scan_shift.py``
     - routed partition, as the flow writes it and as written again with fill,
       decap and antenna cells
     - PASS: 3 chains of 805, all 2,415 scan flip-flops
   * - ``scan_shift.py``
     - routed top with the routed partition, and placed top
     - PASS: 32 chains, all 23,035 scan flip-flops, lengths below
   * - ``scan_shift.py``
     - routed partition, scan input of one flip-flop tied low (``--break-chain``)
     - FAIL: chain 1 broken
   * - ``scan_shift.py``
     - routed partition, one flip-flop taken out of its chain (``--skip-flop``)
     - FAIL: the chains hold 2,414 of 2,415 flip-flops (chain 1 of 804)
   * - ``passthrough_check.py``
     - routed top (127,096 cells) with the routed partition, placed top, and
       routed top written again with fill and antenna cells
     - PASS: 272 bits, two stages each, longest path 9 cells
   * - ``passthrough_check.py``
     - routed top, stage 2 of bit 17 made a buffer (``--bypass-stage 17``)
     - FAIL: bit 17 reaches ``pass_out[17]`` through one stage
   * - ``clock_report.py``
     - routed partition and top
     - PASS, figures below
   * - ``clock_report.py``
     - routed partition, ``--max-spread 0.05``
     - FAIL: 0.063 ns
   * - ``clock_report.py``
     - routed top, ``--sram-lead 0.55 0.8 --max-partition-offset 0.05``
     - FAIL: four SRAMs lead by 0.51 ns, ``u_part0`` and ``u_part1`` 0.087 ns late
   * - ``clock_report.py``
     - placed top, before the clock tree
     - FAIL: no tree, ``clk`` arrivals spread over 40 ns
   * - ``flat_timing.py``
     - routed top and partition (``6_final``) with the flow's nominal extraction, before the
       shift-mode constraints were mended
     - FAIL: shift setup at slow and the scan budgets in shift, see below
   * - ``flat_timing.py``
     - routed levels of commit c45b842 with sign-off's extraction at each corner, current
       constraints
     - PASS, figures below
   * - ``flat_timing.py``
     - the same sign-off outputs without the partition's fast SPEF
     - FAIL: missing ``dg_diffuse/parasitics/fast_1p32V_m40C.spef``, before any session
   * - ``flat_timing.py``
     - the top's netlist from the flow (``6_final.v``, no antenna diodes) with sign-off's SPEF
     - FAIL: 1,488 SPEF names not in the netlist in every session (first: net ``ahb_hsize[1]``
       has no pin ``ANTENNA_1:A``)
   * - ``flat_timing.py``
     - the top's slow SPEF with one net taken out
     - FAIL: one loaded driver without parasitics (``_33605_/Y``) in both slow sessions
   * - ``flat_timing.py``
     - the top's sign-off report with another checksum for its DEF
     - FAIL: ``build/dg_top/final.def`` has changed since the sign-off run of ``dg_top``
   * - ``flat_timing.py``
     - ``flat_timing_link_3p5.sdc`` (link inputs cut to 3.5 ns)
     - FAIL: 4.282 ns at ``u_part2`` at slow in both modes, near pair 2.953 ns. The scan
       budgets fail in shift too, because the file keeps the functional mode's 3.0 ns.
   * - ``flat_timing.py``
     - ``flat_timing_link_min_func.sdc`` and ``_shift.sdc`` (each mode's partition SDC with
       the link input minimum raised to 0.15 ns), given as ``--budgets
       'tests/cases/scripts/flat_timing_link_min_{mode}.sdc'``
     - FAIL: 0.123 ns at ``u_part1`` at fast in both modes

The sustained run on the RTL gave these figures. Frame 0 is dropped with
``DROP_GEOMETRY``, because the working copy of ``GEOMETRY`` is loaded two
cycles after the accepted ``vid_sof`` and the first pair is checked against
the copy's reset value of zero. This happens to the first frame after every
core reset.

.. list-table::
   :header-rows: 1

   * - Frame
     - Scene change
     - Tile phase (cycles)
     - Of 1.54 M
     - Of 1.917 M
     - ``TILE_CYCLES``
     - Depth against the model
   * - 1
     - yes
     - 1,501,676
     - 97.5%
     - 78.3%
     - 3,869
     - match
   * - 2
     - no
     - 1,518,653
     - 98.6%
     - 79.2%
     - 4,339
     - match

Both tile phases are within the plan. The longest residency rises to 4,339
cycles in frame 2, the first with D[prev] reads, which is over the 4,000-cycle
limit per tile. The SRAM models are functional with no timing, so these
figures are cycle counts only.

Flat timing of the release 1.3 build (run 17, ``make signoff`` in a clean
clone of the release commit), with sign-off's extraction of each level at each
corner, gave these figures. Every slack and every partition budget was met in
both modes at both corners, with every loaded driver annotated and every SPEF
name linked. Each level's worst flat slack stands beside that level's
sign-off figure from the same run. All figures are in ns.

.. list-table::
   :header-rows: 1

   * - Slack
     - Flat, ``dg_top``
     - Sign-off, ``dg_top``
     - Flat, ``dg_diffuse``
     - Sign-off, ``dg_diffuse``
   * - setup, func, slow
     - 0.641
     - 0.642
     - 1.098
     - 1.098
   * - setup, func, fast
     - 3.025
     - 3.009
     - 5.474
     - 2.669
   * - setup, shift, slow
     - 5.223
     - 5.223
     - 28.968
     - 4.154
   * - setup, shift, fast
     - 7.522
     - 7.522
     - 30.737
     - 6.875
   * - hold, func, slow
     - 0.140
     - 0.182
     - 0.202
     - 0.202
   * - hold, func, fast
     - 0.075
     - 0.075
     - 0.046
     - 0.046
   * - hold, shift, slow
     - 0.140
     - 0.182
     - 0.345
     - 0.207
   * - hold, shift, fast
     - 0.075
     - 0.075
     - 0.082
     - 0.067

Sign-off's figures are its worst setup and hold slack of each mode and
corner, which count recovery, removal and output checks too. Where both runs
bind on the same path, flat and sign-off agree to 1 ps. Where the partition's
flat slack is larger, its sign-off binds at a port, against a budget or the
reset's 8.7 ns bound, while flat timing reads the top's real arrivals. The
top's flat hold at slow binds on an input port (``vid_data[45]`` into
``u_video_in``), whose delay counts from the SDC's mean clock arrival. Flat
timing counts the partitions' registers into that mean (2.289 against
2.333 ns at slow), which moves the port paths. Up to release 1.3 the mean also
counted the SRAMs' clock pins (6 at the top, 2 in each copy), which the script
meant to leave out, since the timer gives them no macro property; they moved
the means by under 1 ps. From release 1.4 the script leaves them out by their
memory property. The partition's flat hold at fast binds inside
``u_part3``, on a write into a tile-buffer SRAM (0.046 ns in both runs). In release 1.0
the top's functional setup at slow read 1.099 ns flat against 1.324 ns in
sign-off, because the partition's slow view, written from the flow's nominal
extraction, gave the clock-to-``scan_out`` arc 0.225 ns short. The views are
now written from sign-off's extraction, and the comparison of every arc is in
the release 1.1 and 1.2 records. The use of each partition budget at each copy and
corner is in the plan (section Partition port budgets).

On those earlier layouts, the flow's single nominal extraction read at both
corners gave a functional setup slack of 1.120 ns, and a hold slack of
0.057 ns, against 0.997 and 0.073 ns with sign-off's extraction at each
corner. The flat run has read sign-off's extraction since then.

The first flat run, on the layouts of commit fbca669 with the flow's nominal
extraction, failed in shift mode on two counts. 25
recovery checks missed by up to 0.444 ns: ``rst_n`` reaches the top's
registers through the test-mode bypass of the core reset synchronizer
(``u_core_reset.u_bypass``) and about 20 buffers, 8.83 ns against a bound of
8.7 ns, which the constraints had set for every mode. The bound is now the
mode's own core period, since the tester drives the reset at the shift
period. The partitions' scan ports are driven from the top's ``scan_in`` pins,
which have 8.0 ns outside the chip, and drive lockup latches whose outputs go
to the ``scan_out`` pins, so both exceeded the partition's 3.0 ns budget by 6
to 8 ns. The partition's shift mode now gives its scan ports 12 ns in and
14 ns out of the 40 ns period.


The routed top linked with the routed partition gave these chain lengths in
the scan shift run. Every chain is within the 1,000 limit. The placed top gave
the same lengths.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flip-flops each
   * - 0 to 11
     - ``clk``
     - through ``u_part0`` to ``u_part3``, three chains each, out through a lockup latch
     - 805
   * - 12 to 29
     - ``clk``
     - top
     - 700 or 701
   * - 30
     - ``clk``
     - top
     - 682
   * - 31
     - ``hclk``
     - top
     - 90

The clock report on the routed databases gave these figures. Arrivals are in
ns, late at slow and early at fast.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Corner
     - Registers
     - Minimum
     - Mean
     - Maximum
     - Skew
   * - ``dg_diffuse``
     - ``clk``
     - slow
     - 2,415
     - 1.198
     - 1.236
     - 1.261
     - 0.063
   * - ``dg_diffuse``
     - ``clk``
     - fast
     - 2,415
     - 0.482
     - 0.495
     - 0.501
     - 0.019
   * - ``dg_top``
     - ``clk``
     - slow
     - 13,285
     - 2.016
     - 2.185
     - 2.340
     - 0.324
   * - ``dg_top``
     - ``clk``
     - fast
     - 13,285
     - 0.784
     - 0.852
     - 0.898
     - 0.114
   * - ``dg_top``
     - ``hclk``
     - slow
     - 90
     - 0.511
     - 0.514
     - 0.517
     - 0.006
   * - ``dg_top``
     - ``hclk``
     - fast
     - 90
     - 0.196
     - 0.198
     - 0.200
     - 0.004

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dg_diffuse``
     - ``dg_top``
     - Target
   * - utilization of the free core
     - 0.399
     - 0.492
     -
   * - utilization of the strip
     -
     - 0.658
     -
   * - SRAM lead at slow
     - 0.611
     - 0.512 to 0.670
     - 0.4 to 0.8 ns
   * - partition arrival against the top's mean, at slow
     -
     - -0.032 (``u_part2``, ``u_part3``) to +0.087 (``u_part0``, ``u_part1``)
     - within 0.35 ns

Every target is met. The top's register spread at slow, 0.324 ns, is close
to its 0.35 ns bound. The partition arrival at the top rests on the
partition's abstract timing view, so it is an estimate.

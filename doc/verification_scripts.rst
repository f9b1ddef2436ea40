Verification scripts
====================

The sign-off command covers the testbench, equivalence, timing and layout. Four
checks that it does not make are kept as short scripts in ``scripts/``. Each
one builds in its own folder under ``/var/cache/dg_build/scripts``, prints a
last line that starts with its name and PASS or FAIL, and exits non-zero on a
failure. A check that cannot run (a missing file, a netlist line that cannot
be read, a failed build, a time-out) fails.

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
     - 6 s for a small netlist, 2 minutes for the flat top

Four-state reset run
--------------------

``xcheck.py`` runs ``dg_top`` from reset in the four-state simulator with its
own testbench (``scripts/xcheck_tb.sv``). The simulator command comes from
``FOUR_STATE_SIM``, which the tool settings in ``tools/`` give. Both clocks run (``clk`` at 8.7 ns, ``hclk`` at
20 ns) and every input is held at a defined idle value. Both resets fall from
unknown just after time 0, so that every asynchronous reset sees an edge, and
are held for their minimum length from the interface specification (section
Resets), 8 ``clk`` and 4 ``hclk`` cycles.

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

   python3 scripts/xcheck.py                       # RTL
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

.. code-block:: sh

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
it is at most 1,000. An inverted copy is accepted and marked.

.. code-block:: sh

   python3 scripts/scan_shift.py NETLIST.v --top dg_top                # chains scan_in[k] to scan_out[k]
   python3 scripts/scan_shift.py NETLIST.v --chain scan_in[3]:scan_out[3]

It does not check capture, the order of flip-flops within a chain, or that
every flip-flop is on a chain. The stitching script's own report covers the
count of flops per chain.

Results
-------

We ran each script on the RTL or on a netlist that we synthesized from it,
and on a bad input. The bad inputs are in ``tests/cases/scripts``. The
modified synthesized netlists stay in the build folder, because netlists are
not kept in the repository.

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

# Dumbleyung-DG

Dumbleyung-DG is the 2D-to-3D depth generator of a 3D TV and signage processor,
in IHP SG13G2 at 115 MHz. It turns the 1080p60 RGB stream from the scaler into
one 10-bit depth map per frame: a prior blended from sky, ground and wall
templates by frame statistics, local cues, 18 passes of edge-aware diffusion in
four copies of a hardened partition, and a first-order temporal filter. The top
level is `dg_top`; the partition is `dg_diffuse`, placed four times.

![Routed top level](runs/dg_top_route.png)

**Status: release 1.4, signed off.** Release 1.4 is commit 7c2e046, an ECO on
release 1.3 (commit 00df99c): the `DEPTH_LIMITS` register bounds the depth written to plane D,
and `ID` reads 0x44470101 (plan, section Depth limits; release record
`runs/2026-12-25-release-1.4.rst`). Release 1.3's RTL, testbench, vectors, constraints and flow
are unchanged, and `make` rebuilds its databases byte for byte. The change to the RTL, model,
testbench and specification is the patch `eco/depth_limits.patch`, applied to a copy of the
tree, and `eco/depth_limits.tcl` makes it on the routed top: 629 cells added (60 flip-flops and
64 buffers among them), none moved, resized or removed. The partition is release 1.3's.
In the release run (run 19, a clean clone with an empty build folder; the two levels were
built at commit cb1d08f, whose inputs to their stages are 7c2e046's, and `make signoff` then
ran at 7c2e046 and found them up to date) `make signoff` exited 0:

- `dg_diffuse`: SIGNOFF PASS, 30 checks, and SIGNOFF PASS with `signoff run --release`.
- `dg_top` (release 1.3): SIGNOFF PASS, 31 checks.
- `dg_top_eco` (the changed top, `signoff/dg_top_eco.toml`, with the top's locked limits, a
  frozen table whose start is release 1.3's top, and goals on power, cells added and cells
  moved): SIGNOFF PASS, 32 checks, and SIGNOFF PASS with `signoff run --release` on the same
  layouts (run 18, whose DEF is run 19's byte for byte).
- Every own check on the changed top passed, and `make` wrote and read back the hand-off set
  from it.

`signoff/pending` is empty. The clean run was made in two parts rather than one; the
testbench still simulates about 26% more instructions than release 1.2; and a host write in
the same cycle as a frame's acceptance or the tile-phase start is specified but not tested
cycle by cycle (release record, What is missed).

**RTL freeze.** The RTL was frozen at commit 47e3b9f. One change followed,
commit ded4fd2, which makes both histograms drop a sample held in the cycle
that starts a clear. The testbench run `drops` fails without it. Release 1.3
adds clock gates and the row window's storage change for power (plan,
section Power), and a flow step that moves each clock port's root buffer
beside its port. The outline
that 52% partition utilization and the floorplan give is held as the
specification's goal at both levels, and the release keeps it:

| Level | Width | Height | Area |
|---|---|---|---|
| `dg_top` (die) | 3,115.2 um | 2,396.52 um | 7.466 mm2 (1.300 : 1) |
| `dg_diffuse` (each of four) | 1,358.4 um | 801.36 um | 1.089 mm2 |

## Targets and results

Each figure comes from the release run of release 1.4 (run 19) and names the check or script
that gave it; the top's figures are those of the changed top (`dg_top_eco`), with release
1.3's in parentheses where they differ (the run table is `runs/README.rst`).

| Target | Required | Measured | From |
|---|---|---|---|
| Power, typical corner, bench workload | at most 105.2 mW | 87.1 mW (87.0; partition 14.8 mW, counted four times) | sign-off power |
| Core clock 8.7 ns, setup at slow (1.08 V, 125 C), both modes, 5% OCV | met | partition +1.098 ns; top +0.576 ns (+0.642) | sign-off slack |
| Hold at slow and fast, both modes | met | partition +0.046 ns; top +0.075 ns | sign-off slack |
| Flat timing of both levels at sign-off's extraction, both modes and corners, partition budgets at all four placements | met | setup +0.575 ns (func), +5.227 ns (shift); hold +0.046 ns; link inputs 4.565 of 5.5 ns (`u_part3`); views within 1 ps optimistic and 3 ps pessimistic of flat (bound 10 ps) | `make eco-flat-timing` |
| Partition cells | about 16,000 | 16,573 synthesized (16,000 without buffers and ties), four lanes | sign-off size |
| Top cells | about 15,000 | 41,631 synthesized (40,227 without buffers and ties; release 1.3 41,288 and 39,880); the plan gives the size by unit | sign-off size |
| ECO cells | at most 1,120 added (twice the plan's 560), none moved | 629 added (565 and 64 buffers), 0 moved, resized or removed; 1,157 nets rerouted | sign-off frozen, goals |
| Partition utilization | 52% at sizing | 52.5% of the core at synthesis, outline held | `scripts/check_floorplan.py` |
| Outline | 1.3 : 1, held since the RTL freeze | 3,115.2 x 2,396.52 um (1.300 : 1) | sign-off goals |
| Tile residency, bench workload | at most 4,000 cycles | 3,950 | testbench run `workload` |
| Tile residency, two 1080p frames | at most 4,000 cycles | 3,914 and 3,971 | `make eco-rtl-checks` |
| Tile phase per frame | 1.54 M of 1.917 M cycles | 1.519 M and 1.525 M | `make eco-rtl-checks` |
| Depth maps against the model | bit-exact | bit-exact in every testbench run (the limits run included) and both 1080p frames | testbench, `make eco-rtl-checks` |
| Coverage, lines and branches | 90% | partition 97.7% and 94.1%; top 99.3% and 98.3% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 28 and 16; top 28 and 16 | sign-off mutants |
| Four-state reset run | no unknown control output | passes on the changed copy, both orders of release | `make eco-rtl-checks` |
| Pass-through register stages | exactly two on all 272 bits | two on every bit of the changed top | `make eco-netchecks` |
| Scan chains | at most 1,000 flops, every chain shifts | 32 top chains of at most 808 flops (the new flops in chain 19, 760), 3 partition chains | `make eco-netchecks` |
| Clock skew at the registers, SRAM branch lead | within 0.35 ns; 0.4 to 0.8 ns | partition 0.080 ns, 0.61 ns; top 0.224 ns (0.209), 0.58 to 0.66 ns | `make eco-netchecks` |
| Static IR drop | 1.5% per level | partition 0.03%; top 0.11% | sign-off ir |
| DRC and LVS | clean | partition and changed top clean (no violation, LVS matched) | sign-off drc, lvs |
| Antennas across the partition edge | no marker | none in 31 rules on the changed top | `make eco-netchecks` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `rtl/dg_pkg.sv` |
| `tb/` | self-checking top-level testbench (twelve runs) of release 1.3 |
| `eco/` | release 1.4: the change to the RTL, model, testbench and specification as a patch, and the ECO scripts on the routed top |
| `model/` | frame-level reference model and the generator of the testbench vectors |
| `tests/` | vectors in `tests/cases/`, unit testbenches in `tests/units/` and `tests/partition/` |
| `constraints/` | SDC by level and mode (`func`, `shift`, the flow's and the partition's views) |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and the floorplan script |
| `tools/` | synthesis, place and route, simulation and equivalence tool settings (see `tools/README.rst`) |
| `scripts/` | the project's own checks: flat timing, four-state reset run, pass-through stages, sustained frames, scan shift, clock trees, strict antenna run, partition link monitor, floorplan, unit tests; the power reports; the hand-off collection |
| `signoff/` | sign-off configurations, `dg_top_eco.toml` for the top after the release 1.4 ECO; the limits files are the specification's and are not edited |
| `doc/` | plan, interface specification, design review, integration notes, floorplan and pin order (with generated pin tables and a floorplan picture), verification notes |
| `runs/` | run table, run records and layout pictures |

## Use

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts with the IHP SG13G2 PDK, Verilator, Python 3 with numpy
and pytest, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vectors up to date, the release 1.4 patch applied with its model tests and vectors, unit testbenches, sign-off of design, testbench, mutants and coverage at both levels, partition through placement with its floorplan check and equivalence proof, early constraint checks at both levels, pin tables up to date |
| `make` | both levels to GDS and through sign-off, the release 1.4 ECO on the top and its sign-off, and the hand-off views of the partition and the changed top in `build/handoff` (`make handoff`) |
| `make signoff` | both levels of release 1.3 to GDS and the whole sign-off of each, then the release 1.4 ECO on the routed top, its whole sign-off and the project's own checks on the changed top |
| `make eco-final`, `make eco-signoff`, `make eco-own-checks` | the ECO alone: the patch in `eco/` applied to a copy of the tree and synthesized, `eco/depth_limits.tcl` on the routed release 1.3 top, routing, views and GDS; its sign-off (`signoff/dg_top_eco.toml`); flat timing, scan flush, pass-through, clock report, strict antenna run, four-state reset, 1080p frames and link monitor on the changed top |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make diffuse-final`, `make top-final` | a level to GDS (also `-place`, `-cts`, `-grt`, `-route`, `-views`, `-check`) |
| `make eco-flat-timing` | flat timing of both routed levels of release 1.3 (`make own-checks` runs all the own checks there) |
| `make scan-shift`, `make passthrough`, `make clock-report` | scan flush, pass-through stages and clock trees on the routed levels |
| `make antenna-strict` | the kit's antenna rules over the merged top GDS, with diode credit only from a diode on the net itself; it stands in for the part of sign-off's antenna check that does not see nets across a partition's edge |
| `make check-pin-tables` | the committed pin tables in `doc/` against the floorplan script's output |
| `make xcheck`, `make frame-cycles` | four-state reset run; two full 1080p frames against the model |
| `make link-monitor` | the partition link monitor on the RTL in every testbench run, and on three patched copies that it must catch |
| `make power-breakdown`, `make sram-accesses` | power of each level by group, unit, held clock edges, gate and clock buffer, from its sign-off run; every SRAM's accesses in the workload run |
| `make model`, `make cases` | reference-model tests; regenerate the testbench vectors |

`build/` holds every result and is not committed.

# Dumbleyung-DG

Dumbleyung-DG is the 2D-to-3D depth generator of a 3D TV and signage processor,
in IHP SG13G2 at 115 MHz. It turns the 1080p60 RGB stream from the scaler into
one 10-bit depth map per frame: a prior blended from sky, ground and wall
templates by frame statistics, local cues, 18 passes of edge-aware diffusion in
four copies of a hardened partition, and a first-order temporal filter. The top
level is `dg_top`; the partition is `dg_diffuse`, placed four times.

![Routed top level](runs/dg_top_route.png)

**Status: release 2.1, signed off at both grades.** Release 2.1 is commit e5e315a. It mends a
read-after-write hazard on the frame-buffer port: the tile phase now starts only when every
luma write burst has its write response, because AXI orders no read against an earlier write and
a fabric that answered luma writes late gave the depth map old luma (release record
`runs/2026-12-25-release-2.1.rst`). The change is in the top alone, and both levels were laid
out again from RTL. One layout of each level is signed off at two speed grades: the
specification's 115 MHz (8.7 ns) and a 125 MHz grade (8.0 ns, `signoff/dg_top_125.toml` and
`signoff/dg_diffuse_125.toml`, whose limits differ only in the functional core clock). The flow
closes at 8.0 ns. The plan's clocking section gives the grade's budgets, and the design review
its cases G1 to G5.

In the release run (run 23: a clean clone of commit e5e315a with an empty build folder, one
uninterrupted `make signoff`, then `make`) every sign-off ran with `--release`:

- `dg_diffuse` and `dg_diffuse_125`: SIGNOFF PASS, 30 checks each.
- `dg_top` and `dg_top_125`: SIGNOFF PASS, 31 checks each, on the same layouts.
- Every own check passed at both grades: flat timing at 8.7 and 8.0 ns, scan flush, the two
  pass-through stages, the clock report, the four-state reset run in both orders, the two
  1080p frames at both read latencies, the link monitor and the strict antenna run. `make`
  wrote the hand-off set of both grades and read it back (HANDOFF PASS, 30 files).

`tb/pending` holds only its locked row, and no item was open. Neither level has metal fill or
a density check. The locked testbench has no run with late write responses, which a unit
testbench covers (release record, What is missed).

Release 2.0 (commit c4cd541) is rebuilt with `make signoff` in a clean clone of that commit,
and release 1.4 (commit 7c2e046, an ECO on release 1.3) in a clean clone of its own; from
release 2.0 on `make` runs no ECO.

**RTL freeze.** The RTL was frozen at commit 47e3b9f. Changes since: the histograms' clear
(commit ded4fd2), release 1.3's clock gates and row window storage, release 1.4's depth limits,
release 2.0's two writer changes (the blend base without the row compare, eight rows of the
previous depth map) and release 2.1's wait for the luma write responses. The outline that 52% partition utilization
and the floorplan gave at the freeze is held as the specification's goal at both levels; the floorplan
script states it in um:

| Level | Width | Height | Area |
|---|---|---|---|
| `dg_top` (die) | 3,115.2 um | 2,396.52 um | 7.466 mm2 (1.300 : 1) |
| `dg_diffuse` (each of four) | 1,358.4 um | 801.36 um | 1.089 mm2 |

## Targets and results

Each figure comes from the release run of release 2.1 (run 23) and names the check or script
that gave it. Where the grade changes a figure, it is given as 115 MHz / 125 MHz (the run
table is `runs/README.rst`).

| Target | Required | Measured | From |
|---|---|---|---|
| Power, typical corner, bench workload | at most 105.2 mW (115 MHz), 114.4 mW (125 MHz) | partition 14.55 / 15.77 mW; top, partitions included, 86.67 / 93.94 mW | sign-off power |
| Setup at slow (1.08 V, 125 C), both modes, 5% OCV | met at 8.7 and 8.0 ns | partition +1.544 / +0.844 ns; top +1.532 / +0.832 ns | sign-off slack |
| Hold at slow and fast, both modes | met | partition +0.054 ns; top +0.068 ns (both grades) | sign-off slack |
| Flat timing of both levels at sign-off's extraction, both modes and corners, partition budgets at all four placements | met at both grades | setup +1.531 / +0.831 ns (func), +3.016 ns (shift); hold +0.061 ns; far link inputs 3.462 of 5.5 ns (`u_part2`) | `make flat-timing`, `make flat-timing-125` |
| Partition cells | about 16,000 | 16,628 synthesized, four lanes | sign-off size |
| Top cells | about 15,000 | 43,240 synthesized; the plan gives the size by unit | sign-off size |
| Outline | 1.3 : 1, held since the RTL freeze | 3,115.2 x 2,396.52 um (1.300 : 1) | sign-off goals |
| Tile residency, bench workload | at most 4,000 cycles | 3,888 | testbench run `workload` |
| Tile residency, two 1080p frames | at most 4,000 cycles | 3,914 and 3,914 (read latency 20 to 64 cycles); 3,923 and 3,923 (22 to 70 cycles, the same time at 125 MHz) | `make frame-cycles` |
| Tile phase per frame | 1.54 M of 1.917 M cycles | 1.519 M and 1.518 M | `make frame-cycles` |
| Depth maps against the model | bit-exact | bit-exact in every testbench run and both 1080p frames; with luma write responses 700 to 6,000 cycles late, equal to a prompt fabric's | testbench, `make frame-cycles`, unit testbench `dg_luma_order_tb` |
| Coverage, lines and branches | 90% | partition 97.7% and 94.1%; top 99.3% and 98.2% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 28 and 16; top 28 and 15 | sign-off mutants |
| Four-state reset run | no unknown control output | passes, both orders of release | `make xcheck` |
| Pass-through register stages | exactly two on all 272 bits | two on every bit | `make passthrough` |
| Scan chains | at most 1,000 flops, every chain shifts | 32 top chains and 3 partition chains of at most 808 flops | `make scan-shift` |
| Clock skew at the registers, SRAM branch lead | within 0.35 ns; 0.4 to 0.8 ns | partition 0.118 ns, 0.63 ns; top 0.161 ns, 0.60 to 0.67 ns | `make clock-report` |
| Static IR drop | 1.5% per level | partition 0.027% / 0.030%; top 0.124% / 0.135% | sign-off ir |
| DRC and LVS | clean | both levels clean at both grades (no violation, LVS matched) | sign-off drc, lvs |
| Antennas across the partition edge | no marker | none in 31 rules | `make antenna-strict` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `rtl/dg_pkg.sv` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | frame-level reference model and the generator of the testbench vectors |
| `tests/` | vectors in `tests/cases/`, unit testbenches in `tests/units/` and `tests/partition/` |
| `constraints/` | SDC by level and mode (`func` at 115 MHz, `func_125` at 125 MHz, `shift`, the flow's and the views') |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and the floorplan script |
| `tools/` | synthesis, place and route, simulation and equivalence tool settings (see `tools/README.rst`) |
| `scripts/` | the project's own checks: flat timing, four-state reset run, pass-through stages, sustained frames, scan shift, clock trees, strict antenna run, partition link monitor, floorplan, unit tests; the power reports; the hand-off collection |
| `signoff/` | sign-off configurations, `NAME.toml` at 115 MHz and `NAME_125.toml` at 125 MHz with their shared `NAME.common.toml`; the limits files are the specification's and are not edited |
| `doc/` | plan, interface specification, design review, integration notes, floorplan and pin order (with generated pin tables and a floorplan picture), verification notes |
| `runs/` | run table, run records and layout pictures |

## Use

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts with the IHP SG13G2 PDK, Verilator, Python 3 with numpy
and pytest, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vectors up to date, unit testbenches, sign-off of design, testbench, mutants and coverage at both levels, partition through placement with its floorplan check and equivalence proof, early constraint checks at both levels, pin tables up to date |
| `make` | both levels to GDS and through sign-off at both grades, and the hand-off views of both levels in `build/handoff` (`make handoff`) |
| `make signoff` | both levels to GDS, the whole sign-off of each at both grades with the release bars, and the project's own checks |
| `make function` | `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make diffuse-final`, `make top-final` | a level to GDS (also `-place`, `-cts`, `-grt`, `-route`, `-closure`, `-views`, `-check`, `-signoff-115`, `-signoff-125`) |
| `make flat-timing`, `make flat-timing-125` | flat timing of both routed levels at each grade (`make own-checks` runs all the own checks) |
| `make scan-shift`, `make passthrough`, `make clock-report` | scan flush, pass-through stages and clock trees on the routed levels |
| `make antenna-strict` | the kit's antenna rules over the merged top GDS, with diode credit only from a diode on the net itself; it stands in for the part of sign-off's antenna check that does not see nets across a partition's edge |
| `make check-pin-tables` | the committed pin tables in `doc/` against the floorplan script's output |
| `make xcheck`, `make frame-cycles` | four-state reset run; two full 1080p frames against the model, at the bench's read latency and at the same latency in time at 125 MHz |
| `make link-monitor` | the partition link monitor on the RTL in every testbench run, and on three patched copies that it must catch |
| `make power-breakdown`, `make sram-accesses` | power of each level by group, unit, held clock edges, gate and clock buffer, from its sign-off run; every SRAM's accesses in the workload run |
| `make model`, `make cases` | reference-model tests; regenerate the testbench vectors |

`build/` holds every result and is not committed.

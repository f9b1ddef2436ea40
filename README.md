# Dumbleyung-DG

Dumbleyung-DG is the 2D-to-3D depth generator of a 3D TV and signage processor,
in IHP SG13G2 at 115 MHz. It turns the 1080p60 RGB stream from the scaler into
one 10-bit depth map per frame: a prior blended from sky, ground and wall
templates by frame statistics, local cues, 18 passes of edge-aware diffusion in
four copies of a hardened partition, and a first-order temporal filter. The top
level is `dg_top`; the partition is `dg_diffuse`, placed four times.

![Placed top level](runs/dg_top_place.png)

**Status: not signed off.** The partition `dg_diffuse` reaches GDS and its
whole sign-off run gives SIGNOFF PASS on commit 47e3b9f
(`runs/2026-12-23-partition-signoff.rst`). The top went through clock tree,
routing and GDS once, but its layout is not clean (global-route overflow and
2,285 router markers beside the bus channel, `runs/2026-12-23-top-to-gds.rst`),
and flat timing of both levels is not done. Open items stand in
`signoff/pending`.

## Targets and results

Figures come from the commit that holds this README; each names the run or
report that gave it (the run table is `runs/README.rst`).

| Target | Required | Measured | From |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 8.7 ns | placed setup slack +0.772 ns (partition), +0.295 ns (top), ideal clocks | `runs/README.rst`, placement run 8 |
| Routed setup and hold, both modes, slow and fast, 5% OCV | met | partition: setup +1.114 ns, hold +0.059 ns (sign-off PASS); top, first route: setup -3.044 ns at 31 endpoints, hold +0.283 ns | `runs/2026-12-23-partition-signoff.rst`, `runs/2026-12-23-top-to-gds.rst` |
| Partition cells | about 16,000 (at most 48,000) | 15,797 synthesized, four lanes | flow synthesis, run 8 |
| Top cells | about 15,000 (at most 45,000) | 42,688 synthesized | flow synthesis, run 10 |
| Partition utilization | 52% | 51.4% of the core at synthesis | `scripts/check_floorplan.py` |
| Outline | 1.3 : 1 | 3,148.8 x 2,426.8 um (1.298 : 1) | `flow/floorplan.py`, run 8 |
| Tile residency, bench workload (128 x 96 pairs, latency 20 to 64) | at most 4,000 cycles | 3,950 | testbench run `workload` (`FIGURE tile_cycles`) |
| Tile residency, two 1080p frames | at most 4,000 cycles | 3,914 and 3,971 | `scripts/frame_cycles.py --frames 2` |
| Tile phase per frame | 1.54 M of 1.917 M cycles | 1.519 M and 1.525 M | `scripts/frame_cycles.py --frames 2` |
| Depth maps against the model | bit-exact | bit-exact in every testbench run and both 1080p frames | testbench, `scripts/frame_cycles.py` |
| Testbench on RTL | every run passes | 12 of 12 | `make function` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 25 of 30 **(missed)** and 17 of 20; partition 27 of 30 and 17 of 20 | `make function` |
| Four-state reset run | no unknown control output | passes on RTL | `scripts/xcheck.py` |
| Pass-through register stages | exactly two on all 272 bits | two on every bit of a synthesized netlist; routed top not yet | `scripts/passthrough_check.py` |
| Equivalence, placed partition netlist against RTL | proved | proved | `make diffuse-equivalence` |
| Static IR drop | 1.5% per level | partition: passes (sign-off ir); top: not run yet | `runs/2026-12-23-partition-signoff.rst` |
| DRC and LVS | clean | partition: clean (sign-off drc, lvs); top: not run yet | `runs/2026-12-23-partition-signoff.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; sizes in `rtl/dg_pkg.sv` |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | frame-level reference model and the generator of the testbench vectors |
| `tests/` | vectors in `tests/cases/`, unit testbenches in `tests/units/` and `tests/partition/` |
| `constraints/` | SDC by level and mode (`func`, `shift`, the flow's and the partition's views) |
| `flow/` | OpenROAD-flow-scripts configurations, hooks and the floorplan script |
| `tools/` | synthesis, place and route, simulation and equivalence tool settings (see `tools/README.rst`) |
| `scripts/` | the project's own checks: four-state reset run, pass-through stages, sustained frames, scan shift, floorplan, unit tests |
| `signoff/` | sign-off configurations; the limits files are the specification's and are not edited |
| `doc/` | plan, interface specification, design review, integration notes, verification notes |
| `runs/` | run table, run records and layout pictures |

## Use

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD-flow-scripts with the IHP SG13G2 PDK, Verilator, Python 3 with numpy
and pytest, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, vectors up to date, sign-off of design and testbench at both levels, partition through placement with its floorplan check and equivalence proof, early constraint checks at both levels |
| `make model` | reference-model tests |
| `make cases` | regenerate the testbench vectors from the model |
| `make function` | `signoff run --only lock,design,bench` at both levels |
| `make diffuse-place`, `make top-place` | a level through global and detailed placement |
| `python3 scripts/unit_tests.py` | every unit testbench |
| `python3 scripts/xcheck.py` | four-state reset run of the top |
| `python3 scripts/frame_cycles.py --frames 2` | two full 1080p frames, frame cycles against the model |

`build/` holds every result and is not committed.

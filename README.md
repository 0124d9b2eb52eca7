# Match engine

The match engine is the global-matching softmax stage of an optical-flow
accelerator. For each query position of one frame it takes a softmax over the
similarity to every key position of the next frame and returns the expected
displacement as a flow vector. Eight identical matching tiles (`match_tile`)
sit under a top level (`match_engine`) with the stream and APB interfaces,
two ping-pong key banks (four `fakeram7_256x256`), the state buffer (two
`fakeram_256x128`), the broadcast feeders, the sequencer and the finisher. The
target is ASAP7 at 900 MHz (1.111 ns) at the SS corner, with full scan and
clock gating. `LANES` is 1, so a group holds 8 queries.

![Routed top level (M4 to M7): tile groups west and east with their mouth channels, the key-read channel and feeders in the center column](doc/images/match_engine_routed.png)

The placed floorplan, with the SRAMs and the keep-out in front of the west
mouth, is in doc/images/match_engine_placed.png; the routed tile is in
doc/images/match_tile_routed.png.

## Status

Not signed off. Both levels have been through the whole flow to a GDS, and
the RTL is frozen at commit bd4a0af.

- `match_tile` gives SIGNOFF PASS (run S02, flow scripts of commit f06f19c).
- `match_engine` is routed with no DRC marker. Its full sign-off run (S03,
  commit 41227cb with the top's clock nets renamed, see the run record)
  passes 25 groups, drc, lvs, grid, ir, rtl and levels among them, and fails
  on setup (-12.1 ps) and hold (-8.7 ps), on pin slew at 33 pins, and on two
  configuration gaps (structure, crossings) that pass since commit 1e971ff
  (run S04). Its flat timing misses setup at input
  ports and hold at 24 endpoints, and the compute clock's skew across the
  tiles and the top is 157 to 180 ps against 100 ps.

The following table compares the targets with the measured results. Runs are
described in runs/README.rst and runs/p09_first_full_pass.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 26 groups (setup +18.5 ps, hold +1.3 ps) | S02, f06f19c |
| Top sign-off | SIGNOFF PASS | not signed off: see signoff/pending | S03, 41227cb |
| Top setup, sign-off | slack at least 0 | -12.1 ps at SS, 24 of 12,666 endpoints | S03, 41227cb |
| Top hold, sign-off | slack at least 0 | -8.7 ps at FF, 26 endpoints | S03 |
| Top clock-pin slew | 320 ps | 377 ps, 33 pins (broadcast feeders) | S03 |
| Flat timing, SS setup | slack at least 0 | -37.4 ps, 270 endpoints (input port paths); broadcast +290.7, stall +186.7, tile +18.5 | own check, 1e971ff |
| Flat timing, FF hold | slack at least 0 | -8.7 ps, 24 endpoints; broadcast +17.4, stall +148.4, tile +1.7 | own check, 1e971ff |
| Compute-clock skew, flat | 100 ps | SS 157 ps early, 180 ps late; FF 105 and 121 ps | own check, 1e971ff |
| SLVT share | at most 35% | 0% at both levels | own check, 1e971ff |
| Tile utilization, placed | 58% | 58.1% (61.3% after routing) | P09, f06f19c |
| Tile outline | about 1:2 | 53.4 x 104.8 um | P09 |
| Top outline | about 2:1 | 453.6 x 226.8 um | P10, bd4a0af |
| Channels between tiles | at most 12 um | 11.88 um widest | P13 |
| Keep-out, 30 x 30 um | no cells, no M1 to M5 shapes | none in the database or the GDS | P13 |
| Top global route | no overflow | 0 overflow (M4 to M7 derated 0.10) | P12, 41227cb |
| DRC after routing | 0 | tile 0, top 0 router markers | P09, P13 |
| Scan shift through every chain | every chain shifts | tile 4 of 4, top 37 of 37 (32 through the tiles) | own check, 1e971ff |
| Control outputs known after reset | no X or Z | passes, 1,101 samples | own check, 1e971ff |
| Throughput `pairs_per_cycle` | at least 6.68 | 7.91 (bench `workload`) | S02, S03 |
| Coverage, lines and branches | at least 90% | passes at both levels | S02, S03 |
| Mutants | 26 of 30 and 14 of 20 caught | pass at both levels | S02, S03 |
| Tile cells | about 27,000 | 21,863 synthesized, 24,140 routed | P09 |
| Top's own cells | 24,000 (corrected from 14,000) | 23,529 synthesized | P10 |

## What is open

- `make signoff` has not yet run end to end from a clean checkout. Its
  stages, views, sign-off runs and checks were each run through their own
  targets in one build folder, and the routed top of P13 was made with the
  clock nets named as the driving buffers and then renamed by a one-time
  script, which the committed `flow/top_clock.tcl` no longer needs (run
  record, section 6).
- Top sign-off misses (signoff/pending): setup and hold by up to 12 ps,
  clock-pin slew at 33 broadcast feeder pins, and the rows that the run lists.
  They call for an ECO on the routed top.
- Compute-clock skew: the tiles' flops arrive 55 to 90 ps after the top's
  registers' mean at SS once routed, and the east group 35 ps after the west,
  although the tree was matched within 6 ps on placement estimates.
- Five mutant survivors at the top and three at the tile, each read as
  changing no output (runs/b01_bench_bringup.rst); the proofs did not finish.
- `case1_43x24` runs in the bench, but a frame of the full 14,080 positions is
  only started and aborted, not run through.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | bit-exact Python model, case generator and its tests |
| `tests/cases/` | test cases generated by `model/make_cases.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, views and own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | table of runs, their records and the sign-off figures |

## Tools

The flow uses Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3 with numpy and pytest, as installed on the ASAP7 design
machine, and reads the ASAP7 platform files of OpenROAD-flow-scripts in
place. Sign-off is the installed command `signoff`, which the project needs
and does not modify; only its verdict SIGNOFF PASS counts as signed off.

## Commands

The test command, which CI runs:

    make ci

It runs the model's tests; `signoff run --only lock,design,bench,mutants,coverage`
at both levels; the tile through global placement with its stage checks
(unconstrained endpoints, SDC names that match nothing, supply connections,
macro legality) and their self-test on faulty inputs; the floorplan and scan
check; `signoff run --early` on the tile's placed database and the top's
synthesized netlist; and the reset X check and the tile's scan shift check
with their self-tests. A fresh clone with an empty HOME passed it in 8.5
minutes at commit e8886f5.

The full run, from a clean checkout:

    make signoff

It builds both levels to GDS and their hand-off views (GDS, LEF, Liberty at
SS, FF and TT, netlist, SPEF and SDC, in `build/handoff/`), runs
`signoff run` on `signoff/match_tile.toml` and then
`signoff/match_engine.toml`, and then the project's own checks: floorplan
targets on the placed and final databases, the keep-out in the GDS, scan
shift through every chain of both levels, the reset X check, flat timing and
clock skew across the hierarchy, and the SLVT share, each with a self-test.
It fails unless every level gives SIGNOFF PASS and every check passes.
Stages are rebuilt when the checksum of a source changes. `build/` may be a
link to a cache folder.

Other targets: `make final-tile`, `make tile-views`, `make place-top`,
`make final-top`, `make handoff`, `make pictures`, and each own check by name
(`make check-flat-timing`, `check-clock-skew`, `check-slvt`,
`check-scan-shift`, `check-keep-out`, `check-floorplan-final` and their
`-selftest` targets). `python3 model/make_cases.py` regenerates the test
cases.

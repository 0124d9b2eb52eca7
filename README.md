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

The routed picture is of the top after its two ECO passes, from run R03
(ECO passes at commit ba2a29c).

The placed floorplan, with the SRAMs and the keep-out in front of the west
mouth, is in doc/images/match_engine_placed.png (run P14); the routed tile is
in doc/images/match_tile_routed.png.

## Status

The engine is not signed off. The RTL was frozen at commit bd4a0af and
changed once since, at commit ef213d4 (a register slice at the stream input,
from the flat timing of run R02; specification section 14).

- The latest full run is R03 (runs/r03_clean_signoff.rst). It gives the
  tiles' timing views a 290 ps transition limit on every input and the
  ECO's slew rounds a 10 ps margin. It ran `make signoff` from a clean
  checkout of commit 60c86d2 up to the top's routing; the first ECO pass
  then stopped on a router error (GRT-0013), and after the fix (commit
  ba2a29c) the same build was taken on from the ECO. So R03 is not one
  clean run of one commit.
- Tile: SIGNOFF PASS (S14), its databases bit-identical to R02's.
- Top: SIGNOFF PASS (S15, 29 groups with drc, lvs and the die-area goal;
  setup +24.1 ps, hold +4.5 ps, worst pin slew 287.3 ps).
- Own checks on R03: flat slew now passes, so no pin inside the tiles is
  over its limit any more (design review K1). Flat clock skew misses by
  1.7 ps and flat setup by 10.7 ps; both are listed below and in
  signoff/pending. The skew's cause is fixed after the run (commit 7e484ab).
- E05 (commit c6bffcd, sign-off S13) is the last routed top on which every
  own check passed, before the tile input limit.

The following table compares the targets with the measured results. Runs are
described in runs/README.rst and the records it names.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 27 groups, record renewed (setup +18.5 ps, hold +1.3 ps) | S14, ba2a29c |
| Top sign-off | SIGNOFF PASS | PASS, 29 groups with drc, lvs and the die-area goal, record renewed | S15, ba2a29c |
| Top setup, sign-off | slack at least 0 | +24.1 ps at SS | S15 |
| Top hold, sign-off | slack at least 0 | +4.5 ps at FF, +23.5 ps at SS | S15 |
| Worst pin slew | 320 ps (tile inputs 290 ps) | top 287.3 ps at `u_broadcast.west_data[231]_reg/SI` (32.7 ps of margin); tile 276.2 ps (43.8 ps) | S15, S14 |
| Slew inside the tiles, flat | 320 ps | 0 pins over; top's worst 291.7 ps, tiles' 276.2 ps (E05: 863 tile pins over, up to 605.2 ps) | own check on R03 |
| Worst output load | the cell's limit | top 6.6 of 23.0 fF; tile 6.9 of 23.0 fF | S15, S14 |
| Flat timing, SS setup | slack at least 0 | **-10.7 ps** from `scan_in[30]` into `g_tile[7]` (open); inside the tiles +18.5, broadcast +270.0, stall +118.1 | own check on R03 |
| Flat timing, FF hold | slack at least 0 | +1.7 ps (inside a tile); broadcast +25.8, stall +135.9 | own check on R03 |
| Stream ports, flat | slack at least 0 | worst stream input +13.4 ps (`m_axis_tready`); worst output +28.1 ps (`scan_out[27]`) | own check on R03 |
| Compute-clock skew, flat | 100 ps | **SS 95.2 ps early, 101.7 ps late** (open; cause fixed in 7e484ab); FF 57.7 and 63.7 ps | own check on R03 |
| Clock insertion delay, SS late | reported | top registers 675.3 to 777.0 ps, SRAM pins 696.3 to 744.8, tile clock inputs 407.7 to 420.1, tile flops 696.8 to 752.8 (FF in the specification, section 10.4) | own check on R03 |
| Port-register skew | 55.6 ps (clk) | 47.7 ps (E05: 11.5 ps) | S15 |
| Static IR drop, each rail | 3% in all; top at most 2%, tile at most 1% | VDD: top 1.30% + tile 0.31% = 1.61%; VSS: 1.20% + 0.31% = 1.51% | S15, S14 |
| Power at the workload (TT) | reported | top 140.1 mW (tiles and SRAMs 124.8 mW of it); tile 10.4 mW | S15, S14 |
| Routing layers | signals M2 to M7 (top), M2 to M6 (tile) | top M2 to M7 (468 mm of wire), tile M2 to M6 | S15, S14 |
| M8 and M9 | power only | 0 signal wire on M8 and M9 | S15 |
| Ports | south edge | every signal port on the south edge | check-floorplan-final on R03 |
| SLVT share of cells | at most 35% | 0% at both levels, 211,003 cells with the eight tiles | own check on R03 |
| Die area, frozen outline | tile at most 5,600 um2, top at most 102,900 um2 | tile 5,594.8 um2 (53.4 x 104.8 um), top 102,876 um2 (453.6 x 226.8 um) | S14, S15 |
| Tile utilization, placed | 58% | 58.1% (61.3% after routing) | P09, f06f19c |
| Channels between tiles | at most 12 um | 11.88 um widest | check-floorplan-final on R03 |
| Keep-out, 30 x 30 um | no cells, no M1 to M5 shapes | none in the database or the GDS | own checks on R03 |
| Top global route | no overflow | 0 overflow (M4 to M7 derated 0.10) | P15, 60c86d2 |
| DRC after routing | 0 | tile 0, top 0 router markers; sign-off drc passes | P15, E06, S15 |
| Scan shift through every chain | every chain shifts | tile 4 of 4, top 37 of 37 (32 through the tiles) | own check on R03 |
| Control outputs known after reset | no X or Z | passes | own check on R03 |
| Throughput `pairs_per_cycle` | at least 6.68 | 7.91 (bench `workload`) | S14, S15 |
| Full frame, 14,080 positions | bit-exact to the model | 3,520 of 3,520 output beats; sustained 24,807,401 cycles, `pairs_per_cycle` 7.99; with random input gaps and output back-pressure 25,038,575 cycles, 7.92 | F02, 36340bd |
| Coverage, lines and branches | at least 90% | passes at both levels | S14, S15 |
| Mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 18 of 20, tile 30 of 30 and 17 of 20; 3 survivors proved equal at their outputs | M01, c5650db |
| Hand-off read-back | every view reads | E05's views read; 19 of 20 arc figures differ by over 5 ps and are flagged (R03's read-back not finished at this commit) | own check on E05 |
| Tile cells | about 27,000 | 21,863 synthesized, 24,140 routed | P09 |
| Top's own cells | 24,000 (corrected from 14,000) | 23,821 synthesized, 4,462 flops | S15 |

## What is open

- Flat clock skew (signoff/pending, `flat_skew`): 101.7 ps late at SS on
  R03 against 100 ps. The four latest registers sit on the west channel's
  leaf behind a repeater, ahead of which the ECO's clock balance put a delay
  for that repeater's own register. Commit 7e484ab puts the delay behind
  the repeater; trial T06 on R03's routed top estimates the top's registers
  at 692.8 to 752.6 ps after the balance, against 692.8 to 790.5 ps in
  R03. No full run has it yet.
- Flat setup (signoff/pending, `flat_setup`): -10.7 ps at SS from
  `scan_in[30]` into a scan input of `g_tile[7]`, and -7.3 ps into
  `g_tile[4]`, on R03. The top's repair judged the path through the tile's
  view with a 5 ps margin, and the view's setup arc is a scalar without the
  tile's internal derates, which flat timing applies (about 27 ps on this
  path). No fix yet.
- `make signoff` from a clean checkout of one commit, and release 1.0,
  which rests on it, have not been made since R02. R03 was taken on from
  its ECO stage after a fix (above).
- Clock skew margin: even apart from the miss, the balance leaves the
  top's late registers on leaves that it does not speed up
  (specification section 10.4).
- Mutant survivors (runs/m01_mutant_survivors.rst): of five at the top and
  three at the tile, three are proved equal at their module's outputs
  (`make check-mutant-proofs`: the lane's stage-7 command reset, drawn
  twice, and the logit's lower compare). Five stay weaknesses: the state
  buffer's macro-0 enable, three lost resets of lane valid bits, and the
  sums-out gate's stall term (proved only under the stall rule of
  specification section 2.4). No test can see any of them at the top's
  ports.
- The full-size frame ran with random input gaps and output back-pressure
  at one seed and one traffic setting (run F02, seed 7). Neither
  full-frame run is part of CI (about 10 minutes for
  `make check-full-frame` with its bench build, about 4 minutes for
  `make check-full-frame-backpressure` on a built bench).
- Hand-off: the views of R03 are those of commit ba2a29c. Views written from
  commit cfb9495 on open the monitor's keep-out in the top's abstract, and
  from 89baae7 on the top's Liberty clock tree path groups include the
  tiles' own clock latency (on E05's views the FF group's max, 209.2 ps,
  lay under its min); no full run has written them yet. The top's Liberty
  views state the earliest output change late (up to 52 ps at SS on E05's
  views) and list VDD and VSS as plain inputs; the tile views' setup and
  hold arcs are those of an ideal input edge, so only flat timing sees the
  edge that the 290 ps limit allows (doc/integration.rst section 12).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes for the SoC team, design review table, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | bit-exact Python model, case generator and its tests |
| `tests/cases/` | test cases generated by `model/make_cases.py` |
| `tests/formal/` | mutant proof jobs, miters and the mutation script |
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

It runs the model's tests; the check that make remakes no up-to-date stage
(`check-make-stamps`); `signoff run --only lock,design,bench,mutants,coverage`
at both levels; the tile through global placement with its stage checks
(unconstrained endpoints, SDC names that match nothing, supply connections,
macro legality) and their self-test on faulty inputs; the floorplan and scan
check; `signoff run --early` on the tile's placed database and the top's
synthesized netlist; and the reset X check and the tile's scan shift check
with their self-tests; and the tests of the hand-off scripts on small inputs
(`ci-handoff-tools`). A fresh clone with an empty HOME passed it at commit
7ffe77b in 10.7 minutes, alone on the machine (19.0 minutes at 332feef, run
at low priority beside an ECO pass).

The full run, from a clean checkout:

    make signoff

It builds both levels to GDS (the top through its ECO passes on the routed
database) and their hand-off views (GDS, LEF, Liberty at SS, FF and TT,
netlist, SPEF and the SDC of `func` and `shift`, with `build/handoff/MANIFEST`
of names, sizes and SHA-256 and a copy of the reference model, in
`build/handoff/`), runs
`signoff run` on `signoff/match_tile.toml` (beside the top's build) and
on `signoff/match_engine.toml` (beside the own checks), and the project's
own checks: floorplan
targets on the placed and final databases, the keep-out in the GDS, scan
shift through every chain of both levels, the reset X check, flat timing,
clock skew and slew across the hierarchy, the SLVT share, the tile views'
input limit and the hand-off read-back, each with a self-test. After a
change that moves the main sign-off figures, `make signoff
SIGNOFF_RUN_ARGS=--record` renews runs/signoff.csv, which is then
committed.
It fails unless every level gives SIGNOFF PASS and every check passes.
Stages are rebuilt when the checksum of a source changes. `build/` may be a
link to a cache folder.

Results repeat exactly at fixed thread counts (R01's tile is bit-identical
to S02's), so the Makefile pins them to those of the signed-off runs:
`THREADS=8` for the stages, `ROUTE_THREADS=10` for detailed routing and
`ECO_THREADS=8` for the ECO passes.

Other targets: `make final-tile`, `make tile-views`, `make place-top`,
`make route-top`, `make eco-top`, `make final-top`, `make handoff`,
`make handoff-as-built` (views from the databases as they stand, no stage
started), `make check-handoff-readback`, `make handoff-sram-budgets`,
`make integration-tables` and `make check-integration-tables`,
`make pictures`, `make check-full-frame` (one full-size frame through the
RTL testbench, bit-exact against the model, with its self-test),
`make check-full-frame-backpressure` (the same frame with random input gaps
and output back-pressure, rate reported, with its self-test),
`make check-mutant-proofs` (about 1.5 minutes, with its self-test),
`make check-review` (the design review's testbenches), and each own check by name
(`make check-flat-timing`, `check-clock-skew`, `check-flat-slew`, `check-slvt`,
`check-scan-shift`, `check-keep-out`, `check-floorplan-final` and their
`-selftest` targets). `python3 model/make_cases.py` regenerates the test
cases.

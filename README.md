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

The routed picture is of the top after its two ECO passes, from run R05
(commit 40b3122), drawn by flow/picture.py from that run's final database.

The placed floorplan, with the SRAMs and the keep-out in front of the west
mouth, is in doc/images/match_engine_placed.png (run P14); the routed tile is
in doc/images/match_tile_routed.png.

## Status

The engine is not signed off, and release 1.0 has not been made. The RTL
was frozen at commit bd4a0af and changed once since, at commit ef213d4 (a
register slice at the stream input, from the flat timing of run R02;
specification section 14).

- The latest full run is R05 (runs/r05_clean_signoff.rst): `make signoff
  SIGNOFF_RUN_ARGS=--record` from a clean checkout of commit 40b3122, with
  `build/` linked to an empty folder and no step by hand, in 3 hours
  58 minutes.
- Tile: SIGNOFF PASS (S18).
- Top: SIGNOFF FAIL on one check (S19, 28 groups passed): static IR drop
  on VSS reads 2.40% against the top's 2%, at the SRAM clock buffer
  `clkbuf_sram_3`. It is listed in signoff/pending.
- Own checks on R05: every one passes except flat timing, which misses
  setup at SS by 3.5 ps at `scan_out[30]` (listed in signoff/pending). The
  flat clock skew, which R04 missed, passes at 79.0 ps late (SRAM clock
  pins counted), since the SRAM clock feeds are now chosen by arrival and
  the retap judges each repeater chain by its latest leaf.
- R04 (commit 0014235) remains the last run in which both levels gave
  SIGNOFF PASS; it missed only the flat skew (123.7 ps). runs/signoff.csv
  holds R04's figures.
- After R05 the flow changed three times (commits 56a599f, 18dc8cc and
  c70aad8: repeaters on the SRAM clock nets, tile views written at the
  clock edge that the top's trunk delivers, and a 0.3 um SRAM grid halo so
  that the rail next to each SRAM keeps its via stacks), so the flow on
  this branch is no longer that of R05. A preview of it (P18, from R05's
  copied build) reached global routing with no overflow and -0.5 ps of
  setup; nothing after global routing has been run on it.

The following table compares the targets with the measured results. Runs are
described in runs/README.rst and the records it names. Every figure is from
R05 (commit 40b3122) unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 27 groups (setup +18.5 ps, hold +1.3 ps) | S18 |
| Top sign-off | SIGNOFF PASS | **FAIL**: 28 groups pass with drc, lvs and the die-area goal; ir fails (open) | S19 |
| Top setup, sign-off | slack at least 0 | +9.2 ps at SS (`scan_out[30]`) | S19 |
| Top hold, sign-off | slack at least 0 | +4.7 ps at FF, +30.0 ps at SS | S19 |
| Worst pin slew | 320 ps (tile inputs 290 ps) | top 287.0 ps at `_23824_/B` (33.0 ps of margin); tile 298.2 ps at FF, 276.2 ps at SS (21.8 ps of margin) | S19, S18 |
| Slew inside the tiles, flat | 320 ps | 0 pins over; top's worst 288.8 ps, tiles' 276.2 ps | own check |
| Worst output load | the cell's limit | top 7.5 of 23.0 fF; tile 7.9 of 23.0 fF | S19, S18 |
| Flat timing, SS setup | slack at least 0 | **-3.5 ps** at `scan_out[30]` (open); inside the tiles +18.5, broadcast +316.6, stall +168.7 | own check |
| Flat timing, FF hold | slack at least 0 | +1.7 ps; broadcast +26.6, stall +142.0 | own check |
| Stream and scan ports, flat | slack at least 0 | worst input +52.8 ps (`scan_in[2]`); worst output -3.5 ps (`scan_out[30]`) | own check |
| Compute-clock skew, flat | 100 ps | SS 65.6 ps early, 79.0 ps late with the SRAM clock pins; FF 57.1 and 67.9 ps | own check |
| Clock insertion delay, SS late | reported | top registers and SRAM pins 656.5 to 727.3 ps (SRAM pins 658.4 to 671.1), tile clock inputs 397.3 to 402.5, tile flops 685.8 to 735.5 (FF in the specification, section 10.4) | own check |
| Port-register skew | 55.6 ps (clk) | 16.2 ps | S19 |
| Static IR drop, each rail | 3% in all; top at most 2%, tile at most 1% | VDD: top 1.37% + tile 0.31% = 1.68%; VSS: top **2.40%** (over its 2%) + 0.31% = 2.71% | S19, S18 |
| Power at the workload (TT) | reported | top 140.2 mW (tiles and SRAMs 124.8 mW of it); tile 10.4 mW | S19, S18 |
| Routing layers | signals M2 to M7 (top), M2 to M6 (tile) | top M2 to M7 (469 mm of wire), tile M2 to M6 | S19, S18 |
| M8 and M9 | power only | 0 signal wire on M8 and M9 | S19 |
| Ports | south edge | every signal port on the south edge | check-floorplan-final |
| SLVT share of cells | at most 35% | 0% at both levels | own check |
| Die area, frozen outline | tile at most 5,600 um2, top at most 102,900 um2 | tile 5,594.8 um2 (53.4 x 104.8 um), top 102,876 um2 (453.6 x 226.8 um) | S18, S19 |
| Tile utilization, placed | 58% | 58.1% (61.3% after routing) | P09, f06f19c |
| Channels between tiles | at most 12 um | 11.88 um widest | check-floorplan-final |
| Keep-out, 30 x 30 um | no cells, no M1 to M5 shapes | none in the database or the GDS | own checks |
| Top global route | no overflow | 0 overflow (M4 to M7 derated 0.10) | P17 |
| DRC after routing | 0 | tile 0, top 0 router markers; sign-off drc passes | P17, E08, S19 |
| Scan shift through every chain | every chain shifts | tile 4 of 4, top 37 of 37 (32 through the tiles) | own check |
| Control outputs known after reset | no X or Z | passes | own check |
| Throughput `pairs_per_cycle` | at least 6.68 | 7.91 (bench `workload`) | S18, S19 |
| Full frame, 14,080 positions | bit-exact to the model | 3,520 of 3,520 output beats; sustained 24,807,401 cycles, `pairs_per_cycle` 7.99; with random input gaps and output back-pressure 25,038,575 cycles, 7.92 (seed 7) and 25,044,287 cycles, 7.92 (seed 11) | F02, 36340bd and f617130 |
| Coverage, lines and branches | at least 90% | passes at both levels | S18, S19 |
| Mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 18 of 20, tile 30 of 30 and 17 of 20; 3 survivors proved equal at their outputs | M01, c5650db |
| Hand-off read-back | every view reads | every view of R05 reads; 19 of 20 arc figures differ by over 5 ps and are flagged (doc/integration.rst section 8.3) | own check |
| Tile cells | about 27,000 | 21,863 synthesized, 24,140 routed | P09 |
| Top's own cells | 24,000 (corrected from 14,000) | 23,821 synthesized, 4,462 flops | S19 |

## What is open

- Static IR drop on VSS at the top (signoff/pending,
  `match_engine:ir:drop/VSS`): 2.40% against 2% on R05, 16.8 mV at
  `clkbuf_sram_3` (246.7, 52.9 um). The choice of SRAM clock feeds placed
  key macro 3's buffer beside its new feed, in the row that was already
  the worst VSS node on R04 (11.9 mV, 1.70%). That rail, the last below
  key macros 1 and 3, kept 2 of its 14 M5 via stacks under the SRAM grid's
  1 um halo. Commit c70aad8 narrows the halo to 0.3 um (trial T13: all 14
  stacks on R05's floorplan); no drop analysis or routed top has it.
- Flat setup at `scan_out[30]` (signoff/pending, `flat_setup`): -3.5 ps at
  SS on R05, from a flop of `g_tile[7]` through the tile's `scan_out[2]`,
  where sign-off reads +9.2 ps. The tile views' clock-to-output arcs were
  written at an ideal edge at `clk`, while the top's trunk delivers
  95.8 ps there. Commit 18dc8cc writes the views at the trunk's edge
  (trial T12: the `scan_out` arcs 32.1 ps later); no top has been built
  on them.
- SRAM clock nets without repeaters on R05 (design review K12): up to
  216.8 ps of slew at the SRAM clock pins at SS, under the 227 ps that the
  SRAM tables cover. Commit 56a599f adds repeaters (trial T11: 55.1 to
  134.7 ps at the tree stage). The own check `check-flat-slew` now judges
  every SRAM input pin against its library's 227 ps (review K13; on R05's
  databases 0 of 1,346 over, worst 216.8 ps). No repair step of the flow
  sees that limit, since the timer holds it on the SRAMs' outputs only.
- Release 1.0: it waits for a run that signs off every target. No
  `signoff run --release` was made on a run of this design's current flow;
  on R04's databases it gave SIGNOFF PASS at both levels, which releases
  nothing since R04 missed the flat skew.
- `make check-review-sram` fails on the trees it was run on (T11: the SRAM
  wire segments of 61 to 73 um, the aim, the earliest register after the
  retap and the missing SRAM slew limit), as doc/design_review.rst section
  6.5 lists.
- Mutant survivors (runs/m01_mutant_survivors.rst): of five at the top and
  three at the tile, three are proved equal at their module's outputs
  (`make check-mutant-proofs`: the lane's stage-7 command reset, drawn
  twice, and the logit's lower compare). Five stay weaknesses: the state
  buffer's macro-0 enable, three lost resets of lane valid bits, and the
  sums-out gate's stall term (proved only under the stall rule of
  specification section 2.4). No test can see any of them at the top's
  ports.
- The full-size frame ran with random input gaps and output back-pressure
  at two seeds and one traffic setting (run F02, seeds 7 and 11). Neither
  full-frame run is part of CI (about 10 minutes for
  `make check-full-frame` with its bench build, about 4 minutes for
  `make check-full-frame-backpressure` on a built bench).
- Hand-off (doc/integration.rst section 12): the top's Liberty views state
  the earliest output change late (up to 46.7 ps at SS on R05's views) and
  list VDD and VSS as plain inputs; the timing views carry no derate, so
  the tile's own 5% on its paths is seen only in flat timing. The
  integration notes give R05's figures.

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
c9f13fd in 8.5 minutes (8.4 minutes at 634369b, alone on the machine).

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
shift through every chain of both levels, the reset X check, flat timing
(against the hand-off SDC, so that the port budgets count from the same
register as in sign-off), clock skew and slew across the hierarchy, the SLVT share, the tile views'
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

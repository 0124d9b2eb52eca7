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

The routed picture is of the top of run R10 (commit ef869bd), the run of
release 1.1, drawn by flow/picture.py from that run's final database, as
are the placed floorplan with the SRAMs and the keep-out in front of the
west mouth (doc/images/match_engine_placed.png) and the tile pictures
(doc/images/match_tile_*.png).

## Releases

A release is named by the commit on main that records it. The following
table gives each release with the commits whose design and flow it holds,
the run that built it and the sign-off runs that judged it (specification
section 15).

| Release | Commit | Design and flow | Run | Sign-off |
|---|---|---|---|---|
| 1.1 | f5f5b7f | RTL of 3c1f6e4; constraints, flow and sign-off configurations of ef869bd; testbench and bench list of a0fb11e | R10 | signed off: S36, S37 (`make signoff` of ef869bd); release bars S38, S39 (`signoff run --release` at 03ba14a on R10's build) |
| 1.0 | 160ca4d | RTL, constraints, flow and sign-off configurations of 7190019, with the order of the sign-off runs in `make signoff` from 131abaf | R07 | signed off: S28, S29 (`make signoff` at 131abaf); release bars S26, S27 (`signoff run --release`) |

The RTL was frozen at commit bd4a0af and changed twice since: at commit
ef213d4 (a register slice at the stream input, from the flat timing of
run R02; specification section 14) and at commit 3c1f6e4 (the flush exit
of section 2.6).

Main's testbench differs from release 1.1's by the case `weights_256x2`
in the bench run `trunc` (commit 6afb1eb, run W01,
runs/w01_weight_table_faults.rst): for each weight of the table, a
query whose flow x changes if that weight is one unit off. No RTL,
constraint or flow file changed. S36 to S39 judged the bench of a0fb11e;
at 6afb1eb, `signoff run --only lock,design,bench,mutants,coverage`
passed at both levels (W01).

## Release 1.1 (run R10)

Release 1.1 is built by run R10, `make signoff
SIGNOFF_RUN_ARGS=--record` in a fresh clone of ef869bd with no step by
hand, on 28 December (runs/r10_release_run.rst). Its `build/` was a new
cache folder holding R09's tile, SRAM views, source stamps and top stages
up to placement, whose sources ef869bd does not change, so make rebuilt
the top from its tree stage onward, the hand-off views, both sign-off
runs and every own check. No run of ef869bd from an empty folder was
made.

- Tile S36: SIGNOFF PASS, 27 groups. Top S37: SIGNOFF PASS, 29 groups.
- Every own check passes, with all 15 cases of `check-review-sram`, and
  `make signoff` ended "signoff: every level passed and every own check
  passed". signoff/pending is empty.
- `signoff run --release` on R10's build, in a clone of 03ba14a with
  R10's runs/signoff.csv and an empty signoff/pending as committed in
  f5f5b7f: tile SIGNOFF PASS, 28 groups (S38); top SIGNOFF PASS, 30
  groups (S39).

Run R09 (runs/r09_release_run.rst), `make signoff` from an empty folder
at 3c1f6e4, passed sign-off at both levels but failed two retap cases of
`check-review-sram` by 3.0 ps. The retap chose each repeater chain's feed
before the SRAM buffers loaded the tree. From ef869bd the flow judges the
chains again once the SRAM feeds stand, chooses the SRAM feeds again
after a move, and offers `BUFx16f_ASAP7_75t_L` as a third SRAM buffer
size (trial T27, runs/t27_retap_again.rst; design review K29). R10 uses
R09's placement and differs from it from the tree stage on.

Release 1.1 differs from release 1.0 in the following:

- The flush state ends only once no output beat is offered (commit
  3c1f6e4, specification section 2.6). The bench run `held` covers it
  and fails on the earlier sequencer.
- Liberty views: every check is a table over the clock edge and the data
  edge, every clock-to-output arc has an early arc beside it for hold,
  pin capacitances are ranges, and VDD and VSS are supply pins
  (doc/integration.rst section 8). `check-handoff-readback` times every
  constrained port of both levels at SS, FF and TT against the views and
  fails on any figure more than 2 ps optimistic.
- SRAM clock feeds (specification sections 10.1 and 10.5): the routed
  balance follows each SRAM wire to its pin, the flow repeats the SRAM
  wires on row sites, each feed is judged with its wire repeated and by
  how far it and the feeds before it move the registers (design review
  K28), and the repeater chains are judged again after the feeds (K29).
  The flow's stages read SRAM views that hold the 227 ps input limit
  (flow/sram_limits.py).
- ECO passes: when the router stops on DRT-1231 (a pin without an access
  point, at a net that the pass did not change), flow/eco_pass.sh routes
  the pass again in a new session with the wires of the named pins' nets
  taken off, and after three such retries routes every signal net again
  from its guides. R10's first ECO pass met DRT-1231 at
  `east_data[82]_reg/SI` and routed on the first retry with 0 markers.

## Results of release 1.1

The following table compares the targets with the measured results of
R10 (commit ef869bd). S36 is the tile's sign-off and S37 the top's, both
in R10's `make signoff`; S38 and S39 are the release bars on R10's build;
"own check" is the project's own check in R10. The last column names any
other run. R10's tile is R09's, which gives R07's figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 27 groups (setup +18.5 ps, hold +1.3 ps); release bars pass, 28 groups | S36, S38 |
| Top sign-off | SIGNOFF PASS | PASS, 29 groups, with drc, lvs and the die-area goal; release bars pass, 30 groups | S37, S39 |
| Top setup, sign-off | slack at least 0 | +14.4 ps at SS (`g_tile[0].u_tile/scan_out[3]` to `scan_out[3]`); into a register +21.0 ps (`g_tile[2].u_tile/state_out_data[8]` to `u_state_loader.word[120]_reg`) | S37 |
| Top hold, sign-off | slack at least 0 | +5.1 ps at FF (`u_broadcast.west_data[46]_reg` to `west_data[148]_reg/SI`), +19.1 ps at SS | S37 |
| Worst pin slew | 320 ps (tile inputs 290 ps) | top 259.4 ps at `g_tile[3].u_tile/key_data[29]` (30.6 ps of margin); tile 298.2 ps at FF, 276.2 ps at SS (21.8 ps of margin) | S37, S36 |
| Slew inside the tiles, flat | 320 ps; SRAM inputs 227 ps | 0 pins over; top's worst 285.4 ps, tiles' 276.2 ps; SRAM inputs 0 of 1,346 over, worst 140.6 ps at a key macro's `wd_in[129]` (clock pins at most 91.5 ps) | own check |
| Worst output load | the cell's limit | top 10.8 of 23.0 fF; tile 7.9 of 23.0 fF | S37, S36 |
| Flat timing, SS setup | slack at least 0 | +18.5 ps (inside `g_tile[1]`); broadcast +282.8, stall +209.4 | own check |
| Flat timing, FF hold | slack at least 0 | +1.7 ps (inside `g_tile[4]`); broadcast +11.0, stall +143.3 | own check |
| Stream and scan ports, flat | slack at least 0 | worst input +41.6 ps (`m_axis_tready`, also the worst stream input); worst output +33.6 ps (`scan_out[3]`) | own check |
| Compute-clock skew, flat | 100 ps | SS 70.8 ps early, 86.3 ps late with the SRAM clock pins (85.3 ps late without); FF 63.1 and 73.2 ps | own check |
| Clock insertion delay, SS late | reported | top registers and SRAM clock pins 675.4 to 740.6 ps, tile clock inputs 411.0 to 428.9, tile flops 700.4 to 761.8 (FF in the specification, section 10.4) | own check |
| SRAM feeds and retap, tree stage | the 15 cases of design review 6.5 to 6.7 | 15 pass; latest register 723.7 ps and late spread 115.8 ps, no alternative feed better; SRAM pins 0.7 to 11.0 ps after their aim (15 ps allowed) | own check |
| Port-register skew | 55.6 ps (clk) | 12.0 ps | S37 |
| Static IR drop, each rail | 3% in all; top at most 2%, tile at most 1% | VDD: top 1.22% + tile 0.31% = 1.53%; VSS: top 1.07% + tile 0.31% = 1.38% | S37, S36 |
| Power at the workload (TT) | reported | top 140.4 mW (tiles and SRAMs 124.9 mW of it); tile 10.4 mW | S37, S36 |
| Routing layers | signals M2 to M7 (top), M2 to M6 (tile) | top M2 to M7 (466 mm of wire), tile M2 to M6 (98 mm) | S37, S36 |
| M8 and M9 | power only | 0 signal wire on M8 and M9 | S37, S36 |
| Ports | south edge | every signal port on the south edge | own check |
| SLVT share of cells | at most 35% | 0% at both levels | own check |
| Die area, frozen outline | tile at most 5,600 um2, top at most 102,900 um2 | tile 5,594.8 um2 (53.4 x 104.8 um), top 102,876 um2 (453.6 x 226.8 um) | S36, S37 |
| Tile utilization, placed | 58% | 58.1% (61.3% after routing) | own check |
| Channels between tiles | at most 12 um | 11.88 um widest | own check |
| Keep-out, 30 x 30 um | no cells, no M1 to M5 shapes | none in the database or the GDS | own checks |
| Top global route | no overflow | 0 overflow (M2 and M3 derated 0.25, M4 to M7 0.10) | R10 |
| DRC after routing | 0 | tile 0; top 0 after each ECO pass; sign-off drc on the GDS passes | R10, S37 |
| Scan shift through every chain | every chain shifts | tile 4 of 4, top 37 of 37 (32 through the tiles) | own check |
| Control outputs known after reset | no X or Z | passes | own check |
| Throughput `pairs_per_cycle` | at least 6.68 | 7.91 (bench `workload`) | S36, S37 |
| Full frame, 14,080 positions | bit-exact to the model | 3,520 of 3,520 output beats; sustained 24,807,401 cycles, `pairs_per_cycle` 7.99; with random input gaps and output back-pressure 25,038,575 cycles, 7.92 (seed 7) and 25,044,287 cycles, 7.92 (seed 11) | F03 |
| Coverage, lines and branches | at least 90% | passes at both levels (top 99.0% and 98.4%, tile 100% and 100%) | S37, S36 |
| Mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 18 of 20, tile 30 of 30 and 17 of 20; 3 survivors proved equal at their outputs | S37, S36; proofs M01, c5650db |
| Weight table faults at the top's ports | every fault that changes a weight fails a bench run | each entry and each step one higher and one lower: 121 change a weight and all fail bench run `trunc`; 7 change no weight and pass | W01 (6afb1eb) |
| Hand-off read-back | every view reads, none over 2 ps optimistic | every view reads; 4,440 port figures of both levels at SS, FF and TT, none over 2 ps optimistic | own check |
| Tile cells | about 27,000 | 21,863 synthesized, 2,369 flops | S36 |
| Top's own cells | 24,000 (corrected from 14,000) | 23,990 synthesized, 4,462 flops | S37 |

## What is open

Release 1.1 meets every sign-off check, every own check and every target
of the requirements. The following items are open:

- A review of the retap judgement of ef869bd found four faults that do
  not occur on R10 (design review 6.9, K30 to K33): a chain that moves
  back in the second round leaves a tree that is not judged again, the
  0.05 ps tie can disagree with the check's 0.1 ps reading, the check
  counts a moved chain's own feed as an alternative, and a feed that the
  flow passes over for distance is still judged by the check.
- Flat clock skew at SS is 86.3 ps late, inside the limit of 100 ps but
  1.3 ps above the specification's aim of 85 ps (section 10.4).
- The ECO retry's last resort (every signal net routed again from its
  guides) has been run only against a stand-in for OpenROAD
  (`make ci-eco-pass`) and up to the router's start, not through a
  routing. Why the router finds no access point at some scan-enable pins
  (trials T22, T25, runs R08 and R10) was not found.
- The SRAM feeds are aimed at SS, and their LVT stages track the
  register tree less well at FF (review K24): flat on R10 the SRAM clock
  pins lie 22.2 ps before to 7.8 ps after the registers' late mean at SS,
  and 1.2 ps before to 17.3 ps after it at FF. Hold at the SRAM inputs is
  repaired at FF.
- The tile's views are up to 33 ps pessimistic at SS at their early
  figures behind the SDC's driver (doc/integration.rst section 8.3).
- Mutant survivors (runs/m01_mutant_survivors.rst): of five at the top and
  three at the tile, three are proved equal at their module's outputs
  (`make check-mutant-proofs`). Five stay weaknesses: the state buffer's
  macro-0 enable, three lost resets of lane valid bits, and the sums-out
  gate's stall term (proved only under the stall rule of specification
  section 2.4). No test can see any of them at the top's ports.
- The weight table check shows each weight one unit off by construction
  (W01); larger errors of a single weight are caught only where they move
  a flow. `make signoff` does not run `check-weight-faults`, and CI runs
  three of its 128 faults.
- The full-size frame ran with random input gaps and output back-pressure
  at two seeds and one traffic setting (F03). No full-frame run is part of
  CI (about 10 minutes for `make check-full-frame` with its bench build).
- Hand-off (doc/integration.rst section 12): the latest outputs of the
  views lie up to 20.4 ps late, an offset made inside the model writer
  (probe H02); the views carry no derate, so the tile's own 5% on its
  paths is seen only in flat timing; the SRAMs' timing views are typical
  only, so every figure that rests on them is an estimate.
- R10 was built on R09's tile and top placement, not from an empty
  folder. R09's tile synthesis log was overwritten after its run by a
  stopped `make -B pictures`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes for the SoC team, design review table, layout pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and SRAM simulation models |
| `model/` | bit-exact Python model, case generator and its tests |
| `tests/cases/` | test cases generated by `model/make_cases.py` |
| `tests/formal/` | mutant proof jobs, miters and the mutation script |
| `tests/faults/` | faulty copies of the weight table through the bench (`check-weight-faults`) |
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
with their self-tests; the tests of the hand-off scripts on small inputs
(`ci-handoff-tools`); and the self-test of the router marker report's
reader on good and bad reports (`ci-drc-markers`); the ECO pass's
retry after DRT-1231 against a stand-in for OpenROAD (`ci-eco-pass`);
and two faults of the weight table that change weights and one that
changes none, each in a bench build of its own, with the check's
self-test (`ci-weight-faults`). A
fresh clone with an empty HOME passed it at commit 822893b in 7 minutes
alone on the machine, at commit f5f5b7f in 9 minutes
beside the release bars of R10, at 4f21d47 in 13 minutes beside run R10,
and at 0bf7d57 in 12 minutes alone on the machine.

The full run, from a clean checkout:

    make signoff

It builds both levels to GDS (the top through its ECO passes on the routed
database and a step that routes again any net that the last pass left
with a router marker) and their hand-off views (GDS, LEF, Liberty at SS, FF and TT,
netlist, SPEF and the SDC of `func` and `shift`, with `build/handoff/MANIFEST`
of names, sizes and SHA-256 and a copy of the reference model, in
`build/handoff/`), runs
`signoff run` on `signoff/match_tile.toml` (beside the top's build) and,
once that has ended, on `signoff/match_engine.toml` (beside the own
checks; the top's run reads the tile's), and the project's
own checks: floorplan
targets on the placed and final databases, the keep-out in the GDS, scan
shift through every chain of both levels, the reset X check, flat timing
(against the hand-off SDC, so that the port budgets count from the same
register as in sign-off), clock skew and slew across the hierarchy, the SLVT share, the tile views'
input limit, the hand-off read-back and the design review's SRAM feed
cases on the top's tree (`check-review-sram`), each with a self-test. After a
change that moves the main sign-off figures, `make signoff
SIGNOFF_RUN_ARGS=--record` renews runs/signoff.csv, which is then
committed.
It fails unless every level gives SIGNOFF PASS and every check passes.
Stages are rebuilt when the checksum of a source changes. `build/` may be a
link to a cache folder.

Results repeat exactly at fixed thread counts (R01's tile is bit-identical
to S02's), so the Makefile pins them to those of run R10: `THREADS=8`
for the stages, `ROUTE_THREADS=10` for detailed routing and
`ECO_THREADS=12` for the ECO passes.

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
`make check-weight-faults` (each entry and each step of the weight
table one higher and one lower, 128 bench builds; 11 minutes at seven
builds at a time with `WEIGHT_FAULTS_AT=7`) and its `-selftest`,
`make check-review` (the design review's testbenches), and each own check by name
(`make check-flat-timing`, `check-clock-skew`, `check-flat-slew`, `check-slvt`,
`check-scan-shift`, `check-keep-out`, `check-floorplan-final` and their
`-selftest` targets). `python3 model/make_cases.py` regenerates the test
cases.

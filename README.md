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

The routed picture is of the top of run R09 (commit 3c1f6e4), the run of
release 1.1, drawn by flow/picture.py from that run's final database, as
is the placed floorplan with the SRAMs and the keep-out in front of the
west mouth (doc/images/match_engine_placed.png). The tile pictures
(doc/images/match_tile_*.png) are from R07; R09's tile repeats R07's
figures.

## Releases

A release is named by the commit on main that records it. The following
table gives each release with the commits whose design and flow it holds,
the run that built it and the sign-off runs that judged it (specification
section 15).

| Release | Commit | Design and flow | Run | Sign-off |
|---|---|---|---|---|
| 1.1 | this commit or later on main (see below) | RTL, constraints, flow and sign-off configurations of 3c1f6e4, testbench and bench list of a0fb11e | R09 | S32, S33 (`make signoff` of 3c1f6e4); release bars S34, S35 (`signoff run --release` at a0fb11e on R09's build) |
| 1.0 | 160ca4d | RTL, constraints, flow and sign-off configurations of 7190019, with the order of the sign-off runs in `make signoff` from 131abaf | R07 | S28, S29 (`make signoff` at 131abaf); release bars S26, S27 (`signoff run --release`) |

Between 7190019 and 160ca4d only commit 131abaf changes a build file: it
starts the top's sign-off run in `make signoff` only after the tile's has
ended. The other commits change documents, pictures, run records and the
sign-off figures in runs/signoff.csv, and the commits after 160ca4d
documents, run records and the probe script of H02. The RTL was frozen at
commit bd4a0af and changed once since, at commit ef213d4 (a register
slice at the stream input, from the flat timing of run R02;
specification section 14).

Both levels of release 1.0 are signed off on run R07
(runs/r07_clean_signoff.rst), and signoff/pending is empty:

- `make signoff SIGNOFF_RUN_ARGS=--record` from a clean clone of 7190019,
  with `build/` linked to an empty cache folder and no step by hand, built
  both levels, the top's ECO passes and the hand-off views, and gave
  SIGNOFF PASS at both levels (S22, S23). The session ended while its own
  checks ran, which stopped them.
- `make signoff` again in that clone on the same build rebuilt no stage
  (every stage's sources had the checksums of its stamps). Every own check
  passed, and the tile gave SIGNOFF PASS (S24). The top gave SIGNOFF FAIL
  (S25) on its levels and record groups: with nothing to build, its run
  started while the tile's run had emptied its folder, so it found no tile
  verdict and no tile power. Commit 131abaf orders the two runs.
- `signoff run --release` on both levels of R07's build gave SIGNOFF PASS
  (S26, S27).
- `make signoff` from a clean clone of 131abaf, with `build/` linked to
  R07's build, rebuilt no stage, gave SIGNOFF PASS at both levels (S28,
  S29), passed every own check and ended with "signoff: every level
  passed and every own check passed".

## Release 1.1 (run R09)

R09 is `make signoff SIGNOFF_RUN_ARGS=--record` from a fresh clone of
3c1f6e4 with `build/` linked to an empty cache folder and no step by hand,
from 08:14 to 10:51 on 28 December (2 h 37 min; no DRT-1231 in either ECO
pass), recorded in runs/r09_release_run.rst:

- Tile S32: SIGNOFF PASS, 27 groups, R07's figures (setup +18.5 ps, hold
  +1.3 ps). Top S33: SIGNOFF PASS, 29 groups: setup +11.8 ps at SS, hold
  +4.7 ps at FF, worst slew 285.6 ps, IR drop 1.21% (VDD) and 1.21% (VSS),
  140.4 mW, 23,990 cells synthesized, mutants 27 of 30 and 18 of 20.
- `signoff run --release` on R09's build from a clone of a0fb11e (with
  R09's runs/signoff.csv and the twelve bench runs): tile SIGNOFF PASS, 28
  groups (S34); top SIGNOFF PASS, 30 groups (S35).
- Own checks: every check passes except `check-review-sram`, whose cases
  retap.latest_register and retap.late_spread fail by 3.0 ps (moving chain
  wire10294 to clknet_3_7_0_clk_regs would make the latest register 725.5
  to 722.5 ps); its 13 SRAM cases pass and its self-test passes. `make
  signoff` therefore ended "not signed off". Flat setup +18.5 ps, hold
  +1.7 ps; flat clock skew at SS with the SRAM pins 72.5 ps early and 83.9
  ps late (aim 85, limit 100); flat slew 287.3 ps at the top.
- Design change since 1.0: the flush state ends only once no output beat
  is offered (commit 3c1f6e4, specification section 2.6), tested by the
  bench run `held`, which fails on the earlier sequencer. The full frame
  passes bit-exact on 3c1f6e4 with the figures of the table below.

The results table below is still release 1.0's (R07); R09's figures are
in this section and in runs/r09_release_run.rst.

## Main since release 1.0

The commits after 160ca4d change the hand-off views, the SRAM clock feeds,
the top's ECO passes and the documents. No run of main has yet signed off
both levels, so release 1.0 on run R07 stays the signed-off state, and the
table of results below is R07's. Release 1.1 is to be built by one clean
`make signoff` of main.

- Liberty views (doc/integration.rst sections 8.2 and 8.3): every check is
  a table over the clock edge and the data edge, every clock-to-output arc
  has an early arc beside it for hold, pin capacitances are ranges, and
  VDD and VSS are supply pins (flow/view_tables.py,
  flow/liberty_supplies.py). `make check-handoff-readback` now times every
  constrained port of both levels at SS, FF and TT and fails on any figure
  more than 2 ps optimistic. Written on R07's databases (trial T23), no
  figure is optimistic, where R07's own views were up to 50.0 ps
  optimistic at the earliest outputs.
- SRAM clock feeds (specification section 10.5): R07's late skew of
  93.0 ps came from the routed balance, which took the first repeater of
  each key macro's wire for the SRAM clock pin and delayed four SRAMs by 36
  to 87 ps against the register mean. The balance now follows the wire to
  the pin, the flow repeats the SRAM wires on row sites, and each feed is
  judged with its wire repeated and by how far it and the feeds before it
  move the registers, with the SRAM buffer at two sizes (commit b166eec,
  design review K28). The flow's stages read SRAM views that hold the
  227 ps input limit (flow/sram_limits.py). Trials T17 to T25 ran the tree
  stage on R07's placed top (runs/t17_sram_feed_trials.rst); trial F1 ran
  b166eec's tree stage on R08's placed top, where all 15 cases of
  `make check-review-sram` pass (runs/r08_clean_run.rst, section 3). The
  design review of the change is doc/design_review.rst sections 6.6 and
  6.7. From commit fd2ab61 `make signoff` runs `check-review-sram` and its
  self-test among the own checks.
- ECO passes (commit 27228a7): when the router stops on DRT-1231 (a pin
  without an access point, at a net that the pass did not change),
  flow/eco_pass.sh routes the pass again in a new session from the
  database that the pass writes before its detailed routing, with the
  wires of the nets on the named pins taken off. Trial T26 routed T25's
  first pass so with 0 markers (runs/t26_eco_retry.rst). R08's first pass
  met DRT-1231 at another flop, and its first retry at a third pin in a
  later iteration. After three such retries, or at a pin already handled,
  the wrapper now routes every signal net again from its guides in one
  last session. CI tests the wrapper against a stand-in for OpenROAD
  (`make ci-eco-pass`, eight cases).
- Run time (commit 27228a7): the ECO passes run at 12 threads (8 up to
  R07) with at most 24 router iterations, the views of a level three
  corners at a time, and the scan checks beside the other own checks.
- The specification, the design review and the integration notes give the
  design as it stands, and the run history moved to the run records.

### Run R08

R08 is `make signoff SIGNOFF_RUN_ARGS=--record` from a fresh clone of
27228a7 with `build/` linked to an empty cache folder and no step by hand,
from 20:56 to 01:35 (4 h 39 min; R07 took 5 h 41 min to its views), beside
trials at a lower priority (runs/r08_clean_run.rst). It is not release
1.1:

- Both levels gave SIGNOFF PASS (S30: tile, 27 groups, R07's figures; S31:
  top, 29 groups, setup +17.1 ps, hold +2.0 ps at FF, IR VDD 1.31% and VSS
  1.13%, 140.16 mW).
- Flat: setup +18.5 ps, hold +1.7 ps; clock skew at SS with the SRAM clock
  pins counted 64.3 ps early and 78.6 ps late (R07: 85.9 and 93.0 ps),
  inside the specification's aim of 85 ps; the SRAM pins lie at 672.5 to
  694.5 ps among the top's registers at 672.5 to 727.8 ps.
- The hand-off read-back with the 2 ps bound passed on every port of both
  levels, and every other own check passed except check-own-selftest:
  its flat slew fault lowered the SRAM input limit to a fixed 150 ps, above
  R08's worst SRAM input slew of 139.3 ps, so the fault was no fault.
  Commit ba470da derives that limit from the design's worst slew.
- `make check-review-sram` on R08's tree failed sram.aim and
  sram.load_shift, which b166eec fixes (trial F1 on R08's placement: all 15
  cases pass). Its first ECO pass met DRT-1231 twice and routed on its
  second retry.
- Top hold at FF fell from R07's +5.4 ps to +2.0 ps: the second ECO pass's
  5 ps hold margin did not survive its rerouting (flow's own +1.6 ps).

## Results of release 1.0

R07 repeats run R06 byte for byte up to the top's second ECO pass; the
step `5_5_clear` then routes again the one net that the pass left with a
router marker (runs/t16_marker_clear.rst).

The following table compares the targets with the measured results. Runs
are described in runs/README.rst and the records it names. Every figure is
from R07 (commit 7190019): S28 is the tile's sign-off, S29 the top's, and
"own check" the project's own checks of R07, unless the last column names
another run. S22 to S27 gave the same figures, apart from the power of S25 (section above).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 28 groups (setup +18.5 ps, hold +1.3 ps); release bars pass | S28, S26 |
| Top sign-off | SIGNOFF PASS | PASS, 30 groups, with drc, lvs and the die-area goal; release bars pass | S29, S27 |
| Top setup, sign-off | slack at least 0 | +12.0 ps at SS (`state_out_ready[2]_reg` to `u_state_loader.word[118]_reg`) | S29 |
| Top hold, sign-off | slack at least 0 | +5.4 ps at FF, +18.8 ps at SS | S29 |
| Worst pin slew | 320 ps (tile inputs 290 ps) | top 256.0 ps at `g_tile[0].u_tile/scan_in[2]` (34.0 ps of margin); tile 298.2 ps at FF, 276.2 ps at SS (21.8 ps of margin) | S29, S28 |
| Slew inside the tiles, flat | 320 ps; SRAM inputs 227 ps | 0 pins over; top's worst 292.9 ps, tiles' 276.2 ps; SRAM inputs 0 of 1,346 over, worst 170.0 ps at a key macro's `wd_in[24]` (clock pins at most 88.6 ps) | own check |
| Worst output load | the cell's limit | top 7.8 of 23.0 fF; tile 7.9 of 23.0 fF | S29, S28 |
| Flat timing, SS setup | slack at least 0 | +9.4 ps (`scan_in[16]` into `g_tile[4]`); inside the tiles +18.5, broadcast +276.1, stall +133.1 | own check |
| Flat timing, FF hold | slack at least 0 | +1.7 ps (inside `g_tile[4]`); broadcast +15.1, stall +142.1 | own check |
| Stream and scan ports, flat | slack at least 0 | worst input +9.4 ps (`scan_in[16]`), worst stream input +32.0 ps (`m_axis_tready`); worst output +40.1 ps (`scan_out[11]`) | own check |
| Compute-clock skew, flat | 100 ps | SS 85.9 ps early, 93.0 ps late with the SRAM clock pins (80.1 ps late without); FF 61.1 and 70.4 ps | own check |
| Clock insertion delay, SS late | reported | top registers and SRAM clock pins 682.9 to 775.9 ps, tile clock inputs 409.2 to 424.0, tile flops 700.2 to 757.4 (FF in the specification, section 10.4) | own check |
| Port-register skew | 55.6 ps (clk) | 12.2 ps | S29 |
| Static IR drop, each rail | 3% in all; top at most 2%, tile at most 1% | VDD: top 1.33% + tile 0.31% = 1.64%; VSS: top 1.03% + tile 0.31% = 1.34% | S29, S28 |
| Power at the workload (TT) | reported | top 140.2 mW (tiles and SRAMs 124.8 mW of it); tile 10.4 mW | S29, S28 |
| Routing layers | signals M2 to M7 (top), M2 to M6 (tile) | top M2 to M7 (467 mm of wire), tile M2 to M6 (98 mm) | S29, S28 |
| M8 and M9 | power only | 0 signal wire on M8 and M9 | S29, S28 |
| Ports | south edge | every signal port on the south edge | check-floorplan-final |
| SLVT share of cells | at most 35% | 0% at both levels | own check |
| Die area, frozen outline | tile at most 5,600 um2, top at most 102,900 um2 | tile 5,594.8 um2 (53.4 x 104.8 um), top 102,876 um2 (453.6 x 226.8 um) | S28, S29 |
| Tile utilization, placed | 58% | 58.1% (61.3% after routing) | P09, f06f19c |
| Channels between tiles | at most 12 um | 11.88 um widest | check-floorplan-final |
| Keep-out, 30 x 30 um | no cells, no M1 to M5 shapes | none in the database or the GDS | own checks |
| Top global route | no overflow | 0 overflow (M4 to M7 derated 0.10) | R07 (as P19) |
| DRC after routing | 0 | tile 0; top 0 after `5_5_clear` (1 router marker after the second ECO pass); sign-off drc on the GDS passes | E10, S29 |
| Scan shift through every chain | every chain shifts | tile 4 of 4, top 37 of 37 (32 through the tiles) | own check |
| Control outputs known after reset | no X or Z | passes | own check |
| Throughput `pairs_per_cycle` | at least 6.68 | 7.91 (bench `workload`) | S28, S29 |
| Full frame, 14,080 positions | bit-exact to the model | 3,520 of 3,520 output beats; sustained 24,807,401 cycles, `pairs_per_cycle` 7.99; with random input gaps and output back-pressure 25,038,575 cycles, 7.92 (seed 7) and 25,044,287 cycles, 7.92 (seed 11) | F02, 36340bd and f617130 |
| Coverage, lines and branches | at least 90% | passes at both levels (top 99.0% and 98.4%, tile 100% and 100%) | S29, S28 |
| Mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 18 of 20, tile 30 of 30 and 17 of 20; 3 survivors proved equal at their outputs | M01, c5650db |
| Hand-off read-back | every view reads | every view of R07 reads; arc figures over 5 ps apart are flagged (doc/integration.rst section 8.3) | own check |
| Tile cells | about 27,000 | 21,863 synthesized, 2,369 flops | S28 |
| Top's own cells | 24,000 (corrected from 14,000) | 23,821 synthesized, 4,462 flops | S29 |

## What is open

Release 1.0 meets every sign-off check and every target of the
requirements. The following items are open:

- Release 1.1 (R09) fails two retap cases of `check-review-sram` by
  3.0 ps, so its `make signoff` ended "not signed off" although both
  levels give SIGNOFF PASS. The retap aims each chain's latest leaf at the
  register mean; the case asks that no alternative feed make the latest
  register earlier. No fix was tried.
- R09's tile synthesis log (build/match_tile/1_synth.log) was overwritten
  after the run by a stopped `make -B pictures`; no other file of the
  build changed. The results table and most of the integration notes'
  figures are still R07's; the integration notes' generated tables are
  R09's.
- The ECO retry's last resort (every signal net routed again from its
  guides) has been run only against a stand-in for OpenROAD and up to
  the router's start on T25's database, not through a routing. Trial F1
  (main's tree on R08's placement) routed its first ECO pass with no
  DRT-1231; its second pass stopped on DRT-1231 at a scan-enable pin after
  about 28 minutes, and its retry was not finished (runs/r08_clean_run.rst,
  section 3). Four of the five pins met so far are scan-enable pins.
- Top hold at FF is +2.0 ps on R08 against R07's +5.4 ps (section above).
- With b166eec's feeds on R07's placed top, two retap cases of
  `check-review-sram` fail: one alternative feed of a repeater chain would
  make the latest register and the late spread 0.6 ps better (design
  review 6.7). The retap chooses before the SRAM buffers load the tree and
  is not judged again.
- Why the router finds no access point at the scan-enable pins of
  `u_broadcast.key_data[32]_reg` (T22, T25) and `east_data[210]_reg`
  (R08) was not found; the flow routes the pass again instead
  (section above).
- Flat clock skew of release 1.0 passes with 7.0 ps of margin at SS late,
  where the specification aims at 85 ps (section 10.4): key macro 0's
  clock pin is the latest sink at 775.9 ps. `make check-review-sram` fails
  on R07's tree (doc/design_review.rst section 6.5).
- At FF the LVT SRAM clock stages come up to 29 ps after the aim, which is
  set at SS (review K24). Hold at the SRAM inputs is repaired at FF, and
  the tree stage of F1 keeps +6.0 ps there.
- The tile's new views are up to 33 ps pessimistic at SS at their early
  figures behind the SDC's driver (doc/integration.rst section 8.3). On
  R07's routed top the top's own flow read +9.6 ps of setup with them,
  against +12.0 ps with R07's views.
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
- Hand-off (doc/integration.rst section 12): release 1.0's Liberty views
  state the earliest output change up to 50.0 ps late at SS and list VDD
  and VSS as plain inputs, both fixed on main; the latest outputs of the
  views that main writes lie up to 20.4 ps late, an offset made inside the
  model writer (probe H02); the views carry no derate, so the tile's own
  5% on its paths is seen only in flat timing; the SRAMs' timing views are
  typical only, so every figure that rests on them is an estimate. The
  integration notes' generated port table is still R07's.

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
with their self-tests; the tests of the hand-off scripts on small inputs
(`ci-handoff-tools`); and the self-test of the router marker report's
reader on good and bad reports (`ci-drc-markers`); and the ECO pass's
retry after DRT-1231 against a stand-in for OpenROAD (`ci-eco-pass`). A
fresh clone with an empty HOME passed it at commit 33fdf96 in 13 minutes (beside run R09), and at commit 27228a7 in 21 minutes
at a low priority beside run R08 and trial T26 (10 minutes at 82e087c
beside a routing trial, 12 minutes at 0bf7d57 alone on the machine).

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
to S02's), so the Makefile pins them to those of the signed-off runs:
`THREADS=8` for the stages, `ROUTE_THREADS=10` for detailed routing and
`ECO_THREADS=12` for the ECO passes (8 up to run R07).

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

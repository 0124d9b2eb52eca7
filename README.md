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
| 1.1 | this commit or later on main | RTL, constraints, flow and sign-off configurations of 3c1f6e4, testbench and bench list of a0fb11e | R09 | not signed off: S32 and S33 (`make signoff` of 3c1f6e4) and the release bars S34 and S35 pass, the own check `check-review-sram` fails two cases (signoff/pending) |
| 1.0 | 160ca4d | RTL, constraints, flow and sign-off configurations of 7190019, with the order of the sign-off runs in `make signoff` from 131abaf | R07 | signed off: S28, S29 (`make signoff` at 131abaf); release bars S26, S27 (`signoff run --release`) |

The RTL was frozen at commit bd4a0af and changed twice since: at commit
ef213d4 (a register slice at the stream input, from the flat timing of
run R02; specification section 14) and at commit 3c1f6e4 (the flush exit
of section 2.6).

## Release 1.1 (run R09)

Release 1.1 is built by run R09: `make signoff SIGNOFF_RUN_ARGS=--record`
from a fresh clone of 3c1f6e4 with `build/` linked to an empty cache
folder and no step by hand, 2 h 37 min on 28 December
(runs/r09_release_run.rst). It is not signed off. Both levels give
SIGNOFF PASS and every own check passes but one, `check-review-sram`,
which fails two cases on the top's tree stage, so `make signoff` ended
"not signed off". The two misses stand in signoff/pending:

| Case | Limit | R09 | Cause |
|---|---|---|---|
| retap.latest_register | no other feed of a repeater chain makes the latest top register earlier | 725.5 ps at SS (`u_state_loader.word[75]_reg`), 722.5 ps with chain `wire10294` fed from `clknet_3_7_0_clk_regs` | the retap chooses each chain's feed before the SRAM buffers load the tree and does not judge it again |
| retap.late_spread | no other feed makes the late spread narrower | 117.6 ps, 114.6 ps with that feed | as above |

Trial T27 (runs/t27_retap_again.rst) judged the chains again once the
SRAM feeds stood. With the SRAM buffers at R09's two sizes it met both
cases on R09's placement, but key macro 0's clock pin, fed from the net
that the chain moved onto, then came 15.6 ps after its aim, where
`sram.aim` allows 15 ps. With `BUFx16f_ASAP7_75t_L` as a third size all
15 cases pass, and that is the flow of main from commit ef869bd (section
What is open). Flat clock skew on R09's routed top is 83.9 ps at SS
against the limit of 100 ps, so the miss is in the tree stage's estimate
only.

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
- SRAM clock feeds (specification section 10.5): the routed balance
  follows each SRAM wire to its pin, the flow repeats the SRAM wires on
  row sites, and each feed is judged with its wire repeated and by how far
  it and the feeds before it move the registers (design review K28). The
  flow's stages read SRAM views that hold the 227 ps input limit
  (flow/sram_limits.py).
- ECO passes: when the router stops on DRT-1231 (a pin without an access
  point, at a net that the pass did not change), flow/eco_pass.sh routes
  the pass again in a new session with the wires of the named pins' nets
  taken off, and after three such retries routes every signal net again
  from its guides. R09 met no DRT-1231.

## Results of release 1.1

The following table compares the targets with the measured results of
R09 (commit 3c1f6e4). S32 is the tile's sign-off and S33 the top's, both
in R09's `make signoff`; S34 and S35 are the release bars on R09's build;
"own check" is the project's own check in R09. The last column names any
other run. R09's tile gives the same figures as R07's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 27 groups (setup +18.5 ps, hold +1.3 ps); release bars pass, 28 groups | S32, S34 |
| Top sign-off | SIGNOFF PASS | PASS, 29 groups, with drc, lvs and the die-area goal; release bars pass, 30 groups | S33, S35 |
| Top setup, sign-off | slack at least 0 | +11.8 ps at SS (`g_tile[2].u_tile/scan_out[0]` to `scan_out[8]`); into a register +15.8 ps (`g_tile[2].u_tile/state_out_data[13]` to `u_state_loader.word[125]_reg`) | S33 |
| Top hold, sign-off | slack at least 0 | +4.7 ps at FF (`key_write_data[79]_reg` to `key_write_data[69]_reg/SI`), +28.9 ps at SS | S33 |
| Worst pin slew | 320 ps (tile inputs 290 ps) | top 285.6 ps at `u_broadcast.west_data[163]_reg/D` (34.4 ps of margin); tile 298.2 ps at FF, 276.2 ps at SS (21.8 ps of margin) | S33, S32 |
| Slew inside the tiles, flat | 320 ps; SRAM inputs 227 ps | 0 pins over; top's worst 287.3 ps, tiles' 276.2 ps; SRAM inputs 0 of 1,346 over, worst 137.4 ps at a key macro's `wd_in[109]` (clock pins at most 85.8 ps) | own check |
| Worst output load | the cell's limit | top 10.7 of 23.0 fF; tile 7.9 of 23.0 fF | S33, S32 |
| Flat timing, SS setup | slack at least 0 | +18.5 ps (inside `g_tile[0]`); broadcast +296.6, stall +209.9 | own check |
| Flat timing, FF hold | slack at least 0 | +1.7 ps (inside `g_tile[4]`); broadcast +6.8, stall +141.6 | own check |
| Stream and scan ports, flat | slack at least 0 | worst input +49.9 ps (`m_axis_tready`, also the worst stream input), `scan_in[16]` +53.2 ps; worst output +29.7 ps (`scan_out[8]`) | own check |
| Compute-clock skew, flat | 100 ps | SS 72.5 ps early, 83.9 ps late with the SRAM clock pins (83.8 ps late without); FF 62.9 and 72.8 ps | own check |
| Clock insertion delay, SS late | reported | top registers and SRAM clock pins 675.8 to 742.0 ps, tile clock inputs 413.4 to 426.8, tile flops 702.7 to 759.8 (FF in the specification, section 10.4) | own check |
| SRAM feeds and retap, tree stage | the 15 cases of design review 6.5 to 6.7 | 13 pass; retap.latest_register and retap.late_spread fail by 3.0 ps (above) | own check |
| Port-register skew | 55.6 ps (clk) | 13.0 ps | S33 |
| Static IR drop, each rail | 3% in all; top at most 2%, tile at most 1% | VDD: top 1.21% + tile 0.31% = 1.53%; VSS: top 1.21% + tile 0.31% = 1.51% | S33, S32 |
| Power at the workload (TT) | reported | top 140.4 mW (tiles and SRAMs 124.9 mW of it); tile 10.4 mW | S33, S32 |
| Routing layers | signals M2 to M7 (top), M2 to M6 (tile) | top M2 to M7 (467 mm of wire), tile M2 to M6 (98 mm) | S33, S32 |
| M8 and M9 | power only | 0 signal wire on M8 and M9 | S33, S32 |
| Ports | south edge | every signal port on the south edge | own check |
| SLVT share of cells | at most 35% | 0% at both levels | own check |
| Die area, frozen outline | tile at most 5,600 um2, top at most 102,900 um2 | tile 5,594.8 um2 (53.4 x 104.8 um), top 102,876 um2 (453.6 x 226.8 um) | S32, S33 |
| Tile utilization, placed | 58% | 58.1% (61.3% after routing) | own check |
| Channels between tiles | at most 12 um | 11.88 um widest | own check |
| Keep-out, 30 x 30 um | no cells, no M1 to M5 shapes | none in the database or the GDS | own checks |
| Top global route | no overflow | 0 overflow (M2 and M3 derated 0.25, M4 to M7 0.10) | R09 |
| DRC after routing | 0 | tile 0; top 0 after detailed routing and after each ECO pass; sign-off drc on the GDS passes | R09, S33 |
| Scan shift through every chain | every chain shifts | tile 4 of 4, top 37 of 37 (32 through the tiles) | own check |
| Control outputs known after reset | no X or Z | passes | own check |
| Throughput `pairs_per_cycle` | at least 6.68 | 7.91 (bench `workload`) | S32, S33 |
| Full frame, 14,080 positions | bit-exact to the model | 3,520 of 3,520 output beats; sustained 24,807,401 cycles, `pairs_per_cycle` 7.99; with random input gaps and output back-pressure 25,038,575 cycles, 7.92 (seed 7) and 25,044,287 cycles, 7.92 (seed 11) | F03 |
| Coverage, lines and branches | at least 90% | passes at both levels (top 99.0% and 98.4%, tile 100% and 100%) | S33, S32 |
| Mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 18 of 20, tile 30 of 30 and 17 of 20; 3 survivors proved equal at their outputs | S33, S32; proofs M01, c5650db |
| Hand-off read-back | every view reads, none over 2 ps optimistic | every view reads; 4,440 port figures of both levels at SS, FF and TT, none over 2 ps optimistic | own check |
| Tile cells | about 27,000 | 21,863 synthesized, 2,369 flops | S32 |
| Top's own cells | 24,000 (corrected from 14,000) | 23,990 synthesized, 4,462 flops | S33 |

## What is open

- Release 1.1 is not signed off: `check-review-sram` fails its two retap
  cases by 3.0 ps on R09's tree stage (section above, design review K29).
  From commit ef869bd the flow judges the chains again once the SRAM feeds
  stand, chooses the SRAM feeds again after a move, and offers
  `BUFx16f_ASAP7_75t_L` as a third SRAM buffer size. On R09's placement
  its tree stage passes all 15 cases (trial T27, third form). No layout of
  that flow has been routed or signed off yet.
- A review of commit ef869bd found four faults that do not occur on R09's
  placement (design review 6.9, K30 to K33): a chain that moves back in
  the second round leaves a tree that is not judged again, the 0.05 ps
  tie can disagree with the check's 0.1 ps reading, the check counts a
  moved chain's own feed as an alternative, and a feed that the flow
  passes over for distance is still judged by the check.
- The ECO retry's last resort (every signal net routed again from its
  guides) has been run only against a stand-in for OpenROAD
  (`make ci-eco-pass`) and up to the router's start, not through a
  routing. Why the router finds no access point at some scan-enable pins
  (trials T22, T25 and run R08) was not found.
- At FF the LVT SRAM clock stages come up to 29 ps after the aim, which is
  set at SS (review K24). Hold at the SRAM inputs is repaired at FF.
- The tile's views are up to 33 ps pessimistic at SS at their early
  figures behind the SDC's driver (doc/integration.rst section 8.3).
- Mutant survivors (runs/m01_mutant_survivors.rst): of five at the top and
  three at the tile, three are proved equal at their module's outputs
  (`make check-mutant-proofs`). Five stay weaknesses: the state buffer's
  macro-0 enable, three lost resets of lane valid bits, and the sums-out
  gate's stall term (proved only under the stall rule of specification
  section 2.4). No test can see any of them at the top's ports.
- The full-size frame ran with random input gaps and output back-pressure
  at two seeds and one traffic setting (F03). No full-frame run is part of
  CI (about 10 minutes for `make check-full-frame` with its bench build).
- Hand-off (doc/integration.rst section 12): the latest outputs of the
  views lie up to 20.4 ps late, an offset made inside the model writer
  (probe H02); the views carry no derate, so the tile's own 5% on its
  paths is seen only in flat timing; the SRAMs' timing views are typical
  only, so every figure that rests on them is an estimate.
- The tile pictures (doc/images/match_tile_*.png) are drawn from R07's
  tile, whose figures R09's tile repeats. R09's tile synthesis log was
  overwritten after the run by a stopped `make -B pictures`.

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
fresh clone with an empty HOME passed it at commit 4f21d47 in 13 minutes
beside run R10, at 33fdf96 in 13 minutes beside run R09, and at 0bf7d57
in 12 minutes alone on the machine.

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
to S02's), so the Makefile pins them to those of run R09: `THREADS=8`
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
`make check-review` (the design review's testbenches), and each own check by name
(`make check-flat-timing`, `check-clock-skew`, `check-flat-slew`, `check-slvt`,
`check-scan-shift`, `check-keep-out`, `check-floorplan-final` and their
`-selftest` targets). `python3 model/make_cases.py` regenerates the test
cases.

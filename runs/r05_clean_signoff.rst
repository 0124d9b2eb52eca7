.. ===========================================================================
.. r05_clean_signoff.rst : make signoff with SRAM feeds chosen by arrival
.. ===========================================================================

=====================================================================
R05: ``make signoff`` with the SRAM clock feeds chosen by arrival
=====================================================================

1. Cause of R04's skew miss at the SRAM clock pins
==================================================

On run R04 the own check ``check-clock-skew`` read 123.7 ps late at SS
over the registers and SRAM clock pins, against 100 ps. Besides the two
west-channel registers (runs/r04_clean_signoff.rst, section 7, and commit
634369b), the six SRAM clock pins spread from 666.7 to 789.5 ps, flat:

=========================  ===========  ===========
SRAM (R04, flat)           SS late, ps  FF late, ps
=========================  ===========  ===========
key macro 0                789.5        427.4
key macro 1                742.4        397.5
key macro 2                788.5        426.3
key macro 3                741.9        396.9
state macro 0              667.3        358.2
state macro 1              666.7        357.6
=========================  ===========  ===========

Each SRAM has a buffer of its own at its clock pin. At the tree stage it
was fed from the net two nets above the nearest leaf of the register
tree. Read on R04's final database, those two nets lay inside a repeater
chain for the key macros: key macros 0 and 2 were fed from ``net10282``,
behind the repeaters ``wire10294``, ``wire10289`` and ``wire10288`` below
``clkbuf_4_13_0_clk_regs`` (about 140 um of wire), key macros 1 and 3
from ``net10283``, one repeater higher. The state macros were fed from
``clknet_4_15_0_clk_regs``, a tree level, one level above the registers'
leaves, and came 40 ps before the register mean (707.3 ps).

2. Change
=========

``flow/top_clock.tcl`` (``choose_sram_feeds``) moves each SRAM buffer, after
the tree is built and the repeater chains are retapped, to the net of the
free-running register tree whose estimate brings the SRAM clock pin
nearest to 10 ps before the top's register mean. Nets with a pin within
120 um of the SRAM clock pin are tried; the buffer stands beside the
net's nearest pin and drives the wire to the SRAM. The nets are ranked by
a one-net estimate and the best three, with the first feed, are judged
again with the whole placement estimate. The 10 ps lead is there because
the SRAM inputs carry the top's tightest hold margin (+1.1 ps at FF on
R04). ``flow/eco_clock.tcl`` gives the SRAM buffers a step in the routed
balance: one more than 15 ps ahead of that aim gets delay ahead of its
buffer; one late is reported.

The skew report's header said that SRAM clock pins are not part of the
limit, while the check counts them (the top's row holds them). The header
now says so, and the report gives the skew without the SRAM pins as a
figure that is not judged.

3. Trials on R04's databases
============================

T09 ran ``flow/cts.tcl`` of this change on R04's placed top
(``3_place.odb``), 8 threads, outside the build. The first version, which
tried only nets within 50 um and judged them by the one-net estimate
alone, found one net for key macro 0 and missed the whole estimate by up
to 50 ps; it was stopped. The version committed gives, before the tiles'
trunk is matched (register mean 466.1 ps before the moves, aim 456.1 ps):

=============  =================  =====================  ================
SRAM           feed before        feed chosen            ps, before/after
=============  =================  =====================  ================
key macro 0    ``net10282``       ``clknet_3_7_0``       547.3 / 478.7
key macro 1    ``net10283``       ``clknet_3_2_0``       491.3 / 450.8
key macro 2    ``net10282``       ``clknet_3_7_0``       536.3 / 464.2
key macro 3    ``net10283``       ``clknet_3_4_0``       492.8 / 453.6
state macro 0  ``clknet_4_15_0``  ``net10273``           437.8 / 453.0
state macro 1  ``clknet_4_15_0``  ``net10273``           439.9 / 462.2
=============  =================  =====================  ================

(The "before" figures are the whole estimate with the first feed; the
"after" ones are read once the buffers are legalised.) The SRAM pins then
spread over 27.9 ps instead of 129.0 ps. The tree stage ends at +6.1 ps
setup and +3.7 ps hold (R04's tree stage P16: +6.4 and +6.0 ps), with no
failing endpoint and 62,866 um2 of cell area.

T10 ran the routed balance of this change on R04's routed top
(``5_route.odb`` and its SPEF), up to the end of the balance only, to
exercise the SRAM step: the state macros' buffers, 29.3 and 18.6 ps ahead
of the aim, each got one delay buffer (gaps then +1.7 and +2.3 ps); key
macros 1 and 3, 36 ps behind the register mean and so within the 50 ps
late tolerance, were left without a line; key macros 0 and 2, 83 ps
behind the mean, were reported and left. (These arrivals are the ECO
session's, with the tiles as views; they read about 57 ps under the flat
figures above.) No routed top has the tree-stage change yet.

4. Review and trial T11
=======================

The design review of both clock changes (doc/design_review.rst, section
6.4) read T09's tree and found the SRAM buffers 90.9 to 117.9 um from their
SRAM clock pins with no repeater, with 183.3 to 246.6 ps of slew at the pins
(K12, past the 227 ps that the SRAM tables cover), and the repeaters
``wire10288`` and ``wire10289`` left with no load (K11). Run R05 had
already passed its tree stage with that code. After it,
``choose_sram_feeds`` takes the buffers in name order, removes a feed left
with no load together with its repeaters, and runs ``repair_clock_nets
-max_wire_length 60`` on the moved nets; the routed balance takes the
register mean again after its step 1 (K18).

T11 ran ``flow/cts.tcl`` of that change on R04's placed top, at 4 threads
(R05 held 8 to 10). It removed the two repeaters, and with the repeaters
in place and the buffers legalised the SRAM clock pins read:

=============  ==============  ==========
SRAM           SS late, ps     slew, ps
=============  ==============  ==========
key macro 0    469.9           55.1
key macro 1    442.4           76.4
key macro 2    464.9           134.7
key macro 3    440.6           75.1
state macro 0  443.1           80.2
state macro 1  452.7           86.7
=============  ==============  ==========

The register mean was 466.6 ps, so the SRAM pins lie 29.3 ps apart and
between 26.0 ps before and 3.3 ps after it. The tree stage ends at +6.1 ps
setup and +5.8 ps hold (T09 +3.7 ps), with no failing endpoint and
62,814.6 um2 of cell area. No routed top has this change.

5. Run
======

A fresh clone of commit 40b3122 with ``build/`` linked to an empty folder
under /var/cache ran the following command at the pinned thread counts (8
for the stages, 10 for detailed routing, 8 for the ECO passes)::

  make signoff SIGNOFF_RUN_ARGS=--record

It started at 12:56 on 26 December and ended at 16:54, after 3 hours
58 minutes, with every stage built and no step by hand. Trials T11 and
T12, the design review's sessions and the second full-frame seed ran
beside it on the remaining cores. The tile was rebuilt from its RTL and
signed off as before (S18). The tree stage of the top repeated T09's log
line for line. The following table compares the top's stages with R04
(P16); the ECO figures are the flow's own timing, with ``scan_en`` free.

=============  ====================  ====================  ====================
Stage          R05 setup, hold (ps)  R04 setup, hold (ps)  R05 cell area (um2)
=============  ====================  ====================  ====================
placement      +20.7, +4.6           +20.7, +4.6           62,567.7
tree           +6.1, +3.7            +6.4, +6.0            62,866.1
global route   +0.6, +6.0            -26.8, +1.3           62,900.1
route          -29.8, -4.8           -38.2, -13.6          62,900.1
ECO pass 1     +5.0, -1.8            +16.4, -3.2           n/a
ECO pass 2     +7.1, +4.4            +28.4, -0.6           n/a
=============  ====================  ====================  ====================

Global routing had no overflow, and detailed routing and both ECO passes
ended with no marker. The ECO's balance (E08) removed ``wire10288`` and
``wire10289``, which the SRAM moves had left without load (review K11),
put one or two delay buffers ahead of the leaves 80 and 81 that the retap
had made early (review K20: 590.2 and 586.1 ps against a mean of 645.5 ps
before, gaps -0.1 and -1.4 ps after), and delayed four SRAM buffers in its
new step (state macro 1 and key macros 1 to 3, gaps -1.6 to +6.4 ps).

6. Verdicts
===========

The run's last lines::

  match_tile: SIGNOFF PASS match_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  match_engine: SIGNOFF FAIL match_engine (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: not signed off

The tile's sign-off run is S18 and the top's S19. The following table
gives the top's main figures against S17 (R04).

==========================  ====================  ====================
Figure                      S19 (R05)             S17 (R04)
==========================  ====================  ====================
setup, SS                   +9.2 ps               +28.9 ps
hold, FF                    +4.7 ps               +1.1 ps
hold, SS                    +30.0 ps              +27.3 ps
worst pin slew              287.0 ps              287.7 ps
static IR drop, VDD         1.37%                 1.75%
static IR drop, VSS         **2.40%** (fails)     1.70%
power at the workload (TT)  140.2 mW              140.1 mW
cell area (standard cells)  3,889.9 um2           3,827.9 um2
wire                        468.9 mm              463.3 mm
clock skew (sign-off)       68.2 ps               100.5 ps
port-register skew          16.2 ps               14.6 ps
==========================  ====================  ====================

The worst setup path of S19 is ``g_tile[7].u_tile/scan_out[2]`` to
``scan_out[30]``, the port's 500 ps output budget. ``--record`` wrote R05's
figures into the clone's runs/signoff.csv; since the top is not signed
off, that file was not committed, and the committed record stays R04's.

7. Own checks
=============

Every own check passes but ``check-flat-timing``:

==================================  ========  ==========================================
Check                               Verdict   Figure
==================================  ========  ==========================================
check-clock-skew                    pass      SS 65.6 ps early, 79.0 ps late; FF 57.1
                                              and 67.9 ps (limit 100 ps, SRAM pins
                                              counted)
check-flat-timing                   fail      SS setup -3.5 ps at ``scan_out[30]``, one
                                              endpoint; FF hold +1.7 ps
check-flat-slew                     pass      top 288.8 ps, tiles 276.2 ps
check-scan-shift                    pass      37 chains
check-floorplan, -final             pass
check-keep-out                      pass
check-reset-x                       pass
check-slvt                          pass      0%
check-handoff-readback              pass      19 of 20 arc figures flagged over 5 ps
self-tests (six targets)            pass
==================================  ========  ==========================================

The flat late insertion delay at SS is 656.5 to 727.3 ps on the top's
registers and SRAM pins (SRAM pins 658.4 to 671.1 ps, against 666.7 to
789.5 ps on R04), 685.8 to 735.5 ps on the tile flops and 397.3 to
402.5 ps on the tile clock inputs. At FF the figures are 349.5 to 395.8,
369.8 to 395.8, 381.3 to 417.4 and 226.7 to 233.2 ps. The SRAM clock pins
read up to 216.8 ps of slew at SS and 205.0 ps at FF, the K12 figure on the
routed top, under the 227 ps that the SRAM tables cover; R04 read 33.2 ps.

8. Misses
=========

**Static IR drop on VSS at the top, 2.40% against 2%.** The worst node is
``clkbuf_sram_3`` at (246.7, 52.9) um, 16.8 mV. The choice of feeds placed
key macro 3's buffer there, beside the nearest pin of its new feed
``clknet_3_4_0_clk_regs``, from where the BUFx12 drives the wire to its
SRAM. The same row was the worst VSS node on R04 as well, at 11.9 mV under
a clock leaf buffer and an ECO delay buffer at x = 256 um. Section 10
gives the cause found after the run. It is listed in signoff/pending.

**Flat setup at ``scan_out[30]``, -3.5 ps** (``scan_out[31]`` +2.4 ps),
from ``g_tile[7]...key_y[4]_reg`` through the tile's ``scan_out[2]``. The
view-based sign-off reads the same path at +9.2 ps. The launching flop is
clocked at 727.2 ps flat, and the output budget counts from a top register
at 678.7 ps. The tile's clock-to-output arcs were written at an ideal edge
at the tile's ``clk`` pin, while the top's trunk delivers 95.8 ps there at
SS; the tile's tree turns that slower edge into a later flop clock. Trial
T12 wrote the SS view of R05's tile with 100 ps at ``clk`` (commit
18dc8cc): the ``scan_out`` arcs come out 32.1 ps later, which the top's
repair would then see. No top has been built on those views.

The flat skew, the target that R04 missed, passes with 21.0 ps of margin.

9. After the run
================

Commit 56a599f (repeaters on the SRAM nets, emptied feeds removed, trial
T11) and commit 18dc8cc (tile views at the trunk's clock edge, trial T12)
came after R05, and commit c70aad8 (SRAM grid halo, trial T13, section
10) after them, so the flow on main is no longer R05's. None has a routed
top. With repeaters behind it, key macro 3's buffer still stands beside
its feed's nearest pin (T11 chose the same feed for it), with a shorter
wire to drive.

The release bars were tried once, on R04's databases in a clone of
0014235: ``signoff run --release`` gave SIGNOFF PASS for the tile (28
groups) and for the top (30 groups). R04 missed the flat skew, so nothing
was released from it; the runs show only that the release bars add no
miss to a level that signs off.

10. Trial T13: the VSS rail below the key macros
================================================

R05's VSS drop map was read row by row. Between x = 187 and 320 um the
rail at y = 52.92 um stands out, with a mean of 3.68 mV against 1.5 to
3.5 mV on every other rail; it is the last VSS rail below key macros 1 and
3 (their lower edge at 53.95 um). Counted on R05's database between x = 187
and 266 um, that rail is crossed by 2 M5 straps with 2 via stacks down to
M2, where the rails below have 14. The SRAM grid's 1 um halo ends the
core's M5 straps at 52.95 um, so the rail feeds its cells from two points,
and the BUFx12 of key macro 3 in that row drew its 16.8 mV there. On R04
the same row held a clock leaf buffer (11.9 mV).

T13 ran flow/top_pdn.tcl with a halo of 0.3 um on R05's floorplan
(``2_1_floorplan.odb``), outside the build. The rail at 52.92 um then has
14 M5 straps and 14 via stacks, as the rails below; the keep-out stays
clear of supply shapes on M1 to M5, and pdngen gave no warning. The rails
in the 2.1 um channel between the stacked key macros (y = 138.24 to
139.86 um) keep 2 straps either way, since the channel is narrower than
the core's strap pattern needs; on R05 they read 1.9 to 2.2 mV mean. The
grid of T13 was not analysed for drop or DRC, and no routed top has it.

11. Preview P18 of main's flow
==============================

P18 is a preview, not a clean run. A clone of commit 1ab7a01 was given a
copy of R05's build folder, and ``make cts-top`` and then the global route
target rebuilt what the three changes after R05 touch: the tile's views
(clk at 100, 85 and 75 ps), the top's grid (0.3 um SRAM halo),
placement, tree (SRAM nets with repeaters) and global route, at the
pinned thread counts. The tile itself and the top's synthesis and
floorplan were R05's.

=============  ====================  ====================  ====================
Stage          P18 setup, hold (ps)  R05 setup, hold (ps)  P18 cell area (um2)
=============  ====================  ====================  ====================
placement      +20.5, +3.4           +20.7, +4.6           62,566.4
tree           +1.5, +6.0            +6.1, +3.7            62,806.6
global route   -0.5, +6.0            +0.6, +6.0            62,838.4
=============  ====================  ====================  ====================

At the tree stage the retap again removed two emptied repeaters
(``wire10278`` and ``wire10285``), and the SRAM clock pins read 440.0 to
467.3 ps at 33.1 to 135.2 ps of slew, with the trunk matched at 675.3 ps
for the registers and 669.9 ps for the tile flops. Global routing had no
overflow; three endpoints missed by up to 0.5 ps (TNS -1.1 ps), which the
ECO passes repair. The lower setup slack at the tree stage follows from
the tile views' later clock-to-output arcs. Detailed routing, the ECO
passes, sign-off, drop analysis and the own checks were not run on P18.

12. Design review of the SRAM feeds and the retap by latest leaf
================================================================

The design review (doc/design_review.rst, section 6.4) read the retap that
judges each repeater chain by its latest leaf (commit 634369b) and the SRAM
clock feeds chosen by arrival, with the SRAM step of the routed balance
(commit 40b3122). ``make check-review-sram REVIEW_SRAM=FOLDER`` reads the
top's tree database of a build folder (``match_engine/4_cts.odb``, or the
one that ``REVIEW_SRAM_DB`` names) with that folder's tile views, in two
sessions: SS and FF for the late arrivals, slews, loads and hold, and SS
alone for the early arrivals (tests/review/sram_feeds.tcl). The verdicts
come from tests/review/sram_feed_cases.py. Every figure is a placement
estimate at the tree stage, as the tree step itself takes them. Last, the
session runs ``repair_clock_nets -max_wire_length 60`` in memory and
reports the SRAM clock pins after it, a figure that is not judged (K12).
The target was run on the tree database of trial T09 (commit 40b3122 on
R04's placed top) with R04's tile views, and on R04's own tree database.
The retap cases compare T09's tree with chain ``max_length10271`` moved
back, in memory, to the net that R04's retap chose
(``REVIEW_CHAIN_FEEDS``). On R04's tree that net is the chain's own, so the
three retap cases pass there and show nothing. The cases in full:

- K10 (high). An SRAM buffer is fed from behind a clock gate, from the pclk
  tree or from the tile trunk. free_register_net accepts a net only if every
  driver up to the clk port is a buffer and none is a tile trunk or SRAM
  buffer. On T09's tree all six feeds pass through buffers only to clk. The
  state macros' feed is the net of the east broadcast gate's clock input,
  ahead of the gate (see K14). Fix: none needed. Covered by
  sram.free_running, selftest with a buffer fed from a gate's output.
- K11 (medium). Moving a buffer leaves a tree buffer driving nothing. On T09
  key macros 0 and 2 leave net10282, so the repeater wire10288 drives
  nothing and wire10289 drives only wire10288. choose_sram_feeds removes no
  emptied branch, and remove_unloaded_branch would not take them, since it
  removes clkbuf_* cells only. Both stay through routing as loads on the
  chain below wire10294, until the ECO's remove_unloaded takes them out and
  the net above them falls back to an estimate (as for the E05 case of 6.3).
  Fix: remove emptied drivers of any name after the SRAM moves, before
  repair_clock_nets. Covered by sram.unloaded_buffers, selftest with a spare
  buffer on a tree net.
- K12 (high). The SRAM buffer now drives the whole wire to its SRAM. On
  T09's tree the six buffers stand 90.9 to 117.9 um from their SRAM clock
  pins with no repeater, against the 60 um spacing of section 10.1, and no
  repair_clock_nets runs after the move. The placement estimate at SS gives
  183.3 to 246.6 ps at the pins, three of them over the SRAM libraries' 227
  ps (state macro 1 246.6, state macro 0 240.9, key macro 0 229.7 ps), the
  end of the range that the SRAM's tables cover. On R04's tree the buffers
  stood 1.5 to 1.9 um from the pins (32.6 ps). Fix: leave the buffer beside
  the SRAM and let the tree net carry the wire, or run repair_clock_nets
  -max_wire_length 60 after choose_sram_feeds and judge the feeds with the
  repeaters in. In memory on T09's tree that repair puts 9 repeaters on the
  six SRAM nets only, the slews fall to 55.1 to 134.7 ps and the pins move
  by -13.0 to +0.7 ps. Covered by sram.wire_length and sram.slew, selftest
  with a buffer moved 100 um.
- K13 (medium). No check sees K12. In a session set up as the tree stage the
  timer holds a slew limit on the SRAMs' outputs only (1,280 pins at 227
  ps), none on their clock or data inputs. repair_design, the ECO's slew
  rounds (section 11.4 names 227 ps on the SRAMs' pins) and check-flat-slew
  all take their limits from the timer, so none of them judges an SRAM clock
  pin. The flat skew report shows the SRAM pins' slew and does not judge it.
  Fix: a clock-path limit (set_max_transition -clock_path) of at most 227 ps
  in the top's constraints, or the SRAM pins in the flat slew check with the
  libraries' 227 ps. Covered by sram.slew_limit_held.
- K14 (medium). The added load shifts the registers of the feed net. The
  choice judges the SRAM pin only. On T09 both state macros' buffers
  (BUFx12) sit on net10273, which the BUFx4f repeater wire10279 drives and
  which clocks the east broadcast gate, so the gated registers behind it
  come up to 5.4 ps later (east_data[23]_reg) and the register mean 1.1 ps
  later. On R04's tree the old feeds moved buffer_write_data[0]_reg by 12.0
  ps. Fix: judge each candidate also by the earliest and latest register
  below the net, or leave out nets that a repeater drives. Covered by
  sram.load_shift (10 ps bound), selftest with a 0.1 ps bound.
- K15 (low). The moved buffer is placed at the centre of another cell's pin
  and overlaps it until detailed_placement. On T09 every SRAM buffer stands
  on a site inside the core and overlaps no cell once legalised. Fix: none
  needed. Covered by sram.placement, selftest with a buffer on a register.
- K16 (medium). The SRAM clocks move after the tree and before the tree's
  hold repair, and again in the balance's step 1b, which runs after it. On
  T09 the state macros come 15 to 25 ps later than on R04 (655.5 and 664.7
  against 640.0 ps at SS), and the worst hold at their inputs at FF falls
  from 17.5 to 3.7 ps (wd_in[124] of state macro 1), the worst hold of T09's
  tree stage and under the tree's 6 ps repair margin. Fix: none at the tree.
  The ECO repairs hold after its balance (flow/eco.tcl), so sign-off shows
  the result. Covered by sram.hold (at least 0 ps at the tree stage),
  sign-off hold of R05.
- K17 (low). The aim is missed late, which the balance cannot correct. On
  T09 key macro 0 ends 22.1 ps after its aim (681.2 against 659.1 ps), the
  best of four finalists among 30 nets within reach. Step 1b delays only
  pins ahead of the aim and leaves pins up to 50 ps after the register mean,
  so the pin keeps that offset. It lies inside the registers' spread (607.7
  to 712.4 ps late, early alike at SS), so it sets no skew on T09. Fix:
  state the late window of step 1b in section 10.3, or widen the reach for a
  pin that no net brings within 15 ps. Covered by sram.aim,
  sram.within_registers and sram.within_early, selftest with a leaf net as
  feed.
- K18 (low). The 10 ps lead of the tree stage and the aim of step 1b differ.
  The balance takes the register mean before step 1 delays the early leaves.
  On R04 step 1 delayed 398 registers, which raised the mean by 2.4 ps
  (5_3_eco.log), so step 1b aims 12.4 ps ahead of the mean that follows. The
  tree stage averages the 4,370 SDFH registers on clk, the balance also the
  six DFF synchronizer stages on clk. Fix: take the mean again after step 1,
  and use one register list in both steps. Covered by reading of
  flow/top_clock.tcl, flow/eco_clock.tcl and R04's 5_3_eco.log.
- K19 (low). The result depends on the order of the SRAM buffers in the
  database (on T09 clkbuf_sram_0, 5, 4, 3, 2, 1), since each is judged with
  the ones before it already moved. State macro 1 was chosen at 458.6 ps and
  read 462.2 ps once state macro 0's buffer joined the same net and both
  were legalised. The order is the same on every run of one database. Fix:
  take the buffers by name and judge every pin again once all have moved.
  Covered by reading of T09's 4_cts.log.
- K20 (medium). The retap by latest leaf makes the chain's other leaves the
  earliest registers. On T09's tree, chain max_length10271 on
  clknet_3_6_0_clk_regs brings its far leaf (query_valid[1]_reg) from 740.7
  to 704.2 ps but its leaves clkbuf_leaf_80 and clkbuf_leaf_81 (14
  registers) to 607.7 to 609.0 ps, 61 ps before the register mean and 13.5
  ps before the earliest register with the chain on clknet_4_12_0_clk_regs
  (621.2 ps). The late spread still narrows from 119.5 to 104.7 ps. Step 1
  must add at least 51 ps ahead of each of the two leaves with at most four
  buffers, where R04 needed one BUFx6f of about 22 ps. Fix: none if R05's
  balance closes the gap within its four buffers. Otherwise judge candidates
  also by the chain's earliest leaf against the delay that the balance can
  add. Covered by retap.latest_register, retap.earliest_register and
  retap.late_spread (the other feed tried in memory), R05's 5_3_eco.log.
- K21 (low). The specification's text lags the code. Section 10.1 still says
  that a chain is moved when that brings its leaf's sinks nearer the
  register mean, while the retap judges the latest leaf. It says that long
  clock wires get repeaters every 60 um, which the SRAM wires do not (K12),
  and section 11.4 that the ECO takes the SRAMs' pins at 227 ps, which holds
  for their outputs only (K13). The run record gives the aim of T09 as 456.6
  ps, where the code aimed at 456.1 ps (mean 466.1 ps before the moves).
  Fix: rephrase sections 10.1 and 11.4 and the run record. Covered by
  reading.
- K22 (low). The skew report's header disagrees with the check. The check's
  register list holds the SRAM clock pins (on R04 the top's row counts 4,382
  sinks and starts at the state macro's 666.7 ps), and the header now says
  so. The line without the SRAM pins drops them from that list and is not
  judged. Fix: none needed. Covered by reading of flow/flat_report.py and
  R04's clock_skew.txt.

``make check-review-sram-selftest`` made six faults in memory on T09's
tree: a feed from a clock gate's output, two SRAMs on one buffer, a spare
buffer with no load, a buffer on top of a register, a buffer 100 um from
its SRAM and a feed from the latest register's leaf. Each was caught by its
case. The verdicts were also run with a load bound of 0.1 ps, a hold bound
of 100 ps and the retap's two feeds swapped, and each of those cases
failed. The cases that fail on T09 are seen failing there, and
sram.within_registers, sram.within_early and sram.load_shift fail on R04's
tree (key macros 0 and 2 after the latest register, 12.0 ps of load
shift).

R05 was in progress during the review. Its tree-stage log (``4_cts.log``)
is the same as T09's, line for line, so the tree-stage cases are expected
to hold on R05's tree. R05's databases were not read. No routed or
extracted database of either change existed during the review, so the
slews of K12 and the hold of K16 are estimates, and flat timing was not
run. The balance's step 1b was read and not run (trial T10 is its only
run). K18, K19, K21 and K22 rest on reading.

K11, K12, K18, K19 and K21 were answered after the review, in the commit
that follows it. The SRAM feeds are taken in name order, a feed left with
no load is removed with its repeaters, and the moved SRAM nets get
repeaters every 60 um. The balance takes the register mean again after its
step 1, and sections 10.1 and 11.4 of the specification and this record
were corrected. Trial T11 of that code on R04's placed top removed
``wire10288`` and ``wire10289`` and gave 55.1 to 134.7 ps of slew at the
SRAM clock pins, with the pins at 440.6 to 469.9 ps against a register
mean of 466.6 ps (section 4). The cases of ``check-review-sram`` were run
again on T11's tree. sram.slew passes (55.1 to 134.7 ps, none over
227 ps), sram.unloaded_buffers, sram.placement and sram.within_registers
pass, and sram.aim fails by 1 ps (key macro 3 16.0 ps ahead of its aim,
which the balance's step 1b delays).

The target now traces each SRAM clock pin back through its repeaters
(``wire*`` and ``max_length*`` cells) to ``clkbuf_sram_N``, and
sram.wire_length judges the longest unrepeated segment of that path
against the 60 um spacing, with the length of the whole path reported
beside it. On T11's tree every SRAM has a buffer of its own, behind 9
repeaters in all, and every buffer is fed through buffers from clk, so
sram.count and sram.free_running pass. sram.wire_length fails, because
three segments are longer than 60 um between pin centres although
``repair_clock_nets -max_wire_length 60`` ran: 73.4 um from ``wire10302``
to key macro 2, 66.9 um between the two repeaters of key macro 0 and
61.2 um from ``clkbuf_sram_3`` to ``wire10301``. The paths are 94.4 to
122.7 um long. sram.slew_limit_held, sram.aim and retap.earliest_register
(607.7 against 621.2 ps) also fail, and the other 11 cases pass. On R04's
tree, with no repeaters on the SRAM nets, the verdicts are unchanged (1.5
to 1.9 um from buffer to pin), and sram.slew_limit_held,
sram.within_registers, sram.aim, sram.load_shift and sram.within_early
fail. The self-test catches its six faults on both trees and every bound
on T11's tree. On R04's tree the retap's chosen and alternative feeds give
the same register figures (621.2 to 740.7 ps), so retap.latest_register
does not fail with the two swapped and the self-test fails there.

K13 is answered by the check half of its fix. ``check-flat-slew``
(flow/flat_slew.tcl) now judges every SRAM input pin, the clock pins
included, flat at SS against the default_max_transition of the SRAM's own
library (227 ps). On R05's databases it read 1,346 SRAM input pins, none
over, the worst being state macro 0's clock pin at 216.8 ps (10.2 ps of
margin). Its self-test lowers that limit to 150 ps and sees the check fail
on 55 pins. No limit was added to the constraints, so the flow's repair
steps still do not see the SRAM inputs' limit, and sram.slew_limit_held,
which asks for a limit held by the timer at the tree stage, still fails.
K14, K16, K17 and K20 wait for a routed top of this code. R05 was built
before these answers, so its tree has K11 and K12 as the review found them.

13. Clock figures of R04, T09 and R05
=====================================

Before the feeds were chosen by arrival, each SRAM buffer was fed two nets
above its nearest leaf, which on R04 put key macros 0 and 2 behind a
repeater chain at 789.5 ps, 82 ps after the register mean, and the state
macros 40 ps before it (section 1). On R04's placed top the choice brings
the six SRAM clock pins from 437.8 to 566.8 ps to 450.8 to 478.7 ps at the
tree stage, with the register mean at 466.6 ps (trial T09, before the
tiles' trunk is matched). The one-net estimate read up to 50 ps off the
whole one on T09, so the best three nets and the first feed are judged
again with the whole estimate.

The following table gives the flat late insertion delay of each part on
R05 (own check ``check-clock-skew``). The SRAM pins are counted in the
top's registers there.

====================  ==================  ==================
Part                  SS, ps              FF, ps
====================  ==================  ==================
top registers         656.5 to 727.3      349.5 to 395.8
SRAM clock pins       658.4 to 671.1      369.8 to 395.8
tile clock inputs     397.3 to 402.5      226.7 to 233.2
tile flops            685.8 to 735.5      381.3 to 417.4
====================  ==================  ==================

The skew over registers and SRAM pins at SS is 65.6 ps early and 79.0 ps
late (57.1 and 67.9 ps at FF), which meets the target with 21.0 ps of
margin. The top's register mean is 679.0 ps and the tiles' flops' means
703.2 to 709.7 ps, so the balance's estimate of the top's registers was
again later than flat timing (697.4 ps after the balance).

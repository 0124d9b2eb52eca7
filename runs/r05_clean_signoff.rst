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

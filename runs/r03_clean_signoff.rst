.. ===========================================================================
.. r03_clean_signoff.rst : make signoff with the tile input limit
.. ===========================================================================

===================================================================
R03: ``make signoff`` with the tile input limit, resumed at the ECO
===================================================================

1. Run
======

A fresh clone of commit 60c86d2 with ``build/`` linked to an empty folder
under /var/cache ran the following command at the pinned thread counts
(8 for the stages, 10 for detailed routing, 8 for the ECO passes)::

  make signoff SIGNOFF_RUN_ARGS=--record

The commit gives the tile's views a 290 ps transition limit on every input
and the ECO's slew rounds a 10 ps margin (f95cd88, specification section
11.4), which change the top from its placement on. ``--record`` renews
runs/signoff.csv, as signoff asks after a change that moves the main
figures (the top's standard-cell area rose 3.4% at placement).

It started at 01:19 on 26 December. The tile was rebuilt from its RTL and
its final database is bit-identical to that of S02, S06 and R02 (SHA-256
9f79806f7e70ed78); its views now carry the limit, and their writer showed
at each corner that a 290 ps edge at every input leaves the first loads at
304.3 ps (SS) and 304.5 ps (FF) at most. The tile's sign-off run gave
SIGNOFF PASS (S14). The following table compares the top's stages with
P14, the same flow before the limit.

=============  ====================  ====================  ====================
Stage          R03 setup, hold (ps)  P14 setup, hold (ps)  R03 cell area (um2)
=============  ====================  ====================  ====================
placement      +19.6, +3.3           +21.3, +5.3           62,561.8
tree           +4.9, +6.0            +1.7, +5.4            62,824.7
global route   +1.0, +3.7            +2.1, +6.2            62,864.1
route          -14.8, -4.8           -5.2, -6.0            62,864.1
=============  ====================  ====================  ====================

Placement inserted 563 buffers in 260 nets against 323 in 198 nets on P14,
for the slew at the tiles' pins. Global routing had no overflow, and
detailed routing ended with no marker.

2. The stop in the first ECO pass
=================================

At 126 minutes the first ECO pass stopped inside its setup repair::

  [ERROR GRT-0013] Net net2656 is not present in FastRouteCore structures
  when trying to merge with net net11944

The repair was removing a repeater on the path into
``g_tile[4].u_tile/scan_in[2]``, the one endpoint then failing (-4.2 ps
after the clock balance), which merges its input net into its output net;
the incremental global route did not hold one of them. With ``make -k``
the run went on: the top's sign-off run and the own checks that read its
final database failed on missing files, and the run ended at 03:25 with
``signoff: not signed off``. A sign-off run with ``--record`` writes its
figures even when it fails, so that run had cleared the top's rows in the
clone's runs/signoff.csv; the resumed run wrote them again.

Commit ba2a29c runs the ECO's setup repair with ``-skip_buffer_removal``.
The same build folder was then brought to ba2a29c (``git pull
--ff-only``) and the same command was run again at 03:56. make rebuilt
from the first ECO pass on, since only flow/eco.tcl had changed; every
stage before it is the clean run's own. R03 is therefore not one clean run
of one commit: its tile, synthesis, placement, tree and routing come from
60c86d2, its ECO passes and everything after from ba2a29c.

3. ECO passes
=============

The following table gives the flow's own timing of the two ECO passes
(run E06), on their own extraction with ``scan_en`` held at 0, beside
E05's.

==========  ====================  ====================  =======================
Pass        E06 setup, hold (ps)  E05 setup, hold (ps)  E06 cells changed, nets
==========  ====================  ====================  =======================
5_3_eco     +23.2, +0.6           +28.0, +0.9           209, 346
5_4_eco     +16.4, +3.3           +17.5, +3.6           108, 215
==========  ====================  ====================  =======================

Neither pass left a router marker or a pin within its slew margin. The
slew rounds found one pin of the first pass within 10 ps of its limit and
made its driver one size stronger (``wire12287``, BUFx2 to BUFx3).

4. Sign-off
===========

- Tile (S14): SIGNOFF PASS, 27 groups (record was renewed, so not judged);
  setup +18.5 ps, hold +1.3 ps, worst pin slew 276.2 ps, the figures of S11.
- Top (S15): SIGNOFF PASS, 29 groups with drc, lvs and the die-area goal
  (record renewed); setup +24.1 ps at SS, hold +4.5 ps at FF (+23.5 ps at
  SS), worst pin slew 287.3 ps at ``u_broadcast.west_data[231]_reg/SI``
  (32.7 ps of margin; E05 319.4 ps), port-register skew 47.7 ps against
  55.6 ps (E05 11.5 ps), static IR drop 1.30% on VDD and 1.20% on VSS
  (tile 0.31% on each), power 140.1 mW at TT, standard-cell area
  3,861.0 um2 (E05 3,650.6 um2, +5.8%).

The verdict lines were::

  match_tile: SIGNOFF PASS match_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  match_engine: SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

runs/signoff.csv holds the figures that these runs recorded.

5. Own checks
=============

The following table gives the own checks on the run's final databases,
as make signoff ran them.

=================================  ===========  ==============================================
Check                              Result       Figure
=================================  ===========  ==============================================
check-floorplan                    pass         placed databases of both levels
check-floorplan-final              pass         final databases
check-keep-out                     pass         no cell or M1 to M5 shape in the GDS
check-keep-out-selftest            pass         the wire across the keep-out is caught
check-scan-shift                   pass         tile 4 of 4 chains, top 37 of 37 (83 to
                                                1,093 flops)
check-scan-shift-selftest          pass         open and skipped chains are caught
check-reset-x                      pass         no control output unknown after reset
check-reset-x-selftest             pass         the lost reset is caught
check-flat-timing                  fail         setup -10.7 ps at SS (``scan_in[30]``);
                                                hold +1.7 ps at FF
check-clock-skew                   fail         SS 95.2 ps early, 101.7 ps late; FF 57.7
                                                and 63.7 ps
check-flat-slew                    pass         0 pins over; top 291.7 ps, tiles 276.2 ps
check-slvt                         pass         0% at both levels (211,003 cells)
check-own-selftest                 not run
check-view-limit-selftest          not run
check-handoff-readback             not run
check-handoff-readback-selftest    not run
=================================  ===========  ==============================================

The flat timing, clock skew and flat slew figures were first read from
sessions of the committed scripts started by hand on the run's final
databases, with the inputs that make passes; make's own checks then gave
the same figures and verdicts. The rows marked not run had not finished
when this record was written, so make signoff's own last line is not in
this record.

6. The two flat misses
======================

Clock skew. The late skew over the registers is 101.7 ps at SS against
100 ps (early 95.2 ps), from ``u_finisher.held_sum_x[39]_reg`` at 675.3 ps
to ``query_valid[3]_reg`` at 777.0 ps. The four latest registers
(``state_in_valid[1]``, ``[3]``, ``query_valid[3]`` and
``u_broadcast.west_rst_n``) sit in the west channel on
``clkbuf_leaf_0_clk_regs``, behind the repeater chain ``wire10286`` and
``wire10285`` from the centre tree, and lie 26.9 ps after the next
register. The routed top had them at 711.7 ps against a mean of 656.2 ps.
The balance then judged ``wire10285`` as a leaf by the one register that
it drives itself (638.9 ps) and put a delay buffer ahead of it, which
delayed the west leaf behind it as well. Commit 7e484ab puts such a delay
behind the repeater, for its own registers only. Trial T06 ran the balance
alone on R03's routed database with that commit: the estimated top
registers span 692.8 to 752.6 ps after it, against 692.8 to 790.5 ps in
E06's own pass.

Flat setup. Flat timing at SS misses setup by 10.7 ps from ``scan_in[30]``
to ``g_tile[7].u_tile/g_lane[0].u_lane.key_data[133]_reg/SI`` and by
7.3 ps from ``scan_in[18]`` into ``g_tile[4]``; every other group passes
(inside the tiles +18.5 ps, broadcast +270.0 ps, stall +118.1 ps, hold
+25.2 ps at SS). The following lines are from the path.

::

                      500.0 1216.0 v input external delay
     1   24.8  107.2   59.8 1319.4 v place9340/Y (BUFx3_ASAP7_75t_R)
     1   13.1   35.5  151.7 1471.1 v wire10097/Y (BUFx12_ASAP7_75t_R)
                13.7    0.2 1713.2 v g_tile[7].u_tile/g_lane[0].u_lane.key_data[133]_reg/SI
                     -33.0 1719.7   clock uncertainty
                            -10.7   slack (VIOLATED)

The top's own timing, with the tile as its view, saw this path in the first
ECO pass (``g_tile[4].u_tile/scan_in[2]``, -4.2 ps) and repaired it to its
5 ps margin, which flat timing does not leave. Two differences between the
view and the flat netlist add up to about that much, by reading the path
(not yet shown by a run that removes them one at a time):

- The view's setup arc at a tile input is a scalar written with the tile's
  derates taken off (flow/views.tcl), and the top's 5% derates do not reach
  a check arc. Flat, the 242 ps from the tile pin to the flop (six hold and
  input buffers) are derated late and the tile's own 299 ps of clock tree
  to the capturing flop early, about 27 ps together.
- Flat, the port budget counts from the register nearest the mean arrival
  of every register, tiles' flops included, here a tile flop at 716.0 ps;
  sign-off counts from the mean of the top's registers.

The scan inputs of the east tiles enter on the south edge at x 319 to
330 um and reach the north row over about 200 um, so these paths are long
at the top too. No fix has been made yet.

7. What this run does not show
==============================

- It is not a clean run of one commit (section 2), so it does not sign the
  engine off even where its checks pass; the next ``make signoff`` from a
  clean checkout must include 7e484ab and a fix for the scan input paths.
- The hand-off views of this run are those of ba2a29c: the top's abstract
  does not yet open the monitor keep-out (cfb9495) and its Liberty clock
  tree path groups are written as the timing model writer gives them
  (89baae7). Both come after the run.
- No release was made.

8. Clock figures and the clock review
=====================================

The flat late insertion delay at SS on R03 is 675.3 to 777.0 ps on the
top's registers, 696.3 to 744.8 ps on the SRAM clock pins, 407.7 to
420.1 ps on the tile clock inputs and 696.8 to 752.8 ps on the tile flops
(at FF 361.7 to 424.0, 373.6 to 403.6, 233.1 to 241.3 and 387.9 to
425.4 ps, with a late skew of 63.7 ps). The late skew over the registers at
SS is 101.7 ps (early 95.2 ps), a miss of 1.7 ps, for the cause of
section 6.

Flat at SS no pin of the top or the tiles is over its limit: the top's
worst is 291.7 ps (28.3 ps of margin) and the tiles' 276.2 ps (43.8 ps).

For the design review (doc/design_review.rst, section 6.3), R03 is the top
built again from placement with the tile views' 290 ps input limit
(f95cd88), which closes K1. R03's tree was built by the retap that judges
each chain once (T05's script, runs/p14_closure.rst, section 8). It moved
three chains and removed one emptied branch buffer. The flat skew of R03
misses for a cause in the ECO's balance, not in the retap (section 6), so
K2 and K3 are not yet shown closed by a passing run.

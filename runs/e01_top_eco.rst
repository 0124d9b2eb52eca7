.. ===========================================================================
.. e01_top_eco.rst : ECO passes on the routed top
.. ===========================================================================

====================================
E01 and E02: ECO on the routed top
====================================

1. Starting point
=================

The routed top of run P13 failed sign-off (run S03) on slack (setup
-12.1 ps at SS, 24 endpoints behind the frame configuration; hold -8.7 ps at
FF, 26 scan inputs) and electrical (33 pins over the 320 ps slew limit at
SS, on the broadcast feeder nets), and the own check of compute-clock skew
read 157 ps early and 180 ps late at SS against 100 ps.

The skew came from three offsets that the flat check's sink list shows
(``build/flat/ss/sinks.txt`` of P13):

- four leaves of the broadcast pipe's clock gate, 41 registers at 531 ps
  late, 60 ps ahead of the top's register mean of 595.8 ps;
- the tiles' flops 54 ps (west) and 90 ps (east) after that mean: the tree
  step had matched them within 6 ps on placement estimates (run P11);
- seven registers in the west channel and near the frame registers, on
  leaves fed through two repeaters, up to 75 ps after the mean.

The flow's extraction of P13 gives the same setup slack (-12.1 ps) and the
same 33 slew violations as sign-off's, so the ECO times the design with it.

2. The ECO stage
================

``flow/eco.tcl`` (stage ``5_3_eco``, ``make eco-top``) reads the routed
database and the router's extraction. The design is estimated once from an
incremental global route and the extraction is read over that estimate, so
that the resizer estimates the nets it changes from the global route and
times the rest from the extraction.

#. Clock balance (``flow/eco_clock.tcl``, specification section 10).
#. ``repair_design`` at a 10% slew margin.
#. Drivers of pins that the extraction still reads over the limit are made
   one size stronger, or the net gets a buffer at a flop, macro or tile
   driver, for up to four rounds. ``repair_design`` leaves them because its
   estimate of those nets is lower than the extraction.
#. ``repair_timing`` for setup (5 ps margin) and hold (2 ps) in the
   functional mode, ``scan_en`` held at 0 as sign-off holds it.
#. Unchanged cells locked, ``detailed_placement`` for the new and resized
   cells, the wires of every net whose pins changed or moved removed,
   ``global_route -end_incremental``, ``detailed_route``, extraction.

Two tool traps met on the way, both handled in the script:

- ``repair_timing`` after ``read_spef`` alone warned EST-0027 and repaired
  against wire-load models, since no estimate had been made.
- After the balance's own edits, ``repair_design`` stopped with EST-0104
  (inconsistent parasitics state) until a placement estimate had run; the
  script then estimates again, reads the extraction over it, and
  re-estimates the nets that the balance changed.

3. Run E01 (commit c27c812, 8 threads, 57 minutes)
==================================================

Clock balance, as estimated in the session::

  eco_clock routed: top registers 4246, late mean 595.8, 531.3 to 671.3 ps
  eco_clock routed: west tiles' flops (estimate) mean 650.1 ps
  eco_clock routed: east tiles' flops (estimate) mean 685.7 ps
  eco_clock: BUFx4_ASAP7_75t_R on net7738, gap now -6.4 ps
  eco_clock balanced: top registers 4246, late mean 680.4, 654.4 to 755.3 ps
  eco_clock balanced: west tiles' flops (estimate) mean 679.4 ps
  eco_clock balanced: east tiles' flops (estimate) mean 685.7 ps

Five leaves got 9 delay buffers, the west mouth one, the register tree's
root three. Repair: 65 buffers in 185 nets and 10 resizes for slew, 16
drivers one size stronger, 2 buffers and 22 resizes for setup, 2 for hold;
209 new or resized cells, 300 nets routed again, 0 router markers.

==========================  ===========  ===========
Figure                      P13          E01
==========================  ===========  ===========
flow setup at SS (ps)       -12.1 (1)    +5.7
flow hold at FF (ps)        -15.8 (1)    -2.6 (4 endpoints)
slew violations at SS       33           1 (324.5 ps)
router markers              0            0
==========================  ===========  ===========

(1) with ``scan_en`` held at 0, as in the ECO's session.

``signoff run signoff/match_engine.toml --only slack,electrical,clocks`` on
E01 (run S05) then read::

  fail slew/func/SS: 1 pins over; worst _22745_/Y 0.3245 ns (at most 0.32)
  fail hold/func/FF: -0.000823 ns (at least 0), u_broadcast.west_data[49]_reg/QN
       to query_valid[0]_reg/SI; 1 of 12654 endpoints miss

Setup and every clock check passed. The flat checks on E01 (run by hand on
E01's netlist and extraction, not through make) read:

- compute-clock skew 95.3 ps early and 100.9 ps late at SS (from 157 and
  180), 58.7 and 65.3 ps at FF; earliest sink
  ``u_broadcast.key_data[232]_reg`` at 632.5 ps, latest
  ``state_in_valid[1]_reg`` at 733.4 ps, the three registers of the leaf
  fed through two repeaters. Without them the top would span 86 ps.
- flat setup -2.3 ps at one input path (``s_axis_tvalid``); flat hold
  -0.8 ps, the endpoint that sign-off reports.
- the top's registers' flat mean is 659.5 ps, 21 ps earlier than the
  session's estimate of 680.4 ps, while the tiles' flops came out where
  they were estimated (682 to 686 ps). The session estimated the nets that
  the balance changed with the platform's clock wire resistance of
  51 ohm/um, not as routed on M5.

4. Run E02, the second pass
===========================

The same script on E01's database and extraction, without the balance and
with a 5 ps hold margin (``5_4_eco``, commit a24c8ab).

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

4. Runs E02 and E03, the repair passes
======================================

The same script on the pass before's database and extraction, without the
balance and with a 5 ps hold margin (``5_4_eco`` at commit a24c8ab,
``5_5_eco`` at c724730, ``make final-top ROUTE_THREADS=8``).

================================  ===========  ===========  ===========
Figure                            E01          E02          E03
================================  ===========  ===========  ===========
minutes, 8 threads                49           47           44
new or resized cells              209          78           3
nets routed again                 300          153          6
flow setup at SS (ps)             +5.7         +6.0         +6.2
flow hold at FF (ps)              -2.6         +1.8         +1.8
slew violations at SS             1            1 (320.2)    0
router markers                    0            0            0
================================  ===========  ===========  ===========

E02 made ``_22745_`` one size stronger and added 61 hold buffers; its
rerouting left ``_22801_/Y`` 0.2 ps over the limit, which E03 made one size
stronger. Each pass's detailed routing still runs its first iteration over
the whole die, so even E03's six nets took 38 minutes. The script's own
slew rounds judge pins against the limit itself, with no margin, which is
why a pin that ends within a picosecond of it after rerouting can turn up
again; a margin there would need the ECO passes run again, and is left for
the next change of the script.

5. Sign-off of E03
==================

``signoff run signoff/match_engine.toml --record`` on E03 first ran with the
pending rows of S03 still in place: ``slack`` and ``electrical`` then failed
only with "nothing fails under the pending row match_engine:slack: remove
the row" (and the same for electrical), so every timing and slew item
passed. The run was stopped, both rows were removed, and the full run S08
followed.

Run S08 (commit 38258da, 37 minutes)::

  SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

  slack setup/func/SS 0.006169 ns, u_stream_input.phase[1]_reg/QN to key_write_data[145]_reg/D
  slack hold/func/FF 0.002659 ns, east_data[150]_reg/QN to key_write_data[250]_reg/SI
  electrical slew/func/SS 0 pins over; worst place5765/Y 0.3192 ns (at most 0.32)
  clocks port_skew/func/SS/clk 0.046821 ns (at most 0.05555), 0 of 644 port registers over

The worst pin slew lies 0.8 ps under the limit: the slew rounds have no
margin (section 4).

6. Own checks on E03
====================

``make own-checks`` on the main build (commit 38258da): the floorplan
checks on the placed and final databases, keep-out in the database and the
GDS (and its self-test), scan shift through all 41 chains (and its
self-tests), the reset X check (and its self-test) and the SLVT share (0%)
pass. The flat checks ran with ``make -o`` on their inputs, because the
first attempt had make remake the last ECO pass (section 7):

- flat timing: setup -2.0 ps at SS at one input path, ``s_axis_tvalid`` to
  ``u_stream_input.queue[1][19]_reg/D``; hold +1.7 ps at FF; broadcast
  +259.2 ps, stall +155.2 ps and tile +18.5 ps setup at SS.
- compute-clock skew at SS 95.4 ps early and 100.9 ps late (from 157 and
  180 ps on P13), at FF 58.7 and 65.3 ps. The earliest sink is
  ``u_broadcast.key_data[232]_reg`` at 632.6 ps, the latest
  ``state_in_valid[1]_reg`` at 733.5 ps; the tiles' flops lie from 664.8 to
  712.0 ps, inside the top's range.

7. Weaknesses seen in these runs
================================

- Asked for ``check-flat-timing``, make remade ``5_5_eco`` although its
  inputs had not changed; it was stopped within seconds, before it wrote a
  database, but the pass's log (``5_5_eco.log``) was overwritten and its
  ``5_5_eco.timing.txt`` deleted. The E03 figures above come from the log
  as read before that. The same happened with ``check-floorplan`` in run
  R01. The cause was found later (runs/r01_clean_signoff.rst, section 4)
  and fixed at commit 5315efd.
- The balance estimated the nets it changed with the platform's clock wire
  resistance (51 ohm/um), while the tree step estimates clock wires as M5.
  A corrected balance (M5 clock estimate, early leaves within 15 ps instead
  of 25) was started in a second checkout; its first pass estimated the
  top's registers at 665.5 to 756.2 ps with 64 delay buffers, and it was
  stopped during detailed routing for time, so it has no result.
- A slew margin for the slew rounds was tried on the first pass (rounds
  judged against 315 ps instead of the cells' 320 ps, set by
  ``set_max_transition`` for the rounds alone). On the balanced database the
  first round found 1,182 pins over 315 ps, against 16 over 320 ps, and
  resized their drivers at about one a second. In the second round (557
  pins) ``insert_buffer`` after a repeater (``wire1766``) stopped OpenROAD
  with a segmentation fault in ``dbBlock::makeNewName``. The margin was
  dropped, so the rounds still judge against the limit itself.

8. Trial E04: balance on an M5 estimate
=======================================

The trial ran the flow of commit 5315efd with the change in
runs/e04_eco_m5.diff, which is not in the flow. The balance then estimates
the clock nets that it changes on M5, as the tree step does, and gives delay to
every leaf whose mean lies more than 15 ps ahead of the top's registers (25
before). Its first pass ran on P13's routed top at 4 threads, in a build
folder of its own. It placed 236 new or resized cells, rerouted 348 nets
and left no router marker. The flow's report after extraction gave::

  worst slack max 5.9
  worst slack min -2.6
  eco: failing hold endpoints  3
  eco: max slew violations     2

The own flat checks then ran on its netlist and extraction. The following
table compares them with E03, the last of the three passes on the old
balance.

==============================  ==============  ==============
Flat figure at SS               E03             E04, 1st pass
==============================  ==============  ==============
skew, early                     95.4 ps         87.0 ps
skew, late                      100.9 ps        95.3 ps
top registers, late             632.6 to 733.5  644.6 to 739.9
tiles' flops, late              664.8 to 712.0  666.9 to 730.1
setup, all paths                -2.0 ps         -4.9 ps (6)
hold at FF, all paths           +1.7 ps         -0.8 ps (1)
==============================  ==============  ==============

Skew now meets 100 ps. The top's registers still came out 16 ps earlier
than the balance estimated (668.2 ps late mean against 684.7), so the
port budgets, which count from the mean arrival of every register, flat,
lie further after the top's own registers, and the input path from
``s_axis_tvalid`` misses by 4.9 ps. The hold miss is the scan input of
``query_valid[0]_reg``, which the repair passes mended on the old balance.
Its second pass (5_4_eco, 105 new or resized cells, 205 nets rerouted,
no router marker) left setup +5.8 ps and hold +1.8 ps in the flow's own
report, with one pin over the slew limit. The third pass had not finished
at the time of this record, and the flat checks were not run on the second.

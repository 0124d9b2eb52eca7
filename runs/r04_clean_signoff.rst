.. ===========================================================================
.. r04_clean_signoff.rst : make signoff with setup arcs at the input limit
.. ===========================================================================

=====================================================================
R04: ``make signoff`` with the tile views' setup arcs at the input limit
=====================================================================

1. Cause of R03's flat setup miss
=================================

On run R03 the own check ``check-flat-timing`` missed setup at SS by
10.7 ps from ``scan_in[30]`` into a scan input of ``g_tile[7]``, and by
7.3 ps from ``scan_in[18]`` into ``g_tile[4]``, while the top's sign-off
(S15) passed with +24.1 ps. The same path was read on R03's databases in
two sessions, the top with the tile's SS view, and flat with both
netlists and their SPEF::

  top, view    clock network delay (propagated)  699.5   input external delay  500.0
               g_tile[7].u_tile/scan_in[2]   arrival 1470.0   required 1494.6   slack  24.6
  flat         clock network delay (propagated)  716.0   input external delay  500.0
               .../key_data[133]_reg/SI      arrival 1713.2   required 1702.4   slack -10.7

The 35.3 ps between them has two parts.

- The port budget's reference. The SDC counts the port budgets from the
  register nearest the mean clock arrival. With the tiles as views that is
  a top register (``u_query_loader.records[0][26]_reg``, 699.5 ps), as in
  sign-off, in the hand-off SDC and in the integration notes (section
  7.3). Flat, the mean takes in the tiles' flops as well, and the chosen
  register arrives at 716.0 ps: 16.5 ps later.
- The view's setup arc. It is a scalar written from ideal input edges.
  Inside the tile the path runs through six buffers to the scan flop (the
  tile's own hold repair). Behind the 57.6 ps edge at ``g_tile[7]``'s pin
  it took 18.9 ps longer than the arc allows. At ``g_tile[4]``, whose pin
  is driven through a 65.9 ps edge, the first buffer alone took 113.6 ps
  against 64.9 ps in ``g_tile[7]``, and the difference was 38.3 ps.

The timing model carries no derate: written with the SDC's 5% and without,
its 333 hold arcs came out identical. So the tile's derates on these paths
are seen only in flat timing.

2. Fix
======

Commit 0014235 makes two changes.

- flow/views.tcl writes a second model of the tile with every data input at
  its 290 ps transition limit and takes the setup and recovery groups from
  it. The hold and removal groups, and every delay arc, stay those of ideal
  edges. On R03's tile the 333 setup arcs move by 29.5 to 61.5 ps (at
  ``scan_in[2]``, from -60.5 to -3.1 ps rising).
- ``check-flat-timing`` reads the hand-off SDC
  (build/handoff/match_engine/match_engine.func.sdc), whose port budgets
  count from the same top register as sign-off's. The check's self-test
  cuts the clock period in that file.

``make own-checks`` also runs the three checks that share the flat sessions
(``check-flat-timing``, ``check-clock-skew``, ``check-own-selftest``) one
after another beside the rest, and prints every verdict in the list's order.
It was seen to fail on a failing check and on a missing target.

3. Trial T07 on R03's databases
===============================

The following table gives the slack at SS of the three worst scan-input
paths, read on R03's routed top (5_4_eco) and tile, with R03's views and
with the view of commit 0014235, and flat with the source SDC and with the
hand-off SDC.

=================================  ==========  ==========  ==========  ==========
Path                               Top, R03    Top, new    Flat,       Flat,
                                   view        view        source SDC  hand-off
=================================  ==========  ==========  ==========  ==========
``scan_in[30]`` to ``g_tile[7]``   +24.6       -34.4       -10.7       +5.2
``scan_in[18]`` to ``g_tile[4]``   +47.5       -11.6       -7.3        +8.6
``scan_in[16]`` to ``g_tile[4]``   +48.8       -9.8        +11.7       +27.6
=================================  ==========  ==========  ==========  ==========

With the new view the top's repair sees these paths as failing, and each
lies 20 to 40 ps below the flat figure with the hand-off SDC, so a top that
the repair closes against the view keeps that margin flat. No other tile
input of R03's top fell under +5 ps with the new view (``rst_n`` of
``g_tile[0]`` +61.0 ps, against +107.6 ps). Flat with the hand-off SDC,
R03's worst setup path is the first row, +5.2 ps, and flat hold is
unchanged.

4. Run
======

A fresh clone of commit 0014235 with ``build/`` linked to an empty folder
under /var/cache ran the following command at the pinned thread counts
(8 for the stages, 10 for detailed routing, 8 for the ECO passes)::

  make signoff SIGNOFF_RUN_ARGS=--record

It started at 07:10 on 26 December.

.. ===========================================================================
.. t16_marker_clear.rst : the router marker of R06 cleared
.. ===========================================================================

==============================================
T15 and T16: routing R06's marked net again
==============================================

1. Cause
========

Run R06 (runs/r06_clean_signoff.rst) failed the top's routing check on one
router marker, left by the second ECO pass: M2 spacing between
``net12560`` and the abstract obstruction of ``g_tile[3]``, which covers
the whole tile on M1 to M6. The pass's reports every ten iterations show
the router moving one via from M2 to M3 along the tile's east edge and
never off its track::

  iteration 10, 20   bbox = (121.6620, 68.3820) - (121.6750, 68.4000) on Layer M2
  iteration 30, 40   bbox = (121.6620, 72.1260) - (121.6750, 72.1440) on Layer M2
  iteration 50       bbox = (121.6620, 70.1910) - (121.6750, 70.2090) on Layer M2
  iteration 60       bbox = (121.6620, 72.0810) - (121.6750, 72.0990) on Layer M2

The tile's east edge lies at x = 121.662 um and the first M3 track outside
it at 121.689 um, 27 nm away. An M3 wire on that track keeps its 18 nm
spacing, but a via to M2 on it carries an M2 enclosure that comes to
121.675 um, 13 nm from the obstruction. The M3 tracks beside it were free
over the whole run of the net (only ``net12560`` and, from y = 97.5 um,
``net11870`` used the column between 121.66 and 121.98 um), so the router
was not short of tracks: its search cost the via's M2 enclosure only when
it checked the result, not when it routed. Every vertical tile edge of
the top has its first outside track at that distance.

2. Fix
======

A step after the second ECO pass, ``5_5_clear`` (flow/clear_markers.tcl),
reads that pass's marker report (flow/drc_markers.tcl, which refuses any
line it cannot read). For each marker that names a tile, it puts routing
obstructions along the whole tile edge nearest the marker, on the marker's
layer and the routing layers above and below it (M2 and up), each one
spacing plus half a wire wide (27 nm on M2 and M3). It takes off the wires
of every net that a marker names, routes them again from the incremental
global route with the detailed router at the ECO's 8 threads, removes the
obstructions and writes the database, which then holds no shape that is
not the design's, and extracts it. With no marker it passes the database
and the extraction through. It changes no cell.

3. Trials
=========

Both trials ran ``make signoff`` in a fresh clone with its build folder a
copy of R06's, so that make rebuilt only the new step and what follows it
(fill and GDS, hand-off views, sign-off of both levels, own checks). R06's
stages up to the second ECO pass were therefore kept as they were.

T15 (commit fdbcc67) put the obstruction on M2 only, 18 nm wide. Its
detailed routing read 28 markers after the second and third iterations,
then 10, 4 and 2, and stayed at 2 up to the 19th, with the via back on
the first track, now also in a short with the obstruction::

  violation type: Metal Spacing
      srcs: inst:g_tile\[3\].u_tile net:net12560
      bbox = (121.6620, 68.3820) - (121.6750, 68.4000) on Layer M2
  violation type: Short
      srcs: obstruction:  net:net12560
      bbox = (121.6750, 68.3820) - (121.6800, 68.4000) on Layer M2

T15 was stopped there. T16 (commit 7190019) adds the obstruction on M3,
27 nm wide, which takes the first track itself. Its log::

  clear: obstruction on M2 along the east edge of g_tile\[3\].u_tile, (121.662, 2.7) - (121.689, 107.46)
  clear: obstruction on M3 along the east edge of g_tile\[3\].u_tile, (121.662, 2.7) - (121.689, 107.46)
  clear: wire of net12560 taken off
  clear: detailed routing left 0 markers

The detailed router ran the whole die again, as every ECO pass does, and
took 55.7 minutes at 8 threads beside other runs. Its markers fell from 64
after the first iteration to 32, 27, 8, 2, 2 and 0 after the seventh. The
net now runs up the second track (x = 121.725 um) from y = 68.085 to
107.145 um, with its vias 63 nm from the edge. The flow's timing on the
new extraction stayed at +12.0 ps setup and +3.0 ps hold, with no slew
violation. The slew at the net's load, ``g_tile[0].u_tile/scan_in[2]``,
reads 256.0 ps at sign-off, 34.0 ps inside
the tiles' 290 ps input limit, which makes it the top's pin of least slew
margin (R06: ``_24283_/B``, 34.6 ps inside 320 ps).

4. Verdicts of T16
==================

The run's verdict lines::

  match_tile: SIGNOFF PASS match_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  match_engine: SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels sign off on T16's databases, with signoff/pending empty. The
following table compares the top with S21 (R06).

==========================  ====================  ====================
Figure                      T16                   S21 (R06)
==========================  ====================  ====================
setup, SS                   +12.0 ps              +12.0 ps
hold, FF                    +5.4 ps               +5.4 ps
hold, SS                    +18.8 ps              +18.9 ps
worst pin slew, margin      34.0 ps (256.0 of     34.6 ps (285.4 of
                            290 ps at             320 ps at
                            ``g_tile[0]``         ``_24283_/B``)
                            ``scan_in[2]``)
static IR drop, VDD         1.33%                 1.33%
static IR drop, VSS         1.03%                 1.03%
power at the workload (TT)  140.2 mW              140.2 mW
cell area (standard cells)  3,877.2 um2           3,877.2 um2
wire                        467.1 mm              467.1 mm
router markers              0                     **1** (fails)
port-register skew          12.2 ps               12.2 ps
flat setup, SS              +9.4 ps               +9.6 ps
flat skew, SS late          93.0 ps               93.0 ps
==========================  ====================  ====================

Every own check passed on T16's build. T16 is not a clean run: its
stages up to the second ECO pass are R06's, built from commit 78ec7e1,
whose flow differs from 7190019 only in the new step and in
``check-flat-slew`` (commit 222a5ec). The clean run of commit 7190019 is
R07 (runs/r07_clean_signoff.rst).

5. Release bars on T16
======================

``signoff run --release`` was run on T16's build for both levels, from
the trial's clone of 7190019 and with its own ``--out``, beside run R07::

  SIGNOFF PASS match_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This shows that the release bars hold on these databases. It releases
nothing, because T16 is not a clean run.

.. ===========================================================================
.. r07_clean_signoff.rst : make signoff of commit 7190019, unfinished
.. ===========================================================================

==========================================================
R07: ``make signoff`` with the marker step, stopped early
==========================================================

1. Run
======

R07 is the clean run of commit 7190019, which adds the step
``5_5_clear`` after the second ECO pass (runs/t16_marker_clear.rst). A
fresh clone with ``build/`` linked to an empty folder under /var/cache ran
the following command at the pinned thread counts (8 for the stages, 10
for detailed routing, 8 for the ECO passes and the new step)::

  make signoff SIGNOFF_RUN_ARGS=--record

It started at 01:02 on 27 December, beside trial T16, a CI run and a
sign-off run for about its first three hours. An earlier start at commit
fdbcc67, whose step obstructed M2 only, was stopped in the top's tree
stage once trial T15 showed that version leaving the marker.

2. Stages against R06 and T16
=============================

The following table compares R07's files with those of R06 (commit
78ec7e1) by MD5. A SPEF is compared without its date line.

==========================  ==============  =========================
File                        Written         Against R06
==========================  ==============  =========================
tile ``1_synth.v``          01:03           equal
tile ``5_route.odb``        01:45           equal
tile ``6_final.odb``        01:45           equal (its GDS differs in
                                            the date fields only)
tile Liberty, SS, FF, TT    01:46           equal
tile LEF                    01:46           equal
top ``1_synth.v``           01:49           equal
top ``2_floorplan.odb``     01:49           equal
top ``3_place.odb``         02:03           equal
top ``4_cts.odb``           02:19           equal
top ``5_1_grt.odb``         02:32           equal
top ``5_route.odb``, SPEF   03:36           equal
top ``5_3_eco.odb``, SPEF   04:33           equal
top ``5_4_eco.odb``, SPEF   05:47           equal
==========================  ==============  =========================

R07 thus repeats R06 to the last ECO pass, one marker included, and
starts its new step from the same database as T16 did. The new step and
what follows it match T16 in the same way, as the following table shows.

==========================  ==============  =========================
File                        Written         Against T16
==========================  ==============  =========================
top ``5_5_clear.odb``, SPEF 06:37           equal
top ``6_final.odb``         06:39           equal
top ``6_final.v``           06:39           equal
hand-off views, 18          06:45           netlists, LEF and Liberty
                                            equal; GDS, SPEF and SDC
                                            differ in their date
                                            fields only
==========================  ==============  =========================

Its new step logged the same lines as T16's::

  clear: obstruction on M2 along the east edge of g_tile\[3\].u_tile, (121.662, 2.7) - (121.689, 107.46)
  clear: obstruction on M3 along the east edge of g_tile\[3\].u_tile, (121.662, 2.7) - (121.689, 107.46)
  clear: wire of net12560 taken off
  clear: detailed routing left 0 markers

3. Tile sign-off
================

The tile's sign-off run of R07 (S22) ran beside the top's build and
ended at 02:08::

  match_tile: SIGNOFF PASS match_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

With ``--record`` its record group writes the figures instead of
comparing them, so it counts as not applicable; the figures it wrote
equal those that runs/signoff.csv already holds.

4. Top sign-off and what did not finish
=======================================

The top's sign-off run of R07 (S23) started at about 06:45, beside the
own checks, and ended before the session did::

  match_engine: SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks were still running when the session ended, which stopped
them, so R07 has no own-check result of its own (T16's, on equal
databases, all passed), and ``signoff run --release`` was not run on
R07's build. Release 1.0 is not made.

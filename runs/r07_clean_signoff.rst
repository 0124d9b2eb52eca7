.. ===========================================================================
.. r07_clean_signoff.rst : make signoff of commit 7190019, the run of release 1.0
.. ===========================================================================

==================================================================
R07: ``make signoff`` with the marker step, the run of release 1.0
==================================================================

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
top ``5_5_clear``, SPEF     06:37           equal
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

4. Top sign-off and the end of the first session
=================================================

The top's sign-off run of R07 (S23) started at about 06:45, beside the
own checks, and ended before the session did::

  match_engine: SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its record group, under ``--record``, renewed runs/signoff.csv with the
top's figures of R07 (committed in b320537): cell area 3,877.2 um2,
setup +12.0 ps, hold +5.4 ps, power 140.2 mW and 467.1 mm of wire, where
the file had held R04's. The own checks were still running when the
session ended, which stopped them after eight of the sixteen had passed
(floorplan, floorplan on the final database, keep-out and its self-test,
scan shift, flat timing, clock skew and the flat session's self-test).

5. ``make signoff`` again on R07's build
========================================

In the next session, at 07:42 on 27 December, ``make signoff`` (without
``--record``) was started again in the same clone of 7190019, on the same
build, with runs/signoff.csv as S23 had renewed it. No stage was built:
every stage's sources had the checksums of its stamps, and the databases,
netlists and views kept their dates (``6_final.odb`` of the top 06:38, of
the tile 01:45; the hand-off manifest 06:43). The run ended at 09:12 with
these verdicts::

  match_tile: SIGNOFF PASS match_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  match_engine: SIGNOFF FAIL match_engine (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The tile's run (S24) passed. The top's (S25) failed two groups::

  FAIL  levels       0 of 1 items passed, 0 s
          fail match_tile: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       16 of 17 items passed, 0 s
          fail power_mw: 56.917, recorded as 140.24 (within 2.8)

Both come from one cause in ``make signoff``, not in the design. The
top's run reads the tile's run under build/signoff: its verdict on the
same GDS for the levels group, and its power, which counts once for each
of the eight tiles (56.9 mW + 8 x 10.4 mW = 140.2 mW). A run empties its
folder when it starts. In a full build the top takes hours after the
tile's run has started and ended; with no stage to build, the top's run
started a minute after the tile's, while the tile's folder was empty.
Commit 131abaf starts the top's run only once the tile's has ended
(section 7).

Every own check passed in this run, each self-test included:

==================================  ========  ==========================================
Check                               Verdict   Figure
==================================  ========  ==========================================
check-floorplan, -final             pass      every signal port on the south edge
check-keep-out, -selftest           pass
check-scan-shift, -selftest         pass      37 chains of 83 to 1,093 flops shift
                                              1,221 cycles
check-reset-x, -selftest            pass      1,101 samples of five outputs, none X
                                              or Z
check-flat-timing                   pass      SS setup +9.4 ps at ``scan_in[16]``;
                                              FF hold +1.7 ps inside ``g_tile[4]``
check-clock-skew                    pass      SS 85.9 ps early, 93.0 ps late; FF
                                              61.1 and 70.4 ps (limit 100 ps, SRAM
                                              pins counted)
check-flat-slew                     pass      top 292.9 ps (``place9108/A``), tiles
                                              276.2 ps; SRAM inputs 0 of 1,346 over,
                                              worst 170.0 ps of 227 ps
check-slvt                          pass      0% at both levels
check-own-selftest                  pass
check-view-limit-selftest           pass
check-handoff-readback, -selftest   pass      every view read; 18 of 20 arc figures
                                              over 5 ps apart flagged
==================================  ========  ==========================================

The flat late insertion delay at SS is 682.9 to 775.9 ps over the top's
registers and SRAM clock pins, 700.2 to 757.4 ps on the tile flops and
409.2 to 424.0 ps on the tile clock inputs (FF: 358.3 to 424.9, 389.5 to
428.8 and 233.5 to 244.3 ps). The latest sink is key macro 0's clock pin
at 775.9 ps, as on R06. The worst flat port paths at SS are an input at
+9.4 ps (``scan_in[16]``), the stream input ``m_axis_tready`` at +32.0 ps
and an output at +40.1 ps (``scan_out[11]``).

6. Release bars
===============

``signoff run --release`` ran on both levels of R07's build, from the
clone of 7190019 with runs/signoff.csv as S23 renewed it, each with its
own ``--out``, the tile from 07:39 and the top after it, beside the run
of section 5::

  SIGNOFF PASS match_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run (S26) ended before the top's (S27) started, so S27 found
S26's verdict and power, and its record group passed on R07's power of
140.2 mW.

7. ``make signoff`` at commit 131abaf
=====================================

Commit 131abaf changes only the order of the two sign-off runs in
``make signoff`` (section 5); no stage reads signoff.mk, and the stage
sources, constraints and sign-off configurations are those of 7190019. A
fresh clone of 131abaf, with ``build/`` linked to R07's build, ran::

  make signoff

from 09:13 to 10:25 on 27 December, beside a CI run (.ci/run of commit
2562ee9, which passed in 16 minutes) for its first hour. It built no
stage. Since the clone's model files were newer than their copies in the
hand-off, make copied the reference model into the hand-off again and
wrote the manifest again, which now names commit 131abaf; the 18 views
kept their dates from R07 and were not written again, and the manifest's
SHA-256 match them. The tile's run (S28) ended at 09:29, and the top's
(S29) started after it and ended at 10:20. The run's last lines::

  match_tile: SIGNOFF PASS match_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  match_engine: SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: every level passed and every own check passed

Every own check of section 5 passed again, with the same figures: the
flat timing, clock skew and flat slew reports are identical to those of
section 5. S28 and S29 give the figures of S24 and of S23, the top's
power of 140.2 mW included, so the record group passes against
runs/signoff.csv as S23 renewed it.

Release 1.0 is made from this run.

8. Figures
==========

The following table gives the top's sign-off figures of R07 against R06
(S21).

==========================  ====================  ====================
Figure                      R07                   S21 (R06)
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

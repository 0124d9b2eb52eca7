.. ===========================================================================
.. r01_clean_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

=============================================
R01: ``make signoff`` from a clean checkout
=============================================

1. Run
======

A fresh clone of commit 1991772 with ``build/`` linked to an empty folder
under /var/cache ran::

  make signoff BUILD=build THREADS=8 ROUTE_THREADS=10

It started at 06:52 on 25 December and built both levels from the RTL to
GDS and the hand-off views without a manual step, then ran the two sign-off
configurations and the own checks.

==========================================  ========
Step                                        Minutes
==========================================  ========
tile synthesized                            0
tile placed                                 3
tile routed, GDS and Liberty views          36
top routed (detailed route at 10 threads)   97
top GDS                                     99
hand-off views of both levels               103
``signoff run`` of the tile (run S06)       119
``signoff run`` of the top (run S07)        155
==========================================  ========

Minutes count from the start to the time of each step's last output.

2. Results
==========

- Tile (S06): SIGNOFF PASS, 27 groups; setup +18.5 ps, hold +1.3 ps, the
  figures of S02.
- Top (S07): SIGNOFF OPEN, 28 groups passed, slack and electrical open under
  their pending rows, with the figures of S03 to the tenth of a picosecond:
  setup -12.1 ps at SS (24 endpoints), hold -8.7 ps at FF (26 endpoints),
  33 pins over the slew limit, worst 376.6 ps. The routed top that the
  committed scripts build from scratch therefore times as P13 did, although
  P13 had had its clock nets renamed by hand (p09_first_full_pass, section 6).
- ``make signoff-runs`` failed, as it must while the top is not signed off.

3. Own checks
=============

The own checks then started. The first, ``check-floorplan``, passed, but
``make check-floorplan-final`` rebuilt the tile from its clock tree stage
(4_cts at 09:28) and, through the tile's new views, the top from global
placement. The rebuilt tile's final database is bit-identical to the one
that S06 signed off (SHA-256 9f79806f...), so the rebuild repeats the run
exactly at these thread counts, but it costs an hour. Its cause was not
found: the source checksums (build/stamps) kept their first dates, and no
file of the source tree changed. This is listed as open in the README.

The run was stopped at 10:55, during the top's rebuilt detailed route, to
free the machine for the top's ECO and sign-off, so the own checks of R01
other than ``check-floorplan`` did not run. The own checks ran instead on
the main build after the ECO (runs E03 and S08), with the floorplan checks
no longer taking their databases as make prerequisites (commit 38258da).

4. Cause of the rebuild
=======================

The rebuild was reproduced without running a tool. A copy of R01's build
folder with empty files of the same dates and the real checksums, asked for
``check-floorplan`` with ``OPENROAD=false``, started the tile's clock tree
stage again. ``make -d`` gave the reason as none::

  Prerequisite '.../match_tile/3_place.odb' is older than target '.../match_tile/4_cts.odb'.
  Prerequisite '.../stamps/flow/cts.tcl.md5' is older than target '.../match_tile/4_cts.odb'.
  Prerequisite '.../stamps/constraints/match_tile.func.sdc.md5' is older than target '.../match_tile/4_cts.odb'.
  Must remake target '.../match_tile/4_cts.odb'.
  Makefile:212: update target '.../match_tile/4_cts.odb' due to: unknown reasons

The stage rules named the constraints' checksum with ``%`` in the pattern
(``build/stamps/constraints/%.func.sdc.md5``). The checksums depend on a
phony target, so their recipes run in every make run and rewrite the file
only when the source changed. GNU make 4.4.1 then remakes a pattern rule's
target when such a checksum was already updated earlier in the same run,
here for the placed tile, which the goal named first. A small copy of the
rules (tests/cases/make_remake) shows the same: with the checksum named
through ``%`` the clock tree stage is remade, with it named by second
expansion (``$$*``) nothing is.

Commit 5315efd names every checksum by second expansion. On the same copy of
the build folder nothing was then remade, and ``make check-make-stamps``
(in CI) repeats the small case both ways and fails if any pattern rule of
the flow names a checksum with ``%``.

``make -o FILE`` is no way round it. Asked for the routed picture with
``-o`` on the top's final database and the tile's abstract, make 4.4.1
remade the top's scan replacement (``1_synth.odb``) with all prerequisites
older, ``due to: unknown reasons``, on the same copy of the build folder;
without ``-o`` it remade the picture alone. The flow's targets are
therefore run without ``-o``.

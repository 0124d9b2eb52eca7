.. ===========================================================================
.. r02_clean_signoff.rst : make signoff from a clean checkout, ECO included
.. ===========================================================================

=========================================================
R02: ``make signoff`` from a clean checkout, ECO included
=========================================================

1. Run
======

A fresh clone of commit 5315efd with ``build/`` linked to an empty folder
under /var/cache ran the following command, at the pinned thread counts
(8 for the stages, 10 for detailed routing, 8 for the ECO passes)::

  make signoff

It started at 12:49 on 25 December. Both levels were built from the RTL
to GDS and hand-off views without a manual step, the top through its three
ECO passes. The tile's sign-off run (S09) went beside the top's build, and
the top's (S10) beside the own checks. The following table gives the
times, counted from the start to each step's last output.

==========================================  ========
Step                                        Minutes
==========================================  ========
tile routed                                 38
tile Liberty views                          40
``signoff run`` of the tile (run S09)       55
top routed (detailed route at 10 threads)   107
top ECO pass 5_3_eco                        156
top ECO pass 5_4_eco                        204
top ECO pass 5_5_eco                        248
top GDS and hand-off views of both levels   254
``signoff run`` of the top (run S10)        307
own checks, the run's end                   321
==========================================  ========

The run ended with ``signoff: not signed off`` (exit status 2), because
two own checks miss (section 4).

2. Repeatability
================

Every database of the run is bit-identical (SHA-256) to the one that the
earlier runs made on the main build, so R02 repeats them from committed
files alone. The following table lists the comparisons.

=============================  =======================  ==================
Database                       Earlier run              SHA-256, first 16
=============================  =======================  ==================
``match_tile/6_final.odb``     S02, S06                 9f79806f7e70ed78
``match_engine/5_route.odb``   P13                      266baa363bc278a3
``match_engine/5_3_eco.odb``   E01                      8b5648d9250b5d99
``match_engine/5_4_eco.odb``   E02                      9b348204e8ffb0cb
``match_engine/5_5_eco.odb``   E03                      886c531886e8803c
``match_engine/6_final.odb``   S08                      4c2840ff467c1c2c
``match_engine/6_final.v``     S08                      a3480c231ca44552
=============================  =======================  ==================

The top's GDS differs from the main build's in its bytes, as a GDS holds
the time at which it was written.

3. Sign-off
===========

- Tile (S09): SIGNOFF PASS, 27 groups; setup +18.5 ps, hold +1.3 ps, the
  figures of S02 and S06.
- Top (S10): SIGNOFF PASS, 30 groups, drc (3,096 s) and lvs among them;
  setup +6.2 ps at SS, hold +2.7 ps at FF, worst pin slew 319.2 ps at
  ``place5765/Y`` against 320 ps, the figures of S08. The run took 53
  minutes beside the own checks.

The verdict lines were::

  match_tile: SIGNOFF PASS match_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  match_engine: SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Own checks
=============

The own checks ran on the run's final databases. The following table lists
them in their order.

===============================  ======  ==========================================
Check                            Result  Figure
===============================  ======  ==========================================
check-floorplan                  pass    placed databases of both levels
check-floorplan-final            pass    widest channel 11.88 um
check-keep-out                   pass    no cell or M1 to M5 shape in the GDS
check-keep-out-selftest          pass    the wire across the keep-out is caught
check-scan-shift                 pass    tile 4 of 4 chains, top 37 of 37
check-scan-shift-selftest        pass    open and skipped chains are caught
check-reset-x                    pass    no control output unknown after reset
check-reset-x-selftest           pass    the lost reset is caught
check-flat-timing                fail    setup -2.0 ps at SS (``s_axis_tvalid``)
check-clock-skew                 fail    SS 95.4 ps early, 100.9 ps late
check-slvt                       pass    0% at both levels
check-own-selftest               pass    every own check fails on its faulty input
===============================  ======  ==========================================

Both misses are those of E03 to the tenth of a picosecond and stay in
signoff/pending with their causes: flat, the port budgets count from the
mean arrival of every register, tiles' flops included, about 20 ps after
the top's own registers; and three west-channel registers sit on a leaf
behind two repeaters (733.5 ps against a top bulk of 633 to 711 ps). Trial
E04 (runs/e01_top_eco.rst, section 8) meets the skew after its first pass.

5. A stray rebuild during the own checks
========================================

At 17:04, while the top's sign-off run and the own checks were running, a
second make in the same checkout was asked for the routed picture with
``-o`` on the top's final database and the tile's abstract. It remade the
top's first stages (``1_synth.odb`` to ``3_place.odb`` and
``scan_chains.txt``, 17:04 to 17:17) and was stopped at 17:24 in the clock
tree stage, before it wrote a database there. A copy of the build folder
showed the cause (runs/r01_clean_signoff.rst, section 4): ``-o`` itself
makes GNU make 4.4.1 remake up-to-date stages, and without it only the
picture is made.

The remade files are the same as before. ``3_place.odb`` and
``scan_chains.txt`` are bit-identical to those of the main build, from
which the rest of R02 is bit-identical too, and the other files kept their
sizes. Their dates were set back to those of the first build by hand, so
that the own checks still to come would not start the top's later stages
again. The final databases, netlists and GDS that sign-off and the own
checks read were not touched. The picture was then made without ``-o``.

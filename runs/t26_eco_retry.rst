.. ===========================================================================
.. t26_eco_retry.rst : the ECO pass routed again after DRT-1231
.. ===========================================================================

============================================
T26: the first ECO pass retried on DRT-1231
============================================

1. The stop
===========

The first ECO pass (``5_3_eco``) of trials T22 and T25
(runs/t17_sram_feed_trials.rst) stopped in detailed routing, 60% into the
router's first iteration, on::

  [ERROR DRT-1231] Pin u_broadcast.key_data\[32\]_reg/SE does not have access point

T22's stopped so twice at the same thread count. The flop, its neighbours
and its scan-enable net ``net10235`` (36 pins) are not changed by the
pass, and the net keeps its wire into the detailed routing. R07's passes
never met the error, and why the router finds no access point there was
not found. A probe (the record of T17 to T25, section on T25's ECO pass)
read T25's database as the pass left it before detailed routing, took off
``net10235``'s wire, kept its 114 global-route guides and routed in a new
session: the router passed the point and ended its first iteration with
1,187 markers and no DRT-1231.

A recovery in the same session (commit 124df56) read the pin from the
pass's log while the session ran, found no line there, and was taken out
(5be4395): the router's error line reaches the log only as the session
ends.

2. The flow's retry
===================

Commit 27228a7 splits the pass into flow/eco_session.tcl (design,
corners, constraints, estimates), flow/eco.tcl (repair, legalisation,
wires taken off, incremental global route) and flow/eco_route.tcl
(detailed routing, extraction, report). Before detailed routing eco.tcl
writes the database (``5_3_eco.before_drt.odb``) and its counts
(``.before_drt.txt``). flow/eco_pass.sh runs the pass; when the session
fails and its log, read once the session has ended, names pins on
DRT-1231, flow/eco_retry.tcl reads that database in a new session, takes
off the wire of the net on each named pin (keeping its guides) and routes,
extracts and reports as the pass does. Up to three retries, each with
every pin named so far. Any other failure, a stop at a pin already handled,
a pin not in the design, a net without wire or guides, or a missing
database fails the pass. The router's iterations are capped at 24 in the
same commit.

CI runs flow/test_eco_pass.sh (``make ci-eco-pass``): the wrapper against
a stand-in for OpenROAD in six cases (a clean pass, one retry, two retries
with both pins, another error, a second stop at the same pin, no database
before detailed routing). It was seen failing on two faulty copies of the
wrapper: one that never retries (3 cases wrong) and one that drops the
backslashes of the pin name (2 cases wrong).

3. Trial T26
============

T26 ran the first ECO pass of commit 27228a7 (its Makefile rule's
environment, 8 threads, niced beside run R08) on T25's routed top (commit
681980b on R07's placed top), in the trial folder ``trial_c9`` of the
cache. Times are from the logs' dates; the machine also ran R08 and CI.

- 20:52 to 20:56: repair (97 new or resized cells, 172 nets to route
  again), the same as the pass of T25.
- 21:17: the first session stopped on DRT-1231 at
  ``u_broadcast.key_data\[32\]_reg/SE``, 60% into the first iteration,
  as T22's and T25's had.
- The retry session took ``net10235``'s wire off with its 114 guides kept
  (``eco: the router stopped at u_broadcast.key_data\[32\]_reg/SE
  (DRT-1231); net net10235 loses its wire and keeps its 114 guides``).
  Its router read 1,187 markers after the first iteration, 114 after the
  third, 1 and then 0, and ended at 22:13 (52 min 26 s of routing) with 0
  markers. No second DRT-1231 came.
- Extracted after the pass: setup -2.3 ps on one endpoint, hold +0.9 ps,
  one slew violation, the repairs that the second pass (``5_4_eco``)
  takes on. T26 was not taken further: run R08 runs the whole flow of the
  same commit from an empty folder.

The databases stay in the cache and are not part of the repository.

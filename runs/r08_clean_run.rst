.. ===========================================================================
.. r08_clean_run.rst : clean run of commit 27228a7, and trial F1
.. ===========================================================================

================================================
R08: clean run of 27228a7, and the feed fix F1
================================================

1. The run
==========

``make signoff SIGNOFF_RUN_ARGS=--record`` from a fresh clone of commit
27228a7 (the SRAM clock feeds and views of main, the ECO pass's retry on
DRT-1231, the run-time changes of that commit), with ``build/`` linked to
an empty cache folder and no step by hand, started at 20:56. Beside it ran
trial T26 (runs/t26_eco_retry.rst), CI and the tree-stage trials of
section 3, all at a lower priority.

Stage ends, from the logs' dates:

==============================  ========  ======================================
Stage                           Ended     Note
==============================  ========  ======================================
tile through detailed routing   21:30:51  detailed routing 23 min at 10 threads
tile views (three at a time)    21:34:20  3 min 11 s for the three (T23: about 200 s a corner alone)
top through placement           21:44:10
top tree stage                  22:01:08  setup +0.4 ps, hold +5.8 ps
top global route                22:11:50  setup -52.2 ps (8 endpoints), no overflow
top detailed routing            23:02:06  setup -35.1 ps, hold -7.7 ps (18 endpoints)
first ECO pass, first session   23:11:54  stopped on DRT-1231, section 2
first ECO pass                  00:13:01  two retries; setup -3.6 ps, hold -2.4 ps
second ECO pass                 00:45:48  setup +9.7 ps, hold +1.6 ps, 0 markers
marker step, fill and GDS       00:47:28  no marker, database passed through
hand-off views and manifest     00:53     top's three views in 4 min
tile sign-off (S30)             21:49     SIGNOFF PASS, 27 groups, beside the top's build
top sign-off (S31)              01:32     SIGNOFF PASS, 29 groups
own checks                      01:34:59  one failed, section 5; the verdict line
==============================  ========  ======================================

The top reached its GDS in 3 h 51 min from the start (R07: 5 h 37 min).

The tile's databases and figures repeat R07's (same flow and thread
counts); the top's placement differs from R07's, because the top reads
the tile's new views.

2. DRT-1231 in the first ECO pass
=================================

The pass's first session stopped ten minutes into detailed routing on::

  [ERROR DRT-1231] Pin east_data\[210\]_reg/SE does not have access point

a scan-enable pin, as on T22 and T25, but of another flop. flow/eco_pass.sh
read the pin from the ended session's log and started the retry session
(``5_3_eco.retry1.log``) at 23:11:54, which took the wire of ``net10360``
off (118 guides kept). Its router read 1,148 markers after the first
iteration and 129 after the second, and stopped 20% into the third, at
23:40:38, on::

  [ERROR DRT-1231] Pin buffer_address\[5\]_reg/D does not have access point

a data pin this time. The second retry (``5_3_eco.retry2.log``) took off
the wires of both pins' nets (``_14166_``, 6 guides kept) and started at
23:40:38. Its router read 0 markers after 29 min 10 s, and the pass ended
at 00:13:01 (1 h 11 min for the pass, of which 38 min in the two sessions
that stopped), with setup -3.6 ps on 2 endpoints, hold -2.4 ps on 2 and no
slew violation in the flow's own timing. The second pass
(``5_4_eco``, 99 new or resized cells, 191 nets) met no DRT-1231, routed
in 27 min 24 s to 0 markers and ended at 00:45:48 with setup +9.7 ps, hold
+1.6 ps and no violation; ``5_5_clear`` found no marker and passed the
database through.

Each retry starts the detailed routing again from the database before it,
so a stop in a later iteration costs that iteration's time again. On main
(after R08's commit) flow/eco_pass.sh ends its retries, after three of them
or at a stop on a pin already handled, with one session that takes off
the wires of every signal net that has guides (28,091 on T25's database,
none without guides) and routes them all from their guides, as the first
detailed routing did (``5_3_eco.retry_all.log``); the CI test has two more
cases for it and was seen failing on a wrapper that leaves the switch out
(2 cases wrong) and on one that does not stop after that session (the
stand-in was called 2,426 times in the test's 60 s time-out).

3. check-review-sram on R08's tree, and trial F1
================================================

``make check-review-sram`` in the run's clone, on its tree database (the
target of commit 27228a7, which ``make signoff`` at that commit does not
run), at 22:20: 13 of 15 cases pass. Two fail::

  CASE sram.aim FAIL  SRAM late minus aim -18.5 to +8.4 ps, worst u_state_buffer.g_macro[0].u_sram.g_state.u_macro, tolerance 15 ps
  CASE sram.load_shift FAIL  SRAM buffers' loads move buffer_write_data[5]_reg/CLK by +13.1 ps and the register mean by +1.0 ps, bound 10.0 ps

The tree stage's log gives the cause. Each feed was bounded at 8 ps
against the arrivals with the feeds chosen before it in place: key macros
0 and 2 took ``clknet_3_7_0_clk_regs`` (2.5 ps each), and state macro 0
took ``clknet_4_15_0_clk_regs``, below it, at exactly 8.0 ps, so that the
six together moved a register 13.1 ps. State macro 0's finalists came at
435.0 ps (18.0 ps before its aim of 453.0 ps) and 472.1 ps (19.1 ps
after), so no feed with that buffer lay within the case's 15 ps.

Fix (design review K28, flow/top_clock.tcl): each feed is bounded by the
move that it and the feeds before it make from the arrivals with no SRAM
buffer on the tree, which is what the case measures, and each finalist is
tried with the SRAM buffer as BUFx12 and as BUFx4 (0.53 against 1.16 fF of
input capacitance, and later).

The tree stage was run again on R08's placed top in a trial folder whose
tile views and SRAM views are R08's own:

- B0, commit 27228a7: the tree database is byte-identical to R08's (same
  MD5), so the trial repeats the run's stage.
- F1, the fix: setup +0.5 ps, hold +6.0 ps; all 15 cases pass
  (``REVIEW PASS  0 of 15 cases failed``): SRAM late minus aim -8.1 to
  +8.8 ps, load shift 5.1 ps, SRAM late 660.4 to 677.3 ps inside the
  registers' 643.2 to 700.5 ps, early 581.4 to 595.7 ps inside 558.4 to
  613.6 ps, slew 75.8 to 96.6 ps, longest unrepeated segment 56.8 um,
  FF hold at the SRAM inputs +6.0 ps, and every retap case against both
  alternatives. State macro 0 took ``clknet_3_6_0_clk_regs`` by BUFx4 at
  442.1 ps, with the registers moved up to 5.0 ps.
  ``make check-review-sram-selftest`` on F1's tree: every bad input
  caught.
- F1 on R07's placed top (T25's placement): the SRAM cases all pass
  (aim -4.1 to +3.6 ps, load shift 10.0 ps, at the bound), and two retap
  cases fail: moving chain ``max_length10401`` to ``clknet_3_7_0_clk_regs``
  would make the latest register 718.4 to 717.8 ps and the late spread
  63.8 to 63.2 ps. Design review 6.7 keeps it as a weakness.

Since the stages up to placement do not read flow/top_clock.tcl, a clean
run of the fix builds R08's placement again, and its tree is F1's.

F1 was taken on with the flow's rules and thread counts (global route at
8 threads, detailed routing at 10, ECO passes at 12), the later stages at
a lower priority beside R08:

- Global route: no overflow; setup -76.5 ps at ``g_tile[0]``'s
  ``scan_in[3]`` (7 endpoints, tile scan inputs, as on T25), hold +5.4 ps.
- Detailed routing: setup -49.7 ps at ``scan_out[28]`` (8 endpoints),
  hold -6.7 ps (37 endpoints, scan inputs and tile key inputs), against
  R08's -35.1 and -7.7 ps.
- First ECO pass (the scripts of eb05f59): 129 new or resized cells, 212
  nets, no DRT-1231, 0 markers; setup -9.7 ps on 1 endpoint, hold -2.5 ps
  on 5, no slew violation, for the second pass.
- Second ECO pass: 53 new or resized cells, 103 nets; its first session
  stopped on DRT-1231 at ``u_query_loader.records\[1\]\[214\]_reg/SE``
  about 28 minutes into detailed routing, and its first retry (net
  ``net10294``, 122 guides kept) started at 02:28 and was stopped unfinished
  by the session's end. Four of the five pins met so far are scan-enable
  pins (``SE``).

4. Flat checks and own checks
=============================

Own checks of ``make signoff`` at commit 27228a7 (which does not yet list
``check-review-sram``; section 3 gives that check):

- check-flat-timing: SS setup +18.5 ps (inside ``g_tile[2]``, R07 +9.4 ps
  at ``scan_in[16]``), FF hold +1.7 ps (inside ``g_tile[3]``, R07 +1.7
  ps); broadcast +305.4 and +9.6 ps, stall +144.5 and +148.2 ps.
- check-clock-skew, SS, over every register clock pin of the top and the
  tiles and the six SRAM clock pins: 64.3 ps early and 78.6 ps late, within
  the specification's aim of 85 ps (R07: 85.9 and 93.0 ps); without the
  SRAM pins 64.3 and 75.5 ps. The SRAM pins lie at 672.5 to 694.5 ps late,
  inside the top's registers' 672.5 to 727.8 ps; key macro 2's is the
  earliest sink at 672.5 ps, and the latest sink is a flop in ``g_tile[3]``
  at 751.1 ps. FF: 60.8 and 70.6 ps.
- PASS: check-floorplan, check-floorplan-final, check-keep-out and its
  self-test, check-reset-x and its self-test, check-flat-slew, check-slvt,
  check-view-limit-selftest, check-handoff-readback (every constrained port
  of both levels at SS, FF and TT, none more than 2 ps optimistic) and its
  self-test, check-scan-shift and its self-test, check-flat-timing,
  check-clock-skew.
- FAIL: check-own-selftest, section 5.

5. Sign-off, and the end of the run
===================================

Both levels gave SIGNOFF PASS under ``--record``::

  match_tile: SIGNOFF PASS match_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  match_engine: SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top figures (S31) against R07's (S29): setup +17.1 ps at SS (+12.0), hold
+2.0 ps at FF (+5.4) and +26.0 ps at SS, IR drop VDD 1.31% (1.33%) and
VSS 1.13% (1.03%), both at SRAM clock buffers, 140.16 mW (140.24), cell
area 3,848.7 um2 of standard cells (3,877.2), 466,681 um of wire
(467,114), die 102,876 um2 (the same). The worst hold path runs from
``east_data[156]_reg`` to ``u_broadcast.key_y[7]_reg``; the flow's own
timing after the second ECO pass read +1.6 ps, so the pass's 5 ps hold
margin did not survive its rerouting. The tile's figures are R07's.

``make signoff`` ended with ``signoff: not signed off``: check-own-selftest
failed in its flat slew part. The self-test lowered the SRAMs' input limit
to a fixed 150 ps, which R07's worst SRAM input slew (170.0 ps) exceeded;
R08's worst is 139.3 ps (``wd_in[85]`` of key macro 3), so the lowered
limit found no pin over it and the self-test reported ``an SRAM input
limit of 150 ps was not caught``. The check itself passed. Commit ba470da
sets the fault's limit 10 ps under the worst SRAM input slew that the
self-test's first session reads; on R08's build that is 129 ps, and the
fault is caught on 2 pins.

The run's ``--record`` rewrote runs/signoff.csv in its clone. It is not
committed, since R08 is not a release (section 3); ``signoff run
--release`` was not run on R08.

R08 took 4 h 39 min from start to its verdict line, with trials, CI and
the tree-stage work of section 3 beside it at a lower priority.

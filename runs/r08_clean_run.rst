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
==============================  ========  ======================================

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
23:54:44, on::

  [ERROR DRT-1231] Pin buffer_address\[5\]_reg/D does not have access point

a data pin this time. The second retry (``5_3_eco.retry2.log``) took off
the wires of both pins' nets (``_14166_``, 6 guides kept) and started at
23:54:44.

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

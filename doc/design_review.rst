.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

===================
Design review
===================

1. Method
=========

The plan was read for faults before design work, and a second reading of
the plan added the cases N1 to N3. The changes made after the RTL freeze
were read in the same way and their cases run on benches and databases of
their own (section 6). Each row gives the failing case, its severity, the
fix or the reason for none, the testbench run (``+test=NAME``) or flow run
that covers it, and its status. "passes" means that the named runs passed
in run B01 and in the CI run of commit 6ea48b4, "met" names the placement
or global-route run, and B4 passes the grid and drop checks of the top's
first full sign-off run (S03). The figures behind each case of section 6
are in the run record that its subsection names.

2. Ordinary operation
=====================

The following table lists the faults in ordinary operation.

====  ========  ===============================  ===========================  ========================  ===========
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ===========
O1    high      One key at x = 250 with logit    The weight is truncated      the model's full-size     passes
                fraction 0.5, 16,383 keys 16     once, u = w >> (M - k), and  truncation test; bench
                log2 units lower, query at       the three addends share it   ``trunc``
                x = 0: shifting each addend      (specification 4.3).
                alone gives Sx / S above 255
                (the model: 280.6 on 256 x 64),
                beyond the flow range.
O2    high      A one-cycle swap at a group      A marker travels with the    every bench run, checked  passes
                boundary mixes about 48 pairs    first key; queries swap at   against the model
                of two queries.                  stage 5, states at 11 and
                                                 14.
O3    high      A late query beat raises the     Loading paths are outside    bench ``gaps``            passes
                stall, which freezes the shadow  the stall; the boundary
                that the beat must reach.        waits on a registered flag.
O4    medium    A last key tile of 64 keys       Readiness includes the       bench ``last``            passes
                gives groups shorter than the    state loader, which waits    (last tiles of 1, 8 and
                finisher's 8 divisions.          for the finisher.            64 keys)
O5    medium    A key read at the stall edge     Merged with E4.              see E4                    passes
                is lost with ``ce_in`` low.
====  ========  ===============================  ===========================  ========================  ===========

3. Limits, errors and mode changes
==================================

The following table lists the faults at limits, errors and mode changes.

====  ========  ===============================  ===========================  ========================  ===========
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ===========
E1    high      The result queue fills one       A boundary is taken only on  bench ``stress``          passes
                cycle before a boundary and the  a registered readiness flag  and ``last``
                stall comes one edge late; a     that includes the drain of   (513 positions)
                513-key frame has one-cycle      the finished states.
                groups that need 16 beats.
E2    high      A block of 1 to G queries reads  A block of one group keeps   bench ``small``           passes
                its state before it is written.  its state (command KEEP);    (G and G + 1 with one
                                                 the state loader drains      tile), ``last``
                                                 before it fills.             (1, 8 and 13 queries
                                                                              against two tiles)
E3    high      A configuration write lands      The compute domain copies    bench ``reset``,          passes
                after START while BUSY reads     the configuration at start;  ``apb``; sign-off
                low; ``presetn`` alone changes   writes while busy return     crossings
                the configuration of a running   PSLVERR; the status crosses
                frame; a toggle fires after a    as one snapshot; each reset
                one-domain reset.                clears both crossing ends.
E4    high      During a stall the read          The SRAM wrapper repeats     bench ``stress``,         passes
                register takes the wrong word.   the last address with        ``gaps`` and
                                                 ``ce_in`` high; the stall    ``last``
                                                 rises only after the
                                                 sequencer stops issuing.
E5    medium    A repeated or lost beat shifts   ``s_axis_tlast`` on the      bench ``errors``          passes
                every later record; an early     last beat of every pass, an
                end leaves the engine busy.      error bit, ABORT and the
                                                 flush state.
====  ========  ===============================  ===========================  ========================  ===========

The stall phases that E4 varies are explained in runs/b01_bench_bringup.rst,
section 5.

4. Budgets
==========

The following table lists the faults against the budgets.

====  ========  ===============================  ===========================  ========================  ===========
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ===========
B1    high      State buffers above the key      State buffers east of the    top floorplan run and     passes
                stacks leave no south band.      key stacks.                  the floorplan check
B2    high      About 1,074 nets reach a 12 um   16-bit serial buses for      top global route          met (P12)
                mouth with 749 tracks.           queries and states (about
                                                 450 nets a mouth).
B3    medium    The planned softmax loop takes   The maximum runs one stage   tile placement run at SS  met (P03)
                about 1,466 ps.                  ahead; only the shifter and
                                                 adder stay in the loop.
B4    medium    Tile supply pins on M6 and top   Vertical M7 straps over      sign-off grid and drop    passes (S03)
                straps on M8 cannot meet.        each tile.                   of the top
B5    low       27,000 cells in 64 x 127 um      The core is sized from the   tile placement run and    met (P03)
                land near 62% utilization.       area after scan mapping.     the floorplan check
====  ========  ===============================  ===========================  ========================  ===========

5. Second reading
=================

The following table lists the cases of the second reading.

====  ========  ===============================  ===========================  ========================  ===========
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ===========
N1    high      43 x 24 positions at ``LANES``   The boundary into a new      bench ``case1``           passes
                = 1: a pass of one group needs   pass also waits until its
                1,040 beats in 512 cycles, so    whole key tile is written
                the next pass starts with half   (specification 2.3).
                its key tile unwritten.
N2    high      27 x 19 positions: the group of  The sequencer issues empty   bench ``last``            passes
                the one-key tile raises the      slots until the marker has   (last1_27x19)
                stall while its marker is in     passed stage 14, and only
                flight, and the stall freezes    then raises the stall
                the marker that would end it.    (specification 2.4).
N3    high      After ABORT or a tlast error     The flush state holds an     bench ``errors``,         passes (section
                the DMA still offers a beat and  offered output beat until    ``held``                  6.8)
                the output may be mid-beat, so   taken, discards input until
                the next frame starts shifted.   FLUSH_DONE, ends only once
                                                 no output beat is offered,
                                                 and refuses START until
                                                 then (specification 2.6).
====  ========  ===============================  ===========================  ========================  ===========

6. Changes after the RTL freeze
===============================

Four changes were reviewed after the freeze: the register slice at the
stream input, with the output register loading on ``output_load`` (commit
ef213d4, interface section 5, specification section 14), the clock
structure of commits beb097a and 1ae2b07 (specification sections 10 and
11.4), the SRAM clock feeds with the retap by latest leaf (commits
634369b and 40b3122), and the flush state's exit (commit 3c1f6e4,
specification section 2.6). The stream cases run in ``make check-review``, the
clock cases in ``make check-review-clock REVIEW_ROUTED=FOLDER`` on the
routed databases of run R02, and the SRAM feed cases in ``make
check-review-sram REVIEW_SRAM=FOLDER`` on a tree database. Each target has
a self-test that shows its cases failing on faults. "passes" and "fails"
give the result of these targets on the commit or database named, and
"open" names the run that will show the case. No fix was made to ``rtl/``
or ``flow/`` for a failing case during the review.

6.1 Stream ports
----------------

The following table lists the cases of the stream ports, each named by
bench and test, such as input ``full``. Their benches and figures are in
runs/p14_closure.rst, section 9.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ================
S1    high      A beat is lost, repeated or      The queue writes from the    ``check-review``: input   passes
                reordered in the slice.          slice.                       ``records``, ``nogap``,
                                                                              top ``last``
S2    high      The beat in the slice overflows  count_bound counts           input ``full``, fault     passes
                a stalled queue of four.         slice_valid as well as the   ``input_overflow``
                                                 registered ready.
S3    high      The tlast counters count at the  Ready drops on the port's    input ``nogap``, top      passes
                slice, a cycle late, and a beat  last beat with final_pass,   ``last``, faults
                is taken after the frame's       and done_pending holds it    ``input_done_pending``
                last.                            while that beat is in the    and ``input_ready_late``
                                                 slice.
S4    medium    In the flush state a beat        The slice and queue run in   input ``flush``, top      passes
                reaches the records or leaks     the flush state and are      ``abort``, fault
                into the next frame.             cleared when the frame       ``input_flush_closed``
                                                 leaves it.
S5    medium    ``rst_n`` in mid-frame lets a    slice_valid is reset, and    input ``reset``, top      passes
                stale beat into the next frame,  ready and tvalid are 0 from  ``reset``
                or a port accepts in reset.      the third clk edge.
S6    medium    Throughput is lost to the slice  None needed: 1,024 beats     input ``rate``, output    passes
                or to the new output enable.     take 1,024 cycles, and the   ``rate`` and ``random``
                                                 output handshake is
                                                 unchanged.
S7    medium    ``m_axis_tlast`` high with       tlast loads on output_load   output ``random``, top    passes
                ``m_axis_tvalid`` low, or an     and is forced to 0 when no   ``last`` and ``abort``,
                offered beat changed or          beat is offered.             faults
                withdrawn.                                                    ``output_tlast_stale``
                                                                              and
                                                                              ``output_data_ready``
S8    medium    An unknown value reaches a       None needed: tlast is        four-state unit benches,  passes
                stream output.                   masked by the empty queue,   top ``last`` in Icarus,
                                                 and tdata is defined only    fault
                                                 with tvalid.                 ``output_valid_reset``
S9    low       Interface 5.1 states that ready  Reword 5.1 (answered, see    input ``fill``            passes
                falls one beat earlier with the  section 6.3).
                slice.
S10   low       Ready is 1 in the first idle     State it in 5.1 (answered).  input ``flush_idle``      passes
                cycle after the flush state.
S11   low       Ready and tvalid fall at the     Write the third clk edge in  top ``reset_edge``        passes
                third clk edge after ``rst_n``,  section 6 (answered).
                not the second.
S12   low       The 130 new flops lengthen the   Section 8 takes its figures  ``check-scan-shift`` on   open until the
                top's chains, so the chain       from the next placed top.    the next top run          next top run
                lengths of specification 8 no
                longer hold.
====  ========  ===============================  ===========================  ========================  ================

6.2 Clock structure and slew margins
------------------------------------

The following table lists the cases of the clock structure and the slew
margins. Names such as clock.corners are the cases of
``check-review-clock``. Their figures are in runs/p14_closure.rst, section
10.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ================
K1    high      The tile view carries no         A slew limit at the tile     ``check-flat-slew``       passes on R03
                max_transition, so no check      pins, repaired at the top,   on R03, 0 pins over       (290 ps limit
                judges a tile input. Flat at SS  and a flat slew check among  (on R02                   in the tile
                on R02, 1,051 tile pins are      the own checks.              slew.flat_tile_inputs)    views, f95cd88)
                over 320 ps.
K2    medium    The retap judges a move by the   Move each chain once for     retap.latest_register     fails (R02
                moved leaf's own sinks, so the   all leaves behind it, and    and                       tree), open
                last leaf of a shared chain      keep a move only if the      retap.one_leaf_a_chain,   until the next
                decides.                         earliest and latest          flat skew of the next     top run
                                                 register get no worse.       top run
K3    low       The retap adds wire that         Run repair_clock_nets again  the retap on R02's tree   open until the
                repair_clock_nets, run before    after the retap.                                       next top run
                it, never sees.
K4    medium    A chain is moved into or out of  None needed: the walk up     reading of                passes
                a gated branch.                  the tree stops at any        flow/top_clock.tcl, the
                                                 driver not named             retap on R02's tree
                                                 ``clkbuf_*``.
K5    medium    Corners are mixed up with SS     None needed: the late        clock.corners, selftest   passes
                and FF both loaded, or the       arrival and slew properties  with the FF table
                wrong table is read.             take the slow corner.
K6    medium    The tile clock table is off in   A slew past 160 ps stops     clock.table_rows,         passes
                its units, rows or range, or     the flow instead of          table_range and
                disagrees with flat timing.      extrapolating.               flat_match, selftest
                                                                              with a row changed by 1
                                                                              ps
K7    medium    The 30% margin of 11.4 applies   Derive the margin from the   slew.ratio_premise,       fails (premise),
                the ratio 1.38 of pins           highest extracted slew of    slew.bound, selftest      passes (bound)
                estimated over 200 ps to every   the pins estimated at or     with a 280 ps bound
                repaired net.                    under the target.
K8    medium    The balance works on an          Correct the balance by the   the next top run, the     open until the
                estimate of the top's registers  estimate's measured error,   balanced mean in          next top run
                that is 16 ps late (E04), and    or balance again on the      5_3_eco.log against
                nothing corrects it.             extraction of the first      ``check-clock-skew``
                                                 pass.
K9    low       Section 10.2 cites run P14 and   New run names, with a row    reading of the table of   fails
                trial T01, which have no         and a record for each.       runs
                record.
====  ========  ===============================  ===========================  ========================  ================

6.3 Answers to 6.1 and 6.2
--------------------------

The following table gives the answers made after the review to the cases
of sections 6.1 and 6.2, and the record that holds each.

================  ==================================================  ==============================
Cases             Answer                                              Record
================  ==================================================  ==============================
S9, S10, S11      interface sections 5.1 and 6 state the behaviour;   runs/p14_closure.rst,
                  the review's cases were changed to match and pass   section 9
K9                record of run P14 and the trial's new name T04      runs/p14_closure.rst,
                                                                      section 3
retap, E05        the balance removes clock buffers that drive        runs/p14_closure.rst,
                  nothing (c6bffcd)                                   sections 4 and 10
K1, K2, K3        R03 built the top again with the tile views' input  runs/r03_clean_signoff.rst,
                  limit and the retap that judges each chain once;    section 8
                  K1 is closed, K2 and K3 are not yet shown closed
================  ==================================================  ==============================

6.4 SRAM clock feeds and retap by latest leaf
---------------------------------------------

The following table lists the cases of the retap that judges each repeater
chain by its latest leaf (commit 634369b) and of the SRAM clock feeds
chosen by arrival, with the SRAM step of the routed balance (commit
40b3122). Names such as sram.wire_length are the cases of
``check-review-sram``, run on the tree database of trial T09 (commit
40b3122 on R04's placed top) and on R04's own tree. A status without a
database named is that of T09. The figures and the self-test are in
runs/r05_clean_signoff.rst, section 12.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ================
K10   high      An SRAM buffer is fed from       None needed:                 sram.free_running,        passes (T09)
                behind a clock gate, from the    free_register_net accepts a  selftest with a buffer
                pclk tree or from the tile       net only through buffers up  fed from a gate's output
                trunk.                           to clk.
K11   medium    Moving a buffer leaves a tree    Remove emptied drivers of    sram.unloaded_buffers,    fails (T09)
                buffer driving nothing.          any name after the SRAM      selftest with a spare
                                                 moves, before                buffer on a tree net
                                                 repair_clock_nets.
K12   high      The SRAM buffer drives the       Run repair_clock_nets        sram.wire_length and      fails (T09),
                whole wire to its SRAM, 90.9 to  -max_wire_length 60 after    sram.slew, selftest with  open until R05
                117.9 um with no repeater.       choose_sram_feeds and judge  a buffer moved 100 um
                                                 the feeds with the
                                                 repeaters in.
K13   medium    No check sees K12: the timer     A clock-path limit of at     sram.slew_limit_held      fails (T09 and
                holds a slew limit on the        most 227 ps in the top's                               R04 trees)
                SRAMs' outputs only.             constraints, or the SRAM
                                                 pins in the flat slew
                                                 check.
K14   medium    The added load shifts the        Judge each candidate also    sram.load_shift (10 ps    passes (T09),
                registers of the feed net.       by the registers below the   bound), selftest with a   fails (R04 tree)
                                                 net, or leave out nets that  0.1 ps bound
                                                 a repeater drives.
K15   low       The moved buffer overlaps        None needed: it overlaps no  sram.placement, selftest  passes (T09)
                another cell until               cell once legalised.         with a buffer on a
                detailed_placement.                                           register
K16   medium    The SRAM clocks move after the   None at the tree: the ECO    sram.hold (at least 0 ps  passes (T09
                tree's hold repair and again in  repairs hold after its       at the tree stage),       tree), open
                the balance's step 1b.           balance.                     sign-off hold of R05      until R05
K17   low       The aim is missed late, which    State the late window of     sram.aim,                 fails (aim),
                the balance cannot correct.      step 1b, or widen the reach  sram.within_registers     passes (within
                                                 for a pin that no net        and sram.within_early,    the registers,
                                                 brings within 15 ps.         selftest with a leaf net  T09)
                                                                              as feed
K18   low       The 10 ps lead of the tree       Take the mean again after    reading of                fails (reading)
                stage and the aim of step 1b     step 1, and use one          flow/top_clock.tcl,
                differ.                          register list in both        flow/eco_clock.tcl and
                                                 steps.                       R04's 5_3_eco.log
K19   low       The result depends on the order  Take the buffers by name     reading of T09's          passes
                of the SRAM buffers in the       and judge every pin again    4_cts.log                 (repeatable),
                database.                        once all have moved.                                   order effect
                                                                                                        open
K20   medium    The retap by latest leaf makes   None if R05's balance        retap.latest_register,    fails (earliest,
                the chain's other leaves the     closes the gap within four   retap.earliest_register   T09 tree), open
                earliest registers.              buffers, otherwise judge     and retap.late_spread,    until R05
                                                 candidates also by the       R05's 5_3_eco.log
                                                 earliest leaf.
K21   low       The specification's text lags    Rephrase sections 10.1 and   reading                   fails
                the code.                        11.4 and the run record.
K22   low       The skew report's header         None needed: the header now  reading of                passes
                disagrees with the check on the  says so.                     flow/flat_report.py and
                SRAM clock pins.                                              R04's clock_skew.txt
====  ========  ===============================  ===========================  ========================  ================

6.5 Answers to 6.4 and later runs
---------------------------------

K11, K12, K18, K19 and K21 were answered in the commit after the review
(56a599f), and K13 by ``check-flat-slew`` judging every SRAM input pin
against its library's 227 ps (222a5ec). No limit was added to the
constraints, so sram.slew_limit_held still fails. The following table
gives the cases of ``check-review-sram`` that fail on each tree on which it
was run since.

==========================  ==================================================  ==============================
Tree                        Cases that fail                                     Record
==========================  ==================================================  ==============================
T11 (56a599f on R04's       sram.wire_length, sram.slew_limit_held, sram.aim,   runs/r05_clean_signoff.rst,
placed top)                 retap.earliest_register; the other 11 pass          section 12
R04's own tree              sram.slew_limit_held, sram.within_registers,        runs/r05_clean_signoff.rst,
                            sram.aim, sram.load_shift, sram.within_early        section 12
R06 (78ec7e1), which R07    sram.wire_length, sram.aim, sram.slew_limit_held,   runs/r06_clean_signoff.rst,
repeats                     retap.latest_register, retap.earliest_register,     sections 7 and 9
                            retap.late_spread; nine pass
==========================  ==================================================  ==============================

6.6 SRAM clock feeds closed at their cause
------------------------------------------

On R07 the balance's SRAM step took the first repeater of each key macro's
wire for the SRAM clock pin and delayed four SRAMs to the latest sinks of
the engine (runs/t17_sram_feed_trials.rst, section 1). The step now follows
the wire to the pin, the flow repeats the SRAM wires itself, the feeds are
judged with their wires repeated and by the registers they move, and the
flow's SRAM views hold the 227 ps input limit (specification, sections
10.5 and 11.4). The change was read against the requirements and the
specification by a reviewer who had no part in it, working on the trees of
trials T17 and T18 and on R07's databases, and the following table gives
the faults that the reading found.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ================
K23   medium    Repeaters placed evenly along    Each repeater goes to the    sram.wire_length on the   fails (T18,
                the L route land over macros,    farthest row site within     trees of T22 to T25       60.5 um; T20,
                and legalisation sets the        45 um, or to the first row                             65.2 um),
                segment: 60.5 um on key macro    beyond a rowless span up to                            passes (T21,
                2 in T18, where no row lies      58 um.                                                 T25: 56.8 um)
                over the 54 um of key macro 2
                and state macro 0.
K24   medium    The aim holds at SS only. The    None in the flow: hold at    sram.hold at FF,          open (+6.0 ps
                LVT SRAM stages track the RVT    the SRAM inputs is repaired  sign-off hold of the      at the tree of
                register tree less well, so at   at FF after the tree and in  release run               T25)
                FF five of six SRAM pins of      the ECO, and flat skew is
                T18 lie 12 to 29 ps after        judged at SS.
                their FF aim.
K25   low       Finalists are judged before      The repeaters now stand on   sram.aim on the trees of  passes (T25,
                legalisation, which moved one    row sites, so legalisation   T22 to T25                -8.1 to +3.9
                of key macro 1's repeaters       moves them little, and the                             ps)
                18.2 um and its pin 10.2 ps.     flow logs the legalised
                                                 figure beside the judged
                                                 one.
K26   low       The retap cases measure only     Every logged alternative     retap cases on the trees  passes (T25,
                the first logged alternative,    that the tree still holds    of T22 to T25; selftest   2 of 2
                against which the earliest-      is measured, and each case   with the alternatives     alternatives)
                register case cannot fail.       must hold against all.       swapped
K27   low       Section 11.4 said that the       Section 11.4 now says that   reading; sram.slew and    passes
                repair steps hold 227 ps at the  repair_design leaves clock   check-flat-slew
                SRAM clock pins, but             nets alone and that the
                repair_design skips clock        flow's repeaters hold the
                nets.                            limit there.
====  ========  ===============================  ===========================  ========================  ================

The trials also showed K14 failing again. With the feeds judged by the SRAM
pin alone, both state buffers took ``clknet_4_14_0_clk_regs`` in T20 and
moved ``query_valid[4]_reg`` 20.9 ps later, and state macro 0's buffer on
``clknet_4_13_0_clk_regs`` moved ``buffer_enable_reg`` 22.4 ps later in
T22, which in T24 proved to come from the two buffers of key macros 1 and
3 on one net. The SRAM buffers are now all taken off the tree and put back
one at a time, and each finalist is judged also by the largest move of any
register against the arrivals without that buffer and those still to
come, and passed over beyond 8 ps. On T25 sram.load_shift passes at
5.9 ps.
K13 is answered by the flow's SRAM views: sram.slew_limit_held passes on
every tree from T17 on. The following table gives the cases of
``check-review-sram`` that fail on these trees.

==========================  ==================================================  ==============================
Tree                        Cases that fail                                     Record
==========================  ==================================================  ==============================
T17 (RVT, even spacing)     sram.aim                                            runs/t17_sram_feed_trials.rst
T18 (98c9bda)               sram.wire_length                                    runs/t17_sram_feed_trials.rst
T20                         sram.wire_length, sram.load_shift                   runs/t17_sram_feed_trials.rst
T21                         sram.aim, sram.load_shift                           runs/t17_sram_feed_trials.rst
T22 and T24 (2c16aa4)       sram.load_shift                                     runs/t17_sram_feed_trials.rst
T25 (681980b)               none; all 15 cases pass                             runs/t17_sram_feed_trials.rst
R08 (27228a7, its own       sram.aim (-18.5 ps at state macro 0),               runs/r08_clean_run.rst
placement)                  sram.load_shift (13.1 ps); 13 pass
F1 (K28's fix on R08's      none; all 15 cases pass; the self-test catches      runs/r08_clean_run.rst
placed top)                 every bad input
F1 on R07's placed top      retap.latest_register, retap.late_spread (an        runs/r08_clean_run.rst
                            alternative 0.6 ps better); 13 pass
==========================  ==================================================  ==============================

6.7 SRAM feeds on the release run's own placement
-------------------------------------------------

Run R08 built the top from an empty folder at commit 27228a7. Its placement
differs from R07's, since the tile's views changed, and
``check-review-sram`` on its tree failed two cases that the trials on
R07's placement had passed. The fault was found by that check, not by a
reviewer.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ================
K28   medium    Each feed was bounded at 8 ps    Each feed is bounded by the  sram.load_shift and       passes on R08's
                against the arrivals with the    move that it and the feeds   sram.aim on R08's placed  placed top (F1:
                feeds before it in place, so     before it make from the      top (F1) and on R07's     5.1 ps, -8.1 to
                the six together moved           arrivals with no SRAM        (F1 on T25's placement)   +8.8 ps) and on
                ``buffer_write_data[5]_reg``     buffer, as the case                                    R07's (10.0 ps,
                13.1 ps on R08's tree; and       measures, and each finalist                            -4.1 to +3.6
                state macro 0's best feeds       is tried with BUFx12 and                               ps)
                stood 18 ps before and 19 ps     BUFx4 (half the input
                after its aim.                   capacitance, later).
====  ========  ===============================  ===========================  ========================  ================

The retap chooses each chain's feed before the SRAM buffers load the
tree, by its latest leaf against the register mean, and does not judge it
again. Two retap cases of ``check-review-sram`` therefore depend on the
placement, as the following table shows.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ================
K29   low       retap.latest_register and        The chains are judged again  ``check-review-sram`` on  T27's third form
                retap.late_spread: on R09's      once the SRAM feeds stand,   R07's placement (fails    passes all 15
                tree, chain ``wire10294`` fed    the SRAM feeds are chosen    by 0.6 ps), R08's         cases on R09's
                from ``clknet_3_7_0_clk_regs``   again after a move, and      (passes), R09's (fails    placement and
                would make the latest register   BUFx16f is a third SRAM      by 3.0 ps); trial T27;    on R10's tree
                and the late spread 3.0 ps       buffer size (ef869bd).       run R10
                better (725.5 against 722.5      Without BUFx16f, key macro
                ps, 117.6 against 114.6 ps).     0 then came 15.6 ps after
                                                 its aim.
====  ========  ===============================  ===========================  ========================  ================

Trial T27 is recorded in runs/t27_retap_again.rst and run R10 in
runs/r10_release_run.rst, where all 15 cases pass (latest register
723.7 ps, late spread 115.8 ps, key macro 0 11.0 ps after its aim).

6.8 Flush exit with an output beat offered
------------------------------------------

Up to commit 54cd733 the sequencer left the flush state on FLUSH_DONE and
its 16-cycle count alone, while the output register kept a beat that the
output DMA had not taken. That beat was then taken as the next frame's
first, and a held last beat ended the next frame at once. The bench's
``errors`` test freed the held beat before FLUSH_DONE and did not see it.
Commit 3c1f6e4 holds the flush state while ``m_axis_tvalid`` is 1. The
change and its documents were then read for faults, with cases simulated
on a copy of the repository (66 release points of the held beat around
FLUSH_DONE, each followed by a START, showed no stale beat). The faults
found lay in the software sequence and the interface text, and are fixed
there.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ================
N4    high      An output beat offered at ABORT  The flush state ends only    bench ``held``: fails on  passes
                or a tlast error and not taken   once no beat is offered      54cd733, passes on
                before FLUSH_DONE becomes the    (specification 2.6).         3c1f6e4
                next frame's first beat.
N5    medium    A tlast error: software that     Step 3 polls until BUSY is   none (documents)          fixed in
                polls BUSY alone never reaches   0 or FLUSHING is 1                                     interface 7
                FLUSH_DONE.                      (interface 7).
N6    medium    ABORT after the last output      Step 4 waits for FLUSHING    none (documents)          fixed in
                beat is accepted ends DONE, and  or BUSY 0, and stops at                                interface 7
                software waiting for FLUSHING    DONE.
                waits for good.
N7    low       After ``presetn`` with a beat    Software writes FLUSH_DONE   none (documents)          fixed in
                held, STATUS can't show whether  again while FLUSHING reads                             interface 6
                FLUSH_DONE was taken.            1; a second is ignored.
N8    low       The exit rule was stated in      Stated in specification      none (documents)          fixed
                five places.                     2.6 alone.
====  ========  ===============================  ===========================  ========================  ================

6.9 Retap judged after the SRAM feeds
-------------------------------------

Commit ef869bd (K29's fix) was read for faults by a reviewer with no part
in it, with small Tcl models of the selection loop and of the check's
rounding. None of the four faults below occurs on R09's placement, where
the flow moves one chain once and every case passes. They stay open.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix or reason for none       Test or run               Status
====  ========  ===============================  ===========================  ========================  ================
K30   medium    A chain moved A to B, then back  Keep a chain off a feed it   Tcl model of the loop     open; not met
                to A under the new SRAM feeds:   has left, and judge the      (not in the repository)   on R09's
                the last SRAM round restores     tree once more after the
                the feeds that A lost to, and    last round, logging any
                the tree is not judged again.    chain that another feed
                                                 betters.
K31   low       Feeds 0.04 ps apart are kept as  Tie of 0 in the flow, or     Tcl model of the          open
                a tie, but after the trunk       the check printing 0.01 ps
                shift they can print 0.1 ps      with the same 0.05 ps        rounding
                apart and fail the case. The     rule.
                check's spread also subtracts
                rounded figures.
K32   low       After a move the check compares  Skip the chain's present     trial T27's log           open; the
                the chain with its own feed and  feed in the check, and       (``alternative`` lines)   verdicts hold
                counts it as an alternative.     word the log line by move.
K33   low       A feed passed over for being     One owner for the distance   none                      open; not met
                over 60 um from the chain's      rule, the retap or the                                 on R09's
                head is still judged by the      check.
                check, and the flow can't meet
                it.
====  ========  ===============================  ===========================  ========================  ================

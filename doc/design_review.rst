.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

===================
Design review
===================

1. Scope
========

The plan was reviewed before design work, and a second reading of the plan
added the cases N1 to N3. Section 6 reviews the changes made after the RTL
freeze. Each row gives the failing case, its severity, the
fix, and the testbench run (``+test=NAME``) or flow run that covers it.
"passes" means that the named runs passed in run B01 and in the CI run of
commit 6ea48b4; "met" names the placement or global-route run; B4 passes
the grid and drop checks of the top's first full sign-off run (S03). The top's
global route (P12) has no overflow at the mouths; its only crowding, at a
uniform 0.25 adjustment, lay over the key SRAM stacks.

2. Ordinary operation
=====================

The following table lists the faults in ordinary operation.

====  ========  ===============================  ===========================  ========================  ===========
ID    Severity  Failing case                     Fix                          Covered by                Status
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
ID    Severity  Failing case                     Fix                          Covered by                Status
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

E4 needs a note. The plan asked for stalls in every cycle phase of the
broadcast. In this design the stall rises only at a group boundary, after the
last key of the group has been issued, so its phase against the key read is
always the same. What varies is the distance to the previous marker and the
length of the stall. The short tiles (1, 8, 13 and 64 keys), the long input
gaps and the output back-pressure vary both.

4. Budgets
==========

The following table lists the faults against the budgets.

====  ========  ===============================  ===========================  ========================  ===========
ID    Severity  Failing case                     Fix                          Covered by                Status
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
ID    Severity  Failing case                     Fix                          Covered by                Status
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
N3    high      After ABORT or a tlast error     The flush state holds an     bench ``errors``          passes
                the DMA still offers a beat and  offered output beat until
                the output may be mid-beat, so   taken, discards input until
                the next frame starts shifted.   FLUSH_DONE, and refuses
                                                 START until then
                                                 (specification 2.6).
====  ========  ===============================  ===========================  ========================  ===========

6. Changes after the RTL freeze
===============================

Two changes were reviewed after the freeze: the register slice at the stream
input, with the output register loading on ``output_load`` (commit ef213d4,
interface section 5, specification section 14), and the clock structure of
commits beb097a and 1ae2b07 (specification sections 10 and 11.4).

The stream cases run in ``make check-review`` on benches of their own in
tests/review: a unit bench for ``stream_input`` and one for
``stream_output``, each driven at the module's ports, and a bench at the
top's ports. The input bench builds each frame's stream from section 3 of
the specification and is checked against the tlast of every beat of the
model's cases. ``make check-review-selftest`` shows each check failing on a
faulty copy of the module that tests/review/make_faults.sh writes. The clock
cases run in ``make check-review-clock REVIEW_ROUTED=FOLDER`` on a build
folder that holds a routed tile and top, and were run on the databases of
run R02, which are only read. "passes" and "fails" give the result of these
targets on commit ef213d4 and on R02, and "open" names the run that will
show the case. No fix has been made to ``rtl/`` or ``flow/`` for a failing
case.

6.1 Stream ports
----------------

The following table lists the cases of the stream ports. The unit tests are
named by bench and test, such as input ``full``.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix                          Covered by                Status
====  ========  ===============================  ===========================  ========================  ================
S1    high      A beat is lost, repeated or      The queue writes from the    ``check-review``: input   passes
                reordered on its way through     slice (slice_valid,          ``records`` (two seeds),
                the slice. Frames of 1 to 1,545  slice_last, slice_data).     ``nogap``, top ``last``
                positions with input gaps,                                    (six cases bit-exact)
                query room withheld and late
                boundaries, each record checked
                for order, kind, key index and
                bank.
S2    high      The beat in the slice overflows  count_bound counts           input ``full``, fault     passes
                the queue: if ready ignores it,  slice_valid as well as the   ``input_overflow``
                a stalled queue of four takes    registered ready.
                five beats. No boundary for 200
                cycles after the preamble,
                query room low in 60% of the
                cycles.
S3    high      The tlast counters count at the  Ready drops on the port's    input ``nogap``, top      passes
                slice, a cycle after the port,   last beat with final_pass,   ``last``, faults
                so the final pass is decided on  and done_pending holds it    ``input_done_pending``
                stale counters and a beat is     while that beat is in the    and ``input_ready_late``
                taken after the frame's last. A  slice. A tlast in the slice
                last pass of one record, whose   and one at the port
                tlast comes two beats after      together are a sequence
                that of the pass before (521     error.
                positions, 103 x 15 at the
                top), beats back to back and
                more beats offered after the
                last.
S4    medium    In the flush state ready falls   The slice and queue run on   input ``flush``, top      passes
                or a beat reaches the records,   in the flush state and are   ``abort``, fault
                or a beat held in the slice at   cleared when the frame       ``input_flush_closed``
                the error or at ABORT leaks      state leaves it.
                into the next frame.
S5    medium    rst_n in mid-frame with a beat   slice_valid is reset, and    input ``reset``, top      passes
                in the slice, the DMA still      ready and tvalid are 0 from  ``reset`` (next frame
                offering: the stale beat enters  the third clk edge after     bit-exact)
                the next frame, or a port        rst_n falls.
                accepts in reset.
S6    medium    Throughput is lost to the slice  None needed. 1,024 beats     input ``rate``, output    passes
                or to the new output enable.     take 1,024 cycles, and the   ``rate`` and ``random``
                1,024 preamble beats back to     output handshake equals
                back, and a result every cycle   that of the module before
                with the output always ready.    the change in every cycle.
S7    medium    m_axis_tlast high with           tlast loads on output_load   output ``random`` (200    passes
                m_axis_tvalid low after the      and is forced to 0 when no   rounds with flushes and
                last beat, after the flush       beat is offered.             resets), top ``last``
                state or after reset, or an                                   and ``abort``, faults
                offered beat changed or                                       ``output_tlast_stale``
                withdrawn. Before the change,                                 and
                tlast stayed high after the                                   ``output_data_ready``
                frame's last beat was taken.
S8    medium    An unknown value reaches a       None needed. tlast is        four-state unit benches,  passes
                stream output: the data          masked by the empty queue,   top ``last`` in Icarus
                register now loads unwritten     and tdata is defined only    (three cases), fault
                queue entries while idle, and    with tvalid.                 ``output_valid_reset``
                tlast is derived from them.
S9    low       Interface 5.1 states that ready  Reword 5.1: the slice adds   input ``fill`` on the     passes
                falls one beat earlier as the    no storage, and at most      module now and before
                queue fills than without the     four beats are held, as      the change
                slice. A stalled queue takes     before.
                four beats at the port, as
                before the change, because
                slice and queue together hold
                four.
S10   low       Not from this change. Ready is   State it in 5.1, or drop     input ``flush_idle``      passes
                1 in the first idle cycle after  ready when FLUSH_DONE has    (also on the module
                the flush state, registered      been seen.                   before the change)
                from the last flush cycle,
                while interface 5.1 gives 0
                while idle. A beat offered then
                is taken and dropped.
S11   low       Not from this change. Interface  Write the third clk edge in  top ``reset_edge``        passes
                6 gives ready and tvalid 0 from  section 6, as the main
                two cycles after rst_n falls,    testbench already allows.
                but they fall at the third clk
                edge (two synchronizer stages,
                then the port register).
S12   low       The 130 new flops lengthen the   Section 8 takes its figures  ``check-scan-shift`` on   open until the
                top's compute chains, so the     from the next placed top.    the next top run          next top run
                chain lengths and the
                1,060-cycle shift of
                specification 8 (from P10) no
                longer hold.
====  ========  ===============================  ===========================  ========================  ================

6.2 Clock structure and slew margins
------------------------------------

The following table lists the cases of the clock structure and the slew
margins. Names such as clock.corners are the cases of
``check-review-clock``.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix                          Covered by                Status
====  ========  ===============================  ===========================  ========================  ================
K1    high      Not from these changes, but      A slew limit at the tile     ``check-flat-slew``       passes on R03
                against section 11.4, which      pins, in the view or the     on R03, 0 pins over       (290 ps limit
                limits every pin to 320 ps. The  top's constraints, repaired  (on R02                   in the tile
                tile view carries no             at the top, and a flat slew  slew.flat_tile_inputs)    views, f95cd88)
                max_transition, so neither the   check among the own checks.
                top's repair nor sign-off
                judges a tile input. Flat at SS
                on R02, 1,051 pins in the tiles
                are over 320 ps, 1,016 of them
                at hold buffers on tile inputs
                such as key_data and cfg_scale.
                The worst is
                g_tile[0].u_tile/hold2888/A at
                677.5 ps (key_data[2], 675 ps
                at the tile pin, 252 ps at its
                driver).
K2    medium    The retap judges a move by the   Move each chain once for     retap.latest_register     fails (R02
                moved leaf's own sinks. On       all leaves behind it, and    and                       tree), open
                R02's tree every repeater chain  keep a move only if the      retap.one_leaf_a_chain    until the next
                feeds 3 to 10 leaves, so each    earliest and latest          (retap in memory on       top run
                leaf moves the shared chain      register of the whole tree   R02's tree), flat skew
                again and the last one decides.  get no worse.                of the next top run
                Two chains moved onto
                clknet_4_11_0_clk_regs add
                about 50 um of wire each,
                registers behind no repeater
                get up to 19.3 ps later, and
                the latest register goes from
                668.8 to 679.9 ps
                (buffer_write_data[80]_reg,
                placement estimate). The logged
                earlier figure of a later leaf
                already includes the moves
                before it.
K3    low       The retap adds wire that         Run repair_clock_nets again  the retap on R02's tree   open until the
                repair_clock_nets, run before    after the retap.                                       next top run
                it, never sees. On R02's tree
                wire7741 moved onto net7721,
                66.5 um from its driver, beyond
                the 60 um repeater spacing
                (input slew 41 to 61 ps).
K4    medium    A chain is moved into or out of  None needed.                 reading of                passes
                a gated branch. The walk up the                               flow/top_clock.tcl, and
                tree stops at any driver not                                  the retap on R02's tree
                named ``clkbuf_*`` (clock gates
                and the tree builder's delay
                buffers), and the leaf pattern
                matches only the ungated tree,
                so the 24 leaves of the
                broadcast pipe's gated clock
                behind repeaters stay as they
                are.
K5    medium    Corners are mixed up with SS     None needed. The late        clock.corners, selftest   passes
                and FF both loaded, as the tree  arrival and slew properties  with the FF table
                and ECO steps load them, or the  take the slow corner.
                wrong table is read. The tile
                estimate must equal that of a
                session with SS alone, and the
                FF table read for SS must be
                caught.
K6    medium    The table is off in its units,   A slew past 160 ps stops     clock.table_rows,         passes
                rows or range, or disagrees      the flow instead of          table_range and
                with flat timing. Made again     extrapolating. On R02 the    flat_match, selftest
                from R02's routed tile, its      pins see 82.0 to 86.0 ps,    with a row changed by 1
                rows must equal section 10.2,    and the estimate is within   ps
                the tile pin slews must lie in   1.14 ps of flat
                0 to 160 ps, and pin arrival     (g_tile[5]).
                plus table must be within 1.1
                ps of flat.
K7    medium    The 30% margin of 11.4 applies   Derive the margin from the   slew.ratio_premise,       fails (premise),
                the ratio 1.38, measured on      highest extracted slew of    slew.bound (292.6 ps at   passes (bound)
                pins estimated over 200 ps, to   the pins estimated at or     most on R02), selftest
                every net repaired to 224 ps.    under the target, not from   with a 280 ps bound
                On R02, driver pins estimated    the ratio over 200 ps.
                under 200 ps reach 2.18 times
                their estimate (85.0 to 185.4
                ps) and 1.76 at 152.9 ps (269.3
                ps at the QN pin of
                u_broadcast.west_data[65]_reg),
                load pins 2.67. The 309 ps
                bound held on R02 only because
                those pins were low.
K8    medium    The balance works on an          Correct the balance by the   the next top run, the     open until the
                estimate that E04, with the      estimate's measured error,   balanced mean in          next top run
                settings now in the flow, found  or balance again on the      5_3_eco.log against the
                16 ps late for the top's         extraction of the first      top mean of
                registers (684.7 against 668.2   pass.                        ``check-clock-skew``
                ps flat, 21 ps in E01). Nothing
                corrects it, so the registers
                end about 16 ps before the
                tiles' flops. E04's late skew
                of 95.3 ps keeps 4.7 ps, not
                the 15 ps that section 10.4
                aims at.
K9    low       Section 10.2 cites run P14 and   New run names, with a row    reading of the table of   fails
                trial T01. P14 has no row in     and a record for each.       runs
                the table of runs, and T01
                there is another trial (the
                stock tree on P05), so the
                figures of 651 to 739 ps and of
                210 and 226 ps of slew have no
                record.
====  ========  ===============================  ===========================  ========================  ================

R02's tree was built before the retap existed, with the trunk already
matched and hold buffers in place, so the retap on it shows the mechanism of
K2 and K3 but not their size on the tree that the new script builds. K1
stands apart from both changes and was found while checking the premise of
section 11.4. It is the one case here in which the routed design breaks a
limit.

6.3 Answers
-----------

S9 to S11 were answered in the interface: section 5.1 now states that the
slice and the queue hold four beats together and that ``s_axis_tready`` can
be 1 in the first cycle after the flush state, with the beat discarded, and
section 6 gives the third ``clk`` edge after ``rst_n`` falls. The review's
cases were changed to those statements and pass (``make check-review``, 90
cases). K9 is answered by the record of run P14 (runs/p14_closure.rst) and
the trial's new name T04.

The first ECO pass of run E05 found one more fault of the retap, which K2
foresaw in part: the tree buffer ``clkbuf_5_31__f_clk_regs`` was left
driving nothing once every chain below it had moved up, and flat timing
counted its net as unannotated. The balance now removes clock buffers that
drive nothing. K1, K2 and K3 stayed open until the top was built again
from placement. Run R03 did so: the tile views carry a 290 ps transition
limit on every input (f95cd88, specification section 11.4), and flat no
pin of the top or the tiles reads over its limit (``check-flat-slew``, the
top's worst pin 291.7 ps, the tiles' 276.2 ps), which closes K1. R03's tree
was built by the retap that judges each chain once (T05's script); it moved
three chains and removed one emptied branch buffer. The flat skew of R03
misses by 1.7 ps for a cause in the ECO's balance, not in the retap
(runs/r03_clean_signoff.rst, section 6), so K2 and K3 are not yet shown
closed by a passing run.

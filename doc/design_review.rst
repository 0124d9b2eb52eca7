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

6.4 SRAM clock feeds and retap by latest leaf
---------------------------------------------

Two further changes of the clock structure were reviewed: the retap that
judges each repeater chain by its latest leaf (commit 634369b) and the SRAM
clock feeds chosen by arrival, with the SRAM step of the routed balance
(commit 40b3122, specification sections 10.1 and 10.3). The following
table lists their cases. Names such as sram.wire_length are the cases of
``check-review-sram``.

====  ========  ===============================  ===========================  ========================  ================
ID    Severity  Failing case                     Fix                          Covered by                Status
====  ========  ===============================  ===========================  ========================  ================
K10   high      An SRAM buffer is fed from       None needed.                 sram.free_running,        passes (T09)
                behind a clock gate, from the                                 selftest with a buffer
                pclk tree or from the tile                                    fed from a gate's output
                trunk. free_register_net
                accepts a net only if every
                driver up to the clk port is a
                buffer and none is a tile trunk
                or SRAM buffer. On T09's tree
                all six feeds pass through
                buffers only to clk. The state
                macros' feed is the net of the
                east broadcast gate's clock
                input, ahead of the gate (see
                K14).
K11   medium    Moving a buffer leaves a tree    Remove emptied drivers of    sram.unloaded_buffers,    fails (T09)
                buffer driving nothing. On T09   any name after the SRAM      selftest with a spare
                key macros 0 and 2 leave         moves, before                buffer on a tree net
                net10282, so the repeater        repair_clock_nets.
                wire10288 drives nothing and
                wire10289 drives only
                wire10288. choose_sram_feeds
                removes no emptied branch, and
                remove_unloaded_branch would
                not take them, since it removes
                clkbuf_* cells only. Both stay
                through routing as loads on the
                chain below wire10294, until
                the ECO's remove_unloaded takes
                them out and the net above them
                falls back to an estimate (as
                for the E05 case of 6.3).
K12   high      The SRAM buffer now drives the   Leave the buffer beside the  sram.wire_length and      fails (T09),
                whole wire to its SRAM. On       SRAM and let the tree net    sram.slew, selftest with  open until R05
                T09's tree the six buffers       carry the wire, or run       a buffer moved 100 um
                stand 90.9 to 117.9 um from      repair_clock_nets
                their SRAM clock pins with no    -max_wire_length 60 after
                repeater, against the 60 um      choose_sram_feeds and judge
                spacing of section 10.1, and no  the feeds with the
                repair_clock_nets runs after     repeaters in. In memory on
                the move. The placement          T09's tree that repair puts
                estimate at SS gives 183.3 to    9 repeaters on the six SRAM
                246.6 ps at the pins, three of   nets only, the slews fall
                them over the SRAM libraries'    to 55.1 to 134.7 ps and the
                227 ps (state macro 1 246.6,     pins move by -13.0 to +0.7
                state macro 0 240.9, key macro   ps.
                0 229.7 ps), the end of the
                range that the SRAM's tables
                cover. On R04's tree the
                buffers stood 1.5 to 1.9 um
                from the pins (32.6 ps).
K13   medium    No check sees K12. In a session  A clock-path limit           sram.slew_limit_held      fails (T09 and
                set up as the tree stage the     (set_max_transition                                    R04 trees)
                timer holds a slew limit on the  -clock_path) of at most 227
                SRAMs' outputs only (1,280 pins  ps in the top's
                at 227 ps), none on their clock  constraints, or the SRAM
                or data inputs. repair_design,   pins in the flat slew check
                the ECO's slew rounds (section   with the libraries' 227 ps.
                11.4 names 227 ps on the SRAMs'
                pins) and check-flat-slew all
                take their limits from the
                timer, so none of them judges
                an SRAM clock pin. The flat
                skew report shows the SRAM
                pins' slew and does not judge
                it.
K14   medium    The added load shifts the        Judge each candidate also    sram.load_shift (10 ps    passes (T09),
                registers of the feed net. The   by the earliest and latest   bound), selftest with a   fails (R04 tree)
                choice judges the SRAM pin       register below the net, or   0.1 ps bound
                only. On T09 both state macros'  leave out nets that a
                buffers (BUFx12) sit on          repeater drives.
                net10273, which the BUFx4f
                repeater wire10279 drives and
                which clocks the east broadcast
                gate, so the gated registers
                behind it come up to 5.4 ps
                later (east_data[23]_reg) and
                the register mean 1.1 ps later.
                On R04's tree the old feeds
                moved buffer_write_data[0]_reg
                by 12.0 ps.
K15   low       The moved buffer is placed at    None needed.                 sram.placement, selftest  passes (T09)
                the centre of another cell's                                  with a buffer on a
                pin and overlaps it until                                     register
                detailed_placement. On T09
                every SRAM buffer stands on a
                site inside the core and
                overlaps no cell once
                legalised.
K16   medium    The SRAM clocks move after the   None at the tree. The ECO    sram.hold (at least 0 ps  passes (T09
                tree and before the tree's hold  repairs hold after its       at the tree stage),       tree), open
                repair, and again in the         balance (flow/eco.tcl), so   sign-off hold of R05      until R05
                balance's step 1b, which runs    sign-off shows the result.
                after it. On T09 the state
                macros come 15 to 25 ps later
                than on R04 (655.5 and 664.7
                against 640.0 ps at SS), and
                the worst hold at their inputs
                at FF falls from 17.5 to 3.7 ps
                (wd_in[124] of state macro 1),
                the worst hold of T09's tree
                stage and under the tree's 6 ps
                repair margin.
K17   low       The aim is missed late, which    State the late window of     sram.aim,                 fails (aim),
                the balance cannot correct. On   step 1b in section 10.3, or  sram.within_registers     passes (within
                T09 key macro 0 ends 22.1 ps     widen the reach for a pin    and sram.within_early,    the registers,
                after its aim (681.2 against     that no net brings within    selftest with a leaf net  T09)
                659.1 ps), the best of four      15 ps.                       as feed
                finalists among 30 nets within
                reach. Step 1b delays only pins
                ahead of the aim and leaves
                pins up to 50 ps after the
                register mean, so the pin keeps
                that offset. It lies inside the
                registers' spread (607.7 to
                712.4 ps late, early alike at
                SS), so it sets no skew on T09.
K18   low       The 10 ps lead of the tree       Take the mean again after    reading of                fails (reading)
                stage and the aim of step 1b     step 1, and use one          flow/top_clock.tcl,
                differ. The balance takes the    register list in both        flow/eco_clock.tcl and
                register mean before step 1      steps.                       R04's 5_3_eco.log
                delays the early leaves. On R04
                step 1 delayed 398 registers,
                which raised the mean by 2.4 ps
                (5_3_eco.log), so step 1b aims
                12.4 ps ahead of the mean that
                follows. The tree stage
                averages the 4,370 SDFH
                registers on clk, the balance
                also the six DFF synchronizer
                stages on clk.
K19   low       The result depends on the order  Take the buffers by name     reading of T09's          passes
                of the SRAM buffers in the       and judge every pin again    4_cts.log                 (repeatable),
                database (on T09 clkbuf_sram_0,  once all have moved.                                   order effect
                5, 4, 3, 2, 1), since each is                                                           open
                judged with the ones before it
                already moved. State macro 1
                was chosen at 458.6 ps and read
                462.2 ps once state macro 0's
                buffer joined the same net and
                both were legalised. The order
                is the same on every run of one
                database.
K20   medium    The retap by latest leaf makes   None if R05's balance        retap.latest_register,    fails (earliest,
                the chain's other leaves the     closes the gap within its    retap.earliest_register   T09 tree), open
                earliest registers. On T09's     four buffers. Otherwise      and retap.late_spread     until R05
                tree, chain max_length10271 on   judge candidates also by     (the other feed tried in
                clknet_3_6_0_clk_regs brings     the chain's earliest leaf    memory), R05's
                its far leaf                     against the delay that the   5_3_eco.log
                (query_valid[1]_reg) from 740.7  balance can add.
                to 704.2 ps but its leaves
                clkbuf_leaf_80 and
                clkbuf_leaf_81 (14 registers)
                to 607.7 to 609.0 ps, 61 ps
                before the register mean and
                13.5 ps before the earliest
                register with the chain on
                clknet_4_12_0_clk_regs (621.2
                ps). The late spread still
                narrows from 119.5 to 104.7 ps.
                Step 1 must add at least 51 ps
                ahead of each of the two leaves
                with at most four buffers,
                where R04 needed one BUFx6f of
                about 22 ps.
K21   low       The specification's text lags    Rephrase sections 10.1 and   reading                   fails
                the code. Section 10.1 still     11.4 and the run record.
                says that a chain is moved when
                that brings its leaf's sinks
                nearer the register mean, while
                the retap judges the latest
                leaf. It says that long clock
                wires get repeaters every 60
                um, which the SRAM wires do not
                (K12), and section 11.4 that
                the ECO takes the SRAMs' pins
                at 227 ps, which holds for
                their outputs only (K13). The
                run record gives the aim of T09
                as 456.6 ps, where the code
                aimed at 456.1 ps (mean 466.1
                ps before the moves).
K22   low       The skew report's header         None needed.                 reading of                passes
                disagrees with the check. The                                 flow/flat_report.py and
                check's register list holds the                               R04's clock_skew.txt
                SRAM clock pins (on R04 the
                top's row counts 4,382 sinks
                and starts at the state macro's
                666.7 ps), and the header now
                says so. The line without the
                SRAM pins drops them from that
                list and is not judged.
====  ========  ===============================  ===========================  ========================  ================

``make check-review-sram REVIEW_SRAM=FOLDER`` reads the top's tree database
of a build folder (``match_engine/4_cts.odb``, or the one that
``REVIEW_SRAM_DB`` names) with that folder's tile views, in two sessions:
SS and FF for the late arrivals, slews, loads and hold, and SS alone for
the early arrivals (tests/review/sram_feeds.tcl). The verdicts come from
tests/review/sram_feed_cases.py. Every figure is a placement estimate at
the tree stage, as the tree step itself takes them. Last, the session runs
``repair_clock_nets -max_wire_length 60`` in memory and reports the SRAM
clock pins after it, a figure that is not judged (K12). The target was run
on the tree database of trial T09 (commit 40b3122 on R04's placed top) with
R04's tile views, and on R04's own tree database. The retap cases compare
T09's tree with chain ``max_length10271`` moved back, in memory, to the
net that R04's retap chose (``REVIEW_CHAIN_FEEDS``). On R04's tree that
net is the chain's own, so the three retap cases pass there and show
nothing. A status without a database named is that of T09.

``make check-review-sram-selftest`` made six faults in memory on T09's
tree: a feed from a clock gate's output, two SRAMs on one buffer, a spare
buffer with no load, a buffer on top of a register, a buffer 100 um from
its SRAM and a feed from the latest register's leaf. Each was caught by its
case. The verdicts were also run with a load bound of 0.1 ps, a hold bound
of 100 ps and the retap's two feeds swapped, and each of those cases
failed. The cases that fail on T09 are seen failing there, and
sram.within_registers, sram.within_early and sram.load_shift fail on R04's
tree (key macros 0 and 2 after the latest register, 12.0 ps of load
shift).

Run R05, a full run of commit 40b3122, was in progress during the review.
Its tree-stage log (``4_cts.log``) is the same as T09's, line for line, so
the tree-stage cases are expected to hold on R05's tree. R05's databases
were not read. No routed or extracted database of either
change existed during the review, so the slews of K12 and the hold of K16
are estimates, and flat timing was not run. The balance's step 1b was read
and not run (trial T10 is its only run). K18, K19, K21 and K22 rest on
reading.

6.5 Answers to 6.4
------------------

K11, K12, K18, K19 and K21 were answered after the review, in the commit
that follows it. The SRAM feeds are taken in name order, a feed left with no
load is removed with its repeaters, and the moved SRAM nets get repeaters
every 60 um; the balance takes the register mean again after its step 1;
sections 10.1 and 11.4 of the specification and the run record were
corrected. Trial T11 of that code on R04's placed top removed
``wire10288`` and ``wire10289`` and gave 55.1 to 134.7 ps of slew at the
SRAM clock pins, with the pins at 440.6 to 469.9 ps against a register
mean of 466.6 ps (runs/r05_clean_signoff.rst, section 4). The cases of
``check-review-sram`` were run again on T11's tree. sram.slew passes
(55.1 to 134.7 ps, none over 227 ps), sram.unloaded_buffers,
sram.placement and sram.within_registers pass, and sram.aim fails by 1 ps
(key macro 3 16.0 ps ahead of its aim, which the balance's step 1b
delays).

The target now traces each SRAM clock pin back through its repeaters
(``wire*`` and ``max_length*`` cells) to ``clkbuf_sram_N``, and
sram.wire_length judges the longest unrepeated segment of that path
against the 60 um spacing, with the length of the whole path reported
beside it. On T11's tree every SRAM has a buffer of its own, behind 9
repeaters in all, and every buffer is fed through buffers from clk, so
sram.count and sram.free_running pass. sram.wire_length fails, because
three segments are longer than 60 um between pin centres although
``repair_clock_nets -max_wire_length 60`` ran: 73.4 um from ``wire10302``
to key macro 2, 66.9 um between the two repeaters of key macro 0 and
61.2 um from ``clkbuf_sram_3`` to ``wire10301``. The paths are 94.4 to
122.7 um long. sram.slew_limit_held, sram.aim and retap.earliest_register
(607.7 against 621.2 ps) also fail, and the other 11 cases pass. On R04's
tree, with no repeaters on the SRAM nets, the verdicts are unchanged (1.5
to 1.9 um from buffer to pin), and sram.slew_limit_held,
sram.within_registers, sram.aim, sram.load_shift and sram.within_early
fail. The self-test catches its six faults on both trees and every bound
on T11's tree. On R04's tree the retap's chosen and alternative feeds give
the same register figures (621.2 to 740.7 ps), so retap.latest_register
does not fail with the two swapped and the self-test fails there.

K13 is answered by the check half of its fix. ``check-flat-slew``
(flow/flat_slew.tcl) now judges every SRAM input pin, the clock pins
included, flat at SS against the default_max_transition of the SRAM's own
library (227 ps). On run R05's databases it read 1,346 SRAM input pins,
none over, the worst being state macro 0's clock pin at 216.8 ps. Its
self-test lowers that limit to 150 ps and sees the check fail on 55 pins.
No limit was added to the constraints, so the flow's repair steps still
do not see the SRAM inputs' limit, and sram.slew_limit_held, which asks
for a limit held by the timer at the tree stage, still fails.
K14, K16, K17 and K20 wait for a routed top of this code. Run R05 was
built before these answers, so its tree has K11 and K12 as the review found them.

The cases of ``check-review-sram`` were run again on the tree of run R06
(commit 78ec7e1, the code of 56a599f), with no alternative chain feed
named, since T09's chain does not exist in that tree. Nine pass and six
fail: sram.wire_length (73.7 um to key macro 2), sram.aim (key macro 3
15.6 ps ahead of its aim, against 15 ps), sram.slew_limit_held (K13), and
the three retap cases, which had no alternative feed to compare. R06 is
the first routed top of this code. On it K16 holds (sign-off hold +5.4 ps
at FF, S21), the flat skew passes at 93.0 ps late with key macro 0's
clock pin the latest sink (775.7 ps), so the balance's SRAM step
overshoots on that pin (K17), and the retap's earliest registers (K20) are
inside the early skew of 86.0 ps at SS (runs/r06_clean_signoff.rst,
sections 6 and 7). K14 was not measured on the routed top.

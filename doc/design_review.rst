.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

===================
Design review
===================

1. Scope
========

The plan was reviewed before design work, and a second reading of the plan
added the cases N1 to N3. Each row gives the failing case, its severity, the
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

.. ===========================================================================
.. t27_retap_again.rst : trial T27, repeater chains judged after SRAM feeds
.. ===========================================================================

===================================================
T27: repeater chains judged again after SRAM feeds
===================================================

1. Cause
========

Run R09's ``make signoff`` ended "not signed off" on two cases of
``check-review-sram``, which judges the top's tree stage
(``4_cts.odb``). Chain ``wire10294`` (158 sinks) fed from
``clknet_3_7_0_clk_regs`` would make the latest top register
(``u_state_loader.word[75]_reg``) 3.0 ps earlier, and the late spread as
much narrower, than the feed that the retap chose
(``clknet_4_15_0_clk_regs``). The retap picks each chain's feed by its
latest leaf against the register mean (466.6 ps against 463.1 ps for
``clknet_4_15_0_clk_regs``, 427.2 ps for ``clknet_3_7_0_clk_regs``), and it
does so before the SRAM buffers load the tree. The other feed changes the
latest register through the load that the chain takes off
``clknet_4_15_0_clk_regs``.

2. Trial
========

The change was tried in three forms, each on flow/top_clock.tcl of
3c1f6e4:

- First form (commit f7cc2d1, reverted in ee690c5): once the SRAM feeds
  stand, each chain's feeds that the retap tried are tried again and the
  chain keeps the one that no other betters in the review's three
  measures (latest and earliest top register, late spread).
- Second form (runs/t27_retap_again.patch): a chain that moves sends the
  SRAM feeds through their choice again, for two rounds at most.
- Third form (commit ef869bd): the second form with ``BUFx16f_ASAP7_75t_L``
  as a third SRAM buffer size beside BUFx12 and BUFx4.

Each form ran the tree stage alone on a copy of R09's placed top (the
tile views and SRAM views of R09), by ``make BUILD=<copy>
<copy>/match_engine/4_cts.odb`` at 8 threads, and then ``make
check-review-sram REVIEW_SRAM=<copy>``. A clean run of main at f7cc2d1 was
started beside the first form and stopped in the top's detailed routing
once the trial's verdict was known.

The following table compares the review's cases and the tree stage's own
figures.

==========================  ============  ============  ============  ============
Figure                      R09           first form    second form   third form
==========================  ============  ============  ============  ============
retap.latest_register       725.5, FAIL   722.5, PASS   722.5, PASS   723.7, PASS
retap.late_spread           117.6, FAIL   114.6, PASS   114.6, PASS   115.8, PASS
sram.aim, worst (15 ps)     +7.8, PASS    +15.7, FAIL   +15.6, FAIL   +11.0, PASS
sram.load_shift (10 ps)     5.2, PASS     4.9, PASS     6.8, PASS     7.1, PASS
other 11 cases              PASS          PASS          PASS          PASS
tree stage setup, SS        +0.6 ps       +4.1 ps       +4.1 ps       +4.1 ps
tree stage hold, FF         +6.0 ps       +6.0 ps       +6.0 ps       +5.7 ps
==========================  ============  ============  ============  ============

Figures in ps at SS from the review's session, apart from the last two
rows (``4_cts.timing.txt``).

3. Result
=========

Key macro 0's clock pin takes its buffer from ``clknet_3_7_0_clk_regs``,
the same net that chain ``wire10294`` moves onto. With the chain there and
a BUFx12, the pin comes 15.6 ps after its aim. In the second form's
second SRAM round that net was still the nearest feed, at 462.3 ps
against a target of 448.7 ps in the flow's estimate; the next feeds in
reach, ``delaynet_0_clk`` and ``net10302``, give 387.0 and 491.0 ps. With
BUFx16f the pin comes at 458.2 ps in the flow's estimate and 11.0 ps
after its aim in the review, and all 15 cases pass. The third form is the
flow of main from commit ef869bd. The first two forms are kept as
f7cc2d1 and runs/t27_retap_again.patch, outside the build.

.. ===========================================================================
.. r04_clean_signoff.rst : make signoff with setup arcs at the input limit
.. ===========================================================================

========================================================================
R04: ``make signoff`` with the tile views' setup arcs at the input limit
========================================================================

1. Cause of R03's flat setup miss
=================================

On run R03 the own check ``check-flat-timing`` missed setup at SS by
10.7 ps from ``scan_in[30]`` into a scan input of ``g_tile[7]``, and by
7.3 ps from ``scan_in[18]`` into ``g_tile[4]``, while the top's sign-off
(S15) passed with +24.1 ps. The same path was read on R03's databases in
two sessions, the top with the tile's SS view, and flat with both
netlists and their SPEF::

  top, view    clock network delay (propagated)  699.5   input external delay  500.0
               g_tile[7].u_tile/scan_in[2]   arrival 1470.0   required 1494.6   slack  24.6
  flat         clock network delay (propagated)  716.0   input external delay  500.0
               .../key_data[133]_reg/SI      arrival 1713.2   required 1702.4   slack -10.7

The 35.3 ps between them has two parts.

- The port budget's reference. The SDC counts the port budgets from the
  register nearest the mean clock arrival. With the tiles as views that is
  a top register (``u_query_loader.records[0][26]_reg``, 699.5 ps), as in
  sign-off, in the hand-off SDC and in the integration notes (section
  7.3). Flat, the mean takes in the tiles' flops as well, and the chosen
  register arrives at 716.0 ps: 16.5 ps later.
- The view's setup arc. It is a scalar written from ideal input edges.
  Inside the tile the path runs through six buffers to the scan flop (the
  tile's own hold repair). Behind the 57.6 ps edge at ``g_tile[7]``'s pin
  it took 18.9 ps longer than the arc allows. At ``g_tile[4]``, whose pin
  is driven through a 65.9 ps edge, the first buffer alone took 113.6 ps
  against 64.9 ps in ``g_tile[7]``, and the difference was 38.3 ps.

The timing model carries no derate: written with the SDC's 5% and without,
its 333 hold arcs came out identical. So the tile's derates on these paths
are seen only in flat timing.

2. Fix
======

Commit 0014235 makes two changes.

- flow/views.tcl writes a second model of the tile with every data input at
  its 290 ps transition limit and takes the setup and recovery groups from
  it. The hold and removal groups, and every delay arc, stay those of ideal
  edges. On R03's tile the 333 setup arcs move by 29.5 to 61.5 ps (at
  ``scan_in[2]``, from -60.5 to -3.1 ps rising).
- ``check-flat-timing`` reads the hand-off SDC
  (build/handoff/match_engine/match_engine.func.sdc), whose port budgets
  count from the same top register as sign-off's. The check's self-test
  cuts the clock period in that file.

``make own-checks`` also runs the three checks that share the flat sessions
(``check-flat-timing``, ``check-clock-skew``, ``check-own-selftest``) one
after another beside the rest, and prints every verdict in the list's order.
It was seen to fail on a failing check and on a missing target.

3. Trial T07 on R03's databases
===============================

The following table gives the slack at SS of the three worst scan-input
paths, read on R03's routed top (5_4_eco) and tile, with R03's views and
with the view of commit 0014235, and flat with the source SDC and with the
hand-off SDC.

=================================  ==========  ==========  ==========  ==========
Path                               Top, R03    Top, new    Flat,       Flat,
                                   view        view        source SDC  hand-off
=================================  ==========  ==========  ==========  ==========
``scan_in[30]`` to ``g_tile[7]``   +24.6       -34.4       -10.7       +5.2
``scan_in[18]`` to ``g_tile[4]``   +47.5       -11.6       -7.3        +8.6
``scan_in[16]`` to ``g_tile[4]``   +48.8       -9.8        +11.7       +27.6
=================================  ==========  ==========  ==========  ==========

With the new view the top's repair sees these paths as failing, and each
lies 20 to 40 ps below the flat figure with the hand-off SDC, so a top that
the repair closes against the view keeps that margin flat. No other tile
input of R03's top fell under +5 ps with the new view (``rst_n`` of
``g_tile[0]`` +61.0 ps, against +107.6 ps). Flat with the hand-off SDC,
R03's worst setup path is the first row, +5.2 ps, and flat hold is
unchanged.

4. Run
======

A fresh clone of commit 0014235 with ``build/`` linked to an empty folder
under /var/cache ran the following command at the pinned thread counts
(8 for the stages, 10 for detailed routing, 8 for the ECO passes)::

  make signoff SIGNOFF_RUN_ARGS=--record

It started at 07:10 on 26 December.
It ended at 11:37, after 4 hours 27 minutes, with every stage built and
no step by hand. The tile was rebuilt from its RTL; its final database
is the same as R03's (SHA-256 9f79806f7e70ed78), and its views now carry the setup arcs at the
290 ps limit (up to 61.5 ps later than at ideal edges at SS, 42.9 ps at
FF). The following table compares the top's stages with R03 (P15).

=============  ====================  ====================  ====================
Stage          R04 setup, hold (ps)  R03 setup, hold (ps)  R04 cell area (um2)
=============  ====================  ====================  ====================
placement      +20.7, +4.6           +19.6, +3.3           62,567.7
tree           +6.4, +6.0            +4.9, +6.0            62,810.0
global route   -26.8, +1.3           +1.0, +3.7            62,833.1
route          -38.2, -13.6          -14.8, -4.8           62,833.1
ECO pass 1     +16.4, -3.2           +23.2, +0.6           n/a
ECO pass 2     +28.4, -0.6           +16.4, +3.3           n/a
=============  ====================  ====================  ====================

The global route's two misses were scan inputs of ``g_tile[2]`` and
``g_tile[0]`` (-26.8 and -9.1 ps), which the new arcs had made visible;
the route's were ``scan_out[30]`` and ``scan_out[29]``. Global routing had
no overflow, and detailed routing and both ECO passes ended with no
marker. The ECO passes' hold figures are the flow's own timing, in which
``scan_en`` is free; the one miss left after pass 2 is
``u_key_buffer.g_macro[1]...u_macro/wd_in[28]`` by 0.6 ps, which sign-off
reads as +1.1 ps.

5. Verdicts
===========

The run's last lines::

  match_tile: SIGNOFF PASS match_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  match_engine: SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: not signed off

The tile's sign-off run is S16 and the top's S17. ``--record`` renewed
runs/signoff.csv from them. The following table gives the top's main
figures against S15 (R03).

==========================  ====================  ====================
Figure                      S17 (R04)             S15 (R03)
==========================  ====================  ====================
setup at SS                 +28.9 ps              +24.1 ps
hold at FF                  +1.1 ps               +4.5 ps
worst pin slew              287.7 ps              287.3 ps
IR drop, VDD and VSS        1.75% and 1.70%       1.30% and 1.20%
power at the workload, TT   140.1 mW              140.1 mW
standard-cell area          3,827.9 um2           3,861.0 um2
wire length                 463.3 mm              467.6 mm
port-register skew          14.6 ps               47.7 ps
==========================  ====================  ====================

The tile's figures are those of S14 (setup +18.5 ps, hold +1.3 ps, IR
drop 0.31% on each rail, 10.4 mW). With the tile's drop the rails reach
2.06% (VDD) and 2.01% (VSS) of the 3%. Hold at FF fell to +1.1 ps, at
the key SRAM input ``u_key_buffer.g_macro[1]...u_macro/wd_in[28]``; that
macro's clock arrives 6 ps earlier at FF than on R03, so the change lies
in the data path, which was not analysed further.

6. Own checks
=============

The following table gives each own check's verdict on R04.

==================================  ========  ==========================================
Check                               Verdict   Figure
==================================  ========  ==========================================
check-floorplan, -final             PASS
check-keep-out, -selftest           PASS
check-scan-shift, -selftest         PASS      37 chains of 83 to 1,093 flops at the top
check-reset-x, -selftest            PASS
check-flat-timing                   PASS      SS setup +13.5 ps (``scan_out[29]``), FF
                                              hold +1.1 ps; broadcast +294.9 and +33.1,
                                              stall +149.7 and +152.6 ps
check-clock-skew                    FAIL      SS late 123.7 ps, early 109.3 ps (registers
                                              alone 105.8 and 95.3 ps); FF 69.9 and 61.7
check-flat-slew                     PASS      top 289.9 ps, tiles 276.2 ps of 320 ps
check-slvt                          PASS      0% at both levels
check-own-selftest                  PASS
check-view-limit-selftest           PASS
check-handoff-readback, -selftest   PASS      19 of 20 arc figures over 5 ps flagged
==================================  ========  ==========================================

Flat timing now passes. The worst input paths, which R03 missed, lie at
+67.9 ps (``m_axis_tready``) and +72.5 ps (``scan_in[22]``), since the
top's repair worked against the slower arcs.

7. The skew miss
================

The following lines come from build/flat/clock_skew.txt::

  top                    4382      585.2      694.5     666.7     790.4      707.3      33.2
  sram                      6      585.2      693.2     666.7     789.5      732.7      33.2
  earliest sink ss u_state_buffer.g_macro[1].u_sram.g_state.u_macro/clk 666.7 ps
  latest sink ss query_valid[1]_reg/CLK 790.4 ps

Over the registers alone the late arrivals at SS run from 684.6 ps
(``key_write_data[99]_reg``) to 790.4 ps. The two latest registers,
``query_valid[1]_reg`` and ``state_in_valid[1]_reg``, are clocked by
``clkbuf_leaf_0_clk_regs`` at x = 130.2 um, on the inner edge of the west
tile group. Its parent, ``clkbuf_4_12_0_clk_regs``, stands at x = 276.8 um
in the center column, and the wire between them carries three repeaters
(``max_length10271``, ``wire10270``, ``wire10269``). From the parent's
output to the leaf's they take 162 ps, where a level-5 buffer and a leaf
beside their parent take about 90 ps.
The ECO's balance estimated the pair 78 ps after the top's mean
(``top registers by 10 ps: ... 800:2``) and adds delay only, so it can't
move them. This is the cause that R02 showed (``state_in_valid[1]``,
``[3]``) and that commit 7e484ab did not reach, since there was no
balance delay ahead of this leaf.

The SRAM clock pins, which the check counts with the registers, spread
from 666.7 ps (the state buffer's two macros) to 789.5 ps (key macros 0
and 2), against 696.3 to 744.8 ps on R03. The report's header says that
SRAM pins are not part of the limit, while the specification (section
10.4) and the check's code count them; the header is wrong. Why the state
buffer's branch arrived earlier than on R03 was not analysed.

No fix was made in this run. The mouth channels' registers need a leaf
near the mouth from a tree point that arrives in time, and the SRAM
branches need a place in the balance.

8. Trial T08: the retap judged by its latest leaf
=================================================

At the tree stage the west leaf's chain is chosen by
``retap_repeated_leaves`` (flow/top_clock.tcl), which moves each repeater
chain up to two levels and kept the net that brings the mean of all the
chain's sinks nearest the top's register mean. The chain
``max_length10271`` feeds 16 sinks on several leaves. Their mean landed
on the target (454.6 against 462.9 ps), while its far leaf, the west
channel's, stayed late. The retap now judges each candidate by the latest
leaf's mean instead, since the balance after routing can delay the
earlier leaves but makes none earlier. Trial T08 ran the tree stage
(flow/cts.tcl) on R04's placed top with that change, and both tree
databases were read with placement estimates at SS.

==================================  ===============  ===============
Figure                              R04 tree         T08 tree
==================================  ===============  ===============
``max_length10271`` fed from        clknet_4_12_0    clknet_3_6_0
``query_valid[1]_reg/CLK``, late    770.4 ps         734.5 ps
latest top register, late           770.4 ps         741.0 ps
register mean, late                 679.0 ps         679.0 ps
setup and hold after the tree       +6.4, +6.0 ps    +6.4, +6.0 ps
==================================  ===============  ===============

The chain's other leaves came earlier, so that the chain's mean fell to
418.1 ps (latest leaf 501.8 ps, against 574.8 ps fed from the chain's own
branch); the balance on the routed top then delays them. The early side
of the tree and the SRAM branches were not measured, and no routed top
has the change yet.

9. Not done
===========

- ``signoff run --release`` was not run: the flat skew keeps an open row
  in signoff/pending.
- The figures of the integration notes were measured again on R04 (the
  notes name R04, E07, S16 and S17); the SRAM budgets of section 11 were
  run by hand with the commands of ``make handoff-sram-budgets``, since
  that target writes into the build folder.

10. Clock figures
=================

The following table gives the flat late insertion delay of each part on
R04 (own check ``check-clock-skew``).

====================  ==================  ==================
Part                  SS, ps              FF, ps
====================  ==================  ==================
top registers         684.6 to 790.4      363.5 to 424.1
SRAM clock pins       666.7 to 789.5      357.6 to 427.4
tile clock inputs     408.0 to 423.4      233.3 to 243.1
tile flops            697.3 to 756.6      388.4 to 427.4
====================  ==================  ==================

The skew over registers and SRAM pins at SS is 109.3 ps early and 123.7 ps
late (61.7 and 69.9 ps at FF), and over the registers alone 95.3 and
105.8 ps, so the target is missed for the two causes of section 7.

R04's views were the first of a full run whose abstract opens the monitor
keep-out (flow/lef_keep_out.py, commit cfb9495) and whose Liberty clock
tree path groups include the tiles' internal latency (commit 89baae7).
Abstracts of earlier builds (E05 and R03) obstruct every layer over the
square.

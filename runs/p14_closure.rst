.. ===========================================================================
.. p14_closure.rst : top rebuilt with the stream slice and clock changes
.. ===========================================================================

==================================================
Runs P14, T04 and E05: stream slice and clock tree
==================================================

1. Changes
==========

The top was built again from synthesis on the main build, with the tile
of run R02 unchanged (its stages were up to date). Three changes went in,
each from a report of R02:

- The stream ports (commit ef213d4, RTL after freeze). R02's flat timing
  missed setup by 2.0 ps at SS from ``s_axis_tvalid`` to
  ``u_stream_input.queue[1][19]``: the valid bit reached the input queue's
  write enables through a 35-load buffer (106.7 ps, 122 ps slew). Every
  stream input now lands in a slice register beside its pin, the queue
  writes from the slice, and ``m_axis_tready`` reaches the output registers'
  enables through one gate.
- The clock tree (commit beb097a). The three latest sinks of R02
  (``state_in_valid[1]``, ``[3]`` and ``u_broadcast.west_rst_n``, 733.5 ps
  against a bulk of 633 to 711 ps) sat on a leaf in the west channel fed
  through two repeaters (``wire7735``, ``max_length7734``) that
  ``repair_clock_nets`` had put on the long wire from its branch. Such
  chains are now moved one or two levels up the tree when that brings the
  leaf's sinks nearer the register mean. The trunk matching and the ECO's
  balance read the tiles' flops from the tile's clock table (pin arrival
  plus the table at the pin's slew), which came within 1.1 ps of flat
  timing on R02, in place of the view's clock tree path mean plus 45.4 ps.
  The ECO estimates the clock nets it changes as M5 and treats leaves more
  than 15 ps ahead of the mean as early (trial E04).
- Slew margins (commit beb097a). On R02 the extracted slew of a driver pin
  was up to 1.38 times its placement estimate, and the worst pin ended at
  319.2 of 320 ps. The top repairs its data nets to 30% under the limit
  after the tree (specification section 11.4).

2. Stages
=========

The following table gives the flow's own figures of each stage (SS setup,
FF hold, with ``scan_en`` free before the ECO).

==========  =========  ========  ========  ========  ======  ==========
Run         Stage      WNS (ps)  Hold      Overflow  DRC     Cells
                                 (ps)
==========  =========  ========  ========  ========  ======  ==========
P14         synthesis  n/a       n/a       n/a       n/a     23,835
P14         placement  +21.3     +5.3      n/a       n/a     n/a
P14         tree       +1.7      +5.4      \-        \-      34,898
P14         groute     +2.1      +6.2      0         \-      35,014
P14         route      -5.2      -6.0      \-        0       35,014
==========  =========  ========  ========  ========  ======  ==========

Synthesis gave 23,835 cells and 4,462 flops for the top's own logic, 130
flops more than R02 (128 data bits, last and valid of the slice). The tree
stage moved five repeated leaves up the tree, which brought their sinks
55 ps earlier on average (81 ps at most), for example::

  repeated leaves: clkbuf_leaf_0_clk_regs (3 sinks, 2 repeaters) from clknet_3_6_0_clk_regs, 450.9 ps, was 532.1 ps
  repeated leaves: clkbuf_leaf_17_clk_regs (12 sinks, 1 repeaters) from clknet_4_15_0_clk_regs, 472.1 ps, was 503.5 ps

The trunk matching then put five buffers ahead of the register tree::

  trunk matched: registers 653.2 ps, tile flops 653.7 ps

The repair at 30% under the slew limit found 510 pins, resized 176 cells
and added 97 buffers; hold repair added 920 buffers (R02: 827).

3. Trial T04: the tree builder with the tiles on the tree
=========================================================

The tree builder balances macros by the insertion delay of their views,
which OpenROAD 26Q2 uses unless ``-no_insertion_delay`` is given. On a copy
of P14's placed top, with the SRAM clock pins taken off as in the flow and
the tiles' pins left on, ``clock_tree_synthesis`` with the flow's options
gave at the placement estimate::

  T01 top registers 4370: late mean 679.6, 651.2 to 739.4 ps
  T01 tile 3: pin 385.9 ps, slew 226.0 ps, flops (table) 715.0 ps
  T01 tile 5: pin 345.7 ps, slew 94.4 ps, flops (table) 659.1 ps

The script is runs/t04_stock_tree.tcl; it ran under the name T01, which an
earlier trial already holds, and now prints T04. The means of the registers and
of the tiles' flops came within 3 ps, but the registers alone spread over
88 ps and two tile pins had over 200 ps of slew, against 100 ps for the
whole spread. The own trunk was kept.

4. Run E05: two ECO passes
==========================

The first pass (``5_3_eco``) found the tree buffer
``clkbuf_5_31__f_clk_regs`` driving nothing: every repeater chain below it
had moved up at the tree stage. A first try of the pass left it in, and
flat timing counted its net as unannotated, so the balance now removes clock
buffers with no load (commit c6bffcd) and the pass ran again. The balance
then gave, at its estimate::

  eco_clock routed: top registers 4376, late mean 627.7, 570.6 to 672.0 ps
  eco_clock routed: west tiles' flops (clock table) mean 655.4 ps
  eco_clock routed: east tiles' flops (clock table) mean 693.1 ps
  eco_clock balanced: top registers 4376, late mean 704.4, 687.2 to 746.3 ps
  eco_clock balanced: west tiles' flops (clock table) mean 701.0 ps
  eco_clock balanced: east tiles' flops (clock table) mean 693.1 ps

The following table gives the flow's figures after each pass, extracted.

=========  ========  ========  =======  ======  ======  =======
Pass       WNS (ps)  Hold      Cells    Nets    Slew    Router
                     (ps)      changed  routed  pins    markers
=========  ========  ========  =======  ======  ======  =======
5_3_eco    +28.0     +0.9      125      203     0       0
5_4_eco    +17.5     +3.6      40       80      0       0
=========  ========  ========  =======  ======  ======  =======

The first pass left no violation, where E01 had left one pin over the slew
limit and one hold miss, so the third pass of R02's flow was dropped: the
top's routed database is now ``5_4_eco``.

5. Sign-off
===========

- Tile (S11, tile databases of R02): SIGNOFF PASS, 28 groups with the new
  die-area goal (5,594.8 of 5,600 um2); setup +18.5 ps, hold +1.3 ps.
- Top (S12): 29 groups pass, drc, lvs, slack, electrical, ir and goals
  (102,876 of 102,900 um2) among them. Setup +26.8 ps at SS (registers
  +60.4 ps), hold +4.3 ps at FF, port-register skew 11.5 ps (R02:
  46.8 ps), worst pin slew 319.4 ps at ``place5564/Y``. It failed record,
  since runs/signoff.csv held R02's figures::

    fail cell_area_um2: 3650.6, recorded as 3552.9 (within 71.1)
    fail excepted_endpoints: 956, recorded as 954 (within 0.02)
    fail timed_endpoints: 26221, recorded as 25701 (within 514)

  The figures were recorded with ``--only placement,slack,exceptions,
  constrained --record`` (commit 4704f34) and the top's run repeated
  (S13)::

    match_engine: SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    match_tile: SIGNOFF PASS match_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

6. Own checks
=============

Every own check passed on E05: floorplan (placed and final), keep-out in
the database and the GDS, scan shift through all 41 chains (top compute
chains of 1,092 and 1,093 flops), reset X, flat timing, flat clock skew,
the SLVT share and the read-back of the hand-off views, and their
self-tests. The following table gives flat
timing and skew before and after.

========================  ======================  ======================
Figure                    R02                     E05
========================  ======================  ======================
flat setup, SS            -2.0 ps (input port)    +18.5 ps (in a tile)
flat hold, FF             +1.7 ps                 +1.7 ps
skew, SS early / late     95.4 / 100.9 ps         79.2 / 89.7 ps
skew, FF early / late     58.7 / 65.3 ps          57.4 / 68.0 ps
latest sink, SS           733.5 ps, west channel  736.6 ps, key SRAM 0
top registers, SS late    632.6 to 733.5 ps       655.9 to 719.8 ps
========================  ======================  ======================

The skew includes the SRAM clock pins, which the check counts with the
registers; over the registers alone it is 70.3 and 78.8 ps. The balance's
estimate put the top's registers 25 ps later than flat timing (704.4
against 679.4 ps mean) and the west tiles 8 ps after the east ones, where
flat timing finds 17 ps, so 10.3 ps of the 15 ps margin aimed at remain.

The following table gives the ten worst input paths, flat at SS, before
and after the stream slice. On E05 no stream data input appears, and
``s_axis_tvalid`` lies behind the tenth.

====  ========  =====================================================  ========  ==========================================================================
Rank  R02 (ps)  R02 path                                               E05 (ps)  E05 path
====  ========  =====================================================  ========  ==========================================================================
1     -2.0      ``s_axis_tvalid`` to ``u_stream_input.queue[1][19]``   43.3      ``s_axis_tlast`` to ``s_axis_tready``
2     2.0       ``s_axis_tvalid`` to ``u_stream_input.queue[3][10]``   44.1      ``m_axis_tready`` to ``u_stream_output.read_pointer[1]``
3     2.5       ``s_axis_tvalid`` to ``u_stream_input.queue[3][9]``    53.0      ``m_axis_tready`` to ``u_stream_output.read_pointer[2]``
4     3.6       ``s_axis_tvalid`` to ``u_stream_input.queue[3][1]``    55.5      ``scan_in[0]`` to ``g_tile[0].u_tile/g_lane[0].u_lane.key_data[18] (SI)``
5     3.7       ``s_axis_tvalid`` to ``u_stream_input.queue[3][5]``    58.8      ``scan_in[2]`` to ``g_tile[0].u_tile/g_lane[0].u_lane.key_data[133] (SI)``
6     4.4       ``s_axis_tvalid`` to ``u_stream_input.queue[1][6]``    61.6      ``scan_in[8]`` to ``g_tile[2].u_tile/g_lane[0].u_lane.key_data[18] (SI)``
7     5.3       ``s_axis_tvalid`` to ``u_stream_input.queue[3][6]``    64.0      ``scan_in[1]`` to ``g_tile[0].u_tile/g_lane[0].u_lane.key_data[101] (SI)``
8     6.5       ``s_axis_tvalid`` to ``u_stream_input.queue[0][54]``   65.8      ``m_axis_tready`` to ``m_axis_tdata[116]``
9     6.5       ``s_axis_tvalid`` to ``u_stream_input.queue[1][0]``    66.9      ``m_axis_tready`` to ``m_axis_tdata[122]``
10    6.7       ``s_axis_tvalid`` to ``u_stream_input.queue[1][120]``  69.3      ``m_axis_tready`` to ``m_axis_tdata[115]``
====  ========  =====================================================  ========  ==========================================================================

The worst output path is ``scan_out[3]`` at +32.4 ps (R02: ``scan_out[8]``
at +55.1 ps): the tiles' flops now lie further behind the mean that the
port budgets count from.

7. Not met or not checked
=========================

- The worst pin slew keeps 0.6 ps of margin at sign-off. The ECO's slew
  rounds still judge pins at the limit, and sign-off reads ``place5564/Y``
  higher than the flow's extraction.
- The slew at the tiles' inputs is not judged by any check of the flow or
  of sign-off (design review K1), and was not measured on E05.
- The retap judges a shared repeater chain leaf by leaf (design review K2);
  its effect on E05 is inside the figures above and was not measured apart.
- The tile was not rebuilt, and ``make signoff`` from a clean checkout has
  not run on these changes.

8. Trial T05: the retap judged by chain
=======================================

After E05, the retap was changed as design review K2 and K3 ask: each
repeater chain is judged once, on the sinks of every leaf below it, a
branch buffer left with no load is removed at the tree stage, and
``repair_clock_nets`` runs again on the moved wires. The tree stage alone
ran on a copy of P14's placed top (4 threads) with the changed script::

  repeated leaves: chain wire7864 (9 sinks) from clknet_4_12_0_clk_regs, 455.5 ps, was 497.5 ps
  repeated leaves: chain wire7866 (5 sinks) from clknet_3_5_0_clk_regs, 458.9 ps, was 535.0 ps
  repeated leaves: chain wire7862 (37 sinks) from net7855, 482.9 ps, was 525.6 ps
  repeated leaves: chain wire7845 (138 sinks) from clknet_4_15_0_clk_regs, 467.6 ps, was 498.9 ps
  repeated leaves: clkbuf_5_31__f_clk_regs drives no load and is removed
  trunk matched: registers 674.9 ps, tile flops 669.8 ps

Four chains moved (the register mean was 465.9 ps), the emptied branch
buffer went at the tree stage, and the repeater spacing took two more
buffers. The stage ended at +4.2 ps setup and +5.4 ps hold with 34,866
cells (P14: +1.7 ps, +5.4 ps, 34,898). The change is in the flow from
commit 02de4b1 on, but no routed top has been built with it yet.

9. Design review of the stream slice
====================================

The stream cases of the design review (doc/design_review.rst, section 6.1)
run in ``make check-review`` on benches of their own in tests/review: a
unit bench for ``stream_input`` and one for ``stream_output``, each driven
at the module's ports, and a bench at the top's ports. The input bench
builds each frame's stream from section 3 of the specification and is
checked against the tlast of every beat of the model's cases.
``make check-review-selftest`` shows each check failing on a faulty copy of
the module that tests/review/make_faults.sh writes. The verdicts are those
of commit ef213d4. The cases in full:

- S1 (high). A beat is lost, repeated or reordered on its way through the
  slice. Frames of 1 to 1,545 positions with input gaps, query room withheld
  and late boundaries, each record checked for order, kind, key index and
  bank. Fix: the queue writes from the slice (slice_valid, slice_last,
  slice_data). Covered by ``check-review``: input ``records`` (two seeds),
  ``nogap``, top ``last`` (six cases bit-exact).
- S2 (high). The beat in the slice overflows the queue: if ready ignores it,
  a stalled queue of four takes five beats. No boundary for 200 cycles after
  the preamble, query room low in 60% of the cycles. Fix: count_bound counts
  slice_valid as well as the registered ready. Covered by input ``full``,
  fault ``input_overflow``.
- S3 (high). The tlast counters count at the slice, a cycle after the port,
  so the final pass is decided on stale counters and a beat is taken after
  the frame's last. A last pass of one record, whose tlast comes two beats
  after that of the pass before (521 positions, 103 x 15 at the top), beats
  back to back and more beats offered after the last. Fix: ready drops on
  the port's last beat with final_pass, and done_pending holds it while that
  beat is in the slice. A tlast in the slice and one at the port together
  are a sequence error. Covered by input ``nogap``, top ``last``, faults
  ``input_done_pending`` and ``input_ready_late``.
- S4 (medium). In the flush state ready falls or a beat reaches the records,
  or a beat held in the slice at the error or at ABORT leaks into the next
  frame. Fix: the slice and queue run on in the flush state and are cleared
  when the frame state leaves it. Covered by input ``flush``, top ``abort``,
  fault ``input_flush_closed``.
- S5 (medium). rst_n in mid-frame with a beat in the slice, the DMA still
  offering: the stale beat enters the next frame, or a port accepts in
  reset. Fix: slice_valid is reset, and ready and tvalid are 0 from the
  third clk edge after rst_n falls. Covered by input ``reset``, top
  ``reset`` (next frame bit-exact).
- S6 (medium). Throughput is lost to the slice or to the new output enable.
  1,024 preamble beats back to back, and a result every cycle with the
  output always ready. Fix: none needed. 1,024 beats take 1,024 cycles, and
  the output handshake equals that of the module before the change in every
  cycle. Covered by input ``rate``, output ``rate`` and ``random``.
- S7 (medium). m_axis_tlast high with m_axis_tvalid low after the last beat,
  after the flush state or after reset, or an offered beat changed or
  withdrawn. Before the change, tlast stayed high after the frame's last
  beat was taken. Fix: tlast loads on output_load and is forced to 0 when no
  beat is offered. Covered by output ``random`` (200 rounds with flushes and
  resets), top ``last`` and ``abort``, faults ``output_tlast_stale`` and
  ``output_data_ready``.
- S8 (medium). An unknown value reaches a stream output: the data register
  now loads unwritten queue entries while idle, and tlast is derived from
  them. Fix: none needed. tlast is masked by the empty queue, and tdata is
  defined only with tvalid. Covered by four-state unit benches, top ``last``
  in Icarus (three cases), fault ``output_valid_reset``.
- S9 (low). Interface 5.1 states that ready falls one beat earlier as the
  queue fills than without the slice. A stalled queue takes four beats at
  the port, as before the change, because slice and queue together hold
  four. Fix: reword 5.1: the slice adds no storage, and at most four beats
  are held, as before. Covered by input ``fill`` on the module now and
  before the change.
- S10 (low). Not from this change. Ready is 1 in the first idle cycle after
  the flush state, registered from the last flush cycle, while interface 5.1
  gives 0 while idle. A beat offered then is taken and dropped. Fix: state
  it in 5.1, or drop ready when FLUSH_DONE has been seen. Covered by input
  ``flush_idle`` (also on the module before the change).
- S11 (low). Not from this change. Interface 6 gives ready and tvalid 0 from
  two cycles after rst_n falls, but they fall at the third clk edge (two
  synchronizer stages, then the port register). Fix: write the third clk
  edge in section 6, as the main testbench already allows. Covered by top
  ``reset_edge``.
- S12 (low). The 130 new flops lengthen the top's compute chains, so the
  chain lengths and the 1,060-cycle shift of specification 8 (from P10) no
  longer hold. Fix: section 8 takes its figures from the next placed top.
  Covered by ``check-scan-shift`` on the next top run.

S9 to S11 were answered in the interface after the review. Section 5.1 now
states that the slice and the queue hold four beats together and that
``s_axis_tready`` can be 1 in the first cycle after the flush state, with
the beat discarded, and section 6 gives the third ``clk`` edge after
``rst_n`` falls. The review's cases were changed to those statements and
pass (``make check-review``, 90 cases).

10. Design review of the clock changes
======================================

The clock cases of the design review (doc/design_review.rst, section 6.2)
run in ``make check-review-clock REVIEW_ROUTED=FOLDER`` on a build folder
that holds a routed tile and top. They were run on the databases of run
R02, which are only read. The cases in full:

- K1 (high). Not from these changes, but against section 11.4, which limits
  every pin to 320 ps. The tile view carries no max_transition, so neither
  the top's repair nor sign-off judges a tile input. Flat at SS on R02,
  1,051 pins in the tiles are over 320 ps, 1,016 of them at hold buffers on
  tile inputs such as key_data and cfg_scale. The worst is
  g_tile[0].u_tile/hold2888/A at 677.5 ps (key_data[2], 675 ps at the tile
  pin, 252 ps at its driver). Fix: a slew limit at the tile pins, in the
  view or the top's constraints, repaired at the top, and a flat slew check
  among the own checks. Covered by ``check-flat-slew`` on R03, 0 pins over
  (on R02 slew.flat_tile_inputs).
- K2 (medium). The retap judges a move by the moved leaf's own sinks. On
  R02's tree every repeater chain feeds 3 to 10 leaves, so each leaf moves
  the shared chain again and the last one decides. Two chains moved onto
  clknet_4_11_0_clk_regs add about 50 um of wire each, registers behind no
  repeater get up to 19.3 ps later, and the latest register goes from 668.8
  to 679.9 ps (buffer_write_data[80]_reg, placement estimate). The logged
  earlier figure of a later leaf already includes the moves before it. Fix:
  move each chain once for all leaves behind it, and keep a move only if the
  earliest and latest register of the whole tree get no worse. Covered by
  retap.latest_register and retap.one_leaf_a_chain (retap in memory on R02's
  tree), flat skew of the next top run.
- K3 (low). The retap adds wire that repair_clock_nets, run before it, never
  sees. On R02's tree wire7741 moved onto net7721, 66.5 um from its driver,
  beyond the 60 um repeater spacing (input slew 41 to 61 ps). Fix: run
  repair_clock_nets again after the retap. Covered by the retap on R02's
  tree.
- K4 (medium). A chain is moved into or out of a gated branch. The walk up
  the tree stops at any driver not named ``clkbuf_*`` (clock gates and the
  tree builder's delay buffers), and the leaf pattern matches only the
  ungated tree, so the 24 leaves of the broadcast pipe's gated clock behind
  repeaters stay as they are. Fix: none needed. Covered by reading of
  flow/top_clock.tcl, and the retap on R02's tree.
- K5 (medium). Corners are mixed up with SS and FF both loaded, as the tree
  and ECO steps load them, or the wrong table is read. The tile estimate
  must equal that of a session with SS alone, and the FF table read for SS
  must be caught. Fix: none needed. The late arrival and slew properties
  take the slow corner. Covered by clock.corners, selftest with the FF
  table.
- K6 (medium). The table is off in its units, rows or range, or disagrees
  with flat timing. Made again from R02's routed tile, its rows must equal
  section 10.2, the tile pin slews must lie in 0 to 160 ps, and pin arrival
  plus table must be within 1.1 ps of flat. Fix: a slew past 160 ps stops
  the flow instead of extrapolating. On R02 the pins see 82.0 to 86.0 ps,
  and the estimate is within 1.14 ps of flat (g_tile[5]). Covered by
  clock.table_rows, table_range and flat_match, selftest with a row changed
  by 1 ps.
- K7 (medium). The 30% margin of 11.4 applies the ratio 1.38, measured on
  pins estimated over 200 ps, to every net repaired to 224 ps. On R02,
  driver pins estimated under 200 ps reach 2.18 times their estimate (85.0
  to 185.4 ps) and 1.76 at 152.9 ps (269.3 ps at the QN pin of
  u_broadcast.west_data[65]_reg), load pins 2.67. The 309 ps bound held on
  R02 only because those pins were low. Fix: derive the margin from the
  highest extracted slew of the pins estimated at or under the target, not
  from the ratio over 200 ps. Covered by slew.ratio_premise, slew.bound
  (292.6 ps at most on R02), selftest with a 280 ps bound.
- K8 (medium). The balance works on an estimate that E04, with the settings
  now in the flow, found 16 ps late for the top's registers (684.7 against
  668.2 ps flat, 21 ps in E01). Nothing corrects it, so the registers end
  about 16 ps before the tiles' flops. E04's late skew of 95.3 ps keeps 4.7
  ps, not the 15 ps that section 10.4 aims at. Fix: correct the balance by
  the estimate's measured error, or balance again on the extraction of the
  first pass. Covered by the next top run, the balanced mean in 5_3_eco.log
  against the top mean of ``check-clock-skew``.
- K9 (low). Section 10.2 cites run P14 and trial T01. P14 has no row in the
  table of runs, and T01 there is another trial (the stock tree on P05), so
  the figures of 651 to 739 ps and of 210 and 226 ps of slew have no record.
  Fix: new run names, with a row and a record for each. Covered by reading
  of the table of runs.

R02's tree was built before the retap existed, with the trunk already
matched and hold buffers in place, so the retap on it shows the mechanism of
K2 and K3 but not their size on the tree that the new script builds. K1
stands apart from both changes and was found while checking the premise of
section 11.4 of the specification. It is the one case in which the routed
design breaks a limit.

K9 is answered by this record and the trial's new name T04 (section 3).
The first ECO pass of E05 found one more fault of the retap, which K2
foresaw in part: the tree buffer ``clkbuf_5_31__f_clk_regs`` was left
driving nothing once every chain below it had moved up, and flat timing
counted its net as unannotated (section 4). K1, K2 and K3 stayed open
until the top was built again from placement, in run R03
(runs/r03_clean_signoff.rst, section 8).

11. Clock and slew figures of T04 and E05
=========================================

Trial T04 (section 3), the tree builder balancing the tiles from their
views' insertion delay, gave at the placement estimate a spread of the
top's registers from 651 to 739 ps and of the tiles' flops from 659 to
715 ps, with 210 and 226 ps of slew at two tiles' pins, against 100 ps
allowed for the whole spread.

The following table gives the late insertion delay of each part, flat, on
the top of run E05 (own check ``check-clock-skew``). The tile clock inputs
are the loads of each tile's ``clk`` net.

====================  ==================  ==================
Part                  SS, ps              FF, ps
====================  ==================  ==================
top registers         655.9 to 719.8      345.6 to 378.2
SRAM clock pins       646.9 to 736.6      344.9 to 394.4
tile clock inputs     382.6 to 401.7      218.1 to 228.7
tile flops            671.4 to 734.7      372.7 to 412.9
====================  ==================  ==================

The skew over registers and SRAM pins is then 79.2 ps early and 89.7 ps late
at SS (57.4 and 68.0 ps at FF), and over the registers alone 70.3 and
78.8 ps. The margin at SS is 10.3 ps, less than the 15 ps aimed at, because
the balance estimated the top's registers 25 ps later than flat timing
found them (704.4 against 679.4 ps mean) and the west tiles 17 ps after the
east tiles, where it estimated 8 ps.

Until commit f95cd88 the tile's timing views carried no transition limit on
their inputs, so neither the top's repair nor its sign-off judged the slew
at a tile pin. Flat at SS on R02, 1,051 pins inside the tiles read over
320 ps, up to 677 ps behind ``key_data[2]``, and on E05, 863, up to
605.2 ps (design review K1).

The clock tree path groups of E05's Liberty views missed the tiles'
internal latency. The view writer of OpenSTA (``write_timing_model``) picks
the earliest and latest sink of a clock by the whole latency, a tile's own
clock tree path included, but writes only the network latency up to that
sink. On E05's views the ``clk`` groups therefore read 346.0 to 691.0 ps at
SS, and at FF a minimum of 314.3 ps above a maximum of 209.2 ps. From
commit 89baae7 on, flow/views.tcl writes every group again as the timer's
latency with the macros' internal latency and stops on a minimum above its
maximum. R04's views were the first of a full run written so.

.. ===========================================================================
.. p09_first_full_pass.rst : first full pass of both levels
.. ===========================================================================

====================================
P09 to P13: first full pass
====================================

1. Tile, second routing
=======================

The first sign-off run of the routed tile (run P08, record p06_tile_route)
failed on electrical and rtl. Both had a cause in the flow, not the RTL.

- rtl: Yosys had turned the 32 products of ``dot_product`` into a memory and
  widened it to two words of 256 bits, so the netlist's
  ``products[1][0]_reg`` held what the RTL calls ``products[2][0]``, and it
  had turned the weight table's case into a ROM with its address register
  moved behind it (``entry[0]_reg`` only in the netlist). ``flow/synth.tcl``
  now runs ``proc -norom`` and ``memory -nowiden -nordff -norom`` before the
  generic script, so every register array keeps one flop per bit under its
  RTL name.
- electrical: the 17 scan-enable pins over 320 ps missed by 9 ps, and 13
  input ports met logic without a buffer. Placement now runs
  ``buffer_ports -inputs -outputs`` with ``scan_en`` freed from its case
  analysis, and every ``repair_design`` keeps a 15% slew and 10% capacitance
  margin.

``make final-tile`` at commit f06f19c then gave run P09. The same scripts
rebuilt the tile twice (once after a script edit that did not touch the
tile's path) with identical figures.

===========================  ==========  ==========
Figure                       P08         P09
===========================  ==========  ==========
synthesized cells            21,851      21,863
flops                        2,372       2,369
cells after routing          23,857      24,140
utilization                  60.8%       61.3%
flow setup at SS (ps)        +13.9       -2.7
flow hold at FF (ps)         -0.2        +0.6
router markers               0           0
===========================  ==========  ==========

The flow's own timing frees ``scan_en``, so its worst paths are
``scan_en`` to ``SE`` pins at the functional period (12 endpoints, -2.7 ps).
Sign-off holds ``scan_en`` at 0 in ``func`` and times ``shift`` at 10 ns,
and its slack check passed with +18.5 ps setup and +1.3 ps hold.

2. Tile, full sign-off runs
===========================

``signoff run signoff/match_tile.toml`` on P09 (run S01, 19 minutes)::

  FAIL  electrical   13 of 14 items passed, 113 s
          fail pending/*: nothing fails under the pending row match_tile:electrical: remove the row
  FAIL  rtl          6 of 7 items passed, 341 s
          fail pending/*: nothing fails under the pending row match_tile:rtl: remove the row
          note: not a full proof: 529 of 7131 compare points rest on 20000 random cycles
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for match_tile: run once with --record, and commit it
  SIGNOFF FAIL match_tile (not signed off): 24 passed; failed: rtl, electrical, record

Every other group passed, drc, lvs, ir, gatesim and mutants among them. Both
pending rows were taken out, and the run was repeated with ``--record``
(run S02, section 6).

3. Top clock tree
=================

Three trials of the top's clock tree ran on the placed top of run P05 with
the tile views of P08, in a scratch folder, to find a structure; they are
not repeatable from a commit.

- T01, the stock tree: the tree builder put the eight tiles (and the SRAMs)
  on a macro tree balanced by the tiles' insertion delay and delayed the
  register tree to match. Tile pins arrived at 396 to 593 ps at SS, the
  top's registers at 686 to 999 ps. Hold repair stopped with RSZ-0060 after
  6,779 buffers.
- T02, SRAM and tile pins taken off the tree, the SRAMs hung on the nearest
  register leaf, and the tiles on an own trunk matched to the registers by
  their pins' arrival. The timer does not add a block's clock tree path to
  its pin's arrival (the view's arcs carry it), so the tiles' flops came
  out about 250 ps after the registers::

    g_tile[6].u_tile/scan_in[1]   hold -162.5 ps, 3,448 endpoints
    [ERROR RSZ-0060] Max buffer count reached.

  The SRAMs were also 85 to 100 ps after their registers on a leaf's net.
- T03, as T02, but the tile side is the pin's arrival plus the mean of the
  view's shortest and longest clock tree path, and each SRAM has its own
  buffer fed two levels above the nearest leaf: 849 hold endpoints before
  repair, 380 hold buffers, and +3.4 ps setup and +6.0 ps hold after it.

T03 is ``flow/top_clock.tcl`` and the specification's clock structure.

4. Top, placement to global route
=================================

At commit bd4a0af (the stall copies kept, see section 5) ``make place-top``
and the tree gave P10 and P11.

===========================  ==========  ==========
Figure                       P10 place   P11 tree
===========================  ==========  ==========
cells                        32,715      34,098
utilization                  62.8%       63.0%
setup at SS (ps)             +15.3       +1.8
hold at FF (ps)              -6.7        +6.0
hold buffers                 \-          827
===========================  ==========  ==========

In P11 the trunk steps read::

  tile clock tree mean 264.6 ps at the slow corner
  trunk step 0: registers 471.2 ps, tile flops 618.0 ps
  trunk matched: registers 611.8 ps, tile flops 605.8 ps

Global routing at an adjustment of 0.25 on every layer did not converge: a
probe with three congestion iterations left 416 overflowing gcells, 258 of
them on M6, all within x 200 to 260 um and y 100 to 120 um, where the key
read register's 272 outputs leave the key-read channel east and west over
the SRAM stacks. M4 to M7 were under 15% used, so the top derates them by
0.10 and M2 and M3 by 0.25 (P12).

After that change the tile's and the top's earlier stage outputs were
re-dated by hand, because the new hook in ``flow/route.tcl`` is inactive at
the tile and their content would not change. A make started before the
re-dating began the tile's global route again and was stopped, which left
the tile's intermediate ``5_1_grt.odb`` deleted; the tile's later stages are
those of P09.

5. Stall copies
===============

The flat timing script's first reading of the netlist found one
``east_stall_reg`` driving both tile groups and the top's pipeline gate:
synthesis had merged the three equal stall registers, which the
specification's stall section places one per mouth, and the two tile reset
copies. Each copy is now an ``always_ff`` of its own with ``keep``
(commit bd4a0af); the bench passes, 15 of 15 items.

6. Top, detailed route and a rename
===================================

Detailed routing of P12 (ten threads, 58 minutes) ended with no marker
(P13). The flow's own timing, which leaves ``scan_en`` free, read -21.2 ps
setup (``scan_out[23]`` at its functional budget) and -14.3 ps hold.

The scan shift check then could not build the top's netlist::

  design.v:79391: error: 'clk_root' has already been declared in this scope.

``flow/top_clock.tcl`` had given the root buffer, the mouth buffers and the
delay buffers the names of the nets that they drive, and a Verilog module
holds nets and instances in one name space. The script now names the nets
``clknet_*``. The routed database was not routed again: the eight nets were
renamed in ``5_route.odb``, the parasitics extracted again, and the final
stage rerun, by a one-time script (kept outside the repository) with these
commands::

  [$block findNet clk_root] rename clknet_root        ;# and the 7 others
  write_db build/match_engine/5_route.odb
  extract_parasitics -ext_model_file rcx_patterns.rules
  write_spef build/match_engine/5_route.spef

A make that ran in parallel at that time rebuilt the top from synthesis to
the tree with the renamed script; its placement (32,715 cells, +15.3 ps) and
tree (34,098 cells, +1.8 ps, the same trunk steps) came out as in P10 and P11.

7. Top, full sign-off run
=========================

``signoff run signoff/match_engine.toml --record`` on P13 (run S03)::

  FAIL  structure    4 of 6 items passed
          fail constant_output: 16 constant outputs not listed: apb_prdata[16] ...
          fail unread_input: 16 unread inputs not listed: apb_pwdata[16] ...
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 33 pins over; worst u_broadcast.west_data[171]_reg/D 0.3766 ns (at most 0.32)
  FAIL  slack        29 of 36 items passed
          fail setup/func/SS: -0.012097 ns, frame_positions_m1[10]_reg/QN to u_query_loader.shifter[4]_reg/D; 24 of 12666 endpoints miss
          fail hold/func/FF: -0.008707 ns, result_valid_reg/QN to u_finisher.flow_y[0]_reg/SI; 26 of 12654 endpoints miss
          fail hold/func/SS: -0.002572 ns, scan_in[35] to m_axis_tdata[68]_reg/SI; 1 of 12654 endpoints miss
  FAIL  crossings    2 of 3 items passed
          fail unlisted/func: 140 crossings with no [[crossing]] entry

All other groups passed, among them drc (2,282 s), lvs, grid, ir, power,
routing, clocks, equiv, rtl, gatesim, mutants, coverage and levels (the tile
of S02)::

  SIGNOFF FAIL match_engine (not signed off): 25 passed; failed: structure, crossings, slack, electrical

Structure and crossings were configuration gaps. The register map keeps
every field in bits 15 to 0, and the configuration now lists the 16 unused
bits each way with that reason; the crossings are listed as the
specification's crossing table gives them (toggle synchronizers, held
configuration, held status). ``--only crossings,structure`` then passed
(run S04).

The slack and slew misses are layout misses of the routed top. The slew
misses sit on the long feeder nets from the broadcast read register to the
mouth feeders, and the setup misses on the query loader's shifter behind the
frame configuration. They stand in signoff/pending and call for an ECO on the
routed database.

8. Own checks on the final databases
====================================

===========================  ==============================================
Check                        Result
===========================  ==============================================
floorplan, placed and final  pass; tile 58.1% placed, 61.3% routed
scan shift                   pass; tile 4 chains, top 37 chains (32 through
                             the tiles), 1,188 cycles
keep-out in the GDS          pass, no M1 to M5 shape
SLVT share                   pass, 0% at both levels
reset X                      pass, 1,101 samples of five outputs
flat timing, SS setup        fail, -37.4 ps, 270 endpoints
flat timing, FF hold         fail, -8.7 ps, 24 endpoints
compute-clock skew           fail, SS 157.0 ps early and 180.4 ps late,
                             FF 104.6 and 120.7 ps (100 ps)
===========================  ==============================================

Flat timing reads both levels' final netlists and SPEF with every tile
instance annotated. The broadcast paths (+290.7 ps setup, +17.4 ps hold at
FF), the stall paths (+186.7 and +148.4 ps) and the tile's own paths (+18.5
and +1.7 ps) meet; the setup misses are ``s_axis_*`` input paths into the
stream input's queue, and the hold misses scan inputs in the finisher.

The skew table at SS (late arrival, ps) shows where the 100 ps goes::

  sinks                 count  late min  late max  late mean
  top                    4252     531.3     671.3      595.8
  g_tile[0].u_tile       2369     632.4     675.5      649.7
  g_tile[4].u_tile       2369     668.6     711.7      685.9

The trunk was matched on placement estimates to within 6 ps, but after
routing the west tiles' flops sit 54 ps and the east tiles' 90 ps after the
top's mean, and the top's own registers spread over 140 ps.

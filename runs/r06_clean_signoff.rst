.. ===========================================================================
.. r06_clean_signoff.rst : make signoff after the VSS and view-edge fixes
.. ===========================================================================

======================================================================
R06: ``make signoff`` with SRAM clock repeaters and views at the trunk
======================================================================

1. Changes since R05
====================

Run R05 (runs/r05_clean_signoff.rst) failed the top's static IR drop on
VSS (2.40% against 2%) and missed flat setup by 3.5 ps at
``scan_out[30]``. Three changes of the flow followed it, each with its
cause and a trial in that record:

=========  ===================================================  ===========
Commit     Change                                               Trial
=========  ===================================================  ===========
56a599f    SRAM clock nets get repeaters every 60 um; a feed    T11
           left without load is removed with its repeaters;
           the balance's SRAM step takes the mean after step 1
18dc8cc    tile views written with 100, 85 and 75 ps at         T12
           ``clk`` (SS, TT, FF), the edge the top's trunk
           delivers
c70aad8    SRAM grid halo 0.3 um, so that the core's M5 straps  T13
           reach the last rail below each SRAM
=========  ===================================================  ===========

The own check ``check-flat-slew`` also judges every SRAM input pin against
its library's 227 ps since commit 222a5ec (design review K13). That commit
came after the run's checkout, so R06's own checks ran the earlier
version; section 7 gives the SRAM figure from the newer one on R06's
databases.

2. Run
======

A fresh clone of commit 78ec7e1 with ``build/`` linked to an empty folder
under /var/cache ran the following command at the pinned thread counts (8
for the stages, 10 for detailed routing, 8 for the ECO passes)::

  make signoff SIGNOFF_RUN_ARGS=--record

It started at 17:47 on 26 December and ended at 22:50, after 5 hours
3 minutes, with
every stage built and no step by hand. The tile was rebuilt from its RTL
and signed off as before (S20). The top's placement, tree and global
route repeated preview P18 to the figure (runs/r05_clean_signoff.rst,
section 11).

3. Stages of the top
====================

The following table compares the top's stages with R05 (P17, E08). The
ECO figures are the flow's own timing, with ``scan_en`` free.

=============  ====================  ====================  ====================
Stage          R06 setup, hold (ps)  R05 setup, hold (ps)  R06 cell area (um2)
=============  ====================  ====================  ====================
placement      +20.5, +3.4           +20.7, +4.6           62,566.4
tree           +1.5, +6.0            +6.1, +3.7            62,806.6
global route   -0.5, +6.0            +0.6, +6.0            62,838.4
route          -18.9, -15.0          -29.8, -4.8           62,838.4
ECO pass 1     -3.4, -8.8            +5.0, -1.8            n/a
ECO pass 2     +12.0, +3.0           +7.1, +4.4            n/a
=============  ====================  ====================  ====================

Global routing had no overflow, and detailed routing ended with no
marker. On the routed top the ECO session read the west tiles' flops at
665.7 ps and the east tiles' at 718.8 ps (R05: 686.9 and 705.1 ps), with
the top's registers at a mean of 667.3 ps. The balance matched the west
mouth to the east and the register root to the tiles' flops, which moved
the register mean to 720.5 ps; the hold misses that this opened (475
endpoints, -37.7 ps) were repaired in the same pass. Its SRAM step
delayed all six SRAM buffers (gaps -14.6 to +7.0 ps after it in the ECO's
estimate). Pass 1 left three tile scan inputs over their 290 ps limit
(``g_tile[0].u_tile/scan_in[3]`` at 400.4 ps), behind the hold buffers
of the scan path between the groups; pass 2 repaired them with the
repeater ``wire12566`` and others. Pass 2's detailed routing ended with
one marker that 64 iterations did not clear: M2 spacing at (121.66,
72.13) um between the net of ``wire12566`` and the obstruction of
``g_tile[3]``, whose abstract covers the whole tile on M1 to M6.

4. Verdicts
===========

The run's last lines::

  match_tile: SIGNOFF PASS match_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  match_engine: SIGNOFF FAIL match_engine (not signed off): 27 passed; failed: routing, ir; not applicable: frozen, antenna, rebuilt, faults, record
  signoff: not signed off

The tile's sign-off run is S20 and the top's S21. S21's two failures read::

  FAIL  routing      5 of 6 items passed, 2303 s
        fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:g_tile[3].u_tile and net12560 at 121.668 72.090 um
  FAIL  ir           2 of 3 items passed, 1754 s
        fail pending/drop/VSS: nothing fails under the pending row match_engine:ir:drop/VSS: remove the row

The ir check failed only on the pending row that R05 left, since the VSS
drop now meets its limit; the row is removed after the run. The routing
failure is the marker of section 3 (section 6). The following table gives
the top's main figures against S19 (R05).

==========================  ====================  ====================
Figure                      S21 (R06)             S19 (R05)
==========================  ====================  ====================
setup, SS                   +12.0 ps              +9.2 ps
hold, FF                    +5.4 ps               +4.7 ps
hold, SS                    +18.9 ps              +30.0 ps
worst pin slew              285.4 ps              287.0 ps
static IR drop, VDD         1.33%                 1.37%
static IR drop, VSS         1.03%                 **2.40%** (fails)
power at the workload (TT)  140.2 mW              140.2 mW
cell area (standard cells)  3,877.2 um2           3,889.9 um2
wire                        467.1 mm              468.9 mm
router markers              **1** (fails)         0
port-register skew          12.2 ps               16.2 ps
==========================  ====================  ====================

The worst VDD node is ``clkbuf_sram_5`` at (290.7, 222.8) um, 9.3 mV, and
the worst VSS node ``place6978`` at (227.0, 105.3) um, 7.2 mV; the rail
below key macro 3 that failed on R05 is no longer the worst. The worst
setup path is ``state_out_ready[2]_reg`` to
``u_state_loader.word[118]_reg``. ``--record`` wrote R06's figures into
the clone's runs/signoff.csv; since the top is not signed off, that file
was not committed, and the committed record stays R04's.

5. Own checks
=============

Every own check passes:

==================================  ========  ==========================================
Check                               Verdict   Figure
==================================  ========  ==========================================
check-clock-skew                    pass      SS 86.0 ps early, 93.0 ps late; FF 61.2
                                              and 70.6 ps (limit 100 ps, SRAM pins
                                              counted)
check-flat-timing                   pass      SS setup +9.6 ps at ``scan_in[16]``;
                                              FF hold +1.7 ps
check-flat-slew                     pass      top 292.9 ps, tiles 276.2 ps; SRAM
                                              inputs not judged at 78ec7e1
check-scan-shift                    pass      37 chains
check-floorplan, -final             pass
check-keep-out                      pass
check-reset-x                       pass
check-slvt                          pass      0%
check-handoff-readback              pass
self-tests (seven targets)          pass
==================================  ========  ==========================================

The flat late insertion delay at SS is 684.8 to 765.0 ps on the top's
registers, 682.7 to 775.7 ps on the SRAM clock pins, 700.2 to 757.4 ps on
the tile flops and 409.2 to 424.0 ps on the tile clock inputs. At FF the
figures are 358.2 to 424.4, 365.5 to 424.7, 389.5 to 428.8 and 233.5 to
244.3 ps. The SRAM clock pins read at most 88.6 ps of slew at SS (R05:
216.8 ps), now that their nets have repeaters. ``check-flat-slew`` of
commit 222a5ec, run on R06's databases after the run, judged the SRAM
inputs: 0 of 1,346 pins over their library's 227 ps, the worst
``u_key_buffer.g_macro[3].u_sram.g_key.u_macro/wd_in[24]`` at 170.0 ps. R05's miss at
``scan_out[30]`` is closed: the worst output is ``scan_out[11]`` at
+40.0 ps, since the top was built on tile views written at the trunk's
clock edge.

6. Miss: one router marker
==========================

The second ECO pass repaired the slew at ``g_tile[0].u_tile/scan_in[2]``
with the repeater ``wire12566`` (BUFx2), which the legaliser placed at
(122.8, 68.0) um, 1.1 um east of ``g_tile[3]``. Its output net
``net12560`` runs to the tile's scan input at (3.0, 119.3) um. The ECO's
detailed routing cleared every other marker of its first iterations and
kept one M2 spacing marker between that net and the tile's obstruction
for the remaining iterations of 64. The tile's abstract covers the whole
tile on M1 to M6, so the marker is measured against the abstract:
sign-off's drc on the merged GDS, with the tile's own shapes, passes. It
is listed in signoff/pending.

The first ECO pass left three tile scan inputs over their 290 ps limit, up
to 400.4 ps at ``g_tile[0].u_tile/scan_in[3]``, after its balance delayed
the register root by about 53 ps and its hold repair added buffers on the
scan paths between the groups. The second pass repaired those pins, and
its repeater is the one that left the marker.

The flat skew passes with 7.0 ps of margin. The latest sink is key macro
0's clock pin at 775.7 ps, 72 ps after the top's mean of 703.6 ps: the
ECO's SRAM step put three buffers ahead of ``clkbuf_sram_0`` on an
estimate that placed the pin 7.0 ps after its aim, and flat the six SRAM
clock pins spread from 682.7 to 775.7 ps. Without the SRAM pins the late
skew is 80.2 ps.

7. SRAM feed review on R06's tree
=================================

``make check-review-sram`` was run on R06's tree database
(``match_engine/4_cts.odb``) with R06's tile views and no alternative
chain feed named, since the chain of T09 that its retap cases compare does
not exist in this tree. Nine of its 15 cases pass (sram.count,
free_running, unloaded_buffers, placement, slew, within_registers,
load_shift, hold, within_early) and six fail:

- sram.wire_length: a segment of 73.7 um to key macro 2, against the 60 um
  spacing, although ``repair_clock_nets -max_wire_length 60`` ran;
- sram.aim: key macro 3 is 15.6 ps ahead of its aim, against 15 ps;
- sram.slew_limit_held: the timer holds no limit at the SRAM clock pins
  (design review K13);
- retap.latest_register, retap.earliest_register, retap.late_spread: no
  alternative feed was measured.

The SRAM clock pins read 33.1 to 135.2 ps of slew at the tree stage and
88.6 ps at most flat on the final top.

8. After the run
================

``signoff run signoff/match_engine.toml --only routing,ir`` was run from a
clone of commit 493b40f (VSS row removed, the marker listed) on R06's
build, with its own ``--out``. Its lines::

  PASS  ir           2 of 2 items passed, 1226 s
  OPEN  routing      5 of 6 items passed, 1302 s
  SIGNOFF PARTIAL match_engine (not signed off): 1 passed; open: routing; not run: ...

With the other 27 groups as S21 gave them, R06's top therefore stands at
SIGNOFF OPEN, with the one router marker as its only open item.

Trial T14 read R06's last ECO database, removed the wire of ``net12560``
and routed it again from the incremental global route, outside the build.
Routing that one net again took the detailed router over the whole die:
its first iteration ended with 64 markers after about 30 minutes at 6
threads, and the trial was stopped 20 minutes into the second, so it
shows nothing about the marker. A fix in the flow would move a repeater that the ECO places
beside a tile's abstract, or route a net that keeps a marker once more;
neither is in the flow yet.

9. Design review cases on R06
=============================

R06 is the first routed top of the SRAM feed code that the design review
read (doc/design_review.rst, sections 6.4 and 6.5, code of 56a599f). On it
K16 holds (sign-off hold +5.4 ps at FF, S21), the flat skew passes at
93.0 ps late with key macro 0's clock pin the latest sink (775.7 ps), so
the balance's SRAM step overshoots on that pin (K17), and the retap's
earliest registers (K20) are inside the early skew of 86.0 ps at SS
(sections 5 and 6). K14 was not measured on the routed top. The SRAM
step's estimate of the SRAM pins is therefore the weak part of the
balance.

The worst SRAM input that ``check-flat-slew`` of commit 222a5ec read on
R06's databases, ``wd_in[24]`` of key macro 3 at 170.0 ps, keeps 57.0 ps of
margin to the library's 227 ps (section 5).

.. ===========================================================================
.. r09_release_run.rst : clean run of commit 3c1f6e4, release 1.1
.. ===========================================================================

=============================================
R09: clean run of 3c1f6e4, the run of 1.1
=============================================

1. The run
==========

``make signoff SIGNOFF_RUN_ARGS=--record`` from a fresh clone of commit
3c1f6e4 (main with the sequencer's flush exit), with ``build/`` linked to
an empty cache folder and no step by hand, from 08:14 to 10:51 on 28
December (2 h 37 min). CI and a full-frame run ran beside it at a lower
priority.

==============================  ========  ======================================
Stage                           Ended     Note
==============================  ========  ======================================
top tree stage                  08:56     tile views ready at 08:33
top global route                09:01     setup +2.7 ps, hold +6.0 ps, no overflow
top detailed routing            09:27     setup -30.6 ps, hold -12.4 ps
first ECO pass                  09:49     no DRT-1231; setup -14.2, hold -1.2 ps
second ECO pass                 10:05     no DRT-1231; setup +6.1, hold +2.3 ps
marker step, GDS                10:07     database passed through
tile sign-off (S32)             08:46     SIGNOFF PASS, 27 groups
top sign-off (S33)              10:51     SIGNOFF PASS, 29 groups
==============================  ========  ======================================

2. Figures
==========

S33 (top): setup +11.8 ps at SS (``g_tile[2].u_tile/scan_out[0]`` to
``scan_out[8]``), hold +4.7 ps at FF (``key_write_data[79]_reg`` to
``key_write_data[69]_reg/SI``), worst slew 285.6 ps, IR drop VDD 1.2147%
and VSS 1.2056% at ``wire_sram_4_2``, 140.4 mW, mutants 27 of 30 and 18 of
20, coverage 98.99% lines and 98.41% branches. S32 (tile) repeats R07's
figures. The own checks' flat figures::

  ss all setup 18.5 ps, ff all hold 1.7 ps (inside g_tile[4])
  early skew over registers and SRAM pins 72.5 ps (ss)
  late skew over registers and SRAM pins 83.9 ps (ss)
  top: worst _30578_/A2 287.3 ps of 320.0 ps
  sram: worst wd_in[109] 137.4 ps of 227.0 ps

Every own check passed except ``check-review-sram``::

  CASE retap.latest_register FAIL  latest register 725.5 ps, 722.5 with wire10294 on clknet_3_7_0_clk_regs
  CASE retap.late_spread FAIL  late spread 117.6 ps, 114.6 with wire10294 on clknet_3_7_0_clk_regs
  REVIEW FAIL  2 of 15 cases failed

The retap chose ``clknet_4_15_0_clk_regs`` for chain wire10294 because its
latest leaf (466.6 ps) lay nearest the register mean (463.1 ps); the
alternative leaves it 36 ps early in the tree stage's estimate. No fix was
tried in this session.

3. Release bars
===============

``signoff run --release`` on R09's build from a clone of a0fb11e (R09's
runs/signoff.csv, twelve bench runs), each level with its own ``--out``::

  SIGNOFF PASS match_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

After the run, a ``make -B pictures`` started in the run's clone by
mistake was stopped within a minute; it had rewritten the tile's
synthesis log only. The pictures were then drawn with flow/picture.py
directly.

4. Full frame (F03)
===================

The full-size frame ran on the RTL of 3c1f6e4 in a clone of 3ead570, by
``make check-full-frame`` and ``make check-full-frame-backpressure`` at
seeds 7 and 11, each with the bench's default traffic. Every run compares
all 3,520 output beats with the model::

  PASS  full_frame  full_160x88: 3520 output beats checked, cycles 24807401, pairs_per_cycle 7.99, 131 s
  PASS  full_frame  full_160x88: 3520 output beats checked, cycles 25038575, pairs_per_cycle 7.92, 123 s, +seed=7 ...
  PASS  full_frame  full_160x88: 3520 output beats checked, cycles 25044287, pairs_per_cycle 7.92, 118 s, +seed=11 ...

The figures equal those of F02 on the RTL before the flush exit.

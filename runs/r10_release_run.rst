.. ===========================================================================
.. r10_release_run.rst : run of commit ef869bd, release 1.1
.. ===========================================================================

=============================================
R10: run of ef869bd, the run of release 1.1
=============================================

1. The run
==========

``make signoff SIGNOFF_RUN_ARGS=--record`` in a fresh clone of commit
ef869bd, from 17:08 to 19:45 on 28 December, no step by hand. Its
``build/`` was linked to a new cache folder that held, copied from R09's
build, the tile's stages and views, the flow's SRAM views, the source
stamps and the top's stages up to placement. None of their sources
changed between 3c1f6e4 and ef869bd apart from flow/top_clock.tcl, which
only the top's tree stage reads, so make rebuilt the top from its tree
stage onward, the hand-off views, both sign-off runs and every own check.
The top's ``4_cts.odb`` is byte-identical to that of trial T27's third
form (runs/t27_retap_again.rst). A clean run of ef869bd from an empty
folder was not made; R07 repeated R06 byte for byte at the same thread
counts, which suggests that one would rebuild the same databases.

==============================  ========  ========================================
Stage                           Ended     Note
==============================  ========  ========================================
top tree stage                  17:33     setup +4.1 ps, hold +5.7 ps
top global route                17:39     setup +0.2 ps, hold +5.4 ps, no overflow
top detailed routing            18:03     setup -48.6 ps, hold -11.2 ps
first ECO pass                  18:37     DRT-1231 at ``east_data[82]_reg/SI``;
                                          routed on the first retry with 0
                                          markers; setup +2.0, hold -0.6 ps
second ECO pass                 18:55     no DRT-1231; setup +7.6, hold +2.7 ps
marker step, GDS                18:57     no marker, database passed through
tile sign-off (S36)             17:18     SIGNOFF PASS, 27 groups
top sign-off (S37)              19:27     SIGNOFF PASS, 29 groups
own checks                      19:45     every check passes
==============================  ========  ========================================

2. Figures
==========

S37 (top): setup +14.4 ps at SS (``g_tile[0].u_tile/scan_out[3]`` to
``scan_out[3]``), hold +5.1 ps at FF (``u_broadcast.west_data[46]_reg`` to
``u_broadcast.west_data[148]_reg/SI``), worst slew 259.4 ps at
``g_tile[3].u_tile/key_data[29]`` against the tile input limit of 290 ps,
IR drop VDD 1.2193% and VSS 1.0691%, 140.4 mW, 23,990 cells synthesized.
S36 (tile) repeats R07's and R09's figures. The own checks' figures::

  ss all setup 18.5 ps, ff all hold 1.7 ps (inside g_tile[4])
  early skew over registers and SRAM pins 70.8 ps (ss)
  late skew over registers and SRAM pins 86.3 ps (ss)
  top: worst place9095/A 285.4 ps of 320.0 ps
  sram: worst wd_in[129] 140.6 ps of 227.0 ps
  REVIEW PASS  0 of 15 cases failed

The retap cases of ``check-review-sram`` now pass: the latest register
comes at 723.7 ps and the late spread is 115.8 ps, with chain
``wire10294`` on ``clknet_3_7_0_clk_regs``, and key macro 0 comes 11.0 ps
after its aim with a BUFx16f. The late skew at SS is 2.4 ps above R09's
and 1.3 ps above the specification's aim of 85 ps, inside the limit of
100 ps.

3. Release bars
===============

``signoff run --release`` on R10's build from a clone of 03ba14a with
R10's runs/signoff.csv and an empty signoff/pending (as committed after
it), each level with its own ``--out``, from 19:32 to 20:11::

  SIGNOFF PASS match_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS match_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults


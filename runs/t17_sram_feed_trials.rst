.. ===========================================================================
.. t17_sram_feed_trials.rst : SRAM clock feeds and hand-off views after R07
.. ===========================================================================

=========================================================
T17 to T23: SRAM clock feeds and hand-off views after R07
=========================================================

1. Cause of R07's late skew
===========================

On run R07 the flat late skew at SS with the SRAM clock pins counted is
93.0 ps, and key macro 0's clock pin is the latest sink of the engine at
775.9 ps, 72 ps after the top's register mean. A session on R07's
databases (probe script under the trial folder, not committed) read the
SRAM clock pins and the registers at each stage:

==============  =====================  ====================================
Stage           Top registers (ps)     SRAM clock pins minus register mean
==============  =====================  ====================================
tree (4_cts)    655.4 to 718.8, 681.0  +1.7, -18.3, -3.1, -25.6, -9.5, -11.4
global route    682.0 to 755.8, 709.1  -4.0, -8.0, -13.0, -22.4, -11.6, -13.7
routed          643.0 to 728.9, 667.4  -14.7, +15.6, -28.0, -12.4, -17.0, -17.7
final           685.1 to 765.2, 703.6  +72.3, +51.2, +37.6, +55.7, -20.0, -20.7
==============  =====================  ====================================

The SRAMs are listed as key macros 0 to 3 and state macros 0 and 1. Up to
routing they stay inside the registers' spread. The balance's SRAM step
(step 2 of specification section 10.3) then delayed key macros 0 to 3 by
36 to 87 ps against the register mean. It took the loads of each SRAM
buffer's output net for the SRAM clock pin, and since the tree's repair
had put repeaters on the key macros' wires, those loads were the first
repeaters' inputs. On R07's
routed top the step read 570.0, 623.8, 572.9 and 582.1 ps where the pins
themselves read 652.7, 683.0, 639.4 and 655.0 ps. With the pin found
through the repeaters, the step would have delayed key macro 2 alone,
which lies 18 ps ahead of its aim.

2. Fixes
========

- The balance follows the repeaters of an SRAM wire to the SRAM clock pin
  (``eco_clock::sram_pins``).
- The flow repeats each SRAM clock wire itself, at 45 um on placement
  rows, jumping to the first row beyond a macro where none lies within
  45 um (at most 58 um), and no longer runs the tree's repair after the
  feed choice.
- Each finalist feed is judged with its wire repeated and the whole
  estimate, and a feed whose new loads move a register by more than 8 ps
  is passed over.
- The SRAM buffers and repeaters are LVT, since the farthest key macros
  need two or three stages more than a register's leaf.
- The flow's stages read SRAM views with a max_transition of 227 ps on
  every input (``flow/sram_limits.py``), so that the timer holds the limit
  at the SRAM pins.
- The review's retap cases take every alternative feed that the tree
  stage logs and that the tree still holds.

3. Trials at the tree stage
===========================

Each trial ran the tree stage (``flow/cts.tcl``) on R07's placed top with
the code named, at 4 threads, and ``make check-review-sram`` on its tree.
Timing after the tree was +1.5 to +1.7 ps setup and +6.0 ps hold in each.

=====  ==========================================  =================  =======================================
Trial  Code                                        Review cases       Failing cases and figures
=====  ==========================================  =================  =======================================
T17    RVT BUFx12 buffer and repeaters, placed     14 of 15 pass      sram.aim: key macro 0 +37.9 ps after its
       evenly at 50 um                                                aim; longest segment 59.9 um
T18    98c9bda: LVT, evenly at 45 um               14 of 15 pass      sram.wire_length 60.5 um (key macro 2,
                                                                      a repeater legalised 27.1 um off key
                                                                      macro 2); aim -6.3 to +9.1 ps
T19    routes across no macro preferred            not run            key macros 0 and 2 at +27 and +52 ps at
                                                                      the tree, the tree's repair having
                                                                      repeated a feed net after the choice
T20    farthest site clear of the macros, tree     13 of 15 pass      sram.wire_length 65.2 um (key macro 0),
       repair after the choice removed                                sram.load_shift 20.9 ps
                                                                      (``query_valid[4]_reg``)
T21    farthest site on a row, jumps up to 56 um   13 of 15 pass      sram.aim -17.2 to +17.7 ps (key macros 2
                                                                      and 0), sram.load_shift 20.9 ps; longest
                                                                      segment 56.8 um
T22    jumps up to 58 um, last 8 um unrepeated,    14 of 15 pass      sram.load_shift 22.4 ps
       feeds judged by the register move                              (``buffer_enable_reg``); aim -8.4 to
       against no SRAM buffer on the tree                             +3.6 ps; latest register 736.6 ps
T24    2c16aa4: register move judged against the   14 of 15 pass      as T22: the same feeds were chosen
       arrivals without that one buffer
T25    681980b: every buffer off the tree first,   15 of 15 pass      none: aim -8.1 to +3.9 ps, longest
       put back one at a time                                         segment 56.8 um, register move 5.9 ps,
                                                                      registers 653.7 to 719.3 ps
=====  ==========================================  =================  =======================================

In T22 and T24 the move that the review reads, 22.4 ps on the registers
behind ``wire10393``, came from the buffers of key macros 1 and 3, both on
``net10411``. Taken off one at a time with the other in place they moved
those registers by 4.5 and 1.8 ps, and taken off together by 20.9 ps, so
judging each buffer with the other present could not see it. T25 judges
each buffer against the tree without it and without those still to come,
and takes ``net10407`` and ``net10391`` for key macros 1 and 3. Its tree
keeps +1.7 ps of setup and +6.0 ps of hold, and the self-test of the
review cases passed on T22's tree with the retap cases judged against
every alternative.

In T18 at global route (``flow/route.tcl``, global step, 4 threads) the
top's registers read 680.3 to 753.6 ps with a mean of 711.0 ps and the SRAM
clock pins -19.7 to +4.4 ps from that mean, with no overflow. The flow's
worst setup there was -36.2 ps at ``g_tile[3].u_tile/scan_in[2]``, behind
the slew of a scan input net (R07's global route read -0.5 ps at another
tile's scan input), and hold +1.8 ps.

4. Routed trials
================

T22 and T25 were taken on from their trees through global route and
detailed route into the first ECO pass, which stopped (below), with
``flow/route.tcl`` and ``flow/eco.tcl`` as the Makefile runs them, at 8
and 7 threads. The following table gives
the SRAM clock pins and the top's registers at SS, read with each stage's
parasitics: the placement estimate at the tree, the global route's at
global route, and the router's extraction after detailed routing.

==========  ====================================  ===============================  ===================================
Trial       Top registers, late (ps)              SRAM pins, late (ps)             Note
==========  ====================================  ===============================  ===================================
T22 route   641.8 to 732.8, mean 667.0            645.0 to 666.6                   early: registers 557.6 to 643.1,
                                                                                   SRAMs 565.8 to 584.9
T25 groute  685.8 to 771.8, mean 722.1            712.8 to 729.2                   no overflow; setup -24.4 ps at
                                                                                   ``g_tile[2].u_tile/scan_in[3]``
T25 route   648.3 to 726.2, mean 673.3            657.3 to 674.8                   early: registers 563.4 to 637.1,
                                                                                   SRAMs 576.5 to 593.7
R07 route   643.0 to 728.9, mean 667.4            639.4 to 683.0                   before the balance, for comparison
==========  ====================================  ===============================  ===================================

On the routed tops of T22 and T25 the balance's SRAM step read the SRAM
clock pins themselves, 645.0 to 666.6 ps against a target of 659.5 ps and
657.3 to 674.8 ps against 664.6 ps, found none more than 15 ps early and
added no buffer. On R07's routed top the same
step had read the first repeaters, 570.0 to 623.8 ps, and delayed four
SRAMs.

T22's first ECO pass then stopped in its detailed routing, 10 minutes into
the first iteration, on the router's error DRT-1231 at the scan enable of
``u_broadcast.key_data[32]_reg``:

.. code-block:: text

   Completing 60% with 1193 violations.
   [ERROR DRT-1231] Pin u_broadcast.key_data\[32\]_reg/SE does not have access point

Run again on the same routed top at the same thread count, it stopped at
the same pin and the same point. The second run had a recovery in
``flow/eco.tcl`` (commit 124df56) that read the pins from the pass's log
and routed the nets of their cells again, but the log did not yet hold the
line when the router stopped, so the recovery raised the error unchanged.
It was taken out again. T25's first ECO pass, which changed 97 cells and
routed 171 nets again (R07's changed 774 and 1,567), stopped on the same
error at the same pin at the same point of its detailed routing. R07's
passes never met this error, and its cause was not found: the flop and its
neighbours stand where they stood on R07's routed top. The ECO has no
recovery from it, so the release run would stop in ``5_3_eco``.

A probe then ran T25's first ECO pass again up to its detailed routing and
wrote the database there (at 8 threads). Near the flop no cell was added
or moved, and its scan-enable net ``net10235`` kept its wire. With that
net's wire taken off and its guides kept, a new session's detailed routing
passed the point where the pass had stopped and finished its first
iteration (1,187 markers) with no DRT-1231. The session was stopped in its
second iteration, so whether that routing ends clean is not known. Taking
off the wires of the nets at the failing pins and routing again, from the
database written before detailed routing, is the recovery that this
suggests, and it is not part of the flow yet.

5. Hand-off views on R07's databases (T23)
==========================================

The views that the current flow writes were written on R07's routed
databases and read back against them (``make check-handoff-readback`` and
its self-test, at 4 threads a session). No figure of any port at either
level and any corner is optimistic by more than 2 ps, and the self-test
fails on every faulty copy. The figures are in the integration notes,
section 8.3. A tile view takes 197 to 218 s a corner to write and a top
view 279 to 302 s; the read-back takes 71 to 75 s. The commit that
brought these notes (4e0854a) names this trial T21 in its message.

6. Not run
==========

No trial of this code got past the first ECO pass, so no flat check and
no sign-off run was made on it, and flat skew with the SRAM pins counted
is not known for it. The figures above read the top's registers and the
SRAM pins at the top alone, not the tiles' flops. The release run is the
full ``make signoff`` of the release commit, and it needs the ECO's
detailed routing to pass DRT-1231 first.

.. ===========================================================================
.. b01_bench_bringup.rst : first testbench runs against the full RTL
.. ===========================================================================

==================================
B01: testbench bring-up
==================================

1. What was run
===============

The top-level testbench (eleven runs) was built with Verilator 5.046 against
the full RTL and run from the project root, then through ``signoff run
--only lock,design,bench`` and ``--only mutants`` at both levels.

2. Findings
===========

Build time. The first build took 16 minutes 39 seconds. Verilator had inlined
every task of every test into the testbench's one initial process, which
became a single coroutine of 140,902 lines of C++. The APB master now runs as
a process of its own that the tasks post requests to, and each test runs in an
initial process of its own. The largest coroutine fell to 22,096 lines and
the build to about 1.5 minutes at eight jobs.

STATUS after ``presetn``. The ``sweep`` run asserts ``presetn`` alone at 24
offsets after a START write. It failed with::

  BENCH FAIL frame runs while STATUS showed idle after presetn (cycle 4926, 5472.500 ns)

The START had crossed before the reset, so the frame ran, but the pclk side
still held the status snapshot from before the reset and the reset had
cleared the pending START, so BUSY read 0 until the next snapshot arrived.
The clock crossing now holds the APB logic in reset until a fresh snapshot
has arrived, or until the compute domain is seen in reset (commit 1ce8902).

Mutants with no mutant on. The mutant check simulates the RTL as Yosys reads
it. There every run failed, with only the first result word of each output
beat right::

  expected 000cc00ed00fe00ac011900ea01190164, got 000000000000000000000000001190164

The finisher wrote result words with an indexed part-select
(``result_data[32 * slot +: 32]``), which that model did not write for slots
1 to 3. The finisher now selects the word by a case on the slot, which every
tool reads alike (commit 8a12817).

3. Results
==========

The following table gives the runs at commit 881f5c5, built with Verilator
and run one by one from the project root; the times are those runs' wall
times. ``signoff run --only lock,design,bench,mutants`` passed the same runs
at both levels in the CI run of commit 6ea48b4 (bench 69 s at the top and
67 s at the tile, including the build).

=====================  ========  ===========================================
Run                    Time (s)  Result
=====================  ========  ===========================================
test=workload          2.0       pass; cycles 132,492; pairs_per_cycle 7.91
test=small             0.1       pass
test=stress,seed=1     1.7       pass
test=gaps,seed=2       1.4       pass
test=last              2.0       pass
test=case1             1.9       pass
test=trunc             0.7       pass
test=reset,seed=3      2.2       pass
test=sweep,seed=4      0.3       pass
test=errors,seed=5     1.2       pass
test=apb,seed=6        0.6       pass
=====================  ========  ===========================================

The mutant check passed at both levels. At the top, 27 of 30 mutants drawn
over all modules and 18 of 20 in control logic were caught (213 s at commit
8a12817). At the tile level the check passed in 433 s with three survivors in
control logic.

4. Survivors
============

Each survivor was read against the RTL. None changes an output, but the proof
did not finish in its time, so they stand as survivors.

======================================  =====================================
Survivor                                Reason it changes no output
======================================  =====================================
lane.sv:134, command reset to SHADOW    the command is read only with a
instead of KEEP (two draws)             marker, and the marker bits reset
lane.sv:132, valid bit not reset        stale keys after a reset reach only
(two draws)                             the abandoned state, which the next
                                        frame's first marker (EMPTY) replaces
state_buffer.sv:22, macro enable        extra reads whose data nothing uses
stuck at 1
logit_scaler.sv:38, bit 9 of the        every value in -33,280 to -32,769
quotient stuck at 1 in the lower        already has bit 9 set, so the
saturation compare                      compare never changes
lane.sv:53, stall term of the sums-out  during a stall the working sums are
gate stuck at 1                         frozen, so the shadow reloads the
                                        same value
======================================  =====================================

5. Stall phases (design review E4)
==================================

The plan asked for stalls in every cycle phase of the broadcast. In this
design the stall rises only at a group boundary, after the last key of the
group has been issued, so its phase against the key read is always the
same. What varies is the distance to the previous marker and the length of
the stall. The short tiles (1, 8, 13 and 64 keys), the long input gaps and
the output back-pressure of the benches ``stress``, ``gaps`` and ``last``
vary both.

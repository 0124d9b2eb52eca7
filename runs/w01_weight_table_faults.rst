.. ===========================================================================
.. w01_weight_table_faults.rst : weight table faults at the top's ports
.. ===========================================================================

======================================
W01: weight table faults at the ports
======================================

1. The faults
=============

Two one-line faults of ``rtl/weight_table.sv`` passed every bench run of
the bench list up to commit aa52fe9:

- entry 2 one lower, ``{16'd34218, 11'd749}`` for ``{16'd34219, 11'd749}``;
- step 11 one higher, ``{16'd41584, 11'd912}`` for ``{16'd41584, 11'd911}``.

The first makes w(f) one lower for f = 16 to 23, the second one higher for
f = 89 to 95. A weight one off moves a query's flow (specification 4.4) by
a rounding step only when the flow lies close to a rounding boundary and a
key of such a fraction carries a large share of the query's sum. With two
keys of equal weight 255 positions apart, flow x moves by about 0.03 of its
last bit for one unit of weight. No query of the earlier cases met that,
and the model test ``test_workload_misses_table_faults`` shows it for the
workload case: with either fault its results stay as they are.

The RTL holds each entry with its step to the next, and
w = E(i) + ((step(i) x r) >> 3). A step that is a multiple of 8 gives the
same weights one higher, and a step that is one more than a multiple of 8
the same weights one lower, since (step x r) >> 3 does not change for
r = 0 to 7. Seven of the 128 faults "one entry or one step one higher or
lower" are of this kind: steps 5, 9, 27 and 29 one higher (800, 872, 1288,
1344) and steps 6, 15 and 25 one lower (817, 993, 1233). They change no
weight, so no output can show them. ``test_table_faults_unseen_by_weight``
lists them.

2. The test
===========

The case ``weights_256x2`` (model/make_cases.py, seed 14; 256 x 2
positions, scale 0x8000) has 512 queries, one for each weight w(f) and
each sign of an error of one unit. Every key has zero features but three,
so all other keys get the logit 0 and, 16 or more units below the
maximum, add nothing. Key A at (255, 0), key B at (0, 0) and key C at
(0, 1) are each read through two channels, so that a query sets each
logit exactly. Query (f, 0) and query (f, 1) give key A the fraction f
with k from 16 to 30, key B the same k and key C a k up to 15 lower, with
B's and C's fractions drawn outside f's eighth of the table (the one entry
and step that f reads) until flow x changes if w(f) is one higher (row 0)
or one lower (row 1). The generator confirms every logit of the case
(``check_weights``). The bench's ``trunc`` run takes the case after
``trunc_256x2``, at both levels' bench lists.

3. What was run
===============

Model tests (``make ci-model``, model/test_match_model.py) at commit
6afb1eb, 52 tests in about 20 s, all passing:

- ``test_weights_case_every_weight``: each of the 512 weights one higher
  or one lower, in the model's weight list, changes flow x of its query.
- ``test_weights_case_table_faults``: each of the 121 entry and step faults
  that changes a weight changes the results of ``weights_256x2``.
- ``test_table_faults_unseen_by_weight``: the other seven change no weight.
- ``test_workload_misses_table_faults``: on ``workload_32x32`` the same
  check leaves both faults of section 1 unseen, so it can fail.
- ``test_case_files_current`` for ``weights_256x2``: the committed files
  are what the generator writes.

The bench at the ports of ``match_engine``, on faulty copies of the RTL
table (``make check-weight-faults WEIGHT_FAULTS=all``, script
tests/faults/weight_faults.py): each of the 128 faults in a Verilator
build of its own (C++ at -O0), the bench run ``+test=trunc``. The builds
were made from the files of 6afb1eb before it was committed, six to seven
at a time in 11 minutes; the check was then run again at 6afb1eb, where
each build's source checksum matched, so no build was remade, and gave
the same lines in 61 s. The following table gives the outcome.

===================================  ======  ====================================
Copy                                 Count   Outcome
===================================  ======  ====================================
RTL as written                       1       every run passes
fault that changes a weight          121     121 caught (a run fails): 92 first
                                             at ``weights_256x2``, 29 already at
                                             ``trunc_256x2``
fault that changes no weight         7       every run passes
===================================  ======  ====================================

The two faults of section 1 fail at ``weights_256x2``: entry 2 one lower
at output beat 3 (flow x of query 13 reads 0x03ea for 0x03e9, since
query 13's key C has fraction 16, in entry 2's eighth) and step 11 one
higher at output beat 22 (flow x of queries 89, 90 and 91 each one
higher, 0x020f, 0x0040 and 0x00e5 for 0x020e, 0x003f and 0x00e4). A run
stops at its first failing beat, so the bench shows only that each fault
is caught by the run; the model tests of this section show that
``weights_256x2`` alone shows all 121.

The self-test (``make check-weight-faults-selftest``) runs the two faults
of section 1 and step 5 one higher on the bench's ``workload`` run alone,
which does not hold the case. The check then failed with exactly the two
faults uncaught, as required. CI runs the check on those three faults and
the self-test (``make ci-weight-faults``, 86 s beside two sign-off runs).

The bench groups at both levels, as CI runs them, on the same files::

  make ci-signoff-top ci-signoff-tile BUILD=<a cache folder>

``signoff run --only lock,design,bench,mutants,coverage`` passed at both
levels (SIGNOFF PARTIAL, every group run passed). The top's bench passed
all 12 runs, the tile's its 11. Coverage: top 98.994% of lines (984 of
994) and 98.405% of branches (432 of 439), tile 100% and 100%. Mutants:
top 27 of 30 and 18 of 20 caught, tile 30 of 30 and 17 of 20, with the
same survivors as S36 and S37 (runs/m01_mutant_survivors.rst). These runs
and the CI check above ran on the working tree just before 6afb1eb was
committed; the commit holds those files unchanged.

4. What this does not show
==========================

- The faults are one unit in one table line. A larger error of one weight
  is not shown by construction; it is caught only where it moves a
  query's flow, as the 29 faults caught by ``trunc_256x2`` were.
- The check's builds take about a CPU minute each, so CI runs three of
  the 128; the full set is run by ``make check-weight-faults``, which
  ``make signoff`` does not run.

.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

==============
Runs
==============

1. Table of runs
================

The following table lists the runs that decided something. Timing is at the
SS corner (setup) and FF corner (hold) with 5% OCV derates, 33 ps setup and
10 ps hold uncertainty. Placement runs use ideal clocks and wire estimates,
tree and global-route runs propagated clocks and estimates, route runs
extracted parasitics, and sign-off runs (S) the command's own extraction.
Figures that rest on the typical-only SRAM views are estimates. The flow's
own timing leaves ``scan_en`` free (shift paths at the functional period),
while sign-off holds it at 0 in ``func``.

====  ============  =========  ========  ========  ========  ========  =====  ===========  =======  ===============
Run   Level         Stage      WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)   Commit   Record
                                                   (ps)
====  ============  =========  ========  ========  ========  ========  =====  ===========  =======  ===============
P01   match_tile    placement  +0.5      0         -11.3     n/a       n/a    2,986        2059515  p01_tile_place
P02   match_engine  synthesis  n/a       n/a       n/a       n/a       n/a    n/a          591b572  p02_top_synth
P03   match_tile    placement  +13.2     0         -11.6     n/a       n/a    3,016        1751b70  p01_tile_place
P04   match_engine  placement  -37.3     -148.6    -0.6      n/a       n/a    62,527       1751b70  p04_top_place
P05   match_engine  placement  -8.6      -8.6      -7.9      n/a       n/a    62,520       6ea48b4  p04_top_place
B01   match_engine  bench      pass      \-        \-        \-        \-     \-           881f5c5  b01_bench_bringup
C01   both          coverage   pass      \-        \-        \-        \-     \-           85e5a96  c01_coverage
P06   match_tile    tree       +2.6      0         +6.0      \-        \-     n/a          121499d  p06_tile_route
P07   match_tile    groute     -1.5      -1.5      +6.0      0         \-     n/a          121499d  p06_tile_route
P08   match_tile    route      +13.9     0         -0.2      \-        0      n/a          121499d  p06_tile_route
P09   match_tile    route      -2.7      -24.7     +0.6      \-        0      3,225        f06f19c  p09_first_full_pass
S01   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        f06f19c  p09_first_full_pass
S02   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        f06f19c  p09_first_full_pass
T01   match_engine  tree       \-        \-        RSZ-0060  \-        \-     n/a          scratch  p09_first_full_pass
T02   match_engine  tree       \-        \-        RSZ-0060  \-        \-     n/a          scratch  p09_first_full_pass
T03   match_engine  tree       +3.4      0         +6.0      \-        \-     62,826       scratch  p09_first_full_pass
P10   match_engine  placement  +15.3     0         -6.7      n/a       n/a    62,347       bd4a0af  p09_first_full_pass
P11   match_engine  tree       +1.8      0         +6.0      \-        \-     62,534       bd4a0af  p09_first_full_pass
P12   match_engine  groute     +1.1      0         +5.2      0         \-     62,564       41227cb  p09_first_full_pass
P13   match_engine  route      -21.2     -206.6    -14.3     \-        0      62,564       41227cb  p09_first_full_pass
S03   match_engine  sign-off   -12.1     -133.5    -8.7      \-        pass   62,564       41227cb  p09_first_full_pass
S04   match_engine  sign-off   \-        \-        \-        \-        \-     \-           1e971ff  p09_first_full_pass
R01   both          make       \-        \-        \-        \-        \-     \-           1991772  r01_clean_signoff
S06   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        1991772  r01_clean_signoff
S07   match_engine  sign-off   -12.1     -133.5    -8.7      \-        pass   62,564       1991772  r01_clean_signoff
E01   match_engine  ECO        +5.7      0         -2.6      \-        0      n/a          c27c812  e01_top_eco
S05   match_engine  sign-off   pass      \-        -0.8      \-        \-     \-           c27c812  e01_top_eco
E02   match_engine  ECO        +6.0      0         +1.8      \-        0      n/a          a24c8ab  e01_top_eco
E03   match_engine  ECO        +6.2      0         +1.8      \-        0      n/a          c724730  e01_top_eco
S08   match_engine  sign-off   +6.2      \-        +2.7      \-        pass   n/a          38258da  e01_top_eco
E04   match_engine  ECO        +5.9      0         -2.6      \-        0      n/a          5315efd  e01_top_eco
R02   both          make       \-        \-        \-        \-        \-     \-           5315efd  r02_clean_signoff
S09   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        5315efd  r02_clean_signoff
S10   match_engine  sign-off   +6.2      \-        +2.7      \-        pass   n/a          5315efd  r02_clean_signoff
F01   match_engine  bench      pass      \-        \-        \-        \-     \-           b0ddfc4  f01_full_frame
F02   match_engine  bench      pass      \-        \-        \-        \-     \-           36340bd  f02_full_frame_backpressure
H01   both          hand-off   \-        \-        \-        \-        \-     \-           59f3bd2  h01_handoff_readback
H02   match_engine  views      \-        \-        \-        \-        \-     \-           131abaf  h02_output_arc_probe
M01   both          mutants    pass      \-        \-        \-        \-     \-           c5650db  m01_mutant_survivors
P14   match_engine  placement  +21.3     0         +5.3      n/a       n/a    n/a          ef213d4  p14_closure
P14   match_engine  tree       +1.7      0         +5.4      \-        \-     62,652       beb097a  p14_closure
T04   match_engine  tree       \-        \-        \-        \-        \-     n/a          scratch  p14_closure
P14   match_engine  groute     +2.1      0         +6.2      0         \-     62,666       beb097a  p14_closure
P14   match_engine  route      -5.2      -5.2      -6.0      \-        0      62,666       beb097a  p14_closure
E05   match_engine  ECO        +17.5     0         +3.6      \-        0      n/a          c6bffcd  p14_closure
S11   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        c6bffcd  p14_closure
S12   match_engine  sign-off   +26.8     \-        +4.3      \-        pass   n/a          c6bffcd  p14_closure
S13   match_engine  sign-off   +26.8     \-        +4.3      \-        pass   n/a          4704f34  p14_closure
T05   match_engine  tree       +4.2      0         +5.4      \-        \-     62,650       scratch  p14_closure
R03   both          make       \-        \-        \-        \-        \-     \-           ba2a29c  r03_clean_signoff
S14   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        ba2a29c  r03_clean_signoff
P15   match_engine  placement  +19.6     0         +3.3      n/a       n/a    62,562       60c86d2  r03_clean_signoff
P15   match_engine  tree       +4.9      0         +6.0      \-        \-     62,825       60c86d2  r03_clean_signoff
P15   match_engine  groute     +1.0      0         +3.7      0         \-     62,864       60c86d2  r03_clean_signoff
P15   match_engine  route      -14.8     -21.2     -4.8      \-        0      62,864       60c86d2  r03_clean_signoff
E06   match_engine  ECO        +16.4     0         +3.3      \-        0      n/a          ba2a29c  r03_clean_signoff
S15   match_engine  sign-off   +24.1     \-        +4.5      \-        pass   n/a          ba2a29c  r03_clean_signoff
T06   match_engine  ECO        \-        \-        \-        \-        \-     n/a          scratch  r03_clean_signoff
T07   match_engine  route      \-        \-        \-        \-        \-     n/a          scratch  r04_clean_signoff
R04   both          make       \-        \-        \-        \-        \-     \-           0014235  r04_clean_signoff
S16   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        0014235  r04_clean_signoff
P16   match_engine  placement  +20.7     0         +4.6      n/a       n/a    62,568       0014235  r04_clean_signoff
P16   match_engine  tree       +6.4      0         +6.0      \-        \-     62,810       0014235  r04_clean_signoff
P16   match_engine  groute     -26.8     -35.9     +1.3      0         \-     62,833       0014235  r04_clean_signoff
P16   match_engine  route      -38.2     -55.9     -13.6     \-        0      62,833       0014235  r04_clean_signoff
E07   match_engine  ECO        +28.4     0         -0.6      \-        0      n/a          0014235  r04_clean_signoff
S17   match_engine  sign-off   +28.9     \-        +1.1      \-        pass   n/a          0014235  r04_clean_signoff
T08   match_engine  tree       +6.4      0         +6.0      \-        \-     62,813       scratch  r04_clean_signoff
T09   match_engine  tree       +6.1      0         +3.7      \-        \-     62,866       scratch  r05_clean_signoff
T10   match_engine  ECO        \-        \-        \-        \-        \-     n/a          scratch  r05_clean_signoff
T11   match_engine  tree       +6.1      0         +5.8      \-        \-     62,815       scratch  r05_clean_signoff
R05   both          make       \-        \-        \-        \-        \-     \-           40b3122  r05_clean_signoff
S18   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        40b3122  r05_clean_signoff
P17   match_engine  placement  +20.7     0         +4.6      n/a       n/a    62,568       40b3122  r05_clean_signoff
P17   match_engine  tree       +6.1      0         +3.7      \-        \-     62,866       40b3122  r05_clean_signoff
P17   match_engine  groute     +0.6      0         +6.0      0         \-     62,900       40b3122  r05_clean_signoff
P17   match_engine  route      -29.8     -58.6     -4.8      \-        0      62,900       40b3122  r05_clean_signoff
E08   match_engine  ECO        +7.1      0         +4.4      \-        0      n/a          40b3122  r05_clean_signoff
S19   match_engine  sign-off   +9.2      \-        +4.7      \-        pass   n/a          40b3122  r05_clean_signoff
T12   match_tile    views      \-        \-        \-        \-        \-     n/a          scratch  r05_clean_signoff
T13   match_engine  grid       \-        \-        \-        \-        \-     n/a          scratch  r05_clean_signoff
P18   match_engine  placement  +20.5     0         +3.4      n/a       n/a    62,566       1ab7a01  r05_clean_signoff
P18   match_engine  tree       +1.5      0         +6.0      \-        \-     62,807       1ab7a01  r05_clean_signoff
P18   match_engine  groute     -0.5      -1.1      +6.0      0         \-     62,838       1ab7a01  r05_clean_signoff
R06   both          make       \-        \-        \-        \-        \-     \-           78ec7e1  r06_clean_signoff
S20   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        78ec7e1  r06_clean_signoff
P19   match_engine  placement  +20.5     0         +3.4      n/a       n/a    62,566       78ec7e1  r06_clean_signoff
P19   match_engine  tree       +1.5      0         +6.0      \-        \-     62,807       78ec7e1  r06_clean_signoff
P19   match_engine  groute     -0.5      -1.1      +6.0      0         \-     62,838       78ec7e1  r06_clean_signoff
P19   match_engine  route      -18.9     -69.3     -15.0     \-        0      62,838       78ec7e1  r06_clean_signoff
E09   match_engine  ECO        +12.0     0         +3.0      \-        1      n/a          78ec7e1  r06_clean_signoff
S21   match_engine  sign-off   +12.0     \-        +5.4      \-        pass   n/a          78ec7e1  r06_clean_signoff
T15   match_engine  clear      \-        \-        \-        \-        2      n/a          fdbcc67  t16_marker_clear
T16   match_engine  clear      +12.0     0         +3.0      \-        0      n/a          7190019  t16_marker_clear
T16   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        7190019  t16_marker_clear
T16   match_engine  sign-off   +12.0     \-        +5.4      \-        pass   n/a          7190019  t16_marker_clear
T17   match_engine  tree       +1.5      0         +6.0      \-        \-     62,829       scratch  t17_sram_feed_trials
T18   match_engine  tree       +1.7      0         +6.0      \-        \-     62,836       98c9bda  t17_sram_feed_trials
T18   match_engine  groute     -36.2     -36.2     +1.8      0         \-     n/a          98c9bda  t17_sram_feed_trials
T19   match_engine  tree       +1.8      0         +6.1      \-        \-     62,829       scratch  t17_sram_feed_trials
T20   match_engine  tree       +1.3      0         +6.0      \-        \-     62,828       scratch  t17_sram_feed_trials
T21   match_engine  tree       +1.3      0         +6.0      \-        \-     62,828       scratch  t17_sram_feed_trials
T22   match_engine  tree       +1.3      0         +5.3      \-        \-     62,827       scratch  t17_sram_feed_trials
T22   match_engine  groute     -17.6     -24.2     +6.0      0         \-     n/a          scratch  t17_sram_feed_trials
T23   both          views      \-        \-        \-        \-        \-     \-           b353489  t17_sram_feed_trials
T24   match_engine  tree       +1.3      0         +5.3      \-        \-     62,827       2c16aa4  t17_sram_feed_trials
T22   match_engine  route      -28.7     -137.9    -4.2      \-        0      n/a          scratch  t17_sram_feed_trials
T25   match_engine  tree       +1.7      0         +6.0      \-        \-     n/a          681980b  t17_sram_feed_trials
T25   match_engine  groute     -24.4     -57.0     +6.1      0         \-     n/a          681980b  t17_sram_feed_trials
T25   match_engine  route      -32.8     -89.8     -4.8      \-        0      n/a          681980b  t17_sram_feed_trials
T26   match_engine  eco        -2.3      -2.3      +0.9      \-        0      n/a          27228a7  t26_eco_retry
R07   both          make       \-        \-        \-        \-        \-     \-           7190019  r07_clean_signoff
S22   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        7190019  r07_clean_signoff
E10   match_engine  clear      +12.0     0         +3.0      \-        0      n/a          7190019  r07_clean_signoff
S23   match_engine  sign-off   +12.0     \-        +5.4      \-        pass   n/a          7190019  r07_clean_signoff
S24   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        7190019  r07_clean_signoff
S25   match_engine  sign-off   +12.0     \-        +5.4      \-        pass   n/a          7190019  r07_clean_signoff
S26   match_tile    release    +18.5     \-        +1.3      \-        pass   3,192        7190019  r07_clean_signoff
S27   match_engine  release    +12.0     \-        +5.4      \-        pass   n/a          7190019  r07_clean_signoff
S28   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        131abaf  r07_clean_signoff
S29   match_engine  sign-off   +12.0     \-        +5.4      \-        pass   n/a          131abaf  r07_clean_signoff
R08   both          make       \-        \-        \-        \-        \-     \-           27228a7  r08_clean_run
R08   match_engine  tree       +0.4      0         +5.8      \-        \-     n/a          27228a7  r08_clean_run
R08   match_engine  groute     -52.2     -243.0    +6.0      0         \-     n/a          27228a7  r08_clean_run
R08   match_engine  route      -35.1     -66.5     -7.7      \-        \-     n/a          27228a7  r08_clean_run
R08   match_engine  eco        +9.7      0         +1.6      \-        0      n/a          27228a7  r08_clean_run
S30   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        27228a7  r08_clean_run
S31   match_engine  sign-off   +17.1     \-        +2.0      \-        pass   n/a          27228a7  r08_clean_run
F1    match_engine  tree       +0.5      0         +6.0      \-        \-     n/a          scratch  r08_clean_run
R09   both          make       \-        \-        \-        \-        \-     \-           3c1f6e4  r09_release_run
R09   match_engine  tree       +0.6      0         +6.0      \-        \-     n/a          3c1f6e4  r09_release_run
R09   match_engine  groute     +2.7      0         +6.0      0         \-     n/a          3c1f6e4  r09_release_run
R09   match_engine  route      -30.6     -135.1    -12.4     \-        \-     n/a          3c1f6e4  r09_release_run
R09   match_engine  eco        +6.1      0         +2.3      \-        0      n/a          3c1f6e4  r09_release_run
S32   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        3c1f6e4  r09_release_run
S33   match_engine  sign-off   +11.8     \-        +4.7      \-        pass   n/a          3c1f6e4  r09_release_run
S34   match_tile    release    +18.5     \-        +1.3      \-        pass   3,192        a0fb11e  r09_release_run
S35   match_engine  release    +11.8     \-        +4.7      \-        pass   n/a          a0fb11e  r09_release_run
T27   match_engine  tree       +4.1      0         +5.7      \-        \-     n/a          ef869bd  t27_retap_again
F03   match_engine  bench      pass      \-        \-        \-        \-     \-           3ead570  r09_release_run
R10   both          make       \-        \-        \-        \-        \-     \-           ef869bd  r10_release_run
R10   match_engine  tree       +4.1      0         +5.7      \-        \-     n/a          ef869bd  r10_release_run
R10   match_engine  groute     +0.2      0         +5.4      0         \-     n/a          ef869bd  r10_release_run
R10   match_engine  route      -48.6     -111.8    -11.2     \-        \-     n/a          ef869bd  r10_release_run
R10   match_engine  eco        +7.6      0         +2.7      \-        0      n/a          ef869bd  r10_release_run
S36   match_tile    sign-off   +18.5     \-        +1.3      \-        pass   3,192        ef869bd  r10_release_run
S37   match_engine  sign-off   +14.4     \-        +5.1      \-        pass   n/a          ef869bd  r10_release_run
S38   match_tile    release    +18.5     \-        +1.3      \-        pass   3,192        03ba14a  r10_release_run
S39   match_engine  release    +14.4     \-        +5.1      \-        pass   n/a          03ba14a  r10_release_run
W01   match_engine  bench      pass      \-        \-        \-        \-     \-           6afb1eb  w01_weight_table_faults
====  ============  =========  ========  ========  ========  ========  =====  ===========  =======  ===============

Area is the placed cell area (standard cells; at the top also the tiles and
SRAMs as macros). P03 and P05 are the current placed databases. The DRC
column of a sign-off run gives its drc group. S25 gave SIGNOFF FAIL on
its levels and record groups, because it started while the tile's run
S24 had emptied its folder (runs/r07_clean_signoff.rst, section 5).

2. Current state
================

Release 1.1 is signed off on run R10 (runs/r10_release_run.rst), ``make
signoff SIGNOFF_RUN_ARGS=--record`` in a clone of ef869bd on a build
folder that held R09's tile and the top's stages up to placement, so that
make rebuilt the top from its tree stage. Both levels gave SIGNOFF PASS
(S36, S37) and passed the release bars (S38, S39), every own check
passed, and signoff/pending is empty. runs/signoff.csv holds R10's
figures (renewed by S37). R09, from an empty folder at 3c1f6e4, failed
two retap cases of ``check-review-sram`` (runs/r09_release_run.rst),
which ef869bd meets (trial T27).

Figures of R10:

- match_tile: die 53.4 x 104.8 um (5,594.8 um2), 3,192 um2 of cells,
  61.3% utilization after routing, sign-off setup +18.5 ps and hold
  +1.3 ps, worst pin 298.2 ps at FF, IR 0.31% on each rail, 10.4 mW, no
  SLVT (R07's and R09's figures).
- match_engine: die 453.6 x 226.8 um (102,876 um2), sign-off setup
  +14.4 ps and hold +5.1 ps, worst pin 259.4 ps at a tile input (30.6 ps
  inside 290 ps), IR 1.22% on VDD and 1.07% on VSS, 140.4 mW, 0 router
  markers; flat setup +18.5 ps and hold +1.7 ps, flat skew of the
  compute clock 70.8 ps early and 86.3 ps late at SS.

For the ECO runs the WNS and hold columns give the flow's own timing on its
extraction with ``scan_en`` held at 0; S05 ran only slack, electrical and
clocks (setup and clocks passed, hold missed by 0.8 ps at one scan input,
and one pin was 4.5 ps over the slew limit).

3. Own checks seen failing
==========================

Each check that the project writes was run once on a bad input. The following
table gives the input and what the check said.

=======================  ===================================  ==============================================
Check                    Bad input                            Result
=======================  ===================================  ==============================================
model tests              rounding ties up instead of even;    4 tests failed; 1 failed; 2 failed (copies of
                         Sx cleared at 32 instead of 40;      the model outside the repository)
                         last group without the remainder
ci-flow: SDC names       ``scan_en`` misspelled               ``FAIL sdc objects ... STA-366 port
                                                              'scan_enable' not found``
ci-flow: constraints     output delays removed                ``FAIL constrained 16 unconstrained endpoints``
ci-flow: supply          one cell cut from VDD                ``FAIL supply pins 1 supply pins not on VDD``
ci-flow: macros          an SRAM 10 nm off the site grid      ``FAIL placement 1 macros, 1 faults``
check_floorplan, tile    ``key_valid`` moved to the north     fails only the south-edge check
check_floorplan, top     ``g_tile[2]`` moved onto the         fails on the keep-out
                         keep-out
testbench                one bit changed in the expected      ``+test=small`` fails with cycle, beat,
                         output of ``small_4x3``              expected and got
scan shift               one scan input of chain 2 left open  129 of 514 bits wrong, all on chain 2
reset X check            reset of ``m_axis_tvalid`` removed   ``XCHECK FAIL m_axis_tvalid is X or Z``
                         (a copy outside ``rtl/``)
scan shift, top          one scan input opened inside         only top chain 22 of 37 fails, ``scan_out``
                         ``g_tile[5]``, chain 2               X from the tile chain's length on
scan shift, length       one flop of chain 2 bypassed         ``shifts through 591 flops, the lists give 592``
keep-out in the GDS      an M3 wire drawn across it           ``FAIL keep-out 1 on M3 inside the 30.0 um
                                                              square``
flat timing              clock period cut to 1000 ps          tile setup fails at SS, -92.5 ps
flat annotation          10 nets cut from the tile SPEF       each of the 8 tiles fails, ``10 tile nets not
                                                              fully annotated``
clock skew               300 ps added ahead of ``g_tile[3]``  fails with ``g_tile[3]`` holding the latest sink
SLVT share               every RVT cell of the tile renamed   tile fails at 81.5%, overall at 72.0%
                         to SLVT
mutant proofs            reset of ``stage_valid[9]`` lost in  ``FAIL  lane_valid_reset``, state-out chain
                         a copy of the lane                   output differs at step 24
view input limit         a limit of 310 ps on the routed      refused, two first loads at 324.3 ps
                         tile's inputs                        (``make check-view-limit-selftest``)
flat slew                every limit lowered to 250 ps; and   fails with 171 top and 1,829 tile pins over;
                         E05's databases as they are          E05 fails with 863 tile pins, up to 605.2 ps
view clock tree groups   E05's FF view with the writer's      refused, min 314.3 ps above max 209.2 ps
                         values kept
abstract keep-out        a LEF without OBS, a DEF without     each refused with its message (pytest cases
                         the keep-out, a partial cover        in flow/test_handoff_tools.py)
own-checks list          a failing check and a missing        ``FAIL`` line for each, exit status 1
                         target among passing ones
router marker report     a marker without its bbox line, a    each refused with file and line
                         stray line, a source of no known     (``make ci-drc-markers``, cases in
                         kind, a missing file                 tests/cases/drc_markers)
weight table faults      the bench's ``workload`` run alone   ``FAIL`` on exactly entry 2 one lower and
                         for ``trunc``                        step 11 one higher, not caught (W01,
                                                              ``make check-weight-faults-selftest``)
model: weight case       the same check on the workload       both faults unseen, as the test asserts
                         case                                 (``test_workload_misses_table_faults``)
=======================  ===================================  ==============================================

The ci-flow, scan shift and reset X self-tests run in every CI run; the
floorplan self-tests are ``make check-floorplan-selftest``, and that of the
mutant proofs is ``make check-mutant-proofs-selftest``.

The reset X check first failed on the RTL itself: ``m_axis_tlast`` had no
reset and read X after both resets. The specification resets every control
flop, so ``stream_output`` now resets it (commit e9a12f5).

The scan shift, flat timing, annotation, skew and SLVT rows are from the
final databases of P09 and P13 (commit 1e971ff); ``make own-checks`` runs
them all.

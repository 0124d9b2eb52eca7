.. ===========================================================================
.. integration.rst : integration notes for the SoC team
.. ===========================================================================

=================================
Match engine integration notes
=================================

1. Scope
========

This is the datasheet of the hard block ``match_engine`` for the SoC team:
what the hand-off holds, and what the SoC's floorplan, power grid, clock
tree, timing, reset and test must provide. The block's function, ports and
registers are in doc/specification.rst and doc/interface.rst, which these
notes refer to and do not repeat.

Every figure names the run that gave it. Runs are described in
runs/README.rst and the records it names. The figures come from the runs
in the following table unless a section names another. All timing is in
ps. SS is 0.63 V and 100 C, and the SRAMs' views are typical only (section
11).

==========================  ==================================================================
Run                         Content
==========================  ==================================================================
R10                         ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clone of commit
                            ef869bd. Its build folder held R09's tile, SRAM views and top up
                            to placement, whose sources are unchanged, so it rebuilt the top
                            from its tree stage through its ECO passes and wrote the
                            hand-off views of both levels
S36, S37                    sign-off of the tile and the top in R10
S38, S39                    ``signoff run --release`` of the tile and the top on R10's
                            build at commit 03ba14a, with R10's runs/signoff.csv and an
                            empty signoff/pending
R10's own checks            the project's own checks on R10's build, in the same
                            ``make signoff`` as S36 and S37
==========================  ==================================================================

The tile's Liberty views give each check and clock-to-output arc as a
table over the edge at ``clk`` (0 to 200 ps, section 8.2). Only their
clock tree path groups are taken at a single edge, the one that the top's
trunk delivers: 100, 85 and 75 ps at SS, TT and FF.

Every stream input lands in a register slice beside its pin, and
``m_axis_tready`` reaches the output registers' enables through one gate
(doc/interface.rst section 5). The slice and the input queue together hold
at most four beats, and ``s_axis_tready`` is registered.

These notes describe release 1.1 (doc/specification.rst section 15). Its
RTL is that of commit 3c1f6e4, its constraints, flow and sign-off
configurations are those of ef869bd, with the testbench of a0fb11e, and
its views are those that run R10 wrote in ``build/handoff/``
(runs/r10_release_run.rst). The generated tables of sections 4 and 8.2 are
from R10's views. Release 1.1 differs from release 1.0 in the flush
state's exit (doc/specification.rst section 2.6), the SRAM clock feeds and
the moves of the register tree's repeater chains (sections 10.1 and 10.5),
the Liberty views (section 8) and the ECO passes, so its placement, clock
tree and routing are new. The following table gives the verdicts of R10.

==========================  ============  ===============================================
Part                        Verdict       Miss
==========================  ============  ===============================================
``match_tile``, S36, S38    SIGNOFF PASS  none, 27 groups and record (S36, ``--record``),
                                          28 groups (S38, release bars)
``match_engine``, S37, S39  SIGNOFF PASS  none, 29 groups and record (S37), 30 groups
                                          (S39, release bars)
R10's own checks            pass          none
==========================  ============  ===============================================

Both levels of R10 give SIGNOFF PASS (S36 for the tile, S37 for the top)
and meet the release bars (S38, S39). Every own check of R10 passes, the
self-tests included, and ``check-review-sram`` passes all 15 of its cases.
No item stands in signoff/pending, so release 1.1 is signed off on R10.

R10's figures at the top: setup +14.4 ps (SS), hold +5.1 ps (FF), static
IR drop 1.22% on VDD and 1.07% on VSS, 140.4 mW at the workload (TT),
worst pin slew 259.4 ps (a tile input, limit 290 ps). Flat timing: setup
+18.5 ps at SS and hold +1.7 ps at FF. Flat clock skew at SS with the SRAM
clock pins counted: 70.8 ps early and 86.3 ps late (FF: 63.1 and 73.2 ps).

2. Hand-off
===========

``make handoff`` writes the views of both levels into ``build/handoff/``.
``make handoff-as-built`` writes them from the databases as they stand,
without starting a stage. R10's views were written by ``make handoff``
within the run, and ``MANIFEST`` names commit ef869bd as their source.
The following table lists the views of each level ``LEVEL``
(``match_tile`` and ``match_engine``).

==============================  ==================================================
File                            Content
==============================  ==================================================
``LEVEL/LEVEL.gds``             layout; the top's holds the tiles' and no SRAM's
``LEVEL/LEVEL.lef``             abstract: outline, pins, obstructions (section 4)
``LEVEL/LEVEL.v``               final netlist, without the fill and tap cells
``LEVEL/LEVEL.ss.lib``          Liberty timing model at SS, mode ``func``
``LEVEL/LEVEL.ff.lib``          the same at FF
``LEVEL/LEVEL.tt.lib``          the same at TT
``LEVEL/LEVEL.spef``            parasitics of the routed level, as the flow extracted them
``LEVEL/LEVEL.func.sdc``        constraints of mode ``func``, resolved on the layout
``LEVEL/LEVEL.shift.sdc``       constraints of mode ``shift``, resolved on the layout
``model/``                      the bit-exact reference model, its case generator and tests
``MANIFEST``                    name, size and SHA-256 of every file above
==============================  ==================================================

Each Liberty corner is written in a session of its own. The SDC files are
the project's constraints as the timer resolved them at SS: drivers, loads
and the reference pins of the port budgets (section 7.3) are written out,
so they need none of the project's own scripts. ``MANIFEST`` is
generated by flow/handoff_manifest.py and says so. The top's netlist reads
each tile as a cell ``match_tile`` and each SRAM as a cell of its own, so an
integrator reads it with the tile's views and the platform's SRAM views.
The tile's databases and Liberty views are those that R09 built. R10 kept
them, as their sources are unchanged, and S36 signed that tile off.

``make check-handoff-readback`` reads every view back once as an integrator
would. On R10's views every view read: the manifest's 18 views and 3 model
files are as listed, LEF, Liberty at each corner and netlist of each level
agree on the ports (423 at the top, 355 at the tile), the SDC of both modes
read on the netlists, and each GDS has its level as top cell over exactly
the LEF's outline (R10's own check ``check-handoff-readback``).

3. Outline
==========

The following table gives the outlines (S37 and S36, the same in the LEF
views by R10's own check ``check-handoff-readback``).

======================  ================  ================  ====================================
Level                   Die (um)          Core (um)         Routing
======================  ================  ================  ====================================
``match_engine``        453.6 x 226.8     448.2 x 221.4     signals M1 to M7, power M1 to M9
``match_tile``          53.406 x 104.76   51.246 x 102.6    signals and power M1 to M6
======================  ================  ================  ====================================

The top's die is 102,876 um2 (S37), frozen at the RTL freeze (P10). Its
core starts 2.7 um inside the die on every side. The eight tiles sit in a
west group (x 3.024 to 121.662 um) and an east group (x 332.208 to
450.846 um), two by two, with the south row at y 2.7 um and the north row
at y 119.34 um (R10's final DEF). The four key SRAMs stand in two stacks at
x 187.07 and 233.28 um and the two state SRAMs east of them, at x 268.69
and 292.32 um. The placed floorplan is in
doc/images/match_engine_placed.png, drawn by flow/picture.py from the
placed database that R09 built and R10 kept. The block is placed as it is
drawn: its pins face south (section 4).

4. Pins and obstructions
========================

Every signal pin of the top lies on the south edge, between the two tile
groups, because the south-row tiles close M1 to M6 elsewhere on that edge
(doc/specification.rst section 9.2). Neighbouring pins alternate between
M5 and M3. The clock pin is in the middle (x 226.8 um). West of it lie the
resets, ``pclk``, APB and the scan ports of the top's and the west tiles'
chains, east of it the two streams and the scan ports of the east tiles'
chains.

.. BEGIN GENERATED lef_pin_table
.. Generated by flow/lef_pin_table.py from the top's hand-off LEF of run R10 with the keep-out opened by flow/lef_keep_out.py; do not edit by hand.

The following table gives the signal pins of the abstract by interface,
generated from the top's hand-off LEF of run R10 with the keep-out opened by
flow/lef_keep_out.py. The span is the x extent of the pins' shapes along the
edge, on the 453.6 x 226.8 um outline, and the shape a pin's width along the
edge by its depth into the die.

========================================  ====  ============  =====  ======  ==================  ==================================
Interface                                 Pins  Direction     Side   Layers  Span x (um)         Shape (um)
========================================  ====  ============  =====  ======  ==================  ==================================
compute clock                             1     input         south  M5      226.800 to 226.824  M5 0.024 x 0.300
APB clock                                 1     input         south  M5      223.104 to 223.128  M5 0.024 x 0.300
resets                                    2     input         south  M3, M5  224.784 to 225.144  M3 0.018 x 0.300, M5 0.024 x 0.300
APB                                       81    input/output  south  M3, M5  194.448 to 221.400  M3 0.018 x 0.300, M5 0.024 x 0.300
input stream                              131   input/output  south  M3, M5  228.480 to 272.328  M3 0.018 x 0.300, M5 0.024 x 0.300
output stream                             131   input/output  south  M3, M5  273.984 to 317.784  M3 0.018 x 0.300, M5 0.024 x 0.300
scan control                              2     input         south  M3      178.272 to 185.706  M3 0.018 x 0.300
scan chains of the top (32 to 36)         10    input/output  south  M3, M5  183.984 to 192.792  M3 0.018 x 0.300, M5 0.024 x 0.300
scan chains of the west tiles (0 to 15)   32    input/output  south  M3, M5  178.608 to 191.070  M3 0.018 x 0.300, M5 0.024 x 0.300
scan chains of the east tiles (16 to 31)  32    input/output  south  M3, M5  319.440 to 329.922  M3 0.018 x 0.300, M5 0.024 x 0.300
========================================  ====  ============  =====  ======  ==================  ==================================

The following table gives the supply pins of the abstract (generated from
the same LEF; x gives the left edges of the first and last strap).

===  ======  ======  =====  ==========  ============  ================
Pin  Use     Straps  Layer  Width (um)  x (um)        y (um)
===  ======  ======  =====  ==========  ============  ================
VSS  ground  21      M9     1.6         7.9 to 439.9  2.691 to 224.109
VDD  power   21      M9     1.6         9.9 to 441.9  2.691 to 224.109
===  ======  ======  =====  ==========  ============  ================

The following table gives the obstructions that the abstract carries,
one row per rectangle (generated from the same LEF).

================================  ==========================
Layers                            Rectangle (um)
================================  ==========================
LVTN, LVTP, RVTN, RVTP, M1 to M5  2.7 0 to 450.9 98.4
LVTN, LVTP, RVTN, RVTP, M1 to M5  2.7 98.4 to 136.2 128.4
LVTN, LVTP, RVTN, RVTP, M1 to M5  166.2 98.4 to 450.9 128.4
LVTN, LVTP, RVTN, RVTP, M1 to M5  2.7 128.4 to 450.9 224.123
M6 to M9                          2.7 0 to 450.9 224.123
================================  ==========================

.. END GENERATED lef_pin_table

The abstract obstructs every metal layer, M1 to M9, and the implant layers
over the core, except the monitor's keep-out, over which only M6 to M9 are
obstructed (section 6). Nothing of the SoC may route over the rest of the
block, and the SoC reaches the supply straps from above only (section 5.2).
The obstruction leaves a strip of about 2.7 um open along the west, east
and north edges.

The keep-out is opened because the hand-off runs flow/lef_keep_out.py on
the abstract that OpenROAD writes, and the tables above are generated from
R10's abstract as handed off.

5. Power
========

5.1 Supply pins
---------------

The supplies are ``VDD`` and ``VSS``, one domain. Their pins are the top's
21 + 21 vertical M9 straps of the table in section 4, 1.6 um wide on a
21.6 um pitch, ``VSS`` 2 um west of each ``VDD``, running from y 2.691 to
224.109 um (the LEF, flow/top_pdn.tcl). The block's own grid beneath them
(flow/top_pdn.tcl) contains the following:

- M1 and M2 rails
- M5 straps 0.12 um wide and M6 straps 0.288 um wide on a 5.4 um pitch
- vertical M7 straps 0.544 um wide on a 21.6 um pitch, and on a 10.8 um
  pitch over each tile, joined to the tile's M6 supply pins
- horizontal M8 straps 1.6 um wide on a 21.6 um pitch
- M5 straps over each SRAM's M4 supply pins

5.2 How the SoC's grid reaches the straps
------------------------------------------

The M9 straps are the only supply pins. The M8 straps are the block's own
and are reached through its V8 arrays under every crossing with M9. The
abstract obstructs M9 around the pins as well (to y 224.123 um, 14 nm past
their north ends, and from y 0 at the south edge, in R10's LEF), so an SoC
wire on M9 cannot reach a pin from the side. ASAP7's only layer above M9 is
``Pad`` (horizontal, via layer V9), which the abstract leaves free. The
SoC's grid runs its ``Pad`` straps, or its bumps' redistribution, across
the block and drops V9 arrays onto each of the 42 M9 straps. The block's
drop analysis (section 5.4) fed every strap over its whole length, so the
SoC should land on every strap and at several points along it.

5.3 Power at the workload
-------------------------

The following table gives the power of the bench's ``workload`` test
(147.4 us of simulated time, mode ``func``, corner TT, both clocks at
their periods), as sign-off measured it (S37 for the top, S36 for one
tile).

==============================  ==========  ==========================================
Part                            mW          Basis
==============================  ==========  ==========================================
whole block                     140.4       S37, 20.70 uJ over the workload
eight tiles                     83.3        10.42 mW each, from the tile's own run S36
six SRAMs                       41.5        their Liberty views' 15.5 mW and the 26 mW
                                            that signoff/match_engine.toml adds for the
                                            drop analysis (5 and 3 mW a macro)
top's own cells                 15.5        clock 4.8, sequential 5.5, combinational 5.2
leakage, top's own cells        0.78        S37
leakage, one tile               0.007       S36
==============================  ==========  ==========================================

Activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM figures are estimates (S37's notes).

5.4 IR drop
-----------

The budget is a static drop of 3% per rail from the supply to any cell. Of
it, 2.0% falls in the top up to the tile pins and 1.0% inside the tile
(signoff/match_engine.limits.toml and match_tile.limits.toml). Both were
measured with ideal supplies at the pins, at 0.7 V with the workload's TT
power. The following table gives the limits and the drops measured in S36
and S37.

======  =====  ======================  ======  ========================  ==============  ================
Rail    Tile   Tile measured (S36)     Top     Top measured (S37)        Sum measured    Left of the 3%
        limit                          limit
======  =====  ======================  ======  ========================  ==============  ================
VDD     1.0%   0.311% (2.18 mV)        2.0%    1.219% (8.53 mV)          1.531%          1.469% (10.3 mV)
VSS     1.0%   0.307% (2.15 mV)        2.0%    1.069% (7.48 mV)          1.376%          1.624% (11.4 mV)
======  =====  ======================  ======  ========================  ==============  ================

Both rails meet the top's 2.0% share. The worst point on ``VDD`` is
``wire_sram_2_1``, a repeater on the clock feed of key SRAM 2, at
(287.2, 185.0) um, and that on ``VSS`` is ``wire_sram_5_1``, a repeater on
the clock feed of state SRAM 1, at (290.5, 184.7) um.

The sums add each level's worst point as if they met. The top's worst
point is not a tile pin, so the sums are upper bounds. The drop in the
SoC's own grid, from its supply to the block's M9 straps, comes on top of
them. The limits give the whole 3% to the block, so by the budget the SoC's
grid may add nothing. By the measured figures it may add up to 1.47% on
``VDD`` and 1.62% on ``VSS`` (about 10.3 and 11.4 mV at 0.7 V). The SRAM
power is an estimate, and this margin is one too.

6. Monitor keep-out
===================

The keep-out for the process and thermal monitor is the square from
(136.2, 98.4) to (166.2, 128.4) um in the block's coordinates, 30 x 30 um,
centred at one third of the width and half the height (R10's final DEF,
doc/specification.rst section 9.2). It lies 14.5 um east of the west tile
group, in front of its mouth.

The block leaves it free of cells (a hard placement blockage) and of every
shape on M1 to M5, the power grid's included (routing blockages on M1 to
M5). Neither the database nor the GDS has a cell or an M1 to M5 shape in
it (R10's own checks ``check-floorplan-final`` and ``check-keep-out``).
The following table gives what crosses it above M5, counted on R10's final
DEF by flow/keep_out_crossings.py.

======  ================================  ==========================================
Layer   Signals                           Supplies
======  ================================  ==========================================
M6      159 nets, 164 wire segments       6 straps of ``VDD`` and 6 of ``VSS``
V6      19 vias of 13 nets                6 via arrays per supply
M7      13 nets, 14 wire segments         1 strap per supply
V7      none                              1 via array per supply
M8      none                              1 strap per supply
V8      none                              2 via arrays per supply
M9      none                              2 straps per supply: ``VDD`` at x 139.5
                                          and 161.1 um, ``VSS`` at 137.5 and
                                          159.1 um (the supply pins)
======  ================================  ==========================================

No via between M5 and M6 lies in it. The signals are the west mouth's nets
on their way to the west group (doc/specification.rst section 9.2).

The abstract shows the keep-out. flow/lef_keep_out.py takes the square from the hard placement
blockage and the routing blockages of the final DEF and cuts it out of the
obstructions on M1 to M5 and on the implant layers (LVTN, LVTP, RVTN and
RVTP). M6 to M9 stay obstructed over it, because the block routes and has
straps there (section 4). The square still lies inside the block's
outline, so the SoC places the monitor there as a fixed instance.

How the monitor's own signals and supply leave the square is not planned.
M1 to M5 are free only inside it, M6 and M7 above it carry the block's
nets, and the nearest supply is the block's M6 straps above it. This is an
open item (section 12).

7. Clocks
=========

7.1 Ports
---------

The following table gives the clock ports (doc/specification.rst section
7.1, the SDC, and the LEF and SS Liberty of R10's views).

=========  ===========  ======================  ======================  ==============  =================
Port       Clock        ``func``                ``shift``               Pin             Pin capacitance
                                                                                        (SS Liberty)
=========  ===========  ======================  ======================  ==============  =================
``clk``    compute      1.111 ns, 900 MHz;      10 ns                   M5, x 226.8 um  1.35 fF
                        uncertainty 33 setup,
                        10 hold
``pclk``   APB          5 ns, 200 MHz;          10 ns                   M5, x 223.1 um  4.13 fF
                        uncertainty 150 setup,
                        10 hold
=========  ===========  ======================  ======================  ==============  =================

``pclk`` is asynchronous to ``clk``. Every crossing between them ends on a
two-flop synchronizer or on data held stable (doc/specification.rst section
7.3). The SDC bounds each direction by one compute period with no hold
check. The SoC must neither balance ``pclk`` against ``clk`` nor time paths
between them through the block. ``clk`` drives one root buffer beside the
port, a chain of delay buffers, then the top's register tree and the trunk
to the tiles' group mouths (doc/specification.rst section 10).

7.2 Insertion delay and skew
----------------------------

The following table gives the clock's arrival at the clock pins of R10's
registers, from the clock pin's edge, with the SDC's 5% derates and its
driver at the clock pin. Early and late are the min and max latencies of
the active edge. Sign-off (S37) gives each register the mean of the two and
reads each tile as its Liberty view. The flat figures are those of R10's
own check ``check-clock-skew``, which reads the tiles as netlists.

==========  ======  ==========================================  ===========  ====================  ===========
Clock       Corner  Sinks                                       Earliest     Mean                  Latest
==========  ======  ==========================================  ===========  ====================  ===========
``clk``     SS      top's 4,376 registers (S37, means)          634.2        652.6                 691.0
``clk``     SS      top's 4,376 registers, flat                 591.9 early  697.6 late            740.6 late
``clk``     SS      six SRAM clock pins, flat                   592.6 early  686.2 late            705.4 late
``clk``     SS      each tile's 2,369 flops, flat               612.3 early  717.8 to 736.0 late   761.8 late
``clk``     SS      eight tile clock inputs, flat               364.0 early  420.6 late            428.9 late
``clk``     FF      top's 4,376 registers (S37, means)          335.1        347.4                 384.0
``clk``     FF      top's 4,376 registers, flat                 312.6 early  370.7 late            411.3 late
``clk``     FF      six SRAM clock pins, flat                   324.5 early  379.4 late            388.0 late
``clk``     FF      each tile's 2,369 flops, flat               342.0 early  399.2 to 411.1 late   430.6 late
``clk``     FF      eight tile clock inputs, flat               208.3 early  241.3 late            246.5 late
``pclk``    SS      86 registers (S37, means)                   104.7        108.8                 111.4
``pclk``    FF      86 registers (S37, means)                   55.1         58.1                  60.2
==========  ======  ==========================================  ===========  ====================  ===========

The tile clock inputs are the loads of each tile's ``clk`` net and are not
registers. The SRAM clock pins read up to 91.5 ps of slew at SS and
85.3 ps at FF, behind the repeaters on the SRAM clock nets
(doc/specification.rst section 10.5).

The Liberty views carry the tree as clock tree path groups on each clock
pin, without derates and without a driver at the pin. The following table
gives them for the rising edge (R10's views).

=========  ======  ========  ========  =======================================================
Clock      Corner  Minimum   Maximum   Sinks at the extremes
=========  ======  ========  ========  =======================================================
``clk``    SS      614.3     719.0     ``u_query_loader.beat[2]_reg``, the clock pin of
                                       ``g_tile[1]`` (394.6 of network latency and 324.4
                                       inside the tile)
``clk``    FF      325.0     407.2     ``east_data[29]_reg``, the clock pin of ``g_tile[1]``
                                       (226.2 of network latency and 181.0 inside the
                                       tile)
``clk``    TT      431.7     521.2     ``east_data[29]_reg``, the clock pin of ``g_tile[1]``
                                       (286.8 of network latency and 234.4 inside the
                                       tile)
``pclk``   SS      76.3      88.2      ``cfg_positions[4]_reg``, ``cfg_scale[1]_reg``
``pclk``   FF      43.6      51.4      ``cfg_positions[4]_reg``, ``cfg_scale[1]_reg``
``pclk``   TT      55.6      64.7      ``cfg_positions[4]_reg``, ``cfg_scale[1]_reg``
=========  ======  ========  ========  =======================================================

The sinks are those of the latency reports that flow/views.tcl writes
beside each view. At every corner the minimum lies below the maximum. The
groups carry no derate and no driver, so at SS and FF those of ``clk`` lie
inside the flat figures of the first table, and those of ``pclk`` below
sign-off's.

The view writer of OpenSTA (``write_timing_model``) writes only the
network latency up to a group's sinks, without a tile's own clock tree
path. flow/views.tcl therefore writes every group again as the timer's
latency with the macros' internal latency, and stops on a minimum above
its maximum.

The compute clock's skew over every register, tiles included, and the six
SRAM clock pins, measured flat, is 70.8 ps early and 86.3 ps late at SS and
63.1 and 73.2 ps at FF, against a limit of 100 ps, so R10's own check
``check-clock-skew`` passes. At SS the earliest sink is the clock pin of
key SRAM 3 at 675.4 ps late, and the latest a flop of ``g_tile[1]`` at
761.8 ps. Without the SRAM clock pins the skew at SS is 70.8 ps early and
85.3 ps late, and at FF the figures are the same. The 242 registers at the
``clk`` ports lie within 12.0 ps of the mean arrival at SS (7.3 ps at FF)
against sign-off's limit of 55.6 ps, and the 58 at the ``pclk`` ports
within 2.6 ps (S37).

7.3 What the port budgets count from
------------------------------------

The SDC's port budgets (section 8) count from the register nearest the
mean clock arrival of the top's registers, not from the clock pin. The
hand-off SDC carries it as ``-reference_pin`` on every ``set_input_delay``
and ``set_output_delay``. The following table gives those registers'
arrival under the SDC's derates. Early and late are flat, from R10's own
check ``check-clock-skew``, which covers ``clk`` only, and the mean is
S37's.

=========  ==========================================================  ======  ======  ======  ======
Clock      Reference register pin                                      Corner  Early   Late    Mean
=========  ==========================================================  ======  ======  ======  ======
``clk``    ``u_stream_input.queue[3][56]_reg/CLK``                     SS      607.6   697.6   652.6
``clk``    ``u_stream_input.queue[3][56]_reg/CLK``                     FF      324.0   370.2   347.1
``pclk``   ``u_apb_registers.scale_write_reg/CLK``                     SS      \-      \-      108.8
``pclk``   ``u_apb_registers.scale_write_reg/CLK``                     FF      \-      \-      58.1
=========  ==========================================================  ======  ======  ======  ======

The SDC was resolved at SS, where sign-off takes the same registers. At FF
sign-off takes the register nearest the mean there,
``u_broadcast.key_data[196]_reg/CLK`` at 347.4 ps (S37), so with the
hand-off SDC the FF budgets of ``clk`` count from a point 0.3 ps earlier.
For ``pclk`` sign-off takes ``apb_prdata[15]_reg/CLK`` at FF, at 58.1 ps
(S37), less than 0.1 ps before the hand-off SDC's reference. The ``shift``
SDC counts the ``clk`` budgets from another register,
``key_write_data[216]_reg/CLK``, whose mean arrival at SS is 653.1 ps,
0.5 ps after that of ``func`` (S37).

7.4 What the SoC's clock tree must balance to
---------------------------------------------

The SoC's registers that drive and take the stream ports must be clocked
as if they were the block's own registers at the mean arrival. The SoC's
tree treats the block's ``clk`` pin as a sink with an insertion delay of
652.6 ps at SS and 347.1 to 347.4 ps at FF, and its APB registers treat
``pclk`` as a sink of 108.8 ps at SS and 58.1 ps at FF (section 7.3). The
block's own tiles lie later still (717.8 to 736.0 ps mean, flat, at SS),
but no port is timed against them. Then the port budgets of section 8 hold
as the SDC states them. Any skew between the SoC's registers and that
reference comes out of the budgets.

8. Port timing
==============

8.1 Budgets, driver and load
----------------------------

The following table gives the port budgets of the SDC
(constraints/match_engine.func.sdc and .shift.sdc, written out in the
hand-off SDC), each from the reference register of section 7.3. An input
may change at the port from the minimum input delay after that register's
edge to the maximum. An output is valid from the minimum output delay
after the edge, and at the latest the maximum output delay before the next
edge, which leaves the SoC that much of the cycle.

=======================================  =====  =========  ====================  =====================
Ports                                    Clock  Mode       Input delay max, min  Output delay max, min
=======================================  =====  =========  ====================  =====================
``s_axis_*``, ``m_axis_*``               clk    both       500, 0                500, 0
``apb_*``                                pclk   both       2500, 0               2500, 0
``scan_in[35:0]``, ``scan_out[35:0]``    clk    ``func``   500, 0                500, 0
``scan_in[36]``, ``scan_out[36]``        pclk   ``func``   2500, 0               2500, 0
``scan_in``, ``scan_out``                both   ``shift``  2500, 0               2500, 0
``rst_n``, ``presetn``                   \-     both       max delay 1 period    none; no hold check
=======================================  =====  =========  ====================  =====================

Every input is assumed driven by ``BUFx2_ASAP7_75t_R`` and every output
loaded with 5 fF (the SDC and signoff/match_engine.toml). The SDC derates
cells and nets by 5% either way and the SRAMs by 10%. In ``func``
``scan_en`` and ``scan_mode`` are held at 0, in ``shift`` at 1.

8.2 Liberty models
------------------

The Liberty views ``match_engine.ss.lib``, ``.ff.lib`` and ``.tt.lib``
(libraries ``match_engine_ss`` and so on, one cell ``match_engine``) model
mode ``func``, and the tile's views ``match_tile.ss.lib`` and so on model
the tile in the same way. Each setup and hold check of an input is a table
over the edge at its clock pin (0 to 200 ps) and the edge at the input (0
to 320 ps at the top, 0 to 290 ps at the tile, whose inputs carry a
max_transition of 290 ps). Each clock-to-output arc is a table over the
clock edge and the load, and beside each such arc stands an early arc,
marked ``sdf_cond : "early"`` and ``min_delay_flag : true``, which the
timer takes for hold. OpenSTA reads both arcs and takes the early one in
min analysis and the late one in max analysis. Pin capacitances are ranges,
the pins alone for the early analysis and the pins and the wire for the
late one. Each clock pin has clock tree path groups. ``VDD`` and ``VSS`` are
supply pins (``pg_pin``, with a ``voltage_map`` of 0.63 V at SS, 0.77 V at
FF and 0.70 V at TT, and 0 V on ``VSS``), and every signal pin names them as
its related power and ground pins. The views carry no derate, no
uncertainty and no driver at the clock pins, which the SoC applies itself.
Read each view with ``read_liberty`` at its own corner. There is no view of
mode ``shift``. Its timing is in the netlist, SPEF and ``shift`` SDC.

.. BEGIN GENERATED lib_port_table
.. Generated by flow/lib_port_table.py from the top's hand-off Liberty views of run R10; do not edit by hand.

The following table gives the worst port arc of each interface in the top's
Liberty views, generated from the top's hand-off Liberty views of run R10,
in ps from the clock pin's edge, with the port that has it. Setup and hold
are the largest requirement of an input over every point of its rise and
fall check tables, up to the port's own transition limit where it has one.
The latest clock-to-output delay is the largest of the late arcs and the
earliest the smallest of the early arcs, both at a 5 fF load and over every
clock edge. The tables read span clock edges of 0 to 200 ps and data edges
of 0 to 320 ps.

=========================  =========================  =====  =======  ================  =======  ===============
Interface                  Arc                        Clock  SS (ps)  SS port           FF (ps)  FF port
=========================  =========================  =====  =======  ================  =======  ===============
input stream               setup                      clk    -200.2   s_axis_tlast      -118.0   s_axis_tlast
input stream               hold                       clk    558.3    s_axis_tdata[26]  305.8    s_axis_tvalid
input stream               clock to output, latest    clk    950.8    s_axis_tready     491.1    s_axis_tready
input stream               clock to output, earliest  clk    839.9    s_axis_tready     435.0    s_axis_tready
output stream              setup                      clk    -148.7   m_axis_tready     -87.8    m_axis_tready
output stream              hold                       clk    562.3    m_axis_tready     305.1    m_axis_tready
output stream              clock to output, latest    clk    997.1    m_axis_tvalid     514.6    m_axis_tvalid
output stream              clock to output, earliest  clk    769.9    m_axis_tdata[9]   403.8    m_axis_tdata[9]
APB                        setup                      pclk   473.9    apb_paddr[5]      242.1    apb_paddr[7]
APB                        hold                       pclk   73.0     apb_pwdata[12]    52.6     apb_pwdata[3]
APB                        clock to output, latest    pclk   356.8    apb_prdata[1]     179.5    apb_prdata[1]
APB                        clock to output, earliest  pclk   230.2    apb_pslverr       118.7    apb_pslverr
scan chains 0 to 35 (clk)  setup                      clk    -120.8   scan_in[30]       -52.4    scan_in[17]
scan chains 0 to 35 (clk)  hold                       clk    587.0    scan_in[35]       313.0    scan_in[35]
scan chains 0 to 35 (clk)  clock to output, latest    clk    1259.6   scan_out[3]       699.9    scan_out[1]
scan chains 0 to 35 (clk)  clock to output, earliest  clk    836.7    scan_out[32]      432.6    scan_out[32]
scan chain 36 (pclk)       setup                      pclk   100.4    scan_in[36]       50.0     scan_in[36]
scan chain 36 (pclk)       hold                       pclk   54.8     scan_in[36]       43.9     scan_in[36]
scan chain 36 (pclk)       clock to output, latest    pclk   336.8    scan_out[36]      170.2    scan_out[36]
scan chain 36 (pclk)       clock to output, earliest  pclk   255.8    scan_out[36]      128.0    scan_out[36]
=========================  =========================  =====  =======  ================  =======  ===============

.. END GENERATED lib_port_table

The stream inputs ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast``
go to the slice registers, and ``s_axis_tvalid`` and ``s_axis_tlast`` also
reach the ``s_axis_tready`` register through a gate or two
(doc/interface.rst section 5.1). The following table gives the flat setup
slack at the ports at SS, with the tiles read as netlists and the hand-off
SDC's budgets (R10's own check ``check-flat-timing``).

================================  ========  ==================================
Ports                             Slack     Port
================================  ========  ==================================
worst input                       +41.6     ``m_axis_tready``
worst scan input                  +46.0     ``scan_in[30]``
tenth worst input path            +54.2     ``m_axis_tready``
worst output                      +33.6     ``scan_out[3]``
second worst output               +38.5     ``scan_out[1]``
================================  ========  ==================================

No ``s_axis_*`` input is among the ten worst input paths. Eight of them
run from ``m_axis_tready`` to the output data registers, and two from
``scan_in[30]`` and ``scan_in[17]`` into scan flops of ``g_tile[7]`` and
``g_tile[4]``. The worst setup path of the flat analysis lies inside
``g_tile[1]``, at +18.5 ps. The worst output starts at a flop of
``g_tile[0]`` and leaves through the tile's ``scan_out[3]``. The top's
trunk delivers up to 100.4 ps of slew at the tiles' ``clk`` pins at SS and
78.9 ps at FF (R10's own check ``check-clock-skew``). The tile views' arcs
are tables over that edge, and only their clock tree path groups assume
100 ps at SS and 75 ps at FF (section 1).

8.3 How far the Liberty can be trusted
--------------------------------------

``make check-handoff-readback`` times every port that the hand-off SDC
constrains at both levels and all three corners, once from the Liberty view
and once from the netlist, SPEF and SDC, under the SDC's driver and load,
with no derate and no uncertainty. It fails on any setup or hold check, or
any latest or earliest output, that the view gives more than 2 ps more
optimistic than the database, on a port that the database constrains and
the view does not, and on a view without its supply pins. Its self-test
shows it failing on a missing view, a misspelled pin, an earliest output
made 5 ps later, a hold made 5 ps shorter and a view without supply pins.

The following table gives R10's own check ``check-handoff-readback`` on
R10's views, as view minus database in ps, where a negative figure is
pessimistic. The worst figure of each column is shown as the least
pessimistic and the most pessimistic port.

=======  ======  ================  ===============  ===============  ===============
Level    Corner  Setup             Hold             Latest output    Earliest output
=======  ======  ================  ===============  ===============  ===============
tile     SS      0.0 to -33.0      0.0 to -28.6     -16.8 to -20.4   -31.6 to -31.7
tile     FF      0.0 to -12.7      0.0 to -13.8     -9.6 to -9.8     -10.9 to -10.9
tile     TT      0.0 to -19.4      0.0 to -19.2     -12.5 to -13.4   -18.2 to -18.2
top      SS      -1.4 to -149.3    -0.9 to -7.3     -6.5 to -18.7    -1.2 to -17.7
top      FF      -0.4 to -94.7     -0.6 to -3.2     -3.5 to -8.7     -0.4 to -6.3
top      TT      -0.7 to -112.2    -0.7 to -4.4     -4.7 to -12.3    -0.6 to -10.2
=======  ======  ================  ===============  ===============  ===============

No arc is optimistic. The latest outputs lie 3.5 to 20.4 ps after the
database, an offset that probe H02 found inside the model writer on R07's
views (runs/h02_output_arc_probe.rst). The tile's early checks and outputs
are up to 33.0 ps pessimistic at SS behind the SDC's weak driver, because
the early analysis takes only the pins on a port's net (0.81 fF on the
tile's ``clk``, against 6.81 fF with the wire). The setup of ``presetn``
and ``rst_n``, which the SDC times as a maximum delay that ignores clock
latency, is 92.8 to 149.3 ps pessimistic.

9. Resets
=========

``rst_n`` (compute) and ``presetn`` (APB) are asynchronous and active low.
Each is synchronized by two flops in its own domain and in the other, and
then used synchronously. In ``scan_mode`` the synchronizers are bypassed so
that the tester drives the resets (doc/specification.rst section 7.2). The
SDC times each from its port by one period (1,111 ps in ``func``, 10 ns in
``shift``) with no hold check.

The specification asks for no order. Either reset may be asserted and
released alone or with the other, and one reset alone never leaves a
crossing half set. Each must be held low for at least 20 ns, four ``pclk``
cycles, with both clocks running. What each reset alone does at the ports,
and what both do, is in doc/interface.rst section 6. Among it,
``apb_pready`` stays 0 until a fresh status snapshot has arrived after
``presetn`` rises, and ``s_axis_tready`` and ``m_axis_tvalid`` stay 0 after
``rst_n`` until the next START. No port accepts a transfer while the logic
behind it is in reset.

10. Scan
========

The block has full scan with the ASAP7 scan flop ``SDFHx*``, which has
only an inverted output, so each chain inverts. Every flop except the
synchronizers' first stages is on a chain, and no chain mixes clocks. The
following table gives the 37 chains as R10's own check
``check-scan-shift`` shifted them through the final netlists.

=======================  ======  ===================================  ======================
Chains                   Clock   Ports                                Flops per chain
=======================  ======  ===================================  ======================
0 to 31, tile i's 4i to  clk     ``scan_in[31:0]``,                   592, 592, 592, 593
4i + 3                           ``scan_out[31:0]``                   per tile
32 to 35, the top's      clk     ``scan_in[35:32]``,                  1,092, 1,093, 1,092,
                                 ``scan_out[35:32]``                  1,093
36, the top's APB flops  pclk    ``scan_in[36]``, ``scan_out[36]``    83
=======================  ======  ===================================  ======================

``scan_en`` shifts the chains and is also the test enable of every clock
gate (ASAP7 ``ICGx*`` behind the wrapper ``clock_gate``), so in shift every
gate is open. ``scan_mode`` selects test mode and bypasses the reset
synchronizers. Both are 0 in functional use (doc/interface.rst section 1).
Both are 1 in ``shift``, and the SDC of each mode holds them so.

Shift runs at 100 MHz. The ``shift`` SDC clocks ``clk`` and ``pclk`` at 10
ns, with the scan ports' budgets of 2.5 ns of section 8.1. Sign-off gives
setup +6,808 ps at SS and hold +19.1 ps at SS and +5.1 ps at FF in
``shift`` (S37). The longest chain takes 1,093 shift cycles, 10.93 us at
100 MHz. Sign-off's formal comparison of netlist and RTL holds ``scan_en``
and ``scan_mode`` at 0 and leaves the scan outputs out (S37). That every
chain shifts through is shown by R10's own check ``check-scan-shift``, in
a simulation of the final netlists that does not use their timing.

11. SRAMs
=========

The block uses the platform's memories: four ``fakeram7_256x256`` (256
words of 256 bits, the key buffer, two banks of two) and two
``fakeram_256x128`` (256 words of 128 bits, the state buffer), each
84 um tall (33.25 and 16.72 um wide). Their LEF and Liberty views come from
the ASAP7 platform, and they have no layout. Sign-off's DRC and LVS take
them as black boxes with their LEF pins (S37). The SoC supplies their
layout, from the memory compiler that replaces them.

Their timing views are typical only (0.7 V, 25 C) and the same at every
corner: an access time of 218 ps from ``clk`` to ``rd_out``, and setup and
hold times of 50 ps at every input, whatever the slew and load. The SDC
derates them by 10% either way (early 0.90, late 1.10), so every figure
that rests on them is an estimate: the slack of every path through them,
the block's power and its drop (S37's notes).

The following table gives the times that a memory compiler's views must
meet for the block to keep a slack of at least zero on every path through
an SRAM. They follow from the worst slack through each macro's read data
and into its inputs, measured on R10's hand-off views with the SDC's
derates by the script of ``make handoff-sram-budgets``
(flow/sram_budgets.tcl). The access time may grow by the setup slack
through the read data over 1.10, a setup or hold time by the slack into
the inputs, and the earliest access may shrink by the hold slack through
the read data over 0.90.

====================  ===============  ================  ===============  ================
Macro                 Access time,     Setup time,       Hold time,       Access time,
                      SS view          SS view           FF view          FF view
====================  ===============  ================  ===============  ================
``fakeram7_256x256``  at most 629 ps   at most 348 ps    at most 55 ps    at least 6 ps
``fakeram_256x128``   at most 808 ps   at most 694 ps    at most 59 ps    at least 13 ps
====================  ===============  ================  ===============  ================

The following table gives the worst slack behind those limits over the
instances of each macro, in ps (R10's views).

====================  =========  =================  ============  =================  ============
Macro                 Instances  Read data, setup   Inputs,       Read data, hold    Inputs, hold
                                 at SS              setup at SS   at FF              at FF
====================  =========  =================  ============  =================  ============
``fakeram7_256x256``  4          +452.5             +298.8        +190.9             +5.7
``fakeram_256x128``   2          +649.7             +644.8        +184.9             +9.0
====================  =========  =================  ============  =================  ============

The hold time is the tight one, with 5.7 ps of slack into the key SRAMs'
inputs at FF (``wd_in[203]`` of ``u_key_buffer.g_macro[1]``) and 9.0 ps
into the state SRAMs' (``wd_in[55]`` of ``u_state_buffer.g_macro[1]``).
At FF the read data keep 190.9 ps of hold slack at the key SRAMs
(``u_key_buffer.g_macro[3]``) and 184.9 ps at the state SRAMs. Over 0.90
these fall 5.9 and 12.5 ps short of the access time of 218 ps, so the
earliest access may shrink to 6 and 13 ps and no further. A view with a
longer hold time, or with access and setup times beyond the first table,
needs the block's timing repair again. Each limit holds with the other
times as today, the output slews of today's views (9 to 227 ps over 5 to
500 fF) and the ``clk`` pin's 25 fF. The views' tables reach 227 ps of
input slew, and R10's SRAM clock pins read up to 91.5 ps at SS (section
7.2). These figures move with the layout.

12. Open items and known weaknesses
===================================

No sign-off check and no own check fails on R10. The following items stay
open as weaknesses of R10:

- Retap judgement. doc/design_review.rst section 6.9 lists four faults of
  the second judgement of the repeater chains, in the tree stage and in
  ``check-review-sram`` (K30 to K33). None of them changes a verdict on
  R10, where the tree stage moves one chain once, and they stay open.
- Flat clock skew margin. The late skew at SS is 86.3 ps with the SRAM
  clock pins counted and 85.3 ps without, 13.7 ps inside the limit of
  100 ps, the smallest margin of the four skew figures that
  ``check-clock-skew`` judges (section 7.2). The latest sink is a flop of
  ``g_tile[1]``, and the SRAM clock pins come no later than 705.4 ps.
- SRAM clock pins at FF (doc/design_review.rst section 6.6, K24). The SRAM
  feeds are aimed at SS, and their LVT stages track the RVT register tree
  less well at FF. Flat on R10 the six SRAM clock pins lie 22.2 ps before
  to 7.8 ps after the late mean of the top's registers at SS, and 1.2 ps
  before to 17.3 ps after it at FF (R10's own check ``check-clock-skew``).
  Hold into the SRAM inputs is repaired at FF (section 11).
- Mutant survivors. S37 and S36 leave the eight survivors that study M01
  answered (runs/m01_mutant_survivors.rst): mutants 2, 15, 16, 98 and 101
  at the top and 90, 99 and 111 at the tile. Five stay weaknesses: the
  state buffer's macro-0 enable, three lost resets of lane valid bits, and
  the sums-out gate's stall term, which is proved equal only under the
  stall rule of doc/specification.rst section 2.4. The other three are
  proved equal at their module's outputs by M01's proofs at commit
  c5650db, and 3c1f6e4 changes none of the modules involved. No test sees
  any of the eight at the top's ports.
- Full-size frame. One full-size frame ran bit-exact on the RTL of
  3c1f6e4 with random input gaps and output back-pressure, at two seeds
  (7 and 11) and one traffic setting (run F03, runs/r09_release_run.rst
  section 4). No full-frame run is part of CI.

The following items that were open on earlier builds are met on R10:

- Retap cases. ``check-review-sram`` passes all 15 of its cases on R10's
  tree stage. The latest top register comes at 723.7 ps and the late spread
  is 115.8 ps at SS, and none of the alternative feeds that the check tries
  betters them. Key macro 0's clock pin comes 11.0 ps after its aim,
  inside the tolerance of 15 ps (doc/design_review.rst section 6.7, K29).
- Router markers after the ECO passes. Neither ECO pass of R10 leaves a
  router marker, so ``5_5_clear`` (flow/clear_markers.tcl), which routes
  again any net that the last pass leaves with one, passed the database
  through (R10). The first pass's detailed routing stopped once on a pin
  without access (DRT-1231), and flow/eco_pass.sh routed it again as it
  provides. Sign-off's routing group passes with 0 violations, and its drc
  group, which ran its deck on 212 of the die's 1,058 windows, passes with
  no judged marker (S37).
- SRAM clock feeds. Each SRAM clock pin has a clock buffer of its own
  behind repeaters, and the balance finds the pin through them. On R10's
  tree the six pins lie 0.7 to 11.0 ps after their aim, within the 15 ps
  of ``check-review-sram``, and S37 and S39 pass on this top.
- SRAM slew limit. The flow's SRAM views hold the libraries' 227 ps at
  every input, so the timer judges it there (``check-review-sram``, case
  ``sram.slew_limit_held``). R10's own check ``check-flat-slew`` reads 0 of
  1,346 SRAM input pins over it, the worst ``wd_in[129]`` of key SRAM 3 at
  140.6 ps (86.4 ps of margin).
- Static IR drop at the top. S37 reads 1.219% on ``VDD`` and 1.069% on
  ``VSS`` against the top's 2.0% (section 5.4), and sign-off's ir group
  passes.
- Flat setup. R10's own check ``check-flat-timing`` reads +18.5 ps at SS,
  inside ``g_tile[1]``, and every port keeps at least +33.6 ps (section
  8.2).
- Slew at the SRAM clock pins. The SRAM clock nets have repeaters, and the
  pins read up to 91.5 ps at SS and 85.3 ps at FF (R10's own check
  ``check-clock-skew``).
- Flat hold. Flat hold at FF keeps +1.7 ps, inside ``g_tile[4]`` at the
  scan input of ``key_data[215]_reg`` (R10's own check
  ``check-flat-timing``). Sign-off's worst hold is +5.1 ps at FF, from
  ``u_broadcast.west_data[46]_reg`` to the scan input of
  ``u_broadcast.west_data[148]_reg`` (S37).
- Slew margin at the top. The worst pin at sign-off is the tile input
  ``g_tile[3].u_tile/key_data[29]`` at 259.4 ps at SS, 30.6 ps under its
  limit of 290 ps (S37).
- Flat slew. Flat at SS no pin of the top or the tiles reads over its
  limit. The top's worst is 285.4 ps (34.6 ps of margin) and the tiles'
  276.2 ps (43.8 ps) (R10's own check ``check-flat-slew``).
- The abstract opens the monitor's keep-out (section 4), and the Liberty
  views' clock tree path groups of ``clk`` include the tiles' internal
  latency, with each minimum below its maximum (section 7.2).

R10's hand-off has the following weaknesses:

- The Liberty views' latest clock-to-output delays lie up to 20.4 ps
  after the database, an offset that probe H02 found inside the model
  writer on R07's views, and the tile's early figures are up to 33.0 ps
  pessimistic at SS (section 8.3). The views model mode ``func`` only, and
  carry none of the tile's derates, which only flat timing applies.
- The view tables interpolate between their grid points, and clock edges
  over 200 ps are extrapolated. The read-back judges the SDC's driver and
  ideal edges, not every point between them. The top's clock pins carry no
  max_transition.
- How the monitor connects through the opened keep-out is not planned
  (section 6).
- The M9 supply pins can be reached from above only (section 5.2).
- The SRAMs have no layout in the GDS and typical-only timing views (section
  11). The key SRAMs' inputs keep 5.7 ps of hold slack at FF, so a
  compiler's view with a hold time over 55 ps needs the block's repair
  again.
- The hand-off SDC was resolved at SS. At FF its ``clk`` budgets count from
  a register 0.3 ps earlier than sign-off's (section 7.3).
- By the IR-drop limits the SoC's grid has no share of the 3%. The measured
  figures leave 1.47% on ``VDD`` and 1.62% on ``VSS`` (section 5.4).

.. ===========================================================================
.. h02_output_arc_probe.rst : where the top's latest output arcs gain 18 ps
.. ===========================================================================

==============================================================
H02: probe of the top's Liberty output arcs at SS
==============================================================

1. Question
===========

The read-back of the hand-off views (``make check-handoff-readback``)
finds the top's latest clock-to-output figures at ideal edges 17.6 to
18.1 ps above the database at SS and 7.6 to 7.7 ps at FF, on R07's views
as on R02's (runs/h01_handoff_readback.rst). The probe asks whether the
offset comes from the conditions under which flow/views.tcl writes the
view or from the model writer itself.

2. Method
=========

runs/h02_output_arc_probe.tcl reads R07's routed top at SS as
flow/views.tcl does: database, cell and SRAM libraries, the tile's SS
view, the SPEF of ``5_5_clear``, the functional SDC with
``set_driving_cell`` as a no-op, and no derate. It was run on R07's build
from a clone of commit 131abaf, with OpenROAD at 4 threads, in two modes:

- ``PROBE_MODE=model`` writes the timing model with every output load set
  to 0, where the view writer keeps the SDC's 5 fF.
- ``PROBE_MODE=sweep`` reports the latest rising arrival at
  ``m_axis_tdata[0]`` with no clock uncertainty, at two loads and four
  transitions at the ``clk`` port.

3. Results
==========

The model written with every output load at 0 is identical to R07's
hand-off view ``match_engine.ss.lib`` except for the library's name. The
SDC's load therefore does not enter the view's tables, and is not counted
twice.

The following table compares the timer with the view's ``cell_rise``
table of ``m_axis_tdata[0]`` at the table's own load points.

=========  ==========================  ===========  ============
Load (fF)  Timer, clk transition (ps)  Timer (ps)   View (ps)
=========  ==========================  ===========  ============
5.76       0                           831.2        849.2
5.76       20                          838.4
5.76       40                          846.2
5.76       60                          853.0
23.04      0                           886.9        904.8
23.04      20                          894.1
23.04      40                          901.8
23.04      60                          908.7
=========  ==========================  ===========  ============

Under the writer's own conditions and an ideal edge, the view lies 18.0
and 17.9 ps above the timer at both loads, the offset the read-back finds
at SS. The timer reaches the view's figures with a transition of about
49 ps at ``clk``. The offset is thus made inside ``write_timing_model``,
not by the SDC or the session, and it behaves as though the model were
characterized behind a clock edge of about that transition. Where the
writer takes such an edge from was not found; the OpenROAD documentation
and source were not read for it.

4. What it means
================

The top's latest clock-to-output figures are about 18 ps (SS) and 8 ps
(FF) pessimistic at an ideal edge, which is on the safe side for setup at
the SoC's registers. The earliest figures are optimistic for a different,
known cause (one table per edge, from the late analysis;
doc/integration.rst section 8.3). Nothing in the flow or the views was
changed by this probe.

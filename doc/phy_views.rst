.. ============================================================================
.. phy_views.rst : element PHY data-sheet figures and views
.. ============================================================================

=================
Element PHY Views
=================

1 Macro
=======

The element-side PHY (16 lanes at 8.25 Gb/s, 64b/66b) is a black box from
the mixed-signal team. The project writes its abstract, timing and stub views
from the data-sheet figures. The script ``views/element_phy/make_views.py``
generates the LEF, the three Liberty files and the stub, and the files say so.
The views hold no function, so every timing, power and IR figure that rests
on them is an estimate until the PHY's own views replace them.


2 Data-Sheet Figures
====================

The data-sheet figures and the view that carries each are given in the
following table.

=====================================  =========================================================
Figure                                 Where it is carried
=====================================  =========================================================
outline 120 x 48 um                    LEF ``SIZE``, Liberty ``area`` (5,760)
abuts the south edge                   floorplan script of the top level
M1 to M7 blocked over it               LEF ``OBS`` on M1 to M7 over the whole outline
10 um halo free of cells and macros    floorplan script of the top level
144 data and lane-control pins, M5     LEF pins on M5 at the north face
capture on ``clk``, 90 ps setup        Liberty ``setup_rising`` arcs of ``tx_data``, ``tx_ctrl``,
                                       30 ps at the ``clk`` pin (section 2.1)
capture on ``clk``, 30 ps hold         Liberty ``hold_rising`` arcs of ``tx_data``, ``tx_ctrl``,
                                       90 ps at the ``clk`` pin (section 2.1)
60 ps clock insertion                  Liberty ``min_clock_tree_path`` and ``max_clock_tree_path``
                                       of ``clk``
supply pins on M7                      LEF ``VDD`` and ``VSS`` stripes on M7, Liberty ``pg_pin``
35 mW                                  macro power in ``signoff/aurochs_dbf.limits.toml``
``lock`` asynchronous                  Liberty ``lock`` without a timing arc, stub, bench model
=====================================  =========================================================

The Liberty files cover the corners ss (0.63 V, 100 C), tt (0.7 V, 25 C) and
ff (0.77 V, 0 C) with the same capture and insertion figures at every corner,
because the data sheet gives one figure for each. The pin capacitance (1 fF
for data, 2 fF for ``clk``) and the 320 ps maximum transition are not data-sheet
figures. They are assumptions of the views.

2.1 Capture at the Clock Pin
----------------------------

The data sheet gives the setup and hold of the PHY's capture flop, which the
PHY's own clock tree clocks 60 ps after the ``clk`` pin. The timing program
checks the arcs at the pin, so the views move both figures there by the
insertion, as shown in the following table. The arcs hold the same values in
``element_phy_ss.lib``, ``element_phy_tt.lib`` and ``element_phy_ff.lib``,
for rising and falling data alike.

=====  =======================  =========  ==================  ================
Check  Data sheet, at the flop  Insertion  At the ``clk`` pin  Liberty arc
=====  =======================  =========  ==================  ================
setup  90 ps                    -60 ps     30 ps               ``setup_rising``
hold   30 ps                    +60 ps     90 ps               ``hold_rising``
=====  =======================  =========  ==================  ================

The insertion itself is carried by the clock tree path arcs of ``clk``, and
the timing program applies it to an ideal clock alone. With the clock
propagated, as in layout after the clock tree, in sign-off and in flat
timing, the pin's arrival is that of the die's own tree and the arcs alone
hold the flop's figures. With an ideal clock the pin is placed 60 ps ahead of
the edge (a clock network delay of -60 ps at ``u_phy/clk``), so the flop is
again clocked on the edge and sees 90 ps and 30 ps.

2.2 Capture Slack under Both Readings
-------------------------------------

The data sheet can also be read with 90 ps setup and 30 ps hold at the
``clk`` pin and the 60 ps insertion as a figure for clock balancing only. The
arcs would then hold 90 ps and 30 ps. The following table gives the worst
capture slack at the PHY's data pins under both readings, from flat timing of
both levels in func mode on the release 1.1 layouts (run record "Hand-Off
Build of Release 1.1", section 7). The pin reading was timed with a copy of
the views whose setup and hold arcs were exchanged, kept outside the
repository.

==================================  =========  ========  ===========  ===========
Reading                             Setup arc  Hold arc  Setup, SS    Hold, FF
==================================  =========  ========  ===========  ===========
at the capture flop (these views)   30 ps      90 ps     +396.3 ps    +69.1 ps
at the ``clk`` pin                  90 ps      30 ps     +336.3 ps    +129.1 ps
==================================  =========  ========  ===========  ===========

Both readings meet at both corners. The worst paths are the same in both
(from ``u_output_pack.tx_ctrl[0]`` at SS and ``u_output_pack.tx_ctrl[14]`` at
FF), and each slack moves by exactly 60 ps, because the arcs are scalar. The
PHY's own views can show which reading applies.


3 Views
=======

The views are listed in the following table.

=================================  ============================================================
File                               Content
=================================  ============================================================
``element_phy.lef``                ``CLASS BLOCK`` abstract with pins, supply stripes and blockage
``element_phy_ss.lib``             timing at the slow corner
``element_phy_tt.lib``             timing at the typical corner
``element_phy_ff.lib``             timing at the fast corner
``element_phy_stub.v``             port-only black box for synthesis and lint
PHY model in ``tb/``               behavioural model for the testbench
=================================  ============================================================

The signal pins lie on the north face, lane by lane from west to east, with
the eight ``tx_data`` bits of a lane followed by its ``tx_ctrl`` bit. ``clk`` and
``lock`` lie between lanes 7 and 8, so the clock pin is at the centre of the
face. Each rail has six stripes on M7, 20 um apart, which run north to south
over the full height, so the top grid's via arrays land all over the
footprint.

The behavioural model in ``tb/`` captures ``tx_data`` and ``tx_ctrl`` at every
rising ``clk`` edge and models no timing. Its ``lock`` output follows a level
that the testbench sets, which the bench procedure raises 100 cycles after
reset, asynchronously to the die.

.. ============================================================================
.. rect_layout.rst : first layouts of the derivative aurochs_dbf_rect
.. ============================================================================

Derivative Layout Runs
======================

Development runs of ``aurochs_dbf_rect``, the derivative of revision 0x02 in a
rectangular outline (design specification, derivative floorplan as planned
in the implementation plan's section on the derivative). All were made with
``make top-gds DIE=aurochs_dbf_rect THREADS=8`` in one development build on
commits of 2026-12-22, with the slice of release 1.3 rebuilt from its sources
in the same build. These are not release figures: release 1.5's clean
``make signoff --record`` and its release runs have not been made.

1 The Released Die Stays
------------------------

The stage scripts are now shared by both dies and driven by each die's
settings. A clean build folder made from commit a6f8424 (before the pipeline
net names changed, which touch only the derivative) gave the GDS of release
1.4 byte for byte::

    ab66ad5a86455b5b...  dbf_slice/6_final.gds
    3e2a471a1cd74ff8...  aurochs_dbf/6_final.gds
    87660da801e428c6...  eco1/layout/aurochs_dbf/6_final.gds

2 Run 1: Straight Routes over the South Pair
--------------------------------------------

Outline 312.66 x 392.85 um (122,828 um²), channels 11.868 um (vertical) and
11.85 um (horizontal) after the slices snapped to the placement grid, M7 kept
off the slices. Placement: 8,840 cells, 84.4% utilization with the macros,
7.7% of the free area. After the clock tree, setup +10.5 ps and hold +10.0
ps by the flow's timing. Global route stopped with GRT-0116: 1,321 tracks of
overflow, all on five nets (three inputs of ``u_output_pack.data_q[91..93]``
and two far-pair scan nets), each drawn straight over ``u_slice0`` or
``u_slice1`` from a repair buffer at an end of the horizontal channel to a
cell at the same end of the band. The router's maze keeps near a net's
bounding box, and the only way round runs 150 um away, through the vertical
channel.

Fix: ``flow/top_channels.tcl`` splits every signal net with pins north and
south of the south slice row, outside the vertical channel, with a buffer
where the channels meet, before the placement stage's repair and again before
global route; the keepout obstructions are also set before the placement
stage's congestion route.

3 Run 2: Routed
---------------

The pass split the same five nets at placement and none at global route.

=========  ========  ========  ========  ========  ======
Stage      Setup SS  Hold SS   Hold FF   Overflow  DRC
=========  ========  ========  ========  ========  ======
placed     -267.1    -30.9     n.a.      n.a.      n.a.
clock      +14.6     +20.5     +10.0     n.a.      n.a.
global     +53.5     +32.8     +9.8      1         n.a.
routed     +110.9    +28.7     +10.8     n.a.      0
final      +110.8    +28.7     +10.8     n.a.      0
=========  ========  ========  ========  ========  ======

Slacks in ps, by the flow's own timing. The placed setup miss is the far
pair's ``scan_in`` ports before repair. The final top has 11,752 cells
(1,723 um²). Chains 4 to 7 end on the top pipeline flops ``scan_pipe_4`` to
``scan_pipe_7`` beside the far pair's pins; chains 8 and 9 hold 1,128 flops
each and chain 10 197.

.. image:: images/aurochs_dbf_rect_place.png
   :width: 320
   :alt: Placed derivative

.. image:: images/aurochs_dbf_rect_route.png
   :width: 320
   :alt: Routed derivative: no top wire over a slice

The routed picture shows the top's wires in the band and the two channels
only.

4 Sign-Off
----------

The first ``signoff run signoff/aurochs_dbf_rect.toml`` on run 2 failed every
check that reads the final netlist: the pipeline flop ``scan_pipe_4`` and its
output net had the same name. The nets were renamed (commit f0b0061) and the
layout made again with the same figures.

After the rename, ``signoff run signoff/aurochs_dbf_rect.toml -j 8 --record``
on the same development build (2026-12-22, 1,089 s for the first run, the
second about 25 minutes) passed; its figures stand in ``runs/signoff.csv``::

    PASS lock 3 of 3; placement 4 of 4; size 2 of 2; structure 7 of 7; design 14 of 14
    PASS equiv 6 of 6; parasitics 3 of 3; electrical 13 of 13; slack 36 of 36; corners 11 of 11
    PASS crossings 7 of 7; grid 7 of 7; rtl 6 of 6; clocks 16 of 16; bench 16 of 16
    PASS power 4 of 4; routing 6 of 6; coverage 3 of 3; gatesim 24 of 24; lvs 7 of 7
    PASS ir 2 of 2; mutants 2 of 2; drc 3 of 3; goals 2 of 2; faults 1 of 1 (the L die's bump list)
    figures: synth_cells=6037 die_area_um2=1.2283e+05 cell_area_um2=1723 power_mw=337.55
             setup_slack_ns=0.10787 hold_slack_ns=0.010764
    SIGNOFF PASS aurochs_dbf_rect: 30 passed; not applicable: frozen, antenna, rebuilt, record

The same build's slice run gave SIGNOFF PASS dbf_slice (29 passed). Not yet
run on the derivative: the project's own checks (flat timing and PHY lead,
channels, output latency, SLVT share, PHY drop, the die's scan shift, the
gate-level reset run, SRAM clocks, spares, floorplan), which do not yet take a
die other than eco1's; the idle run; the release runs; the hand-off.

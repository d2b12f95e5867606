.. ============================================================================
.. integration.rst : datasheet for chip integration of Aurochs-DBF
.. ============================================================================

==================================
Aurochs-DBF Integration Datasheet
==================================

1 Die
=====

Aurochs-DBF is the transmit beamformer die of the payload processor. One die
forms the signals of 32 array elements, so four dies serve the payload's
128-element array. Each die takes the carrier stream from the feeder-side link
and an AHB-Lite configuration bus, and drives its elements through the
element-side PHY that sits inside it.

The die is handed over as one hard block, ``aurochs_dbf``. It holds four
copies of the hardened partition ``dbf_slice`` (``u_slice0`` to ``u_slice3``,
eight elements each) and the PHY black box ``element_phy`` (``u_phy``). The
design values below follow the outline derived at RTL freeze (Aurochs-DBF
Design Specification, section 10.2). Measured figures come from the
sign-off run of release 1.4 (commit 0987a02, run record "Release 1.4
Sign-Off Run") and from the layouts that it built, unless a figure names
another run. Release 1.4 hands off revision 0x02 of the die (section 1.3),
whose figures equal those of release 1.3 except where a table says so.

1.1 Outline
-----------

The outline is an L: a bounding box of 471.69 x 311.04 um from which a notch
of 150.39 x 124.47 um is cut at the northeast corner for the feeder-link and
housekeeping block. The slice is a square of 150.39 um and the channels
between slices are 10.26 um. The notch height is 40% of the die height
(124.42 um) rounded up to the 0.27 um rows. The L covers 127,995 um². The
following table gives the vertices, counter-clockwise from the origin, in um.

=====  ========  ========
Point  x         y
=====  ========  ========
1      0.00      0.00
2      471.69    0.00
3      471.69    186.57
4      321.30    186.57
5      321.30    311.04
6      0.00      311.04
=====  ========  ========

Signals route on M1 to M7 at the top and M1 to M6 inside a slice. M8 and M9
carry only the power mesh.

1.2 Blocks
----------

The slices sit in a grid of three columns and two rows at a pitch of
160.65 um. The following table gives the lower-left corner of each block's
footprint in um.

===================  ========  ========  ===========  ==================================
Block                x         y         Orientation  Size (um)
===================  ========  ========  ===========  ==================================
``u_slice0``         0.00      0.00      MX           150.39 x 150.39
``u_slice1``         321.30    0.00      R180         150.39 x 150.39
``u_slice2``         160.65    160.65    R0           150.39 x 150.39
``u_slice3``         0.00      160.65    R0           150.39 x 150.39
``u_phy``            175.845   0.00      R0           120.00 x 48.00, 10 um halo
corner-turn banks    155.52    66.10     MY and R0    eight of 16.72 x 42.0 in one row
===================  ========  ========  ===========  ==================================

The PHY abuts the south edge in the centre column. The top's output
registers lie in a row just north of its halo. The strip between ``u_slice1``
and the notch (36.18 um high) holds the carrier input, the two slot maps, the
AHB-Lite slave and the crossing.

1.3 Revisions
-------------

Two revisions of the die exist, and ``ID.REVISION`` (``ID[15:8]``) tells them
apart. Revision 0x02 is made from revision 0x01 by the metal-only change
eco1, which joins spare cells of the top level by metal and via layers alone.
Its base layers, slices, pins, outline and clock tree are those of revision
0x01. The revisions are given in the following table.

========  =======  ==========  =================================================
Revision  Release  ID, TAPS 3  Change
========  =======  ==========  =================================================
0x01      1.3      0xDBF00103  first die
0x02      1.4      0xDBF00203  ``FLAGS.SWITCHED`` (``FLAGS[3]``), metal only
========  =======  ==========  =================================================

Software reads ``ID`` first. ``FLAGS.SWITCHED`` is set in the cycle in which
``STATUS.PENDING`` clears, and a write of 1 to ``FLAGS[3]`` clears it. In
revision 0x01 the bit reads 0 and a write to it has no effect, so software
for both revisions polls ``STATUS.PENDING`` there. The register map is given
in the interface specification, section 7.


2 Pins
======

The die has 189 signal pins, and VDD and VSS reach it through the bumps
(section 3). The signal pins sit on three faces at a pitch of 1.104 um,
centred on routing tracks, as given in the following table. Pins on the
notch faces start 2 um from the notch's inner corner and stand 0.144 um back
from the notch.

=========================================  =====  ====  ==============================================================
Face                                       Layer  Pins  Pins in order
=========================================  =====  ====  ==============================================================
notch south face (y = 186.57), W to E      M5     82    ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``
                                                        of chains 2 to 5 and 8 to 10, ``cin_*`` in name order
notch west face (x = 321.30), S to N       M4     99    ``hclk``, ``hresetn``, ``ahb_*`` in name order
west edge (x = 0), S to N                  M4     8     ``scan_in`` and ``scan_out`` of chains 0, 1, 6 and 7, centred
                                                        in the channel between ``u_slice0`` and ``u_slice3``
=========================================  =====  ====  ==============================================================

The PHY's lanes leave through the PHY's own bumps and are not pins of the
die. The die's constraints assume the budgets outside it that are given in
the following table. Delays count from the mean clock arrival at the die's
port registers, and every input is driven by ``BUFx2_ASAP7_75t_R``.

==================  =======  =====================  ====================  =====
Interface           Clock    Input delay            Output delay          Load
==================  =======  =====================  ====================  =====
carrier stream      clk      0 to 400 ps            0 to 400 ps           5 fF
AHB-Lite            hclk     0 to 1600 ps           0 to 1600 ps          10 fF
scan chains 0 to 9  clk      0 to 400 ps            0 to 400 ps           5 fF
scan chain 10       hclk     0 to 400 ps            0 to 400 ps           5 fF
resets              none     at most 1000 ps
``scan_en``         clk      0 to 400 ps in shift
==================  =======  =====================  ====================  =====


3 Power
=======

The die draws both rails from bumps on an M8 and M9 mesh. M8 carries power
only, in 0.96 um straps at a 4 um pitch. M9 straps are 1.60 um wide at a
20 um pitch, lined up over the PHY's supply pins. Via stacks reach the
slices' M6 supply pins and the PHY's M7 pins. The bumps are 16 um pads,
placed as follows.

* Over the PHY, one bump of each rail over every supply pin of its own rail,
  six for each rail at a 20 um pitch, VDD at 31 um and VSS at 17 um above
  the die edge. M8 and M9 over the PHY belong to its rails.
* Over the input strip under the notch, one row of each rail with a bump on
  every M9 strap, VDD above the strip's middle and VSS below it.
* Elsewhere, a 40 um lattice for each rail, the VSS lattice offset from the
  VDD one.

The die has 76 VDD and 77 VSS
bumps. The grid stage writes the bump sites, and sign-off reads the same
list (``signoff/aurochs_dbf.sources.toml``). The static drop of 3% per rail
of the nominal 0.7 V supply is shared between the levels, because their
drops add (design specification, section 11). It is judged at the power of
full traffic. The following table gives the shares and the drop measured in
the sign-off run of release 1.3.

===================  =====  ========  ==================================================
Part                 Share  Drop      Measured
===================  =====  ========  ==================================================
inside a slice       1.0%   6.3 mV    0.65% VDD, 0.57% VSS
top grid             2.0%   12.6 mV   1.57% VDD, 1.57% VSS
total per rail       3.0%   18.9 mV
at the PHY's pins    1.5%   9.45 mV   0.64% VDD, 0.76% VSS
===================  =====  ========  ==================================================

At the idle point (configuration active, output live, no carrier samples)
the drop is 0.65% and 0.56% inside a slice, 1.23% and 1.55% on the top grid
and 0.64% and 0.76% at the PHY's pins (run record "Release 1.3 Sign-Off
Run", section 6).

The PHY draws 35 mW / 0.7 V = 50 mA from each rail over 5,760 um², about
four times the density of the rest of the die, so it has a supply of its
own. Each of its bump sites carries about 8.3 mA through a path of at most
1.26 ohm, with 44 cuts on V8 and on V7. The analysis assumes the
macro power in the following table.

=================  =======  ============================
Macro              Count    Power assumed
=================  =======  ============================
SRAM macro         42       1.5 mW each, 63 mW in all
element PHY        1        35 mW
=================  =======  ============================


4 Clocks and Resets
===================

The clocks are given in the following table. ``clk`` and ``hclk`` are
asynchronous to each other, and every crossing between them is bounded to
one ``clk`` period of data path delay.

========  ========  ========  =================================  =================================
Clock     func      shift     Uncertainty in func (setup, hold)  Clocks
========  ========  ========  =================================  =================================
``clk``   1.0 GHz   100 MHz   30 ps, 8 ps                        both levels' datapath, the PHY
``hclk``  250 MHz   100 MHz   120 ps, 8 ps                       AHB-Lite slave, its crossing side
========  ========  ========  =================================  =================================

The top's ``clk`` tree (``BUFx12f_ASAP7_75t_L``, 25 ps skew bound) ends at
the top's registers, its clock gates and the ``clk`` pins of the four
slices, and each top SRAM gets a clock buffer of its own from a leaf that no
gate lies ahead of. Both levels gate register clocks with the kit's
integrated clock gate (``ICGx1_ASAP7_75t_R``): 17 gates in each slice over
1,434 of its 7,908 registers and 47 at the top over 2,048 of its 2,597
(design specification, section 8). ``scan_en`` holds every gate open. Each
slice's own tree lies inside its timing views. ``clk`` reaches the slice
pins at 165.5 to 173.3 ps late at SS and 89.9 to 93.7 ps early at FF, as
``make clock-report`` gave them for the layouts of release 1.3 (run record
"Release 1.3 Sign-Off Run", section 6).

The PHY's ``clk`` pin is fed from the ``clk`` port by a chain of four
buffers of its own, ahead of the tree's root and kept out of repair, so that
it leads the registers that drive ``tx_data`` and ``tx_ctrl``. The PHY adds
60 ps of insertion at every corner while the tree shrinks at FF, so the lead
must be at least 60 ps at FF (design specification, section 12.2). It is
206.6 ps at SS and 137.3 ps at FF in flat timing of the layouts of
release 1.3.

Each reset is active low, asserted asynchronously and sampled as data by a
two-flop synchronizer in its own domain, so its clock must run while it is
held. The other domain samples the synchronized reset through a synchronizer
of its own. Both clocks must therefore run, and each reset must be held for
at least four ``hclk`` cycles (16 ns). The resets may be released in either
order. Outside a reset ``hclk`` may stop. An access in flight completes when
it runs again. The following table gives what each reset alone does.

===========  ===============================================================================
Reset        Effect
===========  ===============================================================================
``rst_n``    Clears the datapath, the broadcast counter, the corner-turn pointers, PENDING,
             FLAGS and COUNTS, sets every set select at both levels to set 0 and mutes the
             output. ``cin_ready`` is low during the reset, and the input then discards beats
             up to and including the first with ``cin_last``. SRAM contents are kept.
             ``clk`` domain addresses answer ERROR until the ``hclk`` side sees the release,
             and are served from the sixth rising ``hclk`` edge after ``rst_n`` rises.
``hresetn``  Returns SCRATCH to 0 and abandons the access in flight without a response.
             ``ahb_hreadyout`` is low during the reset. The ``clk`` domain keeps streaming
             with its current sets, and PENDING, FLAGS and COUNTS keep their values.
===========  ===============================================================================

A domain leaves reset after the second rising edge of its clock at which its
reset is sampled high. After ``rst_n`` the feeder sends one beat with
``cin_last`` first, and software loads the complete shadow set before the
first switch-over (section 7). The interface specification, section 8, gives
the outcome of each reset at the ports.


5 Element PHY Interface
=======================

The PHY sends 16 lanes at 8.25 Gb/s with 64b/66b coding. Its views are
written by the project from the data-sheet figures in the following table
(Element PHY Views, section 2).

=================================  =========================================================
Figure                             Value
=================================  =========================================================
outline                            120 x 48 um, on the south edge, 10 um halo
blockage                           M1 to M7 over the whole outline
signal pins                        144 data and lane-control pins, ``clk`` and ``lock``, M5,
                                   north face
supply pins                        six stripes of each rail on M7, 20 um apart
capture                            rising ``clk``, 90 ps setup and 30 ps hold at the capture
                                   flop, 30 ps and 90 ps at the ``clk`` pin
clock insertion                    60 ps at every corner
power                              35 mW
``lock``                           asynchronous output, synchronized into STATUS.LOCK
corners                            ss 0.63 V 100 C, tt 0.7 V 25 C, ff 0.77 V 0 C
=================================  =========================================================

The pin capacitance (1 fF for data, 2 fF for ``clk``) and the 320 ps maximum
transition are assumptions of the views, not data-sheet figures.

5.1 Output Word
---------------

Slice ``i`` fills ``tx_data[32i+31:32i]`` with {Q[15:0], I[15:0]}. Lane ``l``
carries ``tx_data[8l+7:8l]`` and ``tx_ctrl[l]``, so lanes ``4i`` to ``4i+3``
carry I[7:0], I[15:8], Q[7:0] and Q[15:8] of slice ``i``. An output frame is
512 words. In word ``t`` of a frame, slice ``i`` sends element
``8i + 2 (t div 128) + (t mod 2)`` at time sample ``(t mod 128) div 2``, so
each element receives its 64 samples of a frame in one burst of 128 words,
alternating with its pair partner. The element side buffers one frame to
space them evenly.

The link payload is exactly 128 bits a cycle, so ``tx_ctrl`` is never set
while samples flow. The following table gives ``tx_ctrl`` and ``tx_data``.

=========================================  =============  ====================
Condition                                  ``tx_ctrl``    ``tx_data``
=========================================  =============  ====================
live                                       16'h0000       samples
muted, first word of an output frame       16'hFFFF       {16{8'h78}}
muted, every other word                    16'h0000       0
=========================================  =============  ====================

5.2 Latency and Timing
----------------------

Every slice output passes the slice's output register and the top's stages 1
and 2, and the PHY captures at the next edge, so the path from every slice to
the PHY is three cycles (limit 4). The first word of frame 0 of a block that
is broadcast from the boundary after edge ``B`` is captured at edge
``B + 674`` (``BOUNDARY_TO_PHY_CYCLES``). The following table gives the PHY
interface timing from flat timing of both levels (``make check-flat-timing``)
on the layouts of release 1.3.

===========================================  ==============  ==============================================
Figure                                       Limit           Measured
===========================================  ==============  ==============================================
stages from each slice output to the PHY     at most 4       3, all four slices
setup at the PHY pins, SS                    0 ps or more    +375.0 ps
hold at the PHY pins, FF                     0 ps or more    +95.8 ps
PHY clock lead, FF                           at least 60 ps  137.3 ps
===========================================  ==============  ==============================================

The setup and hold rows read the data sheet's 90 ps and 30 ps at the PHY's
capture flop, 60 ps behind the ``clk`` pin, as the views do (Element PHY
Views, section 2.1). Read at the pin instead, with the insertion for clock
balancing only, both slacks move by 60 ps. The following table gives both
readings, from flat timing on the release 1.3 layouts (run record "Release
1.3 Sign-Off Run"); the second row is the first less 60 ps for setup and
plus 60 ps for hold.

=================================  ===========  ===========
Reading of the data sheet          Setup, SS    Hold, FF
=================================  ===========  ===========
at the capture flop (the views)    +375.0 ps    +95.8 ps
at the ``clk`` pin                 +315.0 ps    +155.8 ps
=================================  ===========  ===========


6 Modes and Test
================

The die has two modes. In ``func`` ``scan_en`` is low and the clocks run at
their functional rates. In ``shift`` ``scan_en`` is high, both clocks run at
100 MHz and ``scan_en`` holds every clock gate open. Shift mode leaves every
register undefined, so both resets are applied before functional operation.
It can also write the SRAMs, whose write enables come from scan flops, so the
slot maps, weights and coefficients are loaded again after it.
The scan flops have no asynchronous reset, and no chain mixes clock domains.
The chains are stitched by location after the first global placement and are
non-inverting. The following table gives them.

=======  ============================  =======  ================================================================
Chain    Flops                         Clock    Length
=======  ============================  =======  ================================================================
0, 1     ``u_slice0`` chains 0 and 1   clk      3,984 each, with the 60 spare flops
2, 3     ``u_slice1`` chains 0 and 1   clk      as chains 0 and 1
4, 5     ``u_slice2`` chains 0 and 1   clk      as chains 0 and 1
6, 7     ``u_slice3`` chains 0 and 1   clk      as chains 0 and 1
8, 9     top level, ``clk`` domain     clk      1,214 each, with the 24 spare flops
10       top level, ``hclk`` domain    hclk     197, with the 4 spare flops
=======  ============================  =======  ================================================================

Chains 0 to 7 run from the die ports straight into the slices, with no top
flop on them. The lengths are read from the chain lists that the stitch
writes (``3_2_scan_chains.txt`` of each level). In revision 0x02 two of the
top's ``clk`` spare flops hold FLAGS.SWITCHED and its clear pulse, in their
places on the chain, so every length is that of revision 0x01.

In ``shift`` the tester drives both clocks in phase, and ``scan_en`` falls
for each capture cycle and rises again for the next shift. It changes 0 to
400 ps after the mean ``clk`` arrival at the die's registers, like the chain
ends, and one enable serves both clock domains. Sign-off times its
transitions in ``shift`` into every scan flop and clock gate of each level,
the slice's with its 750 ps port budget, and ``make check-flat-scan-enable``
times them flat from the die's port to every SE pin of both levels. In
``func`` it is held low. The layout flow times it as a ``clk`` input at the
functional period, repairs its hold and drops its setup check, because its
tree spans the die and needs more than the 1 ns cycle.


7 Switch-Over Sequence
======================

Weights, coefficients and slot maps each exist as an active and a shadow set.
A switch-over makes the shadow sets active on the same output frame at all 32
elements. Software runs it as follows.

1. Read STATUS and wait until PENDING is 0. While it is set, window writes
   and a second request answer ERROR.
2. Write the complete shadow set: every ``SLOTMAP`` record (0x0200 to
   0x03FC), every ``WEIGHT`` of each slice (0x2000 (i+1) to + 0x0FFC) and every
   coefficient, per slice (``COEF``) or to all four at once (``COEF_ALL``,
   0xB000 to 0xB7FC). After any ``rst_n`` set 1 is the shadow, and it must be
   loaded complete again.
3. Write CTRL.SWITCH = 1. PENDING is set and the carrier input flips its set
   at the next block start.
4. Keep the carrier stream running. PENDING clears when the new set reaches
   the output of all four slices. STATUS.SET shows the input's set, and
   STATUS.LIVE rises when the first switched frame after a reset reaches the
   output. In revision 0x02, FLAGS.SWITCHED is set in the same cycle and
   stays set until a write of 0x8 to FLAGS clears it, so a completed
   switch-over is seen even when PENDING is not read in time.

If the feeder starts no block, PENDING stays set. A window read is exact only
when PENDING is 0. The register map and the window layouts are given in the
interface specification, section 7.


8 Estimates and Deviations
==========================

The following figures and views are not final.

* SRAM timing. The fakeram macros have typical views only, so they carry a
  10% derate at every corner at both levels and in the flat timing. Every
  slack on a path through an SRAM is an estimate.
* PHY views. The abstract, timing and power views come from the data-sheet
  figures and hold no function. Timing, power and drop figures that rest on
  them are estimates until the PHY's own views replace them.
* Register-file abstract. The kit's ``fakeregfile_128x64`` LEF puts its
  0.096 um M4 supply bars 24 nm from its signal pins, closer than the 0.072 um
  wide-metal spacing. The flow and sign-off read a copy whose bars start
  0.144 um from the pin edge (``flow/trim_supply_bars.py``, ``make
  macro-views``), which leaves the via overhang and the wide-metal spacing
  rounded up to the M4 pitch, and every bar is still crossed by an M5 strap
  (run record "Slice Second Pass and Whole Sign-Off"). The slices were routed
  against that copy, so a real register file with bars closer to its pins
  needs the routing at its pins checked again.
* Empty cells. The SRAM macros and the PHY have no layout, so their cells
  are empty in both GDS files, and LVS on ASAP7 traces metal and pins only.
* DRC windows. Sign-off runs the DRC deck on a fifth of the 10 um windows, as
  the sign-off tool chooses for dies of this size: 308 of 1,536 at the top
  and 52 of 256 in the slice in the sign-off run of release 1.3 (run record
  "Release 1.3 Sign-Off Run"). The windows drawn were not checked to include
  the slot-map and PHY areas.
* Power. Sign-off estimates power at TT from the simulated activity of 16
  frames of full traffic, the operating point, with the macro figures of
  section 3: 64.0 mW a slice and 337.5 mW for the die with the four slices
  and the PHY (run record "Release 1.3 Sign-Off Run"). At the idle point,
  configuration active and output live with no carrier samples, the figures
  are 50.0 mW and 280.3 mW (run record "Release 1.3 Sign-Off Run", section
  6). The die counts each slice copy with the slice's
  figure at the same point. No figure was measured on silicon.
* Parasitics. ASAP7 has one set of extraction rules, so the SS, TT and FF
  parasitics come from one extraction and the corners differ by their Liberty
  alone.
* Notch. The notch is 124.47 um high, 0.05 um more than the design
  specification's 124.42 um, because the rows are 0.27 um.


9 Hand-Off Views
================

``make handoff`` collects the views of the die that is handed off in
``build/handoff``. From release 1.4 that die is revision 0x02, the top of
eco1 routed on the final top of release 1.3 (section 1.3), so every die file
comes from eco1's folder and the slice files from the release's layout,
which eco1 leaves as it is. Before it collects, it checks that eco1 started
from the base's final DEF, that its slice views are the base's, and that the
base's layouts and eco1's DEF are the files that their sign-off runs judged.
``HANDOFF_ECO=`` hands off the base die instead, after confirming that both
layouts are up to date. The collection stops, naming the file, when a view is
missing or empty. The following table lists the files.

=================================  ===================================================================
File                               Content
=================================  ===================================================================
``aurochs_dbf.gds``                die layout with the four slice layouts merged in, as sign-off reads it
``aurochs_dbf.v``                  die gate netlist, slices and PHY as instances
``aurochs_dbf_{ss,tt,ff}.spef``    die parasitics, one extraction
``aurochs_dbf.{func,shift}.sdc``   die constraints by mode, standalone, flat or with the slice views
``dbf_slice.gds``                  slice layout
``dbf_slice.v``                    slice gate netlist
``dbf_slice_{ss,tt,ff}.spef``      slice parasitics, one extraction
``dbf_slice.{func,shift}.sdc``     slice constraints by mode, standalone
``dbf_slice.lef``                  slice abstract
``dbf_slice_{ss,tt,ff}.lib``       slice timing views, func mode, one corner a session
``dbf_slice_port_budget.txt``      share of the cycle at every slice port
``element_phy.lef``                PHY abstract
``element_phy_{ss,tt,ff}.lib``     PHY timing views
``element_phy_stub.v``             PHY port stub
``flat_timing_ss.rpt``             both levels flat with the PHY, setup at SS
``flat_timing_ff.rpt``             both levels flat with the PHY, hold at FF
``spare_report.rst``               spare cells of both levels by cluster, used and free (section 9.2)
``mask_list.txt``                  every GDS layer of the die against the base's, with the changed ones
``base_sha256.txt``                sha256 of the base's final layouts, with the base release's commit
``README.txt``                     the notes of this section for the integrator
``MANIFEST``                       size and sha256 of every file, and the commit
=================================  ===================================================================

The collection makes the following checks on the way.

* The slow and fast SPEF of each level must be identical, so the three
  corner files of a level are one extraction.
* The flat timing reports must be newer than every netlist and SPEF of both
  levels. They come from ``make check-flat-timing``, which ``make signoff``
  runs, in func mode.
* Each SDC is written from the level's constraints of its mode with every
  port delay counted from a fixed reference pin. The flow's constraints find
  that pin through the sign-off installation's clock-arrival procedures,
  which choose the register nearest the mean clock arrival at every corner.
  The writer runs them once on the signed-off layout (the slice alone, the
  die flat with its slices) and writes the chosen pin into the file, so no
  SDC of the folder sources anything, and the collection stops, naming the
  file, if one does. The die's files also carry the slice SRAM derates of
  flat timing and count ``clk`` as section 9.1 describes.
* A flat timing session that reads only the folder's netlists, SPEF,
  Liberty and die func-mode SDC, with the kit's cell and SRAM libraries, must
  give every figure of the flat timing summary within 1 ps: worst setup at
  SS, worst hold at FF, the slice edge, the broadcast, PHY capture, the die's
  ports and the PHY clock lead (``make handoff-replay``, one session a
  corner).
* A session of the die with each slice as its Liberty view, in the timer that
  sign-off runs, must give the func-mode slack of the top's sign-off report
  within 1 ps at SS, TT and FF: worst setup and hold at the registers and
  macro pins, and at the output ports (``make handoff-replay-top``). It reads
  the folder's netlist, Liberty views and die SDC, with sign-off's own
  parasitics and reference pins in place of the folder's. A second session a
  corner reads the folder alone, must read the SDC as written, and prints
  its figures beside sign-off's. They differ, because the folder's SPEF is
  the layout's own extraction rather than sign-off's, and because the die
  counts its ``clk`` ports from the mean arrival of all its registers and
  sign-off from that of the top's registers alone, which came about 28 ps
  later at SS in release 1.1. In release 1.3 the second session's figures
  lay up to 65.4 ps from sign-off's (output setup at SS; run record
  "Release 1.3 Sign-Off Run", section 6). The report is read from eco1's
  sign-off run, ``build/signoff/aurochs_dbf_eco1``, and
  ``TOP_SIGNOFF=FOLDER`` names another sign-off run of the same layout.
* The mask list compares the die's GDS with the base's, layer by layer and
  cell by cell. Only metal and via layers may differ, and no cell may be
  added, removed or moved (``make check-mask-list``).
* The PHY views are written again from the data-sheet table of the PHY
  views document and must match the views that both layouts used.
* The port budgets are read from the slice's constraints (1000 ps period,
  750 ps port delay) and the shares of the design specification, section
  12.1 (250 ps inside the slice, 600 ps at the top, 150 ps kept between the
  levels), which must add up. Every signal pin of the slice abstract gets a
  row, except ``clk`` and ``scan_en``.

``make handoff-collect BUILD=FOLDER`` runs the collection alone on the build
in ``FOLDER``, and ``HANDOFF=FOLDER`` moves the output.

9.1 Die Constraints
-------------------

The die's port budgets count from the register nearest the mean ``clk``
arrival of all the die's registers, the slices' included, as flat timing
finds it. In release 1.3 that register lies inside ``u_slice3`` (it was inside
``u_slice2`` in release 1.2), so a session that reads the slices as their
Liberty views has no such pin. The die's SDC therefore counts
the ``clk`` port delays from the last top-level pin on the register's clock
path (``clkbuf_leaf_1_clk/A`` in the layout of release 1.3), and adds the
rest of that path as a figure for each corner. The hand-off step finds the
pin anew for each layout. A session that holds the register itself, flat
with the slices' netlists, counts from the register instead, with no added
figure. The session names its corner in the Tcl variable
``aurochs_dbf_corner`` (``ss``, ``tt`` or ``ff``) before it reads the file,
which stops with an error otherwise. The following table gives the figures of
release 1.3, from ``make handoff`` on the build of its sign-off run (run
record "Release 1.3 Sign-Off Run", section 6).

======  ==========  ==========
Corner  Early       Late
======  ==========  ==========
ss      208.501 ps  243.985 ps
tt      157.232 ps  182.901 ps
ff      128.202 ps  148.196 ps
======  ==========  ==========

An input delay adds the late figure to its ``-max`` value and the early one
to its ``-min`` value. An output delay subtracts the early figure from
``-max`` and the late one from ``-min``, because an output is captured on the
early edge for setup and on the late one for hold. The pin's arrival does not
depend on how the slices are read, so both kinds of session count the ports
from the same time. In a session with the slices' Liberty views the clock
reconvergence credit of a path launched inside the reference register's
slice stops at the pin, not at the register, so such a path reads up to
the credit below the tree's common part pessimistic there. A flat session
takes the register itself, because in release 1.2's layout the worst output
path, ``scan_out[5]``, starts in ``u_slice2``, the reference register's
slice, and counting it from the pin read 12.2 ps less setup slack at SS
than flat timing (run record "Release 1.2 Sign-Off Run", section 3). ``hclk`` counts
from a top-level register in both kinds of session.

9.2 Spare Cells
---------------

From release 1.3 both levels hold clusters of spare cells in their base
layers, for later metal-only changes. The plan of each level
(``flow/settings/dbf_slice.spares`` and ``aurochs_dbf.spares``) sets the mix
of every cluster and the registers that it lies beside. Each spare gate has
every input on a tie cell of its own cluster and its output open. The spare
flops (``SDFHx1``) have D on the cluster's low tie, are clocked by ``clk``
(``hclk`` in the die's cluster ``ahb``) outside every clock gate, and sit in
the scan chains of their clock, whose lengths in section 6 count them. The
spares are fixed in place
and named ``spare_CLUSTER_KIND_N``, their tie nets ``spare_CLUSTER_tielo``
and ``spare_CLUSTER_tiehi``.

The spare report, ``doc/spare_report.rst``, lists each cluster of each
level's final database: its box, tie nets, flop clock and mix, with the
totals and their share of the level's placed cells. ``make spare-report``
writes it from the build. ``make handoff`` writes it anew into the folder as
``spare_report.rst`` from the layouts that it hands off, and says so when the
committed file differs. ``make check-spares`` checks every spare of both
plans in the final netlist, DEF and GDS.

A metal-only fix takes spares by a change list of cuts and joins on named
spare pins and nets. ``make metal-eco LEVEL=LEVEL ECO_CHANGES=FILE`` makes
them on a scratch copy of the level's signed-off database with incremental
routing alone, fails if any cell moves, changes or appears, reads every
connection back, and writes the database, netlist, parasitics and GDS of the
change. Sign-off then holds the base layers against the released DEF with
its frozen check (``tests/eco/LEVEL.eco.toml``). The function-neutral trial
of release 1.3 is in run record "Release 1.3 Sign-Off Run", section 5.


10 Runs
=======

One clean ``make signoff`` of commit 69dd65e built both levels of this
outline from their sources, with their spare cells, signed each off whole
and ran the project's checks (run record "Release 1.3 Sign-Off Run"). It
gave SIGNOFF PASS at both levels, and every project check passed, among
them flat timing of both levels (setup +26.3 ps at SS, hold +10.5 ps at
FF), the scan shift through all eleven chains of the die with the spare
flops in them, the spare check and the check that no SRAM clock pin lies
behind a clock gate. ``signoff run --release`` passed at both levels on the
same build. The slice is signed off with its own testbench at its ports,
which caught 26 of 30 drawn mutants and 17 of 20 in control logic.

Release 1.2 (commit 578752e, run record "Release 1.2 Sign-Off Run") built
the same outline and RTL without the spare cells; it too gave SIGNOFF PASS
at both levels.

Release 1.1 (commit 9957db1, run record "Release 1.1 Sign-Off Run") built
the same outline without the clock gating and took its power from the
workload runs; it too gave SIGNOFF PASS at both levels.

The closing run of release 1.0 (commit eca6cf5, run record "Closing Sign-Off
Run") built the same layouts and gave SIGNOFF OPEN at both levels, because
the die's testbench, which then tested the slice as ``u_slice0``, caught 25
of the 30 mutants of the slice's draw.

The transitions of ``scan_en`` were first timed, at both levels and flat, in
a clean sign-off run of commit 44416ab on the layouts of release 1.4, which
gave SIGNOFF PASS for the slice, the base top and eco1 (run record "Scan
Enable Sign-Off Run").

The following were not run on either outline: flat timing in shift mode
beyond the paths from ``scan_en``, gate simulation with delays (sign-off's
and the project's gate simulations run without them), DRC over the whole
die, and any analysis with the PHY's or the SRAMs' own views.

.. ============================================================================
.. outline_freeze.rst : both levels on the outline of RTL freeze
.. ============================================================================

Both Levels on the Outline of RTL Freeze
========================================

The slice and the top were laid out again on the outline that the
specification derives at RTL freeze (section 10.2): a slice of 150.39 um
(core 148.23 um) and an L of 471.69 x 311.04 um with a 150.39 x 124.47 um
notch. The notch is 0.4 of the die height rounded up to the 0.27 um rows.
Every macro and pin was placed again by the floorplan scripts, which take
their positions from the slice side, the channel and the notch. The RTL is
the frozen one and the synthesized netlists did not change. All runs used
eight threads.

1 Slice
-------

The placed slice came out at 52.2% (band 49.7% to 54%) with setup +13.7 ps
at placement, and global route showed setup +23.5 ps::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    M6              346102         45628           13.18%             1 /  0 /  1

One M6 edge is one track over the derated capacity and still has free
tracks, so detailed routing was started. It finished with no router markers,
and the ECO stage's two rounds took hold at FF from +1.5 ps to +10.8 ps. The
routed slice holds 52.8% of its core (band 52% to 54%). The whole flow, from
floorplan to GDS, took about four minutes.

2 Top
-----

The first top placement put two buffers of the PHY clock chain inside
``u_slice1``, because the chain's points were fixed numbers that belonged to
the old channel east of the centre column. The chain now takes its x from the
notch, 2 um inside the channel's east edge, and its first point from the
notch's inner corner. That run was stopped in detailed routing. The second
one routed with setup +216.9 ps and hold +8.9 ps and no router markers.

Flat timing of that layout missed hold at FF::

    CHECK flat_timing FAIL -7.1 0 (setup ss 31.4 ps, hold ff -7.1 ps, PHY hold ff 69.3 ps, PHY lead ff 113.6 ps)

    Startpoint: cin_valid (input port clocked by clk)
    Endpoint: u_carrier_in.port_valid$_SDFF_PP0_
     178.8  178.8   clock network delay (propagated)
      ...
             -7.1   slack (VIOLATED)

The same path in the top's own report has +9.0 ps. The input delay counts
from the mean clock arrival at the registers. Alone, the top counts only its
own registers, and the reference lies at 194.9 ps at FF. Flat, the 31,000
registers of the four slices are counted too, and the reference lies at
178.8 ps, 16.1 ps earlier, while the capturing register is clocked at the
same 225.9 ps. That offset sets the flat hold of every input timed by
``clk``. The budget stays at 0 ps from the die's mean arrival. The fix is in
the input path: the flow's constraints repair the carrier inputs for hold
against a reference 25 ps earlier, which covers the offset with 9 ps to
spare. The next run moved the miss to ``scan_in[8]`` (+1.7 ps), the other
input port timed by ``clk`` that reaches a top register, and the last run
applied the same reference to the scan inputs of the ``clk`` chains::

    CHECK flat_timing PASS 9.6 0 (setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 69.1 ps, PHY lead ff 113.9 ps)

The worst flat hold is now +9.6 ps on ``u_ahb_slave.launch_addr[5]`` from
``ahb_haddr[7]`` (``hclk``, whose registers are all in the top), and the worst
``clk`` endpoint is +10.2 ps. That run also found that ``make top-gds`` left the
netlist and parasitics beside the top's DEF from an earlier build, so flat
timing had read old files; the target now depends on all of them.

The macro placer snaps the slice origins to its grid: ``u_slice0`` and
``u_slice1`` stand 0.018 um above the die edge, ``u_slice2`` at (160.656,
160.608) um and ``u_slice1`` at x = 321.282 um. The channels therefore
measure 10.20 to 10.27 um (``make check-channels``) against the 10.26 um of
the specification, all under the 12 um limit.

3 Before and After
------------------

The following table compares the final flow figures of the 151.74 um layouts
(slice route 2 and top route 5) with those of this outline. Slack is at SS for
setup and at FF for hold, as the flow reports it. Die area is the slice square
and the top's bounding box. Flat hold is one figure for both levels together.

=================  ===============  ===============  ===============  ===============
Figure             Slice, 151.74    Slice, 150.39    Top, 151.74      Top, 150.39
=================  ===============  ===============  ===============  ===============
setup WNS          +22.6 ps         +31.4 ps         +225.3 ps        +205.2 ps
setup TNS          0                0                0                0
hold WNS           +11.0 ps         +10.8 ps         +10.0 ps         +9.6 ps
global-route       0                1 track on one   0                0
overflow                            M6 edge
router markers     0                0                0                0
sign-off DRC       0                0                0                0
utilization        51.8%            52.8%            n.a.             n.a.
cell area          5,276.5 um²      5,289.8 um²      1,573.1 um²      1,596.1 um²
die area           23,025 um²       22,617 um²       149,259 um²      146,714 um²
flat hold at FF    +2.5 ps          +9.6 ps          +2.5 ps          +9.6 ps
=================  ===============  ===============  ===============  ===============

Sign-off DRC of the 150.39 um layouts comes from the closing sign-off run
(``closure.rst``), which rebuilt them from a clean clone with the same
figures; the other sign-off figures of these layouts are there too.

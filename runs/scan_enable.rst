.. ============================================================================
.. scan_enable.rst : sign-off of the scan enable's transitions
.. ============================================================================

Scan Enable Sign-Off Run
========================

Up to release 1.4 the shift-mode constraints of both levels held ``scan_en``
at 1 by case analysis, and the functional ones hold it at 0, so no sign-off
mode timed a path that starts at ``scan_en``. The layout flow times it as a
``clk`` input at the 1 ns period, repairs its hold and drops its setup check,
and its constraints gave as the reason that sign-off judged the setup in the
shift mode, which was not so. The enable tree, from the die's port to about
34,600 SE pins of scan flops and clock gates in both levels, was bounded by
no check at sign-off.

1 Change
--------

The shift mode of both levels now leaves ``scan_en`` free and times it as a
``clk`` input with the level's port budget: 0 to 400 ps at the die, like the
chain ends, and 0 to 750 ps at the slice. Its rise and fall are then timed at
100 MHz into every scan flop and clock gate, setup at SS and hold at FF. The
tester drives both clocks in phase and one enable serves both domains, so the
``hclk`` registers see it as a path between the two clocks. A first trial
that gave it an ``hclk`` reference as well failed hold by 113.1 ps in the
``clk`` domain, because ``hclk``'s mean arrival at FF lies 190 ps ahead of
``clk``'s, which no single enable can meet against both. The flow
constraints keep their exception, and its reason now says what sign-off does.

``make check-flat-scan-enable`` times the same mode flat, with each slice's
netlist and SPEF under its instance, and requires every SE pin of both levels
to end a timed path from the die's port at both corners. The budgets of the
two levels meet at the slice pin, and only the flat check times the whole
path to the far slice flops.

With ``scan_en`` free, the structural crossing search of the shift mode takes
it as 0 and reaches the first flop of each reset synchronizer from ``rst_n``
and ``hresetn``. The first sign-off of the top failed on it (crossings,
``unlisted/shift``), because the reset crossing was listed for the functional
mode alone. It is now listed for both modes.

2 Runs
------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` was run on a clean clone of
commit 44416ab with an empty build folder (4,707 s, eight threads for
layout). The layouts are those of release 1.4 byte for byte, because the flow
constraints changed in comments alone::

    ab66ad5a8645...  dbf_slice/6_final.gds
    3e2a471a1cd7...  aurochs_dbf/6_final.gds
    87660da801e4...  eco1/layout/aurochs_dbf/6_final.gds
    94bb0ab3ccb0...  aurochs_dbf_rect/6_final.gds

The layout pictures of release 1.4 and of the derivative in ``runs/images``
show these layouts.

Every configuration is signed off, and every project check passed on eco1's
die::

    SIGNOFF PASS dbf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS aurochs_dbf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    SIGNOFF PASS aurochs_dbf_eco1: 30 passed; not applicable: lock, antenna, rebuilt, record
    SIGNOFF PASS aurochs_dbf_rect: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
    CHECK flat_timing PASS 10.5 0 (setup ss 26.3 ps, hold ff 10.5 ps, PHY hold ff 95.8 ps, PHY lead ff 137.3 ps)
    CHECK flat_scan_enable PASS 33.2 0 (setup ss 6839.7 ps, hold ff 33.2 ps, 34612 of 34612 SE pins reached)

The other project checks gave the figures of release 1.4 (run record
"Release 1.4 Sign-Off Run", section 1). The clone had no locked limits
beside it, so the lock check had nothing to compare there. The same ``make
signoff``, started on the development build at commit 014ed79, compared them
and passed the lock check at every level. Its base top failed only the
crossings of section 1, which commit 44416ab mends and which the sign-off of
eco1 and of the derivative in that run already read. Its figures equal the
clone's in ``runs/signoff.csv``. A clean clone of commit 44416ab passed all
eleven CI steps in 15 min 53 s beside that run, with an empty ``HOME``
(runs/ci.rst).

3 Figures
---------

The slack of the paths from ``scan_en`` in the shift mode is given in the
following table. The sign-off figures are the worst over the level's own SE
pins, from each run's timing reports. The flat figures come from ``make
check-flat-scan-enable``, which ``make checks`` runs on eco1's die. The base
die and the derivative were timed the same way by hand, on the development
build, whose layouts are the same.
Before this change none of these paths was timed.

=================================  ===========  ===========  ========
Level and check                    Setup at SS  Hold at FF   SE pins
=================================  ===========  ===========  ========
``dbf_slice`` sign-off             +7,658.2 ps  +29.2 ps     own
``aurochs_dbf`` sign-off           +8,186.6 ps  +40.8 ps     own
``aurochs_dbf_eco1`` sign-off      +8,184.4 ps  +41.1 ps     own
``aurochs_dbf_rect`` sign-off      +8,101.7 ps  +29.6 ps     own
flat, eco1's die                   +6,839.7 ps  +33.2 ps     34,612
flat, base die                     +6,841.4 ps  +32.7 ps     34,612
flat, derivative                   +6,747.3 ps  +25.2 ps     34,440
=================================  ===========  ===========  ========

The tree is slow but meets the 10 ns cycle by a wide margin. The worst flat
path reaches a flop of ``u_ifft`` in ``u_slice1`` through 14 buffers at the
top and 17 inside the slice, 2.6 ns from the port at SS. The flow keeps the
hold check of this net against the same budget and repairs it. The functional figures of every level are those of release 1.4, and
the shift mode's worst setup at the top stays on the 1 ns bound of the
reset synchronizer's crossing (+734.5 ps at SS).

4 Failure Cases
---------------

The sign-off of the slice and of the base top each carry a fault
(``tests/faults/late_scan_enable_*.patch``) that delays ``scan_en`` to 9.9 ns after the clock edge, and sign-off must
then fail setup in the shift mode at SS. Both were caught in the run::

    late_scan_enable_slice caught by slack:setup/shift/SS: -1.4918 ns (at least 0), scan_en to u_ifft.u_bf6.line[36][3]$_DFF_P_/SE; 7985 of 24367 endpoints miss
    late_scan_enable_top caught by slack:setup/shift/SS: -1.3134 ns (at least 0), scan_en to u_ahb_slave.ahb_hrdata[27]$_DFFE_PP_/SE; 2672 of 8977 endpoints miss

``tests/scripts/flat_scan_enable_fails.sh`` runs the flat check on the same
late enable and on one held by case analysis. It needs routed views, so it
ran on the development build and is not part of CI::

    flat_scan_enable_fails: rejected, CHECK flat_scan_enable FAIL -2660.3 0 (setup ss -2660.3 ps, hold ff 33.2 ps, 34612 of 34612 SE pins reached)
    flat_scan_enable_fails: rejected, CHECK flat_scan_enable FAIL - 0 (setup ss - ps, hold ff - ps, 0 of 34612 SE pins reached)

5 Not Run
---------

Flat timing of the whole shift mode beyond the paths from ``scan_en`` was not
run. The slice's timing views describe the functional mode, so the top's
sign-off times no path from ``scan_en`` into a slice. The slice's part is
timed by the slice's own sign-off, and the whole path by the flat check. No
release was made from this run.

.. ============================================================================
.. closure.rst : closing sign-off run on the outline of RTL freeze
.. ============================================================================

Closing Sign-Off Run
====================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` was run on a clean clone of
commit eca6cf5, with an empty build folder, so that both levels were
synthesized, laid out, signed off whole and checked by the project's own
scripts in one run (98 minutes, eight threads for layout). Its
figures stand in ``runs/signoff.csv``. An earlier clean run of commit
dd9bb2f, before the third attempt's bench changes, built the same layouts
with the same figures and found the last miss (section 5).

1 Verdicts
----------

Neither level is signed off. The slice passes every check but the mutant
bar, and the top every check but the one that needs a passing slice::

    SIGNOFF OPEN dbf_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN aurochs_dbf (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 1980 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent, 1 set aside)
    OPEN  levels       0 of 1 items passed, 0 s
            fail dbf_slice: build/signoff/dbf_slice/report.json says OPEN

The five surviving mutants of the slice's draw are listed in
``signoff/pending`` with the three attempts at better tests
(tb/README.rst, section 5.2). The following table gives the main figures of
the run against the specification's targets.

=================================  ====================  ===============================
Figure                             Limit                 Measured
=================================  ====================  ===============================
slice setup at SS, hold at FF      0 ps or more          +31.5 ps, +8.7 ps
top setup at SS, hold at FF        0 ps or more          +212.3 ps, +10.0 ps
slice die area                     at most 22,620 um²    22,617 um²
top die area (bounding box)        at most 146,750 um²   146,714 um²
static drop, slice (VDD, VSS)      1%                    0.72%, 0.59%
static drop, top (VDD, VSS)        2%                    1.29%, 1.57%
power at TT, workload              no limit              52.7 mW a slice, 293.4 mW all
coverage, slice (lines, branches)  90%                   100%, 98.5%
coverage, top (lines, branches)    90%                   99.2%, 98.0%
mutants, slice (all, control)      26 of 30, 14 of 20    25 of 30, 14 of 20
mutants, top (all, control)        26 of 30, 14 of 20    29 of 30, 18 of 20
DRC, LVS, router markers           none                  none at either level
=================================  ====================  ===============================

2 Size Ceiling
--------------

The two rows ``limits_cells_top`` and ``limits_cells_slice`` had listed the
locked cell limits (24,000 and 60,000) as twice the specification's
estimates. They are the specification's size ceiling, which synthesis
settings alone can move by half, and the specification now states it beside
the estimates (section 1). The rows were removed. The size check passes at
both levels::

    PASS  size         2 of 2 items passed, 46 s
            cells: 29259 cells (at most 90000), buffers and ties aside; 60000 planned
    PASS  size         2 of 2 items passed, 53 s
            cells: 6662 cells (at most 36000), buffers and ties aside; 24000 planned

3 Scan Chains of the Die
------------------------

The scan shift simulation had covered the slice's two chains only. It now
also shifts a random pattern through all eleven chains of the assembled die
(``make check-scan-shift-die``), on the stitched top netlist with four
stitched slices, each chain on its own clock, with lengths read from both
chain lists. Its failure test shortens a chain list, swaps two chains'
clocks and cuts one link in a netlist, and each is rejected::

    CHECK scan_shift_die PASS 0 0 (chain 0: 3886 flops on clk, 0 wrong, 0 unknown; ... chain 8: 1201 flops on clk, ...; chain 10: 193 flops on hclk, 0 wrong, 0 unknown; 256 bits each, 4142 clk and 449 hclk edges)
    scan_shift_die_fails: short rejected, CHECK scan_shift_die FAIL 108 0 (... chain 10: 192 flops on hclk, 107 wrong, 1 unknown; ...)
    scan_shift_die_fails: wrong_clock rejected, CHECK scan_shift_die FAIL 298 0 (... chain 9: 1201 flops on hclk, 130 wrong, ...)
    scan_shift_die_fails: cut rejected, CHECK scan_shift_die FAIL 149 0 (... chain 10: 193 flops on hclk, 149 wrong, 0 unknown; ...)

4 Flat Hold at the Carrier Inputs
---------------------------------

Flat hold at FF was +2.5 ps on the carrier input ports on the first
layouts and -7.1 ps on the first layout of this outline. The cause, the fix
in the input path and the figures are in ``outline_freeze.rst``. Flat hold
is now +9.6 ps, on an AHB-Lite input, and the carrier inputs have +10.2 ps
or more.

5 Record Check of the Earlier Run
---------------------------------

The run of commit dd9bb2f was made without ``--record``, and its top
failed only the record check, because the new layout's setup slack differs
from the figure of the first layouts by more than 20 ps::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.21234, recorded as 0.23872 (within 0.02)

The closing run was made with ``--record``, which writes the figures of
this outline.

6 Project Checks
----------------

Every project script passed in the same run (``make checks``)::

    CHECK flat_timing PASS 9.6 0 (setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 69.1 ps, PHY lead ff 113.9 ps)
    CHECK slvt_share PASS 0.0% 35% (highest at dbf_slice)
    CHECK utilization PASS 52.2% 49.7-54% (dbf_slice build/dbf_slice/3_3_place.def)
    CHECK utilization PASS 52.8% 52-54% (dbf_slice build/dbf_slice/6_final.def)
    CHECK channels PASS 10.27um 12um (6 channels)
    CHECK output_latency PASS 3cycles 4cycles (slice register to PHY capture, equal for every slice)
    CHECK reset_sim PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK reset_sim_gates PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK scan_shift PASS 0 0 (chain 0: 3886 flops, 0 wrong, 0 unknown; chain 1: 3885 flops, 0 wrong, 0 unknown; 256 bits each)
    CHECK scan_shift_die PASS 0 0 (chain 0: 3886 flops on clk, 0 wrong, 0 unknown; ... chain 10: 193 flops on hclk, 0 wrong, 0 unknown; 256 bits each, 4142 clk and 449 hclk edges)
    CHECK phy_ir PASS 0.76% 1.5% (u_phy VSS at 0.7 V)
    CHECK slice_invariants PASS 0 0 (11 runs, no checker report)

7 Rebuild of Release 1.0
------------------------

A clean clone of the tag ``v1.0`` (commit 6038966) was built with ``make
signoff SIGNOFF_ARGS="-j 8"`` and then ``make handoff``, with an empty build
folder (99 minutes and 7 s). It gave the same verdicts, with the record
check now passing against ``runs/signoff.csv``, and every project check
passed with the same figures::

    SIGNOFF OPEN dbf_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN aurochs_dbf (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
    handoff: 29 files and MANIFEST in build/handoff

Every figure of the two reports equals that of the closing run, and the 29
hand-off files have the same size and sha256 as those built from eca6cf5.

8 Not Checked
-------------

Sign-off's DRC ran on 52 of the slice's 256 windows and 308 of the top's 1,536, as the command draws them, and took the
PHY and the SRAMs as their LEF pins. Its RTL match rests on random cycles for
1,157 of the slice's 24,171 compare points, as its note says. Power is taken from the workload run without cell delays. The
SRAM timing views are typical only. The four-state runs of the testbench
need ``+fill_weights``, and the ``switch`` run fails there with mismatches
from block 4 on; it passes in two-state simulation, which sign-off uses.

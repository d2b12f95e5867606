.. ============================================================================
.. design_review.rst : findings of the plan reviews
.. ============================================================================

====================
Design Review Record
====================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding below was fixed in the plan, or kept with a written reason,
and no requirement was eased. Rows R1 to R13 come from the first review and
rows S1 to S4 from a second review of the corrected plan. Rows P1 to P5
come from the review of the plan for power at the operating point and clock
gating of release 1.2, rows E1 to E5 from the review of the spare-cell
plan of release 1.3 and its proof by a metal-only change, and rows F1 to F5
from the review of the plan for eco1, the metal-only functional change of
release 1.4. Bench runs are selected with ``+test=NAME``.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The first frame of a new set reaches a slice while the MAC and the
       filter still work on the frame before it. Flipping sets on arrival gave
       elements 4 to 7 of that frame the new weights or coefficients, and
       opened a macro that the MAC was still reading to a ``cfg_`` write.
     - high
     - The set travels as a tag with the data, stored with each slot-buffer
       half and carried through the IFFT. The shadow of each memory is the set
       that its own reader is not using.
     - bench run ``switch``, single-port wrapper assertions
   * - R2
     - The 16 lanes carry exactly 128 bits a cycle, so a frame marker on
       ``tx_ctrl`` while samples flow costs sample bits (123.05 MS/s instead of
       125 on some element).
     - high
     - ``tx_ctrl`` is zero whenever samples flow. The alignment pattern is sent
       only while muted, and frames start on 64b/66b block boundaries.
     - ``tx_ctrl`` check in every bench run, ``element_msps`` of bench run
       ``workload``
   * - R3
     - One-slot carriers on both layers need 128 placements, but a slot map
       of 64 words indexed by carrier named only 64 carriers.
     - medium
     - Each 28-bit word holds two 12-bit records, addressed by
       ``cin_carrier[6:1]`` and selected by bit 0.
     - bench run ``carriers128``
   * - R4
     - Pair-interleaved processing sends the 64 samples of an element's frame
       within 128 cycles instead of evenly spaced.
     - medium
     - Kept. Even spacing needs about 500 more IFFT delay words or a 16 kbit
       buffer, which the memory list does not have. The order is specified
       exactly in the interface specification.
     - every bench run, which reorders the PHY words by that order against the
       model
   * - R5
     - Power-up SRAM content of the filter history reached the first live
       frames, which no model can predict, so gate simulation from random
       starts failed.
     - high
     - The MAC output is zero while muted, and the history is read as zero in
       the first frame after reset (as revised by S2).
     - gate simulation from random and all-ones starts, four-state reset
       simulation
   * - R6
     - A second switch request while one was pending flipped the slot map
       back at the next block, so a half-written shadow went live 16 frames
       later without a request.
     - medium
     - A request while pending answers ERROR. Pending clears only when no flip
       is outstanding at the input or in any slice.
     - bench run ``double``
   * - R7
     - A short ``hresetn`` released the crossing before the ``cfg_`` return came
       back, and every later read returned the data of the access before it.
     - medium
     - The synchronized ``hresetn`` aborts the configuration unit, which
       discards the return. Every access carries a sequence bit.
     - bench run ``rst_hclk``
   * - R8
     - Completion was decided when ``cin_last`` arrived, while the last write
       was still a cycle or two from the bank, so one single-port bank got a
       broadcast read and a write in one cycle.
     - medium
     - A block is complete when its ``cin_last`` beat leaves the write stage.
       The boundary rule is fixed by ``CIN_COMPLETE_CYCLES``.
     - bench run ``last_edge``, single-port wrapper assertions
   * - R9
     - The PHY's 35 mW over 120 x 48 um is about four times the density of
       the die, and on a 50 um bump mesh the drop at its pins came out near 5%
       to 10%.
     - high
     - The PHY has its own supply, with bumps of both rails over it at 25 um
       pitch or closer, M8 and M9 over it given to its rails, and via arrays
       onto its M7 pins.
     - top-level IR check with the bumps as sources, PHY pin drop script
   * - R10
     - Mirroring swaps east and west or north and south but never turns an
       east edge south, so the ports of two slices met in one 10 um channel.
     - medium
     - All slice pins lie near one corner on two edges, and the slices are
       placed at R0, MX and R180 so that the corner faces the centre column.
     - floorplan check script (pin sides, orientations), global-route overflow
       of the top level
   * - R11
     - Half a cycle on each side of the slice boundary plus uncertainty, setup
       and OCV missed flat timing by about 90 ps on a 300 um path.
     - medium
     - The cycle is shared as 250 ps inside the slice, 600 ps at the top and
       150 ps kept between the levels.
     - flat timing run across both levels
   * - R12
     - Tree delays halve at the fast corner while the PHY's 60 ps insertion
       does not, so an advance of 60 ps built at the slow corner left about
       -33 ps of hold on all 144 pins at the fast corner.
     - medium
     - The PHY clock advance is at least 60 ps at the fast corner.
     - flat timing at both corners with the PHY views
   * - R13
     - Scan, SRAM hold buffers and repair take a slice sized at 53% from
       synthesis to 57% to 61%, and the 450 x 300 um box had no room to grow.
     - medium
     - The slice side comes from the cell area after scan with an allowance
       for growth, and the die and notch are derived from the slice side.
     - utilization script on the placed and the routed slice
   * - S1
     - A dropped ``cin_last`` beat never completed its block, so the half was
       never marked full and the first switch-over could wait for ever.
     - high
     - The block completes when its ``cin_last`` beat leaves the write stage,
       written or dropped. Until the first switch-over the active slot map
       holds power-up content, so every carrier is treated as invalid.
     - bench run ``malformed``
   * - S2
     - Reading the history as zero for ``TAPS``-1 frames after the unmuting
       flip threw away valid samples of the first live frames.
     - medium
     - The history is read as zero only in the first frame after reset. The
       MAC output is zero while muted, which keeps the history clean, and
       nothing is zeroed at unmute.
     - the model's expected frames in every bench run, gate simulation from
       random starts
   * - S3
     - After a ``clk`` reset it was undefined which of the retained sets the
       next switch-over would make active.
     - medium
     - ``rst_n`` sets every set select at both levels to set 0, and software
       reloads the complete shadow set.
     - bench run ``rst_clk``
   * - S4
     - After a ``clk`` reset in the middle of a block, the rest of the block
       could be taken as a whole block.
     - medium
     - After every ``clk`` reset RESYNC discards beats up to and including the
       first ``cin_last``. The feeder starts a new block after its own reset,
       and a single ``cin_last`` beat is the shortest resynchronization.
     - bench run ``rst_clk``
   * - P1
     - With no carriers at all no block starts, so the switch-over stays
       pending and the configuration never becomes active. At the top each
       slice copy counts with its own sign-off run's power, so an idle die
       would carry four slices at full-traffic power.
     - medium
     - The idle point is live output over blocks that carry only dropped
       beats, run in a configuration of its own, in which each slice copy
       counts at the slice's idle power. The die's bench lists eleven of its
       twelve runs, so the die's idle run is a power workload with plusargs.
     - the idle runs of both levels (``signoff/dbf_slice_idle.toml``,
       ``signoff/aurochs_dbf_idle.toml``), runs/power12.rst
   * - P2
     - While muted every filter output is zero, so skipping every access whose
       word nothing uses would drop the history reads and write-backs, and
       the first live frames after a reset would meet stale history.
     - high
     - The history is read and rewritten in every frame, muted or not.
     - slice bench run ``reset`` and die bench run ``rst_clk``, first two live
       frames after a reset
   * - P3
     - At idle the IFFT delay lines, the MAC and the filter reload zeros in
       every cycle, which a rule based on values would count as holding and
       ask to gate with no enable to gate on.
     - medium
     - A group holds its value only in the cycles in which its load condition
       is false.
     - the gating plan (specification, section 8)
   * - P4
     - The clock tree script fed each SRAM from the nearest buffer that drives
       register clock pins. Once gates sit beside their registers, such a
       buffer can be behind a gate, and the SRAM would miss its accesses
       while that enable is low.
     - high
     - SRAM clock pins stay on the ungated tree: the tree scripts take a leaf
       only where it is reached from the clock port without a gate.
     - ``make check-sram-clocks``, seen to fail on a gated SRAM clock
       (``tests/scripts/sram_clocks_fails.sh``)
   * - P5
     - The drop budget read as a share of the slow corner's 0.63 V.
     - not taken
     - The budget is a share of the nominal 0.7 V supply, at which sign-off
       reports the drop, and the slow corner's 10% supply reduction lies
       outside it. The specification, section 11, now states it so.
     - sign-off ``ir`` at both levels, ``make check-phy-ir``
   * - E1
     - The stitch takes every scan flop into a chain, so a spare scan flop
       whose scan input and enable were tied would fail the spare check or
       hold the rest of its chain constant in shift. One stitched in later by
       metal would flip the chain's polarity at ``scan_out`` and change its
       length against the stitch's record.
     - high
     - Spare flops are stitched into their clock's chains from the start,
       with the scan enable on ``scan_en`` and only the data input tied
       (specification, section 10.3.3).
     - ``make check-spares``, ``make check-scan-shift`` and
       ``make check-scan-shift-die`` with the spares in the chains' lengths
   * - E2
     - With the spares' outputs still unloaded, an ECO stage that makes no
       connection passes frozen, equivalence, routing, DRC, LVS and timing.
     - high
     - The stage reads every connection of its change list back from the
       routed database and fails unless each is made and routed.
     - the read-back check of the metal-only ECO stage, seen to fail
       (``tests/scripts/metal_eco_fails.sh``)
   * - E3
     - An incremental route also moves neighbouring wires and clock trunks,
       so a claim that only the touched nets change would be false, and moved
       trunks shift the slice's hold and the flat figures.
     - medium
     - The stage reports the rerouted nets against the touched ones, and the
       scratch layout's timing and the flat timing are judged again. The
       frozen start is the signed-off final DEF.
     - the scratch proof's sign-off run and ``make check-flat-timing``
       (run record "Release 1.3 Sign-Off Run")
   * - E4
     - A pending row gives SIGNOFF OPEN, which blocks a release, while spares
       need no sign-off entry.
     - medium
     - A tripped item means that the spares were built wrong, and the build is
       mended. A genuine structure item would take an allow entry with its
       reason.
     - SIGNOFF PASS and release PASS of both levels (run record "Release
       1.3 Sign-Off Run")
   * - E5
     - The routed slice holds 53.3% and its band ends at 54%, so 2% of its
       placed cells sized for register fixes, about 143 um², would not fit
       with the new clock sinks and repair.
     - medium
     - The slice takes about 1% of its placed cells (under 80 um²) and the
       top 1% to 2% (specification, section 10.3.1).
     - ``make check-utilization-placed`` and ``make check-utilization-routed``
   * - F1
     - The change list joins a pin only to a net that exists, and every
       spare gate's output is open, so the stage would stop with "no net" on
       the first gate that drives another pin. The function-neutral proof of
       release 1.3 never needed a new net.
     - high
     - The change list takes 'net NAME' lines, which the stage creates
       before the joins and reads back with one driver and a load, counted
       with the other lines. The stage is a script of the ECO
       (``eco/metal_eco.tcl``), not of the frozen base.
     - the stage's read-back on eco1 (78 of 78 lines, 10 nets created) and
       ``make test-metal-eco``, which rejects a missing net line, a net line
       that names a base net and an undriven new net
   * - F2
     - The die's scan shift and the gate-level reset simulation read the
       synthesized and stitched netlists, which for eco1 are the base's, and
       the patched synthesis holds neither spares nor scan. Both would then
       pass without eco1's connections or fail on a missing file.
     - medium
     - Both read the ECO's final netlist with the base's chain list, and
       each is seen to fail on an ECO netlist with a spoilt join.
     - ``make check-scan-shift-die`` and ``make check-reset-sim-gates`` on
       the ECO's die, and their failure cases in ``make test-checks``
   * - F3
     - The bench compares ID with the package constant that the RTL patch
       edits, so a wrong revision byte passes the bench, gate simulation and
       equivalence alike, and the bench's failure on the base comes from
       SWITCHED alone.
     - medium
     - The patched bench compares ID with a typed value (0xDBF00203 at
       ``TAPS`` 3).
     - the patched bench on the base RTL and the base's final netlist, where
       it fails at the ID and SWITCHED checks, and on the ECO, where it
       passes (run record "Release 1.4 Sign-Off Run")
   * - F4
     - The stage reroutes each touched net whole, and eco1 touches wide nets
       (a reset leaf, a write-data bit, the PENDING clear term), so
       neighbours and clock trunks can move. A bound on rerouted nets taken
       from the change list then fails, and a moved trunk can use up the
       top's 10.1 ps of hold at FF.
     - medium
     - The change joins nets of small fanout (9 at most), the stage names
       every moved neighbour and gives the worst setup and hold through each
       changed or moved net, and the bound comes from a trial of eco1's own
       list: 26 nets rerouted, no neighbour.
     - the stage's net and slack reports, the ``nets_rerouted`` goal of
       eco1's sign-off and its full timing
   * - F5
     - The hand-off would take the top's parasitics and SDC reference pins
       from the base folder and judge the top's replay against the base's
       sign-off run, so the replay would fail or pass on the wrong die.
     - medium
     - Every top view comes from the ECO's folder, and the top's replay is
       judged against eco1's sign-off run.
     - ``make handoff`` on the release build

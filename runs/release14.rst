.. ============================================================================
.. release14.rst : sign-off run of release 1.4, eco1
.. ============================================================================

Release 1.4 Sign-Off Run
========================

Release 1.4 hands off revision 0x02 of the die. It is made from the die of
release 1.3 by eco1, a metal-only functional change of the top level that
adds FLAGS.SWITCHED and sets ID.REVISION to 0x02 (``eco/eco1/README.rst``).
The RTL, testbenches, model, cases and flow of release 1.3 are unchanged, so
the build makes both levels of release 1.3 again. eco1 is then applied as
patches to a copy of the sources, synthesized with the base's script, and
routed as a change list of spare connections on the base's final top.

``make signoff SIGNOFF_ARGS="-j 8 --record"`` was run on a clean clone of
commit 0987a02, with an empty build folder (5,488 s, eight
threads for layout). It built and signed off the slice and the base top,
made eco1, signed it off with its own configuration and ran the project's
checks on eco1's die. Its figures stand in ``runs/signoff.csv``.

1 Verdicts
----------

All three configurations are signed off, and every project check passed::

    SIGNOFF PASS dbf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aurochs_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS aurochs_dbf_eco1: 31 passed; not applicable: antenna, rebuilt, record

The project checks of the same run, on eco1's die::

    CHECK metal_eco PASS 78 78 (10 nets created, 26 nets changed and routed whole, 26 nets rerouted, no cell changed)
    CHECK flat_timing PASS 10.5 0 (setup ss 26.3 ps, hold ff 10.5 ps, PHY hold ff 95.8 ps, PHY lead ff 137.3 ps)
    CHECK slvt_share PASS 0.0% 35% (highest at dbf_slice)
    CHECK utilization PASS 52.7% 49.7-54% (dbf_slice build/dbf_slice/3_3_place.def)
    CHECK utilization PASS 53.7% 52-54% (dbf_slice build/dbf_slice/6_final.def)
    CHECK channels PASS 10.27um 12um (6 channels)
    CHECK output_latency PASS 3cycles 4cycles (slice register to PHY capture, equal for every slice)
    CHECK reset_sim PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK reset_sim_gates PASS 0X 0X (3072 live cycles from cycle 213688, scan_out judged in live cycles)
    CHECK scan_shift PASS 0 0 (chain 0: 3984 flops, 0 wrong, 0 unknown; chain 1: 3984 flops, 0 wrong, 0 unknown; 256 bits each)
    CHECK scan_shift_die PASS 0 0 (chain 0: 3984 flops on clk, ...; chain 8: 1214 flops on clk, ...; chain 10: 197 flops on hclk, ...)
    CHECK phy_ir PASS 0.76% 1.5% (u_phy VSS at 0.7 V)
    CHECK slice_invariants PASS 0 0 (11 runs, no checker report)
    CHECK sram_clocks PASS 0 0 (29 SRAM clock pins, none behind a gate)
    CHECK spares PASS 0 0 (dbf_slice 290 spares in 5 clusters, aurochs_dbf 105 spares in 7 clusters, 12 used by eco1.changes, all as planned and listed)
    CHECK mask_list PASS 0 0 (13 of 47 layers differ, all metal or via: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7; no base layer, cell or placement changed)

Flat timing, the die's scan shift, the gate-level reset run, the PHY drop, the
spares and the mask list judged eco1's die. The scan shift and the reset run
read eco1's final netlist with the base's chain list, because the patched
synthesis holds neither spares nor scan. Every die chain shifted at its
length of release 1.3. The SRAM clock check read both tops, and the checks of
synthesis and placement read the base, which eco1 does not change.

``signoff run --release`` of each configuration on the same build passed, one
after another::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aurochs_dbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aurochs_dbf_eco1: 32 passed; not applicable: antenna, rebuilt

The idle runs of the same build gave 50.02 mW a slice, 280.29 mW for the base
die and 280.29 mW for eco1's die, with the PHY's drop at 0.76% on eco1's die.

2 The Base
----------

The base's final layouts of the run have the sha256 of the clean rebuild of
release commit 617db7e (run record "Release 1.3 Sign-Off Run", section 9),
so make rebuilt the base of release 1.3 unchanged:

    3e2a471a1cd74ff8...  aurochs_dbf/6_final.gds
    69f45ae667a73170...  aurochs_dbf/6_final.def
    ab66ad5a86455b5b...  dbf_slice/6_final.gds
    88ad24cd6ab5b7ac...  dbf_slice/6_final.def

The netlists are equal too. The hand-off folder carries the full sums in
``base_sha256.txt``.

3 The Change
------------

The metal-only ECO stage read eco1's change list, created 10 nets, made 29
cuts and 39 joins on 12 spares and three base pins, and read every line back
as made and routed::

    metal_eco: 10 nets to create, 29 pins to cut and 39 to join, from eco1.changes
    metal_eco: 26 nets rerouted, 26 of them on the change list's pins, 0 neighbours (0 clock nets)
    metal_eco: whole-design wiring faults: 0 before, 0 after
    CHECK metal_eco PASS 78 78 (10 nets created, 26 nets changed and routed whole, 26 nets rerouted, no cell changed)

The stage reroutes every net that a line touches whole. 26 nets were
rerouted, all of them on the change list, 10 of them new. No neighbouring
net and no clock trunk moved, which ``reports/metal_eco_nets.rpt`` of the
stage lists net by net. The widest base net that the change joins is the
``rst_n`` leaf ``net328``, with nine loads. Sign-off's frozen check held the
base layers, the clock tree, the pins and the outline against the base's
final DEF, and eco1's own targets passed::

    pass base_layers: 0 changes
    pass clock_tree: 0 changes
    pass pins: 0 changes
    pass outline: 0 changes
    goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
    goals: nets_rerouted 26 (at most 26)

The mask list compares eco1's GDS with the base's. Thirteen layers differ,
all metal or via, and no cell or placement changed::

    # layer    name             kind   state       added  removed  cells
      7/0      Gate             base   same            0        0
      11/0     Active           base   same            0        0
      19/0     M1               metal  differs        39       30  aurochs_dbf
      20/0     M2               metal  differs       182      133  aurochs_dbf
      21/0     V1               via    differs        39       30  aurochs_dbf
      30/0     M3               metal  differs       200       96  aurochs_dbf
      40/0     M4               metal  differs       157       51  aurochs_dbf

4 Timing of the Change
----------------------

The following table gives the worst setup slack at SS and hold slack at FF
through each net of the change list, from the stage's own timing on its
extraction, in ps. The tie nets, and ``_04610_``, which lost its only load, carry
no path.

========================  =============  ============
Net                       Setup at SS    Hold at FF
========================  =============  ============
``eco1_clear_next``       +394.0         +65.5
``eco1_switched``         +775.4         +50.2
``eco1_switch_complete``  +445.7         +99.8
``eco1_switched_hold``    +515.8         +52.7
``eco1_switched_next``    +445.7         +50.2
``eco1_read_n``           +283.6         +91.1
``eco1_answer3``          +214.9         +66.3
``eco1_id_read``          +1457.9        +110.2
``eco1_id8``              +1349.1        +107.6
``eco1_id9``              +1240.2        +110.2
``_01183_``               +673.7         +54.4
``_06064_``               +394.0         +83.6
``spare_cfg_flop_0__qn``  +627.5         +24.7
``_06342_``               +428.9         +99.8
``net328``                +405.1         +143.5
``spare_cfg_flop_1__qn``  +766.8         +22.2
``_04577_``               +283.6         +70.6
``_04609_``               +214.9         +66.3
``_04378_``               +1349.1        +107.6
``_04335_``               +1349.1        +90.5
``_04382_``               +1240.2        +121.6
========================  =============  ============

No path through the change misses, so none needed a metal fix. The stage's
worst setup of the whole top, 214.7 ps, is the same before and after the
change, and runs through ``_04609_`` into the answer register, now through
the ``ahb`` cluster's NAND2. Sign-off's worst setup path starts at
``cin_carrier[5]``, away from the change, and moved by 0.04 ps. Sign-off's
timing of eco1, beside the base's in the same run, and flat timing with
eco1's top gave the following figures.

====================================  ==========================  ==========================
Figure                                ``aurochs_dbf``             ``aurochs_dbf_eco1``
====================================  ==========================  ==========================
setup at SS, TT, FF                   +216.6, +341.6, +398.5 ps   +216.5, +341.2, +398.4 ps
hold at SS, TT, FF                    +22.2, +13.1, +10.1 ps      +22.3, +13.2, +10.1 ps
output setup at SS                    +329.7 ps                   +329.8 ps
output hold at FF                     +61.0 ps                    +61.0 ps
flat setup at SS, hold at FF          +26.3 ps, +10.5 ps          +26.3 ps, +10.5 ps
PHY hold and clock lead at FF         +95.8 ps, 137.3 ps          +95.8 ps, 137.3 ps
====================================  ==========================  ==========================

The flat figures of release 1.3 were taken with the base's top. In this run
they come from eco1's top, and no figure moved.

5 The Patched Bench on the Frozen Design
----------------------------------------

Sign-off plants the frozen design under eco1's patched bench as two faults:
the base RTL in the patched copy, and the base's final netlist in place of
the patched synthesis. Both were caught::

    pass base_rtl: caught by bench:run/test=workload,cases_root=: BENCH FAIL workload: 2 errors, ...
    pass base_netlist: caught by gatesim:synth/test=workload,cases_root=: fails from seed1, seed2, seed3, ones: BENCH FAIL workload: 2 errors, ...

The runs fail at the new checks. The bench compares ID with the typed value
0xDBF00203 and expects SWITCHED after each completed switch-over. From the
logs of the caught runs::

    base RTL, test=switch:
    ERROR tb: edge 135: ID reads dbf00103, expected dbf00203
    ERROR tb: edge 33545: FLAGS after the first switch-over (0010) reads 00000000, expected 00000008
    ERROR tb: edge 50699: FLAGS after cfg1.hex (0010) reads 00000000, expected 00000008
    base RTL, test=rst_hclk:
    ERROR tb: edge 44468: ID read in the first cycle after hresetn:      OKAY, data dbf00103, 0 wait states
    ERROR tb: edge 44616: FLAGS after hresetn (0010) reads 00000000, expected 00000008
    base netlist, test=switch, seed 1:
    ERROR tb: edge 135: ID reads dbf00103, expected dbf00203
    ERROR tb: edge 33545: FLAGS after the first switch-over (0010) reads 00000000, expected 00000008
    ERROR tb: edge 50779: FLAGS after writing 0 (0010) reads 00000000, expected 00000008

Every one of the twelve runs failed on the base RTL, each at the ID check
and at least one FLAGS check. On eco1 the same bench passed all twelve runs,
on the patched RTL, on the patched synthesis and on eco1's final netlist
(sign-off ``bench`` 16 of 16 items, ``gatesim`` 24 of 24).

6 Hand-Off
----------

``make handoff`` on the same build collected eco1's die: every top view from
eco1's folder, the slice views of release 1.3, the mask list, the spare
report after eco1 and the base's checksums (30 files and MANIFEST). It first
checked that eco1 started from the base's final DEF with the base's slice
views, and that the base's layouts and eco1's DEF are those that their
sign-off runs judged. The top's replay is judged against eco1's sign-off
run::

    CHECK handoff_flat PASS 0.04 1.0 (largest gap 0.04 ps against 1.0 ps, setup ss 26.3 ps, hold ff 10.5 ps, PHY hold ff 95.8 ps)
    CHECK handoff_top PASS 0.00 1.0 (largest gap 0.00 ps against 1.0 ps, the views as handed off up to 65.50 ps from sign-off)
    handoff_replay_fails: rejected, CHECK handoff_flat FAIL 19.59 1.0 (...)
    handoff_replay_top_fails: rejected, CHECK handoff_top FAIL 151.76 1.0 (...)
    handoff_replay_top_fails: rejected, CHECK handoff_top FAIL - 0 (inside_ss.log: ... pin  not found.)
    mask_list_fails: rejected die_moved, CHECK mask_list FAIL 2 0 (beyond metal and via: AND2x2_ASAP7_75t_L removed at ...)
    mask_list_fails: rejected die_gate, CHECK mask_list FAIL 1 0 (beyond metal and via: Gate (7/0, +1 -1); ...)

``make test-metal-eco`` rejected all eight spoilt inputs in the same build,
the four of release 1.3 on the slice and four on eco1's list: a missing net
line, a net line that names a base net, an undriven new net and a second
driver. ``runs/images/aurochs_dbf_eco1.png`` shows eco1's new nets over the
``cfg`` and ``ahb`` clusters (``make eco-image``).

7 Figures Against Release 1.3
-----------------------------

The following table gives the die that is handed off, eco1's, beside the
die of release 1.3 (run record "Release 1.3 Sign-Off Run"). The slice is the
same layout in both.

======================================  ======================  ======================
Figure                                  Release 1.3             Release 1.4, eco1
======================================  ======================  ======================
top setup at SS, hold at FF             +216.6 ps, +10.1 ps     +216.5 ps, +10.1 ps
flat setup, hold                        +26.3 ps, +10.5 ps      +26.3 ps, +10.5 ps
PHY hold, clock lead at FF              +95.8 ps, 137.3 ps      +95.8 ps, 137.3 ps
top synthesized cells                   6,252                   6,276
top placed cells, standard-cell area    10,022, 1,608.3 um²     10,022, 1,608.3 um²
top wire length                         160,287 um              160,807 um
die power (TT, operating point)         337.48 mW               337.48 mW
die power (TT, idle point)              280.29 mW               280.29 mW
top static drop, VDD and VSS            1.57%, 1.57%            1.57%, 1.57%
PHY static drop                         0.76%                   0.76%
die mutants, all and control            30 of 30, 17 of 20      30 of 30, 17 of 20
die line and branch coverage            99.2%, 97.3%            99.2%, 97.3%
top spares used, free                   0, 105                  12, 93
scan chains at full length              11 of 11                11 of 11
registers behind a clock gate (top)     2,048 of 2,597          2,048 of 2,599
======================================  ======================  ======================

The synthesized count is that of the patched copy, which sign-off's size
check reads; the layout adds no cell. The wire grew by 520 um, the 26
rerouted nets. Power moved by under 0.001 mW, and the two new registers are
spare flops that release 1.3 already clocked. Coverage counts the patched
RTL, 950 of 958 lines and 319 of 328 branches. The slice's figures are those
of release 1.3 in every row of its sign-off run.

8 Trials That Decided the Mapping
---------------------------------

Two trials of the stage on a rebuild of release 1.3 changed the change list.

* With the ``cfg`` cluster's NAND2 for the answer bit, the stage's worst
  setup at SS fell from 214.7 ps to 145.6 ps, on the path through
  ``_04609_``, which is the answer's late arrival and had to run 42 um to
  the cluster and back. One router neighbour moved, the gated clock net
  ``_03419_``. With the ``ahb`` cluster's NAND2, 20 um from the register,
  the figure stayed at 214.7 ps and no neighbour moved.
* Joined at the D pins of ``ahb_hrdata[8]`` and ``[9]``, the revision bits
  failed equivalence: "2 of 2620 registers' next states differ from the
  synthesised netlist: u_ahb_slave.ahb_hrdata[8], u_ahb_slave.ahb_hrdata[9]",
  and ``rtl`` likewise. The base's ID select ``_04335_`` is also true in
  states that load nothing, where the register holds. Joined ahead of the
  AO32 load mux, both registers match.

9 Not Run, Weak or Open
-----------------------

The following was not run, is weak, or stays open.

* The stage's timing table above comes from the flow's own extraction and
  timer. Sign-off's timing gives the worst path of each group only, and its
  worst paths do not run through the change.
* The gate-level reset run cannot see eco1's function, which shows only on
  ``ahb_hrdata``, a data output. Its failure case therefore spoils eco1's
  netlist with a join that fights the driver of ``ahb_hreadyout``, a join
  that the ECO stage itself now refuses. On the stitched netlist the last
  flop of a chain drives ``scan_out``, which no reset clears, so the reset
  run judges ``scan_out`` as data in live cycles.
* The spare check compares netlist connections, and reads the DEF for
  placement only.
* CI routes no top, so the ECO failure cases of the check tests and ``make
  test-metal-eco`` run in the release build alone. CI took 20 min 39 s, 39 s
  over the 20 minutes aimed at.
* The bench's same-cycle sweep for SWITCHED rests on the crossing's latency
  of this RTL, which only two STATUS probes check at the ports. A refused
  switch request is checked only while PENDING is set, the only time that a
  request is refused.
* The inverter ``_08210_`` stays in place with no load, since a metal-only
  change removes no cell.
* The figures commit 0987a02 named the ECO's build target ``eco``, which
  the slice's timing ECO stage also answers to; it ran, up to date, in this
  build. The release commit renames the target ``eco-top``.
* Carried over from release 1.3: the slice's setup loss to hold padding, the
  corner-turn spare cluster's distance from its registers, DRC on the
  windows that sign-off samples, gate simulation without delays, three
  ungated port registers and untraced mutant reasons.

10 Rebuild of the Release Commit
--------------------------------

A clean clone of release commit 7a1dc12 was rebuilt with ``make signoff
SIGNOFF_ARGS="-j 8"`` (6,353 s) and ``make handoff`` (324 s), with an empty
build folder. The release commit names the ECO's build target ``eco-top``,
so this rebuild is also the run of the renamed target. The verdicts were::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aurochs_dbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS aurochs_dbf_eco1: 32 passed; not applicable: antenna, rebuilt

Here ``record`` compared each configuration's figures with
``runs/signoff.csv`` and passed. Every project check passed with the lines
of section 1. The figures of all three reports equal those of the release
build but for ``rtl_simulation_s``. The synthesized netlists of both levels
and of eco1's copy, the final GDS of both levels, eco1's final GDS, DEF and
netlist and its design description are byte for byte those of the release
build. The hand-off folder holds the same 31 files, and all but
``MANIFEST``, whose first line names the commit, are identical.

CI of the release commit, run beside this rebuild with an empty ``HOME``,
passed all eleven steps in 22 min 33 s (``runs/ci.rst``).

.. ============================================================================
.. release13.rst : sign-off run of release 1.3
.. ============================================================================

Release 1.3 Sign-Off Run
========================

Release 1.3 places spare cells in the base layers of both levels, so that a
later functional fix can be made in the metal and via layers alone. The RTL,
the testbenches and the bench cases are those of release 1.2. The spare-cell
plan is in the design specification, section 10.3.

``make signoff SIGNOFF_ARGS="-j 8 --record"`` was run on a clean clone of
commit 69dd65e, with an empty build folder, so that both levels were
synthesized, laid out with their spares, signed off whole and checked by the
project's own scripts in one run (3,542 s, eight threads for layout). Its
figures stand in ``runs/signoff.csv``.

1 Verdicts
----------

Both levels are signed off, and every project check passed::

    SIGNOFF PASS dbf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aurochs_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

No sign-off item was tripped by a spare, so no allow entry and no pending row
was added. The project checks of the same run::

    CHECK flat_timing PASS 10.5 0 (setup ss 26.3 ps, hold ff 10.5 ps, PHY hold ff 95.8 ps, PHY lead ff 137.3 ps)
    CHECK slvt_share PASS 0.0% 35% (highest at dbf_slice)
    CHECK utilization PASS 52.7% 49.7-54% (dbf_slice build/dbf_slice/3_3_place.def)
    CHECK utilization PASS 53.7% 52-54% (dbf_slice build/dbf_slice/6_final.def)
    CHECK channels PASS 10.27um 12um (6 channels)
    CHECK output_latency PASS 3cycles 4cycles (slice register to PHY capture, equal for every slice)
    CHECK reset_sim PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK reset_sim_gates PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK scan_shift PASS 0 0 (chain 0: 3984 flops, 0 wrong, 0 unknown; chain 1: 3984 flops, 0 wrong, 0 unknown; 256 bits each)
    CHECK scan_shift_die PASS 0 0 (chain 0: 3984 flops on clk, ...; chain 8: 1214 flops on clk, ...; chain 10: 197 flops on hclk, ...)
    CHECK phy_ir PASS 0.76% 1.5% (u_phy VSS at 0.7 V)
    CHECK slice_invariants PASS 0 0 (11 runs, no checker report)
    CHECK sram_clocks PASS 0 0 (19 SRAM clock pins, none behind a gate)
    CHECK spares PASS 0 0 (dbf_slice 290 spares in 5 clusters, aurochs_dbf 105 spares in 7 clusters, all as planned)

The chain lengths include the spare flops: 60 in the slice's two chains
(3,954 to 3,984 flops each), 24 in the top's ``clk`` chains (1,202 to 1,214
each) and 4 in its ``hclk`` chain (193 to 197).

The main figures are given in the following table, beside those of release
1.2 (run record "Release 1.2 Sign-Off Run").

======================================  ======================  ======================
Figure                                  Release 1.2             Release 1.3
======================================  ======================  ======================
slice setup at SS, hold at FF           +23.6 ps, +8.0 ps       +17.0 ps, +8.1 ps
top setup at SS, hold at FF             +201.3 ps, +8.6 ps      +216.6 ps, +10.1 ps
flat setup, hold                        +27.0 ps, +8.8 ps       +26.3 ps, +10.5 ps
PHY hold, clock lead at FF              +78.7 ps, 127.2 ps      +95.8 ps, 137.3 ps
slice utilization, placed and routed    52.5%, 53.3%            52.7%, 53.7%
slice standard-cell area                5,389.4 um²             5,476.5 um²
top standard-cell area                  1,605.7 um²             1,608.3 um²
slice power (TT, operating point)       63.5 mW                 64.0 mW
die power (TT, operating point)         335.6 mW                337.5 mW
slice static drop, VDD and VSS          0.71%, 0.56%            0.65%, 0.57%
top static drop, VDD and VSS            1.56%, 1.57%            1.57%, 1.57%
slice mutants, all and control          26 of 30, 17 of 20      26 of 30, 17 of 20
die mutants, all and control            30 of 30, 17 of 20      30 of 30, 17 of 20
slice line and branch coverage          100%, 100%              100%, 100%
die line and branch coverage            99.2%, 97.3%            99.2%, 97.3%
======================================  ======================  ======================

The synthesized netlists are those of release 1.2 (29,407 and 6,252 cells).
The DRC deck ran on 52 of the slice's 256 windows and 308 of the die's 1,536,
as sign-off chose them.

2 Losses and Their Causes
-------------------------

The slice lost 6.6 ps of setup and gained 0.4 points of routed utilization.

* The worst setup path is the input ``bc_data[14]`` to ``u_in.bc_data_q[14]``,
  which now runs through three hold buffers. The routed slice came out with
  4.5 ps of hold at FF on these input registers, under the 6 ps at which the
  ECO stage repairs, so that stage padded every hold path under its 10 ps
  margin (589 buffers, 47.1 um²). Release 1.2's routed slice had come out at
  7.3 ps and needed no such round. The same ports carry both budgets, so
  the padding took setup from them.
* The spares add 43.9 um², 0.2 points, and the ECO stage's buffers the
  other 0.2 points.
* Each slice draws 0.5 mW more, of which 0.2 mW is the clock of the 60 spare
  flops and their tree (4.07 mW against 3.85 mW). The die's 1.9 mW is four
  times that.

The top gained 15.3 ps of setup and 1.5 ps of hold, and every flat figure
but setup improved. The top's layout changed with the slice views and its
own spares, and no single cause was traced.

3 Spare Cells
-------------

The spare stage ran after the first global placement at both levels and
found the clusters' boxes given in the following table (from the stage's
log). Distance is that of the box's centre from the centroid of the
registers that it serves.

===========  ========  =====  ==========  ==============================  ========
Level        Cluster   Clock  Registers   Box (um)                        Distance
===========  ========  =====  ==========  ==============================  ========
dbf_slice    cfg       clk    63          107.89 52.38 116.53 54.54       0.2 um
dbf_slice    out       clk    60          90.72 37.80 99.36 39.96         0.2 um
dbf_slice    slotbuf   clk    187         138.29 128.25 146.93 130.41     10.2 um
dbf_slice    mac       clk    59          93.42 94.23 102.06 96.39        0.1 um
dbf_slice    filter    clk    71          78.46 65.88 87.10 68.04         5.2 um
aurochs_dbf  carrier   clk    841         323.41 162.00 328.81 163.08     0.2 um
aurochs_dbf  turn      clk    396         227.12 118.26 232.52 119.34     49.7 um
aurochs_dbf  slotmap   clk    89          330.80 167.67 336.20 168.75     6.2 um
aurochs_dbf  bcast     clk    314         240.08 140.13 245.48 141.21     0.1 um
aurochs_dbf  cfg       clk    359         278.80 149.31 284.20 150.39     16.4 um
aurochs_dbf  ahb       hclk   110         321.25 185.22 326.65 186.30     27.7 um
aurochs_dbf  output    clk    281         216.22 127.17 221.62 128.25     0.3 um
===========  ========  =====  ==========  ==============================  ========

The corner-turn registers' centroid lies among the banks, so its cluster
stands above them, 49.7 um away. The ``ahb`` and ``cfg`` clusters of the top
keep their distance from the slices and the notch. The slice holds 290
spares (43.9 um², 0.9% of its 31,270 other placed cells) and the top 105
(17.8 um², 1.3% of 7,802). The pictures show the clusters highlighted on the
final layouts.

.. image:: images/dbf_slice_spares.png
   :width: 400
   :alt: Final slice with its five spare clusters highlighted

.. image:: images/aurochs_dbf_spares.png
   :width: 600
   :alt: Final top level with its seven spare clusters highlighted

``make check-spares`` passed in the run above. Its failure test, in ``make
test-checks`` and so in CI, removes a spare and joins a spare input to
logic. Each was rejected in its first run, on a development build of the
slice with spares::

    CHECK spares FAIL 4 0 (dbf_slice: spare_cfg_nand_1 not in the netlist; dbf_slice: spare_cfg_nand_1 not in the DEF; ...)
    CHECK spares FAIL 1 0 (dbf_slice: spare_cfg_mux_0/A1 on _08568_, not spare_cfg_tielo)

4 Clock Gates and Global Routing
--------------------------------

The slice's tree step now puts each clock gate back where placement left it
once the tree is built. Holding the gates FIRM through the tree, as the top
does, was tried first: on the same placement it made every slice register's
insertion 48 ps longer (293 ps against 245 ps mean) and the skew twice as
large (16.5 ps against 8.5 ps), and the routed slice read 16 ps less setup.
With the gates put back the tree keeps its own latency (229 to 238 ps in
this run). The top keeps its gates FIRM, as since release 1.2.

The global-route stage of each level now states the overflow at which each
of its routes ends, summed from the routing grid. Release 1.2's figure of
two tracks at the top was the router's count before its extra rounds. In
this run::

    dbf_slice    5_1_grt_before_repair  overflow_tracks 1
    dbf_slice    5_1_grt                overflow_tracks 0
    aurochs_dbf  5_1_grt_before_repair  overflow_tracks 0
    aurochs_dbf  5_1_grt                overflow_tracks 0

Both levels therefore reach detailed routing with no overflow.

5 Metal-Only ECO Proof
----------------------

The metal-only ECO stage (``make metal-eco``) was run at each level on a
scratch copy of the signed-off layouts of this build, with the
function-neutral change lists ``tests/eco/dbf_slice.changes`` and
``tests/eco/aurochs_dbf.changes``. Each joins one spare flop's data input and
one input of each of two spare gates, in three clusters, to existing nets,
after cutting them from their ties. The spare outputs stay unloaded, and a
spare flop's QN reaches only the scan input of the next flop in its chain,
so no function changes. The scratch layouts were not handed off.

The stage read every connection back and reported the nets that the router
changed::

    dbf_slice    CHECK metal_eco PASS 6 6 (6 nets changed and routed whole, 6 nets rerouted, no cell changed)
                 metal_eco: 6 nets rerouted, 6 of them on the change list's pins, 0 neighbours (0 clock nets)
    aurochs_dbf  CHECK metal_eco PASS 6 6 (6 nets changed and routed whole, 6 nets rerouted, no cell changed)
                 metal_eco: 6 nets rerouted, 6 of them on the change list's pins, 0 neighbours (0 clock nets)

The six nets of each level are the three nets joined and the three tie nets
that lost a pin. In these runs the router moved no neighbouring wire and no clock trunk,
so the count of moved neighbours was never other than zero.

Sign-off then judged each scratch layout with a configuration of its own,
whose ``[frozen]`` item holds ``base_layers`` against the signed-off final
DEF (``signoff run tests/eco/LEVEL.eco.toml -D build=SCRATCH --only
frozen,equiv,routing,drc,lvs,timing``)::

    SIGNOFF PARTIAL dbf_slice.eco (not signed off): 13 passed; not run: lock, design, ...
    frozen: 0 changes; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
    setup_slack_ns=0.017019 hold_slack_ns=0.008412

    SIGNOFF PARTIAL aurochs_dbf.eco (not signed off): 13 passed; not run: lock, design, ...
    frozen: 0 changes; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6
    setup_slack_ns=0.216505 hold_slack_ns=0.010101

Both runs passed frozen, equiv, routing, DRC (on the drawn windows), LVS and
every timing check. The top's setup is 0.1 ps under its sign-off run's and
its hold the same.

The slice's setup is that of its sign-off run, and its hold is 0.3 ps
better (8.4 ps against 8.1 ps). The paths behind that change were not
traced. The scratch run times 32,890 endpoints against the sign-off run's
32,888, since the joined flop's data input is no longer constant. Flat timing
of both levels with the changed slice (``make check-flat-timing
FLAT_SLICE_DIR=...``), and again with both changed levels, gave the figures
of the sign-off run::

    CHECK flat_timing PASS 10.5 0 (setup ss 26.3 ps, hold ff 10.5 ps, PHY hold ff 95.8 ps, PHY lead ff 137.3 ps)

The stage's read-back check was seen to fail. Its failure test
(``tests/scripts/metal_eco_fails.sh``, 40 s, run on a development build of
the slice with spares) names a pin that does not exist, drops a joined pin
before routing, puts a pin back on its net with no wire after routing, and
moves a spare by one site, and each was rejected for its own reason::

    metal_eco_fails: no_pin rejected: CHECK metal_eco FAIL - - (2 of the change list's lines can't be made, the first: line 12: spare_cfg_flop_0 (SDFHx1_ASAP7_75t_R) has no pin NOPIN)
    metal_eco_fails: drop rejected: CHECK metal_eco FAIL 5 6 (line 13: spare_cfg_flop_0/D is on no net, not on _31841_)
    metal_eco_fails: unwire rejected: CHECK metal_eco FAIL 5 6 (line 13: _31841_: no wire reaches spare_cfg_flop_0/D; open, its pins in 2 pieces)
    metal_eco_fails: move rejected: CHECK metal_eco FAIL 6 6 (1 cells moved, added, removed or changed, the first: spare_cfg_flop_0 changed from ...)

6 Idle Point, Clock Report and Hand-Off
---------------------------------------

Right after ``make signoff``, beside the slice's release run of section 7,
the idle configurations ran on the same build, then ``make check-phy-ir`` on
the die's idle drop maps, ``make clock-report``, ``make spare-report``,
``make handoff`` and the picture of the routed top::

    SIGNOFF PARTIAL dbf_slice_idle (not signed off): 3 passed; ...  figures: power_mw=50.023
    SIGNOFF PARTIAL aurochs_dbf_idle (not signed off): 2 passed; ... figures: power_mw=280.29
    CHECK phy_ir PASS 0.76% 1.5% (u_phy VSS at 0.7 V)
    gates: 17, worst enable setup at SS: 311.0 ps, worst enable hold at FF: 92.0 ps
    largest gate to register centroid distance: 8.2 um (u_slot_buffer.u_read_gate.u_icg), gates without registers: 0
    gates: 47, worst enable setup at SS: 337.7 ps, worst enable hold at FF: 79.4 ps
    largest gate to register centroid distance: 9.2 um (u_config.g_return[3].u_return_gate.u_icg), gates without registers: 0
    handoff: 28 files and MANIFEST in build/handoff
    CHECK handoff_flat PASS 0.05 1.0 (largest gap 0.05 ps against 1.0 ps, setup ss 26.3 ps, hold ff 10.5 ps, PHY hold ff 95.8 ps)
    CHECK handoff_top PASS 0.00 1.0 (largest gap 0.00 ps against 1.0 ps, the views as handed off up to 65.42 ps from sign-off)

The idle runs are partial by design and sign nothing off. At the idle point
the slice draws 50.0 mW (49.7 mW in release 1.2) and the die 280.3 mW
(279.1 mW); the drop is 0.65% and 0.56% inside a slice, 1.23% and 1.55% on
the top grid, and 0.64% and 0.76% at the PHY's pins.

Every clock gate of both levels now stands within 9.2 um of the centroid of
its registers. Measured the same way on the layouts of release 1.2, the
farthest gate stood 13.2 um away in the slice and 11.7 um at the top. The
clock report gives each gate's distance.
``clk`` reaches the slice pins 165.5 to 173.3 ps late at SS and 89.9 to
93.7 ps early at FF, and the die's registers (the spares included) 399.8 to
422.2 ps late at SS.

``make handoff`` now ends with the two hand-off replay failure tests, which
were run by hand in release 1.2. Both rejected their bad copies of the
folder::

    handoff_replay_fails: rejected, CHECK handoff_flat FAIL 19.53 1.0 (largest gap 19.53 ps against 1.0 ps, ...; over the limit: inputs_setup_ss_ps, outputs_setup_ss_ps, outputs_hold_ff_ps)
    handoff_replay_top_fails: rejected, CHECK handoff_top FAIL 151.75 1.0 (largest gap 151.75 ps against 1.0 ps, ...; over the limit: setup/func/FF, output_setup/func/FF, hold/func/FF)
    handoff_replay_top_fails: rejected, CHECK handoff_top FAIL - 0 (inside_ss.log: replay_top: SDC: Error 130: aurochs_dbf.func.sdc line 84, pin  not found.)

The die's ``clk`` reference register now lies in ``u_slice3``, and the pin
ahead of it is ``clkbuf_leaf_1_clk/A``. Read from the folder alone, the
Liberty replay of the top lies up to 65.4 ps from sign-off (output setup at
SS, 58.1 ps in release 1.2), as the integration datasheet, section 9,
explains. The hand-off folder now also holds the spare report.

7 Release Runs
--------------

``signoff run --release`` was then run at each level on the same build,
one after the other, each into a folder of its own
(``build/signoff/release_dbf_slice`` and ``build/signoff/release_aurochs_dbf``),
with ``record`` comparing every figure with the ones just written::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aurochs_dbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run took 956 s and the top's 1,901 s, the latter beside the
top's scratch ECO sign-off.

8 What Was Not Run or Stays Open
--------------------------------

* The DRC deck ran on the windows that sign-off drew (section 1); the others
  were not checked in this release, in the signed-off layouts or in the
  scratch ECO layouts.
* The metal-only ECO was tried only with function-neutral change lists. In
  these runs the router moved no neighbouring wire, so the stage's count of
  moved neighbours and its retry after a pin without access were never seen
  other than idle. Its change lists name nets of the synthesized netlist,
  which must be checked again after any new synthesis.
* The ECO failure test needs a routed slice, which CI does not build, so it
  runs from ``make test-metal-eco`` rather than ``make test-checks``, and it
  ran on a development build of the slice (section 5).
* The spare check cannot see dont_touch, because the final netlist, DEF and
  GDS do not record it. The stage sets it on every spare gate and tie, and
  the stage's log is the only record.
* Power is sign-off's estimate from the simulated activity of the stated
  windows. No power figure was measured on silicon.
* Gate simulation runs without delays, as in earlier releases.
* The three ungated port registers of release 1.2 (``port_beat`` of the
  carrier input, and the slice's ``bc_data`` and ``cfg`` registers) are
  still ungated, and the gating's saving at the operating point is still
  0.1 mW a slice.
* The die's mutant verdict changes between release 1.1 and 1.2 and the
  reason for the slice's surviving mutant 22 were not traced again.

9 Rebuild of the Release Commit
-------------------------------

The release commit 617db7e (tag ``v1.3``) adds to commit 69dd65e the
metal-only ECO stage and its tests, the rule for the spare pictures,
documents, run records and ``runs/signoff.csv``. A clean clone of it, with an
empty build folder, was rebuilt with ``make signoff SIGNOFF_ARGS="-j 8"``
(3,995 s, without ``--record``, so ``record`` compared every figure with the
release's) and then ``make handoff`` (259 s), while CI of the same commit ran
beside it (14 min 7 s, all nine steps passed)::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aurochs_dbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK spares PASS 0 0 (dbf_slice 290 spares in 5 clusters, aurochs_dbf 105 spares in 7 clusters, all as planned)
    CHECK handoff_flat PASS 0.05 1.0 (largest gap 0.05 ps against 1.0 ps, setup ss 26.3 ps, hold ff 10.5 ps, PHY hold ff 95.8 ps)
    CHECK handoff_top PASS 0.00 1.0 (largest gap 0.00 ps against 1.0 ps, the views as handed off up to 65.42 ps from sign-off)

All fourteen project checks passed again with the same figures, and both
hand-off replay failure tests rejected their bad inputs again. Of the 86
figures of the slice's report and the 91 of the die's, only the simulation
time differs (1.21 s against 1.24 s, 21.6 s against 18.9 s). Both levels'
synthesized netlists and GDS files are the same byte for byte as those of
the sign-off run, and so are the 28 hand-off files. Only the MANIFEST's
first line differs: it names the release commit, where the sign-off build's
named commit 69dd65e "with local changes", because ``--record`` and ``make
spare-report`` had rewritten ``runs/signoff.csv`` and the spare report in
that clone before ``make handoff`` ran.

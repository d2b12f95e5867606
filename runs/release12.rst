.. ============================================================================
.. release12.rst : sign-off run of release 1.2
.. ============================================================================

Release 1.2 Sign-Off Run
========================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` was run on a clean clone of
commit 578752e, with an empty build folder, so that both levels were
synthesized, laid out, signed off whole and checked by the project's own
scripts in one run (4,520 s, eight threads for layout). Its figures stand in
``runs/signoff.csv``. Release 1.2 takes both levels' sign-off power and
static drop from the operating point, full traffic, and adds the clock
gating of the design specification, section 8 (runs/power12.rst). The
RTL is that of commit 28029e8, and commit 578752e changes only the top's
tree script (section 2).

1 Verdicts
----------

Both levels are signed off, and every project check passed::

    SIGNOFF PASS dbf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aurochs_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  levels       1 of 1 items passed, 0 s

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them. The project checks of the same run::

    CHECK flat_timing PASS 8.8 0 (setup ss 27.0 ps, hold ff 8.8 ps, PHY hold ff 78.7 ps, PHY lead ff 127.2 ps)
    CHECK slvt_share PASS 0.0% 35% (highest at dbf_slice)
    CHECK utilization PASS 52.5% 49.7-54% (dbf_slice build/dbf_slice/3_3_place.def)
    CHECK utilization PASS 53.3% 52-54% (dbf_slice build/dbf_slice/6_final.def)
    CHECK channels PASS 10.27um 12um (6 channels)
    CHECK output_latency PASS 3cycles 4cycles (slice register to PHY capture, equal for every slice)
    CHECK reset_sim PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK reset_sim_gates PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK scan_shift PASS 0 0 (chain 0: 3954 flops, 0 wrong, 0 unknown; chain 1: 3954 flops, ...)
    CHECK scan_shift_die PASS 0 0 (chain 0: 3954 flops on clk, 0 wrong, 0 unknown; ... chain 10: 193 flops on hclk, ...)
    CHECK phy_ir PASS 0.76% 1.5% (u_phy VSS at 0.7 V)
    CHECK slice_invariants PASS 0 0 (11 runs, no checker report)
    CHECK sram_clocks PASS 0 0 (19 SRAM clock pins, none behind a gate)

The main figures of the run are given in the following table, beside those
of release 1.1 (runs/release11.rst).

======================================  ======================  ======================
Figure                                  Release 1.1             Release 1.2
======================================  ======================  ======================
slice setup at SS, hold at FF           +31.5 ps, +8.7 ps       +23.6 ps, +8.0 ps
top setup at SS, hold at FF             +212.3 ps, +10.0 ps     +201.3 ps, +8.6 ps
slice cells, synthesized                29,263                  29,407
top cells, synthesized                  6,674                   6,252
slice power (TT)                        57.7 mW, workload       63.5 mW, operating point
die power (TT)                          313.3 mW, workload      335.6 mW, operating point
slice static drop, VDD and VSS          0.73%, 0.59%            0.71%, 0.56%
top static drop, VDD and VSS            1.42%, 1.58%            1.56%, 1.57%
slice mutants, all and control          26 of 30, 17 of 20      26 of 30, 17 of 20
die mutants, all and control            29 of 30, 18 of 20      30 of 30, 17 of 20
slice line and branch coverage          100%, 100%              100%, 100%
die line and branch coverage            99.2%, 98.0%            99.2%, 97.3%
======================================  ======================  ======================

The power rows are not alike: release 1.1 averaged the workload runs, and
release 1.2 averages 16 frames of full traffic (runs/power12.rst, section 1).
The slice's registers grew from 7,771 to 7,908 with release 1.2's RTL, and
its two scan chains from 3,886 and 3,885 flops to 3,954 each. The mutant draws and their survivors are in
tb/README.rst, section 5.3. The DRC deck ran on 52 of the slice's 256 windows
and 308 of the die's 1,536, as sign-off chose them.

2 Earlier Attempts
------------------

The first clean run of the gated RTL, on commit 24187f6, gave SIGNOFF PASS
for the slice but SIGNOFF FAIL for the die, on its ``rtl`` check alone: its
synthesis of the RTL stopped on a memory with two write clocks that it could
not map. The per-slice return data and the slot-map captures had been
unpacked arrays whose words load behind different gates, and synthesis read
each as one memory. Commit 28029e8 keeps them as packed vectors, with the
same gates and the same registers. Every other check of that attempt had
passed.

The second clean run, on commit 28029e8, gave SIGNOFF PASS at both levels,
every project check passed, and ``signoff run --release`` passed for the
slice. Its clock report showed the broadcast gate of slice 3
(``u_broadcast.g_stage2[3]``) 90.9 um from its registers' centroid in the
final top layout, though the placement step had put it among them: the tree
step had moved it. Commit 578752e holds the top's gates in place while the
tree is built, and the second attempt's top release run was stopped after
18 minutes, before its verdict, so that the run above could start. The
slice's layout and every figure of its sign-off report but the simulation
time are the same in both runs, and its GDS is the same byte for byte. The
top's figures of the second attempt are given in the following table.

=============================  ======================  ======================
Figure                         Commit 28029e8          Commit 578752e
=============================  ======================  ======================
top setup at SS, hold at FF    +204.4 ps, +10.0 ps     +201.3 ps, +8.6 ps
flat setup, hold               +27.0 ps, +9.9 ps       +27.0 ps, +8.8 ps
PHY hold, clock lead at FF     +85.0 ps, 131.4 ps      +78.7 ps, 127.2 ps
die power, static drop         335.5 mW, 1.56%/1.57%   335.6 mW, 1.56%/1.57%
top standard-cell area         1,576.0 um²             1,605.7 um²
farthest gate from centroid    90.9 um                 11.5 um
worst gate enable setup, SS    415.7 ps                323.7 ps
=============================  ======================  ======================

3 Idle Point, Clock Report and Hand-Off
---------------------------------------

Right after ``make signoff``, beside the slice's release run of section 4,
the idle configurations ran on the same build
(``signoff run signoff/dbf_slice_idle.toml ... --only power,ir,lvs`` and
``signoff run signoff/aurochs_dbf_idle.toml ... --only power,ir``), then
``make check-phy-ir`` on the die's idle drop maps, ``make clock-report``,
``make handoff`` and the picture of the routed top::

    SIGNOFF PARTIAL dbf_slice_idle (not signed off): 3 passed; not run: lock, design, ...
    figures: power_mw=49.744
    SIGNOFF PARTIAL aurochs_dbf_idle (not signed off): 2 passed; not run: lock, design, ...
    figures: power_mw=279.14
    CHECK phy_ir PASS 0.76% 1.5% (u_phy VSS at 0.7 V)
    gates: 17, worst enable setup at SS: 343.2 ps, worst enable hold at FF: 88.4 ps
    gates: 47, worst enable setup at SS: 323.7 ps, worst enable hold at FF: 84.5 ps
    handoff: 27 files and MANIFEST in build/handoff
    CHECK handoff_flat FAIL 12.20 1.0 (largest gap 12.20 ps against 1.0 ps, setup ss 27.0 ps, hold ff 8.8 ps, PHY hold ff 78.7 ps; over the limit: outputs_setup_ss_ps)

The idle runs are partial by design and sign nothing off; their figures are
in runs/power12.rst, section 4, with the clock report's.

``make handoff`` failed its flat replay. In this layout the ``clk``
reference register, the one nearest the mean arrival of all the die's
registers, lies in ``u_slice2``, and so does the launch of the die's worst
output path (``scan_out[5]``). The die's hand-off SDC counted the ``clk``
ports from the top-level pin ahead of that slice (``clkbuf_leaf_2_clk/A``)
plus the corner's figures, so that path lost the clock reconvergence credit
below the pin and read 254.1 ps of setup slack at SS, against 266.3 ps in
flat timing. Commit ad11881 makes the SDC count from the register itself in
any session that holds its pin, and from the pin with the figures where the
slices are Liberty views. It changes only the hand-off writer, so the
layouts and sign-off runs above stand. ``make handoff`` of commit ad11881
on this build then passed::

    handoff: 27 files and MANIFEST in build/handoff
    CHECK handoff_flat PASS 0.05 1.0 (largest gap 0.05 ps against 1.0 ps, setup ss 27.0 ps, hold ff 8.8 ps, PHY hold ff 78.7 ps)
    CHECK handoff_top PASS 0.01 1.0 (largest gap 0.01 ps against 1.0 ps, the views as handed off up to 58.09 ps from sign-off)
    make handoff exit 0 after 143 s

The replay of the top with the slices as Liberty views equals sign-off's
figures when it reads sign-off's parasitics and reference pins; with the
folder alone, whose views and parasitics are the flow's, its figures lie up
to 58.1 ps from sign-off's (output setup at SS), as the integration datasheet, section 9,
explains.

The hand-off failure tests, which need a hand-off folder and are run by
hand (runs/handoff.rst), were then run on this build with the SDC of commit
ad11881. The flat one moves the ``clk`` reference to a PHY launch register;
it moved only the pin line, so the flat replay took the register from the
new lines and the moved reference passed (``handoff_replay_fails: a moved
clock reference passed``). Commit 92e2fdf, after the release commit, moves
both lines, and both tests then rejected their bad inputs::

    handoff_replay_fails: rejected, CHECK handoff_flat FAIL 13.89 1.0 (largest gap 13.89 ps against 1.0 ps, ...; over the limit: inputs_setup_ss_ps)
    handoff_replay_top_fails: rejected, CHECK handoff_top FAIL 147.48 1.0 (largest gap 147.48 ps against 1.0 ps, ...; over the limit: output_setup/func/FF, hold/func/FF)
    handoff_replay_top_fails: rejected, CHECK handoff_top FAIL - 0 (inside_ss.log: replay_top: SDC: Error 130: aurochs_dbf.func.sdc line 84, pin  not found.)

4 Release Runs
--------------

``signoff run --release`` was then run at each level on the same build, one
after the other, each into a folder of its own
(``build/signoff/release_dbf_slice`` and ``build/signoff/release_aurochs_dbf``),
with ``record`` comparing every figure with the ones just written::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slice release exit 0 after 1227 s
    SIGNOFF PASS aurochs_dbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    top release exit 0 after 2228 s

5 What Was Not Run
------------------

* The DRC deck ran on the windows that sign-off drew (section 1); the others
  were not checked in this release.
* Power is sign-off's estimate from the simulated activity of the stated
  windows, with the macro figures of the integration datasheet, section 3.
  No power figure was measured on silicon.
* The layouts were not compared with those of the earlier attempts beyond
  the figures named in section 2. The top's release run of the second
  attempt was stopped before its verdict.
* Gate simulation runs without delays, as in earlier releases, so the clock
  gates' latches were simulated for function only; their enable timing is
  checked by sign-off and reported by ``make clock-report``.

6 Rebuild of the Release Commit
-------------------------------

The release commit 6dc059d (tag ``v1.2``) adds to commit 578752e the
hand-off writer's fix of commit ad11881, documents, run records and
``runs/signoff.csv``. A clean clone of it, with an empty build folder, was
rebuilt with ``make signoff SIGNOFF_ARGS="-j 8"`` (4,666 s, without
``--record``, so ``record`` compared every figure with the release's) and
then ``make handoff`` (148 s), while CI of the same commit ran beside it
(runs/ci.rst)::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aurochs_dbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK handoff_flat PASS 0.05 1.0 (largest gap 0.05 ps against 1.0 ps, setup ss 27.0 ps, hold ff 8.8 ps, PHY hold ff 78.7 ps)
    CHECK handoff_top PASS 0.01 1.0 (largest gap 0.01 ps against 1.0 ps, the views as handed off up to 58.09 ps from sign-off)

All thirteen project checks passed again with the same figures. Of the 86
figures of the slice's report and the 91 of the die's, only the simulation
time differs (1.30 s against 1.16 s, 26.9 s against 25.3 s). Both levels'
synthesized netlists and GDS files are the same byte for byte as those of
the sign-off run, and the 27 hand-off files match those that ``make
handoff`` of commit ad11881 wrote on the sign-off build; only the
MANIFEST's first line differs, which now names the release commit.

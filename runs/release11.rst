.. ============================================================================
.. release11.rst : sign-off run of release 1.1
.. ============================================================================

Release 1.1 Sign-Off Run
========================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` was run on a clean clone of
commit 9957db1, with an empty build folder, so that both levels were
synthesized, laid out, signed off whole and checked by the project's own
scripts in one run (4,790 s, eight threads for layout). Its figures stand in
``runs/signoff.csv``. The RTL, the flow and the constraints are those of
release 1.0. The slice is now signed off with its own testbench at its ports
(tb/README.rst, section 6), and the hand-off constraints stand alone.

1 Verdicts
----------

Both levels are signed off, and every project check passed::

    SIGNOFF PASS dbf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aurochs_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    make signoff exit 0 after 4790 s

``record`` is not applicable in a run with ``--record``, which writes the
figures instead of comparing them. The project checks of the same run::

    CHECK flat_timing PASS 9.6 0 (setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 69.1 ps, PHY lead ff 113.9 ps)
    CHECK slvt_share PASS 0.0% 35% (highest at dbf_slice)
    CHECK utilization PASS 52.2% 49.7-54% (dbf_slice build/dbf_slice/3_3_place.def)
    CHECK utilization PASS 52.8% 52-54% (dbf_slice build/dbf_slice/6_final.def)
    CHECK channels PASS 10.27um 12um (6 channels)
    CHECK output_latency PASS 3cycles 4cycles (slice register to PHY capture, equal for every slice)
    CHECK reset_sim PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK reset_sim_gates PASS 0X 0X (3072 live cycles from cycle 213688)
    CHECK scan_shift PASS 0 0 (chain 0: 3886 flops, 0 wrong, 0 unknown; chain 1: 3885 flops, ...)
    CHECK scan_shift_die PASS 0 0 (chain 0: 3886 flops on clk, 0 wrong, 0 unknown; ...)
    CHECK phy_ir PASS 0.76% 1.5% (u_phy VSS at 0.7 V)
    CHECK slice_invariants PASS 0 0 (11 runs, no checker report)

The layouts are those of release 1.0. Every layout figure of the run equals
that of the closing run of commit eca6cf5 (runs/closure.rst), and the
pictures of the routed slice and of the routed top made from this build are
byte for byte the ones in ``runs/images/``.

2 Slice Testbench
-----------------

The slice's mutant check now runs the slice's own testbench, which drives
every input at the values that the interface specification, section 5,
allows. The draw is that of release 1.0, since it follows from the RTL and
the default seed alone. The following table gives the figures before and
after.

=================================  ====================  ==================  ==================
Figure                             Limit                 Release 1.0         Release 1.1
=================================  ====================  ==================  ==================
mutants, all modules               26 of 30              25 of 30            26 of 30
mutants, control logic             14 of 20              14 of 20            17 of 20
line coverage                      90%                   100%                100%
branch coverage                    90%                   98.5%               100%
testbench time, all runs           40 s                  part of the die's   0.835 s
mutant check time                  none                  1,980 s             1,259 s
=================================  ====================  ==================  ==================

Mutants 6, 96, 102 and 107 are now caught. The seven survivors (13, 15, 21,
34, 103, 110, 117) and their reasons, in the slice's interface terms, are
listed in tb/README.rst, section 5.2::

    PASS  mutants      2 of 2 items passed, 1259 s
            pass all: 86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent, 1 set aside)
            pass control: 85 % (at least 70), 17 of 20 caught (7 others proved equivalent, 1 set aside)

3 Power
-------

The slice's power comes from the workload run of its own testbench, which
carries slice 0's share of the die's workload. It rose from 52.7 mW to
57.7 mW at TT. The macros' share stayed at 37.4 mW, while the combinational
and switching power grew (1.7 to 4.3 mW and 4.1 to 6.5 mW). Power is the
mean over the whole run. The die's run lasts 197,356 ns, of which its 48
live frames fill about 12%, while the slice's run lasts 44,706 ns with 49
live frames, about 56%. The difference lies ahead of the traffic: the
slice's run writes its configuration through its own port at 1 GHz, the
die's through the AHB-Lite slave at 250 MHz. The die
counts each slice copy with the slice run's power, so its figure rose by
four times the difference, from 293.4 mW to 313.3 mW. The die's static drop
rose with it, to 1.42% on VDD and 1.58% on VSS (limit 2%). The slice's
drop is 0.73% on VDD and 0.59% on VSS (limit 1%).

4 Hand-Off
----------

``make handoff`` was run on the same build right after ``make signoff``
(runs/handoff.rst). It wrote 27 files and a MANIFEST. Each SDC stands alone,
and a timing session that reads only the folder and the kit's libraries gave
every figure of the flat timing summary within 0.05 ps.

5 Release Runs
--------------

``signoff run --release`` was then run at each level on the same build, one
after the other, each into a folder of its own. Both passed the release bars,
with ``record`` now comparing every figure with the ones just written::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slice release exit 0 after 1242 s
    SIGNOFF PASS aurochs_dbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    top release exit 0 after 2548 s

6 Rebuild of the Release Commit
-------------------------------

The release commit 0fbf591 differs from commit 9957db1 only in documents, run
records and ``runs/signoff.csv``. A clean clone of it, with an empty build
folder, was rebuilt with ``make signoff SIGNOFF_ARGS="-j 8"`` (4,574 s,
without ``--record``, so ``record`` compared every figure with the release's)
and then ``make handoff`` (63 s), while CI ran beside it::

    SIGNOFF PASS dbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS aurochs_dbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    make signoff exit 0 after 4574 s
    CHECK handoff_flat PASS 0.05 1.0 (largest gap 0.05 ps against 1.0 ps, setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 69.1 ps)
    make handoff exit 0 after 63 s

All twelve project checks passed again. Of the 86 figures of the slice's
report and the 91 of the die's, only the simulation time differs (0.80 s
against 0.84 s, 15.5 s against 13.6 s). The 27 hand-off files match those of
the sign-off run byte for byte, and only the MANIFEST's first line differs,
which now names the commit without local changes.

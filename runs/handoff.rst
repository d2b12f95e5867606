.. ============================================================================
.. handoff.rst : hand-off build of release 1.1
.. ============================================================================

Hand-Off Build of Release 1.1
=============================

``make handoff`` was run in the clone of the release 1.1 sign-off run (commit
9957db1, ``runs/release11.rst``) right after ``make signoff``. It found both
layouts up to date, wrote the constraints of both levels, collected 27 files
and a MANIFEST in ``build/handoff`` and replayed flat timing from the folder,
in 61 s::

    handoff: 27 files and MANIFEST in build/handoff
    CHECK handoff_flat PASS 0.05 1.0 (largest gap 0.05 ps against 1.0 ps, setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 69.1 ps)

The MANIFEST names the commit as having local changes, because
``--record`` had rewritten ``runs/signoff.csv`` in that clone. The folder is
not committed. Release 1.0 had 29 files: the two common SDC files are gone,
because every SDC now stands alone (section 5). The sections below keep short
excerpts of the flat timing reports, which come from ``make
check-flat-timing`` on both levels with each slice's SPEF under its instance.
The layouts are those of release 1.0, and so are the excerpts.

1 Worst Flat Paths
------------------

Setup at SS is set by the IFFT twiddle product of every slice, with the same
slack in all four::

    max_delay/setup group clk
    u_slice2/u_ifft.u_twiddle16.re_wi_low[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1270.3 1238.9   31.4 (MET)
    u_slice1/u_ifft.u_twiddle16.re_wi_low[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1283.9 1252.5   31.4 (MET)

Hold at FF is set by an AHB-Lite input of the top (``hclk``) and, for
``clk``, by scan paths in the carrier input::

    min_delay/hold group clk
    u_carrier_in.rd_valid$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  219.3  229.5   10.2 (MET)
    min_delay/hold group hclk
    u_ahb_slave.launch_addr[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)   60.5   70.1    9.6 (MET)

2 PHY Capture
-------------

The worst PHY capture paths, setup at SS and hold at FF::

    Startpoint: u_output_pack.tx_ctrl[0]$_DFF_P_
    Endpoint: u_phy (rising edge-triggered flip-flop clocked by clk)
     369.1  369.1   clock network delay (propagated)
       0.9  664.9 v u_phy/tx_ctrl[0] (element_phy)
     121.2 1121.2   clock network delay (propagated)
     -30.0 1061.2   library setup time
            396.3   slack (MET)

    Startpoint: u_output_pack.tx_ctrl[14]$_DFF_P_
    Endpoint: u_phy (rising edge-triggered flip-flop clocked by clk)
     196.5  196.5   clock network delay (propagated)
       0.8  246.1 v u_phy/tx_ctrl[14] (element_phy)
      78.9   78.9   clock network delay (propagated)
      90.0  176.9   library hold time
             69.1   slack (MET)

3 PHY Clock Lead
----------------

The PHY's clock pin leads the 144 registers that drive it by more than the
60 ps that its capture needs at FF::

    phy_clock_lead_ss_ps          168.8
    phy_clock_lead_ff_ps          113.9
    CHECK flat_timing PASS 9.6 0 (setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 69.1 ps, PHY lead ff 113.9 ps)

4 Sign-Off Summaries
--------------------

The summary lines of the two whole runs of the ``make signoff`` of release
1.1::

    SIGNOFF PASS dbf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS aurochs_dbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

5 Constraints That Stand Alone
------------------------------

The flow's constraints count every port delay from the register nearest the
mean clock arrival, which the sign-off installation's procedures find once
the tree is built. The hand-off SDCs carry that choice as a fixed reference
pin, found on the signed-off layout, so none of them sources a file. The
references of this build were the following::

    aurochs_dbf func, shift   clk   u_slice3/u_mac.bank_word[1][26]$_DFFE_PP_/CLK
    aurochs_dbf func, shift   hclk  u_crossing.req_addr[13]$_DFFE_PP_/CLK
    dbf_slice   func, shift   clk   u_ifft.u_bf2.line[0][35]$_DFF_P_/CLK

The die is resolved flat, as the flat timing check times it, and its clk
reference lies in slice 3 because the slices hold most of the die's
registers. Its files also carry the slice SRAM derates that flat timing
adds (``constraints/aurochs_dbf.flat.sdc``).

``make handoff-replay`` then timed the die from the folder alone: both
netlists, the SPEF of each level at SS and FF, the PHY's Liberty and the
die's func-mode SDC, with only the kit's cell and SRAM libraries from
outside. It compares every figure of the flat timing summary with the flat
report, within 1 ps. The figures were the following::

    figure                   flat report     hand-off     gap
    setup_wns_ss_ps                31.4        31.36   -0.04
    hold_wns_ff_ps                  9.6         9.60   -0.00
    slice_out_setup_ss_ps         528.8       528.84    0.04
    slice_out_hold_ff_ps           48.9        48.90    0.00
    broadcast_setup_ss_ps         387.1       387.07   -0.03
    broadcast_hold_ff_ps           64.9        64.94    0.04
    phy_setup_ss_ps               396.3       396.33    0.03
    phy_hold_ff_ps                 69.1        69.13    0.03
    inputs_setup_ss_ps            243.6       243.55   -0.05
    inputs_hold_ff_ps               9.6         9.60   -0.00
    outputs_setup_ss_ps           276.2       276.16   -0.04
    outputs_hold_ff_ps             54.5        54.53    0.03
    phy_clock_lead_ss_ps          168.8       168.84    0.04
    phy_clock_lead_ff_ps          113.9       113.93    0.03

The gaps are the rounding of the report to 0.1 ps. Both failure tests were
run on this build. ``tests/scripts/handoff_replay_fails.sh`` moves the die's
clk reference to a PHY launch register and is refused by 30.4 ps::

    handoff_replay_fails: rejected, CHECK handoff_flat FAIL 30.37 1.0 (largest gap 30.37 ps against 1.0 ps, ...;
      over the limit: inputs_setup_ss_ps, outputs_setup_ss_ps, outputs_hold_ff_ps)

``tests/scripts/handoff_sdc_fails.sh``, which ``make test-checks`` runs,
shows the collection refusing an SDC with a ``source`` line, naming the file,
and the writer refusing constraints that source an unknown file or name a
clock without a reference.

The replay covers the die's func mode at SS and FF. The slice's files and
the shift-mode files were written the same way but were not replayed, and no
session at TT was run.

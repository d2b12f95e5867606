.. ============================================================================
.. handoff.rst : hand-off build of the closing run
.. ============================================================================

Hand-Off Build of the Closing Run
=================================

``make handoff`` was run in the clone of the closing sign-off run (commit
eca6cf5, ``runs/closure.rst``) right after ``make signoff``. It found both
layouts up to date and collected 29 files and a MANIFEST in
``build/handoff`` in 6 s::

    handoff: 29 files and MANIFEST in build/handoff

The MANIFEST names the commit as having local changes, because
``--record`` had rewritten ``runs/signoff.csv`` in that clone. The folder is
not committed. The sections below keep short excerpts of its flat timing
reports, which come from ``make check-flat-timing`` on both levels with each
slice's SPEF under its instance.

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

The summary lines of the two whole runs of the closing ``make signoff``::

    SIGNOFF OPEN dbf_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN aurochs_dbf (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

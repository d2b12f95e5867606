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

6 Die Constraints for Both Kinds of Session
-------------------------------------------

The die's SDC of section 5 counted ``clk`` from
``u_slice3/u_mac.bank_word[1][26]$_DFFE_PP_/CLK``. A session that times the
die with the slices as their Liberty views has no such pin, so it could not
read the file. The writer now moves a reference that lies inside a slice to
the last top-level pin on its clock path, the input of the buffer that drives
``u_slice3/clk``, and writes the rest of the path, early and late, as a
figure for each corner. The session selects the corner with
``aurochs_dbf_corner``. The references of this build were the following::

    aurochs_dbf func, shift   clk   clkbuf_leaf_1_clk/A, for u_slice3/u_mac.bank_word[1][26]$_DFFE_PP_/CLK
                                    ss 176.227 209.032, tt 131.773 155.094, ff 107.275 125.389 (early, late, ps)
    aurochs_dbf func, shift   hclk  u_crossing.req_addr[13]$_DFFE_PP_/CLK
    dbf_slice   func, shift   clk   u_ifft.u_bf2.line[0][35]$_DFF_P_/CLK

The die is now resolved at SS, TT and FF, and the sign-off procedures chose
the same registers as before. ``make handoff-collect``, ``make
handoff-replay`` and ``make handoff-replay-top`` were run on the release 1.1
build with four threads (87 s, 14 s and 96 s). The slice's SDC files are byte
for byte those of section 5. The flat replay now runs one session a corner
and gave the figures of the old file within 0.001 ps, and the flat reports'
figures within the same 0.05 ps as before::

    CHECK handoff_flat PASS 0.05 1.0 (largest gap 0.05 ps against 1.0 ps, setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 69.1 ps)

``build/signoff/aurochs_dbf`` of this build holds a later bench run without
the slack check, so the top's sign-off timing was taken from ``signoff run
signoff/aurochs_dbf.toml -D build=build --only slack -j 4``, run into a
scratch folder (114 s, 36 of 36 items passed). Its func-mode figures equal
those of ``runs/signoff.csv`` (setup 0.212336 ns, hold 0.009964 ns). The
replay with the slice views ran in ``sta`` with ``TOP_SIGNOFF`` naming that
folder. The following table gives its figures in ps, with sign-off's
parasitics and reference pins (replay) and with the folder alone.

====================  ========  ========  ============
Figure                Sign-off  Replay    Folder alone
====================  ========  ========  ============
setup/func/SS         212.34    212.34    205.99
output_setup/func/SS  341.64    341.63    279.67
hold/func/SS          31.73     31.73     30.80
output_hold/func/SS   124.62    124.62    125.39
setup/func/TT         338.45    338.45    360.96
output_setup/func/TT  419.39    419.38    373.97
hold/func/TT          18.04     18.04     17.46
output_hold/func/TT   82.84     82.83     83.18
setup/func/FF         401.36    401.36    420.12
output_setup/func/FF  462.41    462.41    426.48
hold/func/FF          9.96      9.96      9.76
output_hold/func/FF   58.27     58.27     58.53
====================  ========  ========  ============

::

    CHECK handoff_top PASS 0.00 1.0 (largest gap 0.00 ps against 1.0 ps, the views as handed off up to 61.97 ps from sign-off)

The worst paths are sign-off's own in every row. The hand-off folder alone
differs for two reasons, which a further session with sign-off's parasitics
and the folder's references separated. The folder's SPEF is the layout's
extraction, and sign-off extracts its own, which moves the top's worst
register path at SS by 6.35 ps and every other figure by 1.72 ps or less.
Sign-off counts the ``clk`` ports from the top register nearest the mean of
the top's registers alone (``u_broadcast.bc_data[125]`` at SS), whose clock
comes about 28 ps later at SS and 15 to 17 ps later at FF than the die's
reference,
and its ``hclk`` register differs too. That moves the ``clk`` port figures
by 17 to 60 ps, with the reconvergence credit of the two references, and the
``hclk`` ones by 0.31 ps or less. The same judged sessions in the layout
program's own timer gave 211.29 ps for setup at SS and were 10 to 36 ps short
on every output-port figure, so that replay runs in ``sta``.

Three failure tests were run with their work folders outside the build::

    handoff_replay_fails: rejected, CHECK handoff_flat FAIL 30.37 1.0 (largest gap 30.37 ps against 1.0 ps, ...;
      over the limit: inputs_setup_ss_ps, outputs_setup_ss_ps, outputs_hold_ff_ps)
    handoff_replay_top_fails: rejected, CHECK handoff_top FAIL 118.73 1.0 (largest gap 118.73 ps against 1.0 ps, ...;
      over the limit: setup/func/FF, output_setup/func/FF, hold/func/FF)
    handoff_replay_top_fails: rejected, CHECK handoff_top FAIL - 0 (inside_ss.log: replay_top: SDC: Error 130:
      aurochs_dbf.func.sdc line 77, pin  not found.)
    handoff_sdc_fails: rejected, standalone_sdc: .../latencies.txt gives latencies by corner, so --corner-variable is needed
    handoff_sdc_fails: rejected, standalone_sdc: .../aurochs_dbf.common.sdc:33: can't add the clock latency to this use of $clk_outside

The first moves the ``clk`` reference to a PHY launch register. The second
puts the slice's slow view in place of its fast one, and then counts ``clk``
from the register inside ``u_slice3`` as the old file did, which the session
with the slice views cannot read. The third also still refuses the cases of
section 5. A session that reads the die's SDC without ``aurochs_dbf_corner``
stops at its first command.

``make handoff`` as a whole was not run, because its first step would
rewrite ``build/macro_views/fakeregfile_128x64.lef``, whose script is newer in
this checkout, and the build folder was to take the hand-off outputs alone.
The shift-mode files were written the same way but not replayed, the flat
replay ran at SS and FF only, and the die's timing with the slice views was
not compared with flat timing path by path.

7 PHY Capture under Both Readings
---------------------------------

The PHY views document gave the data sheet's 90 ps setup and 30 ps hold as
the values of the Liberty arcs, which hold 30 ps and 90 ps. The views refer
the figures of the PHY's capture flop to the ``clk`` pin through the PHY's
60 ps insertion. All three Liberty files hold the same arcs::

    setup_rising   tx_data, tx_ctrl   rise 30, fall 30
    hold_rising    tx_data, tx_ctrl   rise 90, fall 90
    min_clock_tree_path, max_clock_tree_path   clk   rise 60, fall 60

A session at SS with the clock left ideal showed how the insertion enters.
The capture clock reaches ``u_phy/clk`` with a network delay of -60.0 ps,
then the 30 ps arc applies, so the flop sees 90 ps. With the clock propagated
the pin takes the tree's arrival (121.2 ps at SS) and the insertion does not
enter.

The project's flat timing script was run twice on the release 1.1 layouts,
into a scratch folder, once with the views as built and once with a copy
whose setup and hold arcs were exchanged, which reads the data sheet's
figures at the pin. Both passed, and all other figures of the summary were
equal::

    as built   CHECK flat_timing PASS 9.6 0 (setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 69.1 ps, PHY lead ff 113.9 ps)
    at the pin CHECK flat_timing PASS 9.6 0 (setup ss 31.4 ps, hold ff 9.6 ps, PHY hold ff 129.1 ps, PHY lead ff 113.9 ps)

The following table gives the PHY capture figures.

===========================  =========  ========  ===========  ==========
Reading                      Setup arc  Hold arc  Setup, SS    Hold, FF
===========================  =========  ========  ===========  ==========
at the capture flop (views)  30 ps      90 ps     +396.3 ps    +69.1 ps
at the ``clk`` pin           90 ps      30 ps     +336.3 ps    +129.1 ps
===========================  =========  ========  ===========  ==========

The worst paths start at ``u_output_pack.tx_ctrl[0]`` at SS and
``u_output_pack.tx_ctrl[14]`` at FF in both runs::

    -30.0 1061.2   library setup time     396.3   slack (MET)     as built, SS
    -90.0 1001.2   library setup time     336.3   slack (MET)     at the pin, SS
     90.0  176.9   library hold time       69.1   slack (MET)     as built, FF
     30.0  116.9   library hold time      129.1   slack (MET)     at the pin, FF

TT was not timed, and the PHY clock lead, which the design specification
derives from the insertion, was not reassessed for the pin reading.

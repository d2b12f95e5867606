.. ============================================================================
.. power12.rst : power at the operating point and clock gating
.. ============================================================================

Power at the Operating Point and Clock Gating
=============================================

Until release 1.1 both levels took their power from the workload runs, which
are mostly configuration traffic: the die's workload run lasts 197,356 ns
with 48 live frames, about 12% of it, and the slice's is about 56% live. The
payload streams without pause, so the sign-off power and the static drop now
come from the operating point, full traffic, and an idle point is measured
beside it. The clock-gating plan of the design specification, section 8, was
then built at both levels.

1 Measuring Points
------------------

Both points are cases written by the model (tb/README.rst, sections 3 and 6).
The full-traffic cases fill all 64 slots of both layers with carriers of
widths 1 to 16, so each frame carries 128 subchannel samples, with
full-scale random weights, coefficients and samples and no configuration
access inside the window. The idle cases load the same sets and make them
live over blocks of eight beats of a carrier whose record is not valid, so
every beat is dropped and every slot is broadcast as zero. Each point is
measured over 8,192 ns, 16 frames, of steady traffic, as given in the
following table.

=======  =====================  ========================================  ===================  =================================
Level    Point                  Run                                       Window (ns)          Configuration
=======  =====================  ========================================  ===================  =================================
slice    operating              ``+test=full``                            32,417 to 40,609     ``signoff/dbf_slice.toml``
slice    idle                   ``+test=idle``                            32,417 to 40,609     ``signoff/dbf_slice_idle.toml``
die      operating              ``+test=workload +case=full``             214,051 to 222,243   ``signoff/aurochs_dbf.toml``
die      idle                   ``+test=workload +case=idle``             214,051 to 222,243   ``signoff/aurochs_dbf_idle.toml``
=======  =====================  ========================================  ===================  =================================

The slice window covers the 16 output frames of B1, from edge 32,418, well
after the first live frame at edge 24,226, and ends before the last frame
with samples. The die's output is live at every element from edge 213,700.
Its window starts 351 edges later, so that it holds the whole 1,024-beat
burst of B2 (edges 221,223 to 222,242), one block's input at the rate that
full load needs, and it ends before the FLAGS read at edge 233,512. The
bench's edge i of the die falls at i + 0.5 ns and the slice's at i - 0.5 ns.
Both boundaries were read from scratch copies of the benches with extra
printouts, kept outside the repository. The die's idle run is not one of
the bench's twelve runs, so its power configuration names its plusargs. In
the idle configurations each slice copy counts at the slice's idle power,
through the slice's idle report.

2 Baseline on Release 1.1
-------------------------

The four points were run on the layouts of release 1.1 (the RTL of commit
3cfe03e, layouts equal to those of the release run) with ``signoff run ...
--only power,ir,lvs``, each into a folder of its own under
``build/signoff/base11_*``. The slice runs include ``lvs`` because the top
counts a slice's power only from a report that has read its GDS. The power
by class is given in the following table, in mW at TT. Sign-off's classes
are internal, switching and leakage, and separately clock, sequential,
combinational and macro. A die figure counts each slice copy under macro.

=========================  ========  ========  =========  =======  =====  ==========  =============  ======
Point                      Total     Internal  Switching  Leakage  Clock  Sequential  Combinational  Macro
=========================  ========  ========  =========  =======  =====  ==========  =============  ======
slice, operating           63.6      41.3      9.2        1.0      3.6    15.1        7.4            37.5
slice, idle                52.1      35.1      4.0        1.0      3.6    9.5         1.6            37.4
slice, release 1.1 run     57.7      38.2      6.5        1.0      3.6    12.3        4.3            37.5
die, operating             337.8     30.5      1.8        1.3      1.7    2.8         0.9            332.5
die, idle                  291.0     30.0      1.1        1.3      1.7    2.5         0.1            286.7
die, release 1.1 run       313.3     30.0      1.2        1.3      1.7    2.5         0.2            308.9
=========================  ========  ========  =========  =======  =====  ==========  =============  ======

The operating point lies 10% above the release 1.1 run at the slice and 8%
at the die. The slice's registers draw 15.1 mW and its clock tree 3.6 mW
there. The static drop at both points is given in the following table,
against 1.0% in the slice, 2.0% at the top and 1.5% at the PHY's pins. The
PHY figures come from ``make check-phy-ir`` on each die run's drop maps.

=========================  ===============  ===============  ============================================
Point                      VDD              VSS              Worst place
=========================  ===============  ===============  ============================================
slice, operating           0.84% (5.9 mV)   0.61% (4.3 mV)   VDD at a macro clock buffer
slice, idle                0.71% (5.0 mV)   0.59% (4.1 mV)
die, operating             1.56% (10.9 mV)  1.59% (11.2 mV)  VDD at ``u_slice3``, VSS at ``u_slot_map1``
die, idle                  1.28% (9.0 mV)   1.57% (11.0 mV)
PHY pins, operating        0.64%            0.76%
PHY pins, idle             0.64%            0.76%
=========================  ===============  ===============  ============================================

Every drop limit holds at the operating point on release 1.1's grid, so the
grid was left as it is. The sign-off configurations of both levels now take
their power from the operating point, and the idle configurations stand
beside them.

3 Clock Gating
--------------

The gating plan of the design specification, section 8, was built at both
levels with every gate in the RTL (the slice's and the top's RTL of this
release). The registers behind gates in the synthesized netlists are given
in the following table.

=====  ====================  ======================  =====  =============
Level  Release 1.1           Release 1.2             Gates  Smallest gate
=====  ====================  ======================  =====  =============
slice  98 of 7,771 (1.3%)    1,434 of 7,908 (18.1%)  17     24
top    384 of 2,595 (14.8%)  2,048 of 2,597 (78.9%)  47     10
=====  ====================  ======================  =====  =============

Two groups of the first gated RTL were taken back. The carrier input's port
register had a gate whose enable came straight from ``cin_valid``. The
testbench drives the carrier stream 0.1 ns after a clock edge, but a call
that starts on an ``hclk`` edge can drive it on a ``clk`` edge. The gate then
missed the first beat of a block while ``port_valid`` took it, and the
four-state run ``early`` of the slice checkers failed with 64,819 wrong
words after its ``clk`` reset. The slice's ``bc_data`` and ``cfg_`` port
registers had gates on ``bc_valid`` and ``cfg_valid`` straight from the
ports, and a trial layout gave ``u_in.u_bc_gate`` 8.9 ps of enable setup at
SS, because the gate's clock pin lies about 90 ps ahead of its registers.
All three port registers now load in every cycle, as before.

Both tree scripts now hang each SRAM on a leaf reached from ``clk`` without a
gate. On the gated netlist the old rule would have put 6 of the 8 slice SRAMs
behind gates. ``make check-sram-clocks`` traces all 19 SRAM clock pins of
both final netlists back to ``clk``::

    CHECK sram_clocks PASS 0 0 (19 SRAM clock pins, none behind a gate)

Clock arrival was measured by ``make clock-report`` on each level's final
database with the flow's SS and FF parasitics, in func mode, on the layouts
of release 1.1 and on those of the sign-off run of release 1.2 (commit
578752e, runs/release12.rst). Arrivals are the late rising edge at SS
and the early one at FF, in ps. The top's figures cover its own registers,
because each slice is a Liberty view there.

=====================================  ===============  ===============  ===============  ===============
Group                                  1.1, SS mean     1.2, SS mean     1.1, FF mean     1.2, FF mean
                                       (skew)           (skew)           (skew)           (skew)
=====================================  ===============  ===============  ===============  ===============
slice, all registers                   186.2 (21.2)     236.7 (20.8)     94.0 (12.4)      122.0 (17.6)
slice, SRAM clock pins                 196.0 (31.9)     248.9 (33.2)     101.4 (21.3)     130.9 (25.3)
top, ``clk`` registers                 366.7 (17.8)     400.5 (24.5)     194.7 (18.1)     204.5 (15.5)
top, ``hclk`` registers                82.7 (2.5)       130.6 (3.9)      39.3 (2.2)       61.5 (10.3)
top, SRAM clock pins                   361.8 (73.8)     410.9 (15.8)     193.8 (37.2)     215.7 (7.8)
=====================================  ===============  ===============  ===============  ===============

Each gate adds a level to the tree, so the insertion grew by about 50 ps in
the slice and 34 ps at the top, while the skew among registers moved by 8.1 ps
at most from release 1.1's. The placement step puts each gate on the register
nearest its registers' centroid. In the layout of commit 28029e8 the tree
step had then moved the broadcast gate of slice 3
(``u_broadcast.g_stage2[3]``) 90.9 um from that centroid (its detailed
placement moved no cell more than 2.4 um), so the top's tree script now
holds every gate in place while the tree is built (commit 578752e). In the
release layouts every gate of both levels lies within 12.6 um of its
registers' centroid, all but four within 6.1 um (the slice's
``u_out.u_rdata_gate``, 12.6 um, and the top's ``u_config.u_answer_gate``,
``u_slot_map.g_capture[1]`` and ``u_config.g_request[3]``, 11.5, 7.7 and 7.3
um). The registers behind each gate spread by 6 ps at most at SS, except the
48 behind ``u_broadcast.g_stage2[3]``, which spread by 11.2 ps: one of
them, ``bc_data[0]``, lies 174 um from the gate, beside the logic that it
feeds, and the group's earliest arrival lies 8.9 ps before its mean. That gate's enable has
323.7 ps of setup slack, the least of the top's gates. The top's SRAM spread
fell from 73.8 ps to 15.8 ps, because a buffer that drives only clock gates
no longer counts as a leaf: in release 1.1, ``u_ct_bank0`` hung on such a
buffer, 68 ps ahead of the registers. The worst slack of the gates' enable checks is given
in the following table.

=====  ======================  ======================  =====================  =====================
Level  1.1, setup at SS (ps)   1.2, setup at SS (ps)   1.1, hold at FF (ps)   1.2, hold at FF (ps)
=====  ======================  ======================  =====================  =====================
slice  451.6                   343.2                   87.5                   88.4
top    616.5                   323.7                   92.1                   84.5
=====  ======================  ======================  =====================  =====================

4 Before and After
------------------

The following tables set the baseline of section 2, on release 1.1's RTL
and layouts, beside the gated design of release 1.2. The release 1.2
figures at the operating point come from the sign-off run of release 1.2 on
commit 578752e (runs/release12.rst), and those at the idle point from the
idle configurations run on the same build with ``signoff run ... --only
power,ir,lvs`` (slice) and ``--only power,ir`` (die), in folders
``build/signoff/dbf_slice_idle`` and ``build/signoff/aurochs_dbf_idle``.
Registers behind gates are counted by ``make gate-report`` in each level's
synthesized netlist. Power is in mW at TT.

=========================  ==========================================  ==========================================
Point                      Release 1.1: total (internal, switching,    Release 1.2: total (internal, switching,
                           leakage; clock, sequential,                 leakage; clock, sequential,
                           combinational, macro)                       combinational, macro)
=========================  ==========================================  ==========================================
slice, operating           63.6 (41.3, 9.2, 1.0; 3.6, 15.1, 7.4,       63.5 (41.3, 9.2, 1.0; 3.9, 14.8, 7.4,
                           37.5)                                       37.5)
slice, idle                52.1 (35.1, 4.0, 1.0; 3.6, 9.5, 1.6,        49.7 (33.6, 3.1, 1.0; 3.4, 8.1, 1.0,
                           37.4)                                       37.3)
die, operating             337.8 (30.5, 1.8, 1.3; 1.7, 2.8, 0.9,       335.6 (28.7, 1.5, 1.3; 1.3, 1.1, 0.9,
                           332.5)                                      332.3)
die, idle                  291.0 (30.0, 1.1, 1.3; 1.7, 2.5, 0.1,       279.1 (28.2, 0.7, 1.3; 1.3, 0.7, 0.0,
                           286.7)                                      277.2)
=========================  ==========================================  ==========================================

At the operating point the slice saves 0.1 mW: every group of the datapath
loads in most cycles at full traffic, so the registers' 0.3 mW saved is
spent again in the gates and the deeper tree (clock 3.6 to 3.9 mW). At the
idle point the slice saves 2.4 mW (4.6%), 1.4 mW of it in the registers.
The die counts each slice copy under macro, so its own logic is the total
less the macro column: 5.3 to 3.3 mW at the operating point and 4.3 to
1.9 mW at idle, where the four slices add 9.6 mW of the die's 11.9 mW
saved. The static drop is given in the following table, with its limit.

=========================  =======  ===============  ===============
Point                      Limit    Release 1.1      Release 1.2
                                    (VDD, VSS)       (VDD, VSS)
=========================  =======  ===============  ===============
slice, operating           1.0%     0.84%, 0.61%     0.71%, 0.56%
slice, idle                1.0%     0.71%, 0.59%     0.65%, 0.56%
die, operating             2.0%     1.56%, 1.59%     1.56%, 1.57%
die, idle                  2.0%     1.28%, 1.57%     1.22%, 1.55%
PHY pins, operating        1.5%     0.64%, 0.76%     0.64%, 0.76%
PHY pins, idle             1.5%     0.64%, 0.76%     0.64%, 0.76%
=========================  =======  ===============  ===============

The slice's worst VDD point lies at a macro clock buffer in both layouts
(``clkbuf_macro_7`` in release 1.2), and its drop there follows the
buffer's place as much as the power. Timing, size and clock figures are
given in the following table. Slack is sign-off's, setup at SS and hold at
FF; flat timing is ``make check-flat-timing``; the clock figures are those
of section 3 (SS, late, all registers of the level's own clock ``clk``).

=========================================  ======================  ======================
Figure                                     Release 1.1             Release 1.2
=========================================  ======================  ======================
slice registers behind gates               98 of 7,771 (1.3%)      1,434 of 7,908 (18.1%)
top registers behind gates                 384 of 2,595 (14.8%)    2,048 of 2,597 (78.9%)
slice setup, hold                          +31.5 ps, +8.7 ps       +23.6 ps, +8.0 ps
top setup, hold                            +212.3 ps, +10.0 ps     +201.3 ps, +8.6 ps
flat setup, hold                           +31.4 ps, +9.6 ps       +27.0 ps, +8.8 ps
PHY hold and clock lead at FF (flat)       +69.1 ps, 113.9 ps      +78.7 ps, 127.2 ps
slice insertion and skew at SS             186.2 ps, 21.2 ps       236.7 ps, 20.8 ps
top insertion and skew at SS               366.7 ps, 17.8 ps       400.5 ps, 24.5 ps
slice cells, synthesized                   29,263                  29,407
top cells, synthesized                     6,674                   6,252
slice standard-cell area                   5,289.8 um²             5,389.4 um²
top standard-cell area                     1,596.1 um²             1,605.7 um²
slice utilization, placed and routed       52.2%, 52.8%            52.5%, 53.3%
=========================================  ======================  ======================

The release 1.1 slack, cell and area figures are those of its sign-off run
(runs/release11.rst). The slice lost 7.9 ps of setup. Its worst setup path
in the release 1.2 run is the broadcast input ``bc_data`` into its ungated
port register ``u_in.bc_data_q``; the worst path of the release 1.1 run was
not read for this comparison. The top's synthesized cells fell by 422, because a gated register needs no
multiplexer to hold its value; its placed standard-cell area still grew by
9.6 um², with the tree's and repair's buffers. The top's utilization was
not compared, because the release 1.1 run did not record it; in release 1.2
sign-off reads 70.9%, of which the slices and SRAMs fill all but
1,606 um². The top lost 11.0 ps of setup and 1.4 ps of hold, and flat
hold fell by 0.8 ps; all stay above their limits.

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

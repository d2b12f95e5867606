.. ============================================================================
.. README.rst : table of layout runs
.. ============================================================================

Runs
====

Every layout run that decided something is listed in the following table,
with its record. Slack is at the slow corner for setup, with the 5% derates
and 10% on the SRAM views; hold is at the fast corner once a clock tree
exists, and with ideal clocks before it. Figures that a run did not produce are
marked n.a.

=================  ============  =========  ========  =========  =========  ========  ========  ==========  ========================
Run                Level         Stage      WNS ps    TNS ps     Hold ps    Overflow  DRC       Area um2    Record
=================  ============  =========  ========  =========  =========  ========  ========  ==========  ========================
slice place 2      dbf_slice     placed     -13.9     n.a.       +3.5       n.a.      n.a.      n.a.        slice_place.rst
slice place 4      dbf_slice     placed     +8.5      0          n.a.       n.a.      n.a.      n.a.        slice_place.rst
slice place 5      dbf_slice     placed     +4.4      0          -3.0       n.a.      n.a.      5,154.9     slice_place.rst
top place 1        aurochs_dbf   placed     -148.6    -442.2     n.a.       0         n.a.      n.a.        top_place.rst
top place 2        aurochs_dbf   placed     +30.3     0          n.a.       0         n.a.      n.a.        top_place.rst
top place 3        aurochs_dbf   placed     +20.5     0          n.a.       0         n.a.      n.a.        top_place.rst
top place 4        aurochs_dbf   placed     +17.7     0          n.a.       0         n.a.      n.a.        top_place.rst
top place 6        aurochs_dbf   placed     +152.5    0          n.a.       0         n.a.      1,442       top_place.rst
slice route 1      dbf_slice     GDS        +8.9      0          +7.8       0         322       5,385.6     slice_route.rst
top route P        aurochs_dbf   placed     +122.1    0          -0.2       0         n.a.      1,440       top_route.rst
top route 1        aurochs_dbf   routed     +232.9    0          +10.1      0         551       1,585       top_route.rst
top route 3        aurochs_dbf   GDS        +215.2    0          +10.3      0         0         1,579       top_route.rst
slice route 2      dbf_slice     GDS        +22.6     0          +11.0      0         0         5,276.5     slice_route2.rst
top route 4        aurochs_dbf   GDS        +186.0    0          +9.7       0         0         1,588.6     top_route.rst
top drop 2         aurochs_dbf   GDS        +125.7    0          +10.2      0         0         n.a.        top_ir.rst
top route 5        aurochs_dbf   GDS        +225.3    0          +10.0      0         0         1,573.1     top_route.rst
top handoff        aurochs_dbf   GDS        +207.3    0          +8.4       0         n.a.      n.a.        signoff_top.rst
slice freeze       dbf_slice     GDS        +31.4     0          +10.8      1         0         5,289.8     outline_freeze.rst
top freeze 2       aurochs_dbf   GDS        +216.5    0          +9.0       0         0         1,578.8     outline_freeze.rst
top freeze 3       aurochs_dbf   GDS        +205.2    0          +9.6       0         0         1,596.1     outline_freeze.rst
closing slice      dbf_slice     sign-off   +31.5     0          +8.7       1         0         5,289.8     closure.rst
closing top        aurochs_dbf   sign-off   +212.3    0          +10.0      0         0         1,596.1     closure.rst
release 1.1 slice  dbf_slice     sign-off   +31.5     0          +8.7       1         0         5,289.8     release11.rst
release 1.1 top    aurochs_dbf   sign-off   +212.3    0          +10.0      0         0         1,596.1     release11.rst
release 1.2 slice  dbf_slice     sign-off   +23.6     0          +8.0       1         0         5,389.4     release12.rst
release 1.2 top    aurochs_dbf   sign-off   +201.3    0          +8.6       2         0         1,605.7     release12.rst
release 1.3 slice  dbf_slice     sign-off   +17.0     0          +8.1       0         0         5,476.5     release13.rst
release 1.3 top    aurochs_dbf   sign-off   +216.6    0          +10.1      0         0         1,608.3     release13.rst
eco1 trial 1       aurochs_dbf   ECO        +145.6    0          +10.5      n.a.      0         1,608.3     release14.rst
eco1 trial 3       aurochs_dbf   ECO        +214.7    0          +10.5      n.a.      0         1,608.3     release14.rst
release 1.4 slice  dbf_slice     sign-off   +17.0     0          +8.1       0         0         5,476.5     release14.rst
release 1.4 top    aurochs_dbf   sign-off   +216.6    0          +10.1      0         0         1,608.3     release14.rst
release 1.4 eco1   aurochs_dbf   sign-off   +216.5    0          +10.1      0         0         1,608.3     release14.rst
scan_en slice      dbf_slice     sign-off   +17.0     0          +8.1       0         0         5,476.5     scan_enable.rst
scan_en top        aurochs_dbf   sign-off   +216.6    0          +10.1      0         0         1,608.3     scan_enable.rst
scan_en eco1       aurochs_dbf   sign-off   +216.5    0          +10.1      0         0         1,608.3     scan_enable.rst
=================  ============  =========  ========  =========  =========  ========  ========  ==========  ========================

Area is the standard-cell area without taps, fill and macros. The synthesis
runs that set ``TAPS`` are in ``synth_taps.rst``, and the first coverage and
mutant runs of the testbench in ``bench_mutants.rst``. The whole sign-off
runs of both levels are in ``signoff_top.rst``, and their figures in
``signoff.csv``. The layouts on the outline of RTL freeze (150.39 um slices)
are in ``outline_freeze.rst``; the overflow of the slice there is one track
over the derated capacity of one M6 edge. The closing sign-off run of both
levels is in ``closure.rst``. The sign-off run of release 1.1, the first in
which both levels pass, is in ``release11.rst``, the hand-off build that
followed it in ``handoff.rst``, and the time of the CI steps in ``ci.rst``.
The power at the operating and idle points and the clock gating of release
1.2 are in ``power12.rst``, and the sign-off run of release 1.2 in
``release12.rst``. Overflow in the release 1.2 rows is the global router's
last printed count: one track on one edge in the slice, two tracks on two
edges at the top. That count comes before the router's extra rounds, after
which both routes ended with none. From release 1.3 the global-route stage
gives the overflow at which each of its routes ends, and the release 1.3
rows take the last of them. The sign-off run of release 1.3, the first with
spare cells, is in ``release13.rst``. The sign-off run of release 1.4, with the metal-only
change eco1 on the top of release 1.3, is in ``release14.rst``. Its ECO rows
are the ECO stage's own figures: trial 1 took the ``cfg`` cluster's NAND2
for the answer bit, trial 3 is the change list as released, and the global
router runs only incrementally there, so no overflow is given. The router
left no marker on a changed net in either. The sign-off run in which the shift mode
first times the transitions of ``scan_en``, on the layouts of release 1.4,
is in ``scan_enable.rst``. Its rows give the functional figures, which are
those of release 1.4, and the record gives the ``scan_en`` paths.

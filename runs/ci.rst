.. ============================================================================
.. ci.rst : time of the CI steps before and after
.. ============================================================================

CI Run Time
===========

CI (``bash .ci/run``) was aimed at 20 minutes and had taken about 25. Each
step now prints its time. Three steps held most of the time that could be
saved:

* The floorplan and scan check of the placed slice took 2 minutes 33 s in
  the program that drew the layout pictures, and its failure test runs it
  once more. The same script takes 5 s in the layout program, with the same
  nine verdicts, so both steps now use it.
* The bench step's mutant runs used sign-off's default core count. They now
  use every core (``BENCH_JOBS``, ``nproc`` by default).
* The check tests failed on a clean clone once the die's scan shift got a
  failure test, because CI did not build the stitched top. The step now runs
  the top flow through its stitch on the placed slice's views first.

The following table gives the steps of a clean clone, before from earlier
runs of the same steps, then from the runs of release commits 6038966,
0fbf591, 6dc059d and 617db7e on this machine, each with an empty ``HOME``
while a whole ``make signoff`` used eight cores beside it. All nine steps passed in
the four release runs. In release 1.3 the slice flow places the spare
cells and the check tests include the spare check's failure test. A run of
commit 28029e8, beside the sign-off run of the second release 1.2 attempt,
passed all nine steps too, in 13 min 59 s.
In release 1.1 the bench step runs the
slice's own testbench and mutant check as well (230 s of its 603 s, beside
368 s for the die's), and the check tests include the hand-off SDC test.

======================  ==============  ==============  ==============  ==============  ==============  ==============
Step                    Before          Release 1.0     Release 1.1     Release 1.2     Release 1.3     Release 1.4
======================  ==============  ==============  ==============  ==============  ==============  ==============
ci-model                n.a.            6 s             10 s            12 s            11 s            10 s
ci-bench                476 s           410 s           603 s           612 s           569 s           544 s
ci-bench-eco            n.a.            n.a.            n.a.            n.a.            n.a.            380 s
ci-slice-place          n.a.            34 s            27 s            34 s            24 s            22 s
ci-equivalence          n.a.            17 s            18 s            18 s            14 s            15 s
ci-early-slice          n.a.            146 s           112 s           111 s           92 s            94 s
ci-early-top            n.a.            87 s            54 s            46 s            49 s            51 s
ci-early-eco            n.a.            n.a.            n.a.            n.a.            n.a.            47 s
ci-floorplan            153 s           7 s             6 s             5 s             4 s             4 s
ci-floorplan-fails      n.a.            6 s             5 s             4 s             4 s             4 s
ci-check-tests          n.a.            129 s           72 s            62 s            80 s            68 s
whole run               about 25 min    14 min 1 s      15 min 7 s      15 min 4 s      14 min 7 s      20 min 39 s
======================  ==============  ==============  ==============  ==============  ==============  ==============

Release 1.4 adds two steps for eco1: the bench, coverage and mutants of the
ECO's patched copy (``ci-bench-eco``) and the early checks on its synthesis
(``ci-early-eco``). The run of commit 0987a02 passed all eleven steps in
20 min 39 s beside the slice's sign-off run of that commit's ``make
signoff``, 39 s over the 20 minutes aimed at, and the ECO's bench step took
380 s of it. Figures marked n.a. were not timed before the steps printed their
time, or the step did not exist. The
floorplan check's 153 s were timed by hand on the placed slice of the new
outline, and the failure test runs the same check once more. The bench
step's 476 s are the time of the same sign-off checks in an earlier run at
the default core count. A CI run of eca6cf5 had failed the check tests on
the missing stitched top (13 min 18 s in all), which the commit after it
fixed.

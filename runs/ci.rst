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
0fbf591, 6dc059d, 617db7e and 7a1dc12 on this machine, each with an empty
``HOME`` while a whole ``make signoff`` used eight cores beside it. Every step
passed in the five release runs, nine of them until release 1.3 and eleven
in release 1.4. In release 1.3 the slice flow places the spare
cells and the check tests include the spare check's failure test. A run of
commit 28029e8, beside the sign-off run of the second release 1.2 attempt,
passed all nine steps too, in 13 min 59 s.
A run of a clean clone of commit 44416ab, with an empty ``HOME`` and the
whole of it beside a ``make signoff`` of the development build, passed all
eleven steps in 15 min 53 s (run record "Scan Enable Sign-Off Run").
In release 1.1 the bench step runs the
slice's own testbench and mutant check as well (230 s of its 603 s, beside
368 s for the die's), and the check tests include the hand-off SDC test.

======================  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Step                    Before          Release 1.0     Release 1.1     Release 1.2     Release 1.3     Release 1.4     Commit 44416ab
======================  ==============  ==============  ==============  ==============  ==============  ==============  ==============
ci-model                n.a.            6 s             10 s            12 s            11 s            10 s            8 s
ci-bench                476 s           410 s           603 s           612 s           569 s           574 s           484 s
ci-bench-eco            n.a.            n.a.            n.a.            n.a.            n.a.            414 s           292 s
ci-slice-place          n.a.            34 s            27 s            34 s            24 s            25 s            11 s
ci-equivalence          n.a.            17 s            18 s            18 s            14 s            16 s            9 s
ci-early-slice          n.a.            146 s           112 s           111 s           92 s            106 s           51 s
ci-early-top            n.a.            87 s            54 s            46 s            49 s            53 s            28 s
ci-early-eco            n.a.            n.a.            n.a.            n.a.            n.a.            56 s            29 s
ci-floorplan            153 s           7 s             6 s             5 s             4 s             4 s             2 s
ci-floorplan-fails      n.a.            6 s             5 s             4 s             4 s             4 s             2 s
ci-check-tests          n.a.            129 s           72 s            62 s            80 s            91 s            37 s
whole run               about 25 min    14 min 1 s      15 min 7 s      15 min 4 s      14 min 7 s      22 min 33 s     15 min 53 s
======================  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Release 1.4 adds two steps for eco1: the bench, coverage and mutants of the
ECO's patched copy (``ci-bench-eco``) and the early checks on its synthesis
(``ci-early-eco``). Its column is the run of release commit 7a1dc12, which
passed all eleven steps in 22 min 33 s beside the rebuild of that commit, 2
min 33 s over the 20 minutes aimed at. The ECO's bench step took 414 s of it.
A run of the figures commit 0987a02, beside that commit's sign-off run,
passed all eleven in 20 min 39 s. Figures marked n.a. were not timed before
the steps printed their time, or the step did not exist. The
floorplan check's 153 s were timed by hand on the placed slice of the new
outline, and the failure test runs the same check once more. The bench
step's 476 s are the time of the same sign-off checks in an earlier run at
the default core count. A CI run of eca6cf5 had failed the check tests on
the missing stitched top (13 min 18 s in all), which the commit after it
fixed.

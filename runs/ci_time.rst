CI time and the bench build
===========================

CI aims at 20 minutes. With the tests of releases 1.3, w16 1.2 and compact 1.1 it took 3,843 s with a
whole sign-off running beside it (run ci_1_3), and 3,727 s alone on a clean clone of 14ea758 (run
ci_1_3_alone). The three layout calls ended within 354 s. The two source calls, which run the
sign-off's lock, design, bench and coverage checks and its mutants at each level, took 3,718 and
3,723 s.

Cause
-----

The sign-off builds the bench with Verilator three times at each level: for the bench runs, for line
coverage and for the mutants. Verilator inlines every task into the process that calls it, and the
bench's test sequence called every test, so that process compiled to one C++ function of 166,761
lines. The compiler took 18 minutes for the bench build and 38 for the coverage build at 3 threads,
almost all on that file, and the bench runs wait for both builds. The mutant build took most of the
mutants check's 1,376 s the same way. Each new test of the last release added its tasks to that one
function.

Change
------

Each test now runs in an ``initial`` process of its own, which the test sequence starts by setting
``test_request`` to the test's code and which clears it at the end (commit 3eeab6a). No test, run, seed
or check changed. The largest function is now one test's, about 30,000 lines. Every one of
``umeara_nx``'s twelve bench run logs is line for line that of the old bench apart from the file path,
and the mutant scores are unchanged (run bench_split).

=================================================  ==================  ==================
Figure, clean clone with an empty HOME, alone      ci_1_3_alone        ci_1_4
=================================================  ==================  ==================
Commit                                             14ea758             4b02b59
Whole CI                                           3,727 s             552 s
``umeara_nx`` source call                          3,718 s             498 s
``umeara_nx_w16`` source call                      3,723 s             548 s
Layout calls                                       313 to 354 s        332 to 352 s
``umeara_nx`` bench and coverage checks            2,330 s             219 s
``umeara_nx`` mutants check                        1,376 s             271 s
Mutants caught, both levels                        30 of 30, 19 of 20  30 of 30, 19 of 20
=================================================  ==================  ==================

The thread split of CI (3 threads for each of the five calls) was not changed. The source calls now end
about three minutes after the layout calls.

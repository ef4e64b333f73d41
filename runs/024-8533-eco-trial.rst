Grade run 024: the ECO stage without its setup repair (trial)
=============================================================

Run 024 is ``make grade-flow GRADE_STAGE=eco`` at 8 threads in a scratch
clone of a7905af, with one line changed in ``flow/eco.tcl``: the setup
repair (``repair_timing -setup``) left out. The hold repair, the clock
leaf cut and the routing rounds are as in main. The routed database is
run 014's, which runs 022 and 024 share. The change is not in main: it is
a trial of the cause that run 022's record names.

Results
-------

================================================ ============== ==============
Figure                                           Run 022        Run 024
================================================ ============== ==============
Setup repair                                     on             left out
Nets routed in the first round                   771            52
Router markers, first and last round             1, 0           3, 2
Fresh check markers, last round                  0              0
Setup after the ECO, extracted, SS               -104.9 ps      -67.0 ps
TNS after the ECO, SS                            -10,829.3 ps   -6,277.5 ps
Hold after the ECO, FF                           -1.3 ps        +2.5 ps
ECO stage                                        passed         failed on the
                                                                2 router
                                                                markers
================================================ ============== ==============

Without the repair, setup after the ECO stage equals the routed block's
figure before it (-67.0 ps), against -104.9 ps with it. The repair's
changes, and the 700 or so nets that they send to the router, cost run
022 about 38 ps. TNS is worse than the routed block's -5,153.7 ps, and
hold at FF is 2.5 ps against 8.1 ps before the stage. Both are the cut
leaves' doing: the parent nets are routed again, and their other leaves
come out later (the run record *Grade run 022*).

The stage failed at its end. The router reported 2 markers in the second
round, which its fresh check did not find, and the stage counts the
router's own markers. Its database was written, and sign-off was not run
on it.

What it decided
---------------

On the routed grade, the ECO stage's setup repair is a loss. A next
attempt leaves it out, or holds it to the cells on the failing paths, and
cuts the slow leaves without routing their parent nets again. Either
change is in the ECO stage that A0 and A1 also build from, so A0 and A1
then need another ``make signoff``.

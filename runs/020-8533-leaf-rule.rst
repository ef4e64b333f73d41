Grade run 020: wide leaves cut alone, ports' reference picked on routed wires
============================================================================

Run 020 is ``make grade-flow GRADE_STAGE=global-route`` at 8 threads in a
scratch clone, on main's default sources (no drain patch) with two flow
changes that are not in main, both on a scratch branch:

- the clock tree step cuts the wide leaves of the clustered trees alone
  when no clock pin is over the slew limit, for run 014's clock slew miss
  (108.9 ps at TT on a leaf that spanned 72 um);
- the global-route, ECO and final stages read the constraints again once
  their wires are routed or extracted, so that the ports' reference pin is
  picked as sign-off picks it, and not on arrivals without wires.

Synthesis and placement were run 014's line for line. A0's ``make
signoff`` with the same two changes ran beside it (the run record *Sign-off
run 021*).

Results
-------

================================================ ============ ============
Figure                                           Run 014      Run 020
================================================ ============ ============
Clock pins over 60 ps before the tree's regroup  0            0
Leaves regrouped                                 none         15, alone
Worst clock pin slew after the tree (SS, est.)   58.8 ps      49.5 ps
Registers after the mean, latest (SS, est.)      31.7 ps      41.8 ps
Worst setup after the tree's repair              -25.4 ps     -25.4 ps
Wire length after global route                   797,877 um   799,868 um
Global route, after repair, SS                   -50.9 ps     -68.0 ps
TNS after repair, SS                             -4,756.1 ps  -5,148.0 ps
================================================ ============ ============

The worst paths are run 014's, ``u_merge.ent_ready[2]`` to the close
flags, and the loss is in the clock::

  clock network delay (propagated)          424.4    launch, ent_ready[2]
  clock network delay (propagated)          353.8    capture, ent_closed[15]
  clock reconvergence pessimism              30.0
  slack                                     -68.0 ps

Run 014's final database had 374.5 ps against 328.9 ps on the same pair.
The cut leaves hang new copies of a leaf buffer on the parent net, each at
the centre of its group, and the launching register's group came out about
23 ps later against its capture registers.

What it decided
---------------

The wide-leaf rule mends the slew at a cost in setup on the paths that
limit the grade, so it stays out of main. The same 15 leaves are the place
for useful skew: the launching registers of ``ent_ready`` should be clocked
earlier, not later, than the close flags. The run was not routed in detail.

A0 with both changes
--------------------

A0's tree came out byte-identical with the rule (A0 has pins over the
limit). Reading the constraints again on global-route wires moved A0's
global route from -59.4 ps (TNS -11,125.8 ps) to -39.6 ps (TNS
-1,379.7 ps) before repair, and from +16.3 ps to +7.5 ps after it. A0 then
signed off, and A1 missed setup by 15.8 ps (run 021).

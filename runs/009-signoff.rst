Sign-off run 009: the release run
=================================

Run 009 is ``make signoff SIGNOFF_ARGS=--record A1_SIGNOFF_ARGS=--record``
in a clean clone of main, on a machine with nothing built or cached (15
cores, 47 GB). It started from commit 1a883c1. Synthesis to the detailed
route ran with that commit. The ECO stage then failed three times, on
faults of the stage itself (below), and was stopped by hand twice to take
in a change (the filter of false markers, and the turns that ``make
signoff`` now takes). Each change was a commit; the clone was brought up to
it with ``git pull`` and ``make signoff`` started again in the same folder. Stages redo only when the content of their inputs changes,
and synthesis to the detailed route have the same inputs in all these
commits, so each restart found them up to date and began again at the ECO
stage. The last restart ran commit a0e9196, which also lets the A1 ECO and
the two sign-off runs take turns for memory. Every figure below comes from
that last restart on top of the stages that the first one built.

.. image:: 009-signoff.png
   :width: 480

.. image:: 009-signoff-congestion.png
   :width: 480

The first picture is the final database (``flow/picture.tcl``), the second
the global router's congestion map.

Stage times
-----------

The flow stages each alone on the machine, on 8 threads, the router on 14;
A1 synthesis beside A0's own scripts, A0's sign-off beside A1's:

============== ===========
Stage          Time
============== ===========
Synthesis      2.3 min
Floorplan      1.2 min
Scan swap      1.1 min
Global place   14.7 min
Spares, stitch 0.5 min
Place          5.1 min
Clock tree     8.7 min
Shift hold     2.5 min
Global route   12.7 min
Detailed route 70.2 min (peak 30.1 GB)
ECO            30.5 min (routing and checks 24.0 min)
Final stage    4.3 min
A1 synthesis   1.9 min
A1 ECO         stopped after 12.5 min (below)
A0 sign-off    27.0 min
============== ===========

Up to the final database that is 2 hours 34 minutes, against the issue's
5 hours for the whole release run; the time lost to the ECO stage's three
stops is not in it.

Up to global routing
--------------------

Synthesis, floorplan, placement, the clock trees and global routing gave
the figures of run 008 to the digit (70,815 cells at synthesis, starting
utilization 51.2%, clock pin slew 36.0 ps at SS after the tree, setup
-59.4 ps before and +16.3 ps after repair at global route, hold +14.5 ps at
FF, no overflow), as their inputs are the same.

Detailed route
--------------

The router ran alone on 14 threads and ended clean after seven passes::

   20,226 -> 2,581 -> 1,654 -> 15 -> 1 -> 1 -> 0 violations
   route: 0 markers after detailed routing
   route: every net routed, no marker

Run 008's route had been killed for want of memory beside two other jobs;
alone, the router peaked at 30.1 GB.

ECO stage
---------

On the extracted route the flow read setup +19.7 ps at SS and hold
-12.9 ps at FF. The stage added 46 hold buffers and changed nothing else,
tore up 92 nets (47 of them for wires across the new cells) and routed 138
with every other net held::

   eco: 46 cells added, 0 resized or moved, 0 swapped in place, 0 removed
   eco: round 1 routed 138 nets, 0 router markers
   eco: check 1: 925 markers at the check's tile edges left out
   eco: check 1: 6 markers on routed nets, 12 nets to route again
   eco: round 2: 6 of the 12 nets at fault were routed in this stage and are routed again
   eco: check 2: 5 markers on routed nets, 10 nets to route again
   eco: round 3: 5 of the 10 nets at fault were routed in this stage and are routed again
   eco: check 3: 5 markers on routed nets, 10 nets to route again
   eco: the router's check still finds faults on the routed nets after three rounds
   eco: after the ECO, slow setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 33.7 ps
   eco: after the ECO, fast setup WNS 264.9 ps, TNS 0.0 ps, hold WNS 3.4 ps
   eco: after the ECO, 0 pins over their slew limit, 0 over their load limit

The five markers that stayed are corner spacing on M2, each between a net
of a new hold buffer and a short neighbour, at the same places in rounds 2
and 3, for example ``net7519`` against ``_11269_`` at (7.340, 94.896) um.
The router reads the held neighbours as fixed special wiring and does not
report corner spacing against them, and routing the same net again gives
the same wire.

The stage stopped three times on the way, each fixed in the flow:

- The check of the routed nets in a session of its own called the router's
  check once for each area. Each call reads the whole block into the
  router again without freeing the last, and at the second area the session
  reached 36.7 GB and the kernel killed it. A check of the whole block in
  one call reached 44 GB after 3.5 minutes (stopped). The check now runs
  once per session over at most six tiles of the block (15.2 GB and 79 s
  for one tile on the route).
- A bare check reports false markers at the edges of its own tiles: on the
  clean route (0 markers from the router) one sixth of the block gave 223,
  every one within 42 nm of a tile edge. They would have been routed again
  for nothing; markers within 50 nm of a tile edge are now counted apart.
- Round 2 routed the nets at fault together with their held neighbours,
  first after a global route of those nets alone and then on each net's
  earlier guides. Both times the router stopped with DRT-0218 (guide not
  connected) on four of the neighbours. A round now routes again only the
  nets that the stage routed.

Final database
--------------

::

   finish: slow setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 33.7 ps, hold TNS 0.0 ps
   finish: fast setup WNS 264.9 ps, TNS 0.0 ps, hold WNS 3.4 ps, hold TNS 0.0 ps
   finish: 79009 cells, cell area 10764.3 um2, SLVT 2.8% (limit 32%)

A0's own checks on it all passed: the scan shift simulation, the
four-state check on the synthesized, stitched and final netlists, the spare
check (3.38% of the standard cells, every group whole) and the floorplan
check.

A1 on the final database
------------------------

The A1 ECO found both changes and took 3 and 25 spare cells (limit 30),
recorded 272 A0 V1 vias on the 272 pins of the 74 changed nets, and drew
762 V1 fences so that the router could put each changed pin's via only at
A0's place::

   a1_eco: change 1 uses 3 spare cells (limit 30): spare_42_inv_0 spare_43_inv_6 spare_43_oai21_2
   a1_eco: change 2 uses 25 spare cells (limit 30): spare_01_flop ...
   a1_eco: 762 V1 fences keep 272 changed pins on 186 instances to A0's via positions

The router did not converge with the fences: its passes gave 147, 16, 11,
6, 6, 6, 6, 5, 5, 5, 5, 5, 10, 10, 10, 10 and 8 violations. After 17 passes
(12.5 minutes) it was stopped by hand, since the A0 sign-off waits for it
and the session had no time for the remaining passes. The A1 steps that
need its database failed for want of it, and A1's sign-off has no
database. The router's report of the remaining violations was not written,
so which rule the fences break is not known.

A0 sign-off
-----------

``signoff run signoff/biu.toml -j 6 --record`` on the final database took
27 minutes, beside A1's own scripts (which failed at once for want of an
A1 database)::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row biu:electrical: remove the row
   PASS  slack        48 of 48 items passed
   FAIL  routing      4 of 5 items passed
           fail rules/Corner_Spacing/M2: 5 in build/signoff/biu/routing/violations.txt: _04550_ and net8663 at 175.059 46.845 um, _11269_ and net7519 at 7.348 94.905 um, _13092_ and net9289 at 53.510 86.193 um and 2 more
   FAIL  drc          3 of 4 items passed
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (175.06, 46.84) in biu; stock blocks have none
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row biu:clocks: remove the row
   SIGNOFF FAIL biu (not signed off): 24 passed; failed: routing, drc, clocks, electrical

Every other check passed: lock, size, placement, structure, design, grid,
equiv, crossings, lvs, bench, coverage, macros, parasitics, slack, corners,
power, ir, gatesim, exceptions, constrained, sdc, rtl, mutants and goals.
``electrical`` and ``clocks`` failed only on their pending rows, which have
nothing under them now, so both rows are removed. The five routing markers
are the ECO stage's five (above), and the one DRC marker lies on one of
them.

========================================= =============== ===============
Figure (sign-off)                         Run 007         Run 009
========================================= =============== ===============
Setup slack, SS                           +8.8 ps         +19.7 ps
Hold slack, FF (func and shift)           +1.4 ps         +8.3 ps
Clock slew, TT (limit 60 ps)              118.2 ps        36.9 ps
Port skew, SS (limit 53.6 ps)             55.6 ps         48.1 ps
Pins over the slew or load limit          1               0
Router markers                            0               5
DRC markers beyond a stock block's        0               1
Static IR drop (limit 3%)                 1.51%           1.54%
Power, TT workload                        34.91 mW        35.16 mW
Wire length                               615,801 um      617,664 um
Cells, cell area                          78,567,         79,009,
                                          10,640.9 um2    10,764.3 um2
Mutants caught, all and control           28/30, 20/20    28/30, 20/20
========================================= =============== ===============

``--record`` wrote A0's figures to ``runs/signoff.csv``.

A1 trial with the router capped
-------------------------------

To see what the fences leave, the A1 ECO ran again on the same A0 final
database in a folder of its own with the router capped at three passes
(``make a1-eco A1_FLOW=build/a1_diag A1_ROUTE_PASSES=3 A1_THREADS=2``),
beside the ECO test below. It gave 147, 16 and 11 violations, and its
report names no V1 rule: the 11 markers are 4 shorts on M2, one on M3, one
cut short on V2 and 6 end-of-line keep-out markers on M2, all between a
changed net and a held one, in two spots by spare group 01 (x 28 to 31 um,
y 9.8 to 12.1 um) and one by group 10 (27.96, 28.93 um), for example::

   violation type: Short
     srcs: net:_62118_ net:a1_gre_cause01_n
     bbox = (30.5590, 12.0960) - (30.5870, 12.1140) on Layer M2

Change 2 takes 22 of its 25 spares from group 01, so its new nets crowd
the group's few tracks, where the held nets are fixed shapes. The own via
comparison then found one pin that differs from A0::

   a1_eco: spare_01_xor2_2/A new V1 via VIA12 29097 10035, A0 had none

So the fences hold every changed pin that had an A0 via (none moved), and
what is left is congestion of the new wires at group 01 and one spare input
that A0 reached without a V1 via over its pin shape.

ECO test: obstructions over the markers
---------------------------------------

After the release run, a copy of its flow folder ran the ECO stage again
with one change (commit ffcdb7c): each marker of a check was covered by an
obstruction on its layer while the next round routed. Round 1 gave the
same six markers as the release run; round 2, with six obstructions,
ended with no router violation, but the fresh check found the same five
corner-spacing markers at the same places as before::

   eco: round 2: 6 obstructions over the markers of the last check
   eco: check 2: 5 markers on routed nets, 10 nets to route again

The shapes at fault are therefore ones that routing the net again does not
move. The test was stopped in round 3, and the change was taken out again.

A second test, in another copy, added to the obstructions the clearing of
the stored access points of every pin of the nets routed again, so that
the router chose them afresh beside the obstructions (an uncommitted edit
of the same ``flow/eco.tcl``). Its round 2 also ended with no router
violation, and its check 2 found the same five markers at the same
places. It was stopped in round 3. Moving the hold buffers at fault by a
site, or routing their short neighbours again (which stopped the router
with DRT-0218, above), are what is left to try.

Hand-off views of A0
--------------------

``make handoff-a0`` on the release run's final database built every A0
view in 8 minutes (GDS, LEF abstract, netlists with and without physical
cells, SPEF, the SDC of both modes, and the SS, TT and FF models, each
model in a session of its own) and its own check of the views passed. A1
has no views, as it has no database.

Not checked
-----------

- A1 has no database from this run, so the A1 sign-off, scan shift,
  four-state check, layer compare and spare count of ``make signoff``
  failed for want of it; of A1's sign-off only ``lock``, ``design``,
  ``bench`` (13 of 13 items on the patched RTL), ``coverage`` and
  ``mutants`` passed.
- ``make handoff`` as a whole was not run: only ``make handoff-a0``.
- No sign-off ran on the ECO test's database, which was not finished.

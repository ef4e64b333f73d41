Sign-off run 008
================

Run 008 takes run 007's synthesis, floorplan, scan swap and global
placement unchanged (their stage stamps match the committed inputs) and
rebuilds everything after them with the flow of commits 5fa5f97 (clock
trees) and ec38b7c (ECO stage):

- the spare gates are chained to their group flop (commit 216ae3b), so that
  every spare output has a net and a V1 via in A0;
- after the tree, each gated tree whose leaves span more than 45 um is
  regrouped into compact leaves, and gated trees that arrive early get a
  delay buffer after their gate (below);
- repair after global routing uses a 20% slew margin instead of 10%;
- the router runs on 14 threads;
- the ECO stage routes only its changed nets, with every other net held as
  special wiring, and checks them with the router's own check in a session
  of its own (below).

It ran with ``make final`` in ``build/flow`` (8 threads up to global
routing). The router was killed by the kernel for want of memory at the
start of its second pass, so run 008 has no final database and sign-off
did not run on it; the clock figures below are global-route estimates,
checked against the same estimate on run 007.

.. image:: 008-global-route.png
   :width: 480

.. image:: 008-route-congestion.png
   :width: 480

The first picture shows the cells of the globally routed database
(``flow/picture.tcl`` and ``flow/picture.py`` run on
``5_2_global_route.odb``), the second the global router's congestion map.

Stage times
-----------

On 8 threads (the router on 14), beside other jobs:

============== ========
Stage          Time
============== ========
Spares, stitch 1.0 min
Place          10.4 min
Clock tree     17.0 min
Shift hold     4.4 min
Global route   29.8 min
Detailed route killed after 72.5 min (pin access, pass 0)
ECO            not reached
Final stage    not reached
============== ========

Synthesis (3.7 min), floorplan (1.6 min), scan swap (1.4 min) and global
placement (19.1 min) are run 007's.

Clock trees
-----------

Run 007 failed sign-off's ``clocks`` check: 425 clock pins read up to
118.2 ps of slew at TT against 60 ps, all on leaves of the merge unit's
entry-tag trees, and two of those registers arrived 55.6 ps before the
mean against 53.6 ps. Below a clock gate the tree builder builds an H-tree
without sink clustering, and its leaf buffers stand at the branch points:
on run 007's final database the worst leaves spanned 60 to 85 um, and their
buffers stood up to 41 um from the centre of their registers. Leaves under
36 um with a central buffer read 49 ps or less even with 30 registers.

Two ways of regrouping were measured on run 007's tree, with the flow's
estimates at SS (the same harness on the same database):

=================================== ============ ========== ==========
Tree                                Worst clock  Arrivals   Arrivals
                                    pin slew     early      late
=================================== ============ ========== ==========
As built (run 007)                  72.5 ps      45.9 ps    28.3 ps
Each wide leaf cut alone            43.6 ps      49.5 ps    48.1 ps
Whole gated tree regrouped          35.9 ps      43.9 ps    38.8 ps
The same, early trees delayed       35.9 ps      28.3 ps    34.1 ps
=================================== ============ ========== ==========

(Early and late: the earliest and latest clk register against the mean of
all 10,991, estimated at SS.) Cutting each leaf alone hung 14 copies of the
leaf buffer on each tag tree's parent, which made those registers late. The
committed step regroups the registers of all leaves under a parent that
has a wide leaf, cut at the median of the longer side until each group
spans at most 35 um with at most 20 loads, and gives each group a leaf
buffer at its centre, fed from the same parent, so no level is added.
Then each gated tree that arrives on average more than 20 ps before the
mean gets a BUFx24 after its gate. A first build with cutting each leaf
alone (commit 0df2fd7) went through the tree stage with those figures and
was stopped there.

Run 008's tree stage::

   cts: before regrouping, worst clock pin slew at SS 72.4 ps at u_merge.ent_line\[174\]$_DFF_P_/CLK, 190 pins over 60 ps
   cts: 46 trees and 7 single leaves regrouped, 322 leaf buffers added
   cts: 16 gated trees delayed
   cts: after the tree, worst clock pin slew at SS 36.0 ps at u_line_store.g_lane\[6\].u_gate.u_icg/CLK, 0 pins over 60 ps
   cts: after the tree, 10991 clk registers arrive at 400.4 ps on average at SS, from 27.5 ps before to 32.7 ps after
   cts: after repair, slow setup WNS 0.6 ps, TNS 0.0 ps, hold WNS 39.7 ps
   cts: after repair, fast setup WNS 239.9 ps, TNS 0.0 ps, hold WNS 14.9 ps

Hold repair after the tree inserted 590 buffers (1,079 with each leaf cut
alone).

Global routing
--------------

======================================== =========== ===========
Figure                                   Run 007     Run 008
======================================== =========== ===========
Setup at global route, before repair     -49.8 ps    -59.4 ps
Setup after repair                       +5.2 ps     +16.3 ps
Hold after repair (FF)                   +13.7 ps    +14.5 ps
Wire length                              765,422 um  770,481 um
M2 demand                                170,523     170,857
M3 demand                                302,484     303,308
M4 demand                                280,920     284,771
M5 demand                                164,973     169,102
M6 demand                                130,382     133,809
M7 demand                                16,913      15,857
Overflow                                 0           0
======================================== =========== ===========

ECO stage on run 007's route
----------------------------

The ECO stage now holds every net that it does not route as special
wiring, which the router reads as fixed shapes. On run 007's route (build
folders of their own, 4 and 3 threads), it repaired the one slew pin and
routed its changes alone::

   eco: 6 cells added, 0 resized or moved, 0 swapped in place, 0 removed
   eco: 21 nets torn up, 15 of them for wires across changed cells
   eco: 76342 nets held with 1518601 shapes
   eco: 0 markers after detailed routing
   eco: after the ECO, slow setup WNS 7.7 ps, TNS 0.0 ps, hold WNS 38.2 ps
   eco: after the ECO, fast setup WNS 240.2 ps, TNS 0.0 ps, hold WNS 7.1 ps
   eco: after the ECO, 0 pins over their slew limit, 0 over their load limit

Sign-off's ``--only routing,lvs,electrical,slack`` on the final database
made from it passed ``electrical`` (the row for run 007's slew pin then had
nothing under it) and ``slack`` (setup +11.4 ps, hold +1.5 ps), but
``routing`` found 10 markers on M4 (end-of-line keep-out, end-of-line
spacing, corner and metal spacing) between four rerouted nets and their
neighbours, which the router had not reported. The router's check, run in
the routing session over the changed area, found none either, while the
same check in a fresh session found 12: in the routing session it reads
the router's copy of the block, where the held nets were fixed special
shapes. The committed stage writes the database, runs the check in a
session of its own over each cluster of the routed nets' pin boxes
(widened by 3 um), and routes the nets at fault again, globally and in
detail, with the rest held. On the database with the 12 markers, one such
round rerouted 7 nets with no marker, and the fresh check then found none.
``lvs`` passed on the first ECO database (7 of 7 items).

Clock figures at global route, against sign-off
-----------------------------------------------

The same script read both globally routed databases with global-route
parasitics, one corner per session, TT for slew and SS for arrivals
(``estimate_parasitics -global_routing`` after loading the stored guides):

================================= =============== =============== ==========
Figure                            Run 007, GRT    Run 007,        Run 008,
                                  estimate        sign-off        GRT
                                                                  estimate
================================= =============== =============== ==========
Worst clock pin slew, TT          117.9 ps        118.2 ps        45.0 ps
Clock pins over 60 ps, TT         443             425             0
Earliest clk register, SS         67.6 ps before  55.6 ps before  44.7 ps
                                  the mean        the mean        before
Latest clk register, SS           48.1 ps after   (pass)          50.8 ps
                                                                  after
================================= =============== =============== ==========

The estimate found run 007's slew miss at the same pins and within 0.3 ps,
and its earliest register is the one that sign-off failed
(``u_merge.ent_line[383]``), 12 ps further out than sign-off read it. The
port-skew limit is 53.6 ps. On run 008 the earliest and latest registers
are both entry-tag registers of the merge unit (``ent_line[876]`` and
``ent_line[715]``), so the spread that is left lies inside the regrouped
tag trees.

Detailed route
--------------

Pin access took 6.6 minutes and pass 0 ended with 20,226 violations (run
007: 18,783), 72.5 minutes into the stage on 14 threads, beside two test
builds of the ECO stage on run 007's route (3 and 2 threads). At the start
of pass 1 the kernel killed the router (26.4 GB resident) for want of
memory: one ECO test was filling and extracting its database, with its own
extraction session beside it, on a machine of 47 GB. The stage failed
(``stage detail-route: FAILED after 4349 s``) and left no database. The
route needs the machine's memory to itself; ``flow/route.mk`` now says so.

Sign-off checks without wires
-----------------------------

The checks that need no wires ran on the globally routed database, as in
run 007 (``signoff run -D flow=... --only
gatesim,equiv,rtl,structure,crossings,size,placement,macros,grid`` on a
copy of ``5_2_global_route.odb``), to see that the new clock buffers and
the chained spares break nothing that they judge. All nine passed::

   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  macros       7 of 7 items passed, 106 s
   PASS  crossings    8 of 8 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  gatesim      16 of 16 items passed, 588 s
   PASS  rtl          7 of 7 items passed, 830 s

The scan shift simulation passes through all eight chains of the same
database (``scan_shift: PASS``; chains of 1,569 to 1,570 flops and one of
74 on ``hclk``), with the chains ordered by the regrouped clock leaves.

Trial route of one pass, and sign-off's timing checks on it
-----------------------------------------------------------

To see the new tree through sign-off's own extraction, the globally routed
database was routed again in a build folder of its own with the router
capped at one pass (``FLOW_ROUTE_PASSES=1``, 14 threads, the machine to
itself: 47 minutes, fill included), and the final stage ran on that route
directly. The route keeps the 20,226 markers of pass 0, so it is no
candidate for sign-off, but every net has its wires::

   route: trial route written with 20226 markers, every net routed
   finish: slow setup WNS 22.6 ps, TNS 0.0 ps, hold WNS 1.3 ps, hold TNS 0.0 ps
   finish: fast setup WNS 275.0 ps, TNS 0.0 ps, hold WNS -11.3 ps, hold TNS -72.7 ps
   finish: 78963 cells, cell area 10760.8 um2, SLVT 2.8% (limit 32%)

``signoff run -D flow=... --only clocks,electrical,slack`` on it:

- ``clocks``: every item passed. Clock slew at TT is 37.4 ps against 60 ps
  (worst at ``spare_32_flop/CLK``, no pin over; run 007: 118.2 ps at 425
  pins), and port skew at SS is 46.1 ps against 53.6 ps
  (``u_bresp.slot_busy[2]`` at 395.9 ps against a mean of 349.8 ps, no
  register over; run 007: 55.6 ps at 2). The check fails only on the
  pending row for run 007's miss, which has nothing under it here::

     FAIL  clocks       16 of 17 items passed, 1453 s
             fail pending/*: nothing fails under the pending row biu:clocks: remove the row

- ``electrical`` passed: no pin over a limit (the check fails only on the
  pending row for run 007's slew pin, which has nothing under it here).
- ``slack``: setup passes at SS; hold misses by 0.7 ps at FF at one
  endpoint in both modes (``lsu_st_strb[7]`` into
  ``u_lsu_in.slot_q[0][245]``). The flow's own figure on these wires is
  -11.3 ps at FF. The full route and the ECO stage's hold repair (5 ps
  margin) come between this database and a final one.

A1 on the trial A0
------------------

The A1 ECO stage ran on the trial's final database, the first A0 with
chained spares (``make a1-eco A1_A0_DB=... A1_FLOW=...``, 4 threads, 15
minutes). The patch found both changes by structure and took 3 and 25
spare cells (limit 30). It routed the 74 changed nets with every other
net held, with no marker and every net wired::

   a1_eco: change 1 uses 3 spare cells (limit 30): spare_42_inv_0 spare_43_inv_6 spare_43_oai21_2
   a1_eco: change 2 uses 25 spare cells (limit 30): spare_01_flop ...
   a1_eco: 272 A0 V1 vias recorded on 272 pins of the changed nets
   a1_eco: 0 router markers on the changed nets, 0 changed nets without wires

Its own via comparison then stopped it: on 144 of the 272 pins the router
put the V1 via at another place along the pin than A0 had, 36 to 144
database units (36 to 144 nm) away, for example::

   a1_eco: u_regs._1174_/A new V1 via VIA12 22005 22221, A0 had VIA12 22005 22257
   Error: a1_eco.tcl, 752 a1_eco: 144 pins have V1 vias that differ from A0

A moved V1 via moves its M1 pad, which a metal-only change must not, so
the check is right to stop. The stage gives the pins A0's access points
before the route, but the router's own pin access pass chose others for
these pins. The layer compare, spare count and ``frozen`` did not run, as
there was no A1 database.

Not checked
-----------

- Run 008 has no detailed route, no final database and no sign-off run; the
  clock figures above are estimates at global route.
- The ECO stage's second and third rounds ran only in a test on run 007's
  ECO database (one round, 7 nets), not inside a whole stage.
- A1 ran only on the trial A0 and stopped at its own via check, so no A1
  database, layer compare or A1 sign-off exists for run 008.
- ``make signoff`` now runs A0's sign-off, A0's own scripts and A1 side by
  side; the new recipe ran only on stand-in commands that pass and fail, not
  on a database.

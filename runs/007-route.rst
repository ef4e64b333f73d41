Route run 007
=============

Run 007 rebuilds the frozen RTL of commit bbebdf9 from synthesis with the
flow of commit 693eb19, which puts together every change that run 006's
records justified:

- each synchronous reset is gated by an AND2 or OR2 kit cell in front of the
  flop's D input, ahead of logic mapping, for the four-state check;
- the outline is run 006's, fixed (177.660 x 137.160 um);
- the LSU pins follow the data flow: address, attributes and handshakes in
  the middle of the west edge, data and strobe halves at its ends;
- placement density 0.56 instead of 0.62;
- M5 straps every 8.1 um instead of 5.4 um, a third fewer via stacks from
  the M2 rails;
- global-route reductions of 0.6 on M2 and 0.45 on M3, M4 kept at 0.25 for
  the clock nets, 0.2 on M5 to M7;
- repair after global routing with a setup margin of 45 ps and a slew
  margin of 10%;
- a new stage that repairs hold and removal with the shift-mode SDC.

It ran with ``make detail-route FLOW_BUILD=build/run007a ROUTE_THREADS=12
ROUTE_PASSES=20`` (8 threads up to global routing). A second build with a
placement density of 0.60, on 6 threads, went as far as global routing, to
judge the density there.

.. image:: 007-route.png
   :width: 480

.. image:: 007-route-congestion.png
   :width: 480

Stage times
-----------

On 8 threads, beside other jobs:

============== ========
Stage          Time
============== ========
Synthesis      3.7 min
Floorplan      1.6 min
Scan swap      1.4 min
Global place   19.1 min
Spares, stitch 0.8 min
Place          5.9 min
Clock tree     15.0 min
Shift hold     3.4 min
Global route   23.2 min
Detailed route 2 h 19 min (12 threads, fill included)
Final stage    9.7 min (6 threads)
Sign-off       52.8 min (six jobs)
============== ========

Synthesis, floorplan and placement
----------------------------------

Synthesis gave 70,815 cells, 3,198 more than without the reset gates
(``synth: 4265 synchronous reset gates``). The fixed outline then starts at
51.2% utilization (``floorplan: starting utilization 51.2% over 22996.8 um2
of core less keep-out``).

The four-state check passes on the synthesized netlist, on the netlist of
the stitched database and on that of the globally routed database::

   xcheck: 342 clk cycles and 92 hclk cycles checked, 0 unknown values
   xcheck: PASS

Global routing, against run 004 (whose global route run 006 detailed)
---------------------------------------------------------------------

======================================== =========== =========== ===========
Figure                                   Run 004     007, 0.56   007, 0.60
======================================== =========== =========== ===========
Setup after placement repair (SS)        -4.4 ps     -7.9 ps     -4.2 ps
Setup after the tree and repair          +0.3 ps     -1.8 ps     -0.6 ps
Setup at global route, before repair     -51.5 ps    -49.8 ps    -42.7 ps
Setup after repair                       +1.4 ps     +5.2 ps     +16.1 ps
Hold after repair (FF)                   +15.0 ps    +13.7 ps    +15.0 ps
Wire length                              695,724 um  765,422 um  735,636 um
M2 demand                                205,673     170,523     163,628
M3 demand                                356,466     302,484     289,667
M4 demand                                223,466     280,920     270,502
M5 demand                                86,458      164,973     155,423
M6 demand                                80,577      130,382     123,405
M7 demand                                5,092       16,913      14,171
Overflow                                 0           0           0
======================================== =========== =========== ===========

Demand moved from M2 and M3 to M4, M5 and M6, as the reductions intended.
M7 still carries little (3.6% of its tracks), because the global router's
layer assignment takes the lowest layer with room, and M4 to M6 had room.
No clock net lost its non-default rule (no GRT-0273). The denser placement
gave shorter wires and 11 ps more setup slack at global route. The
congestion map of both builds is darkest over the north of the core, to
the west of the macro columns.

.. image:: 007-density060-congestion.png
   :width: 480

The repair at global route worked towards its 45 ps margin over 1,297
endpoints and stopped at +15.1 ps on its estimate, and +5.2 ps after the
incremental global route. Its worst paths are now ports: ``scan_en`` into
the AHB front end (+5.2 ps), ``axi_wready`` into the W output registers
(+8.6 ps) and ``lsu_st_addr`` into the intake hits (+17.5 ps). The drain's
next-line compare, run 006's worst path, is no longer among the 20 worst.

The shift-mode stage found the removal misses of run 006 at both reset
synchronizers and mended them::

   shift: after the tree, fast setup WNS 5952.5 ps, hold WNS -27.1 ps, hold TNS -53.8 ps
   shift: after repair, fast setup WNS 5917.0 ps, hold WNS 15.0 ps, hold TNS 0.0 ps

Sign-off on the globally routed database
----------------------------------------

The checks that need no wires ran on the globally routed database of the
0.56 build (``signoff run -D flow=... --only
gatesim,equiv,rtl,structure,crossings,size,placement,macros,grid``). All
nine passed: gatesim 16 runs, equiv 6 items, rtl 7 items, structure 7,
crossings 8, size 2, placement 4, macros 7, grid 7. The scan shift
simulation passes through all eight chains of the same database.

Detailed route
--------------

The router ended with no violation after its seventh pass, in 2 h 9 min
on 12 threads, at a peak of 30.0 GB::

   [INFO DRT-0199]   Number of violations = 0.
   route: every net routed, no marker

============ ============ ============ ===========
Step         Run 006      Run 007      Time
============ ============ ============ ===========
Pin access   \            \            6.5 min
Pass 0       26,006       18,783       34.0 min
Pass 1       4,543        2,475        38.9 min
Pass 2       3,560        1,499        29.2 min
Pass 3       \            25           17.3 min
Pass 4       \            11           7.2 min
Pass 5       \            11           0.2 min
Pass 6       \            0            2.2 min
Fill         362,037      351,347      \
============ ============ ============ ===========

Run 006 was capped after three passes. After pass 0 the M2 end-of-line
keep-outs still led (6,348, against the M2 and M3 spacing and shorts), but
each later pass took most of them away. The wire is 615,803 um after the
router, of which M2 carries 94,495 um (run 006: 106,778 of 560,183 um).


Final stage and sign-off
------------------------

The ECO stage was not yet in the chain when the route ended, so the final
stage ran on the route directly, in a build folder of its own. It read::

   finish: slow setup WNS 7.7 ps, TNS 0.0 ps, hold WNS 38.2 ps, hold TNS 0.0 ps
   finish: fast setup WNS 240.1 ps, TNS 0.0 ps, hold WNS 4.4 ps, hold TNS 0.0 ps
   finish: 78567 cells, cell area 10640.9 um2, SLVT 2.3% (limit 32%)

The whole ``signoff run signoff/biu.toml`` on that database ended with
``SIGNOFF FAIL``: 22 checks passed, ``electrical`` is open on its row, and
``clocks`` failed. ``routing``, ``drc``, ``lvs`` and ``slack`` failed only
because their pending rows from run 006 had nothing left under them
(``nothing fails under the pending row biu:routing: remove the row``), and
``record`` because ``runs/signoff.csv`` still held run 006's figures.
A second run, ``--only placement,size,slack,routing --record`` on the same
database after the stale rows were removed, passed those four checks again
and wrote the new figures to ``runs/signoff.csv``.

=============== ======= ==================================================
Check           Result  Figure
=============== ======= ==================================================
routing         pass    0 router violations, no open, no short
drc             pass    51 of 252 windows; 25,291 markers in 17 rules that
                        stock blocks break too are not judged
lvs             pass    metal and vias traced to the cells' pins
slack           pass    setup +8.8 ps at SS, hold +4.4 ps at FF in func and
                        +1.4 ps at FF in shift, removal in shift met
electrical      open    1 pin over 0.32 ns at SS, 0.3251 ns at
                        ``u_drain._10751_/B``
clocks          fail    clock slew 118.2 ps at TT against 60 ps on 425 of
                        11,067 clock pins; port skew 55.6 ps against 53.6 ps
                        at 2 of 10,990 port registers
power           pass    34.91 mW at TT on the workload, macros 16.23 mW
ir              pass    1.51% (10.6 mV), limit 3%
placement       pass    utilization 53.3%
equiv, rtl      pass    6 and 7 items, against the netlist with reset gates
gatesim         pass    16 runs
others          pass    lock, design, bench, coverage, mutants, size,
                        structure, grid, crossings, macros, parasitics,
                        corners, exceptions, constrained, sdc, goals
=============== ======= ==================================================

The worst setup paths now run from ``lsu_st_addr[38]`` into the intake's
hit registers (+7.7 ps in the flow). The drain's next-line compare of run
006 is no longer near the top, so it gives no reason for an RTL change.

The clock slew miss lies at the entry-tag registers of the merge unit,
behind their gated clocks. The tree builder repairs clock nets to the
Liberty limit, not to the 60 ps of the specification, and with the logic
spread at 0.56 the registers behind one gate stand further apart than in run
006 (56.2 ps there). The two port-skew misses are registers of the same
group.

The project's own checks on the final database all pass:

================= ======= =============================================
Script            Result  Figure
================= ======= =============================================
Scan shift        pass    eight chains, no mismatch
Four-state check  pass    342 clk and 92 hclk cycles, no unknown value,
                          on the final netlist (and on the synthesized,
                          stitched and globally routed ones)
Spares            pass    3.42%, farthest cell 13.75 um
Floorplan         pass    die 177.660 x 137.160 um, utilization 54.9%
                          (at most 62%), starting utilization 51.3%,
                          SLVT 2.3%
================= ======= =============================================

ECO stage on the clean route
----------------------------

The ECO stage ran on the same route beside the final stage. On the
extracted wires it found the same figures and repaired them on its
estimates::

   eco: routed, slow setup WNS 7.7 ps, TNS 0.0 ps, hold WNS 38.2 ps
   eco: routed, 1 pins over their slew limit, 0 over their load limit
   eco: repaired, on estimates for the changed nets, fast setup WNS 240.1 ps, TNS 0.0 ps, hold WNS 7.1 ps
   eco: repaired, on estimates for the changed nets, 0 pins over their slew limit, 0 over their load limit
   eco: 6 cells added, 0 resized or moved, 0 swapped in place, 0 removed
   eco: 12 nets left for the detailed router

The router then ran its first pass over the whole die for those 12 nets:
pin access took about 18 minutes on 8 threads, and the pass had reached 30% with
205 new violations after 25 minutes, when it was stopped so that the
sign-off run had the machine. The A1 ECO stage routes its changed nets
with every other net held as special wiring, which took a few minutes on
run 006's database; the A0 ECO stage needs the same treatment before it
can stay in the chain.

Not checked
-----------

- The ECO stage has no complete run, so the final database is the route
  without it and keeps its one slew miss.
- ``make signoff`` as committed now also runs A1, whose ECO needs A0's
  chained spares (committed after this run was placed). A1 did not run on
  this database.
- The stages up to global routing ran with the flow of commit 693eb19, the
  route with that of commit 0da272c and the final stage with that of
  commit 216ae3b. A clean checkout now rebuilds with the chained spares, so
  it does not reproduce this database exactly.
- DRC ran on the deck's 51 windows of 252, as in run 006.

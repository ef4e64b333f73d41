Sign-off run 011: release 1.0
=============================

Run 011 is ``make signoff SIGNOFF_ARGS=--record A1_SIGNOFF_ARGS=--record``
in a clean clone of main at commit ff42c0b on the same machine (15 cores,
47 GB), with an empty build folder, started once and run to its end. Both
revisions were built from the committed files: A0 from synthesis to its
final database, then A1's sources, synthesis and metal-only ECO on that
database, then ``signoff run`` on each configuration and the own scripts.
``make handoff`` ran afterwards in the same folder.

What changed since run 010
--------------------------

Run 010's one A1 router marker came from the way the ECO stages hold the
nets that they do not route. Each held net is copied into special wires,
which the router reads as fixed shapes, and the copy was made with odb's
path iterator, which leaves out the router's patches (rectangles that widen
a via's pad). The M2 pad of ``u_regs._36_/B1`` on the held net ``_61571_``
has such a patch, 23 nm to its left, so the router saw the pad's corner
26 nm from the corner of the A1 pad of the changed net ``_61192_``, where
20 nm is enough, while it is in fact 17 nm away. In A0 the router had
given the A1 pad a patch of its own, which the A1 route did not need as far
as it could see. The paths and vias of both nets round the marker were
the same in A0 and A1; only A0's patch on the A1 pad was gone.

- ``flow/wire_patches.tcl`` reads every patch back from a DEF of the block
  (odb's Tcl interface gives no other access to them), and stops on a RECT
  line that it cannot parse, on other DEF units and on a NETS section
  without its end. Its self-test in ``make ci`` reads a case DEF and three
  faulty copies (``tests/cases/``).
- Both ECO stages now hold nets with their patches (commit 6feef60).
- The A1 ECO now runs the fresh router check of its routed nets that the
  A0 ECO stage has, in sessions of their own with every net regular again
  (``flow/route_check.tcl``, shared by both stages); a marker on a changed
  net fails the stage.
- ``signoff/pending`` is empty.

Trials before the run, on run 010's databases at 4 threads:

- The A1 ECO on run 010's A0: the router ended clean, the fresh check
  found no marker on the changed nets, and sign-off's ``routing`` passed
  every item but the pending row (nothing failed under it); ``frozen``
  passed.
- The A0 ECO stage on run 010's route: the same 45 hold buffers and 30
  moves, a clean check in one round, and every timing figure of the stage
  equal to run 010's; after the final stage, sign-off's ``routing`` passed
  (5 of 5 items). The A1 ECO on that final database gave a clean fresh
  check, and sign-off's ``routing`` and ``frozen`` passed.

.. image:: 011-signoff.png
   :width: 480

.. image:: 011-signoff-congestion.png
   :width: 480

The first picture is A0's final database (``flow/picture.tcl``), the second
the global router's congestion map.

Stage times
-----------

The flow stages on 8 threads and the router on 14. A CI run (8 threads)
shared the machine during synthesis to global placement, and the trials
above (the final stage, the A1 ECO and sign-off's router check on trial
databases, 4 threads) from placement into the first pass of the detailed
route:

============== ============
Stage          Time
============== ============
Synthesis      2.0 min
Floorplan      1.0 min
Scan swap      0.9 min
Global place   12.5 min
Spares, stitch 0.5 min
Place          4.3 min
Clock tree     6.8 min
Shift hold     1.6 min
Global route   9.2 min
Detailed route 55.6 min
ECO            8.2 min
Final stage    3.5 min
============== ============

Up to A0's final database that is 1 hour 46 minutes, and the whole
``make signoff`` took 2 hours 31 minutes (00:22 to 02:53 UTC): after the
final database, 45 minutes for its three parts: the A1 sources,
synthesis (1.5 min) and ECO (6.6 min) beside A0's own scripts, A0's
sign-off (1,062 s) beside A1's own scripts, and A1's sign-off (1,108 s).

A0
--

Synthesis to global route gave run 010's figures to the digit, as their
inputs are the same (the global route stage's log lines are identical:
setup -59.4 ps before and +16.3 ps after repair at SS, no overflow), and
the router again ended clean after seven passes::

   20,226 -> 2,581 -> 1,654 -> 15 -> 1 -> 1 -> 0 violations

The ECO stage, now holding the other nets with their patches, added the
same 45 hold buffers, moved the same 30 of them off other nets' wires,
routed their 90 nets clean and found nothing on them in its fresh check;
every timing figure is run 010's::

   eco: 30 new cells moved off other nets' wires, 0 left where they are
   eco: 79817 nets held with 1693218 shapes, patches included
   eco: round 1 routed 90 nets, 0 router markers
   eco: check 1: 0 markers on routed nets, 0 nets to route again
   finish: slow setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 33.8 ps, hold TNS 0.0 ps
   finish: fast setup WNS 264.5 ps, TNS 0.0 ps, hold WNS 4.6 ps, hold TNS 0.0 ps
   finish: 79008 cells, cell area 10764.0 um2, SLVT 2.8% (limit 32%)

``signoff run signoff/biu.toml -j 6 --record``::

   PASS  routing      5 of 5 items passed, 758 s
   PASS  drc          3 of 3 items passed, 995 s
   PASS  slack        48 of 48 items passed, 365 s
   SIGNOFF PASS biu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A0's own scripts passed: the scan shift simulation, the four-state check on
the synthesized, stitched and final netlists, the spare check (3.38% of the
standard cells, farthest cell 13.74 um from its group's centre) and the
floorplan check (51.3% at the start, 55.5% now, SLVT 2.8%).

A1
--

The A1 ECO took the same spares as in run 010 (3 for change 1, 27 with the
flop for change 2), fenced 311 changed pins to A0's via places, and the
router ended clean after four passes (212, 3, 1, 0 violations)::

   a1_eco: 79826 nets held with 1693164 shapes, patches included
   a1_eco: 957 V1 fences, 62 of them collars, keep 311 changed pins on 209 instances to A0's via positions
   a1_eco: 0 router markers on the changed nets, 0 changed nets without wires
   a1_eco: the fresh check found 0 markers on the changed nets (0 nets named), 346 at its tile edges left out
   a1_eco: every pin of the changed nets keeps its A0 V1 vias

The 346 markers that the fresh check left out all lie within 50 nm of the
edges of its own tiles, which a bare check of part of a block reports (see
``flow/route_check.tcl``). A1's own scripts passed: the scan shift
simulation, the four-state check on the final netlist, the layer compare
(``layer_compare: PASS, 20 base layers identical``) and the spare count
(3 and 27 spare cells, no instance added, removed, moved or resized).

``signoff run signoff/biu_a1.toml -j 6 --record``::

   PASS  frozen       6 of 6 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  slack        48 of 48 items passed, 280 s
   PASS  routing      5 of 5 items passed, 949 s
   PASS  drc          3 of 3 items passed, 1038 s
   SIGNOFF PASS biu_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A1's worst setup path at SS, +12.5 ps (run 010: +9.0 ps), runs from
``u_regs.access_addr_q[8]`` through the status address decode to the new
status flop ``spare_01_flop``; the next, +19.7 ps, is A0's worst path. Hold
is +8.3 ps at FF in both modes, as in A0.

Figures
-------

======================================== =============== =============== ===============
Figure (sign-off)                        Run 010 (A0)    Run 011 (A0)    Run 011 (A1)
======================================== =============== =============== ===============
Verdict                                  PASS            PASS            PASS
Setup slack, SS                          +19.7 ps        +19.7 ps        +12.5 ps
Hold slack, FF (func and shift)          +8.3 ps         +8.3 ps         +8.3 ps
Clock slew, TT (limit 60 ps)             36.9 ps         36.9 ps         36.9 ps
Port skew, SS (limit 53.6 ps)            48.0 ps         48.0 ps         48.0 ps
Pins over the slew or load limit         0               0               0
Router markers                           0               0               0
DRC markers beyond a stock block's       0               0               0
Static IR drop (limit 3%)                1.54%           1.54%           1.54%
Power, TT workload                       35.16 mW        35.16 mW        35.17 mW
Wire length                              617,675 um      617,676 um      619,023 um
Cells after routing                      79,008          79,008          79,008
Cells at synthesis (sign-off's count)    70,797          70,797          70,810
Mutants caught, all and control          28/30, 20/20    28/30, 20/20    28/30, 20/20
======================================== =============== =============== ===============

The IR drop is 1.49% on ``VDD`` and 1.54% on ``VSS`` (A0). ``--record``
wrote the figures of both configurations to ``runs/signoff.csv``.

Release bars
------------

After ``make signoff``, ``signoff run --release -j 6`` ran on the same
databases, each configuration with its own ``--out`` folder, so that an
open item would fail. With ``signoff/pending`` empty and no ``[[fault]]``
listed, A0 gave::

   PASS  routing      5 of 5 items passed, 877 s
   PASS  drc          3 of 3 items passed, 921 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS biu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and A1 gave::

   PASS  frozen       6 of 6 items passed, 232 s
   PASS  routing      5 of 5 items passed, 730 s
   PASS  drc          3 of 3 items passed, 985 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS biu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` the ``record`` check runs too (it was not applicable
under ``--record``): it found each run's main figures within 2% of those
that ``make signoff`` had written to ``runs/signoff.csv``.

Hand-off views
--------------

``make handoff`` after ``make signoff``, in the same folder, built A0's and
A1's views (GDS, LEF abstract, netlists with and without physical cells,
SPEF, the SDC of both modes, and the SS, TT and FF models, each model in a
session of its own with that corner alone loaded) in about 13 minutes, and
the views' own check passed for each (24 items). The slowest
clock-to-output of the models is 1,038.3 ps at SS, 719.9 ps at TT and
541.7 ps at FF, in both revisions.

Not checked
-----------

- The mutant run draws its mutants with sign-off's default seed; no other
  draw was run.
- The figures that rest on the macro's typical-only view are estimates, as
  the specification and the integration notes (section Estimates) say.

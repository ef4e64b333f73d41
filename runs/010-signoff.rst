Sign-off run 010: the release run
=================================

Run 010 is ``make signoff SIGNOFF_ARGS=--record A1_SIGNOFF_ARGS=--record``
in a clean clone of main on the same machine (15 cores, 47 GB), whose build
folder started empty. It was started four times in the same folder, each
time after ``git pull`` to a new commit; stages redo only when the content
of their inputs changes, so each start found the earlier stages up to date:

1. Commit f97a85d, with a hold margin of 45 ps at the global route stage.
   Synthesis to the shift-mode hold repair ran, and the global route stage
   was stopped after 27 minutes in its hold repair: at 45 ps, 13,797
   endpoints were under the margin, where 15 ps put 380. Commit aa67a79
   took the margin back to 15 ps.
2. Commit aa67a79 (the clone was brought to b9a60a5 while the router ran;
   those commits changed only the A1 ECO script and documents). Global
   route, detailed route, the ECO stage and the final stage ran, then the
   whole of sign-off: A0's own scripts passed, A0's sign-off found no
   routing or DRC marker and failed only on the two pending rows that had
   nothing under them, and the A1 ECO stopped on its own via check.
3. Commit c27cf0b, with the A1 ECO fixed and the closed pending rows taken
   out. The final database was up to date, so this start is the whole
   sign-off part of ``make signoff`` on it: A0 passed, and A1 passed every
   check but ``routing``, which could not run (below).
4. Commit 5050d36, with that fixed: the whole sign-off part again, on the
   same A0 final database. A0 passed again, and A1 failed on one router
   marker (below).

Synthesis to the shift-mode hold repair have the same inputs in all these
commits, and global route to A0's final database the same in the last
three. Each figure below names the start it comes from.

.. image:: 010-signoff.png
   :width: 480

.. image:: 010-signoff-congestion.png
   :width: 480

The first picture is the final database (``flow/picture.tcl``), the second
the global router's congestion map.

Stage times
-----------

The flow stages on 8 threads, the router on 14. The stages up to global
route shared the machine with trials of the ECO scripts on run 009's
databases and a CI run (4 to 8 threads); global route took 15.9 minutes
against run 009's 12.7:

============== ============ ========
Stage          Time         Start
============== ============ ========
Synthesis      2.7 min      1
Floorplan      1.1 min      1
Scan swap      1.0 min      1
Global place   14.0 min     1
Spares, stitch 0.4 min      1
Place          4.2 min      1
Clock tree     8.0 min      1
Shift hold     2.6 min      1
Global route   15.9 min     2
Detailed route 67.6 min     2
ECO            7.7 min      2
Final stage    3.7 min      2
============== ============ ========

Up to the final database that is 2 hours 9 minutes.

Up to global routing
--------------------

Synthesis, floorplan, placement, the clock trees and global routing gave
run 009's figures to the digit (setup -59.4 ps before and +16.3 ps after
repair at global route, hold +14.5 ps at FF, no overflow), as their inputs
are the same.

Detailed route
--------------

The router ended clean after seven passes, as in run 009, and peaked at
30.3 GB::

   20,226 -> 2,581 -> 1,654 -> 15 -> 1 -> 1 -> 0 violations

ECO stage
---------

On the extracted route the flow read setup +19.7 ps at SS and hold
-12.9 ps at FF, and no pin over its slew or load limit, so the stage no
longer repairs slew on placement estimates (in run 009 it put two buffers
on a net that the extracted wires left under the limit). It added 45 hold
buffers and, new in this run, moved 30 of them (at most 3.7 um) off the M1
and M2 wires of other nets, so that no net was torn up for crossing a new
cell. It routed the 90 nets of the new buffers with every other net held,
and the fresh check found nothing on them::

   eco: 30 new cells moved off other nets' wires, 0 left where they are
   eco: 45 cells added, 0 resized or moved, 0 swapped in place, 0 removed
   eco: 0 nets torn up, 0 of them for wires across changed cells
   eco: round 1 routed 90 nets, 0 router markers
   eco: check 1: 167 markers at the check's tile edges left out
   eco: check 1: 0 markers on routed nets, 0 nets to route again
   eco: after the ECO, slow setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 33.8 ps
   eco: after the ECO, fast setup WNS 264.5 ps, TNS 0.0 ps, hold WNS 4.6 ps
   eco: every net routed, no marker

In run 009 the 47 nets torn up for crossing the new cells carried all five
M2 corner markers: routing such a net again gave its pins new access points
beside the held nets on the same cells' other pins (each marker lay between
the V1 pads of two pins of one cell, for example ``_11406_/B`` and
``_11406_/C``). The same stage, run on run 009's route before this run
(commit b5fa0a9, 4 threads), gave the same 45 buffers and 30 moves and a
clean check, in 12.9 minutes.

Final database
--------------

::

   finish: slow setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 33.8 ps, hold TNS 0.0 ps
   finish: fast setup WNS 264.5 ps, TNS 0.0 ps, hold WNS 4.6 ps, hold TNS 0.0 ps
   finish: 79008 cells, cell area 10764.0 um2, SLVT 2.8% (limit 32%)

A0 sign-off
-----------

Start 2 ran ``signoff run signoff/biu.toml -j 6 --record`` on the final
database. Every check passed but ``routing`` and ``drc``, and those two
failed only on their pending rows, which had nothing under them::

   FAIL  routing      5 of 6 items passed, 741 s
           fail pending/*: nothing fails under the pending row biu:routing: remove the row
   FAIL  drc          3 of 4 items passed, 973 s
           fail pending/*: nothing fails under the pending row biu:drc: remove the row
   SIGNOFF FAIL biu (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The router's check found no marker (``router_violations`` 0) and the DRC
deck none beyond a stock block's (``drc_violations`` 0). A0's own scripts
passed: the scan shift simulation, the four-state check on the synthesized,
stitched and final netlists, the spare check and the floorplan check.

With the two rows taken out, starts 3 and 4 each gave SIGNOFF PASS on the
same final database (start 4 took 1,124 s, ``-j 6``, beside A1's own
scripts)::

   PASS  routing      5 of 5 items passed, 830 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  slack        48 of 48 items passed, 688 s
   SIGNOFF PASS biu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A0's own scripts passed again in both starts.

A1 ECO
------

Start 2's A1 ECO took 3 and 27 spare cells, routed the changed nets clean,
and then stopped on its own via check::

   a1_eco: 0 router markers on the changed nets, 0 changed nets without wires
   a1_eco: spare_10_nand2_5/Y new V1 via VIA12 31779 29925, A0 had VIA12 31761 29925

The Y pin of NAND2x1 is an L whose corner ends 27 nm from A0's cut, which is
exactly the edge of the fence window, so a cut one width (18 nm) to the
right lies on the pin and clear of every fence. The fix (commit c27cf0b)
adds a collar there: a V1 fence one cut past the pin's end, which the stray
cut would touch, drawn only where no A0 cut of any net lies within the cut
spacing of it. A gate that would need a collar that is not clear is not
taken. A copy of the stage with the fix, on start 2's final database, drew
62 collars, kept every via at A0's place and routed clean after four passes
(264, 8, 2, 0 violations).

Before this run, trials of the A1 ECO on run 009's final database found and
fixed, one after the other, what had kept run 009's router from converging
and what would have failed sign-off:

- Change 2 took 22 of its 25 cells from group 01. It now takes at most 10
  cells of a group.
- The router's five stubborn markers sat where A0 joins a spare's output to
  the first input of the gate beside it with two V1 cuts 54 nm apart on one
  M2 track (``spare_01_nand2_0/Y`` and ``spare_01_nand2_1/A``). Fenced at
  their A0 places and on different nets, the cuts break M2 end-of-line
  spacing. No gate with such close cuts on its moved pins is taken.
- With the cap, the router stopped at pin access (DRT-0085, DRT-0087) on
  AO22 spares whose three tie inputs have cuts 54 nm apart on one track.
  No gate is taken that would change a tie net with such cuts, and the
  next-state OR of change 2 is three NAND2 gates in place of the AO22
  (26 gates and the flop for change 2, limit 30).
- ``spare_01_xor2_2/B`` has no A0 cut (XOR2x1 carries its inputs on M2 too,
  and A0 reaches them there), so it had no fence, and routing its tie net
  again gave it a new V1 via. No gate is taken that would change a net with
  such a pin on another instance.
- Extraction of the A1 database stopped on an assertion in odb's
  ``tmg_conn`` on ``spare_01_chain_43``, the net of the last chain gate,
  which the taken flop leaves without a load: its wire was empty but for a
  written-back pad. Sign-off's ``frozen`` check then counted 82 nets with
  new M1 patches, the pads that the stage wrote back. The stage now cuts
  such a net back to its A0 via and the M2 wire through it and holds it,
  and writes no pads back, since every via is routed at A0's place. On the
  trial, ``frozen`` then passed (6 of 6 items) and the layer compare found
  no difference on any of the 20 base layers.

Start 3's A1 ECO, with the collars, kept every via at A0's place, and
every A1 step of ``make signoff`` passed but sign-off's ``routing``::

   a1_eco: 957 V1 fences, 62 of them collars, keep 311 changed pins on 209 instances to A0's via positions
   a1_eco: 0 router markers on the changed nets, 0 changed nets without wires
   a1_eco: every pin of the changed nets keeps its A0 V1 vias
   ERROR routing      4 of 5 items passed, 310 s
           error rules: openroad exited with 1: [ERROR DRT-1011] Access odb::Point not found for iterm spare_01_inv_4/A; see build/signoff/biu_a1/routing/tile17.log
   SIGNOFF FAIL biu_a1 (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

The router had stored access points on the pins of the fenced master copies,
which point into the copies' library that the stage destroys after the
route. A session that cleared the stored access points of every pin of the
changed nets' cells (1,801 pins) and wrote the database again let the
router's check of the same box run through, where the database as written
stopped with DRT-1011. Commit 5050d36 clears them in the stage, and start 4
ran the whole sign-off part again.

Start 4's A1 ECO cleared the stored access points of 1,801 pins, kept
every via at A0's place and routed clean; the A1 steps of ``make signoff``
all passed (scan shift, four-state check on the final netlist, layer
compare with no difference on any of the 20 base layers, and the spare
count: 3 and 27 cells, no cell added, moved or resized). A1's sign-off ran
every check this time, and failed on one router marker::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      4 of 5 items passed, 1248 s
           fail rules/Corner_Spacing/M2: 1 in build/signoff/biu_a1/routing/violations.txt: _61192_ and _61571_ at 18.301 5.769 um
   SIGNOFF FAIL biu_a1 (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

The marker lies between the M2 pads of two V1 vias on one cell,
``u_regs._36_`` (AO32x1): ``A1`` on the changed net ``_61192_`` at
(18.279, 5.751) um and ``B1`` on the held net ``_61571_`` at
(18.333, 5.787) um, 26 nm apart in x and 18 nm in y. Both vias are at
A0's places; A1's new wire of ``_61192_`` leaves its pad to the left, so
the pad's upper right corner is now a convex corner facing the other pad,
where A0's wire ran on past it. The router reads held nets as fixed special
shapes and did not report the fault, the same blind spot as the ECO stage's
markers in run 009; the A1 ECO has no fresh check of its routed nets, as
the A0 ECO stage now has. The item is listed in ``signoff/pending``.

A1's worst setup path at SS, +9.0 ps, runs from
``u_regs.access_addr_q[8]`` through the status address decode to the new
flop (``spare_01_flop``), whose gates now come from five spare groups; the
hold of that flop and every other hold is met (+8.3 ps at FF in both
modes).

Figures
-------

======================================== =============== =============== ===============
Figure (sign-off)                        Run 009 (A0)    Run 010 (A0)    Run 010 (A1)
======================================== =============== =============== ===============
Verdict                                  FAIL            PASS            FAIL (routing)
Setup slack, SS                          +19.7 ps        +19.7 ps        +9.0 ps
Hold slack, FF (func and shift)          +8.3 ps         +8.3 ps         +8.3 ps
Clock slew, TT (limit 60 ps)             36.9 ps         36.9 ps         36.9 ps
Port skew, SS (limit 53.6 ps)            48.1 ps         48.0 ps         48.0 ps
Pins over the slew or load limit         0               0               0
Router markers                           5               0               1
DRC markers beyond a stock block's       1               0               0
Static IR drop (limit 3%)                1.54%           1.54%           1.54%
Power, TT workload                       35.16 mW        35.16 mW        35.17 mW
Wire length                              617,664 um      617,675 um      619,019 um
Cells after routing                      79,009          79,008          79,008
Mutants caught, all and control          28/30, 20/20    28/30, 20/20    28/30, 20/20
======================================== =============== =============== ===============

A0's figures are start 4's; start 3 gave the same. ``--record`` wrote the
figures of both configurations to ``runs/signoff.csv`` (start 4).

Hand-off views
--------------

``make handoff`` after start 4 built A0's and A1's views (GDS, LEF
abstract, netlists, SPEF, the SDC of both modes and the SS, TT and FF
models, each model in a session of its own), and the views' own check
passed for each (24 items).

Not checked
-----------

- A1 is not signed off: its one router marker is open (above).
- The A1 ECO stage has no fresh router check of the nets it routes, so it
  reports 0 markers where sign-off finds one.
- ``signoff run --release`` was not run for either configuration.
- The hand-off views of A1 are built from a database that is not signed
  off.

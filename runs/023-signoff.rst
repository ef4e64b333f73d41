Sign-off run 023: A0 and A1 after the ECO stage's changes
=========================================================

Run 023 is ``make signoff`` in main's working tree on this machine (15
cores, 47 GB) at commit d246466, with the build folder that the stamps
kept. It checks that A0 and A1 still sign off after the commits that
changed files they build from: the ECO stage (``flow/eco.tcl``, the new
``flow/eco_route.tcl``, the stage's inputs in ``flow/route.mk``) and the
router check (``flow/route_check.tcl``), commits bc11cc8 and d246466.

The build folder held a scratch branch's stages from the clock tree on, so
the clock tree step, shift hold, global route, detailed route, ECO and
final stages ran again at main's content, and synthesis to placement were
up to date (their inputs unchanged in content). The stages ran in parts,
since the grade's ECO needed the memory between them: global route, then
detailed route (53 min), then the ECO and final stages at bc11cc8 (the ECO
stage ran again at d246466), then ``make signoff`` (04:09 to 04:49 UTC),
whose A1 ECO, scripts and sign-off ran in full.

Results
-------

The clock tree database came out byte-identical with the scratch branch's
(the same 5_1_cts.odb checksum), and every stage gave run 016's figures:

====================================== ============= =============
Figure                                 Run 016       Run 023
====================================== ============= =============
Setup after global route and repair    +16.3 ps      +16.3 ps
Detailed route markers                 0             0
ECO: hold buffers, nets routed again   45, 90        45, 90
ECO: router markers, check markers     0, 0          0, 0
Register clock pins over 54 ps at TT   not measured  0 (worst 36.9)
Cells after routing                    79,008        79,008
A0 setup, SS (sign-off)                +19.7 ps      +19.7 ps
A0 hold, FF (sign-off)                 +8.3 ps       +8.3 ps
A1 setup, SS (sign-off)                +12.5 ps      +12.5 ps
====================================== ============= =============

The ECO stage's new steps left A0 as it was: no register clock pin came
near the threshold, so no leaf was cut, and the first round's check was
clean, so no later round ran. ``make signoff``::

  SIGNOFF PASS biu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS biu_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  make signoff: every step passed

with every own script passing (A0 scan shift, four-state check, spares,
floorplan; A1 ECO, scan shift, four-state check, layer compare, spare
count). The ``record`` check passed for both: the figures lie on the rows of
``runs/signoff.csv``, which was not written again.

.. image:: 023-signoff.png

Not done
--------

This run is not a clean clone: it reused the stamps of synthesis to
placement. Their inputs are those of run 016 in content.

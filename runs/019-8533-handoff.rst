Hand-off run 019: the 8533 grade's views from run 014's database
================================================================

Run 019 is ``make handoff-8533`` and ``make handoff-selftest
HANDOFF_OUT=build/handoff/8533`` at commit f125169, each with
``HANDOFF_FLOW`` and ``HANDOFF_KIT`` set to the folder of run 014's final
database (the grade's best routed database, written from its ECO database
as the run record *Grade run 014* describes), which is not signed off. It
shows that the grade's views build and pass their check; they are not
views of a signed-off block.

The first try stopped at once: the sessions took the revision name ``A1,
grade 8533`` unquoted, and ``env`` read ``grade`` as the command. Commit
f125169 quotes it. A0's and A1's names have no space, so their sessions
are unchanged.

Results
-------

Every session ran in its own process, one corner a model session, in
about 5 minutes in all. The check passed::

  handoff_check: keep-out (150.204, 109.704)-(177.660, 137.160) um of .../6_final.odb, a square in the die's north-east corner ok
  handoff_check: biu.lef OBS on 15 layers, 30 rectangles covering the outline less the keep-out ok
  handoff_check: database signal wires and vias in the keep-out, 0 of 1595468 ok
  handoff_check: slowest clock-to-output SS 989.9 ps, TT 695.4 ps, FF 530.6 ps ok
  handoff_check: biu_func.sdc clk period 937.5000 ps, as grade 8533 ok
  handoff_check: PASS, 40 items

The self-test caught every one of its 9 planted faults (stripped arcs,
wrong corner, empty view, no M9 supply pin, merged corners, covered
keep-out, a database shape and a GDS shape in the keep-out, and a wrong
clock period), in 2 minutes 42 seconds.

Not done: the views were not built from a database that ``make
signoff-8533`` wrote, because that target stops at the ECO stage on run
014's sources (12 router markers, see ``signoff/pending``). The layout is
run 014's (the run record *Grade run 014*).

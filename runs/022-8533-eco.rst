Grade run 022: the ECO stage's clock leaf cut and routing rounds
================================================================

Run 022 is the 8533 grade on main's default sources (no drain patch) at 8
threads, ``make grade-flow GRADE_STAGE=eco`` and then ``make signoff-8533``
at commit d246466, in main's working tree. Synthesis to detailed route were
run 014's: their inputs are the same in content, so the stamps of run 014's
build folder kept them, and the routed database is run 014's (-67.0 ps at
SS on its extracted wires, 0 markers). The ECO, final and sign-off steps
ran at d246466. For the first time ``make signoff-8533`` ran to its end on
the default sources: the ECO stage passed, and no database was finished by
hand.

What changed in the ECO stage
-----------------------------

- Clock leaves. A session of its own reads the typical views, the routed
  block and its extracted wires, and lists the register clock pins over
  54 ps (90% of the 60-ps limit; the macros' pins are left out, as sign-off
  leaves them out). Each leaf with such a pin is cut into groups that span
  at most 35 um, and every group but the one nearest the leaf's buffer
  gets a copy of the buffer at its centre, on the same parent net.
- Routing rounds. The first round and its check run as before. A later
  round routes every net at fault together with the held neighbour that
  its marker names, in a session of its own; a neighbour whose guides were
  cleared when it was held gets back those of the routed database. The
  check's boxes now cover the routed nets' wires as well as their pins.
- Nets to route. Every net without wires after the incremental global
  route is routed, not only those torn up before it.

How it got there. Five trials of the stage on the same routed database
were stopped or failed before this one, each for a reason that the next
one mended:

================================ ==============================================
Trial                            Outcome
================================ ==============================================
Every clock pin at TT            25 nets listed, among them the macros' clock
                                 nets (113.9 ps) and nets inside the tree,
                                 which sign-off does not count; stopped
Register pins, one halving       the leaf's two halves lay at equal distance
                                 from its buffer, and the half with the worst
                                 pins stayed on it; stopped
Neighbours, global route         the router stopped with DRT-0218: a held
in the stage's session           neighbour's (_16697_) new guides missed its
                                 pins
Neighbours, routed database's    DRT-0218 again on the same net. The same pair
guides in the same session       routed clean in a fresh session, so the later
                                 rounds moved to sessions of their own
Later rounds in own sessions     round 2 clean, but 429 nets that the
                                 incremental global route had left without
                                 wires were never routed ("some nets are not
                                 routed"); the ECO beside A0's sign-off was
                                 then killed once for want of memory
================================ ==============================================

Results
-------

=============================================== ============== ==============
Figure                                          Run 014        Run 022
=============================================== ============== ==============
Register clock pins over 54 ps at TT (routed)   not measured   34 on 2 leaves
Clock leaves cut, buffer copies added           none           2, 6
Cells added, resized or moved, swapped          0, 38, 146     17, 39, 143
Nets routed in the first round                  716            771
Router markers, check markers (first round)     4, 9           1, 5
Rounds, nets in the last                        3, 1           2, 4
Markers after the ECO                           12             0
ECO stage                                       failed         passed, 39 min
Setup on its estimates after repair, SS         -16.0 ps       -25.4 ps
Setup after the ECO, extracted, SS              -73.4 ps       -104.9 ps
Hold after the ECO, FF                          +8.1 ps        -1.3 ps
Cells after routing                             84,259         84,276
=============================================== ============== ==============

The stage's 39 minutes include 7 in which it was paused, so that A1's
sign-off had the memory.

.. image:: 022-8533-eco.png

Sign-off
--------

``make signoff-8533``::

  SIGNOFF FAIL biu_8533 (not signed off): 25 passed; failed: routing;
    open: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff-8533: scan shift: pass
  make signoff-8533: four-state check: pass
  make signoff-8533: spares: pass
  make signoff-8533: floorplan: pass

The routing check failed only on its pending item: the route has 0
violations and no open net, so the row ``biu_8533:routing`` had to go,
and it was taken out of ``signoff/pending`` after this run. The items that
miss::

  setup/func/SS       -0.10487 ns, u_merge.ent_ready[2] to u_merge.ent_closed[3];
                      159 of 34760 endpoints miss, by 10.83 ns in all
  hold/func/FF        -0.001335 ns, u_merge.ent_line[1004] to u_merge.ent_line[506]/SI
  hold/shift/FF       the same path
  port_skew/func/SS   0.050449 ns (at most 0.046875), u_drain.new_line_q[9] at 0.3925,
                      mean 0.342; 18 of 10992 port registers over
  record              runs/signoff.csv has no row for biu_8533

Clock-pin slew passed at 53.1 ps at TT (run 014: 108.9 ps), and port skew
at TT and FF passed. Everything else passed as on run 014: DRC, LVS, IR
drop (2.14%), power (40.81 mW, macros 18.57 mW), electrical, the bench and
the rest; 631,707 um of wire.

What it decided
---------------

- Routing is mended: the ECO stage now leaves no fault, and the grade's
  flow runs to GDS and sign-off from a checkout without a hand step.
- Clock slew is mended by the cut on the routed wires.
- Setup is worse. The worst path is run 014's, and its two long buffered
  wires and the cells that they drive now take 123.3 and 105.6 ps
  (``place12416`` to ``u_drain._7159_``, and ``place9363`` to ``place9360``). The ECO stage's setup repair
  has made the routed setup worse on both runs that used it (run 014 from
  -67.0 to -73.4 ps, run 022 to -104.9 ps): its changes reach the nets of
  the cells that it resizes or swaps, and the stage routes all of them
  again against held neighbours. Run 014 stays the best figure for setup.
- The hold miss of 1.3 ps on one scan input is new on this run, and port
  skew at SS is 2.0 ps worse than run 014's. Both come from the cut's
  parent nets, routed again with the buffer copies on them, which slowed
  the cut leaves' siblings. Read on both final databases with the same
  script:

  ================================================ ========= =========
  Sibling buffer delay                             Run 014   Run 022
  ================================================ ========= =========
  ``clkbuf_2_1_0_u_merge.g_tag[13].gated_clk``, FF 24.1 ps   45.4 ps
  ``clkbuf_leaf_67_clk_regs``, SS                  52.5 ps   73.9 ps
  ================================================ ========= =========

  The first clocks the hold path's capture register ``u_merge.ent_line[506]``
  (hold +20.7 ps on run 014), the second the latest port register
  ``u_drain.new_line_q[9]`` (399.4 ps on run 014, 422.1 ps on run 022).

A0's ECO stage with the same changes is run 023 (the run record *Sign-off
run 023*): unchanged, and A0 and A1 signed off.

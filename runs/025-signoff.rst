Sign-off run 025: A0 and A1 with the two RTL repairs
====================================================

Run 025 builds A0 from the RTL to GDS with the two repairs after the RTL
freeze (the drain's pair link and the AHB request launch) and A1 as the
metal-only ECO on that database, and signs both off. It ran in main's
working tree on this machine (15 cores, 47 GB) with an empty build folder,
so every stage was built from committed files:

- ``make signoff SIGNOFF_ARGS=--record A1_SIGNOFF_ARGS=--record`` at
  ebe1638 built A0 to its final database (16:39 to 18:47 UTC) and signed it
  off: SIGNOFF PASS. Its A1 ECO stopped (below), so A1's steps failed.
- The same command again at 213300e (19:11 to 20:20 UTC) found every A0
  stage up to date (their inputs have the same content at both commits),
  ran A0's own scripts and sign-off again with the same result, and built
  A1, whose sign-off then missed hold (below).
- At 449475c (the A1 ECO's buffer change), A1's branch of ``make
  signoff`` ran alone: the A1 ECO, A1's own scripts and ``signoff run signoff/biu_a1.toml -j 6 --record``, with A0's final
  database untouched. The sign-off ran beside the own scripts rather than
  after them.

The 8533 grade's run 026 shared the machine up to A0's detailed route.

What changed since run 023
--------------------------

- ``rtl/biu_drain.sv``: both neighbours of the line at the intake head
  are compared in its allocation cycle and registered, and the select waits
  one cycle while a ready lower line's link to a ready new upper line is
  written, so the barrier that comes with the upper line's store gives one
  pair burst.
- ``rtl/biu_ahb.sv``: the payload loads from registered terms and the
  request rises one ``hclk`` cycle later, so the asynchronously asserted
  fabric reset never decides both at one edge.
- The crossing entries for ``hresetn``, narrowed to a reset entry into
  ``u_fabric_reset`` and an entry for the response flops.
- ``flow/a1_eco.tcl``: an output that the change leaves without a load
  keeps its V1 via, and ``lsu_bar_kind[0]`` passes three spare buffers.

A0
--

======================================== ============= =============
Figure                                   Run 016/023   Run 025
======================================== ============= =============
Cells at synthesis (sign-off's count)    70,797        71,556
Setup after global route, before repair  -59.4 ps      -57.8 ps
Setup after global route and repair, SS  +16.3 ps      +8.7 ps
Global route overflow                    0             0
Detailed route violations by pass        seven passes  18,245, 2,374,
                                         to 0          1,319, 12, 2,
                                                       2, 0
ECO: clock leaves cut, hold buffers      0, 45         1 (3 copies), 5
ECO: nets routed, markers                90, 0         22, 0
Cells after routing                      79,008        78,953
Setup, SS (sign-off)                     +19.7 ps      +21.2 ps
Hold, FF, func and shift (sign-off)      +8.3 ps       +6.6 ps
Clock slew, TT                           36.9 ps       53.5 ps
Port skew (limit 53.6 ps)                48.0 ps       40.0 ps
Static IR drop                           1.54%         1.45%
Power, TT workload                       35.16 mW      35.05 mW
Wire length                              617,676 um    598,557 um
Utilization at the start, now            51.3%, 55.5%  51.6%, 55.2%
Spare share, farthest cell               3.38%, 13.74  3.40%, 14.18
                                         um            um
======================================== ============= =============

The ECO stage found one register clock leaf over its 54-ps threshold at TT
(``clknet_leaf_0_u_axi_wr.g_w_entry[3].entry_clk``, 57.4 ps on the routed
wires) and cut it into three groups; sign-off then read 53.5 ps against
the 60-ps limit. ``signoff run signoff/biu.toml -j 6 --record``::

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  crossings    10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS biu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: 27 of 30 caught over all modules, 20 of 20 in control logic;
coverage 743 of 743 lines and 269 of 269 branches. A0's own scripts passed:
scan shift, the four-state check on the synthesized, stitched and final
netlists (register reads after 5 wait states), spares and floorplan.

.. image:: 025-signoff.png
   :width: 480

.. image:: 025-signoff-congestion.png
   :width: 480

A0's final database and the global router's congestion map.

A1
--

The first A1 ECO on this A0 stopped with ``hold14465/Y lost its V1 via``:
A0's hold buffer ``hold14465`` drove only ``u_lsu_in._1034_/A1``, which
change 1 moves, and the ECO routed its lone driver again as a changed net.
The stub rule for spare outputs now takes every such output, with A0's vias
read before the stub is cut (commit 213300e).

The second A1 sign-off missed hold by 12.0 ps at FF (4.6 ps at TT) on
``lsu_bar_kind[0]`` to ``u_lsu_in.slot_q[0][440]``, func and shift, one
endpoint: the change's three gates are the whole new path, the port's input
delay is taken at an early register's clock and the flop's leaf comes late.
The path had 295.8 ps of setup slack at SS. Change 1 now puts three BUFx4
spares ahead of its inverter and uses 6 spare cells.

The third A1 ECO took 6 spare cells for change 1 (three BUFx4, two INV,
an OAI21) and 27 with the flop for change 2, fenced 301 changed pins to
A0's via places, and routed the 84 changed nets clean::

   a1_eco: 937 V1 fences, 62 of them collars, keep 301 changed pins on 202 instances to A0's via positions
   a1_eco: net14464 is left without a load; hold14465/Y keeps its V1 via VIA12 at 5265 51075 and the M2 wire to 6813 51075
   a1_eco: 0 router markers on the changed nets, 0 changed nets without wires
   a1_eco: the fresh check found 0 markers on the changed nets (0 nets named), 65 at its tile edges left out
   a1_eco: every pin of the changed nets keeps its A0 V1 vias

``signoff run signoff/biu_a1.toml -j 6 --record``::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   SIGNOFF PASS biu_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +21.2 ps at SS, hold +7.3 ps at FF, 71,569 cells at synthesis of the
A1 RTL, 35.05 mW. A1's own scripts passed: scan shift, the four-state check
on its final netlist, the layer compare (20 base layers identical to A0's)
and the spare count (6 and 27 spare cells, limit 30; the count names the
changes in the other order).

Hand-off views
--------------

``make handoff-a0`` and ``make handoff-a1`` on these databases, each model
in a session of its own: both checks passed with 40 items, and ``make
handoff-selftest`` caught all 9 planted faults for each revision. A0's
views were built once A0's final database stood, A1's after the third A1
ECO.

Not done
--------

- No clean clone: the three parts ran in main's working tree. The first
  part started from an empty build folder; the later parts reused its
  stamps, whose inputs are unchanged in content.
- ``signoff run --release`` was not run on these databases.

A1 engineering change
=====================

A1 is a metal-only respin of A0 with two functional changes. Both are made in
the RTL as patches on the frozen sources, and both are placed where the A0
netlist has a register whose name survives synthesis, so that the gate-level
change is a few spare gates in front of one or two flop D pins. The A1
behaviour is specified in the specification, section A1 revision, and in the
interface specification.

You build the A1 sources with ``make a1-sources``, which copies ``rtl/``,
``tb/``, ``model/`` and ``design.json`` into ``build/a1/src``, applies the
patches below with ``patch`` and writes ``build/a1/design.json``. A hunk that
does not apply exactly stops the target. ``make a1-bench`` then builds and
runs the A1 testbench outside sign-off. The top Makefile picks the targets up
with ``-include eco/eco.mk``.

========================= ====================================================
Patch                     Contents
========================= ====================================================
``a1_rtl.patch``          ``biu_lsu_in.sv`` (DMB LD) and ``biu_regs.sv``
                          (``STATUS.gre_partial``)
``a1_tb.patch``           revision switch, A1 cases (run ``revision``), and
                          the A0 cases that used a DMB LD to close entries
``a1_design.patch``       the run ``+test=revision``
========================= ====================================================

The reference model is not patched. ``biu_ref_model`` and ``biu_reg_model``
take the revision (``REVISION_A0`` by default), and the A1 testbench sets it
from ``+revision=A0`` or ``+revision=A1`` (default A1).

DMB LD leaves entries open
--------------------------

In A0 the intake queue stores ``lsu_bar_valid`` as the item's barrier flag,
and I1 closes every open entry when it takes an item with the flag set
(``take_barrier`` inside the close term of every entry). The barrier kind only
decides the shadow (``barrier_order``) and the DSB wait (``barrier_dsb``).
Changing the close term would touch 32 ``close[e]`` terms and 32 cause
selects deep in the I1 loop. A1 instead stores the flag only for a barrier
that closes entries, so a DMB LD becomes an empty item that I1 takes and
drops. The item still passes the queue, so ``lsu_bar_ready`` and the queue
timing do not change. For a DMB LD the A0 shadow and DSB terms were already
off, so nothing else reads the difference.

The change sits between the ports and the two queue slots' barrier flops:

==================== ==========================================================
Item                 Value
==================== ==========================================================
Sources              ports ``lsu_bar_valid``, ``lsu_bar_kind[1:0]``
Changed D pins       ``u_lsu_in.head_barrier`` (queue slot 0) and
                     ``u_lsu_in.slot_q[0][440]`` (queue slot 1, which Yosys
                     names in one vector with slot 0's bits 221 to 441)
New term             ``bar_closes = lsu_bar_valid & (lsu_bar_kind[1] | ~lsu_bar_kind[0])``
                     replaces ``lsu_bar_valid`` on the incoming leg of both
                     D muxes
Gates                6: three BUF on ``lsu_bar_kind[0]``, which give the
                     port's new path to the flops its hold time, INV,
                     OAI21 giving ``~bar_closes``, INV
Rewired pins         every input pin on ``lsu_bar_valid`` (after its input
                     buffer) whose fanout ends in the two barrier flops and
                     nowhere else; the loads of the push and ready logic keep
                     the port
==================== ==========================================================

The ECO stage finds these pins by structure, not by name. It walks the
fanout of every load of ``lsu_bar_valid`` up to the next flops and moves the
pins whose fanout is one or both barrier flops. A pin that reaches a barrier
flop and any other flop or port stops the stage, because that gate is shared
with the push logic and must be duplicated by hand, which adds one gate. The
stage also stops if a barrier flop is not reached. On run 006 and on the
re-synthesized A0 the two moved pins are an AO21 in front of slot 1 and a
NAND2 in front of slot 0.

Sticky partial Device-GRE status
--------------------------------

``STATUS`` bit 2 (``gre_partial``) is set when a partial Device-GRE line that
its merge timeout closed is read for the AXI write. The event counter already
registers valid, memory type, close cause and partial flag of every drained
line in ``u_regs``, so the set term is built from those registers. A new
register holds the bit, and the read path ORs it into bit 2 of the read data
register for offset 0x008.

==================== ==========================================================
Item                 Value
==================== ==========================================================
Sources              ``u_regs.evt_valid_q``, ``u_regs.evt_partial_q``,
                     ``u_regs.evt_cause_q[2:0]``, ``u_regs.evt_attr_q[2:0]``,
                     ``u_regs.access_wdata_q[2]``, ``u_regs.pending_q``,
                     ``u_regs.access_write_q``, ``u_regs.access_addr_q[9:0]``,
                     the main reset
New register         ``u_regs.status_gre_partial_q`` (one spare scan flop)
Its D                ``rst & (set | (q & ~(clear & access_wdata_q[2])))``
                     with ``set = evt_valid_q & evt_partial_q & (evt_cause_q == 0) & (evt_attr_q == 1)``
                     and ``clear = pending_q & access_write_q & (access_addr_q == 2)``
Changed D pin        ``u_regs.bridge_rdata[2]`` (``rdata_q[2]``):
                     ``D_A1 = D_A0 | ((access_addr_q == 2) & status_gre_partial_q)``
Gates, set term      6: three NOR2 and three NAND2, leaving ``set`` as the
                     AND of two nets that the next-state gate takes
Gates, address       9: six NAND2 and three NOR2, giving ``~(access_addr_q == 2)``
Gates, hold          4: NOR2 for ``pending_q & access_write_q``, NOR2 with
                     ``access_wdata_q[2]``, NAND2, INV on the new flop's QN
Gates, next state    5: three NAND2 for ``set | hold`` (an AO22 in NAND-NAND
                     form), NAND2 with the main reset, INV
Gates, read path     2: INV on ``D_A0`` and OAI21 with the address decode
Total                26 gates and one scan flop, against a limit of 30
==================== ==========================================================

The stage takes each gate from the nearest spare group that still has a free
gate of the kind, under five rules that keep A0's M1 and let the router
finish:

- A change takes at most 10 cells of one group, so that the moved pins of
  one group stay few.
- No gate is taken whose moved pins have an A0 V1 cut within 72 nm along a
  track (36 nm across) of a cut on another pin of the same A0 net. A0 often
  joins a spare's output to the first input of the gate beside it with two
  cuts 54 nm apart; once the two pins are on different nets, the cuts, held
  at their A0 places, break M2 spacing.
- No gate is taken that would change a tie net with two such close cuts on
  any of its pins, since the router's pin access then finds no pattern for
  the gates left on it. The AO22 spares have three tie inputs with cuts
  54 nm apart in most groups, so the next-state OR is built from NAND2 gates.
- No gate is taken that would change a net with a pin on another instance
  that A0 reaches without a V1 cut (the XOR2 inputs have M2 shapes and are
  reached on M2); routing such a net again could give that pin a new V1 via.
- Where a moved pin ends right at the edge of the fence window round its A0
  cut, a cut one width off A0's place would be clear of every fence, so the
  stage draws a collar, a V1 fence one cut past the pin's end. No gate is
  taken whose collar would come within the cut spacing of another A0 cut.

Every term is built from register outputs, so the patch does not depend on
the gate names that ABC chooses. Each flop of the kit mapping has only QN,
so the stage reads every register inverted and stops on a flop that has a Q
pin. The main reset is the one net that leaves ``u_main_reset``, taken at the
buffer of its tree that is nearest to the event registers. The A0 status clear
is not reused, because its decode is merged into different gates in every
synthesis. ``D_A0`` is zero whenever the address is 0x008, so an OR in front
of the read data flop gives the A1 function without reaching into the read
select. The read data flop is clocked only on a read access, which the OR does
not change. The new flop is a spare scan flop, already stitched into a chain
on ``clk``.

You can patch a placed database without routing it with ``make a1-patch
A1_PATCH_DB=...``, which writes the patched netlist to ``a1_patch.v`` and
shows that every patch point resolves.

Route
-----

Only the changed nets are routed, on M2 to M7, and every other net is held
as fixed special wires so that the router neither moves nor rewrites it.
The held copy includes each wire's patches, the rectangles that the router
adds to a via's pad, which odb's path iterator leaves out and which the stage
reads back from a DEF of the block. Without them the router saw a held pad
23 nm shorter than it is: run 010's A1 route left an M2 corner-spacing fault
between the V1 pads of ``u_regs._36_/A1`` (changed) and ``B1`` (held) that
only sign-off's router check found. Each changed pin's V1 is fenced to A0's
place, as the rules above describe. After the route, the router's check runs
again over the changed nets' areas, in sessions of their own that read every
net as regular, and a marker on a changed net fails the stage.

Checks
------

Both changes must be proved equivalent to the patched RTL
(``signoff run signoff/biu_a1.toml``, checks ``equiv`` and ``rtl``) once the
ECO netlist and database exist. ``[frozen]`` in that configuration compares
the A1 database with A0's final database and keeps the base layers, the
placement, the pins and the outline, with M1 unchanged.

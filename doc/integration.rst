Nederland-BIU integration
=========================

``biu`` is a flat hard block on ASAP7 with an outline of 177.66 x 137.16 um.
It has signal pins on its west, east and south edges, its supply pins on M9,
and a keep-out in the north-east corner. This guide tells you what the block
needs from the chip around it and how its views are made. The ports and their
protocols are specified in *Nederland-BIU interface*.

Pins
----

Every signal pin is 0.024 um wide and 0.24 um deep, at the die edge, on a
0.048 um grid.

======= ======= ===== =====================================================
Edge    Layer   Pins  Ports
======= ======= ===== =====================================================
West    M4      203   LSU store, barrier and completion channels (``lsu_*``)
East    M4      369   AXI4 write channels (``axi_*``), below 80% of the height
South   M5      108   AHB-Lite port, ``hclk``, ``hresetn``, ``rst_n``,
                      ``clk``, ``test_mode`` and the scan ports
======= ======= ===== =====================================================

``axi_wdata`` and ``axi_wstrb`` are placed in nine groups of 32, each facing
the pair of line-store macros that holds its lane, and the other AXI pins fill
the gaps between the groups. The east edge above 109.7 um has no pins.

On the south edge the AHB-Lite pins, ``hclk`` and ``hresetn`` lie west of the
centre, from 27.0 to 87.5 um. ``rst_n``, ``clk`` and ``test_mode`` sit at
the centre (``clk`` at 88.8 um), and ``scan_en``, ``scan_in`` and
``scan_out`` lie east of it, up to 106.1 um.

Clocks
------

========= ========== ============== ============== ==========================
Clock     Period     Setup          Hold           Mode
                     uncertainty    uncertainty
========= ========== ============== ============== ==========================
``clk``   1,071.8 ps 32.2 ps        10 ps          functional (933 MHz)
``hclk``  4,000 ps   120 ps         10 ps          functional (250 MHz)
both      10,000 ps  300 ps         10 ps          scan shift (100 MHz)
========= ========== ============== ============== ==========================

The 8533 grade (level ``biu_8533``, the A1 function) runs ``clk`` at
937.5 ps (1066.7 MHz) with 28.2 ps of setup uncertainty and 10 ps of hold
uncertainty; ``hclk`` and the shift mode are as above. Its port budgets keep
the share of the period that they have at 933 MHz: 377 ps outside the block
on the LSU ports and 468 ps on the AXI ports and the main domain's scan
ports, where the 933 grade has 430 ps and 535 ps. The AHB-Lite ports keep
2,000 ps on ``hclk``. It has A0's outline, keep-out, pin places and supply
pins, so it takes the same place in the chip floorplan.

``clk`` and ``hclk`` are asynchronous, so you do not need to balance them.
They meet only in the register bridge, where request and payload cross by a
four-phase handshake through two-flop synchronizers. Each crossing path is
bounded to one ``clk`` period without clock latency, and has no hold check.

In scan shift mode you hold ``scan_en`` and ``test_mode`` high and run both
clocks at 100 MHz. Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``.
In functional mode ``test_mode`` must stay low.

Resets
------

Both resets are active low and can be asserted asynchronously.

``rst_n`` alone resets the whole ``clk`` domain: the intake queue, the
entries, the ordering matrix, the slots, the AXI write channels and the
registers. While it is low, ``lsu_st_ready``, ``lsu_bar_ready``,
``lsu_cpl_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are
low. The block releases the domain through a two-stage synchronizer within
three ``clk`` edges after ``rst_n`` rises. You must hold ``rst_n`` low for at
least two ``hclk`` cycles (8 ns), and reset the LSU and the AXI subordinate
with it, because a transfer under way when it falls is lost. AHB transfers
during ``rst_n`` get an ERROR response.

``hresetn`` alone resets only the AHB front end. LSU and AXI traffic goes
on, and a register write that had already reached the ``clk`` domain takes
effect whole. The fabric must release ``hresetn`` synchronously to ``hclk``,
as AHB requires, because the front end also uses it as a synchronous reset.

With ``test_mode`` high the synchronizers are bypassed, and both resets act
directly from their pins.

What the block expects of its neighbours
----------------------------------------

Every input is driven by ``BUFx2_ASAP7_75t_R``, and every port is loaded
with 5 fF. The budgets below are the time that the logic outside the block
may take, for inputs and outputs alike. They count from the mean clock
arrival at the block's registers, not from the clock pin, and their minimum
is 0 ps, so data from a neighbour must not change before that mean arrival.

============================================ ======= ============
Ports                                        Clock   Budget
============================================ ======= ============
``lsu_*``                                    clk     430 ps
``axi_*``                                    clk     535 ps
``ahb_*``, ``hresetn``                       hclk    2,000 ps
``scan_en``                                  clk     150 ps
``scan_in[6:0]``, ``scan_out[6:0]``          clk     535 ps
``scan_in[7]``, ``scan_out[7]``              hclk    2,000 ps
============================================ ======= ============

``scan_en`` must come from a register beside the block, because its tree to
about 11,300 scan flops and clock gates takes most of a ``clk`` period. The
path from ``rst_n`` is bounded to 1,071.8 ps and has no hold check. In scan
shift mode ``scan_en`` is held high, the other scan ports and ``rst_n`` have
3,000 ps, and the other budgets stay as in the table.

The AXI subordinate must accept W data ahead of its address, because the
block can drive a W beat before its AW is accepted.

Keep-out
--------

The north-east corner is a square keep-out of a fifth of the die height,
27.456 um on a side, from (150.204, 109.704) to the die corner. It is kept
free for the chip's thermal sensor and process monitor. Inside the block it
is blocked for placement and for routing on M1 to M9, and the final
database and GDS of both revisions hold no shape of the block there: no
wire, via, cell, fill, supply strap or pin.

The abstract leaves the square free on every layer. Its obstructions cover
the rest of the outline in two rectangles a layer, the strip south of the
square across the full width and the strip west of it up to the top edge,
so the square is open from the north and east edges of the die. You can
place cells there, route to them from the north and east, and run your own
supply grid over them on any layer. The block's M9 straps east of x =
150.204 um stop at y = 108.704 um, below the square.

The block's shapes nearest to the square's two inner edges are listed
below, for A0 and A1 alike (run 012, the hand-off of release 1.0.1, from the
GDS; they were not measured again on run 025's GDS, whose views' check found
the square free). The obstructions end exactly on the edges, so your router keeps the
kit's spacing to them, and a shape that you draw by hand must keep that
spacing from the edge too.

======== ================= ==================
Layer    West edge (um)    South edge (um)
======== ================= ==================
M1       0.570             0.575
M2       0.061             0.264
M3       0.066             0.066
M4       0.127             0.241
M5       0.324             0.277
M6       0.488             0.488
M7       6.236             4.983
M8       over 10           over 10
M9       3.425             1.000
Cells    0.587             0.587
======== ================= ==================

Power
-----

``VDD`` and ``VSS`` are pins on M9. Each is a set of vertical straps 1.6 um
wide at a pitch of 21.6 um, eight for ``VDD`` from x = 4.28 um and nine for
``VSS`` from x = 2.28 um, running from y = 1.071 um to 136.089 um. The
three straps east of x = 150.204 um stop at y = 108.704 um, below the
keep-out. You must connect the chip's grid to every strap.

The block may take at most 3% of the supply as static IR drop on each rail,
counted from its M9 pins. The run record *Sign-off run 025* gives 1.45% on
``VDD`` and 1.45% on ``VSS`` for A0 at 35.05 mW (TT, on the workload). The rest of the drop budget belongs to the chip.

Views
-----

You build the views of a revision with ``make handoff-a0`` (from
``build/flow``) or ``make handoff-a1`` (from ``build/a1/flow``), those of
the 8533 grade with ``make handoff-8533`` (from ``build/8533/flow``, with
the grade's constraints), and all three with ``make handoff``. Each target
needs the build's ``6_final.odb`` and ``6_final.gds``, writes the views to
``build/handoff/a0``, ``build/handoff/a1`` or ``build/handoff/8533`` and
fails if its check fails. A revision of your choice
is built with ``make handoff-views HANDOFF_FLOW=folder HANDOFF_OUT=folder
HANDOFF_REVISION=name``. ``MANIFEST.txt`` beside the views names the
command, the session and the corner of each one.

====================== ========================================================
View                   Contents
====================== ========================================================
``biu.gds``            Copy of the final GDS, in which the macro cells are empty
``biu.lef``            Abstract with every signal pin, ``VDD`` and ``VSS`` on
                       M9, and obstructions over the outline less the
                       keep-out on every layer that the block uses
``biu.v``              Netlist without fillers, taps and decaps
``biu_physical.v``     Netlist with every cell and the supply connections
``biu.spef``           Parasitics for SS, TT and FF
``biu_func.sdc``       Functional constraints as read on the built clock tree
``biu_shift.sdc``      Scan shift constraints, read the same way
``biu_ss.lib``         Timing model of cell ``biu`` at SS (0.63 V, 100 C)
``biu_tt.lib``         Timing model at TT (0.70 V, 25 C)
``biu_ff.lib``         Timing model at FF (0.77 V, 0 C)
====================== ========================================================

The kit has one set of extraction rules, so one SPEF serves all three
corners. It is extracted from the final database during the hand-off.

The SDC views are written by OpenROAD after it has read the project's
constraints on the routed block with all three corners loaded. The budgets
in them refer to the register nearest the mean clock arrival
(``u_lsu_in.head_data[3]$_DFFE_PP_/CLK`` for ``clk`` and
``u_ahb.bridge_wdata[1]$_DFF_P_/CLK`` for ``hclk`` on A0), so they resolve
only against the block's netlist. Use them for flat analysis with
``biu.v`` and ``biu.spef``.

Each timing model is written by ``write_timing_model`` in an OpenROAD
session that loads that corner alone, because with several corners loaded
the fast model would take the slow corner's clock-to-output. The session
reads the SPEF and a copy of the functional constraints without
``set_driving_cell``, because the command would otherwise add the clock
port's driver to every arc. The hand-off then adds the corner's operating
conditions and the ``VDD`` and ``VSS`` supply pins from the kit's cell
library. When you use the models, note these points:

- Every arc refers to the ``clk`` or ``hclk`` pin and includes the block's
  clock tree. The clock tree path arcs of those pins give its insertion
  delay.
- Setup and hold values are single numbers, found with a sharp edge at the
  port. Outputs are tables over the load.
- The arcs carry no on-chip variation derate, so you add your own. Sign-off
  uses 5%, and 10% on the macro.
- The models describe functional mode with ``test_mode`` low. Scan shift
  must be timed flat with ``biu_shift.sdc``.
- ``test_mode``, the constant outputs ``axi_awburst`` and ``axi_awprot``
  and the unread inputs ``ahb_htrans[0]``, ``ahb_hwdata[31:10]`` and
  ``lsu_st_addr[3:0]`` have no arc.

The target's check requires every view to be present, non-empty and listed
in the manifest, ``VDD`` and ``VSS`` to be M9 pins of the abstract, each
model to carry its corner's conditions and an arc from a clock on every
other port, and the pins of the models and the abstract to agree. It also
requires the keep-out free. The square comes from the placement blockage
and obstructions of the final database, which the ``keepout`` session
checks against each other and scans for any shape of the block inside.
The check then requires no obstruction or pin shape of ``biu.lef`` in the
square and the obstructions of each layer to cover exactly the rest of the
outline, and scans ``biu.gds`` in the square on every layer. The GDS holds
two shapes there that are no mask shapes, the die outline on DIEAREA
(235/0) and the keep-out's placement blockage on 31/0, a layer that the
kit's layer map does not name. You run the check alone with ``make
handoff-check HANDOFF_OUT=folder``. The check also requires the ``clk``
period of ``biu_func.sdc`` to be that of the build's grade. ``make
handoff-selftest`` plants nine faults, among them an abstract with the
corner covered, a database shape and a GDS shape in the square, and a wrong
``clk`` period, and requires the check to find each.

Estimates
---------

The register-file macro has a typical view only, and every corner uses it.
Figures that depend on the macro are therefore estimates: the SS and FF
timing inside the block behind the macros, the power of 35.05 mW, of which
16.23 mW are the 18 macros at the specification's 0.9 mW each, and the IR
drop derived from that power (all for A0 from *Sign-off run 025*).

Both revisions are signed off on the databases of *Sign-off run 025*: A0
with setup +21.2 ps at SS and hold +6.6 ps at FF, A1 with setup +21.2 ps
and hold +7.3 ps. A1 is a metal-only change of A0, so its
cells stay those of A0, and ``make handoff-a1`` builds every view again
from its own database.

Sign-off run 006
================

This is the first whole ``signoff run`` on a routed, filled GDS of the full
block. The database is run 004's up to global routing, on the frozen RTL of
commit bbebdf9, routed in detail and finished with the flow of commit
c80464f. It was made with::

   make signoff ROUTE_PASSES=3 ROUTE_THREADS=12 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

The router stopped after three passes, so the route is a trial route that
keeps its violations for sign-off to find. Every figure that touches the
register-file macro rests on its typical-only view and is an estimate.

.. image:: 006-signoff.png
   :width: 480

.. image:: 006-signoff-congestion.png
   :width: 480

Route and final stage
---------------------

The router gave the same violation counts, pass for pass, as in runs 004 and
005. It peaked at 30.5 GB on 12 threads.

============ ========== ============
Step         Markers    Time
============ ========== ============
Pin access   \          5 min
Pass 0       26,006     27 min
Pass 1       4,543      45 min
Pass 2       3,560      40 min
Fill         \          362,037 fillers
Final stage  \          8.5 min
============ ========== ============

The final stage read these figures on the extracted wires::

   finish: slow setup WNS -42.1 ps, TNS -1653.5 ps, hold WNS 34.0 ps, hold TNS 0.0 ps
   finish: fast setup WNS 209.4 ps, TNS 0.0 ps, hold WNS 8.1 ps, hold TNS 0.0 ps
   finish: 74468 cells, cell area 10287.9 um2, SLVT 1.2% (limit 32%)

The worst setup paths all run from the drain's new-line register to its
next-line index, through the compare of the following line in each entry::

      slack levels  startpoint                          endpoint
      -42.1     18  u_drain.new_line_q[19]$_DFFE_PP_/QN  u_drain.next_index_q[18]$_DFFE_PP_/D
      -39.3     18  u_drain.new_line_q[19]$_DFFE_PP_/QN  u_drain.next_index_q[43]$_DFFE_PP_/D
      -26.6      6  lsu_st_addr[16]                      u_lsu_in.head_low_hit[28]$_DFFE_PP_/D

After global routing the flow had read +1.4 ps on the same design, with the
wires estimated from the global route.

Sign-off
--------

The verdict was ``SIGNOFF OPEN``: 23 checks passed, five are open on their
pending rows, and six had nothing to judge. The run took 43 minutes on six
jobs.

=============== ======= ==================================================
Check           Result  Figure
=============== ======= ==================================================
lock, design    pass    \
bench           pass    12 items, the throughput and latency goals met
coverage        pass    5 items
mutants         pass    2 items
gatesim         pass    16 runs, on the synthesized and the final netlist
equiv, rtl      pass    6 and 7 items
structure       pass    7 items, with the listed tied and unread ports
crossings       pass    8 items, 65 crossings
placement       pass    utilization 51.8%, 74,468 cells
macros, grid    pass    7 and 7 items
power           pass    34.55 mW at TT on the workload, macros 16.23 mW
ir              pass    1.94% on VDD, 1.52% on VSS (limit 3%)
corners         pass    11 items
parasitics      pass    no net without parasitics at SS, TT or FF
clocks          pass    port skew 27.3 ps (limit 53.6 ps), clock slew 56.2 ps
sdc             pass    21 items
constrained     pass    59,185 timed endpoints
exceptions      pass    13 exceptions over 382 endpoints, each with a reason
goals           pass    4 items
routing         open    3,118 violations, no open net
drc             open    90 markers in six rules, 51 of 252 windows
lvs             open    182 shorts, no open net
slack           open    setup -42.1 ps at SS, removal -45.7 ps in shift
electrical      open    44 pins over 0.32 ns slew at SS, worst 0.350 ns
=============== ======= ==================================================

The checks ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing
listed to judge. ``antenna`` has no rule in the kit, and ``record`` wrote
``runs/signoff.csv``.

The 128 failing setup endpoints are 62 drain registers, 17 merge registers
and 49 intake registers fed from ``lsu_st_addr``. No ``axi_*`` port is on a
failing path. The removal misses are the two reset synchronizer stages,
timed from ``rst_n`` with a minimum input delay of 0 in shift mode::

   fail removal/shift/SS: -0.045699 ns (at least 0), rst_n to u_main_reset.u_stage1/RESETN

The first whole run on the same database, before ``patience = 2`` was set,
reported 523 registers and 54 macro inputs of the final netlist as
different from the RTL. Its folder held a second, optimized reading of the
RTL, made 40 minutes after the first. ``--only rtl`` on the same database
passed all seven items in 376 s, and so did this run.

The project's own checks ran on the final database after the command:

================= ======= =============================================
Script            Result  Figure
================= ======= =============================================
Scan shift        pass    eight chains, 1,569 to 1,570 flops on ``clk``
                          and 74 on ``hclk``, no mismatch
Spares            pass    3.44%, farthest cell 13.80 um
Floorplan         pass    utilization 53.4% (at most 62%), SLVT 1.2%
Four-state check  fail    control outputs unknown from 161 ns
================= ======= =============================================

The floorplan check first counted the fillers into the utilization
(97.8%), and its count of routed wire layers never ended on a routed
database, because it compared the decoder's numeric steps with names. The
fillers are now left out. The wire count is gone, because sign-off's
``routing`` check measures the wire on each layer and the top layer.

The four-state check also fails on the synthesized netlist. The flop
``u_drain.credits_q[3]`` keeps its unknown state through reset, because
synthesis folded the synchronous reset into logic that computes D as not
(Q and not Q). That is the reset value for either known state, so the
netlist is correct, but simulation cannot resolve it. Once the first line
is ready, the unknown reaches ``axi_awvalid`` through the drain's select.

Where the router left violations
--------------------------------

The router's violations after pass 2 are not spread over the die. Counted
in 20 um squares, most lie in the north-west, where the congestion map is
darkest::

   y \ x   0    20    40    60    80   100   120   140   160
   120    14   104   156    57    30     0     0     0     0
   100    24   280   338   243    27    36     0     0     0
    80    40   196   283    69    13     3     1    23    22
    60    29   125   209    66    15     7     3    30    42
    40    81   113    86    57    72    37     3    14    33
    20    43    47    39    31    55    19     3    15    31
     0     2    14    37    80    78    18    21    29    17

In the square from x 20 to 80 um and y 60 to 120 um stand 5,116 cells of the
drain, 3,825 of the intake, 3,453 of the merge unit and 1,539 of the
ordering matrix. Of the 564 M3 spacing violations, 458 are against the supply
via stacks that join the M2 rails to the M5 straps. The M2 end-of-line
keep-outs (1,032) sit at cell pins. The DRC markers and the LVS shorts lie on
the same spots.

Global routing had left M5 to M7 mostly empty (15%, 21% and 1%), while M2
and M3 carried 54% and 48% of their tracks.

Trials for the next route
-------------------------

Two trials ran beside this run, each in a build folder of its own, and were
judged at global routing and over the router's first passes. Neither is in the
flow yet.

Padding and routability-driven placement
   One site of padding on each side of every cell, with routability-driven
   global placement, made global routing worse. Wire length grew from
   695,724 um to 770,735 um and M2 use from 54% to 63%, and the north-west
   stayed the darkest area. The routability mode found the top 2% of its
   estimate at 1.01 and inflated cells by only 0.01%.

Less of M2 to M4 for global routing
   Raising the layer adjustments of M2, M3 and M4 from 0.45, 0.25 and 0.25
   to 0.6, 0.45 and 0.35 moved wires up. M2 demand fell by 24% and M3 demand
   by 20%, and M5 demand doubled. The router, on 8 threads, ended its first
   pass with 21,294 violations against 26,006, its second with 2,762
   against 4,543 and its third with 1,875 against 3,560. M2 end-of-line
   keep-outs fell from 1,032 to 522 and M3 spacing from 564 to 258. The
   global router had to drop the
   non-default rule on seven gated clock nets of the merge unit, and the
   detoured trees left a hold slack of -103.6 ps at FF after repair
   (u_merge.ent_size[83] to u_merge.ent_sid[99] on the scan input, with
   190 ps against 394 ps of clock latency). The clock layers start at M4,
   so this trial also took clock tracks.

Not checked
-----------

The ECO stage has not run end to end on this database, so the setup, slew
and removal misses stand as the route left them. A trial of its repair part
on the routed database first read +142.6 ps of setup slack at SS from
extraction alone, against the -42.1 ps of the final stage. The stage now
writes the SPEF and reads it back for each corner, as the final stage does,
and then reads -42.1 ps. Its repair then stopped on the incremental global
route::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_drain.new_line_q\[19\]$_DFFE_PP_/QN' and net '_09680_' at grid
   (31065, 128535): found route to 1 pins, expected 2

So timing repair after detailed routing does not work yet. The detailed
wires cost 44 ps here, so a setup margin of about that size in the repair
after global routing is the next thing to try. The DRC deck checked 51 of the die's
252 windows. The kit has no LVS deck, so sign-off traced the metal to the
cells' pins and extracted no device. The register-file macro has no layout,
so DRC and LVS take it as its LEF pins.

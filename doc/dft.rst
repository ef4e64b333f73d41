Nederland-BIU scan and spare cells
==================================

Every flop of ``biu`` is a scan flop except the four flops of the two reset
synchronizers (``DFFASRHQNx1_ASAP7_75t_R``), which have no scan twin and are
bypassed by ``test_mode``. The scan stage of the flow swaps each
``DFFHQNx*`` for its ``SDFHx*`` twin with ``SE`` on ``scan_en``. After global
placement, groups of spare cells are added, and then the scan flops, spare
flops included, are stitched by location into eight chains. The macros are
not in any chain. The clock gates (``ICGx1_ASAP7_75t_R``) have their test
enable on ``scan_en``, so every gated flop shifts.

Scan chains
-----------

Each chain stays in one clock domain. A flop's domain is found by tracing its
clock pin back through buffers and clock gates to the ``clk`` or ``hclk``
port, and the stage stops if any scan flop cannot be traced. The main domain
is cut into seven strips of equal flop count from west to east. Each chain
climbs the west half of its strip in horizontal bands, turning at the end of
each band, and comes back down the east half, so both of its ends lie near
the scan pins on the south edge.

======= ========= =============== ================
Chain   Clock     Input           Output
======= ========= =============== ================
0 to 6  ``clk``   ``scan_in[i]``  ``scan_out[i]``
7       ``hclk``  ``scan_in[7]``  ``scan_out[7]``
======= ========= =============== ================

Once the clock tree is built, the tree stage orders each chain again by
clock leaf. A chain keeps its flops and its first flop, but visits the flops of
one leaf together, taking the leaves in the order in which the first order
reached them. Neighbours on one leaf see almost no skew, so hold repair
should need a buffer on far fewer scan links than the 7,471 of run 002, which
the next pass will measure. On the tree of run 002 the share of links within
one leaf rose from 4,872 to 10,319 of 11,193. The stage writes the new order
to ``scan_chains_cts.txt``, which the shift simulation of the final database
reads.

Every scan flop has only ``QN``, so a bit is inverted at each flop and a
chain of odd length gives out the complement of what went in. The RTL ties
``scan_out`` low through buffers. The stitch stage moves the buffer next to
each port onto the last flop of its chain and removes the rest of that path.

A chain never ends on the first stage of a ``biu_sync`` synchronizer
(an instance whose name ends in ``stage1_q``), because ``scan_out`` would then
be a second load of that stage. When the order puts one there, the nearest
other flop of the chain is moved behind it.

The stage writes the chain list ``scan_chains.txt`` beside its database. Each
line holds the chain, the position from ``scan_in`` (starting at 1), the
instance, the clock and a 1 where that flop's ``QN`` carries the inverse of
the bit on ``scan_in``. The last line of a chain gives its length and
polarity.

Spare cells
-----------

Spare cells make up 3% of the cell area in mixed groups, and every standard
cell must be within 15 um of a group. The groups stand on a grid over the
core. The pitch is 19.8 um or less, so that no point of a tile is more than
14 um from its centre, and the 1 um left to the rule covers legalization. A
tile whose centre lies in a macro, within 2 um of one, or in the north-east
keep-out takes its group at the free cell position nearest to the centre, or
none if it holds no cells. A group is then added at each cell still more than
14 um from every group.

The spare area is sized as 3% of 1.2 times the standard-cell area at global
placement, because repair and the clock tree add area after this stage. The
area is shared out as whole units of logic over the groups, which gave three
or four units a group on the run below.

========= ===================== ================
Kind      Cell                  Count
========= ===================== ================
nand2     NAND2x1_ASAP7_75t_L   2 a unit
nor2      NOR2x1_ASAP7_75t_L    2 a unit
aoi21     AOI21x1_ASAP7_75t_L   1 a unit
oai21     OAI21x1_ASAP7_75t_L   1 a unit
mux2      AO22x1_ASAP7_75t_L    1 a unit
xor2      XOR2x1_ASAP7_75t_L    1 a unit
inv       INVx2_ASAP7_75t_L     2 a unit
buf       BUFx4_ASAP7_75t_L     1 a unit
tiehi     TIEHIx1_ASAP7_75t_L   1 a group
tielo     TIELOx1_ASAP7_75t_L   1 for 16 inputs
flop      SDFHx1_ASAP7_75t_R    1 a group
========= ===================== ================

The kit has no 2:1 multiplexer, so an AO22 with one inverter serves as one.
The logic is LVT like the synthesized logic, so that an ECO gate in the merge
loop is as fast as its neighbours. Cells are named
``spare_<group>_<kind>`` with a copy number where a kind repeats (for example
``spare_07_nand2_3``).

The cells of a group are chained, so that every spare output has a load and
therefore a routed net and a V1 via in A0. The tie-high cell drives the first
input of the first gate (``A``, or ``A1`` on AOI21, OAI21 and AO22), each
gate's output drives the first input of the next gate, and the last gate's
output drives the flop's ``D``. The links are the nets ``spare_<group>_high``
and ``spare_<group>_chain_<n>``. Every other input is tied to one of the
group's ``TIELO`` cells on a net ``spare_<group>_low_<n>``. The tie cells are
still counted as if every input were tied, and the tied inputs are spread
evenly over them, which left at most 8 inputs on a tie cell in the first run
with chains.

A metal-only ECO takes a gate out of its chain by moving the load of the
gate's output onto the net on the gate's first input, and only then wires the
gate. No pin then needs a V1 via that A0 lacks, and the ECO stage stops if
the route adds, moves or drops a V1 via on any pin. When the flop is taken,
the last gate still on the chain is left without a load; its net is cut back
to the V1 via on that output and the M2 wire through it, and is not routed
again, so the via and its M1 pad stay as in A0.

The spare logic, its tie cells, tie nets and chain nets are ``dont_touch``.
The spare flop is not, because a ``dont_touch`` flop stops the tree builder.
Its ``CLK`` is on the root ``clk`` net, so it gets a leaf of the tree, its
``SE`` is on the ``scan_en`` branch of the nearest scan flop, and its ``D``
ends the chain. The stitch stage puts it in the ``clk`` chain of its strip.

Running the stages and checks
-----------------------------

The targets below are defined in ``flow/dft.mk``. The two stages follow
``global-place`` and are stamped by content like the other stages, so any
change to the RTL or to an earlier stage runs them again. ``FLOW_BUILD``
selects the build folder as elsewhere.

=========================== ================================================
Target                      What it does
=========================== ================================================
``spares``                  Adds the groups to ``4_global_place.odb``,
                            legalizes and writes ``4_1_spares.odb``
``scan-stitch``             Stitches ``4_1_spares.odb`` and writes
                            ``4_2_scan.odb`` and ``scan_chains.txt``
``check-spares``            Spare share and largest distance on
                            ``SPARES_CHECK_DB`` (default ``4_2_scan.odb``)
``scan-shift``              Shift simulation of the netlist written from
                            ``4_2_scan.odb``
``xcheck``                  Four-state simulation of the RTL after reset, and
                            of ``XCHECK_NETLIST`` when you name one
``dft-selftest``            The three self-tests below
=========================== ================================================

You can run the scripts alone too: ``scripts/scan_shift.sh [DATABASE
[CHAIN_LIST]]`` and ``scripts/xcheck.sh [NETLIST]``. Both need ``FLOW_HOME``,
and both fail on a missing tool or file. ``check-spares`` reads any placed or
final database, and you should run it again on the final one.

Spare check
~~~~~~~~~~~

``scripts/check_spares.tcl`` sums the spare cells by name and divides by the
area of the other standard cells (fill, decap and taps count on neither
side). Each group's centre is the mean of its cells' centres, and the check
finds the standard cell farthest from its nearest group centre. It fails
below 3%, above 15 um, or when a group lacks a kind or holds other than one
flop.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``scripts/scan_shift.sh`` writes the netlist of the database with OpenROAD,
generates functional models of the kit cells it uses from the kit's Liberty
(``scripts/liberty_models.py``), and runs ``scripts/scan_shift_tb.sv`` in
Icarus with ``model/fakeregfile_32x46.v``. The kit's own Verilog models are
not used, because their state is clocked through delayed nets that only
timing checks drive. Both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` high. Each chain takes a pseudo-random pattern of its length
plus 8 bits. The bench requires ``scan_out`` to be unknown one cycle before
the first bit can arrive, since the flops start unknown, and then the first 9
bits with the chain's polarity. Those bits must hold both values, so every
flop has shifted a 0 and a 1. A chain of any other length fails whatever the
pattern.

Four-state check
~~~~~~~~~~~~~~~~

``scripts/xcheck.sh`` runs ``scripts/xcheck_tb.sv`` in Icarus. Both resets
are asserted and released, and from the release on, every ``clk`` cycle
checks ``lsu_st_ready``, ``lsu_bar_ready``, ``lsu_cpl_valid``,
``axi_awvalid``, ``axi_wvalid``, ``axi_bready`` and, with a completion,
``lsu_cpl_err``. Every ``hclk`` cycle checks ``ahb_hreadyout`` and
``ahb_hresp``. The run idles for 100 cycles, makes four stores and a DSB,
answers the bursts on AXI, and reads two registers over AHB-Lite. It fails on
any X or Z, and when the DSB never completes.

Icarus cannot elaborate the RTL's arrays of packed structures, so the script
first has Yosys elaborate the RTL (``read_slang``, ``proc``) and write it as
plain Verilog with its registers still unset. A multiplexer with an unknown
select is then unknown where the RTL's ``if`` would take the else branch, so
this version is the more pessimistic of the two. The two kit cells that the
RTL instantiates get models generated from their Liberty.

Self-tests
~~~~~~~~~~

================================ ============================================
Target                           Fault, and the failure it must cause
================================ ============================================
``check-spares-selftest``        Drops every second group in memory. The
                                 share and the distance must both miss.
``scan-shift-selftest``          Feeds the tenth flop of chain 3 from the
                                 eighth in the netlist copy. Chain 3 must
                                 fail, and no other chain.
``xcheck-selftest``              Releases the resets without asserting them.
                                 Control outputs must be seen unknown.
================================ ============================================

Measured figures
----------------

One run of the flow through ``scan-stitch`` gave the figures below, with
12,285 flops swapped by the scan stage and 76,536 cells before spares.

=================================== ==========================================
Figure                              Result
=================================== ==========================================
Chains 0, 2 and 4                   1,755 flops each, inverting
Chains 1, 3, 5 and 6                1,756 flops each, not inverting
Chain 7 (``hclk``)                  74 flops, not inverting
Flop-to-flop distance per chain     2,175 to 3,461 um on ``clk``, 101 um on
                                    ``hclk``
Spare groups                        78 (77 on a 10 x 8 grid of 18.1 x 17.4 um
                                    tiles, 1 added), 3,804 cells
Spare share                         373.8 um2 of 10,357.8 um2, 3.61%
Largest distance to a group         14.15 um
Scan shift simulation               every chain passed
Four-state check                    passed on the RTL, the synthesized
                                    netlist and the stitched netlist, 342
                                    ``clk`` and 92 ``hclk`` cycles each
Self-tests                          all three failures were caught
=================================== ==========================================

The groups stood within 13.75 um of every cell before legalization, and the
legalized centres moved that to 14.15 um.

Synthesis folded the synchronous reset of registers such as
``u_drain.credits_q[3]`` into logic that computes D as not (Q and not Q),
which is the reset value for either known state but unknown in simulation,
so the check failed on the netlists of run 006 from 161 ns on. Synthesis now
puts a kit AND2 or OR2 in front of each reset flop's D input before logic
mapping (4,265 gates, 3,198 more cells). In run 007 the check passes on the
synthesized, stitched, globally routed and final netlists, with no unknown
value in 342 ``clk`` and 92 ``hclk`` cycles.

Not yet covered
---------------

The shift paths are repaired for hold in the flow's shift-hold stage and
timed by sign-off's ``shift`` mode on the routed database, and the shift
simulation has no delays, so hold on the chains
between gated and ungated branches is not checked here. The spare share must
be measured again on the final database, since repair and the clock tree
add cells after the spares are sized.

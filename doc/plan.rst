Nederland-BIU specification
===========================

Nederland-BIU is the store-side bus interface unit of one CPU core. It takes
Normal non-cacheable and Device stores from the LSU, combines stores to one
64-byte line in one of 32 entries, keeps the merged bytes in 18
``fakeregfile_32x46`` macros, and writes lines to the interconnect as AXI4
INCR bursts of one or two lines. An ordering matrix keeps barrier, Device and
same-address order across the 16 AXI IDs, which the interconnect may reorder.
Software sets the merge timeout and the enables over an AHB-Lite port on the
asynchronous 250 MHz fabric clock.

The block is flat and is implemented once, at full size, on ASAP7 at 933 MHz
with the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for
hold. What the ports and registers do is specified in the interface
specification; this document says how the block is built and why its sizes
are what they are.

Units
-----

Every unit is one SystemVerilog module under ``rtl/``.

=================== ============================================================
Module              Contents
=================== ============================================================
``biu``             Top: wiring, reset synchronizers, scan ports
``biu_lsu_in``      Two-entry in-order intake queue (I0), byte parity, strobe
                    range of non-merging stores, registered ready
``biu_merge``       Entry table (state, tags, timers, close cause), ready
                    vector, I1 loop, dependencies of a new entry, I2 write
                    register
``biu_order``       Dependency rows and their emptiness, barrier shadow, DSB
                    completion and error flag
``biu_drain``       Age matrix, next-line links, drain select, slot and credit
                    allocation, read sequencer
``biu_line_store``  18 macro wrappers, write mapping, beat mux, parity check,
                    lane registers, drain events
``biu_axi_wr``      AW queue and output register, W FIFO and output register
``biu_bresp``       B register, slot table, per-ID response matching
``biu_regs``        Registers, counters and event counter (main domain)
``biu_ahb``         AHB-Lite front end and request/acknowledge bridge
``biu_sram_32x46``  Wrapper of ``fakeregfile_32x46``, enables gated by reset
``biu_clock_gate``  Wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
``biu_sync``        Two-flop synchronizer
``biu_reset_sync``  Reset synchronizer with a ``test_mode`` bypass
=================== ============================================================

``SLOTS``, the number of outstanding bursts, is the parameter of ``biu`` that
sets the size. It is 8, the value of the allowed range (8 to 24) that brings
the cell count nearest the planned 50,000.

Size
----

Synthesis (Yosys with ABC mapping for delay, SS libraries, flow target
``synth`` on the frozen RTL of commit bbebdf9, with the synchronous reset
gates described under Reset gates below) gives these counts. Buffers are
those that synthesis inserts.

=================== ============ ============
Unit                Cells        Buffers
=================== ============ ============
``biu_order``       19,684       2,705
``biu_drain``       17,676       1,865
``biu_merge``       10,782       575
``biu_lsu_in``      10,204       974
``biu_axi_wr``      6,855        504
``biu_regs``        2,026        71
``biu_line_store``  1,973        104
``biu_bresp``       1,373        40
``biu_ahb``         216          2
other               26           14
total               70,815       6,854
=================== ============ ============

Reset gates
~~~~~~~~~~~

Every register with a synchronous reset gets a kit AND2 (reset to 0) or OR2
(reset to 1) as the last gate before its D input, ahead of logic mapping, so
that the mapper cannot fold the reset into the next-state logic. Folded, the
logic is right for every known state but can keep an unknown through reset
in four-state simulation (the drain's credit counter computed D as not (Q and
not Q)). The 4,265 gates cost 3,198 cells and 270 um2 against the netlist
without them (67,617 cells).

Before the timing restructure of the intake and I1 paths (commit 929093e)
the totals were 65,380 cells with ``SLOTS`` = 8, 71,047 with 16 and 76,536
with 24 (the same script, ``make synth SLOTS=N``), so each slot costs about
700 cells and no allowed value comes near 50,000. The planned size is
therefore corrected to the 70,815 cells at synthesis that the frozen netlist
gives with its reset gates (67,617 without them). The excess over the
first estimate comes from structure that the function needs at 933 MHz, not
from the slots: the three 32 x 32 matrices (entry dependencies, issue order
and age, about 3,100 flops with their update logic), the tag hit vectors
that the intake queue keeps for every queued store so that the 32-way
compare stays out of the I1 loop, the registered ready vector with its
next-state logic, and the eight-beat W FIFO (2,300 flops). The locked
ceiling of 100,000 cells holds.

Pipeline
--------

Intake
~~~~~~

A store and a barrier accepted at one edge form one item of the intake queue,
store first. The queue is two items deep and its ready is a register, so the
LSU ports see no combinational path from the entry table. At intake each byte
gets its even parity, a non-merging store gets the offset and size of the
smallest aligned block that holds its strobes, and the combining enables in
force are taken with the store.

Each store is compared with the line, memory type and stream ID of all 32
entry tags as it enters the queue. The tag written at the same edge belongs
to the head store, so that entry's hit is taken from a compare with the head
instead. While a store waits in the queue, every allocation updates its hits
the same way. I1 thus starts from registered hit vectors. The lines of the
outstanding bursts are compared in I1, from the head register and the slot
tags, because only the dependency row uses that compare and the LSU inputs
have no time to spare for it.

I1 is the cycle in which the head item acts. A store merges into the open
entry that matches its line, memory type and stream ID, or else allocates
the free entry chosen in the previous cycle. An open entry on its line that
it cannot merge into is closed in the same cycle, and the new entry depends
on it. A Device store that allocates also closes the open Device entries of
its stream ID, because a later store merging into one of them would pass it.
A store that finds no free entry waits at the head of the queue, and a
barrier in the same item waits with it. A barrier in the item
acts after its store: it closes every open entry, and a DMB or DSB takes the
barrier shadow. The entry state, the tags of a new entry and its dependency
row are written at the end of I1.

The hit vectors, the open state and the entry update form the loop that
must close in one cycle, because the next store must see the entry that this
store opened. The free-entry choice is kept out of the loop: both the first
free entry and the first free entry other than the one being allocated are
computed from registered state, and the loop only selects between them. An
entry freed by the drain is offered from the next cycle. Timeout expiry and
pressure closes come from registers too.

The decision to allocate comes late in I1, so it is kept off the wide
updates. In every cycle the dependency row, the age row and column, the
timer, the close cause and the intake hits of the chosen free entry are
written as for an allocation, and next-line links to that entry are dropped,
whether the head allocates, merges or holds no store. None of these is read
while the entry is free, and the allocation that makes the entry live writes
them again, so the result is the same as a write on allocation only.

I2 writes the data, parity and mask into the macros at the entry index. Data
macro *j* holds bytes 4\ *j* to 4\ *j* + 3 of the line and their parity bits.
The two mask macros hold the byte masks of the two halves of the line. An
allocation writes the whole mask of the line, so a reused entry never keeps
the strobes of its previous line.

Drain
~~~~~

An entry is ready when it is closed and its dependency row is empty. The
ready vector is a register, loaded from the next rows and the next entry
state, so the selector starts from flops. The selector takes the oldest ready
entry by the age matrix, kept one-hot so that no field waits for an encoder,
if an AW queue place, a slot and two W credits are free, and at most every
second cycle. A pair needs four credits. A
Normal or Device-GRE entry whose linked next line is ready too leaves with it
as one burst of four beats. Links are found in the cycle after allocation,
between entries of one memory type and stream ID whose lines are adjacent in
one 4 KB page.

The select registers its one-hot choice and starts the reads. In the next
cycle the AW is pushed and the slot's tags (lines, stream ID, whether it is
Device-nGnR\*) are written from that registered choice, so the wide field
multiplexers stay off the select path. Every dependency on the selected
entries moves to the slot at that same edge, and a row written in that cycle
still takes the selected entry as a dependency so that the move carries it.
For the same reason a barrier that acts in that cycle takes the selected
entry into its shadow, and the issue-order bits of the selected entry clear
at that edge, when its AW enters the AW queue. A slot released by a B
response in one cycle can be selected in that cycle. An upper line whose only dependency is the
issue order behind its lower line may leave with it in one burst. The reads follow, one half line per cycle. An entry is
free once its last read has been issued, so a reused entry is written at
least one edge after its last read. Its bytes leave through the beat mux and
parity check into the lane registers, then through the W FIFO to the W
output register at the east pins. The selected entry was closed by the end
of the previous cycle at the latest, so its last write was at least one edge
before its first read.

=========================================== =====
Device-nGnRE store, no contention           Cycle
=========================================== =====
Accepted on ``lsu_st_*``                    0
I1 allocate, entry closed                   1
I2 macro write, drain select                2
First half read (read register to macro)    3
Beat mux, parity check, lane register       4
W output register loaded                    5
First W beat on ``axi_w*``                  6
=========================================== =====

A B response is registered at the east edge. In the next cycle it is matched
to the oldest outstanding burst of its ID, which releases the slot, clears
the slot's dependency column and its shadow bit. The shadow's all-clear is
registered, and the DSB completion register follows, so ``lsu_cpl_valid``
rises four cycles after the last B handshake.

Ordering rules
--------------

The rules and the collision outcomes are those of the interface
specification. In the matrix each entry's row has three parts:

=============== ======================= ===================================
Part            Set when                Cleared when
=============== ======================= ===================================
Entry columns   Same line, cross-ID     The entry is selected: the bit moves
                Device-nGnR\* order,    to the entry's slot column
                barrier shadow
Slot columns    Same line held by the   The slot's B response is released
                burst, cross-ID
                Device-nGnR\* order,
                barrier shadow
Issue columns   An older Device entry   The entry is selected (its AW is
                of the same stream ID   queued in order)
=============== ======================= ===================================

The row written in I1 takes the same cycle's column moves and slot clears,
so a new row never points at a freed entry and never misses a moved one. The
barrier shadow is one set of entries and slots. A DMB or DSB sets it to every
live entry (including the one its item allocates) and every busy slot. Each
later row takes the shadow as dependencies, and the shadow follows the same
moves and clears as the rows. A pending DSB completes once the shadow is
empty.

Registers and the fabric bridge
-------------------------------

The registers live in the main domain. The AHB front end captures each
transfer, loads the held address, data and write flag only while request and
acknowledge are both low, raises the request, and waits for the acknowledge
through a two-flop synchronizer. The main domain synchronizes the request,
performs the access once, holds the read data and raises the acknowledge.
Both sides return to low in the same order (four-phase handshake), so the
held payload is stable whenever the other side samples it.

The address-phase capture and the response logic are reset directly by
``hresetn``, which the fabric releases synchronously to ``hclk``. The bridge
logic is reset through the synchronizer, and wait states are inserted until
it has left reset and the acknowledge is low, so the first transfer after
``hresetn`` rises is never lost. The held payload has no reset, so a fabric
reset during a request cannot change the address or data that the main
domain writes.

Clocks, resets and modes
------------------------

========= ========= =========== =============================================
Clock     Period    Mode        Domain
========= ========= =========== =============================================
``clk``   1.0718 ns ``func``    Everything but the AHB front end
``hclk``  4.000 ns  ``func``    AHB-Lite front end
both      10.0 ns   ``shift``   Each scan chain stays in one domain
========= ========= =========== =============================================

Every flop except those of the reset synchronizers takes a synchronous reset,
because ASAP7 scan flops have no asynchronous reset. Ready and valid outputs
of the main domain are gated with the synchronized reset, which is asserted
asynchronously, so they fall as soon as ``rst_n`` does. In ``shift`` mode
``scan_en`` and ``test_mode`` are held high, and ``test_mode`` bypasses the
reset synchronizers.

Clock gates (``biu_clock_gate``) enable the entry tags one entry at a time,
the slot tags one slot at a time, the W FIFO entries and the register file.

Budgets
-------

========================== ====================================================
Item                       Figure
========================== ====================================================
``clk`` setup budget       1,071.8 ps less 32.2 ps uncertainty, flop overhead
                           and 5% derate: about 880 ps of logic and wire
LSU inputs                 430 ps outside, about 560 ps inside to the intake
                           registers at the west edge
AXI ports                  535 ps outside, about 460 ps inside from the mean
                           clock arrival. Outputs come from registers at the
                           pins; ``axi_awready`` and ``axi_wready`` are the
                           enables of the output registers and FIFO read
                           pointers (about 290 loads, about 315 ps)
AHB ports                  2,000 ps of 4,000 ps
``scan_en``                150 ps outside, from a register beside the block,
                           because it reaches about 11,300 scan flops and
                           clock gates within one ``clk`` period. The tree
                           takes about 400 ps, and the clock gates' clock
                           pins arrive about 150 ps before their flops'
Other scan ports           535 ps outside on ``clk``, 2,000 ps on ``hclk``
Macro read                 218 ps clock to output, plus 10% for the
                           typical-only view, then the beat mux and parity
                           check into the lane register
Slot round trip            B latency after the AW handshake plus 3 cycles
========================== ====================================================

With one line every two cycles, ``SLOTS`` bursts in flight keep the drain
busy while the round trip is at most 2 x ``SLOTS`` cycles. At 8 slots that is
a B latency of up to 13 cycles. A B latency of 2 x ``SLOTS`` after the AW,
the response time that the requirements name, gives a round trip of 19
cycles and 2.375 cycles a line on lines that cannot pair, which misses the
required line every two cycles (interface specification, section
Throughput).

Floorplan
---------

The first estimate was 7,500 um2 of standard cells (50,000 cells, spares
included) and 1,838 um2 of macros. The frozen netlist is larger (see Size),
so the outline is derived from it:

============================================ ==============
Item                                         Area (um2)
============================================ ==============
Standard cells of the frozen netlist         8,846.2
Scan flops in place of plain flops           801.6
Spare cells, 3% of the above                 289.4
Macros, 18 x ``fakeregfile_32x46``           1,838.6
Total                                        11,775.8
============================================ ==============

The outline was fixed at the freeze from the netlist before the reset gates
(11,498 um2 in all), at 50% utilization over the core less the keep-out. A
core of width 1.3 *H* and height *H* less the keep-out of (*H*/5 less the
core margin)\ :sup:`2` gives a core of 175.500 x 135.000 um in a die of
177.660 x 137.160 um (24,367.8 um2), with a margin of 1.08 um round the
core. The core less the keep-out holds 22,996.8 um2, so the frozen netlist
with its reset gates starts at 51.2%. Timing repair, the clock trees and hold
buffers add about 8 to 24% of cell area after placement.

- West third: LSU pins, intake queue, entry tags and the I1 loop, completion
  register.
- Centre: ordering and age matrices, drain selector and slot tags, beside the
  I1 loop because the ready vector feeds the selector.
- East centre: nine macro pairs in two columns (five and four pairs) below
  the keep-out, pins facing their channel, lanes stacked in the order of
  ``axi_wdata``. Stacked macros stand about 1 um apart.
- East strip under the keep-out: W FIFO, the AW and W output registers and
  the B register at the pins. The east edge above 80% of the height has no
  pins.
- South strip: AHB front end, registers, synchronizers, ``clk`` pin at the
  centre, scan pins.
- North-east: square keep-out of side *H*/5, blocked for placement and for
  routing on M1 to M9, with no power straps.

Signals route on M2 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps and M8 and M9 straps with the supply pins on M9; the macros join it
through M5. M6 and M8 both run east-west, so short M7 straps under the M9
straps carry the current between them.

The block is flat, so there is no hierarchy whose timing would need a flat
check of its own.

RTL freeze
----------

The RTL is frozen from commit bbebdf9 on. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, and its commit
message names that reason. The changes before the freeze that runs asked for
are these:

=========================================== ========================================
Report line                                 Change
=========================================== ========================================
``-26.8  lsu_st_addr[16]`` to               Slot compare moved into I1, line hit
``u_lsu_in.hits_q[1][6]`` (run 001)         registered in two halves
``-22.8  u_lsu_in.head_gathers`` to         State of the chosen free entry written
``u_order.dep_slot_q[235]`` (run 001)       in every cycle, ready vector registered
                                            with the entry state
``u_order.ent_ready[28]`` to                Drain flags taken from the one-hot
``u_merge.drain_q[24]``, -7.2 ps            oldest entry, credits counted ahead of
(run 003, before the change)                the pair decision
Case "pair link to a reused entry" fails    Link to the last allocated entry taken
(directed run)                              only in the cycle after its allocation
=========================================== ========================================

Two repairs after the freeze each answer a failing test, and A1, built from
the A0 sources, carries both:

=========================================== ========================================
Failing test                                Change
=========================================== ========================================
Directed case "pair closed by the upper     Both neighbours of the line at the
line's barrier": a barrier that comes with  intake head compared in its allocation
the upper line's store sent two one-line    cycle and registered; the select waits
bursts                                      one cycle while a ready lower line's
                                            link to a ready new upper line is
                                            being written
AHB unit test, fabric reset seen apart by   Payload loaded from registered terms;
the payload gate and the other elements:    the request raised one ``hclk`` cycle
a request carried the previous access's     later from the registered load, so a
payload                                     register access takes one more wait
                                            state
=========================================== ========================================

The first routed pass (run 002) used the RTL before the changes of the first
table, and the next pass is the first on the frozen RTL. Run 002's worst paths after global
routing ran from the ready vector through the drain select to the merge
unit's close flags (-30.6 ps). The drain change above works on the same
select, and the next pass will show whether that path closes.


A1 revision
-----------

A1 is a metal-only respin of the signed-off A0 database with two functional
changes. It is made as a gate-level change on A0's routed database with spare
cells only, at most 30 gates for each change, and the changed netlist must be
proved equivalent to the A1 RTL. Each change is therefore placed where A0 has
a register whose name survives synthesis, and the new logic is a few gates
between existing registers or ports and one register's D input. The RTL of A1
is the frozen A0 RTL with the patches of the engineering change, and the
interface specification gives the A1 behaviour.

=============================== ===============================================
Change                          Where it is made
=============================== ===============================================
A DMB LD closes no open entry,  Intake queue: the barrier flag of a queued item
so later stores still merge     is set only for a barrier that closes entries,
                                so I1 takes a DMB LD as an empty item. The D
                                inputs of the two queue slots' barrier flops
                                change
``STATUS.gre_partial``, set by  Register file, beside the event counter: one
a partial Device-GRE line that  new flop set from the registered valid, memory
its timeout forced out          type, close cause and partial fields of each
                                drained line, and one term ORed into bit 2 of
                                the read data register
=============================== ===============================================

The I1 close term is left as it is. Qualifying ``take_barrier`` with the
barrier kind there would change 32 close terms and 32 cause selects inside
the loop that ABC restructures, while the queue flag is two flops fed from
the LSU ports. A DMB LD never set the barrier shadow or the DSB wait, so
clearing its flag changes nothing else, and the item still takes its cycle in
the queue, so ``lsu_bar_ready`` is unchanged.

The sticky bit is set at the same edge as the counters count the line, and
it reaches the fabric domain only through a register read over the existing
bridge, so it needs no synchronizer of its own.

You verify A1 with the A1 testbench, which is the A0 testbench with the same
patches. The reference model and the register model are built as in A0, which
leaves their revision field at A0, and the testbench then sets that field in
both from ``+revision=A0`` or ``+revision=A1`` (A1 when the plusarg is
absent). The run ``revision`` holds the directed A1 cases. They close partial
Device-GRE lines by timeout, barrier, conflict, disable and pressure and check
every bit of ``STATUS`` after each, and they move a timeout close one cycle at
a time across a write of one to bit 2, so that the set and the clear meet in
exactly one step. The A0 cases that used a DMB LD to close entries use a DMB
in A1, or turn combining off and on where a DMB would hold later AWs behind
held B responses. The Murphi message model has the revision as the constant
``Revision``, and ``make model`` checks both values.


8533 grade
----------

The 8533 grade is the A1 function for a chip whose main clock is locked to
the command clock of an LPDDR5X-8533 memory controller, 1066.7 MHz. It is
the level ``biu_8533``: the A1 sources (the frozen A0 RTL with A1's
patches, as ``make a1-sources`` writes them), implemented on every layer
again in a build folder of its own, ``build/8533``, on A0's outline,
keep-out, pin sides, pin places and supply pins, so that it drops into the
same place in the chip floorplan. The floorplan stage is A0's, and the
grade's floorplan check compares the final database's ports, outline and
keep-out with A0's floorplan database.

========= ========= =========== =============================================
Clock     Period    Mode        Against the 933 grade
========= ========= =========== =============================================
``clk``   0.9375 ns ``func``    setup uncertainty 28.2 ps (3%), hold 10 ps
``hclk``  4.000 ns  ``func``    unchanged
both      10.0 ns   ``shift``   unchanged
========= ========= =========== =============================================

One table of grades in ``constraints/grades.tcl`` holds each grade's
``clk`` period, and ``BIU_GRADE`` picks one (933 when it is unset). The
constraints of both modes and the flow's settings derive every bound that
follows the main clock from that period, so no figure is typed twice, and
the 933 grade's constraints as written back by ``write_sdc`` are those of
release 1.0 line for line:

============================ ============================== ===============
Item                         Rule                           8533 grade
============================ ============================== ===============
``clk`` setup uncertainty    3% of the period, to 0.1 ps    28.2 ps
LSU input and output budget  430 ps as a share of           377 ps
                             1,071.8 ps, rounded up
AXI budgets and the main     535 ps as a share of           468 ps
domain's scan ports          1,071.8 ps, rounded up
Reset and crossing bounds    one period                     937.5 ps
Synthesis delay target       82.1% of the period            770 ps
Goal of the placement repair -5% of the period              -47 ps
============================ ============================== ===============

The AHB-Lite budgets stay at 2,000 ps on ``hclk``, ``scan_en`` at 150 ps,
and the shift mode as it is. The other limits are A0's: macro power 1.03 mW
(A0's 0.9 mW scaled with the clock), static IR drop 3% per rail, signals on
M1 to M7, at most 100,000 cells, the bench goals, A0's die area, SLVT at
most 32% of cells, spares at 3% with every cell within 15 um of a group, the
keep-out and the pin sides.

Vt mix. The 933 grade maps logic to LVT and flops to RVT, and lets SLVT in
only where timing repair needs it (2.8% of cells on run 011). The 8533 grade
maps flops to LVT as well, through its own settings file
``flow/grade_8533.tcl``, which the flow reads after its own settings for
that grade only: on the first trial (run 013) the worst paths at global
route began at RVT scan flops whose clock to QN took 96.2 ps at SS, against
69.4 ps for the LVT flop on run 014. After placement the grade has 88.2%
LVT, 10.4% RVT and 1.5% SLVT cells (run 014).

Drain patch. ``eco/grade_8533_rtl.patch`` is a patch of the grade's drain,
which ``make grade-sources GRADE_DRAIN_PATCH=1`` applies to the copy after
A1's patches. It changes no cycle. The default build leaves it out, because
its wiring cost the block more at global route than the patch saved (runs
017 and 018). On run 014 the worst setup path
(-73.4 ps at SS, ``u_merge.ent_ready[2]`` to ``u_merge.ent_closed[13]``, 27
levels) ran through the age compare, the encode of the oldest entry's
index, the compare of each entry with the linked index and the issue
index, and the pair decision into the select. The patch takes the pair
decision for every entry from registers alone: the entry's link is valid,
its linked entry is ready or is pair-ready behind it, the entry is not a
single burst or the end of its page, and four credits are left. The
oldest-entry vector then picks one decision with an AND-OR, beside the
decode of the linked entry, so the pair decision no longer waits for the
encode.

The frozen drain and the patched one give the same outputs and register
inputs whenever the oldest-entry vector is one-hot or zero. That holds
whenever a line can be selected: a select needs a ready entry, is blocked
in the cycle after a select, so every ready entry is then closed and live,
and the age matrix writes an entry's row and column in each cycle it is
the allocation target, which orders every pair of live entries. ``make
grade-equiv`` proves the equality with Yosys's SAT solver, every register
cut, under the assumption that each pair of ready entries is ordered by
the age matrix, and sees a counterexample without the assumption and for
a patch without the issue-order term. The locked testbench passes on the
patched sources with the latency figures unchanged. The patch adds about
4,000 cells at synthesis (74,865 against 70,828). A first form that also
built the linked entry and the paired select from per-entry terms added
6,000, and its global route still overflowed after 50 extra iterations
(run 017). The second form reached -1.3 ps after the tree's repair, against
-25.4 ps without the patch, but its global route took 903,814 um of wire
against 797,877 um, cleared its overflow only by dropping a clock net's
non-default rule, and ended at -88.8 ps after repair against -50.9 ps
(run 018). Its worst paths there run from ``lsu_st_addr`` into the intake's
hit registers, not through the drain.

How its closure differs from A0's:

- The clock tree step regroups the builder's leaves only where a clock pin
  is over the slew limit. On A0, 190 pins were over before the step, and it
  runs as before. On the grade none was (worst 58.9 ps at SS on run 014),
  and on run 013 the regrouping had widened the late spread of register
  clock arrivals from 19.4 to 38.7 ps, which the worst setup paths paid.
  The rule needs a margin: on run 014's routed wires the leaf of
  ``u_drain.new_line_q``, at 58.9 ps on placement estimates, read 108.9 ps
  at TT, and its registers were the latest port registers (port skew
  48.4 ps).
- The ECO stage cuts a clock leaf whose register clock pins read over 54 ps
  (90% of the 60-ps limit) at TT on the routed, extracted wires: the
  leaf's loads are halved along the longer side of their box until each
  group spans at most 35 um, and each group but the one nearest the leaf's
  buffer gets a copy of the buffer at its centre, fed from the same parent
  net. The cut is made on the routed block, where the slew is known, and
  touches no other leaf, so the launching ``ent_ready`` registers keep
  their clock arrival (run 020 cut the wide leaves at the clock tree step
  instead, and those registers came out 23 ps later). A0's register clock
  pins read at most 36.9 ps, so A0's ECO stage cuts nothing.
- The ECO stage routes a net at fault again together with the held
  neighbour that its marker names, in a session of its own for each round
  after the first, and checks a box round each routed net's wires as well
  as its pins. On run 014 two end-of-line faults between a changed net and
  a held neighbour had stayed through three rounds that routed the changed
  net alone.
- The worst paths at global route run from the merge unit's ready flags
  (``ent_ready``) through the drain's line selection to its credit counters
  and the entries' close flags. They cross the die twice: on run 014 the
  worst one spends about 170 ps in two buffered wires of 76 and 90 um, and
  its launch flop's clock arrives 35 ps later than its capture flop's after
  reconvergence pessimism. Sizing cannot take that back; the global-route
  repair stopped at -50.6 ps.
- Port skew must stay within 5% of the shorter period, 46.9 ps, where A0
  measured 48.0 ps against 53.6 ps.

Status. The grade is not signed off. Run 014, the first routed build, gave
setup -73.4 ps at SS on the paths above, a clock-pin slew of 108.9 ps at TT,
port skew 48.4 ps and two end-of-line faults that the ECO stage left, and
passed every other check of ``signoff/biu_8533.toml`` and the own scripts
(the run record *Grade run 014*). Two placement trials (run 015) did not
reach the worst paths, and the drain patch (runs 017 and 018) moved them
into global routing. Run 022 ran ``make signoff-8533`` to its end with the
ECO stage's clock leaf cut and routing rounds: the route is clean and the
clock-pin slew is 53.1 ps, but setup is -104.9 ps, hold at FF misses by
1.3 ps on one scan input, and port skew at SS is 50.4 ps (the run record
*Grade run 022*). Run 014 keeps the best setup and port skew; the ECO
stage's setup repair made the routed setup worse on both runs, and a trial
without it (run 024) kept the routed -67.0 ps. The views
build from run 014's database (run 019). ``signoff/pending`` lists what is
open.

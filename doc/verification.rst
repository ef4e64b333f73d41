Nederland-BIU verification
==========================

The block is verified by one self-checking testbench, ``biu_tb``, written from
the interface specification and run by Verilator. The bench drives the LSU
channels, answers on AXI as a subordinate with its own byte memory, and reads
and writes the registers over AHB-Lite. A reference model in
``model/biu_ref_pkg.sv`` receives every accepted store and barrier in program
order and every AW, W and B transfer, and judges the block against the
specification as the run goes. A run ends with ``BENCH PASS`` only if no check
failed, every store received its B response, every DSB completed and the
subordinate's memory equals the model's image byte for byte.

Testbench
---------

The bench consists of the parts below. Each lives in its own file under
``tb/``, included by ``tb/biu_tb.sv``. The cases of each run are in
``tb/biu_tb_cases.svh``, and the cases that place a line or a burst at every
entry or slot are in ``tb/biu_tb_positions.svh``.

================= =============================================================
Part              What it does
================= =============================================================
LSU driver        Presents stores and barriers one operation at a time, with
                  gaps, at a chosen edge, or a store and a barrier together.
                  It drives random payload while valid is low and drops its
                  queue when ``rst_n`` falls.
LSU monitor       Passes accepted stores and barriers to the model (a store
                  first when both are accepted at one edge) and each
                  completion beat. It checks that both readies stay low from
                  the edge after a DSB is accepted to its completion.
AXI subordinate   Takes W beats ahead of their AW, applies each burst's
                  strobes to a sparse byte memory, back-pressures AW and W at
                  a set rate or by credits, and returns B responses after a
                  set or random latency. B responses are reordered across IDs
                  and never within one. SLVERR, DECERR and EXOKAY can be
                  forced per line or drawn at random, and a B response with an
                  ID that has nothing outstanding can be injected. A case can
                  hold every B response back and release them together.
AXI checker       Checks that valid is held and the payload stable until each
                  handshake, the three burst forms, natural alignment,
                  strobes inside a single-beat transfer, ``wlast`` on the last
                  beat, ``awburst``, ``awprot``, ``awcache`` codes, no pair
                  across 4 KB, and ``axi_bready`` high out of reset.
AHB manager       Runs one transfer at a time and counts OKAY wait states. A
                  monitor checks the two-cycle ERROR response, a zero-wait
                  OKAY for IDLE and BUSY, ``ahb_hreadyout`` high with no
                  transfer in its data phase, and ``ahb_hreadyout`` high with
                  OKAY while ``hresetn`` is low.
Reset monitor     Checks that the ready and valid outputs of the main domain
                  are low at every edge while ``rst_n`` is low.
================= =============================================================

Store data is chosen so that every byte address takes a new value with each
store, which lets the model tell which stores a line burst carries. Test
threads drive the block's inputs 100 ps after a clock edge, because a thread
resumed at an edge runs ahead of the block's flops in Verilator.

Reference model
---------------

The model keeps the stores of each line that have not yet left, in program
order. A line burst must carry the oldest of them, all of the burst's ID and
memory type, and its strobes and bytes must equal the union of some number of
them, the youngest store winning each byte. A single-beat burst must carry the
oldest pending store of its line, with the address, size, strobes and bytes
that the AXI table of the interface specification gives. Stores merged into
one line must lie between the same two barriers, and a store accepted while
combining was off for its type must leave alone. Device-GRE stores merged into
one line must have no Device store of their stream ID to another line between
them, because that store took a new entry and closed theirs. A pair burst must
not cross 4 KB and must not be issued while ``pair_en`` is low.

The model then holds every burst to the rules of the interface specification,
section Order on AXI:

==== ==========================================================================
Rule Check when a burst's AW first becomes valid
==== ==========================================================================
1    The previous burst on each of its lines had its B response at an earlier
     edge, and its stores are the oldest pending stores of those lines.
2    Every store before the last DMB or DSB that precedes each of its stores
     had its B response at an earlier edge.
3    For an nGnRnE or nGnRE store, the youngest older such store of every other
     ID had its B response at an earlier edge.
4    For a Device store, the youngest older Device store of its ID has issued
     its AW already or is in the same burst.
5    All its stores have its ID and one memory type, which must fit
     ``awcache``.
==== ==========================================================================

On each ``lsu_cpl_valid`` the model takes the oldest pending DSB, checks that
every store accepted before it had its B response at an earlier edge, and
compares ``lsu_cpl_err`` with the OR of the B errors and injected parity
errors of the stores accepted since the DSB before it. The register model
holds the reset values and access types of the register table and counts
drained lines by memory type, close cause and partial flag where a test knows
the close cause.

Test plan
---------

``design.json`` lists the runs. The directed run takes about 4 seconds of
processor time and the eight together about 8 seconds.

============ ==================================================== ============= ==================================
Run          What it covers                                       Review        Figures
                                                                  findings
============ ==================================================== ============= ==================================
workload     A copy loop of 2048 stores to successive 16-byte     DR-5, DR-10   ``accept_rate_pct``,
             chunks, subordinate always ready. Then 176 single                  ``drain_cycles_per_line``,
             stores to every other line with combining off, with                ``drain_cycles_per_line_b2slots``
             B returned 2 x ``SLOTS`` - 3 and then 2 x ``SLOTS``
             cycles after the AW handshake (13 and 16). Memory is
             checked at the end.
latency      nGnRE stores and DSBs one at a time, subordinate     DR-11         ``nre_first_w_cycles``,
             always ready.                                                      ``dsb_complete_cycles``
random       2500 operations over all memory types, barrier       DR-1, DR-2,
(seeds 1, 2) kinds, strobes and 4 or 16 IDs on six lines with     DR-3, DR-4
             adjacent pairs and a 4 KB boundary, about half of
             them in short runs of one ID and type over a line
             and the line above. AW and W are back-pressured, B
             is reordered across IDs with a latency of 1 to 40
             and 3% error responses. CTRL and TIMEOUT change in
             the background, each enable on three times in four.
             The run fails if no burst merges stores or pairs.
errors       SLVERR, DECERR and EXOKAY on full lines, a pair, an
             nGnRnE store and one ID among several, each followed
             by a clean DSB. Parity errors through
             ``parity_inject``. STATUS bits and their W1C
             behaviour, the reserved bit, and an unexpected B
             response.
regs         Reset values and access types of every register,     DR-7
             unmapped offsets, wait states, unsupported sizes and
             alignments, IDLE and BUSY. Merging of one line, the
             timeout window for TIMEOUT 0, 1 and 5, a TIMEOUT
             change with an open entry, ``combine_en``,
             ``gre_combine_en`` and ``pair_en`` on AXI, pairs
             across 4 KB, of two IDs and of two types. Every
             counter by close cause, the event counter on each
             field, pressure closes, Device stores closing the
             Device entries of their ID, Device-GRE pairs, the
             enables taken at acceptance, and the enables
             changed mid-stream.
resets       ``rst_n`` in mid-burst and in mid-store with a store DR-6, DR-9
             in the first cycle after release. AHB accesses while
             ``rst_n`` is low, cut by ``rst_n``, and in the first
             cycle after it. ``hresetn`` in mid-traffic, the
             first AHB transfer after ``hresetn`` rises,
             ``hresetn`` falling at 40 points during a register
             write, and both resets with ``test_mode`` high.
directed     A-B-C on one line, nGnRE order within one ID and     DR-1, DR-2,
             adjacent nGnRE lines, an nGnRE word at offset 0x34,  DR-3, DR-4,
             same-edge select and row write, B release against a  DR-8, DR-9
             row write at nine offsets, barriers behind stores
             stalled with all entries busy, 0xFF then 0x00 on one
             byte, entry reuse, a store and a barrier on one
             edge, a lower line that must leave alone after the
             entry of its linked upper line is reused for the
             line two above, and ``hresetn`` in mid-traffic.
             Then the position cases below.
============ ==================================================== ============= ==================================

The figures are measured as follows. All counts are rising edges of ``clk``.

================================= =============================================
Figure                            Measurement
================================= =============================================
``accept_rate_pct``               100 times the stores accepted per cycle from
                                  the 256th to the 1792nd store of the copy
                                  loop.
``drain_cycles_per_line``         Cycles from the last W beat of the 32nd line
                                  to that of the 160th, divided by 128, with
                                  the B response 2 x ``SLOTS`` - 3 cycles after
                                  the AW handshake.
``drain_cycles_per_line_b2slots`` The same with the B response 2 x ``SLOTS``
                                  cycles after the AW handshake, the
                                  requirement's response time. The limits
                                  give it no goal; the requirement asks for
                                  2.0, which the block misses (interface
                                  specification, section Throughput).
``nre_first_w_cycles``            From the edge that accepts an nGnRE store to
                                  the first edge at which its first W beat is
                                  valid, the worst of four.
``dsb_complete_cycles``           From the last older B handshake to the edge
                                  at which ``lsu_cpl_valid`` is high, the worst
                                  of four.
================================= =============================================

The bench fails a run when a figure misses the limit that the interface
specification gives it (at least 100, at most 2.0, at most 7 and at most 4).

The directed and resets runs print ``CASE name start`` and ``CASE name pass``
(or ``FAIL``) around each case.

Cases at every position
-----------------------

The bench sizes these cases from its own ``SLOTS`` in ``tb/biu_tb.sv``, which
must equal the design's and is 8. Entries and slots are taken lowest index
first, and a fault often touches one entry or one slot only. The directed run
therefore places a line or a burst at every position. Such a case holds stores by keeping back the B response of an
older store (of every store, or of chosen IDs), either behind a DMB or on the
same line, fills the entries below the position with other stores, and then
releases the responses.

============================================ ===================================
Case                                         What must happen
============================================ ===================================
32 entries held behind a DMB                 Exactly 34 stores are accepted (32
                                             entries and the two-item intake
                                             queue of the specification,
                                             section Intake). Once released,
                                             the 32 lines leave in program
                                             order.
pairs on every two entries                   A round-robin schedule of 31
                                             rounds puts the lower and the
                                             upper line of one of sixteen pairs
                                             on every two entries once, for
                                             Device-GRE and for Normal lines.
                                             Each round is placed once for
                                             each group of ``SLOTS`` - 1 pairs
                                             (7, 7 and 2). A pair of the group
                                             waits for an older pair burst on
                                             its two lines, and the other
                                             entries take nGnRE fillers held
                                             by an older nGnRE store of
                                             another ID. No line may leave
                                             before its hold is released. The
                                             fillers are released first, then
                                             the pair bursts with their B
                                             responses 12 cycles apart, and
                                             every pair of the group must
                                             leave as one four-beat burst.
stores to the lines of an outstanding pair   A store to either line of a pair
                                             burst waits for its B response.
                                             The two pairs have complementary
                                             line addresses, and the pair sits
                                             on entries 0 and 1 in both orders.
timeout at every entry                       An open Normal line (``TIMEOUT``
                                             100) merges the stores sent within
                                             its timeout, stays open past a
                                             Device-GRE store of its ID, and
                                             takes no store accepted 102 cycles
                                             after its first. ``EVENT_COUNT``
                                             counts 32 full Normal lines closed
                                             by timeout. Older open lines below
                                             it take the pressure closes.
strongly-ordered stores against every slot   An nGnRE store in each of the
                                             ``SLOTS`` slots, its B response
                                             held, keeps back a younger nGnRE
                                             store of an ID that differs in
                                             one bit, for every bit in both
                                             directions.
disable closes at every entry                Clearing ``combine_en`` closes 28
                                             open lines with cause disable.
                                             Clearing ``gre_combine_en`` closes
                                             14 Device-GRE lines on alternate
                                             entries, in two rounds.
pressure closes with the free entry at       Held entries take 28 entries, and
every position                               one line with a timeout of 4
                                             passes through the free entry.
                                             The held entries are open lines
                                             on the lines of ``SLOTS`` - 2
                                             outstanding pair bursts (12), and
                                             nGnRE fillers behind an older
                                             nGnRE store of another ID take
                                             the other 16, spread evenly among
                                             the open lines. Every one
                                             of the 29 positions of the free
                                             entry must give the same number
                                             of pressure closes, because only
                                             the number of free entries
                                             counts.
============================================ ===================================

Changes for the corrected specification
---------------------------------------

The interface specification was corrected in three places after the bench was
written. The bench follows each correction as below.

Register accesses take five to seven wait states at 933 MHz (section AHB-Lite
subordinate), and the wait-state case of the regs run checks that range.

A Device store that takes a new entry closes every open Device entry of its
stream ID with cause conflict (sections LSU store channel and When requests
meet). Two Device-GRE lines of one ID therefore pair only when the lower line
is still waiting once the upper line closes. The bench changed in four places.

- The ``pair_en`` case required a pair of two adjacent Device-GRE lines of
  one ID that only a DMB LD closed. The upper line's first store now closes
  the lower line, which leaves alone, so the case pairs two Normal lines
  instead. The Device-GRE pair is required by the new case below.
- The counter cases predicted a barrier close for a Device-GRE line that a
  later Device-GRE store of its ID allocates past. They now predict a conflict
  close, so ``CLOSE_BARRIER`` and ``CLOSE_CONFLICT`` are expected one lower
  and one higher per such line.
- The case ``Device store closes the open Device entries of its ID`` opens a
  Device-GRE line and then sends a store of each Device type (reserved code 6
  included) to another line of the same ID. The next Device-GRE store to the
  first line must not merge, and the counters and the event counter must
  count the conflict closes. The case also requires a merge where the store
  between is of another ID or Normal, and where a Normal line has a
  Device-GRE store of its ID between.
- The case ``Device-GRE lines of one ID`` sends two adjacent full lines of one
  ID. With nothing holding the lower line it must leave alone and first. When
  both lines follow a DMB whose older store has its B response 60 cycles
  late, they must leave as one four-beat burst.

The model also rejects a Device-GRE merge across a Device store of the same
ID to another line, which the random runs exercise.

A store takes the combining enables in force at the edge that accepts it
(section Registers). The bench already recorded each store's enables at its
acceptance and loosens the model only while a CTRL write is in flight. The
case ``enables taken when a store is accepted`` turns combining off, blocks
AXI until every entry and the intake queue are full of stores to one line,
and turns combining back on while the queue is still full. Every store
accepted before the write must then leave alone. It runs once with
``combine_en`` and once with ``gre_combine_en``.

Against the RTL from before the correction every new check failed, except
the one that a free lower Device-GRE line leaves alone. That RTL met it
because it never paired Device-GRE lines held by issue order, and the check
fails on a copy of the current RTL without the Device close.

Coverage and mutants
--------------------

Sign-off measures coverage and mutant kills over all eight runs. The figures
below come from one run of the following command on the RTL and bench of
commit a3ae0d0 with ``SLOTS`` = 8, and the whole sign-off of run 025 gave the
same::

    signoff run signoff/biu.toml --only design,bench,coverage,mutants -j 4

=============================== ===================== ==========
Measure                         Result                Bar
=============================== ===================== ==========
RTL lines                       743 of 743 (100 %)    90 %
RTL branches                    269 of 269 (100 %)    90 %
Mutants over all modules        27 of 30              26 of 30
Mutants in control logic        20 of 20              14 of 20
=============================== ===================== ==========

The sign-off configuration leaves out the increments of the AW queue pointers
in ``biu_axi_wr`` (four points). With ``AW_DEPTH`` at 2 the queue has one
place, so each pointer always stands on its last place and wraps to zero, and
no input can reach the increment.

Four further mutants were proved equivalent and are not counted, three over
all modules and one in control logic. One more, which changes only the scan
enable of a clock gate, was set aside by the sign-off's own rule. Three
mutants survive. No legal input tells any of them from the RTL, by the
reasons below, so no test can catch them; no tool proved any of the three
equivalent.

=============================================== ===============================
Mutant                                          Why it cannot be caught
=============================================== ===============================
Lost reset of ``beat_valid``, ``parity_error``  Their inputs are reset as well,
and ``evt_valid`` in ``biu_line_store``         so they are low from the second
                                                reset edge, and every reader
                                                is in reset meanwhile.
Read enable of data macro 13 stuck at 1         It adds only reads whose data
                                                no output takes.
Upper-neighbour compare of the intake head      The allocated entry then links
in ``biu_drain`` taken as the same line         to an older live entry of its
(``alloc_line[5:0] + 6'd0``)                    own line in place of the next
                                                line. It waits for that entry's
                                                B response (rule 1), and that
                                                entry is free, or reallocated
                                                with its links dropped, before
                                                then, so the link is never
                                                used. A next line that is
                                                older than the new entry never
                                                pairs with it either: it is
                                                ready first and leaves first,
                                                since an older entry never
                                                waits on a younger one.
=============================================== ===============================

Running the testbench
---------------------

You build the bench with Verilator and run every run of ``design.json`` with::

    tb/run.sh

You pass run names to run only those (``tb/run.sh regs resets``), ``build``
to build only, and ``run`` first to skip the build (``tb/run.sh run random``).
The build goes to ``build/tb/obj`` and each run's output to
``build/tb/<run>.log``. The build takes about a minute on four cores. The
script writes functional models of the two kit cells that the RTL
instantiates into ``build/tb``, because the kit's Verilog models clock their
state through nets that only timing checks drive.

Sign-off builds and runs the same bench on its own::

    signoff run signoff/biu.toml --only design,bench

Known misses
------------

The bench does not check the following.

- Stores of a merging type without strobes are never generated, because the
  model could not tell which burst carries them.
- Close causes are predicted only in the directed counter cases of the regs
  run. The random runs check the counters' totals nowhere.
- A counter write in the cycle of a count and a STATUS clear in the cycle of a
  set are not aimed at.
- ``parity_inject`` is changed only with no store in flight, and a store with
  bad parity is never overwritten by a later merge.
- The AHB manager never starts a transfer during another's data phase, and
  ``ahb_hready`` always equals ``ahb_hreadyout``.
- Reserved memory types 5 to 7 appear only in the random runs, and the event
  counter's memory-type field is not tried with them.
- A pair is required only where two adjacent lines are both waiting when the
  upper one closes (Normal lines closed by one barrier, or lines held behind a
  DMB). Elsewhere the bench checks only that a pair is allowed.
- How soon a pressure close follows the drop below four free entries is not
  specified, so no case depends on it.
- The interface specification lets two ready adjacent lines pair with no
  condition on the W channel, but the specification (section Drain) sends the
  lower line alone when fewer than four W credits are free. Cases that
  require a pair therefore release one pair at a time with the W channel
  idle, and pairs released together are only allowed.
- A store accepted with combining on and still in the intake queue when
  combining is turned off may merge or not. The interface specification
  closes the open entries within two cycles, so the bench cannot tell which.
- The scan ports are held low and ``scan_out`` is not read. ``test_mode`` is
  raised only around a reset, with ``scan_en`` low.
- Only ``SLOTS`` = 8 is run. The position cases size themselves for other
  values too, but no other value has been run.

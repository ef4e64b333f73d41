Design review
=============

The plan was reviewed by working concrete cases through it. Each finding
below was shown with a failing case, and the plan was changed, except where
the Fix column says no fix and why. The last
column names the test or run that covers the finding now, and its state as of
the run named in the project's run table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Store A (ID 1, line X) opens e0, store B (ID 2, same bytes) allocates
       e1 behind it, store C (ID 1) merges into the still open e0. e0 drains
       first and memory ends with B's data although C is younger.
     - A store that finds an open entry on its line that it cannot merge into
       closes it in the same I1 cycle and depends on it.
     - Bench run ``directed``, case "DR-1 A-B-C on one line"; the message
       model checks same-address order.
   * - DR-2
     - high
     - (a) nGnRE stores on ID 1 to 0x00, 0x04 and 0x40: the third has an empty
       row and leaves before the second. (b) Two nGnRE stores to adjacent
       lines leave as one four-beat burst.
     - Issue-order bits for Device entries of one ID, cleared at select. Only
       Normal and Device-GRE lines pair.
     - Bench run ``directed``, cases "DR-2a nGnRE order within one ID" and
       "DR-2b nGnRE stores to adjacent lines"; the protocol checker rejects
       a burst of two non-merging stores; both Murphi models.
   * - DR-3
     - high
     - A row written in I1 in the same cycle as a column move (select) or a
       slot clear (B release) misses the move or keeps a bit for a freed
       slot, so a store leaves early or two entries wait on each other.
     - The row written in I1 takes the same cycle's moves and clears.
     - Pipeline Murphi model; bench run ``directed``, cases "DR-3 select
       and row write on one edge" and "DR-3 B release and row write on one
       edge".
   * - DR-4
     - high
     - A barrier accepted on its own channel overtakes a store stalled in the
       store skid, so the barrier's shadow misses it, and a DSB completes
       before the store is even allocated.
     - One in-order intake queue for both channels; the barrier acts at the
       head and its shadow includes that cycle's entry.
     - Bench run ``directed``, case "DR-4 barriers behind stalled stores";
       pipeline Murphi model.
   * - DR-5
     - high
     - At 16 slots and a B latency of 32 cycles the slot round trip is 35
       cycles, so lines that cannot pair drain at 2.19 cycles a line.
     - No fix. A slot's round trip is its B latency plus three cycles (the
       B response registered, the slot released, the next select registered
       into the AW), so ``SLOTS`` slots carry at most ``SLOTS`` lines that
       cannot pair in 2 x ``SLOTS`` + 3 cycles when B returns 2 x ``SLOTS``
       cycles after the AW. Two cycles a line there needs the slot's next AW
       in the cycle of its B handshake, a path from ``axi_bvalid`` through
       the ordering matrix and the drain select to ``axi_awvalid``, and more
       slots move the required response time with them. The requirement is
       listed as missed.
     - Bench run ``workload``: ``drain_cycles_per_line`` (goal, B
       2 x ``SLOTS`` - 3 cycles after the AW, met) and
       ``drain_cycles_per_line_b2slots`` (B 2 x ``SLOTS`` cycles after the
       AW: 2.375, missed; ``signoff/pending``).
   * - DR-6
     - high
     - ``rst_n`` alone in mid-burst drops a W beat and the interconnect takes
       the next burst's beat as the last one.
     - ``rst_n`` resets the whole main domain, the AXI subordinate port and
       the LSU side included.
     - Bench run ``resets``, cases "rst_n in mid-burst" and "rst_n in
       mid-store".
   * - DR-7
     - high
     - The A1 sticky bit needs the memory type where the mask is read, which
       nothing in A0 uses there.
     - A0 has a programmable event counter over memory type, close cause and
       partial flag at the mask-read site.
     - Bench run ``regs``, case "event counter fields".
   * - DR-8
     - high
     - The kit's macro model ignores the write mask and ORs writes, so a
       reused entry keeps old strobes and a byte written 0xFF then 0x00
       drains as 0xFF. An unknown ``wen_in`` corrupts the array.
     - The project's own macro model with a masked overwrite; ``wen_in`` and
       ``ren_in`` gated by reset.
     - Bench run ``directed``, cases "DR-8 byte written 0xFF then 0x00" and
       "DR-8 entry reuse"; the four-state simulation after reset
       (``scripts/xcheck.sh``).
   * - DR-9
     - medium
     - ``ahb_hreadyout`` low during ``hresetn`` stalls every manager on the
       fabric.
     - ``ahb_hreadyout`` is high with OKAY during ``hresetn``.
     - Bench run ``resets``, case "hresetn in mid-traffic".
   * - DR-10
     - high
     - ``axi_wready`` registered before use repeats beats or halves the W
       rate; the same for ``axi_awready``.
     - Both are enables of the output registers, budgeted as fan-outs.
     - Flow timing after global routing in run 002, with propagated clocks:
       the 20 worst ``clk`` paths all start at the ordering unit's ready
       vector, and no ready input is among them. Bench throughput goals
       (pass). Run 004 after global routing: worst setup slack +1.4 ps over
       every path, the AXI ports included. Sign-off run 011 on the final,
       extracted database: setup +19.7 ps at SS over every path, the AXI
       ports included (pass).
   * - DR-11
     - medium
     - The first W beat driven from the lane register in the macro channel
       misses the output budget.
     - W outputs come from registers at the east pins; the first nGnRE beat
       moves to cycle 6.
     - Flow timing after global routing in run 002, where no ``axi_w*``
       path is among the 20 worst ``clk`` paths; bench figure
       ``nre_first_w_cycles`` (6, pass). Sign-off run 011 on the final
       database: ``slack`` passes at every corner in both modes, the
       ``axi_w*`` ports included.
   * - DR-12
     - medium
     - The kit's Liberty gives a macro about 5 mW, so the IR check would run
       on 5.9 mW per macro instead of 0.9 mW.
     - Sign-off gets a timing-identical view without power tables.
     - Sign-off run 011, ``power`` (pass, 35.16 mW at TT on the workload,
       of which 16.23 mW are the 18 macros at 0.9 mW) and ``ir`` (pass,
       1.54%, against 3%, with the M5 straps every 8.1 um).
   * - DR-13
     - medium
     - Five stacked pairs with the platform's 10 um halo do not fit below the
       keep-out.
     - Macro spacing set by script at about 1 um, south strip clear.
     - Floorplan check in CI (passes, and catches a turned macro); the
       global route of run 011 has no overflow, and sign-off's ``routing``
       and ``drc`` on its final database find no marker.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - high
     - The AHB front end is reset through a synchronizer that holds it two
       more ``hclk`` edges after ``hresetn`` rises, so a transfer presented in
       the first cycle gets OKAY and is lost, and a read returns zero.
     - The address-phase capture and response logic are reset directly by
       ``hresetn``; wait states are inserted until the bridge has left reset.
     - Bench run ``resets``, case "AHB access in the first cycle after
       hresetn".
   * - DR-15
     - high
     - A 4-byte Device-nGnRE store at offset 0x34 leaves as a 64-byte burst
       at the line address, which a 32-bit bridge that ignores strobes turns
       into 16 writes.
     - A non-merging entry keeps the offset and size of its strobes and
       leaves as one beat at that address, reading only its half line.
     - Bench run ``directed``, case "nGnRE word at line offset 0x34".
   * - DR-16
     - high
     - ``hresetn`` falling just before the edge that raises the request
       clears the held address and data but not the request, so the main
       domain writes zero to offset 0.
     - The held address, data and write flag have no reset and load only
       while request and acknowledge are both low.
     - Bench run ``resets``, case "hresetn during a register write".

Review of the A1 change
-----------------------

The A1 change was reviewed from the specification and the patches alone. The
reviewer worked the cases through the patched RTL, ran the A1 testbench and
five mutants of the patched RTL. No case broke the ordering rules or the
register behaviour. The findings are gaps in the A1 testbench and one
sentence of the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-17
     - low
     - The case "DR-8 byte written 0xFF then 0x00" still puts a DMB LD
       between its two stores to line 0x8040. In A1 the second store merges
       into the open entry, so the overwrite through a later line is no
       longer exercised, although every byte check still passes.
     - The case closes the entries with a DMB instead.
     - A1 bench run ``directed`` (pass).
   * - DR-18
     - low
     - A mutant in which a write of one to STATUS bit 2 beats a set in the
       same cycle passes every A1 run, because no case lands the write on
       the edge where a partial Device-GRE timeout line is counted.
     - A case sweeps the write across that edge, one ``clk`` edge at a time,
       and expects bit 2 set where the two meet.
     - A1 bench run ``revision`` (pass; the mutant fails at the meeting
       offset).
   * - DR-19
     - low
     - A mutant that compares the close cause on two bits, so that a
       pressure close also sets bit 2, and one that takes the barrier flag
       from kind bit 0 alone, pass the ``revision`` run. Bit 2 was compared
       only in the directed A1 cases, and no A1 case used barrier kind 3.
     - Partial Device-GRE lines closed by pressure and by
       ``gre_combine_en`` low, each followed by an unmasked STATUS check, and
       barriers of kinds 0, 2 and 3.
     - A1 bench run ``revision`` (pass; both mutants fail it).
   * - DR-20
     - low
     - The specification said that the reference model takes the revision
       as a constructor argument, while the testbench sets its revision
       field after construction.
     - The A1 section of the specification describes the testbench as
       built.
     - Text only.

Review of the 8533 grade drain patch
------------------------------------

The drain patch of the 8533 grade was reviewed from the specification, the
frozen drain and the patch alone. The reviewer read the drivers of the ready
flags, the pair-ready flags, the issue indices, the age matrix and the
next-line links, worked six cases through both versions (a Normal pair, a
Device-GRE partner that is only pair-ready behind the oldest entry and behind
another entry, three credits, a page-end line, no ready entry), ran the
locked testbench on the patched sources and five mutants of the new logic,
and built a one-cycle miter of the two drains. The versions agree in every
case. The argument for equivalence is given in the specification, section
8533 grade. Two mutants survive because they are equivalent in every
reachable state: the issue-order term dropped (a linked Device-GRE entry of
the same ID always issues behind the oldest entry) and the page-end term
dropped (a line at the end of its page never gets a next-line link). The
findings are below, and the outcome is a pass. The patch's second form
follows DR-22, and the same proof covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - medium
     - A mutant without the credit term of the pair decision passes every
       run. Pair candidates met three credits 22 times, each time with a W
       beat returned in the same cycle, and never met two, so no run
       reaches the case that the rule guards. The frozen drain has the same
       gap.
     - None in the testbench, which is locked for the grade. The grade's
       proof covers the patch's credit term.
     - ``make grade-equiv`` (pass). The testbench gap stays open.
   * - DR-22
     - medium
     - The patch adds about 6,000 cells at synthesis (76,805 against
       70,828 on run 014), and each bit of the oldest-entry vector drives
       about 70 loads instead of 15.
     - The patch's second form takes the linked entry from the frozen
       decode of its index again, which keeps the result equal, and only
       the pair decision is taken per entry. It gives 74,865 cells at
       synthesis.
     - ``make grade-equiv`` (pass); grade run 017 (the first form's
       global route overflowed).
   * - DR-23
     - low
     - The condition that the patch relies on, one ready entry at most
       being the oldest whenever a line can be selected, was not written
       down.
     - The specification's 8533 grade section gives it with its reasons,
       and the proof states it as its assumption.
     - ``make grade-equiv`` (pass; fails without the assumption).

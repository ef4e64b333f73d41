Nederland-BIU interface
=======================

This document specifies what you see at the ports and registers of ``biu``.
It is written to verify from: every rule that a testbench needs is stated
here once, together with the outcome wherever two requests meet on one
address or resource in the same cycle.

Clocks and resets
-----------------

========== ========= ============================================================
Port       Direction Description
========== ========= ============================================================
clk        in        Main clock, 933 MHz (period 1.0718 ns)
rst_n      in        Main reset, active low, asserted asynchronously
hclk       in        Fabric clock, 250 MHz, asynchronous to ``clk``
hresetn    in        Fabric reset (the AHB bus's own HRESETn), active low
scan_en    in        Scan shift enable, low in functional operation
test_mode  in        Test mode, low in functional operation
========== ========= ============================================================

Both resets are asserted asynchronously. ``rst_n`` is released inside the
block through a two-stage reset synchronizer on ``clk``. ``hresetn`` is
released synchronously to ``hclk`` by the fabric, as AHB requires, and is
also passed through a two-stage synchronizer on ``hclk`` for the bridge logic.
With ``test_mode`` high the synchronizers are bypassed, so both resets are
controlled from their pins.

``rst_n`` resets the whole main-clock domain: the intake queue, the entries,
the ordering matrix, the slots, the AXI write channels and the registers. The
LSU and the AXI subordinate must be reset with it, as they are on the chip.
While ``rst_n`` is low, ``lsu_st_ready``, ``lsu_bar_ready``,
``lsu_cpl_valid``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low,
and they stay low until the synchronizer releases the domain (at most three
``clk`` edges after ``rst_n`` rises). A transfer that was under way when
``rst_n`` fell is lost. After the release every register holds its reset
value. The fabric side is not reset: during ``rst_n`` every AHB transfer to
the block gets an ERROR response and has no effect, and a transfer that was
waiting for the main domain when ``rst_n`` fell is ended with ERROR.

``rst_n`` must be held low for at least two ``hclk`` cycles (8 ns), so that
the fabric side sees every main reset.

``hresetn`` resets only the AHB front end. ``ahb_hreadyout`` is high with an
OKAY response at every rising edge of ``hclk`` after the first one at which
``hresetn`` is low, until ``hresetn`` rises. A request that had already been
passed to the main domain is finished there, so a register write whose
request reached the main domain before ``hresetn`` fell takes effect with its
full address and data. No other state of the main domain changes, and LSU and
AXI traffic continues. After ``hresetn`` rises, the first transfer is
accepted in its address phase and is held with wait states
(``ahb_hreadyout`` low) until the bridge has left reset and the main domain
has dropped any acknowledge that was still raised. No transfer is ever
acknowledged while the logic behind the port is in reset.

LSU store channel
-----------------

A store is transferred when ``lsu_st_valid`` and ``lsu_st_ready`` are both
high at a rising edge of ``clk``. The payload must be stable while
``lsu_st_valid`` is high and ``lsu_st_ready`` is low. A valid may fall again
without a transfer.

================ ========= ====== ==============================================
Port             Direction Width  Description
================ ========= ====== ==============================================
lsu_st_valid     in        1      Store valid
lsu_st_ready     out       1      Store accepted at this edge (registered)
lsu_st_addr      in        44     Physical byte address; bits [3:0] are ignored
lsu_st_data      in        128    Data, byte *i* on bits [8i+7:8i]
lsu_st_strb      in        16     Byte strobes within the 16-byte chunk
lsu_st_attr      in        3      Memory type (table below)
lsu_st_sid       in        4      Stream ID, used as the AXI ID
================ ========= ====== ==============================================

A store covers at most one 16-byte aligned chunk of a 64-byte line. Byte *i*
of the store is written to address ``{lsu_st_addr[43:4], 4'b0} + i`` when
``lsu_st_strb[i]`` is set.

==== ====================== ============= =========== ===========
attr Memory type            Merges        Pairs       AWCACHE
==== ====================== ============= =========== ===========
0    Normal non-cacheable   yes           yes         4'b0011
1    Device-GRE             yes           yes         4'b0001
2    Device-nGRE            no            no          4'b0001
3    Device-nGnRE           no            no          4'b0001
4    Device-nGnRnE          no            no          4'b0000
5-7  reserved               as attr 4     as attr 4   4'b0000
==== ====================== ============= =========== ===========

Reserved codes 5 to 7 are taken as 4 everywhere, the ``EVENT`` memory-type
field included.

"Merges" assumes that combining is enabled (``CTRL``). A store of a merging
type taken with its combining off takes its own closed entry, leaves as a
one-line burst and counts under ``CLOSE_DISABLE``. A store of a merging
type either merges into the open entry that holds its line with the same
memory type and stream ID, or opens a new entry. A store of a non-merging
type always takes an entry of its own, which is closed at once. A Device
store that takes a new entry closes every open Device entry of its stream ID
(cause conflict), so no later store can merge into an older Device entry past
it. Two Device-GRE lines of one stream ID therefore pair only when the lower
line is still waiting to leave once the upper one closes.

LSU barrier channel
-------------------

================ ========= ====== ==============================================
Port             Direction Width  Description
================ ========= ====== ==============================================
lsu_bar_valid    in        1      Barrier valid
lsu_bar_ready    out       1      Barrier accepted at this edge (registered)
lsu_bar_kind     in        2      0: DMB, 1: DMB LD, 2: DSB, 3: acts as DSB
================ ========= ====== ==============================================

A barrier is transferred when ``lsu_bar_valid`` and ``lsu_bar_ready`` are
both high at a rising edge of ``clk``. A valid may fall again without a
transfer.

Stores and barriers enter one in-order intake queue. A barrier is ordered
after every store accepted before it. A store and a barrier accepted at the
same edge are ordered store first. A DMB or a DSB closes all open entries, so
no store after it merges with a store before it, and holds back the AW of
every store after it until every store before it has received its B
response. A DMB LD adds no such dependency.

From revision A1 on, a DMB LD also closes no entry, so a store after it can
still merge with a store before it. In A0 a DMB LD closes all open entries
like the other barriers. In both revisions it takes one place in the intake
queue and is accepted like any other barrier.

After a DSB has been accepted, ``lsu_st_ready`` and ``lsu_bar_ready`` are low
at every edge from the one after the DSB is accepted through the one at which
``lsu_cpl_valid`` is high, and the DSB holds them low no longer.

LSU completion channel
----------------------

================ ========= ====== ==============================================
Port             Direction Width  Description
================ ========= ====== ==============================================
lsu_cpl_valid    out       1      One-cycle pulse: the oldest pending DSB completed
lsu_cpl_err      out       1      Valid with ``lsu_cpl_valid``, see below
================ ========= ====== ==============================================

A DSB completes when every store accepted before it has received its B
response. ``lsu_cpl_err`` is high when any store accepted since the previous
completion received a B response other than OKAY, or had a byte parity error
when its line was read. There is no ready: the LSU always takes the beat.
A DSB whose older stores all have their B responses completes 4 cycles after
it is accepted.

Without contention and with the AXI subordinate always ready,
``lsu_cpl_valid`` rises at most 4 cycles after the last older B handshake,
and the first W beat of a Device-nGnRE store is driven at most 7 cycles after
the store is accepted.

AXI4 write manager
------------------

The block is an AXI4 write-only manager with 16 IDs. Each burst is one of:

================================ ======= ======== ===== =============================
Burst                            awlen   awsize   beats Address
================================ ======= ======== ===== =============================
one line                         1       5        2     line base
two adjacent lines               3       5        4     base of the lower line
one non-merging store            0       0 to 4   1     store's own address and size
================================ ======= ======== ===== =============================

A full-line burst carries every byte of the line, and ``axi_wstrb`` marks the
bytes that stores wrote. Bytes that no store wrote have their strobe low.
Two lines go in one burst only if both are of one merging memory type and one
stream ID, the lower line is not the last line of a 4 KB page, both are ready
to leave, the W path has room for four beats (eight beats are held between
the macros and the pins), and pairing is enabled (``CTRL``). Otherwise the
lower line leaves alone. For a non-merging store the
address and size are those of the smallest naturally aligned block of 1, 2,
4, 8 or 16 bytes inside its 16-byte chunk that holds all its strobes (a store
with no strobe gives one byte at the chunk base). Its single W beat carries
the store's bytes on their byte lanes and strobes only those bytes.

============ ========= ====== ====================================================
Port         Direction Width  Description
============ ========= ====== ====================================================
axi_awvalid  out       1      
axi_awready  in        1      
axi_awid     out       4      Stream ID of the store(s)
axi_awaddr   out       44     
axi_awlen    out       8      0, 1 or 3
axi_awsize   out       3      
axi_awburst  out       2      Constant 2'b01 (INCR): every burst is incrementing
axi_awcache  out       4      From the memory type (table above)
axi_awprot   out       3      Constant 3'b010 (unprivileged, non-secure, data):
                              the LSU passes no privilege or security state
axi_wvalid   out       1      
axi_wready   in        1      
axi_wdata    out       256    
axi_wstrb    out       32     
axi_wlast    out       1      
axi_bvalid   in        1      
axi_bready   out       1      High whenever the main domain is out of reset
axi_bid      in        4      
axi_bresp    in        2      Anything other than OKAY is an error
============ ========= ====== ====================================================

The manager follows AXI4: valid is never withdrawn before its handshake, the
payload is stable while valid is high, and W beats follow the order of their
AWs. A W beat can be driven before its AW has been accepted, as AXI4 allows,
so the subordinate must accept W data ahead of its address. B responses of one ID are
matched to that ID's writes in AW order. A B response whose ID has no
outstanding write is dropped and sets ``STATUS.b_unexpected``.

Order on AXI
~~~~~~~~~~~~

The subordinate may reorder responses across IDs. The block keeps these
rules, and a checker of the testbench must hold it to them. An AW is issued
when ``axi_awvalid`` rises.

1. Two writes that touch one 64-byte line reach AXI in program order, and
   the younger AW is not issued before the older one's B response. Memory
   therefore ends with the bytes of the youngest store to each address.
2. The AW of a store after a DMB or DSB is not issued before every store
   before the barrier has its B response.
3. The AW of a Device-nGnRnE or Device-nGnRE store is not issued before every
   older Device-nGnRnE or Device-nGnRE store of another stream ID has its B
   response.
4. Device stores of one stream ID are issued on AW in program order.
5. A burst holds stores of one stream ID and one memory type only.

A DMB LD is not an ordering point on AXI. From A1 on, stores on both sides of
it can leave in one burst, which these rules allow.

Throughput
~~~~~~~~~~

With the subordinate always ready, the block accepts one store per cycle
from a copy loop (stores to successive 16-byte chunks, filling whole lines)
without stalling. At most ``SLOTS`` bursts (8) are outstanding. A slot is
busy from its AW to the cycle after its B response has been registered and
released, so the slot round trip is the B latency after the AW handshake
plus three cycles. Lines that cannot pair drain at one line every two cycles
while the round trip is at most 2 x ``SLOTS`` cycles, that is with B
responses at most 2 x ``SLOTS`` - 3 = 13 cycles after the AW handshake.

The block misses the required drain rate at the required response time: a
line every two cycles while responses return within two cycles per in-flight
slot, 2 x ``SLOTS`` = 16 cycles. With B responses 16 cycles after the AW
handshake, lines that cannot pair drain at 2.375 cycles a line, eight lines
in the 19 cycles of a slot round trip.

AHB-Lite subordinate
--------------------

============== ========= ====== ===============================================
Port           Direction Width  Description
============== ========= ====== ===============================================
ahb_hsel       in        1
ahb_haddr      in        12     Byte address within the block
ahb_htrans     in        2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite     in        1
ahb_hsize      in        3      Only 3'b010 (word) is supported
ahb_hwdata     in        32
ahb_hready     in        1      Bus HREADY
ahb_hreadyout  out       1
ahb_hrdata     out       32
ahb_hresp      out       1      0: OKAY, 1: ERROR
============== ========= ====== ===============================================

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high at a rising edge of ``hclk``. IDLE and BUSY transfers get a zero-wait
OKAY. Every register access crosses to the main domain, so a read or write
takes several wait states (five to seven at 933 MHz). An access with
``ahb_hsize`` other than a word or with ``ahb_haddr[1:0]`` not zero gets the
two-cycle ERROR response without wait states and has no effect. An access
that finds the main domain in reset is held for four wait states and then
gets the two-cycle ERROR response with no effect, unless the domain leaves
reset meanwhile, in which case it is completed normally. An unmapped address
reads as zero and ignores writes, with OKAY.

Registers
---------

All registers are 32 bits wide and live in the main clock domain. Unused
bits read as zero.

======= =============== ===== ============ ========================================
Offset  Name            Reset Access       Description
======= =============== ===== ============ ========================================
0x000   CTRL            0x7   RW           [0] combine_en, [1] gre_combine_en, [2]
                                           pair_en, [3] parity_inject
0x004   TIMEOUT         64    RW           [9:0] merge timeout in ``clk`` cycles
0x008   STATUS          0     W1C          [0] b_error, [1] parity_error, [2]
                                           gre_partial (A1, reads 0 in A0),
                                           [3] b_unexpected
0x010   LINES           0     RO, W clears Lines drained
0x014   PARTIAL         0     RO, W clears Lines drained with a byte unwritten
0x018   CLOSE_TIMEOUT   0     RO, W clears Lines closed by their timeout
0x01C   CLOSE_BARRIER   0     RO, W clears Lines closed by a barrier
0x020   CLOSE_CONFLICT  0     RO, W clears Lines closed by a store that could not
                                           merge into them
0x024   CLOSE_DISABLE   0     RO, W clears Lines closed because combining was off
                                           or was turned off
0x028   CLOSE_PRESSURE  0     RO, W clears Lines closed because fewer than four
                                           entries were free
0x02C   CLOSE_SINGLE    0     RO, W clears Non-merging stores (closed at
                                           allocation)
0x030   EVENT_MASK      0     RW           [2:0] memory type, [5:3] close cause,
                                           [6] partial
0x034   EVENT_MATCH     0     RW           same fields as EVENT_MASK
0x038   EVENT_COUNT     0     RO, W clears Drained lines whose masked fields equal
                                           the masked match
======= =============== ===== ============ ========================================

Close cause codes, as used by ``EVENT_MASK`` and ``EVENT_MATCH``: 0 timeout,
1 barrier, 2 conflict, 3 disable, 4 pressure, 5 single.

Every counter counts a line once, when its mask is read for the AXI write. A
pair burst counts as two lines. A non-merging store counts as a partial line.
The counters wrap at 2^32. If a counter is written in the same cycle as it
counts, the write wins and the count of that cycle is lost. A STATUS bit that
is set in the same cycle as software clears it stays set.

``STATUS.gre_partial`` (A1) records that a merge timeout forced a partial
line of Device-GRE memory out:

============ ==================================================================
Item         Value
============ ==================================================================
Address, bit 0x008, bit 2
Reset value  0 after ``rst_n``. ``hresetn`` leaves it unchanged
Set          In the main domain, when a drained line that is Device-GRE, was
             closed by its timeout (cause 0) and has a byte unwritten is
             counted, from the same registered fields as ``EVENT_COUNT``
Not set      By a full line, by another memory type (a Normal line that
             times out, for example) or by another close cause
Cleared      By a write of one to bit 2. A write of zero leaves it. A set in
             the same cycle as the clear wins
Read         1 from the set until the clear, then 0. The value crosses to the
             fabric domain in the read data of the register bridge, like
             every other register
============ ==================================================================

In A0 the bit is reserved, reads 0 and ignores writes.

``combine_en`` low makes every store accepted afterwards take its own closed
entry, and closes every open entry (cause disable) within two ``clk`` cycles
of the write reaching the main domain. A store takes the enables that are in
force at the edge that accepts it, so stores accepted before an enable
changes, and still waiting in the intake queue, follow the old setting. ``gre_combine_en`` low does the same for
Device-GRE stores and entries only. While ``combine_en`` is low, an open
entry closes (cause disable) at the end of the cycle after it opens, and
likewise a Device-GRE entry while ``gre_combine_en`` is low. ``pair_en`` low sends every line in a
burst of its own. A new ``TIMEOUT`` applies to entries opened after the write;
an open entry keeps the timeout that it was opened with. An entry opened in
cycle *a* with timeout *T* closes at the end of cycle *a* + *T* + 1 unless
something closes it earlier, so stores in cycles *a* to *a* + *T* + 1 merge
into it.

``parity_inject`` set makes every store written to the line store carry
inverted byte parity, so that its line reports a parity error when it is
read. It is a test feature and is normally low. A store takes
``parity_inject`` when it leaves the intake queue.

When requests meet
------------------

Entries and the intake
~~~~~~~~~~~~~~~~~~~~~~

============================================ ==================================
Case                                         Outcome
============================================ ==================================
Store and barrier accepted at one edge       Store first; the barrier closes
                                             the store's entry too, except a
                                             DMB LD from A1 on
Store reaches an open entry of its line      Merges: its bytes overwrite the
with the same type and stream ID             entry's bytes
Store reaches an open entry of its line      That entry closes in the same
with another type or stream ID               cycle, the store allocates a new
                                             entry that waits for it (rule 1)
Store that cannot merge (its combining off)  That entry closes in the same
reaches an open entry of its line with the   cycle (cause conflict), and the
same type and stream ID                      store allocates a new entry that
                                             waits for it (rule 1)
Merge and timeout of that entry in one cycle The store merges, then the entry
                                             closes; its bytes leave with the
                                             line
Merge and barrier                            Cannot meet: the barrier is after
                                             the store in the queue
Store to a line held by a closed or draining The store allocates a new entry,
entry, or by an outstanding burst            which waits for that burst's B
Device store allocating while an older       The older entry closes in the same
Device entry of its stream ID is open        cycle (cause conflict)
Two stream IDs on one line                   Each later store closes the other
                                             ID's open entry; the line leaves
                                             in program order (rule 1)
All 32 entries busy                          The store waits at the head of the
                                             queue; ``lsu_st_ready`` and
                                             ``lsu_bar_ready`` fall once the
                                             queue is full
Fewer than four entries free in a cycle      The oldest open entry closes at
                                             the end of the next cycle (cause
                                             pressure), one per cycle
Several close causes in one cycle            The line counts once, under the
                                             first of conflict, barrier,
                                             disable, timeout, pressure. An
                                             entry closed at allocation counts
                                             under single or disable, whatever
                                             its item carries
============================================ ==================================

Drain and ordering
~~~~~~~~~~~~~~~~~~

========================================== ====================================
Case                                       Outcome
========================================== ====================================
Drain select and merge on one entry        Cannot meet: only a closed entry is
                                           selected, and a closed entry never
                                           reopens
Drain select and a new store that depends  The new store's dependency is taken
on the selected entry, in one cycle        over by the selected entry's slot
B response releases a slot in the cycle    The new store does not depend on
a new store would depend on it             the released slot
Two ready entries                          The older one leaves first
Ready entry and its next line both ready   One four-beat burst if they may pair
(see AXI)                                  (AXI table); else the older alone
Last older B response and a pending DSB    ``lsu_cpl_valid`` follows 4 cycles
                                           after the B handshake
B error and DSB completion in one cycle    The error belongs to the completing
                                           DSB only if its store was older
========================================== ====================================

Registers
~~~~~~~~~

========================================== ====================================
Case                                       Outcome
========================================== ====================================
Counter write and count in one cycle       The write wins
STATUS clear and set in one cycle          The bit stays set
AHB access while ``rst_n`` is low          ERROR, no effect
AHB transfer waiting when ``rst_n`` falls  Ended with ERROR, or with OKAY if
                                           the main domain had acknowledged
                                           it before the reset reached the
                                           front end; the write may or may
                                           not have taken effect before the
                                           reset, and is lost by it
AHB access while ``hresetn`` is low        None can be presented
AHB access in the first cycle after        Accepted, held with wait states
``hresetn`` rises                          until the bridge is out of reset,
                                           then completed normally
``hresetn`` falls during a write           The write takes effect whole if its
                                           request had reached the main
                                           domain, else not at all; never with
                                           a partial address or data
AHB access in the first cycle after        Completed normally (registers at
``rst_n`` is released                      their reset values)
========================================== ====================================

Test ports
----------

============ ========= ====== =================================================
Port         Direction Width  Description
============ ========= ====== =================================================
scan_in      in        8      Scan chain inputs; chain 7 is on ``hclk``
scan_out     out       8      Scan chain outputs; low until scan is stitched
============ ========= ====== =================================================

In scan shift mode ``scan_en`` and ``test_mode`` are high, both clocks run at
100 MHz, and every chain stays in one clock domain.

In functional mode ``scan_en`` is timed at speed, so that a capture can follow
the last shift at 933 MHz. It must come from a register beside the block and
arrive at most 150 ps after the clock, because its tree to the scan flops and
clock gates takes most of the period. The other scan ports have 535 ps
outside the block on ``clk`` and 2,000 ps on ``hclk``.

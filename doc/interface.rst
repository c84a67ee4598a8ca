==============================================================================
Kirkjufell-PIFO interface
==============================================================================

Kirkjufell-PIFO is the push-in first-out packet scheduler of one 400G egress
port. Elements enter on the enqueue channel on the west edge. The block
advertises its two lowest-rank eligible elements on the north edge, the port's
transmit scheduler grants one of them, and the block sends the granted handle
on the descriptor output on the east edge. Configuration packets travel in-band
on the enqueue channel, and their replies return on the descriptor output.

Every signal port except the resets, the time base and the test ports is
synchronous to the rising edge of ``clk`` (1.1198 ns, 893 MHz, and 1.000 ns
in the 1 GHz grade of release 3.0, whose cycle behaviour at the ports is the
same). The time base is synchronous to ``tclk`` (3.2 ns, 312.5 MHz), which is
asynchronous to ``clk``. ``DEPTH`` is the front-array depth, 8 x ``FRONT_BANKS``, which is 32 in
the build (``FRONT_BANKS`` = 4).


------------------------------------------------------------------------------
1. Ports
------------------------------------------------------------------------------

1.1 Port list
=============

The ports are listed below by edge. The budget is the delay allowed outside
the block, counted from the mean clock arrival at the port registers.

=================  ====  =====  ======  =====  =============================
Port               Dir   Width  Clock   Edge   Budget outside
=================  ====  =====  ======  =====  =============================
``enq_valid``      in    1      clk     west   504 ps
``enq_cfg``        in    1      clk     west   504 ps
``enq_handle``     in    20     clk     west   504 ps
``enq_rank``       in    16     clk     west   504 ps
``enq_elig``       in    16     clk     west   504 ps
``enq_ready``      out   1      clk     west   504 ps
``adv_valid``      out   2      clk     north  728 ps
``adv_handle0``    out   20     clk     north  728 ps
``adv_handle1``    out   20     clk     north  728 ps
``gnt_valid``      in    1      clk     north  728 ps
``gnt_sel``        in    1      clk     north  728 ps
``desc_valid``     out   1      clk     east   448 ps
``desc_reply``     out   1      clk     east   448 ps
``desc_handle``    out   20     clk     east   448 ps
``desc_data``      out   32     clk     east   448 ps
``clk``            in    1              south  core clock
``tclk``           in    1              south  timer clock
``rst_n``          in    1      (clk)   south  asynchronous, active low
``trst_n``         in    1      (tclk)  south  asynchronous, active low
``time_gray``      in    16     tclk    south  504 ps
``test_mode``      in    1              south  static in each mode
``scan_en``        in    1      clk     south  4.0 ns in shift mode
``scan_in``        in    24     note 1  south  4.0 ns in shift mode
``scan_out``       out   24     note 1  south  4.0 ns in shift mode
=================  ====  =====  ======  =====  =============================

Note 1. Bits 0 to 22 of ``scan_in`` and ``scan_out`` belong to chains on
``clk``, and bit 23 to the chain on ``tclk``.

1.2 Electrical and timing conditions
====================================

Every port in the west, north and east groups is driven from, or captured by, a
flop placed next to its pin. Budgets apply at SS (0.63 V, 100 C) with 35 ps of
setup and 8 ps of hold uncertainty. Each input is driven by
``BUFx4_ASAP7_75t_R`` and each output drives 5 fF. The minimum input and
output delay outside the block is 0 ps. In shift mode every port has a budget
of 4.0 ns against the 10 ns shift clocks.

``rst_n`` and ``trst_n`` are sampled as data by synchronizers, so they need no
timing relation to their clocks. ``test_mode`` must stay constant
within a mode.


------------------------------------------------------------------------------
2. Enqueue channel
------------------------------------------------------------------------------

2.1 Handshake
=============

A transfer takes place at every rising edge of ``clk`` at which ``enq_valid``
and ``enq_ready`` are both high. Nothing else is a transfer. ``enq_valid`` may
rise or fall in any cycle, and the data need only be valid in a cycle with
``enq_valid`` high. ``enq_ready`` is launched from a register, and a two-entry
skid buffer inside the block absorbs the transfers that arrive while it falls,
so the sender needs no buffer of its own.

2.2 Fields
==========

A transfer with ``enq_cfg`` low is an element enqueue. Its fields are given
below.

==============  =====  ========================================================
Field           Bits   Meaning
==============  =====  ========================================================
``enq_handle``  20     packet handle, returned unchanged on ``desc_handle``
``enq_rank``    16     rank, unsigned, lower ranks leave first
``enq_elig``    16     eligible time in ticks of the time base (section 7)
==============  =====  ========================================================

A transfer with ``enq_cfg`` high is a configuration packet (section 5). It is
never queued and never counted as an element.

2.3 Capacity and back-pressure
==============================

The block holds at most ``DEPTH`` + 2,048 elements, which is 2,080 at a depth of
32. ``enq_ready`` is low in each of these cases:

* the elements queued and in flight equal the capacity;
* an accepted element waits for a free bucket cell, which can happen below the
  capacity while cells are on their way back to a free list;
* a configuration packet waits because the reply buffer is full (section 4.2);
* the core reset is asserted (section 10).

``enq_ready`` can also be low for a few cycles while the head of the ingress
waits for the insert port or the operation queue.

Transfers are handled in arrival order, so an element or packet waiting at the
head of the ingress also holds back every transfer behind it. Note that a
configuration packet is held off too while the queue is full. An element that
waits for a free cell never waits indefinitely, because the refill then runs
and frees one while the front array has room.


------------------------------------------------------------------------------
3. Advertisement and grant
------------------------------------------------------------------------------

3.1 Advertisement
=================

The advertisement is launched from flops at every edge. Slot 0 carries the
lowest-rank eligible element of the front array and slot 1 the next one.
Elements of equal rank are taken in arrival order, except that an element
can leave ahead of an older one of its rank that was not yet eligible when
the window passed it, or that was evicted ahead of it while the window
searched its bucket (section 6). Slot 0 never shows an element that departs
after the one in slot 1. While the front array holds no eligible entry, the
slots carry the first eligible elements of the buckets instead, from the
window of section 6.

A window element leaves the slots without a grant in the cases below. It is
shown again from the array, or from the window once it is read again.

* While a refill is wanted.
* In the cycle after the window's first element enters the front array.
* While the window gives its elements back, because an element that it
  passed may have become eligible, because it found an eligible element ahead
  of one of its own elements in the same bucket, or because an eligible
  element arrived in a bucket below that of its first element.

===============  =====  =====================================================
Signal           Bits   Meaning
===============  =====  =====================================================
``adv_valid``    2      bit n high when slot n holds an element
``adv_handle0``  20     handle in slot 0
``adv_handle1``  20     handle in slot 1
===============  =====  =====================================================

``adv_valid[1]`` is never high while ``adv_valid[0]`` is low. A handle output is
not specified while its valid bit is low.

3.2 Grant
=========

The transmit scheduler registers the advertisement and launches its grant from
a flop. A grant sampled at edge t (``gnt_valid`` high) therefore names slot
``gnt_sel`` of the advertisement launched at edge t-2. The block keeps the last
two advertisements, with each slot tagged by its front-array entry or its
window entry (section 6), and follows those entries through every shift of
the array and of the window.

The outcome of a grant sampled at edge t is as follows:

* If the named slot held an element that is still in the front array, that
  element is removed. The advertisement launched at edge t+1 no longer shows it,
  and its handle is launched on the descriptor output at edge t+2.
* If the named slot held an element of the window that is still there, that
  element is removed in the same way, and its handle is launched at edge t+2
  with the eligible time that the window holds.
* If the named slot was empty (its ``adv_valid`` bit low at edge t-2), or the
  element has already left because it was granted earlier, the grant is dropped
  and counted in ``DROP_COUNT``. Nothing else changes.

Because every grant is reflected one cycle after it is sampled, grants may
arrive at every edge. An element evicted at edge e is in none of the
advertisements launched at edges e-2, e-1 and e, so no grant is ever dropped
because of an eviction. For the same reason a window element leaves the window
other than by its grant only when none of those three advertisements shows
it. A grant is served even when inserts and removals have
moved its entry since the advertisement, because the tag follows the entry.

3.3 Scheduler rule and grant rate
=================================

A handle granted at edge t is still shown in the advertisements launched at
edges t-1 and t, which the scheduler's grants at edges t+1 and t+2 refer to.
The transmit scheduler must therefore never grant a handle that it granted at
either of the two preceding edges (t-1 and t-2). With this rule, a steady
advertisement sustains two grants every three cycles, which is 595 million
grants a second and exactly the required rate. A scheduler that ignores the rule
gets drops in place of grants. One that grants slot 0 at every edge, for
example, is served once every three cycles.

The block does not rely on handles being distinct, but the rule does. Queued
elements are expected to carry distinct handles.

3.4 Example
===========

The table below shows a front array holding the eligible elements A to G in rank
order, and a scheduler that follows the rule of section 3.3. The advertisement
is listed by the edge that launches it, the grant by the edge that samples it.

====  ============  =================  ===========  ============  ===============
Edge  Advertised    Grant sampled      Names        Outcome       Descriptor
====  ============  =================  ===========  ============  ===============
8     A, B
9     A, B
10    A, B          slot 0             A (edge 8)   A removed
11    B, C          slot 1             B (edge 9)   B removed
12    C, D          none, A and B
                    masked                                        A
13    C, D          slot 1             C (edge 11)  C removed     B
14    D, E          slot 1             D (edge 12)  D removed
15    E, F          none, C and D
                    masked                                        C
16    E, F          slot 1             E (edge 14)  E removed     D
17    F, G          slot 1             F (edge 15)  F removed
====  ============  =================  ===========  ============  ===============

A scheduler that grants slot 0 at edges 10, 11 and 12 gets A at edge 10. Its
grants at edges 11 and 12 name A again in the advertisements launched at edges
9 and 10, so both are dropped and ``DROP_COUNT`` rises by two.


------------------------------------------------------------------------------
4. Descriptor output
------------------------------------------------------------------------------

4.1 Granted handles
===================

The descriptor output has no back-pressure, and the receiving buffer manager
must take one descriptor at every edge. For a grant sampled at edge t that
removes an element, the descriptor is launched at edge t+2 with the fields
below.

===============  =====  ======================================================
Signal           Bits   Value for a granted handle
===============  =====  ======================================================
``desc_valid``   1      1
``desc_reply``   1      0
``desc_handle``  20     handle of the element
``desc_data``    32     rank in bits 31:16, eligible time in bits 15:0
===============  =====  ======================================================

The eligible time sent is the one held with the element at the grant. It equals
``enq_elig``, except for an element whose eligible time had passed and was
rewritten as the current time by the rules of section 7.3. A checker therefore
accepts v equal to ``enq_elig``, or a rewritten v no earlier than the time at
which the element became eligible and no later than now.

The data outputs are not specified while ``desc_valid`` is low.

4.2 Replies and merge
=====================

A configuration reply waits in a one-entry buffer and is launched in the first
cycle in which no granted handle is launched. Granted handles always go first
and are never delayed by a reply. A second configuration packet waits at the
head of the ingress, with ``enq_ready`` low, until the buffer is empty, so two
replies never compete for the output. Replies leave in the order of their
packets, and every packet gets exactly one reply.

Without contention (``enq_ready`` high, no transfer in the two cycles before the
packet, no granted handle launched meanwhile and no element ahead of it waiting
in the ingress) a reply is launched at most 8 cycles after its packet's
transfer.


------------------------------------------------------------------------------
5. Configuration
------------------------------------------------------------------------------

5.1 Packet format
=================

A configuration packet uses the enqueue fields as follows.

===================  =========================================================
Field                Meaning
===================  =========================================================
``enq_rank[15:14]``  opcode (0 read, 1 write, 2 and 3 invalid)
``enq_rank[13:8]``   must be 0, or the address is unknown
``enq_rank[7:0]``    register address
``enq_elig[15:0]``   write data, ignored by a read
``enq_handle``       tag, returned in the reply
===================  =========================================================

5.2 Reply format and status
===========================

A reply is a descriptor with the fields below.

===============  =====  ======================================================
Signal           Bits   Value for a reply
===============  =====  ======================================================
``desc_valid``   1      1
``desc_reply``   1      1
``desc_handle``  20     tag of the packet
``desc_data``    32     status in bits 31:24, value in bits 23:0
===============  =====  ======================================================

The status codes are listed below. Where a packet fails more than one check, the
first code in the table that applies is returned.

======  ================================================  ======================
Status  Meaning                                           Value field
======  ================================================  ======================
0x05    invalid opcode                                    0
0x04    unknown address                                   0
0x03    write to a read-only register                     current value
0x02    write data out of range                           current value
0x01    write refused, elements in buckets or in flight   current value
0x00    done                                              value after the access
======  ================================================  ======================

Values narrower than 24 bits are returned with zeros above them. A successful
write returns the value written.

5.3 Register map
================

The registers are listed below. Every register takes its reset value at a core
reset.

=======  =================  ======  ====  =====  ==============================
Address  Name               Access  Bits  Reset  Contents
=======  =================  ======  ====  =====  ==============================
0x00     ``BASE``           RW      16    0      lowest rank of bucket 0
0x01     ``SHIFT``          RW      3     0      ranks per bucket, log2
0x02     ``THRESHOLD``      RW      7     24     refill threshold
0x03     ``DEPTH``          RO      7     32     8 x ``FRONT_BANKS``
0x04     ``PARITY_ERRORS``  RW      8     0      failed parity checks
0x05     ``PARITY_INJECT``  RW      2     0      inverted parity on next writes
0x10     ``FRONT_COUNT``    RO      7     0      entries in the front array
0x11     ``BUCKET_COUNT``   RO      12    0      elements in buckets
0x12     ``FREE_CELLS``     RO      12    2,048  free element cells
0x20     ``ENQ_COUNT``      RO      24    0      element enqueues accepted
0x21     ``GNT_COUNT``      RO      24    0      grants served
0x22     ``DROP_COUNT``     RO      24    0      grants dropped
0x23     ``EVICT_COUNT``    RO      24    0      evictions to buckets
0x24     ``REFILL_COUNT``   RO      24    0      refills from buckets
0x25     ``APPEND_COUNT``   RO      24    0      appends to buckets
=======  =================  ======  ====  =====  ==============================

The legal values of the writable registers are these:

* ``BASE`` takes any 16-bit value.
* ``SHIFT`` takes 0 to 7. A larger value returns status 0x02.
* ``THRESHOLD`` takes 1 to ``DEPTH`` - 8, which is 1 to 24 at a depth of 32.
  Another value returns status 0x02. The reset value is 32, or ``DEPTH`` - 8
  where that is smaller, so it is 24 at a depth of 32.
* ``PARITY_ERRORS`` takes only 0, which clears it. Another value returns status
  0x02.
* ``PARITY_INJECT`` takes 0 to 3. A larger value returns status 0x02.

A write of ``BASE`` or ``SHIFT`` is applied only while no element is in a bucket
or in flight. In flight means accepted ahead of the packet and not yet in the
front array or a bucket, or taking part in an append, eviction or refill that
has not completed. Otherwise the write is refused with status 0x01 and the
register keeps its value. Every element accepted after the packet is mapped with
the new value. A write of ``THRESHOLD`` is applied at once and governs the refill
decisions from the next cycle. Lowering it below the number of entries held
causes no eviction.

5.4 Counters
============

The six event counters are 24 bits wide, wrap at 2^24 and are cleared only by a
core reset. ``APPEND_COUNT`` counts element enqueues that went to a bucket,
including inserts turned into appends at the insert stage, and does not count
evictions. ``GNT_COUNT`` counts the descriptors launched for granted handles.

A read is executed in one cycle. An event still in flight at that cycle may or
may not be counted, so the order is free. A read executed at least 128 cycles
after the last element transfer and the last grant returns exact values.
Configuration packets are not events, so they do not restart the count. These
relations then hold:

* ``FRONT_COUNT`` + ``BUCKET_COUNT`` = ``ENQ_COUNT`` - ``GNT_COUNT``, counted
  modulo 2^24 and since the last core reset, where ``BUCKET_COUNT`` includes
  the elements in the window of section 6;
* ``BUCKET_COUNT`` + ``FREE_CELLS`` = 2,048;
* ``BUCKET_COUNT`` = ``APPEND_COUNT`` + ``EVICT_COUNT`` - ``REFILL_COUNT``, where
  ``REFILL_COUNT`` counts every element that leaves the window, into the array
  or by its grant, and every other refill.


5.5 Parity
==========

Every element word in the banks and every pointer in the tables carries a parity
bit, which is checked where the word is read and used (specification, section
8.6). A failed check adds one to ``PARITY_ERRORS``. The count stops at 255 and is
cleared by a write of 0 or by a core reset. An element read with bad parity is
used as read. It is refilled, linked or swept as if its parity were good, so
traffic goes on, but its handle, rank, eligible time or next pointer may be
wrong. A nonzero count therefore means that the contents of the buckets can no
longer be trusted, and the block should be reset before more traffic is sent.

``PARITY_INJECT`` tests the check without a memory fault. While bit 0 is set,
the next new element word written to a bank (an append, a diverted insert or an
eviction) is written with its parity inverted, and the bit then clears. While
bit 1 is set, the next append or push that writes the pointer tables writes
every lane it writes with its parity inverted (the head and the tail of an
append to an empty bucket), and the bit then clears. A read returns the bits
still waiting. A write sets the register to the value written, so a write of 0
cancels a pending injection.

An injected word is counted each time it is read from its macro and checked. A
word or lane that is rewritten before it is read, or that is read through a
bypass, no longer carries the error and counts nothing. An old tail that is
linked from the append pipeline counts nothing, while one linked through a link
slot is read and checked first and counts once. A refill read that takes the
word written to its cell in the same cycle is not checked. The two sequences below give a count that a testbench can
check at the ports. Each starts with the count at 0, no element in the buckets
and the front array full, so that the elements of the sequence are appended.

* Element: write ``PARITY_INJECT`` = 1, then enqueue one element whose eligible
  time has passed into an empty bucket, and let it be refilled. The count
  becomes 1 or 2, because the aging sweep may read the word before the refill
  does.
* Pointer: write ``PARITY_INJECT`` = 2, enqueue one element into an empty
  bucket, and after at least 8 cycles a second element into the same bucket,
  then let both be refilled. The second append reads the inverted tail, and the
  refill engine may read the inverted head, so the count becomes 1 or 2.


------------------------------------------------------------------------------
6. Ordering
------------------------------------------------------------------------------

The bucket of rank r is (r - ``BASE``) >> ``SHIFT``, with r - ``BASE`` taken as a
signed 17-bit difference and the result held to 0..511. Ranks below ``BASE``
therefore map to bucket 0, and ranks beyond bucket 511 to bucket 511.

Elements are ordered by these rules:

* The front array holds its entries exactly sorted by rank, and equal ranks in
  arrival order.
* An enqueue enters the front array only while its own bucket and every lower
  bucket are empty, with nothing in flight to them. It is appended to its
  bucket instead when that does not hold, or when the array is full and its
  rank is not below the largest entry.
* A refill always takes the head of the lowest bucket that holds an element.
* Within a bucket, elements leave in arrival order, whatever their ranks.
* When the array would overflow, its largest entry that may leave is evicted
  to the head of its bucket, because it is older than every element there. An
  entry may leave only when it is the top entry of its rank and in none of the
  last three advertisements. An enqueue that would land above every such entry
  goes to its bucket instead. An element therefore never falls behind a
  younger element of its own rank.
* While the array holds entries but none that is eligible, the first two
  eligible elements of the buckets in departure order (front array first, then
  buckets from the lowest, each in arrival order) are read into a window of
  two entries. Elements that are not yet eligible are passed, whole buckets of
  them and those inside a bucket ahead of an eligible element. Passed elements
  keep their places and leave in arrival order among themselves. A window
  element leaves by its grant. When a refill is wanted again, an element read
  from the head of its bucket enters the array as a refill, and one taken from
  behind passed elements goes back to its place in its bucket. The window
  gives its elements back in the same way (to the head of the bucket, or to
  the element's place) when an element that it passed may have become
  eligible, when it finds an eligible element ahead of one of its own elements
  in the same bucket, when an element evicted while it holds an element taken
  from behind passed ones is eligible when it reaches its bucket or becomes
  eligible there, or when an eligible element arrives in a bucket below that
  of its first element. While the window holds
  an element or reads one, an enqueue of its bucket or a higher one goes to
  its bucket, and only an entry that is not yet eligible and below the ranks
  of the window's elements is evicted. While the window searches a bucket,
  only an entry that is not yet eligible is evicted, even once the window no
  longer wants an element, and none in the cycle in which it starts to read
  one.

The advertisement shows the two lowest-rank eligible entries of the front array,
or the window's while the array has none. An element can therefore leave ahead
of a lower-ranked one that is not yet eligible, or that waits in a bucket, and
ahead of an older one of its own rank that was not yet eligible when the
window passed it, or that was evicted ahead of it while the window searched
its bucket. An element that was eligible at its handshake is never
passed by a younger element of its own rank or of a higher bucket. With one
eligible entry in the array, slot 1 stays empty until that entry leaves.

The rules that place an element in the front array or a bucket, the eviction
and the refill are defined in the specification (sections 4 and 8). They are
visible at the ports only through the order above, through the counters and
through the timing of the advertisement.


------------------------------------------------------------------------------
7. Eligibility and the time base
------------------------------------------------------------------------------

7.1 Time base
=============

``time_gray`` is a 16-bit Gray count on ``tclk``, one tick per ``tclk`` cycle
(3.2 ns) and one bit changing at a time. The block captures it on ``tclk``,
passes it to ``clk`` through sixteen two-flop synchronizers and converts it to a
binary count, here called now. now follows ``time_gray`` by at most four ticks.
The count must advance by at most one between two ``clk`` samples. In silicon
the bits of one sample can differ in age by one ``clk`` period plus the spread
of the clock trees, so the ``tclk`` period must be at least 2.30 ns at 893 MHz
and 2.05 ns at 1 GHz (specification, section 11.3). In simulation the bits
have no skew, and ``tclk`` only needs to stay slower than ``clk``.

now is used only while the time is valid. The time becomes invalid at a core
reset and at a timer reset. It becomes valid again once four successive ``clk``
samples of the converted count each equal the previous one or exceed it by
exactly one. While the time is invalid, now holds its last valid value and no
element becomes eligible.

7.2 Eligibility
===============

An element is eligible when (now - eligible time) mod 2^16 is below 2^15. An
eligible time more than 2^15 ticks ahead of the time base is therefore taken as
already passed. Every front-array entry keeps an eligible bit that is set once
the entry is eligible and stays set until it leaves. An element in the front
array becomes eligible no earlier than ``time_gray`` shows its eligible time,
and no later than four ticks after that while the time is valid.

7.3 Aging
=========

An element that is eligible never loses its eligibility by waiting. Every
element stored in a bucket with an eligible time that has passed is stored with
the current time instead. This applies to enqueue appends, to inserts diverted
to a bucket and to elements evicted with their eligible bit set. A sweep visits
every element cell in use at least once every 2^14 ticks (52.4 us at 3.2 ns, and
for every ``tclk`` period down to that of ``clk``) and rewrites a passed eligible
time as the current time. A refilled element that had passed is therefore
advertised as soon as it is among the two lowest ranks, however long it waited.

The rule holds across a timer reset while the time is invalid for less than
2^14 ticks. A longer gap can make an element that had passed look ahead of the
time base again.


------------------------------------------------------------------------------
8. Latency
------------------------------------------------------------------------------

The latencies below hold without contention, meaning no other insert, bank
access or descriptor competes and the time is valid. An edge count is from the
edge that samples the transfer or grant.

=========================================  ==========  ==========  ============
Path                                       Required    Planned     Check
=========================================  ==========  ==========  ============
grant to ``desc_valid``                    3 cycles    2 cycles    exactly t+2
grant to advertisement without it          1 cycle     1 cycle     exactly t+1
enqueue to advertisement                   6 cycles    5 cycles    at most 6
configuration packet to reply              none        none        at most 8
=========================================  ==========  ==========  ============

The enqueue latency applies to an element that lands in the front array, is
eligible on arrival and is among the two lowest eligible ranks. A configuration
packet ahead of the element is contention, and the bound then counts from its
reply. A window read of a bucket (section 6) is contention for an enqueue into
a full array in the cycle in which the read is issued and while it is out,
which takes two cycles when its bank is free. No entry may leave then, so the
element goes to its bucket, the window gives way to it and reads it back, and
it is advertised 23 cycles after its handshake (run r34).


------------------------------------------------------------------------------
9. Concurrent requests
------------------------------------------------------------------------------

Requests can meet on one bucket, bank, table word, front entry or register. The
outcome of each such case is given below. Where the order is free, either order
must be accepted by a checker.

===================================================  ==============================
Case                                                 Outcome
===================================================  ==============================
enqueue and refill of one bucket in one cycle        ordered in one stage, the
                                                     append goes behind the tail
                                                     and the refill takes the head
append meeting the refill of a last element          the append becomes an append
                                                     to an empty bucket, nothing
                                                     is lost or sent twice
eviction, refill and append of one bucket            applied in that order, each
                                                     seeing the result of the one
                                                     before
appends to one bucket in successive cycles           the second links behind the
                                                     first, taking the old tail
                                                     from the pipeline
enqueue insert and refill insert in one cycle        one is inserted, the other
                                                     waits, the order is free
grant and eviction of one entry                      cannot occur (section 3.2)
grant to an entry that has shifted                   served, the tag follows the
                                                     entry
grant naming an element that has left                dropped and counted
two grants naming one element                        the first is served, the
                                                     later one dropped and counted
``BASE`` or ``SHIFT`` write during an append         refused with status 0x01, as
                                                     during an eviction or refill
enqueue next to a ``BASE`` or ``SHIFT`` write        one ahead is mapped with the
                                                     old value and makes the write
                                                     refused while in flight, one
                                                     behind uses the new value
two replies and a granted handle                     the handle goes first, the
                                                     reply waits in its buffer,
                                                     the second packet waits in
                                                     the ingress
counter event and read in one cycle                  order free (section 5.4)
parity error and ``PARITY_ERRORS`` write in one      the write wins, the error is
cycle                                                not counted
``PARITY_INJECT`` write and an element or pointer    order free, the injection
write in one cycle                                   goes to that write or to the
                                                     next one
sweep rewrite and link update of one word            both are kept, the word ends
                                                     with the new link and a
                                                     refreshed eligible time
two accesses to one bank in one cycle                one waits, the order is free
                                                     and only latency changes,
                                                     a sweep access waits at
                                                     most two cycles
insert into a full array above every entry that      the new element goes to its
may leave                                            bucket, the array is
                                                     unchanged
read of a word with a write to it in flight          the read takes the newest
                                                     value
occupancy set and clear of one bucket                the bit stays set
core reset and any request                           the reset wins (section 10)
===================================================  ==============================


------------------------------------------------------------------------------
10. Reset
------------------------------------------------------------------------------

10.1 Core reset
===============

``rst_n`` is sampled as data by two synchronizer stages on ``clk``, and a third
flop holds the internal core reset, so both its assertion and its release are
timed to ``clk``. Let ``rst_n`` fall between edges k and k+1 and rise again
between edges m and m+1. The internal reset is asserted at edge k+3 and ends at
edge m+3, and every core flop is cleared at each edge from k+4 to m+3.
``rst_n`` must be low for at least 8 ``clk`` cycles (m >= k+8) with ``clk``
running, so the internal reset lasts at least eight cycles. One cycle clears
every flop, including those behind clock gates, because each gate opens while
the reset is asserted. The rest is margin, so a pulse whose edges the first
stage samples a cycle late is still long enough.

The flop that drives ``enq_ready`` is cleared from the last synchronizer stage,
so ``enq_ready`` falls at edge k+3 together with the internal reset and is never
high in a cycle in which the internal reset is asserted. It rises at edge m+4,
one edge after the internal reset ends, and the first transfer after the reset
can be taken at edge m+5.

A core reset clears the front array, the advertisement history, the occupancy
bitmap, the list-occupancy arrays, the operation queue, the refill engine with
its ahead slots and reads in flight, the free lists (every fill mark to 0), the
registers and counters, ``PARITY_ERRORS`` and ``PARITY_INJECT``, the reply
buffer and the time-valid flag. Memory contents are kept, since the bitmap
and the fill marks make them irrelevant. Elements, packets and grants whose
processing has not completed when the internal reset is asserted are
lost, and a packet lost this way gets no reply. A descriptor is never sent in
part.

10.2 Timer reset
================

``trst_n`` is sampled as data by two synchronizer stages on ``tclk``, and the
synchronized timer reset is passed to ``clk`` through a two-flop synchronizer.
``trst_n`` must be low for at least 4 ``tclk`` cycles with ``tclk`` running. The
synchronized pulse is then at least three ``tclk`` cycles (9.6 ns) long, which
``clk`` samples at least eight times.

A timer reset alone only makes the time invalid. The capture flops of the time
base have no reset. Queued elements, eligible bits already set, the
advertisement and every other state are kept, and enqueues, grants and
descriptors go on. The time becomes invalid within 3 ``tclk`` cycles plus
3 ``clk`` cycles after ``trst_n`` falls, and valid again within 3 ``tclk``
cycles plus 10 ``clk`` cycles after it rises, provided ``time_gray`` keeps
counting.

10.3 Both resets
================

The two resets may be asserted and released in any order and overlap in any
way. The block behaves as for a core reset, and the time becomes valid only
after both have been released, within the bound of section 10.2 after the later
of the two releases.

10.4 Ports during and after reset
=================================

The behaviour of each port is given below, with edges counted as in section
10.1. A value is the one that the receiving side samples at an edge.

================  ====================  ============================  =========================
Port              During core reset     After core reset              During timer reset
================  ====================  ============================  =========================
``enq_ready``     low at edges k+4      first high at edge m+5        unchanged
                  to m+4
``enq_*``         ignored               first transfer at edge m+5    unchanged
``adv_valid``     low from edge k+5     low until an element is       no element becomes
                  at the latest         queued and the time is valid  eligible
``gnt_*``         ignored from edge     grants before the first       unchanged
                  k+4                   advertisement name empty
                                        slots and are dropped
``desc_valid``    low from edge k+5     replies and handles as        unchanged
                  at the latest         normal
``time_gray``     captured, not used    used once the time is valid   ignored until the time
                                                                      is valid again
================  ====================  ============================  =========================

A transfer or grant taken at edge k+3 or earlier is handled normally until the
internal reset clears the queue, and a descriptor launched at edge k+3 is still
sent whole. No transfer is accepted while the ingress is in reset. An element
enqueued at edge m+5 is advertised within 6 cycles of the time becoming valid,
which happens within 8 cycles of edge m+3.

In ``test_mode`` (section 11) the rule for ``enq_ready`` above is not kept,
because scan test does not use the enqueue channel.


------------------------------------------------------------------------------
11. Scan and test
------------------------------------------------------------------------------

The block has two modes, which are listed below. No other mode is timed.

==========  =============  ===========  =======================================
Mode        ``test_mode``  ``scan_en``  Clocks
==========  =============  ===========  =======================================
func        0              0            ``clk`` 1.1198 ns, ``tclk`` 3.2 ns
shift       1              1            both at 10 ns
==========  =============  ===========  =======================================

Full scan uses 24 chains, each from ``scan_in[i]`` to ``scan_out[i]`` and each at
most 300 flops long. Chains 0 to 22 hold the ``clk`` domain and chain 23 ends on
the ``tclk`` domain. From releases 1.2, 2.2 and 3.1 on, chain 23 starts with
``clk`` flops as well, so both clocks must pulse together at each shift edge, or
``tclk`` ahead of ``clk``, and ``scan_in[23]`` is sampled on ``clk``. The chains
are stitched by location after placement, and their order is handed over with
the layout. While ``scan_en`` is high every clock
gate is open. While ``test_mode`` is high the reset synchronizers are bypassed,
so ``rst_n`` and ``trst_n`` drive the internal resets directly, and they must be
held high during shift.

In functional mode ``test_mode`` and ``scan_en`` must be tied low. ``scan_out``
then carries the last flop of each chain and has no meaning.

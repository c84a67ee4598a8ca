==============================================================================
Kirkjufell-PIFO specification
==============================================================================

Kirkjufell-PIFO is the push-in first-out scheduler of one 400G egress port of
the 51.2 Tb/s switch traffic manager, which carries 128 of them. It is one flat
hardened block (``pifo``) on ASAP7, closed at 893 MHz, and at 1 GHz as the
speed grade of section 22, under the yield-approved cell list, with about 49,000 cells, eight single-port 256x64 element banks and
two 1R1W 128x64 pointer tables. It sustains one enqueue and one grant every 1.5
cycles, which is 400GbE at minimum frames.

What is seen at the ports and registers is defined in the Kirkjufell-PIFO
interface document and is not repeated here.


------------------------------------------------------------------------------
1. Design overview
------------------------------------------------------------------------------

1.1 Data flow
=============

An enqueue enters on the west edge and passes the skid buffer of
``pifo_ingress``, which decodes configuration packets, computes the bucket index
and decides whether the element goes to the front array or to a bucket.

The front array (``pifo_front``) holds the lowest-rank elements in flops,
sorted by rank, and takes one insert and one removal every cycle. When it would
overflow it evicts its largest unprotected entry to the head of that entry's
bucket. Every other element waits in one of 512 rank-ordered bucket FIFOs
(``pifo_bucket``), which are linked lists in the eight element banks, with their
heads and tails in two pointer tables. A 512-bit occupancy bitmap
(``pifo_bitmap``) shows which buckets hold an element. When the front array runs
low, the refill engine moves the head of the lowest occupied bucket into it.

``pifo_pick`` finds the two lowest-rank eligible entries every cycle and
launches them as the advertisement on the north edge. ``pifo_grant`` takes the
grant from the transmit scheduler, removes the named entry and launches its
handle on the descriptor output on the east edge, merging configuration replies
from ``pifo_config`` into free cycles. ``pifo_time`` brings the Gray-coded time
base from ``tclk`` into ``clk`` for the eligibility test.

1.2 Parameters
==============

The block has one sizing parameter, listed below with the sizes that follow
from it.

=================  =====  ===========  =====================================
Name               Built  Accepted     Meaning
=================  =====  ===========  =====================================
``FRONT_BANKS``    4      4 to 8       banks of the front array
``DEPTH``          32     32 to 64     front entries, 8 x ``FRONT_BANKS``
buckets            512                 rank-ordered FIFOs
element cells      2,048               8 banks of 256 rows
capacity           2,080               ``DEPTH`` + 2,048 elements
=================  =====  ===========  =====================================

The plan set six banks. The first synthesis chose four, because that count
comes nearest to the required 49,000 cells (section 18.11). The depth changes
only how many ranks are exactly ordered, not the throughput.


------------------------------------------------------------------------------
2. Units
------------------------------------------------------------------------------

The RTL holds one module per file. The units and their sizes as planned at six
front banks are listed below. Clock gates, synchronizers and memories stand
behind wrappers.

====================  =================================================  ============  ======
Unit                  Function                                           Storage       Cells
====================  =================================================  ============  ======
``pifo_ingress``      skid buffer, configuration decode, bucket index,   flops         2,500
                      front or bucket decision
``pifo_front``        sorted array of ``DEPTH`` entries, one insert      2,600 flops   20,000
                      and one removal a cycle, eviction
``pifo_front_bank``   one bank of eight entries (x ``FRONT_BANKS``)      in the above
``pifo_pick``         eligibility, two lowest eligible entries,          flops         5,000
                      advertisement registers and history
``pifo_grant``        grant registers, descriptor output, reply merge    flops         1,000
``pifo_window``       two bucket elements beside the array (4.5)         flops         1,800
``pifo_bitmap``       512-bit occupancy, find-first-set, set and clear   512 flops     5,000
``pifo_bucket``       operation queue, append and refill pipelines,      8 banks,      9,000
                      list occupancy, free lists, bank arbitration,      2 tables
                      read-after-write bypass, aging sweep
``pifo_config``       base, shift, threshold, counters, reply buffer     flops         3,500
``pifo_time``         ``time_gray`` capture on ``tclk``, synchronizers,  flops         500
                      Gray to binary, time-valid flag
``pifo_reset_sync``   reset synchronizer, one a domain                   2 or 3 flops
``sync_2ff``          two-flop synchronizer                              2 flops
``clock_gate``        wrapper of the kit's integrated clock gate
``sram_sp_256x64``    wrapper of ``fakeram_256x64``
``sram_1r1w_128x64``  wrapper of ``fakeregfile_128x64``
====================  =================================================  ============  ======

The planned units of release 1.0 sum to 46,500 cells, the window of release
1.2 adds about 1,800, and clock tree, hold and repair buffers add about
6,000. Section 18.11 compares these figures with the first synthesis,
in which ``pifo_bucket`` came out at about twice its planned size.


------------------------------------------------------------------------------
3. Element word and memories
------------------------------------------------------------------------------

3.1 Element word
================

An element is a handle, a rank and an eligible time. In a bank it is held in one
64-bit word with the fields below.

================  ====  =====================================================
Field             Bits  Contents
================  ====  =====================================================
handle            20    packet handle
rank              16    rank
eligible time     16    eligible time, rewritten by the aging rule
next              11    next element of the bucket, or next free cell
parity            1     even parity of the other 63 bits, checked on reads
================  ====  =====================================================

The word has no spare bit, so the eligible bit of a front entry cannot be kept
in a bucket. The aging rule of section 9 makes up for it.

3.2 Memories
============

The ten macros are listed below.

=================  ======================  =====  ==================================
Instance           Macro                   Count  Contents
=================  ======================  =====  ==================================
``u_bank[0..7]``   ``fakeram_256x64``      8      element words, one cell a row
``u_heads``        ``fakeregfile_128x64``  1      bucket head pointers
``u_tails``        ``fakeregfile_128x64``  1      bucket tail pointers
=================  ======================  =====  ==================================

Element e lives in bank e[2:0], row e[10:3]. A pointer-table word holds four
16-bit lanes, each with a pointer of 11 bits, a parity bit and 4 spare bits.
Bucket b lives in word b[8:2], lane b[1:0], and is written with the lane mask.
The banks have no write mask, so every bank write carries a whole word. Parity
is written on every element word and table lane and checked where it is read
(section 8.6).

Both macros are modelled by the project, because the kit's model of the
register file has other ports. Their Liberty views are typical only. Sign-off
derates them by 10%, which puts the banks' clock to output at 240 ps, and every
figure that rests on these views is an estimate. Their inputs need 50 ps of hold
at every corner.


------------------------------------------------------------------------------
4. Ordering rules
------------------------------------------------------------------------------

4.1 Bucket mapping
==================

The bucket of rank r is (r - base) >> shift, held to 0..511, as defined in the
interface document (section 6). A write of base or shift is applied only while
no element is in a bucket or in flight, because a new mapping would otherwise
place later ranks below queued ones.

4.2 Front or bucket decision
============================

An enqueue is appended to its bucket when that bucket or any lower one holds an
element or has an operation in flight, or when the front array is full and the
rank is not below its largest entry. Otherwise it is inserted into the front
array. The occupancy bit of a bucket is set when an append is decided, not when
it completes, so a later enqueue of the same bucket sees it at once.

The decision is repeated at the insert stage. An enqueue insert becomes an
append to its bucket when, in the insert cycle, its bucket or a lower one holds
an element or has an operation in flight, counting every eviction decided in an
earlier cycle. This closes the case in which two enqueues are decided back to
back and the first one's eviction lands in the bucket of the second. Refill
inserts are never turned back.

At the boundary between the two halves of the design this test is carried by
``low_valid`` and ``low_bucket``, the lowest bucket holding an element or with
an operation in flight. The bucket side covers every append and eviction decided
before the current cycle, and ``pifo_front`` adds its own evictions of the
previous cycles, which only it knows.

4.3 Eviction
============

An eviction happens only when the array would still hold more than ``DEPTH``
entries after that cycle's removal. An entry may be evicted when it is in none
of the current advertisement and the last two, and when it is the top entry of
its rank, meaning that no younger entry of equal rank stands above it. The
largest such entry is evicted and pushed onto the head of its bucket, because it
is older than every element there. When the top entry of a rank is protected by
an advertisement, no entry of that rank is evicted. An older entry below it
would otherwise come back from the bucket head after the protected younger one
had stayed in the array, and leave after it.

The new element takes part in the choice. When it would land above every entry
that may be evicted, or no entry may be evicted, the new element is the one that
leaves and the array is unchanged. An enqueue is then diverted to the tail of
its bucket, and a refill goes back to the head of its bucket. Note that the
threshold limit of section 10 and the rule of section 4.4 keep a refill from
ever meeting a full array.

The candidate depends on registered state only and is settled before the
grant and the insert of the cycle arrive. Each entry keeps a flop that is set
while the entry below it holds the same rank, so the search needs no rank
comparators. The candidate is masked from the pick only in a cycle that really
evicts, so an entry is never advertised in the cycle that it leaves. An element
that leaves the array with its eligible bit set is written with its eligible
time set to now.

4.4 Refill
==========

When the entries held plus the inserts in flight are fewer than ``THRESHOLD``,
the refill engine moves the head of the lowest non-empty bucket into the front
array. The engine works on one pointer-table word, which is four buckets, at a
time. It keeps the four heads of that word in registers (the active word) and
follows a list at one element a cycle, taking the next read address from the
word that returns.

Two more words are held ahead of the active one. The engine loads the heads of
the next occupied words above the highest word that it holds, which the
search of section 8.1 supplies, into two ahead slots in rank order. When the
active word has no list left, the first ahead slot becomes the active word in
the same cycle, and the slot behind it moves up.

A list known to hold one element is settled when its head read is issued, not
when the word returns. The list-occupancy array keeps a second bit for each
bucket that is set once its list has held two elements. A head read of a list
without that bit, with no append or push of that bucket in the pointer stage in
the same cycle, clears the list's occupancy at once. The engine then leaves a
word whose last list it has just read in the cycle of the read, so a run of
one-element buckets in separate words is refilled at up to one element a cycle.
An append or push that commits to the list while such a read waits for its
bank starts the list again, and the bucket then stays occupied in the bitmap
when the read returns.
The last element of a longer list is still found by its next field when it
returns, which costs one cycle at the end of that list. An append in the
pointer stage in the cycle that a read of its old tail is issued links behind
the element being read, sets the second bit, and the read is not settled early.
An append whose old tail is being read by a read issued in an earlier cycle,
returning or waiting for its bank, waits in the pointer stage until that read
has returned.

A refill read is issued even when its bank is taken in that cycle by the write
of the same cell, either the new element of an append or an old-tail link
(section 8.7). The read then takes the written word from the write registers
and skips the bank, and its parity is not checked. The engine can thus follow a
list right up to its tail while the list is being appended.
The returning word takes the new link from the pipeline (section 8.4), and a
link write still waiting for a cell that a refill has read is dropped, because
the refill has taken the link and the cell goes to the free list.

Every head that the pointer stage writes into a word held by the engine, active
or in an ahead slot, is also written into the engine's copy, and the pointer
stage takes the head of a held word from that copy. The engine writes back only
the lanes that it has changed by following a list. The occupancy bitmap bit of
a settled bucket is cleared only when the read returns, as for any refill, and
the refill counts as in flight until the element is inserted, so ``low_bucket``
and a ``BASE`` or ``SHIFT`` write see the bucket as busy until then.

A list can become occupied below the words that the engine holds, when an
append reaches a bucket between the active word and the ahead slots, or below
the active word. The engine compares the list occupancy with the words that it
holds every cycle. It then drops its ahead slots, or leaves the active word
after writing back its changed heads when no ahead slot is held, and loads again
from the lowest occupied word. No word is loaded while such a list waits, so
the engine cannot take a new ahead slot and go on reading the word that it is
leaving. The rates that it reaches are given in section
18.7. Each is above the required 0.667 refills a cycle.

The common case needs no reload. When a commit makes a list occupied in a word
below the active word, and no other list of that word is occupied, the engine
takes the list as its quick list. It does so also in the cycle in which the
last element of its quick list is read and settled, with that list left out of
the test, so two hot lists that take turns pass the quick list from one to the
other. The word of the settled read then stays masked for one more cycle. It keeps the list's bucket and its head, which
is the cell that the commit has just written. From the next cycle, whenever a
refill is wanted, it reads the quick list ahead of the active word, with the
same settle and follow rules. The engine keeps one quick list, and none while a
list below its held words is waiting.

The quick list's word counts as held, and is masked from the search of
section 8.1, only while no other list of that word is occupied. The engine
marks the quick list when a commit makes another list of its word occupied,
such as an eviction, so the mask ends in the cycle after that commit and the
word then shows as a list below the held words. It also keeps its own copy of
the list's second occupancy bit, set by any commit to the list, so neither
test selects from the 512-bit arrays on the path to the bank addresses. The word
also stays masked in the cycle after the quick list is given up, because the
word bits lag the list occupancy by a cycle.

The engine gives the quick list up when it drains, or when a list below its held
words is waiting. In the latter case it first waits for any unsettled read of
the list still in flight. When it has followed the list, it then writes the
head from its copy into ``u_heads`` and gives the list up in the cycle that the
write is issued. Until then the list stays held, and the active word is not
dropped for a reload, so a reload never takes the quick list's word while it
is held. The pointer stage takes the head
of a followed quick list from the copy, and a push to the list updates the copy
and writes ``u_heads`` itself, so the copy then needs no write-back. The
``u_heads`` write port serves, from highest priority, a commit of the pointer
stage, the active word's write-back and the quick list's write-back. A write in
flight is seen by every later read of that word through the bypass of section
8.4. The engine then reloads from the lowest occupied word as above. A hot
bucket that empties and fills again below the engine's words (section 18.14) is
thus read in the cycle after each append that refills it, when a refill is
wanted.

An accepted element never waits indefinitely for a free cell. While an append
waits because every cell is in use, and the front array holds fewer than
``DEPTH`` entries with the inserts in flight counted, the refill runs above
``THRESHOLD``, one element at a time, and frees a cell. The capacity limit
leaves room in the array for every element on its way there, so such a refill
causes no eviction. An append that waits only for a cell kept for an element
of the window (section 4.5) starts no refill. The window's first element then
moves into the array when there is room, which frees its cell.

4.5 Window
==========

A front array full of entries that are not yet eligible would otherwise hold
the port, because the refill runs only below ``THRESHOLD`` and the pick sees
only the array. ``pifo_window`` therefore keeps two entries beside the array
for the first eligible bucket elements in departure order. Each entry holds
the element word, its bucket, a valid bit and a sticky eligible bit set as in
the array. Each also keeps an above flag, set when no array entry ranks above
it, and a tie flag, set when an array entry ranks at or above it, both taken
from the array's insert comparators when its word crosses the insert bus.
Entry 1 also keeps an in-order flag, set when its rank is not below that of
entry 0. While the window holds an element, no enqueue insert of its bucket
or a higher one and no refill of the engine enters the array, so neither flag
goes stale.

The window asks for an element while it has a free entry, a bucket holds an
element, no refill is wanted, the time is valid, the array holds entries of
which none is eligible, and fewer than two elements are advertised. While the
window holds or awaits an element, the engine reads nothing else. For a
request, the engine first checks the head of the list that a refill would
read. It reads the head's word on the lowest-priority port of its bank
(section 8.4), with no change to the list. An eligible head is then read for
the window as a refill reads it, with the read tagged when it is issued, and
the returning word crosses the insert bus without an insert. The read is
issued only while the engine still chooses the list and the cell that the
check read, that is the quick list or the first open lane of the active word
with that cell as its head; otherwise the check starts again. A lane is open
when its list is occupied, its bucket is at or above the floor (below), and
no push to it is in the pointer stage. A check or walk starts only while no
read of the engine is in flight or waits for its bank and no refilled
element is on the insert bus, so the head that it reads is the list's own.
Like a refill read, a walk read takes a new element or a link that still
waits to be written, so it follows every link of its list.

A head that is not yet eligible stays in place, and the engine walks the rest
of its list the same way. The first eligible element that the walk finds
behind it is taken for the window without leaving its list. The engine marks
its cell and keeps the cell ahead of it, which may be the other marked cell,
walks skip marked cells, and the word crosses the insert bus as a window
read's does. The engine keeps two marks, so both entries can hold marked
elements. When no unmarked element of
the list is eligible, its bucket is passed. The engine keeps a floor, below
which window reads skip every bucket, and the floor moves to the bucket above
the passed one. A word that the engine leaves with passed lists moves the
floor to the word's end. Words wholly below the floor are left out of the
engine's test for lists below the words that it holds, and its search for
the next words starts above them, so a passed list never makes it reload.
Refills ignore the floor.

A marked element keeps its place in its list, so it leaves the window only
by its grant or by losing its mark, which puts it back where it was. It
never enters the array. A granted marked element is unlinked, one at a
time. Each unlink takes the mark of a granted element when it starts and
keeps it, with its marked cell and its cell ahead, until the link is written,
and the tails table as well when the element was last, so a grant of the
other marked element meanwhile waits for the next unlink. The engine first waits until no link slot
holds a link of the marked cell or of the cell ahead, and no new element is
being written into the marked cell. It then reads the marked cell again on
the walk's port, taking a waiting link as a walk read does, for its next
cell. The cell ahead takes that link through an old-tail link slot (section
8.7), which reads the word of the cell ahead and writes it back with the new
link. When the marked element was last, the cell ahead links to itself,
which ends the list, and the tails table names it one cycle later, with the
bucket taken from the element's rank. The marked cell then goes to the free
list, and a mark whose cell ahead was the unlinked cell takes that cell's
own cell ahead. From the grant until the link is written, the engine reads
nothing, no walk is made and the pointer stage commits nothing, so no one
follows the old link. When a walk finds an eligible element ahead of a
marked element of its own list, the window gives way instead of taking it
(below), so no element ahead of a mark leaves its list while the mark
stands. A grant may take entry 1 before entry 0, and either order unlinks
correctly, because a cell ahead is always a cell of the list.

The floor is set back to 0, and window reads start again from the lowest
bucket, when an element that the engine found not yet eligible becomes
eligible, when an eligible element is committed to a bucket below the floor,
when a refill is wanted, and while the time is invalid. The engine keeps the
soonest eligible time of the elements that its walks found not yet eligible
and of those committed while a floor or a walk stands. A walk stops without
passing its bucket at a push to its bucket while it checks the head, at an
eligible commit to its bucket or a lower one, and when the floor is set back.
A walk that starts within a cycle of an eligible commit, in a cycle that
sets the floor back, or while the engine reloads is void, because the
engine's choice may not yet show the change. A head found eligible is read at
the next chance, unless a push or a newly occupied list may have changed the
engine's choice, in which case the check starts again.

With no eligible array entry, entry 0 takes slot 0 when it is eligible, and
entry 1 takes slot 1 when both are eligible and entry 1 is in order. When the
pick finds one eligible array entry, entry 0 takes slot 1 only when it is
eligible and above every array entry. The window shows nothing while a refill
is wanted, in the cycle after its head moves into the array, while the moved
head is on the insert bus and not yet seen by the pick, and while it gives
way. Each slot of the last two advertisements is tagged with its window entry
as with a front entry, and the tags follow the entries when entry 1 moves up.
A grant of a window slot removes that entry, entry 1 moves up, and the
descriptor leaves two edges later with the stored eligible time, from
registers of its own, so that an eviction can take the removal path in the
same cycle. An unmarked entry 0 enters the array as a refill insert when a
refill is wanted, or when an append waits only for a cell kept for a window
element (section 4.4), once none of the last three advertisements shows it,
at most one every two cycles, only when the array has room after the insert
on the bus, with the current time and with its eligible bit kept if it is
eligible. A marked entry 0 loses its mark and leaves the window at that point
instead.

The window gives way when the floor is set back while it holds an element,
because an element that it passed became eligible or an eligible element was
committed below the floor, when an element that a walk found not yet eligible
becomes eligible while the window holds a marked element, when an eligible
element is pushed onto the head of a bucket while a mark stands, because an
entry evicted while it was not yet eligible can land there ahead of a marked
element of its rank, when a walk finds an eligible element ahead of a marked
element of its list, and when an eligible element is committed to a bucket
below that of entry 0. No other cause makes it give way. It hides its entries,
once none of the last three advertisements shows them. Each marked entry loses
its mark, and each unmarked one is returned to the head of its bucket, entry 1
first, with the current time if it is eligible. A return takes the cell kept
for its element and enters an empty operation queue while the ingress holds
every enqueue, so that no append waiting for a cell stands ahead of it, and no
window read is made until the returns are committed. A refill or a wait for a
kept cell moves an unmarked entry 0 into the array instead while it gives way.

While the window is in use, from the request of a read until the window is
empty, and while a walk goes on even when the window no longer wants an
element, only an array entry that is not yet eligible may be evicted, because
the window's elements may pass only such an entry. None is evicted in the
cycle in which a window read is issued, while the read is out, or while the
window holds an element with its tie flag set, because an array entry may then
share that element's bucket and would fall behind it. In those cycles an
enqueue insert into a full array goes to its bucket, as one that would land
above every entry that may leave does. The engine decides the issue of a
window read from flops alone, and that guard joins the insert's decision at
its end, so the eviction candidate still depends on registered state only. An
append waits until no enqueue insert can still come back as a divert. While
the window holds an element or a read for it is out, an enqueue insert of that
element's bucket or a higher one goes to its bucket, a ``BASE`` or ``SHIFT``
write is refused as busy, and a bucket commit takes a cell only while a free
cell remains for each unmarked window element, so the capacity stays 2,080. A
marked element keeps its own cell. The window's elements count in
``BUCKET_COUNT``, and the cells of its unmarked ones do not count in
``FREE_CELLS``. ``REFILL_COUNT`` counts an element when it enters the array or
is granted from the window.

Nothing changes while every queued element is eligible.

4.6 Resulting order
===================

Ranks are exactly ordered inside the front array, and equal ranks there keep
their arrival order. Elsewhere they are ordered by bucket, and within a bucket by
arrival. The window takes the first eligible bucket elements in that order,
passing the elements that are not yet eligible, which keep their places and
leave in arrival order among themselves. Appends, evictions and refills of
one bucket pass one ordering stage,
where they take effect in the order eviction, refill, append, each seeing the
result of the one before. An append that meets the refill of a bucket's last
element therefore becomes an append to an empty bucket, and a refill that meets
an eviction takes the evicted element.


------------------------------------------------------------------------------
5. Front array
------------------------------------------------------------------------------

The front array is ``FRONT_BANKS`` banks of eight entries, sorted from bank 0
(lowest ranks) upwards. An insert is broadcast to every entry. Each entry
compares its rank with the new one, and the entries above the insert point shift
up by one. Equal ranks insert above the existing ones. A removal takes the named
entry out in the same cycle, and the entries above it shift down. An insert and a
removal in one cycle are both applied.

Each entry keeps a sticky eligible bit, set while the time is valid and
(now - eligible time) mod 2^16 is below 2^15. The bit for a new entry is
computed before it is inserted.

The array reports ``count`` (entries held after the cycle), ``full`` and
``max_rank`` to the bucket side, and hands evictions over on ``evict_valid`` and
``evict_elem``. The bucket side computes the bucket of an evicted element from
the current base and shift.

The insert and the removal with their shift enables are the widest fanouts of
the design, and with the smallest drives and four-input gates gone they set the
critical paths together with the pick.


------------------------------------------------------------------------------
6. Pick and advertisement
------------------------------------------------------------------------------

Each bank finds its own two lowest eligible entries, which are its first two
eligible entries in position order. A merge over the banks takes the first two
of these in bank order and loads the advertisement registers. The window's
entries fill the slots that the array leaves free (section 4.5), through one
multiplexer behind the merge. The pick after a
removal is fixed to one cycle, so the advertisement launched at edge t+1 reflects
the grant sampled at edge t. It is the longest path of the design and is built
for LVT from the start.

The block keeps the advertisements launched at the last two edges. Each slot is
tagged with its front entry, and the tags follow their entries through every
insert and removal shift. A grant sampled at edge t resolves against the
advertisement launched at edge t-2 through these tags.


------------------------------------------------------------------------------
7. Grant and descriptor path
------------------------------------------------------------------------------

``pifo_grant`` holds the grant port flops. A grant that resolves to a present
entry of the array or the window removes it, and its handle, rank and eligible time are launched on the
descriptor output two edges after the grant is sampled. A grant that names an
empty slot or a departed element pulses the drop counter. A configuration reply
comes from ``pifo_config`` on ``reply_valid``, ``reply_tag`` and
``reply_data`` and is taken (``reply_taken``) in the first cycle without a
granted handle.


------------------------------------------------------------------------------
8. Buckets
------------------------------------------------------------------------------

8.1 Occupancy
=============

Three arrays of 512 flops track the buckets. The occupancy bitmap
(``pifo_bitmap``) has a bucket's bit set when an append or eviction to the
bucket is decided, and cleared when its last element is refilled with no
operation for it pending. It feeds the front or bucket decision through
``low_bucket``, from a two-stage find-first-set of the lowest occupied word
with the sets of the last three cycles merged in.

The list-occupancy array in ``pifo_bucket`` has a bucket's bit set only while
its list holds a committed element, so the bucket has a head. Its second array
has a bucket's bit set by a commit to a list that already holds an element, and
cleared with the list's occupancy. A bucket whose first bit is set and second
bit is clear holds exactly one element.

``pifo_bitmap`` registers the list occupancy as 128 word bits, one cycle late.
From these it finds the two lowest words above the highest word that the refill
engine holds, in one further stage, so the two words reach the engine two cycles
after the list occupancy and one cycle after the engine's highest word. The
engine takes the first of them that lies above its current highest word, so it
can load one word a cycle. Only committed lists are searched, so the engine
passes over a bucket whose append still waits in the operation queue, which may
be waiting for the very cells that a refill frees. The same 128 word bits, with
the words that the engine holds, the word that it left in the last cycle and
the quick list's word masked out as section 4.4 gives, show a list that has
become occupied below the engine's highest word.

8.2 Pointer tables
==================

``u_heads`` and ``u_tails`` hold the head and tail of every bucket. An append
reads the tail, or takes it from its own pipeline registers, and writes the new
tail. An append to an empty bucket writes head and tail, and an eviction writes
the new head. The refill engine reads the four heads of a word at once and
writes the word back when it leaves it with a head changed. The last element of
a list has its next field pointing to itself, so the refill finds the end of a
list in the element word and never reads a tail. A pointer of a bucket whose
occupancy bit is clear is never used, so the tables need no initialization.

8.3 Free lists and fill marks
=============================

Each bank keeps its own free list, linked through the next field, and a fill
mark. Rows at or above the fill mark have never been used. A cell is allocated
from the free list when it holds one and from the fill mark otherwise. A refilled
cell is pushed onto its bank's free list. A reset sets every fill mark to 0 and
empties every free list, so no initialization pass is needed.

8.4 Bank accesses and bypass
============================

The accesses of each operation are listed below.

=============  =======================================================  =======
Operation      Accesses                                                 Most
=============  =======================================================  =======
append         allocate a cell (one read for a free-list pop), write    4
               the new word, read the old tail word, rewrite it with
               the new link
refill         read the head word, write it onto the free list          2
eviction       allocate a cell, write the new word                      2
sweep visit    read a word, rewrite its eligible time                   2
=============  =======================================================  =======

Because the banks have no write mask, an append that links a new element behind
an old tail rewrites the whole of the old tail's word. It reads that word, or
takes it from its own pipeline registers when the old tail was appended shortly
before. Under the hot-spot workload one hot-bucket append often follows another,
so this bypass is frequent. An eviction pushes onto the head and writes only the
new word. Every read of a table or bank that can meet a write to the same word in
flight takes the newest value.

The priority on each bank is, from highest: new element, free-list link, sweep
claim, old-tail link, refill read, old-tail read, free-list fetch, and then the
window's walk read (section 4.5) or, with no walk on that bank, the sweep read.
A walk read takes the bank's default address, which is chosen from flops, so
it adds nothing to the path from the returning word to the bank addresses.
A refill read of the cell that the new element or an old-tail link writes in the
same cycle takes the written word (section 4.4).

8.5 Operation queue
===================

Appends from the ingress, and diverted inserts and evictions from the front
array, wait in an eight-entry operation queue and are applied in order by the
pointer stage, which reads the pointer tables for the bucket at the queue head.
The ingress sends no append and no insert while more than three entries are
queued. Four entries are kept free because every insert already sent to the
front array can return one divert or eviction, and those cannot wait. No refill
starts while an eviction is on its way to a list head, because the evicted
element is older than every element of its list. An element that the window
returns (section 4.5) is pushed like an eviction, with the cell kept for it,
and counts neither as an append nor as a new element of ``BUCKET_COUNT``.

8.6 Parity
==========

Every element word and table lane is written with even parity over its other
bits. The check is made where a read returns data from a macro and the data is
used, and not where a bypass supplies a newer value. The reads that are checked
are listed below.

=======================  ==================================================
Read                     Checked
=======================  ==================================================
refill                   the element word of the head read
old-tail link            the element word of the old tail, or of the cell
                         ahead of an unlinked window element (section 4.5)
sweep                    the element word of the cell visited
head-table load          each lane of the loaded word whose list is occupied
head-table push read     the head lane of a push onto an occupied list
tail-table read          the tail lane of an append to an occupied list
=======================  ==================================================

The window's head checks and walk reads, and the read of a marked cell
before its unlink, are not checked, so an injected error is counted when a
refill, an old-tail link or the sweep reads the word. Lanes of empty buckets
hold stale data, so they are never checked. Each failed
check adds one to ``PARITY_ERRORS``, which saturates at 255, so several failed
checks in one cycle add several. The data is used as read, because the block
has no way to correct it. The interface document (section 5.5) gives the
register and the error injection that tests the check.

The engine writes a head back only into a lane whose list it has followed
(section 4.4), so an injected error in the head lane of a list that it has not
read stays in ``u_heads`` until the word is loaded. The quick list is no
exception. In the run ``+test=parity`` the front array is full, so no refill is
wanted, and one element in bucket 400 keeps the engine on word 100. A write of
``PARITY_INJECT`` = 2 and an enqueue of rank 200 then make a quick list in word
50 with both its lanes inverted. An enqueue of rank 240, 32 cycles later, makes
a list below the held words. The engine gives the quick list up without a
write, loads word 50 from the table and counts the head lane, so
``PARITY_ERRORS`` reads exactly 1 before and after the drain. The tail lane is
never read.


8.7 Old-tail links
==================

An append whose old tail is neither in the append pipeline nor one of the last
two new elements takes one of two link slots. The slot holds the new link and
the old tail's cell, reads the old tail's word, and writes the word back with
the new link in the cycle that the read returns, from the returning data. When
a write of higher priority takes the bank in that cycle (section 8.4), the slot
keeps the returned element in its element register, which a slot linked from
the append pipeline already uses, and writes it in a later cycle. The slot is
free again in the cycle that its link is written and can take the next append
in that cycle. A link therefore holds a slot for at least two cycles, a
read and a write, and two slots sustain one such append a cycle, where the
design of release 1.0 held a slot from the read to a separate write-back, about
four cycles, and accepted these appends at one every 2.083 cycles (run r12). A
refill that reads the old tail while its link is waiting takes the new link, and
a link still waiting for a cell that a refill has read is dropped (section 4.4).


------------------------------------------------------------------------------
9. Aging
------------------------------------------------------------------------------

Only front entries keep an eligible bit, and an element that waits more than
2^15 ticks (105 us) in a bucket would otherwise look not yet eligible until the
time wraps, idling the port with a full backlog. Every eligible time that has
passed is therefore kept well under 2^15 ticks old by these rules:

* An element appended to a bucket, by an enqueue append or a diverted insert,
  is stored with the current time when its eligible time has already passed.
  An element that leaves the front array for a bucket with its eligible bit
  set is stored with the current time too.
* A link write, which rewrites the word of an old tail, refreshes a passed
  eligible time in the same way.
* A sweep in ``pifo_bucket`` reads every cell in use in turn and writes a
  passed eligible time back as the current time. Every cell in use is visited
  at least once every 2^14 ticks, for every ``tclk`` period down to the ``clk``
  period.

A sweep visit is a read-modify-write. Any other write to the cell after the
read cancels the write-back and the cell is read again, so a link update that
meets the visit is never lost. A visit that meets a link write on its cell is
complete, because the link write carries a refreshed time. The sweep reads in
spare bank cycles, but it claims its bank for a read that has waited two cycles
and for its write. Cell allocation skips a bank with a sweep access under way,
so a claim wins within two cycles and a visit ends within seven. Section 18.8
derives the time of one pass.

No element therefore loses eligibility by waiting. The eligible time sent with
a granted handle can differ from the one enqueued, as the interface document
allows (section 4.1). The bound of 2^14 ticks leaves half the eligibility window
as margin.


------------------------------------------------------------------------------
10. Pipelines and latency
------------------------------------------------------------------------------

The planned stages are listed below. The RTL may move work between stages as
long as the latencies of the interface document (section 8) hold.

* Enqueue, from the transfer at edge e: skid buffer and port registers (e),
  bucket index (e+1), front or bucket decision (e+2), insert-stage recheck and
  rank compare (e+3), entries written (e+4), advertisement launched (e+5).
* Grant, from the grant sampled at edge t: slot resolved, entry removed and pick
  made (t+1), descriptor launched (t+2).
* Append: ordering stage, tail read or bypass and cell allocation, new word
  written, old tail rewritten.
* Refill: decision, head from the engine's word registers or from the word
  that returns, bank read (240 ps clock to output, an estimate), insert. A
  refill has priority at the insert port, and an enqueue insert waits. The
  search for the next occupied words and the head loads of the two ahead slots
  run ahead of it.

The refill pipeline leaves at most 8 inserts in flight, and a decided refill
reaches the insert port within 8 cycles, in which at most 8 other inserts can
land through the single insert port. The refill test keeps the entries held plus
the refills in flight below ``THRESHOLD``. Capping ``THRESHOLD`` at ``DEPTH`` - 8
therefore keeps the array at or below ``DEPTH`` until those refills have landed,
so a refill already decided never causes an eviction.


------------------------------------------------------------------------------
11. Clocks, resets and crossings
------------------------------------------------------------------------------

11.1 Clocks
===========

The clocks are listed below.

========  =========  ================  ============================================
Clock     Period     Shift mode        Use
========  =========  ================  ============================================
``clk``   1.1198 ns  10 ns             every unit, rising edge only
``tclk``  3.2 ns     10 ns             capture of ``time_gray``, timer reset
========  =========  ================  ============================================

``tclk`` is asynchronous to ``clk``. Clock uncertainty is 35 ps for setup and
8 ps for hold in both modes. Timing is signed off at SS (0.63 V, 100 C) and FF
with 5% OCV, and at TT for power.

11.2 Resets
===========

Every flop except those of the reset synchronizers has a synchronous reset,
because the kit's scan flops have no reset pin. ``pifo_reset_sync`` samples its
reset pin as data in two plain flops without an asynchronous clear, so both
assertion and release are timed on the clock. Every flop therefore sees an
assertion at the same edge, and a descriptor is never loaded in part.

On ``clk`` a third flop after the two stages holds the internal core reset,
which asserts three edges after ``rst_n`` falls and ends three edges after it
rises. The flop that drives ``enq_ready`` is cleared from the last synchronizer
stage, so it falls at the edge where the internal reset asserts, and
``enq_ready`` is never high in a cycle in which the internal reset is asserted.
The timer reset is synchronized on ``tclk`` by the two stages alone, because it
leaves its domain only through ``sync_2ff`` into ``clk``. The interface
document (section 10) gives the edges, the minimum lengths and what each reset
clears.

In ``test_mode`` a mux bypasses each synchronizer, so the pins drive the
internal resets directly. The rule for ``enq_ready`` is then not kept, because
scan test does not use the enqueue channel.

The time-valid flag in ``pifo_time`` is cleared by a core reset or by the
synchronized timer reset.

11.3 Crossings
==============

The crossings are listed below. Each is bounded by a maximum delay of one
``clk`` period (1.1198 ns, and 1.000 ns in the grade of section 22), with the
hold check removed.

==========================  ==================================  ====================
Crossing                    Scheme                              Bound
==========================  ==================================  ====================
``time_gray`` to ``clk``    16 ``sync_2ff`` after capture       one ``clk`` period
                            flops on ``tclk``
timer reset to ``clk``      ``sync_2ff``                        one ``clk`` period
``rst_n`` to ``clk``        ``pifo_reset_sync``                 one ``clk`` period
``trst_n`` to ``tclk``      ``pifo_reset_sync``                 one ``clk`` period
chain 23, ``clk`` to        scan input of the first ``tclk``    one ``clk`` period
``tclk`` (1.2 and later)    flop, data in shift mode only
==========================  ==================================  ====================

The time base crosses safely while every sample is one of two successive counts,
because a Gray count changes one bit at a time. The bound has no minimum and
ignores the clock latency, so the bits of one sample can differ in age by one
``clk`` period plus the spread of the ``clk`` tree at the first stages and of the
``tclk`` tree at the capture flops. A sample is one of two successive counts
while that skew is below the ``tclk`` period, and the count advances by at most
one between two samples while the ``tclk`` period exceeds the ``clk`` period
plus the skew. The shortest ``tclk`` period in silicon is therefore twice the
``clk`` period plus both spreads. The table below takes each spread as the
whole range of the tree's insertion delay at SS in the timing models, which
bounds that of the synchronizer and capture flops.

=========  ==========  ===========  ============  ================  ==========
Grade      ``clk``     ``clk``      ``tclk``      Shortest          Run
           period      spread       spread        ``tclk`` period
=========  ==========  ===========  ============  ================  ==========
893 MHz    1.1198 ns   54.9 ps      4.3 ps        2.30 ns           r33, 1.4
893 MHz    1.1198 ns   42.7 ps      4.2 ps        2.29 ns           r33, 2.4
1 GHz      1.000 ns    46.8 ps      5.7 ps        2.05 ns           r33, 3.3
=========  ==========  ===========  ============  ================  ==========

The rated 3.2 ns leaves 0.90 ns of margin at 893 MHz and 1.15 ns at 1 GHz. A
``tclk`` just slower than ``clk`` works only in simulation, where the bits have
no skew. Sections 9 and 18.8 give the sweep's figures down to that case. The
capture flops have no reset. The time-valid flag is set again once four
successive samples each equal the previous one or exceed it by exactly one. While it is clear, now holds its last value and no
eligible bit is set.


------------------------------------------------------------------------------
12. Clock gating
------------------------------------------------------------------------------

Integrated clock gates (``clock_gate``, the kit's smallest allowed ICG cell)
cover each front bank, each 64-bit group of the bitmap, the counters and the
configuration registers. Each gate's enable includes the synchronous reset, so a
reset clears gated registers too. The test enable is high whenever ``scan_en`` is
high, so every gate is open in shift mode.


------------------------------------------------------------------------------
13. Modes and scan
------------------------------------------------------------------------------

The two timed modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (both 1, both clocks at 10 ns). Full scan uses 24 chains, each at
most 300 flops. Chain 23 ends on the ``tclk`` domain and chains 0 to 22 hold
the ``clk`` domain. Where the ``clk`` flops outgrow 23 chains of 300, as in
releases 1.2 and later (section 18.9), the chains are evened out over all 24
and the ``clk`` flops nearest the south edge lead chain 23. Its input is then
timed on ``clk`` and its output on ``tclk``. Its step from the last ``clk`` flop
into the first ``tclk`` flop keeps its hold because the ``clk`` tree is the
later one. That step carries data in shift mode alone, and the functional
constraints of these releases bound it like the crossings of section 11.3. The scan ports stand in the RTL, with ``scan_out`` tied low there. The
flops are swapped for scan flops after the floorplan, and the chains are stitched
by location after global placement. A chain never ends on the first stage of a
synchronizer, so ``scan_out`` is never driven from a possibly metastable flop.


------------------------------------------------------------------------------
14. Approved cell list
------------------------------------------------------------------------------

The approved list is cut from the kit's Liberty at build time. It removes the
cells below and leaves the kit otherwise unchanged:

* one-third-drive cells (xp33) in every Vt;
* NAND4 and NOR4;
* every AND-OR-invert and OR-AND-invert cell with more than four inputs;
* every flop, latch, clock gate and clock buffer in SLVT.

SLVT is at most 32% of the standard-cell instances other than fill, tap and
decap. Synthesis maps to RVT and LVT only, and only timing repair may use SLVT.
Clock buffers and gates are RVT or LVT.

The requirements bar four-input NAND and NOR and say nothing of five-input
ones, so the list is cut as written and keeps ``NAND5xp2`` and ``NOR5xp2`` in
every Vt. Synthesis and repair use them. The final netlist of release 1.0
holds 210 of them (63 in SLVT, run r10) and that of release 1.1.1 holds 240
(65 in SLVT, run r19). Whether they should be barred as well is for the owner
of the list to decide.


------------------------------------------------------------------------------
15. Floorplan
------------------------------------------------------------------------------

15.1 Outline
============

The die is a rectangle 1.6 times as wide as tall, at 52% starting utilization
with the macros counted. The core area is

    core area = (synthesized cell area + 6,179 um2 of macros) / 0.52

and the outline is fixed at RTL freeze. Section 18.2 derives the first estimate
of 190 x 119 um. The core is inset in the die by the margin that the floorplan
script sets, which is small against these sizes.

15.2 Macros
===========

The eight banks stand in one row on the south edge, flush with the core, as
four pairs. Within a pair the left bank is mirrored about its vertical axis
(MY), so the pins of both banks, which lie on one edge of the macro, face a
channel between them. The backs of neighbouring pairs abut, except for a gap
between the second and third pair. The channel width is derived from the
outline and is at least 8 um, and the floorplan script fails when the row does
not fit. The gap is at least 14 um and carries the south pins, the clock entry,
the timer domain and the reset synchronizers.

``u_tails`` stands on the west edge above the bank row, near the enqueue path,
and is mirrored so that its pins face the core. ``u_heads`` stands on the east
edge above the bank row, unmirrored, with its pins facing the core. The macros
obstruct M1 to M4 only, so M5 to M7 route over them. The rows in a channel are
shorter than 14 um, so they get tap cells of their own.

The placement of each macro is listed below, from west to east.

============================  ===========  ======================================
Macro                         Orientation  Place
============================  ===========  ======================================
``u_bank[0]``                 MY           pair 1, left, at the west core edge
``u_bank[1]``                 R0           pair 1, right
``u_bank[2]``                 MY           pair 2, left
``u_bank[3]``                 R0           pair 2, right, then the 14 um gap
``u_bank[4]``                 MY           pair 3, left
``u_bank[5]``                 R0           pair 3, right
``u_bank[6]``                 MY           pair 4, left
``u_bank[7]``                 R0           pair 4, right, at the east core edge
``u_tails``                   MY           west edge, above the bank row
``u_heads``                   R0           east edge, above the bank row
============================  ===========  ======================================

15.3 Logic and pins
===================

Above the macros the logic follows the data flow. The regions are listed below.

==========================================  ======================================
Logic                                       Region
==========================================  ======================================
``pifo_ingress``                            west, beside ``u_tails``
``pifo_bitmap``, ``pifo_bucket``            over the bank row and in the channels
``pifo_front`` banks 5 to 1                 centre
``pifo_front`` bank 0, ``pifo_pick``,       north edge
``pifo_grant``
``pifo_config``, descriptor registers       east, beside ``u_heads``
``pifo_time``, reset synchronizers          in the gap of the bank row
==========================================  ======================================

The enqueue pins stand on the west edge above ``u_tails`` and the descriptor pins
on the east edge above ``u_heads``. The advertisement and grant pins stand on the
north edge over ``pifo_pick`` and ``pifo_grant``, because the grant leaves only
357 ps inside the block. The clocks, resets, time base and scan ports stand on the
south edge in the gap.


------------------------------------------------------------------------------
16. Power grid
------------------------------------------------------------------------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid is listed below
by layer, with the widths and pitches of the power-grid script.

=====  ==========  ========  ========  =========================================
Layer  Direction   Width     Pitch     Use
=====  ==========  ========  ========  =========================================
M1     along rows  0.018 um  row       followpin rails
M2     along rows  0.018 um  row       followpin rails
M5     vertical    0.120 um  5.4 um    straps, at 2.16 um pitch over the macros
M6     horizontal  0.288 um  5.4 um    straps
M7     vertical    0.544 um  12 um     straps under the M9 straps
M8     horizontal  1.6 um    6 um      straps
M9     vertical    1.6 um    12 um     straps, supply pins (VDD, VSS)
=====  ==========  ========  ========  =========================================

M6 and M8 both run horizontally. Without the M7 straps the M8 grid met the
lower grid only where straps of the two layers happened to cross, so M7 straps
are placed under every M9 strap to join them. The macros take power on M4 and
reach the grid through the M5 straps over them. With the core pitch of M5 the
two pointer tables showed the largest drop of the block, so the M5 straps over
the macros are placed at 2.16 um.

The static drop is at most 3% per rail, with 2.5 mW for each element bank and
1.5 mW for each table. Section 18.10 gives the budget.


------------------------------------------------------------------------------
17. Clock tree
------------------------------------------------------------------------------

``clk`` enters at the south centre in the gap of the bank row and is balanced to
about 6,000 flops and the twelve macro clock pins (one on each bank, two on each
table). The macro clock pins are balanced on the register tree, not on a tree of
their own, to keep the hold repair at the macro inputs small. The port registers
sit at their edges, and their clock arrival is kept near the mean, because the
port budgets count from the mean arrival. ``tclk`` has a small tree of its own
in the gap. Clock buffers and gates are RVT or LVT.

The release run r10 measured a mean insertion delay of 205 ps on ``clk`` and
39 ps on ``tclk`` at the slow corner, 36.5 ps of clock skew and 28.0 ps of
clock-pin slew at the typical corner (run r04, on the RTL before the refill
change: 197 ps, 36 ps, 17.6 ps and 25.3 ps).


------------------------------------------------------------------------------
18. Sizes and margins
------------------------------------------------------------------------------

The figures below are derived from the plan, except those given with the run
that measured them. A figure that a later run will measure is marked with that
run.

18.1 Bank row width
===================

The bank row spans the core width W. Eight banks of 16.72 um, four channels of
width c and one gap of 14 um give

    W = 8 x 16.72 + 4c + 14 = 147.76 + 4c

so c = (W - 147.76) / 4. The minimum channel of 8 um sets the narrowest core at
179.76 um. The first estimate of W = 190 um gives c = 10.56 um. A core narrower
than 179.76 um fails the floorplan script.

The channel carries the hold buffers of the banks' inputs. A pair has 148 signal
inputs, and at five hold buffers an input (``HB1xp67``, 0.058 um2) they take
43 um2 of the 336 um2 of an 8 um channel beside a 42 um bank. The count of five
rests on the typical-only view and is an estimate.

18.2 Core area and outline
==========================

With the macros at 8 x 16.72 x 42 + 2 x 8.36 x 33.6 = 6,179 um2, the core of
height H = W / 1.6 follows from

    W x H = (A + 6,179) / 0.52

for a synthesized cell area A. The first estimate of 190 x 119 um
(22,610 um2) corresponds to A = 5,578 um2, or 0.12 um2 a cell over the 46,500
planned logic cells. The bank row fits while W >= 179.76 um, which is a core of
20,196 um2 and A >= 4,322 um2. The measured A is recorded in the run table at
every synthesis, and the outline is set from it at RTL freeze.

The outline was frozen at 192.24 x 120.15 um from the netlist of commit
5af9a11, at 51.9% of the core. The refill change of section 4.4 came after the
freeze and kept the outline, so the final RTL starts at 53.9% of the same core
(floorplan check of run r10) and is placed at 58.5%.

The macros take 27% of the estimated core. The bank row is 42 um tall and the
tables stand above it to 75.6 um, which leaves 43 um of the west and east edges
above the tables.

18.3 Pins per edge
==================

The signal pins per edge are listed below.

======  ====  =========  =====================================================
Edge    Pins  Span       Pitch
======  ====  =========  =====================================================
west    55    43 um      0.79 um, above ``u_tails``
north   44    190 um     grouped over ``pifo_pick`` and ``pifo_grant``
east    54    43 um      0.80 um, above ``u_heads``
south   70    14 um      0.20 um in the gap, four M5 tracks of 0.048 um
======  ====  =========  =====================================================

18.4 Port budgets inside the block
==================================

The time left inside the block is the period less the budget outside and the
setup uncertainty, at SS. It includes the port flop's clock to output or setup.

======================  ==========  =======  ===========  ========
Ports                   Period      Outside  Uncertainty  Inside
======================  ==========  =======  ===========  ========
grant, advertisement    1,119.8 ps  728 ps   35 ps        357 ps
enqueue, ready          1,119.8 ps  504 ps   35 ps        581 ps
descriptor              1,119.8 ps  448 ps   35 ps        637 ps
time base               3,200 ps    504 ps   35 ps        2,661 ps
======================  ==========  =======  ===========  ========

18.5 Insert port load
=====================

With a backlog, every grant removes one entry, and the front array is refilled
to keep its count. Over time every insert is either an enqueue that lands in the
array or a refill, and with the threshold below the depth an enqueue into the
array and the refill that replaces a granted element seldom both occur for one
packet. The load is therefore close to the grant rate of 1 / 1.5 = 0.67 inserts a
cycle, against one insert a cycle, which leaves a third of the port for bursts
and evictions.

18.6 Grant rate
===============

A handle granted at edge t is still shown in the advertisements launched at t-1
and t. With the scheduler rule of the interface document (section 3.3) a steady
advertisement then gives two grants every three cycles, or 595 million a second
at 893 MHz. This is exactly the required rate, with no margin, so a refill that
falls behind or a dropped grant shows directly in the grant interval of
``+test=workload``. The rule limits only repeated handles, so an advertisement
that changes between grants allows more. That run measured one grant every
1.34 cycles under the hot-spot workload (1.3375, run r10).

18.7 Bank and table accesses
============================

At one enqueue and one grant every 1.5 cycles, the worst case is an append and a
refill every 1.5 cycles. With the accesses of section 8.4 that is 6 per
1.5 cycles, or 4.0 a cycle, plus under 0.2 for the sweep, against 8 single-port
banks. With the old-tail bypass that is frequent under the hot-spot workload, it
falls to about 3.4 a cycle. The banks are thus about half used, and the margin
absorbs two requests meeting on one bank.

The pointer tables have one read and one write port each. ``u_heads`` takes a
read for each eviction and for each word that the refill engine loads.
``u_tails`` takes a read for each append that is not bypassed. The refill reads
no tail, because the last element of a list points to itself.

The refill rates below are measured by the bucket unit's own bench
(``make refill-rates``), which keeps the refill wanted in every cycle and
divides the refills of each case by the cycles from its first refill to its
last. One grant every 1.5 cycles needs 0.667 refills a cycle. The first column
of figures is the engine of run r04, with one ahead word and the drain found
only when the word returns, and the second is the engine of section 4.4, both
from the same bench (run r08). The figures first given for r04 (0.997, 0.942,
0.767 and 0.285) came from an earlier bench with fixed windows.

=====================================================  =========  =========
Case                                                   r04        Now
=====================================================  =========  =========
one long bucket                                        1.000      1.000
one long bucket, sweep at its bank priority            0.917      0.917
every bucket holding one element (second review, S4)   0.801      1.000
one-element buckets in separate table words, appends   0.279      0.977
to other buckets
=====================================================  =========  =========

In the last case every refill ends a table word. With one ahead word, each
switch of word cost about 3.5 cycles, because the search supplied only the two
lowest occupied words and had to catch up after each one drained. The engine
now settles a one-element list when it issues the read and keeps two words
ahead, so a switch of word costs nothing while the search keeps up. The
top-level run ``+test=sparse`` (section 18.12) measures the same case at the
ports, and ``+test=switch`` (section 18.15) times refill bursts across words
to the cycle.

18.8 Aging sweep rate
=====================

2^14 ticks are 52.4 us, or 46,820 ``clk`` cycles at 3.2 ns a tick. The sweep
earns one visit every fourth tick, so a pass over all 2,048 cells takes 8,192
ticks, half the bound, while the visits keep up. That is one visit every 11.4
cycles, or under 0.2 bank accesses a cycle. When ``tclk`` is as fast as ``clk``,
visits of at most seven cycles set the pace instead, and a pass takes at most
2,048 x 7 = 14,336 ticks, within the bound of 16,384.

18.9 Scan chain lengths
=======================

The first synthesis held 6,039 registers at ``FRONT_BANKS`` = 4, against the
4,700 of the plan (section 18.11). The refill engine of section 4.4 adds the
second list-occupancy array and the ahead slots, and the synthesis of run r08
holds 6,762. The ``tclk`` domain holds 18 (the capture flops and the timer reset
synchronizer), all on chain 23. The rest spread over 23 chains give 293 or 294
flops each, 2% below the limit of 300. Six banks, with about 7,700 registers,
would not fit, because 23 chains of 300 hold 6,900 flops.

Release 1.1 keeps the scan ports, so its registers on ``clk`` must fit the same
23 chains, at most 6,900 flops against the 6,744 of release 1.0. The budget of
its changes is listed below. The old-tail links of section 8.7 change only
logic.

==========================================  =====
Register                                    Flops
==========================================  =====
quick list: valid, changed, left marks      3
quick list: second element, shared word     2
quick list: bucket                          9
quick list: head cell                       11
read of a written word: flag                1
read of a written word: next cell           11
read of a written word: element             52
total                                       89
==========================================  =====

That gives 6,833 flops on ``clk``, 297 or 298 on each chain if they were spread
evenly. The chains of release 1.0 hold 293 or 294 flops, so the 89 new flops,
which are placed together in the refill engine, cannot all join their nearest
chains. The ECO adds each new flop to the nearest chain that still has room
below 300, so every chain stays within the limit.

The RTL of the patch of 1.2 adds 151 registers on ``clk``: 150 for the window
of section 4.5 (129 in its two entries, 12 in the grant tags, 9 in its
control, the ingress and the refill engine) and one for the restarted read of
section 4.4. The patch of 1.3 adds 133 more for the floor, the walk, the
returns, the tie flag and the registers of a granted window element of
section 4.5 and the return flags of the operation queue. With the 35 spare flops of section 21, the
compact footprint of releases 2.3 and 3.2 holds 7,152 flops on ``clk``, and
the outline of 1.0 holds 7,117 in release 1.3. Both exceed the 6,900 of 23
chains, so the scan ports being fixed, chain 23 takes the overflow ahead of
its 18 ``tclk`` flops (section 13). The chains then held 298 or 299 flops in
the compact footprint and 297 or 298 in the outline of 1.0 (run r31).

The patch of 1.4 adds 54 registers on ``clk`` for the marks of section 4.5,
the window entries' copy in the refill engine and the walk. With them the
compact footprint would hold 7,206 flops on ``clk``, more than the 7,182 that
24 chains of 300 leave beside the 18 ``tclk`` flops. Every tails table write
carries one pointer in all four lanes, so the patch keeps one lane of the
write and one cell of the write before it in flops, 85 fewer. Releases 2.4
and 3.3 then held 7,121 flops on ``clk`` and release 1.4 held 7,086, on
chains of 297 or 298 and of 296 flops (run r33).

The patch of 1.5 adds one register on ``clk``, the mark that an unlink keeps
(section 4.5). Releases 2.5 and 3.4 hold 7,122 flops on ``clk`` and release
1.5 holds 7,087, on chains of 297 or 298 and of 296 or 297 flops (run r34),
and releases 2.5.1 and 3.4.1 hold the same 7,122 on chains of 297 or 298
(run r36).

18.10 Static drop
=================

The drop limit is 3% of the supply on each rail, which is 21 mV at TT (0.7 V),
the corner of the power analysis. The block is one level, so the whole 3% is its
own, measured from its M9 pins. The macros draw 8 x 2.5 + 2 x 1.5 = 23 mW, which
is 33 mA at 0.7 V (3.6 mA for each bank and 2.1 mA for each table), and reach
the grid through the denser M5 straps over them (section 16). The release run
r10 measured 67.2 mW in all with the activity of ``+test=workload`` (53.3 mW in
the memories, an estimate), and a worst static drop of 1.66% (11.6 mV).

18.11 Cell budget
=================

The run "first synthesis, ``FRONT_BANKS`` measurement" synthesized the RTL flat
at the slow corner for ``FRONT_BANKS`` from 4 to 8. Its counts are listed below,
with the 6,000 cells of clock tree, hold and repair buffers added in the last
column. Registers were recorded for 4 to 6 banks.

===============  =====  =======  =========  ============
``FRONT_BANKS``  Depth  Cells    Registers  With buffers
===============  =====  =======  =========  ============
4                32     44,070   6,039      50,070
5                40     49,244   6,519      55,244
6                48     52,900   6,999      58,900
7                56     57,745              63,745
8                64     59,419              65,419
===============  =====  =======  =========  ============

Four banks come nearest to the required 49,000, and the build uses them. Six
banks would also overfill the scan chains (section 18.9).

The 6,000 buffers cover 880 macro inputs that need 50 ps of hold at every corner,
which is two to five hold buffers each (1,760 to 4,400 cells, an estimate on the
typical-only views), about 1,300 for scan shift hold, and the clock tree.

The two largest units are compared with the plan below.

===============  ==================  ====================
Unit             Planned (6 banks)   Synthesized (4 banks)
===============  ==================  ====================
``pifo_front``   20,000              17,400
``pifo_bucket``  9,000               17,400
===============  ==================  ====================

The bucket unit holds three parts that the plan did not size: the 512-bit
list-occupancy array with its read ports (about 5,000 cells), the eight-entry
operation queue (about 2,200) and the sweep (about 1,300). After routing the
block of run r04 held 50,486 standard cells besides taps and fill. The refill
engine of section 4.4 (a second 512-bit array, the search above the engine's
words, two ahead slots) and the parity checks raised the synthesized count from
46,285 to 49,699 cells, and the routed block of run r10 holds 54,144. The
sizing parameter is already at its lowest accepted value, so the count stays
above the estimate of 49,000.


18.12 Sparse backlog workload
=============================

The run ``+test=sparse`` measures the port rates while the refill works through
one-element buckets in separate table words. ``BASE`` and ``SHIFT`` stay at 0,
so bucket b holds rank b, ``THRESHOLD`` stays at its reset value of 24, and every
eligible time has passed when it is enqueued.

1. With no grants, enqueues of ranks 0 to 31 fill the front array. Enqueues of
   rank 4w, for w from 8 to 125, follow. Each is appended to its own bucket in
   its own table word, which gives a backlog of 118 one-element buckets.
2. When ``BUCKET_COUNT`` reads 118, the scheduler starts to grant by the rule
   of the interface document (section 3.3), and an enqueue is offered in every
   cycle. As in the hot-spot workload, half of them go to one bucket (511) and
   the rest go in turn to buckets 504 to 510. These lie in words 126 and 127,
   above the backlog, so each enqueue is appended.
3. After 12 cycles of warm-up from the first grant, a window of 150 cycles
   counts the accepted enqueues and the grants served.

The run prints ``FIGURE sparse_enqueue_interval`` and ``FIGURE
sparse_grant_interval``, the window's cycles for each accepted enqueue and for
each grant, and fails when either is above 1.5. A read of ``FRONT_COUNT`` sent
as the last packet of the window must return at least ``THRESHOLD`` - 8, which
is 16, because the array's 32 starting entries would otherwise hide a refill
rate below the grant rate for the length of the window.

Refills land above every entry and enqueues go to the buckets, so only grants
change the advertisement, and the scheduler rule allows exactly two grants
every three cycles. The grant figure is therefore 1.5 at best, with no margin.
By the end of the window the run takes about 108 grants in 162 cycles. The first
8 need no refill, because the array starts 8 above ``THRESHOLD``, so about 100 of
the 118 buckets are refilled and the pattern lasts through the window.


18.13 Appends behind old tails
==============================

The run ``+test=appends`` measures the port rates when every enqueue links
behind an old tail outside the append pipeline. It starts from the backlog of
section 18.12, step 1, and then appends two elements to each of buckets 504 to
511, so that each of those eight buckets holds a list of two. When
``BUCKET_COUNT`` reads the backlog, the scheduler grants by the rule and an
enqueue is offered in every cycle, sent in turn to buckets 504 to 511. Each
enqueue is thus appended behind the tail that the enqueue eight before it made,
long after that one has left the pipeline. Warm-up, window (150 cycles), figures
(``FIGURE appends_enqueue_interval`` and ``FIGURE appends_grant_interval``), the
limit of 1.5 and the closing ``FRONT_COUNT`` read are those of section 18.12.

Release 1.0 accepted one enqueue every 2.083 cycles in this run (run r12),
because each link held a slot for about four cycles. With the links of section
8.7 both figures are 1.5 (run r14).

18.14 Hot bucket inside a sparse backlog
========================================

The run ``+test=hot`` fills the front array as in section 18.12 and then appends
one element of rank 4w to each word w from 50 to 125. Grants and enqueues then
follow section 18.12, step 2, except that the half of the enqueues that went to
bucket 511 go to bucket 241, which lies inside the backlog. The hot list
therefore empties and fills again below the words that the refill engine holds.
The window is 600 cycles after the warm-up, so the engine passes the hot bucket
while it works through the backlog, and the figures are ``FIGURE
hot_enqueue_interval`` and ``FIGURE hot_grant_interval``, with the limit of 1.5
and the closing ``FRONT_COUNT`` read of section 18.12.

Release 1.0 gave one grant every 1.929 cycles in this run (run r12), because the
engine dropped its words and reloaded from the hot word each time the hot list
filled again, about six cycles a return. The quick list of section 4.4 reads
the hot list in the cycle after the append that refills it, and the run gives
one enqueue every 1.0909 cycles and one grant every 1.3986 (run r14).


18.15 Refill bursts across table words
======================================

The run ``+test=switch`` measures the refill rate at the ports where every
refill ends a table word. ``BASE`` and ``SHIFT`` stay at 0, and every eligible
time has passed when it is enqueued.

1. With no grants, enqueues of ranks 0 to 31 fill the front array. One element
   of rank 4w + (w mod 4) then follows for each word w from 8 to 127, each
   sent three cycles after the one before was accepted, so the pointer stage
   is idle between the appends. Every list holds one element and has never
   held two.
2. When ``BUCKET_COUNT`` reads 120, ``THRESHOLD`` is written to 1 and the array
   is granted down to one entry, which wants no refill.
3. A write of ``THRESHOLD`` = 24 then wants 23 refills, one from each of 23
   words in turn, and ``FRONT_COUNT`` is read in each of the 40 cycles after
   the write. The array is granted down to one entry again, with ``THRESHOLD``
   at 1, before the next burst. Five bursts take words 8 to 122.

Each head read settles its list when it is issued, and the engine leaves the
word in the same cycle for the ahead slot behind it (section 4.4), so a switch
of word costs no cycle, and a burst is refilled at one element a cycle, except
that a sweep claim on the bank of a refill read delays that read, and the
burst behind it, by a cycle (section 8.4). With ``FRONT_BANKS`` = 4 the read
sent 4 cycles after the write is the first to count a refilled entry, and the
read sent 26 cycles after it is the first to return 24, in every burst (run
r18, and 1,000 bursts after 200 different idle times in run r34), so no sweep
claim met a refill read there. The run fails a burst in which no read sent up
to 26 cycles after the write returns 24, so a single cycle lost at any of the
115 word switches or list ends, or to a sweep claim, fails it. With
``FRONT_BANKS`` = 8 the array holds 64 entries, the words run from 16 to 127
and a write of ``THRESHOLD`` = 56 wants 55 refills. The first read that
returns 56 is then sent 58 cycles after the write in 593 of 600 bursts, and 60
cycles after it in 7, in each of which a sweep write took the bank of a refill
read (run r34, 300 idle times, in a copy of the run with 80 reads a burst).
The run's own 40 reads and bound of 26 cycles are those of 24 entries, so it
fails at that size and is not one of the sign-off's runs there.

18.16 Two hot lists below the engine
====================================

The run ``+test=pairs`` builds the backlog of section 18.14 and then sends every
second enqueue to two hot buckets in turn, 241 and 242 (one table word) and
then 241 and 301 (two words), and the rest in turn to buckets 504 to 510. The
window is 4,000 cycles after 12 cycles of warm-up, the limit of 1.5 applies to
both intervals, and the figures are ``FIGURE pairs_grant_interval_241_242`` and
the like. The closing ``FRONT_COUNT`` read is noted and not judged. Over 4,000
cycles a refill rate below the grant rate would empty the array's 32 starting
entries and show in the grant interval, and the read only says where the count
stands in one cycle. The quick list passes from one hot list to the other as
each is read and settled (section 4.4), and the run gives one grant every
1.3486 and 1.3559 cycles, against 1.5267 and 1.5349 on the RTL of release
1.1.1, which reloaded at each turn (run r28).

18.17 Window
============

The runs of the window are listed below. Each fills the front array with
ranks from 0 whose eligible times lie ahead, so that no array entry is
eligible, and each fails beyond the bound of its row, which allows four times
a refill decided and advertised (256 cycles) and 8 cycles more for each
element passed. Every element of a run must then leave in rank order, the
passed ones in arrival order among themselves, with no gap of grants over
the same bound, and the model's order checks hold throughout. The figures
are the sign-off's at 893 MHz, from Verilator, in run r34, where the runs
of run r33 gave the same figures again. At 1 GHz the runs give the same
figures, except 91 for ``pass_many`` and 68 for ``pass_same_above``.

==========================  ====================================================  =======  ======
Run                         Case                                                  Bound    Figure
==========================  ====================================================  =======  ======
``reach``                   40 eligible ranks from 1000 behind the array          256      61
``reach_below``             eight ranks below them that become eligible 200       256      61
                            ticks later: the 40 are advertised first, and the
                            eight ahead of the rest once eligible
``pass``                    one element of rank 32, not yet eligible, ahead of    264      61
                            the 40
``pass_many``               40 ahead, in 20 buckets and all of bucket 200         576      89
``pass_below``              an eligible rank 50 below the passed buckets, with    256      25
                            an enqueue of a higher rank in every cycle behind it
``pass_soon``               as ``pass_below``, with rank 50 eligible 60 ticks     256      0
                            after its handshake, counted from then
``pass_same``               ten eligible ranks 300 behind an older rank 300       264      32
                            that is not yet eligible
``pass_same_above``         rank 32 behind an older rank 32 not yet eligible,     264      66
                            with 40 eligible ranks from 1000 above
``pass_same_bucket``        ranks 1000 and up behind rank 600, not yet eligible,  264      64
                            all in bucket 511
``pass_behind``             40 ahead, in 20 buckets and ahead of the eligible     576      119
                            ranks 200 in their own bucket
``pass_busy``               eligible ranks 200 behind 120 older ones that are     1,216    645
                            not yet eligible, with appends in every cycle, then
                            an eligible rank 100 below them                       256      23
``pass_below_stop``         an eligible rank 201 below rank 210, of which an      264      25
                            eligible element stands behind one not yet eligible
``give_way``                an eligible rank 5 while the window shows ranks       6        4
                            1000 and 1001: rank 31 is evicted, and rank 5 is
                            advertised in slot 0
``give_way_lower``          an eligible rank 100 below the window's ranks 200     256      25
                            and 201, which give way to it
``mark_pair``               two marked elements of bucket 100 behind one not      256      29
                            yet eligible, granted slot 1 first, slot 0 first,
                            and with appends after
``mark_tail``               a marked last element granted, then the element       256      19
                            ahead refilled, before and after an append
``mark_switch``             two marked elements of bucket 100 granted 1 to 4      264      28
                            edges apart in either order, the first holding the
                            second mark: the next two are advertised
``evict_tie``               an array entry and a window element of rank 100:      256
                            the entry is not evicted, and leaves first
``evict_race``              an insert that would evict the array's top entry of   none
                            rank 100, swept over a window read of the younger
                            rank 100 and over a walk past eight elements while
                            the top entry becomes eligible: it leaves first;
                            an eligible rank 5 after a head check that the        6
                            window no longer wants: it is advertised
``grant_insert``            an insert of rank 5 into a full array in the cycle    6
                            of a window grant, swept over 7 offsets
``walk_enqueue``            an eligible rank 5 sent into a full array 20 to 100   6        4
                            cycles into a walk over 200 elements: it is
                            evicts an entry and is advertised in slot 0
``move_timer``              a window element that enters the array while the      304
                            time is invalid is advertised from it
``tie``                     grant of E with X sent 2 cycles before to 5 after:    32
                            A is shown with X, and B never without A
``capacity``                random traffic held at 2,080 elements, half of them   none
                            not yet eligible: no assertion fails
``walk``                    40 rounds of random traffic with eligible times       none
                            spread over 1,500 ticks, equal ranks in pairs, and
                            bucket 511 drained by grants: no order check fails
==========================  ====================================================  =======  ======


------------------------------------------------------------------------------
19. Limitations
------------------------------------------------------------------------------

The design has the known limitations below.

* Parity detects a single flipped bit in a word or lane but corrects nothing.
  The data is used as read, and only ``PARITY_ERRORS`` shows the fault.
* A list that has once held two elements keeps its second occupancy bit until
  it drains, so its last element is found when it returns and costs one cycle
  more (section 4.4).
* The engine keeps one quick list (section 4.4). When a second list becomes
  occupied below its words while the quick list still holds an element that
  is not read in that cycle, or a list becomes occupied in a word that holds
  another occupied list, the engine drops its words and reloads from the
  lowest occupied word, at about six cycles a return. Two hot lists taking
  turns cost 6 to 17 such reloads in 4,000 cycles and keep the rate (section
  18.16). Three taking turns gave one grant every 1.351 to 1.368 cycles in a
  probe outside the bench (run r30); more were not run.
* With one eligible entry in the front array slot 1 stays empty until that
  entry leaves.
* The window of section 4.5 takes an eligible element from behind elements
  of its list that are not yet eligible, which then leave after it. With
  ``SHIFT`` at 0 a bucket holds one rank, so an element of a rank can leave
  ahead of an older element of that rank that was not yet eligible when it
  was passed. The slots never show both with the younger one first.
* A granted marked element of the window holds the engine, the walks and
  the pointer stage until the link that unlinks it is written: 6 to 8 cycles
  for one grant, and up to 12 for two grants in a row, as a probe counted
  them in the runs ``pass_same``, ``pass_busy``, ``capacity``, ``walk``,
  ``mark_pair`` and ``mark_switch`` (runs r33 and r34).
* With ``SHIFT`` above 0, an array entry evicted while the window is in use
  can fall behind a window element of its own bucket with a higher rank,
  because the window's tie flag compares ranks, not buckets.
* No array entry may leave in the cycle in which a window read is issued or
  while the read is out, so an eligible enqueue of the lowest rank into a
  full array in those cycles goes to its bucket and is advertised 23 cycles
  after its handshake instead of 4. Release 1.4 had the cycles while the read
  is out, and 1.5 adds the issue cycle (run r34).
* A floor reset clears the soonest eligible time even while marks stand.
  After the time has been invalid with marked elements in the window, an
  older element of their rank that a walk found not yet eligible, or that was
  evicted ahead of them, no longer makes the window give way when it becomes
  eligible, so the marked elements can leave first, which the interface
  document allows. A probe showed it after a timer reset (run r34). It is
  present since release 1.4 and not mended.
* Each element that the window passes costs one read of its bank at the
  lowest priority, and the floor is set back each time a passed element
  becomes eligible. A bucket that holds many elements with staggered eligible
  times is therefore walked again for each of them, and a list whose eligible
  elements stand behind elements that are not yet eligible is walked from its
  head again for each eligible element that the window takes.
* The quick list and the reads of written words let the engine read a list at
  its tail more often, and an append whose old tail is being read waits one
  cycle, and a followed quick list that drains costs the cycle in which its
  last element returns. Under the hot-spot workload the run ``+test=workload``
  accepts one enqueue every 1.0306 cycles, against 1.0145 in release 1.0,
  while its grant interval improves from 1.3375 to 1.3345 (run r14).
* Release 1.0 missed the required rate in two patterns, which the RTL of
  release 1.1 closes: appends behind old tails (one enqueue every 2.083 cycles, section
  18.13) and a hot bucket inside a sparse backlog (one grant every 1.929 cycles,
  section 18.14), both measured in run r12.
* An element that waits through a period of invalid time longer than 2^14 ticks
  can look not yet eligible again (interface document, section 7.3).


------------------------------------------------------------------------------
20. Compact derivative
------------------------------------------------------------------------------

The switch carries 128 of these blocks, so every square micron of the block
counts 128 times on the die. Release 2.0 is a derivative that holds the RTL
and function of release 1.1.1 unchanged and is laid out anew from synthesis in
an outline of at most 20,000 um2. Every other target of sections 11 to 18
holds for it as for release 1.0.

20.1 Outline
============

The outline of releases 1.0 and 1.1.1 follows from the 52% starting
utilization of section 15.1. The derivative exists to recover area, so its
outline is set by its area goal instead, and its starting utilization follows
from the outline. Its outline is listed below, on the row height of 0.27 um and
the M4 pitch of 0.048 um, with the core margin of 2.16 um of section 15.

==================  ====================  =====================
Figure              Release 2.0           Releases 1.0 and 1.1.1
==================  ====================  =====================
die                 178.848 x 111.78 um   192.24 x 120.15 um
die area            19,991.6 um2          23,097.6 um2
die width / height  1.6000                1.6000
core                174.528 x 107.46 um   187.92 x 115.83 um
core area           18,754.8 um2          21,766.8 um2
core rows           398                   429
==================  ====================  =====================

The die is 13.4% smaller, which saves 3,106 um2 a port and 0.40 mm2 a chip.
The floorplan check holds the derivative to its own starting utilization of
63% (synthesized cell area of 5,666.6 um2 and 6,179.7 um2 of macros in the
core above), within 2 points.

20.2 Area budget
================

The budget below starts from the routed block of release 1.1.1 (run r19) and
from the fresh synthesis of its RTL, whose netlist equals that of the 1.1.1
build. In release 1.0 the cells grew by 15% from synthesis to placement and by
18% to the final layout, and release 1.1.1 ended 18.8% above this synthesis,
so the derivative allows 20%.

==============================================  ============  ============
Item                                            Area          Core share
==============================================  ============  ============
macros, 8 x 16.72 x 42 + 2 x 8.36 x 33.6 um     6,179.7 um2   33.0%
cells and taps of release 1.1.1, run r19        6,732.5 um2   35.9%
both, at the core above                         12,912.2 um2  68.8%
synthesized cells, fresh synthesis              5,666.6 um2   30.2%
same, with the 20% allowance                    6,800 um2     36.3%
both, with the allowance                        12,980 um2    69.2%
==============================================  ============  ============

The placement ceiling of the derivative is 72% of the core, against 70% for
1.0, because its cells with the allowance fill 69.2% and the ceiling must sit
above that with room for the repair of a missed path. Cells are not placed in
the channels and streets, which soft placement blockages keep clear, so the
density that binds is that of the placeable area (core less macros, channels
and streets). The floorplan check holds it to the global placement target of
0.66 after placement, and of 0.68 from releases 2.3 and 3.2 on, whose cells
and taps took 65.9% and 67.2% of that area after placement in the frozen
outline of 2.0 (run r31).

20.3 Macro arrangements
=======================

The row of release 1.0 needs a core 179.76 um wide (section 18.1), so it does
not fit the derivative's 174.528 um. Two new arrangements were laid out. Both
keep the edges of section 15.3: enqueue west, descriptors east, advertisement
and grant north, and clocks, resets, time base and scan south. Release 2.0
keeps the pin order of release 1.0 along every edge. The trials of B placed
their pins by region, which does not keep it.

In arrangement A (one row, no gap) the eight banks stand in one row on the
south edge as four pairs that face channels of 10.192 um, with no gap, so the
row fills the core width exactly. The pointer tables stand above the row at the
west and east edges as in release 1.0. Each channel serves one pair, 278 nets,
through a mouth at least as wide as that of 1.0. Every pin keeps the offset
along its edge that it has in release 1.0, measured from the die's south-west
corner, but for the move below, so every edge keeps the pin order of 1.0 (``flow/pins_1.0.txt``, generated from the
1.0 DEF by ``scripts/pin_places.py``). The west and east pins then stand from
83.8 to 97.9 um, above the tables, and the north pins from 122.4 to 148.0 um.
The first 50 south pins (the scan ports, ``scan_en`` and ``clk``),
which stood in the gap, stand from 90.2 to 97.2 um over bank 4 and reach the
core on M5, which the banks leave free. The buffer of a pin that stands over a
macro is placed straight in from the pin beyond the macro, where legalization
would otherwise put it into the nearest channel. The last 20 (``trst_n``,
``time_gray``, ``tclk``, ``test_mode`` and ``rst_n``) move 10.512 um east, in
their order, to 109.9 to 112.6 um over the bottom of channel 3, so that their
buffers and the time base's capture flops stand beside them. Over the bank,
the 44 um of input wire made the timing model read up to 3.6 ps more hold
slack on ``time_gray`` than the flat block, against the bound of 3 ps of the
integration notes (section 3.3). Channel 3 then serves 298 nets, 20 more than
a pair's own.

In arrangement B (two stacks) two pairs stand one above the other at each of
the west and east edges, banks 0 to 3 in the west and 4 to 7 in the east, with
a street of 9.84 um between the pairs of a stack. The pointer tables stand on
the south edge between the stacks, backs against the lower pairs and pins
facing the core, and the enqueue and descriptor pins stand above the stacks.

The bucket unit reads every bank into one multiplexer whose output addresses
every bank in the same cycle (the path from bank 7 ``rd_out`` to bank 4
``addr_in`` is the worst of release 1.1.1, run r19). The table below therefore
gives the longest Manhattan distance from the next-pointer pins
(``rd_out[62:52]``, 15.0 to 17.9 um up the pin edge) of any bank to the address
and enable pins (``addr_in``, ``ce_in``, 38.2 to 41.4 um up) of any bank, over
all 64 pairs, with the pin positions of the LEF. It also counts the nets
through the busiest mouth.

==================================  ============  ============  ============
Figure                              1.0           A             B
==================================  ============  ============  ============
channel width                       9.99 um       10.192 um     10.8 um
street width                        none          none          9.84 um
nets through the busiest mouth      278           298           about 420
worst pin span, any two banks       180.8 um      167.4 um      219.3 um
pin span, bank 7 to bank 4          79.8 um       80.2 um       42.4 um
core less macros                    15,587 um2    12,575 um2    12,575 um2
channels and streets                1,678 um2     1,712 um2     2,685 um2
placeable area                      13,909 um2    10,863 um2    9,890 um2
cells with the allowance / area     48%           63%           69%
west pins, span                     55, 39.2 um   55, 30.8 um   55, 13.8 um
==================================  ============  ============  ============

The cells of 1.0 are counted with the same 20% allowance on its synthesis. In
B the inner end of each street is the only exit below M5 of the lower channel,
and the upper channel sends the pins of its lower half (all of ``rd_out``) the
same way, so about 420 nets leave through 9.84 um, half as many again per
micron as the mouths of 1.0. The pairs of a stack are also 52 um apart, so the
worst pin span of B is 39 um longer than that of 1.0, although bank 7 and
bank 4 come closer. Its placeable area is the densest, at 69% with the
allowance against the target of 0.66.

Arrangement A keeps the data flow of 1.0 in a core 13.4 um narrower and 8.4 um
lower, with its worst span 13.4 um shorter than that of 1.0 and every mouth
but that of channel 3 as loaded as in 1.0. The span from bank 7 to bank 4 alone is 0.4 um longer,
because the channels take the 0.8 um that the row has to spare. Three trials
with east channels of 9.99 um, which keep that span at 79.8 um, placed 19 to
28 ps below the first trial of A, with the bucket unit's parity path worst,
and missed the placement gate of section 20.6 (run r20). The row therefore
keeps four equal channels, whose worst span is within that of 1.0. It is the arrangement of
release 2.0. Arrangement B is kept as the trial settings
``flow/settings_compact_stacks.tcl``.

The macro pins face open core or a channel of at least 8 um in both
arrangements. The power grid of section 16 is built over the new macro places
unchanged, with the M5 straps at 2.16 um over every macro. Pins stand on M4
(west and east) and M5 (north and south), away from the macros' M4 obstruction.

20.4 Port paths, hold and scan
==============================

The grant and advertisement ports leave 357 ps inside the block (section 18.4).
Both arrangements keep the north edge free of macros, so ``pifo_pick`` and
``pifo_grant`` stay under their pins. The macro inputs need about 50 ps of
hold at every corner, and their hold buffers sit in the channels, which are at
least as wide as in 1.0. The 6,833 flops on ``clk`` give chains of 297 or 298
flops when stitched afresh (section 18.9), within the limit of 300.

20.5 Static drop
================

The drop limit of 3% of the supply on each rail holds for the derivative.
Section 7 of the integration notes leaves the chip's grid what the block does
not use of it, which was 1.34% for releases 1.0 and 1.1.1. The derivative draws
about the power of release 1.1.1 (67.5 mW at TT, run r19), and the grid keeps
the pitches of section 16. The memories keep their power and area, so the
current density over them does not change, while the cells' 14 mW moves from
15,587 um2 to 12,575 um2 of core, 24% more current for every square micron.
Where the worst drop is over logic, it rises from 1.66% to about 2.1% (an
estimate), which leaves about 0.9% to the chip's grid. The sign-off of the
working build measured 1.35% on VDD and 0.71% on VSS (run r20), worst at the
pointer table ``u_tails``, which leaves 1.65% on VDD to the chip's grid
(integration notes, section 13).

20.6 Floorplan trials and the choice
====================================

Each arrangement was taken through placement and global route on the full
netlist, with scan, clock gates, OCV and uncertainty in, and judged there
(run r20, runs/r20_compact_trials.rst). Detailed routing starts only from a
trial with no global-route overflow and a placed worst setup slack of at least
+30 ps at SS in the functional mode. Placement repairs setup to +35 ps in the
derivative, against zero in 1.0, because the clock tree took 29 ps of the
placed slack in 1.0 (run r03), so that the placed figure is a margin and not
the slack of the worst path that no repair touched.

Release 2.0 is trial A7 of run r20: arrangement A with the port buffers placed
clear of the macros, the placement repair above, the pin order and places of
1.0 and the time base and resets over channel 3.


------------------------------------------------------------------------------
21. Spare cells
------------------------------------------------------------------------------

Release 2.0 has no spare cells, so a fix after tape-out would need new base
masks for all 128 blocks of a chip. Release 2.1 is release 2.0 laid out again
with spare cells in its base, so that a later fix changes only metal and via
layers. Its RTL, function, outline, pins, pin order and LEF abstract are those
of 2.0, and every target of section 20 holds for it.

21.1 Mix
========

Each island of gates holds the cells below, all LVT from the approved list,
and each island of flops holds a tie-low cell and one flop. LVT keeps a fix
fast on a path near the worst slack and keeps the spares out of the SLVT
share. The flops are LVT as well, since SLVT flops are barred.

===========  ==========================  =====  ================================================
Kind         Cell                        Each   Reason
===========  ==========================  =====  ================================================
``nand_a``,  ``NAND2xp5_ASAP7_75t_L``    2      any function, with inverters; the fastest gate
``nand_b``                                      of the list with two inputs
``nor_a``,   ``NOR2xp67_ASAP7_75t_L``    2      OR and clear terms; ``NOR2xp33`` is barred
``nor_b``
``inv_s``    ``INVx1_ASAP7_75t_L``       1      polarity at a light load
``inv_l``    ``INVx3_ASAP7_75t_L``       1      polarity or a repeater at a heavy load
``buf_s``    ``BUFx2_ASAP7_75t_L``       1      a delay for hold, or a split of a light net
``buf_l``    ``BUFx4_ASAP7_75t_L``       1      a repeater on a long or heavy net
``aoi``      ``AOI22xp5_ASAP7_75t_L``    1      a two-way select or an enable in one level
``oai``      ``OAI22xp5_ASAP7_75t_L``    1      the same with the other polarity
``xor``      ``XOR2xp5_ASAP7_75t_L``     1      a compare, a parity or an inversion under control
``tie_hi``   ``TIEHIx1_ASAP7_75t_L``     1      a constant 1 for a fix that forces a term
``tie_lo``   ``TIELOx1_ASAP7_75t_L``     1      holds every spare input of the island
``ff``       ``SDFHx1_ASAP7_75t_L``      1      a register for a fix that needs a cycle, in an
                                                island of its own
===========  ==========================  =====  ================================================

A spare flop is a scan flop on an ordinary leaf of the ``clk`` tree, with its
data input tied low. It is not ``dont_touch``, because the tree builder takes
no ``dont_touch`` sink, and its clock is not tied, because an unclocked
register stops the placement stage's check and the sign-off's ``constrained``
check. The location stitcher puts it into a ``clk`` chain like any other flop
(section 13), so a fix that uses one keeps full scan and the shift simulation
covers it. It has no reset, as no scan flop of the list has one. It loads 0 at
every ``clk`` edge in functional mode, so it is known from the first edge
after power-up. Every spare flop is on ``clk``. The timer domain (the 18
flops of ``tclk`` in chain 23) has no register spare, because a flop moved
onto ``tclk`` would stand in a ``clk`` chain and break its shift, so a fix
there uses spare gates alone.

21.2 Reach
==========

The worst path of release 2.1 runs from the read data of bank 7 to the
address of bank 0 through the bucket unit's multiplexer in the channels, at
+37.7 ps at SS. The next are the bitmap's ``later_word`` paths from the
bucket unit's ahead words (+45.5 ps) and the ingress stage's bucket paths
(+46.1 ps). These figures are from the sign-off of run r24. A fix on such a
path puts a spare into it, with wire from the path to the spare and back,
and the spare then drives the load that the path's gate drove. The table
below gives the delay that this adds at SS, without the sign-off's derate of
5%, for a ``NAND2xp5`` spare driven by a ``BUFx2`` and driving an ``INVx1``
and the extra load given, with the layout's wire estimate of 0.173 fF/um. The
last column gives the delay that a spare flop's output wire adds to the path
that it launches (``scripts/spare_delay.tcl``).

==========  =========  =========  =========  =========  =========  =========
Wire each   Wire load  Gate,      Gate,      Gate,      Gate,      Flop
side, um    fF         +0 fF, ps  +2 fF, ps  +5 fF, ps  +10 fF,    output,
                                                        ps         ps
==========  =========  =========  =========  =========  =========  =========
0           0.00       12.6       22.7       38.6       65.6       0.0
4           0.69       21.1       30.9       46.7       73.4       6.6
8           1.39       29.6       39.2       54.7       81.3       12.3
10          1.73       33.7       43.3       58.7       85.3       15.0
12          2.08       37.8       47.3       62.8       89.2       17.6
16          2.77       45.9       55.2       70.7       97.0       22.1
20          3.47       53.9       63.0       78.4       104.6      26.1
24          4.16       61.8       70.8       86.1       112.2      30.2
==========  =========  =========  =========  =========  =========  =========

The metal-only ECO stage times the extracted result at SS and stops on a
negative slack, so a fix may spend the path's slack down to zero. With the
derate, a spare gate that drives one gate input adds 1.05 x (12.6 + 2.1 r) ps
for a spare r um away, which fits the worst path's 37.7 ps for r up to
11.1 um. Every cell of the core must therefore have a spare of each gate kind
within 11.0 um (Manhattan distance). At the 10.3 um that the layout reaches,
such a fix leaves +1.7 ps on the worst path. A spare flop replaces a register
that would stand at the logic that it feeds, so only its output wire counts.
At 24 um it adds 31.7 ps with the derate and leaves +6.0 ps, so every cell
must have a spare flop within 24 um.

On the worst path and on those within about 10 ps of it, the fixes below
cannot close as a metal-only change:

* a spare that drives a net's whole load of 2 fF or more, such as the bank
  address pins or a net of several gates (49.7 ps at 12 um with 2 fF). There
  the spare is put ahead of the net's driver, where it drives one input, or
  the spare ``buf_l`` drives the load;
* a fix of two levels in series (a NAND and an inverter for an AND, say),
  which adds about 8 ps more;
* any fix whose spares stand further than the reach.

Hold is no concern for a gate, since a spare only adds delay. A spare flop
launches new paths, whose hold the sign-off checks as for any register.

21.3 Count and places
=====================

The islands stand on grids whose centres lie half a step from every core
edge, so that no point of the core is further than half a step in each
direction from the nearest centre. A kind then stands within half the two
steps and its own offset in the island. An island of gates is cut into two
rows of at most 2.0 um (1.944 and 1.674 um), so that no kind stands more than
about 1.0 um across and 0.3 um along the rows from the island's centre. The
grid of gates has a step of at most 10.26 um, which gives 18 columns of
9.696 um and 11 rows of 9.769 um over the core of 174.528 x 107.46 um, and
puts a spare of each gate kind within about 4.85 + 4.88 + 1.0 + 0.3 = 11.0 um
of every point, at the reach of 11 um. The grid of flops has a step of at
most 21.6 um, which gives 9 columns of 19.392 um and 5 rows of 21.492 um, and
puts a flop within about 9.70 + 10.75 + 0.5 = 21.0 um, inside 24 um.

An island stands only where it clears every macro by 2.16 um, which leaves
the macro pins their access and hold buffers, and never in a channel. Where
its grid place meets a macro, a tap or another island, the island moves to
the nearest free place within half a step, and is left out where there is
none. A first plan with a grid of 10.8 um, the islands in one row and the
first column 5.4 um into the core reached 13.1 to 14.6 um at the west edge and
in the channels (run r22), which led to the grids above.

Each channel holds four islands of gates at 1/8, 3/8, 5/8 and 7/8 of its
height and two flops at 1/4 and 3/4, in its middle. The gates stand 10.5 um
apart along the channel, so no point is further than 5.25 um along it and
6.1 um across from a kind, 11.35 um at the channel's corners, where few cells
stand. The layout measures 10.3 um at most over the whole core. The islands leave 4.1 um on each
side for the banks' pin buffers and hold buffers, and the highest stands
5.25 um below the mouth, where the port buffers and the busiest routing are.

The table below compares the figures derived here with those of the layout.

===============================  ==================  ==========================
Figure                           Derived             Layout (run r24)
===============================  ==================  ==========================
grid of gates                    18 x 11, 9.7 x 9.8  18 x 11, 9.696 x 9.769 um
grid of flops                    9 x 5, 19.4 x 21.5  9 x 5, 19.392 x 21.492 um
islands of gates, grid           about 115           118
islands of flops, grid           about 26            27
islands in the channels          16 and 8            16 and 8
spare cells                      1,812               1,812
spare flops                      35                  35
cell area of the spares          145.2 um2           145.2 um2
share of the cell area of 2.0    2.2%                2.2%
placeable density, target 0.66   0.620               0.616
densest 10.8 um bin, placed      0.795 + 0.015       0.690 (2.0: 0.795)
reach of the gate kinds          11.0 um             9.99 to 10.29 um
reach of the flops               21.0 um             20.68 um
===============================  ==================  ==========================

The grid counts take the share of the core that is placeable (10,863 of
18,755 um2, section 20.3). An island of gates is 0.977 um2 and one of a flop
0.408 um2, so together they take at most 1.5% of a grid cell of the gates,
and the densest bin of 2.0 after placement (0.795) would rise by at most
0.015. The placeable density stays below the placement target of 0.66. The
spares take 2.2% of the cell area, within the 2 to 3% of a first estimate.

21.4 Connections
================

Every signal input of an island's spares is tied to the output of the
island's ``TIELOx1`` (net ``spare_<island>_tie``), so that a metal-only
change can cut an input free and join it to a new net without removing a
cell. Spare gate outputs are open. The gates, the tie cells and the tie nets
are ``dont_touch``, so that no repair or sizing takes or removes them, and the
ECO stage clears the flag on the spares that it uses. Every spare is placed
and fixed before global placement, so that legalization, the clock tree,
hold repair and the router work around it. The spare flops' clock pins join
the ``clk`` net and their scan enables join ``scan_en`` before the trees of
both are built. The kinds, island contents, grid and channel places are
settings of the derivative (``flow/settings_compact.tcl``, section Spares),
and ``flow/spares.tcl`` places them by query.

21.5 Scan and reset
===================

The 35 spare flops join the 6,833 flops on ``clk``, so the 23 chains of
``clk`` hold 298 or 299 flops, within the limit of 300, and 32 places of the
67 of release 2.0 stay free. The ``tclk`` chain is unchanged at 18 flops. A
spare flop has no reset. It loads the tie's 0 at each ``clk`` edge in
functional mode, so its output is known one edge after power-up, with reset
asserted or not. The four-state reset check watches the block's control
outputs, which no spare flop reaches, so it does not observe the spare flops
themselves. A fix that uses a spare flop where a reset value matters must gate
its data input with a reset term from the spares.

21.6 What the checks see
========================

The table below lists how each check of the project treats the spares.

===============================  ==============================================
Check                            Spares
===============================  ==============================================
floorplan check                  count by kind, islands, fixed, dont_touch,
                                 inputs on the island's tie, outputs open,
                                 flops on ``clk``, ``scan_en`` and in a chain
reach check                      largest distance from a logic cell or register
                                 to the nearest spare of each kind, at most
                                 11 um for gates and 24 um for flops
cell audit                       approved cells, counted in the SLVT share
                                 (all LVT)
scan shift                       the spare flops shift in their chains
four-state reset check           unchanged: no spare flop reaches a control
                                 output
equivalence proof                the spare flops are registers that drive only
                                 scan paths, compared in functional mode with
                                 ``scan_en`` held low
layout measurement               counted in the cell area and utilization
sign-off power                   41 uW at TT in the workload, 1.3 uW of it
                                 leakage and the rest the flops' clock pins
                                 (run r24; about 0.8 uW of leakage from the
                                 Liberty averages over input states)
===============================  ==============================================


------------------------------------------------------------------------------
22. The 1 GHz speed grade
------------------------------------------------------------------------------

Release 3.0 is a speed grade of the compact derivative for a switch whose
traffic manager runs its core clock at 1 GHz. It carries the function of
release 1.1.1 in the footprint of release 2.1 (outline, macro places, pins,
pin order, LEF abstract and spare islands) and is closed from synthesis at a
``clk`` period of 1.000 ns, so that a chip can take either grade without a
floorplan change. Every limit of section 20 holds for it except the clock,
the crossing bound of one core period and the port budgets outside the
block, which keep their shares of the period. The setup and hold
uncertainty (35 and 8 ps), the timer clock, scan shift at 100 MHz, the cell
list and its SLVT limit of 32%, M1 to M7 for signals, the 3% drop, the eight
rate goals in cycles, the latencies in cycles and the outline stay. The
memory power used for the static drop scales with the clock to 2.8 mW a bank
and 1.68 mW a table. The grade's constraints are ``constraints/1g``, its
settings ``flow/settings_1g.tcl`` (read after those of the derivative), its
build ``build/compact_1g`` and its sign-off configuration
``signoff/pifo_1g.toml``.

22.1 Time inside the block
==========================

The time left inside the block at 1 GHz is the period less the budget
outside and the setup uncertainty, at SS, as in section 18.4.

======================  ==========  =======  ===========  ========  ===========
Ports                   Period      Outside  Uncertainty  Inside    At 893 MHz
======================  ==========  =======  ===========  ========  ===========
grant, advertisement    1,000 ps    650 ps   35 ps        315 ps    357 ps
enqueue, ready          1,000 ps    450 ps   35 ps        515 ps    581 ps
descriptor              1,000 ps    400 ps   35 ps        565 ps    637 ps
time base               3,200 ps    450 ps   35 ps        2,715 ps  2,661 ps
======================  ==========  =======  ===========  ========  ===========

The grant and advertisement paths keep 42 ps less inside the block and the
enqueue paths 66 ps less. The time base keeps 54 ps more, because its
budget follows the core period while ``tclk`` stays at 3.2 ns.

22.2 Path classes
=================

The sign-off of release 2.1 (run r24) gives the worst paths of four classes.
Each loses 119.8 ps at 1 GHz, so each must gain what the table gives.

==================  ================================================  ========  =========
Class               Worst path of 2.1                                 2.1       To gain
==================  ================================================  ========  =========
pointer walk        bank 7 ``rd_out`` to bank 0 ``addr_in``           +37.7 ps  82.1 ps
bitmap              ``u_bucket.ahead_*`` to ``u_bitmap.later_word``   +45.5 ps  74.3 ps
ingress             ``u_ingress.read_index`` to ``stage_bucket``      +46.1 ps  73.7 ps
pick and grant      front banks to ``u_front.u_pick``, grant ports    over      none
                                                                      +100 ps
==================  ================================================  ========  =========

The pointer walk is the hardest. The memory's clock to output (240 ps at the
sign-off derate), its address setup (50 ps) and the uncertainty (35 ps)
leave 675 ps for about 26 levels and 167 um of wire, where 2.1 spends about
757 ps. A register in the walk would halve the walk of a long bucket (0.5
refills a cycle against the 0.667 of section 18.7), and useful skew gains
nothing, because every bank both launches and captures it. The pick and the
grant loops take no register either, because an advertisement reflects a
grant one cycle after it is sampled.

The grade's own report of the classes (``flow/report_classes.tcl``) times
the placed or globally routed database of a trial at SS alone, in the
functional or the shift mode with that mode's sign-off constraints read after
the wires are estimated, so that the port budgets count from this layout's
mean arrival as they do at sign-off. It gives the worst path of each class
with its levels and its Vt mix. The classes are those above, the enqueue
inputs, the ready, advertisement and descriptor outputs, and the worst path
of all.

22.3 Baseline and levers
========================

The baseline is the RTL, settings and spares of 2.1, unchanged but for the
1.000 ns clock, synthesized and taken through placement and global route
(trial T0 of run r26). Synthesis estimated a miss of 144 ps for 51,125 cells
(1,120 ps: 69 ps for 50,310). The table gives the worst path of each class
at SS in the functional mode. In the shift mode every class met by more
than 680 ps.

==============  ========  =======  ========================  ========  =======
Class           Placed    Levels   Vt (RVT, LVT, SLVT)       Global    Levels,
                                                             route     Vt
==============  ========  =======  ========================  ========  =======
pointer walk    +28.4 ps  29       0, 1, 28                  -2.8 ps   30, all
                                                                       SLVT
bitmap          +26.0 ps  31       6, 13, 12                 +8.0 ps   26
ingress         +47.1 ps  28       0, 17, 11                 +21.8 ps  28
pick            +113.1    21       4, 6, 11                  +63.6 ps  24
grant inputs    +125.0    4        1, 2, 1                   +116.8    4
enqueue inputs  +29.5 ps  18       3, 2, 13                  +0.6 ps   18
advertisement   +66.2 ps  4        1, 1, 2                   +35.4 ps  4
==============  ========  =======  ========================  ========  =======

Global route had no overflow, and 0.4% of the die above 100% (112% at
worst). The SLVT share was 14.3%, and the cells took 69.9% of the core
(``Design area`` of the layout's report, macros included).

The levers are taken cheapest first, with the reason from the paths:

1. Threshold voltage costs no area. In the baseline the placement repair had
   already put 28 of the walk's 29 levels into SLVT, and all 30 after the
   global-route repair, so Vt has nothing left to give the walk. The bitmap
   and enqueue paths still held RVT and LVT levels. The share of 14.3% leaves
   room below 32%. Flops, clock gates and clock buffers stay in RVT or LVT,
   as the cell list requires.
2. Sizing and buffering. The repair at the default effort stopped where a
   further step cost more area than its slack was worth, 2.8 ps short of the
   walk's end at global route. The repair at high effort (trial T1) sizes and
   buffers further and rebuilds logic on the worst cones.
3. Placement within the fixed macro places. The walk runs from any bank to
   any bank across the row of 160 um, through the multiplexer in the
   channels, so regions cannot shorten it much. Weights are kept for a class
   that sizing leaves short.
4. Clock skew. On the walk's worst pair in T0 the launch clock of bank 7
   arrived 35.5 ps after the capture clock of bank 3 on the global routes.
   About 20 ps of that is the 5% derate of the two clock paths, 9.1 ps is
   given back as their shared part, and the rest comes from bank 7's branch,
   which holds a ``BUFx4`` where bank 3's holds a ``BUFx12f``. Evening out
   the tree (not skew on purpose) was tried as trial T2. The enqueue inputs
   could take useful skew at ``u_ingress.enq_ready``, which is clocked
   36 ps before the mean.
5. RTL, last, only for a class that the other levers were seen not to close.
   For the walk, the change would remove levels without adding a cycle, for
   example bank selects decoded from registers or a multiplexer for each
   half of the row.

22.4 Trials
===========

Trial T1 took every repair from placement on to high effort. At global
route the walk met by +13.2 ps (25 levels, all SLVT), the bitmap by +33.0 ps
and the enqueue inputs by +8.0 ps, with no overflow and 0.1% of the die above
100% (106% at worst). Trial T2 added the evening of the tree after it was
built. Its one round gained nothing on the placed wires and was taken back,
so its tree and placement were those of T1, and it was stopped before global
route. No RTL change was made, because sizing closed every class. The
figures of the trials are in the record of run r26.

22.5 Budgets
============

The outline is that of 2.1, so the cells must fit its core. The figures
below are for T1, the grade as built.

* Area. The floorplan check holds the placed cells to 72% of the core and
  the placeable density to 66% (68% from release 3.2 on). Synthesis at 1 GHz started at 63.4% (target
  63%, 2.1: 63.2%), and T1 placed at 69.2% (2.1: 68.6%) with a placeable
  density of 62.6% (2.1: 61.6%). At global route T1 used 0.5% more cell area
  than 2.1, which keeps the spares of 2.1 without any limit raised.
* SLVT. The share rose from 11.0% after the tree to 18.2% after the
  global-route repair, against the limit of 32%, and the cell audit of the
  final netlist reads 18.13% of 58,550 cells, none of them a flop, clock gate
  or clock buffer. SLVT leaks about ten times as much as LVT, but leakage at
  TT rose only from 1.323 mW (2.1) to 1.395 mW, against the estimate of about
  0.2 mW more. Power at TT with the workload rose from
  67.8 to 75.6 mW, 6.2 mW of it in the memories at the faster clock (run
  r26).
* Static drop. The drop analysis of the sign-off adds the memory power of
  the limits (2.8 mW a bank, 1.68 mW a table) to each memory's own power at
  the workload's activity, 59.5 mW for the ten memories in all. The drop
  read 1.52% (10.6 mV) on VDD and 0.80% on VSS, both worst at ``u_tails``
  (2.1: 1.35% and 0.71%), which leaves 1.48% on VDD to the chip's grid.
* Hold. Faster cells shorten the hold paths too. Hold at FF met by
  +12.3 ps in both modes (2.1: +11.9 ps), worst on a scan path from a spare
  flop, after the repairs of the tree, routing and ECO stages.
* Scan. The grade keeps the 24 chains of 2.1 (298 or 299 flops on ``clk``,
  18 on ``tclk``), with 32 places free. No register was added.

22.6 Gate for detailed routing
==============================

In 2.1 the placed slack (+90.4 ps) fell by about 60 ps to the routed layout,
and the placement of the derivative repairs only to +35 ps, so a placed gate
would need that margin raised to it. The grade is judged at global route
instead, whose slack read 18 to 32 ps below sign-off in the derivative's
trials and in 2.1. Detailed routing starts only from a global-route slack of
at least 0 ps with no overflow (``route_start_slack`` in the grade's
settings). T1 passed it at +16.6 ps (the stage's report, both corners
loaded) and +8.0 ps (the class report at SS alone).

In the grade the internal classes gained only 14 to 17 ps from global route to
sign-off (walk +13.2 to +27.2 ps, run r26), and the enqueue inputs 59 ps,
because their budget counts from the mean arrival of the registers, which the
global routes placed 36 ps after ``u_ingress.enq_ready``. The gate is kept on
the stage's report, and it leaves the walk about its global-route slack plus
14 ps at sign-off. The routed ECO repairs shift-mode hold last, with the shift
constraints in place of the functional ones. In the first routed layout it
put a hold buffer on a bank address, and the layout missed setup at sign-off
by 25.2 ps. That repair now holds every net of a functional path within
100 ps of setup, and ``make grade`` times the finished block again in the
functional mode and stops on a setup miss (``flow/final_timing.tcl``).

22.7 Spares at the grade's slack
================================

The spares keep the islands and the reach check of 2.1 (11 um for gates,
24 um for flops). With the sign-off derate, a one-gate fix with a spare r um
away adds 1.05 x (12.6 + 2.1 r) ps (section 21.2), which is 35.9 ps at the
10.3 um that the layout reaches and 13.2 ps next to the path. A fix on a
path of sign-off slack S therefore closes only with spares within
(S / 1.05 - 12.6) / 2.1 um. The table gives that distance for each class at
the grade's sign-off (run r26).

==============  =========  ==================  ===========================
Class           Sign-off   One-gate fix        Metal-only fix at 10.3 um
                slack      reaches
==============  =========  ==================  ===========================
pointer walk    +27.2 ps   6.3 um              no
bitmap          +48.0 ps   15.8 um             yes, light load only
ingress         +74.3 ps   27.7 um             yes
enqueue inputs  +66.9 ps   24.3 um             yes
advertisement   +90.1 ps   34.9 um             yes
pick            +112.4 ps  45.0 um             yes
==============  =========  ==================  ===========================

On the pointer walk, and on every path within 35.9 ps of setup, no
metal-only fix closes at the reach of the islands: a gate closes only within
6.3 um of the path with a light load, a fix of two levels adds about 8 ps
more, and a spare flop 20.7 um away adds about 28.2 ps to the path that it
launches. The islands and the reach check stay as in 2.1, so a fix elsewhere
keeps the reach of 2.1, and a fix on the walk needs new base layers. The
metal-only ECO stage (``make eco-metal-signoff``) is set up for 2.1 alone,
with its settings, constraints and limits, so a fix on the grade would also
need a variant of that stage at 1 GHz, which does not exist yet.

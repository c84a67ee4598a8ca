==============================================================================
Kirkjufell-PIFO design review
==============================================================================

The plan of Kirkjufell-PIFO, which is its specification with the floorplan and
clocking, was reviewed before any design work. The findings came from reading
the plan and the requirements only. Each concrete case was worked through the
plan step by step, and the budgets, pin counts and floorplan sizes were computed
again. Nothing was run for the review. A second review of the plan, made in the
same way, followed and gave six further cases. Three more faults were found
later by the testbench, not by a review, and are kept in section 3 in the same
form.
A change of the refill engine after the RTL freeze was reviewed in the same way
(section 4), and so were the change of release 1.1 (section 5), the
floorplan plan of the compact derivative (section 6), the spare-cell plan
of release 2.1 (section 7) and the 1 GHz speed grade (section 8). The window
of release 1.3 was reviewed in the same way once its RTL had passed the
bench, and section 9 gives what that review found and what was done.

Every finding of sections 1 to 6 held for the plan and led to a fix in it,
except R9, which was not adopted. Each of those fixes is part of the
specification and the interface document. The findings of section 7 held for
the plan as it then stood. S1 to S3 led to fixes in the plan and the layout of
release 2.1, S4 to a statement in the plan, and S5 to none, since release 2.1
replaces release 2.0 at the head. A covering test
is a run of the self-checking testbench, named by its ``+test`` argument, and a
covering run is a stage of the flow. Each is recorded in the run table when it
is made.


------------------------------------------------------------------------------
1. First review
------------------------------------------------------------------------------

The findings of the first review are listed below.

===  ===========================  ========  =========================  ======================
No.  Failing case                 Severity  Fix, or reason for none    Covered by
===  ===========================  ========  =========================  ======================
R1   The advertisement is (A,     high      A grant sampled at edge t  ``+test=grants``
     B). A grant of slot 0 is               names the advertisement
     sampled at edge s and one              launched at t-2. Two
     of slot 1, chosen from the             advertisements are kept,
     same advertisement, at s+1.            with entry tags followed
     The registers then hold (B,            through shifts. A grant
     C), so the second grant                for an empty slot or a
     takes C and B stays queued.            departed element is
                                            dropped and counted.
R2   E (rank 100) is the largest  high      An eviction pushes onto    ``+test=order``, and
     entry of a full array. B               the head of its bucket.    the model's order
     (rank 100) arrives later                                          check in every run
     and is appended to its
     bucket. An insert of rank
     50 evicts E behind B, so B
     leaves first.
R3   The array is full with       high      An enqueue is appended     ``+test=order``,
     largest rank 100, so D                 when its own bucket or a   ``+test=workload``
     (rank 100) is appended. A              lower one holds an
     grant makes room, and A                element or has an
     (rank 100) finds no lower              operation in flight. The
     bucket occupied, enters the            occupancy bit is set at
     array and leaves before D.             the decision.
     An append in flight gives
     the same result.
R4   The array is full and only   high      An eviction happens only   ``+test=order``,
     entries 46 and 47 are                  when the array would       ``+test=grants``, and
     eligible. A grant of 47 is             still overflow after that  the scoreboard on
     sampled in the cycle of a              cycle's removal, and       every run
     lower-rank insert that                 never takes an entry of
     evicts 47 too, so one                  the recent
     handle leaves twice.                   advertisements. It now
                                            also takes only the top
                                            entry of a rank (T1).
R5   At a threshold of 47, three  high      The refill counts inserts  ``+test=refill``,
     refills from bucket b are              in flight, the threshold   ``+test=fill`` (all
     in flight when two enqueues            is capped at ``DEPTH`` -   2,048 cells free at
     land, and two refilled                 8, and appends and         the end)
     elements go back to b.                 refills of one bucket are
     Their append reads tail Z              ordered in one stage.
     while Z is being refilled
     and rewrites Z after it has
     joined the free list, so Z
     is sent twice.
R6   The time is 0xC000 and an    high      The capture flops have no  ``+test=reset_timer``,
     entry is eligible at                   reset. A time-valid flag   ``+test=reset_core``,
     0xC100. A timer reset                  holds the time and         ``+test=reset_both``
     clears the capture register            freezes eligibility until
     to 0, the difference                   successive samples agree.
     becomes 0x3F00 and the
     entry is eligible 819 ns
     early. After a core reset
     the time reads 0 for a few
     cycles.
R7   ``SHIFT`` goes from 0 to 2   high      ``BASE`` and ``SHIFT``     ``+test=config``
     while A (rank 100) waits in            are written only while no
     bucket 100, and later ranks            element is in a bucket or
     100 and 300 map below it. A            in flight, and are
     threshold of 0 stops the               refused otherwise.
     refill, and one of 48                  ``THRESHOLD`` takes 1 to
     evicts every refilled                  ``DEPTH`` - 8.
     element again.
R8   A core reset in mid-         medium    Every clock gate's enable  ``+test=reset_core``
     traffic, while the gate of             includes the reset.
     a front bank or bitmap
     group is closed, leaves old
     entries and occupancy bits.
R9   The locked ceiling of        not       The 49,000 of the          cell count in the run
     98,000 cells is twice the    adopted   requirement is an          table at each
     planned size, and with the             estimate, and synthesis    synthesis. The first
     allowed ratio of 1.5 a                 settings alone move a      synthesis set
     synthesized netlist of                 count by half. The         ``FRONT_BANKS`` to 4.
     147,000 cells would pass.              ceiling only stops gross
                                            growth. The count is
                                            reported against 49,000
                                            and ``FRONT_BANKS`` is
                                            set to come nearest.
R10  With 10 um channels the      medium    The channel width is       floorplan script seen
     bank row needs 187.76 um,              derived from the outline   to fail once on a too
     2.24 um less than the                  and is at least 8 um. The  narrow outline
     estimated 190 um core. A               floorplan script fails
     smaller mean cell area                 when the row does not
     gives a narrower core, and             fit.
     the row overhangs it.
R11  880 macro inputs need 50 ps  medium    6,000 cells are budgeted   hold at FF after
     of hold at FF, which is two            for tree, hold and         routing in every mode,
     to five buffers each (1,760            repair, the derate is      and the cell count
     to 4,400 cells), and scan              stated, and the macro      after routing (not yet
     shift hold adds about                  clock pins are balanced    run)
     1,300. The typical-only                on the register tree.
     views are derated by 10%,
     so a bank's clock to output
     is 240 ps. None of this was
     budgeted.
===  ===========================  ========  =========================  ======================

The first review also checked the port budgets inside the block (357, 581 and
637 ps), the insert port's load of about 0.67 inserts a cycle, the bank
accesses a cycle against eight banks, the latency staging (five cycles to the
advertisement, two to ``desc_valid``), the pins per edge, the chain lengths of
about 205 flops, the static drop per macro, and the locked periods,
uncertainty, modes, budgets, layers and maximum delay. It found no fault in
them.


------------------------------------------------------------------------------
2. Second review
------------------------------------------------------------------------------

The cases of the second review are listed below, with the fix that the plan
took for each.

===  ===========================  ========  =========================  ======================
No.  Failing case                 Severity  Fix, or reason for none    Covered by
===  ===========================  ========  =========================  ======================
S1   Element E with eligible      high      A sweep in spare bank      ``+test=aging``
     time 0 waits 110 us (34,375            cycles visits every cell
     ticks) in a high bucket.               in use at least once
     Its age is then above 2^15             every 2^14 ticks and
     ticks, so it looks not yet             rewrites a passed
     eligible until the time                eligible time to now. An
     wraps at 209.7 us. A front             entry evicted with its
     array refilled with such               eligible bit set is
     elements leaves the port               written with now.
     idle for about 100 us with
     a full backlog.
S2   The advertisement is steady  high      The transmit scheduler     ``+test=grants``, and
     at (A, B). A scheduler that            never grants a handle      the grant interval of
     grants slot 0 at every edge            that it granted at either  ``+test=workload``
     names A at edges 10, 11 and            of the two preceding
     12, because the                        edges, which sustains two
     advertisements launched at             grants every three
     edges 9 and 10 still show              cycles. The testbench's
     it. Two grants are dropped,            scheduler model follows
     which gives 298 M grants a             this rule.
     second against 595 M.
S3   ``rst_n`` clears the         high      The synchronizer has no    ``+test=reset_core``
     synchronizer                           asynchronous clear and     and
     asynchronously, and its                samples ``rst_n`` as       ``+test=reset_both``
     output feeds the data logic            data, so assertion and     at minimum length, and
     of synchronous-reset flops.            release are timed on       setup and hold of the
     Asserted just before an                ``clk``. The same holds    reset paths at sign-
     edge, it reaches some                  for ``trst_n``. The        off
     ``desc_handle`` flops                  minimum reset lengths
     before the edge and                    include the synchronizer
     ``desc_valid`` after it, so            delay.
     the buffer manager takes a
     valid descriptor with a
     wrong handle.
S4   After a pause the array is   high      The refill prefetches the  ``+test=refill``, with
     full and 500 buckets hold              pointers of the next       the rate measured over
     one element each, while                occupied buckets. One      one-element buckets
     enqueues are appended at               refill every 1.5 cycles
     high ranks. Each refill                is specified, also across
     waits for its bucket's                 one-element buckets.
     empty test before the next
     bucket is found, so refill
     gives 0.33 to 0.5 elements
     a cycle against 0.67
     granted.
S5   The array is full and the    high      The bucket test is         ``+test=order``
     buckets are empty, with V              repeated at the insert
     (rank 20, not eligible) and            stage, counting the
     L (rank 21, advertised) on             evictions of earlier
     top. W (rank 5) and X (rank            inserts, and an insert
     20) arrive back to back and            that fails it becomes an
     both go to the array. W's              append.
     insert evicts V, and X's
     insert evicts X to the head
     of the bucket, ahead of V,
     so X leaves first.
S6   The array is full, E has     high      The eviction candidate is  ``+test=grants``
     the highest rank and is the            chosen one cycle ahead
     only eligible entry. The               and masked from the pick
     pick selects E for the                 only in a cycle that
     advertisement launched at              really evicts.
     edge 1, while an insert of
     rank 5 evicts E at the same
     edge. The grant of E at
     edge 3 is dropped.
===  ===========================  ========  =========================  ======================

The outcome of each case after the RTL and the testbench were written is
listed below.

===  ============================================  ==============================
No.  Outcome                                       Run
===  ============================================  ==============================
S1   fixed by the sweep and by the refresh of a    ``+test=aging``
     passed eligible time at eviction and append
S2   fixed in the specification and in the         ``+test=workload``, one grant
     testbench's scheduler                         every 1.33 cycles
S3   fixed, the assertion of each reset is timed   ``+test=reset_core``,
     through its synchronizer                      ``+test=reset_both``
S4   holds for the stated case, but open for       unit benches of the bucket
     one-element buckets in separate table         unit, 0.767 and 0.285 refills
     words, and listed as open                     a cycle against 0.667
S5   fixed by the recheck at the insert stage      ``+test=order``
S6   fixed, the candidate excludes the pick and    ``+test=grants``
     is masked only in a cycle that evicts
===  ============================================  ==============================


------------------------------------------------------------------------------
3. Testbench findings
------------------------------------------------------------------------------

The faults below were found by the testbench, not by a review. Each was fixed
in the specification and the RTL. T3 was found in the refill engine of section
4 while tests were written for its surviving mutants.

===  ===========================  ========  =========================  ======================
No.  Failing case                 Severity  Fix, or reason for none    Covered by
===  ===========================  ========  =========================  ======================
T1   The largest entries of a     high      An entry may be evicted    ``+test=order``,
     full array are P and Q of              only when it is the top    ``+test=random``
     equal rank, Q younger and              entry of its rank. When
     above P. Q is in a recent              that entry is protected,
     advertisement, so P is                 no entry of the rank is
     evicted to the head of its             evicted. With no
     bucket. Q leaves from the              candidate the new element
     array and P only after a               leaves, an enqueue to its
     refill, so the older                   bucket tail and a refill
     element leaves last (random            to its bucket head.
     run, seed 81).
T2   Every cell is in use, and    high      While an append waits for  ``+test=fill``,
     the front array holds                  a cell and the array       ``+test=random``
     ``THRESHOLD`` or more                  holds fewer than
     entries but fewer than                 ``DEPTH`` entries, with
     ``DEPTH``, and no grant                the inserts in flight
     arrives. An accepted                   counted, the refill runs
     element that must be                   and frees a cell.
     appended waits for a cell,
     the refill does not run,
     and the ingress stalls
     with every transfer behind
     it (random run, seed 28,
     and a probe).
T3   The sparse workload with     high      No word is loaded while a  ``+test=hot``
     its hot bucket inside the              list below the held words
     backlog. The engine holds              waits, so a preempted
     word 126 with changed                  word is left before the
     heads when bucket 241                  next word is taken.
     fills again below it. It
     writes back its heads, then
     loads a new ahead word,
     which cancels the
     preemption, and reads one
     more element of bucket 504.
     Every third cycle this
     repeats, and bucket 504 is
     served ahead of older
     elements of bucket 241.
===  ===========================  ========  =========================  ======================


------------------------------------------------------------------------------
4. Review of the refill change
------------------------------------------------------------------------------

The refill engine was changed after the RTL freeze to reach the required refill
rate with one-element buckets in separate table words (specification, sections
4.4, 8.1 and 18.7), and parity checking was added (section 8.6). The changed
specification was reviewed in the same way as the plan, from the requirements
and the documents only, with the cases of equal ranks in flight, the append and
refill race of R5, the threshold and capacity limits, the sweep, a core reset
in mid-refill and a refused configuration write. Its findings are listed below.
Cases 3 (capacity with the ahead slots held), 4 (the sweep) and 5 (core reset)
held.

===  ===========================  ========  =========================  ======================
No.  Failing case                 Severity  Fix, or reason for none    Covered by
===  ===========================  ========  =========================  ======================
V1   Bucket b holds only Z. Its   high      Held already. The          ``+test=refill``,
     head read is issued while              returning word takes the   ``+test=order``,
     an append of Y links                   new link from the          ``+test=random``
     behind Z, so the settle is             pipeline, and a link
     not made early. If Z                   write to a cell that a
     returned with next = Z, Y              refill has read is
     would be lost and the link             dropped. Both rules are
     write would land on a                  now stated in section
     freed cell.                            4.4.
V2   The engine holds word 12     high      Held already. Every head   ``+test=sparse``,
     in an ahead slot when an               that the pointer stage     ``+test=random``
     append to an empty bucket              writes into a held word
     of word 12 writes its head             is also written into the
     to the table. The slot's               engine's copy, and the
     copy would stay stale.                 pointer stage takes a
                                            held word's head from the
                                            copy. Now stated in 4.4.
V3   At ``THRESHOLD`` = 24,       high      Held already. A refill     ``+test=refill``,
     three refills are in                   has priority at the        ``+test=fill``, the
     flight while eleven                    insert port, so an         assertion that no
     enqueues of lower rank                 enqueue insert waits and   refill insert meets
     take the insert port                   the array cannot pass      an eviction
     first, so the array fills              ``DEPTH`` before the
     and the refills go back to             refills land. Now stated
     their bucket head in                   in section 10.
     reverse order.
V4   X is the only element of b   medium    Held already. The          ``+test=order``,
     and is settled early. If               bitmap bit of a settled    ``+test=config``
     the bitmap bit were                    bucket is cleared only
     cleared at the settle, an              when its read returns,
     enqueue of X's rank could              as for any refill, and
     enter the array ahead of               the refill counts as in
     X, and a ``BASE`` write                flight until inserted.
     could be applied while X is            Now stated in 4.4.
     in flight.
V5   An injected element word     medium    Bit 1 now inverts every    ``+test=parity``
     that the next append                   lane that the commit
     bypasses is rewritten                  writes. The interface
     before it is read, so the              document gives two
     count is 0 or 1 for one                sequences with a count of
     port sequence, and bit 1               1 or 2 that a testbench
     does not say which pointer             can check at the ports.
     it hits.
V6   Only grants change the       low       Section 18.12 corrected.   ``+test=sparse``
     advertisement in the                   A ``FRONT_COUNT`` read as
     sparse run, so the grant               the last packet of the
     rate is exactly one every              window must return at
     1.5 cycles, and the 32                 least 16. The table of
     starting entries could hide            18.7 is filled from
     a refill rate of 0.55. The             measured runs.
     table of 18.7 still held
     placeholders.
===  ===========================  ========  =========================  ======================


------------------------------------------------------------------------------
5. Review of the 1.1 change
------------------------------------------------------------------------------

Release 1.1 changes the old-tail links and the refill engine to close the two
rate misses of release 1.0 (specification, sections 4.4, 8.7, 18.13 and 18.14).
The changed specification was reviewed from the requirements and the changed
documents only, with concrete cases worked by hand and nothing run: an append
and a refill of the same list in flight, an eviction to a bucket whose tail is
in a link slot, a grant of the last front entry while the hot list refills,
equal ranks, a full free list, a core reset with slots busy, a configuration
write while slots are busy, and cases of the quick list. The review stopped
after five serious faults. Its findings are listed below. The cases of the
grant of the last front entry, the full free list, the core reset and the
configuration write held. The covering cases were added to the testbench after
the review, and each was seen to fail on an RTL copy with the rule removed or
on a reversed expected order. Q7 rests on the sign-off's timing of the ECO
rather than a test.

===  ===========================  ========  =========================  ======================
No.  Failing case                 Severity  Fix, or reason for none    Covered by
===  ===========================  ========  =========================  ======================
Q1   A link slot's tail read      high      Held already. The slot     ``+test=quick`` (in
     returns while a new element            keeps the returned         ``order+hot+quick``),
     write or free-list link                element in its element     case 5
     takes the same bank, so the            register, which release
     write-back from the                    1.0 had for links from
     returning data cannot go               the pipeline, and writes
     out in that cycle. If the              it later. Now stated in
     word were held nowhere, the            8.7.
     old tail would keep next =
     itself and the later
     elements would be lost.
Q2   Bucket 241 is the quick      medium    Held already. A commit     ``+test=quick``, cases
     list in word 60. An                    that makes another list    2 and 3
     eviction to bucket 240                 of the quick word
     makes a second list of word            occupied marks the quick
     60 occupied, but the word              list, so the mask ends in
     bit was already set and                the cycle after the
     masked, so the engine would            commit to 240 and the
     refill 241 ahead of 240.               word shows as a list
                                            below. Now stated in 4.4
                                            and 8.1.
Q3   The quick list's only        medium    Held already. The quick    ``+test=hot``, 1.3921
     element is settled and the             word stays masked in the   grants (run r14)
     list is given up. The word             cycle after it is given
     bits lag by a cycle, so the            up. Now stated in 4.4.
     word still shows occupied
     and would cause a flush and
     reload at every drain.
Q4   A followed quick list is     medium    Held already. A push to    ``+test=quick``, cases
     given up, and its head                 the quick list updates     1 and 4
     write-back meets an                    the copy and writes
     eviction onto the same                 u_heads itself, so the
     bucket in the pointer                  copy needs no write-back.
     stage. The write-back could            The write-back is issued
     land after the eviction's              only in a cycle with no
     head write and lose it, or             commit, and the list
     the eviction could read the            stays held until then.
     stale head.                            The port priority is
                                            stated in 4.4.
Q5   The 87 new flops sit         high      The ECO adds each new      ``make scan-check`` on
     together in the refill                 flop to the nearest chain  the ECO netlist (run
     engine. Added to their                 with room below 300.       r14)
     nearest chains, two to four            Stated in 18.9.
     chains would take 22 to 44
     each and exceed 300.
Q6   The rule that an append      medium    Stated once in 4.4: an     ``+test=order``,
     waits while a read of its              append in the cycle the    ``+test=random``
     old tail is in flight was              read is issued links
     given only in section 19,              behind it, and one whose
     while 4.4 had appends link             old tail is being read by
     behind the element being               an earlier read waits
     read.                                  until it returns. The
                                            rule is that of release
                                            1.0.
Q7   The link write from the      medium    Timed by the ECO's repair  sign-off ``slack``
     returning tail read and the            and the sign-off at SS     (r14: -40.3 ps, r15:
     compare of the returning               (runs r14 and r15), which  met at +20.9 ps)
     next cell with the cells               gives the slack of these
     being written add logic to             paths. No budget is
     one-cycle paths from the               derived in section 18.
     bank outputs, for which
     section 18 gives no budget.
Q8   With SHIFT = 0, the array    medium    Held already, and outside  ``+test=quick``, case
     holds 31 entries with the              the change. The insert of  6
     top of rank 5. Y and then              rank 3 fills the array,
     N, both of rank 5, arrive              so Y lands on top and is
     in consecutive cycles after            diverted to the tail of
     an enqueue of rank 3. If Y             bucket 5 before the
     were decided for the front             append of N reaches it,
     and then diverted behind N,            and Y leaves first.
     the younger N would leave
     first.
Q9   Section 4.4 and 18.14 said   low       Now stated: it is read     ``+test=fill``,
     the quick list is read in              whenever a refill is       ``+test=hot``
     the next cycle without the             wanted.
     refill decision, which
     would overfill the array.
Q10  Section 8.7 gave 2 cycles    low       Figures made consistent,   none needed
     for release 1.0 where 18.13            and the 1.1 figures name
     gave 2.083, and the 1.1                run r14.
     figures named no run.
Q11  The interface document said  low       Interface document         ``+test=parity``
     an old tail that receives a            section 5.5 corrected: a
     link counts nothing for                slot's read counts once,
     parity, while a slot's tail            a pipeline link nothing,
     read is checked.                       and a refill read of a
                                            written word is not
                                            checked.
===  ===========================  ========  =========================  ======================


------------------------------------------------------------------------------
6. Review of the compact derivative
------------------------------------------------------------------------------

Release 2.0 lays out the RTL of release 1.1.1 anew in an outline of at most
20,000 um2 (specification, section 20). Its plan, which was section 20 with the
settings of both macro arrangements, was reviewed against the budgets from the
requirements, the plan, the stage scripts, the LEF of the macros and the
records of releases 1.0 and 1.1.1. The review computed the figures of section
20 again and worked the cases by hand. Nothing was run for it, and it read no
trial result. The first trials of both arrangements (A1 and B1 of run r20) had
been placed and routed before the review, and A2, A3 and B3 followed it. The
review stopped after five serious faults. Its findings are listed below, with
the plan as it then stood.

===  ===========================  ========  =========================  ======================
No.  Failing case                 Severity  Fix, or reason for none    Covered by
===  ===========================  ========  =========================  ======================
C1   The plan ranked the          high      The arrangements are       Worst bank-to-bank
     arrangements by the span               ranked by the worst pin    paths by name at
     from bank 7 to bank 4 at               span over all 64 pairs     placement and global
     the pin edges. The bucket              (section 20.3): 180.8 um   route in each trial
     unit addresses every bank              for 1.0, 167.4 um for A,   (run r20)
     from one multiplexer of all            219.3 um for B. B is not
     eight ``rd_out``, so all 64            taken.
     pairs are paths. With the
     pin positions of the LEF,
     B's worst pair (bank 0 to
     bank 7) spans 219.3 um
     against 180.8 um in 1.0.
C2   In B the inner end of each   high      Counted in section 20.3    ``channel_usage.py``
     street is the only exit                (about 420 nets through    on B1 and B3 (run r20)
     below M5 of the lower                  9.84 um). B is not taken.
     channel, and the upper
     channel sends all its
     ``rd_out`` the same way,
     about 420 nets through
     9.84 um. The plan said no
     mouth served more than one
     pair.
C3   The plan held the estimated  high      Section 20.5 states the    sign-off ``ir`` of the
     drop of 1.9% to the whole              drop against the 3% and    derivative, and the
     3%, but the integration                the share left to the      integration notes,
     notes leave the chip's grid            chip's grid, which the     section 13
     1.34% beside the block's               integration notes give
     1.66%. The cells' power                for release 2.0 from the
     also moves into 24% less               measured figure. The
     area, so the drop over                 estimate is now about
     logic rises to about 2.1%.             2.1%.
C4   In A the south pins stand    medium    The buffer of a pin over   Placed DEF of A3: none
     over banks 3 to 6. The port            a macro is placed          of the 208 port
     buffers are inserted at the            straight in from the pin   buffers in a channel
     pins and legalized into the            beyond the macro           (run r20)
     nearest free rows, which               (``place.tcl``). The
     are the bottoms of channels            placement of 1.0 is
     2 to 4 (58 buffers in A2).             unchanged byte for byte.
C5   The 72% core ceiling lets    medium    The floorplan check holds  ``make layout-check``
     the cells grow to 67% of               the cells and taps to the  of every trial (run
     the placeable area in A and            global placement target    r20)
     74% in B, above the                    of 0.66 over the
     placer's target of 0.66, so            placeable area.
     the check no longer guards
     the density that binds.
===  ===========================  ========  =========================  ======================

In release 2.0 the last 20 south pins, the time base with its clock and the
resets, stand over channel 3 itself (run r20, trial A7), so their buffers sit
in it beside them and that channel serves 298 nets. Over the bank, their
timing models read more hold slack than the block allows (integration notes,
section 3.3).

The lesser points were taken in as follows. The west edge holds 55 pins. The
channels of A are stated with their widths, and the outline comment counts
M5 tracks. The pointer tables of B now follow the M5 track phase of 1.0 (run
r20, B3). The hand-off check of the derivative is the subject of integration
notes section 13. The placement gate of +30 ps is a rule of the trials and is
not enforced by the flow, whose global route stops only below -20 ps. The
review also found without fault the outline, the area budget, the fit of both
rows, the macro and pin places, the port budgets, the chain lengths of 297 or
298 flops, the hold buffer room in the channels and the macro grid over the new
macro places.


------------------------------------------------------------------------------
7. Review of the spare cells
------------------------------------------------------------------------------

Release 2.1 lays out release 2.0 again with spare cells in its base, so that a
fix after tape-out changes only metal and via layers (specification, section
21). The review read sections 20 and 21 of the specification, the Spares
section of ``flow/settings_compact.tcl``, ``flow/spares.tcl``,
``scripts/spare_delay.tcl``, the records of runs r20 and r21, the build and
sign-off of 2.0, the sign-off command's help on closing and on frozen
layouts, and the first 2.1 layout with its reports and scan chains. The
settings and the placement step were revised while the review ran, and a
second 2.1 layout was built and signed off from them, so the review measured
both. Small scripts written for the review gave the reach of each kind, the
density of 10.8 um bins, the cells in the channels and their mouths, the chain
lengths and the routed length of the scan and spare nets. The review also ran
``scripts/spare_delay.tcl`` again, timed a spare against the loads of the
worst paths with the same Liberty, and summed the leakage of the mix from it.
It stopped after five serious faults, which are listed below.

===  ====================================  ========  ======================================  ========================
No.  Failing case                          Severity  Fix, or reason for none                 Covered by
===  ====================================  ========  ======================================  ========================
S1   With the grid of section 21.3 the     high      Taken: the grids fill the core from     Reach check of make
     reach check fails for all 13 kinds              edge to edge with centres half a step   compact-checks: gates
     on the first 2.1 layout: gates at               from every edge (gates at most 10.26    9.99 to 10.29 um, flops
     13.1 to 14.6 um against 12 um, flops            um, flops at most 21.6 um), an island   20.68 um (runs r22 and
     at 27.8 um against 24 um, with 147              is cut into rows of at most 2.0 um and  r24)
     cells beyond the limit of ``tie_hi``            moves to the nearest free place within
     and 350 beyond that of the flop. The            half a step, and each channel holds
     flop rows start 5.4 um into the core            four gate islands and two flops
     and step by 21.6 um, so the last row            (section 21.3, ``flow/spares.tcl``).
     stands 15.7 um below the north edge             Sections 21.3 and 21.5 are restated
     and the last column 17.9 um from the            from the layout.
     east edge. Along the north edge,
     where the pick and grant logic
     stands, 182 cells are beyond 24 um
     (``rebuffer53`` at 27.5 um). Grid
     places inside a macro's clearance
     are dropped, so ``_056478_`` beside
     ``u_tails`` is 27.8 um from one. The
     kinds at the east end of an island
     stand up to 3.5 um east of its grid
     point (4.9 um with a flop), so the
     enqueue port buffers at the west
     edge
     (``port_buffer_enq_handle_15_5713``)
     are 14.6 um from ``tie_hi``. Two
     channel islands 21 um apart leave
     the read multiplexer's ``_067753_``
     in channel 3 at 13.1 um from a NAND
     and ``scan_out_inverter_4`` at the
     foot of channel 2 at 14.6 um from
     ``inv_s``.
S2   Section 21.2 budgets a fix against    high      Taken: section 21.2 derives the reach   scripts/spare_delay.tcl;
     the +46.9 ps of 2.0 with the spare              from the sign-off slack of 2.1 with     sign-off of 2.1 (run
     driving one ``INVx1``. The 2.1                  the 5% derate, gives the added delay    r24); trial ECO (run
     layouts sign off at +42.8 ps (first,            by load, puts a spare that must drive   r23)
     ``u_bucket.ahead_word[0][6]`` to                2 fF or more ahead of the net's
     ``u_bitmap.later_word[1]``) and                 driver, and names the fixes that
     +40.6 ps (second, bank 0                        cannot close on the worst paths.
     ``rd_out[52]`` to bank 4
     ``addr_in[1]``), so a gate at 12 um
     (37.8 ps) leaves +5.0 and +2.8 ps,
     at and below the 5 ps margin, with
     nothing for the estimate. The flow's
     timer, in which the metal-only trial
     on the first layout reports its
     slack, gives +30.3 and +28.2 ps. On
     the second path the last gate drives
     13.8 fF into ``addr_in[1]`` and
     ``_082457_`` drives 12 loads (8.9
     fF). A ``NAND2xp5`` spare at 12 um
     that drives 2, 9 or 13.8 fF adds
     47.3, 83.9 or 108.0 ps at SS, so one
     level does not close on the worst
     path. The table also leaves out the
     5% late derate of the sign-off.
S3   The revised grid moves an island      medium    Taken: grid islands keep the clearance  Floorplan check spare
     that meets a bank's clearance to the            of 2.16 um from every channel as from   grid; mouth usage of run
     nearest free place. The channel                 the macros, so none stands in a mouth.  r24
     obstacles end at the top of the                 The flop islands of the grid fall from
     channels (44.16 um), so islands of              31 to 27.
     the row above the banks that stand
     over a channel settle in its mouth.
     In the second layout each mouth
     strip of 2.28 um holds a gate island
     and a flop island, 1.39 um2 of
     spares in each: ``g02_04`` and
     ``f01_01`` in channel 1, ``g06_04``
     and ``f03_01`` in channel 2, whose
     mouth was the busiest of 2.0 at 71%,
     ``g11_04`` and ``f05_01`` in channel
     3, ``g15_04`` and ``f07_01`` in
     channel 4. Section 21.3 keeps
     islands clear of the mouths, where a
     later fix would also route its new
     nets.
S4   Every spare flop is on ``clk`` and    medium    Not taken: the plan keeps every spare   Section 21.1
     in a ``clk`` chain. A fix in the                flop on clk, and section 21.1 states
     timer domain (the 16 capture flops              that the timer domain has no register
     of ``time_gray`` and the timer reset            spare, so a fix there uses spare gates
     synchronizer, the 18 flops of chain             alone.
     23) that needs a register has no
     spare. Moving a spare flop's clock
     pin onto the ``tclk`` tree is a
     metal change, but it leaves a
     ``tclk`` flop in a ``clk`` chain.
     The chain tables of the scan shift
     check stop on a chain that mixes
     clocks, and in that check ``tclk``
     rises 3.7 ns after ``clk``, so that
     flop takes the bit that its
     predecessor took in the same cycle
     and the chain shifts one stage
     short.
S5   The spares stand in the settings of   medium    None: 2.1 replaces 2.0 at the head.     Record of the sign-off
     the derivative itself, so ``make                make compact builds 2.1,                of 2.1 (run r24),
     compact`` builds 2.1 in                         runs/signoff.csv holds its figures,     release run r25
     ``build/compact`` and ``make                    and 2.0 is built from its release
     compact-signoff`` signs it off on               commit 6788d62, as the README and the
     ``signoff/pifo_compact.toml``, whose            release notes say.
     record holds the figures of 2.0. The
     whole sign-off of the second layout
     passed every item but ``record``:
     cell area 6,756.0 um2 against
     6,613.9 (within 132) and wire
     417,630 um against 408,100 (within
     8,160). Recording 2.1 would replace
     the record of 2.0, and release 2.0,
     which the README names as the
     derivative to take, could no longer
     be rebuilt from the head as 1.0 and
     1.1.1 still are.
===  ====================================  ========  ======================================  ========================

The lesser points are these. The four-state reset check watches only the ports
(``enq_ready``, ``adv_valid``, ``desc_valid`` and ``desc_reply``), so it never
sees a spare flop, and its row in section 21.6 should say so. A spare flop is a
new launch point, so its hold is not settled by the rule that a spare only adds
delay. In the second layout the worst hold at SS in the functional mode is the
scan path from ``spare_f07_01_ff``, at +24.0 ps. In the first layout six leaf
buffers inside the channels clock seven of the eight channel flops, five of
them a single flop each. Chain 0 begins with the eight channel flops, which
takes about 420 um of scan wire along the bank row in the second layout. The
revised pitch of 10.26 um is not a multiple of the M5 strap pitch of 5.4 um, so
the reason that section 21.3 gives for its pitch no longer holds. The table of
section 21.3 names a run r24, which has no record in ``runs/``.

The review found without fault the counts and area of the first mix (98
islands, 1,274 gates and ties, 30 flops, 106.7 um2 and 1.6% of the cell area of
2.0), the delay table of section 21.2, which ``scripts/spare_delay.tcl`` gives
again to 0.1 ps, and the leakage of 0.56 uW at TT and 5.5 uW at SS (0.77 and
7.5 uW for the revised mix). The densest 10.8 um bin after placement reads
0.795 in 2.0 and 0.759 and 0.766 in the two 2.1 layouts, and the bin of the hot
band over banks 3 and 4 reads 0.752 and 0.766 with an island in it. In the
first layout the channels hold 10 to 67 cells each against 6 to 56 in 2.0, so
the channel islands take no room from pin or hold buffers. In the first layout
the clock reaches the spare flops at 185 to 204 ps at SS, within the spread of
the registers (184 to 203 ps from the 1st to the 99th percentile). In the
sign-off of the second layout port skew, clock slew and the capacitance and
fanout of the tie nets pass. The chains hold 298 or 299 flops in both layouts
(6,863 and 6,872 flops on ``clk``). The project's equivalence run proves both
final netlists equal to the synthesized one, and on the second layout the
sign-off's structure, equiv and rtl items pass with the spares in place. A
metal-only trial on the first layout cut eight spare inputs from their ties and
used five spares on eleven nets. It routed with no router marker, and its wires
came within 2% of the Manhattan distance but for one net of 14 pins (1.18
times). Its equivalence run ended inconclusive, with the 29 unused spare flops
listed as registers without a partner, and the review did not find the cause.
The mouth usage of neither layout was measured.

The lesser points were taken in as follows. Sections 21.5 and 21.6 now say
that the four-state reset check does not observe the spare flops. The hold of
the paths that a spare flop launches is held by the sign-off's hold items like
any other register's. Section 21.3 no longer ties the pitch to the straps, and
run r24 records the layout of 2.1. The equivalence of the trial is recorded
in run r23.


------------------------------------------------------------------------------
8. Review of the 1 GHz speed grade
------------------------------------------------------------------------------

Release 3.0 closes the function of release 1.1.1 in the footprint of release
2.1 at a 1.000 ns core clock (specification, section 22). Its plan had two
reviews. The first read the plan and its draft limits against the budgets,
with the specification, the records of runs r14, r20, r21 and r24, the
derivative's settings and the memories' timing, before any trial. Its five
findings and their fixes are listed below with the run or test that covers
each.

===  ====================================  ========  ======================================  ========================
No.  Failing case                          Severity  Fix                                     Covered by
===  ====================================  ========  ======================================  ========================
G1   The pointer walk (bank 7 ``rd_out``   high      The walk closes by Vt, sizing and       Baseline row of run r26
     to bank 0 ``addr_in``) holds 240 ps             fewer levels only. The baseline         (30 levels, all SLVT,
     of clock to output, 50 ps of setup              reports its levels and Vt mix, and if   -2.8 ps at global
     and 35 ps of uncertainty, which                 Vt and sizing cannot give 82 ps and     route); T1 (25 levels,
     leaves 675 ps where 2.1 spends                  the margin, its RTL removes levels at   +13.2 ps); sign-off of
     about 757 ps. A register halves a               once without adding a cycle             run r26 (+27.2 ps). No
     long bucket's walk (0.5 refills a               (section 22.3).                         RTL change, so the rate
     cycle against 0.667), and skew                                                          goals and the locked
     gains nothing because every bank                                                        bench run on the RTL of
     launches and captures it.                                                               1.1.1 (``goals``,
                                                                                             ``bench``)
G2   The fixed outline leaves about 7%     high      Vt before area, an area budget for      Area and density columns
     of the cell area for growth: 2.1                each trial, the 1 GHz synthesis held    of run r26 (T1 6,807 um2
     placed at a density of 0.616                    to the starting utilization before      against 7,249.6 um2);
     against 0.66 and at 69.53% against              placement, and any trade of spares or   floorplan check of the
     the ceiling of 0.72, about 470 um2.             density stated with figures first.      grade (63.4%, 69.2%,
                                                                                             62.6%)
G3   The derivative's placement repairs    medium    The grade is judged at global route     Global-route and
     to +35 ps, so a placed gate of +53              and routes from a global-route slack    sign-off columns of run
     to +62 ps cannot be met, and the                of at least 0 ps with no overflow.      r26
     tree took 72 to 85 ps in 2.1.
G4   23 chains of 300 leave 32 places      medium    An RTL change adds at most 32           Floorplan check and
     for new registers on ``clk``, with              registers on ``clk``. Beyond that the   shift simulation of the
     the scan ports fixed by the LEF.                trade is stated first.                  grade (``make
                                                                                             grade-checks``)
G5   A one-gate fix r um away costs 1.05   medium    The islands and the reach check stay.   Section 22.7; reach
     x (12.6 + 2.1 r) ps. The 10.3 um of             Section 22.7 derives, at the grade's    check of ``make
     2.1 needs +35.9 ps, and at +20 ps               sign-off slack, which classes have no   grade-checks``
     the reach is 3.1 um, while the                  metal-only fix.
     reach check passes on distance.
===  ====================================  ========  ======================================  ========================

The lesser points of the first review were taken into the plan: the pick and
grant loops take no register, the enqueue inputs are the tightest port group,
and the integration notes give the static drop with the scaled memory power
and the share left to the chip.

The second review read section 22 once the trials had run, with the grade's
limits, constraints, settings and flow scripts, the trial and stage reports,
the sign-off of the first routed layout, which failed setup, and the partial
sign-off of the second. It found four serious faults.

===  ====================================  ========  ======================================  ========================
No.  Failing case                          Severity  Fix, or reason for none                 Covered by
===  ====================================  ========  ======================================  ========================
H1   The routed ECO reads the shift        high      Taken: the shift repair holds every     Sign-off of run r26
     constraints last, which replace the             net of a functional path within 100     (first layout -25.2 ps,
     functional ones, and repairs shift              ps of setup (``eco_shift_keep_slack``)  second +27.2 ps);
     hold. Nothing times the functional              until its markers are cleared, and      ``make grade`` runs
     mode after it. In the first layout              ``make grade`` times the finished       ``final-timing``
     a hold buffer on bank 4                         block in the functional mode again
     ``addr_in[3]`` took the walk from               and stops on a setup miss
     +21.5 ps in the flow to -25.2 ps at             (``flow/final_timing.tcl``). The hold
     sign-off. The hold covers only the              covers the worst path to each end.
     worst path to each end.
H2   The gate rests on a global-route to   medium    Taken: run r26 gives the gain of each   Table of run r26
     sign-off gain of 18 to 32 ps, but               class, and section 22.6 states it. The
     the grade's walk gained 14 ps                   gate stays at 0 ps on the stage's
     (+13.2 to +27.2) and the enqueue                report, and the final timing check
     inputs 59 ps. The gate reads the                stands behind it.
     stage's figure with both corners
     loaded, which is not calibrated.
H3   The metal-only ECO stage serves       medium    Not taken: the grade has no ECO         Listed as open (section
     only 2.1: its settings,                         variant of its own yet. Section 22.7    22.7, release notes
     configuration and constraints are               states it, and a fix on the grade       section 9)
     those of 893 MHz, so a fix on the               needs one.
     grade would be timed 119.8 ps too
     loose.
H4   The plan quotes 2.8 and 1.68 mW a     low       Taken: section 22.5 and the             ``ir`` of the sign-off
     memory, but the drop analysis adds              integration notes state the power       of run r26
     them to each memory's own Liberty               that the drop analysis uses.
     power at the workload's activity,
     so the drop rests on more.
===  ====================================  ========  ======================================  ========================

Its lesser points were taken in as follows. The integration notes say that
the ``time_gray`` window shrinks from 504 to 450 ps while ``tclk`` stays.
Section 22.3 gives the skew of the baseline walk as measured. The settings'
reference to the gate names section 22.6. The locked bench runs ``clk`` at
1.1198 ns and ``tclk`` at 1.15 ns in the aging tests, so the timer is never
faster than the core there. At 1 GHz a ``tclk`` of 1.15 ns is slower than
``clk``, so the case of section 18.8 with ``tclk`` as fast as ``clk`` was run
once more on the RTL of the grade with both clocks at 1.0 ns
(``+test=aging+aging_busy +period_ns=1.0 +tclk_ns=1.0``), and passed with
23,057 enqueues and grants and no drop in 92,190 cycles (run r26). The review found without
fault the arithmetic of sections 22.1 and 22.2, the grade's constraints
against its limits, the trial tables against their reports, the area and
SLVT figures, the scan chains and the hold at FF of both layouts.


------------------------------------------------------------------------------
9. Review of the window of 1.3
------------------------------------------------------------------------------

The window of specification section 4.5 changed in release 1.3: it passes
buckets whose elements are not yet eligible, gives its entries back when a
passed element may have become eligible, and lets evictions go on. The review
read the requirements, the specification and the interface document alone,
once the RTL of the change had passed the bench, and worked cases through the
window cycle by cycle. Its fourteen findings are listed below. Each case uses
``BASE`` = ``SHIFT`` = 0, ``THRESHOLD`` = 24 and 32 entries unless it says
otherwise.

===  ====================================  ========  ======================================  ========================
No.  Failing case                          Severity  Fix, or reason for none                 Covered by
===  ====================================  ========  ======================================  ========================
W1   Array entry X (rank 100) and window   high      Taken in the RTL: no eviction while     Bench part
     element W (rank 100, younger): an               the window holds an element that an     ``evict_tie``, which
     enqueue of rank 50 evicts X into                array entry ranked at or above when     failed before (W ahead
     bucket 100, and W then leaves                   it was read (its tie flag), nor         of X in the slots)
     ahead of it.                                    while a read is out.
W2   A refill wanted while the window      high      No RTL change: the engine reads         Section 4.5 states it;
     holds W0 and W1 of bucket 100 would             nothing while the window holds or       ``tie``, ``capacity``
     take the younger G1 of that bucket              awaits an element, so entry 0 enters
     first.                                          the array first. The plan had dropped
                                                     that sentence.
W3   With A (200) and B (201) in the       high      Taken in the RTL: an eligible commit    Bench part
     window, an eligible enqueue E (100)             below the bucket of entry 0 makes the   ``give_way_lower``,
     waits behind them.                              window give way.                        which failed before
W4   An enqueue insert into a full array   high      Taken in the RTL: the granted window    Bench part
     in the cycle of a window grant was              element's descriptor has registers of   ``grant_insert``, which
     diverted, and rank 5 was shown 15               its own, so the eviction goes on. The   failed before at one
     cycles after its transfer.                      plan's rule did not hold for an array   offset
                                                     that is not full.
W5   Returns need an empty queue, but an   high      No RTL change: such a wait moves        ``capacity`` at 2,080
     append waiting for a kept cell                  entry 0 into the array, ahead of any    elements; section 4.5
     stands in it.                                   return. The plan now says so.           states it
W6   A bucket passed in another table      high      No RTL change: words wholly below the   ``pass``, ``pass_many``
     word shows as a list below the held             floor are left out of that test and     (21 buckets in 6 words)
     words and makes the engine reload               of the search. The plan now says so.
     in a loop.
W7   A window element that enters the      high      Taken in the RTL: the element keeps     Bench part
     array while the time is invalid                 its eligible bit.                       ``move_timer``, which
     loses its eligible bit.                                                                 failed before
W8   Which set-backs of the floor make     medium    The plan names them: only the two       Section 4.5
     the window give way is undefined.               eligibility causes and a commit below
                                                     entry 0.
W9   A return is not said to refresh its   medium    No RTL change: a return writes the      Section 4.5
     eligible time.                                  current time when the entry is
                                                     eligible. The plan now says so.
W10  The above flag is set once and may    medium    No RTL change: while the window holds   Section 4.5
     go stale.                                       an element, no insert of its bucket
                                                     or above and no engine refill enters
                                                     the array, and entry 1 keeps a flag
                                                     of its own.
W11  Section 18.17 says eight lower        medium    The section is a table of the runs      Section 18.17
     ranks hold the 40 back.                         with their bounds.
W12  Section 2 sums the units to 46,500    medium    The sum is that of release 1.0, and     Section 2
     cells with the window in the table.             the window adds 1,800.
W13  The releases with the mixed chain     medium    Chain 23 mixes the domains from 1.2     Sections 11.3 and 13;
     23 disagree between the documents.              on, and the documents now say so.       interface section 11
W14  Window slots have no tag rule.        low       The plan gives it: each slot is         Section 4.5; interface
                                                     tagged with its window entry, and the   section 3.2
                                                     tags follow the entries.
===  ====================================  ========  ======================================  ========================


------------------------------------------------------------------------------
10. Review of the window of 1.4
------------------------------------------------------------------------------

The window of specification section 4.5 changed again in release 1.4: it
takes an eligible element from behind elements of its own list that are not
yet eligible and marks its cell instead of removing it, unlinks a granted
marked element, gives way when it finds an eligible element ahead of a mark,
reads a checked head only while the engine still chooses that list and cell,
and voids walks that start beside a change of the engine's choice. The review
read the requirements, the specification and the interface document alone,
once the RTL of the change had passed the bench, and worked cases through the
change cycle by cycle. Its eight findings are listed below. Each case uses
``BASE`` = ``SHIFT`` = 0, ``THRESHOLD`` = 24 and 32 entries.

===  ====================================  ========  ======================================  ========================
No.  Failing case                          Severity  Fix, or reason for none                 Covered by
===  ====================================  ========  ======================================  ========================
X1   Two marks in one list behind X: the   high      No RTL change: the cell ahead of a      Bench part
     cell ahead of the second goes stale             mark may be the other marked cell,      ``mark_pair`` (slot 1
     when the first is unlinked, and a               and when a mark is unlinked, a mark     granted first, slot 0
     grant of slot 1 first cuts the                  whose cell ahead was it takes its own   first, and appends
     list.                                           cell ahead. The plan now says so.       after), which fails
                                                                                             without that update
X2   A marked tail is granted: the cell    high      No RTL change: the cell ahead links     Bench part
     ahead becomes the tail but still                to itself, which ends the list, and     ``mark_tail`` (refill
     points to the freed cell, so a                  the tails table names it a cycle        before and after an
     refill sends the element again.                 later. The plan now says so.            append), which fails
                                                                                             without the link
X3   A walk after a refill read of its     high      No RTL change: a check or walk starts   ``walk``, ``capacity``;
     own list is issued reads the old                only with no read in flight or          section 4.5
     head and marks behind a cell that               waiting for its bank and no refilled
     the refill then frees.                          element on the insert bus. The plan
                                                     now says so.
X4   The interface still says that a       high      Interface sections 3.1 and 6 state      Interface sections 3.1
     bucket with an eligible element                 the passing inside a bucket, the order  and 6; specification
     behind one not yet eligible is not              that stays, and every case in which a   section 18.17
     passed.                                         window element leaves the slots
                                                     without a grant.
X5   The compact footprint's chains        medium    Taken in the RTL: each tails table      Placement's chain
     would overflow by the marks' flops              write keeps one lane in flops, 85       check; section 18.9
     (7,206 on ``clk`` against 7,182).               fewer, so the chains hold 297 or 298
                                                     flops (run r33).
X6   The first open lane of the active     low       The plan defines an open lane:          ``pass``, ``pass_many``;
     word is undefined against the floor.            occupied, at or above the floor, and    section 4.5
                                                     with no push in the pointer stage.
X7   Whether the new reads check parity    low       The plan lists them: head checks,       Section 8.6; ``parity``
     is unstated, so ``PARITY_ERRORS`` is            walk reads and the read of a marked
     unpredictable.                                  cell are not checked, the link's read
                                                     of the cell ahead is.
X8   The read of a marked cell before      low       No RTL change: the unlink waits until   ``walk``, ``mark_tail``;
     its unlink is not given the refill              no link slot holds a link of either     section 4.5
     read's rules, so a waiting link                 cell and no new element is written
     would be lost.                                  into the marked cell, and its read
                                                     takes a waiting link. The plan now
                                                     says so.
===  ====================================  ========  ======================================  ========================


------------------------------------------------------------------------------
11. Review of the window of 1.5
------------------------------------------------------------------------------

Release 1.5 mends two faults of the window of 1.4: an unlink now keeps the
mark that it started with, and no entry is evicted beside a window read or
while a walk goes on after the window is no longer wanted. The review read
the requirements, the specification section 4.5, the interface document and
the RTL change once the change had passed the bench, and worked cases through
it cycle by cycle, with runs of its own in a copy of the bench. The first
guard barred every eviction from the issue of a window check, read or walk
until the window held the element. The review's three findings are listed
below. Each case uses ``BASE`` = ``SHIFT`` = 0 and ``THRESHOLD`` = 24.

===  ====================================  ========  ======================================  ========================
No.  Failing case                          Severity  Fix, or reason for none                 Covered by
===  ====================================  ========  ======================================  ========================
Y1   A full array of entries not yet       high      The guard bars every eviction only in   Bench part
     eligible, a walk over 200 elements              the cycle in which a window read is     ``walk_enqueue`` (rank 5
     of bucket 300, and an eligible rank             issued. During a walk only an entry     sent 20 to 100 cycles
     5 sent while it goes on: rank 5 goes            that is not yet eligible may leave,     into the walk), which
     to its bucket and reaches slot 0                and the window gives way when an        fails on the first
     after 18 cycles instead of 4, and               eligible element is pushed onto a       guard; ``evict_race``
     ``EVICT_COUNT`` and ``APPEND_COUNT``            bucket head while a mark stands, so an  for the give-way
     differ from the model's.                        entry that became eligible after its
                                                     eviction cannot stand behind a marked
                                                     element of its rank.
Y2   A check that finds its head eligible  low       No RTL change: the eviction blocks the  ``walk``; section 4.5
     ends the walk, and an entry not yet             read until its push commits, and the
     eligible is evicted before the read             commit clears the checked head. The
     is issued, which the first text                 specification now says that only the
     forbade.                                        read's issue cycle bars every
                                                     eviction.
Y3   The specification kept the mark of    low       The text now ends the hold at the link  Section 4.5;
     an unlink until the tails table is              write, and at the tail write when the   ``mark_switch``
     written, which an element that is               element was last.
     not last never reaches.
===  ====================================  ========  ======================================  ========================

The cases that held include a grant of the other mark in the read, link and
tail cycles of an unlink, both marks dead at once, the cell ahead being the
other marked cell, a walk void or stopped in its first cycle, a walk read
that returns after the walk has ended, the unlink read on the walk port,
every cycle from a read's issue to its fill, the give-way and return paths,
and the hand-over from the issue guard to the tie flag. ``SHIFT`` above 0 was
read but no case was run.

The guard was then narrowed and the give-way added (Y1), and a second review
of that version, with its own probes, found the three faults below.

===  ====================================  ========  ======================================  ========================
No.  Failing case                          Severity  Fix, or reason for none                 Covered by
===  ====================================  ========  ======================================  ========================
Z1   A full array of entries not yet       high      No RTL change: the issue cycle must     Interface section 8;
     eligible, an eligible A of rank 1000            bar evictions for the order of the      specification section 19
     read for the window, and an eligible            read's element. The interface document
     rank 5 sent 8 cycles after A so that            counts a window read as contention for
     its insert meets the read's issue               such an enqueue and gives the 23
     cycle: rank 5 goes to its bucket and            cycles, and the specification lists it
     reaches slot 0 after 23 cycles                  under its limitations.
     instead of 4. The two cycles while
     the read is out did the same in 1.4.
Z2   A timer reset while two marks of      high      Not mended: the fault is present since  Specification section 19
     rank 100 stand and the older X of               1.4, outside this change, and the
     rank 100, not yet eligible, waits at            interface document allows the order.
     the head of bucket 100: the floor               It also drops the soonest time of an
     reset clears the soonest time, the              entry evicted in that cycle. The
     window never gives way when X                   specification lists it under its
     becomes eligible, and both marked               limitations.
     elements leave first.
Z3   The interface named only an eligible  low       The interface text now names both, and  Interface section 6
     eviction as a cause to give way,                allows an element to leave ahead of an
     while the RTL also gives way once an            older one of its rank evicted ahead of
     element evicted ahead of a mark                 it while the window searched its
     becomes eligible, and its list of               bucket.
     elements that may be passed left out
     such an element.
===  ====================================  ========  ======================================  ========================

In that review an entry evicted while not yet eligible that becomes eligible
before the walk's find stops the walk, one that becomes eligible after the
find makes the window give way, and an eligible push into another bucket
while a mark stands costs a give-way but keeps the order and the 4 cycles of
``give_way``. ``mark_switch``, ``evict_race``, ``walk``, ``walk_enqueue`` and
``give_way`` passed at both sizes and both clocks. ``SHIFT`` above 0 and a
one-cycle refill want were read but not run.

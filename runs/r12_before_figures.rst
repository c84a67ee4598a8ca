==============================================================================
r12 Rates of release 1.0 with appends and a hot bucket
==============================================================================

The RTL of release 1.0 (commit b1f9f6e) was simulated with the testbench of
release 1.1, which adds the run ``+test=appends`` and measures ``+test=hot``
over a window after a warm-up (specification, sections 18.13 and 18.14). Both
runs used seed 1 and the memories' behavioural models.

The table below gives the figures. Each run fails its limit of 1.5 cycles, as
release 1.0 is expected to.

=================  ================  ==============  ======
Run                Enqueue interval  Grant interval  Result
=================  ================  ==============  ======
``+test=appends``  2.0833 cycles     1.5000 cycles   fail
``+test=hot``      1.5385 cycles     1.9293 cycles   fail
=================  ================  ==============  ======

The lines of the simulation logs::

    FIGURE appends_enqueue_interval 2.0833
    FIGURE appends_grant_interval 1.5000
    BENCH FAIL appends cycle 451: one enqueue every 2.083 cycles and one grant every 1.500, the specification's limit is 1.5
    FIGURE hot_enqueue_interval 1.5385
    FIGURE hot_grant_interval 1.9293
    BENCH FAIL hot cycle 834: register 0x10 reads 1, expected 16 to 32
    BENCH FAIL hot cycle 834: one enqueue every 1.538 cycles and one grant every 1.929, the specification's limit is 1.5

In the appends run every enqueue links behind an old tail and holds a link
slot from the tail read to its write-back, so two slots take one enqueue every
two cycles. In the hot run the front array drains to one entry because the
refill engine returns to the hot list each time it fills again. These figures
replace the 2.0 cycles that run r08 measured on an earlier RTL with a bench of
its own, and the 1.91 cycles of run r10, which counted from the first grant
without a warm-up. They are the before figures of release 1.1.

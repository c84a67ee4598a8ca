==============================================================================
r13 Shift models, hold at FF at a top, and the identity check
==============================================================================

``make handoff`` was run on the routed release 1.0 in ``build/pifo`` with the
view scripts that add a shift-mode model per corner, and passed 43 of 43 view
checks in 6 minutes 11 seconds. Every functional view came out byte-identical
to that of run r11. A copy of release 1.0 set up as an ECO build (its own build
folder, held to ``build/pifo/handoff``) passed 47 of 47, the four more being
the identity checks of the LEF, the pin order, the DEF pins and the abstract.

The first shift models held the resets at 1 by case analysis, and the TT model
read 3.76 ps more setup slack on ``enq_cfg`` than the flat block, over the
3 ps bound. Models written with one change at a time showed that the held
resets caused it, not the 10 ns period, ``test_mode`` or the freed
``scan_en``. The paths from both resets are now cut instead, because the tester
holds them high while the chains shift. The bounds were not changed.

=======  ===========  =====================  ======================
Corner   Port checks  Least (model less)     Most (model more)
=======  ===========  =====================  ======================
SS       436          -8.22 ps               +1.90 ps
TT       436          -6.61 ps               +2.15 ps
FF       436          -5.76 ps               +2.15 ps
=======  ===========  =====================  ======================

``make handoff-hold`` placed the pair 11.76 um apart, built the top's tree
(88 buffers on ``clk``, 7 on ``tclk``) and repaired hold at FF, which found
no violation and added no cell::

    FF  hold WNS  +16.1 ps   (+53.8 ps into the blocks, +38.4 ps out of them)
    FF  setup WNS +738.8 ps
    SS  setup WNS +439.2 ps, hold WNS +49.6 ps

Each check was seen to fail on a bad input: an SS shift model with the setup
of ``scan_in[5]`` moved by 50 ps, an FF shift model with that hold arc deleted,
a pin (``enq_valid``) moved by 0.048 um in the LEF, pin order and DEF of the
copy, a harness report with -4.6 ps of hold at the block outputs, a harness
report with a line deleted, and a build folder with no sign-off folder. Each
stopped the build.

Not run: the views of release 1.1 (made later from its own build), a detailed
route of the hold pair, and a reading of the shift models in any other timer.

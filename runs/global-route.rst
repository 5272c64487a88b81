=============================
Global route and lower portal
=============================

The resized database (``10_resize.odb``) was taken through global route on
Metal1 to Metal5, with the trunk nets held to Metal4 and Metal5. Five
settings were tried, each after the change that the one before called for.
Overflow is the router's own total over all gcells.

1. Cause and fix
================

The first run gave the 597 trunk nets their double-spacing rule before the
global route, with the closing notes' adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above). It did not converge in 50 rip-up rounds, and the router
then began to drop the rule from clock nets in the channel::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_5_0_clock_tap_upper_4_clk
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_upper_5_clk

Two causes were found. The lower portal carries 343 nets between the arms
(nets with pins below strip B and above it, counted on the resized
database), and its 96 um hold 200 Metal2 and 200 Metal4 tracks, part of them
taken by the pins of the cells that the placer had put into the portal. The
overflow then spilled over strip B, where Metal2 to Metal4 are blocked. And
the trunk rule made the router count 200 tracks for a trunk net in gcells
over strip A (``capacity:0 usage:200`` in the congestion report), which gave
most of the overflow of the first pass.

The fixes are a placement blockage over the whole lower portal, no
adjustment above Metal1, and the trunk rule given to the nets after the
global route, so that only the detailed router applies it. The table below
gives the overflow after the first pass and after the last round.

=====================================================  ==============  ===========  ===========
Setting                                                Overflow, pass  Rounds       Overflow
=====================================================  ==============  ===========  ===========
Old outline, rule first, 0.65/0.5/0.15                 n/a             50, stopped  not read
Old outline, no rule or clock layers, 0.2/0.2/0.05     n/a             10           3,557
Portal blocked, rule first, 0.2/0.3/0.0/0.1            9,553           n/a          n/a
Portal blocked, rule after, 0.2/0.3/0.0/0.1            5,959           n/a          n/a
Portal blocked, rule after, no adjustment              5,568           30           0
=====================================================  ==============  ===========  ===========

In the old outline's run, 2,299 of the 3,557 overflows were on Metal2 and
954 on Metal4, nearly all in gcells over strip B and in the two portals. In
the first pass of the last setting, 3,718 overflow units lay over strip B and
1,179 in the lower arm, and the rip-up rounds cleared them.

2. Lower portal (design review R11)
===================================

The portal is judged routable but full. The congestion map of the last
setting (``global-route-congestion.png``, drawn by ``make
congestion-picture``) shows the portal as the darkest band of the block. Its
gcells are used to 82.9% on average and 90% at most, against 65.2% in the
lane channel and 56.8% in the lower arm, and red marks the macros and the
notch, where nothing can route. With 0.2 taken off Metal2 the route did not
converge. The lower
arm holds more logic than it can place, which is the reason for the crossing
count. A propagation of the register sides through the logic puts 452,000
um2 of cells with the lower units (band analysis, coefficient unit, delay
line, output filter, sample port) against about 561,000 um2 of rows in the
lower arm, so the placer spreads the output filter's tap ring and parts of
the coefficient unit and the engine into the channel. A wider portal (the 40
um slot of strip B moved beside it) or a smaller lower-arm logic would give
the portal headroom.

3. Not checked
==============

The congestion map is drawn from a fresh global route of the resized
database, without the antenna repair of the stage. The effect of the zero adjustments on detailed routing time and
on Metal2 crowding is seen only in the detailed route.

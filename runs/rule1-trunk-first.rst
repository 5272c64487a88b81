=====================================
Rule 1 trial: trunk nets routed alone
=====================================

Rule 1 failed with 4,685 trunk wire shapes on Metal2 and Metal3 in run
signoff-r2, and with 4,067 when the trunk nets had guides of their own on
Metal4 and Metal5 (runs/route-r2.rst, section 4). This trial asks whether
the other nets push the trunk nets off their layers. It routes the 708
trunk nets alone on the global-routed database of run signoff-r2 (commit
9fa6fe8), with every other signal net held back, and reads the rule report
on the result. ``make trunk-first`` runs it (flow/trunk_guides.tcl, then
flow/trunk_first.tcl, then scripts/rule_report.tcl), and the switches
TRUNK_RULE=0 and TRUNK_PIN_GUIDES=0 select the variants. The runs below
used four threads. They were made by hand from copies of these commands
(the first from a two-pass form of the route stage cut after its first
pass, the others with the switch's line edited in) before the scripts took
their committed form, and were not repeated with ``make trunk-first``.
Nothing in the flow reads their databases.

1. Trunk guides
===============

A second global route with every net held to Metal4 and Metal5 gave the
trunk nets 22,987 guides: 8,152 on Metal4, 2,991 on Metal5 and 3,948 on
each of Metal1, Metal2 and Metal3. The guides below Metal4 are the
one-gcell stacks at the pins (7.2 um square), which the global router adds
at every pin.

2. Results
==========

Three variants were routed. The table below gives the rule report of each.

========================================  =========  =======  =======  ===========  ==============
Variant                                   Off-layer  Metal2   Metal3   Pairs below  Beside a
                                          shapes                       0.42 um      reserved track
========================================  =========  =======  =======  ===========  ==============
run signoff-r2, all nets (reference)      4,685      2,024    2,661    0            0
trunk nets alone, trunk rule              3,757      1,540    2,217    0            0
trunk nets alone, no trunk rule           2,636      738      1,898    3,204        4,082
trunk nets alone, no pin guides           refused    n/a      n/a      n/a          n/a
========================================  =========  =======  =======  ===========  ==============

The router ended the first variant with no violation after its third pass::

  [INFO DRT-0199]   Number of violations = 5261.
  [INFO DRT-0199]   Number of violations = 42.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length on LAYER Metal2 = 3027 um.
  Total wire length on LAYER Metal3 = 7634 um.
  Total wire length on LAYER Metal4 = 93729 um.
  Total wire length on LAYER Metal5 = 85564 um.

The variant without the trunk rule shows that the rule's double spacing
accounts for about 1,100 of the shapes, at the price of the spacing that
rule 1 asks for. The last variant dropped the Metal2 and Metal3 guides at
the pins, and the router refused it on 679 nets because the remaining
guides no longer reach the pins::

  [ERROR DRT-0218] Guide is not connected to design for net core_clk

3. Where the shapes lie
=======================

The shapes of the first variant are counted below by length and by the
nearest pin of their own net (within 2 um of a load pin, of the driver's
pin, or of neither).

==============  =======  ======  =====
Length (um)     Load     Driver  Other
==============  =======  ======  =====
under 1         657      107     118
1 to 3          1,337    232     82
3 to 10         852      131     99
10 to 50        113      3       25
over 50         0        0       1
==============  =======  ======  =====

2,959 of the 3,757 shapes (79%) lie within 2 um of a clock cell's input
pin, on a die with no other signal wire. A typical one at clock_middle
(sg13g2_buf_16, input A) reads::

  via Metal1 1060.655 519.435 1060.945 519.645
  via Metal2 1060.700 519.395 1060.900 519.685
  wire Metal3 1058.300 519.440 1060.900 519.640
  via Metal3 1058.255 519.435 1058.545 519.645
  wire Metal4 1058.300 439.100 1058.500 519.640

The router stacks Via1 and Via2 on the pin and then runs 2.6 um on Metal3
to the Metal4 track it chose, on a die that holds only the trunk nets. The
likely reason is that the global router's stack guide puts Metal2 and
Metal3 inside the guides throughout the pin's gcell, so such a jog costs
the detailed router no more than a wire on Metal4, and those guides cannot
be taken away.

4. Jogs moved to Metal4
=======================

A second trial took the database of the first variant and drew every trunk
wire on Metal2 and Metal3 again on Metal4 at the same place, with a straight
via stack wherever the trunk now changes layer and Metal2 kept only on top
of a Via1 (``make trunk-lift``, flow/trunk_lift.tcl). The router's patches
were kept. It moved 3,757 wires of 671 nets. The trunk-first pass was then
run again on that database, by hand from a copy of flow/trunk_first.tcl
without its fill and guide steps, so that the router could mend what the
move had broken. Both ran on four threads.

==============================  =========  ===========  ====================
Database                        Off-layer  Pairs below  Router
                                shapes     0.42 um
==============================  =========  ===========  ====================
trunk nets alone (variant 1)    3,757      0            0 violations
jogs moved to Metal4            0          3,186        not routed
moved, then routed again        6,497      0            0 after 7 passes
==============================  =========  ===========  ====================

Moved in place, most of the former jogs lie on or beside another trunk
net's Metal4 wire (the report's first pairs are 0.000 um apart), so the
Metal4 column above many pins was taken, which is a second reason for the
jogs besides the pin guides. The router then tore up the colliding nets
and rerouted them with more Metal2 than before (4,041 shapes, some of them
95 um long), so a move after routing does not close the rule either.

5. Conclusion
=============

The trunk shapes on Metal2 and Metal3 do not come from congestion by other
nets. They come from the detailed router's pin access inside the pin
gcells and from trunk nets that share a Metal4 column above a pin, which
neither the clock layer range, the trunk guides, the routing order nor a
move after routing controls. Neither trial was put into the flow, and rule
1 stays open. A fix has to reserve each trunk pin's column up to Metal4
before any trunk wire is routed, for example by placing the clock cells so
that no two trunk pins share a Metal4 track within a gcell and pre-routing
their via stacks as fixed wires of the trunk nets. That was not tried.

==================================
First placement of the full design
==================================

The full RTL was taken through synthesis, floorplan, power grid, pins, scan
replacement, global placement, scan stitching, repair and detailed
placement (``make place``), with ideal clocks and placement parasitics at the
slow corner.

Cause and fix
=============

The first placed run with placement parasitics missed the placement goal by
1.5 ns. Its worst paths were the output filter's products, where the
default ripple-carry mapping left about 60 gate levels between a tap
register and a product register, and chains of up to 40 rebuffer cells that
timing repair had strung along side paths and legalization then pulled apart.

::

  Startpoint: u_warp_fir.tap_644_$_DFF_PN0_
  Endpoint:   u_warp_fir.product_43_$_DFF_P_
  ...
   9.990   data arrival time
  -1.932   slack (VIOLATED)

Synthesis now maps multipliers with Booth encoding and adders with a
Kogge-Stone carry tree, with the generic quick ABC pass left out, and timing
repair at placement only sizes and swaps pins. One tie cell of each kind had
driven 5,594 and 975 pins across the die, so repair now gives each tied pin
its own tie cell. The worst path is then the delay line's section loop.

::

  Startpoint: section_value_5_$_DFF_P_
  Endpoint:   section_value_7_$_DFF_P_
   8.347   data arrival time
  -0.287   slack (VIOLATED)

Results
=======

The figures of the two runs are compared below.

=======================================  ==============  ================
Figure                                   Ripple carry    Booth, Kogge-Stone
=======================================  ==============  ================
Synthesized area (with ABC buffers)      1,051,973 um2   1,204,759 um2
Start cell area (ABC buffers removed)    760,167 um2     747,008 um2
Start utilization over the L             56.0%           55.0%
Placed utilization over the L            70.4%           70.5%
Scan flops, eight chains                 8,066           8,071
Setup WNS, slow corner                   -1.932 ns       -0.287 ns
Setup TNS, slow corner                   -82.86 ns       -7.06 ns
Hold WNS, fast corner (before the tree)  -0.652 ns       -0.663 ns
Rule 2, rule 3 violations                0, 0            0, 0
=======================================  ==============  ================

Not checked
===========

Hold is left to the clock tree stage, and the fast-corner figure above
comes from the SRAM inputs without a tree. Rule 1 is not applicable before
routing. The utilization stands 3 points above the 52% start target, so
the outline or the RTL will have to move at RTL freeze.

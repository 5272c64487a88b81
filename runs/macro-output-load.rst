=================================
SRAM output loads at global route
=================================

Run release-1.0 (ed01ba1) failed the capacitance limit at one pin,
weight0.macro/A_DOUT[23], with 67.44 fF against 64 fF at the slow corner.
The SRAM output drives its capture register 274 um away, and the repair at
global route left the net without a buffer. Its margin of 35% aims at 41.6
fF on such a pin.

1. Cause
========

The repair of the groute stage was run again on the global-routed database
of run release-1.0 with the net's estimate printed before each round and
the repair's debug output on (``set_debug_level RSZ repair_net 3``). The
estimate read 32 fF in every round, below the 41.6 fF that the margin aims
at, so the repair never took the net up::

  Net weight0.read_data_23_
   Pin capacitance: 0.0025-0.0046
   Wire capacitance: 0.0277
   Total capacitance: 0.0301-0.0323

The route that the repair read for the net runs 245 um on Metal1::

  pin weight0.macro/A_DOUT[23] drvr grid (522000 853200) layer 2
  route 522000 846000 2 -> 522000 846000 1
  route 522000 846000 1 -> 766800 846000 1
  route 766800 846000 1 -> 766800 846000 2

The flow set the wire resistance and capacitance of Metal2 to Metal5 from
the kit's extraction, but left Metal1 at the technology LEF's 0.069 fF/um,
so the 245 um counted 17 fF. The detailed router does not keep long Metal1
runs and carried the net on the upper layers, where the extraction read
68 fF. The global router uses Metal1 for about half of its tracks (the
route stage's adjustment of 0.5), so every net with Metal1 segments in its
global route was underestimated, not only this one.

2. Fix
======

Metal1 takes Metal3's values in the wire estimates (flow/setup.tcl), since
both run horizontally and the detailed router moves the global router's
Metal1 runs up. The repair then sees such nets at their routed length. At
the first round of the groute stage it found 66 capacitance and 265 slew
violations, against 62 and 244 with the old estimate, and added 388
buffers, against 358.

The table below gives the ten SRAM outputs with the highest load at the
slow corner, read by ``make macro-output-load`` (scripts/macro_output_load.tcl)
from the sign-off command's extraction, with its raise of 12% in the SPEF's
capacitance unit. The figure for A_DOUT[23] is 68.36 fF here and 67.44 fF
in the sign-off report, which reads the kit's cell Liberty from another
folder.

===========================  =======================  ===========================  ========================
Run release-1.0 (ed01ba1)    Load (fF), headroom      Run trunk-r2                 Load (fF), headroom
===========================  =======================  ===========================  ========================
weight0.macro/A_DOUT[23]     68.36, -6.8%             weight0.macro/A_DOUT[12]     55.34, 13.5%
weight0.macro/A_DOUT[30]     55.56, 13.2%             weight1.macro/A_DOUT[1]      46.94, 26.7%
weight0.macro/A_DOUT[31]     48.56, 24.1%             weight1.macro/A_DOUT[30]     41.78, 34.7%
weight4.macro/A_DOUT[26]     45.94, 28.2%             weight1.macro/A_DOUT[7]      40.63, 36.5%
weight4.macro/A_DOUT[53]     42.67, 33.3%             weight0.macro/A_DOUT[3]      40.45, 36.8%
weight0.macro/A_DOUT[3]      40.29, 37.0%             weight5.macro/A_DOUT[26]     40.08, 37.4%
weight0.macro/A_DOUT[12]     39.69, 38.0%             weight4.macro/A_DOUT[63]     38.14, 40.4%
weight1.macro/A_DOUT[30]     38.99, 39.1%             weight0.macro/A_DOUT[11]     37.97, 40.7%
weight4.macro/A_DOUT[63]     38.67, 39.6%             weight0.macro/A_DOUT[31]     37.92, 40.7%
weight4.macro/A_DOUT[48]     38.34, 40.1%             weight0.macro/A_DOUT[23]     35.88, 43.9%
===========================  =======================  ===========================  ========================

Every limit is 64 fF. In run trunk-r2 the sign-off command's electrical
class found no capacitance pin over its limit, and failed only on the
pending row of the capacitance miss, under which nothing failed any more.
The row is now removed. The headroom check still fails on one pin::

  pins: 432, below the 15% headroom: 1, unread: 0
  MACRO LOAD FAIL

3. Still open
=============

weight0.macro/A_DOUT[12] stands at 55.34 fF, 13.5% below its limit,
against the 15% that the next route needs, while it read 39.69 fF in run
release-1.0. The estimate with Metal1 corrected still reads such a net low
enough to pass the repair's 41.6 fF aim and extracts up to about 1.35 times
higher. The cause of that ratio on this net was not looked into in this
run. The fix that the run suggests is a step of its own after the repair
at global route, which buffers every SRAM output at its pin whose net's
estimate exceeds half of its limit, so that no output depends on the ratio.
It was not tried.

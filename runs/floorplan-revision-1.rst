=====================
Floorplan revision 1
=====================

Revision 1 is the outline of every layout from run clock-tree (commit
9b8e3c5) to the first routed layout (run route, commit daf1545). It was an
L with its notch at the lower right, and it held the six weight macros in
two full-width strips facing each other across a lane channel. The plan's
first outline had 313 rows and a 290 um channel, which started at 55.0% in
run first-placement. Revision 1 added four rows to the channel, derived from
the frozen netlist. Revision 2 replaced it (Meersburg-SE specification, section 10).

1. Outline
==========

The sizes of revision 1 are listed below.

====================  =====================  ==========================================
Item                  Size (um)              Derivation
====================  =====================  ==========================================
Weight strip          2,489.44               3 x 784.48 + 96 (portal) + 40 (slot)
Bounding box          2,499.84 x 1,198.26    strip plus 5.2 clearance a side, 317 rows
Upper arm             2,499.84 x 699.30      185 rows
Lower arm             1,299.84 x 498.96      132 rows
Notch                 1,200.00 x 498.96      lower right
Lane channel          305.12 high            between the two weight strips, 80.7 rows
Core inset            3.84 at the sides      one row at the top and the bottom
====================  =====================  ==========================================

The macros were placed as below. Strip A ran along the top edge and strip B
faced it across the lane channel, and the gaps of the two strips lined up.
The first gap of each strip (96 um) was a portal and the second (40 um) a
slot.

==========================  ===============================================  =============
Instance                    Position                                         Orientation
==========================  ===============================================  =============
weight0, weight1, weight2   strip A along the top edge, gaps of 96 and 40    R0, pins down
weight3, weight4, weight5   strip B under the lane channel, gaps aligned     MX, pins up
state, history              top of the lower arm, left of the lower portal   R0, pins down
==========================  ===============================================  =============

The configuration, clock, reset and test pins entered the top edge on Metal4
through the upper portal. The sample pins and the audio reset sat on the
notch's inner vertical edge on Metal3, and audio_clk on Metal5. The clock
tree ran from a hub buffer at the foot of the upper portal to branch buffers
along the lane channel and down the lower portal, and the SRAM clocks were
scheduled about 0.5 ns early.

2. Derivation
=============

Utilization was taken as the standard-cell area over the L's free area, on
the synthesized netlist with the ABC buffers removed and before scan
replacement. The frozen RTL gave the figures below.

===============================  ==============  ==========================================
Quantity                         Value           Derivation
===============================  ==============  ==========================================
Standard-cell area at start      724,726 um2     flow synthesis of the frozen RTL
Macro area                       978,230 um2     6 x 784.48 x 191.34 + 416.64 x 118.78
                                                 + 236.8 x 118.78
Core area, plan's outline        2,330,982 um2   2,492.16 x 676.62 + 1,292.16 x 498.96
Free area, plan's outline        1,352,751 um2   core less macros
Utilization, plan's outline      53.6%           724,726 / 1,352,751
Free area needed at 52%          1,393,704 um2   724,726 / 0.52
Area of one row across the L     9,420 um2       2,492.16 x 3.78
Rows added to the lane channel   4               40,953 / 9,420 = 4.35, nearest 52%
Free area, revision 1            1,390,433 um2
Utilization, revision 1          52.1%           724,726 / 1,390,433
===============================  ==============  ==========================================

The rows went into the lane channel, which carried the lanes, the bank
multiplexer and the operand buses, and it grew from 290 to 305.12 um. The
floorplan check read 52.0% at 1acee4b.

3. Cause of the replacement
===========================

The gaps between the macros were the main fault. The two strips left a
96 um and a 40 um gap each, which the placer filled like any other rows, and
the lower arm was reached only through the 96 um lower portal. Two thirds of
the 15,696 router violations of run route lay in those gaps::

  densest 50 um bins (x, y of the lower-left corner in um):
     800.0   1050.0  2111      upper portal
    1650.0   1050.0  1220      upper slot
     850.0   1050.0  1166      upper portal
     800.0   1100.0   997      upper portal
     800.0    400.0   780      lower portal, mouth in the lower arm

The lower arm was too small for its units, which needed 527,972 um2 of its
568,640 um2 of rows (92.8%, run fences), so the output filter, the
coefficient unit and the engine spread across the lower portal. The z gate
enables of the engine then failed setup in the sign-off run at daf1545,
because their twins sat in both arms and the enable crossed the portal on
weak buffers::

     4  225.4683  1.1556  1.1038  8.0293 v fanout18108/X (sg13g2_buf_1)
                                -0.7578   slack (VIOLATED)

The clock trunk crossed the same portal, and the routed skew reached
1.436 ns at the slow corner. The derivation itself was also wrong, because
it counted the netlist before scan replacement, while the flow replaces
every flop before placement. With 8,211 flops at 14.5 to 16.3 um2 more each,
the placement of run route started at about 61%, not 52%.

Revision 2 puts every macro on an edge of the outline, with its pins facing
one connected band of logic, and keeps cells and through-wires out of every
gap except the portal of the top-edge pins. It is derived from the netlist
after scan replacement.

4. Results
==========

The figures of the first layout on revision 1 (run route and the sign-off
run, commit daf1545) and the sizes of revision 2 (stage scan of run
floorplan-r2) are compared below.

=============================  =======================  ============================
Figure                         Revision 1               Revision 2
=============================  =======================  ============================
Bounding box (um)              2,499.84 x 1,198.26      2,830.08 x 1,047.06
Free area (um2)                1,390,433                1,635,239
Start utilization              52.1%, before scan       51.64%, after scan
Gaps open to cells             upper portal, two slots  none
Portals into the lower arm     one, 96 um               none needed
Router violations              15,696                   not routed
Setup WNS, sign-off            -0.758 ns                not routed
Clock skew, routed, slow       1.436 ns                 not routed
Clock pins over 150 ps         1,587 of 8,211           not routed
=============================  =======================  ============================

5. Not checked
==============

The start of about 61% on revision 1 is estimated from the flop count and
the growth of each flop. The layout of run route was not measured after
scan replacement. No placement or route of revision 2 had been made when
this record was written, so its column holds only floorplan and scan-stage
figures.

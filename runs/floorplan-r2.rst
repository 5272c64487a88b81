===============================================
Floorplan revision 2, placement to global route
===============================================

Run floorplan-r2 takes the register-keeping synthesis through floorplan
revision 2 (specification 10) to the global route, at commit 4868c2f, on
eight threads.
The route of this run continues in the record of run route-r2.

1. Floorplan and start utilization
==================================

Every macro stands on an edge of the core and faces one band of logic. The
floorplan stage writes five gap blockages (the portal among them) and twelve
sliver blockages beside the keep-outs. The scan stage measures the start
area on the netlist that placement starts from::

  scan flops: 8198
  start area: 844472.6 um2
  scan flops of sg13g2_sdfrbpq_1: 8198

That is 51.64% of the free area of 1,635,239 um2, inside the band of 51.5%
to 52.5%. The floorplan check passes every line on the placed database::

  PASS gaps               5 gaps (history-weight0 10.00, state-weight4 10.00, weight0-weight1 10.00, weight1-weight2 96.00, weight3-state 10.00), blocked, no cells inside
  PASS slivers            12 under 20 um, blocked, no cells inside
  PASS scan_chains        8 chains of 1024 and 1025, 8198 of 8198 scan flops on them, as listed
  PASS utilization        start 51.64% (target 52%, 51.5 to 52.5), placed 54.84%, free area 1635239 um2

Each of its twelve planted faults fails on its own line. The eight chains
differ in length by one flop, because 8,198 is not a multiple of eight.

2. Placement and unit map
=========================

Placement meets setup at the slow corner with ideal clocks (WNS 0.000 ns).
Hold before the clock tree is -0.665 ns. The unit map below colours the
flops by unit (coefficient unit green, engine blue, lanes violet, weight
path magenta, configuration port cyan, band analysis yellow, delay line
red, output filter orange).

.. image:: floorplan-r2-units.png

The coefficient unit fills the left third beside the history macro as
planned, the configuration port lies under the portal's left, and the lanes
take the middle of the band under weight0 and weight1. The placer put the
engine in the lower left, above weight3, and the delay line above state,
where the plan has the engine above state and the delay line at the lower
right. The output filter spreads from the lower right over the notch. The
sample port is at the audio pins. No region guidance was given, so this is
the placer's own arrangement, and the timing of section 4 does not call for
a change.

The table below gives the cell area of each region of the band and its
density over its free rows, at placement (``make unit-area
AREA_DB=build/flow/8_place.odb``) and after the clock tree and repair
(``10_resize.odb``).

=============  ===========  ==================  ==================
Region         Free um2     Placement           After repair
=============  ===========  ==================  ==================
Left third     622,401      60.1% (+1.8)        66.9% (+2.3)
Middle         537,375      59.1% (+0.7)        64.9% (+0.3)
Lower right    169,753      55.9% (-2.5)        60.1% (-4.4)
Over notch     206,778      53.2% (-5.2)        60.5% (-4.1)
Band           1,536,308    58.4%               64.6%
=============  ===========  ==================  ==================

The figure in parentheses is the distance to the band's average. No region
stands more than five points above it. The left third is x < 943.36, the
lower right x from 1,486.88 to the notch edge below y = 523.53, and the
notch region x >= 2,030.40.

3. Clock tree and repair
========================

The tree step split the clock gates into 1,995 twins of at most five
registers, gave the free registers 123 leaf buffers, and hung the leaf
cells on 16 taps of about 140 leaf cells each, which four branch buffers
drive from the hub below the portal. The gate enables then drove up to
several hundred gates, which the resize stage's electrical repair buffered
(697 buffers in 77 nets). Resize ended with setup met and hold at
+0.013 ns, with 500 hold buffers. The skew script on the resized database
(placement parasitics) reads::

  slow   8149 registers, 8 macros, latency 1.242 to 1.778 ns, skew 0.536 ns
  fast   8149 registers, 8 macros, latency 0.542 to 0.859 ns, skew 0.317 ns
  CLOCK SKEW PASS: 0.536 ns at slow, 0.317 ns at fast, limit 0.6 ns

The macro clocks arrive from 1.304 to 1.751 ns at slow, among the registers.

4. Global route
===============

The first global route ended with 1,629 overflow units (GRT-0116), 923 of
them on Metal5::

  Metal5          292030         90076           30.84%             7 /  1 / 923
  Total          1132544        416994           36.82%            16 /  6 / 1629

The congestion report put nearly all of it in the gcell column from x =
2,016.0 to 2,023.2 and in nets pushed from there over weight2 and weight5.
That column had a horizontal capacity of 2 or 3, because both region
adjustments of the band touched it, the lower arm's ending at x = 2,018 and
the notch's starting there, and a gcell that two regions touch takes the
adjustment twice. The regions were redrawn so that their shared edges lie in
different gcells (the band over the notch's height runs the full width, the
lower arm's band stops below it). The second global route had no overflow
in its first pass::

  Metal2          175925         89884           51.09%             0 /  0 /  0
  Total          1138863        408403           35.86%             0 /  0 /  0

The figures at global-route parasitics are given below.

=================================  ===============  ==============
Point in the stage                 Setup WNS (ns)   Hold WNS (ns)
=================================  ===============  ==============
Before repair                      -0.624           -0.065
After the first repair             -0.125           -0.005
After the second repair            0.000 (met)      +0.031
End of stage, after antennas       0.000 (met)      -0.009
=================================  ===============  ==============

The worst setup endpoints are the clock gating checks of the configuration
port's response queue, whose enables come from ``cfg_rsp_ready`` after its
4.3 ns input delay (+0.024 ns). Antenna repair took the router's count from
147 to 0. The stage left 55,122 cells of 1,001,955 um2, with 8,198 scan
flops, 2,137 clock gates, 519 delay cells (``sg13g2_dlygate4sd3_1``) and
1,530 antenna diodes, of which 1,342 stand at SRAM pins. The 726 trunk nets
carry the double-spacing rule. The stage took 247 s.

The rtl check of the sign-off command passes on the resized database
(``signoff run --only lock,rtl -D layout=10_resize``), where the first
layout's synthesis had 465 registers differ.

5. Not checked
==============

The delay-cell count (519) lies far below the plan's estimate of about
1,900. Hold at the macro inputs is judged only by the flow at this stage,
and the sign-off run must confirm it in both modes at both corners.

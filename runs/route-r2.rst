================================================
First route and sign-off on floorplan revision 2
================================================

Run route-r2 continues run floorplan-r2 from its global route through the
detailed route, the final database and the GDS, at commit 7b452b4 (the
router on 11 threads). Run signoff-r2a is the whole sign-off command on that
layout (``signoff run signoff/meersburg_se.toml -j 8``), with the project's
rule report and skew script beside it. Its misses were mended at their
causes in commit 9fa6fe8, whose clean-checkout run is recorded in
signoff-r2.rst.

1. Detailed route
=================

The router finished with no violation after its seventh pass, in 1,820 s,
where the first floorplan's route still had 15,696 after three::

  Start 0th optimization iteration.      Completing 100% with 14843 violations.
  Start 1st optimization iteration.      Completing 100% with 2728 violations.
  Start 3rd optimization iteration.      Completing 100% with 43 violations.
  Start 6th stubborn tiles iteration.    Completing 100% with 0 violations.
  Total wire length = 2995661 um.
  [INFO ANT-0002] Found 20 net violations.

The flow's extracted timing of the final database met setup (WNS 0.000 ns)
and hold (+0.022 ns) and showed four slew misses at the slow corner.

2. Sign-off
===========

The table below gives each class of run signoff-r2a against the first
layout's sign-off (run signoff, commit daf1545).

==============  ===================================  ==========================================
Class           First layout                         This run
==============  ===================================  ==========================================
slack           setup -0.758 ns, hold -0.639 ns      met in both modes at both corners
clocks          1,587 of 8,211 pins over 150 ps      met
routing         12,696 router markers                clean
lvs             396 shorts                           clean
ir              0.25%                                0.23% (VDD), 0.19% (VSS)
rtl             465 registers differ                 passes
antenna         21 nets                              20 nets, up to a ratio of 267 on Metal3
electrical      97 slew, 47 capacitance pins         18 slew (2.883 ns against 2.507), 5
                                                     capacitance (317 fF against 300)
drc             2,973 markers                        136: M1.b 86, TV1.a 25, TV1.b 25
crossings       passes                               one synchronizer input renamed
==============  ===================================  ==========================================

The remaining classes (design, bench, coverage, mutants, gatesim, equiv,
structure, placement, grid, macros, power, corners, parasitics, sdc,
constrained, exceptions, size) passed. The project's own checks read::

  rule 1 clock trunks on Metal4/Metal5 at double spacing      4677 violations
         4677 shapes off Metal4/Metal5, 0 pairs below 0.42 um, 0 unrouted
  rule 2 one empty site beside padded cells                   0 violations
  rule 3 reserved Metal5 tracks kept clear                    0 violations
  CLOCK SKEW PASS: 0.490 ns at slow, 0.272 ns at fast, limit 0.6 ns

3. Causes and fixes
===================

M1.b lay along weight0's left edge and 0.07 um under history's bottom edge.
The rows ran right up to the macros, so a Metal1 rail ended at weight0's
edge, and history's bottom edge stood 0.29 um above a row boundary, whose
rail came within 0.07 um of the macro's Metal1. The rows now stop one site
short of every macro, and history and state move 1.60 um towards their core
edge, so that their inner edges stand half a row off the lattice. A trial
that also cut rows within 0.48 um of a macro edge vertically broke rule 3
(34 violations) under history, where the cut row left a gap of two rows
between Metal5 straps, so that form was dropped.

TV1.a and TV1.b lay in a column at x = 2,038.8 to 2,039.6 um, under the
TopMetal1 strap at 2,039.84 um, which straddled weight5's left edge
(2,040.32 um). The via arrays of the standard-cell grid and of weight5's
grid met there. weight5 now moves left by whole sites until its left edge
clears every TopMetal1 strap by 0.5 um, which puts it at 2,037.44 um.

The slew and capacitance misses lie on nets whose routed wires run longer
than their global-route estimate, read by sign-off with 12% more capacitance
at the slow corner. The groute stage's electrical repair now works with a
margin of 20%. It inserted 142 buffers in 95 nets, where it had inserted 111
in 62.

The 20 antenna nets are left by the router's last passes. A new eco stage
after the route takes the fill out, places diodes by ``repair_antennas``,
routes the touched nets again and puts the fill back. A trial on this
layout left no antenna violation. A trial that also repaired slew on the
extracted parasitics with an incremental global route failed, because the
router then refused wires as diagonal (DRT-1010) on nets the repair had not
touched, so electrical repair stays at the global route.

The crossings check found the readiness synchronizer's input under the name
of the flop that drives it, ``u_pcm_port.output_settle_3_``, because the
register-keeping synthesis names the net after that flop. The crossing list
now names it.

4. Rule 1
=========

Rule 1 fails on 4,677 trunk wire shapes on Metal2 (2,083) and Metal3
(2,594). No pair of trunk shapes is closer than 0.42 um and none lies beside
a reserved track. The trunk nets get the Metal4 to Metal5 range from
``set_routing_layers -clock`` before the global route, yet their guides
already run on Metal2 and Metal3. A fresh global route of the resized
database gave Metal2 or Metal3 guides longer than one gcell to 132 of the
726 trunk nets, and to 2,240 of the 2,261 leaf clock nets, although the
router reports that it found all 2,987 clock nets (GRT-0019). The detailed
router follows the guides. The global router therefore does not apply the
clock layer range to these nets.

A trial gave the trunk nets guides of their own. A second global route of
the groute database with every net held to Metal4 and Metal5 wrote the
trunk nets' guides to a file, and a third session put them in place of the
trunk nets' guides of the normal route. The trunk guides then ran on
Metal4 and Metal5 except for the one-gcell stacks at the pins (8 of 7,964
Metal2 and Metal3 guides longer than a gcell). The detailed route of that
database on four threads ended with no violation after seven passes, but
rule 1 fell only from 4,677 to 4,067 shapes (1,795 on Metal2, 2,261 on
Metal3, and 10 pairs below 0.42 um). The trial's scripts were not
committed.

The lengths of the trunk shapes on Metal2 and Metal3 in the layout of run
signoff-r2 show where most of them come from.

==============  ======
Length (um)     Shapes
==============  ======
under 1         1,167
1 to 3          1,858
3 to 10         1,151
10 to 50        447
over 50         62
==============  ======

Nearly two thirds are shorter than 3 um. They are the router's jogs between
a clock cell's Metal1 pin and its access point, which rule 1 counts because
only the via stack and its landing pads are pin access. Guides on Metal4
and Metal5 cannot remove them. The next attempt has to give the detailed
router access to the clock cells' pins by a straight via stack, for example
by its via-in-pin layer settings or by placing the clock cells on the
Metal2 track grid, and has to be judged on this length table.

5. Power
========

The sign-off power check read 21.1 mW in the workload run. Grouped from its
instance table, the clock tree up to the gates takes 14.1 mW, the 2,137
clock gates 3.8 mW, the 475 registers on free clock branches 2.2 mW
(4.6 uW each) and the 7,723 registers behind gates 0.76 mW (0.10 uW each).
The logic takes 0.27 mW and the macros 0.07 mW.

6. Not checked
==============

The strict antenna deck, the scan shift and the four-state reset simulation
were not run on this layout, and the hand-off views were not built from it.

=========================
Arm fences for placement
=========================

The flat placement spreads ``u_nn_engine``, ``u_coef_unit`` and
``u_warp_fir`` over both arms, so their own nets and the z gate enables of
the engine cross the lower portal. The arm placement (``flow/fences.tcl``
on branch ``fence``, commit 1395da6) places each arm on its own instead, with the units of the lower arm held below strip B and
every other cell above it. Every try below was run from ``4_grid.odb`` of
commit 6314fc6 through ``make groute`` on four threads and judged at global
route. None of them beat the flat placement, so the flow on main keeps
the flat placement and the arm placement stays on its branch. The unit
attribution (``flow/units.tcl``) and the area report (``make unit-area``)
are on main.

1. Unit areas
=============

Registers and clock gates keep their unit's name. A logic cell goes with
the registers that capture its output, weighted by their share of each
unit, and a cell that reaches no register takes the unit of most of its
neighbours. The c ring, the multiplier pipeline (fetch to accumulator) and
the write-back of ``u_coef_unit`` are counted as a part of their own
(``coef_multiplier``). ``make unit-area`` gives the table below for
``10_resize.odb`` of the committed flow, that is after the tree and the
repairs. Clock tree cells and the cells that no register reaches (port
buffers, ties) are listed apart.

=====================  ======  ===========  ===========  ===========
Unit                   Cells   Area (um2)   Lower arm    Upper arm
=====================  ======  ===========  ===========  ===========
u_pcm_port             97      3,043        3,035        7
u_warp_line            3,650   85,324       85,308       16
u_warp_fir             6,283   139,571      89,470       50,101
u_band_analysis        6,431   84,524       84,517       7
u_coef_unit, rest      2,729   74,969       59,231       15,738
coef_multiplier        6,569   111,753      10,377       101,376
u_nn_engine            3,472   116,539      56,682       59,857
g_lane (8 lanes)       14,090  191,053      0            191,053
u_weight_path          1,944   59,801       0            59,801
u_cfg_port             2,679   50,576       2,009        48,568
state, history ports   893     12,563       8,847        3,715
Clock tree             739     15,595       5,665        9,930
Other                  1,907   13,884       6,140        7,744
Total                          959,193      411,279      547,914
=====================  ======  ===========  ===========  ===========

The lower arm has 568,640 um2 of rows and the upper arm 796,910 um2. With
the clock tree and the other cells shared out by area, the arms would need
the areas below.

=====================================  ==========  ==========  ======  ======
Placement                              Lower arm   Upper arm   Lower   Upper
=====================================  ==========  ==========  ======  ======
Plan (whole coefficient unit below)    527,972     431,221     92.8%   54.1%
Multiplier part of coef_unit above     412,676     546,517     72.6%   68.6%
Whole coefficient unit above           335,330     623,864     59.0%   78.3%
=====================================  ==========  ==========  ======  ======

The plan does not fit, since the lower units alone fill 92.8% of the lower
arm's rows before padding. Tries 1 and 2 keep ``u_coef_unit`` below except
for its multiplier part, which the flat placement already put in the lane
channel (91% of its area), and balance the arms. Try 3 moves the whole
coefficient unit up, which overfills the lane channel instead. Both are
changes of the plan for experiment only, and the specification is
unchanged.

2. Fences in the placer
=======================

An exclusive region (``dbRegion``) over the lower arm stopped the global
placer. The region was charged with more fixed area than it has, which
matches the fixed cells and blockages of the whole core (macros and notch
included), so its free area came out negative::

  [INFO GPL-0015] Region area:                644736.154 um^2
  [INFO GPL-0017] Fixed instances area:       1671212.995 um^2
  [INFO GPL-0019] Utilization:                   -37.196 %
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The arm placement therefore places the arms in turn. The cells of the
arm that moves are free, every other cell is fixed (FIRM), and a placement
blockage covers the other arm for the time of the pass. The passes are:

1. the upper arm by wire length alone, with the lower cells waiting in
   their own rows,
2. the lower arm, timing- and routability-driven,
3. the upper arm again, timing- and routability-driven, against the placed
   lower arm.

Each pass ends with its arm legalized. The placer charges a fixed cell
again under the blockage where it overlaps another cell or lies off the
rows, and the second pass then diverged with a computed utilization of
92% against the real 69%. Before the legalization, the few cells that the
placer leaves in the notch or over strip B are pulled into their own arm,
because their nearest free rows lie more than 400 um away (DPL-0036 on 13
cells). An incremental third pass does nothing once every cell is placed
(GPL-0156), so it runs from the start.

The placer's own timing repair keeps no buffers in these passes
(``-keep_resize_below_overflow 0``). It buffers nets of both arms, and in the
first try it put the buffers of upper nets into the lower arm while the upper
arm was blocked, which gave 2,700 nets through the portal. The repair stage
buffers the placed design as before.

3. Tries
========

Try 1 gave each logic cell the unit of most of its neighbours, kept the
placer's buffers, and ran its third pass incrementally, so the upper arm was
placed by wire length alone. At the
resize stage the worst path ran from ``u_coef_unit.count_k_0_`` (lower arm)
through the slot issue logic to ``u_coef_unit.fetch_b_13_`` (upper arm) and
crossed the portal several times, because the neighbour vote had split that
cone of logic between the two parts::

  Startpoint: u_coef_unit.count_k_0_$_DFFE_PN0P_
  Endpoint: u_coef_unit.fetch_b_13_$_DFF_P_
    15.680   data arrival time
    -6.082   slack (VIOLATED)

The global route of try 1 was stopped in its seventh extra round. Try 2
gives each logic cell to the registers it feeds (section 1) and keeps no
placer buffers. Every unit then lies in its arm (0.9% of ``u_nn_engine`` is
left below), but the route did not converge::

  Metal2          163269        102389           62.71%             1 /  3 / 557
  Metal4          303282         98898           32.61%             1 /  3 / 734
  Total           998313        467537           46.83%            13 /  8 / 1897
  [INFO GRT-0018] Total wirelength: 4626590 um
  [ERROR GRT-0116] Global routing finished with congestion.

Of the 1,814 overflow units that the congestion report lists by gcell, 840
lie over strip B and 46 in the portal, where the nets between the arms
spill out of the portal, 689 over strip A and the top rows, 127 in the lane
channel and 106 in the notch. The total wire length is 11.5% above the flat
placement's 4,149,813 um. The stage stopped with GRT-0116, so there is no
timing after its repair. At the resize stage the worst path lies inside the
upper arm, in the multiplier part of the coefficient unit, 30 logic levels
from ``product_load`` to ``exp_fraction_13_``, at -0.790 ns.

The fences add nets to the portal instead of removing them. The table below
sorts the crossing signal nets by the units that they join, counted on
``10_resize.odb``.

======================================  ===========  =====
Units joined by the net                 Flat (main)  Try 2
======================================  ===========  =====
Coefficient unit, rest and multiplier   7            137
State and history SRAM ports            54           127
Configuration port                      65           92
Other                                   205          78
Total                                   331          434
======================================  ===========  =====

The state SRAM lies in the lower arm but is read and written by the engine,
so its port crosses the portal in any placement that holds the engine above.
The split of the coefficient unit adds about 130 nets (``latest``,
``h_ring[0]``, ``count_k`` and the slot issue). In the flat placement half of the
engine lies below the strip, next to the state SRAM, and the two parts of
the coefficient unit lie apart at a boundary of fewer nets, so only 54 nets
of the SRAM ports and 7 of the coefficient unit cross.

Try 3 holds the whole coefficient unit above, the last row of the second
table in section 1. The portal then carries about as many nets as in the
flat placement (329), most of them the history SRAM port and the target
stream, but the lane channel holds 79.0% of its rows (85.5% of its free
rows). At the resize stage the worst path lies inside the upper arm, in the
weighted product of the operand stage, whose gates are spread along the
crowded channel (slews of 0.7 to 0.9 ns on 0.05 pF)::

  Startpoint: u_coef_unit.fetch_a_9_$_DFF_P_
  Endpoint: u_coef_unit.operand_a_23_$_DFF_P_
    -3.448   slack (VIOLATED)

The global route left 29,958 overflow units after 30 rounds and stopped
with GRT-0116, with 34% more wire than the flat placement::

  Metal2          163269        121144           74.20%             1 /  7 / 10380
  Total          1001910        557469           55.64%            32 / 21 / 29958
  [INFO GRT-0018] Total wirelength: 5572771 um

Of the 29,881 overflow units listed by gcell, 7,681 lie in the lane channel
and most of the rest over the strips and in the notch, where the channel's
nets detour. The portal itself holds only 30, so the crowded channel, not
the crossings, stopped this try.

4. Results
==========

The table below compares the tries with the committed flow. Densities are
the placed standard-cell area over the rows of each arm on
``10_resize.odb``, and crossings are the signal nets with pins below strip B
and above it.

==============================  ============  ============  ============  ============
Figure                          Flat          Try 1         Try 2         Try 3
==============================  ============  ============  ============  ============
Lower arm density               72.3%         76.0%         73.4%         59.8%
Upper arm density               68.8%         69.1%         69.0%         79.0%
Portal crossings, signal        331           2,702         434           329
Setup WNS after resize          0.000 ns      -6.082 ns     -0.790 ns     -3.448 ns
Global-route overflow           0             stopped       1,897         29,958
Setup WNS, end of groute        -0.670 ns     n/a           n/a           n/a
Setup TNS, end of groute        -8.14 ns      n/a           n/a           n/a
Hold WNS, end of groute         -0.429 ns     n/a           n/a           n/a
==============================  ============  ============  ============  ============

The flat figures at the end of groute are those of commit 6c5e59b, with one
repair round. Commit fd8d39f adds a second round and SRAM pin diodes, and
reaches a setup WNS of 0.000 ns and a hold WNS of +0.020 ns with the flat
placement. It was not run on a fenced placement.

5. Not checked
==============

No fenced placement reached the end of the groute stage, so its timing on
global-route parasitics and its antenna repair are not known. Tries 2 and 3
stopped in the global route, and try 1 was stopped by hand. The unit
attribution is a heuristic, and cells that reach no register (port buffers,
ties) are left to the upper arm. The global stage with arm placement took
451 s on four threads against 223 s for the flat placement on eight. A
wider portal or a state SRAM at the upper arm would change the crossing
count, and neither was tried.

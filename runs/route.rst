=============================
First routed layout and GDS
=============================

The globally routed database of run macro-diodes (setup met, hold +0.020
ns, no overflow) was routed in detail with three router passes
(``ROUTE_PASSES=2``, iterations 0 to 2) on eleven threads, at commit
daf1545. The passes were cut short so that a routed database, a GDS and a
whole sign-off run would exist within the session. The final stage and the
stream then wrote ``final.odb`` and ``final.gds``. The stages up to resize ran on
eight threads, the groute stage of run macro-diodes on four.

1. Router passes
================

A first try with the full 64 passes on eight threads took 45 minutes for
its first pass and 30 minutes for the second, and was stopped there, with
about 28,000 violations left. The violations of the short route fell as
below::

  [INFO DRT-0199]   Number of violations = 38801.
  [INFO DRT-0199]   Number of violations = 17081.
  [INFO DRT-0199]   Number of violations = 15696.
  Viol/Layer      Metal1 Metal2   Via2 Metal3 Metal4 Metal5
  Metal Spacing       15   3619      0    101    388     14
  Short               19   7644      3   2897    925     70
  [INFO DRT-0267] cpu time = 08:08:29, elapsed time = 01:32:38

2. Cause
========

``flow/drc_map.py`` bins the router's last report (10,000 shorts, the
report's cap, and 4,137 spacing violations) in 50 um squares. Two thirds
of the markers lie in the gaps of strip A and at the lower portal's mouth,
where wires can leave only upward or downward on Metal2 and Metal4::

  densest 50 um bins (x, y of the lower-left corner in um):
     800.0   1050.0  2111      upper portal
    1650.0   1050.0  1220      upper slot
     850.0   1050.0  1166      upper portal
     800.0   1100.0   997      upper portal
     800.0    400.0   780      lower portal, mouth in the lower arm
    1650.0   1100.0   730      upper slot

The placer fills these gaps like any other rows. On the globally routed
database, cells cover 81% of the upper portal below the top edge (634
cells, 186 of them registers of ``u_cfg_port``), 59% of the upper slot and
65% of the lower portal's mouth in the lower arm. The global route counted
them as routable (no overflow), but their pins take the same Metal2 tracks
that the through-wires need.

One fix was judged at global route: no cells in the two slots and at most
30% in the upper portal, from the floorplan on, on four threads. The new
placement left 3,038 overflow units, spread over both weight strips and the
lower portal's column, and the stage stopped with GRT-0116. It was not
kept. A fix that keeps the cell area out of the gaps without pushing the
portal's neighbours over the strips is the next step.

3. Results
==========

The table below gives the final database's figures. Timing is from the
flow's own extraction (one set of rules, nominal), read back as SPEF. The
first final stage read the extraction without the SPEF, which left the
timer with no wire parasitics (setup met, hold -0.473 ns), so its figures
were dropped and the stage was run again at f626e57. The sign-off run's
figures, at the worst RC of each corner, are in signoff.rst.

==============================  ==========================
Figure                          Final database
==============================  ==========================
Router violations               15,696
Setup WNS, slow                 -0.424 ns (TNS -3.84 ns)
Hold WNS                        +0.015 ns
Max fanout misses               3 (fanout 12, 9 and 9)
Antenna, router check           21 nets
Signal wire, vias               3.12 m, 411,153
Route run time (11 threads)     5,732 s
GDS                             final.gds, 66 MB
==============================  ==========================

4. Project checks on the layout
===============================

The project's own checks were run on ``final.odb`` and ``final.gds``. The
rule report reads every routed wire. Rule 1 fails, because the detailed
router left long trunk segments on Metal3 and Metal2 where Metal4 and
Metal5 were full, and because some trunk wires lie in the shorts of the
upper portal::

  rule 1 clock trunks on Metal4/Metal5 at double spacing      4342 violations
         3869 shapes off Metal4/Metal5, 473 pairs below 0.42 um, 0 unrouted
         off Metal4/Metal5 by layer: Metal2 1593 Metal3 2273 Metal1 3
         clknet_0_clock_tap_upper_5_clk wire on Metal3 (791.420 1193.120) (1676.260 1193.320)
  rule 2 one empty site beside padded cells                   0 violations
  rule 3 reserved Metal5 tracks kept clear                    0 violations

The strict antenna deck took 1,269 s and read 132 markers above a ratio of
220 (Ant.b, cumulative, up to 452.7 on Metal4 and above) and 52 from 200 to
220. The table below lists every project check.

====================  =======================================================  =====
Check                 Result                                                   State
====================  =======================================================  =====
Rule report           rule 1: 4,342, rule 2: 0, rule 3: 0                      fail
Floorplan             every item passes, placed 69.9% without fill             pass
Clock skew            1.436 ns slow, 0.853 ns fast (8,167 registers, 8 SRAMs)  fail
Scan shift            8 chains, 8,211 flops, 106,821 scan_out bits             pass
Strict antenna (GDS)  132 markers above 220                                    fail
====================  =======================================================  =====

The skew rose from 0.505 ns after the tree to 1.436 ns on the extracted
routed wires. The latest sink is ``u_weight_path.g_macro[3].captured_15_``
at 2.447 ns and the earliest ``weight1.macro/A_CLK`` at 1.011 ns. Three of
the checks needed a fix first, because the routed database differs from
the placed one: the floorplan check stopped its chain trace at the hold
repair's delay cells and counted fill in the placed area, the rule report
stopped while printing a trunk spacing, and the skew check read no wire
parasitics until the extraction went through a SPEF.

The layout picture (``route.png``, ``make route-picture``) shows the power
grid over everything. ``route-violations.png`` (``make violation-picture``)
shows the router's last report in 20 um squares, from blue for a few markers
to red for 711.

5. Not checked
==============

The violations were not repaired, so the layout is not manufacturable, and
the sign-off command's routing, drc and lvs checks will fail on it. The
hold misses and the fanout misses were not examined. Timing here is the
flow's extraction, and the sign-off run extracts again.

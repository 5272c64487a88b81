=================================
Global route of the changed RTL
=================================

The RTL changes of the second plan review (reset bridges in ``pcm_port``,
the LONG status bit in ``cfg_port``) change the netlist, so the placement
and the global route come out differently from run route. Before a new
layout was started, the groute stage was judged on the changed RTL with
both syntheses: the one on main, and the one of commit 360fc4f, which keeps
the RTL's register structure so that the rtl check can pass
(runs/rtl-check.rst). No detailed route was started, because no try ended
with both a clean global route and timing met.

1. Results
==========

The tries are listed below. "Keep" is the synthesis of 360fc4f. Timing is
the groute stage's own report on global-route parasitics (setup at the slow
corner, hold as the worst slack of either corner). The base is the commit
of main that a try started from; the keep tries added the synthesis script
of 360fc4f to it, and try 6 its own blockage, neither committed on main.
Bases 727f7d6 and 7a69528 hold the first form of the reset bridges
(5a79ada), and 2034ed8 the final one (9dd8857) with the region adjustment
that was later taken back.

=====  =========  ========  ========================  ==========  ===============  ==========================
Try    Synthesis  Base      Flow change               WNS before  After repair     Outcome
=====  =========  ========  ========================  ==========  ===============  ==========================
1      keep       727f7d6   none                      -0.813      -0.002 / +0.030  GRT-0232 after antenna repair, 1 unit
2      keep       727f7d6   antenna repair by diodes  -0.813      -0.002 / +0.030  GRT-0232 after antenna repair, 2 units
3      main       7a69528   none                      -3.350      not reached      GRT-0232 in the first repair, 2 units
4      main       2034ed8   region adjustment         -4.155      -0.149 / -0.193  stage ended, no overflow
5      keep       2034ed8   region adjustment         -0.379      not reached      GRT-0232 in the first repair, 2 units
6      keep       2034ed8   Metal2, Metal4 blocked    -0.810      0.000 / -0.080   antenna repair's reroute stopped
=====  =========  ========  ========================  ==========  ===============  ==========================

Tries 1 to 5 ran on four threads, try 6 on eight. In try 4 the worst setup
path is the recovery check from the core reset synchronizer to
``cfg_rsp_data[15]`` (-0.149 ns), and hold is worst on the removal checks of
``pcm_out_data``. Its antenna repair needed three rounds of jumpers and
diodes. Try 6 was stopped after its incremental route had run alone on one
thread for 30 minutes after the first diodes were placed.

2. Cause of the overflow
========================

Every overflow lay in one gcell column, x 784.8 to 792.0 um, which holds
weight0's right edge (789.76 um) and so the left edge of both portals::

  violation type: Horizontal congestion
          srcs: net:u_cfg_port.response_head_5_
          comment: capacity:0 usage:1 overflow:1
          bbox = (784.8000, 1137.6000) - (792.0000, 1144.8000) on Layer -

The column is mostly macro, so its horizontal edges have no capacity, but
the 2.24 um of portal in it give it a few vertical tracks. The nets in the
reports run from the lane channel up the portal (a driver at x 760.9 um in
the channel and a ``cfg_rsp_data`` flop at the top of the portal, and a
clock leaf net from a buffer in the portal down to the channel). The router
took the column upward and then stepped sideways into the portal. No cell
lies in the column, because the macro keep-out reaches 794.56 um.

Try 4 and 5 took the column's Metal2 and Metal4 capacity out with a region
adjustment of 2 um width. It made no difference to the overflow or to the
router's resource table, probably because a region narrower than one gcell
covers no gcell, and it was taken back. Try 6 blocked Metal2 and Metal4 over
the strip from 789.76 to 792.0 um instead. Its first global route and both
repair rounds ended without overflow, but the reroute after the first
antenna diodes did not end.

The rtl check passed on the keep synthesis of the changed RTL after the
clock tree and repair (resize stage of tries 5 and 6, ``signoff run --only
rtl,equiv -D layout=10_resize``, 342 s), as it did on the frozen RTL::

  FAIL  rtl          7 of 9 items passed, 342 s
          fail pending/registers: nothing fails under the pending row meersburg_se:rtl:registers: remove the row
          fail pending/macros: nothing fails under the pending row meersburg_se:rtl:macros: remove the row

The two failing items are the pending rows of the layout of run route, which
this database does not carry. Equiv passed (6 of 6).

3. Next step
============

The column is a trap of the gcell grid at the portal's left edge, where the
macro edge falls inside a gcell. The portal carries 81% cells (runs/route.rst),
so every repair round reroutes nets through it. Two ways remain: a gcell
grid whose boundary meets the portal's left edge (``global_route
-grid_origin``), with the same check on the right edge, and fewer cells in
the upper portal, which runs/route.rst already names as the first work. Try
6's reroute needs to be understood before it is repeated.

=====================
Clock tree and repair
=====================

The core_clk tree was built on the placed database in five runs (stage
``cts``, script ``flow/cts.tcl``), and the last one was repaired for setup
and hold (stage ``resize``). The first four ran on the netlist of commit
bce4033, the last on the frozen RTL (04c7a7a) with routability-driven global
placement, the derived outline and the lower portal free of cells.

1. Structure
============

The trunk is placed by script. A hub buffer at the foot of the upper portal
takes core_clk from the pin, and four branch buffers leave it: west, middle
and east along the lane channel, and lower at the foot of the lower portal.
The branches drive eight taps in each arm, and ``clock_tree_synthesis
-clk_nets`` builds a tree from each tap down to the leaf cells (cluster size
8, 100 um buffer distance, sg13g2_buf_4 and sg13g2_buf_8). A leaf cell is a
clock gate twin or a leaf buffer that drives at most eight registers within
80 um (half perimeter). Each SRAM clock gate hangs from its tap through one
sg13g2_buf_4, so the SRAM clock pins come early.

2. Cause and fix
================

The first run handed the taps and the 122 gated nets to the tree builder.
It inserted 2,000 sg13g2_buf_16 cells, 12 um wide each, and the legalizer
then moved logic cells by 16 um on average::

  total displacement     929494.4 u
  average displacement       15.9 u
  delta HPWL                   23 %

The gated nets also spanned both arms. The tap ring of ``u_warp_fir`` had
1,044 of its 1,222 registers in the channel and its gate in the lower arm,
which gave a gated tree of depth 9 to 11 across the lower portal. The
builder did not balance gated trees against the free registers of the taps.

The fix splits every clock gate into twins on the same enable, one for each
compact group of at most eight registers in one arm. Free registers get a
leaf buffer for each such group, so every register sits one leaf cell below
a tap tree. The taps are placed at the centres of eight groups of equal
size in each arm, so all tap trees have the same depth, and only the trunk
crosses the lower portal. With the SRAM gates straight on their taps the
SRAM clocks came 0.6 ns ahead of the latest register, so a buffer was put in
front of each.

3. Results
==========

The runs are compared below. Latency and skew are those of the project's
check ``scripts/clock_skew.sh`` (functional mode, placement parasitics),
where it was run, and else the range that the stage printed, which used the
older clock wire estimate of 2.49 ohm/um.

=====================================  =============  =============  ===============  ==============
Figure                                 Stock leaves   No buf_16      Twins, taps      Final
=====================================  =============  =============  ===============  ==============
Clock nets                             2,188          2,188          2,223            2,347
Average legalization move              15.9 um        7.6 um         3.0 um           1.3 um
Register latency, slow (printed)       1.07-5.11 ns   1.09-3.56 ns   1.36-2.82 ns     n/a
Skew check, slow                       n/a            n/a            0.622 ns (fail)  0.505 ns
Skew check, fast                       n/a            n/a            0.274 ns         0.225 ns
SRAM clocks, slow                      n/a            n/a            0.51 ns          0.63-0.65 ns
Setup WNS after the tree, slow         -8.77 ns       -3.64 ns       -7.12 ns         -6.39 ns
Setup WNS after resize, slow           n/a            n/a            -0.311 ns        +0.077 ns
Hold WNS after resize, fast            n/a            n/a            +0.020 ns        +0.022 ns
Hold buffers                           n/a            n/a            151              216
=====================================  =============  =============  ===============  ==============

The setup figures after the tree come from the twins' enables, which drive
up to 150 gates until ``repair_design`` buffers them. The latest register in
the final run is ``u_warp_fir.tap_86`` at 1.134 ns, and the SRAM clocks lie
0.48 to 0.50 ns ahead of it at the slow corner.

4. Not checked
==============

Latencies rest on placement parasitics. The clock wire estimate is now the
mean of Metal4 and Metal5, where the trunk routes, and the leaf nets, which
route lower, will read later once extracted. Clock pin slew at the typical
corner (150 ps in sign-off) is not loaded in the flow. The twins add 1,463
gates and move every enable to a fanout tree. Where a gate's registers lie
in both arms, its enable now crosses the lower portal, and the placement
estimate does not see the detour (see global-route.rst).

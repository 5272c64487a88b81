=====================================
Lane count from the first synthesis
=====================================

The plan sets LANES to 16 or 24, whichever brings the placed cell count
nearest 32,000. The whole RTL was synthesized at both values with the flow's
synthesis script (flow/synth.tcl, Booth multipliers and Kogge-Stone adders)
at commit bce4033, 24 lanes by overriding the top parameter in a scratch
copy of the script. The ABC buffers are removed at the floorplan, so the
logic cells are the synthesized cells less the buffers.

==========================  ============  ============
Figure                      16 lanes      24 lanes
==========================  ============  ============
Synthesized cells           79,452        90,394
ABC buffers (sg13g2_buf_*)  35,494        40,448
Logic cells                 43,958        49,946
Flops                       8,071         8,580
Synthesized area            1,204,759     1,375,477
==========================  ============  ============

LANES is 16. It is the nearer of the two values, but both are far off: at
16 lanes the logic is 37% above the plan's 32,000 cells, and the placed
database (run first-placement) holds 56,179 standard cells, of which 6,569
are tie cells on the reset pins of flops without a reset. The unit counts
against the plan's estimates are below (unit synthesis, before the flow's
adder and multiplier mapping).

==============  ===========  ===========
Unit            Plan         Synthesized
==============  ===========  ===========
pcm_port        300          89
warp_line       2,200        4,145
warp_fir        4,000        5,216
band_analysis   3,500        5,755
nn_engine       4,000        3,346
mac_lane x 16   11,200       14,544
weight_path     1,800        2,339
coef_unit       3,500        11,030
cfg_port        1,800        1,338
==============  ===========  ===========

The coefficient unit holds its 33 impulse-response and 33 cepstral values
behind 33:1 read multiplexers, and the delay line has a 33:1 tap read port
for the band analysis. No function was cut or added to move the count.

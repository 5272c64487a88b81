=====================================
Hop sequencing mends on the ECO
=====================================

Run hop-mend lays out the two hop sequencing mends of specification
sections 3.3, 4.1 and 8 in release 1.3's ECO on release 1.2's routed
database, and signs both databases off again. It ran in the working
checkout with a build folder that was empty at the start of the session.

* ``make gds`` at 5a287a1 rebuilt release 1.2's stages (synth to stream,
  8 threads, router on 11) in 2,595 s.
* ``make eco eco-gds`` with the ECO script of b044391 made the ECO
  database in 713 s on 8 threads.
* ``make signoff`` at b044391 found every stage up to date, ran release
  1.2's sign-off run on 8 jobs and its own checks, and started the ECO's
  sign-off run on 7 jobs beside it. That ECO run failed its rtl check
  and was stopped (section 3).
* After the RTL was corrected in 928dea3, ``signoff run
  signoff/meersburg_se_eco1.toml -j 7`` ran again on the same ECO
  database, followed by ``make eco-own-checks`` and ``make handoff``.

1. Faults and mends
===================

Both faults were found in release 1.3's RTL. A WEIGHT_LOAD after ENABLE
was cleared hung while the audio was stopped, because the tap load of an
enabled hop waits for the pass of the next sample and ``engine_busy``,
which ``cfg_port`` read for STATUS BUSY and the load check, stayed high
through HOP_WAIT_PASS. The first enabled hop after a core reset measured
ramp_cycles one cycle short, because ``c_place`` reset to 0 while every
hop leaves it at 32, so PHASE_EXP reached ``c_aligned`` one turn sooner.

The mends are in ``eco/rtl.patch``. ``nn_engine`` gives ``weights_busy =
engine_busy & (hop_state < HOP_WAIT_PASS)``, which ``cfg_port`` takes for
STATUS BUSY, the load check and its assertion, and ``c_place`` resets to
32. An audit of the hop units, which dumped every register of the band
analysis, the engine, the coefficient unit, the weight path and the
output filter's load side after reset and at the end of three hops of the
workload and core_reset runs, found no other register whose reset value
changes the first hop. The directed tests of ``make eco-hop-faults`` gave
the figures below.

==================  ===================================  ===================================
Case                Release 1.2's and 1.3's RTL          Mended RTL
==================  ===================================  ===================================
reload_audio_reset  BUSY 1 at all 400 polls to cycle     BUSY 0 from the poll at cycle 4,000,
                    200,000, WEIGHT_LOAD answered code   WEIGHT_LOAD answered OK and read
                    5                                    back
reload_stream_stop  the same                             the same
ramp_figure_l16_r3  4013 4014 4014 4014, after the       4,014 on every hop
                    second reset 4013 4014 4014
ramp_figure_l16_r0  3789 3790 3790 3790, 3789 3790 3790  3,790 on every hop
ramp_figure_l24_r3  3714 3715 3715 3715, 3714 3715 3715  3,715 on every hop
==================  ===================================  ===================================

2. Release 1.2 rebuilt and the ECO stage
========================================

Release 1.2's synthesized netlist and final database came out byte for
byte those of runs release-1.2 and release-1.3 (sha256 a7dac099 and
332d4341). Its sign-off run on ``signoff/meersburg_se.toml`` ended::

  SIGNOFF PASS meersburg_se: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check at 18 of 18 items and the goals at 5 of 5, setup
+0.388 ns and hold +0.049 ns as before. The size check read the new
locked limits (cells = 32000) and passed: 42,382 logic cells, buffers and
ties aside, against at most 48,000.

The ECO stage found the two ``engine_busy`` gates whose fanout reaches only
configuration port registers, and made the 35 cells of specification
section 13.6::

  eco: 5 loads of u_nn_engine.ramp_figure moved
  eco: 4 loads of u_coef_unit.c_place_5_ moved
  eco: 35 new cells, 73 nets with changed pins
  eco: 435 fill cells taken out
  eco: wires of 38 nets destroyed
  [INFO DRT-0199]   Number of violations = 248.
  [INFO DRT-0199]   Number of violations = 104.
  [INFO DRT-0199]   Number of violations = 86.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  eco: 462 cells added (fill included), 0 resized

The 32 cells of the disabled-hop change landed where trial eco-trial2 put
them, at most 21.1 um from their anchors. The new cells stand 5.6 um
(``eco1_weights_busy``), 2.1 um and 3.4 um (the two inverters of
``c_place`` bit 5) from theirs. No antenna diode was needed, and the
stage's own extraction gave WNS 0.000 ns and a worst hold slack of
0.037 ns, as in trial eco-trial2. The ECO database has sha256 1cfcf159.

3. First ECO sign-off run
=========================

The ECO's sign-off run at b044391 passed every class up to its rtl check,
which failed::

  FAIL  rtl          5 of 6 items passed, 1924 s
        fail registers: 72 of 8335 registers' next states differ from the RTL:
        u_cfg_port.response_count_0_, u_cfg_port.response_count_1_, u_cfg_port.state_0_,
        u_cfg_port.state_1_, u_cfg_port.u_response_queue.entry_one_0_ and 67 more

The RTL then cleared ``weights_busy`` only for codes 4 and 5 of
``hop_state``, and the ECO's ``sg13g2_nor2b_1`` for every code with bit 2
set. The comparison is made register by register from any state, so the
unused codes 6 and 7 count. The run was stopped after 38 minutes. Commit
928dea3 writes the RTL as ``hop_state < HOP_WAIT_PASS``, which is the
gate's function. The ECO script and database are unchanged, and only the
patched synthesis was made again (49,651 cells).

4. ECO sign-off
===============

The ECO's sign-off run at 928dea3 on ``signoff/meersburg_se_eco1.toml``
ended::

  SIGNOFF PASS meersburg_se_eco1: 31 passed; not applicable: rebuilt, levels, faults

  PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline, placement,
                     clock_tree and layer/TopMetal1, 0 changes each)
  goals  power_mw 4.4635 (at most 5), cells_added 35 (at most 37), nets_rerouted 94 (at most 109),
         cells_removed 0 (at most 0), cells_moved 0 (at most 0)

The report gives cells_resized 0. The 94 rerouted nets are the 73 with
changed pins and 21 neighbours, against 18 in trial eco-trial2. The record
check passed 18 of 18 items against runs/signoff.csv, which stays as it
is. The size check passed with 42,588 logic cells, buffers and ties aside,
against at most 48,000 (section 6). The worst slacks, on extracted
parasitics with 5% OCV, are given below beside run release-1.3's.

=====  ========  ==========  =========  =====================
Mode   Corner    Setup (ns)  Hold (ns)  release-1.3 (ns)
=====  ========  ==========  =========  =====================
func   slow      +0.387      +0.120     +0.387 / +0.120
func   typical   +2.308      +0.075     +2.308 / +0.075
func   fast      +3.017      +0.048     +3.017 / +0.048
shift  slow      +2.666      +0.120     +2.665 / +0.120
shift  typical   +5.169      +0.075     +5.169 / +0.075
shift  fast      +6.507      +0.048     +6.507 / +0.048
=====  ========  ==========  =========  =====================

The worst setup and hold paths are those of releases 1.2 and 1.3, copied
from the command's reports in hop-mend-paths.txt. The other figures
equal run release-1.3's or differ in the last digit: clock pin slew
120.64 ps at typical (``u_coef_unit.h_ring[23]_12``), power 4.463 mW,
static IR drop 0.043% (0.518 mV) on VSS and 0.041% on VDD, worst
capacitance 36.54 fF and fanout 6. LVS compared 126,440 instances, 54,930
nets and 128 ports, and the routing class found no open, short or
violation on 54,688 nets. Equiv proved 8,276 of 8,276 registers' next
states equal to the patched synthesis. The rtl check proved 7,808 of
8,335 and ran 64 random runs of 20,000 cycles without a difference on the
rest. Coverage reached 99.881% of lines and 99.645% of branches, the
mutants check caught 28 of 30 (18 of 20 control mutants) with the four
survivors of ``signoff/pending``, and gate-level simulation passed 24 of
24. DRC, the last class, ended at 2,411 s.

The command's notes leave out what they left out in run release-1.3:
mode shift was not searched for crossings; the equivalence and RTL
comparisons hold scan_en and test_mode at 0 and leave the scan outputs
out; 527 of 26,965 compare points of the RTL comparison rest on random
cycles and are not proved; the power figure has no glitch power; the
SRAMs are black boxes in LVS; and DRC did not check density.

5. Own checks and hand-off
==========================

Release 1.2's own checks in ``make signoff`` all passed, 11 of 11. The
same ``make`` then failed on ``eco-signoff-wait``, because the ECO's first
sign-off run had been stopped, and on ``eco-signoff-match``, which found
no report while the second run was going. ``make eco-own-checks`` after
the second run passed all 12 checks on the ECO database::

  SCAN SHIFT PASS: 8 chains, 8259 flops, 107445 scan_out bits and 107367 flop states compared
  CLOCK SKEW PASS: 0.374 ns at slow, 0.206 ns at fast, limit 0.6 ns
  ECO SIGNOFF PASS: build/eco/final.odb is an input of build/signoff/meersburg_se_eco1
  UTILIZATION PASS: start 52.03% (target 52%, 51.5 to 52.5), placed 62.55%, free area 1635239 um2
  rule 1 clock trunks on Metal4/Metal5 at double spacing      0 violations
         955 trunk nets, 955 routed, 37438 Metal4/Metal5 trunk shapes
  FLOORPLAN PASS
  RULES PASS
  MACRO LOAD PASS    (weight0.macro/A_DOUT[1] 37.46 fF, 41.5% below its limit)
  POWER GROUPS PASS: 126440 instances grouped
  ANTENNA PASS       (strict deck, 0 markers from 200 to 220)

and the four-state reset passed on the patched RTL, the patched synthesis
and the routed ECO netlist. ``make handoff`` wrote and read back all 14
views (``HANDOFF PASS: 14 views read back``), and ``make
handoff-summary`` gives the tables of integration notes section 12 as
they were.

The routed ECO layout is hop-mend.png, and the ECO cells on the placement
are hop-mend-eco-cells.png, where the three new cells stand among the 32
of the disabled-hop change.

6. Size
=======

The locked limits now give ``cells = 32000``, the requirements' about
32,000 standard cells as placed. The ECO database holds 56,021 standard
cells without fill (``make eco-cell-counts``), 75% above it, and release
1.2's final database 55,986. The sign-off command takes the figure as the
planned size and allows 1.5 times it in the synthesized netlist, buffers
and ties aside, so its size check passes on both configurations (42,382
and 42,588 logic cells against at most 48,000) and does not show the
miss. The miss stands in ``signoff/pending`` under the own key
``cell_count``, and the block is not signed off while it stands. No
change was made to reach the figure in this run.

7. Fresh clone
==============

``make signoff`` and then ``make handoff`` ran in a fresh clone of
a25226b beside the locked limits, with an empty build folder, while
``make ci`` shared the machine for its first 15 minutes. Release 1.2's
final database and the ECO database came out byte for byte as above
(sha256 332d4341 and 1cfcf159)::

  SIGNOFF PASS meersburg_se: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS meersburg_se_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2's 11 own checks and the ECO's 12 all passed, ``make signoff``
ended with status 0 after 8,004 s (2 hours 13 minutes), and ``make
handoff`` read back all 14 views (``HANDOFF PASS: 14 views read back``).

8. Not checked
==============

The reload test runs at 16 lanes only. The reference model times BUSY by
samples and does not model the block's rule.

==========================================
Project checks on the placed and tree runs
==========================================

The four project checks were run on the databases of the flow as they stood
at commit e91fe25: the placed database (``8_place.odb``), two copies of the
clock tree database (``9_cts.odb``, written at 00:21 and 00:34) and the
synthesized netlist. Each check was also run once on its bad input. The
commands are the Makefile targets in ``scripts/checks.mk``.

Scan shift
==========

The netlist is written from the database by OpenROAD and simulated in
Verilator with models that Yosys builds from the typical Liberty file, and
with a model of ``sg13g2_slgcp_1`` of its own, because Yosys leaves the
state-table cell out. Shift mode runs at 50 ns with ``test_mode`` and
``scan_en`` high and both reset pins released. The pattern is cut into
phases of one chain length. In code phase i every flop ends up holding bit i
of its own position, so the ten code phases identify every flop, and the
zero and one phases fill every chain, the four reset synchronizers included,
with a single value. Every bit at ``scan_out`` is compared, and the state of
every flop listed in ``scan_chains.txt`` is compared at the end of each
phase.

::

  8 chains, lengths [1008, 1009], 8071 flops
  SCAN SHIFT PASS: 8 chains, 8071 flops, 96873 scan_out bits and 96852 flop states compared

The same result was obtained on the placed database and on the tree
database of 00:34, so the shift passes through the tree in Verilator. A
zero in the core reset synchronizer does not pulse the reset in test mode
(design review R3). The build takes about 90 s, nearly all of it in
Verilator.

Four-state reset
================

The four-state simulation runs in Icarus 13 on the RTL with the kit's SRAM
models, whose contents start unknown. After power-up it reads back all 512
words of the state and history SRAMs, loads all 6,144 weight words, enables
the engine and runs two hops. A core reset alone follows in the second hop's
network pass, then the readback, the engine and 20 samples again, and an
audio reset alone while a sample pass runs in the core, with 20 more
samples. ``cfg_req_ready``, ``cfg_rsp_valid``, ``cfg_rsp_first`` and
``pcm_out_valid`` are checked on every clock edge from the first reset,
``pcm_out_data`` on every audio edge, and ``cfg_rsp_data`` whenever
``cfg_rsp_valid`` is high. In an audio reset, ``pcm_out_valid`` and
``pcm_out_data`` must be zero.

The RTL as committed does not build in Icarus:

::

  rtl/nn_engine.sv:568: error: This assignment requires an explicit cast.

The results below come from a copy of the RTL in which that line carries a
cast to ``result_t``, with no other change. The check fails on one output:

::

  unknown at 4045000 ps (power-up): cfg_rsp_first
  ...
  unknown at 4071000 ps (power-up): cfg_rsp_first
  286837 core and 5099 audio cycles checked, 10 status and 1536 data words, 74 output samples
  after the core reset: 512 memory words read back, 19 output samples; after the audio reset: 19 output samples
  RESET FOUR-STATE FAIL: 4 unknown outputs, 0 time-outs, 0 error status words

After the first status word leaves, the response output register loads the
head of the empty two-entry queue, whose storage has no reset, so
``cfg_rsp_first`` is unknown with ``cfg_rsp_valid`` low for four cycles,
until the second entry is written. The configuration port can hold
``rsp_first`` low when the queue is empty, or reset the queue's first-word
bits. Every other output stayed known, and every readback word after both
the power-up and the core reset in mid-hop was known (design review R2).
The short run on ``build/flow/synth.v`` (no weights and no hop work, 42,022
core cycles, 84 s) shows the same four cycles and nothing else. The full
run on the RTL takes about 70 s.

Clock skew
==========

The skew is taken over every register that ``core_clk`` reaches in
functional mode and over the eight macro clock pins. Each sink's latency at
a corner is the mean of its early and late arrival of the rising edge, with
the flow's placement parasitics and both corners in one session.

::

  slow   8027 registers, 8 macros, latency 0.849 to 1.158 ns, skew 0.309 ns
        macro clocks 0.886 to 1.048 ns
  fast   8027 registers, 8 macros, latency 0.367 to 0.507 ns, skew 0.140 ns
        macro clocks 0.384 to 0.455 ns
  CLOCK SKEW PASS: 0.309 ns at slow, 0.140 ns at fast, limit 0.6 ns

The tree database of 00:21 read 1.165 ns at the slow corner and failed. On
the database of 00:34, ``report_clock_latency -scenes slow`` in a fresh
session gives 0.79 to 1.24 ns with derates, which agrees with the figures
above. The flow's own ``9_cts_latency.txt`` of the same run reports register
latencies of 1.364 to 2.823 ns (a spread of 1.459 ns) at the slow corner,
measured inside the tree stage's session. The two must be reconciled before
the tree is signed off. The macro clocks are not early in this tree, so the
0.5 ns of design review R9 is not used.

Utilization
===========

The utilization is the line of ``scripts/check_floorplan.tcl``, which is run
unchanged on the placed database.

::

  UTILIZATION PASS: start 55.0% (target 52% +- 4), placed 70.5%, free area 1357287 um2

The free area is 4,526 um2 too large. The floorplan check sums the core row
by row at the width of the die at each row's middle, and the row from 498.96
to 502.74 um lies above the notch in the die but inside the lower arm of the
core, so it is counted 1,200 um too wide. The exact free area is
1,352,761 um2 (L core 2,330,991 um2 less 978,230 um2 of macros), which gives
a start of 55.2% and a placed figure of 70.7%.

Bad inputs
==========

Every check was run on its bad input with the results below.

==============================  ===========================================  =====================================
Bad input                       Design                                       Bad input result
==============================  ===========================================  =====================================
Two chain 3 neighbours swapped  PASS, 0 of 96,852 flop states wrong          FAIL, 2 of 96,852 flop states wrong
Chain 3 flop bypassed           PASS, 0 of 96,873 scan_out bits wrong        FAIL, 2,020 scan_out bits wrong
Core reset multiplexer held     PASS, 0 of 96,873 scan_out bits wrong        FAIL, 48,433 scan_out bits wrong
Reset of rsp_valid removed      4 unknowns, all cfg_rsp_first                FAIL at 746 ns, cfg_rsp_valid unknown
Six delay cells before a sink   0.309 / 0.140 ns                             3.500 / 1.522 ns, that sink latest
Start area 15% larger           start 55.0%                                  FAIL, start 63.3%
==============================  ===========================================  =====================================

Not checked
===========

No routed database exists yet, so the skew comes from placement parasitics
and the shift ran on the placed and tree databases only. The four-state
check on the committed RTL fails to build until ``nn_engine.sv`` line 568
reads in Icarus, and its fault case fails to build with it. The netlist run
of the four-state check is short and covers neither the weights nor a hop.
The shift simulation holds both reset pins high, as a tester does, and does
not assert a reset during shift.

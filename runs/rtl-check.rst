=========================================
RTL comparison of the synthesized netlist
=========================================

The sign-off command's ``rtl`` check compares the netlist with the RTL
register by register, from matching start states. On the first whole run
(``final.odb``) it failed with 465 of 8,304 registers and 16 macro inputs,
while ``equiv``, gatesim and the testbench passed, so the differences came
from synthesis. None of them is a functional error. Three Yosys
transformations changed the register structure under the RTL's names, and
the fix keeps that structure in ``flow/synth.tcl``. One constant address bit
is listed in ``signoff/meersburg_se.toml`` under ``[[retimed]]``. The fix
is commit 360fc4f on branch ``rtlcheck``. It was merged into main and taken
out again, because its netlist's global route overflowed (section 5).

1. Failing points
=================

The first run reported the following::

  FAIL  rtl          4 of 6 items passed, 1352 s
        fail registers: 465 of 8304 registers' next states differ from the RTL: ...
        fail macros: 16 of 1948 macro inputs differ from the RTL: state.macro/A_DIN[15] ...

The failing registers of ``points.txt`` fall into three groups, which the
table below lists with typical lines.

==========================  =========  ==============================================
Group                       Registers  Lines of points.txt
==========================  =========  ==============================================
Recoded state machines      381        ``differs registers u_nn_engine.hop_state_0_``
                                       ``only in the final netlist: u_nn_engine.hop_state_3_``
                                       ``differs registers u_cfg_port.u_skid.entry_one_0_``
Registers folded into ROMs  54         ``only in the RTL: u_nn_engine.table_index[5]``
                                       ``only in the final netlist: _81021_``
                                       ``only in the final netlist: u_coef_unit.exp_fraction_0_``
                                       ``unmatched registers u_band_analysis.difference_5_``
Ring entries 0 and 1        30         ``differs registers u_nn_engine.x_ring[1]_0_``
                                       ``only in the final netlist: u_nn_engine.x_ring[0]_8_``
==========================  =========  ==============================================

The state machine group holds ``hop_state`` and ``u_cfg_port.state`` and
everything that they feed, which is most of ``u_cfg_port`` (skid buffer,
response queue, configuration registers) and what the hop sequencer drives
(``analysis_start``, ``coef_start``, ``hop_limit_*``, ``state.address``).
The ROM group holds the registers after the three case tables. The 16 macro
inputs are the sign bits of the state SRAM's write data, which synthesis
drives from one flop (``state.write_data_30_``). They failed only because
the registers before them were unmatched.

2. Cause
========

``fsm`` recoded ``hop_state`` (six states) and ``u_cfg_port.state`` (five
states) to one-hot codes. The new flops carry the old names
(``hop_state_0_`` to ``hop_state_5_``), so the check paired the one-hot bit
of the idle state with bit 0 of the binary code and found them different.

``memory_dff`` folded the register in front of three case tables into the
ROM's read port, and ``memory_map`` put it back behind the table. This moved
``u_nn_engine.table_index[5:0]`` behind the tanh table (seven unnamed flops,
``_81021_`` to ``_81027_``), ``u_band_analysis.fraction`` behind the log
table (``fraction_log``) and a copy of ``u_coef_unit.acc[23:20]`` behind the
exponent table (16 flops ``exp_fraction``). The Yosys log shows it::

  Checking read port address `$auto$proc_rom.cc:155:do_switch$14'[0] ...: merged address FF to cell.
  Checking read port address `$auto$proc_rom.cc:155:do_switch$10'[0] ...: merged address FF to cell.
  Checking read port address `$auto$proc_rom.cc:155:do_switch$6'[0] ...: merged address FF to cell.

``memory_share`` merged the 32 entries of ``x_ring`` and the 64 entries of
``z_ring`` into two wide words each. The flops were then named after the
halves, so ``x_ring[1]_0_`` of the netlist is entry 16 and entry 1 is
``x_ring[0]_8_``. The check paired entries 0 and 1 of each ring with the
wrong flops.

3. Fix
======

``flow/synth.tcl`` now runs ``proc``, ``flatten`` and
``memory -nordff -nowiden`` before the generic synthesis, and calls
``synth`` with ``-nofsm -nordff``. Memories become flops one entry at a
time, every table register stays in front of its table, and the state
machines keep their binary codes.

With these changes only bit 6 of the band address was left::

  FAIL  rtl          5 of 6 items passed, 269 s
        fail registers: 1 of 8317 registers' next states differ from the RTL: state.address_6_
        note: 1 registers of the RTL have no partner: band_address[6]

Every band address lies between 64 and 127, so synthesis ties this bit
high. The RTL flop takes the value 1 at its first load, which comes in the
same cycle as the first band request, but the proof starts from any state.
The bit is listed under ``[[retimed]]``, and its fanout
(``state.address_6_``) rests on the random runs. Keeping the flop would add
a cell with no function.

4. Results
==========

Synthesis and the floorplan stage were run in a separate worktree, then
``signoff run signoff/meersburg_se.toml --only rtl,equiv -D
layout=1_floorplan -j 2``::

  PASS  equiv        6 of 6 items passed, 19 s
  PASS  rtl          7 of 7 items passed, 378 s
        note: not a full proof: 527 of 26917 compare points rest on 20000 random cycles (g_lane[0].u_mac_lane.accumulator_10_, ...)

The table below compares the synthesis and the check before and after the
fix. The first column's check ran on ``final.odb``, the second on
``1_floorplan.odb``.

================================  ===============  ===============
Figure                            Before           After
================================  ===============  ===============
rtl                               fail             pass
Failing registers                 465              0
Failing macro inputs              16               0
Points on random cycles           510              527
Cells (synth_stat.txt)            49,087           48,828
Cell area (synth_stat.txt)        802,923.6 um2    804,991.1 um2
Flip-flops (sg13g2_dfrbpq_1)      8,211            8,189
Start area (floorplan)            724,725.8 um2    724,745.8 um2
================================  ===============  ===============

The 527 points are the 510 of the first run (products, accumulators, two
h ring entries and the named bits of the state write data), the 16 merged
sign bits of the state write data and ``state.address_6_``.
The flop count falls by 16 ``exp_fraction`` flops, one tanh flop and five
state flops. The area of ``synth_stat.txt`` rises by 0.26%, mostly in
buffers that ABC sizes for its own load model and that the floorplan stage
removes, so the start area rises by only 20 um2.

The tables now sit behind their registers. Without placement, at the slow
corner, the slack of the paths from ``table_index`` falls from 6.69 ns to
5.56 ns, from ``fraction`` from 5.75 ns to 5.26 ns and from
``acc[23:20]`` to ``latest`` from 7.28 ns to 5.55 ns. The state machine
paths keep at least 5.5 ns.

The unchanged netlist was also checked, with the moved and recoded registers
and both rings listed under ``[[retimed]]`` in an uncommitted change of the
configuration. It passed with 955 points on random cycles, and no
difference was found.

5. Layout with the fix
======================

The fix was taken through the flow to global route on eight threads, with
the groute stage of main and a trial round of hold repair in mode shift.
The placement of the new netlist left 93 overflow units on Metal4 and
Metal5 at the top of the upper portal in the stage's first global route,
ahead of any repair, and the stage stopped::

  Metal4          303282         76454           25.21%             0 /  3 / 59
  Metal5          255312         93326           36.55%             5 /  0 / 33
  Total           998542        411694           41.23%             6 /  3 / 93
  [ERROR GRT-0116] Global routing finished with congestion.

The flow on main therefore keeps the old synthesis, so that a checkout of
main still rebuilds the routed layout of run route, and the rtl items stay
open until the upper portal has room (runs/route.rst).

6. Not checked
==============

Timing after placement and routing was not run with the new netlist. The
multiplier points, the merged sign bits and the constant address bit rest on
random cycles and are not proved. The old netlist's moved registers were
compared on random cycles only, and 206 points behind them never changed in
those cycles, which include the sign bits of the state write data. Scan was
not compared, since ``1_floorplan.odb`` holds none.

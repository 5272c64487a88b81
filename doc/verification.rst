===============================
Meersburg-SE verification plan
===============================

1. Approach
===========

The bit-exact reference model in ``model/`` is written from the
specification, and every output sample and response word of the design is
compared with it. The top-level testbench was written from the specification
by an engineer who did not write the RTL. Each unit also has a unit bench
that compares it with the model's function for that unit. The installed
sign-off command judges the testbench, its coverage and the mutants, and the
project's own scripts cover what the command does not measure.

2. Top-level testbench
======================

The testbench ``tb/meersburg_se_tb.sv`` runs the event scripts that
``tests/gen_cases.py`` writes from the model into ``tests/cases/``. Every run
compares every output sample and response word, checks the port window of 5
to 6 audio cycles on every sample, and fails on any extra or repeated
``pcm_out_valid``. ``pcm_out_valid`` and ``pcm_out_data`` may change only in
the time step of a rising ``audio_clk`` edge or while ``audio_rst_n`` is low,
and the configuration outputs only at a rising ``core_clk`` edge or while
``core_rst_n`` is low. The runs are listed below.

==============  =============================================================  ===============
Run             Checks                                                         Review findings
==============  =============================================================  ===============
workload        6,144 weight words loaded, three hops of tone and noise,       R7
                state and history readback, the three figures
core_reset      core reset alone after an odd and an even count, in            R1, R2, R5
                mid-packet and during hop work; SRAMs read zero after it;
                an access in the first cycle after it ends
audio_reset     audio reset alone after an odd and an even count, a strobe     R1
                in the first audio cycle after it ends
packets         every packet type and error code, length zero, back to back,   R5
                a header held by a full response queue, long packets that
                set LONG without a response, and a write of four words with
                a fifth unmarked word from a controller that waits for
                each response, answered once, with LONG cleared by CLEAR
backpressure    random ``cfg_rsp_ready`` over readbacks of all memories,       R6
                cycle counters saturated before the stream, and all of
                weight0 read from about cycle 500 of a hop with
                ``cfg_rsp_ready`` low for two stretches of 3,000 cycles,
                whose pass_cycles must equal those of a hop without readback
weights         WEIGHT_LOAD refused with BUSY while enabled or busy, weights   R4
                read back unchanged, reload when idle, readback during hops,
                and a load refused after ENABLE is cleared at about cycle
                1,000 of a hop and after ENABLE is set with no hop running
parameters      WARP written inside a pass, hop parameters during a hop,
                ENABLE cleared and set again, a knee below the floor, and
                NORM, LIMIT and RELEASE written at about cycle 1,000 of a
                hop and again at about cycle 3,650, while its coefficient
                unit runs
saturation      full-scale square waves at WARP 127 and -128, a target of      R12
                -2^19, features at -128, c_32 beyond 16 bits, WARP changed
                on every sample until the delay line saturates
overrun         a second strobe during a pass at an 18 ns core clock is
                dropped and sets DROPPED and OVERRUN
crossings       audio resets 4.3 to 6.6 core cycles after a reference edge,
                whose sample must enter the delay line with its output
                lost, audio resets with no sample in flight, core resets
                while ``pcm_out_valid`` is high, during a pass and with the
                ports quiet, strobes in the release windows, and audio
                resets 0.4 to 7.6 core cycles after a strobe on silence
sampling_point  ENABLE cleared at six successive core cycles around the
                sampling points of six hops, each followed at once by a
                weight load and a STATUS read
==============  =============================================================  ===============

The sample whose strobe an audio reset follows within about four core
cycles may or may not be taken, so the crossings run sweeps that range only
on silence with the engine off, where either outcome leaves the same state,
and judges only that no false or repeated sample appears.

The sampling_point run cannot time a write to a named core cycle. It
loads weights whose recurrent rows are zero, so that every hop has the same
targets and a hop that does not run changes no output, and sends the
weight load with the words already held. Each load must be refused exactly
when the STATUS read after it shows BUSY, and over the run both outcomes
must occur, which shows that the sweep crossed a sampling point. The
CONTROL header is sent 33 to 38 core cycles after the first falling core
edge that follows the reference edge of the hop's last sample. On the RTL
at 727f7d6 the loads sent at 33 to 35 are accepted and those at 36 to 38
refused.

The runs crossings, core_reset and audio_reset are repeated by
``tb/probe.sh`` around the unchanged testbench, because the sign-off bench
may not reach inside the design. The wrapper requires the strobes of
specification section 3.4 (``pass_start``, ``pass_busy``, ``pass_done``,
``hop_end``, ``section_valid``, ``result_valid``, ``tap_load_done``) to
change only at a rising ``core_clk`` edge while ``core_rst_n`` is high, and
every ``pass_start`` to follow a strobe that started no other pass by 4 to 6
core cycles. CI runs it beside the sign-off bench.

The new checks were each seen to fail once. The off-edge checks of the
testbench and of the unit bench failed on the crossings before 5a79ada
(``pcm_out_valid`` cleared 81.7 ns after an audio edge by a core reset,
``sample_valid`` cleared 1.3 ns after a core edge by an audio reset), and
those of ``tb/probe.sh`` on a ``pass_busy`` pulse forced 7.2 ns after a core
edge. Cases generated from faulty models failed in the runs named: a model
that clears the delay line at an audio reset (crossings), one that applies
hop parameters to the running hop (parameters), a figure compare pointed at
RAMP_MAX (backpressure), and a sweep of two offsets before the sampling
point (sampling_point). The load check failed on a copy of the testbench
that read the BUSY code as 4.

3. Unit benches
===============

Each unit bench under ``tb/unit/`` is run by its script and compares the
unit with the model's function for it. Each was seen to fail on a flipped
expected value.

==============  ==============================================================
Bench           Contents
==============  ==============================================================
pcm_port        435 strobes on unrelated clocks, each reset alone after odd
                and even counts, windows of both crossings, audio resets
                inside the core cycle in which ``sample_valid`` is high and
                at 16 points after a strobe, core resets while
                ``pcm_out_valid`` is high, the strobes of the release
                windows, and ``sample_valid`` and the output port changing
                only at their own clock edges
warp_line       592 samples, every section output, dropped samples, resets
warp_fir        420 passes and 12 tap loads, extreme falling targets
band_analysis   45 hops, zero and full-scale taps, carried means
nn_engine       four hops at 16 and 24 lanes, clear and readback arbitration
mac_lane        400 rows with extreme operands
weight_path     loads, readback, stream timing and bank enables
coef_unit       144 hops, every release shift, extreme limits, readbacks
cfg_port        736 packets with every error, long packets that set
                LONG without a response, resets in mid-packet
==============  ==============================================================

4. Project checks
=================

The checks below cover what the sign-off command does not measure. Each has
a scripted bad input that it must fail on.

==============================  ===============================  ===============================
Check                           Command                          Bad input
==============================  ===============================  ===============================
Model self-test                 ``make model-test``              a wrong expectation (once)
Manufacturability rules 1-3     ``make rules``, and on a routed  ``make rule-fault``: a via on a
                                database                         reserved Metal5 track;
                                ``scripts/rule_report.tcl``      ``scripts/rule_fault.sh``: a wire
                                                                 on and a wire beside a reserved
                                                                 track, a trunk segment on
                                                                 Metal3, a trunk at single
                                                                 spacing
Floorplan and scan targets      ``make check-floorplan``         ``make check-floorplan-fault``:
                                                                 a macro turned over
Scan shift, eight chains        ``make scan-shift``              ``make scan-shift-fault``: two
                                                                 flops swapped, one bypassed, a
                                                                 reset synchronizer not bypassed
Four-state reset (Icarus)       ``make reset-four-state``,       ``make reset-four-state-fault``:
                                ``reset-four-state-netlist``     one control flop's reset removed
Clock skew, at most 0.6 ns      ``make clock-skew``              ``make clock-skew-fault``: six
                                                                 delay cells before one flop
Utilization over the L          ``make utilization``             ``make utilization-fault``: start
                                                                 area raised by 15%
==============================  ===============================  ===============================

The scan shift simulation flushes ten coded phases, all zeros and all ones
through the eight chains of the stitched netlist in Verilator, and compares
every bit at ``scan_out`` and the state of every chain flop. The four-state
simulation starts the SRAM models at X and requires every control output to
be known at every edge after power-up and after each reset alone.
The records of these checks are in runs/own-checks.rst. Flat timing across a
hierarchy does not apply, because the block is one level.

5. What is not verified
=======================

Gate-level simulation and every check after placement have not been run
on this design yet. Equivalence, structure and crossings passed on the
placed database (``-D layout=8_place``). The delay line's 24-bit saturation cannot be
reached from a cleared state while WARP is held (specification 2.1), but a
WARP that alternates between -1 and 127/128 on every sample drives it into
saturation within about ten samples, and the saturation run does so.

Coverage and the mutants are judged by the sign-off command. The code that
no input reaches is excluded in ``signoff/meersburg_se.toml`` with its
reason, and every surviving mutant has a row in ``signoff/pending`` that
explains why no test within the specification can catch it. Coverage and
the mutants need every run to pass, so they have not been judged with the
crossings and sampling_point runs while crossings fails (section 6).

6. Known misses
===============

The tests below fail on the RTL at 727f7d6 and stay in until the
specification or the RTL changes. Each is a disagreement between the
specification's drop windows and the crossings with reset bridges.

==========================  ==============================================================
Test                        Failure
==========================  ==============================================================
crossings                   the strobe in the third audio cycle after an audio reset
                            ends is dropped (``sample 42: no output within 6 audio
                            cycles``), and the next two outputs differ, because the
                            delay line lacks that sample
pcm_port unit bench         the same strobe is dropped eight times (``strobe 079e got no
                            cycle 0``), because the RTL drops every strobe up to the
                            fourth audio cycle after the release
pcm_port unit bench         after a core reset shorter than about two audio cycles
                            (4 core cycles, 1.3 audio cycles) the strobes in the first
                            and second audio cycles after the release are taken
                            (``sample without a strobe``, five times)
``tb/probe.sh`` crossings   the failure of the crossings run above
==========================  ==============================================================

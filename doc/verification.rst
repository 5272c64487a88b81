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
compares every output sample and response word, checks the port window of 3
to 4 audio cycles on every sample, and fails on any extra or repeated
``pcm_out_valid``. The runs are listed below.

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
                a header held by a full response queue
backpressure    random ``cfg_rsp_ready`` over readbacks of all memories,       R6
                cycle counters saturated before the stream
weights         WEIGHT_LOAD refused with BUSY while enabled or busy, weights   R4
                read back unchanged, reload when idle, readback during hops
parameters      WARP written inside a pass, hop parameters during a hop,
                ENABLE cleared and set again, a knee below the floor
saturation      full-scale square waves at WARP 127 and -128, a target of      R12
                -2^19, features at -128, c_32 beyond 16 bits, WARP changed
                on every sample until the delay line saturates
overrun         a second strobe during a pass at an 18 ns core clock is
                dropped and sets DROPPED and OVERRUN
==============  =============================================================  ===============

3. Unit benches
===============

Each unit bench under ``tb/unit/`` is run by its script and compares the
unit with the model's function for it. Each was seen to fail on a flipped
expected value.

==============  ==============================================================
Bench           Contents
==============  ==============================================================
pcm_port        241 strobes on unrelated clocks, each reset alone after odd
                and even counts, windows of both crossings
warp_line       592 samples, every section output, dropped samples, resets
warp_fir        420 passes and 12 tap loads, extreme falling targets
band_analysis   45 hops, zero and full-scale taps, carried means
nn_engine       four hops at 16 and 24 lanes, clear and readback arbitration
mac_lane        400 rows with extreme operands
weight_path     loads, readback, stream timing and bank enables
coef_unit       144 hops, every release shift, extreme limits, readbacks
cfg_port        718 packets with every error, resets in mid-packet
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
                                                                 spacing, a trunk wire on the
                                                                 track beside a reserved one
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
explains why no test within the specification can catch it.

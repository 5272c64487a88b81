================================
Meersburg-SE specification
================================

1. Design
=========

Meersburg-SE is the noise suppressor of the hearing-aid SoC. It takes 16-bit
microphone samples at 32 kHz from the decimation filter, passes them through a
warped delay line of 32 first-order allpass sections, and filters them with a
33-tap warped FIR over the delay-line outputs. The taps come from a small
recurrent network. Once every hop of 16 samples, a cosine transform of the
delay-line taps gives 32 band powers, which are log-compressed and normalized.
A 64-unit GRU layer and a dense layer turn them into 32 band log-gains. The
coefficient unit limits and smooths the gains, turns them into a cepstrum and
then into 33 minimum-phase taps, and the output filter ramps its taps linearly
towards them across the next hop.

The block is one flat level, ``meersburg_se``, in IHP SG13G2. The core clock
runs at 115.2 MHz, which gives exactly 3,600 core cycles per 32 kHz sample. The
sample path runs once per sample in 38 core cycles. The analysis, network and
coefficient work runs once per hop in the cycles between samples.

The requirements size the block at about 32,000 standard cells and eight
SRAM macros (section 6) as placed. The ECO database holds 56,021 standard
cells without fill (42,015 logic cells, 8,259 flops, 2,284 clock gates,
1,239 clock buffers, 633 delay cells and 1,591 antenna diodes), 75% above
that figure, so the size is missed and stands as an open item (run
hop-mend, commit 928dea3). The patched synthesis gives 42,588 logic cells,
buffers and ties aside. In the unit
synthesis of run lanes (commit bce4033) the largest units were the lanes
(14,544 cells), the coefficient unit (11,030), the band analysis (5,755) and
the delay line (4,145).

The sample formats and rates follow the surrounding audio chain: 16-bit samples
at 32 kHz into the class-D modulator's interpolator and a 2.048 MHz modulator
clock ("A Sub 1V 96 uW Fully Operational Digital Hearing Aid Chip With Internal
Status Controller", section III.C), and 16-bit samples from the decimation
filter of a 2.048 MHz sigma-delta converter ("A 1-V, 1.2-mA fully integrated
SoC for digital hearing aids", section 2). The limiting of the band gains
follows the knee-and-slope scheme of the first of these (section III.B): below
the knee the gain passes, above it the excess is scaled by a slope.

The ports, packets and registers are specified in the interface
specification. The bit-exact reference model in ``model/`` follows this
document, and where the two disagree this document is right.

2. Notation and number formats
==============================

All arithmetic is on two's-complement integers. The operations below are used
throughout.

=====================  ===================================================
Operation              Definition
=====================  ===================================================
``a >>> n``            arithmetic shift right, rounding towards minus infinity
``satN(a)``            clamp to the range -2^(N-1) to 2^(N-1)-1
``clamp(a, lo, hi)``   clamp to the range lo to hi
``round(x)``           floor(x + 0.5), used only to build constant tables
=====================  ===================================================

The main signals have the formats below. A format QI.F has I integer bits,
sign included, and F fraction bits.

===================  =======  ========  ==================================================
Signal               Width    Format    Meaning
===================  =======  ========  ==================================================
pcm sample x         16       Q1.15     input and output samples
warping coefficient  8        Q1.7      lambda, signed, -1 to 127/128
delay-line tap t_k   24       Q5.19     sample plus 4 headroom and 4 fraction bits
FIR tap b_k          20       Q4.16     output filter tap
FIR step d_k         17       Q1.16     tap increment per sample
weight               8        Q3.5      network weights and biases
activation           8        Q1.7      hidden state, gates, features as integers
log-gain G_k         16       1/16      log2 of the band amplitude gain, in 1/16 steps
cepstrum c_n         16       Q4.12     natural-log cepstral coefficient
===================  =======  ========  ==================================================

2.1 Delay-line width
--------------------

The gain of a chain of 32 allpass sections at a frequency is one, but the
amplitude of a single section output can exceed the input, because each
section redistributes energy between taps. For a full-scale square wave the
largest tap magnitude is about 9.7 times full scale at a coefficient of 0.75
and 11.3 times at 0.9. Four headroom bits (a factor of 16) cover every
coefficient up to 0.9. Four fraction bits below the input's least significant
bit keep the rounding noise of 32 cascaded sections about 24 dB below the
input's own quantization noise. The state is therefore 16 + 4 + 4 = 24 bits,
and it saturates. With the coefficient held, the worst case over all inputs
is 13.1 times full scale, at 127/128, so no input reaches the saturation.
A coefficient that changes from sample to sample breaks that bound: WARP
alternating between -1 and 127/128 on every sample with full-scale input
saturates the delay line at the ninth sample, and the testbench drives that
case.

3. Sample path
==============

3.1 Warped delay line
---------------------

Let x be the accepted input sample and s_k the stored value of tap k from the
previous sample (all zero after a core reset). The taps of the current sample
are

    t_0 = x << 4

and, for k = 1 to 32,

    q_k = lambda * s_k + (s_(k-1) << 7) + 64

    t_k = sat24((q_k - lambda * t_(k-1)) >>> 7)

where lambda is the warping coefficient sampled in cycle 0 of this sample. This
is the allpass recurrence y_k[n] = lambda (y_k[n-1] - x_k[n]) + x_k[n-1] with
the section input x_k[n] = t_(k-1)[n]. After the pass, s_k = t_k for k = 0 to
32.

The term q_k depends only on the previous sample, so it is formed one cycle
ahead. The loop that remains, from t_(k-1) back to the register of t_k, is not
pipelined, because section k needs t_(k-1) of the same sample. To keep it
short, lambda is recoded in cycle 0 into four radix-4 digits from -2 to 2.
In the loop each digit only selects 0, t_(k-1) or 2 t_(k-1), inverted when
the product term is negative. The four partial products, q_k and one row of
per-sample constants (the sign corrections and the +1 of each inverted row)
are reduced by three carry-save levels to two words, and a single 30-bit
carry-propagate addition follows. The saturation is decided from bits 32 to
30 of the two words for both values of the carry into bit 30, in parallel
with that addition. The partial products take t_(k-1) from a second register
of their own, so the loop does not carry the load of the output filter. The
feed term q_k is formed with the same digits.

3.2 Output filter
-----------------

The output is

    acc = sum over k = 0 to 32 of b_k * t_k

    y = sat16((acc + 2^19) >>> 20)

where b_k are the current FIR taps. After a core reset b_0 = 65,536 (1.0) and
every other tap and step is zero, so y = x and audio passes unchanged.

Each pass first uses b_k and then, while the ramp counter is not zero,
replaces b_k by sat20(b_k + d_k) and decrements the counter. The counter is
set to 16 when a new tap set is loaded, so a ramp lasts exactly one hop.
Because d_k rounds towards minus infinity, a rising tap ends at most 15 least
significant bits below its target and never passes it, and a falling tap ends
at most 15 below its target. A falling tap whose target lies within 15 of
-2^19 would therefore leave the 20-bit format, and the saturation holds it at
-2^19. It also keeps every later step within 17 bits. In normal operation the taps stay multiples of 16 at every load, because
they start at 0 or 65,536 and a whole ramp moves them by 16 d_k, so a
finished ramp never passes -2^19 and the saturation does not act.

3.3 Tap load
------------

A tap load takes the 33 targets h_0 to h_32 from the coefficient unit and
sets, for each k,

    d_k = (h_k - b_k) >>> 4

and sets the ramp counter to 16. The taps b_k themselves are not changed by the
load. A load is made between two sample passes, never during one. It starts
when both the coefficient unit has finished and the pass of the first sample
after the hop's last sample has ended, and it takes 33 cycles. The first pass
to use the new steps is therefore always that of the second sample after the
hop's last sample. The ramp start time (ramp_cycles) is counted from cycle 0 of
the hop's last sample to the last cycle of the load. On a disabled hop the
targets are the unit impulse (section 4.1). The load reads no weight, so
STATUS bit BUSY falls when the coefficient unit has finished, and a load
that waits for a sample that does not come holds back only the taps
(section 8).

3.4 Cycle timing
----------------

Cycle 0 is the first core cycle in which the core input register holds a new
sample. It is loaded in the cycle after the synchronized toggle changes, and
lambda is sampled with it. The pass runs as follows.

=========  ===============================================================
Cycle      Action
=========  ===============================================================
0          sample in the core input register, q_1 formed
k (1-32)   section k computes t_k while q_(k+1) is formed
k + 1      FIR product b_k * t_k registered, b_k stepped
k + 2      product added into the FIR accumulator
34         last product (that of t_32) accumulated, pass done
35         saturation into the output holding register
36         output holding register holds y
=========  ===============================================================

The accumulator starts each pass at the rounding constant 2^19, so the
output needs no separate rounding step. The sample latency is the count of
cycles from cycle 0 to the first cycle in which the output holding register
holds the new output. It is 36 and must not exceed 44.
The crossings add their own delay on each side (section 7.3), so the delay
from port to port is a fixed number of audio cycles.

The delay line and the output filter report the pass to the engine and take
the tap load with the one-cycle strobes below.

==================  ===========================================================
Strobe              Cycle
==================  ===========================================================
``pass_start``      0
``section_valid``   1 to 33, with t_k and its index k in cycle k + 1
``pass_done``       34, with ``hop_end`` when the sample ends a hop
``result_valid``    36, the output holding register holds y
``target_valid``    33 consecutive cycles, targets h_0 to h_32 in index order
``tap_load_done``   the cycle after the one that carries h_32
==================  ===========================================================

``pass_busy`` is high in cycles 0 to 33, in which the delay line and the tap
registers are in use, and a tap load must not overlap them. The band
analysis reads the stored taps s_0 to s_31 by index, and the read is
registered, so the value of an index shows in the next cycle.

A sample that arrives while a pass is running (cycles 0 to 33) is dropped and
sets the DROPPED and OVERRUN status bits. Dropped samples are not counted.

4. Hop processing
=================

4.1 Hops and the schedule
-------------------------

Accepted samples are counted from zero after each core reset. A hop ends with
every sample whose count is 15 modulo 16. When the pass of that sample ends,
the hop parameters (engine enable, normalization shift, limiting and release)
are sampled. If the engine is enabled, the hop's work starts: band analysis,
network pass and coefficient computation, then the tap load of section 3.3.

If the engine is disabled, the hop makes a tap load alone, with the unit
impulse as its targets (h_0 = 65,536 and h_1 to h_32 = 0). The load follows
the rule of section 3.3 with the coefficient unit counted as finished at the
sampling point. It therefore comes after the pass of the next sample and
ends about 70 cycles after that sample's cycle 0. The taps are multiples of
16 at every load (section 3.2), and so are the impulse's words, so the ramp
ends exactly on the impulse one hop later and y = x from then on. The hop
makes no band analysis, network pass, coefficient computation or SRAM
access. ``engine_busy`` and with it STATUS bit BUSY stay low, the hop
counter does not step, and the load is not measured (section 8). A load of
the impulse over taps that already hold it gives zero steps, so a block
that is never enabled passes its input unchanged. Section 13 gives the
timing of the disabled hop by sample and the change from release 1.2.

The work is sequential and its cycle counts are fixed, so the deadlines are met
by construction. Each unit starts a hop from the counter values that a hop
leaves, which are also their reset values (``c_place`` of the coefficient
unit resets to 32), so the first hop after a core reset takes the same
counts as every later one. The schedule below counts from cycle 0 of the
hop's last sample at 16 lanes.

===========================================  ==============  ===========
Step                                         Cycles          Ends by
===========================================  ==============  ===========
Sample pass of the hop's last sample         35              34
Band analysis                                525             about 560
Network pass (GRU and dense layer)           1,296           1,856
Coefficient unit, release shift 0 to 3       1,811 to 2,035  3,978
Tap load after the next sample pass          33              4,014
===========================================  ==============  ===========

The end figures of the network pass and the tap load are those that the
testbench's workload run measured (pass_cycles 1,856, ramp_cycles 4,014).
At 24 lanes pass_cycles is 1,565, and ramp_cycles is 3,715 at release
shift 3. At lower shifts the tap load waits for the next sample's pass and
ends about 3,670 cycles after cycle 0 at 32 kHz.

The network pass must be done within 3,600 cycles (pass_cycles, counted to the
cycle in which the last recurrent state word is written) and the tap load
within 7,200 cycles (ramp_cycles). The engine measures both on every enabled
hop and the sample latency on every sample (section 8).

A hop counter counts the hops whose work ran, from zero after a core reset.
Its value modulo 8 before it counts the current hop is the history slot of
section 6.2, so the first hop after a reset writes slot 0. The counter steps
when an enabled hop's tap load ends. A disabled hop's load leaves it as it
is.

The hop parameters are taken in the cycle in which the delay line reports the
end of the hop's last sample pass, and they stay unchanged until the next
hop's sampling point. A hop end that arrives while the previous hop's work is
still running is ignored and flagged by an assertion, which cannot happen
while the deadlines are met. The tap load is requested when the coefficient
unit is done, the pass of the next sample has ended and no pass is running.

4.2 Band analysis
-----------------

The analysis reads the 32 taps t_0 to t_31 of the hop's last sample directly
from the delay line, before the next sample arrives, and computes a 32-point
cosine transform

    c_k = sum over n = 0 to 31 of t_n * COS((k * (2n + 1)) mod 128)

for k = 0 to 31, where COS(m) = cos(pi m / 64) scaled by 2,047 and built from a
quarter-wave table Q(m) = round(2047 cos(pi m / 64)) for m = 0 to 32:

==============  =================
m               COS(m)
==============  =================
0 to 32         Q(m)
33 to 64        -Q(64 - m)
65 to 96        -Q(m - 64)
97 to 127       Q(128 - m)
==============  =================

The sum is kept at full precision. Its magnitude stays below
32 x 2^23 x 2,047 < 2^39, so 40 bits hold it. Tap t_32 is used by the output
filter only.

The log-power of band k is taken from a = abs(c_k). If a is zero, L_k = 0.
Otherwise let e be the position of the most significant one of a, and f the
four bits of a below it (bits e-1 to e-4, with bits below bit 0 read as zero).
Then

    L_k = 32 e + 2 LF(f),    LF(i) = round(16 log2(1 + i / 16))

so L_k is 16 log2(c_k^2) to within the table's resolution. The table LF is
0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15.

Each band keeps a running mean M_k in the state SRAM (zero after a core
reset). With the normalization shift s of the hop (0 to 7),

    D_k = 16 L_k - M_k

    F_k = sat8(D_k >>> 6)

    M_k := M_k + (D_k >>> s)

F_k is the normalized feature of band k, in steps of a quarter of a log2 unit
of power. The features F_0 to F_31 and the new means are written to the state
SRAM (section 6.1). Each update moves M_k towards 16 L_k, which lies in 0 to
19,936, so M_k never leaves that range and is kept on 16 bits.

4.3 Network
-----------

The network has a GRU layer of 64 units over the 32 features and a dense layer
of 32 outputs over the new hidden state. All weights and biases are INT8. Let
x_j = F_j (j = 0 to 31) and h_j the hidden state (j = 0 to 63, zero after a
core reset). The rows of the network are numbered as below.

==========  ========================  =================================
Rows        Row kind                  Inputs (in order)
==========  ========================  =================================
0 to 63     update gate z             x_0 to x_31, h_0 to h_63
64 to 127   reset gate r              x_0 to x_31, h_0 to h_63
128 to 191  candidate n               x_0 to x_31, rh_0 to rh_63
192 to 223  log-gain output G         h'_0 to h'_63
==========  ========================  =================================

Each row has a bias b and weights w_j. Its accumulator is

    acc = (b << 7) + sum over j of w_j * a_j

on 24 bits, where a_j is the row's j-th input. The accumulator cannot
overflow: its largest magnitude is (96 + 1) x 2^14, below 2^23.

The activations use one table T(m) = round(127 tanh(m / 16)) for m = 0 to 127.
With p = acc >>> 8 (the pre-activation in steps of 1/16),

    tanh_q(p) = sign(p) * T(min(abs(p), 127))

    sigm_q(p) = (128 + tanh_q(p >>> 1)) >>> 1

so tanh_q lies in -127 to 127 and sigm_q in 0 to 127. The GRU then computes,
for each unit j,

    z_j = sigm_q(p of row j)

    r_j = sigm_q(p of row 64 + j)

    rh_j = (r_j * h_j) >>> 7

    n_j = tanh_q(p of row 128 + j)

    h'_j = clamp(n_j + ((z_j * (h_j - n_j)) >>> 7), -127, 127)

and the dense layer gives the log-gains

    G_k = acc of row 192 + k, >>> 8

in steps of 1/16 of a log2 unit of amplitude (about 0.38 dB). The new state
h'_j replaces h_j in the state SRAM at the end of the pass.

4.4 Lanes and the weight stream
-------------------------------

The network runs on LANES multiply-accumulate lanes (16 in this design). Rows
are processed in groups of LANES, one row per lane, and each row kind is padded
to a whole number of groups, with zero bytes in the stream for the padding
lanes: the z and r rows together form ceil(128 / LANES)
groups, the n rows ceil(64 / LANES) and the output rows ceil(32 / LANES). At 16
lanes these are 8, 4 and 2 groups. Lane l of group g of a kind takes row
(first row of the kind) + g LANES + l, and a lane whose row number passes the
end of its kind computes nothing that is used.

The weights are read as one stream of words of LANES bytes, one byte for each
lane. A group of K inputs takes K + 1 words: first the biases, then the weights
of input 0 to K-1. The groups follow each other in the order z and r, n,
output, so the stream at 16 lanes is 12 x 97 + 2 x 65 = 1,294 words long.

Word s of the stream is held in bank s div 512 at address s mod 512. A bank
consists of m = LANES / 8 macros, and bank b is weight(mb) to
weight(mb + m - 1), which at 16 lanes is weight(2b) and weight(2b+1). Byte l
of a stream word (lane l) is byte l mod 8 (bits 8(l mod 8) + 7 down to
8(l mod 8)) of macro mb + l div 8. Bank 2 at 16 lanes holds only 270 words of
the stream, and the rest of the weight memory is not read by the engine.

Only the macros of the bank in use are enabled in any cycle, and 128 bits are
read per cycle at 16 lanes. The read data reaches the lanes through three
register stages: the capture register at the macro pins, the bank multiplexer
register and the lane operand register. The stages of one stream word are
listed below, from the cycle N in which the engine presents its address.

=========  ==============================================================
Cycle      Stage
=========  ==============================================================
N          stream address presented to the weight path
N + 1      macro port registers, macro read at the end of the cycle
N + 2      read data captured at the macro pins
N + 3      bank multiplexer register loaded, activation and controls chosen
N + 4      lane inputs, taken into the lane operand registers
N + 5      multiply-accumulate
=========  ==============================================================

A lane takes its controls (load bias, accumulate, unload, shift) into
registers together with its operands and acts on them in the next cycle. The
unload of a group's sums is given with the next group's bias, so the groups
follow each other without a gap. Each lane passes its result register to the
next lower lane on a shift, and a result shows at lane 0 two cycles after
the unload or shift that brings it there reaches the lanes.

The engine holds x_0 to x_31, h_0 to h_63 and z_0 to z_63 in rings that turn
by one place for each input that they supply. Results leave the chain in row
order through one activation unit. An update-gate result is written into the
z ring at once. A reset-gate or candidate result for unit j is shifted out
when h_j passes a fixed tap of the h ring, so no wide multiplexer is needed.
In the candidate groups, which do not read h, the ring makes one free turn in
which the previous group's h'_j replace h_j, and the first output group writes
h'_j to the state SRAM as its inputs pass the ring head. The rh_j of the last
reset-gate group are written early in the first candidate group, before that
group reads them back, and the h'_j of the last candidate group replace h_j at
least two places before the ring head of the first output group.

The pass starts by reading x and h from the state SRAM, and the stream begins
63 cycles later, while h is still arriving. The stream then runs without a
gap. The figures below count from the cycle in which the band analysis
reports that it is done and were measured on the unit testbench.

=======  ============  ==========================  ===================
LANES    Stream words  Last h' written (cycles)    Last gain (cycles)
=======  ============  ==========================  ===================
16       1,294         1,296                       1,382
24       1,003         1,005                       1,083
=======  ============  ==========================  ===================

4.5 Coefficient unit
--------------------

The coefficient unit takes the 32 log-gains G_k and the hop parameters knee
(signed 8 bits), slope (unsigned 8 bits, in 1/256) and floor (signed 8 bits),
all in the units of G.

Limiting:

    G1_k = knee + (((G_k - knee) * slope) >>> 8)   if G_k > knee, else G_k

    Gl_k = clamp(G1_k, floor, 127)

Gl_k is written to the history SRAM at address 32 * slot + k, where slot is
the hop counter modulo 8 (section 4.1).

Attack and release: with the release shift r of the hop (0 to 3), the release
average is the mean of the last 2^r values of band k in the history, the new
one included,

    R_k = (sum over i = 0 to 2^r - 1 of H(slot - i mod 8, k)) >>> r

and the smoothed gain is S_k = min(Gl_k, R_k). A drop in gain takes effect at
once (attack) and a rise follows the mean (release). History entries that were
never written since the core reset read zero.

Cepstrum: with S'_0 = S_0 >>> 1, S'_k = S_k for k = 1 to 31 and the
Nyquist point S'_32 = S_31 >>> 1,

    a_n = sum over k = 0 to 32 of S'_k * COS((2 n k) mod 128)

for n = 0 to 32, and

    c_0 = sat16((a_0 * 2841) >>> 20)

    c_n = sat16((a_n * 2841) >>> 19)   for n = 1 to 32

The constant 2,841 / 2^19 is ln 2 / (16 x 2047 x 32) x 2 in Q.12, so c_n is
the cepstrum of the minimum-phase filter whose log-magnitude on the warped
frequency axis is S at the points pi k / 32, in Q4.12. The band-31 gain is
repeated at the Nyquist point (k = 32), because without that term a flat gain
curve would return towards 0 dB near the warped Nyquist frequency.

Cepstral recursion: the minimum-phase impulse response is

    h_0 = EXP(c_0)

    h_n = (1/n) * sum over k = 1 to n of k c_k h_(n-k),   n = 1 to 32

computed as

    u = ((c_0 * 5909) >>> 12) + 128,   i = u >>> 12,   f = u mod 4096

    h_0 = clamp(E(f >>> 8) << i, 0, 2^19 - 1)   for i >= 0

    h_0 = E(f >>> 8) >>> (-i)                   for i < 0

with E(j) = round(65536 x 2^(j/16)) for j = 0 to 15. The constant 5,909 is
log2(e) in Q.12, and the added 128 rounds u to the nearest sixteenth of an
octave before the table is read, so h_0 lies within 0.19 dB of exp(c_0).
For n = 1 to 32

    acc = sum over k = 1 to n of (k * c_k) * h_(n-k)

    v = sat24(acc >>> 12)

    h_n = sat20((v * RECIP(n)) >>> 16),   RECIP(n) = round(65536 / n)

The targets h_0 to h_32 are then handed to the output filter (section 3.3).

The unit keeps the gains, the cepstrum and the targets in two rotating
registers of 33 words, one for S and then h, one for c, which are read at
fixed places and not by index. The release therefore takes the odd bands
before the even ones, and the terms of acc are accumulated from k = n down
to k = 1. Every sum is held exactly (below 2^45), so neither order changes a
result.

5. Parameters and their timing
==============================

The warping coefficient is sampled in cycle 0 of every sample pass. All other
parameters, the engine enable included, are sampled when the hop's last
sample pass ends (section 4.1), into copies that every unit of the hop reads.
The copies stay unchanged until the next hop's sampling point, so the
coefficient unit, which works past the next sample, uses the values of its
own hop. A parameter write that completes in the same cycle as a sampling
point takes effect at the next one. The registers and
their reset values are listed in the interface specification.

6. Memories
===========

The block holds eight IHP single-port macros with their BIST ports tied
inactive and A_DLY tied to 1. Every address, data, mask and control pin is
driven by a register next to the macro, and every read data pin is captured by
a register next to it. A macro's clock is gated off in cycles without an
access. A weight macro's data pins take one 32-bit register for both halves,
and each half of its mask pins one flop, because a configuration write fills
one half. The state SRAM's mask pins are tied high, because every write to it
is a whole word.

==========================  ==================================  ==============================
Instance                    Macro                               Contents
==========================  ==================================  ==============================
weight0 to weight5          RM_IHPSG13_1P_512x64_c2_bm_bist     weight stream (section 4.4)
state                       RM_IHPSG13_1P_256x32_c2_bm_bist     recurrent state, features, means
history                     RM_IHPSG13_1P_256x16_c2_bm_bist     eight hops of limited gains
==========================  ==================================  ==============================

6.1 State SRAM
--------------

The state SRAM's words are used as follows. Values are stored sign-extended
to 32 bits.

===========  ===========================================
Address      Contents
===========  ===========================================
0 to 63      recurrent state h_0 to h_63
64 to 95     band features F_0 to F_31
96 to 127    normalization means M_0 to M_31
128 to 255   network working storage (rh_j at 192 + j)
===========  ===========================================

The state SRAM has one port, which serves its users in the order below. Read
data is returned three cycles after the cycle in which the request is
presented.

=====================  ==============================================================
User                   Owns the port
=====================  ==============================================================
clear                  the 256 cycles after a core reset
band analysis          from its start to its done signal
network pass           from the end of the band analysis to the last log-gain
readback               any other cycle; a request waits while the hop's work runs
=====================  ==============================================================

A READBACK of state during a hop therefore returns the values after the hop.

6.2 History SRAM
----------------

Word 32 * slot + k holds Gl_k of the hop written in that slot, as a 16-bit
two's-complement value. Because Gl_k is clamped to floor and 127, every word
lies in -128 to 127, and the release average reads only the low 8 bits. The
mask pins are tied high, because every write is a whole word.

The history SRAM has one port in the coefficient unit, which serves its users
in the order below.

=====================  ==============================================================
User                   Owns the port
=====================  ==============================================================
clear                  the 256 cycles after a core reset
limiting               one cycle for each Gl_k, two cycles after its log-gain arrives
release average        32 x 2^r cycles from the coefficient unit's start
readback               any other cycle; a request waits from the hop's start to the
                       last release read
=====================  ==============================================================

A READBACK of history during a hop therefore returns the hop's new values.

6.3 Clearing after reset
------------------------

After every core reset the engine writes zero to all 256 words of the state
SRAM and of the history SRAM before ``cfg_req_ready`` rises. The weights are
not cleared and must be loaded by the controller before the engine is enabled.

7. Clocks, resets and crossings
===============================

7.1 Clocks
----------

==========  ===========  ==========================  ======
Clock       Period       Setup / hold uncertainty    Mode
==========  ===========  ==========================  ======
core_clk    8.68 ns      0.26 / 0.05 ns              func
audio_clk   488.28 ns    10 / 0.05 ns                func
core_clk    50 ns        0.26 / 0.05 ns              shift
==========  ===========  ==========================  ======

The audio clock is asynchronous to the core clock. A sample period is 3,600
core cycles and 64 audio cycles.

7.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-flop reset synchronizer in their own domain. A reset clears
asynchronously only the flops of its own domain. A core reset alone clears the
core domain and the core side of both crossings. The audio domain keeps
running: its output register holds its last value with ``pcm_out_valid`` low,
and input samples are dropped until the core is out of reset. An audio reset
alone stops the samples, and the core keeps its weights, parameters, taps and
delay-line state.

The audio domain learns of a core reset through a reset bridge: a reset
synchronizer of the audio clock, asserted asynchronously by ``core_rst_n``,
followed by a two-flop synchronizer. The bridge output (``core_live``) is
low from two or three audio cycles after the core reset is asserted until
four cycles after it is released, and it is used only as a synchronous
clear. The bridge holds a reset pulse of any width for at least two cycles,
so a pulse shorter than a clock period is never missed. The core learns of
an audio reset through the audio end's readiness (section 7.3), which an
audio reset clears at once and a two-flop synchronizer carries into the core.

7.3 Sample crossings
--------------------

Each sample crosses with a toggle. The input word is held in an audio-domain
register and a toggle bit changes with it. A two-flop synchronizer and two
further flops carry the toggle into the core domain, where a change loads the
held word into the core input register (cycle 0). The output word is handed
back the same way from the output holding register to the audio-domain
output register.

The sending end of each crossing is cleared by its own domain's reset, and
the toggle changes to 0 when it was 1. The audio end of the output crossing
follows the toggle without flagging a change while ``core_live`` is low and
for four cycles after it rises, until the four toggle flops and the flop
that holds the last value seen have taken the toggle's value. The audio end
is ready (``audio_ready``) once those four cycles have passed. The core end
of the input crossing follows the toggle without flagging a change while
``audio_ready``, seen through its synchronizer, is low. Either mask falls at
most three cycles after the reset that it stands for, and the toggle change
that the reset causes reaches the change detector four or five cycles after
it, so the mask always covers that change. A reset of one domain alone
therefore never creates a false or repeated sample, and outside the
synchronizers no flop of the running domain changes except on its own clock
edge.

The audio end takes strobes only while it is ready, so that the output of
every sample that the core takes can be delivered. After the release of
either reset, strobes at the first eight audio edges are dropped and the
ninth is taken. After its own reset, the core end takes no sample until it
has seen ``audio_ready`` low, because after a short core reset the audio
end may not have noticed the reset yet. A strobe that the audio end takes in
that time is followed without a flag in the core and dropped. A dropped
strobe never reaches the delay line and does not set DROPPED. Every sample
that the core takes gives an output unless a reset follows it.

A core reset reaches ``pcm_out_valid`` only through ``core_live``, so the
output of a pass that ended before the reset can still appear at the first
four audio edges after the reset is asserted, or be lost. From the fifth
edge on, ``pcm_out_valid`` stays low until the core's next sample.

The delay from port to port follows from the steps below, with the audio edge
that samples ``pcm_in_valid`` high as the reference.

==========================================  =========================
Step                                        Delay
==========================================  =========================
input register and toggle to cycle 0        4 to 6 core cycles
cycle 0 to output holding register          36 core cycles (at most 44)
output holding register to output toggle    1 core cycle
toggle to the audio output register         5 or 6 audio cycles
==========================================  =========================

The toggle of the output changes at most 43 core cycles (373 ns) after the
reference edge, and 51 (443 ns) at the latency limit, so it changes before
the next audio edge and the output sample appears with
``pcm_out_valid`` high from the fifth audio edge after the reference edge (at
most the sixth, when the first synchronizer flop resolves late). At the
8.68 ns core clock every sample comes out exactly 5 audio cycles after its
reference edge. The testbench checks the window of 5 to 6 audio cycles on
every sample, and exactly 5 cycles in the workload run.

8. Deadlines and status
=======================

The engine measures three figures and reports them through status registers
that hold the largest value since the last clear:

=================  ======================================================  =======
Figure             Counted                                                 Limit
=================  ======================================================  =======
latency_cycles     cycle 0 to output holding register load                 44
pass_cycles        cycle 0 of the hop's last sample to network pass done   3,600
ramp_cycles        cycle 0 of the hop's last sample to end of tap load     7,200
=================  ======================================================  =======

Each figure is the number of cycles from cycle 0 to the cycle of its end
event, so an end event in cycle 38 gives 38. The end events are the output
filter's result strobe (latency_cycles), the cycle in which the write of h'_63
is at the state SRAM pins (pass_cycles) and the output filter's load done
strobe (ramp_cycles). The counters saturate at 255 and 65,535.

STATUS bit BUSY is set at the sampling point of an enabled hop and falls
when the hop's coefficient unit has finished (cycle 3,978 at release shift 3
and 16 lanes). The tap load after it reads no weight, so BUSY is low while
the load waits for the next sample and falls even when no next sample comes
(an audio reset or a stopped stream). A WEIGHT_LOAD is refused while ENABLE
is set or BUSY is 1 (interface specification, section 3.1).

A figure above its limit sets a sticky status bit and OVERRUN. The engine
gives no ramp figure for a hop when cycle 0 of the next sample comes 3,702 or
more cycles after cycle 0 of the hop's last sample (after an audio reset or
a paused stream), because the tap load waits for that sample's pass by the
rule of section 3.3. RAMP_MAX and RAMP_LATE then stay as they are. The tap
load of a disabled hop (section 4.1) gives no figure either, and leaves
PASS_MAX, RAMP_MAX and the status bits as they are. The deadline of 7,200
cycles assumes samples at 32 kHz. Assertions in the RTL check the same three
limits on every sample and hop.

9. Test
=======

Every flop is on one of eight scan chains of equal length, shifted by core_clk
in mode ``shift``. In that mode ``test_mode`` and ``scan_en`` are 1, the audio
domain is clocked from core_clk through the test clock multiplexer, and each
reset synchronizer passes its reset pin straight through. Clock gates are
``sg13g2_slgcp_1`` cells with their test enable on ``scan_en``. Every register
bank with an enable is clock-gated: delay-line state, tap registers, lanes,
capture registers and parameter registers. From release 1.2 every register
of a gated unit is also behind its unit gate (section 12).

10. Floorplan
=============

10.1 Outline
------------

The outline is an L on the 0.48 um site and 3.78 um row grid. It is the
bounding box less a notch at the lower right, which holds the converter
digital block (decimator and modulator). The part left of the notch is the
lower arm, which runs the full height, and the part above the notch is the
upper arm. This is floorplan revision 2. Every macro stands on an edge of the
core with its pins facing one connected band of logic, and no cell or
through-wire lies in a gap between two macros, except in the portal that
carries the top-edge pins. The first outline and the reasons for its
replacement are kept in the run record Floorplan revision 1.

The sizes are derived from the macro rows and the start utilization as
listed below.

=================  ========================  ===================================================
Item               Size (um)                 Derivation
=================  ========================  ===================================================
Lower macro row    2,005.60                  weight3, state and weight4 (1,985.60), two 10 gaps
Lower arm          2,030.40 wide             lower macro row and 24.80 clearance, 4,230 sites
Notch              799.68 x 400.68           weight5 and 15.20 clearance, 1,666 sites, 106 rows
Upper arm          646.38 high               171 rows, the count nearest 52% (section 10.5)
Bounding box       2,830.08 x 1,047.06       5,896 sites, 106 + 171 = 277 rows
Top macro row      2,706.24                  history, weight0, weight1 and weight2, two 10 gaps
                                             and the 96 portal
Core inset         3.84 at the sides         eight sites
Core inset         3.78 top and bottom       one row
Band, lower arm    653.04 high               weight3 to weight0 (197.01 to 850.05)
Band, notch        252.36 high               weight5 to weight2 (597.69 to 850.05)
=================  ========================  ===================================================

The clearance of the lower arm is the two core insets (7.68), the first
macro's offset of 1.44 and 15.68 right of weight4. The clearance of the notch
is the inset at the die edge (3.84), the 4.32 between weight5 and the core's
right edge and 7.04 between the notch's inner edge and weight5. The top macro row leaves 114.72 between weight2 and
the core's right edge. The band heights are measured between macro edges,
before the halos. The notch height of 106 rows is set by the converter block.

The areas follow from these sizes as below.

==================  ===============  ======================================================
Area                Value (um2)      Derivation
==================  ===============  ======================================================
Bounding box        2,963,264        2,830.08 x 1,047.06
Core                2,613,469        2,822.40 x 638.82 + 2,022.72 x 400.68
Macros              978,230          6 x 784.48 x 191.34 + 416.64 x 118.78 + 236.8 x 118.78
Free                1,635,239        core less macros
Start cell area     844,472.6        scan netlist (section 10.5)
==================  ===============  ======================================================

The start utilization is 844,472.6 / 1,635,239 = 51.64% (section 10.5).

10.2 Macros, pins and placement
-------------------------------

Every weight macro stands half a row (1.89 um) inside the core's top or
bottom edge, so that its edges lie off the 3.78 um lattice and no strap of a
macro grid straddles one. The shorter history and state macros would then
have their inner edge 0.29 um from a row boundary, whose Metal1 rail breaks
the Metal1 spacing rule (M1.b) against the macro, so each moves 1.60 um
towards its core edge and its inner edge stands half a row off the lattice.
The first macro of each row stands three sites (1.44 um) in from the core's
left edge, and the macros of a row are 10 um apart, except at the portal.
weight5 stands on the notch's top edge, 4.32 um in from the core's right
edge, because at 1.44 um its left edge lay under a TopMetal1 strap, where the
via arrays of the standard-cell and macro grids met and broke TV1.a and
TV1.b. Rows stop one site short of every macro, for the same M1.b rule. The
positions below follow from these rules and the macro sizes, as lower-left
and upper-right corners in um.

=========  ===========  ====================  ====================  ==============
Instance   Edge         Lower left (x, y)     Upper right (x, y)    Orientation
=========  ===========  ====================  ====================  ==============
history    top          5.28, 924.21          242.08, 1,042.99      R0, pins down
weight0    top          252.08, 850.05        1,036.56, 1,041.39    R0, pins down
weight1    top          1,046.56, 850.05      1,831.04, 1,041.39    R0, pins down
portal     top          1,831.04, 850.05      1,927.04, 1,041.39    -
weight2    top          1,927.04, 850.05      2,711.52, 1,041.39    R0, pins down
weight3    bottom       5.28, 5.67            789.76, 197.01        MX, pins up
state      bottom       799.76, 4.07          1,216.40, 122.85      MX, pins up
weight4    bottom       1,226.40, 5.67        2,010.88, 197.01      MX, pins up
weight5    notch top    2,037.44, 406.35      2,821.92, 597.69      MX, pins up
=========  ===========  ====================  ====================  ==============

Because every macro faces the band, no net has to pass between two macros.
The weight banks pair weight0 with weight1, weight2 with weight3 and weight4
with weight5 (section 4.4), so bank 0 lies on the top edge, bank 1 joins the
right end of the top row with the left end of the lower arm, and bank 2 joins
the right end of the lower arm with the notch. Lanes 0 to 7 take the bytes
of weight0, weight2 and weight4, and lanes 8 to 15 those of weight1, weight3
and weight5. The read data of weight5 reaches the lanes across the inner
corner of the L.

The controller sits above the block and the converter block in the notch, so
the ports are placed on two edges as listed below.

===========================  =======  ==========================================================
Ports                        Layer    Position
===========================  =======  ==========================================================
configuration, clock, test   Metal4   top edge in the portal, 0.96 pitch, x = 1,836.48 to
                                      1,921.92, core_clk at 1,880.64
sample ports, audio_rst_n    Metal3   notch's inner edge (x = 2,030.40), 0.84 pitch,
                                      y = 235.62 to 264.18
audio_clk                    Metal5   notch's inner edge, y = 250.32
===========================  =======  ==========================================================

The 90 top-edge pins are the two configuration streams, ``core_clk``,
``core_rst_n`` and the test pins. They are centred on the portal in the order
``scan_in``, ``test_mode``, ``scan_en``, the request stream, ``core_rst_n``,
``core_clk``, the response stream and ``scan_out``, so the clock enters in
the middle. The 35 sample pins rise from ``pcm_out_data[15]`` to
``pcm_in_data[15]``, starting 31 um above weight4's halo. audio_clk takes the
first Metal5 track above the rail at 249.48, clear of the reserved tracks.

The floorplan stage makes the placement blockages below. Without them the
gaps, the portal and the slivers fill with cells whose pins take the tracks
that the macro pins and the top-edge wires need.

==========  ===============================================================  =====
Blockage    Extent                                                           Count
==========  ===============================================================  =====
Halo        two rows (7.56) above and below every macro, ten sites (4.8)     8
            beside it
Gap         between two macros of a row, over the height that both share,    5
            the portal included
Sliver      every space narrower than 20 um between a macro and the core     12
            edge
Row end     first and last site of every row                                 -
==========  ===============================================================  =====

The gaps are history to weight0, weight0 to weight1, the portal, weight3 to
state and state to weight4. The slivers are the half rows between each of
the eight macros and the core edge that it stands on, the 1.44 offsets left
of history and weight3, the 4.32 right of weight5 and the 15.68 right of
weight4.

The units are arranged in the band as below. Every capture register stands
within 50 um of its macro's pins.

=====================  ====================================================================
Unit                   Place in the band
=====================  ====================================================================
lanes                  middle, between weight1 and weight4
bank multiplexer       middle, beside the lanes
engine                 middle, above the state macro
configuration port     under the portal
delay line             lower right, beside the audio pins
output filter          lower right, beside the audio pins
sample port            lower right, at the audio pins
band analysis          between the delay line and the engine
coefficient unit       left third, beside the history macro and the capture registers of
                       weight0 and weight3
=====================  ====================================================================

The coefficient unit's paths to the engine and the output filter run between
registers, so it can stand away from them. Placement is judged by the cell
density of four regions (the left third, the middle, the lower right and the
band over the notch), and no region may stand more than five points above
the band's average.

10.3 Power grid
---------------

The block's grid uses Metal1 followpins, Metal5 straps and TopMetal1 straps
with the block's supply pins. A row is 3.78 um, nine Metal5 tracks, so a via
stack from a rail to TopMetal1 through a gap between Metal5 straps would land
on or beside a reserved track in one row of four. Every Metal1 rail in the
standard-cell area therefore has a 0.62 um Metal5 strap of its own net
directly above it, with its via stacks inside the strap, and every gap
between two Metal5 straps is one row. Over the macros, Metal5 straps cross
the macros' Metal4 supply pins. TopMetal2 is left to the chip.

10.4 Manufacturability rules
----------------------------

The four rules are read as follows, and a script reports each with its
violation count from the database.

1. Every clock net that drives another clock buffer or clock gate is a trunk
   net. Trunk nets route only on Metal4 and Metal5, with twice the minimum
   spacing. Every wire segment of a trunk net lies on Metal4 or Metal5. The
   clock buffer and gate pins are on Metal1, so the via stack down to each
   cell pin, with its landing pads on Metal2 and Metal3, is pin access and
   not a trunk wire. A trunk wire segment below Metal4 is a violation. The
   spacing is 0.42 um (twice the 0.21 um minimum), measured corner to corner
   to any metal of another net: wires, the power grid, fill, pins and macro
   obstructions. Every reserved track of rule 3 counts as a minimum-width
   wire of another net, although it is empty in the block's database,
   because the chip routes its trim and sensor lines there. An unrouted
   trunk net counts as a violation.
2. Every flop, latch and clock gate, and every cell with five or more signal
   pins, has one empty site on its left and its right.
3. In every gap between two Metal5 straps, the tracks are numbered upward
   from the first track on which a minimum-width wire clears the lower strap.
   Tracks 4, 8, 12 and so on carry no metal of the block, and no metal comes
   closer to them than the Metal5 spacing. With one row in every gap, the
   reserved track is the fifth track above each rail, and the flow blocks it
   for the router.
4. The report reads the database and gives each rule's count, which must be
   zero.

10.5 Start utilization
----------------------

Utilization is the standard-cell area over the free area of section 10.1. It
is measured on the netlist that placement starts from, which is the flow's
synthesis with the ABC buffers removed and every flop replaced by its scan
twin, before repair, tie cells, delay cells and the clock tree. The scan
stage writes this area beside its database. The scan twins must be counted,
because each flop grows by 14.5 to 16.3 um2 when it is replaced.

The outline was derived for a planned start area and is measured as below.

=========================  =====================  ==========================================
Quantity                   Value                  Source
=========================  =====================  ==========================================
Scan flops                 8,198                  all sg13g2_sdfrbpq_1, stage scan
Start cell area            844,472.6 um2          stage scan
Free area                  1,635,239 um2          section 10.1
Start utilization          51.64%                 844,472.6 / 1,635,239
Planned start area         849,300 um2            range 841,900 to 856,500
Planned utilization        51.9%                  range 51.5% to 52.4%
Accepted band              51.5% to 52.5%         utilization check
One row above the notch    10,669 um2             2,822.40 x 3.78, about 0.34 points
=========================  =====================  ==========================================

The measured figures are those of stage scan of run floorplan-r2, whose
commit the run table gives, on the register-keeping synthesis. The upper arm's 171 rows give the planned area 51.9%, the figure
nearest 52%, where 170 rows would give 52.3% and 172 rows 51.6%.

A later synthesis of the same RTL is measured on this outline and does not
move it. The utilization check judges each measurement against the accepted
band.

10.6 Clock tree
---------------

core_clk enters through the portal. A hub buffer below the portal drives
branch buffers along the middle of the band on Metal5, and Metal4 drops lead
from these to taps spread over the band at about 350 um spacing. A tap
drives the twins of the unit gates and open gates (section 12.4), and the tree
builder makes the leaf trees from each twin to the leaf cells, with at most
eight loads per buffer.

Each fine clock gate of the RTL (``sg13g2_slgcp_1``) is split in the layout
into twins on the same enable, one for each group of its registers. The gate
reaches the clock-pin slew limit of 150 ps at the typical corner at about
35 fF, which is about five scan flops with their wire, so a group is bounded
by its load (section 12.5). The unit gates and open gates of section 12 sit
between the taps and the leaf trees, and their twins' outputs are trunk nets
under rule 1.

The SRAM clock pins are balanced with the registers, with no intended offset,
so the skew limit of 0.6 ns covers every core_clk register and macro clock
pin. The macro inputs need 0.85 to 1.08 ns of hold at the slow corner, which
hold repair meets with delay cells. The flow's constraints leave test_mode
and scan_en free and keep the shift-mode hold budget of the sample pins, so
one repair covers both modes at both corners. One
``sg13g2_dlygate4sd3_1`` gives about 0.59 ns, so most of the 958 macro inputs
take two, about 1,900 cells in all.

Trunk nets, the nets that drive a clock buffer, a clock gate or the clock
multiplexer, are given the Metal4 to Metal5 layer range and, after global
routing, the double-spacing rule of rule 1. They are not left to the
detailed router, whose pin access reaches Metal4 through short Metal2 and
Metal3 jogs wherever the Metal4 column above a pin is taken. The flow's trunk
stage draws every trunk net itself after global routing, as follows.

* Each trunk pin gets a via stack (Via1, Via2 and Via3 on one point) on a
  Metal4 track, with the Via1 pad wholly inside the pin's Metal1 shape
  (the clock multiplexer's pair below may stand off its track). The
  Metal2 and Metal3 pads stand upright, 0.2 by 0.72 um for the layers'
  minimum area, and a Metal4 stub runs 0.47 um up and down from the stack.
  The pads are pin access and keep the single spacing of their layers. A
  pin whose shape holds no such point takes the Via1 pad up to 60 nm past
  its edge where no other Metal1, of its own cell or a neighbour, comes
  within 0.18 um. A stack that can only stand within 0.42 um of another
  trunk stack is reported by the stage as a rule 1 violation.
* The wires run on Metal4 along its 0.48 um tracks and on Metal5 along the
  tracks that the table below opens to trunks. A node of this grid is a
  Metal4 track crossing a Metal5 track. A wire on a node comes within 0.42
  um of the eight nodes around it, so no other trunk net may use them, and
  a stub holds every node within 0.625 um of its stack. Fixed metal is the
  supply grid with its vias, the reserved tracks, the ports of other nets
  and every macro grown by 1 um, and no node lies within 0.42 um of it, so
  trunks never pass over a macro. Each net grows from its driver, or from
  its port, to the nearest stack not yet reached. A net that finds no free
  way takes one through other nets at a cost, and those nets are routed
  again. The stage fails when a net stays unrouted or a pin has no stack.
* The Metal4 pad of a Via4 is 0.21 um wide and the wire 0.2 um. Two Via4 on
  neighbouring nodes of one Metal4 wire have pads 0.13 um apart, which
  leaves a notch 5 nm deep beside the wire, and the PDK's Metal4 space and
  notch rule (M4.b, 0.21 um) forbids it. The stage fills each such gap with
  a patch as wide as the pads.
* The trunk wires are written as FIXED, and the detailed router leaves FIXED
  wires as they are. It holds other nets only at the minimum spacing from
  them, so during detailed routing every trunk shape on Metal4 and Metal5
  carries a routing obstruction 0.21 um wider on each side, which is removed
  afterwards. The stage writes these obstructions beside its database for
  the route and eco stages.
* Every cell with a trunk pin is FIRM from the trunk stage on, so the
  legalization after the eco stage's antenna diodes cannot move it off its
  stacks.
* The eco stage's antenna repair can destroy the wire of a trunk net,
  whether or not it gives the net a diode, and the router cannot draw the
  net again inside its own keep-outs. After each round of the repair the
  eco stage draws every trunk wire again from the list that the trunk
  stage writes beside its database, and takes any diode off a trunk net
  with a warning, because the drawn wire does not reach it. The antenna
  check at the end of the stage and the sign-off antenna check still
  cover the trunk nets.

A cell with inputs on two trunk nets, the clock multiplexer, gets its two
stacks before any other pin. Its A0 pin sits between the arms of A1, and
only neighbouring Metal4 tracks hold a Via1 pad in each, where centred stubs
stand 0.28 um apart. Each stack therefore stands at the top or bottom of
its pin away from the other, with a one-sided stub of 0.74 um (0.84 um with
its end extension) that runs away from the other only. Such a stack holds
the nodes of its column within 0.625 um on the near side and within 0.995
um on the far side. Both stacks take Via3_YY, and Via1_YY_s or Via1_XY_s as
the pin allows. On the tracks the Metal4 pads of the pair stand at most
0.403 um apart, so one stack may also stand off its track, with its Via1
pad at the left or right edge of its pin. It then holds the nodes of the
nearest column, and its stub runs straight on to its own Via4. A pair on
the tracks is tried before one off them. A pair is taken only when every
Metal4 shape of one stack, its exit via included, stands at least 0.42 um
from every Metal4 shape of the other and the Metal2 pads keep 0.21 um.
Otherwise the stage reports the cell and places the pins as any other.
Because the halo of the grid assumes shapes on their tracks, the stage
measures the off-track shapes against the drawn trunk shapes of other nets
and against fixed metal, and reports any closer than 0.42 um as a rule 1
violation. At the multiplexer A0 stands 0.12 um off its track, and the two
Metal4 pads are 0.480 um apart corner to corner (0.40 um across and 0.265
um upright).

The detailed router keeps a net's non-default spacing from routing
obstructions as it does from the wires of other nets. The obstructions on
the reserved tracks therefore hold signal nets at the single Metal5 spacing
of rule 3, and nothing else is added to the
database for this. The table below gives the Metal5 tracks of one gap
between two straps, measured from the rail below.

=====  ===========  ======================================  =================
Track  Centre (um)  Nearest fixed metal, edge to edge (um)  Open to trunks
=====  ===========  ======================================  =================
1      0.84         lower strap, 0.43                       yes
2      1.26         reserved track, 0.64                    yes
3      1.68         reserved track, 0.22                    no
4      2.10         reserved                                no
5      2.52         reserved track, 0.22                    no
6      2.94         upper strap, 0.43                       yes
=====  ===========  ======================================  =================

Two trunk nets on tracks 1 and 2 would also be 0.22 um apart, so a row
takes at most two trunk wires side by side on Metal5 (tracks 1 or 2, and
6), where three would fit with tracks 3 and 5 open. The trunk stage takes
the reserved tracks as fixed metal, and the rule report counts any trunk
shape within 0.42 um of one under rule 1.

10.7 Antenna protection
-----------------------

Every SRAM output whose load at placement exceeds 25 fF, 40% of its 64 fF
limit, gets an ``sg13g2_buf_4`` two rows off its pin before global routing.
The global-route estimate of such a long net can read two thirds of its
extracted load, so without the buffer an output could pass the repair and
extract close to its limit.

The SRAM abstracts carry no antenna values, so the router cannot judge the
nets that end on a macro pin. Before global routing, an ``sg13g2_antennanp``
diode is placed beside every SRAM input whose net has a gate driver and
beside every gate input that an SRAM output drives. Nets driven by tie cells
need none. The router's own antenna repair covers the other nets, and the
eco stage after the detailed route places diodes on the nets that its last
passes leave over the ratio.

10.8 Clock power
----------------

The clock power, the unit clock gates and the power budget are specified in
section 12.

11. RTL freeze
==============

The RTL is frozen at commit 04c7a7a. The last changes before the freeze were
each called for by a report: the delay-line section loop (placement timing,
-0.287 ns on the path section_value_5 to section_value_7), the coefficient
unit's storage (11,030 cells against the plan's 3,500), the empty-queue value
of ``cfg_rsp_first`` (the four-state reset simulation) and one enum
assignment that Icarus did not read. A later change needs a reason from a
report, a review or a failing test, written in its commit message.


The changes after the freeze are listed below, each with the finding that
called for it (plan review table, sections 3, 6 and 7).

=======  ===========================================================  =========
Commit   Change                                                       Finding
=======  ===========================================================  =========
5a79ada  each reset clears only its own domain, reset bridges and     S1
         two more toggle flops in the sample crossings
89adbae  a long packet sets STATUS bit LONG instead of a second       S3
         response
d38f05d  assertions on the weight-load BUSY check and the hop          S2, S6
         parameter copies
9dd8857  the audio end takes strobes only while it is ready, and the  S1
         core waits after its own reset until the audio end has seen
         it
77b7cd7  the ports, the core reset synchronizer and the test clock    P4, C2
         behind the top's open gate
5c6de64  a unit gate in each gated unit with explicit load enables,   P1 to P3,
         the engine's sequencer behind its own open gate, and its     P7, C3,
         GRU update gate renamed ``update_gate``                      C6, C10
=======  ===========================================================  =========

The clock power table of section 12.1 reopened the freeze for the unit
clock gates of section 12 and for no other change. The RTL of release 1.1
(commit 066fc11) is the reference for that change, and every port must
give its values cycle for cycle.

Release 1.3 leaves the RTL in ``rtl/`` as release 1.2 froze it. Its one
RTL change is a patch that make applies to a copy of the tree (section 13.5).

12. Clock power
===============

12.1 Release 1.1
----------------

Release 1.1 draws 21.0 mW in the workload run, and the power check counts
17.7 mW of it as clock power (run release-1.1, commit 066fc11). The table below groups the sign-off
power check's instance table of that run by the level of each cell in the
clock network (``make power-groups``). Every fine clock gate sits on a tree
that runs in every core cycle, although every unit is idle for more than
96% of a hop.

==================================  =========  ==========  ==================================
Group                               Cells      Power (mW)  Note
==================================  =========  ==========  ==================================
Hub, branches and taps              21         0.47        every core cycle
Leaf trees                          1,140      13.50       686 buffers, 131 leaf buffers of
                                                           free registers and 323 load
                                                           cells, every core cycle
Fine and SRAM clock gates           2,113      3.75        clock pins toggle every cycle
Free registers                      458        2.19        about 4.8 uW each
Gated registers                     7,691      0.76
Audio clock tree and registers      70         0.01
Logic and other cells               115,173    0.27        fill, tap and diode cells included
Macros                              8          0.07
==================================  =========  ==========  ==================================

A buffer of the leaf trees draws about 18 uW, most of it the switching of
its output net, and a fine gate about 1.8 uW, almost all of it the internal
power of its clock pin. The 323 load cells that the tree builder adds to
balance its trees are counted with the leaf trees. The units' busy cycles per hop
of 57,600 core cycles are given in section 12.7.

12.2 Unit clock gates
---------------------

Every unit that is idle for most of a hop gates its own clock. A unit clock
gate is a ``clock_gate`` instance named ``unit_gate`` at the top of the
unit's module. It takes the unit's ``clk`` port and clocks every register,
fine clock gate and SRAM clock gate of the unit, so the fine gates sit
below it. No unit's port list changes. The test enable of every unit gate
is ``scan_en``, as for the fine gates.

The gated units and the registers that stay on the open clock are listed
below.

===================  =====  =========================================  ==============================
Unit                 Gates  Behind the unit gate                       On the open clock
===================  =====  =========================================  ==============================
``warp_line``        1      every register
``warp_fir``         1      every register
``band_analysis``    1      every register
``mac_lane``         16     every register of the lane, one gate a
                            lane
``weight_path``      1      every register and the six weight SRAM
                            clock gates
``nn_engine``        1      datapath, rings, activation and result     hop sequencer, ``engine_busy``,
                            registers, state SRAM port and its clock   deadline and latency counters,
                            gate                                       hop parameter sampling
``coef_unit``        1      every register and the history SRAM
                            clock gate
``cfg_port``         none                                              every register, both queues
``pcm_port``         none                                              the core side
``reset_sync``       none                                              the core reset synchronizer
===================  =====  =========================================  ==============================

The registers on the open clock sit behind ``clock_gate`` instances named
``open_gate``, whose enable is tied high: one in ``meersburg_se`` for the
configuration port, the core side of the sample port and the core reset
synchronizer, and one in ``nn_engine`` for its sequencer. They give these
registers the same depth below a tap as the gated ones (section 12.5). The
audio domain and the test clock multiplexer are not affected.

12.3 Enable rule
----------------

The enable of a unit gate is the OR of the load enables of every register
behind it. These are the enables of its fine gates and SRAM clock gates,
and an explicit load enable that the RTL gives every register of the unit
that is not behind a fine gate. A register that loaded in every cycle in
release 1.1 gets an enable that is high in every cycle in which its next
value can differ from its current one. A one-cycle strobe's register is
enabled while its input or its output is high, a counter while it runs,
and a register cleared by a level input (for example a flag cleared while
``engine_busy`` is low) while the flag is set and the level clears it.
Every unit enable also includes the unit's reset being applied, so a
register without a reset that follows a register cleared by the reset (for
example the delay line's ``tap_read_value``) loads during the reset as it
did in release 1.1.

An explicit load enable is written in the RTL as a condition on the
register's assignment. A one-bit strobe's register needs no multiplexer,
because its enable is redundant where the gate is open. A wider register
gets a hold multiplexer in front of it. It stays behind the unit gate, so
every register of a gated unit is clock-gated, by a fine gate or by its
unit gate, and a leaf buffer drives its clock pin as in release 1.1.

The unit enable may take a term that covers several load enables in place
of them, such as a running flag for enables that are high only while the
unit runs, where an assertion or the logic shows the cover. The unit
enable is therefore exact by construction. It is formed from the
unit's own registers and its inputs, never from a register that needs the
closed clock to change. Every input that a unit samples, strobe or level,
opens the gate through the load enables that it drives. The state SRAM port
sits behind the engine's gate, whose enable includes the band analysis's
``band_request``. The asynchronous resets act whether the gate is open or
not.

The engine's fine gate of the GRU update stage, which release 1.1 named
``unit_gate``, is renamed ``update_gate``, so the name belongs to the unit
gates alone.

The values at every port are those of release 1.1, cycle for cycle, for
the same inputs. A register whose load enable is missing from the unit
enable keeps its old value and can change what the ports see. A unit
enable that is high in more cycles than needed clocks only registers whose
own load enables are low, so it changes nothing at the ports and shows only
in the open share of section 12.7.

12.4 Open gates and depth
-------------------------

The tree builder does not balance gated trees against the ungated sinks of
a tap (run record of the release 1.1 clock tree). The depth is therefore
equal by structure. Every core_clk register and macro clock pin sits at the
same number of cells below its tap, as the table below gives.

=======  ============================================================
Level    Cell
=======  ============================================================
0        tap (``sg13g2_buf_8``)
1        twin of a unit gate or of an open gate (``sg13g2_slgcp_1``)
2 to n   leaf tree from the tree builder
n + 1    fine gate, SRAM clock gate or leaf buffer
n + 2    register clock pin or SRAM clock pin
=======  ============================================================

Registers of a unit that are not behind a fine gate get a leaf buffer for
each group, as the free registers did in release 1.1. The test clock
multiplexer takes the top open gate's clock and sits at level n + 1, so in
mode shift the audio-domain flops stand as deep below their tap as the core
flops.

The twins of one tap feed from 1 to about 140 leaf cells each, so the tree
builder alone would give a twin with a few leaf cells a tree of one level
and one with 130 a tree of four. A difference of one level is 0.11 to 0.15
ns at the slow corner, and the skew limit leaves 0.115 ns above release
1.1's 0.485 ns. Every twin's leaf tree is therefore built to the same
number of levels n - 1, with buffers added to the shallow ones. After the
clock tree the flow reports each sink's count of cells below its tap, and
every core_clk register and macro clock pin must have the same count.

12.5 Layout
-----------

Each unit gate and each open gate is split in the layout into twins on one
enable, one twin beside every tap that feeds a register of that unit, and
the tree builder makes the unit's leaf tree below each twin. A tap drives
only twins, so the hub, the branches and the taps are the only clock cells
that switch in every cycle apart from the open gates' trees. The twins'
outputs drive buffers and gates, so they are trunk nets under rule 1, and
the trunk stage draws them.

A fine gate's group is bounded by its load, at most 30 fF of clock pins and
wire at the typical corner, instead of a count of five registers. The
gate's typical table gives about 4 ps per fF and 140 ps at about 32 fF,
and release 1.1's worst clock pin, 144.12 ps, was on a gate with five
registers spread over 75 um (33.6 fF extracted, 18.9 fF of it wire). The
flow bounds its estimate of the load at grouping, pins from Liberty and
wire from the group's spread, and its estimate must not read below the
extracted load, so the flow's script gives the estimate and the margin it
takes. The sign-off slew at the typical corner must stay at or below 140
ps, which keeps 10 ps to the limit.

The enable of a unit gate reaches its twins over up to about 2.9 mm of
buffered wire (the weight path's twins at 15 taps). Its clock gating check
is met against the twin's clock, which arrives about 1.3 ns before the leaf
clock that launches the enable's registers (release 1.1's worst path has
its register 0.97 ns below the tap). With a clock-to-output time of about
0.7 ns, the enable has about 8.68 - 1.3 - 0.26 - 0.7 = 6.4 ns less the
gate's setup time, which leaves about 5 ns for its OR tree and wire.

Skew is measured on the placed database after the clock tree, before any
routing, and again on the routed database. It must stay within 0.6 ns over
every core_clk register and macro clock pin, with the hold of release 1.1
kept at both corners in both modes. The mean clock arrival, from which the
port budgets are counted, is measured again after the tree.

12.6 Power budget
-----------------

The budget below scales the release 1.1 cell figures of section 12.1 by the
share of cycles in which each part switches. The gated shares are those of
section 12.7, about 3% of the cycles on average over the workload.

=============================================  ==========  =================================
Part                                           Power (mW)  Derivation
=============================================  ==========  =================================
Hub, branches and taps                         0.5         as in release 1.1
Clock pins of the twins                        0.1         about 80 twins, 1.5 uW each
Open trees and their leaf buffers              0.6         about 35 buffers at 18 uW
Registers and fine gates on the open clock     1.0         about 170 registers at 4.8 uW,
                                                           114 gates at 1.75 uW
Gated trees and fine gates                     0.5         650 buffers and 2,100 gates at
                                                           3% of their release 1.1 power
Gated registers                                0.8         as in release 1.1
Logic, audio clock and macros                  0.35        as in release 1.1
Total                                          about 4.0   limit 5.0 (``power_mw``)
=============================================  ==========  =================================

The limit is the figure ``power_mw`` of the sign-off power check on the
workload run, at most 5.0 mW. The activity comes from a simulation without
cell delays, so glitch power is left out.

12.7 Open shares
----------------

The busy cycles of each unit follow from the schedule of sections 3.4 and
4.1. The table below gives, for each unit gate, the core cycles per hop in
which its enable is high in a hop with the engine enabled, derived from
that schedule. The activity check on the workload run counts them for each
full hop and accepts a count within 20% of the table. An enable stuck open
gives 57,600 cycles and fails by far.

===================  =====================================================  ==============
Unit gate            Derivation                                             Cycles per hop
===================  =====================================================  ==============
``warp_line``        16 sample passes of 36 cycles (input register to       1,090
                     ``pass_done``), 512 tap reads of the band analysis
``warp_fir``         16 passes of 36 cycles (cycles 1 to 36), one tap       610
                     load of 34 cycles
``band_analysis``    525 cycles of the analysis and its strobes             530
``nn_engine``        96 state SRAM requests of the analysis (32 mean        1,550
                     reads, 64 writes) at 3 to 4 cycles each, the network
                     pass to the last gain (1,382)
``mac_lane``         1,294 stream words, the last group's unload and        1,350
                     result shifts
``weight_path``      1,294 stream words through three register stages       1,300
``coef_unit``        2,035 cycles of the coefficient work at release        2,100
                     shift 3 (1,811 at shift 0), the 32 gains during the
                     network pass, the target send
===================  =====================================================  ==============

The state and history SRAMs are cleared in the 256 cycles after every core
reset (section 6.3), before any hop, and weight loads and readbacks open
the weight path, the engine and the coefficient unit outside the hops'
work. These are not in the table. An engine enable left open through the
whole band analysis would read about 1,910 cycles, 23% over its row, and
must fail the check.

12.8 Verification
-----------------

The testbench and its expected responses are those of release 1.1. Three
checks cover the gating:

* a trace comparison: every testbench run and every probe run of the RTL
  gives, at every port in every core cycle, the values that release 1.1's
  RTL gives (traces generated from commit 066fc11);
* a lockstep run of the design against a copy with every unit gate forced
  open, on the workload run and on each reset run, comparing every unit
  instance's output ports in every core cycle;
* the activity check of section 12.7.

Each is seen to fail on a bad input: an enable term removed, an enable
stuck open. An enable held open is invisible at the ports, so a mutant
that holds one open can survive the testbench, and the activity check is
the test that catches it.

12.9 Measured
-------------

The routed layout of release 1.2 (run release-1.2, commit 136a697, whose
flow is that of run gate-r3 at commit 514eae0) draws 4.46 mW in the
workload run (``power_mw`` 4.463, limit 5.0), against 21.02 mW in release
1.1. Runs gate-r3 and release-1.2 give the same figures. The table below
groups the sign-off power check's instance table of run release-1.2 as
section 12.1 does, with the budget of section 12.6 beside it.

==================================  =========  ==========  ==========  ==============================
Group                               Cells      Power (mW)  Budget      Note
==================================  =========  ==========  ==========  ==============================
Hub, branches and taps              21         0.60        0.5         every core cycle
Unit and open gates                 77         0.16        0.1         69 unit and 8 open twins
Leaf trees, open clock              118        1.21        0.6         padding buffers of the open
                                                                       twins included
Fine gates, open clock              124        0.22        1.0         with the open registers
Registers, open clock               108        0.53
Leaf trees, gated clock             1,088      0.38        0.5         with the gated fine gates
Fine gates, gated clock             2,075      0.21
Registers, gated clock              8,102      0.83        0.8
Audio clock tree and registers      70         0.01        0.35        with logic and macros
Logic and other cells               114,622    0.26
Macros                              8          0.06
Total                               126,413    4.46        about 4.0   limit 5.0
==================================  =========  ==========  ==========  ==============================

The open-clock leaf trees draw twice their budget: every core_clk sink
stands at level 7 below its tap (section 12.4), so an open twin with one
or two leaves carries a chain of padding buffers that runs in every cycle.
The gated part, 1.43 mW for 11,265 cells, is close to its budget.

13. Release 1.3: unit impulse on a disabled hop
===============================================

13.1 Cause
----------

In release 1.2 a hop with the engine disabled did nothing, and the taps
went on ramping to the last targets that an enabled hop had loaded. The
output filter kept that hop's gain curve for as long as ENABLE stayed
clear, with bands down to the LIMIT floor (-30 dB at reset), until the next
core reset. A hearing aid turns noise suppression off in quiet scenes and
for music programs, and it expects the unprocessed signal then. Release 1.3
makes a disabled hop load the unit impulse as its targets (section 4.1), and
the output returns to the input within one hop of the next sampling point.
The same change lets STATUS bit BUSY and the weight load check fall when the
coefficient unit has finished (section 8), and resets ``c_place`` to 32
(section 4.1).

Release 1.2 is signed off and frozen. Its RTL, model, testbench, stimuli,
scripts and sign-off configuration stay as they are, and make still
rebuilds its routed database from them. Release 1.3 is a functional ECO on
that database. Its changes to the RTL, the model, the testbench and the
stimuli generator are patches in ``eco/``, which ``eco/eco.mk`` applies to
a copy of the tree in the build folder. No port changes.

13.2 Disabled hop
-----------------

A sampling point that finds ENABLE clear moves the hop sequencer from
HOP_IDLE to HOP_WAIT_PASS with ``engine_busy`` low. From there the
sequencer waits for the next pass, sends the targets and returns to
HOP_IDLE on ``tap_load_done``, as on an enabled hop. While ``engine_busy``
is low the coefficient unit sends the impulse words in place of its h ring.
The ring still turns once and keeps the last enabled hop's targets. The
events of a disabled hop are listed below by sample, where sample n is the
hop's last sample.

===============  ===============================================================
Sample           Event
===============  ===============================================================
n                sampling point in cycle 34, ENABLE found clear
n + 1            sample pass, then the tap load, which ends about cycle 70
n + 2 to n + 17  each pass uses the taps and then steps them, so the output
                 changes from sample n + 3 on
n + 18 on        every tap holds the impulse and y = x exactly
===============  ===============================================================

At 32 kHz the load ends about 3,670 cycles after cycle 0 of sample n,
against 4,014 for an enabled hop. The next hop ends with sample n + 16. If
that hop runs, its load comes after the pass of sample n + 17, when the
ramp to the impulse has just ended, and its own ramp starts from the
impulse.

13.3 What stays as in release 1.2
---------------------------------

The disabled hop's load changes the taps and nothing else. The table below
gives what a disabled hop leaves as release 1.2 did.

==================================  =============================================================
Item                                On a disabled hop
==================================  =============================================================
Band analysis, network pass and     not made
coefficient computation
State, history and weight SRAMs     not accessed by the hop, so the recurrent state, the means and
                                    the gain history keep the last enabled hop's values
``engine_busy``, STATUS bit BUSY    low throughout
WEIGHT_LOAD                         accepted while ENABLE is clear, during the load and the ramp
READBACK                            answered without waiting for the hop
Hop counter and history slot        not stepped
Hop parameters                      sampled at the sampling point, as on every hop
pass_cycles and ramp_cycles         not measured, PASS_MAX and RAMP_MAX unchanged
latency_cycles                      measured on every sample, as before
Sticky status bits                  none set by the load
==================================  =============================================================

A disabled hop that follows another disabled hop or a core reset loads the
impulse over the impulse and gives zero steps. A block that is never
enabled therefore gives the values of release 1.2 at every port in every
core cycle.

13.4 Resets during a disabled hop
---------------------------------

Each reset alone acts on a disabled hop as the table below gives. A core
reset ends the hop at once and leaves the taps where the ramp would have
ended. An audio reset only delays the load or the rest of the ramp.

===========  ========================================  ========================================
Reset alone  Between the sampling point and the end    During the ramp (samples n + 2 to
             of the load                               n + 17)
===========  ========================================  ========================================
Core         the sequencer returns to HOP_IDLE and     the steps and the ramp counter are
             the load is not made, the taps are set    cleared and the taps are set to the
             to the impulse as on every core reset     impulse, where the ramp would have
             (section 3.2) and ENABLE is cleared       ended
Audio        the load waits for the pass of the next   taps, steps and ramp counter are kept,
             sample that the core takes, with          and the ramp goes on with the samples
             ``engine_busy`` low, and a pass already   taken after the reset
             running completes and the load follows
             it
===========  ========================================  ========================================

After a core reset y = x from the first sample that the core takes, and the
next sampling point loads the impulse over the impulse. An access in the
first cycle after either reset is answered as the interface specification,
section 6, gives for that reset alone.

13.5 Logic difference
---------------------

The change is the patch ``eco/rtl.patch`` to ``nn_engine``, ``coef_unit``,
``cfg_port`` and the top level. The table below lists the registers and
signals that it changes.

==============  ==================  ===============================  ===============================
Module          Register or signal  Release 1.2                      Release 1.3
==============  ==================  ===============================  ===============================
``nn_engine``   ``hop_state``       leaves HOP_IDLE only on a        also goes from HOP_IDLE to
                                    sampling point with              HOP_WAIT_PASS on a sampling
                                    ``engine_enable`` high, to       point with ``engine_enable``
                                    HOP_ANALYSIS                     low, with ``engine_busy`` left
                                                                     low
``nn_engine``   ``hop_slot``        steps on every                   steps on ``tap_load_done``
                                    ``tap_load_done``                only while ``engine_busy`` is
                                                                     high
``nn_engine``   ``ramp_figure``     end of the tap load with the     the same, and ``engine_busy``
                                    stream not paused                high
``coef_unit``   ``target_value``    loads ``h_ring[0]``              loads ``target_word``
``coef_unit``   ``target_word``     none                             ``h_ring[0]`` while
                                                                     ``engine_busy`` is high, else
                                                                     the impulse word (bit 16 is
                                                                     ``target_send``, the other bits
                                                                     0)
``coef_unit``   ``impulse_select``  none                             three ``sg13g2_buf_2`` on
                                                                     ``engine_busy``, driving 7, 7
                                                                     and 6 of the 20 word selects
``coef_unit``   ``c_place``         resets to 0                      resets to 32
``nn_engine``   ``weights_busy``    none                             ``engine_busy`` while
                                                                     ``hop_state`` is below
                                                                     HOP_WAIT_PASS
``cfg_port``    STATUS bit BUSY     ``engine_busy``                  ``weights_busy``
                and BUSY check
==============  ==================  ===============================  ===============================

``engine_busy`` is a register of the sequencer on the engine's open clock.
During a tap load it is low only on a disabled hop, and it selects the
impulse, the slot step and the ramp figure. ``weights_busy`` is a gate on
it and on bit 2 of ``hop_state``, which is set from HOP_WAIT_PASS (4) on. ``c_place`` keeps its flops, and synthesis maps bit
5, which now resets to 1, to a reset flop that holds the bit inverted. The
patch therefore adds no flop. The
eight scan chains keep their 8,259 flops in chains of 1,032 and 1,033, and
the clock tree keeps its sinks. If a flop proves necessary later, it must
be a scan flop on the sequencer's open clock, stitched into a chain of
1,032 so that the chains stay within one flop of each other. Behind the
engine's unit gate, whose enable has no sequencer term, it would never load
on a disabled hop.

The select reaches all 20 bits of the target word, more than the fanout
limit of 8 that the electrical check applies. The patch therefore buffers
it in the RTL with three kit buffers, so that the synthesized difference
counts them and no net passes the limit. ``target_value`` still loads only
on the target strobes, and the disabled hop opens the coefficient unit's
gate and the output filter's gate through the terms that release 1.2
already has (``target_load``, ``target_valid`` and ``tap_load_done``). No
unit gate enable changes, and the open shares of section 12.7, which are
those of enabled hops, stay as they are.

13.6 ECO on the routed database
-------------------------------

The script ``eco/eco1.tcl`` makes the same logic change on release 1.2's
final database (``build/flow/final.odb``), and ``make eco`` writes the
result to ``build/eco/final.odb``. It finds every register and net that it
changes by name, moves the D pin of each changed register onto a new net
and connects the new gates between the old net and the new one. Every new
cell and net is named with the prefix ``eco1_``, and the nets end in
``_net``, because cells and nets share one name space in the netlist. The
ECO needs 35 cells, listed below by purpose.

======================  =====  ================================================
Purpose                 Cells  Kind
======================  =====  ================================================
target word             21     19 ``sg13g2_and2_1`` for the bits other than 16,
                               an ``sg13g2_nor2_1`` and an ``sg13g2_a21o_1``
                               for bit 16
select buffers          4      ``sg13g2_buf_2``
hop slot                3      ``sg13g2_mux2_1``, holding the slot while
                               ``engine_busy`` is low
sequencer step          3      ``sg13g2_nor4_1``, ``sg13g2_and3_1`` and
                               ``sg13g2_or2_1`` on bit 2 of ``hop_state``
ramp figure             1      ``sg13g2_and2_1`` between ``ramp_figure`` and
                               its five loads
weights busy            1      ``sg13g2_nor2b_1`` on bit 2 of ``hop_state`` and
                               ``engine_busy``, driving the two gates of the
                               configuration port that ``engine_busy`` drove
c_place bit 5           2      ``sg13g2_inv_1`` at D and at Q of its flop, the
                               scan path left on Q
======================  =====  ================================================

The select is buffered in two levels in the ECO, one buffer more than in
the patch, because ``engine_busy`` already drives six pins in release 1.2.
Bit 16 takes ``target_send`` through the output of its existing inverter,
because ``target_send`` already drives eight pins. The two gates of
``engine_busy`` that move to ``weights_busy`` are found by their fanout,
which reaches only configuration port registers, and the script stops
unless exactly two are found. The flop of ``c_place`` bit 5 keeps its name
and holds the bit inverted, as in the patched synthesis. The script stops when a query finds other than exactly
one object, or when a net whose pins it changed drives more than eight
pins. Each new cell starts at the middle of the cell or the loads that it
serves, the fill within 20 um left and right and 8 um above and below is
taken out, and the legalizer then moves only the new cells into free
sites, because every release 1.2 cell is locked. With half that window
two cells found room only 180 um from their loads (runs/eco-trial.rst).

Only the nets whose pins changed are routed again. Their wires are
destroyed within an incremental global route, and the detailed router
routes them with the trunk keep-outs of section 10.6 in place. Nets that
the ECO does not touch keep their wires wherever the router allows. The
trunk wires are then drawn again from the list that the trunk stage
writes. Antenna repair follows as in the flow's eco stage, and every round
of it ends with the trunk wires drawn again, because the repair can
destroy a trunk wire that the router cannot draw again inside its own
keep-outs. Fill is inserted last. ``make eco-gds`` streams the GDS.

13.7 Frozen layout and goals
----------------------------

The ECO has its own sign-off configuration,
``signoff/meersburg_se_eco1.toml``, with the same locked limits as release
1.2. Its design file, ``eco/meersburg_se_eco1.json``, names the patched
RTL, model and bench in the copy, so the rtl check compares the ECO
netlist with the patched RTL. Its synthesis (``files.synth``) is the
patched synthesis, against which the equiv check compares. The [frozen]
table compares the ECO database with its start as listed below.

=============  =========================================  ============================================
Item           Held                                       Reason
=============  =========================================  ============================================
start          release 1.2's final database               the ECO is made on it
ports          every port                                 no port changes
pins           pin shapes                                 the abstract and the chip's wiring to the
                                                          pins stay valid
pin_order      edge and order of the pins                 as for pins
outline        die and core                               the chip's floorplan holds the L and notch
placement      no release 1.2 cell moved or removed       new cells go into free sites
clock_tree     its cells, places and sinks                the patch adds no flop
TopMetal1      wires, vias and fill on the layer          the supply straps that the chip connects to
=============  =========================================  ============================================

The goals of the ECO are listed below. They apply in addition to the limits
of the locked file.

=================  ====================================  ==============================================
Figure             Goal                                  Reason
=================  ====================================  ==============================================
``power_mw``       at most 5.0                           as release 1.2 (section 12.6)
``cells_removed``  0                                     no release 1.2 cell is removed
``cells_moved``    0                                     no release 1.2 cell is moved
``cells_added``    at most 37                            35 cells of the change and two antenna diodes
``nets_rerouted``  at most 109                           73 nets with changed pins and twice the 18
                                                         neighbours that the router moved in trial
                                                         eco-trial2
=================  ====================================  ==============================================

The trial ECO ran on the rebuilt release 1.2 database (run eco-trial2),
and its run record, runs/eco-trial.rst, derives both bounds. The three
cells and five nets of the BUSY and ``c_place`` change are counted from
the script, with the same allowance. A bound taken from the
synthesized difference alone would leave out the neighbouring nets that
the detailed router moves. The 77 delay cells of release 1.2's hold stage
gave 639 violations in the first routing pass.

13.8 Verification
-----------------

The model, the stimuli generator and the testbench are patched beside the
RTL, and every check below runs on the patched copy.

* A directed run with enabled hops on a shaped gain curve, so that taps 1
  to 32 are far from zero, then ENABLE cleared and later set again. The
  output must equal the input exactly from sample n + 18 of the disabled
  hop, and the ramp must match the model. A flat curve at the floor is not
  enough. Its cosine sums cancel, so c_1 to c_32 and h_1 to h_32 are 0, and
  a patch that forced only word 0 to 65,536 would pass.
* The sampling_point run, with shaped targets from hop 15 on. Release 1.2's
  generator assumes that a hop that does not run changes no output, which
  is no longer true. The patched generator gives both outcomes of each race
  (the hop ran, or it was disabled and loaded the impulse), and the bench
  takes the one that the weight load's answer shows. BUSY means that the
  hop ran. Over the run each outcome must occur at least once.
* A weight load and a readback during a disabled hop's load, each reset
  alone during its ramp, and an access in the first cycle after each reset.
* A trace comparison against release 1.2's RTL (commit 136a697) on every
  run. Every port must be identical in every core cycle, except
  ``pcm_out_data`` from the first disabled hop's load whose start taps are
  not the impulse to the end of the ramp of the next enabled hop's load.
  After an enabled hop's ramp every tap is 16 floor(h_k / 16) whatever it
  started from, so the two releases agree exactly again from there, and the
  comparison checks that too. The window is found from the run's own
  events, never from a list of samples. The comparison must be seen to fail
  once on a planted fault.
* Directed tests of the weight reload with the audio reset held or the
  stream stopped after an enabled hop's last sample, in which BUSY must read
  0 by cycle 4,500 and the WEIGHT_LOAD be answered OK, and of RAMP_MAX after
  every hop, the first after each core reset included (4,014, 3,790 at
  release shift 0 and 3,715 at 24 lanes). Both fail on release 1.2's RTL.
* In the trace comparison the hop slot of the first enabled hop after each
  core reset steps exactly one cycle later than in release 1.2, and in
  that cycle alone it is not compared.
* Lockstep with the unit gates forced open, activity, coverage of at least
  90%, the mutant bars, the four-state reset, scan shift through the eight
  chains and the gate-level runs, all on the patched design.
* Every figure of release 1.2 on the ECO database: timing at every corner
  in both modes, skew, clock-pin slew, static IR drop, rules 1, 2 and 3 at
  0, DRC, LVS, antennas, the electrical limits, the SRAM output headroom,
  power, and the pass, ramp and latency goals.

13.9 Measured
-------------

The ECO is judged by the sign-off command on
``signoff/meersburg_se_eco1.toml`` and by the project's own checks on the
ECO database. In run hop-mend (commit 928dea3, runs/hop-mend.rst) the
sign-off command ended SIGNOFF PASS with 31 classes passed, and every own
check passed. Its figures are given below beside those of run
release-1.2, with the goals of section 13.7.

=============================  ====================  ====================  ==================
Figure                         release-1.2           hop-mend              Goal or limit
=============================  ====================  ====================  ==================
cells_added                    n/a                   35                    at most 37
cells_removed, cells_moved     n/a                   0, 0                  0
cells_resized                  n/a                   0                     none
nets_rerouted                  n/a                   94                    at most 109
setup slack (func, slow)       +0.388 ns             +0.387 ns             at least 0
hold slack (fast)              +0.049 ns             +0.048 ns             at least 0
clock pin slew (typical)       118.75 ps             120.64 ps             at most 140 ps
skew (slow, fast)              0.374, 0.206 ns       0.374, 0.206 ns       at most 0.6 ns
static IR drop (VSS)           0.043%                0.043%                at most 2%
power_mw                       4.463                 4.463                 at most 5.0
worst SRAM output load         37.46 fF              37.46 fF              at most 54.4 fF
rules 1, 2 and 3               0, 0, 0               0, 0, 0               0
DRC, LVS, antenna              clean                 clean                 clean
pass, ramp, latency (cycles)   1,856, 4,014, 36      1,856, 4,014, 36      3,600, 7,200, 44
=============================  ====================  ====================  ==================


=====================================
Meersburg-SE interface specification
=====================================

1. Ports
========

The block has the ports below. Every input is captured by a flop at the pin
and every output is driven by a flop, except ``cfg_rsp_ready``, which drives
the load enable of the response output register directly (section 3.3).

=====================  =====  ======  =========  ================================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  ================================================
core_clk               in     1       -          core clock, 115.2 MHz
core_rst_n             in     1       async      core reset, active low
cfg_req_valid          in     1       core_clk   request word valid
cfg_req_ready          out    1       core_clk   request word accepted when valid and ready
cfg_req_first          in     1       core_clk   request word is a packet header
cfg_req_data           in     32      core_clk   request word
cfg_rsp_valid          out    1       core_clk   response word valid
cfg_rsp_ready          in     1       core_clk   response word taken when valid and ready
cfg_rsp_first          out    1       core_clk   response word is a status word
cfg_rsp_data           out    32      core_clk   response word
audio_clk              in     1       -          audio clock, 2.048 MHz
audio_rst_n            in     1       async      audio reset, active low
pcm_in_valid           in     1       audio_clk  input sample strobe, one cycle in 64
pcm_in_data            in     16      audio_clk  input sample, Q1.15
pcm_out_valid          out    1       audio_clk  output sample strobe, one cycle
pcm_out_data           out    16      audio_clk  output sample, Q1.15, held between strobes
test_mode              in     1       static     0 in function, 1 in test
scan_en                in     1       core_clk   scan shift enable
scan_in                in     8       core_clk   scan chain inputs
scan_out               out    8       core_clk   scan chain outputs
=====================  =====  ======  =========  ================================================

2. Sample ports
===============

An input sample is presented on ``pcm_in_data`` with ``pcm_in_valid`` high for
one audio cycle, once every 64 audio cycles (32 kHz). Strobes closer than
that are outside the specification: the band analysis reads the delay line
and the tap load waits between passes in the 3,600 core cycles that follow
the hop's last sample, so strobes less than about 700 core cycles apart can
disturb a hop. An output sample appears
on ``pcm_out_data`` with ``pcm_out_valid`` high for one audio cycle, five
audio cycles after the edge that sampled the input (at most six, see the
specification, section 7.3). ``pcm_out_data`` holds its value between strobes.
Samples come out in the order in which they went in, one for each accepted
input sample.

An input strobe that arrives while the core is in reset, or while a sample
pass is still running, is dropped without an output. So is a strobe at the
first eight audio edges after either reset ends (specification, section
7.3). During a core reset the
audio side keeps ``pcm_out_data`` and holds ``pcm_out_valid`` low from the
fifth audio edge after the reset is asserted. At the first four, the output
of a pass that ended before the reset can still appear. During an
audio reset both sample ports are idle, ``pcm_out_valid`` is low and
``pcm_out_data`` is zero.

3. Configuration stream
=======================

3.1 Packets
-----------

Requests are packets of 32-bit words. Every packet starts with a header word,
marked by ``cfg_req_first``, followed by its data words with
``cfg_req_first`` low. The header has the fields below.

==========  =========  ===========================================
Bits        Field      Meaning
==========  =========  ===========================================
31:28       type       packet type
27:16       length     data words that follow (write) or words to read
15:0        address    first word address
==========  =========  ===========================================

The packet types are listed below.

======  ==============  ================================================================
Type    Name            Data words
======  ==============  ================================================================
1       PARAM_WRITE     length words, written to registers address to address + length - 1
2       WEIGHT_LOAD     length words, written to weight words address to address + length - 1
3       READBACK        none; returns length words read from address onwards
======  ==============  ================================================================

Every packet is answered by exactly one response: a status word, marked by
``cfg_rsp_first``, followed by any data words. The status word has the fields
below.

==========  =========  ===========================================
Bits        Field      Meaning
==========  =========  ===========================================
31:28       type       type of the packet answered
27:16       count      data words that follow this status word
15:8        -          zero
7:0         code       status code
==========  =========  ===========================================

The status codes are listed below.

======  ==============  =================================================================
Code    Name            Cause
======  ==============  =================================================================
0       OK              packet completed; for READBACK, count = length words follow
1       UNKNOWN_TYPE    type other than 1, 2 or 3
2       SHORT           a header arrived before the packet's last data word
3       -               not sent (a packet that runs long sets STATUS bit LONG)
4       BAD_ADDRESS     some word of the packet lies outside its type's address range
5       BUSY            WEIGHT_LOAD while ENABLE or STATUS bit BUSY is set
======  ==============  =================================================================

An error status has a count of zero, and UNKNOWN_TYPE reports the type
received. The checks are made on the header in the order type, address range,
busy. A packet of length zero has no address check, but a WEIGHT_LOAD of
length zero is still refused with BUSY while ENABLE or BUSY is set. A
READBACK whose words span two ranges (0x20FF to 0x2100, for example) is
answered with BAD_ADDRESS. A packet that fails a check is answered at once and
its data words are discarded up to the next header without further
responses.

The BUSY check reads the written ENABLE bit and STATUS bit BUSY. A load is
therefore refused from the write of ENABLE on, and also while a hop that
sampled ENABLE before it was cleared has not finished its coefficient unit.
A load that has been accepted cannot meet a hop's use of the weights,
because ENABLE can only be written by a later packet. It can meet a tap
load, enabled or disabled, which reads no weight and leaves BUSY low, also
while the load waits for a sample that does not come.

A memory READBACK reads one word at a time, each in a cycle that the engine
leaves free, and the word goes into an entry of the response queue that was
reserved before the read. A readback therefore never holds a macro, and a
response stalled by ``cfg_rsp_ready`` stalls the readback and the packets
behind it, never the engine. While the engine leaves the memory free and
``cfg_rsp_ready`` is high, a READBACK returns a register word every core
cycle, a state or history word every 5 cycles and a weight word every 6.

3.2 Packet rules
----------------

The cases below define what happens at packet boundaries.

- A write packet's data words take effect one by one. While the parser is
  free, a data word transferred in core cycle T is in its register from
  cycle T + 2. A word transferred by cycle 32 of a hop's last sample is
  therefore taken at that hop's sampling point (cycle 34), and a WARP word
  transferred by cycle -3 of a sample is used by that sample's pass (cycles
  as in the specification, section 3.4). The OK status is sent after the
  last word. A packet with a length of zero is answered with OK at once.
- A header that arrives while a packet still expects data words ends that
  packet with SHORT. The words already accepted keep their effect. The new
  header is then parsed as usual.
- A packet is executed and answered as soon as its stated length is
  reached. A data word that arrives after that (for READBACK, any data word)
  is discarded without a response and sets the sticky STATUS bit LONG, and so
  do further data words up to the next header. The parser cannot know that a
  packet runs long before its response is sent, and a second response would
  be taken as the answer to the next packet. Data words after an error status
  are discarded without a response and leave LONG unchanged.
- After a core reset the parser discards every word up to the next header, so
  a packet cut by the reset is never misread. No SHORT status is sent for a
  packet cut by a reset, and the discarded words leave LONG clear.
- Packets run one at a time, in order, and are answered in the same order.
  The parser takes the next header only once the previous packet's whole
  response has entered the response path, which for a READBACK means its
  last data word. A packet behind a READBACK therefore takes effect only
  after the READBACK has read its last word, and a READBACK returns the
  values at its place in the packet order.

3.3 Handshakes
--------------

A request word is transferred in a cycle in which ``cfg_req_valid`` and
``cfg_req_ready`` are both high. ``cfg_req_ready`` comes from a flop behind a
two-entry skid buffer, so the controller may keep a word valid across a ready
that falls. A response word is transferred in a cycle in which
``cfg_rsp_valid`` and ``cfg_rsp_ready`` are both high, and the next word, if
any, is presented in the following cycle. ``cfg_rsp_valid`` and the data stay
unchanged while ``cfg_rsp_ready`` is low. While ``cfg_rsp_valid`` is low,
``cfg_rsp_first`` is low and ``cfg_rsp_data`` holds no defined value.

After a core reset, ``cfg_req_ready`` stays low until the state and history
SRAMs have been cleared and ``cfg_rsp_valid`` is low. It rises at the 261st
rising edge of ``core_clk`` after the release of ``core_rst_n``, or at the
262nd when the release falls close to an edge.

4. Address map
==============

The word addresses of the three packet types share one map.

=================  ============================  ==========  =====================
Address            Contents                      Access      Packet types
=================  ============================  ==========  =====================
0x0000 to 0x17FF   weight words                  read/write  WEIGHT_LOAD, READBACK
0x2000 to 0x20FF   state SRAM                    read        READBACK
0x2100 to 0x21FF   history SRAM                  read        READBACK
0x3000 to 0x300B   registers                     see below   PARAM_WRITE, READBACK
=================  ============================  ==========  =====================

Weight word address a names bits 32 (a mod 2) + 31 to 32 (a mod 2) of word
(a div 2) mod 512 of macro weight(a div 1024). History words are returned
zero-extended. A packet whose words do not all lie in one range valid for its
type is answered with BAD_ADDRESS.

5. Registers
============

The registers are listed below. Unlisted bits read as zero and ignore writes.
Only 0x3000 to 0x3004 can be written; a PARAM_WRITE to any other address is
answered with BAD_ADDRESS.

=======  ============  ======  ==========  =====================================================
Address  Name          Access  Reset       Fields
=======  ============  ======  ==========  =====================================================
0x3000   CONTROL       rw      0x00000000  0: ENABLE; 1: CLEAR (write 1 to clear status, reads 0)
0x3001   WARP          rw      0x0000005B  7:0: warping coefficient lambda, Q1.7 (0.711)
0x3002   NORM          rw      0x00000004  2:0: normalization shift
0x3003   LIMIT         rw      0x00B04000  7:0: knee; 15:8: slope; 23:16: floor
0x3004   RELEASE       rw      0x00000003  1:0: release shift
0x3005   -             r       0x00000000  reserved
0x3006   -             r       0x00000000  reserved
0x3007   -             r       0x00000000  reserved
0x3008   STATUS        r       0x00000000  see below
0x3009   PASS_MAX      r       0x00000000  15:0: largest pass_cycles since clear
0x300A   RAMP_MAX      r       0x00000000  15:0: largest ramp_cycles since clear
0x300B   LATENCY_MAX   r       0x00000000  7:0: largest latency_cycles since clear
=======  ============  ======  ==========  =====================================================

The reset value of WARP (0.711) is the Bark-scale warping coefficient at
32 kHz. The LIMIT reset value gives a knee at 0 dB, a slope of 0.25 above it
and a floor of -30 dB.

A write of CONTROL sets ENABLE from bit 0 of the same word that carries
CLEAR. ENABLE is sampled at every hop's sampling point, when the pass of the
hop's last sample ends (specification, section 4.1). A hop that finds it set
runs the network and loads new taps. A hop that finds it clear loads the
unit impulse as the taps' targets, and the output equals the input exactly
from the 18th sample after the hop's last sample. Such a hop leaves BUSY
low, makes no SRAM access, leaves the recurrent state, the means and the
gain history as they are, and measures no figure.

Clearing ENABLE therefore bypasses the noise suppression after a linear
ramp of one hop. Depending on where in the hop the write takes effect
(section 3.2), the output equals the input from the 18th to the 34th sample
after that. Setting ENABLE again brings the network's taps back with the
same timing, from the state that the last enabled hop left. Release 1.2
did nothing on a disabled hop, and the taps kept the last enabled hop's
gain curve until a core reset (specification, section 13).

The STATUS fields are listed below. The sticky bits and the three MAX
registers are cleared by a write of CLEAR and by a core reset.

=====  ==============  =======  =====================================================
Bit    Name            Kind     Set when
=====  ==============  =======  =====================================================
0      OVERRUN         sticky   any of bits 2 to 5 is set
1      BUSY            live     from an enabled hop's sampling point until its coefficient unit has finished
2      DROPPED         sticky   an input sample arrived during a sample pass
3      PASS_LATE       sticky   pass_cycles exceeded 3,600
4      RAMP_LATE       sticky   ramp_cycles exceeded 7,200
5      LATENCY_LATE    sticky   latency_cycles exceeded 44
6      LONG            sticky   a data word arrived after its packet was complete
=====  ==============  =======  =====================================================

6. Requests that meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below.

======================================================  =======================================================================================
Case                                                    Outcome
======================================================  =======================================================================================
WEIGHT_LOAD while ENABLE is 1 or BUSY is 1              BUSY status, nothing written
READBACK of weights during a network pass               waits until the pass leaves the weight macros (at most one pass)
Network pass that starts during a READBACK of weights   the pass takes the macros at once and its time is unchanged; the readback goes on in free cycles
READBACK of state during hop work                       waits until the hop's work leaves the state SRAM, then returns the values after the hop
READBACK of history during hop work                     waits until the hop's release averages are read, then returns the new values
READBACK of a register                                  answered at once with the current value
PARAM_WRITE of WARP during a sample pass                takes effect at the next sample pass
PARAM_WRITE of any other register during a hop          takes effect at the next hop's sampling point; the running hop and its coefficient unit keep their values
Write in the cycle of a sampling point                  takes effect at the following sampling point
Clearing ENABLE during hop work                         the hop's work and its tap load complete, and the next sampling point loads the unit impulse
WEIGHT_LOAD during a tap load, its wait or its ramp     accepted while ENABLE is 0, because BUSY is 0 and the load reads no weight
READBACK during a disabled hop's tap load or ramp       answered without waiting, with the state and history of the last enabled hop
Setting ENABLE during a disabled hop's load or ramp     the load and ramp complete, and the hop of the next sampling point runs and ramps from the impulse
CLEAR during a disabled hop's tap load or ramp          status and MAX registers cleared, and the load measures no figure and sets no bit
New tap set while the previous ramp runs                the ramp restarts from the current taps towards the new targets
CLEAR in the cycle in which a figure is measured        the clear wins and that measurement is lost
Core reset alone in mid-traffic                         core state cleared; output holds, pcm_out_valid low from the fifth audio edge; see 7.1
Audio reset alone in mid-traffic                        samples stop; weights, parameters and taps are kept
Core reset during a disabled hop's tap load or ramp     the load or ramp is cut and the taps are set to the unit impulse, where the ramp ends; see 7.1
Audio reset during a tap load's wait or its ramp        a load not yet made waits for the next sample, a ramp goes on after the reset, BUSY is 0; see 7.2
First request word in the cycle after reset ends        not accepted: cfg_req_ready is low until the SRAMs are cleared
First input strobe in the cycle after a reset ends      dropped without setting DROPPED, as is every strobe at the first eight audio edges
======================================================  =======================================================================================

7. Reset behaviour
==================

7.1 Core reset
--------------

A core reset clears the registers to their reset values, the delay-line state,
the taps (to a unit impulse), the status, the sample and hop counters and the
parser, and then the state and history SRAMs. It keeps the weights. A packet in
flight is lost without a response. The audio side sees the core reset two
or three audio cycles after it is asserted (specification, section 7.2).

A core reset during a disabled hop's tap load or ramp cuts it and sets the
taps to the impulse at once, which is where the ramp would have ended.
ENABLE reads 0 after the reset, so the next sampling point loads the
impulse over the impulse with zero steps, and the output equals the input
from the first sample that the core takes.

7.2 Audio reset
---------------

An audio reset clears the audio-side sample registers and the audio ends of
both crossings. The core ends see it through the audio end's readiness two or
three core cycles later and are held without flagging a change. A sample pass
already running in the core completes, and its output is lost. No false or
repeated sample appears after either reset, and no flop of the running domain
changes between its clock edges (specification, section 7.3).

A tap load that has not been made when an audio reset comes waits for the
pass of the next sample that the core takes after the reset. A ramp that has
started keeps its taps, steps and counter and goes on with the samples after
the reset. BUSY falls when the hop's coefficient unit has finished, or stays
0 on a disabled hop, so a WEIGHT_LOAD is accepted while ENABLE is 0.

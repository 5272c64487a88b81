// ============================================================================
// hop_faults_tb.sv : weight reload and ramp figure directed tests
// ============================================================================
module hop_faults_tb #(
  parameter int LANES = 16
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CORE_PERIOD_NS  = 8.68;
  localparam real AUDIO_PERIOD_NS = 488.28;
  localparam int  SLOT_CYCLES     = 64;
  localparam int  HOP_SAMPLES     = 16;
  localparam int  WEIGHT_WORDS    = 6144;
  localparam int  LOAD_WORDS      = 3072;

  // The audio clock starts 13.57 ns late, which keeps every audio edge at
  // least 0.5 ns away from a core edge.
  localparam real AUDIO_OFFSET_NS = 13.57;

  // Packets and registers
  localparam logic [3:0]  PARAM_WRITE = 4'd1;
  localparam logic [3:0]  WEIGHT_LOAD = 4'd2;
  localparam logic [3:0]  READBACK    = 4'd3;
  localparam logic [15:0] CONTROL     = 16'h3000;
  localparam logic [15:0] RELEASE     = 16'h3004;
  localparam logic [15:0] STATUS      = 16'h3008;
  localparam logic [15:0] RAMP_MAX    = 16'h300A;
  localparam logic [7:0]  CODE_OK     = 8'd0;

  // Reload test, cycles counted from cycle 0 of the hop's last sample
  localparam int          RELOAD_SAMPLE = 31;
  localparam int          STOP_CYCLE    = 334;
  localparam int          POLL_CYCLES   = 500;
  localparam int          NETWORK_END   = 1856;
  localparam int          BUSY_BOUND    = 4500;
  localparam int          GIVE_UP       = 200000;
  localparam logic [15:0] PROBE_ADDRESS = 16'h0A5C;
  localparam logic [31:0] PROBE_WORD    = 32'hC3A5_5A3C;

  // Ramp test
  localparam int HOPS_BEFORE_RESET = 4;
  localparam int HOPS_AFTER_RESET  = 3;
  localparam int CLEAR_SAMPLE      = 8;
  localparam int RESET_DELAY       = 1000;
  localparam int RAMP_LIMIT        = 7200;
  localparam int READ_DELAY        = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_req_ready;
  logic        cfg_req_first = 1'b0;
  logic [31:0] cfg_req_data  = '0;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready = 1'b1;
  logic        cfg_rsp_first;
  logic [31:0] cfg_rsp_data;
  logic        audio_clk     = 1'b0;
  logic        audio_rst_n   = 1'b1;
  logic        pcm_in_valid  = 1'b0;
  logic [15:0] pcm_in_data   = '0;
  logic        pcm_out_valid;
  logic [15:0] pcm_out_data;
  logic [7:0]  scan_out;

  meersburg_se #(
    .LANES (LANES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_first (cfg_req_first),
    .cfg_req_data  (cfg_req_data),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_first (cfg_rsp_first),
    .cfg_rsp_data  (cfg_rsp_data),
    .audio_clk     (audio_clk),
    .audio_rst_n   (audio_rst_n),
    .pcm_in_valid  (pcm_in_valid),
    .pcm_in_data   (pcm_in_data),
    .pcm_out_valid (pcm_out_valid),
    .pcm_out_data  (pcm_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end

  initial begin
    #(AUDIO_OFFSET_NS);
    forever begin
      audio_clk = 1'b1;
      #(AUDIO_PERIOD_NS / 2.0);
      audio_clk = 1'b0;
      #(AUDIO_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  string  test_name   = "";
  longint cycle_limit = 1000000;

  task automatic finish_run(input string reason);
    if (reason == "")
      $display("RESULT pass");
    else
      $display("RESULT FAIL %s", reason);
    $finish;
    wait (1'b0);
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================
  longint audio_edge = 0;
  bit     stream_on  = 1'b0;

  always @(posedge audio_clk)
    audio_edge++;

  // A strobe is driven in the audio cycle before the edge that samples it.
  always @(negedge audio_clk) begin
    pcm_in_valid = stream_on && audio_rst_n && (audio_edge + 1) % SLOT_CYCLES == 0;
    pcm_in_data  = 16'($signed(16'($urandom)) >>> 2);
  end

  // ==========================================================================
  // Core monitor
  // ==========================================================================
  // Every check and every input change of the core side happens at the
  // falling core_clk edge, after this block has run and sent tick.
  event        tick;
  longint      core_cycle   = 0;
  longint      cycle_zero   = 0;
  int          samples      = 0;
  int          hop_sample   = -1;
  longint      hop_zero     = 0;
  bit          hop_enabled  = 1'b0;
  bit          tap_loaded   = 1'b0;
  logic [32:0] responses [$];

  always @(negedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      samples    = 0;
      hop_sample = -1;
      tap_loaded = 1'b0;
      responses.delete();
    end else begin
      if (dut.pass_start) begin
        cycle_zero = core_cycle;
        samples++;
      end
      if (dut.pass_done && dut.hop_end) begin
        hop_sample  = samples - 1;
        hop_zero    = cycle_zero;
        hop_enabled = dut.engine_enable;
        tap_loaded  = 1'b0;
      end
      if (dut.tap_load_done)
        tap_loaded = 1'b1;
      if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready)
        responses.push_back({cfg_rsp_first, cfg_rsp_data});
    end
    if (core_cycle > cycle_limit)
      finish_run($sformatf("time-out at core cycle %0d", core_cycle));
    -> tick;
  end

  task automatic wait_cycle(input longint cycle);
    while (core_cycle < cycle)
      @(tick);
  endtask

  task automatic wait_sample_start(input int index);
    while (samples <= index)
      @(tick);
  endtask

  task automatic wait_hop_end(input int index);
    while (hop_sample != index)
      @(tick);
  endtask

  // ==========================================================================
  // Configuration stream
  // ==========================================================================
  function automatic logic [31:0] header(input logic [3:0] kind, input int length, input logic [15:0] address);
    return {kind, 12'(length), address};
  endfunction

  // Sends one packet and waits for its whole answer. header_cycle is the
  // cycle in which the header word was taken.
  task automatic packet(input logic [31:0] words [$], output logic [31:0] status,
                        output logic [31:0] data [$], output longint header_cycle);
    int count;

    responses.delete();
    for (int i = 0; i < words.size(); i++) begin
      cfg_req_valid = 1'b1;
      cfg_req_first = i == 0;
      cfg_req_data  = words[i];
      while (cfg_req_ready !== 1'b1)
        @(tick);
      if (i == 0)
        header_cycle = core_cycle;
      @(tick);
    end
    cfg_req_valid = 1'b0;
    cfg_req_first = 1'b0;

    while (responses.size() == 0)
      @(tick);
    if (!responses[0][32])
      finish_run($sformatf("answer to header %h does not start with a status word", words[0]));
    status = responses[0][31:0];
    if (status[31:28] != words[0][31:28])
      finish_run($sformatf("answer %h to header %h names another packet type", status, words[0]));
    count = int'(status[27:16]);
    while (responses.size() < count + 1)
      @(tick);
    data.delete();
    for (int i = 1; i <= count; i++)
      data.push_back(responses[i][31:0]);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] status;
    logic [31:0] data [$];
    longint      taken;

    packet('{header(PARAM_WRITE, 1, address), value}, status, data, taken);
    if (status[7:0] != CODE_OK)
      finish_run($sformatf("PARAM_WRITE of %h to %h answered with code %0d", value, address, status[7:0]));
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] status,
                           output logic [31:0] value, output longint taken);
    logic [31:0] data [$];

    packet('{header(READBACK, 1, address)}, status, data, taken);
    value = (data.size() == 1) ? data[0] : 'x;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output longint taken);
    logic [31:0] status;

    read_word(address, status, value, taken);
    if (status[7:0] != CODE_OK || status[27:16] != 12'd1)
      finish_run($sformatf("READBACK of %h answered with %h", address, status));
  endtask

  task automatic load_weights();
    logic [31:0] words [$];
    logic [31:0] status;
    logic [31:0] data [$];
    longint      taken;

    for (int first = 0; first < WEIGHT_WORDS; first += LOAD_WORDS) begin
      words = '{header(WEIGHT_LOAD, LOAD_WORDS, 16'(first))};
      for (int i = 0; i < LOAD_WORDS; i++)
        words.push_back($urandom);
      packet(words, status, data, taken);
      if (status[7:0] != CODE_OK)
        finish_run($sformatf("WEIGHT_LOAD at %0d answered with code %0d before ENABLE was set", first, status[7:0]));
    end
  endtask

  // ==========================================================================
  // Resets and configuration
  // ==========================================================================

  // Both resets start released and fall once the clocks run, so that the
  // flops behind stopped clock gates see a falling reset.
  // The RTL assertions are held off until then, because the flops hold
  // random values before the first reset.
  task automatic power_up();
    $assertoff;
    repeat (3) @(negedge audio_clk);
    @(tick);
    audio_rst_n = 1'b0;
    core_rst_n  = 1'b0;
    repeat (4) @(negedge audio_clk);
    @(tick);
    audio_rst_n = 1'b1;
    core_rst_n  = 1'b1;
    $asserton;
  endtask

  task automatic core_reset();
    @(tick);
    core_rst_n = 1'b0;
    repeat (4) @(negedge audio_clk);
    @(tick);
    core_rst_n = 1'b1;
  endtask

  task automatic configure(input bit weights, input int shift);
    while (cfg_req_ready !== 1'b1)
      @(tick);
    write_register(CONTROL, 32'h2);
    if (weights)
      load_weights();
    write_register(RELEASE, 32'(shift));
    write_register(CONTROL, 32'h1);
  endtask

  // ==========================================================================
  // Weight reload with the audio stopped
  // ==========================================================================
  task automatic run_reload(input bit audio_reset);
    longint      zero;
    longint      taken;
    longint      poll;
    longint      first_clear = -1;
    longint      bound_poll  = -1;
    longint      last_poll   = 0;
    int          polls       = 0;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] data [$];
    string       reason      = "";

    power_up();
    stream_on = 1'b1;
    configure(1'b1, 3);

    wait_hop_end(RELOAD_SAMPLE);
    zero = hop_zero;
    if (!hop_enabled)
      finish_run($sformatf("sampling point of sample %0d found ENABLE clear", RELOAD_SAMPLE));

    // Stop the audio, then clear ENABLE
    wait_cycle(zero + STOP_CYCLE);
    stream_on = 1'b0;
    if (audio_reset)
      audio_rst_n = 1'b0;
    write_register(CONTROL, 32'h0);

    // Poll BUSY
    for (longint at = zero + POLL_CYCLES; first_clear < 0 && last_poll < GIVE_UP; at += POLL_CYCLES) begin
      wait_cycle(at);
      read_register(STATUS, value, taken);
      poll      = taken - zero;
      last_poll = poll;
      polls++;
      if (bound_poll < 0 && poll >= BUSY_BOUND)
        bound_poll = poll;
      if (!value[1])
        first_clear = poll;
    end
    $display("%s: %0d polls from cycle %0d to %0d, BUSY first read 0 at cycle %0d",
             test_name, polls, POLL_CYCLES, last_poll, first_clear);

    if (first_clear < 0)
      reason = $sformatf("BUSY read 1 at all %0d polls to cycle %0d after cycle 0 of sample %0d, but must read 0 at the first poll at or after cycle %0d (cycle %0d)",
                         polls, last_poll, RELOAD_SAMPLE, BUSY_BOUND, bound_poll);
    else if (first_clear < NETWORK_END)
      reason = $sformatf("BUSY read 0 at cycle %0d after cycle 0 of sample %0d, before the network pass can end (cycle %0d)",
                         first_clear, RELOAD_SAMPLE, NETWORK_END);
    else if (bound_poll >= 0 && first_clear > bound_poll)
      reason = $sformatf("BUSY first read 0 at cycle %0d after cycle 0 of sample %0d, but must read 0 at the first poll at or after cycle %0d (cycle %0d)",
                         first_clear, RELOAD_SAMPLE, BUSY_BOUND, bound_poll);

    // Reload one word, also after a failed poll to show its answer
    packet('{header(WEIGHT_LOAD, 1, PROBE_ADDRESS), PROBE_WORD}, status, data, taken);
    if (status[7:0] != CODE_OK)
      reason = {reason, reason == "" ? "" : ", ",
                $sformatf("WEIGHT_LOAD answered with code %0d at cycle %0d", status[7:0], taken - zero)};
    read_word(PROBE_ADDRESS, status, value, taken);
    if (status[7:0] != CODE_OK || value !== PROBE_WORD)
      reason = {reason, reason == "" ? "" : ", ",
                $sformatf("weight word %h reads %h with code %0d, written %h", PROBE_ADDRESS, value, status[7:0], PROBE_WORD)};

    finish_run(reason);
  endtask

  // ==========================================================================
  // Ramp figure of every hop
  // ==========================================================================
  function automatic int expected_ramp(input int shift);
    if (LANES == 16 && shift == 3)
      return 4014;
    if (LANES == 16 && shift == 0)
      return 3790;
    if (LANES == 24 && shift == 3)
      return 3715;
    return -1;
  endfunction

  // CLEAR in the middle of the hop, so that RAMP_MAX after its tap load is
  // this hop's figure alone.
  task automatic measure_hop(input int hop, output int figure);
    longint taken;
    logic [31:0] value;

    wait_sample_start(hop * HOP_SAMPLES + CLEAR_SAMPLE);
    write_register(CONTROL, 32'h3);
    wait_hop_end(hop * HOP_SAMPLES + HOP_SAMPLES - 1);
    if (!hop_enabled)
      finish_run($sformatf("sampling point of hop %0d found ENABLE clear", hop));
    while (!tap_loaded && core_cycle < hop_zero + RAMP_LIMIT)
      @(tick);
    if (!tap_loaded)
      finish_run($sformatf("hop %0d: no tap load within %0d cycles", hop, RAMP_LIMIT));
    repeat (READ_DELAY) @(tick);
    read_register(RAMP_MAX, value, taken);
    figure = int'(value);
  endtask

  task automatic run_ramp(input int shift);
    int    expected;
    int    figure;
    bit    wrong  = 1'b0;
    string seen   = "";

    expected = expected_ramp(shift);
    if (expected < 0)
      finish_run($sformatf("no ramp figure given for %0d lanes at release shift %0d", LANES, shift));

    power_up();
    stream_on = 1'b1;
    configure(1'b1, shift);
    for (int hop = 0; hop < HOPS_BEFORE_RESET; hop++) begin
      measure_hop(hop, figure);
      wrong |= figure != expected;
      seen = {seen, $sformatf(" %0d", figure)};
    end

    // Second core reset in mid-hop, with the stream running
    wait_sample_start(HOPS_BEFORE_RESET * HOP_SAMPLES + CLEAR_SAMPLE);
    wait_cycle(cycle_zero + RESET_DELAY);
    core_reset();
    configure(1'b0, shift);
    seen = {seen, ", after the core reset"};
    for (int hop = 0; hop < HOPS_AFTER_RESET; hop++) begin
      measure_hop(hop, figure);
      wrong |= figure != expected;
      seen = {seen, $sformatf(" %0d", figure)};
    end

    $display("%s: RAMP_MAX by hop%s", test_name, seen);
    if (wrong)
      finish_run($sformatf("RAMP_MAX by hop%s, but every hop must give %0d (%0d lanes, release shift %0d)",
                           seen, expected, LANES, shift));
    finish_run("");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int    shift = 3;
    string stop  = "";

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("release_shift=%d", shift));
    void'($value$plusargs("stop=%s", stop));

    case (test_name)
      "reload":
        if (stop == "audio_reset" || stop == "stream")
          run_reload(stop == "audio_reset");
        else
          finish_run($sformatf("unknown stop %s", stop));
      "ramp":
        run_ramp(shift);
      default:
        finish_run($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule

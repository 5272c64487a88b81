// ============================================================================
// reset_four_state_tb.sv : unknown outputs after each reset
// ============================================================================
`timescale 1ns/1ps
module reset_four_state_tb;

  localparam real CORE_PERIOD_NS  = 8.68;
  localparam real AUDIO_PERIOD_NS = 488.28;
  localparam int  SLOT_CYCLES     = 64;
  localparam int  WEIGHT_WORDS    = 6144;
  localparam int  HOP_SAMPLES     = 16;
  localparam int  READY_TIMEOUT   = 2000;
  localparam int  MAX_REPORTS     = 10;

  // The audio clock starts 13.57 ns late, so that no audio edge falls in the
  // time step of a core edge.
  localparam real AUDIO_OFFSET_NS = 13.57;

  localparam logic [3:0] PARAM_WRITE = 4'd1;
  localparam logic [3:0] WEIGHT_LOAD = 4'd2;
  localparam logic [3:0] READBACK    = 4'd3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        cfg_req_valid = 1'b0;
  logic        cfg_req_ready;
  logic        cfg_req_first = 1'b0;
  logic [31:0] cfg_req_data  = '0;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready = 1'b1;
  logic        cfg_rsp_first;
  logic [31:0] cfg_rsp_data;
  logic        audio_clk     = 1'b0;
  logic        audio_rst_n   = 1'b0;
  logic        pcm_in_valid  = 1'b0;
  logic [15:0] pcm_in_data   = '0;
  logic        pcm_out_valid;
  logic [15:0] pcm_out_data;
  logic [7:0]  scan_out;

  meersburg_se dut (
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
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(AUDIO_OFFSET_NS);
    forever begin
      audio_clk = 1'b1;
      #(AUDIO_PERIOD_NS / 2);
      audio_clk = 1'b0;
      #(AUDIO_PERIOD_NS / 2);
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       phase               = "power-up";
  bit          short_run           = 1'b0;
  int          run_samples         = 0;
  bit          core_checking       = 1'b0;
  bit          audio_checking      = 1'b0;
  int          core_checks         = 0;
  int          audio_checks        = 0;
  int          unknowns            = 0;
  int          timeouts            = 0;
  bit          samples_on          = 1'b0;
  int          slot                = 0;
  int          strobes             = 0;
  int          outputs             = 0;
  int          outputs_before      = 0;
  int          core_reset_outputs  = 0;
  int          audio_reset_outputs = 0;
  logic [15:0] noise               = 16'hACE1;
  int          status_words        = 0;
  int          data_words          = 0;
  int          bad_status          = 0;
  int          memory_words        = 0;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  task automatic finish_run();
    $display("%0d core and %0d audio cycles checked, %0d status and %0d data words, %0d output samples",
             core_checks, audio_checks, status_words, data_words, outputs);
    $display("after the core reset: %0d memory words read back, %0d output samples; after the audio reset: %0d output samples",
             memory_words, core_reset_outputs, audio_reset_outputs);
    if (unknowns == 0 && timeouts == 0 && bad_status == 0 && memory_words == 512
        && core_reset_outputs > 0 && audio_reset_outputs > 0) begin
      $display("RESET FOUR-STATE PASS: no unknown output after power-up, core and audio resets");
      $finish;
    end else begin
      $display("RESET FOUR-STATE FAIL: %0d unknown outputs, %0d time-outs, %0d error status words",
               unknowns, timeouts, bad_status);
      $fatal(1);
    end
  endtask

  task automatic time_out(input string message);
    timeouts++;
    $display("%s", message);
    finish_run();
  endtask

  // ==========================================================================
  // Unknown monitors
  // ==========================================================================
  task automatic unknown(input string message);
    unknowns++;
    $display("unknown at %0t ps (%s): %s", $time, phase, message);
    if (unknowns >= MAX_REPORTS) finish_run();
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(cfg_req_ready)) unknown("cfg_req_ready");
      if ($isunknown(cfg_rsp_valid)) unknown("cfg_rsp_valid");
      if ($isunknown(cfg_rsp_first)) unknown("cfg_rsp_first");
      if (cfg_rsp_valid === 1'b1 && $isunknown(cfg_rsp_data))
        unknown($sformatf("cfg_rsp_data %h", cfg_rsp_data));
    end
  end

  // The reset values are checked from the second edge of an audio reset,
  // because the bench changes the reset at the edge that the monitor samples.
  bit audio_reset_held = 1'b0;

  always @(negedge audio_clk) begin
    if (audio_checking) begin
      audio_checks++;
      if ($isunknown(pcm_out_valid)) unknown("pcm_out_valid");
      if ($isunknown(pcm_out_data)) unknown($sformatf("pcm_out_data %h", pcm_out_data));
      if (audio_reset_held && (pcm_out_valid !== 1'b0 || pcm_out_data !== 16'h0000))
        unknown($sformatf("audio reset with pcm_out_valid %b, pcm_out_data %h", pcm_out_valid, pcm_out_data));
    end
    audio_reset_held = !audio_rst_n;
  end

  // ==========================================================================
  // Samples
  // ==========================================================================
  // One strobe every 64 audio cycles while samples are on and the audio
  // reset is released.
  always @(negedge audio_clk) begin
    noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    slot  = (slot + 1) % SLOT_CYCLES;
    pcm_in_valid = samples_on && audio_rst_n && slot == 0;
    pcm_in_data  = {{3{noise[15]}}, noise[15:3]};
    if (pcm_in_valid) strobes++;
  end

  always @(posedge audio_clk) begin
    if (pcm_out_valid === 1'b1) outputs++;
  end

  task automatic wait_samples(input int count);
    int target;
    target = strobes + count;
    wait (strobes >= target);
  endtask

  // ==========================================================================
  // Configuration stream
  // ==========================================================================
  always @(posedge core_clk) begin
    if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready) begin
      if (cfg_rsp_first === 1'b1) begin
        status_words++;
        if (cfg_rsp_data[7:0] !== 8'd0) begin
          bad_status++;
          $display("status %h at %0t ps (%s)", cfg_rsp_data, $time, phase);
        end
      end else begin
        data_words++;
      end
    end
  end

  task automatic send(input logic first, input logic [31:0] data);
    int waited;
    @(negedge core_clk);
    cfg_req_valid = 1'b1;
    cfg_req_first = first;
    cfg_req_data  = data;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (cfg_req_ready !== 1'b1 && waited < READY_TIMEOUT);
    if (waited >= READY_TIMEOUT) begin
      time_out($sformatf("request not taken at %0t ps (%s)", $time, phase));
    end
    @(negedge core_clk);
    cfg_req_valid = 1'b0;
  endtask

  task automatic header(input logic [3:0] kind, input int length, input logic [15:0] address);
    send(1'b1, {kind, 12'(length), address});
  endtask

  task automatic wait_status(input int count);
    int waited;
    waited = 0;
    while (status_words < count && waited < 4 * READY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (status_words < count) begin
      time_out($sformatf("status word %0d missing at %0t ps (%s)", count, $time, phase));
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (cfg_req_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (cfg_req_ready !== 1'b1) begin
      time_out($sformatf("cfg_req_ready not raised at %0t ps (%s)", $time, phase));
    end
  endtask

  // Reads back every word of the state and history SRAMs, which the engine
  // clears after each core reset.
  task automatic read_memories();
    int expected;
    int waited;
    expected = data_words + 512;
    header(READBACK, 256, 16'h2000);
    header(READBACK, 256, 16'h2100);
    waited = 0;
    while (data_words < expected && waited < 4 * READY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (data_words < expected) begin
      time_out($sformatf("readback words missing at %0t ps (%s)", $time, phase));
    end
  endtask

  task automatic enable_engine();
    int expected;
    expected = status_words + 1;
    header(PARAM_WRITE, 1, 16'h3000);
    send(1'b0, 32'h1);
    wait_status(expected);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // A short run, for netlists, leaves out the weights and the hop work.
  initial begin
    short_run   = $test$plusargs("short");
    run_samples = short_run ? 3 : HOP_SAMPLES + 4;

    // Power-up with both resets
    repeat (2) @(negedge audio_clk);
    core_checking  = 1'b1;
    audio_checking = 1'b1;
    repeat (2) @(negedge audio_clk);
    audio_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready();
    read_memories();

    // Weights, engine and two hops of samples
    if (!short_run) begin
      phase = "weights";
      for (int half = 0; half < 2; half++) begin
        header(WEIGHT_LOAD, WEIGHT_WORDS / 2, 16'(half * WEIGHT_WORDS / 2));
        for (int word = 0; word < WEIGHT_WORDS / 2; word++)
          send(1'b0, {noise, noise ^ 16'(word)});
      end
      wait_status(4);
      enable_engine();
    end
    phase = "first hops";
    samples_on = 1'b1;
    wait_samples(short_run ? 2 : 2 * HOP_SAMPLES);

    // Core reset alone, in the second hop's network pass
    phase = "core reset";
    repeat (1200) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready();
    phase = "after core reset";
    memory_words = data_words;
    read_memories();
    memory_words = data_words - memory_words;
    if (!short_run) enable_engine();
    outputs_before = outputs;
    wait_samples(run_samples);
    core_reset_outputs = outputs - outputs_before;

    // Audio reset alone, while a sample pass runs in the core
    phase = "audio reset";
    wait_samples(1);
    @(negedge audio_clk);
    audio_rst_n = 1'b0;
    repeat (4) @(negedge audio_clk);
    audio_rst_n = 1'b1;
    phase = "after audio reset";
    outputs_before = outputs;
    wait_samples(run_samples);
    audio_reset_outputs = outputs - outputs_before;
    read_memories();
    repeat (SLOT_CYCLES) @(negedge audio_clk);

    finish_run();
  end

endmodule

// ============================================================================
// meersburg_se_tb.sv : self-checking top-level testbench
// ============================================================================
module meersburg_se_tb;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================
  localparam int  COMMAND_WORDS   = 65536;
  localparam int  SAMPLE_ENTRIES  = 4096;
  localparam int  RESPONSE_WORDS  = 65536;
  localparam int  SLOT_CYCLES     = 64;
  localparam int  WINDOW_FIRST    = 5;
  localparam int  WINDOW_LAST     = 6;
  localparam int  CUT_LAST        = 4;
  localparam int  CLEAR_CYCLES    = 256;
  localparam int  MAX_ERRORS      = 8;
  localparam real AUDIO_PERIOD_NS = 488.28;

  // The audio clock starts 13.57 ns late. This keeps every audio edge at
  // least 0.5 ns away from a core edge at the nominal period, so the bench
  // never changes an input in the same time step as a clock edge.
  localparam real AUDIO_OFFSET_NS = 13.57;

  // Opcodes
  localparam logic [7:0] OP_PACKET         = 8'h01;
  localparam logic [7:0] OP_DATA           = 8'h02;
  localparam logic [7:0] OP_SAMPLES        = 8'h03;
  localparam logic [7:0] OP_WAIT_SAMPLE    = 8'h04;
  localparam logic [7:0] OP_WAIT_CYCLES    = 8'h05;
  localparam logic [7:0] OP_WAIT_RESPONSES = 8'h06;
  localparam logic [7:0] OP_CORE_RESET     = 8'h07;
  localparam logic [7:0] OP_AUDIO_RESET    = 8'h08;
  localparam logic [7:0] OP_MODE           = 8'h09;
  localparam logic [7:0] OP_FIGURES        = 8'h0A;
  localparam logic [7:0] OP_BEFORE         = 8'h0B;
  localparam logic [7:0] OP_END            = 8'h0C;
  localparam logic [7:0] OP_AT_EDGE        = 8'h0D;
  localparam logic [7:0] OP_RESET_ASSERT   = 8'h0E;
  localparam logic [7:0] OP_RESET_RELEASE  = 8'h0F;
  localparam logic [7:0] OP_AT_OUTPUT      = 8'h10;
  localparam logic [7:0] OP_EQUAL          = 8'h11;
  localparam logic [7:0] OP_LOAD_RACE      = 8'h12;
  localparam logic [7:0] OP_WAIT_TIME      = 8'h13;

  localparam logic [7:0] CODE_OK   = 8'd0;
  localparam logic [7:0] CODE_BUSY = 8'd5;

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
  logic        cfg_rsp_ready = 1'b0;
  logic        cfg_rsp_first;
  logic [31:0] cfg_rsp_data;
  logic        audio_clk     = 1'b0;
  logic        audio_rst_n   = 1'b1;
  logic        pcm_in_valid  = 1'b0;
  logic [15:0] pcm_in_data   = '0;
  logic        pcm_out_valid;
  logic [15:0] pcm_out_data;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name      = "workload";
  real         core_period_ns = 8.68;
  int          errors         = 0;
  bit          checking       = 1'b0;

  logic [31:0] command  [COMMAND_WORDS];
  logic [35:0] sample   [SAMPLE_ENTRIES];
  logic [67:0] expected [RESPONSE_WORDS];

  int          response_total = 0;
  int          sample_total   = 0;

  // samples
  longint      sample_edge [SAMPLE_ENTRIES];
  int          samples_queued   = 0;
  int          samples_strobed  = 0;
  int          outputs_checked  = 0;
  int          outputs_dropped  = 0;
  int          outputs_lost     = 0;
  bit          optional [SAMPLE_ENTRIES];
  longint      last_edge [SAMPLE_ENTRIES];
  int          window_low       = 1000;
  int          window_high      = 0;
  int          pending [$];
  longint      audio_edge       = 0;
  longint      last_slot_edge   = -SLOT_CYCLES;
  longint      core_reset_edge  = -1000;
  logic [15:0] held_output      = '0;
  int          audio_reset_negedges = 0;

  // requests and responses
  int          requests_sent      = 0;
  int          responses_received = 0;
  logic [31:0] received [RESPONSE_WORDS];
  bit          random_ready       = 1'b0;
  bit          request_gaps       = 1'b0;
  bit          hold_ready         = 1'b0;
  bit          response_stalled   = 1'b0;
  logic        stalled_first;
  logic [31:0] stalled_data;
  int          core_reset_negedges = 0;
  int          resets_applied      = 0;
  int          loads_refused       = 0;
  int          loads_accepted      = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  task automatic finish_run();
    $display("%s: %0d output samples compared (%0d strobes dropped as expected, %0d outputs lost to resets), %0d response words compared, %0d request words sent, %0d resets",
             test_name, outputs_checked, outputs_dropped, outputs_lost, responses_received, requests_sent, resets_applied);
    if (outputs_checked > 0)
      $display("%s: port window %0d to %0d audio cycles after the reference edge", test_name, window_low, window_high);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;

    // The caller must not run on in the time step that $finish ends.
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $time, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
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

  always @(posedge audio_clk)
    audio_edge++;

  // ==========================================================================
  // Output timing
  // ==========================================================================
  realtime audio_rise_ns = 0.0;
  realtime core_rise_ns  = 0.0;

  always @(posedge audio_clk)
    audio_rise_ns = $realtime;

  always @(posedge core_clk)
    core_rise_ns = $realtime;

  // The outputs of each domain may change only in the time step of a rising
  // edge of their own clock, or while their own reset is asserted. A reset
  // of the other domain must not reach them between those edges.
  always @(pcm_out_valid, pcm_out_data)
    if (checking && audio_rst_n && $realtime != audio_rise_ns)
      fail($sformatf("pcm_out_valid %b pcm_out_data %h changed %0.3f ns after the rising audio_clk edge (core_rst_n %b)",
                     pcm_out_valid, pcm_out_data, $realtime - audio_rise_ns, core_rst_n));

  always @(cfg_req_ready, cfg_rsp_valid, cfg_rsp_first, cfg_rsp_data)
    if (checking && core_rst_n && $realtime != core_rise_ns)
      fail($sformatf("configuration outputs changed %0.3f ns after the rising core_clk edge (audio_rst_n %b)",
                     $realtime - core_rise_ns, audio_rst_n));

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  // A strobe is driven in the audio cycle before the edge that samples it.
  // Between strobes the data pins carry noise, which the design must ignore.
  always @(negedge audio_clk) begin
    if (samples_strobed < samples_queued && sample_edge[samples_strobed] == audio_edge + 1) begin
      pcm_in_valid = 1'b1;
      pcm_in_data  = sample[samples_strobed][15:0];
      if (sample[samples_strobed][32]) begin
        outputs_dropped++;
      end else begin
        optional[samples_strobed]  = 1'b0;
        last_edge[samples_strobed] = sample_edge[samples_strobed] + WINDOW_LAST;
        pending.push_back(samples_strobed);
      end
      samples_strobed++;
    end else begin
      if (samples_strobed < samples_queued && sample_edge[samples_strobed] <= audio_edge)
        fail($sformatf("sample %0d missed its slot", samples_strobed));
      pcm_in_valid = 1'b0;
      pcm_in_data  = 16'($urandom);
    end
  end

  // ==========================================================================
  // Sample monitor
  // ==========================================================================
  always @(negedge audio_clk) begin
    int     index;
    longint delay;

    if (!audio_rst_n) begin
      audio_reset_negedges++;
      held_output = '0;
      if (audio_reset_negedges > 1 && (pcm_out_valid !== 1'b0 || pcm_out_data !== '0))
        fail($sformatf("audio reset: pcm_out_valid %b pcm_out_data %h, expected idle and zero", pcm_out_valid, pcm_out_data));
    end else begin
      audio_reset_negedges = 0;
      if (checking && pcm_out_valid === 1'b1) begin
        if (pending.size() == 0) begin
          fail($sformatf("extra pcm_out_valid with data %h, no sample outstanding%s", pcm_out_data,
                         audio_edge - core_reset_edge <= 2 * WINDOW_LAST
                         ? $sformatf(", %0d audio edges after a core reset was asserted", audio_edge - core_reset_edge)
                         : ""));
        end else begin
          index = pending.pop_front();
          delay = audio_edge - sample_edge[index];
          if (delay < WINDOW_FIRST || delay > WINDOW_LAST)
            fail($sformatf("sample %0d: output %0d audio cycles after its reference edge", index, delay));
          if (pcm_out_data !== sample[index][31:16])
            fail($sformatf("sample %0d: output expected %h got %h", index, sample[index][31:16], pcm_out_data));
          window_low  = (delay < window_low)  ? int'(delay) : window_low;
          window_high = (delay > window_high) ? int'(delay) : window_high;
          outputs_checked++;
        end
        held_output = pcm_out_data;
      end else if (checking) begin
        if (pcm_out_data !== held_output) begin
          fail($sformatf("pcm_out_data changed from %h to %h without a strobe", held_output, pcm_out_data));
          held_output = pcm_out_data;
        end
        if (pending.size() > 0 && audio_edge >= last_edge[pending[0]]) begin
          index = pending.pop_front();
          if (optional[index])
            outputs_lost++;
          else
            fail($sformatf("sample %0d: no output within %0d audio cycles", index, WINDOW_LAST));
        end
      end
    end
  end

  // ==========================================================================
  // Response monitor
  // ==========================================================================
  always @(negedge core_clk) begin
    logic [67:0] entry;

    if (!core_rst_n) begin
      core_reset_negedges++;
      response_stalled = 1'b0;
      if (core_reset_negedges > 2 && (cfg_req_ready !== 1'b0 || cfg_rsp_valid !== 1'b0))
        fail($sformatf("core reset: cfg_req_ready %b cfg_rsp_valid %b, expected both low", cfg_req_ready, cfg_rsp_valid));
    end else if (checking) begin
      core_reset_negedges = 0;
      cfg_rsp_ready = hold_ready ? 1'b0 : random_ready ? 1'($urandom_range(1)) : 1'b1;

      // held word under back-pressure
      if (response_stalled && (cfg_rsp_valid !== 1'b1 || cfg_rsp_first !== stalled_first || cfg_rsp_data !== stalled_data))
        fail($sformatf("response word %0d changed while cfg_rsp_ready was low", responses_received));
      response_stalled = cfg_rsp_valid === 1'b1 && !cfg_rsp_ready;
      stalled_first    = cfg_rsp_first;
      stalled_data     = cfg_rsp_data;

      if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready) begin
        if (responses_received >= response_total) begin
          fail($sformatf("extra response word first %b data %h", cfg_rsp_first, cfg_rsp_data));
        end else begin
          entry = expected[responses_received];
          if (cfg_rsp_first !== entry[32] || ((cfg_rsp_data ^ entry[31:0]) & entry[67:36]) != '0)
            fail($sformatf("response word %0d: expected first %b data %h (mask %h) got first %b data %h",
                           responses_received, entry[32], entry[31:0], entry[67:36], cfg_rsp_first, cfg_rsp_data));
          received[responses_received] = cfg_rsp_data;
          responses_received++;
        end
      end
    end
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================

  // Called at a negedge with nothing driven. Returns at the negedge after the
  // word was taken, with the word still driven.
  task automatic send_word(input logic first, input logic [31:0] data);
    if (request_gaps) begin
      while ($urandom_range(3) == 0) begin
        cfg_req_valid = 1'b0;
        @(negedge core_clk);
      end
    end
    cfg_req_valid = 1'b1;
    cfg_req_first = first;
    cfg_req_data  = data;
    while (cfg_req_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    requests_sent++;
  endtask

  task automatic idle_request();
    cfg_req_valid = 1'b0;
    cfg_req_first = 1'($urandom);
    cfg_req_data  = $urandom;
  endtask

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  // The state and history SRAMs take one word a cycle to clear, so ready can
  // not rise within CLEAR_CYCLES cycles of the reset's release.
  task automatic check_ready_after_reset();
    int cycles;
    cycles = 0;
    while (cfg_req_ready !== 1'b1 && core_rst_n) begin
      @(negedge core_clk);
      cycles++;
    end
    if (core_rst_n && cycles <= CLEAR_CYCLES)
      fail($sformatf("cfg_req_ready rose %0d cycles after the core reset, before the SRAMs can be cleared", cycles));
  endtask

  // Release in the audio cycle before the slot of sample last, so that its
  // strobe falls in the first audio cycle after the reset ends.
  task automatic wait_release_slot(input int last);
    while (audio_edge < sample_edge[last] - 1)
      @(negedge audio_clk);
    @(negedge core_clk);
    if (audio_edge != sample_edge[last] - 1)
      fail($sformatf("reset release missed the audio cycle before sample %0d", last));
  endtask

  // A core reset may take the outputs still in flight, and those that show
  // must do so by the fourth audio edge after the assertion. An audio reset
  // takes them all, because the audio end of the output crossing is
  // cleared.
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_edge = audio_edge;
    resets_applied++;
    foreach (pending[i]) begin
      optional[pending[i]] = 1'b1;
      if (last_edge[pending[i]] > audio_edge + CUT_LAST)
        last_edge[pending[i]] = audio_edge + CUT_LAST;
    end
  endtask

  task automatic assert_audio_reset();
    audio_rst_n = 1'b0;
    resets_applied++;
    outputs_lost += pending.size();
    pending.delete();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    fork
      check_ready_after_reset();
    join_none
  endtask

  // Waits for the rising audio edge count edges after the slot of sample
  // index, and then for offset_ns more. The wait starts one edge early, so
  // that the offset can be shorter than a core cycle.
  task automatic wait_edge_offset(input int index, input int edges, input real offset_ns);
    longint target;
    while (index >= samples_queued)
      @(negedge core_clk);
    target = sample_edge[index] + edges;
    while (audio_edge < target - 1)
      @(negedge core_clk);
    if (audio_edge != target - 1)
      fail($sformatf("script late for audio edge %0d after sample %0d", edges, index));
    else
      #(audio_rise_ns + AUDIO_PERIOD_NS + offset_ns - $realtime);
  endtask

  // A weight load sent right after ENABLE was cleared near a sampling point
  // must be refused exactly when the hop has started.
  task automatic check_load_race(input int index);
    logic [31:0] load_status;
    logic [31:0] status_value;

    while (responses_received < index + 3)
      @(negedge core_clk);
    load_status  = received[index];
    status_value = received[index + 2];
    if (load_status[7:0] == CODE_BUSY && status_value[1])
      loads_refused++;
    else if (load_status[7:0] == CODE_OK && !status_value[1])
      loads_accepted++;
    else
      fail($sformatf("weight load at the sampling point answered with code %0d while STATUS reads %h",
                     load_status[7:0], status_value));
  endtask

  task automatic check_reset_start(input int first);
    if (first >= samples_queued)
      fail($sformatf("reset refers to sample %0d, which is not queued", first));
    else if (audio_edge + 1 >= sample_edge[first])
      fail($sformatf("reset asserted too late for sample %0d", first));
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================
  task automatic check_figures(input int index);
    logic [31:0] pass_word;
    logic [31:0] ramp_word;
    logic [31:0] latency_word;
    real         budget_ns;

    while (responses_received < index + 5)
      @(negedge core_clk);
    pass_word    = received[index + 2];
    ramp_word    = received[index + 3];
    latency_word = received[index + 4];

    if (pass_word[31:16] != 0 || ramp_word[31:16] != 0 || latency_word[31:8] != 0)
      fail($sformatf("figure registers have unlisted bits set: %h %h %h", pass_word, ramp_word, latency_word));

    // A pass reads all 1,294 stream words, one a cycle. The ramp can only
    // start after the pass of the next sample, which begins 3,600 cycles on.
    if (pass_word < 1294 || pass_word > 3600)
      fail($sformatf("PASS_MAX %0d outside 1294 to 3600", pass_word));
    if (ramp_word <= 3600 || ramp_word > 7200 || ramp_word <= pass_word)
      fail($sformatf("RAMP_MAX %0d outside 3601 to 7200 or not above PASS_MAX", ramp_word));
    if (latency_word < 33 || latency_word > 44)
      fail($sformatf("LATENCY_MAX %0d outside 33 to 44", latency_word));

    // Up to 6 cycles into the core and 2 back to the output toggle. When that
    // fits in one audio period, no output may take the late window.
    budget_ns = (real'(latency_word) + 8.0) * core_period_ns;
    if (budget_ns < AUDIO_PERIOD_NS && window_high > WINDOW_FIRST)
      fail($sformatf("LATENCY_MAX %0d fits one audio period, but an output came %0d audio cycles late", latency_word, window_high));
    if (outputs_checked == 0)
      fail("no output sample to set the latency against");

    $display("FIGURE pass_cycles %0d", pass_word);
    $display("FIGURE ramp_cycles %0d", ramp_word);
    $display("FIGURE latency_cycles %0d", latency_word);
  endtask

  // ==========================================================================
  // Command script
  // ==========================================================================
  task automatic queue_samples(input int count, input int spacing);
    longint edge_number;
    edge_number = audio_edge + 2;
    if (edge_number < last_slot_edge + SLOT_CYCLES)
      edge_number = last_slot_edge + SLOT_CYCLES;
    edge_number = ((edge_number + SLOT_CYCLES - 1) / SLOT_CYCLES) * SLOT_CYCLES;
    for (int i = 0; i < count; i++) begin
      sample_edge[samples_queued] = edge_number;
      last_slot_edge = edge_number;
      edge_number += spacing;
      samples_queued++;
    end
  endtask

  task automatic run_script();
    int          pc;
    logic [7:0]  opcode;
    int          argument;
    int          first;
    int          last;

    pc = 3;
    forever begin
      opcode   = command[pc][31:24];
      argument = int'(command[pc][23:0]);
      pc++;

      if (opcode != OP_PACKET && opcode != OP_DATA)
        idle_request();

      case (opcode)
        OP_PACKET, OP_DATA: begin
          for (int i = 0; i < argument; i++)
            send_word(opcode == OP_PACKET && i == 0, command[pc + i]);
          pc += argument;
        end

        OP_SAMPLES: begin
          first = argument & 16'hFFFF;
          last  = argument >> 16;
          if (samples_queued + first > sample_total)
            fail("the script queues more samples than the sample file holds");
          queue_samples(first, last == 0 ? SLOT_CYCLES : last);
        end

        OP_WAIT_SAMPLE: begin
          last = argument >> 8;
          while (last >= samples_queued || audio_edge < sample_edge[last] + int'(signed'(argument[7:0])))
            @(negedge core_clk);
        end

        OP_AT_EDGE: begin
          wait_edge_offset(argument >> 8, int'(signed'(argument[7:0])), real'(command[pc]) / 1000.0);
          pc++;
        end

        OP_AT_OUTPUT: begin
          @(posedge pcm_out_valid);
          #(real'(argument) / 1000.0);
        end

        OP_RESET_ASSERT: begin
          if (argument[0])
            assert_core_reset();
          if (argument[1])
            assert_audio_reset();
        end

        OP_RESET_RELEASE: begin
          if (argument[0])
            release_core_reset();
          if (argument[1])
            audio_rst_n = 1'b1;
        end

        OP_EQUAL: begin
          last = int'(command[pc]);
          pc++;
          while (responses_received <= argument || responses_received <= last)
            @(negedge core_clk);
          if (received[argument] !== received[last])
            fail($sformatf("response word %0d reads %h, but word %0d reads %h", last, received[last], argument, received[argument]));
        end

        OP_LOAD_RACE:
          check_load_race(argument);

        OP_WAIT_CYCLES:
          repeat (argument) @(negedge core_clk);

        OP_WAIT_TIME:
          #(real'(argument) / 1000.0);

        OP_WAIT_RESPONSES:
          while (responses_received < argument)
            @(negedge core_clk);

        OP_CORE_RESET: begin
          first = argument >> 12;
          last  = argument & 12'hFFF;
          check_reset_start(first);
          assert_core_reset();
          wait_release_slot(last);
          release_core_reset();
        end

        OP_AUDIO_RESET: begin
          first = argument >> 12;
          last  = argument & 12'hFFF;
          check_reset_start(first);
          assert_audio_reset();
          wait_release_slot(last);
          audio_rst_n = 1'b1;
        end

        OP_MODE: begin
          random_ready = argument[0];
          request_gaps = argument[1];
          hold_ready   = argument[2];
        end

        OP_FIGURES:
          check_figures(argument);

        OP_BEFORE:
          if (argument < samples_queued && audio_edge + 2 > sample_edge[argument])
            fail($sformatf("script late: request traffic ran into the slot of sample %0d", argument));

        OP_END: begin
          if (samples_queued != sample_total)
            fail($sformatf("the script queued %0d of %0d samples", samples_queued, sample_total));
          while (samples_strobed < samples_queued || pending.size() > 0 || responses_received < response_total)
            @(negedge core_clk);
          repeat (16) @(negedge audio_clk);
          if (loads_refused + loads_accepted > 0)
            $display("%s: %0d weight loads at a sampling point refused, %0d accepted", test_name, loads_refused, loads_accepted);
          if (loads_refused + loads_accepted > 0 && (loads_refused == 0 || loads_accepted == 0))
            fail("the weight loads around the sampling points all had one outcome, so none was timed at a sampling point");
          finish_run();
        end

        default:
          fail($sformatf("unknown command word %h at %0d", command[pc - 1], pc - 1));
      endcase
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint watchdog_ns;

    $timeformat(-9, 0, "", 0);
    void'($value$plusargs("test=%s", test_name));

    // Vectors
    for (int i = 0; i < COMMAND_WORDS; i++)
      command[i] = '0;
    for (int i = 0; i < SAMPLE_ENTRIES; i++)
      sample[i] = '0;
    for (int i = 0; i < RESPONSE_WORDS; i++)
      expected[i] = '0;
    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, command);
    $readmemh({"tests/cases/", test_name, ".pcm.hex"}, sample);
    $readmemh({"tests/cases/", test_name, ".rsp.hex"}, expected);
    if (command[0] == '0) begin
      fail({"no command script for test ", test_name});
      finish_run();
    end
    watchdog_ns    = longint'(command[0]) * 1000;
    response_total = int'(command[1]);
    sample_total   = int'(command[2]);

    case (test_name)
      "workload":    $display("workload: seeded weights, tone plus noise over three hops, state readback and the three figures");
      "core_reset":  $display("core_reset: core reset alone after an odd and an even count, in mid-packet and in hop work");
      "audio_reset": $display("audio_reset: audio reset alone after an odd and an even count, with hop work running");
      "packets":     $display("packets: every packet type, every error status, length zero and back-to-back packets, long packets and LONG, a header held by a full response queue");
      "backpressure":$display("backpressure: long readbacks with cfg_rsp_ready and request gaps at random, weight0 read across a network pass with cfg_rsp_ready held low");
      "weights":     $display("weights: weight load refused while enabled or busy, ENABLE cleared in a network pass, ENABLE set while idle, readback during hop work, reload");
      "parameters":  $display("parameters: WARP written during a pass, hop parameters and ENABLE written around hop ends, in a network pass and in a coefficient unit, a knee below the floor");
      "overrun":     $display("overrun: a second strobe one audio cycle after the first, at an 18 ns core clock, is dropped and sets DROPPED");
      "crossings":   $display("crossings: resets of one domain timed inside the other's clock cycle, drop windows after each release and after short core resets, outputs cut by core resets, the delay line kept over audio resets");
      "sampling_point": $display("sampling_point: ENABLE cleared around hop sampling points and a weight load sent at once");
      "saturation":  $display("saturation: full-scale square waves and a worst-case pattern at WARP 127, square waves at WARP -128, extreme gains and features, WARP changed on every sample");
      default:       $display("%s: command script from tests/cases", test_name);
    endcase

    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog: %0d of %0d samples strobed, %0d outputs, %0d of %0d response words",
                       samples_strobed, sample_total, outputs_checked, responses_received, response_total));
        finish_run();
      end
    join_none

    // Initial reset
    //
    // Both resets start released and fall once the synchronizers run. A
    // reset held from time zero has no falling edge, and flops behind a
    // stopped clock gate would then never take their reset values.
    repeat (3) @(negedge audio_clk);
    @(negedge core_clk);
    audio_rst_n = 1'b0;
    core_rst_n  = 1'b0;
    repeat (4) @(negedge audio_clk);
    @(negedge core_clk);
    audio_rst_n = 1'b1;
    core_rst_n  = 1'b1;
    checking    = 1'b1;
    fork
      check_ready_after_reset();
    join_none

    run_script();
  end

endmodule

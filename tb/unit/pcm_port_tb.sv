// ============================================================================
// pcm_port_tb.sv : unit testbench of the sample port and crossings
// ============================================================================
module pcm_port_tb;

  localparam realtime CORE_PERIOD  = 8.68ns;
  localparam realtime AUDIO_PERIOD = 488.28ns;
  localparam int      LATENCY      = 36;
  localparam int      DEPTH        = 64;
  localparam int      CYCLE0_FIRST = 4;
  localparam int      CYCLE0_LAST  = 6;
  localparam int      WINDOW_FIRST = 5;
  localparam int      WINDOW_LAST  = 6;

  // Fate of a sample's output
  localparam int SHOWN = 0;
  localparam int MAYBE = 1;
  localparam int LOST  = 2;

  // What the unit must do with a strobe
  localparam int TAKE = 0;
  localparam int DROP = 1;

  // Last audio edge after a core reset's assertion at which an output
  // already on its way may still show
  localparam int CUT_LAST = 4;

  // ==========================================================================
  // Clocks, resets and the unit
  // ==========================================================================
  // The audio clock starts at an offset off the core clock's grid, and the
  // two periods drift by 2.2 ns per audio cycle, so the phase sweeps.
  logic core_clk = 1'b0;
  logic audio_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic audio_rst_n = 1'b1;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #100.003ns;
    forever #(AUDIO_PERIOD / 2) audio_clk = !audio_clk;
  end

  // The core domain's own reset, from a two-flop synchronizer as in the
  // block, clears the core end. The port sees the pin too for its bridge.
  logic [1:0] core_reset_sync = '0;
  logic       core_reset_n;

  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_reset_sync <= '0;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};

  assign core_reset_n = core_reset_sync[1];

  logic        pcm_in_valid = 1'b0;
  logic [15:0] pcm_in_data = '0;
  logic        pcm_out_valid;
  logic [15:0] pcm_out_data;
  logic        sample_valid;
  logic [15:0] sample_data;
  logic        result_valid = 1'b0;
  logic [15:0] result_data = '0;

  pcm_port dut (
    .audio_clk     (audio_clk),
    .audio_rst_n   (audio_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_reset_n  (core_reset_n),
    .test_mode     (1'b0),
    .test_enable   (1'b0),
    .pcm_in_valid  (pcm_in_valid),
    .pcm_in_data   (pcm_in_data),
    .pcm_out_valid (pcm_out_valid),
    .pcm_out_data  (pcm_out_data),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .result_valid  (result_valid),
    .result_data   (result_data)
  );

  int errors = 0;
  int sent = 0;
  int received = 0;
  int delivered = 0;
  int lost = 0;
  int dropped = 0;
  bit checking = 1'b0;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20 || $test$plusargs("all_errors"))
      $display("pcm_port: ERROR at %0t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Edges
  // ==========================================================================
  int      audio_edge = 0;
  int      release_edge = 0;
  int      core_reset_edge = -100;
  realtime audio_rise = 0.0;
  realtime core_rise  = 0.0;

  always @(posedge audio_clk) begin
    audio_edge <= audio_edge + 1;
    audio_rise = $realtime;
  end

  always @(posedge core_clk)
    core_rise = $realtime;

  // A reset of one domain must not reach the running domain between its
  // clock edges.
  always @(sample_valid)
    if (checking && core_rst_n && $realtime != core_rise)
      report_error($sformatf("sample_valid changed to %b %0.3f ns after the core edge (audio_rst_n %b)",
                             sample_valid, ($realtime - core_rise) / 1ns, audio_rst_n));

  always @(pcm_out_valid, pcm_out_data)
    if (checking && audio_rst_n && $realtime != audio_rise)
      report_error($sformatf("pcm_out_valid %b pcm_out_data %04h changed %0.3f ns after the audio edge (core_rst_n %b)",
                             pcm_out_valid, pcm_out_data, ($realtime - audio_rise) / 1ns, core_rst_n));

  // ==========================================================================
  // Input side: strobes and their reference edges
  // ==========================================================================
  logic [15:0] input_word [DEPTH];
  realtime     input_time [DEPTH];
  int          input_edge [DEPTH];
  bit          input_optional [DEPTH];
  int          input_fate [DEPTH];
  int          input_head = 0;
  int          input_tail = 0;

  // words of the last dropped strobes, to name one that reaches the core
  logic [15:0] dropped_word [8];
  int          dropped_edge [8];

  // A strobe is set while audio_clk is low, so that rising edge number
  // target samples it, and send_at returns at that edge. Strobes on
  // successive edges are sent by successive calls, and idle() ends them. A
  // strobe that the unit must drop is not queued.
  task automatic send_at(input int target, input logic [15:0] word, input int kind);
    if (audio_edge >= target)
      report_error($sformatf("strobe for audio edge %0d sent late", target));
    while (audio_edge < target - 1 || audio_clk !== 1'b0)
      @(negedge audio_clk);
    pcm_in_valid = 1'b1;
    pcm_in_data  = word;
    @(posedge audio_clk);
    if (kind == DROP) begin
      dropped_word[dropped % 8] = word;
      dropped_edge[dropped % 8] = target - release_edge;
      dropped++;
    end else begin
      input_word[input_tail % DEPTH]     = word;
      input_time[input_tail % DEPTH]     = $realtime;
      input_edge[input_tail % DEPTH]     = target;
      input_optional[input_tail % DEPTH] = 1'b0;
      input_fate[input_tail % DEPTH]     = SHOWN;
      input_tail++;
      sent++;
    end
  endtask

  function automatic string dropped_source(input logic [15:0] word);
    for (int n = 0; n < 8 && n < dropped; n++)
      if (dropped_word[n] === word)
        return $sformatf(", the word of the strobe at edge %0d after a release, which must be dropped", dropped_edge[n]);
    return "";
  endfunction

  task automatic send(input logic [15:0] word, input int kind);
    @(negedge audio_clk);
    send_at(audio_edge + 1, word, kind);
  endtask

  task automatic idle();
    @(negedge audio_clk);
    pcm_in_valid = 1'b0;
    pcm_in_data  = ~pcm_in_data;
  endtask

  task automatic send_one(input logic [15:0] word);
    send(word, TAKE);
    idle();
  endtask

  // ==========================================================================
  // Core side: a stand-in for the sample path
  // ==========================================================================
  // Each accepted sample comes back LATENCY cycles after cycle 0 as its
  // inverse, so a word that crosses the wrong way shows.
  logic [15:0] core_word [DEPTH];
  int          core_cycle [DEPTH];
  int          core_edge [DEPTH];
  int          core_fate [DEPTH];
  int          core_head = 0;
  int          core_tail = 0;
  int          cycle = 0;

  logic [15:0] output_word [DEPTH];
  int          output_edge [DEPTH];
  int          output_fate [DEPTH];
  int          output_last [DEPTH];
  int          output_head = 0;
  int          output_tail = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    realtime delay;

    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      result_valid <= 1'b0;

      if (sample_valid) begin
        // strobes too old for this cycle 0, which a reset may have taken
        while (input_head != input_tail
               && $realtime - input_time[input_head % DEPTH] > CYCLE0_LAST * CORE_PERIOD + 1ps) begin
          if (!input_optional[input_head % DEPTH])
            report_error($sformatf("strobe %04h got no cycle 0", input_word[input_head % DEPTH]));
          lost++;
          input_head++;
        end
        if (input_head == input_tail) begin
          report_error($sformatf("sample %04h without a strobe%s", sample_data, dropped_source(sample_data)));
        end else begin
          delay = $realtime - input_time[input_head % DEPTH];
          if (delay <= CYCLE0_FIRST * CORE_PERIOD || delay > CYCLE0_LAST * CORE_PERIOD + 1ps)
            report_error($sformatf("cycle 0 %0.2f ns after the reference edge", delay / 1ns));
          if (sample_data !== input_word[input_head % DEPTH])
            report_error($sformatf("sample %04h, expected %04h", sample_data, input_word[input_head % DEPTH]));
          core_word[core_tail % DEPTH]  = ~sample_data;
          core_cycle[core_tail % DEPTH] = cycle + LATENCY;
          core_edge[core_tail % DEPTH]  = input_edge[input_head % DEPTH];
          core_fate[core_tail % DEPTH]  = input_fate[input_head % DEPTH];
          core_tail++;
          input_head++;
          received++;
        end
      end

      if (core_head != core_tail && core_cycle[core_head % DEPTH] == cycle + 1) begin
        result_valid <= 1'b1;
        result_data  <= core_word[core_head % DEPTH];
        if (core_fate[core_head % DEPTH] == LOST) begin
          lost++;
        end else begin
          output_word[output_tail % DEPTH] = core_word[core_head % DEPTH];
          output_edge[output_tail % DEPTH] = core_edge[core_head % DEPTH];
          output_fate[output_tail % DEPTH] = core_fate[core_head % DEPTH];
          output_last[output_tail % DEPTH] = core_edge[core_head % DEPTH] + WINDOW_LAST;
          output_tail++;
        end
        core_head++;
      end
    end
  end

  // ==========================================================================
  // Output side
  // ==========================================================================
  // The strobe must be high in the cycle after the fifth audio edge that
  // follows the reference edge, or after the sixth when the synchronizer
  // resolves late. An output cut by a core reset may show only up to the
  // fourth audio edge after the assertion. Between strobes the word holds.
  logic [15:0] held_word = '0;

  always @(negedge audio_clk) begin
    int edges;

    if (checking && audio_rst_n) begin
      if (pcm_out_valid) begin
        while (output_head != output_tail && output_fate[output_head % DEPTH] == MAYBE
               && audio_edge > output_last[output_head % DEPTH]) begin
          output_head++;
          lost++;
        end
        if (output_head == output_tail) begin
          report_error($sformatf("output strobe %04h without a sample%s", pcm_out_data,
                                 audio_edge - core_reset_edge <= 2 * WINDOW_LAST
                                 ? $sformatf(", %0d audio edges after a core reset was asserted", audio_edge - core_reset_edge)
                                 : ""));
        end else begin
          edges = audio_edge - output_edge[output_head % DEPTH];
          if (edges < WINDOW_FIRST || edges > WINDOW_LAST)
            report_error($sformatf("output strobe %0d audio edges after the reference edge", edges));
          if (pcm_out_data !== output_word[output_head % DEPTH])
            report_error($sformatf("output %04h, expected %04h", pcm_out_data, output_word[output_head % DEPTH]));
          output_head++;
          delivered++;
        end
        held_word = pcm_out_data;
      end else begin
        if (pcm_out_data !== held_word) begin
          report_error($sformatf("output word changed to %04h between strobes", pcm_out_data));
          held_word = pcm_out_data;
        end
        if (output_head != output_tail && audio_edge >= output_last[output_head % DEPTH]) begin
          if (output_fate[output_head % DEPTH] == MAYBE)
            lost++;
          else
            report_error($sformatf("no output strobe %0d audio edges after the reference edge", WINDOW_LAST));
          output_head++;
        end
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A core reset cuts the passes and drops strobes still crossing. Outputs
  // already on their way to the audio side may show at the first four audio
  // edges after the assertion, or be lost.
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_edge = audio_edge;
    lost += (input_tail - input_head) + (core_tail - core_head);
    input_head = input_tail;
    core_head  = core_tail;
    for (int i = output_head; i < output_tail; i++) begin
      output_fate[i % DEPTH] = MAYBE;
      if (output_last[i % DEPTH] > audio_edge + CUT_LAST)
        output_last[i % DEPTH] = audio_edge + CUT_LAST;
    end
  endtask

  // An audio reset takes every output on its way to the audio side and the
  // output of every pass, running or still to start, even one that ends
  // after a short reset. A strobe still crossing may or may not reach the
  // core, except one whose sample_valid is already high.
  task automatic assert_audio_reset();
    audio_rst_n = 1'b0;
    held_word   = '0;
    lost += output_tail - output_head;
    output_head = output_tail;
    for (int i = core_head; i < core_tail; i++)
      core_fate[i % DEPTH] = LOST;
    for (int i = input_head; i < input_tail; i++) begin
      input_optional[i % DEPTH] = !(i == input_head && sample_valid);
      input_fate[i % DEPTH]     = LOST;
    end
  endtask

  task automatic release_core_reset();
    if (pcm_out_valid !== 1'b1 && pcm_out_data !== held_word)
      report_error("output word not held during a core reset");
    core_rst_n = 1'b1;
    release_edge = audio_edge;
  endtask

  task automatic release_audio_reset();
    if (pcm_out_valid !== 1'b0 || pcm_out_data !== 16'h0000)
      report_error("output port not idle during an audio reset");
    audio_rst_n = 1'b1;
    release_edge = audio_edge;
  endtask

  task automatic core_reset(input realtime length);
    #3ns;
    assert_core_reset();
    #(length);
    release_core_reset();
  endtask

  task automatic audio_reset(input realtime length);
    #3ns;
    assert_audio_reset();
    #1ns;
    if (pcm_out_valid !== 1'b0 || pcm_out_data !== 16'h0000)
      report_error("output port not idle at once in an audio reset");
    #(length);
    release_audio_reset();
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  int word_state = 19;

  function automatic logic [15:0] next_word();
    word_state = (word_state * 1103515245 + 12345) & 32'h7FFFFFFF;
    return 16'(word_state >> 8);
  endfunction

  task automatic traffic(input int count, input int spacing);
    for (int n = 0; n < count; n++) begin
      if (n != 0)
        repeat (spacing - 2) @(negedge audio_clk);
      send_one(next_word());
    end
  endtask

  task automatic settle();
    repeat (10) @(negedge audio_clk);
    while (input_head != input_tail && input_optional[input_head % DEPTH]) begin
      lost++;
      input_head++;
    end
    if (input_head != input_tail || core_head != core_tail || output_head != output_tail)
      report_error("samples left in flight");
  endtask

  // After the release of either reset, of any length, strobes at the first
  // eight audio edges are dropped and the ninth is taken. Its output shows
  // up to six audio cycles later, and the next strobe must wait for it.
  task automatic release_window();
    for (int n = 1; n <= 8; n++)
      send_at(release_edge + n, next_word(), DROP);
    send_at(release_edge + 9, next_word(), TAKE);
    idle();
    repeat (6) @(negedge audio_clk);
  endtask

  // One dropped strobe at the given edge, then the ninth edge's strobe.
  // Position 9 sends only the latter.
  task automatic single_window(input int position);
    if (position <= 8) begin
      send_at(release_edge + position, next_word(), DROP);
      idle();
    end
    send_at(release_edge + 9, next_word(), TAKE);
    idle();
    repeat (6) @(negedge audio_clk);
  endtask

  initial begin
    #1ns;
    core_rst_n  = 1'b0;
    audio_rst_n = 1'b0;
    #(3 * AUDIO_PERIOD);
    core_rst_n  = 1'b1;
    audio_rst_n = 1'b1;
    repeat (8) @(negedge audio_clk);
    checking = 1'b1;

    // samples at the nominal rate
    traffic(40, 64);
    settle();

    // Samples every eighth audio cycle, so every phase of the two clocks is
    // met within a short run. Closer strobes would overwrite the output
    // holding register before the audio side takes it.
    traffic(120, 8);
    settle();

    // a core reset alone after an odd and after an even count, first while
    // a sample crosses and then while the ports are quiet, short and long
    for (int parity = 0; parity < 2; parity++) begin
      traffic(3 + parity, 8);
      repeat (2) @(negedge audio_clk);
      #(parity * 37ns);
      core_reset(1.5 * AUDIO_PERIOD);
      single_window(1 + parity);
      traffic(5, 8);
      settle();
      core_reset(4 * CORE_PERIOD);
      single_window(3 + parity);
      traffic(3, 8);
      settle();
      traffic(3 + parity, 8);
      repeat (2) @(negedge audio_clk);
      #(parity * 37ns);
      core_reset(2.5 * AUDIO_PERIOD);
      release_window();
      traffic(3, 8);
      settle();
    end

    // Short core resets with the window strobe at every position, each pair
    // twice at other points of the audio cycle
    for (int n = 0; n < 72; n++) begin
      repeat (2) @(negedge audio_clk);
      #(AUDIO_PERIOD * ((n * 37) % 64) / 64.0);
      case ((n / 9) % 4)
        0:       core_reset(4 * CORE_PERIOD);
        1:       core_reset(0.6 * AUDIO_PERIOD);
        2:       core_reset(1.3 * AUDIO_PERIOD);
        default: core_reset(1.95 * AUDIO_PERIOD);
      endcase
      single_window(1 + n % 9);
      settle();
    end

    // short core resets with a strobe at every edge of the window
    for (int n = 0; n < 8; n++) begin
      repeat (2) @(negedge audio_clk);
      #(AUDIO_PERIOD * ((n * 5) % 8) / 8.0);
      case (n % 4)
        0:       core_reset(4 * CORE_PERIOD);
        1:       core_reset(0.6 * AUDIO_PERIOD);
        2:       core_reset(1.3 * AUDIO_PERIOD);
        default: core_reset(1.95 * AUDIO_PERIOD);
      endcase
      release_window();
      settle();
    end

    // core resets just over two audio cycles, at eight points of the cycle
    for (int n = 0; n < 8; n++) begin
      repeat (2) @(negedge audio_clk);
      #(AUDIO_PERIOD * n / 8.0);
      core_reset(2.05 * AUDIO_PERIOD);
      release_window();
      settle();
    end

    // core resets while pcm_out_valid is high, before and after the
    // falling audio edge, after an odd and an even count
    for (int n = 0; n < 4; n++) begin
      traffic(3 + n, 8);
      @(posedge pcm_out_valid);
      #(AUDIO_PERIOD * (0.13 + 0.21 * n));
      assert_core_reset();
      #(AUDIO_PERIOD * (1.3 + 0.4 * n));
      release_core_reset();
      single_window(1 + 2 * n);
      traffic(4, 8);
      settle();
    end

    // Core resets from 0.6 to 5.1 audio cycles after a strobe, short and
    // long. Its output may show only up to the fourth audio edge after the
    // assertion, and the pass is cut by the earliest ones.
    for (int n = 0; n < 16; n++) begin
      traffic(2 + n % 2, 8);
      repeat (4) @(negedge audio_clk);
      send_one(next_word());
      #(AUDIO_PERIOD * (0.1 + 0.3 * n) - 3ns);
      core_reset(n % 4 < 2 ? 4 * CORE_PERIOD : 2.5 * AUDIO_PERIOD);
      single_window(9 - n % 9);
      traffic(2, 8);
      settle();
    end

    // an audio reset alone after an odd and after an even count, with the
    // core in mid-pass
    for (int parity = 0; parity < 2; parity++) begin
      traffic(5 + parity, 8);
      #(parity * 150ns);
      audio_reset(2.5 * AUDIO_PERIOD);
      release_window();
      traffic(5, 8);
      settle();
    end

    // audio resets inside the core cycle in which sample_valid is high, at
    // several points of that cycle and after odd and even counts
    for (int n = 0; n < 6; n++) begin
      traffic(2 + n % 2, 8);
      repeat (4) @(negedge audio_clk);
      send(next_word(), TAKE);
      fork
        idle();
      join_none
      @(posedge sample_valid);
      #(CORE_PERIOD * (0.15 + 0.14 * n));
      assert_audio_reset();
      #(AUDIO_PERIOD * (1.1 + 0.3 * n));
      release_audio_reset();
      release_window();
      traffic(3, 8);
      settle();
    end

    // audio resets at every point of the crossing after a strobe, and with
    // the ports quiet, where the toggle holds its value
    for (int n = 0; n < 16; n++) begin
      traffic(1 + n % 2, 8);
      repeat (4) @(negedge audio_clk);
      send(next_word(), TAKE);
      fork
        idle();
      join_none
      #(CORE_PERIOD * (0.3 + 0.55 * n));
      assert_audio_reset();
      #(AUDIO_PERIOD * 1.7);
      release_audio_reset();
      repeat (8) @(negedge audio_clk);
      traffic(2, 8);
      repeat (20) @(negedge audio_clk);
      #(CORE_PERIOD * (0.37 * n));
      assert_audio_reset();
      #(AUDIO_PERIOD * 2.2);
      release_audio_reset();
      repeat (8) @(negedge audio_clk);
      traffic(2, 8);
      settle();
    end

    // short audio resets, each followed by the window
    for (int n = 0; n < 8; n++) begin
      repeat (2) @(negedge audio_clk);
      #(AUDIO_PERIOD * ((n * 3) % 8) / 8.0);
      case (n % 4)
        0:       audio_reset(40ns);
        1:       audio_reset(0.6 * AUDIO_PERIOD);
        2:       audio_reset(1.3 * AUDIO_PERIOD);
        default: audio_reset(1.95 * AUDIO_PERIOD);
      endcase
      release_window();
      settle();
    end

    // A short audio reset that ends while the core's pass runs, so the pass
    // strobes its result after the core side of the crossing is released
    // and before the audio side has settled. Its output must be lost.
    for (int parity = 0; parity < 2; parity++) begin
      traffic(5 + parity, 8);
      audio_reset(40ns);
      repeat (8) @(negedge audio_clk);
      traffic(5, 8);
      settle();
    end

    // both resets together
    traffic(7, 8);
    #3ns;
    assert_core_reset();
    audio_reset(AUDIO_PERIOD);
    core_rst_n = 1'b1;
    release_edge = audio_edge;
    release_window();
    traffic(9, 8);
    settle();

    $display("pcm_port: %0d sent, %0d received, %0d delivered, %0d lost to resets, %0d dropped in release windows",
             sent, received, delivered, lost, dropped);
    if (delivered == 0)
      report_error("no sample delivered");
    if (errors != 0)
      $fatal(1, "pcm_port: FAIL, %0d errors", errors);
    $display("pcm_port: PASS");
    $finish;
  end

endmodule

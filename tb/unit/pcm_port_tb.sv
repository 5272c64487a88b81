// ============================================================================
// pcm_port_tb.sv : unit testbench of the sample port and crossings
// ============================================================================
module pcm_port_tb;

  localparam realtime CORE_PERIOD  = 8.68ns;
  localparam realtime AUDIO_PERIOD = 488.28ns;
  localparam int      LATENCY      = 36;
  localparam int      DEPTH        = 16;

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

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20)
      $display("pcm_port: ERROR at %0t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Input side: strobes and their reference edges
  // ==========================================================================
  int          audio_edge = 0;
  logic [15:0] input_word [DEPTH];
  realtime     input_time [DEPTH];
  int          input_edge [DEPTH];
  int          input_head = 0;
  int          input_tail = 0;

  always @(posedge audio_clk) begin
    audio_edge <= audio_edge + 1;
  end

  // A strobe is set at a falling edge, so the next rising edge samples it.
  // A strobe that the unit must drop is not queued.
  task automatic send(input logic [15:0] word, input bit expect_drop);
    @(negedge audio_clk);
    pcm_in_valid = 1'b1;
    pcm_in_data  = word;
    @(posedge audio_clk);
    if (!expect_drop) begin
      input_word[input_tail % DEPTH] = word;
      input_time[input_tail % DEPTH] = $realtime;
      input_edge[input_tail % DEPTH] = audio_edge;
      input_tail++;
      sent++;
    end
    @(negedge audio_clk);
    pcm_in_valid = 1'b0;
    pcm_in_data  = ~word;
  endtask

  // ==========================================================================
  // Core side: a stand-in for the sample path
  // ==========================================================================
  // Each accepted sample comes back LATENCY cycles after cycle 0 as its
  // inverse, so a word that crosses the wrong way shows.
  logic [15:0] core_word [DEPTH];
  int          core_cycle [DEPTH];
  int          core_edge [DEPTH];
  int          core_head = 0;
  int          core_tail = 0;
  int          core_keep = 0;
  int          cycle = 0;

  logic [15:0] output_word [DEPTH];
  int          output_edge [DEPTH];
  int          output_head = 0;
  int          output_tail = 0;

  always @(posedge core_clk) begin
    realtime delay;

    cycle <= cycle + 1;
    result_valid <= 1'b0;

    if (sample_valid) begin
      if (input_head == input_tail) begin
        report_error("sample without a strobe");
      end else begin
        delay = $realtime - input_time[input_head % DEPTH];
        if (delay <= 2 * CORE_PERIOD || delay > 4 * CORE_PERIOD)
          report_error($sformatf("cycle 0 %0.2f ns after the reference edge", delay / 1ns));
        if (sample_data !== input_word[input_head % DEPTH])
          report_error($sformatf("sample %04h, expected %04h", sample_data, input_word[input_head % DEPTH]));
        core_word[core_tail % DEPTH]  = ~sample_data;
        core_cycle[core_tail % DEPTH] = cycle + LATENCY;
        core_edge[core_tail % DEPTH]  = input_edge[input_head % DEPTH];
        core_tail++;
        input_head++;
        received++;
      end
    end

    if (core_head != core_tail && core_cycle[core_head % DEPTH] == cycle + 1) begin
      result_valid <= 1'b1;
      result_data  <= core_word[core_head % DEPTH];
      if (core_head >= core_keep) begin
        output_word[output_tail % DEPTH] = core_word[core_head % DEPTH];
        output_edge[output_tail % DEPTH] = core_edge[core_head % DEPTH];
        output_tail++;
      end
      core_head++;
    end
  end

  // ==========================================================================
  // Output side
  // ==========================================================================
  // The strobe must be high in the cycle after the third audio edge that
  // follows the reference edge, or after the fourth when the synchronizer
  // resolves late. Between strobes the word holds.
  logic [15:0] held_word = '0;

  always @(negedge audio_clk) begin
    int edges;

    if (pcm_out_valid) begin
      if (output_head == output_tail) begin
        report_error("output strobe without a sample");
      end else begin
        edges = audio_edge - output_edge[output_head % DEPTH];
        if (edges < 3 || edges > 4)
          report_error($sformatf("output strobe %0d audio edges after the reference edge", edges));
        if (pcm_out_data !== output_word[output_head % DEPTH])
          report_error($sformatf("output %04h, expected %04h", pcm_out_data, output_word[output_head % DEPTH]));
        output_head++;
        delivered++;
      end
      held_word = pcm_out_data;
    end else if (pcm_out_data !== held_word) begin
      report_error($sformatf("output word changed to %04h between strobes", pcm_out_data));
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Every sample in flight when a reset is asserted is lost. A core reset
  // also ends the passes in the core, while after an audio reset they end
  // and strobe their results into the cleared crossing.
  task automatic flush(input bit core_too);
    lost += (input_tail - input_head) + (core_tail - core_head) + (output_tail - output_head);
    input_head  = input_tail;
    output_head = output_tail;
    core_keep   = core_tail;
    if (core_too)
      core_head = core_tail;
  endtask

  // Resets are asserted off the clock edges, so that no check at an edge
  // races the asynchronous clear.
  task automatic core_reset(input realtime length);
    #3ns;
    core_rst_n = 1'b0;
    flush(1'b1);
    #(length);
    if (pcm_out_valid !== 1'b0)
      report_error("output strobe during a core reset");
    if (pcm_out_data !== held_word)
      report_error("output word not held during a core reset");
    core_rst_n = 1'b1;
  endtask

  task automatic audio_reset(input realtime length);
    #3ns;
    audio_rst_n = 1'b0;
    held_word   = '0;
    flush(1'b0);
    #1ns;
    if (pcm_out_valid !== 1'b0 || pcm_out_data !== 16'h0000)
      report_error("output port not idle during an audio reset");
    #(length);
    audio_rst_n = 1'b1;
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
      send(next_word(), 1'b0);
    end
  endtask

  task automatic settle();
    repeat (8) @(negedge audio_clk);
    if (input_head != input_tail || core_head != core_tail || output_head != output_tail)
      report_error("samples left in flight");
  endtask

  initial begin
    #1ns;
    core_rst_n  = 1'b0;
    audio_rst_n = 1'b0;
    #(3 * AUDIO_PERIOD);
    core_rst_n  = 1'b1;
    audio_rst_n = 1'b1;
    repeat (4) @(negedge audio_clk);

    // samples at the nominal rate
    traffic(40, 64);
    settle();

    // samples every fourth audio cycle, so every phase of the two clocks
    // is met within a short run
    traffic(120, 4);
    settle();

    // a core reset alone after an odd and after an even count, first while
    // a sample crosses and then while the ports are quiet
    for (int parity = 0; parity < 2; parity++) begin
      traffic(3 + parity, 8);
      repeat (2) @(negedge audio_clk);
      #(parity * 37ns);
      core_reset(1.5 * AUDIO_PERIOD);
      send(next_word(), 1'b1);
      repeat (6) @(negedge audio_clk);
      traffic(5, 8);
      settle();
      core_reset(4 * CORE_PERIOD);
      repeat (3) @(negedge audio_clk);
      traffic(3, 8);
      settle();
    end

    // an audio reset alone after an odd and after an even count, with the
    // core in mid-pass
    for (int parity = 0; parity < 2; parity++) begin
      traffic(5 + parity, 8);
      #(parity * 150ns);
      audio_reset(2.5 * AUDIO_PERIOD);
      send(next_word(), 1'b1);
      repeat (6) @(negedge audio_clk);
      traffic(5, 8);
      settle();
    end

    // a short audio reset that ends while the core's pass runs, so the pass
    // strobes its result after the core side of the crossing is released
    // and before the audio side has settled
    for (int parity = 0; parity < 2; parity++) begin
      traffic(5 + parity, 8);
      audio_reset(40ns);
      repeat (6) @(negedge audio_clk);
      traffic(5, 8);
      settle();
    end

    // both resets together
    traffic(7, 8);
    #3ns;
    core_rst_n = 1'b0;
    audio_reset(AUDIO_PERIOD);
    core_rst_n = 1'b1;
    send(next_word(), 1'b1);
    repeat (6) @(negedge audio_clk);
    traffic(9, 8);
    settle();

    $display("pcm_port: %0d sent, %0d received, %0d delivered, %0d lost to resets",
             sent, received, delivered, lost);
    if (delivered == 0)
      report_error("no sample delivered");
    if (errors != 0)
      $fatal(1, "pcm_port: FAIL, %0d errors", errors);
    $display("pcm_port: PASS");
    $finish;
  end

endmodule

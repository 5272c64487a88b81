// ============================================================================
// pcm_port.sv : audio sample registers and the two sample crossings
// ============================================================================
module pcm_port (
  input  logic        audio_clk,
  input  logic        audio_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        test_enable,

  // audio side
  input  logic        pcm_in_valid,
  input  logic [15:0] pcm_in_data,
  output logic        pcm_out_valid,
  output logic [15:0] pcm_out_data,

  // core side
  output logic        sample_valid,
  output logic [15:0] sample_data,
  input  logic        result_valid,
  input  logic [15:0] result_data
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset clears only the flops of its own domain. The audio domain
  // sees a core reset through a bridge: a reset synchronizer that holds even
  // a short pulse for two cycles, then a two-flop synchronizer, so that the
  // result can serve as a synchronous clear.
  logic audio_reset_n;
  logic core_bridge_n;
  logic core_live;

  reset_sync audio_reset_sync (
    .clk       (audio_clk),
    .rst_in_n  (audio_rst_n),
    .test_mode (test_mode),
    .rst_out_n (audio_reset_n)
  );

  reset_sync core_bridge (
    .clk       (audio_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_bridge_n)
  );

  sync_2ff core_live_sync (
    .clk      (audio_clk),
    .rst_n    (audio_reset_n),
    .data_in  (core_bridge_n),
    .data_out (core_live)
  );

  // ==========================================================================
  // Output crossing
  // ==========================================================================
  logic       output_toggle;
  logic       output_toggle_synced;
  logic [1:0] output_delay;
  logic       output_seen;
  logic [3:0] output_settle;
  logic       output_load;
  logic       output_clk;
  logic       audio_ready;

  // core side
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      output_toggle <= 1'b0;
    else
      output_toggle <= output_toggle ^ result_valid;
  end

  // audio side
  sync_2ff output_sync (
    .clk      (audio_clk),
    .rst_n    (audio_reset_n),
    .data_in  (output_toggle),
    .data_out (output_toggle_synced)
  );

  // The two delay flops keep the toggle behind the bridge, so the change
  // that a core reset causes arrives while core_live is already low. The
  // receiver then follows the toggle for four cycles after core_live rises
  // without flagging a change.
  always_ff @(posedge audio_clk or negedge audio_reset_n) begin
    if (!audio_reset_n) begin
      output_delay  <= '0;
      output_seen   <= 1'b0;
      output_settle <= '0;
    end else begin
      output_delay  <= {output_delay[0], output_toggle_synced};
      output_seen   <= output_delay[1];
      output_settle <= core_live ? {output_settle[2:0], 1'b1} : 4'd0;
    end
  end

  assign output_load = output_settle[3] & (output_delay[1] ^ output_seen);
  assign audio_ready = output_settle[3];

  always_ff @(posedge audio_clk or negedge audio_reset_n) begin
    if (!audio_reset_n)
      pcm_out_valid <= 1'b0;
    else
      pcm_out_valid <= output_load;
  end

  // The data register keeps its value through a core reset.
  clock_gate output_gate (
    .clk         (audio_clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge audio_reset_n) begin
    if (!audio_reset_n)
      pcm_out_data <= '0;
    else
      pcm_out_data <= result_data;
  end

  // ==========================================================================
  // Input crossing
  // ==========================================================================
  logic       input_enable;
  logic       input_clk;
  logic       input_toggle;
  logic       input_toggle_synced;
  logic [1:0] input_delay;
  logic       input_seen;
  logic       audio_ready_synced;
  logic [2:0] core_settle;
  logic       audio_noticed;
  logic       input_ready;

  // audio side
  // Strobes are taken only while the output crossing can deliver their
  // results, so an accepted sample never loses its output.
  assign input_enable = pcm_in_valid & audio_ready;

  clock_gate input_gate (
    .clk         (audio_clk),
    .enable      (input_enable),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_data <= pcm_in_data;
  end

  always_ff @(posedge audio_clk or negedge audio_reset_n) begin
    if (!audio_reset_n)
      input_toggle <= 1'b0;
    else
      input_toggle <= input_toggle ^ input_enable;
  end

  // core side
  sync_2ff input_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (input_toggle),
    .data_out (input_toggle_synced)
  );

  sync_2ff audio_ready_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .data_in  (audio_ready),
    .data_out (audio_ready_synced)
  );

  // After its own reset the core waits until it has seen audio_ready low,
  // because after a short reset the audio side may not have noticed it yet
  // and would lose the output of a sample taken now. The settle count lets
  // audio_ready_synced refill before it is believed.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      input_delay   <= '0;
      input_seen    <= 1'b0;
      core_settle   <= '0;
      audio_noticed <= 1'b0;
    end else begin
      input_delay   <= {input_delay[0], input_toggle_synced};
      input_seen    <= input_delay[1];
      core_settle   <= {core_settle[1:0], 1'b1};
      if (core_settle[2] && !audio_ready_synced)
        audio_noticed <= 1'b1;
    end
  end

  // An audio reset clears audio_ready at once, and the two delay flops keep
  // the toggle change that it causes behind audio_ready_synced.
  assign input_ready  = audio_ready_synced & audio_noticed;
  assign sample_valid = input_ready & (input_delay[1] ^ input_seen);

endmodule

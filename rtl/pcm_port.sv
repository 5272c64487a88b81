// ============================================================================
// pcm_port.sv : audio sample registers and the two sample crossings
// ============================================================================
module pcm_port (
  input  logic        audio_clk,
  input  logic        audio_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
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
  // Either reset clears both ends of both crossings, so that a reset of
  // one domain alone cannot leave the two ends of a toggle out of step.
  logic crossing_rst_n;
  logic audio_reset_n;
  logic audio_crossing_reset_n;
  logic core_crossing_reset_n;

  assign crossing_rst_n = core_rst_n & audio_rst_n;

  reset_sync audio_reset_sync (
    .clk       (audio_clk),
    .rst_in_n  (audio_rst_n),
    .test_mode (test_mode),
    .rst_out_n (audio_reset_n)
  );

  reset_sync audio_crossing_reset_sync (
    .clk       (audio_clk),
    .rst_in_n  (crossing_rst_n),
    .test_mode (test_mode),
    .rst_out_n (audio_crossing_reset_n)
  );

  reset_sync core_crossing_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (crossing_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_crossing_reset_n)
  );

  // ==========================================================================
  // Input crossing
  // ==========================================================================
  logic       input_clk;
  logic       input_toggle;
  logic       input_toggle_synced;
  logic       input_seen;
  logic [2:0] input_settle;

  // audio side
  clock_gate input_gate (
    .clk         (audio_clk),
    .enable      (pcm_in_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_data <= pcm_in_data;
  end

  always_ff @(posedge audio_clk or negedge audio_crossing_reset_n) begin
    if (!audio_crossing_reset_n)
      input_toggle <= 1'b0;
    else
      input_toggle <= input_toggle ^ pcm_in_valid;
  end

  // core side
  sync_2ff input_sync (
    .clk      (core_clk),
    .rst_n    (core_crossing_reset_n),
    .data_in  (input_toggle),
    .data_out (input_toggle_synced)
  );

  // After a reset the receiver follows the toggle for three cycles without
  // flagging a change, until both synchronizer flops and the seen flop hold
  // the toggle's value. The sender can change the toggle in that time when
  // only the other domain was reset.
  always_ff @(posedge core_clk or negedge core_crossing_reset_n) begin
    if (!core_crossing_reset_n) begin
      input_seen   <= 1'b0;
      input_settle <= '0;
    end else begin
      input_seen   <= input_toggle_synced;
      input_settle <= {input_settle[1:0], 1'b1};
    end
  end

  assign sample_valid = input_settle[2] & (input_toggle_synced ^ input_seen);

  // ==========================================================================
  // Output crossing
  // ==========================================================================
  logic       output_toggle;
  logic       output_toggle_synced;
  logic       output_seen;
  logic [2:0] output_settle;
  logic       output_load;
  logic       output_clk;

  // core side
  always_ff @(posedge core_clk or negedge core_crossing_reset_n) begin
    if (!core_crossing_reset_n)
      output_toggle <= 1'b0;
    else
      output_toggle <= output_toggle ^ result_valid;
  end

  // audio side
  sync_2ff output_sync (
    .clk      (audio_clk),
    .rst_n    (audio_crossing_reset_n),
    .data_in  (output_toggle),
    .data_out (output_toggle_synced)
  );

  always_ff @(posedge audio_clk or negedge audio_crossing_reset_n) begin
    if (!audio_crossing_reset_n) begin
      output_seen   <= 1'b0;
      output_settle <= '0;
    end else begin
      output_seen   <= output_toggle_synced;
      output_settle <= {output_settle[1:0], 1'b1};
    end
  end

  assign output_load = output_settle[2] & (output_toggle_synced ^ output_seen);

  always_ff @(posedge audio_clk or negedge audio_crossing_reset_n) begin
    if (!audio_crossing_reset_n)
      pcm_out_valid <= 1'b0;
    else
      pcm_out_valid <= output_load;
  end

  // The data register keeps its value through a core reset and clears only
  // with the audio reset.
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

endmodule

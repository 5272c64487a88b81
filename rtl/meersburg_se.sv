// ============================================================================
// meersburg_se.sv : warped-filterbank noise suppressor, top level
// ============================================================================
module meersburg_se #(
  parameter int LANES = 16
) (
  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // configuration requests
  input  logic        cfg_req_valid,
  output logic        cfg_req_ready,
  input  logic        cfg_req_first,
  input  logic [31:0] cfg_req_data,

  // configuration responses
  output logic        cfg_rsp_valid,
  input  logic        cfg_rsp_ready,
  output logic        cfg_rsp_first,
  output logic [31:0] cfg_rsp_data,

  // audio clock and reset
  input  logic        audio_clk,
  input  logic        audio_rst_n,

  // samples
  input  logic        pcm_in_valid,
  input  logic [15:0] pcm_in_data,
  output logic        pcm_out_valid,
  output logic [15:0] pcm_out_data,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WEIGHT_MACROS = 6;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic audio_clock;
  logic core_reset_n;
  logic open_clk;

  // The ports, the reset synchronizer and the test clock stay on an
  // always-open gate, so that they sit as deep below the clock taps as the
  // registers behind the units' own gates.
  clock_gate open_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  clock_mux audio_clock_mux (
    .functional_clk (audio_clk),
    .test_clk       (open_clk),
    .test_mode      (test_mode),
    .clk_out        (audio_clock)
  );

  reset_sync core_reset_sync (
    .clk       (open_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // sample path
  logic        sample_valid;
  logic [15:0] sample_data;
  logic        result_valid;
  logic [15:0] result_data;
  logic        section_valid;
  logic [5:0]  section_index;
  logic [23:0] section_value;
  logic        pass_start;
  logic        pass_done;
  logic        pass_busy;
  logic        hop_end;
  logic        sample_dropped;
  logic [5:0]  tap_read_index;
  logic [23:0] tap_read_value;

  // parameters as written
  logic        engine_enable;
  logic [7:0]  warp_coef;
  logic [2:0]  norm_shift;
  logic [7:0]  limit_knee;
  logic [7:0]  limit_slope;
  logic [7:0]  limit_floor;
  logic [1:0]  release_shift;

  // parameters sampled at the hop start
  logic [2:0]  hop_norm_shift;
  logic [7:0]  hop_limit_knee;
  logic [7:0]  hop_limit_slope;
  logic [7:0]  hop_limit_floor;
  logic [1:0]  hop_release_shift;
  logic [2:0]  hop_slot;

  // hop sequence
  logic        analysis_start;
  logic        analysis_done;
  logic        coef_start;
  logic        coef_done;
  logic        target_send;
  logic        target_valid;
  logic [5:0]  target_index;
  logic [19:0] target_value;
  logic        tap_load_done;
  logic        engine_busy;

  // band analysis access to the state SRAM
  logic        band_request;
  logic        band_write;
  logic [7:0]  band_address;
  logic [31:0] band_write_data;
  logic [31:0] band_read_data;

  // log-gains from the dense layer
  logic        gain_valid;
  logic [4:0]  gain_index;
  logic [15:0] gain_value;

  // weight stream and lanes
  logic                   stream_valid;
  logic [10:0]            stream_address;
  logic [LANES*8-1:0]     lane_weights;
  logic [7:0]             lane_activation;
  logic                   lane_load_bias;
  logic                   lane_accumulate;
  logic                   lane_unload;
  logic                   lane_shift;
  logic [23:0]            lane_result [LANES+1];

  // deadline measurements
  logic        latency_valid;
  logic [7:0]  latency_cycles;
  logic        pass_cycles_valid;
  logic [15:0] pass_cycles;
  logic        ramp_cycles_valid;
  logic [15:0] ramp_cycles;

  // configuration access to the memories
  logic        weight_load_valid;
  logic [12:0] weight_load_address;
  logic [31:0] weight_load_data;
  logic        weight_read_request;
  logic [12:0] weight_read_address;
  logic        weight_read_ack;
  logic [31:0] weight_read_data;
  logic        state_read_request;
  logic [7:0]  state_read_address;
  logic        state_read_ack;
  logic [31:0] state_read_data;
  logic        history_read_request;
  logic [7:0]  history_read_address;
  logic        history_read_ack;
  logic [15:0] history_read_data;
  logic        state_clear_done;
  logic        history_clear_done;

  // macro pins
  logic        weight_clk          [WEIGHT_MACROS];
  logic        weight_enable       [WEIGHT_MACROS];
  logic        weight_write        [WEIGHT_MACROS];
  logic [8:0]  weight_address      [WEIGHT_MACROS];
  logic [63:0] weight_write_data   [WEIGHT_MACROS];
  logic [63:0] weight_write_mask   [WEIGHT_MACROS];
  logic [63:0] weight_read_data_m  [WEIGHT_MACROS];
  logic        state_clk;
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [31:0] state_write_data;
  logic [31:0] state_write_mask;
  logic [31:0] state_read_data_m;
  logic        history_clk;
  logic        history_enable;
  logic        history_write;
  logic [7:0]  history_address;
  logic [15:0] history_write_data;
  logic [15:0] history_write_mask;
  logic [15:0] history_read_data_m;

  // ==========================================================================
  // Sample port
  // ==========================================================================
  pcm_port u_pcm_port (
    .audio_clk      (audio_clock),
    .audio_rst_n    (audio_rst_n),
    .core_clk       (open_clk),
    .core_rst_n     (core_rst_n),
    .core_reset_n   (core_reset_n),
    .test_mode      (test_mode),
    .test_enable    (scan_en),
    .pcm_in_valid   (pcm_in_valid),
    .pcm_in_data    (pcm_in_data),
    .pcm_out_valid  (pcm_out_valid),
    .pcm_out_data   (pcm_out_data),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .result_valid   (result_valid),
    .result_data    (result_data)
  );

  // ==========================================================================
  // Delay line and output filter
  // ==========================================================================
  warp_line u_warp_line (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .warp_coef       (warp_coef),
    .section_valid   (section_valid),
    .section_index   (section_index),
    .section_value   (section_value),
    .pass_start      (pass_start),
    .pass_done       (pass_done),
    .pass_busy       (pass_busy),
    .hop_end         (hop_end),
    .sample_dropped  (sample_dropped),
    .tap_read_index  (tap_read_index),
    .tap_read_value  (tap_read_value)
  );

  warp_fir u_warp_fir (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .section_valid  (section_valid),
    .section_index  (section_index),
    .section_value  (section_value),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .target_valid   (target_valid),
    .target_index   (target_index),
    .target_value   (target_value),
    .tap_load_done  (tap_load_done)
  );

  // ==========================================================================
  // Band analysis
  // ==========================================================================
  band_analysis u_band_analysis (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .start            (analysis_start),
    .norm_shift       (hop_norm_shift),
    .done             (analysis_done),
    .tap_read_index   (tap_read_index),
    .tap_read_value   (tap_read_value),
    .state_request    (band_request),
    .state_write      (band_write),
    .state_address    (band_address),
    .state_write_data (band_write_data),
    .state_read_data  (band_read_data)
  );

  // ==========================================================================
  // Network engine, lanes and weight path
  // ==========================================================================
  nn_engine #(
    .LANES (LANES)
  ) u_nn_engine (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .pass_start           (pass_start),
    .pass_done            (pass_done),
    .pass_busy            (pass_busy),
    .hop_end              (hop_end),
    .result_valid         (result_valid),
    .engine_enable        (engine_enable),
    .norm_shift           (norm_shift),
    .limit_knee           (limit_knee),
    .limit_slope          (limit_slope),
    .limit_floor          (limit_floor),
    .release_shift        (release_shift),
    .hop_norm_shift       (hop_norm_shift),
    .hop_limit_knee       (hop_limit_knee),
    .hop_limit_slope      (hop_limit_slope),
    .hop_limit_floor      (hop_limit_floor),
    .hop_release_shift    (hop_release_shift),
    .hop_slot             (hop_slot),
    .analysis_start       (analysis_start),
    .analysis_done        (analysis_done),
    .coef_start           (coef_start),
    .coef_done            (coef_done),
    .target_send          (target_send),
    .tap_load_done        (tap_load_done),
    .engine_busy          (engine_busy),
    .band_request         (band_request),
    .band_write           (band_write),
    .band_address         (band_address),
    .band_write_data      (band_write_data),
    .band_read_data       (band_read_data),
    .stream_valid         (stream_valid),
    .stream_address       (stream_address),
    .lane_activation      (lane_activation),
    .lane_load_bias       (lane_load_bias),
    .lane_accumulate      (lane_accumulate),
    .lane_unload          (lane_unload),
    .lane_shift           (lane_shift),
    .lane_result          (lane_result[0]),
    .gain_valid           (gain_valid),
    .gain_index           (gain_index),
    .gain_value           (gain_value),
    .latency_valid        (latency_valid),
    .latency_cycles       (latency_cycles),
    .pass_cycles_valid    (pass_cycles_valid),
    .pass_cycles          (pass_cycles),
    .ramp_cycles_valid    (ramp_cycles_valid),
    .ramp_cycles          (ramp_cycles),
    .state_read_request   (state_read_request),
    .state_read_address   (state_read_address),
    .state_read_ack       (state_read_ack),
    .state_read_data      (state_read_data),
    .state_clear_done     (state_clear_done),
    .state_clk            (state_clk),
    .state_enable         (state_enable),
    .state_write          (state_write),
    .state_address        (state_address),
    .state_write_data     (state_write_data),
    .state_write_mask     (state_write_mask),
    .state_read_data_m    (state_read_data_m)
  );

  assign lane_result[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_mac_lane (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .test_enable  (scan_en),
      .weight       (lane_weights[lane*8 +: 8]),
      .activation   (lane_activation),
      .load_bias    (lane_load_bias),
      .accumulate   (lane_accumulate),
      .unload       (lane_unload),
      .shift        (lane_shift),
      .result_in    (lane_result[lane+1]),
      .result_out   (lane_result[lane])
    );
  end

  weight_path #(
    .LANES (LANES)
  ) u_weight_path (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .stream_valid        (stream_valid),
    .stream_address      (stream_address),
    .lane_weights        (lane_weights),
    .load_valid          (weight_load_valid),
    .load_address        (weight_load_address),
    .load_data           (weight_load_data),
    .read_request        (weight_read_request),
    .read_address        (weight_read_address),
    .read_ack            (weight_read_ack),
    .read_data           (weight_read_data),
    .macro_clk           (weight_clk),
    .macro_enable        (weight_enable),
    .macro_write         (weight_write),
    .macro_address       (weight_address),
    .macro_write_data    (weight_write_data),
    .macro_write_mask    (weight_write_mask),
    .macro_read_data     (weight_read_data_m)
  );

  // ==========================================================================
  // Coefficient unit
  // ==========================================================================
  coef_unit u_coef_unit (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .gain_valid            (gain_valid),
    .gain_index            (gain_index),
    .gain_value            (gain_value),
    .engine_busy           (engine_busy),
    .start                 (coef_start),
    .limit_knee            (hop_limit_knee),
    .limit_slope           (hop_limit_slope),
    .limit_floor           (hop_limit_floor),
    .release_shift         (hop_release_shift),
    .hop_slot              (hop_slot),
    .done                  (coef_done),
    .target_send           (target_send),
    .target_valid          (target_valid),
    .target_index          (target_index),
    .target_value          (target_value),
    .history_read_request  (history_read_request),
    .history_read_address  (history_read_address),
    .history_read_ack      (history_read_ack),
    .history_read_data     (history_read_data),
    .history_clear_done    (history_clear_done),
    .history_clk           (history_clk),
    .history_enable        (history_enable),
    .history_write         (history_write),
    .history_address       (history_address),
    .history_write_data    (history_write_data),
    .history_write_mask    (history_write_mask),
    .history_read_data_m   (history_read_data_m)
  );

  // ==========================================================================
  // Configuration port
  // ==========================================================================
  cfg_port u_cfg_port (
    .clk                   (open_clk),
    .rst_n                 (core_reset_n),
    .test_enable           (scan_en),
    .req_valid             (cfg_req_valid),
    .req_ready             (cfg_req_ready),
    .req_first             (cfg_req_first),
    .req_data              (cfg_req_data),
    .rsp_valid             (cfg_rsp_valid),
    .rsp_ready             (cfg_rsp_ready),
    .rsp_first             (cfg_rsp_first),
    .rsp_data              (cfg_rsp_data),
    .engine_enable         (engine_enable),
    .warp_coef             (warp_coef),
    .norm_shift            (norm_shift),
    .limit_knee            (limit_knee),
    .limit_slope           (limit_slope),
    .limit_floor           (limit_floor),
    .release_shift         (release_shift),
    .engine_busy           (engine_busy),
    .sample_dropped        (sample_dropped),
    .latency_valid         (latency_valid),
    .latency_cycles        (latency_cycles),
    .pass_cycles_valid     (pass_cycles_valid),
    .pass_cycles           (pass_cycles),
    .ramp_cycles_valid     (ramp_cycles_valid),
    .ramp_cycles           (ramp_cycles),
    .weight_load_valid     (weight_load_valid),
    .weight_load_address   (weight_load_address),
    .weight_load_data      (weight_load_data),
    .weight_read_request   (weight_read_request),
    .weight_read_address   (weight_read_address),
    .weight_read_ack       (weight_read_ack),
    .weight_read_data      (weight_read_data),
    .state_read_request    (state_read_request),
    .state_read_address    (state_read_address),
    .state_read_ack        (state_read_ack),
    .state_read_data       (state_read_data),
    .history_read_request  (history_read_request),
    .history_read_address  (history_read_address),
    .history_read_ack      (history_read_ack),
    .history_read_data     (history_read_data),
    .clear_done            (state_clear_done & history_clear_done)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  sram_512x64 weight0 (
    .clk (weight_clk[0]), .enable (weight_enable[0]), .write (weight_write[0]),
    .address (weight_address[0]), .write_data (weight_write_data[0]),
    .write_mask (weight_write_mask[0]), .read_data (weight_read_data_m[0])
  );

  sram_512x64 weight1 (
    .clk (weight_clk[1]), .enable (weight_enable[1]), .write (weight_write[1]),
    .address (weight_address[1]), .write_data (weight_write_data[1]),
    .write_mask (weight_write_mask[1]), .read_data (weight_read_data_m[1])
  );

  sram_512x64 weight2 (
    .clk (weight_clk[2]), .enable (weight_enable[2]), .write (weight_write[2]),
    .address (weight_address[2]), .write_data (weight_write_data[2]),
    .write_mask (weight_write_mask[2]), .read_data (weight_read_data_m[2])
  );

  sram_512x64 weight3 (
    .clk (weight_clk[3]), .enable (weight_enable[3]), .write (weight_write[3]),
    .address (weight_address[3]), .write_data (weight_write_data[3]),
    .write_mask (weight_write_mask[3]), .read_data (weight_read_data_m[3])
  );

  sram_512x64 weight4 (
    .clk (weight_clk[4]), .enable (weight_enable[4]), .write (weight_write[4]),
    .address (weight_address[4]), .write_data (weight_write_data[4]),
    .write_mask (weight_write_mask[4]), .read_data (weight_read_data_m[4])
  );

  sram_512x64 weight5 (
    .clk (weight_clk[5]), .enable (weight_enable[5]), .write (weight_write[5]),
    .address (weight_address[5]), .write_data (weight_write_data[5]),
    .write_mask (weight_write_mask[5]), .read_data (weight_read_data_m[5])
  );

  sram_256x32 state (
    .clk (state_clk), .enable (state_enable), .write (state_write),
    .address (state_address), .write_data (state_write_data),
    .write_mask (state_write_mask), .read_data (state_read_data_m)
  );

  sram_256x16 history (
    .clk (history_clk), .enable (history_enable), .write (history_write),
    .address (history_address), .write_data (history_write_data),
    .write_mask (history_write_mask), .read_data (history_read_data_m)
  );

endmodule

// ============================================================================
// nn_engine.sv : hop sequencer, network pass and state SRAM port
// ============================================================================
module nn_engine #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // sample path events
  input  logic        pass_start,
  input  logic        pass_done,
  input  logic        pass_busy,
  input  logic        hop_end,
  input  logic        result_valid,

  // parameters as written
  input  logic        engine_enable,
  input  logic [2:0]  norm_shift,
  input  logic [7:0]  limit_knee,
  input  logic [7:0]  limit_slope,
  input  logic [7:0]  limit_floor,
  input  logic [1:0]  release_shift,

  // parameters of the running hop
  output logic [2:0]  hop_norm_shift,
  output logic [7:0]  hop_limit_knee,
  output logic [7:0]  hop_limit_slope,
  output logic [7:0]  hop_limit_floor,
  output logic [1:0]  hop_release_shift,
  output logic [2:0]  hop_slot,

  // hop sequence
  output logic        analysis_start,
  input  logic        analysis_done,
  output logic        coef_start,
  input  logic        coef_done,
  output logic        target_send,
  input  logic        tap_load_done,
  output logic        engine_busy,

  // band analysis access to the state SRAM
  input  logic        band_request,
  input  logic        band_write,
  input  logic [7:0]  band_address,
  input  logic [31:0] band_write_data,
  output logic [31:0] band_read_data,

  // weight stream and lanes
  output logic        stream_valid,
  output logic [10:0] stream_address,
  output logic [7:0]  lane_activation,
  output logic        lane_load_bias,
  output logic        lane_accumulate,
  output logic        lane_unload,
  output logic        lane_shift,
  input  logic [23:0] lane_result,

  // log-gains
  output logic        gain_valid,
  output logic [4:0]  gain_index,
  output logic [15:0] gain_value,

  // deadline measurements
  output logic        latency_valid,
  output logic [7:0]  latency_cycles,
  output logic        pass_cycles_valid,
  output logic [15:0] pass_cycles,
  output logic        ramp_cycles_valid,
  output logic [15:0] ramp_cycles,

  // configuration readback
  input  logic        state_read_request,
  input  logic [7:0]  state_read_address,
  output logic        state_read_ack,
  output logic [31:0] state_read_data,
  output logic        state_clear_done,

  // state SRAM pins
  output logic        state_clk,
  output logic        state_enable,
  output logic        state_write,
  output logic [7:0]  state_address,
  output logic [31:0] state_write_data,
  output logic [31:0] state_write_mask,
  input  logic [31:0] state_read_data_m
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int GATE_GROUPS      = (128 + LANES - 1) / LANES;
  localparam int CANDIDATE_GROUPS = (64 + LANES - 1) / LANES;
  localparam int OUTPUT_GROUPS    = (32 + LANES - 1) / LANES;

  // Ring positions at which the reset-gate and candidate results meet their
  // h_j. RESET_TAP is the first r row of the last gate group and
  // CANDIDATE_TAP a group boundary of the n rows, so that the results of one
  // group reach their taps in row order (see the drain schedule below).
  localparam int RESET_TAP     = LANES * (GATE_GROUPS - 1) - 64;
  localparam int CANDIDATE_TAP = LANES;

  localparam logic [15:0] PASS_LIMIT    = 16'd3600;
  localparam logic [15:0] RAMP_LIMIT    = 16'd7200;
  localparam logic [7:0]  LATENCY_LIMIT = 8'd44;
  localparam logic [15:0] PAUSE_LIMIT   = 16'd3700;

  typedef enum logic [1:0] {
    KIND_GATE,
    KIND_CANDIDATE,
    KIND_OUTPUT,
    KIND_FLUSH
  } kind_t;

  typedef enum logic [1:0] {
    RESULT_UPDATE,
    RESULT_RESET,
    RESULT_CANDIDATE,
    RESULT_GAIN
  } result_t;

  typedef enum logic [2:0] {
    HOP_IDLE,
    HOP_ANALYSIS,
    HOP_NETWORK,
    HOP_COEF,
    HOP_WAIT_PASS,
    HOP_TAP_LOAD
  } hop_state_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic unit_enable;
  logic unit_clk;
  logic open_clk;

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // The sequencer, the deadline counters and the hop parameters run on an
  // always-open gate, so that they sit as deep below the clock taps as the
  // registers behind the unit gate.
  clock_gate open_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clk   (open_clk)
  );

  // ==========================================================================
  // Hop sequencer
  // ==========================================================================
  hop_state_t hop_state;
  logic       hop_sample;
  logic       network_begin;
  logic       network_done;
  logic       next_pass_seen;
  logic       stream_paused;
  logic       parameter_clk;

  assign hop_sample    = hop_end & pass_done & (hop_state == HOP_IDLE);
  assign network_begin = (hop_state == HOP_ANALYSIS) & analysis_done;

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_state      <= HOP_IDLE;
      engine_busy    <= 1'b0;
      analysis_start <= 1'b0;
      coef_start     <= 1'b0;
      target_send    <= 1'b0;
      hop_slot       <= '0;
    end else begin
      analysis_start <= 1'b0;
      coef_start     <= 1'b0;
      target_send    <= 1'b0;
      case (hop_state)
        HOP_IDLE: begin
          if (hop_sample && engine_enable) begin
            hop_state      <= HOP_ANALYSIS;
            engine_busy    <= 1'b1;
            analysis_start <= 1'b1;
          end
        end
        HOP_ANALYSIS: begin
          if (analysis_done)
            hop_state <= HOP_NETWORK;
        end
        HOP_NETWORK: begin
          if (network_done) begin
            hop_state  <= HOP_COEF;
            coef_start <= 1'b1;
          end
        end
        HOP_COEF: begin
          if (coef_done)
            hop_state <= HOP_WAIT_PASS;
        end
        HOP_WAIT_PASS: begin
          if (next_pass_seen && !pass_busy) begin
            hop_state   <= HOP_TAP_LOAD;
            target_send <= 1'b1;
          end
        end
        HOP_TAP_LOAD: begin
          if (tap_load_done) begin
            hop_state   <= HOP_IDLE;
            engine_busy <= 1'b0;
            hop_slot    <= hop_slot + 3'd1;
          end
        end
        default: begin
          hop_state <= HOP_IDLE;
        end
      endcase
    end
  end

  // The tap load must follow the pass of the sample after the hop's last
  // sample, whichever of that pass and the coefficient unit ends first.
  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n)
      next_pass_seen <= 1'b0;
    else if (hop_state == HOP_IDLE)
      next_pass_seen <= 1'b0;
    else if (pass_done)
      next_pass_seen <= 1'b1;
  end

  // hop parameters
  clock_gate parameter_gate (
    .clk         (open_clk),
    .enable      (hop_sample),
    .test_enable (test_enable),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_norm_shift    <= '0;
      hop_limit_knee    <= '0;
      hop_limit_slope   <= '0;
      hop_limit_floor   <= '0;
      hop_release_shift <= '0;
    end else begin
      hop_norm_shift    <= norm_shift;
      hop_limit_knee    <= limit_knee;
      hop_limit_slope   <= limit_slope;
      hop_limit_floor   <= limit_floor;
      hop_release_shift <= release_shift;
    end
  end

  // ==========================================================================
  // Deadline measurement
  // ==========================================================================
  logic [7:0]  latency_count;
  logic [15:0] hop_count;
  logic        final_state_write;
  logic        pass_figure;
  logic        ramp_figure;
  logic        latency_clk;
  logic        pass_clk;
  logic        ramp_clk;

  // hop_count runs from cycle 0 of every sample while the engine is idle,
  // and keeps running through the hop's work once that sample ends a hop.
  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count <= '0;
      hop_count     <= '0;
    end else begin
      if (pass_start)
        latency_count <= 8'd1;
      else if (latency_count != 8'hFF)
        latency_count <= latency_count + 8'd1;

      if (pass_start && !engine_busy)
        hop_count <= 16'd1;
      else if (hop_count != 16'hFFFF)
        hop_count <= hop_count + 16'd1;
    end
  end

  // A hop whose next sample comes more than 3,700 cycles after its last one
  // (an audio reset or a paused stream) gives no ramp figure, because its tap
  // load has to wait for that sample.
  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n)
      stream_paused <= 1'b0;
    else if (hop_state == HOP_IDLE)
      stream_paused <= 1'b0;
    else if (!next_pass_seen && !pass_busy && hop_count > PAUSE_LIMIT)
      stream_paused <= 1'b1;
  end

  assign pass_figure = final_state_write;
  assign ramp_figure = (hop_state == HOP_TAP_LOAD) & tap_load_done & ~stream_paused;

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid     <= 1'b0;
      pass_cycles_valid <= 1'b0;
      ramp_cycles_valid <= 1'b0;
    end else begin
      latency_valid     <= result_valid;
      pass_cycles_valid <= pass_figure;
      ramp_cycles_valid <= ramp_figure;
    end
  end

  clock_gate latency_gate (
    .clk         (open_clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (latency_clk)
  );

  clock_gate pass_gate (
    .clk         (open_clk),
    .enable      (pass_figure),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  clock_gate ramp_gate (
    .clk         (open_clk),
    .enable      (ramp_figure),
    .test_enable (test_enable),
    .gated_clk   (ramp_clk)
  );

  always_ff @(posedge latency_clk) begin
    latency_cycles <= latency_count;
  end

  always_ff @(posedge pass_clk) begin
    pass_cycles <= hop_count;
  end

  always_ff @(posedge ramp_clk) begin
    ramp_cycles <= hop_count;
  end

  // ==========================================================================
  // State load
  // ==========================================================================
  // The pass starts by reading x_0 to x_31 (words 64 to 95) and h_0 to h_63
  // (words 0 to 63). The stream starts while h is still arriving, timed so
  // that h_63 enters the ring in the cycle before the first h rotation.
  logic       load_run;
  logic [6:0] load_index;
  logic       load_read;
  logic [7:0] load_address;
  logic       stream_begin;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_run   <= 1'b0;
      load_index <= '0;
    end else if (network_begin) begin
      load_run   <= 1'b1;
      load_index <= '0;
    end else if (load_run) begin
      load_run   <= load_index != 7'd95;
      load_index <= load_index + 7'd1;
    end
  end

  assign load_read    = load_run;
  assign load_address = (load_index < 7'd32) ? 8'(load_index) + 8'd64 : 8'(load_index) - 8'd32;
  assign stream_begin = load_run & (load_index == 7'd62);

  // ==========================================================================
  // Weight stream
  // ==========================================================================
  logic       stream_run;
  kind_t      stream_kind;
  logic [2:0] stream_group;
  logic [6:0] stream_word;
  logic       run_next;
  kind_t      kind_next;
  logic [2:0] group_next;
  logic [6:0] word_next;
  logic [6:0] last_word;
  logic [2:0] last_group;
  logic       candidate_read;
  logic [7:0] candidate_address;
  logic       stream_clk;

  always_comb begin
    case (stream_kind)
      KIND_GATE:      last_group = 3'(GATE_GROUPS - 1);
      KIND_CANDIDATE: last_group = 3'(CANDIDATE_GROUPS - 1);
      KIND_OUTPUT:    last_group = 3'(OUTPUT_GROUPS - 1);
      default:        last_group = 3'd0;
    endcase

    case (stream_kind)
      KIND_OUTPUT: last_word = 7'd64;
      KIND_FLUSH:  last_word = 7'(LANES);
      default:     last_word = 7'd96;
    endcase
  end

  always_comb begin
    run_next   = stream_run;
    kind_next  = stream_kind;
    group_next = stream_group;
    word_next  = stream_word + 7'd1;
    if (stream_begin) begin
      run_next   = 1'b1;
      kind_next  = KIND_GATE;
      group_next = '0;
      word_next  = '0;
    end else if (stream_word == last_word) begin
      word_next = '0;
      if (stream_group == last_group) begin
        group_next = '0;
        kind_next  = kind_t'(stream_kind + 2'd1);
        if (stream_kind == KIND_FLUSH)
          run_next = 1'b0;
      end else begin
        group_next = stream_group + 3'd1;
      end
    end
  end

  clock_gate stream_gate (
    .clk         (unit_clk),
    .enable      (stream_run | stream_begin),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_run     <= 1'b0;
      stream_kind    <= KIND_GATE;
      stream_group   <= '0;
      stream_word    <= '0;
      stream_valid   <= 1'b0;
      stream_address <= '0;
    end else begin
      stream_run   <= run_next;
      stream_kind  <= kind_next;
      stream_group <= group_next;
      stream_word  <= word_next;
      stream_valid <= run_next & (kind_next != KIND_FLUSH);
      if (stream_begin)
        stream_address <= '0;
      else if (stream_valid)
        stream_address <= stream_address + 11'd1;
    end
  end

  // rh_j is read back for word 33 + j of every candidate group
  assign candidate_read    = stream_valid & (stream_kind == KIND_CANDIDATE) & (stream_word >= 7'd33);
  assign candidate_address = 8'(stream_word) + 8'd159;

  // ==========================================================================
  // Lane side of the stream
  // ==========================================================================
  // The lane side sees each stream word three cycles after its address, in
  // the cycle in which the bank multiplexer register is loaded. Its outputs
  // are registered, so they reach the lanes together with the weights.
  logic       step_run   [3];
  kind_t      step_kind  [3];
  logic [2:0] step_group [3];
  logic [6:0] step_word  [3];
  logic       lane_run;
  kind_t      lane_kind;
  logic [2:0] lane_group;
  logic [6:0] lane_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        step_run[i] <= 1'b0;
      end
    end else begin
      if (stream_run | step_run[0])
        step_run[0] <= stream_run;
      if (step_run[0] | step_run[1])
        step_run[1] <= step_run[0];
      if (step_run[1] | step_run[2])
        step_run[2] <= step_run[1];
    end
  end

  // Each stage's word loads only behind a running stage, because it is read
  // only while its own run flag is set.
  always_ff @(posedge unit_clk) begin
    if (stream_run) begin
      step_kind[0]  <= stream_kind;
      step_group[0] <= stream_group;
      step_word[0]  <= stream_word;
    end
    for (int i = 1; i < 3; i++) begin
      if (step_run[i-1]) begin
        step_kind[i]  <= step_kind[i-1];
        step_group[i] <= step_group[i-1];
        step_word[i]  <= step_word[i-1];
      end
    end
  end

  assign lane_run   = step_run[2];
  assign lane_kind  = step_kind[2];
  assign lane_group = step_group[2];
  assign lane_word  = step_word[2];

  // word decode
  logic lane_real;
  logic load_bias_next;
  logic accumulate_next;
  logic unload_next;
  logic x_word;
  logic x_rotate;
  logic h_rotate;
  logic z_rotate;
  logic state_writeback;
  logic final_writeback;

  assign lane_real       = lane_run & (lane_kind != KIND_FLUSH);
  assign load_bias_next  = lane_real & (lane_word == 7'd0);
  assign accumulate_next = lane_real & (lane_word != 7'd0);
  assign unload_next     = lane_run & (lane_word == 7'd0) & ~((lane_kind == KIND_GATE) & (lane_group == 3'd0));
  assign x_word          = lane_real & (lane_kind != KIND_OUTPUT) & (lane_word >= 7'd1) & (lane_word <= 7'd32);
  assign x_rotate        = x_word;

  // The candidate groups use no h input, so h turns there in a free window
  // (words 7 to 70) in which the previous group's results are applied.
  always_comb begin
    case (lane_kind)
      KIND_GATE:      h_rotate = lane_run & (lane_word >= 7'd33);
      KIND_CANDIDATE: h_rotate = lane_run & (lane_word >= 7'd7) & (lane_word <= 7'd70);
      KIND_OUTPUT:    h_rotate = lane_run & (lane_word >= 7'd1);
      default:        h_rotate = 1'b0;
    endcase
  end

  assign z_rotate = h_rotate & ((lane_kind == KIND_CANDIDATE) | (lane_kind == KIND_OUTPUT));

  // h' leaves the ring head during the first output group
  assign state_writeback = lane_run & (lane_kind == KIND_OUTPUT) & (lane_group == 3'd0) & (lane_word != 7'd0);
  assign final_writeback = state_writeback & (lane_word == 7'd64);

  // ==========================================================================
  // Result drain
  // ==========================================================================
  // The results of a group are unloaded with the next group's bias and
  // shifted out while that group streams. Update-gate and gain results leave
  // at once. A reset-gate or candidate result for unit j is timed to reach
  // the tap stage in the cycle in which h_j sits at its ring tap. In a gate
  // group h turns from word 33, in a candidate group from word 7 and in an
  // output group from word 1, and the pop comes six cycles before the tap
  // stage, which gives the word offsets 27, 1 and -5 below.
  kind_t      previous_kind;
  logic [2:0] previous_group;
  logic       drain_active;
  kind_t      drain_kind;
  logic [7:0] drain_row;
  logic [4:0] drain_lane;
  logic [7:0] drain_last_row;
  result_t    drain_result;
  logic       drain_aligned;
  logic [5:0] drain_unit;
  logic [5:0] window_offset;
  logic [6:0] due_word;
  logic       pop;
  logic       shift_next;

  always_comb begin
    if (lane_group == 3'd0) begin
      previous_kind = kind_t'(lane_kind - 2'd1);
      case (previous_kind)
        KIND_GATE:      previous_group = 3'(GATE_GROUPS - 1);
        KIND_CANDIDATE: previous_group = 3'(CANDIDATE_GROUPS - 1);
        default:        previous_group = 3'(OUTPUT_GROUPS - 1);
      endcase
    end else begin
      previous_kind  = lane_kind;
      previous_group = lane_group - 3'd1;
    end
  end

  always_comb begin
    case (drain_kind)
      KIND_GATE:      drain_last_row = 8'd127;
      KIND_CANDIDATE: drain_last_row = 8'd63;
      default:        drain_last_row = 8'd31;
    endcase

    case (drain_kind)
      KIND_GATE: begin
        if (drain_row[6])
          drain_result = RESULT_RESET;
        else
          drain_result = RESULT_UPDATE;
      end
      KIND_CANDIDATE: drain_result = RESULT_CANDIDATE;
      default:        drain_result = RESULT_GAIN;
    endcase
  end

  assign drain_aligned = (drain_result == RESULT_RESET) | (drain_result == RESULT_CANDIDATE);
  assign drain_unit    = drain_row[5:0];
  assign window_offset = (drain_result == RESULT_RESET) ? drain_unit - 6'(RESET_TAP) : drain_unit - 6'(CANDIDATE_TAP);

  always_comb begin
    case (lane_kind)
      KIND_GATE:      due_word = 7'(window_offset) + 7'd27;
      KIND_CANDIDATE: due_word = 7'(window_offset) + 7'd1;
      default:        due_word = 7'(window_offset) - 7'd5;
    endcase
  end

  assign pop        = lane_run & drain_active & (~drain_aligned | (lane_word == due_word));
  assign shift_next = pop & (drain_lane != 5'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_kind   <= KIND_GATE;
      drain_row    <= '0;
      drain_lane   <= '0;
    end else if (unload_next) begin
      drain_active <= 1'b1;
      drain_kind   <= previous_kind;
      drain_row    <= 8'(previous_group) * 8'(LANES);
      drain_lane   <= '0;
    end else if (pop) begin
      drain_active <= (drain_lane != 5'(LANES - 1)) && (drain_row != drain_last_row);
      drain_row    <= drain_row + 8'd1;
      drain_lane   <= drain_lane + 5'd1;
    end
  end

  // A popped result shows on lane_result three cycles later.
  logic       pop_stage   [3];
  result_t    pop_result  [3];
  logic [5:0] pop_index   [3];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        pop_stage[i] <= 1'b0;
      end
    end else begin
      if (pop | pop_stage[0])
        pop_stage[0] <= pop;
      if (pop_stage[0] | pop_stage[1])
        pop_stage[1] <= pop_stage[0];
      if (pop_stage[1] | pop_stage[2])
        pop_stage[2] <= pop_stage[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pop) begin
      pop_result[0] <= drain_result;
      pop_index[0]  <= drain_unit;
    end
    for (int i = 1; i < 3; i++) begin
      if (pop_stage[i-1]) begin
        pop_result[i] <= pop_result[i-1];
        pop_index[i]  <= pop_index[i-1];
      end
    end
  end

  // ==========================================================================
  // Lane controls and activation
  // ==========================================================================
  logic [7:0] x_head;
  logic [7:0] h_head;
  logic [7:0] activation_next;
  logic [31:0] state_capture;
  logic       activation_clk;

  always_comb begin
    if (x_word)
      activation_next = x_head;
    else if (lane_kind == KIND_CANDIDATE)
      activation_next = state_capture[7:0];
    else
      activation_next = h_head;
  end

  clock_gate activation_gate (
    .clk         (unit_clk),
    .enable      (accumulate_next),
    .test_enable (test_enable),
    .gated_clk   (activation_clk)
  );

  always_ff @(posedge activation_clk) begin
    lane_activation <= activation_next;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_load_bias  <= 1'b0;
      lane_accumulate <= 1'b0;
      lane_unload     <= 1'b0;
      lane_shift      <= 1'b0;
    end else begin
      if (load_bias_next | lane_load_bias)
        lane_load_bias <= load_bias_next;
      if (accumulate_next | lane_accumulate)
        lane_accumulate <= accumulate_next;
      if (unload_next | lane_unload)
        lane_unload <= unload_next;
      if (shift_next | lane_shift)
        lane_shift <= shift_next;
    end
  end

  // ==========================================================================
  // Activation unit
  // ==========================================================================
  logic        result_valid_q;
  result_t     result_kind_q;
  logic [5:0]  result_index_q;
  logic [23:0] result_q;
  logic        result_clk;

  clock_gate result_gate (
    .clk         (unit_clk),
    .enable      (pop_stage[2]),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q       <= lane_result;
    result_kind_q  <= pop_result[2];
    result_index_q <= pop_index[2];
  end

  // magnitude of the pre-activation, gates at half scale
  logic signed [15:0] preactivation;
  logic signed [15:0] table_input;
  logic               table_negative;
  logic               table_saturated;
  logic [7:0]         table_low;
  logic [6:0]         table_index_next;
  logic               magnitude_valid;
  result_t            magnitude_kind;
  logic [5:0]         magnitude_index;
  logic [6:0]         table_index;
  logic               magnitude_negative;
  logic               magnitude_clk;

  assign preactivation = result_q[23:8];
  assign table_input   = (result_kind_q == RESULT_CANDIDATE) ? preactivation : (preactivation >>> 1);
  assign table_negative = table_input[15];
  assign table_saturated = table_negative ? (table_input < -16'sd127) : (table_input > 16'sd127);
  assign table_low = table_negative ? (8'd0 - table_input[7:0]) : table_input[7:0];
  assign table_index_next = table_saturated ? 7'd127 : table_low[6:0];

  clock_gate magnitude_gate (
    .clk         (unit_clk),
    .enable      (result_valid_q),
    .test_enable (test_enable),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    table_index        <= table_index_next;
    magnitude_negative <= table_negative;
    magnitude_kind     <= result_kind_q;
    magnitude_index    <= result_index_q;
  end

  // gains go out here, the other kinds continue to the table
  logic gain_clk;
  logic gain_next;

  assign gain_next = result_valid_q & (result_kind_q == RESULT_GAIN);

  clock_gate gain_gate (
    .clk         (unit_clk),
    .enable      (gain_next),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_index <= result_index_q[4:0];
    gain_value <= preactivation;
  end

  assign network_done = gain_valid & (gain_index == 5'd31);

  // T(m) = round(127 tanh(m / 16)), which is 127 from m = 50 on
  logic [6:0] tanh_magnitude;

  always_comb begin
    case (table_index)
      7'd0:    tanh_magnitude = 7'd0;
      7'd1:    tanh_magnitude = 7'd8;
      7'd2:    tanh_magnitude = 7'd16;
      7'd3:    tanh_magnitude = 7'd24;
      7'd4:    tanh_magnitude = 7'd31;
      7'd5:    tanh_magnitude = 7'd38;
      7'd6:    tanh_magnitude = 7'd46;
      7'd7:    tanh_magnitude = 7'd52;
      7'd8:    tanh_magnitude = 7'd59;
      7'd9:    tanh_magnitude = 7'd65;
      7'd10:   tanh_magnitude = 7'd70;
      7'd11:   tanh_magnitude = 7'd76;
      7'd12:   tanh_magnitude = 7'd81;
      7'd13:   tanh_magnitude = 7'd85;
      7'd14:   tanh_magnitude = 7'd89;
      7'd15:   tanh_magnitude = 7'd93;
      7'd16:   tanh_magnitude = 7'd97;
      7'd17:   tanh_magnitude = 7'd100;
      7'd18:   tanh_magnitude = 7'd103;
      7'd19:   tanh_magnitude = 7'd105;
      7'd20:   tanh_magnitude = 7'd108;
      7'd21:   tanh_magnitude = 7'd110;
      7'd22:   tanh_magnitude = 7'd112;
      7'd23:   tanh_magnitude = 7'd113;
      7'd24:   tanh_magnitude = 7'd115;
      7'd25:   tanh_magnitude = 7'd116;
      7'd26:   tanh_magnitude = 7'd118;
      7'd27:   tanh_magnitude = 7'd119;
      7'd28:   tanh_magnitude = 7'd120;
      7'd29:   tanh_magnitude = 7'd120;
      7'd30:   tanh_magnitude = 7'd121;
      7'd31:   tanh_magnitude = 7'd122;
      7'd32:   tanh_magnitude = 7'd122;
      7'd33:   tanh_magnitude = 7'd123;
      7'd34:   tanh_magnitude = 7'd123;
      7'd35:   tanh_magnitude = 7'd124;
      7'd36:   tanh_magnitude = 7'd124;
      7'd37:   tanh_magnitude = 7'd125;
      7'd38:   tanh_magnitude = 7'd125;
      7'd39:   tanh_magnitude = 7'd125;
      7'd40:   tanh_magnitude = 7'd125;
      7'd41:   tanh_magnitude = 7'd125;
      7'd42:   tanh_magnitude = 7'd126;
      7'd43:   tanh_magnitude = 7'd126;
      7'd44:   tanh_magnitude = 7'd126;
      7'd45:   tanh_magnitude = 7'd126;
      7'd46:   tanh_magnitude = 7'd126;
      7'd47:   tanh_magnitude = 7'd126;
      7'd48:   tanh_magnitude = 7'd126;
      7'd49:   tanh_magnitude = 7'd126;
      default: tanh_magnitude = 7'd127;
    endcase
  end

  // tanh_q, and sigm_q = (128 + tanh_q(p >>> 1)) >>> 1 for the gates
  logic signed [7:0] tanh_value;
  logic [8:0]        sigmoid_sum;
  logic              value_valid;
  result_t           value_kind;
  logic [5:0]        value_index;
  logic signed [7:0] value_q;
  logic              value_clk;

  assign tanh_value  = magnitude_negative ? -$signed({1'b0, tanh_magnitude}) : $signed({1'b0, tanh_magnitude});
  assign sigmoid_sum = 9'd128 + 9'($signed(tanh_value));

  clock_gate value_gate (
    .clk         (unit_clk),
    .enable      (magnitude_valid),
    .test_enable (test_enable),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (magnitude_kind == RESULT_CANDIDATE)
      value_q <= tanh_value;
    else
      value_q <= $signed({1'b0, sigmoid_sum[7:1]});
    value_kind  <= magnitude_kind;
    value_index <= magnitude_index;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q  <= 1'b0;
      magnitude_valid <= 1'b0;
      value_valid     <= 1'b0;
      gain_valid      <= 1'b0;
    end else begin
      if (pop_stage[2] | result_valid_q)
        result_valid_q <= pop_stage[2];
      if (result_valid_q | magnitude_valid)
        magnitude_valid <= result_valid_q & (result_kind_q != RESULT_GAIN);
      if (magnitude_valid | value_valid)
        value_valid <= magnitude_valid;
      if (gain_next | gain_valid)
        gain_valid <= gain_next;
    end
  end

  // ==========================================================================
  // Update stage
  // ==========================================================================
  // Tap stage: z_j, r_j and n_j meet h_j at the ring taps. Product stage:
  // rh_j goes to the state SRAM and h'_j back into the h ring.
  logic [7:0]        h_reset_tap;
  logic [7:0]        h_candidate_tap;
  logic [6:0]        z_candidate_tap;
  logic              update_fill;
  logic              update_next;
  logic              update_valid;
  result_t           update_kind;
  logic [5:0]        update_index;
  logic [6:0]        update_factor;
  logic signed [8:0] update_operand;
  logic signed [7:0] update_candidate;
  logic              update_clk;

  assign update_fill = value_valid & (value_kind == RESULT_UPDATE);
  assign update_next = value_valid & (value_kind != RESULT_UPDATE);

  clock_gate update_gate (
    .clk         (unit_clk),
    .enable      (update_next),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (value_kind == RESULT_RESET) begin
      update_factor  <= value_q[6:0];
      update_operand <= 9'($signed(h_reset_tap));
    end else begin
      update_factor  <= z_candidate_tap;
      update_operand <= 9'($signed(h_candidate_tap)) - 9'(value_q);
    end
    update_candidate <= value_q;
    update_kind      <= value_kind;
    update_index     <= value_index;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else if (update_next | update_valid)
      update_valid <= update_next;
  end

  logic signed [16:0] update_product;
  logic signed [9:0]  update_scaled;
  logic signed [9:0]  candidate_sum;
  logic signed [7:0]  h_new;
  logic               reset_write;
  logic               h_replace;
  logic               h_replace_moving;
  logic               h_replace_still;

  assign update_product = $signed({1'b0, update_factor}) * update_operand;
  assign update_scaled  = 10'(update_product >>> 7);
  assign candidate_sum  = 10'(update_candidate) + update_scaled;

  always_comb begin
    if (candidate_sum > 10'sd127)
      h_new = 8'sd127;
    else if (candidate_sum < -10'sd127)
      h_new = -8'sd127;
    else
      h_new = 8'(candidate_sum);
  end

  // Between the tap stage and this stage h_j has moved one place towards
  // the head if the ring turned, and it moves once more at the end of this
  // cycle if the ring turns again, so h'_j goes in where h_j lands.
  assign reset_write      = update_valid & (update_kind == RESULT_RESET);
  assign h_replace        = update_valid & (update_kind == RESULT_CANDIDATE);
  assign h_replace_moving = h_replace & h_rotate;
  assign h_replace_still  = h_replace & ~h_rotate;

  // ==========================================================================
  // Input and state rings
  // ==========================================================================
  logic       load_stage [3];
  logic       load_is_h  [3];
  logic       x_load;
  logic       h_load;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        load_stage[i] <= 1'b0;
      end
    end else begin
      if (load_read | load_stage[0])
        load_stage[0] <= load_read;
      if (load_stage[0] | load_stage[1])
        load_stage[1] <= load_stage[0];
      if (load_stage[1] | load_stage[2])
        load_stage[2] <= load_stage[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load_read)
      load_is_h[0] <= load_index >= 7'd32;
    if (load_stage[0])
      load_is_h[1] <= load_is_h[0];
    if (load_stage[1])
      load_is_h[2] <= load_is_h[1];
  end

  assign x_load = load_stage[2] & ~load_is_h[2];
  assign h_load = load_stage[2] & load_is_h[2];

  // x ring
  logic [7:0] x_ring [32];
  logic       x_clk;

  clock_gate x_gate (
    .clk         (unit_clk),
    .enable      (x_load | x_rotate),
    .test_enable (test_enable),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    for (int i = 0; i < 31; i++) begin
      x_ring[i] <= x_ring[i+1];
    end
    x_ring[31] <= x_load ? state_capture[7:0] : x_ring[0];
  end

  assign x_head = x_ring[0];

  // h ring
  logic [7:0] h_ring [64];
  logic       h_clk;
  logic       h_still_clk;

  clock_gate h_gate (
    .clk         (unit_clk),
    .enable      (h_load | h_rotate),
    .test_enable (test_enable),
    .gated_clk   (h_clk)
  );

  clock_gate h_still_gate (
    .clk         (unit_clk),
    .enable      (h_load | h_rotate | h_replace_still),
    .test_enable (test_enable),
    .gated_clk   (h_still_clk)
  );

  for (genvar i = 0; i < 64; i++) begin : g_h_ring
    logic [7:0] entry;

    if (i == 63) begin : g_tail
      always_ff @(posedge h_clk) begin
        entry <= h_load ? state_capture[7:0] : h_ring[0];
      end
    end else if (i == CANDIDATE_TAP - 1) begin : g_still
      always_ff @(posedge h_still_clk) begin
        entry <= h_replace_still ? h_new : h_ring[i+1];
      end
    end else if (i == CANDIDATE_TAP - 2) begin : g_moving
      always_ff @(posedge h_clk) begin
        entry <= h_replace_moving ? h_new : h_ring[i+1];
      end
    end else begin : g_shift
      always_ff @(posedge h_clk) begin
        entry <= h_ring[i+1];
      end
    end

    assign h_ring[i] = entry;
  end

  assign h_head          = h_ring[0];
  assign h_reset_tap     = h_ring[RESET_TAP];
  assign h_candidate_tap = h_ring[CANDIDATE_TAP];

  // z ring, filled in row order and turned with h in the candidate windows
  logic [6:0] z_ring [64];
  logic       z_clk;

  clock_gate z_gate (
    .clk         (unit_clk),
    .enable      (update_fill | z_rotate),
    .test_enable (test_enable),
    .gated_clk   (z_clk)
  );

  always_ff @(posedge z_clk) begin
    for (int i = 0; i < 63; i++) begin
      z_ring[i] <= z_ring[i+1];
    end
    z_ring[63] <= update_fill ? value_q[6:0] : z_ring[0];
  end

  assign z_candidate_tap = z_ring[CANDIDATE_TAP];

  // ==========================================================================
  // State SRAM port
  // ==========================================================================
  logic        clear_active;
  logic [7:0]  clear_address;
  logic        readback_pending;
  logic        readback_allowed;
  logic        readback_issue;
  logic        readback_port;
  logic        readback_macro;
  logic        network_access;
  logic        port_access;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_data;
  logic        capture_pending;
  logic        address_clk;
  logic        data_clk;
  logic        capture_clk;

  // clear after reset
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active     <= 1'b1;
      clear_address    <= '0;
      state_clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_active     <= clear_address != 8'hFF;
      clear_address    <= clear_address + 8'd1;
      state_clear_done <= clear_address == 8'hFF;
    end
  end

  assign network_access   = load_read | candidate_read | reset_write | state_writeback;
  assign readback_allowed = ~clear_active & (hop_state != HOP_ANALYSIS) & (hop_state != HOP_NETWORK);
  assign readback_issue   = state_read_request & ~readback_pending & readback_allowed & ~band_request & ~network_access;

  always_comb begin
    port_access  = 1'b1;
    port_write   = 1'b0;
    port_address = state_read_address;
    port_data    = '0;
    if (clear_active) begin
      port_write   = 1'b1;
      port_address = clear_address;
    end else if (band_request) begin
      port_write   = band_write;
      port_address = band_address;
      port_data    = band_write_data;
    end else if (load_read) begin
      port_address = load_address;
    end else if (candidate_read) begin
      port_address = candidate_address;
    end else if (reset_write) begin
      port_write   = 1'b1;
      port_address = {2'b11, update_index};
      port_data    = {{24{update_scaled[7]}}, update_scaled[7:0]};
    end else if (state_writeback) begin
      port_write   = 1'b1;
      port_address = 8'(lane_word - 7'd1);
      port_data    = {{24{h_head[7]}}, h_head};
    end else begin
      port_access = readback_issue;
    end
  end

  // port registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable      <= 1'b0;
      state_write       <= 1'b0;
      capture_pending   <= 1'b0;
      final_state_write <= 1'b0;
      readback_pending  <= 1'b0;
      readback_port     <= 1'b0;
      readback_macro    <= 1'b0;
      state_read_ack    <= 1'b0;
    end else begin
      if (port_access | state_enable)
        state_enable <= port_access;
      if (port_write | state_write)
        state_write <= port_write;
      if (state_enable | capture_pending)
        capture_pending <= state_enable & ~state_write;
      if (final_writeback | final_state_write)
        final_state_write <= final_writeback;
      if (readback_issue | readback_pending)
        readback_pending <= readback_issue | (readback_pending & ~state_read_ack);
      if (readback_issue | readback_port)
        readback_port <= readback_issue;
      if (readback_port | readback_macro)
        readback_macro <= readback_port;
      if (readback_macro | state_read_ack)
        state_read_ack <= readback_macro;
    end
  end

  clock_gate address_gate (
    .clk         (unit_clk),
    .enable      (port_access),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  clock_gate data_gate (
    .clk         (unit_clk),
    .enable      (port_write),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    state_address <= port_address;
  end

  always_ff @(posedge data_clk) begin
    state_write_data <= port_data;
  end

  // Every write is a whole word, so the mask pins are tied high.
  assign state_write_mask = '1;

  // macro clock
  clock_gate state_gate (
    .clk         (unit_clk),
    .enable      (state_enable),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  // read capture at the macro pins
  clock_gate capture_gate (
    .clk         (unit_clk),
    .enable      (capture_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    state_capture <= state_read_data_m;
  end

  assign band_read_data  = state_capture;
  assign state_read_data = state_capture;

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================
  // The reset term keeps the gated registers clocked through a core reset,
  // as the free clock did. A readback request opens the gate also while a
  // running hop holds it off, which adds at most the idle cycles of the band
  // analysis to that hop.
  assign unit_enable = ~rst_n | clear_active | band_request | analysis_done | state_read_request |
                       load_run | load_stage[0] | load_stage[1] | load_stage[2] |
                       stream_run | step_run[0] | step_run[1] | step_run[2] |
                       lane_load_bias | lane_accumulate | lane_unload | lane_shift |
                       pop_stage[0] | pop_stage[1] | pop_stage[2] |
                       result_valid_q | magnitude_valid | gain_valid | value_valid | update_valid |
                       state_enable | state_write | capture_pending | final_state_write |
                       readback_pending | readback_port | readback_macro | state_read_ack;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [28:0] hop_parameters;

  assign hop_parameters = {hop_norm_shift, hop_limit_knee, hop_limit_slope, hop_limit_floor,
                           hop_release_shift};

  lanes_supported : assert property (@(posedge clk) disable iff (!rst_n)
    LANES == 16 || LANES == 24);

  pass_deadline : assert property (@(posedge clk) disable iff (!rst_n)
    !pass_cycles_valid || pass_cycles <= PASS_LIMIT);

  ramp_deadline : assert property (@(posedge clk) disable iff (!rst_n)
    !ramp_cycles_valid || ramp_cycles <= RAMP_LIMIT);

  sample_latency : assert property (@(posedge clk) disable iff (!rst_n)
    !latency_valid || latency_cycles <= LATENCY_LIMIT);

  hop_while_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(hop_end && pass_done && engine_busy));

  // Written with $past, because read_slang takes no implication or $stable.
  hop_parameters_held : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(engine_busy) || hop_parameters == $past(hop_parameters));

  band_in_analysis : assert property (@(posedge clk) disable iff (!rst_n)
    !band_request || (hop_state == HOP_ANALYSIS && !clear_active));

  one_network_access : assert property (@(posedge clk) disable iff (!rst_n)
    3'(load_read) + 3'(candidate_read) + 3'(reset_write) + 3'(state_writeback) <= 3'd1);

  drain_on_time : assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_run && drain_active && drain_aligned && lane_word > due_word));

  drain_before_unload : assert property (@(posedge clk) disable iff (!rst_n)
    !(unload_next && drain_active));

endmodule

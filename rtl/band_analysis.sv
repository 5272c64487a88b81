// ============================================================================
// band_analysis.sv : band powers, log compression and normalization
// ============================================================================
module band_analysis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // hop sequence
  input  logic        start,
  input  logic [2:0]  norm_shift,
  output logic        done,

  // delay-line taps
  output logic [5:0]  tap_read_index,
  input  logic [23:0] tap_read_value,

  // state SRAM port
  output logic        state_request,
  output logic        state_write,
  output logic [7:0]  state_address,
  output logic [31:0] state_write_data,
  input  logic [31:0] state_read_data
);

  localparam logic [7:0] FEATURE_BASE = 8'd64;
  localparam logic [7:0] MEAN_BASE    = 8'd96;

  // Mean reads are placed in the middle of a pair's sweep, clear of the
  // previous pair's writes, and return READ_LATENCY cycles later.
  localparam logic [4:0] READ_TAP     = 5'd16;
  localparam int         READ_LATENCY = 3;
  localparam logic [4:0] CAPTURE_TAP  = READ_TAP + 5'(READ_LATENCY + 1);

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  logic unit_clk;
  logic unit_enable;

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic       sweep;
  logic [3:0] pair;
  logic [4:0] tap;
  logic       post_active;
  logic [2:0] post_step;
  logic       finish;
  logic       last_write;
  logic       sum_valid;

  assign finish = post_active & (post_step == 3'd7) & ~sweep;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep       <= 1'b0;
      pair        <= '0;
      tap         <= '0;
      post_active <= 1'b0;
      post_step   <= '0;
      last_write  <= 1'b0;
      done        <= 1'b0;
    end else begin
      if (start) begin
        sweep <= 1'b1;
      end else if (tap == 5'd31 && pair == 4'd15) begin
        sweep <= 1'b0;
      end

      if (start) begin
        tap <= '0;
      end else if (sweep) begin
        tap <= tap + 5'd1;
      end

      if (start) begin
        pair <= '0;
      end else if (sweep && tap == 5'd31) begin
        pair <= pair + 4'd1;
      end

      if (sum_valid) begin
        post_active <= 1'b1;
      end else if (post_step == 3'd7) begin
        post_active <= 1'b0;
      end

      if (post_active) begin
        post_step <= post_step + 3'd1;
      end

      if (finish | last_write)
        last_write <= finish;
      if (last_write | done)
        done <= last_write;
    end
  end

  assign tap_read_index = {1'b0, tap};

  // ==========================================================================
  // Cosine transform
  // ==========================================================================
  // One sweep of the 32 taps sums an even and an odd band side by side. The
  // delay line registers its tap read, so the tap value arrives in step with
  // the cosine registers.
  logic               sweep_clk;
  logic [5:0]         tap_factor;
  logic [6:0]         phase_even;
  logic [6:0]         phase_odd;
  logic signed [11:0] cos_even_next;
  logic signed [11:0] cos_odd_next;
  logic signed [11:0] cos_even;
  logic signed [11:0] cos_odd;
  logic signed [35:0] product_even;
  logic signed [35:0] product_odd;
  logic signed [39:0] sum_even;
  logic signed [39:0] sum_odd;
  logic               multiply_valid;
  logic               multiply_first;
  logic               multiply_last;
  logic               add_valid;
  logic               add_first;
  logic               add_last;

  assign tap_factor  = {tap, 1'b1};
  assign phase_even = 7'({pair, 1'b0} * tap_factor);
  assign phase_odd  = phase_even + 7'(tap_factor);

  cosine_table even_table (
    .phase (phase_even),
    .value (cos_even_next)
  );

  cosine_table odd_table (
    .phase (phase_odd),
    .value (cos_odd_next)
  );

  clock_gate sweep_gate (
    .clk         (unit_clk),
    .enable      (sweep | multiply_valid | add_valid),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last  <= 1'b0;
      add_valid      <= 1'b0;
      add_first      <= 1'b0;
      add_last       <= 1'b0;
      sum_valid      <= 1'b0;
    end else begin
      if (sweep | multiply_valid)
        multiply_valid <= sweep;
      if (multiply_valid | add_valid)
        add_valid <= multiply_valid;
      if ((add_valid & add_last) | sum_valid)
        sum_valid <= add_valid & add_last;

      // The position flags hold between sweeps. A stale flag reaches only
      // the sums ahead of the first valid position, which restarts them.
      if (sweep) begin
        multiply_first <= tap == 5'd0;
        multiply_last  <= tap == 5'd31;
      end
      if (multiply_valid) begin
        add_first <= multiply_first;
        add_last  <= multiply_last;
      end
    end
  end

  always_ff @(posedge sweep_clk) begin
    cos_even     <= cos_even_next;
    cos_odd      <= cos_odd_next;
    product_even <= $signed(tap_read_value) * cos_even;
    product_odd  <= $signed(tap_read_value) * cos_odd;
  end

  always_ff @(posedge sweep_clk) begin
    if (add_first) begin
      sum_even <= 40'(product_even);
      sum_odd  <= 40'(product_odd);
    end else begin
      sum_even <= sum_even + 40'(product_even);
      sum_odd  <= sum_odd + 40'(product_odd);
    end
  end

  // ==========================================================================
  // Magnitudes
  // ==========================================================================
  // A band sum stays below 2^39 in magnitude (32 x 2^23 x 2047).
  logic        magnitude_clk;
  logic [38:0] magnitude_even;
  logic [38:0] magnitude_odd;

  clock_gate magnitude_gate (
    .clk         (unit_clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_even <= sum_even[39] ? 39'(-sum_even) : sum_even[38:0];
    magnitude_odd  <= sum_odd[39] ? 39'(-sum_odd) : sum_odd[38:0];
  end

  // ==========================================================================
  // Running means
  // ==========================================================================
  logic               mean_even_clk;
  logic               mean_odd_clk;
  logic               capture_even;
  logic               capture_odd;
  logic signed [15:0] mean_even;
  logic signed [15:0] mean_odd;

  assign capture_even = sweep & (tap == CAPTURE_TAP);
  assign capture_odd  = sweep & (tap == CAPTURE_TAP + 5'd1);

  clock_gate mean_even_gate (
    .clk         (unit_clk),
    .enable      (capture_even),
    .test_enable (test_enable),
    .gated_clk   (mean_even_clk)
  );

  clock_gate mean_odd_gate (
    .clk         (unit_clk),
    .enable      (capture_odd),
    .test_enable (test_enable),
    .gated_clk   (mean_odd_clk)
  );

  always_ff @(posedge mean_even_clk) begin
    mean_even <= state_read_data[15:0];
  end

  always_ff @(posedge mean_odd_clk) begin
    mean_odd <= state_read_data[15:0];
  end

  // ==========================================================================
  // Log power and normalization
  // ==========================================================================
  // One band takes four steps: leading-one search, difference to the mean,
  // feature write and mean write. Every register below reloads in every
  // step, and the band select holds for all four, so each step sees the
  // values of the current band.
  logic               post_clk;
  logic               post_odd;
  logic [38:0]        magnitude;
  logic signed [15:0] mean;
  logic [63:0]        normal [7];
  logic [5:0]         leading_zeros;
  logic [5:0]         zeros;
  logic [3:0]         fraction;
  logic               empty;
  logic [5:0]         exponent;
  logic [3:0]         fraction_log;
  logic [14:0]        power16;
  logic signed [17:0] difference;
  logic signed [11:0] scaled;
  logic signed [7:0]  feature;
  logic signed [15:0] mean_next;

  assign post_odd  = post_step[2];
  assign magnitude = post_odd ? magnitude_odd : magnitude_even;
  assign mean      = post_odd ? mean_odd : mean_even;

  clock_gate post_gate (
    .clk         (unit_clk),
    .enable      (post_active),
    .test_enable (test_enable),
    .gated_clk   (post_clk)
  );

  // Leading-one search by normalization
  always_comb begin
    normal[0]        = {magnitude, 25'd0};
    leading_zeros[5] = normal[0][63:32] == '0;
    normal[1]        = leading_zeros[5] ? normal[0] << 32 : normal[0];
    leading_zeros[4] = normal[1][63:48] == '0;
    normal[2]        = leading_zeros[4] ? normal[1] << 16 : normal[1];
    leading_zeros[3] = normal[2][63:56] == '0;
    normal[3]        = leading_zeros[3] ? normal[2] << 8 : normal[2];
    leading_zeros[2] = normal[3][63:60] == '0;
    normal[4]        = leading_zeros[2] ? normal[3] << 4 : normal[3];
    leading_zeros[1] = normal[4][63:62] == '0;
    normal[5]        = leading_zeros[1] ? normal[4] << 2 : normal[4];
    leading_zeros[0] = ~normal[5][63];
    normal[6]        = leading_zeros[0] ? normal[5] << 1 : normal[5];
  end

  always_ff @(posedge post_clk) begin
    zeros    <= leading_zeros;
    fraction <= normal[6][62:59];
    empty    <= ~normal[6][63];
  end

  // LF(i) = round(16 log2(1 + i / 16))
  always_comb begin
    case (fraction)
      4'd0:    fraction_log = 4'd0;
      4'd1:    fraction_log = 4'd1;
      4'd2:    fraction_log = 4'd3;
      4'd3:    fraction_log = 4'd4;
      4'd4:    fraction_log = 4'd5;
      4'd5:    fraction_log = 4'd6;
      4'd6:    fraction_log = 4'd7;
      4'd7:    fraction_log = 4'd8;
      4'd8:    fraction_log = 4'd9;
      4'd9:    fraction_log = 4'd10;
      4'd10:   fraction_log = 4'd11;
      4'd11:   fraction_log = 4'd12;
      4'd12:   fraction_log = 4'd13;
      4'd13:   fraction_log = 4'd14;
      default: fraction_log = 4'd15;
    endcase
  end

  // 16 L = 512 e + 32 LF(f), with e = 38 - leading zeros
  assign exponent = 6'd38 - zeros;
  assign power16  = empty ? 15'd0 : {exponent, fraction_log, 5'd0};

  always_ff @(posedge post_clk) begin
    difference <= $signed({3'b000, power16}) - 18'(mean);
  end

  // The new mean lies between the old mean and 16 L, so 16 bits hold it.
  assign scaled    = 12'(difference >>> 6);
  assign feature   = (scaled > 12'sd127) ? 8'sd127 : (scaled < -12'sd128) ? -8'sd128 : 8'(scaled);
  assign mean_next = 16'(18'(mean) + (difference >>> norm_shift));

  // ==========================================================================
  // State SRAM port
  // ==========================================================================
  logic       port_clk;
  logic       read_even;
  logic       read_odd;
  logic       write_feature;
  logic       write_mean;
  logic       access;
  logic [4:0] post_band;

  assign read_even     = sweep & (tap == READ_TAP);
  assign read_odd      = sweep & (tap == READ_TAP + 5'd1);
  assign write_feature = post_active & (post_step[1:0] == 2'd2);
  assign write_mean    = post_active & (post_step[1:0] == 2'd3);
  assign access        = read_even | read_odd | write_feature | write_mean;

  // The post steps of a pair run after the pair counter has moved on.
  assign post_band = {pair - 4'd1, post_odd};

  clock_gate port_gate (
    .clk         (unit_clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_request <= 1'b0;
      state_write   <= 1'b0;
    end else begin
      if (access | state_request)
        state_request <= access;
      if (write_feature | write_mean | state_write)
        state_write <= write_feature | write_mean;
    end
  end

  always_ff @(posedge port_clk) begin
    if (write_feature) begin
      state_address    <= FEATURE_BASE + 8'(post_band);
      state_write_data <= 32'(feature);
    end else if (write_mean) begin
      state_address    <= MEAN_BASE + 8'(post_band);
      state_write_data <= 32'(mean_next);
    end else begin
      state_address    <= MEAN_BASE + 8'({pair, tap[0]});
      state_write_data <= '0;
    end
  end

  // ==========================================================================
  // Unit enable
  // ==========================================================================
  // Terms covered by those below, such as state_write and the fine gate
  // enables, are left out. The reset term lets the unit load while the core
  // reset is applied, as it did on the free clock.
  assign unit_enable = start | sweep | multiply_valid | add_valid | sum_valid
                     | post_active | last_write | done | state_request
                     | ~rst_n;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic working;

  assign working = sweep | multiply_valid | add_valid | sum_valid | post_active | last_write;

  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(start && working));

  write_with_request : assert property (@(posedge clk) disable iff (!rst_n)
    !(state_write && !state_request));

  mean_sign_extended : assert property (@(posedge clk) disable iff (!rst_n)
    !(capture_even || capture_odd) || state_read_data[31:16] == {16{state_read_data[15]}});

endmodule

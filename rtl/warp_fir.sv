// ============================================================================
// warp_fir.sv : 33-tap output filter with tap ramps
// ============================================================================
module warp_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // section outputs from the delay line
  input  logic        section_valid,
  input  logic [5:0]  section_index,
  input  logic [23:0] section_value,

  // output sample
  output logic        result_valid,
  output logic [15:0] result_data,

  // new tap targets
  input  logic        target_valid,
  input  logic [5:0]  target_index,
  input  logic [19:0] target_value,
  output logic        tap_load_done
);

  localparam int TAPS     = 33;
  localparam int LAST_TAP = TAPS - 1;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  logic unit_enable;
  logic unit_clk;

  clock_gate unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Taps and steps
  // ==========================================================================
  // Taps and steps form rings that turn by one for every section output
  // and every target, so entry 0 always holds the tap in use and a pass or
  // a load of all 33 taps leaves them where they started.
  logic               ring_clk;
  logic signed [19:0] tap  [TAPS];
  logic signed [16:0] step [TAPS];
  logic [4:0]         ramp_count;
  logic               ramping;
  logic signed [20:0] tap_sum;
  logic signed [19:0] tap_stepped;
  logic signed [19:0] tap_next;
  logic signed [20:0] target_difference;
  logic signed [16:0] step_next;

  assign ramping = (ramp_count != 5'd0);

  // ramp step
  assign tap_sum = 21'(tap[0]) + 21'(step[0]);

  always_comb begin
    if (!tap_sum[20] && tap_sum[19])
      tap_stepped = 20'sh7FFFF;
    else if (tap_sum[20] && !tap_sum[19])
      tap_stepped = 20'sh80000;
    else
      tap_stepped = tap_sum[19:0];
  end

  assign tap_next = (section_valid && ramping) ? tap_stepped : tap[0];

  // new step from a target
  assign target_difference = 21'($signed(target_value)) - 21'(tap[0]);
  assign step_next         = target_valid ? 17'(target_difference >>> 4) : step[0];

  clock_gate ring_gate (
    .clk         (unit_clk),
    .enable      (section_valid | target_valid),
    .test_enable (test_enable),
    .gated_clk   (ring_clk)
  );

  // After reset the filter is a unit impulse, so audio passes unchanged.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap[0]  <= 20'sd65536;
      step[0] <= '0;
      for (int k = 1; k < TAPS; k++) begin
        tap[k]  <= '0;
        step[k] <= '0;
      end
    end else begin
      for (int k = 0; k < LAST_TAP; k++) begin
        tap[k]  <= tap[k+1];
        step[k] <= step[k+1];
      end
      tap[LAST_TAP]  <= tap_next;
      step[LAST_TAP] <= step_next;
    end
  end

  // ramp counter
  logic last_section;
  logic last_target;

  assign last_section = section_valid & (section_index == 6'(LAST_TAP));
  assign last_target  = target_valid & (target_index == 6'(LAST_TAP));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_count    <= '0;
      tap_load_done <= 1'b0;
    end else begin
      if (last_target)
        ramp_count <= 5'd16;
      else if (last_section && ramping)
        ramp_count <= ramp_count - 5'd1;

      if (target_valid || tap_load_done)
        tap_load_done <= last_target;
    end
  end

  // ==========================================================================
  // Products and accumulation
  // ==========================================================================
  logic               product_clk;
  logic               accumulate_clk;
  logic               result_clk;
  logic signed [43:0] product;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [48:0] accumulator;
  logic signed [48:0] accumulator_base;
  logic               sum_ready;

  clock_gate product_gate (
    .clk         (unit_clk),
    .enable      (section_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= tap[0] * $signed(section_value);
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      sum_ready     <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      if (section_valid || product_valid) begin
        product_valid <= section_valid;
        product_first <= section_valid & (section_index == 6'd0);
        product_last  <= last_section;
      end

      if (product_valid || sum_ready)
        sum_ready <= product_valid & product_last;

      if (sum_ready || result_valid)
        result_valid <= sum_ready;
    end
  end

  // The accumulator starts at the rounding constant 2^19 instead of zero,
  // so the output needs no separate rounding adder.
  assign accumulator_base = product_first ? 49'sd524288 : accumulator;

  clock_gate accumulate_gate (
    .clk         (unit_clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator <= accumulator_base + 49'(product);
  end

  // ==========================================================================
  // Output holding register
  // ==========================================================================
  logic overflow_high;
  logic overflow_low;

  assign overflow_high = !accumulator[48] && accumulator[47:35] != '0;
  assign overflow_low  = accumulator[48] && accumulator[47:35] != '1;

  clock_gate result_gate (
    .clk         (unit_clk),
    .enable      (sum_ready),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (overflow_high)
      result_data <= 16'h7FFF;
    else if (overflow_low)
      result_data <= 16'h8000;
    else
      result_data <= accumulator[35:20];
  end

  // ==========================================================================
  // Unit enable
  // ==========================================================================
  // sum_ready and result_valid hold the gate open in cycles 35 and 36, after
  // the last product, because the output holding register and result_valid
  // load there.
  assign unit_enable = ~rst_n | section_valid | target_valid | product_valid | sum_ready | result_valid |
                       tap_load_done;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // tap loads only between passes
  assert property (@(posedge clk) disable iff (!rst_n) !(section_valid && target_valid));

  // target index in range
  assert property (@(posedge clk) disable iff (!rst_n) !target_valid || target_index <= 6'(LAST_TAP));

  // product flags rest between passes
  product_stage_rest : assert property (@(posedge clk) disable iff (!rst_n)
    section_valid || product_valid || {product_first, product_last} == '0);

endmodule

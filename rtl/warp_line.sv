// ============================================================================
// warp_line.sv : warped delay line of 32 allpass sections
// ============================================================================
module warp_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // input sample and coefficient
  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic [7:0]  warp_coef,

  // section outputs to the output filter
  output logic        section_valid,
  output logic [5:0]  section_index,
  output logic [23:0] section_value,

  // pass events
  output logic        pass_start,
  output logic        pass_done,
  output logic        pass_busy,
  output logic        hop_end,
  output logic        sample_dropped,

  // tap reads by the band analysis
  input  logic [5:0]  tap_read_index,
  output logic [23:0] tap_read_value
);

  localparam int SECTIONS  = 32;
  localparam int LAST_STEP = SECTIONS + 1;

  // ==========================================================================
  // Pass control
  // ==========================================================================
  logic       running;
  logic [5:0] step;
  logic       accept;
  logic       last_step;
  logic       section_turn;

  assign accept    = sample_valid & ~running;
  assign last_step = running & (step == 6'(LAST_STEP));
  assign section_turn = running & (step <= 6'(SECTIONS));
  assign pass_busy = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else begin
      if (accept)
        running <= 1'b1;
      else if (last_step)
        running <= 1'b0;

      if (running && !last_step)
        step <= step + 6'd1;
      else
        step <= '0;
    end
  end

  // parameter and sample count
  logic              accept_clk;
  logic signed [7:0] lambda;
  logic [3:0]        sample_count;

  clock_gate accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    lambda <= warp_coef;
  end

  // The count starts at 15 so that the first sample after reset is number 0.
  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= 4'hF;
    else
      sample_count <= sample_count + 4'd1;
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start     <= 1'b0;
      pass_done      <= 1'b0;
      hop_end        <= 1'b0;
      sample_dropped <= 1'b0;
      section_valid  <= 1'b0;
      section_index  <= '0;
    end else begin
      pass_start     <= accept;
      pass_done      <= last_step;
      hop_end        <= last_step & (sample_count == 4'hF);
      sample_dropped <= sample_valid & running;
      section_valid  <= section_turn;
      section_index  <= step;
    end
  end

  // ==========================================================================
  // Stored taps
  // ==========================================================================
  // The stored taps form a ring that turns once per pass, in steps 1 to 33,
  // with t_(k-1) entering at the tail in step k. While idle, entry k holds
  // s_k. The feed term takes s_k and s_(k+1) from entries 0 and 1 in step 0
  // and from entries 1 and 2 after that.
  logic               ring_clk;
  logic signed [23:0] tap_state [SECTIONS+1];
  logic signed [23:0] current;
  logic signed [23:0] section_next;

  clock_gate ring_gate (
    .clk         (clk),
    .enable      (running & ~pass_start),
    .test_enable (test_enable),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= SECTIONS; k++)
        tap_state[k] <= '0;
    end else begin
      for (int k = 0; k < SECTIONS; k++)
        tap_state[k] <= tap_state[k+1];
      tap_state[SECTIONS] <= current;
    end
  end

  // Only t_0 to t_31 are read, so the top index bit is not decoded.
  always_ff @(posedge clk) begin
    tap_read_value <= tap_state[{1'b0, tap_read_index[4:0]}];
  end

  // ==========================================================================
  // Allpass sections
  // ==========================================================================
  logic               feed_clk;
  logic signed [23:0] state_ahead;
  logic signed [23:0] state_here;
  logic signed [31:0] state_scaled;
  logic signed [31:0] feed;
  logic signed [33:0] difference;
  logic signed [26:0] scaled;
  logic               current_clk;

  // feed term q_(k+1), one step ahead of its section, with the rounding
  // constant 64 placed below s_k << 7
  assign state_ahead  = pass_start ? tap_state[1] : tap_state[2];
  assign state_here   = pass_start ? tap_state[0] : tap_state[1];
  assign state_scaled = {state_here[23], state_here, 7'b1000000};

  clock_gate feed_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (test_enable),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed <= lambda * state_ahead + state_scaled;
  end

  // This loop closes in one cycle because section k needs t_(k-1) of the
  // same sample, so only lambda * t_(k-1) and one addition stay on it.
  assign difference = 34'(feed) - lambda * current;
  assign scaled     = 27'(difference >>> 7);

  always_comb begin
    if (!scaled[26] && scaled[25:23] != 3'b000)
      section_next = 24'sh7FFFFF;
    else if (scaled[26] && scaled[25:23] != 3'b111)
      section_next = 24'sh800000;
    else
      section_next = scaled[23:0];
  end

  // current tap t_(k-1), held through step 0
  clock_gate current_gate (
    .clk         (clk),
    .enable      (accept | (running & ~pass_start)),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (accept)
      current <= {{4{sample_data[15]}}, sample_data, 4'b0000};
    else
      current <= section_next;
  end

  assign section_value = current;

endmodule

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
  // Pass control
  // ==========================================================================
  logic       running;
  logic [5:0] step;
  logic       accept;
  logic       last_step;
  logic       section_turn;
  logic       pass_enable;

  assign accept    = sample_valid & ~running;
  assign last_step = running & (step == 6'(LAST_STEP));
  assign section_turn = running & (step <= 6'(SECTIONS));
  assign pass_busy = running;

  // sample strobe to pass_done
  assign pass_enable = sample_valid | running | pass_done;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (pass_enable) begin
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

  // recoded coefficient and sample count
  logic       accept_clk;
  logic [3:0] booth_one;
  logic [3:0] booth_two;
  logic [3:0] loop_negative;
  logic [3:0] feed_negative;
  logic [3:0] sample_count;

  clock_gate accept_gate (
    .clk         (unit_clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (accept_clk)
  );

  // Radix-4 digits of lambda, taken once per sample. The loop adds
  // -lambda * t_(k-1) and the feed adds +lambda * s_(k+1), so each keeps
  // its own sign.
  always_ff @(posedge accept_clk) begin
    for (int j = 0; j < 4; j++) begin
      booth_one[j]     <= digit_one(warp_coef, j);
      booth_two[j]     <= digit_two(warp_coef, j);
      loop_negative[j] <= digit_positive(warp_coef, j);
      feed_negative[j] <= digit_negative(warp_coef, j);
    end
  end

  // The count starts at 15 so that the first sample after reset is number 0.
  always_ff @(posedge accept_clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= 4'hF;
    else
      sample_count <= sample_count + 4'd1;
  end

  // events
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start     <= 1'b0;
      pass_done      <= 1'b0;
      hop_end        <= 1'b0;
      sample_dropped <= 1'b0;
      section_valid  <= 1'b0;
      section_index  <= '0;
    end else if (pass_enable) begin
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

  clock_gate ring_gate (
    .clk         (unit_clk),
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

  // tap reads
  // The band analysis gives no read strobe, so the register loads while the
  // index or its last value is nonzero, which covers every change of index.
  // It also loads while the ring turns, in the cycle after, and while the
  // reset clears the ring without a clock.
  logic index_nonzero;
  logic last_index_nonzero;
  logic read_enable;

  assign index_nonzero = tap_read_index[4:0] != 5'd0;
  assign read_enable   = ~rst_n | running | pass_done | index_nonzero | last_index_nonzero;

  // Only t_0 to t_31 are read, so the top index bit is not decoded.
  always_ff @(posedge unit_clk) begin
    if (read_enable) begin
      tap_read_value     <= tap_state[{1'b0, tap_read_index[4:0]}];
      last_index_nonzero <= index_nonzero;
    end
  end

  // ==========================================================================
  // Allpass sections
  // ==========================================================================
  // Both the feed term and the loop add four partial products of lambda
  // times a tap to a registered operand in one carry-save tree. The sign
  // bit of every partial product is inverted, and the constant row returns
  // the 427 * 2^24 that this adds together with the +1 of each negated row.
  logic               feed_clk;
  logic signed [23:0] state_ahead;
  logic signed [23:0] state_here;
  logic [32:0]        feed_rows [6];
  logic [32:0]        feed_upper_sum;
  logic [32:0]        feed_upper_carry;
  logic [32:0]        feed_lower_sum;
  logic [32:0]        feed_lower_carry;
  logic [32:0]        feed_merged_sum;
  logic [32:0]        feed_merged_carry;
  logic [32:0]        feed_final_sum;
  logic [32:0]        feed_final_carry;
  logic signed [31:0] feed;

  // feed term q_(k+1), one step ahead of its section, with the rounding
  // constant 64 placed below s_k << 7
  assign state_ahead = pass_start ? tap_state[1] : tap_state[2];
  assign state_here  = pass_start ? tap_state[0] : tap_state[1];

  always_comb begin
    for (int j = 0; j < 4; j++)
      feed_rows[j] = 33'(booth_row(state_ahead, booth_one[j], booth_two[j], feed_negative[j])) << (2 * j);
    feed_rows[4] = {{2{state_here[23]}}, state_here, 7'b1000000};
    feed_rows[5] = correction(feed_negative);
  end

  assign feed_upper_sum    = feed_rows[0] ^ feed_rows[1] ^ feed_rows[2];
  assign feed_upper_carry  = carry(feed_rows[0], feed_rows[1], feed_rows[2]);
  assign feed_lower_sum    = feed_rows[3] ^ feed_rows[4] ^ feed_rows[5];
  assign feed_lower_carry  = carry(feed_rows[3], feed_rows[4], feed_rows[5]);
  assign feed_merged_sum   = feed_upper_sum ^ feed_upper_carry ^ feed_lower_sum;
  assign feed_merged_carry = carry(feed_upper_sum, feed_upper_carry, feed_lower_sum);
  assign feed_final_sum    = feed_merged_sum ^ feed_merged_carry ^ feed_lower_carry;
  assign feed_final_carry  = carry(feed_merged_sum, feed_merged_carry, feed_lower_carry);

  clock_gate feed_gate (
    .clk         (unit_clk),
    .enable      (running),
    .test_enable (test_enable),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed <= 32'(feed_final_sum + feed_final_carry);
  end

  // Section loop
  // This loop closes in one cycle because section k needs t_(k-1) of the
  // same sample. Only the digit selection, three carry-save levels and one
  // 30-bit addition remain on it.
  logic               current_clk;
  logic signed [23:0] loop_tap_n;
  logic [32:0]        loop_rows [6];
  logic [32:0]        upper_sum;
  logic [32:0]        upper_carry;
  logic [32:0]        lower_sum;
  logic [32:0]        lower_carry;
  logic [32:0]        merged_sum;
  logic [32:0]        merged_carry;
  logic [32:0]        final_sum;
  logic [32:0]        final_carry;
  logic [30:0]        low_total;
  logic [2:0]         top_plain;
  logic [2:0]         top_carried;
  logic               in_range;
  logic               negative;
  logic signed [23:0] section_next;

  always_comb begin
    for (int j = 0; j < 4; j++)
      loop_rows[j] = 33'(booth_row(~loop_tap_n, booth_one[j], booth_two[j], loop_negative[j])) << (2 * j);
    loop_rows[4] = {feed[31], feed};
    loop_rows[5] = correction(loop_negative);
  end

  assign upper_sum    = loop_rows[0] ^ loop_rows[1] ^ loop_rows[2];
  assign upper_carry  = carry(loop_rows[0], loop_rows[1], loop_rows[2]);
  assign lower_sum    = loop_rows[3] ^ loop_rows[4] ^ loop_rows[5];
  assign lower_carry  = carry(loop_rows[3], loop_rows[4], loop_rows[5]);
  assign merged_sum   = upper_sum ^ upper_carry ^ lower_sum;
  assign merged_carry = carry(upper_sum, upper_carry, lower_sum);
  assign final_sum    = merged_sum ^ merged_carry ^ lower_carry;
  assign final_carry  = carry(merged_sum, merged_carry, lower_carry);

  // The difference fits in 33 bits, and t_k is its bits 30 to 7. Bits 32 to
  // 30 are summed for both values of the carry into bit 30, so the range
  // check waits only for that carry and not for the full sum.
  assign low_total   = {1'b0, final_sum[29:0]} + {1'b0, final_carry[29:0]};
  assign top_plain   = final_sum[32:30] + final_carry[32:30];
  assign top_carried = final_sum[32:30] + final_carry[32:30] + 3'd1;
  assign in_range    = low_total[30] ? (top_carried == 3'b000 || top_carried == 3'b111)
                                     : (top_plain == 3'b000 || top_plain == 3'b111);
  assign negative    = low_total[30] ? top_carried[2] : top_plain[2];

  always_comb begin
    if (in_range)
      section_next = {negative, low_total[29:7]};
    else
      section_next = {negative, {23{~negative}}};
  end

  // current tap t_(k-1), held through step 0
  clock_gate current_gate (
    .clk         (unit_clk),
    .enable      (accept | (running & ~pass_start)),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  // loop_tap_n is a second copy of the tap that drives only the partial
  // products, so the loop does not share the fanout of current to the output
  // filter and the ring. It is stored complemented because synthesis merges
  // a plain copy back into current.
  always_ff @(posedge current_clk) begin
    if (accept) begin
      current    <= {{4{sample_data[15]}}, sample_data, 4'b0000};
      loop_tap_n <= ~{{4{sample_data[15]}}, sample_data, 4'b0000};
    end else begin
      current    <= section_next;
      loop_tap_n <= ~section_next;
    end
  end

  assign section_value = current;

  // ==========================================================================
  // Unit enable
  // ==========================================================================
  // The fine gates open only within pass_enable, and read_enable includes
  // the reset.
  assign unit_enable = pass_enable | read_enable;

  // ==========================================================================
  // Digit recoding and partial products
  // ==========================================================================
  // digit j of lambda is -2 b(2j+1) + b(2j) + b(2j-1), with b(-1) = 0
  function automatic logic [2:0] digit_bits(input logic [7:0] coefficient, input int j);
    return {coefficient[2 * j + 1], coefficient[2 * j], (j == 0) ? 1'b0 : coefficient[2 * j - 1]};
  endfunction

  function automatic logic digit_one(input logic [7:0] coefficient, input int j);
    logic [2:0] bits;
    bits = digit_bits(coefficient, j);
    return bits[1] ^ bits[0];
  endfunction

  function automatic logic digit_two(input logic [7:0] coefficient, input int j);
    logic [2:0] bits;
    bits = digit_bits(coefficient, j);
    return (bits == 3'b100) || (bits == 3'b011);
  endfunction

  function automatic logic digit_positive(input logic [7:0] coefficient, input int j);
    logic [2:0] bits;
    bits = digit_bits(coefficient, j);
    return !bits[2] && (bits[1] || bits[0]);
  endfunction

  function automatic logic digit_negative(input logic [7:0] coefficient, input int j);
    logic [2:0] bits;
    bits = digit_bits(coefficient, j);
    return bits[2] && !(bits[1] && bits[0]);
  endfunction

  // one partial product, 25 bits with the sign bit inverted
  function automatic logic [24:0] booth_row(input logic [23:0] value, input logic one, input logic two,
                                            input logic invert);
    logic [24:0] magnitude;
    magnitude = ({25{one}} & {value[23], value}) | ({25{two}} & {value, 1'b0});
    return {~(magnitude[24] ^ invert), magnitude[23:0] ^ {24{invert}}};
  endfunction

  function automatic logic [32:0] correction(input logic [3:0] invert);
    return {9'b110101011, 17'd0, invert[3], 1'b0, invert[2], 1'b0, invert[1], 1'b0, invert[0]};
  endfunction

  function automatic logic [32:0] carry(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    return {(a[31:0] & b[31:0]) | (a[31:0] & c[31:0]) | (b[31:0] & c[31:0]), 1'b0};
  endfunction

  // ==========================================================================
  // Assertions
  // ==========================================================================
  pass_registers_rest : assert property (@(posedge clk) disable iff (!rst_n)
    pass_enable || {pass_start, hop_end, sample_dropped, section_valid, step, section_index} == '0);

  read_register_current : assert property (@(posedge clk) disable iff (!rst_n)
    read_enable || tap_read_value == tap_state[{1'b0, tap_read_index[4:0]}]);

endmodule

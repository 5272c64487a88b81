// ============================================================================
// coef_unit.sv : gain limiting, smoothing, cepstrum and FIR targets
// ============================================================================
module coef_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // log-gains from the dense layer
  input  logic        gain_valid,
  input  logic [4:0]  gain_index,
  input  logic [15:0] gain_value,

  // hop sequence and parameters
  input  logic        engine_busy,
  input  logic        start,
  input  logic [7:0]  limit_knee,
  input  logic [7:0]  limit_slope,
  input  logic [7:0]  limit_floor,
  input  logic [1:0]  release_shift,
  input  logic [2:0]  hop_slot,
  output logic        done,

  // targets to the output filter
  input  logic        target_send,
  output logic        target_valid,
  output logic [5:0]  target_index,
  output logic [19:0] target_value,

  // configuration readback
  input  logic        history_read_request,
  input  logic [7:0]  history_read_address,
  output logic        history_read_ack,
  output logic [15:0] history_read_data,
  output logic        history_clear_done,

  // history SRAM pins
  output logic        history_clk,
  output logic        history_enable,
  output logic        history_write,
  output logic [7:0]  history_address,
  output logic [15:0] history_write_data,
  output logic [15:0] history_write_mask,
  input  logic [15:0] history_read_data_m
);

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

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LIMIT,
    PHASE_RELEASE,
    PHASE_FOLD,
    PHASE_CEPSTRUM,
    PHASE_EXP,
    PHASE_RECURSION,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_CEPSTRUM,
    SLOT_SUM,
    SLOT_DIFFERENCE,
    SLOT_EXP,
    SLOT_TERM,
    SLOT_RECIP
  } slot_t;

  // ==========================================================================
  // Saturation
  // ==========================================================================
  function automatic logic signed [15:0] sat16(input logic signed [45:0] value);
    if (value > 46'sd32767) begin
      return 16'sd32767;
    end else if (value < -46'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [45:0] value);
    if (value > 46'sd524287) begin
      return 20'sd524287;
    end else if (value < -46'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [45:0] value);
    if (value > 46'sd8388607) begin
      return 24'sd8388607;
    end else if (value < -46'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  localparam logic signed [20:0] LOG_SCALE = 21'sd2841;
  localparam logic signed [20:0] EXP_SCALE = 21'sd5909;

  // ==========================================================================
  // Limiting
  // ==========================================================================
  // Gains are limited as they arrive and written to the history at once.
  logic               limit_clk1;
  logic               limit_clk2;
  logic               limit_valid1;
  logic               limit_valid2;
  logic               limit_load;
  logic signed [16:0] excess_next;
  logic signed [7:0]  lower_next;
  logic [4:0]         limit_index1;
  logic [4:0]         limit_index2;
  logic               above1;
  logic               above2;
  logic [15:0]        excess;
  logic signed [7:0]  lower1;
  logic signed [7:0]  lower2;
  logic [15:0]        sloped;
  logic signed [16:0] knee_path;
  logic signed [7:0]  upper;
  logic signed [7:0]  limited;

  // Below the knee the result is max(G, floor), which lies in 8 bits.
  assign excess_next = $signed(gain_value) - 17'($signed(limit_knee));
  assign lower_next  = 8'(($signed(gain_value) < 16'($signed(limit_floor))) ? 16'($signed(limit_floor)) : $signed(gain_value));
  assign limit_load  = gain_valid | limit_valid1 | limit_valid2;

  clock_gate limit_gate1 (
    .clk         (unit_clk),
    .enable      (gain_valid),
    .test_enable (test_enable),
    .gated_clk   (limit_clk1)
  );

  clock_gate limit_gate2 (
    .clk         (unit_clk),
    .enable      (limit_valid1),
    .test_enable (test_enable),
    .gated_clk   (limit_clk2)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_valid1 <= 1'b0;
      limit_valid2 <= 1'b0;
    end else if (limit_load) begin
      limit_valid1 <= gain_valid;
      limit_valid2 <= limit_valid1;
    end
  end

  always_ff @(posedge limit_clk1) begin
    limit_index1 <= gain_index;
    above1       <= excess_next > 17'sd0;
    excess       <= excess_next[15:0];
    lower1       <= lower_next;
  end

  always_ff @(posedge limit_clk2) begin
    limit_index2 <= limit_index1;
    above2       <= above1;
    sloped       <= 16'((24'(excess) * 24'(limit_slope)) >> 8);
    lower2       <= lower1;
  end

  assign knee_path = 17'($signed(limit_knee)) + $signed({1'b0, sloped});

  always_comb begin
    if (knee_path > 17'sd127) begin
      upper = 8'sd127;
    end else if (knee_path < 17'($signed(limit_floor))) begin
      upper = $signed(limit_floor);
    end else begin
      upper = knee_path[7:0];
    end
  end

  assign limited = above2 ? upper : lower2;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Issue gaps keep a slot from reading a result that is still in the
  // multiplier pipeline, four stages from issue to write-back.
  phase_t     phase;
  logic [3:0] gap;
  logic [5:0] count_n;
  logic [5:0] count_k;
  logic [2:0] count_i;
  logic [5:0] offset;
  logic [2:0] age_last;
  logic       issuing;
  logic       term_turn;
  logic       recip_pending;
  logic [1:0] recip_delay;
  logic [4:0] recip_index;
  logic       recip_due;
  logic       advance;
  logic [5:0] c_place;
  logic       sum_pending;
  logic       diff_pending;
  logic       c_aligned;
  logic       running;
  logic       sequence_load;

  assign age_last  = 3'((4'd1 << release_shift) - 4'd1);
  assign issuing   = gap == 4'd0;
  assign term_turn = (phase == PHASE_RECURSION) & (count_k != 6'd0);
  assign recip_due = recip_pending & (recip_delay == 2'd0);
  assign c_aligned = (c_place == 6'd32) & ~sum_pending & ~diff_pending;

  // A division slot that falls due on a term turn holds the rings for one
  // cycle. This happens only after the last term of h_31.
  assign advance = (phase == PHASE_RECURSION) & issuing & ~(recip_due & term_turn);

  // In idle with done low, gap and the division slot have already settled
  // (idle_settled), so the sequence loads only on start.
  assign running       = phase != PHASE_IDLE;
  assign sequence_load = start | running | done;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      gap           <= '0;
      count_n       <= '0;
      count_k       <= '0;
      count_i       <= '0;
      offset        <= '0;
      recip_pending <= 1'b0;
      recip_delay   <= '0;
      recip_index   <= '0;
      done          <= 1'b0;
    end else if (sequence_load) begin
      done <= 1'b0;
      if (recip_pending && recip_delay != 2'd0) begin
        recip_delay <= recip_delay - 2'd1;
      end

      if (!issuing) begin
        gap <= gap - 4'd1;
      end else begin
        case (phase)
          PHASE_IDLE: begin
            if (start) begin
              phase <= PHASE_LIMIT;
            end
          end

          PHASE_LIMIT: begin
            if (!limit_valid1 && !limit_valid2) begin
              phase   <= PHASE_RELEASE;
              count_k <= '0;
              count_i <= '0;
            end
          end

          // band turn count_k (odd bands first), age count_i
          PHASE_RELEASE: begin
            if (count_i == age_last) begin
              count_i <= '0;
              count_k <= count_k + 6'd1;
              if (count_k == 6'd31) begin
                phase   <= PHASE_FOLD;
                count_k <= '0;
                gap     <= 4'd3;
              end
            end else begin
              count_i <= count_i + 3'd1;
            end
          end

          // Nyquist copy, then 16 turns to bring S_0 to the head
          PHASE_FOLD: begin
            count_k <= count_k + 6'd1;
            if (count_k == 6'd16) begin
              phase   <= PHASE_CEPSTRUM;
              count_k <= '0;
              count_n <= '0;
            end
          end

          // n = count_n, slot count_k
          PHASE_CEPSTRUM: begin
            if (count_k == 6'd36) begin
              count_k <= '0;
              count_n <= count_n + 6'd1;
              if (count_n == 6'd16) begin
                phase <= PHASE_EXP;
                gap   <= 4'd4;
              end
            end else begin
              count_k <= count_k + 6'd1;
            end
          end

          PHASE_EXP: begin
            if (c_aligned) begin
              phase   <= PHASE_RECURSION;
              count_n <= 6'd1;
              count_k <= 6'd1;
              offset  <= '0;
              gap     <= 4'd4;
            end
          end

          // Period count_n turns the h ring once. Term k = count_k of h_n is
          // issued in turn n - k, and h_(n-1) is written in turn n - 1.
          // Period 33 issues no term and only writes h_32.
          PHASE_RECURSION: begin
            if (recip_due) begin
              recip_pending <= 1'b0;
            end
            if (advance) begin
              if (term_turn && count_k == 6'd1) begin
                recip_pending <= 1'b1;
                recip_delay   <= 2'd2;
                recip_index   <= count_n[4:0];
              end
              if (offset == 6'd32) begin
                offset  <= '0;
                count_n <= count_n + 6'd1;
                count_k <= (count_n == 6'd32) ? 6'd0 : count_n + 6'd1;
                if (count_n == 6'd33) begin
                  phase <= PHASE_FINISH;
                end
              end else begin
                offset <= offset + 6'd1;
                if (term_turn) begin
                  count_k <= count_k - 6'd1;
                end
              end
            end
          end

          PHASE_FINISH: begin
            done  <= 1'b1;
            phase <= PHASE_IDLE;
          end

          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // History SRAM
  // ==========================================================================
  logic       clearing;
  logic [7:0] clear_address;
  logic       history_busy;
  logic       released;
  logic       release_issue;
  logic       readback_issue;
  logic       readback_pending;
  logic       port_access;
  logic       port_write;
  logic [7:0] port_address;
  logic [15:0] port_data;
  logic       port_clk;
  logic       capture_clk;
  logic [15:0] capture;
  logic       read_release1;
  logic       read_release2;
  logic       read_release3;
  logic       read_readback1;
  logic       read_readback2;
  logic       read_first1;
  logic       read_first2;
  logic       read_first3;
  logic       read_last1;
  logic       read_last2;
  logic       read_last3;
  logic       clear_load;
  logic       release_last;
  logic       release_clear;
  logic       pin_load;
  logic       tag_load;

  // A hop owns the history from its start to its last release read, so a
  // readback in that window returns the hop's new values.
  assign history_busy   = engine_busy & ~released;
  assign release_issue  = (phase == PHASE_RELEASE) & issuing;
  assign readback_issue = history_read_request & ~readback_pending & ~history_busy & ~clearing & ~limit_valid2 & ~release_issue;
  assign release_last   = release_issue & (count_k == 6'd31) & (count_i == age_last);

  always_comb begin
    port_access  = 1'b1;
    port_write   = 1'b0;
    port_address = history_read_address;
    port_data    = '0;
    if (clearing) begin
      port_write   = 1'b1;
      port_address = clear_address;
    end else if (limit_valid2) begin
      port_write   = 1'b1;
      port_address = {hop_slot, limit_index2};
      port_data    = 16'(limited);
    end else if (release_issue) begin
      port_address = {hop_slot - count_i, count_k[3:0], ~count_k[4]};
    end else if (!readback_issue) begin
      port_access  = 1'b0;
    end
  end

  // Clear, release and readback flags
  assign clear_load    = clearing | ~history_clear_done;
  assign release_clear = released & ~engine_busy;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing           <= 1'b1;
      clear_address      <= '0;
      history_clear_done <= 1'b0;
      released           <= 1'b0;
      readback_pending   <= 1'b0;
    end else begin
      if (clear_load) begin
        if (clearing) begin
          clear_address <= clear_address + 8'd1;
        end
        if (clearing && clear_address == 8'd255) begin
          clearing <= 1'b0;
        end
        history_clear_done <= ~clearing;
      end

      if (release_clear) begin
        released <= 1'b0;
      end else if (engine_busy && release_last) begin
        released <= 1'b1;
      end

      if (readback_issue) begin
        readback_pending <= 1'b1;
      end else if (history_read_ack) begin
        readback_pending <= 1'b0;
      end
    end
  end

  // Port registers
  clock_gate port_gate (
    .clk         (unit_clk),
    .enable      (port_access),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  assign pin_load = port_access | history_enable;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_enable <= 1'b0;
      history_write  <= 1'b0;
    end else if (pin_load) begin
      history_enable <= port_access;
      history_write  <= port_write;
    end
  end

  always_ff @(posedge port_clk) begin
    history_address    <= port_address;
    history_write_data <= port_data;
  end

  assign history_write_mask = '1;

  clock_gate macro_gate (
    .clk         (unit_clk),
    .enable      (history_enable),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  // Read tags, port stage to capture stage
  // read_first and read_last are used only beside read_release3, so they
  // load with the tags and hold stale values in between.
  assign tag_load = release_issue | read_release1 | read_release2 | read_release3 | readback_issue | read_readback1 | read_readback2 | history_read_ack;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_release1    <= 1'b0;
      read_release2    <= 1'b0;
      read_release3    <= 1'b0;
      read_readback1   <= 1'b0;
      read_readback2   <= 1'b0;
      history_read_ack <= 1'b0;
      read_first1      <= 1'b0;
      read_first2      <= 1'b0;
      read_first3      <= 1'b0;
      read_last1       <= 1'b0;
      read_last2       <= 1'b0;
      read_last3       <= 1'b0;
    end else if (tag_load) begin
      read_release1    <= release_issue;
      read_release2    <= read_release1;
      read_release3    <= read_release2;
      read_readback1   <= readback_issue;
      read_readback2   <= read_readback1;
      history_read_ack <= read_readback2;
      read_first1      <= count_i == 3'd0;
      read_first2      <= read_first1;
      read_first3      <= read_first2;
      read_last1       <= count_i == age_last;
      read_last2       <= read_last1;
      read_last3       <= read_last2;
    end
  end

  // The macro's clock-to-output leaves no room for logic before this register.
  clock_gate capture_gate (
    .clk         (unit_clk),
    .enable      (read_release2 | read_readback2),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= history_read_data_m;
  end

  assign history_read_data = capture;

  // ==========================================================================
  // Attack and release
  // ==========================================================================
  logic               release_clk;
  logic signed [7:0]  history_value;
  logic signed [10:0] release_total;
  logic signed [10:0] release_sum;
  logic signed [7:0]  release_gain;
  logic signed [7:0]  newest;
  logic signed [10:0] release_mean;
  logic signed [7:0]  smoothed;
  logic               smoothed_valid;

  // History words hold limited gains, which lie in 8 bits.
  assign history_value  = capture[7:0];
  assign release_total  = (read_first3 ? 11'sd0 : release_sum) + 11'(history_value);
  assign newest         = read_first3 ? history_value : release_gain;
  assign release_mean   = release_total >>> release_shift;
  assign smoothed       = (release_mean < 11'(newest)) ? release_mean[7:0] : newest;
  assign smoothed_valid = read_release3 & read_last3;

  clock_gate release_gate (
    .clk         (unit_clk),
    .enable      (read_release3),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_sum  <= release_total;
    release_gain <= newest;
  end

  // ==========================================================================
  // Rings
  // ==========================================================================
  // Both rings turn towards entry 0, which is read, and take a new value in
  // entry 32 in place of the one that leaves entry 0.
  //
  // The release takes the odd bands first, so the h ring fills with
  // S_1, S_3, ..., S_31, S_0, S_2, ..., S_30. The fold appends S_31 for the
  // Nyquist point and turns S_0 to the head, after which one turn of the
  // ring is one cepstrum pass in slot order. In the recursion h_j holds the
  // place that is at the head in turn j of every period.
  logic               h_clk;
  logic               h_step;
  logic               fold_turn;
  logic               cepstrum_turn;
  logic               h_write;
  logic signed [19:0] h_in;
  logic signed [19:0] h_ring [33];
  logic signed [19:0] latest;
  logic               streaming;

  assign fold_turn     = (phase == PHASE_FOLD) & issuing;
  assign cepstrum_turn = (phase == PHASE_CEPSTRUM) & issuing & (count_k < 6'd33);
  assign h_write       = advance & (offset == count_n - 6'd1);
  assign h_step        = smoothed_valid | fold_turn | cepstrum_turn | advance | streaming;

  always_comb begin
    if (smoothed_valid) begin
      h_in = 20'(smoothed);
    end else if (fold_turn && count_k == 6'd0) begin
      h_in = h_ring[16];
    end else if (h_write) begin
      h_in = latest;
    end else begin
      h_in = h_ring[0];
    end
  end

  clock_gate h_gate (
    .clk         (unit_clk),
    .enable      (h_step),
    .test_enable (test_enable),
    .gated_clk   (h_clk)
  );

  always_ff @(posedge h_clk) begin
    for (int p = 0; p < 32; p++)
      h_ring[p] <= h_ring[p+1];
    h_ring[32] <= h_in;
  end

  // The c ring turns on every cycle of the cepstrum, and each c_k is held
  // until place -k mod 33 reaches the head, so the ring holds c_0, c_32,
  // c_31, ..., c_1 in turn order. c_place numbers the place at the head.
  // A period of the recursion turns it 32 times and so starts one place
  // back, with c_n at the head.
  logic               c_clk;
  logic               c_step;
  logic signed [15:0] c_in;
  logic signed [15:0] c_ring [33];
  logic               sum_clk;
  logic               diff_clk;
  logic [4:0]         sum_count;
  logic signed [15:0] sum_hold;
  logic signed [15:0] diff_hold;
  logic [5:0]         sum_place;
  logic [5:0]         diff_place;
  logic               sum_write;
  logic               diff_write;
  slot_t              result_kind;
  logic               result_wide;
  logic signed [45:0] acc;
  logic signed [19:0] exp_value;
  logic signed [19:0] quotient;

  assign c_step     = (phase == PHASE_CEPSTRUM) | ((phase == PHASE_EXP) & ~c_aligned) | (advance & (offset != 6'd32));
  assign sum_write  = sum_pending & (c_place == sum_place);
  assign diff_write = diff_pending & (c_place == diff_place);
  assign c_in       = sum_write ? sum_hold : diff_write ? diff_hold : c_ring[0];

  clock_gate c_gate (
    .clk         (unit_clk),
    .enable      (c_step),
    .test_enable (test_enable),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    for (int p = 0; p < 32; p++)
      c_ring[p] <= c_ring[p+1];
    c_ring[32] <= c_in;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_place      <= '0;
      sum_count    <= '0;
      sum_pending  <= 1'b0;
      diff_pending <= 1'b0;
    end else begin
      if (c_step) begin
        c_place <= (c_place == 6'd32) ? 6'd0 : c_place + 6'd1;
      end

      if (phase == PHASE_FOLD) begin
        sum_count <= '0;
      end else if (result_kind == SLOT_SUM) begin
        sum_count <= sum_count + 5'd1;
      end

      if (result_kind == SLOT_SUM) begin
        sum_pending <= 1'b1;
      end else if (sum_write && c_step) begin
        sum_pending <= 1'b0;
      end

      if (result_kind == SLOT_DIFFERENCE) begin
        diff_pending <= 1'b1;
      end else if (diff_write && c_step) begin
        diff_pending <= 1'b0;
      end
    end
  end

  // c_n from a_n and c_(32-n) from a_(32-n), the latter one cycle later
  // when sum_count already reads n + 1
  clock_gate sum_gate (
    .clk         (unit_clk),
    .enable      (result_kind == SLOT_SUM),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  clock_gate diff_gate (
    .clk         (unit_clk),
    .enable      (result_kind == SLOT_DIFFERENCE),
    .test_enable (test_enable),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_hold  <= sat16(result_wide ? acc >>> 20 : acc >>> 19);
    sum_place <= (sum_count == 5'd0) ? 6'd0 : 6'(6'd33 - 6'(sum_count));
  end

  always_ff @(posedge diff_clk) begin
    diff_hold  <= sat16(acc >>> 19);
    diff_place <= 6'(sum_count);
  end

  // ==========================================================================
  // Target stream
  // ==========================================================================
  // One turn of the h ring sends h_0 to h_32 and leaves it as it was, so a
  // second send repeats the targets.
  logic       target_clk;
  logic [5:0] target_next;
  logic       target_load;

  assign target_next = target_send ? 6'd0 : target_index + 6'd1;
  assign streaming   = target_send | (target_valid & (target_index != 6'd32));
  assign target_load = target_send | target_valid;

  clock_gate target_gate (
    .clk         (unit_clk),
    .enable      (streaming),
    .test_enable (test_enable),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid <= 1'b0;
    end else if (target_load) begin
      target_valid <= streaming;
    end
  end

  always_ff @(posedge target_clk) begin
    target_index <= target_next;
    target_value <= h_ring[0];
  end

  // ==========================================================================
  // Slot issue
  // ==========================================================================
  logic [5:0]         cepstrum_band;
  logic [5:0]         cepstrum_product;
  logic signed [11:0] cosine;
  logic               halve;
  logic signed [7:0]  spectrum;
  logic [16:0]        reciprocal;
  slot_t              issue_kind;
  logic               issue_load;
  logic               issue_save;
  logic               issue_wide;
  logic signed [23:0] issue_a;
  logic signed [20:0] issue_b;

  // Slots 0 to 16 take the even bands and the Nyquist point (k = 32, from
  // S_31), slots 17 to 32 the odd bands, so that a_n = E + O and
  // a_(32-n) = E - O.
  assign cepstrum_band    = (count_k < 6'd17) ? 6'(2 * count_k) : 6'(2 * count_k - 6'd33);
  assign cepstrum_product = 6'(count_n * cepstrum_band);
  assign halve            = (cepstrum_band == 6'd0) | (cepstrum_band == 6'd32);
  assign spectrum         = halve ? $signed(h_ring[0][7:0]) >>> 1 : $signed(h_ring[0][7:0]);

  cosine_table cepstrum_table (
    .phase ({cepstrum_product, 1'b0}),
    .value (cosine)
  );

  // RECIP(n) = round(65536 / n)
  always_comb begin
    case (recip_index)
      5'd1:    reciprocal = 17'd65536;
      5'd2:    reciprocal = 17'd32768;
      5'd3:    reciprocal = 17'd21845;
      5'd4:    reciprocal = 17'd16384;
      5'd5:    reciprocal = 17'd13107;
      5'd6:    reciprocal = 17'd10923;
      5'd7:    reciprocal = 17'd9362;
      5'd8:    reciprocal = 17'd8192;
      5'd9:    reciprocal = 17'd7282;
      5'd10:   reciprocal = 17'd6554;
      5'd11:   reciprocal = 17'd5958;
      5'd12:   reciprocal = 17'd5461;
      5'd13:   reciprocal = 17'd5041;
      5'd14:   reciprocal = 17'd4681;
      5'd15:   reciprocal = 17'd4369;
      5'd16:   reciprocal = 17'd4096;
      5'd17:   reciprocal = 17'd3855;
      5'd18:   reciprocal = 17'd3641;
      5'd19:   reciprocal = 17'd3449;
      5'd20:   reciprocal = 17'd3277;
      5'd21:   reciprocal = 17'd3121;
      5'd22:   reciprocal = 17'd2979;
      5'd23:   reciprocal = 17'd2849;
      5'd24:   reciprocal = 17'd2731;
      5'd25:   reciprocal = 17'd2621;
      5'd26:   reciprocal = 17'd2521;
      5'd27:   reciprocal = 17'd2427;
      5'd28:   reciprocal = 17'd2341;
      5'd29:   reciprocal = 17'd2260;
      5'd30:   reciprocal = 17'd2185;
      5'd31:   reciprocal = 17'd2114;
      default: reciprocal = 17'd2048;
    endcase
  end

  // Terms of h_n are taken from k = n down to k = 1, which reads h_0 to
  // h_(n-1) in ring order. The accumulator holds every sum exactly, so the
  // order does not change h_n. h_(n-1) is still in latest when term k = 1
  // needs it.
  always_comb begin
    issue_kind = SLOT_NONE;
    issue_load = 1'b0;
    issue_save = 1'b0;
    issue_wide = 1'b0;
    issue_a    = 24'(c_ring[0]);
    issue_b    = 21'(h_ring[0]);
    if (issuing) begin
      case (phase)
        PHASE_CEPSTRUM: begin
          issue_a = 24'(spectrum);
          issue_b = 21'(cosine);
          if (count_k < 6'd33) begin
            issue_kind = SLOT_CEPSTRUM;
            issue_load = (count_k == 6'd0) | (count_k == 6'd17);
            issue_save = count_k == 6'd17;
          end else if (count_k == 6'd35) begin
            issue_kind = SLOT_SUM;
            issue_wide = count_n == 6'd0;
            issue_b    = LOG_SCALE;
          end else if (count_k == 6'd36 && count_n != 6'd16) begin
            issue_kind = SLOT_DIFFERENCE;
            issue_b    = LOG_SCALE;
          end
        end

        PHASE_EXP: begin
          if (c_aligned) begin
            issue_kind = SLOT_EXP;
            issue_a    = 24'(c_ring[1]);
            issue_b    = EXP_SCALE;
          end
        end

        PHASE_RECURSION: begin
          if (recip_due) begin
            issue_kind = SLOT_RECIP;
            issue_b    = 21'($signed({1'b0, reciprocal}));
          end else if (term_turn) begin
            issue_kind = SLOT_TERM;
            issue_load = count_k == count_n;
            if (count_k == 6'd1) begin
              issue_b = 21'(latest);
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Multiplier pipeline
  // ==========================================================================
  // Stages: fetch, operand, partial products, accumulator, write-back.
  logic               fetch_clk;
  logic               operand_clk;
  logic               partial_clk;
  logic               acc_clk;
  logic               even_clk;
  slot_t              fetch_kind;
  slot_t              operand_kind;
  slot_t              product_kind;
  logic               fetch_load;
  logic               fetch_save;
  logic               fetch_wide;
  logic               operand_load;
  logic               operand_save;
  logic               operand_wide;
  logic               product_load;
  logic               product_save;
  logic               product_wide;
  logic signed [23:0] fetch_a;
  logic signed [20:0] fetch_b;
  logic [5:0]         fetch_weight;
  logic signed [22:0] weighted;
  logic signed [23:0] operand_next;
  logic signed [23:0] operand_a;
  logic signed [20:0] operand_b;
  logic               product_add;
  logic signed [45:0] acc_base;
  logic signed [22:0] even_sum;
  logic               slot_busy;
  logic               slot_load;

  assign slot_busy = (fetch_kind != SLOT_NONE) | (operand_kind != SLOT_NONE) | (product_kind != SLOT_NONE) | (result_kind != SLOT_NONE);
  assign slot_load = (issue_kind != SLOT_NONE) | slot_busy;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_kind   <= SLOT_NONE;
      fetch_load   <= 1'b0;
      fetch_save   <= 1'b0;
      fetch_wide   <= 1'b0;
      operand_kind <= SLOT_NONE;
      operand_load <= 1'b0;
      operand_save <= 1'b0;
      operand_wide <= 1'b0;
      product_kind <= SLOT_NONE;
      product_load <= 1'b0;
      product_save <= 1'b0;
      product_wide <= 1'b0;
      result_kind  <= SLOT_NONE;
      result_wide  <= 1'b0;
    end else if (slot_load) begin
      fetch_kind   <= issue_kind;
      fetch_load   <= issue_load;
      fetch_save   <= issue_save;
      fetch_wide   <= issue_wide;
      operand_kind <= fetch_kind;
      operand_load <= fetch_load;
      operand_save <= fetch_save;
      operand_wide <= fetch_wide;
      product_kind <= operand_kind;
      product_load <= operand_load;
      product_save <= operand_save;
      product_wide <= operand_wide;
      result_kind  <= product_kind;
      result_wide  <= product_wide;
    end
  end

  // Fetch
  clock_gate fetch_gate (
    .clk         (unit_clk),
    .enable      (issue_kind != SLOT_NONE),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_a      <= issue_a;
    fetch_b      <= issue_b;
    fetch_weight <= count_k;
  end

  // Operand
  assign weighted = $signed({1'b0, fetch_weight}) * $signed(fetch_a[15:0]);

  always_comb begin
    case (fetch_kind)
      SLOT_TERM:       operand_next = 24'(weighted);
      SLOT_SUM:        operand_next = 24'(even_sum) + acc[23:0];
      SLOT_DIFFERENCE: operand_next = 24'(even_sum) - acc[23:0];
      SLOT_RECIP:      operand_next = sat24(acc >>> 12);
      default:         operand_next = fetch_a;
    endcase
  end

  clock_gate operand_gate (
    .clk         (unit_clk),
    .enable      (fetch_kind != SLOT_NONE),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_next;
    operand_b <= fetch_b;
  end

  // Partial products
  // operand_b is recoded into eleven radix-4 digits, and the rows are reduced
  // to a carry-save pair that the accumulator takes in its one addition.
  logic [45:0] product_rows [12];
  logic [45:0] level1 [8];
  logic [45:0] level2 [6];
  logic [45:0] level3 [4];
  logic [45:0] level4 [3];
  logic [45:0] product_sum;
  logic [45:0] product_carry;

  clock_gate partial_gate (
    .clk         (unit_clk),
    .enable      (operand_kind != SLOT_NONE),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  // Each row has its sign bit inverted. The last row adds 0x2AAAAB * 2^24,
  // which cancels those sign bits modulo 2^46, and the +1 of every negated
  // row.
  always_comb begin
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic        invert;
    logic [24:0] magnitude;
    product_rows[11] = {22'h2AAAAB, 24'd0};
    for (int j = 0; j < 11; j++) begin
      bits      = {(j == 10) ? operand_b[20] : operand_b[2 * j + 1], operand_b[2 * j], (j == 0) ? 1'b0 : operand_b[2 * j - 1]};
      one       = bits[1] ^ bits[0];
      two       = (bits == 3'b100) || (bits == 3'b011);
      invert    = bits[2] && !(bits[1] && bits[0]);
      magnitude = ({25{one}} & {operand_a[23], operand_a}) | ({25{two}} & {operand_a, 1'b0});
      product_rows[j] = 46'({~(magnitude[24] ^ invert), magnitude[23:0] ^ {24{invert}}}) << (2 * j);
      product_rows[11][2 * j] = invert;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2 * g]     = product_rows[3 * g] ^ product_rows[3 * g + 1] ^ product_rows[3 * g + 2];
      level1[2 * g + 1] = carry(product_rows[3 * g], product_rows[3 * g + 1], product_rows[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level2[2 * g]     = level1[3 * g] ^ level1[3 * g + 1] ^ level1[3 * g + 2];
      level2[2 * g + 1] = carry(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      level3[2 * g]     = level2[3 * g] ^ level2[3 * g + 1] ^ level2[3 * g + 2];
      level3[2 * g + 1] = carry(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  always_ff @(posedge partial_clk) begin
    product_sum   <= level4[0] ^ level4[1] ^ level4[2];
    product_carry <= carry(level4[0], level4[1], level4[2]);
  end

  // Accumulator
  assign product_add = ((product_kind == SLOT_CEPSTRUM) | (product_kind == SLOT_TERM)) & ~product_load;

  // The EXP slot adds 2^19 here, which rounds u = (c_0 x 5909) >>> 12 by
  // 128 before the exponent is split off.
  always_comb begin
    if (product_add) begin
      acc_base = acc;
    end else if (product_kind == SLOT_EXP) begin
      acc_base = 46'sd524288;
    end else begin
      acc_base = '0;
    end
  end

  clock_gate acc_gate (
    .clk         (unit_clk),
    .enable      (product_kind != SLOT_NONE),
    .test_enable (test_enable),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= (acc_base ^ product_sum ^ product_carry) + carry(acc_base, product_sum, product_carry);
  end

  clock_gate even_gate (
    .clk         (unit_clk),
    .enable      (product_save),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sum <= acc[22:0];
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================
  logic signed [4:0] exp_integer;
  logic [16:0]       exp_fraction;

  // h_0 from acc = c_0 x 5909 + 2^19, with i = acc >>> 24 in -12 to 11
  assign exp_integer = acc[28:24];

  // E(j) = round(65536 x 2^(j / 16))
  always_comb begin
    case (acc[23:20])
      4'd0:    exp_fraction = 17'd65536;
      4'd1:    exp_fraction = 17'd68438;
      4'd2:    exp_fraction = 17'd71468;
      4'd3:    exp_fraction = 17'd74632;
      4'd4:    exp_fraction = 17'd77936;
      4'd5:    exp_fraction = 17'd81386;
      4'd6:    exp_fraction = 17'd84990;
      4'd7:    exp_fraction = 17'd88752;
      4'd8:    exp_fraction = 17'd92682;
      4'd9:    exp_fraction = 17'd96785;
      4'd10:   exp_fraction = 17'd101070;
      4'd11:   exp_fraction = 17'd105545;
      4'd12:   exp_fraction = 17'd110218;
      4'd13:   exp_fraction = 17'd115098;
      4'd14:   exp_fraction = 17'd120194;
      default: exp_fraction = 17'd125515;
    endcase
  end

  always_comb begin
    if (exp_integer < 5'sd0) begin
      exp_value = 20'(exp_fraction >> 4'(-exp_integer));
    end else if (exp_integer > 5'sd2) begin
      exp_value = 20'sd524287;
    end else begin
      exp_value = 20'({3'b000, exp_fraction} << exp_integer[1:0]);
    end
  end

  assign quotient = sat20(acc >>> 16);

  // latest holds h_0 from the exponent slot, then each h_n from its
  // division slot
  logic latest_clk;

  clock_gate latest_gate (
    .clk         (unit_clk),
    .enable      ((result_kind == SLOT_EXP) | (result_kind == SLOT_RECIP)),
    .test_enable (test_enable),
    .gated_clk   (latest_clk)
  );

  always_ff @(posedge latest_clk) begin
    latest <= (result_kind == SLOT_EXP) ? exp_value : quotient;
  end

  function automatic logic [45:0] carry(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c);
    return {(a[44:0] & b[44:0]) | (a[44:0] & c[44:0]) | (b[44:0] & c[44:0]), 1'b0};
  endfunction

  // ==========================================================================
  // Unit enable
  // ==========================================================================
  // Slot issue, the ring turns and the ring places change only while running
  // or with a slot in flight, so sequence_load and slot_busy stand in for
  // their enables.
  assign unit_enable = ~rst_n | limit_load | sequence_load | clear_load | release_clear | pin_load | tag_load | slot_busy | target_load;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  start_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(start && phase != PHASE_IDLE));

  gains_before_start : assert property (@(posedge clk) disable iff (!rst_n)
    !(gain_valid && phase != PHASE_IDLE));

  work_in_hop : assert property (@(posedge clk) disable iff (!rst_n)
    !((gain_valid || start) && !engine_busy));

  send_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !(target_send && (phase != PHASE_IDLE || target_valid)));

  history_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    !read_release3 || capture[15:8] == {8{capture[7]}});

  hold_written : assert property (@(posedge clk) disable iff (!rst_n)
    !(((result_kind == SLOT_SUM) && sum_pending) || ((result_kind == SLOT_DIFFERENCE) && diff_pending)));

  idle_settled : assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_IDLE && (gap != 4'd0 || recip_pending)));

  release_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(release_issue && (clearing || limit_valid2)));

endmodule

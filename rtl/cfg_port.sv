// ============================================================================
// cfg_port.sv : configuration packet parser, registers and status
// ============================================================================
module cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // requests
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_first,
  input  logic [31:0] req_data,

  // responses
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        rsp_first,
  output logic [31:0] rsp_data,

  // parameters
  output logic        engine_enable,
  output logic [7:0]  warp_coef,
  output logic [2:0]  norm_shift,
  output logic [7:0]  limit_knee,
  output logic [7:0]  limit_slope,
  output logic [7:0]  limit_floor,
  output logic [1:0]  release_shift,

  // status sources
  input  logic        engine_busy,
  input  logic        sample_dropped,
  input  logic        latency_valid,
  input  logic [7:0]  latency_cycles,
  input  logic        pass_cycles_valid,
  input  logic [15:0] pass_cycles,
  input  logic        ramp_cycles_valid,
  input  logic [15:0] ramp_cycles,

  // weight load
  output logic        weight_load_valid,
  output logic [12:0] weight_load_address,
  output logic [31:0] weight_load_data,

  // memory readback
  output logic        weight_read_request,
  output logic [12:0] weight_read_address,
  input  logic        weight_read_ack,
  input  logic [31:0] weight_read_data,
  output logic        state_read_request,
  output logic [7:0]  state_read_address,
  input  logic        state_read_ack,
  input  logic [31:0] state_read_data,
  output logic        history_read_request,
  output logic [7:0]  history_read_address,
  input  logic        history_read_ack,
  input  logic [15:0] history_read_data,

  // state and history SRAMs cleared
  input  logic        clear_done
);

  // packet types
  localparam logic [3:0] PARAM_WRITE = 4'd1;
  localparam logic [3:0] WEIGHT_LOAD = 4'd2;
  localparam logic [3:0] READBACK    = 4'd3;

  // status codes
  localparam logic [7:0] OK           = 8'd0;
  localparam logic [7:0] UNKNOWN_TYPE = 8'd1;
  localparam logic [7:0] SHORT        = 8'd2;
  localparam logic [7:0] BAD_ADDRESS  = 8'd4;
  localparam logic [7:0] BUSY         = 8'd5;

  // measurement limits
  localparam logic [15:0] PASS_LIMIT    = 16'd3600;
  localparam logic [15:0] RAMP_LIMIT    = 16'd7200;
  localparam logic [7:0]  LATENCY_LIMIT = 8'd44;

  typedef enum logic [2:0] {
    DISCARD,
    IDLE,
    CHECK,
    WRITE,
    READ
  } parse_state_t;

  typedef enum logic [1:0] {
    TARGET_WEIGHT,
    TARGET_STATE,
    TARGET_HISTORY,
    TARGET_REGISTER
  } read_target_t;

  // ==========================================================================
  // Request pins
  // ==========================================================================
  logic        pin_valid;
  logic        pin_ready;
  logic        pin_first;
  logic [31:0] pin_data;
  logic        arrived;

  // Valid is captured raw and qualified with the ready that went out with
  // it, so every request pin sees a flop and nothing else.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_first <= 1'b0;
    end else begin
      pin_valid <= req_valid;
      pin_ready <= req_ready;
      pin_first <= req_first;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= req_data;
  end

  assign arrived = pin_valid && pin_ready;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  logic        take;
  logic        skid_push;
  logic        skid_pop;
  logic [32:0] skid_head;
  logic [1:0]  skid_count;
  logic        skid_empty;
  logic        head_valid;
  logic        head_first;
  logic [31:0] head_data;
  logic        cleared;

  assign skid_empty = skid_count == 2'd0;
  assign skid_push  = arrived && !(skid_empty && take);
  assign skid_pop   = take && !skid_empty;

  cfg_queue #(
    .WIDTH (33)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (skid_push),
    .push_data   ({pin_first, pin_data}),
    .pop         (skid_pop),
    .head_data   (skid_head),
    .count       (skid_count)
  );

  // The parser takes a word straight from the pin register while the buffer is empty.
  assign head_valid = arrived || !skid_empty;
  assign head_first = skid_empty ? pin_first : skid_head[32];
  assign head_data  = skid_empty ? pin_data : skid_head[31:0];

  // Ready is raised only into an empty buffer, because two words can still
  // be on their way when it falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared   <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      cleared   <= cleared || clear_done;
      req_ready <= cleared && !skid_push && (skid_empty || (skid_count == 2'd1 && skid_pop));
    end
  end

  // ==========================================================================
  // Packet registers
  // ==========================================================================
  parse_state_t state;
  parse_state_t next_state;
  logic [3:0]   packet_type;
  logic [11:0]  remaining;
  logic [15:0]  address;
  logic         load_header;
  logic         advance;
  logic         last_word;
  logic         packet_clk;
  logic         type_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
    end else begin
      state <= next_state;
    end
  end

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (load_header || advance),
    .test_enable (test_enable),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 12'd0;
      address   <= 16'd0;
    end else if (load_header) begin
      remaining <= head_data[27:16];
      address   <= head_data[15:0];
    end else begin
      remaining <= remaining - 12'd1;
      address   <= address + 16'd1;
    end
  end

  clock_gate u_type_gate (
    .clk         (clk),
    .enable      (load_header),
    .test_enable (test_enable),
    .gated_clk   (type_clk)
  );

  always_ff @(posedge type_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_type <= 4'd0;
    end else begin
      packet_type <= head_data[31:28];
    end
  end

  assign last_word = remaining == 12'd1;

  // ==========================================================================
  // Header checks
  // ==========================================================================
  logic [16:0] address_limit;
  logic        in_weights;
  logic        in_state;
  logic        in_history;
  logic        in_registers;
  logic        in_parameters;
  logic        range_valid;
  logic [7:0]  check_code;

  // The limit lies one past the last word and keeps its carry, so a packet
  // that wraps past 0xFFFF fails every range.
  assign address_limit = {1'b0, address} + {5'd0, remaining};

  assign in_weights    = address_limit <= 17'h01800;
  assign in_state      = address >= 16'h2000 && address_limit <= 17'h02100;
  assign in_history    = address >= 16'h2100 && address_limit <= 17'h02200;
  assign in_registers  = address >= 16'h3000 && address_limit <= 17'h0300C;
  assign in_parameters = address >= 16'h3000 && address_limit <= 17'h03005;

  always_comb begin
    case (packet_type)
      PARAM_WRITE: range_valid = in_parameters;
      WEIGHT_LOAD: range_valid = in_weights;
      READBACK:    range_valid = in_weights || in_state || in_history || in_registers;
      default:     range_valid = 1'b0;
    endcase
  end

  always_comb begin
    if (packet_type != PARAM_WRITE && packet_type != WEIGHT_LOAD && packet_type != READBACK) begin
      check_code = UNKNOWN_TYPE;
    end else if (remaining != 12'd0 && !range_valid) begin
      check_code = BAD_ADDRESS;
    end else if (packet_type == WEIGHT_LOAD && (engine_enable || engine_busy)) begin
      check_code = BUSY;
    end else begin
      check_code = OK;
    end
  end

  // ==========================================================================
  // Parser
  // ==========================================================================
  logic         space;
  logic         respond;
  logic         respond_status;
  logic [7:0]   respond_code;
  logic [11:0]  respond_count;
  logic [31:0]  respond_data;
  logic         write_word;
  logic         long_word;
  logic         read_issue;
  logic         read_pending;
  logic         read_ack;
  logic [31:0]  read_data;
  logic [31:0]  register_value;
  logic [1:0]   response_count;
  read_target_t read_target;

  assign space = response_count != 2'd2;

  always_comb begin
    next_state     = state;
    take           = 1'b0;
    load_header    = 1'b0;
    advance        = 1'b0;
    write_word     = 1'b0;
    long_word      = 1'b0;
    read_issue     = 1'b0;
    respond        = 1'b0;
    respond_status = 1'b1;
    respond_code   = OK;
    respond_count  = 12'd0;

    case (state)
      // words up to the next header are dropped
      DISCARD: begin
        if (head_valid) begin
          take = 1'b1;
          if (head_first) begin
            load_header = 1'b1;
            next_state  = CHECK;
          end
        end
      end

      // A data word after a completed packet is dropped and only sets LONG,
      // because a second status word would be taken as the next packet's answer.
      IDLE: begin
        if (head_valid) begin
          take = 1'b1;
          if (head_first) begin
            load_header = 1'b1;
            next_state  = CHECK;
          end else begin
            long_word = 1'b1;
          end
        end
      end

      CHECK: begin
        if (space) begin
          if (check_code != OK) begin
            respond      = 1'b1;
            respond_code = check_code;
            next_state   = DISCARD;
          end else if (remaining == 12'd0) begin
            respond    = 1'b1;
            next_state = IDLE;
          end else if (packet_type == READBACK) begin
            respond       = 1'b1;
            respond_count = remaining;
            next_state    = READ;
          end else begin
            next_state = WRITE;
          end
        end
      end

      // The header that cuts a packet stays at the head and is parsed in IDLE.
      WRITE: begin
        if (head_valid && head_first) begin
          if (space) begin
            respond      = 1'b1;
            respond_code = SHORT;
            next_state   = IDLE;
          end
        end else if (head_valid && (space || !last_word)) begin
          take       = 1'b1;
          write_word = 1'b1;
          advance    = 1'b1;
          if (last_word) begin
            respond    = 1'b1;
            next_state = IDLE;
          end
        end
      end

      // A memory read reserves its queue entry when it is issued.
      READ: begin
        if (read_target == TARGET_REGISTER) begin
          if (space) begin
            respond        = 1'b1;
            respond_status = 1'b0;
            advance        = 1'b1;
          end
        end else if (read_pending) begin
          if (read_ack) begin
            respond        = 1'b1;
            respond_status = 1'b0;
            advance        = 1'b1;
          end
        end else if (space) begin
          read_issue = 1'b1;
        end
        if (advance && last_word) begin
          next_state = IDLE;
        end
      end

      default: begin
        next_state = DISCARD;
      end
    endcase
  end

  always_comb begin
    if (respond_status) begin
      respond_data = {packet_type, respond_count, 8'd0, respond_code};
    end else if (read_target == TARGET_REGISTER) begin
      respond_data = register_value;
    end else begin
      respond_data = read_data;
    end
  end

  // ==========================================================================
  // Memory readback
  // ==========================================================================

  // The header check keeps a packet inside one range, so the address bits
  // alone select the target.
  always_comb begin
    if (!address[13]) begin
      read_target = TARGET_WEIGHT;
    end else if (address[12]) begin
      read_target = TARGET_REGISTER;
    end else if (address[8]) begin
      read_target = TARGET_HISTORY;
    end else begin
      read_target = TARGET_STATE;
    end
  end

  // The request drops for one cycle after every ack, so a memory never sees
  // the old address still requested when it is free again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue || (read_pending && !read_ack);
    end
  end

  assign weight_read_request  = read_pending && read_target == TARGET_WEIGHT;
  assign state_read_request   = read_pending && read_target == TARGET_STATE;
  assign history_read_request = read_pending && read_target == TARGET_HISTORY;

  assign weight_read_address  = address[12:0];
  assign state_read_address   = address[7:0];
  assign history_read_address = address[7:0];

  always_comb begin
    case (read_target)
      TARGET_WEIGHT: begin
        read_ack  = weight_read_ack;
        read_data = weight_read_data;
      end
      TARGET_STATE: begin
        read_ack  = state_read_ack;
        read_data = state_read_data;
      end
      TARGET_HISTORY: begin
        read_ack  = history_read_ack;
        read_data = {16'd0, history_read_data};
      end
      default: begin
        read_ack  = 1'b0;
        read_data = 32'd0;
      end
    endcase
  end

  // ==========================================================================
  // Weight load
  // ==========================================================================
  logic write_weight;
  logic load_clk;

  assign write_weight = write_word && packet_type == WEIGHT_LOAD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_load_valid <= 1'b0;
    end else begin
      weight_load_valid <= write_weight;
    end
  end

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (write_weight),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    weight_load_address <= address[12:0];
    weight_load_data    <= head_data;
  end

  // ==========================================================================
  // Parameter registers
  // ==========================================================================
  logic       write_param;
  logic [4:0] param_select;
  logic [4:0] param_clk;
  logic       clear_status;

  assign write_param = write_word && packet_type == PARAM_WRITE;

  for (genvar index = 0; index < 5; index++) begin : g_param_gate
    assign param_select[index] = write_param && address[2:0] == 3'(index);

    clock_gate u_param_gate (
      .clk         (clk),
      .enable      (param_select[index]),
      .test_enable (test_enable),
      .gated_clk   (param_clk[index])
    );
  end

  always_ff @(posedge param_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
    end else begin
      engine_enable <= head_data[0];
    end
  end

  always_ff @(posedge param_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      warp_coef <= 8'h5B;
    end else begin
      warp_coef <= head_data[7:0];
    end
  end

  always_ff @(posedge param_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      norm_shift <= 3'd4;
    end else begin
      norm_shift <= head_data[2:0];
    end
  end

  always_ff @(posedge param_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      limit_knee  <= 8'h00;
      limit_slope <= 8'h40;
      limit_floor <= 8'hB0;
    end else begin
      limit_knee  <= head_data[7:0];
      limit_slope <= head_data[15:8];
      limit_floor <= head_data[23:16];
    end
  end

  always_ff @(posedge param_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      release_shift <= 2'd3;
    end else begin
      release_shift <= head_data[1:0];
    end
  end

  assign clear_status = param_select[0] && head_data[1];

  // ==========================================================================
  // Status
  // ==========================================================================
  logic        dropped;
  logic        pass_late;
  logic        ramp_late;
  logic        latency_late;
  logic        long_packet;
  logic        overrun;
  logic [6:0]  status;
  logic [15:0] pass_max;
  logic [15:0] ramp_max;
  logic [7:0]  latency_max;
  logic        pass_raise;
  logic        ramp_raise;
  logic        latency_raise;
  logic        pass_clk;
  logic        ramp_clk;
  logic        latency_clk;

  // A clear wins over an event in the same cycle. LONG stays out of OVERRUN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped      <= 1'b0;
      pass_late    <= 1'b0;
      ramp_late    <= 1'b0;
      latency_late <= 1'b0;
      long_packet  <= 1'b0;
    end else if (clear_status) begin
      dropped      <= 1'b0;
      pass_late    <= 1'b0;
      ramp_late    <= 1'b0;
      latency_late <= 1'b0;
      long_packet  <= 1'b0;
    end else begin
      dropped      <= dropped || sample_dropped;
      pass_late    <= pass_late || (pass_cycles_valid && pass_cycles > PASS_LIMIT);
      ramp_late    <= ramp_late || (ramp_cycles_valid && ramp_cycles > RAMP_LIMIT);
      latency_late <= latency_late || (latency_valid && latency_cycles > LATENCY_LIMIT);
      long_packet  <= long_packet || long_word;
    end
  end

  assign overrun = dropped || pass_late || ramp_late || latency_late;
  assign status  = {long_packet, latency_late, ramp_late, pass_late, dropped, engine_busy, overrun};

  // largest figures since the last clear
  assign pass_raise    = pass_cycles_valid && pass_cycles > pass_max;
  assign ramp_raise    = ramp_cycles_valid && ramp_cycles > ramp_max;
  assign latency_raise = latency_valid && latency_cycles > latency_max;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (clear_status || pass_raise),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (clear_status || ramp_raise),
    .test_enable (test_enable),
    .gated_clk   (ramp_clk)
  );

  clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (clear_status || latency_raise),
    .test_enable (test_enable),
    .gated_clk   (latency_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_max <= 16'd0;
    end else begin
      pass_max <= clear_status ? 16'd0 : pass_cycles;
    end
  end

  always_ff @(posedge ramp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_max <= 16'd0;
    end else begin
      ramp_max <= clear_status ? 16'd0 : ramp_cycles;
    end
  end

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_max <= 8'd0;
    end else begin
      latency_max <= clear_status ? 8'd0 : latency_cycles;
    end
  end

  // ==========================================================================
  // Register readback
  // ==========================================================================
  always_comb begin
    register_value = 32'd0;
    case (address[3:0])
      4'h0:    register_value[0]     = engine_enable;
      4'h1:    register_value[7:0]   = warp_coef;
      4'h2:    register_value[2:0]   = norm_shift;
      4'h3:    register_value[23:0]  = {limit_floor, limit_slope, limit_knee};
      4'h4:    register_value[1:0]   = release_shift;
      4'h8:    register_value[6:0]   = status;
      4'h9:    register_value[15:0]  = pass_max;
      4'hA:    register_value[15:0]  = ramp_max;
      4'hB:    register_value[7:0]   = latency_max;
      default: register_value        = 32'd0;
    endcase
  end

  // ==========================================================================
  // Response queue and output register
  // ==========================================================================
  logic [32:0] response_head;
  logic        response_pop;
  logic        output_load;
  logic        output_clk;

  // The register also loads when the queue is empty, to drop valid, and the
  // empty queue's head is then not a word: rsp_first is forced low.
  // The live rsp_ready steers only the output clock gate and the queue's
  // read side. The parser sees the registered fill level, so ready has no
  // path into it.
  assign output_load  = rsp_valid ? rsp_ready : response_count != 2'd0;
  assign response_pop = output_load && response_count != 2'd0;

  cfg_queue #(
    .WIDTH (33)
  ) u_response_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (respond),
    .push_data   ({respond_status, respond_data}),
    .pop         (response_pop),
    .head_data   (response_head),
    .count       (response_count)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_first <= 1'b0;
      rsp_data  <= 32'd0;
    end else begin
      rsp_valid <= response_count != 2'd0;
      rsp_first <= response_head[32] & (response_count != 2'd0);
      rsp_data  <= response_head[31:0];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  weight_ack_requested : assert property (@(posedge clk) disable iff (!rst_n)
    !weight_read_ack || weight_read_request);

  state_ack_requested : assert property (@(posedge clk) disable iff (!rst_n)
    !state_read_ack || state_read_request);

  history_ack_requested : assert property (@(posedge clk) disable iff (!rst_n)
    !history_read_ack || history_read_request);

  weight_write_idle : assert property (@(posedge clk) disable iff (!rst_n)
    !write_weight || (!engine_enable && !engine_busy));

endmodule

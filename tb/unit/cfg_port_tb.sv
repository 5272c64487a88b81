// ============================================================================
// cfg_port_tb.sv : unit testbench of the configuration port
// ============================================================================
module cfg_port_tb;

  localparam int CLEAR_CYCLES = 260;
  localparam int STALL_LIMIT  = 200000;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic armed = 1'b0;

  always #4.34 clk = !clk;

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic        req_first = 1'b0;
  logic [31:0] req_data = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic        rsp_first;
  logic [31:0] rsp_data;
  logic        engine_enable;
  logic [7:0]  warp_coef;
  logic [2:0]  norm_shift;
  logic [7:0]  limit_knee;
  logic [7:0]  limit_slope;
  logic [7:0]  limit_floor;
  logic [1:0]  release_shift;
  logic        engine_busy = 1'b0;
  logic        sample_dropped = 1'b0;
  logic        latency_valid = 1'b0;
  logic [7:0]  latency_cycles = '0;
  logic        pass_cycles_valid = 1'b0;
  logic [15:0] pass_cycles = '0;
  logic        ramp_cycles_valid = 1'b0;
  logic [15:0] ramp_cycles = '0;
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
  logic        clear_done = 1'b0;

  cfg_port dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (1'b0),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_first             (req_first),
    .req_data              (req_data),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_first             (rsp_first),
    .rsp_data              (rsp_data),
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
    .clear_done            (clear_done)
  );

  // The reset starts high so that the first reset has a falling edge, and
  // the checks wait for the first reset to end.
  logic active;

  assign active = armed && rst_n;

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  int ack_delay = 0;
  int dropped_expectations = 0;
  longint unsigned cycle = 0;

  logic [32:0] request_queue [$];
  logic [32:0] response_queue [$];
  logic [44:0] load_queue [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Memory stand-ins
  // ==========================================================================
  cfg_port_tb_memory #(
    .ADDRESS_BITS (13),
    .DATA_BITS    (32),
    .NAME         ("weight")
  ) weight_memory (
    .clk       (clk),
    .rst_n     (active),
    .max_delay (ack_delay),
    .request   (weight_read_request),
    .address   (weight_read_address),
    .ack       (weight_read_ack),
    .data      (weight_read_data)
  );

  cfg_port_tb_memory #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (32),
    .NAME         ("state")
  ) state_memory (
    .clk       (clk),
    .rst_n     (active),
    .max_delay (ack_delay),
    .request   (state_read_request),
    .address   (state_read_address),
    .ack       (state_read_ack),
    .data      (state_read_data)
  );

  cfg_port_tb_memory #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (16),
    .NAME         ("history")
  ) history_memory (
    .clk       (clk),
    .rst_n     (active),
    .max_delay (ack_delay),
    .request   (history_read_request),
    .address   (history_read_address),
    .ack       (history_read_ack),
    .data      (history_read_data)
  );

  // weight loads land in the stand-in and are checked in order
  always @(posedge clk) begin
    if (active && weight_load_valid) begin
      logic [44:0] expected;
      weight_memory.contents[weight_load_address] = weight_load_data;
      if (load_queue.size() == 0) begin
        fail($sformatf("unexpected weight load %04h %08h", weight_load_address, weight_load_data));
      end else begin
        expected = load_queue.pop_front();
        if (expected != {weight_load_address, weight_load_data}) begin
          fail($sformatf("weight load %04h %08h, expected %04h %08h", weight_load_address,
                         weight_load_data, expected[44:32], expected[31:0]));
        end else begin
          passed++;
        end
      end
    end
  end

  // ==========================================================================
  // Request driver
  // ==========================================================================
  int unsigned words_sent = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      words_sent <= words_sent + 1;
    end
    if (!req_valid || req_ready) begin
      if (request_queue.size() != 0 && $urandom_range(99) >= gap_percent) begin
        logic [32:0] word;
        word = request_queue.pop_front();
        req_valid <= 1'b1;
        req_first <= word[32];
        req_data  <= word[31:0];
      end else begin
        req_valid <= 1'b0;
        req_first <= 1'($urandom);
        req_data  <= $urandom;
      end
    end
  end

  // no word may be taken before the SRAMs are cleared
  logic clear_seen = 1'b0;

  always @(posedge clk) begin
    if (!active) begin
      clear_seen <= 1'b0;
    end else begin
      if (clear_done) begin
        clear_seen <= 1'b1;
      end
      if (req_ready && !clear_seen) begin
        fail("req_ready high before clear_done");
      end
    end
  end

  // ==========================================================================
  // Response sink
  // ==========================================================================
  logic        held = 1'b0;
  logic [32:0] held_word;

  always @(posedge clk) begin
    if (!active) begin
      held <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      if (held && !(rsp_valid && {rsp_first, rsp_data} == held_word)) begin
        fail($sformatf("response %0d %08h changed to %0d %0d %08h while not taken",
                       held_word[32], held_word[31:0], rsp_valid, rsp_first, rsp_data));
      end
      held      <= rsp_valid && !rsp_ready;
      held_word <= {rsp_first, rsp_data};

      if (rsp_valid && rsp_ready) begin
        if (response_queue.size() == 0) begin
          fail($sformatf("unexpected response %0d %08h", rsp_first, rsp_data));
        end else begin
          logic [32:0] expected;
          expected = response_queue.pop_front();
          if (expected != {rsp_first, rsp_data}) begin
            fail($sformatf("response %0d %08h, expected %0d %08h", rsp_first, rsp_data,
                           expected[32], expected[31:0]));
          end else begin
            passed++;
          end
        end
      end

      rsp_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // ==========================================================================
  // Coverage of the stalls
  // ==========================================================================
  int refused_cycles = 0;
  int skid_full_cycles = 0;
  int held_cycles = 0;
  int acks = 0;

  always @(posedge clk) begin
    if (active) begin
      refused_cycles   <= refused_cycles + int'(req_valid && !req_ready);
      skid_full_cycles <= skid_full_cycles + int'(dut.skid_count == 2'd2);
      held_cycles      <= held_cycles + int'(rsp_valid && !rsp_ready);
      acks             <= acks + int'(weight_read_ack) + int'(state_read_ack)
                               + int'(history_read_ack);
    end
  end

  // ==========================================================================
  // Director
  // ==========================================================================
  task automatic wait_quiet();
    int stall;
    stall = 0;
    while (request_queue.size() != 0 || req_valid || response_queue.size() != 0
           || load_queue.size() != 0) begin
      @(posedge clk);
      stall++;
      if (stall == STALL_LIMIT) begin
        fail($sformatf("stalled with %0d words to send, %0d responses and %0d loads due",
                       request_queue.size(), response_queue.size(), load_queue.size()));
        finish();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_sent(int cycles);
    while (request_queue.size() != 0 || req_valid) begin
      @(posedge clk);
    end
    repeat (cycles) @(posedge clk);
  endtask

  // The SRAM clear is left running, so the words after a reset meet a low
  // req_ready.
  int resets = 0;

  task automatic core_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    armed <= 1'b1;
    clear_done <= 1'b0;
    engine_busy <= 1'b0;
    resets++;
    repeat (3) @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      state_memory.contents[address] = '0;
      history_memory.contents[address] = '0;
    end
    rst_n <= 1'b1;
    fork
      begin
        int generation;
        generation = resets;
        repeat (CLEAR_CYCLES) @(negedge clk);
        if (generation == resets) begin
          clear_done <= 1'b1;
        end
      end
    join_none
  endtask

  task automatic pulse_figure(string kind, int value);
    @(negedge clk);
    case (kind)
      "P": begin
        pass_cycles_valid <= 1'b1;
        pass_cycles <= 16'(value);
      end
      "R": begin
        ramp_cycles_valid <= 1'b1;
        ramp_cycles <= 16'(value);
      end
      default: begin
        latency_valid <= 1'b1;
        latency_cycles <= 8'(value);
      end
    endcase
    @(negedge clk);
    pass_cycles_valid <= 1'b0;
    ramp_cycles_valid <= 1'b0;
    latency_valid <= 1'b0;
    pass_cycles <= 16'($urandom);
    ramp_cycles <= 16'($urandom);
    latency_cycles <= 8'($urandom);
  endtask

  task automatic check_outputs(int values [7]);
    logic [7:0] actual [7];
    actual[0] = 8'(engine_enable);
    actual[1] = warp_coef;
    actual[2] = 8'(norm_shift);
    actual[3] = limit_knee;
    actual[4] = limit_slope;
    actual[5] = limit_floor;
    actual[6] = 8'(release_shift);
    for (int index = 0; index < 7; index++) begin
      if (actual[index] != 8'(values[index])) begin
        fail($sformatf("parameter output %0d is %02h, expected %02h", index, actual[index],
                       values[index]));
      end else begin
        passed++;
      end
    end
  endtask

  task automatic finish();
    if (response_queue.size() != 0 || load_queue.size() != 0) begin
      fail($sformatf("%0d responses and %0d loads never arrived", response_queue.size(),
                     load_queue.size()));
    end
    $display("%0d request words sent, %0d expectations dropped at cut resets", words_sent,
             dropped_expectations);
    $display("%0d cycles refused, %0d with the skid buffer full, %0d responses held, %0d acks",
             refused_cycles, skid_full_cycles, held_cycles, acks);
    $display("cfg_port_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cfg_port_tb failed");
    end
    $finish;
  endtask

  initial begin
    string path;
    string line;
    string command;
    int file;
    int first;
    int values [7];
    int address;
    logic [31:0] data;
    string kind;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/cfg_port.vec";
    end
    #1;
    rst_n = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish();
    end

    core_reset();

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", command));
      case (command)
        "W": begin
          void'($sscanf(line, "W %d %h", first, data));
          request_queue.push_back({1'(first), data});
        end
        "E": begin
          void'($sscanf(line, "E %d %h", first, data));
          response_queue.push_back({1'(first), data});
        end
        "L": begin
          void'($sscanf(line, "L %h %h", address, data));
          load_queue.push_back({13'(address), data});
        end
        "K": begin
          void'($sscanf(line, "K %d %d %d", gap_percent, ready_percent, ack_delay));
        end
        "Q": begin
          wait_quiet();
        end
        "B": begin
          void'($sscanf(line, "B %d", first));
          wait_quiet();
          @(negedge clk);
          engine_busy <= 1'(first);
        end
        "D": begin
          wait_quiet();
          @(negedge clk);
          sample_dropped <= 1'b1;
          @(negedge clk);
          sample_dropped <= 1'b0;
        end
        "F": begin
          void'($sscanf(line, "F %s %d", kind, address));
          wait_quiet();
          pulse_figure(kind, address);
        end
        "I": begin
          void'($sscanf(line, "I %s %h %h", kind, address, data));
          wait_quiet();
          if (kind == "S") begin
            state_memory.contents[address] = data;
          end else begin
            history_memory.contents[address] = data;
          end
        end
        "O": begin
          void'($sscanf(line, "O %h %h %h %h %h %h %h", values[0], values[1], values[2],
                        values[3], values[4], values[5], values[6]));
          wait_quiet();
          check_outputs(values);
        end
        "X": begin
          void'($sscanf(line, "X %d", address));
          wait_quiet();
          repeat (address) @(posedge clk);
          core_reset();
        end
        "Z": begin
          void'($sscanf(line, "Z %d", address));
          wait_sent(address);
          core_reset();
          dropped_expectations += response_queue.size() + load_queue.size();
          response_queue.delete();
          load_queue.delete();
        end
        default: begin
          fail($sformatf("unknown command: %s", line));
        end
      endcase
    end
    $fclose(file);

    wait_quiet();
    finish();
  end

endmodule

// ============================================================================
// Memory stand-in with a delayed acknowledge
// ============================================================================
module cfg_port_tb_memory #(
  parameter int    ADDRESS_BITS = 8,
  parameter int    DATA_BITS    = 32,
  parameter string NAME         = "memory"
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  int                      max_delay,
  input  logic                    request,
  input  logic [ADDRESS_BITS-1:0] address,
  output logic                    ack,
  output logic [DATA_BITS-1:0]    data
);

  logic [DATA_BITS-1:0]    contents [2**ADDRESS_BITS];
  logic                    pending = 1'b0;
  logic                    after_ack = 1'b0;
  logic [ADDRESS_BITS-1:0] pending_address;
  int                      countdown;

  initial begin
    ack = 1'b0;
    for (int index = 0; index < 2**ADDRESS_BITS; index++) begin
      contents[index] = '0;
    end
  end

  // The request must hold its address up to the ack cycle and be low in the
  // cycle after it. Data outside the ack cycle is random to catch late reads.
  always @(posedge clk) begin
    logic answer;
    answer = 1'b0;
    if (!rst_n) begin
      pending   = 1'b0;
      after_ack = 1'b0;
    end else begin
      if (after_ack && request) begin
        cfg_port_tb.fail($sformatf("%s request still high after its ack", NAME));
      end
      after_ack = ack;

      if (pending) begin
        if (!request || address != pending_address) begin
          cfg_port_tb.fail($sformatf("%s request dropped or moved before its ack", NAME));
        end
        if (countdown == 0) begin
          answer  = 1'b1;
          pending = 1'b0;
        end else begin
          countdown--;
        end
      end else if (request && !ack && !after_ack) begin
        pending_address = address;
        countdown = $urandom_range(max_delay);
        if (countdown == 0) begin
          answer  = 1'b1;
        end else begin
          pending = 1'b1;
          countdown--;
        end
      end
    end

    ack  <= answer;
    data <= answer ? contents[pending_address] : DATA_BITS'($urandom);
  end

endmodule

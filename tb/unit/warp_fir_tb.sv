// ============================================================================
// warp_fir_tb.sv : unit testbench of the output filter
// ============================================================================
module warp_fir_tb;

  localparam int TAPS           = 33;
  localparam int RESULT_CYCLES  = 35;
  localparam int QUEUE_DEPTH    = 8;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.34 clk = !clk;

  // The reset gets a falling edge, so the asynchronous reset branches run.
  initial #1 rst_n = 1'b0;

  logic        section_valid = 1'b0;
  logic [5:0]  section_index = '0;
  logic [23:0] section_value = '0;
  logic        result_valid;
  logic [15:0] result_data;
  logic        target_valid = 1'b0;
  logic [5:0]  target_index = '0;
  logic [19:0] target_value = '0;
  logic        tap_load_done;

  warp_fir dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .section_valid (section_valid),
    .section_index (section_index),
    .section_value (section_value),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .target_valid  (target_valid),
    .target_index  (target_index),
    .target_value  (target_value),
    .tap_load_done (tap_load_done)
  );

  // ==========================================================================
  // Expected strobes
  // ==========================================================================
  // Each pass queues its output with the cycle in which the result strobe
  // is due, and each load the cycle of its done strobe. A strobe in any
  // other cycle is an error.
  int          cycle = 0;
  int          errors = 0;
  int          passes = 0;
  int          loads = 0;
  int          result_due [QUEUE_DEPTH];
  logic [15:0] result_expected [QUEUE_DEPTH];
  int          result_head = 0;
  int          result_tail = 0;
  int          load_due = -1;

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20)
      $display("warp_fir: ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (result_head != result_tail && result_due[result_head % QUEUE_DEPTH] == cycle) begin
        if (!result_valid)
          report_error($sformatf("no result strobe for pass %0d", passes));
        else if (result_data !== result_expected[result_head % QUEUE_DEPTH])
          report_error($sformatf("result %04h, expected %04h",
                                 result_data, result_expected[result_head % QUEUE_DEPTH]));
        result_head <= result_head + 1;
      end else if (result_valid) begin
        report_error("result strobe out of turn");
      end

      if (load_due == cycle) begin
        if (!tap_load_done)
          report_error("no load done strobe");
        load_due <= -1;
      end else if (tap_load_done) begin
        report_error("load done strobe out of turn");
      end
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  logic [23:0] sections [TAPS];
  logic [19:0] targets [TAPS];

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_pass(input logic [15:0] expected);
    for (int k = 0; k < TAPS; k++) begin
      section_valid = 1'b1;
      section_index = 6'(k);
      section_value = sections[k];
      if (k == 0) begin
        result_due[result_tail % QUEUE_DEPTH]      = cycle + RESULT_CYCLES;
        result_expected[result_tail % QUEUE_DEPTH] = expected;
        result_tail++;
      end
      @(negedge clk);
    end
    section_valid = 1'b0;
    section_value = 24'hxxxxxx;
    passes++;
  endtask

  task automatic run_load();
    for (int k = 0; k < TAPS; k++) begin
      target_valid = 1'b1;
      target_index = 6'(k);
      target_value = targets[k];
      if (k == TAPS - 1)
        load_due = cycle + 1;
      @(negedge clk);
    end
    target_valid = 1'b0;
    target_value = 20'hxxxxx;
    loads++;
  endtask

  task automatic drain();
    while (result_head != result_tail || load_due != -1)
      @(negedge clk);
  endtask

  // The gap after a pass is 1 to 4 cycles, as between two delay-line
  // passes, so the next pass overlaps the accumulator's last cycles.
  int gap_state = 7;

  function automatic int next_gap();
    gap_state = (gap_state * 1103515245 + 12345) & 32'h7FFFFFFF;
    return 1 + (gap_state >> 16) % 4;
  endfunction

  // ==========================================================================
  // Vector file
  // ==========================================================================
  initial begin
    string path;
    string line;
    string command;
    int file;
    int index;
    int value;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/warp_fir.vec";
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", command));
      case (command)
        "T": begin
          void'($sscanf(line, "T %d %h", index, value));
          sections[index] = 24'(value);
        end
        "P": begin
          void'($sscanf(line, "P %h", value));
          run_pass(16'(value));
          idle_cycles(next_gap());
        end
        "H": begin
          void'($sscanf(line, "H %d %h", index, value));
          targets[index] = 20'(value);
        end
        "L": begin
          run_load();
          idle_cycles(next_gap());
        end
        "R": begin
          drain();
          rst_n = 1'b0;
          idle_cycles(3);
          rst_n = 1'b1;
          idle_cycles(2);
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end
    $fclose(file);
    drain();
    idle_cycles(RESULT_CYCLES + 2);

    if (passes == 0)
      report_error("no pass in the vector file");
    $display("warp_fir: %0d passes, %0d loads", passes, loads);
    if (errors != 0)
      $fatal(1, "warp_fir: FAIL, %0d errors", errors);
    $display("warp_fir: PASS");
    $finish;
  end

endmodule

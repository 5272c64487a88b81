// ============================================================================
// warp_line_tb.sv : unit testbench of the warped delay line
// ============================================================================
module warp_line_tb;

  localparam int TAPS      = 33;
  localparam int LAST_STEP = 34;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.34 clk = !clk;

  // The reset gets a falling edge, so the asynchronous reset branches run.
  initial #1 rst_n = 1'b0;

  logic        sample_valid = 1'b0;
  logic [15:0] sample_data = '0;
  logic [7:0]  warp_coef = '0;
  logic        section_valid;
  logic [5:0]  section_index;
  logic [23:0] section_value;
  logic        pass_start;
  logic        pass_done;
  logic        pass_busy;
  logic        hop_end;
  logic        sample_dropped;
  logic [5:0]  tap_read_index = '0;
  logic [23:0] tap_read_value;

  warp_line dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .warp_coef      (warp_coef),
    .section_valid  (section_valid),
    .section_index  (section_index),
    .section_value  (section_value),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .pass_busy      (pass_busy),
    .hop_end        (hop_end),
    .sample_dropped (sample_dropped),
    .tap_read_index (tap_read_index),
    .tap_read_value (tap_read_value)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  int samples = 0;
  int dropped = 0;
  int hops = 0;
  int accepted = 0;

  logic [23:0] expected [TAPS];

  task automatic report_error(input string message);
    errors++;
    if (errors <= 20)
      $display("warp_line: ERROR in sample %0d: %s", samples, message);
  endtask

  task automatic expect_bit(input string name, input logic actual, input logic wanted, input int step);
    if (actual !== wanted)
      report_error($sformatf("%s is %b in step %0d, expected %b", name, actual, step, wanted));
  endtask

  // Inputs change at the falling edge and outputs are checked there, so the
  // values seen belong to the cycle that the next rising edge ends.
  task automatic run_pass(input logic [15:0] x, input logic [7:0] lambda, input int drop, input int reset_step);
    logic hop;

    sample_valid = 1'b1;
    sample_data  = x;
    warp_coef    = lambda;
    @(negedge clk);

    // a coefficient or sample that changes after cycle 0 must not be used
    sample_valid = 1'b0;
    sample_data  = ~x;
    warp_coef    = ~lambda;
    hop          = (accepted % 16) == 15;

    for (int step = 0; step <= LAST_STEP; step++) begin
      if (step == reset_step) begin
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        accepted = 0;
        return;
      end

      expect_bit("pass_start", pass_start, step == 0, step);
      expect_bit("pass_busy", pass_busy, step <= LAST_STEP - 1, step);
      expect_bit("pass_done", pass_done, step == LAST_STEP, step);
      expect_bit("hop_end", hop_end, hop && step == LAST_STEP, step);
      expect_bit("sample_dropped", sample_dropped, drop != 0 && step == drop + 1, step);
      expect_bit("section_valid", section_valid, step >= 1 && step <= TAPS, step);
      if (step >= 1 && step <= TAPS) begin
        if (section_index !== 6'(step - 1))
          report_error($sformatf("section index %0d in step %0d", section_index, step));
        if (reset_step < 0 && section_value !== expected[step - 1])
          report_error($sformatf("t_%0d is %06h, expected %06h", step - 1, section_value, expected[step - 1]));
      end

      sample_valid = (drop != 0 && step == drop);
      @(negedge clk);
    end
    sample_valid = 1'b0;
    accepted++;
    hops += hop;
    dropped += (drop != 0);
  endtask

  // The tap read is registered: the value of index k shows in the next
  // cycle and stays while the index moves on to another tap.
  task automatic read_taps();
    for (int k = 0; k < TAPS - 1; k++) begin
      tap_read_index = 6'(k);
      @(negedge clk);
      tap_read_index = 6'(TAPS - 2 - k);
      #1;
      if (tap_read_value !== expected[k])
        report_error($sformatf("tap read %0d is %06h, expected %06h", k, tap_read_value, expected[k]));
    end
  endtask

  // ==========================================================================
  // Vector file
  // ==========================================================================
  int gap_state = 11;

  function automatic int next_gap();
    gap_state = (gap_state * 1103515245 + 12345) & 32'h7FFFFFFF;
    return (gap_state >> 16) % 4;
  endfunction

  initial begin
    string path;
    string line;
    string command;
    int file;
    int index;
    int value;
    int x;
    int lambda;
    int drop;
    int reset_step = -1;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/warp_line.vec";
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
        "S": begin
          void'($sscanf(line, "S %h %h %d", x, lambda, drop));
        end
        "T": begin
          void'($sscanf(line, "T %d %h", index, value));
          expected[index] = 24'(value);
        end
        "C": begin
          run_pass(16'(x), 8'(lambda), drop, -1);
          read_taps();
          repeat (next_gap()) @(negedge clk);
          samples++;
        end
        "R": begin
          void'($sscanf(line, "R %d", reset_step));
          run_pass(16'h4321, 8'h55, 0, reset_step);
          repeat (2) @(negedge clk);
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end
    $fclose(file);

    if (samples == 0)
      report_error("no sample in the vector file");
    $display("warp_line: %0d samples, %0d hop ends, %0d dropped", samples, hops, dropped);
    if (errors != 0)
      $fatal(1, "warp_line: FAIL, %0d errors", errors);
    $display("warp_line: PASS");
    $finish;
  end

endmodule

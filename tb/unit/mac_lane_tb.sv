// ============================================================================
// mac_lane_tb.sv : unit testbench of one multiply-accumulate lane
// ============================================================================
module mac_lane_tb;

  localparam int ROWS = 400;

  // ==========================================================================
  // Clock, reset and the lane
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #4.34 clk = !clk;

  logic        [7:0]  weight = '0;
  logic        [7:0]  activation = '0;
  logic               load_bias = 1'b0;
  logic               accumulate = 1'b0;
  logic               unload = 1'b0;
  logic               shift = 1'b0;
  logic        [23:0] result_in = '0;
  logic        [23:0] result_out;

  mac_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .weight      (weight),
    .activation  (activation),
    .load_bias   (load_bias),
    .accumulate  (accumulate),
    .unload      (unload),
    .shift       (shift),
    .result_in   (result_in),
    .result_out  (result_out)
  );

  // ==========================================================================
  // Expected results
  // ==========================================================================
  // Controls presented in cycle c act at the end of cycle c+1, so result_out
  // shows their effect in cycle c+2. A shift takes result_in of cycle c+1.
  logic [23:0] expected [$];
  bit          from_chain [$];
  int          due [$];
  logic [23:0] chain_value [int];
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (due.size() != 0 && due[0] == cycle) begin
      checks++;
      if (from_chain[0])
        expected[0] = chain_value[cycle - 1];
      if (result_out != expected[0]) begin
        errors++;
        $display("ERROR cycle %0d: result_out %06h, expected %06h", cycle, result_out, expected[0]);
      end
      void'(due.pop_front());
      void'(expected.pop_front());
      void'(from_chain.pop_front());
    end
  end

  function automatic logic signed [7:0] operand(input int kind);
    case (kind)
      0:       return -8'sd128;
      1:       return 8'sd127;
      default: return 8'($urandom);
    endcase
  endfunction

  // ==========================================================================
  // Rows, each unloaded together with the next row's bias
  // ==========================================================================
  initial begin
    logic signed [23:0] sum;
    logic signed [7:0]  w;
    logic signed [7:0]  a;
    int                 inputs;
    int                 corner;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    sum = '0;
    for (int row = 0; row <= ROWS; row++) begin
      // bias, with the previous row's unload
      corner = (row % 5 == 0) ? 0 : ((row % 5 == 1) ? 1 : 2);
      w = operand(corner);
      weight     = w;
      activation = 8'($urandom);
      load_bias  = row < ROWS;
      accumulate = 1'b0;
      unload     = row > 0;
      shift      = 1'b0;
      result_in  = 24'($urandom);
      chain_value[cycle] = result_in;
      if (row > 0) begin
        expected.push_back(sum);
        from_chain.push_back(1'b0);
        due.push_back(cycle + 2);
      end
      sum = 24'(w) <<< 7;
      @(negedge clk);
      if (row == ROWS)
        break;

      // weights, with a chain value shifted past now and then
      inputs = $urandom_range(96, 1);
      for (int j = 0; j < inputs; j++) begin
        w = operand(corner);
        a = operand(corner);
        weight     = w;
        activation = a;
        load_bias  = 1'b0;
        accumulate = 1'b1;
        unload     = 1'b0;
        shift      = (j > 2) && ($urandom_range(3) == 0);
        result_in  = 24'($urandom);
        chain_value[cycle] = result_in;
        if (shift) begin
          expected.push_back('0);
          from_chain.push_back(1'b1);
          due.push_back(cycle + 2);
        end
        sum = sum + 24'(w * a);
        @(negedge clk);
      end
      accumulate = 1'b0;
      shift      = 1'b0;
    end
    load_bias = 1'b0;
    unload    = 1'b0;
    repeat (4) @(negedge clk);

    $display("mac_lane: %0d rows, %0d results checked", ROWS, checks);
    if (errors != 0 || due.size() != 0)
      $fatal(1, "mac_lane: FAIL, %0d errors", errors);
    $display("mac_lane: PASS");
    $finish;
  end

endmodule

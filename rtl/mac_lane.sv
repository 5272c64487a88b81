// ============================================================================
// mac_lane.sv : INT8 multiply-accumulate lane of the network engine
// ============================================================================
module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // operands and controls
  input  logic [7:0]  weight,
  input  logic [7:0]  activation,
  input  logic        load_bias,
  input  logic        accumulate,
  input  logic        unload,
  input  logic        shift,

  // result chain towards lane 0
  input  logic [23:0] result_in,
  output logic [23:0] result_out
);

  // The controls are registered together with the operands. Operands and
  // controls presented in cycle C are held in the operand registers in cycle
  // C+1, where the accumulator or the result register takes its new value at
  // the end of the cycle, so result_out changes in cycle C+2. An unload in
  // the same cycle as the next row's load_bias copies the finished sum.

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
  // Operand registers
  // ==========================================================================
  logic              operand_clk;
  logic signed [7:0] weight_q;
  logic signed [7:0] activation_q;
  logic              load_bias_q;
  logic              accumulate_q;
  logic              unload_q;
  logic              shift_q;

  clock_gate operand_gate (
    .clk         (unit_clk),
    .enable      (load_bias | accumulate),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    weight_q     <= weight;
    activation_q <= activation;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_bias_q  <= 1'b0;
      accumulate_q <= 1'b0;
      unload_q     <= 1'b0;
      shift_q      <= 1'b0;
    end else begin
      if (load_bias | load_bias_q)
        load_bias_q <= load_bias;
      if (accumulate | accumulate_q)
        accumulate_q <= accumulate;
      if (unload | unload_q)
        unload_q <= unload;
      if (shift | shift_q)
        shift_q <= shift;
    end
  end

  // ==========================================================================
  // Multiply-accumulate
  // ==========================================================================
  logic               accumulator_clk;
  logic signed [23:0] accumulator;
  logic signed [15:0] product;
  logic signed [23:0] bias_term;

  assign product   = weight_q * activation_q;
  assign bias_term = {{9{weight_q[7]}}, weight_q, 7'd0};

  clock_gate accumulator_gate (
    .clk         (unit_clk),
    .enable      (load_bias_q | accumulate_q),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (load_bias_q)
      accumulator <= bias_term;
    else
      accumulator <= accumulator + 24'(product);
  end

  // ==========================================================================
  // Result register and chain
  // ==========================================================================
  logic        result_clk;
  logic [23:0] result;

  clock_gate result_gate (
    .clk         (unit_clk),
    .enable      (unload_q | shift_q),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (unload_q)
      result <= accumulator;
    else
      result <= result_in;
  end

  assign result_out = result;

  // ==========================================================================
  // Unit enable
  // ==========================================================================
  // The reset term lets the lane load while the core reset is applied, as it
  // did on the free clock.
  assign unit_enable = load_bias | accumulate | unload | shift
                     | load_bias_q | accumulate_q | unload_q | shift_q
                     | ~rst_n;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  one_accumulator_operation : assert property (@(posedge clk) disable iff (!rst_n)
    !(load_bias && accumulate));

  one_result_operation : assert property (@(posedge clk) disable iff (!rst_n)
    !(unload && shift));

endmodule

// ============================================================================
// cfg_queue.sv : two-entry word queue with gated entries
// ============================================================================
module cfg_queue #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       count
);

  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry_zero;
  logic [WIDTH-1:0] entry_one;
  logic             zero_clk;
  logic             one_clk;

  // ==========================================================================
  // Pointers and fill level
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      count         <= count + 2'(push) - 2'(pop);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (push && !write_pointer),
    .test_enable (test_enable),
    .gated_clk   (zero_clk)
  );

  clock_gate u_one_gate (
    .clk         (clk),
    .enable      (push && write_pointer),
    .test_enable (test_enable),
    .gated_clk   (one_clk)
  );

  always_ff @(posedge zero_clk) begin
    entry_zero <= push_data;
  end

  always_ff @(posedge one_clk) begin
    entry_one <= push_data;
  end

  assign head_data = read_pointer ? entry_one : entry_zero;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  never_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !pop || count != 2'd0);

  never_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !push || count != 2'd2);

endmodule

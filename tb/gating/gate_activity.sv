// ============================================================================
// gate_activity.sv : open cycles of the unit clock gates per hop
// ============================================================================
package activity_pkg;

  int     file = 0;
  int     hop  = 0;
  longint hop_cycles [int];

  function automatic bit open();
    string path;
    if (file == 0 && $value$plusargs("activity_file=%s", path))
      file = $fopen(path, "w");
    return file != 0;
  endfunction

endpackage

// ============================================================================
// Hops
// ============================================================================
// A hop ends in the cycle of each hop_end strobe. The strobe is taken at
// the falling edge and the gates count at the rising edge, so the two never
// meet in one time step.
module activity_hops (
  input logic clk,
  input logic hop_end
);

  clocking sample @(negedge clk);
    default input #1step;
    input hop_end;
  endclocking

  always @(sample) begin
    activity_pkg::hop_cycles[activity_pkg::hop]++;
    if (sample.hop_end === 1'b1)
      activity_pkg::hop++;
  end

  final
    if (activity_pkg::open()) begin
      $fwrite(activity_pkg::file, "hops %0d", activity_pkg::hop);
      for (int i = 0; i <= activity_pkg::hop; i++)
        $fwrite(activity_pkg::file, " %0d", activity_pkg::hop_cycles.exists(i) ? activity_pkg::hop_cycles[i] : 0);
      $fwrite(activity_pkg::file, "\n");
      $fflush(activity_pkg::file);
    end

endmodule

// ============================================================================
// Gates
// ============================================================================
// The enable is taken in the step before the rising edge, which is the
// value that the gate's latch holds for that edge.
module activity_gate (
  input logic clk,
  input logic enable
);

  clocking sample @(posedge clk);
    default input #1step;
    input enable;
  endclocking

  string  name;
  string  gate;
  bit     unit_gate;
  longint open_cycles [int];

  initial begin
    name      = trace_pkg::parent($sformatf("%m"));
    unit_gate = name.len() >= 10 && name.substr(name.len() - 10, name.len() - 1) == ".unit_gate";
  end

  always @(sample)
    if (unit_gate && sample.enable === 1'b1)
      open_cycles[activity_pkg::hop]++;

  final
    if (unit_gate && activity_pkg::open()) begin
      gate = trace_pkg::scope($sformatf("%m"));
      $fwrite(activity_pkg::file, "gate %s", gate.substr(0, gate.len() - 2));
      for (int i = 0; i <= activity_pkg::hop; i++)
        $fwrite(activity_pkg::file, " %0d", open_cycles.exists(i) ? open_cycles[i] : 0);
      $fwrite(activity_pkg::file, "\n");
      $fflush(activity_pkg::file);
    end

endmodule

bind clock_gate activity_gate activity (.clk(clk), .enable(enable));
bind warp_line activity_hops activity_hops (.clk(clk), .hop_end(hop_end));

// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD_NS   = 50.0;
  localparam int  MAX_REPORTS = 12;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        audio_clk     = 1'b0;
  logic        audio_rst_n   = 1'b1;
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;
  logic        cfg_req_ready;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_first;
  logic [31:0] cfg_rsp_data;
  logic        pcm_out_valid;
  logic [15:0] pcm_out_data;

  meersburg_se dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_req_valid (1'b0),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_first (1'b0),
    .cfg_req_data  (32'h0),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (1'b0),
    .cfg_rsp_first (cfg_rsp_first),
    .cfg_rsp_data  (cfg_rsp_data),
    .audio_clk     (audio_clk),
    .audio_rst_n   (audio_rst_n),
    .pcm_in_valid  (1'b0),
    .pcm_in_data   (16'h0),
    .pcm_out_valid (pcm_out_valid),
    .pcm_out_data  (pcm_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // ==========================================================================
  // Chain table and flop probes
  // ==========================================================================
  `include "scan_chains.svh"

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // The shift is cut into phases of MAX_LENGTH edges. In code phase i the
  // bit that ends at position q holds bit i of q (inverted on odd chains),
  // so the probes at the ends of the code phases tell every flop apart. The
  // zero and one phases then fill every chain, reset synchronizers
  // included, with a single value.
  localparam int CODE_PHASES  = $clog2(MAX_LENGTH);
  localparam int ZERO_PHASE   = CODE_PHASES;
  localparam int ONE_PHASE    = CODE_PHASES + 1;
  localparam int FLUSH_PHASE  = CODE_PHASES + 2;
  localparam int TOTAL_EDGES  = (FLUSH_PHASE + 1) * MAX_LENGTH;

  function automatic logic pattern(int chain, int edge_index);
    int phase;
    int position;
    phase    = (edge_index - 1) / MAX_LENGTH;
    position = (phase + 1) * MAX_LENGTH - edge_index;
    if (phase < CODE_PHASES) return logic'(((position >> phase) & 1) ^ (chain & 1));
    if (phase == ZERO_PHASE) return 1'b0;
    if (phase == ONE_PHASE)  return 1'b1;
    return logic'(position & 1);
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  int out_compared   = 0;
  int out_wrong      = 0;
  int state_compared = 0;
  int state_wrong    = 0;
  int flops          = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) flops += LENGTH[chain];
    if (CHAINS != 8) begin
      $display("SCAN SHIFT FAIL: %0d chains listed for 8 scan ports", CHAINS);
      $fatal(1);
    end

    for (int edge_index = 1; edge_index <= TOTAL_EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, edge_index);
      @(posedge core_clk);
      @(negedge core_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= LENGTH[chain]) begin
          out_compared++;
          if (scan_out[chain] !== pattern(chain, edge_index - LENGTH[chain] + 1)) begin
            out_wrong++;
            if (out_wrong <= MAX_REPORTS)
              $display("scan_out[%0d] wrong after edge %0d: %b, expected %b", chain, edge_index,
                       scan_out[chain], pattern(chain, edge_index - LENGTH[chain] + 1));
          end
        end
      end

      if (edge_index % MAX_LENGTH == 0 && edge_index / MAX_LENGTH <= ONE_PHASE + 1) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < LENGTH[chain]; position++) begin
            state_compared++;
            if (held[chain][position] !== pattern(chain, edge_index - position)) begin
              state_wrong++;
              if (state_wrong <= MAX_REPORTS)
                $display("flop wrong after edge %0d: chain %0d position %0d holds %b, expected %b",
                         edge_index, chain, position, held[chain][position],
                         pattern(chain, edge_index - position));
            end
          end
        end
      end
    end

    if (out_wrong == 0 && state_wrong == 0 && out_compared > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d scan_out bits and %0d flop states compared",
               CHAINS, flops, out_compared, state_compared);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d scan_out bits and %0d of %0d flop states wrong",
               out_wrong, out_compared, state_wrong, state_compared);
      $fatal(1);
    end
  end

endmodule

// ============================================================================
// band_analysis_tb.sv : unit testbench of the band analysis
// ============================================================================
module band_analysis_tb;

  localparam int CYCLE_LIMIT  = 800;
  localparam int READ_LATENCY = 3;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = !clk;

  logic        start = 1'b0;
  logic [2:0]  norm_shift = '0;
  logic        done;
  logic [5:0]  tap_read_index;
  logic [23:0] tap_read_value;
  logic        state_request;
  logic        state_write;
  logic [7:0]  state_address;
  logic [31:0] state_write_data;
  logic [31:0] state_read_data;

  band_analysis dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .start            (start),
    .norm_shift       (norm_shift),
    .done             (done),
    .tap_read_index   (tap_read_index),
    .tap_read_value   (tap_read_value),
    .state_request    (state_request),
    .state_write      (state_write),
    .state_address    (state_address),
    .state_write_data (state_write_data),
    .state_read_data  (state_read_data)
  );

  // ==========================================================================
  // Delay-line taps and state SRAM stand-ins
  // ==========================================================================
  // The delay line registers its tap read. The state port returns read data
  // in the third cycle after the request and noise in every other cycle, so
  // a capture in the wrong cycle shows.
  logic [23:0] taps [32];
  logic [31:0] state [256];
  logic [31:0] read_pipe [READ_LATENCY];
  logic        read_valid [READ_LATENCY];
  int          writes;
  int          accesses;
  logic        owned = 1'b0;
  int          errors = 0;

  logic [31:0] noise;

  always @(posedge clk) begin
    tap_read_value <= taps[tap_read_index[4:0]];
    noise          <= $urandom();
  end

  always @(posedge clk) begin
    read_pipe[0]  <= state[state_address];
    read_valid[0] <= state_request & ~state_write;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      read_pipe[stage]  <= read_pipe[stage-1];
      read_valid[stage] <= read_valid[stage-1];
    end
    if (state_request) begin
      accesses <= accesses + 1;
      if (!owned) begin
        report_error($sformatf("state access to word %0d outside start to done", state_address));
      end
    end
    if (state_request && state_write) begin
      state[state_address] <= state_write_data;
      writes <= writes + 1;
    end
  end

  assign state_read_data = read_valid[READ_LATENCY-1] ? read_pipe[READ_LATENCY-1] : noise;

  always @(negedge clk) begin
    if (tap_read_index > 6'd31) begin
      report_error($sformatf("tap index %0d out of range", tap_read_index));
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  logic [31:0] expected [256];
  int          hops = 0;
  int          longest = 0;

  task automatic run_hop();
    int cycles;
    logic [31:0] fill;

    // Words the hop must not touch keep a known pattern
    for (int address = 0; address < 256; address++) begin
      if (address < 64 || address >= 128) begin
        fill = $urandom();
        state[address] = fill;
        expected[address] = fill;
      end else if (address < 96) begin
        state[address] = $urandom();
      end
    end

    writes = 0;
    accesses = 0;
    @(negedge clk);
    start = 1'b1;
    owned = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles <= CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    owned = 1'b0;
    if (!done) begin
      report_error($sformatf("hop %0d: no done within %0d cycles", hops, CYCLE_LIMIT));
    end
    @(negedge clk);
    if (done) begin
      report_error("done longer than one cycle");
    end

    for (int address = 0; address < 256; address++) begin
      if (state[address] !== expected[address]) begin
        report_error($sformatf("hop %0d: state word %0d is %08h, expected %08h",
                               hops, address, state[address], expected[address]));
      end
    end
    if (writes != 64 || accesses != 96) begin
      report_error($sformatf("hop %0d: %0d writes and %0d accesses, expected 64 and 96",
                             hops, writes, accesses));
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    hops++;
  endtask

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

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/band_analysis.vec";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", command));
      case (command)
        "S": begin
          void'($sscanf(line, "S %d", value));
          norm_shift = 3'(value);
        end
        "T": begin
          void'($sscanf(line, "T %d %h", index, value));
          taps[index] = 24'(value);
        end
        "M": begin
          void'($sscanf(line, "M %d %h", index, value));
          state[96 + index] = value;
        end
        "F": begin
          void'($sscanf(line, "F %d %h", index, value));
          expected[64 + index] = value;
        end
        "N": begin
          void'($sscanf(line, "N %d %h", index, value));
          expected[96 + index] = value;
        end
        "R": begin
          run_hop();
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end
    $fclose(file);

    if (hops == 0) begin
      report_error("no hop in the vector file");
    end
    $display("band_analysis: %0d hops, start to done %0d cycles", hops, longest);
    if (errors != 0) begin
      $fatal(1, "band_analysis: FAIL, %0d errors", errors);
    end
    $display("band_analysis: PASS");
    $finish;
  end

endmodule

// ============================================================================
// weight_path_tb.sv : unit testbench of the weight macro path
// ============================================================================
module weight_path_tb;

  parameter int LANES = 16;

  localparam int PER_BANK      = LANES / 8;
  localparam int BANKS         = 6 / PER_BANK;
  localparam int STREAM_LATENCY = 4;
  localparam int READ_LATENCY  = 4;
  localparam int READ_TIMEOUT  = 2000;

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.34 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void report_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Weight path and macros
  // ==========================================================================
  logic               stream_valid = 1'b0;
  logic [10:0]        stream_address = '0;
  logic [LANES*8-1:0] lane_weights;
  logic               load_valid = 1'b0;
  logic [12:0]        load_address = '0;
  logic [31:0]        load_data = '0;
  logic               read_request = 1'b0;
  logic [12:0]        read_address = '0;
  logic               read_ack;
  logic [31:0]        read_data;
  logic               macro_clk        [6];
  logic               macro_enable     [6];
  logic               macro_write      [6];
  logic [8:0]         macro_address    [6];
  logic [63:0]        macro_write_data [6];
  logic [63:0]        macro_write_mask [6];
  logic [63:0]        macro_read_data  [6];

  weight_path #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .stream_valid     (stream_valid),
    .stream_address   (stream_address),
    .lane_weights     (lane_weights),
    .load_valid       (load_valid),
    .load_address     (load_address),
    .load_data        (load_data),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_ack         (read_ack),
    .read_data        (read_data),
    .macro_clk        (macro_clk),
    .macro_enable     (macro_enable),
    .macro_write      (macro_write),
    .macro_address    (macro_address),
    .macro_write_data (macro_write_data),
    .macro_write_mask (macro_write_mask),
    .macro_read_data  (macro_read_data)
  );

  for (genvar m = 0; m < 6; m++) begin : g_macro
    sram_512x64 u_macro (
      .clk        (macro_clk[m]),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data (macro_write_data[m]),
      .write_mask (macro_write_mask[m]),
      .read_data  (macro_read_data[m])
    );
  end

  // ==========================================================================
  // Expected contents and monitors
  // ==========================================================================
  logic [63:0] image [6][512];

  function automatic logic [LANES*8-1:0] stream_word(input int s);
    logic [LANES*8-1:0] word;
    for (int part = 0; part < PER_BANK; part++) begin
      word[64*part +: 64] = image[PER_BANK * (s / 512) + part][s % 512];
    end
    return word;
  endfunction

  // stream words issued in cycle N show on lane_weights in cycle N + 4
  int                 issued_cycle [$];
  logic [LANES*8-1:0] issued_word [$];
  int                 stream_checks = 0;

  // inputs are recorded at the edge that takes them, outputs checked between
  always @(posedge clk) begin
    if (rst_n && stream_valid) begin
      issued_cycle.push_back(cycle);
      issued_word.push_back(stream_word(int'(stream_address)));
    end
  end

  always @(negedge clk) begin
    if (issued_cycle.size() != 0 && issued_cycle[0] + STREAM_LATENCY == cycle) begin
      stream_checks++;
      if (lane_weights != issued_word[0])
        report_error($sformatf("lane_weights %h, expected %h", lane_weights, issued_word[0]));
      void'(issued_cycle.pop_front());
      void'(issued_word.pop_front());
    end
  end

  // only the addressed bank is enabled, and each macro clock pulses only
  // in cycles with an access
  int macro_clock_edges [6];
  int macro_accesses [6];
  int bank_previous = -1;

  for (genvar m = 0; m < 6; m++) begin : g_count
    always @(posedge macro_clk[m]) begin
      macro_clock_edges[m] <= macro_clock_edges[m] + 1;
    end
  end

  always @(negedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (rst_n && macro_enable[m]) begin
        macro_accesses[m]++;
        if (bank_previous >= 0 && m / PER_BANK != bank_previous)
          report_error($sformatf("weight%0d enabled by a stream word of bank %0d", m, bank_previous));
      end
      if (rst_n && bank_previous >= 0 && !macro_enable[m] && m / PER_BANK == bank_previous)
        report_error($sformatf("weight%0d not enabled for its bank", m));
    end
  end

  always @(posedge clk) begin
    bank_previous <= stream_valid ? int'(stream_address) / 512 : -1;
  end

  // ==========================================================================
  // Configuration access
  // ==========================================================================
  task automatic load_word(input int address, input logic [31:0] data);
    load_valid   = 1'b1;
    load_address = 13'(address);
    load_data    = data;
    image[address / 1024][(address / 2) % 512][32*(address % 2) +: 32] = data;
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  task automatic read_word(input int address, output logic [31:0] data, output int waited);
    read_request = 1'b1;
    read_address = 13'(address);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!read_ack && waited < READ_TIMEOUT);
    if (!read_ack)
      report_error($sformatf("no readback of word %0d", address));
    data = read_data;
    read_request = 1'b0;
  endtask

  function automatic logic [31:0] image_word(input int address);
    return image[address / 1024][(address / 2) % 512][32*(address % 2) +: 32];
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;
    int          address;
    int          waited;
    int          reads;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // every word, then single halves in random order
    for (int a = 0; a < 6144; a++) begin
      load_word(a, $urandom);
    end
    for (int i = 0; i < 2000; i++) begin
      load_word($urandom_range(6143), $urandom);
    end

    // readback from an idle path answers four cycles after the request,
    // which is taken from the cycle after the previous acknowledge
    for (int i = 0; i < 400; i++) begin
      address = $urandom_range(6143);
      @(negedge clk);
      read_word(address, data, waited);
      if (data != image_word(address))
        report_error($sformatf("word %0d reads %08h, expected %08h", address, data, image_word(address)));
      if (waited != READ_LATENCY)
        report_error($sformatf("readback took %0d cycles", waited));
    end

    // stream with gaps, a readback held across it
    reads = 0;
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          stream_valid   = $urandom_range(9) != 0;
          stream_address = 11'($urandom_range(512 * BANKS - 1));
          @(negedge clk);
        end
        stream_valid = 1'b0;
      end
      begin
        for (int i = 0; i < 60; i++) begin
          address = $urandom_range(6143);
          read_word(address, data, waited);
          reads++;
          if (data != image_word(address))
            report_error($sformatf("word %0d reads %08h during the stream", address, data));
        end
      end
    join

    // a continuous stream holds a readback off until it ends
    fork
      begin
        for (int s = 0; s < 1000; s++) begin
          stream_valid   = 1'b1;
          stream_address = 11'(s % (512 * BANKS));
          @(negedge clk);
        end
        stream_valid = 1'b0;
      end
      begin
        @(negedge clk);
        address = 5 * 1024 + 77;
        read_word(address, data, waited);
        if (data != image_word(address))
          report_error($sformatf("word %0d reads %08h after the stream", address, data));
        if (waited != 999 + READ_LATENCY)
          report_error($sformatf("readback answered after %0d cycles, not after the stream", waited));
      end
    join
    repeat (8) @(negedge clk);

    for (int m = 0; m < 6; m++) begin
      if (macro_clock_edges[m] != macro_accesses[m])
        report_error($sformatf("weight%0d clocked %0d times for %0d accesses", m, macro_clock_edges[m],
                               macro_accesses[m]));
    end
    $display("weight_path at %0d lanes: %0d stream words and %0d readbacks during streams checked",
             LANES, stream_checks, reads + 1);
    if (errors != 0)
      $fatal(1, "weight_path: FAIL, %0d errors", errors);
    $display("weight_path: PASS");
    $finish;
  end

endmodule

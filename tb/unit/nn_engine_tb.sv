// ============================================================================
// nn_engine_tb.sv : unit testbench of the network engine
// ============================================================================
module nn_engine_tb;

  parameter int LANES = 16;

  localparam int SAMPLE_CYCLES = 3600;
  localparam int PASS_LENGTH   = 38;
  localparam int COEF_CYCLES   = 1900;
  localparam int LOAD_CYCLES   = 33;
  localparam int HOP_TIMEOUT   = 20000;
  localparam int READ_TIMEOUT  = 10000;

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
  // Engine, lanes, weight path and memories
  // ==========================================================================
  logic        pass_start = 1'b0;
  logic        pass_done = 1'b0;
  logic        pass_busy = 1'b0;
  logic        hop_end = 1'b0;
  logic        result_valid = 1'b0;
  logic        engine_enable = 1'b0;
  logic [2:0]  norm_shift = '0;
  logic [7:0]  limit_knee = '0;
  logic [7:0]  limit_slope = '0;
  logic [7:0]  limit_floor = '0;
  logic [1:0]  release_shift = '0;
  logic [2:0]  hop_norm_shift;
  logic [7:0]  hop_limit_knee;
  logic [7:0]  hop_limit_slope;
  logic [7:0]  hop_limit_floor;
  logic [1:0]  hop_release_shift;
  logic [2:0]  hop_slot;
  logic        analysis_start;
  logic        analysis_done = 1'b0;
  logic        coef_start;
  logic        coef_done = 1'b0;
  logic        target_send;
  logic        tap_load_done = 1'b0;
  logic        engine_busy;
  logic        band_request = 1'b0;
  logic        band_write = 1'b0;
  logic [7:0]  band_address = '0;
  logic [31:0] band_write_data = '0;
  logic [31:0] band_read_data;
  logic        stream_valid;
  logic [10:0] stream_address;
  logic [LANES*8-1:0] lane_weights;
  logic [7:0]  lane_activation;
  logic        lane_load_bias;
  logic        lane_accumulate;
  logic        lane_unload;
  logic        lane_shift;
  logic [23:0] lane_result [LANES+1];
  logic        gain_valid;
  logic [4:0]  gain_index;
  logic [15:0] gain_value;
  logic        latency_valid;
  logic [7:0]  latency_cycles;
  logic        pass_cycles_valid;
  logic [15:0] pass_cycles;
  logic        ramp_cycles_valid;
  logic [15:0] ramp_cycles;
  logic        state_read_request = 1'b0;
  logic [7:0]  state_read_address = '0;
  logic        state_read_ack;
  logic [31:0] state_read_data;
  logic        state_clear_done;
  logic        state_clk;
  logic        state_enable;
  logic        state_write;
  logic [7:0]  state_address;
  logic [31:0] state_write_data;
  logic [31:0] state_write_mask;
  logic [31:0] state_read_data_m;
  logic        weight_load_valid = 1'b0;
  logic [12:0] weight_load_address = '0;
  logic [31:0] weight_load_data = '0;
  logic        weight_read_request = 1'b0;
  logic [12:0] weight_read_address = '0;
  logic        weight_read_ack;
  logic [31:0] weight_read_data;
  logic        weight_clk          [6];
  logic        weight_enable       [6];
  logic        weight_write        [6];
  logic [8:0]  weight_address      [6];
  logic [63:0] weight_write_data   [6];
  logic [63:0] weight_write_mask   [6];
  logic [63:0] weight_read_data_m  [6];

  nn_engine #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .pass_start         (pass_start),
    .pass_done          (pass_done),
    .pass_busy          (pass_busy),
    .hop_end            (hop_end),
    .result_valid       (result_valid),
    .engine_enable      (engine_enable),
    .norm_shift         (norm_shift),
    .limit_knee         (limit_knee),
    .limit_slope        (limit_slope),
    .limit_floor        (limit_floor),
    .release_shift      (release_shift),
    .hop_norm_shift     (hop_norm_shift),
    .hop_limit_knee     (hop_limit_knee),
    .hop_limit_slope    (hop_limit_slope),
    .hop_limit_floor    (hop_limit_floor),
    .hop_release_shift  (hop_release_shift),
    .hop_slot           (hop_slot),
    .analysis_start     (analysis_start),
    .analysis_done      (analysis_done),
    .coef_start         (coef_start),
    .coef_done          (coef_done),
    .target_send        (target_send),
    .tap_load_done      (tap_load_done),
    .engine_busy        (engine_busy),
    .band_request       (band_request),
    .band_write         (band_write),
    .band_address       (band_address),
    .band_write_data    (band_write_data),
    .band_read_data     (band_read_data),
    .stream_valid       (stream_valid),
    .stream_address     (stream_address),
    .lane_activation    (lane_activation),
    .lane_load_bias     (lane_load_bias),
    .lane_accumulate    (lane_accumulate),
    .lane_unload        (lane_unload),
    .lane_shift         (lane_shift),
    .lane_result        (lane_result[0]),
    .gain_valid         (gain_valid),
    .gain_index         (gain_index),
    .gain_value         (gain_value),
    .latency_valid      (latency_valid),
    .latency_cycles     (latency_cycles),
    .pass_cycles_valid  (pass_cycles_valid),
    .pass_cycles        (pass_cycles),
    .ramp_cycles_valid  (ramp_cycles_valid),
    .ramp_cycles        (ramp_cycles),
    .state_read_request (state_read_request),
    .state_read_address (state_read_address),
    .state_read_ack     (state_read_ack),
    .state_read_data    (state_read_data),
    .state_clear_done   (state_clear_done),
    .state_clk          (state_clk),
    .state_enable       (state_enable),
    .state_write        (state_write),
    .state_address      (state_address),
    .state_write_data   (state_write_data),
    .state_write_mask   (state_write_mask),
    .state_read_data_m  (state_read_data_m)
  );

  assign lane_result[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_mac_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .weight      (lane_weights[lane*8 +: 8]),
      .activation  (lane_activation),
      .load_bias   (lane_load_bias),
      .accumulate  (lane_accumulate),
      .unload      (lane_unload),
      .shift       (lane_shift),
      .result_in   (lane_result[lane+1]),
      .result_out  (lane_result[lane])
    );
  end

  weight_path #(
    .LANES (LANES)
  ) u_weight_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .stream_valid     (stream_valid),
    .stream_address   (stream_address),
    .lane_weights     (lane_weights),
    .load_valid       (weight_load_valid),
    .load_address     (weight_load_address),
    .load_data        (weight_load_data),
    .read_request     (weight_read_request),
    .read_address     (weight_read_address),
    .read_ack         (weight_read_ack),
    .read_data        (weight_read_data),
    .macro_clk        (weight_clk),
    .macro_enable     (weight_enable),
    .macro_write      (weight_write),
    .macro_address    (weight_address),
    .macro_write_data (weight_write_data),
    .macro_write_mask (weight_write_mask),
    .macro_read_data  (weight_read_data_m)
  );

  for (genvar m = 0; m < 6; m++) begin : g_weight
    sram_512x64 u_macro (
      .clk        (weight_clk[m]),
      .enable     (weight_enable[m]),
      .write      (weight_write[m]),
      .address    (weight_address[m]),
      .write_data (weight_write_data[m]),
      .write_mask (weight_write_mask[m]),
      .read_data  (weight_read_data_m[m])
    );
  end

  sram_256x32 state (
    .clk        (state_clk),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .write_mask (state_write_mask),
    .read_data  (state_read_data_m)
  );

  // ==========================================================================
  // Vectors of the current hop
  // ==========================================================================
  logic [63:0] image [6][512];
  logic [31:0] initial_h [64];
  logic [31:0] features [32];
  logic [31:0] expected_h [64];
  logic [31:0] expected_rh [64];
  logic [15:0] expected_gain [32];
  bit          image_pending = 0;
  bit          write_h = 0;
  int          hops = 0;

  // ==========================================================================
  // Hop events seen by the monitors
  // ==========================================================================
  int pass_zero_cycle;
  int hop_sample_cycle;
  int next_pass_done_cycle;
  int analysis_done_cycle;
  int gains_seen;
  int last_gain_cycle;
  int coef_start_cycle;
  int coef_done_cycle;
  int target_send_cycle;
  int tap_load_done_cycle;
  int last_h_write_cycle;
  int pass_figure;
  int ramp_figure;
  int latency_figures;
  int pass_figures;
  int ramp_figures;
  int longest_network;
  int longest_pass;
  int longest_ramp;

  task automatic clear_hop_events();
    hop_sample_cycle     = -1;
    next_pass_done_cycle = -1;
    analysis_done_cycle  = -1;
    gains_seen           = 0;
    last_gain_cycle      = -1;
    coef_start_cycle     = -1;
    coef_done_cycle      = -1;
    target_send_cycle    = -1;
    tap_load_done_cycle  = -1;
    last_h_write_cycle   = -1;
    pass_figure          = -1;
    ramp_figure          = -1;
    pass_figures         = 0;
    ramp_figures         = 0;
  endtask

  // gains in index order, then coef_start in the next cycle
  always @(negedge clk) begin
    if (rst_n && gain_valid) begin
      if (gain_index != 5'(gains_seen))
        report_error($sformatf("gain index %0d, expected %0d", gain_index, gains_seen));
      else if (gain_value != expected_gain[gain_index])
        report_error($sformatf("G_%0d = %04h, expected %04h", gain_index, gain_value, expected_gain[gain_index]));
      gains_seen++;
      last_gain_cycle = cycle;
    end
    if (rst_n && coef_start) begin
      if (gains_seen != 32 || cycle != last_gain_cycle + 1)
        report_error($sformatf("coef_start after %0d gains", gains_seen));
      coef_start_cycle = cycle;
    end
  end

  // deadline figures
  always @(negedge clk) begin
    if (rst_n && latency_valid) begin
      latency_figures++;
      if (latency_cycles != 8'(PASS_LENGTH))
        report_error($sformatf("latency_cycles %0d, expected %0d", latency_cycles, PASS_LENGTH));
    end
    if (rst_n && pass_cycles_valid) begin
      pass_figures++;
      pass_figure = int'(pass_cycles);
    end
    if (rst_n && ramp_cycles_valid) begin
      ramp_figures++;
      ramp_figure = int'(ramp_cycles);
    end
    if (rst_n && state_enable && state_write && state_address == 8'd63 && engine_busy)
      last_h_write_cycle = cycle;
  end

  // ==========================================================================
  // Band analysis, coefficient unit and output filter
  // ==========================================================================
  task automatic band_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    band_request    = 1'b1;
    band_write      = write;
    band_address    = address;
    band_write_data = data;
    @(negedge clk);
    band_request = 1'b0;
    band_write   = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && analysis_start) begin
        repeat (4) @(negedge clk);
        for (int j = 0; j < 32; j++) begin
          band_access(1'b1, 8'(64 + j), features[j]);
        end
        if (write_h) begin
          for (int j = 0; j < 64; j++) begin
            band_access(1'b1, 8'(j), initial_h[j]);
          end
        end

        // read data three cycles after the request
        band_access(1'b0, 8'd69, '0);
        @(negedge clk);
        @(negedge clk);
        if (band_read_data != features[5])
          report_error($sformatf("band read %08h, expected %08h", band_read_data, features[5]));

        analysis_done = 1'b1;
        analysis_done_cycle = cycle;
        @(negedge clk);
        analysis_done = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && coef_start) begin
        repeat (COEF_CYCLES) @(negedge clk);
        coef_done = 1'b1;
        coef_done_cycle = cycle;
        @(negedge clk);
        coef_done = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && target_send) begin
        target_send_cycle = cycle;
        repeat (LOAD_CYCLES - 1) @(negedge clk);
        tap_load_done = 1'b1;
        tap_load_done_cycle = cycle;
        @(negedge clk);
        tap_load_done = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sample passes
  // ==========================================================================
  task automatic sample_pass(input bit last);
    if (last)
      pass_zero_cycle = cycle;
    pass_start = 1'b1;
    pass_busy  = 1'b1;
    @(negedge clk);
    pass_start = 1'b0;
    repeat (PASS_LENGTH - 2) @(negedge clk);
    pass_busy = 1'b0;
    pass_done = 1'b1;
    hop_end   = last;
    if (last)
      hop_sample_cycle = cycle;
    else
      next_pass_done_cycle = cycle;
    @(negedge clk);
    pass_done    = 1'b0;
    hop_end      = 1'b0;
    result_valid = 1'b1;
    @(negedge clk);
    result_valid = 1'b0;
  endtask

  // ==========================================================================
  // Configuration access
  // ==========================================================================
  task automatic read_state(input int address, output logic [31:0] data, output int ack_cycle);
    int waited;
    state_read_request = 1'b1;
    state_read_address = 8'(address);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!state_read_ack && waited < READ_TIMEOUT);
    if (!state_read_ack)
      report_error($sformatf("no state readback of word %0d", address));
    data = state_read_data;
    ack_cycle = cycle;
    state_read_request = 1'b0;
  endtask

  task automatic read_weight(input int address, output logic [31:0] data);
    int waited;
    weight_read_request = 1'b1;
    weight_read_address = 13'(address);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!weight_read_ack && waited < READ_TIMEOUT);
    if (!weight_read_ack)
      report_error($sformatf("no weight readback of word %0d", address));
    data = weight_read_data;
    weight_read_request = 1'b0;
  endtask

  task automatic load_weights();
    logic [31:0] data;
    int          address;

    for (int m = 0; m < 6; m++) begin
      for (int row = 0; row < 512; row++) begin
        for (int half = 0; half < 2; half++) begin
          weight_load_valid   = 1'b1;
          weight_load_address = 13'(1024 * m + 2 * row + half);
          weight_load_data    = image[m][row][32*half +: 32];
          @(negedge clk);
        end
      end
    end
    weight_load_valid = 1'b0;

    for (int i = 0; i < 48; i++) begin
      address = $urandom_range(6143);
      read_weight(address, data);
      if (data != image[address / 1024][(address / 2) % 512][32*(address % 2) +: 32])
        report_error($sformatf("weight word %0d reads %08h", address, data));
    end
    image_pending = 0;
  endtask

  // ==========================================================================
  // One hop
  // ==========================================================================
  task automatic run_hop();
    logic [31:0] data;
    logic [2:0]  slot_before;
    logic [2:0]  shift_sampled;
    logic [7:0]  knee_sampled;
    int          ack_cycle;
    int          waited;
    int          hop_start;

    if (image_pending)
      load_weights();

    clear_hop_events();
    slot_before   = hop_slot;
    shift_sampled = 3'($urandom);
    knee_sampled  = 8'($urandom);
    norm_shift    = shift_sampled;
    limit_knee    = knee_sampled;
    limit_slope   = 8'($urandom);
    limit_floor   = 8'($urandom);
    release_shift = 2'($urandom);
    engine_enable = 1'b1;
    @(negedge clk);

    hop_start = cycle;
    fork
      begin
        sample_pass(1'b1);
        repeat (SAMPLE_CYCLES - PASS_LENGTH - 1) @(negedge clk);
        sample_pass(1'b0);
      end
      begin
        // parameters written during the hop wait for the next one
        wait (analysis_start);
        @(negedge clk);
        norm_shift = ~shift_sampled;
        limit_knee = ~knee_sampled;

        // readback waits until the network pass is over
        read_state(64, data, ack_cycle);
        if (coef_start_cycle < 0 || ack_cycle <= coef_start_cycle)
          report_error($sformatf("state readback answered in cycle %0d during hop work", ack_cycle));
        if (data != features[0])
          report_error($sformatf("readback of word 64 gives %08h", data));
      end
    join

    waited = 0;
    while ((engine_busy || tap_load_done_cycle < 0) && waited < HOP_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
    hops++;

    // sequence
    if (engine_busy)
      report_error("engine still busy");
    if (gains_seen != 32)
      report_error($sformatf("%0d gains", gains_seen));
    if (hop_norm_shift != shift_sampled || hop_limit_knee != knee_sampled)
      report_error("hop parameters not those of the sampling point");
    if (hop_slot != slot_before + 3'd1)
      report_error($sformatf("hop_slot %0d after slot %0d", hop_slot, slot_before));
    if (target_send_cycle <= next_pass_done_cycle || target_send_cycle <= coef_done_cycle)
      report_error("target_send before the next pass or the coefficient unit ended");

    // figures
    if (pass_figures != 1 || ramp_figures != 1)
      report_error($sformatf("%0d pass and %0d ramp figures", pass_figures, ramp_figures));
    if (pass_figure != last_h_write_cycle - pass_zero_cycle)
      report_error($sformatf("pass_cycles %0d, last h' write %0d cycles after cycle 0", pass_figure,
                             last_h_write_cycle - pass_zero_cycle));
    if (ramp_figure != tap_load_done_cycle - pass_zero_cycle)
      report_error($sformatf("ramp_cycles %0d, tap load done %0d cycles after cycle 0", ramp_figure,
                             tap_load_done_cycle - pass_zero_cycle));

    $display("hop %0d: network %0d cycles (analysis_done to last gain), pass_cycles %0d, ramp_cycles %0d",
             hops, last_gain_cycle - analysis_done_cycle, pass_figure, ramp_figure);
    if (last_gain_cycle - analysis_done_cycle > longest_network)
      longest_network = last_gain_cycle - analysis_done_cycle;
    if (pass_figure > longest_pass)
      longest_pass = pass_figure;
    if (ramp_figure > longest_ramp)
      longest_ramp = ramp_figure;

    // state after the pass
    for (int j = 0; j < 64; j++) begin
      read_state(j, data, ack_cycle);
      if (data != expected_h[j])
        report_error($sformatf("h'_%0d = %08h, expected %08h", j, data, expected_h[j]));
      read_state(192 + j, data, ack_cycle);
      if (data != expected_rh[j])
        report_error($sformatf("rh_%0d = %08h, expected %08h", j, data, expected_rh[j]));
    end
    for (int j = 0; j < 32; j++) begin
      read_state(64 + j, data, ack_cycle);
      if (data != features[j])
        report_error($sformatf("x_%0d = %08h, expected %08h", j, data, features[j]));
    end
    write_h = 0;
  endtask

  // A hop with the engine disabled samples its parameters and does nothing.
  task automatic disabled_hop();
    logic [2:0] slot_before;

    slot_before   = hop_slot;
    engine_enable = 1'b0;
    norm_shift    = 3'd5;
    clear_hop_events();
    sample_pass(1'b1);
    repeat (200) @(negedge clk);
    if (engine_busy || analysis_done_cycle >= 0 || gains_seen != 0)
      report_error("hop work ran with the engine disabled");
    if (hop_slot != slot_before || hop_norm_shift != 3'd5)
      report_error("disabled hop changed the slot or missed its parameters");
  endtask

  // A core reset in mid-pass clears the whole state SRAM.
  task automatic reset_during_pass();
    logic [31:0] data;
    int          ack_cycle;
    int          release_cycle;

    engine_enable = 1'b1;
    fork
      sample_pass(1'b1);
    join_none
    wait (stream_valid);
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    engine_enable = 1'b0;
    repeat (3) @(negedge clk);
    disable fork;
    pass_start = 1'b0;
    pass_busy  = 1'b0;
    pass_done  = 1'b0;
    hop_end    = 1'b0;
    rst_n = 1'b1;
    release_cycle = cycle;

    // a readback right after the reset waits for the clear
    read_state(7, data, ack_cycle);
    if (data != '0 || !state_clear_done)
      report_error($sformatf("word 7 reads %08h after reset", data));
    $display("reset: first readback answered %0d cycles after release", ack_cycle - release_cycle);
    for (int address = 0; address < 256; address++) begin
      read_state(address, data, ack_cycle);
      if (data != '0)
        report_error($sformatf("state word %0d reads %08h after reset", address, data));
    end
    if (hop_slot != 3'd0 || engine_busy)
      report_error("hop counter or busy not cleared by reset");
  endtask

  // ==========================================================================
  // Vector file
  // ==========================================================================
  initial begin
    string path;
    string line;
    string command;
    logic [31:0] data;
    logic [63:0] wide;
    int file;
    int index;
    int row;
    int value;
    int ack_cycle;

    longest_network = 0;
    longest_pass    = 0;
    longest_ramp    = 0;
    latency_figures = 0;
    clear_hop_events();

    if (!$value$plusargs("cases=%s", path))
      path = $sformatf("tests/cases/nn_engine_l%0d.vec", LANES);
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (state_clear_done)
      report_error("state_clear_done high straight after reset");

    // the clear after reset, then every word reads zero
    for (int address = 0; address < 256; address++) begin
      read_state(address, data, ack_cycle);
      if (data != '0)
        report_error($sformatf("state word %0d reads %08h after the clear", address, data));
    end

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", command));
      case (command)
        "L": begin
          void'($sscanf(line, "L %d", value));
          if (value != LANES)
            $fatal(1, "%s is packed for %0d lanes", path, value);
        end
        "W": begin
          void'($sscanf(line, "W %d %d %h", index, row, wide));
          image[index][row] = wide;
          image_pending = 1;
        end
        "H": begin
          void'($sscanf(line, "H %d %h", index, data));
          initial_h[index] = data;
          write_h = 1;
        end
        "X": begin
          void'($sscanf(line, "X %d %h", index, data));
          features[index] = data;
        end
        "E": begin
          void'($sscanf(line, "E %d %h", index, data));
          expected_h[index] = data;
        end
        "Q": begin
          void'($sscanf(line, "Q %d %h", index, data));
          expected_rh[index] = data;
        end
        "G": begin
          void'($sscanf(line, "G %d %h", index, data));
          expected_gain[index] = 16'(data);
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

    disabled_hop();
    reset_during_pass();

    if (hops == 0)
      report_error("no hop in the vector file");
    if (latency_figures < 2 * hops)
      report_error($sformatf("only %0d latency figures", latency_figures));
    $display("nn_engine at %0d lanes: %0d hops, longest network %0d cycles, pass_cycles %0d, ramp_cycles %0d",
             LANES, hops, longest_network, longest_pass, longest_ramp);
    if (errors != 0)
      $fatal(1, "nn_engine: FAIL, %0d errors", errors);
    $display("nn_engine: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "nn_engine: timeout");
  end

endmodule

// ============================================================================
// coef_unit_tb.sv : unit testbench of the coefficient unit
// ============================================================================
module coef_unit_tb;

  localparam int CYCLE_LIMIT = 2600;
  localparam int CLEAR_LIMIT = 300;
  localparam int READ_LIMIT  = 4000;
  localparam int TARGETS     = 33;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = !clk;

  logic        gain_valid = 1'b0;
  logic [4:0]  gain_index = '0;
  logic [15:0] gain_value = '0;
  logic        engine_busy = 1'b0;
  logic        start = 1'b0;
  logic [7:0]  limit_knee = '0;
  logic [7:0]  limit_slope = '0;
  logic [7:0]  limit_floor = '0;
  logic [1:0]  release_shift = '0;
  logic [2:0]  hop_slot = '0;
  logic        done;
  logic        target_send = 1'b0;
  logic        target_valid;
  logic [5:0]  target_index;
  logic [19:0] target_value;
  logic        history_read_request = 1'b0;
  logic [7:0]  history_read_address = '0;
  logic        history_read_ack;
  logic [15:0] history_read_data;
  logic        history_clear_done;
  logic        history_clk;
  logic        history_enable;
  logic        history_write;
  logic [7:0]  history_address;
  logic [15:0] history_write_data;
  logic [15:0] history_write_mask;
  logic [15:0] history_read_data_m;

  coef_unit dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (1'b0),
    .gain_valid           (gain_valid),
    .gain_index           (gain_index),
    .gain_value           (gain_value),
    .engine_busy          (engine_busy),
    .start                (start),
    .limit_knee           (limit_knee),
    .limit_slope          (limit_slope),
    .limit_floor          (limit_floor),
    .release_shift        (release_shift),
    .hop_slot             (hop_slot),
    .done                 (done),
    .target_send          (target_send),
    .target_valid         (target_valid),
    .target_index         (target_index),
    .target_value         (target_value),
    .history_read_request (history_read_request),
    .history_read_address (history_read_address),
    .history_read_ack     (history_read_ack),
    .history_read_data    (history_read_data),
    .history_clear_done   (history_clear_done),
    .history_clk          (history_clk),
    .history_enable       (history_enable),
    .history_write        (history_write),
    .history_address      (history_address),
    .history_write_data   (history_write_data),
    .history_write_mask   (history_write_mask),
    .history_read_data_m  (history_read_data_m)
  );

  sram_256x16 history (
    .clk        (history_clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .write_mask (history_write_mask),
    .read_data  (history_read_data_m)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Expected history, cleared by every reset
  logic [15:0] image [256];
  logic [15:0] image_next [256];

  function automatic void clear_image();
    for (int address = 0; address < 256; address++) begin
      image[address] = '0;
      image_next[address] = '0;
    end
  endfunction

  task automatic read_history(input int address, output logic [15:0] value, output int cycles);
    @(negedge clk);
    history_read_request = 1'b1;
    history_read_address = 8'(address);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!history_read_ack && cycles < READ_LIMIT);
    value = history_read_data;
    history_read_request = 1'b0;
    if (!history_read_ack) begin
      report_error($sformatf("readback of history word %0d not acknowledged", address));
    end
  endtask

  task automatic check_history(input int first = 0, input int count = 256);
    logic [15:0] value;
    int cycles;
    for (int address = first; address < first + count; address++) begin
      read_history(address, value, cycles);
      if (value !== image[address]) begin
        report_error($sformatf("history word %0d reads %04h, expected %04h", address, value, image[address]));
      end
    end
  endtask

  task automatic reset_unit();
    int cycles;
    @(negedge clk);
    rst_n = 1'b0;
    gain_valid = 1'b0;
    engine_busy = 1'b0;
    start = 1'b0;
    target_send = 1'b0;
    history_read_request = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    clear_image();
  endtask

  // ==========================================================================
  // Hop
  // ==========================================================================
  logic [15:0] gains [32];
  logic [19:0] targets [TARGETS];
  int          hops = 0;
  int          shortest [4] = '{default: 1 << 30};
  int          longest [4] = '{default: 0};

  task automatic send_gains();
    for (int k = 0; k < 32; k++) begin
      @(negedge clk);
      gain_valid = 1'b1;
      gain_index = 5'(k);
      gain_value = gains[k];
      if (k == 15 || $urandom_range(7) == 0) begin
        @(negedge clk);
        gain_valid = 1'b0;
        gain_value = 16'($urandom());
        repeat ($urandom_range(20)) @(negedge clk);
      end
    end
    @(negedge clk);
    gain_valid = 1'b0;
  endtask

  task automatic check_targets();
    @(negedge clk);
    target_send = 1'b1;
    @(negedge clk);
    target_send = 1'b0;
    for (int n = 0; n < TARGETS; n++) begin
      if (!target_valid || target_index != 6'(n)) begin
        report_error($sformatf("hop %0d: target %0d not valid in its cycle", hops, n));
      end else if (target_value !== targets[n]) begin
        report_error($sformatf("hop %0d: h_%0d is %05h, expected %05h", hops, n, target_value, targets[n]));
      end
      @(negedge clk);
    end
    if (target_valid) begin
      report_error($sformatf("hop %0d: more than %0d targets", hops, TARGETS));
    end
  endtask

  // A readback issued during the hop returns the hop's new history.
  task automatic read_during_hop();
    int address;
    int cycles;
    logic [15:0] value;
    repeat ($urandom_range(600)) @(negedge clk);
    address = 32 * int'(hop_slot) + $urandom_range(31);
    read_history(address, value, cycles);
    if (value !== image_next[address]) begin
      report_error($sformatf("hop %0d: readback during the hop gave %04h at word %0d, expected %04h",
                             hops, value, address, image_next[address]));
    end
  endtask

  task automatic run_hop();
    int cycles;
    @(negedge clk);
    engine_busy = 1'b1;
    fork
      read_during_hop();
    join_none
    repeat ($urandom_range(300)) @(negedge clk);
    send_gains();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles <= CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      report_error($sformatf("hop %0d: no done within %0d cycles", hops, CYCLE_LIMIT));
    end
    @(negedge clk);
    if (done) begin
      report_error($sformatf("hop %0d: done longer than one cycle", hops));
    end
    if (cycles < shortest[release_shift]) begin
      shortest[release_shift] = cycles;
    end
    if (cycles > longest[release_shift]) begin
      longest[release_shift] = cycles;
    end
    wait fork;
    for (int address = 0; address < 256; address++) begin
      image[address] = image_next[address];
    end

    check_history(32 * int'(hop_slot), 32);
    repeat ($urandom_range(40)) @(negedge clk);
    check_targets();
    engine_busy = 1'b0;
    if ($urandom_range(3) == 0) begin
      repeat ($urandom_range(200)) @(negedge clk);
      check_targets();
    end
    hops++;
  endtask

  // The reset lands in the hop's work, and a readback waits from the first
  // cycle after it for the cleared history.
  task automatic interrupt_hop(input int delay);
    int cycles;
    int address;
    logic [15:0] value;
    @(negedge clk);
    engine_busy = 1'b1;
    send_gains();
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (delay - 1) @(negedge clk);
    reset_unit();
    address = $urandom_range(255);
    history_read_request = 1'b1;
    history_read_address = 8'(address);
    cycles = 0;
    while (!history_read_ack && cycles < READ_LIMIT) begin
      if (history_read_ack && !history_clear_done) begin
        report_error("readback acknowledged before the clear");
      end
      @(negedge clk);
      cycles++;
    end
    value = history_read_data;
    history_read_request = 1'b0;
    if (!history_clear_done) begin
      report_error("readback acknowledged before the clear was done");
    end
    if (cycles < 256 || value !== 16'd0) begin
      report_error($sformatf("readback after reset gave %04h after %0d cycles", value, cycles));
    end
  endtask

  // ==========================================================================
  // Vector file
  // ==========================================================================
  initial begin
    string path;
    string line;
    string command;
    int file;
    int values [5];
    int index;
    int value;

    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/coef_unit.vec";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    clear_image();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    index = 0;
    while (!history_clear_done && index < CLEAR_LIMIT) begin
      @(negedge clk);
      index++;
    end
    if (!history_clear_done) begin
      report_error("history clear not done after reset");
    end
    $display("coef_unit: history cleared %0d cycles after reset", index);

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", command));
      case (command)
        "H": begin
          void'($sscanf(line, "H %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4]));
          hop_slot      = 3'(values[0]);
          limit_knee    = 8'(values[1]);
          limit_slope   = 8'(values[2]);
          limit_floor   = 8'(values[3]);
          release_shift = 2'(values[4]);
        end
        "G": begin
          void'($sscanf(line, "G %d %h", index, value));
          gains[index] = 16'(value);
        end
        "E": begin
          void'($sscanf(line, "E %d %h", index, value));
          targets[index] = 20'(value);
        end
        "W": begin
          void'($sscanf(line, "W %d %h", index, value));
          image_next[index] = 16'(value);
        end
        "R": begin
          run_hop();
        end
        "B": begin
          check_history();
        end
        "X": begin
          void'($sscanf(line, "X %d", value));
          interrupt_hop(value);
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
    for (int shift = 0; shift < 4; shift++) begin
      $display("coef_unit: release shift %0d, start to done %0d to %0d cycles", shift, shortest[shift], longest[shift]);
    end
    $display("coef_unit: %0d hops", hops);
    if (errors != 0) begin
      $fatal(1, "coef_unit: FAIL, %0d errors", errors);
    end
    $display("coef_unit: PASS");
    $finish;
  end

endmodule

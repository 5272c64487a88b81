// ============================================================================
// weight_path.sv : weight macro ports, read capture and bank multiplexer
// ============================================================================
module weight_path #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // weight stream
  input  logic                stream_valid,
  input  logic [10:0]         stream_address,
  output logic [LANES*8-1:0]  lane_weights,

  // configuration writes
  input  logic                load_valid,
  input  logic [12:0]         load_address,
  input  logic [31:0]         load_data,

  // configuration readback
  input  logic                read_request,
  input  logic [12:0]         read_address,
  output logic                read_ack,
  output logic [31:0]         read_data,

  // macro pins
  output logic                macro_clk        [6],
  output logic                macro_enable     [6],
  output logic                macro_write      [6],
  output logic [8:0]          macro_address    [6],
  output logic [63:0]         macro_write_data [6],
  output logic [63:0]         macro_write_mask [6],
  input  logic [63:0]         macro_read_data  [6]
);

  localparam int MACROS   = 6;
  localparam int PER_BANK = LANES / 8;
  localparam int BANKS    = MACROS / PER_BANK;

  // A stream address in cycle N is held in the port registers in cycle N+1,
  // read by the macro at the end of N+1, captured at the end of N+2, passed
  // through the bank multiplexer register at the end of N+3 and taken into
  // the lane operand registers at the end of N+4. A readback issued in cycle
  // N returns read_ack in cycle N+4.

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
  // Access selection
  // ==========================================================================
  logic       read_pending;
  logic       read_issue;
  logic [1:0] stream_bank;
  logic [2:0] load_macro;
  logic [2:0] read_macro;
  logic [8:0] row_next;

  assign stream_bank = stream_address[10:9];
  assign load_macro  = load_address[12:10];
  assign read_macro  = read_address[12:10];

  // Readback only takes cycles that the stream and the loads leave free.
  assign read_issue = read_request & ~read_pending & ~stream_valid & ~load_valid;

  always_comb begin
    if (stream_valid)
      row_next = stream_address[8:0];
    else if (load_valid)
      row_next = load_address[9:1];
    else
      row_next = read_address[9:1];
  end

  // ==========================================================================
  // Macro ports and capture registers
  // ==========================================================================
  logic [63:0]       capture [MACROS];
  logic [MACROS-1:0] macro_busy;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        access;
    logic        write_access;
    logic        enable_q;
    logic        write_q;
    logic        capture_pending;
    logic        address_clk;
    logic        data_clk;
    logic        capture_clk;
    logic [8:0]  address_q;
    logic [31:0] data_q;
    logic        mask_high_q;
    logic        mask_low_q;
    logic [63:0] captured;

    assign write_access = load_valid & ~stream_valid & (load_macro == 3'(m));
    assign access = (stream_valid & (stream_bank == 2'(m / PER_BANK)))
                  | write_access
                  | (read_issue & (read_macro == 3'(m)));

    // port registers
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q        <= 1'b0;
        write_q         <= 1'b0;
        capture_pending <= 1'b0;
      end else begin
        if (access | enable_q)
          enable_q <= access;
        if (write_access | write_q)
          write_q <= write_access;
        if ((enable_q & ~write_q) | capture_pending)
          capture_pending <= enable_q & ~write_q;
      end
    end

    // write_q is never set without enable_q
    assign macro_busy[m] = enable_q | capture_pending;

    write_with_enable : assert property (@(posedge clk) disable iff (!rst_n)
      !(write_q && !enable_q));

    clock_gate address_gate (
      .clk         (unit_clk),
      .enable      (access),
      .test_enable (test_enable),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= row_next;
    end

    clock_gate data_gate (
      .clk         (unit_clk),
      .enable      (write_access),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    // Both halves take the same data word and the mask picks one of them.
    always_ff @(posedge data_clk) begin
      data_q      <= load_data;
      mask_high_q <= load_address[0];
      mask_low_q  <= ~load_address[0];
    end

    // macro clock
    clock_gate macro_gate (
      .clk         (unit_clk),
      .enable      (enable_q),
      .test_enable (test_enable),
      .gated_clk   (macro_clk[m])
    );

    assign macro_enable[m]     = enable_q;
    assign macro_write[m]      = write_q;
    assign macro_address[m]    = address_q;
    assign macro_write_data[m] = {data_q, data_q};
    assign macro_write_mask[m] = {{32{mask_high_q}}, {32{mask_low_q}}};

    // Nothing may sit between the macro outputs and this register, because
    // the read data arrives about 6.5 ns after the macro clock.
    clock_gate capture_gate (
      .clk         (unit_clk),
      .enable      (capture_pending),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= macro_read_data[m];
    end

    assign capture[m] = captured;
  end

  // ==========================================================================
  // Bank multiplexer
  // ==========================================================================
  logic                     stream_valid_port;
  logic                     stream_valid_macro;
  logic                     stream_valid_capture;
  logic [1:0]               bank_port;
  logic [1:0]               bank_macro;
  logic [1:0]               bank_capture;
  logic [LANES*8-1:0]       bank_word [BANKS];
  logic                     select_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid_port    <= 1'b0;
      stream_valid_macro   <= 1'b0;
      stream_valid_capture <= 1'b0;
    end else begin
      if (stream_valid | stream_valid_port)
        stream_valid_port <= stream_valid;
      if (stream_valid_port | stream_valid_macro)
        stream_valid_macro <= stream_valid_port;
      if (stream_valid_macro | stream_valid_capture)
        stream_valid_capture <= stream_valid_macro;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stream_valid)
      bank_port <= stream_bank;
    if (stream_valid_port)
      bank_macro <= bank_port;
    if (stream_valid_macro)
      bank_capture <= bank_macro;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PER_BANK; p++) begin : g_part
      assign bank_word[b][p*64 +: 64] = capture[b*PER_BANK + p];
    end
  end

  clock_gate select_gate (
    .clk         (unit_clk),
    .enable      (stream_valid_capture),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    lane_weights <= bank_word[bank_capture];
  end

  // ==========================================================================
  // Readback
  // ==========================================================================
  logic       read_valid_port;
  logic       read_valid_macro;
  logic       read_valid_capture;
  logic [3:0] read_select_port;
  logic [3:0] read_select_macro;
  logic [3:0] read_select_capture;
  logic       read_data_clk;
  logic [63:0] read_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending       <= 1'b0;
      read_valid_port    <= 1'b0;
      read_valid_macro   <= 1'b0;
      read_valid_capture <= 1'b0;
      read_ack           <= 1'b0;
    end else begin
      if (read_issue | read_pending)
        read_pending <= read_issue | (read_pending & ~read_ack);
      if (read_issue | read_valid_port)
        read_valid_port <= read_issue;
      if (read_valid_port | read_valid_macro)
        read_valid_macro <= read_valid_port;
      if (read_valid_macro | read_valid_capture)
        read_valid_capture <= read_valid_macro;
      if (read_valid_capture | read_ack)
        read_ack <= read_valid_capture;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_issue)
      read_select_port <= {read_macro, read_address[0]};
    if (read_valid_port)
      read_select_macro <= read_select_port;
    if (read_valid_macro)
      read_select_capture <= read_select_macro;
  end

  assign read_word = capture[read_select_capture[3:1]];

  clock_gate read_data_gate (
    .clk         (unit_clk),
    .enable      (read_valid_capture),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (read_select_capture[0])
      read_data <= read_word[63:32];
    else
      read_data <= read_word[31:0];
  end

  // ==========================================================================
  // Unit enable
  // ==========================================================================
  // The gate opens on read_request rather than read_issue. Both give the
  // same cycles, because the other terms of read_issue are in the enable
  // too, and the request keeps the AND out of the enable path. read_pending
  // is high from the issue to read_ack and covers the readback stages. The
  // reset term lets the unit load while the core reset is applied, as it did
  // on the free clock.
  assign unit_enable = stream_valid | stream_valid_port | stream_valid_macro
                     | stream_valid_capture | load_valid | read_request
                     | read_pending | (|macro_busy) | ~rst_n;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  load_outside_stream : assert property (@(posedge clk) disable iff (!rst_n)
    !(load_valid && stream_valid));

  stream_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    !stream_valid || int'(stream_bank) < BANKS);

  load_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    !load_valid || load_macro < 3'(MACROS));

  read_stages_pending : assert property (@(posedge clk) disable iff (!rst_n)
    !((read_valid_port || read_valid_macro || read_valid_capture || read_ack) && !read_pending));

endmodule

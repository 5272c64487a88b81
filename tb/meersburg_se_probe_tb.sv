// ============================================================================
// meersburg_se_probe_tb.sv : sample strobes of the core seen from outside
// ============================================================================
module meersburg_se_probe_tb;

  // The sign-off bench may not look inside the design, so the strobes of
  // the sample path are checked here, around an unchanged copy of it.
  meersburg_se_tb bench ();

  localparam int CYCLE0_FIRST = 4;
  localparam int CYCLE0_LAST  = 6;

  realtime core_rise_ns  = 0.0;
  realtime strobe_ns     = 0.0;
  int      strobe_resets = 0;
  bit      strobe_open   = 1'b0;
  int      passes        = 0;
  int      strobes       = 0;

  // ==========================================================================
  // Clock edges and strobes
  // ==========================================================================
  always @(posedge bench.core_clk)
    core_rise_ns = $realtime;

  always @(posedge bench.audio_clk)
    if (bench.audio_rst_n && bench.pcm_in_valid) begin
      strobe_ns     = $realtime;
      strobe_resets = bench.resets_applied;
      strobe_open   = 1'b1;
      strobes++;
    end

  // ==========================================================================
  // Core strobes between clock edges
  // ==========================================================================
  always @(bench.dut.u_warp_line.pass_start, bench.dut.u_warp_line.pass_busy,
           bench.dut.u_warp_line.pass_done, bench.dut.u_warp_line.hop_end,
           bench.dut.u_warp_line.section_valid, bench.dut.u_warp_fir.result_valid,
           bench.dut.u_warp_fir.tap_load_done)
    if (bench.checking && bench.core_rst_n && $realtime != core_rise_ns)
      bench.fail($sformatf("core strobe changed %0.3f ns after the rising core_clk edge (pass_start %b pass_busy %b audio_rst_n %b)",
                           $realtime - core_rise_ns, bench.dut.u_warp_line.pass_start,
                           bench.dut.u_warp_line.pass_busy, bench.audio_rst_n));

  // ==========================================================================
  // Cycle 0 after its strobe
  // ==========================================================================
  // Every pass starts 4 to 6 core cycles after the edge that sampled its
  // strobe, and a strobe starts at most one pass. A strobe that the script
  // marks as dropped must start none, and every pass must give an output
  // unless a reset follows its strobe.
  always @(posedge bench.dut.u_warp_line.pass_start) begin
    real cycles;
    int  strobe;

    cycles = ($realtime - strobe_ns) / bench.core_period_ns;
    strobe = bench.samples_strobed - 1;
    if (bench.checking && bench.core_rst_n) begin
      if (!strobe_open)
        bench.fail($sformatf("pass_start %0.2f core cycles after the last strobe, which had started a pass already", cycles));
      else if (cycles <= real'(CYCLE0_FIRST) || cycles > real'(CYCLE0_LAST) + 0.001)
        bench.fail($sformatf("pass_start %0.2f core cycles after the reference edge, outside %0d to %0d",
                             cycles, CYCLE0_FIRST, CYCLE0_LAST));
      if (strobe >= 0 && bench.sample[strobe][32])
        bench.fail($sformatf("sample %0d, which must be dropped, started a pass", strobe));
      fork
        check_output(strobe, strobe_resets);
      join_none
    end
    strobe_open = 1'b0;
    passes++;
  end

  // The output shows at the fifth or sixth audio edge after the reference
  // edge, so seven edges after pass_start cover it.
  task automatic check_output(input int strobe, input int resets);
    int outputs;

    outputs = bench.outputs_checked;
    repeat (7) @(posedge bench.audio_clk);
    if (bench.outputs_checked == outputs && bench.resets_applied == resets)
      bench.fail($sformatf("sample %0d started a pass but gave no output, and no reset followed its strobe", strobe));
  endtask

  final
    $display("probe: %0d passes started on %0d strobes", passes, strobes);

endmodule

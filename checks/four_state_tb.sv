// Four-state reset testbench
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime ClockPeriod = 1.0;
  localparam realtime ApbPeriod = 5.0;
  localparam realtime ApbPhase = 0.37;
  localparam realtime ResetFall = 2.3;
  localparam int ResetApbCycles = 4;
  localparam int FirstLowEdge = 3;
  localparam int ReadyLowCycles = 34;
  localparam int IdleCycles = 200;
  localparam int CoreControls = 9;
  localparam int ApbControls = 2;
  localparam int Chains = 10;
  localparam int TagWidth = pa_pkg::TAG_W;
  localparam int ApbFirstEdge = 1;
  localparam int Pready = 0;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic desc_ready;
  logic [3:0] ret_ready;
  logic [3:0] setup_valid;
  logic [3:0] setup_tri;
  logic [3:0] setup_end;
  logic [15:0] setup_seq [4];
  logic [511:0] setup_data [4];
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [Chains-1:0] scan_out;

  logic [CoreControls-1:0] core_controls;
  logic [ApbControls-1:0] apb_controls;
  string core_names [CoreControls];
  string apb_names [ApbControls];

  int core_edges;
  int apb_edges;
  int core_release;
  int apb_release;
  int core_known_from [CoreControls];
  int apb_known_from [ApbControls];
  int core_first_high [CoreControls];
  int core_errors [CoreControls];
  int apb_errors [ApbControls];
  int failures;

  initial begin
    clk = 1'b0;
    forever #(ClockPeriod / 2) clk = ~clk;
  end

  // Start pclk off the clk edges, since the two clocks are asynchronous
  initial begin
    pclk = 1'b0;
    #ApbPhase;
    forever #(ApbPeriod / 2) pclk = ~pclk;
  end

  // Hold every valid and select low, and leave data and scan inputs unknown. Scan flops take D while
  // scan_en is low, so an unknown SI must never reach a flop.
  germander_pa u_top (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({Chains{1'bx}}),
    .scan_out(scan_out),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data({64{1'bx}}),
    .ret0_valid(1'b0),
    .ret0_ready(ret_ready[0]),
    .ret0_data({128{1'bx}}),
    .ret0_tag({TagWidth{1'bx}}),
    .ret0_vertex(4'bx),
    .ret0_last(1'bx),
    .ret1_valid(1'b0),
    .ret1_ready(ret_ready[1]),
    .ret1_data({128{1'bx}}),
    .ret1_tag({TagWidth{1'bx}}),
    .ret1_vertex(4'bx),
    .ret1_last(1'bx),
    .ret2_valid(1'b0),
    .ret2_ready(ret_ready[2]),
    .ret2_data({128{1'bx}}),
    .ret2_tag({TagWidth{1'bx}}),
    .ret2_vertex(4'bx),
    .ret2_last(1'bx),
    .ret3_valid(1'b0),
    .ret3_ready(ret_ready[3]),
    .ret3_data({128{1'bx}}),
    .ret3_tag({TagWidth{1'bx}}),
    .ret3_vertex(4'bx),
    .ret3_last(1'bx),
    .setup0_valid(setup_valid[0]),
    .setup0_ready(1'b1),
    .setup0_data(setup_data[0]),
    .setup0_seq(setup_seq[0]),
    .setup0_tri(setup_tri[0]),
    .setup0_end(setup_end[0]),
    .setup1_valid(setup_valid[1]),
    .setup1_ready(1'b1),
    .setup1_data(setup_data[1]),
    .setup1_seq(setup_seq[1]),
    .setup1_tri(setup_tri[1]),
    .setup1_end(setup_end[1]),
    .setup2_valid(setup_valid[2]),
    .setup2_ready(1'b1),
    .setup2_data(setup_data[2]),
    .setup2_seq(setup_seq[2]),
    .setup2_tri(setup_tri[2]),
    .setup2_end(setup_end[2]),
    .setup3_valid(setup_valid[3]),
    .setup3_ready(1'b1),
    .setup3_data(setup_data[3]),
    .setup3_seq(setup_seq[3]),
    .setup3_tri(setup_tri[3]),
    .setup3_end(setup_end[3]),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'bx),
    .apb_paddr(8'bx),
    .apb_pwdata(32'bx),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  assign core_controls = {setup_valid, ret_ready, desc_ready};
  assign apb_controls = {apb_pslverr, apb_pready};

  // Count edges from the fall of the resets
  always @(posedge clk) begin
    if (core_edges >= 0) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (apb_edges >= 0) begin
      apb_edges <= apb_edges + 1;
    end
  end

  // Sample the core's controls mid-cycle
  // From the third edge after rst_n falls they must be known, and low until 34 cycles after it rises.
  always @(negedge clk) begin
    if (core_edges >= 0) begin
      for (int signal = 0; signal < CoreControls; signal++) begin
        if ($isunknown(core_controls[signal])) begin
          core_known_from[signal] = -1;
        end else if (core_known_from[signal] < 0) begin
          core_known_from[signal] = core_edges;
        end
        if (core_controls[signal] === 1'b1 && core_first_high[signal] < 0) begin
          core_first_high[signal] = core_edges;
        end
        if (core_edges >= FirstLowEdge) begin
          if ($isunknown(core_controls[signal])) begin
            report_core(signal, "is unknown");
          end else if (core_controls[signal] && (core_release < 0 || core_edges <= core_release + ReadyLowCycles)) begin
            report_core(signal, "is high in reset");
          end
        end
      end
    end
  end

  // Sample the APB outputs mid-cycle
  // From the first pclk edge after presetn falls they must be known, and apb_pready low until it rises.
  always @(negedge pclk) begin
    if (apb_edges >= 0) begin
      for (int signal = 0; signal < ApbControls; signal++) begin
        if ($isunknown(apb_controls[signal])) begin
          apb_known_from[signal] = -1;
        end else if (apb_known_from[signal] < 0) begin
          apb_known_from[signal] = apb_edges;
        end
        if (apb_edges >= ApbFirstEdge) begin
          if ($isunknown(apb_controls[signal])) begin
            report_apb(signal, "is unknown");
          end else if (signal == Pready && apb_controls[signal] && !presetn) begin
            report_apb(signal, "is high in reset");
          end
        end
      end
    end
  end

  task automatic report_core(int signal, string problem);
    if (core_errors[signal] == 0) begin
      $display("four_state_tb: %s %s at clk edge %0d", core_names[signal], problem, core_edges);
    end
    core_errors[signal]++;
  endtask

  task automatic report_apb(int signal, string problem);
    if (apb_errors[signal] == 0) begin
      $display("four_state_tb: %s %s at pclk edge %0d", apb_names[signal], problem, apb_edges);
    end
    apb_errors[signal]++;
  endtask

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    core_edges = -1;
    apb_edges = -1;
    core_release = -1;
    apb_release = -1;
    core_names = '{"desc_ready", "ret0_ready", "ret1_ready", "ret2_ready", "ret3_ready",
                   "setup0_valid", "setup1_valid", "setup2_valid", "setup3_valid"};
    apb_names = '{"apb_pready", "apb_pslverr"};
    foreach (core_known_from[signal]) begin
      core_known_from[signal] = -1;
      core_first_high[signal] = -1;
      core_errors[signal] = 0;
    end
    foreach (apb_known_from[signal]) begin
      apb_known_from[signal] = -1;
      apb_errors[signal] = 0;
    end

    // Assert both resets for four pclk cycles, off every clock edge
    #ResetFall;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_edges = 0;
    apb_edges = 0;
    $display("four_state_tb: resets asserted at %0.2f ns", $realtime);
    #(ResetApbCycles * ApbPeriod);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_release = core_edges;
    apb_release = apb_edges;
    $display("four_state_tb: resets released at %0.2f ns, after %0d clk and %0d pclk edges", $realtime,
             core_release, apb_release);

    // Run idle
    for (int cycle = 0; cycle < IdleCycles; cycle++) begin
      @(posedge clk);
      if (cycle % 50 == 49) begin
        $display("four_state_tb: %0d of %0d idle cycles", cycle + 1, IdleCycles);
      end
    end
    @(negedge clk);

    // Report when each control became known for good
    failures = 0;
    $display("%14s %6s %10s %10s %10s  %s", "output", "clock", "known from", "required", "first high", "result");
    for (int signal = 0; signal < CoreControls; signal++) begin
      failures += core_errors[signal] > 0;
      $display("%14s %6s %10s %10d %10s  %s", core_names[signal], "clk", edge_text(core_known_from[signal]),
               FirstLowEdge, edge_text(core_first_high[signal]), core_errors[signal] > 0 ? "FAIL" : "pass");
    end
    for (int signal = 0; signal < ApbControls; signal++) begin
      failures += apb_errors[signal] > 0;
      $display("%14s %6s %10s %10d %10s  %s", apb_names[signal], "pclk", edge_text(apb_known_from[signal]),
               ApbFirstEdge, "-", apb_errors[signal] > 0 ? "FAIL" : "pass");
    end

    // Show what else is still unknown
    // Data may stay unknown while its valid is low. In functional mode each scan_out bit is the output of
    // the last flop of a chain, often a data flop without reset, so it is not checked either.
    $display("four_state_tb: unknown bits left, not checked: scan_out %0d of %0d, apb_prdata %0d, setup data %0d, seq %0d, tri %0d, end %0d",
             $countbits(scan_out, 1'bx, 1'bz), Chains, $countbits(apb_prdata, 1'bx, 1'bz),
             $countbits({setup_data[0], setup_data[1], setup_data[2], setup_data[3]}, 1'bx, 1'bz),
             $countbits({setup_seq[0], setup_seq[1], setup_seq[2], setup_seq[3]}, 1'bx, 1'bz),
             $countbits(setup_tri, 1'bx, 1'bz), $countbits(setup_end, 1'bx, 1'bz));
    if (failures == 0) begin
      $display("four_state_tb: PASS, %0d controls known after reset", CoreControls + ApbControls);
    end else begin
      $fatal(1, "four_state_tb: FAIL, %0d of %0d controls", failures, CoreControls + ApbControls);
    end
    $finish;
  end

  function automatic string edge_text(int edge_number);
    if (edge_number < 0) begin
      return "never";
    end
    return $sformatf("%0d", edge_number);
  endfunction

endmodule

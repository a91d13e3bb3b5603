// Core reset distribution
module pa_core_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  output logic       core_rst_n,
  output logic [4:0] partition_rst_n
);

  logic       sync_rst_n;
  logic [4:0] stretch_count;
  logic       stretch_done;

  pa_reset_sync u_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(sync_rst_n)
  );

  // Hold the core in reset for 32 cycles after the synchronizer releases it. A short rst_n pulse
  // must still last several pclk periods, so that the APB side sees the core's reset state.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      stretch_count <= '0;
      stretch_done <= 1'b0;
    end else if (!stretch_done) begin
      stretch_count <= stretch_count + 1'b1;
      stretch_done <= &stretch_count;
    end
  end

  // register once for the top's own logic and for each partition
  always_ff @(posedge clk) begin
    core_rst_n <= sync_rst_n && stretch_done;
    partition_rst_n <= {5{sync_rst_n && stretch_done}};
  end

endmodule

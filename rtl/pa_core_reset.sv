// Core reset distribution
module pa_core_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  output logic       core_rst_n,
  output logic [4:0] partition_rst_n
);

  logic sync_rst_n;

  pa_reset_sync u_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(sync_rst_n)
  );

  // register once for the top's own logic and for each partition
  always_ff @(posedge clk) begin
    core_rst_n <= sync_rst_n;
    partition_rst_n <= {5{sync_rst_n}};
  end

endmodule

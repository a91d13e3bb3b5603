// Spine link pipeline
module pa_spine_link #(
  parameter int WIDTH = 1,
  parameter int RESET_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [RESET_W-1:0] near_control;
  logic [RESET_W-1:0] far_control;

  // register control bits near the source, then near the destination
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_control <= '0;
      far_control <= '0;
    end else begin
      near_control <= in_data[RESET_W-1:0];
      far_control <= near_control;
    end
  end

  assign out_data[RESET_W-1:0] = far_control;

  // carry payload bits without reset
  if (WIDTH > RESET_W) begin : g_payload
    logic [WIDTH-1:RESET_W] near_payload;
    logic [WIDTH-1:RESET_W] far_payload;

    always_ff @(posedge clk) begin
      near_payload <= in_data[WIDTH-1:RESET_W];
      far_payload <= near_payload;
    end

    assign out_data[WIDTH-1:RESET_W] = far_payload;
  end

endmodule

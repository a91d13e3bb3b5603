// Read data crossbar
module pa_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        read_valid,
  input  logic [3:0][1:0]   read_requester,
  input  logic [3:0][3:0]   read_buffer,
  input  logic [3:0][511:0] read_data,
  output logic [3:0]        vertex_valid,
  output logic [3:0][3:0]   vertex_buffer,
  output logic [3:0][511:0] vertex_data
);

  logic [3:0]        source_valid;
  logic [3:0][1:0]   source_requester;
  logic [3:0][3:0]   source_buffer;
  logic [3:0][511:0] source_data;
  logic [3:0][3:0]   select;

  // register the read under its slice
  for (genvar source = 0; source < 4; source++) begin : g_source
    logic source_clk;
    logic [1:0] requester;
    logic [3:0] buffer;
    logic [511:0] data;

    pa_clock_gate u_gate (
      .clk(clk),
      .enable(read_valid[source]),
      .test_enable(scan_en),
      .gated_clk(source_clk)
    );

    always_ff @(posedge source_clk) begin
      requester <= read_requester[source];
      buffer <= read_buffer[source];
      data <= read_data[source];
    end

    assign source_requester[source] = requester;
    assign source_buffer[source] = buffer;
    assign source_data[source] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
    end else begin
      source_valid <= read_valid;
    end
  end

  // select by requester into the destination register
  for (genvar destination = 0; destination < 4; destination++) begin : g_destination
    logic destination_clk;
    logic [3:0] buffer_select;
    logic [511:0] data_select;
    logic [3:0] buffer;
    logic [511:0] data;

    always_comb begin
      for (int source = 0; source < 4; source++) begin
        select[destination][source] = source_valid[source] && (source_requester[source] == 2'(destination));
      end
    end

    always_comb begin
      buffer_select = '0;
      data_select = '0;
      for (int source = 0; source < 4; source++) begin
        buffer_select = buffer_select | (source_buffer[source] & {4{select[destination][source]}});
        data_select = data_select | (source_data[source] & {512{select[destination][source]}});
      end
    end

    pa_clock_gate u_gate (
      .clk(clk),
      .enable(select[destination] != '0),
      .test_enable(scan_en),
      .gated_clk(destination_clk)
    );

    always_ff @(posedge destination_clk) begin
      buffer <= buffer_select;
      data <= data_select;
    end

    assign vertex_buffer[destination] = buffer;
    assign vertex_data[destination] = data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vertex_valid[destination] <= 1'b0;
      end else begin
        vertex_valid[destination] <= select[destination] != '0;
      end
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // check that no two reads meet, as every slice has the same read latency
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int destination = 0; destination < 4; destination++) begin
        assert ((select[destination] & (select[destination] - 4'd1)) == '0)
          else $error("two reads for requester %0d in one cycle", destination);
      end
    end
  end
`else
  // Synthesis reads these checks as they stood at RTL freeze, since without them its
  // numbering and so the frozen netlist would change
  // check that no two reads meet, as every slice has the same read latency
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int destination = 0; destination < 4; destination++) begin
        assert ((select[destination] & (select[destination] - 4'd1)) == '0)
          else $error("two reads for requester %0d in one cycle", destination);
      end
    end
  end
`endif

endmodule

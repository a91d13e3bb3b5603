// Assembler vertex buffer
module pa_vertex_buffer
  import pa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   vertex_valid,
  input  logic [VBUF_W-1:0]      vertex_buffer,
  input  logic [VERTEX_BITS-1:0] vertex_data,

  input  logic                   reserve,
  output logic [VBUF_W-1:0]      reserve_index,
  output logic                   space,

  input  logic                   release_head,
  output logic                   head_filled,
  output logic [VERTEX_BITS-1:0] head_data,
  output logic                   returned,
  output logic [VBUF_W:0]        outstanding
);

  // fetch-data port register, edge 7
  logic                   port_valid;
  logic [VBUF_W-1:0]      port_buffer;
  logic [VERTEX_BITS-1:0] port_data;
  logic                   port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= vertex_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_buffer <= vertex_buffer;
  end

  pa_clock_gate u_port_gate (
    .clk(clk),
    .enable(vertex_valid),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= vertex_data;
  end

  assign returned = port_valid;

  // entries, written at edge 8
  logic [VBUF_DEPTH-1:0][VERTEX_BITS-1:0] entries;
  logic [VBUF_DEPTH-1:0]                  filled;
  logic [VBUF_DEPTH-1:0]                  head;
  logic [VBUF_DEPTH-1:0]                  fill;

  for (genvar i = 0; i < VBUF_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [VERTEX_BITS-1:0] entry;

    assign fill[i] = port_valid && 32'(port_buffer) == i;

    pa_clock_gate u_entry_gate (
      .clk(clk),
      .enable(fill[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= port_data;
    end

    assign entries[i] = entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[i] <= 1'b0;
      end else if (fill[i]) begin
        filled[i] <= 1'b1;
      end else if (release_head && head[i]) begin
        filled[i] <= 1'b0;
      end
    end
  end

  // read the head entry
  always_comb begin
    head_data = '0;
    for (int i = 0; i < VBUF_DEPTH; i++) begin
      head_data = head_data | ({VERTEX_BITS{head[i]}} & entries[i]);
    end
  end

  // Look ahead at the entry that will be the head, so that the output stage reads head_filled
  // from a flop. The release only picks between the two candidates, and a released entry never
  // lies under the advanced head.
  logic [VBUF_DEPTH-1:0] head_advanced;
  logic [VBUF_DEPTH-1:0] filled_after;

  assign head_advanced = {head[VBUF_DEPTH-2:0], head[VBUF_DEPTH-1]};
  assign filled_after = filled | fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_filled <= 1'b0;
    end else if (release_head) begin
      head_filled <= |(head_advanced & filled_after);
    end else begin
      head_filled <= |(head & filled_after);
    end
  end

  // reserve in order, fill in order, release in order
  logic [VBUF_W-1:0]   fill_index;
  logic [VBUF_W:0]     reserved;

  assign space = reserved != (VBUF_W+1)'(VBUF_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= VBUF_DEPTH'(1);
      reserve_index <= '0;
      fill_index <= '0;
      reserved <= '0;
      outstanding <= '0;
    end else begin
      if (reserve && !release_head) begin
        reserved <= reserved + 1'b1;
      end else if (release_head && !reserve) begin
        reserved <= reserved - 1'b1;
      end

      if (reserve && !port_valid) begin
        outstanding <= outstanding + 1'b1;
      end else if (port_valid && !reserve) begin
        outstanding <= outstanding - 1'b1;
      end

      if (release_head) begin
        head <= head_advanced;
      end

      if (reserve) begin
        reserve_index <= reserve_index == VBUF_W'(VBUF_DEPTH - 1) ? '0 : reserve_index + 1'b1;
      end

      if (port_valid) begin
        fill_index <= fill_index == VBUF_W'(VBUF_DEPTH - 1) ? '0 : fill_index + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Responses come back in fetch order, so each one must land on the next entry.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(port_valid && port_buffer != fill_index)) else $error("vertex returned out of order");
      assert (!(release_head && !head_filled)) else $error("release of an empty entry");
      assert (!(reserve && !space)) else $error("reserve with no free entry");
      assert (head_filled == |(head & filled)) else $error("head filled look-ahead differs from the entry flags");
    end
  end
`endif

endmodule

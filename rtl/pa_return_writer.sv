// Vertex return writer
module pa_return_writer
  import pa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ret_valid,
  output logic                   ret_ready,
  input  logic [BEAT_BITS-1:0]   ret_data,
  input  logic [TAG_W-1:0]       ret_tag,
  input  logic [3:0]             ret_vertex,
  input  logic                   ret_last,

  input  logic                   alloc_valid,
  input  logic [TAG_W-1:0]       alloc_tag,
  input  logic [REGION_W-1:0]    alloc_region0,
  input  logic [REGION_W-1:0]    alloc_region1,
  input  logic [3:0]             alloc_vertices,
  output logic                   alloc_ack,

  output logic                   complete_valid,
  output logic [TAG_W-1:0]       complete_tag,
  output logic                   write_request,
  output logic                   return_error,

  input  logic                   write_grant,
  output logic [SLOT_W-1:0]      write_slot,
  output logic [VERTEX_BITS-1:0] write_data
);

  localparam int QUARTERS = VERTEX_BITS / BEAT_BITS;

  // beat input register
  logic                 beat_valid;
  logic [TAG_W-1:0]     beat_tag;
  logic [3:0]           beat_vertex;
  logic                 beat_last;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ret_valid && ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= ret_tag;
    beat_vertex <= ret_vertex;
    beat_last <= ret_last;
  end

  pa_clock_gate u_beat_gate (
    .clk(clk),
    .enable(ret_valid && ret_ready),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= ret_data;
  end

  // beat count and vertex end
  // The count starts again only after a beat with ret_last. A vertex whose fourth beat has ret_last
  // clear ends there, and the beats after it, up to and including the next one with ret_last, are
  // its overrun: they are neither staged nor counted.
  logic [1:0] beat_count;
  logic       overrun;
  logic       beat_counted;
  logic       vertex_end;
  logic       framing_ok;

  assign beat_counted = beat_valid && !overrun;
  assign vertex_end = beat_counted && (beat_last || beat_count == 2'd3);
  assign framing_ok = beat_last && beat_count == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (vertex_end) begin
      beat_count <= '0;
    end else if (beat_counted) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (vertex_end && !beat_last) begin
      overrun <= 1'b1;
    end else if (beat_valid && beat_last) begin
      overrun <= 1'b0;
    end
  end

  // staging registers
  logic                                 fill_index;
  logic [1:0]                           busy;
  logic [1:0]                           waiting;
  logic                                 older;
  logic [1:0][QUARTERS-1:0][BEAT_BITS-1:0] staging;
  logic [1:0][SLOT_W-1:0]               staged_slot;
  logic [1:0][TAG_W-1:0]                staged_tag;
  logic [1:0]                           staged_closes;

  for (genvar r = 0; r < 2; r++) begin : g_staging
    for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
      logic                 quarter_clk;
      logic [BEAT_BITS-1:0] quarter;

      pa_clock_gate u_quarter_gate (
        .clk(clk),
        .enable(beat_counted && fill_index == 1'(r) && beat_count == 2'(q)),
        .test_enable(scan_en),
        .gated_clk(quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        quarter <= beat_data;
      end

      assign staging[r][q] = quarter;
    end
  end

  // A vertex with broken framing is dropped in place, so only a well-framed one moves to the other register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_index <= 1'b0;
    end else if (vertex_end && framing_ok) begin
      fill_index <= !fill_index;
    end
  end

  // tag table
  logic [WINDOW_DEPTH-1:0]                table_open;
  logic [WINDOW_DEPTH-1:0][REGION_W-1:0]  table_region0;
  logic [WINDOW_DEPTH-1:0][REGION_W-1:0]  table_region1;
  logic [WINDOW_DEPTH-1:0][3:0]           table_vertices;
  logic [WINDOW_DEPTH-1:0][15:0]          table_mask;

  // allocation input register
  logic                alloc_pending;
  logic [TAG_W-1:0]    alloc_tag_q;
  logic [REGION_W-1:0] alloc_region0_q;
  logic [REGION_W-1:0] alloc_region1_q;
  logic [3:0]          alloc_vertices_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pending <= 1'b0;
      alloc_ack <= 1'b0;
    end else begin
      alloc_pending <= alloc_valid;
      alloc_ack <= alloc_pending;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag_q <= alloc_tag;
    alloc_region0_q <= alloc_region0;
    alloc_region1_q <= alloc_region1;
    alloc_vertices_q <= alloc_vertices;
  end

  // look up the tag of the ending beat
  logic                check_valid;
  logic                check_framing;
  logic                check_index;
  logic [TAG_W-1:0]    check_tag;
  logic [3:0]          check_vertex;
  logic                check_open;
  logic [3:0]          check_vertices;
  logic [15:0]         check_mask;
  logic [REGION_W-1:0] check_region;
  logic                beat_tag_known;

  if (WINDOW_DEPTH < (1 << TAG_W)) begin : g_partial_window
    assign beat_tag_known = 32'(beat_tag) < WINDOW_DEPTH;
  end else begin : g_full_window
    assign beat_tag_known = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= vertex_end;
    end
  end

  always_ff @(posedge clk) begin
    check_framing <= framing_ok;
    check_index <= fill_index;
    check_tag <= beat_tag;
    check_vertex <= beat_vertex;
    check_open <= beat_tag_known && table_open[beat_tag];
    check_vertices <= table_vertices[beat_tag];
    check_mask <= table_mask[beat_tag];
    check_region <= beat_vertex[3] ? table_region1[beat_tag] : table_region0[beat_tag];
  end

  // check the vertex
  logic        vertex_good;
  logic        vertex_bad;
  logic [15:0] vertex_bit;
  logic [15:0] needed;
  logic        closes_batch;

  assign vertex_bit = 16'(1) << check_vertex;
  assign vertex_good = check_valid && check_framing && check_open
                       && check_vertex <= check_vertices && !check_mask[check_vertex];
  assign vertex_bad = check_valid && !vertex_good;

  assign needed = ~(16'hFFFE << check_vertices);
  assign closes_batch = &(check_mask | vertex_bit | ~needed);

  // write order
  logic write_index;

  assign write_index = (waiting[0] && waiting[1]) ? older : waiting[1];
  assign write_slot = staged_slot[write_index];
  assign write_data = staging[write_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      waiting <= '0;
      older <= 1'b0;
      write_request <= 1'b0;
      return_error <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      write_request <= vertex_good;
      return_error <= vertex_bad;
      complete_valid <= write_grant && staged_closes[write_index];

      if (vertex_end && framing_ok) begin
        busy[fill_index] <= 1'b1;
      end

      if (vertex_good) begin
        waiting[check_index] <= 1'b1;
        older <= !check_index;
      end else if (vertex_bad && check_framing) begin
        busy[check_index] <= 1'b0;
      end

      if (write_grant) begin
        waiting[write_index] <= 1'b0;
        busy[write_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_good) begin
      staged_slot[check_index] <= {check_region, check_vertex[2:0]};
      staged_tag[check_index] <= check_tag;
      staged_closes[check_index] <= closes_batch;
    end
  end

  always_ff @(posedge clk) begin
    complete_tag <= staged_tag[write_index];
  end

  // update the tag table
  for (genvar t = 0; t < WINDOW_DEPTH; t++) begin : g_table
    logic allocate;
    logic arrive;
    logic close;

    assign allocate = alloc_pending && 32'(alloc_tag_q) == t;
    assign arrive = vertex_good && 32'(check_tag) == t;
    assign close = write_grant && staged_closes[write_index] && 32'(staged_tag[write_index]) == t;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_open[t] <= 1'b0;
      end else if (allocate) begin
        table_open[t] <= 1'b1;
      end else if (close) begin
        table_open[t] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        table_region0[t] <= alloc_region0_q;
        table_region1[t] <= alloc_region1_q;
        table_vertices[t] <= alloc_vertices_q;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        table_mask[t] <= '0;
      end else if (arrive) begin
        table_mask[t] <= table_mask[t] | vertex_bit;
      end
    end
  end

  // ready loop
  logic [3:0] occupied;

  // An overrun beat takes its input register only, and the count stays at zero under it.
  assign occupied = 4'(busy[0]) * 4'd4 + 4'(busy[1]) * 4'd4 + 4'(beat_count) + 4'(beat_valid);

  // Lower ready while two or fewer beat slots are free, because two more beats can already be on their way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= occupied <= 4'd5;
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // staging rules
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_grant && waiting == '0)) else $error("write grant with no staged vertex");
      assert (!(beat_counted && beat_count == '0 && busy[fill_index])) else $error("beat into a busy staging register");
    end
  end
`endif

endmodule

// Reorder window
module pa_window
  import pa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    allocate,

  input  logic                    finish,
  input  logic [TAG_W-1:0]        finish_tag,
  input  logic [15:0]             finish_seq,
  input  logic [1:0]              finish_slice,
  input  logic [3:0]              finish_vertices,
  input  logic [1:0]              finish_type,
  input  logic [8:0]              finish_entries,
  input  logic [7:0]              finish_triangles,
  input  logic                    finish_refs_prev,
  input  logic [REGION_W-1:0]     finish_region0,
  input  logic [REGION_W-1:0]     finish_region1,

  input  logic [3:0]              complete_valid,
  input  logic [4*TAG_W-1:0]      complete_tag,

  input  logic [WINDOW_DEPTH-1:0] head,
  input  logic                    release_head,
  output logic [WINDOW_DEPTH-1:0] entry_ready,
  output logic [WINDOW_DEPTH-1:0] entry_ready_next,

  output logic [15:0]             head_seq,
  output logic [1:0]              head_slice,
  output logic [3:0]              head_vertices,
  output logic [1:0]              head_type,
  output logic [8:0]              head_entries,
  output logic [7:0]              head_triangles,
  output logic                    head_refs_prev,
  output logic [REGION_W-1:0]     head_region0,
  output logic [REGION_W-1:0]     head_region1,

  output logic [6:0]              window_count
);

  logic [WINDOW_DEPTH-1:0] complete;
  logic [WINDOW_DEPTH-1:0] written;
  logic [WINDOW_DEPTH-1:0] complete_set;
  logic [WINDOW_DEPTH-1:0] written_set;

  localparam int DATA_W = 16 + 2 + 4 + 2 + 9 + 8 + 1 + 2*REGION_W;

  logic [DATA_W-1:0]       finish_data;
  logic [DATA_W-1:0]       selected [WINDOW_DEPTH];
  logic [DATA_W-1:0]       head_data;

  // decode completions and the finished batch
  always_comb begin
    complete_set = '0;
    written_set = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (complete_valid[slice] && complete_tag[slice*TAG_W +: TAG_W] == TAG_W'(entry)) begin
          complete_set[entry] = 1'b1;
        end
      end
      written_set[entry] = finish && finish_tag == TAG_W'(entry);
    end
  end

  // completion and written flags, cleared on release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
      written <= '0;
    end else begin
      complete <= (complete | complete_set) & ~(head & {WINDOW_DEPTH{release_head}});
      written <= (written | written_set) & ~(head & {WINDOW_DEPTH{release_head}});
    end
  end

  assign entry_ready = complete & written;
  assign entry_ready_next = (complete | complete_set) & (written | written_set);

  // batch fields, loaded once the batch is written
  assign finish_data = {
    finish_seq,
    finish_slice,
    finish_vertices,
    finish_type,
    finish_entries,
    finish_triangles,
    finish_refs_prev,
    finish_region0,
    finish_region1
  };

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    logic              entry_clk;
    logic [DATA_W-1:0] data;

    pa_clock_gate u_gate (
      .clk(clk),
      .enable(written_set[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= finish_data;
    end

    assign selected[entry] = data & {DATA_W{head[entry]}};
  end

  // select the head entry
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      head_data |= selected[entry];
    end
  end

  assign {
    head_seq,
    head_slice,
    head_vertices,
    head_type,
    head_entries,
    head_triangles,
    head_refs_prev,
    head_region0,
    head_region1
  } = head_data;

  // batches in the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (allocate != release_head) begin
      window_count <= allocate ? window_count + 7'd1 : window_count - 7'd1;
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // a tag completes once, and only while its batch is in the window
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((complete_set & complete) == '0)
        else $error("second completion of a window entry");
      assert (!(allocate && window_count == 7'(WINDOW_DEPTH)))
        else $error("allocation into a full window");
    end
  end
`endif

endmodule

// Batch release
module pa_release
  import pa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [WINDOW_DEPTH-1:0] entry_ready,
  input  logic [WINDOW_DEPTH-1:0] entry_ready_next,
  input  logic [3:0]              queue_slot_free,
  input  logic [3:0]              retired_room,

  input  logic [15:0]             head_seq,
  input  logic [1:0]              head_slice,
  input  logic [3:0]              head_vertices,
  input  logic [1:0]              head_type,
  input  logic [8:0]              head_entries,
  input  logic [7:0]              head_triangles,
  input  logic [REGION_W-1:0]     head_region0,
  input  logic [REGION_W-1:0]     head_region1,

  output logic [WINDOW_DEPTH-1:0] head,
  output logic                    release_head,
  output logic [3:0]              release_queue,
  output logic [63:0]             header,
  output logic [CONN_PTR_W-1:0]   header_start,
  output logic                    batch_released
);

  logic                    head_ready;
  logic [3:0]              turn;
  logic [WINDOW_DEPTH-1:0] head_advanced;
  logic [1:0]              prev_slice;
  logic [REGION_W-1:0]     prev_region0;
  logic [REGION_W-1:0]     prev_region1;

  // release decision, every input from a flop
  assign release_head = head_ready && |(turn & queue_slot_free & retired_room);
  assign release_queue = turn & {4{release_head}};

  assign head_advanced = {head[WINDOW_DEPTH-2:0], head[WINDOW_DEPTH-1]};

  // Look ahead one cycle at the entry that will be the head, so that the
  // decision above starts from a flop instead of a 64-way select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= WINDOW_DEPTH'(1);
      head_ready <= 1'b0;
      turn <= 4'b0001;
    end else if (release_head) begin
      head <= head_advanced;
      head_ready <= |(head_advanced & entry_ready_next);
      turn <= {turn[2:0], turn[3]};
    end else begin
      head_ready <= |(head & entry_ready_next);
    end
  end

  // previous batch and connectivity start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_slice <= '0;
      prev_region0 <= '0;
      prev_region1 <= '0;
      header_start <= '0;
    end else if (release_head) begin
      prev_slice <= head_slice;
      prev_region0 <= head_region0;
      prev_region1 <= head_region1;
      header_start <= header_start + CONN_PTR_W'(head_entries);
    end
  end

  // dispatch header beat
  assign header = {
    1'b0,
    head_triangles,
    prev_region1,
    prev_region0,
    prev_slice,
    head_region1,
    head_region0,
    head_slice,
    head_vertices,
    head_entries,
    head_type,
    head_seq
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_released <= 1'b0;
    end else begin
      batch_released <= release_head;
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // the look-ahead matches the flags it stands for
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (head_ready == |(head & entry_ready))
        else $error("head ready look-ahead differs from the window flags");
    end
  end
`endif

endmodule

// Slice shift queue
module pa_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int PEEK = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [PEEK-1:0][WIDTH-1:0]   front,
  output logic [$clog2(DEPTH+1)-1:0]   count,
  output logic                         full
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [DEPTH-1:0]            write_here;

  // The pop arrives late, so it only picks between two precomputed write positions.
  for (genvar i = 0; i < DEPTH; i++) begin : g_position
    assign write_here[i] = push && (pop ? count == COUNT_W'(i + 1) : count == COUNT_W'(i));
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (write_here[i]) begin
          slots[i] <= push_data;
        end else if (pop) begin
          slots[i] <= slots[i+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (write_here[i]) begin
          slots[i] <= push_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // Register full one cycle ahead, so that a producer reads it straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (pop) begin
      full <= 1'b0;
    end else if (push) begin
      full <= count == COUNT_W'(DEPTH - 1);
    end
  end

  for (genvar p = 0; p < PEEK; p++) begin : g_front
    assign front[p] = slots[p];
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Producers check full before the pop is known, so a push never meets a full queue.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && full)) else $error("push into a full queue");
      assert (!(pop && count == '0)) else $error("pop from an empty queue");
      assert (full == (count == COUNT_W'(DEPTH))) else $error("full look-ahead differs from the count");
    end
  end
`endif

endmodule

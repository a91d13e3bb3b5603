// Batch done tracking
module pa_batch_done
  import pa_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            push,
  output logic            full,

  input  logic [VBUF_W:0] outstanding,
  input  logic            returned,
  output logic            done
);

  localparam int DEPTH = 4;

  // Take the batch one cycle late, so that its last fetch is already counted as outstanding.
  logic push_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_late <= 1'b0;
    end else begin
      push_late <= push;
    end
  end

  // fetches still out when each decoded batch may finish, oldest first
  logic [DEPTH-1:0][VBUF_W:0] waiting;
  logic [2:0]                 batches;
  logic                       finish;
  logic [2:0]                 write_position;

  assign finish = batches != '0 && waiting[0] == '0;
  assign write_position = batches - 3'(finish);
  assign full = batches == 3'(DEPTH) || (batches == 3'(DEPTH - 1) && push_late);

  // every return counts against each batch still waiting
  logic [DEPTH-1:0][VBUF_W:0] after_return;
  logic [VBUF_W:0]            new_waiting;

  for (genvar i = 0; i < DEPTH; i++) begin : g_return
    assign after_return[i] = waiting[i] - (VBUF_W+1)'(returned && waiting[i] != '0);
  end

  assign new_waiting = outstanding - (VBUF_W+1)'(returned);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam int NEXT = i < DEPTH - 1 ? i + 1 : i;

    always_ff @(posedge clk) begin
      if (push_late && write_position == 3'(i)) begin
        waiting[i] <= new_waiting;
      end else if (finish) begin
        waiting[i] <= after_return[NEXT];
      end else begin
        waiting[i] <= after_return[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batches <= '0;
      done <= 1'b0;
    end else begin
      batches <= batches + 3'(push_late) - 3'(finish);
      done <= finish;
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push_late && batches == 3'(DEPTH))) else $error("done queue overflow");
      assert (!(returned && outstanding == '0)) else $error("return with no fetch outstanding");
    end
  end
`endif

endmodule

// Fetch request queue
module pa_request_queue #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int DEPTH = pa_pkg::FETCH_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0] write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [PTR_W:0] count;
  logic empty;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0] stored_head;

  assign empty = (count == '0);

  // Write every incoming request into the tail entry, even one that is popped in
  // the cycle it arrives. Both pointers then advance, so the entry is never seen.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    pa_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == PTR_W'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // select the oldest entry
  always_comb begin
    stored_head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      stored_head = stored_head | (entry[index] & {WIDTH{read_select[index]}});
    end
  end

  // fall through when empty
  assign head_valid = push || !empty;
  assign head_data = empty ? push_data : stored_head;

  // advance pointers and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // check credit use
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && count == (PTR_W+1)'(DEPTH)))
        else $error("request queue overflow");
      assert (!pop || head_valid)
        else $error("request queue popped while empty");
    end
  end
`endif

endmodule

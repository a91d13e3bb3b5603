// Dispatch word buffer
module pa_dispatch_buffer
  import pa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dispatch_valid,
  input  logic        dispatch_header,
  input  logic [63:0] dispatch_data,
  output logic        dispatch_credit,

  input  logic        word_pop,
  output logic        word_valid,
  output logic        word_header,
  output logic [3:0]  word_restart,
  output logic [63:0] word_data
);

  localparam int WORD_BITS = 69;

  // dispatch input register
  logic        beat_valid;
  logic        beat_header;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_header <= dispatch_header;
    beat_data <= dispatch_data;
  end

  // flag restarts ahead of the decoder
  logic [3:0] beat_restart;

  for (genvar lane = 0; lane < 4; lane++) begin : g_restart
    assign beat_restart[lane] = beat_data[16*lane +: 16] == RESTART;
  end

  // word queue
  logic [0:0][WORD_BITS-1:0] head;
  logic [3:0]                word_count;
  logic                      word_full;

  pa_slice_queue #(
    .WIDTH(WORD_BITS),
    .DEPTH(DISPATCH_CREDITS),
    .PEEK(1)
  ) u_words (
    .clk(clk),
    .rst_n(rst_n),
    .push(beat_valid),
    .push_data({beat_header, beat_restart, beat_data}),
    .pop(word_pop),
    .front(head),
    .count(word_count),
    .full(word_full)
  );

  assign word_valid = word_count != '0;
  assign {word_header, word_restart, word_data} = head[0];

  // return one credit for every word taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_credit <= 1'b0;
    end else begin
      dispatch_credit <= word_pop;
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // The reorder holds one credit for every buffer word.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(beat_valid && word_full)) else $error("dispatch beat beyond the credits");
    end
  end
`endif

endmodule

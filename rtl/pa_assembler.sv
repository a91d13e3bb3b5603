// Primitive assembler
module pa_assembler
  import pa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   dispatch_valid,
  input  logic                   dispatch_header,
  input  logic [63:0]            dispatch_data,
  output logic                   dispatch_credit,

  output logic                   fetch_valid,
  output logic [1:0]             fetch_slice,
  output logic [SLOT_W-1:0]      fetch_slot,
  output logic [VBUF_W-1:0]      fetch_buffer,
  input  logic                   fetch_credit,

  input  logic                   vertex_valid,
  input  logic [VBUF_W-1:0]      vertex_buffer,
  input  logic [VERTEX_BITS-1:0] vertex_data,

  output logic                   done,

  output logic                   setup_valid,
  input  logic                   setup_ready,
  output logic [VERTEX_BITS-1:0] setup_data,
  output logic [15:0]            setup_seq,
  output logic                   setup_tri,
  output logic                   setup_end,
  output logic                   triangle_sent
);

  // dispatch words
  logic        word_valid;
  logic        word_header;
  logic [3:0]  word_restart;
  logic [63:0] word_data;
  logic        word_pop;

  pa_dispatch_buffer u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .dispatch_valid(dispatch_valid),
    .dispatch_header(dispatch_header),
    .dispatch_data(dispatch_data),
    .dispatch_credit(dispatch_credit),
    .word_pop(word_pop),
    .word_valid(word_valid),
    .word_header(word_header),
    .word_restart(word_restart),
    .word_data(word_data)
  );

  // entries to fetches and tokens
  logic              buffer_space;
  logic [VBUF_W-1:0] buffer_next;
  logic              buffer_reserve;
  logic              batch_push;
  logic [25:0]       batch_info;
  logic              batch_full;
  logic              token_push;
  logic [2:0]        token;
  logic              token_full;
  logic              done_push;
  logic              done_full;

  pa_entry_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .word_valid(word_valid),
    .word_header(word_header),
    .word_restart(word_restart),
    .word_data(word_data),
    .word_pop(word_pop),
    .fetch_valid(fetch_valid),
    .fetch_slice(fetch_slice),
    .fetch_slot(fetch_slot),
    .fetch_buffer(fetch_buffer),
    .fetch_credit(fetch_credit),
    .buffer_space(buffer_space),
    .buffer_next(buffer_next),
    .buffer_reserve(buffer_reserve),
    .batch_push(batch_push),
    .batch_info(batch_info),
    .batch_full(batch_full),
    .token_push(token_push),
    .token(token),
    .token_full(token_full),
    .done_push(done_push),
    .done_full(done_full)
  );

  // fetched vertices
  logic                   release_head;
  logic                   head_filled;
  logic [VERTEX_BITS-1:0] head_data;
  logic                   returned;
  logic [VBUF_W:0]        outstanding;

  pa_vertex_buffer u_vertices (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .vertex_valid(vertex_valid),
    .vertex_buffer(vertex_buffer),
    .vertex_data(vertex_data),
    .reserve(buffer_reserve),
    .reserve_index(buffer_next),
    .space(buffer_space),
    .release_head(release_head),
    .head_filled(head_filled),
    .head_data(head_data),
    .returned(returned),
    .outstanding(outstanding)
  );

  // done in batch order
  pa_batch_done u_done (
    .clk(clk),
    .rst_n(rst_n),
    .push(done_push),
    .full(done_full),
    .outstanding(outstanding),
    .returned(returned),
    .done(done)
  );

  // triangles to setup
  pa_triangle_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .batch_push(batch_push),
    .batch_info(batch_info),
    .batch_full(batch_full),
    .token_push(token_push),
    .token(token),
    .token_full(token_full),
    .head_filled(head_filled),
    .head_data(head_data),
    .release_head(release_head),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_data(setup_data),
    .setup_seq(setup_seq),
    .setup_tri(setup_tri),
    .setup_end(setup_end),
    .triangle_sent(triangle_sent)
  );

endmodule

// Attribute slice partition
module pa_slice
  import pa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // The slice needs no number of its own, and scan insertion connects the chains and the test mode.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]             slice_id,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [1:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]             scan_out,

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

  input  logic                   bank_valid,
  input  logic                   bank_write,
  input  logic [SLOT_W-1:0]      bank_slot,
  input  logic [1:0]             bank_requester,
  input  logic [VBUF_W-1:0]      bank_buffer,

  output logic                   read_valid,
  output logic [1:0]             read_requester,
  output logic [VBUF_W-1:0]      read_buffer,
  output logic [VERTEX_BITS-1:0] read_data,

  output logic                   fetch_valid,
  output logic [1:0]             fetch_slice,
  output logic [SLOT_W-1:0]      fetch_slot,
  output logic [VBUF_W-1:0]      fetch_buffer,
  input  logic                   fetch_credit,

  input  logic                   vertex_valid,
  input  logic [VBUF_W-1:0]      vertex_buffer,
  input  logic [VERTEX_BITS-1:0] vertex_data,

  input  logic                   dispatch_valid,
  input  logic                   dispatch_header,
  input  logic [63:0]            dispatch_data,
  output logic                   dispatch_credit,
  output logic                   done,

  output logic                   setup_valid,
  input  logic                   setup_ready,
  output logic [VERTEX_BITS-1:0] setup_data,
  output logic [15:0]            setup_seq,
  output logic                   setup_tri,
  output logic                   setup_end,

  output logic                   return_error,
  output logic                   triangle_sent
);

  // register the partition reset once
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan insertion rewires the chains, so the outputs are tied off until then.
  assign scan_out = '0;

  // return writer
  logic                   write_grant;
  logic [SLOT_W-1:0]      write_slot;
  logic [VERTEX_BITS-1:0] write_data;

  pa_return_writer u_writer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_data(ret_data),
    .ret_tag(ret_tag),
    .ret_vertex(ret_vertex),
    .ret_last(ret_last),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .alloc_region0(alloc_region0),
    .alloc_region1(alloc_region1),
    .alloc_vertices(alloc_vertices),
    .alloc_ack(alloc_ack),
    .complete_valid(complete_valid),
    .complete_tag(complete_tag),
    .write_request(write_request),
    .return_error(return_error),
    .write_grant(write_grant),
    .write_slot(write_slot),
    .write_data(write_data)
  );

  // banks and read port
  pa_bank_array u_banks (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .bank_valid(bank_valid),
    .bank_write(bank_write),
    .bank_slot(bank_slot),
    .bank_requester(bank_requester),
    .bank_buffer(bank_buffer),
    .read_valid(read_valid),
    .read_requester(read_requester),
    .read_buffer(read_buffer),
    .read_data(read_data),
    .write_grant(write_grant),
    .write_slot(write_slot),
    .write_data(write_data)
  );

  // assembler
  pa_assembler u_assembler (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .dispatch_valid(dispatch_valid),
    .dispatch_header(dispatch_header),
    .dispatch_data(dispatch_data),
    .dispatch_credit(dispatch_credit),
    .fetch_valid(fetch_valid),
    .fetch_slice(fetch_slice),
    .fetch_slot(fetch_slot),
    .fetch_buffer(fetch_buffer),
    .fetch_credit(fetch_credit),
    .vertex_valid(vertex_valid),
    .vertex_buffer(vertex_buffer),
    .vertex_data(vertex_data),
    .done(done),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_data(setup_data),
    .setup_seq(setup_seq),
    .setup_tri(setup_tri),
    .setup_end(setup_end),
    .triangle_sent(triangle_sent)
  );

endmodule

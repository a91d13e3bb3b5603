// Vertex bank array and read port
module pa_bank_array
  import pa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   bank_valid,
  input  logic                   bank_write,
  input  logic [SLOT_W-1:0]      bank_slot,
  input  logic [1:0]             bank_requester,
  input  logic [VBUF_W-1:0]      bank_buffer,

  output logic                   read_valid,
  output logic [1:0]             read_requester,
  output logic [VBUF_W-1:0]      read_buffer,
  output logic [VERTEX_BITS-1:0] read_data,

  output logic                   write_grant,
  input  logic [SLOT_W-1:0]      write_slot,
  input  logic [VERTEX_BITS-1:0] write_data
);

  localparam int BANKS = VERTEX_BITS / BEAT_BITS;

  // read register, edge 2
  logic               operation_valid;
  logic               operation_write;
  logic [SLOT_W-1:0]  operation_slot;
  logic [1:0]         operation_requester;
  logic [VBUF_W-1:0]  operation_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    operation_write <= bank_write;
    operation_slot <= bank_slot;
    operation_requester <= bank_requester;
    operation_buffer <= bank_buffer;
  end

  assign write_grant = operation_valid && operation_write;

  // banks, edge 3
  logic [SLOT_W-1:0]      bank_address;
  logic [VERTEX_BITS-1:0] bank_data;

  assign bank_address = operation_write ? write_slot : operation_slot;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    pa_vertex_bank u_bank (
      .clk(clk),
      .enable(operation_valid),
      .write(operation_write),
      .address(bank_address),
      .write_data(write_data[BEAT_BITS*b +: BEAT_BITS]),
      .read_data(bank_data[BEAT_BITS*b +: BEAT_BITS])
    );
  end

  // read tracking
  logic              bank_read;
  logic [1:0]        bank_read_requester;
  logic [VBUF_W-1:0] bank_read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
    end else begin
      bank_read <= operation_valid && !operation_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_read_requester <= operation_requester;
    bank_read_buffer <= operation_buffer;
  end

  // read-data port register, edge 4
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    read_requester <= bank_read_requester;
    read_buffer <= bank_read_buffer;
  end

  // The bank output is only defined in the cycle after a read, so the register loads only then.
  pa_clock_gate u_read_gate (
    .clk(clk),
    .enable(bank_read),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_data;
  end

endmodule

// Bank arbiter of one slice
module pa_bank_arbiter #(
  parameter int SLICE = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            write_request,
  input  logic [3:0]      head_valid,
  input  logic [3:0][3:0] head_target,
  input  logic [3:0][7:0] head_slot,
  input  logic [3:0][3:0] head_buffer,
  output logic [3:0]      grant,
  output logic            bank_valid,
  output logic            bank_write,
  output logic [7:0]      bank_slot,
  output logic [1:0]      bank_requester,
  output logic [3:0]      bank_buffer
);

  logic [3:0] read_request;
  logic [1:0] last_granted;
  logic [3:0] rotated_request;
  logic [3:0] rotated_grant;
  logic [7:0] slot_select;
  logic [1:0] requester_select;
  logic [3:0] buffer_select;

  // collect reads aimed at this slice
  for (genvar queue = 0; queue < 4; queue++) begin : g_request
    assign read_request[queue] = head_valid[queue] && head_target[queue][SLICE];
  end

  // rotate so that the queue after the last grant comes first
  always_comb begin
    case (last_granted)
      2'd0: rotated_request = {read_request[0], read_request[3:1]};
      2'd1: rotated_request = {read_request[1:0], read_request[3:2]};
      2'd2: rotated_request = {read_request[2:0], read_request[3]};
      default: rotated_request = read_request;
    endcase
  end

  assign rotated_grant = rotated_request & ~(rotated_request - 4'd1);

  // A write is granted in the cycle its request arrives, because it always wins
  // the bank. No count of pending writes is needed for that reason.
  always_comb begin
    case (last_granted)
      2'd0: grant = {rotated_grant[2:0], rotated_grant[3]};
      2'd1: grant = {rotated_grant[1:0], rotated_grant[3:2]};
      2'd2: grant = {rotated_grant[0], rotated_grant[3:1]};
      default: grant = rotated_grant;
    endcase
    if (write_request) begin
      grant = '0;
    end
  end

  // steer the granted head
  always_comb begin
    slot_select = '0;
    requester_select = '0;
    buffer_select = '0;
    for (int queue = 0; queue < 4; queue++) begin
      slot_select = slot_select | (head_slot[queue] & {8{grant[queue]}});
      requester_select = requester_select | (2'(queue) & {2{grant[queue]}});
      buffer_select = buffer_select | (head_buffer[queue] & {4{grant[queue]}});
    end
  end

  // register the operation and the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_granted <= 2'd3;
      bank_valid <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      if (grant != '0) begin
        last_granted <= requester_select;
      end
      bank_valid <= write_request || (read_request != '0);
      bank_write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    bank_slot <= slot_select;
    bank_requester <= requester_select;
    bank_buffer <= buffer_select;
  end

endmodule

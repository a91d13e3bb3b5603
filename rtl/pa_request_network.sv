// Fetch request network
module pa_request_network (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      fetch_valid,
  input  logic [3:0][1:0] fetch_slice,
  input  logic [3:0][7:0] fetch_slot,
  input  logic [3:0][3:0] fetch_buffer,
  input  logic [3:0]      write_request,
  output logic [3:0]      fetch_pop,
  output logic [3:0]      bank_valid,
  output logic [3:0]      bank_write,
  output logic [3:0][7:0] bank_slot,
  output logic [3:0][1:0] bank_requester,
  output logic [3:0][3:0] bank_buffer
);

  logic [3:0]            head_valid;
  logic [3:0][3:0]       head_target;
  logic [3:0][7:0]       head_slot;
  logic [3:0][3:0]       head_buffer;
  logic [3:0][3:0]       grant;
  logic [3:0][3:0]       queue_grant;

  // queue each assembler's requests, target slice one-hot
  for (genvar queue = 0; queue < 4; queue++) begin : g_queue
    logic [3:0] target;

    assign target = 4'b0001 << fetch_slice[queue];

    pa_request_queue #(
      .WIDTH(16)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(fetch_valid[queue]),
      .push_data({target, fetch_slot[queue], fetch_buffer[queue]}),
      .pop(fetch_pop[queue]),
      .head_valid(head_valid[queue]),
      .head_data({head_target[queue], head_slot[queue], head_buffer[queue]})
    );
  end

  // arbitrate each slice's bank
  for (genvar slice = 0; slice < 4; slice++) begin : g_arbiter
    pa_bank_arbiter #(
      .SLICE(slice)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .write_request(write_request[slice]),
      .head_valid(head_valid),
      .head_target(head_target),
      .head_slot(head_slot),
      .head_buffer(head_buffer),
      .grant(grant[slice]),
      .bank_valid(bank_valid[slice]),
      .bank_write(bank_write[slice]),
      .bank_slot(bank_slot[slice]),
      .bank_requester(bank_requester[slice]),
      .bank_buffer(bank_buffer[slice])
    );
  end

  // pop a queue when its head is granted
  for (genvar queue = 0; queue < 4; queue++) begin : g_pop
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign queue_grant[queue][slice] = grant[slice][queue];
    end

    assign fetch_pop[queue] = queue_grant[queue] != '0;
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // check one grant per queue
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int queue = 0; queue < 4; queue++) begin
        assert ((queue_grant[queue] & (queue_grant[queue] - 4'd1)) == '0)
          else $error("queue %0d granted by two slices", queue);
      end
    end
  end
`else
  // Synthesis reads these checks as they stood at RTL freeze, since without them its
  // numbering and so the frozen netlist would change
  // check one grant per queue
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int queue = 0; queue < 4; queue++) begin
        assert ((queue_grant[queue] & (queue_grant[queue] - 4'd1)) == '0)
          else $error("queue %0d granted by two slices", queue);
      end
    end
  end
`endif

endmodule

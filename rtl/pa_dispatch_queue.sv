// Dispatch queue of one assembler
module pa_dispatch_queue
  import pa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [63:0]           push_header,
  input  logic [CONN_PTR_W-1:0] push_start,
  output logic                  slot_free,

  input  logic                  credit,

  output logic                  read_request,
  output logic [CONN_PTR_W-3:0] read_word,
  output logic [1:0]            read_offset,
  output logic [2:0]            read_lanes,
  input  logic                  read_grant,
  input  logic                  read_return,
  input  logic [63:0]           read_data,

  output logic                  oldest_finished,
  output logic [8:0]            oldest_entries,
  input  logic                  pop,
  output logic                  empty,

  output logic                  dispatch_valid,
  output logic                  dispatch_header,
  output logic [63:0]           dispatch_data
);

  localparam int CREDIT_W = $clog2(DISPATCH_CREDITS + 1);

  logic [63:0]           slot_header [2];
  logic [CONN_PTR_W-1:0] slot_start [2];
  logic                  oldest;
  logic [1:0]            count;
  logic [1:0]            finished;
  logic                  stream_slot;

  logic                  active;
  logic                  header_pending;
  logic [8:0]            entries_left;
  logic [1:0]            in_flight;
  logic [CREDIT_W-1:0]   credits;

  logic                  start;
  logic                  header_send;
  logic                  last_word;
  logic                  finish;
  logic                  output_load;
  logic                  output_clk;

  // two header slots, one clock gate each
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                  slot_clk;
    logic [63:0]           stored_header;
    logic [CONN_PTR_W-1:0] stored_start;

    pa_clock_gate u_gate (
      .clk(clk),
      .enable(push && (oldest ^ count[0]) == slot),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_header <= push_header;
      stored_start <= push_start;
    end

    assign slot_header[slot] = stored_header;
    assign slot_start[slot] = stored_start;
  end

  assign slot_free = count != 2'd2;
  assign oldest_finished = finished != 2'd0;
  assign oldest_entries = slot_header[oldest][26:18];
  assign empty = count == 2'd0 && in_flight == 2'd0;

  // Slots leave in order once their room is freed, so the finished ones
  // are always the oldest.
  assign stream_slot = oldest ^ finished[0];
  assign start = !active && finished != count;

  // header beat, after the previous batch's words are out
  assign header_send = active && header_pending && credits != '0 && in_flight == 2'd0;

  // connectivity words
  assign read_request = active && !header_pending && credits != '0;
  assign read_lanes = entries_left > 9'd4 ? 3'd4 : entries_left[2:0];
  assign last_word = entries_left <= 9'd4;
  assign finish = (header_send && entries_left == 9'd0) || (read_grant && last_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 1'b0;
      count <= '0;
      finished <= '0;
      active <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      if (pop) begin
        oldest <= !oldest;
      end
      count <= count + 2'(push) - 2'(pop);
      finished <= finished + 2'(finish) - 2'(pop);
      if (start) begin
        active <= 1'b1;
        header_pending <= 1'b1;
      end else begin
        if (header_send) begin
          header_pending <= 1'b0;
        end
        if (finish) begin
          active <= 1'b0;
        end
      end
    end
  end

  // read position within the connectivity store
  always_ff @(posedge clk) begin
    if (start) begin
      read_word <= slot_start[stream_slot][CONN_PTR_W-1:2];
      read_offset <= slot_start[stream_slot][1:0];
      entries_left <= slot_header[stream_slot][26:18];
    end else if (read_grant) begin
      read_word <= read_word + 1'b1;
      entries_left <= entries_left - 9'(read_lanes);
    end
  end

  // credits and reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(DISPATCH_CREDITS);
      in_flight <= '0;
    end else begin
      credits <= credits + CREDIT_W'(credit) - CREDIT_W'(header_send || read_grant);
      in_flight <= in_flight + 2'(read_grant) - 2'(read_return);
    end
  end

  // dispatch port register
  assign output_load = header_send || read_return;

  pa_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    dispatch_data <= header_send ? slot_header[stream_slot] : read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
      dispatch_header <= 1'b0;
    end else begin
      dispatch_valid <= output_load;
      dispatch_header <= header_send;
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
      assert (!(push && !slot_free))
        else $error("dispatch queue push while both slots are full");
      assert (!(pop && !oldest_finished))
        else $error("dispatch queue pop before its batch was read");
      assert (credits <= CREDIT_W'(DISPATCH_CREDITS))
        else $error("dispatch credits above the reset count");
      assert (!(read_grant && !read_request))
        else $error("read grant without a request");
    end
  end
`endif

endmodule

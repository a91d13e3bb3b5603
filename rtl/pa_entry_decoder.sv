// Connectivity entry decoder
module pa_entry_decoder
  import pa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              word_valid,
  input  logic              word_header,
  input  logic [3:0]        word_restart,
  input  logic [63:0]       word_data,
  output logic              word_pop,

  output logic              fetch_valid,
  output logic [1:0]        fetch_slice,
  output logic [SLOT_W-1:0] fetch_slot,
  output logic [VBUF_W-1:0] fetch_buffer,
  input  logic              fetch_credit,

  input  logic              buffer_space,
  input  logic [VBUF_W-1:0] buffer_next,
  output logic              buffer_reserve,

  output logic              batch_push,
  output logic [25:0]       batch_info,
  input  logic              batch_full,

  output logic              token_push,
  output logic [2:0]        token,
  input  logic              token_full,

  output logic              done_push,
  input  logic              done_full
);

  // token kinds, with the batch's last entry flagged in bit 2
  localparam logic [1:0] TOKEN_VERTEX = 2'd0;
  localparam logic [1:0] TOKEN_RESTART = 2'd1;
  localparam logic [1:0] TOKEN_EMPTY = 2'd2;

  // current batch
  logic                in_batch;
  logic [8:0]          remaining;
  logic [1:0]          lane;
  logic [1:0]          own_slice;
  logic [REGION_W-1:0] own_region0;
  logic [REGION_W-1:0] own_region1;
  logic [1:0]          prev_slice;
  logic [REGION_W-1:0] prev_region0;
  logic [REGION_W-1:0] prev_region1;

  // fetch credits
  logic       credit_return;
  logic [3:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= fetch_credit;
    end
  end

  // pick the step for this cycle
  logic        take_header;
  logic        close_empty;
  logic        take_entry;
  logic        last_entry;
  logic [4:0]  entry;
  logic        restart;
  logic        start_fetch;

  assign last_entry = remaining == 9'd1;
  assign entry = word_data[16*lane +: 5];
  assign restart = word_restart[lane];

  assign take_header = !in_batch && word_valid && !batch_full;
  assign close_empty = in_batch && remaining == '0 && !token_full && !done_full;
  assign take_entry = in_batch && remaining != '0 && word_valid && !token_full
                      && !(last_entry && done_full)
                      && (restart || (credits != '0 && buffer_space));
  assign start_fetch = take_entry && !restart;

  assign word_pop = take_header || (take_entry && (lane == 2'd3 || last_entry));
  assign buffer_reserve = start_fetch;

  // batch queue entry: seq, type, triangles
  assign batch_push = take_header;
  assign batch_info = {word_data[15:0], word_data[17:16], word_data[62:55]};

  assign token_push = close_empty || take_entry;
  assign token = close_empty ? {1'b1, TOKEN_EMPTY}
                             : {last_entry, restart ? TOKEN_RESTART : TOKEN_VERTEX};

  assign done_push = close_empty || (take_entry && last_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_batch <= 1'b0;
      remaining <= '0;
      lane <= '0;
      credits <= 4'(FETCH_CREDITS);
    end else begin
      credits <= credits + 4'(credit_return) - 4'(start_fetch);

      if (take_header) begin
        in_batch <= 1'b1;
        remaining <= word_data[26:18];
        lane <= '0;
      end else if (close_empty) begin
        in_batch <= 1'b0;
      end else if (take_entry) begin
        in_batch <= !last_entry;
        remaining <= remaining - 9'd1;
        lane <= lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      own_slice <= word_data[32:31];
      own_region0 <= word_data[37:33];
      own_region1 <= word_data[42:38];
      prev_slice <= word_data[44:43];
      prev_region0 <= word_data[49:45];
      prev_region1 <= word_data[54:50];
    end
  end

  // fetch port register, edge 0
  logic                use_prev;
  logic [REGION_W-1:0] region;

  assign use_prev = entry[4];
  assign region = use_prev ? (entry[3] ? prev_region1 : prev_region0)
                           : (entry[3] ? own_region1 : own_region0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= start_fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slice <= use_prev ? prev_slice : own_slice;
    fetch_slot <= {region, entry[2:0]};
    fetch_buffer <= buffer_next;
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // dispatch framing
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(word_valid && in_batch && remaining != '0 && word_header))
        else $error("header beat inside a batch");
      assert (!(word_valid && !in_batch && !word_header))
        else $error("connectivity word outside a batch");
      assert (credits <= 4'(FETCH_CREDITS)) else $error("fetch credit overflow");
    end
  end
`endif

endmodule

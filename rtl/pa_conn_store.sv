// Connectivity store
module pa_conn_store
  import pa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      write,
  input  logic [CONN_PTR_W-3:0]     write_word,
  input  logic                      write_both,
  input  logic [63:0]               write_low,
  input  logic [63:0]               write_high,

  input  logic                      allocate,
  input  logic [8:0]                allocate_entries,
  output logic [CONN_PTR_W:0]       room,

  input  logic [3:0]                read_request,
  input  logic [4*(CONN_PTR_W-2)-1:0] read_word,
  input  logic [7:0]                read_offset,
  input  logic [11:0]               read_lanes,
  output logic [3:0]                read_grant,
  output logic [3:0]                read_return,
  output logic [63:0]               read_data,

  input  logic [3:0]                oldest_finished,
  input  logic [35:0]               oldest_entries,
  output logic [3:0]                pop
);

  localparam int WORD_W = CONN_PTR_W - 2;

  // Whole-word writes rewrite the lanes past a batch's last entry. Keeping
  // three entries spare stops them from reaching the oldest unread batch.
  localparam int ROOM_RESET = CONN_ENTRIES - 3;

  logic [1:0]        read_first;
  logic [1:0]        granted;
  logic              granted_parity;
  logic [3:0]        read_pick;
  logic [7:0]        read_address [4][2];
  logic [7:0]        write_address [2];
  logic [7:0]        picked_address [2];
  logic [1:0]        room_turn;
  logic [8:0]        freed_entries;

  logic [1:0]        bank_enable;
  logic              bank_write;
  logic [7:0]        bank_address [2];
  logic [63:0]       bank_write_data [2];
  logic [63:0]       bank_read_data [2];
  logic              write_clk;

  logic              stage1_valid;
  logic [1:0]        stage1_queue;
  logic [1:0]        stage1_offset;
  logic [2:0]        stage1_lanes;
  logic              stage1_parity;
  logic              stage2_valid;
  logic [1:0]        stage2_queue;
  logic [1:0]        stage2_offset;
  logic [2:0]        stage2_lanes;
  logic              stage2_parity;
  logic [127:0]      word_pair;

  // round-robin read pick
  always_comb begin
    read_pick = '0;
    for (int step = 3; step >= 0; step--) begin
      if (read_request[2'(read_first + step)]) begin
        read_pick = 4'(1) << 2'(read_first + step);
      end
    end
  end

  // writes win the cycle
  assign read_grant = write ? 4'b0000 : read_pick;
  assign granted = {read_pick[3] || read_pick[2], read_pick[3] || read_pick[1]};
  assign granted_parity = read_word[granted*WORD_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_first <= '0;
    end else if (read_grant != '0) begin
      read_first <= granted + 2'd1;
    end
  end

  // Word w sits in bank w % 2 at w / 2, so words w and w + 1 of one operation always fall in
  // different banks. Bank 0 takes (w + 1) / 2. The sum is formed for every queue ahead of the
  // grant, so that the grant drives a one-hot select and no carry chain.
  for (genvar queue = 0; queue < 4; queue++) begin : g_address
    logic [WORD_W-1:0] word;

    assign word = read_word[queue*WORD_W +: WORD_W];
    assign read_address[queue][0] = word[WORD_W-1:1] + 8'(word[0]);
    assign read_address[queue][1] = word[WORD_W-1:1];
  end

  assign write_address[0] = write_word[WORD_W-1:1] + 8'(write_word[0]);
  assign write_address[1] = write_word[WORD_W-1:1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      picked_address[bank] = '0;
      for (int queue = 0; queue < 4; queue++) begin
        picked_address[bank] = picked_address[bank] | ({8{read_pick[queue]}} & read_address[queue][bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
    end else begin
      bank_write <= write;
      if (write) begin
        bank_enable[0] <= !write_word[0] || write_both;
        bank_enable[1] <= write_word[0] || write_both;
      end else begin
        bank_enable <= {2{read_pick != '0}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_address[bank] <= write ? write_address[bank] : picked_address[bank];
    end
  end

  pa_clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_write_data[0] <= write_word[0] ? write_high : write_low;
    bank_write_data[1] <= write_word[0] ? write_low : write_high;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    pa_conn_bank u_bank (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write),
      .address(bank_address[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );
  end

  // read pipeline, data one cycle after the bank edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_grant != '0;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_queue <= granted;
    stage1_offset <= read_offset[granted*2 +: 2];
    stage1_lanes <= read_lanes[granted*3 +: 3];
    stage1_parity <= granted_parity;
    stage2_queue <= stage1_queue;
    stage2_offset <= stage1_offset;
    stage2_lanes <= stage1_lanes;
    stage2_parity <= stage1_parity;
  end

  // align four entries to the batch and clear those past its end
  assign word_pair = stage2_parity ? {bank_read_data[0], bank_read_data[1]}
                                   : {bank_read_data[1], bank_read_data[0]};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] source;
      source = 3'(lane) + 3'(stage2_offset);
      read_data[16*lane +: 16] = 3'(lane) < stage2_lanes ? word_pair[16*source +: 16] : 16'h0000;
    end
  end

  assign read_return = stage2_valid ? 4'(1) << stage2_queue : 4'b0000;

  // free room in API order, batch k in queue k mod 4
  assign pop = oldest_finished[room_turn] ? 4'(1) << room_turn : 4'b0000;
  assign freed_entries = oldest_entries[room_turn*9 +: 9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_turn <= '0;
      room <= (CONN_PTR_W+1)'(ROOM_RESET);
    end else begin
      if (pop != '0) begin
        room_turn <= room_turn + 2'd1;
      end
      room <= room - (allocate ? (CONN_PTR_W+1)'(allocate_entries) : '0)
                   + (pop != '0 ? (CONN_PTR_W+1)'(freed_entries) : '0);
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
      assert (!(allocate && room < (CONN_PTR_W+1)'(allocate_entries)))
        else $error("connectivity room taken beyond the store");
    end
  end
`endif

endmodule

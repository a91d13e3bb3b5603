// Reorder partition
module pa_reorder
  import pa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [63:0]            desc_data,

  output logic                   alloc_valid,
  output logic [1:0]             alloc_slice,
  output logic [TAG_W-1:0]       alloc_tag,
  output logic [4:0]             alloc_region0,
  output logic [4:0]             alloc_region1,
  output logic [3:0]             alloc_vertices,
  input  logic [3:0]             alloc_ack,

  input  logic [3:0]             complete_valid,
  input  logic [4*TAG_W-1:0]     complete_tag,

  output logic [3:0]             dispatch_valid,
  output logic [3:0]             dispatch_header,
  output logic [4*64-1:0]        dispatch_data,
  input  logic [3:0]             dispatch_credit,
  input  logic [3:0]             done,

  input  logic                   intake_enable,
  input  logic                   seq_check_enable,
  input  logic [6:0]             window_limit,
  output logic [6:0]             window_count,
  output logic                   idle,
  output logic                   batch_released,
  output logic                   seq_error
);

  localparam int REGIONS = 1 << REGION_W;
  localparam int WORD_W = CONN_PTR_W - 2;

  logic                    reset_n;
  logic [3:0]              alloc_ack_in;
  logic [3:0]              complete_valid_in;
  logic [4*TAG_W-1:0]      complete_tag_in;
  logic [3:0]              dispatch_credit_in;
  logic [3:0]              done_in;
  logic                    intake_enable_in;
  logic                    seq_check_enable_in;
  logic [6:0]              window_limit_in;

  logic [1:0]              region_slice;
  logic [REGIONS-1:0]      region_exclude;
  logic                    region_have_one;
  logic                    region_have_two;
  logic [REGIONS-1:0]      region_lowest;
  logic                    region_take;
  logic [REGIONS-1:0]      region_take_mask;

  logic                    allocate;
  logic [8:0]              allocate_entries;
  logic [1:0]              batch_slice;
  logic [TAG_W-1:0]        batch_tag;
  logic [REGION_W-1:0]     batch_region0;
  logic [REGION_W-1:0]     batch_region1;
  logic [3:0]              batch_vertices;
  logic [CONN_PTR_W:0]     conn_room;
  logic                    conn_write;
  logic [WORD_W-1:0]       conn_write_word;
  logic                    conn_write_both;
  logic [63:0]             conn_write_low;
  logic [63:0]             conn_write_high;

  logic                    finish;
  logic [15:0]             finish_seq;
  logic [1:0]              finish_type;
  logic [8:0]              finish_entries;
  logic [7:0]              finish_triangles;
  logic                    finish_refs_prev;

  logic [WINDOW_DEPTH-1:0] head;
  logic                    release_head;
  logic [3:0]              release_queue;
  logic [WINDOW_DEPTH-1:0] entry_ready;
  logic [WINDOW_DEPTH-1:0] entry_ready_next;
  logic [15:0]             head_seq;
  logic [1:0]              head_slice;
  logic [3:0]              head_vertices;
  logic [1:0]              head_type;
  logic [8:0]              head_entries;
  logic [7:0]              head_triangles;
  logic                    head_refs_prev;
  logic [REGION_W-1:0]     head_region0;
  logic [REGION_W-1:0]     head_region1;
  logic [63:0]             header;
  logic [CONN_PTR_W-1:0]   header_start;

  logic [3:0]              retired_room;
  logic                    done_due;
  logic                    free;
  logic [1:0]              free_slice;
  logic [REGION_W-1:0]     free_region0;
  logic [REGION_W-1:0]     free_region1;
  logic                    free_two;

  logic [3:0]              queue_slot_free;
  logic [3:0]              read_request;
  logic [4*WORD_W-1:0]     read_word;
  logic [7:0]              read_offset;
  logic [11:0]             read_lanes;
  logic [3:0]              read_grant;
  logic [3:0]              read_return;
  logic [63:0]             read_data;
  logic [3:0]              oldest_finished;
  logic [35:0]             oldest_entries;
  logic [3:0]              pop;
  logic [3:0]              queue_empty;

  // Scan insertion stitches the chains after synthesis.
  assign scan_out = '0;

  // boundary registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_ack_in <= '0;
      complete_valid_in <= '0;
      dispatch_credit_in <= '0;
      done_in <= '0;
      intake_enable_in <= 1'b0;
      seq_check_enable_in <= 1'b0;
      window_limit_in <= '0;
    end else begin
      alloc_ack_in <= alloc_ack;
      complete_valid_in <= complete_valid;
      dispatch_credit_in <= dispatch_credit;
      done_in <= done;
      intake_enable_in <= intake_enable;
      seq_check_enable_in <= seq_check_enable;
      window_limit_in <= window_limit;
    end
  end

  always_ff @(posedge clk) begin
    complete_tag_in <= complete_tag;
  end

  pa_intake u_intake (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .intake_enable(intake_enable_in),
    .seq_check_enable(seq_check_enable_in),
    .window_limit(window_limit_in),
    .window_count(window_count),
    .conn_room(conn_room),
    .region_slice(region_slice),
    .region_exclude(region_exclude),
    .region_have_one(region_have_one),
    .region_have_two(region_have_two),
    .region_lowest(region_lowest),
    .region_take_mask(region_take_mask),
    .allocate(allocate),
    .allocate_entries(allocate_entries),
    .batch_slice(batch_slice),
    .batch_tag(batch_tag),
    .batch_region0(batch_region0),
    .batch_region1(batch_region1),
    .batch_vertices(batch_vertices),
    .alloc_valid(alloc_valid),
    .alloc_slice(alloc_slice),
    .alloc_tag(alloc_tag),
    .alloc_region0(alloc_region0),
    .alloc_region1(alloc_region1),
    .alloc_vertices(alloc_vertices),
    .alloc_ack(alloc_ack_in),
    .conn_write(conn_write),
    .conn_write_word(conn_write_word),
    .conn_write_both(conn_write_both),
    .conn_write_low(conn_write_low),
    .conn_write_high(conn_write_high),
    .finish(finish),
    .finish_seq(finish_seq),
    .finish_type(finish_type),
    .finish_entries(finish_entries),
    .finish_triangles(finish_triangles),
    .finish_refs_prev(finish_refs_prev),
    .seq_error(seq_error)
  );

  // Register the take outside the intake, so that synthesis cannot merge it with alloc_valid,
  // which must drive the port pin alone.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      region_take <= 1'b0;
    end else begin
      region_take <= allocate;
    end
  end

  pa_region_lists u_region_lists (
    .clk(clk),
    .rst_n(reset_n),
    .query_slice(region_slice),
    .query_exclude(region_exclude),
    .have_one(region_have_one),
    .have_two(region_have_two),
    .lowest(region_lowest),
    .take(region_take),
    .take_slice(batch_slice),
    .take_regions(region_take_mask),
    .free(free),
    .free_slice(free_slice),
    .free_region0(free_region0),
    .free_region1(free_region1),
    .free_two(free_two)
  );

  // the allocation registers hold the batch until it is written
  pa_window u_window (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .allocate(allocate),
    .finish(finish),
    .finish_tag(batch_tag),
    .finish_seq(finish_seq),
    .finish_slice(batch_slice),
    .finish_vertices(batch_vertices),
    .finish_type(finish_type),
    .finish_entries(finish_entries),
    .finish_triangles(finish_triangles),
    .finish_refs_prev(finish_refs_prev),
    .finish_region0(batch_region0),
    .finish_region1(batch_region1),
    .complete_valid(complete_valid_in),
    .complete_tag(complete_tag_in),
    .head(head),
    .release_head(release_head),
    .entry_ready(entry_ready),
    .entry_ready_next(entry_ready_next),
    .head_seq(head_seq),
    .head_slice(head_slice),
    .head_vertices(head_vertices),
    .head_type(head_type),
    .head_entries(head_entries),
    .head_triangles(head_triangles),
    .head_refs_prev(head_refs_prev),
    .head_region0(head_region0),
    .head_region1(head_region1),
    .window_count(window_count)
  );

  pa_release u_release (
    .clk(clk),
    .rst_n(reset_n),
    .entry_ready(entry_ready),
    .entry_ready_next(entry_ready_next),
    .queue_slot_free(queue_slot_free),
    .retired_room(retired_room),
    .head_seq(head_seq),
    .head_slice(head_slice),
    .head_vertices(head_vertices),
    .head_type(head_type),
    .head_entries(head_entries),
    .head_triangles(head_triangles),
    .head_region0(head_region0),
    .head_region1(head_region1),
    .head(head),
    .release_head(release_head),
    .release_queue(release_queue),
    .header(header),
    .header_start(header_start),
    .batch_released(batch_released)
  );

  pa_retired_queues u_retired_queues (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(release_queue),
    .push_slice(head_slice),
    .push_region0(head_region0),
    .push_region1(head_region1),
    .push_two(head_vertices[3]),
    .push_refs_prev(head_refs_prev),
    .done(done_in),
    .room(retired_room),
    .done_due(done_due),
    .free(free),
    .free_slice(free_slice),
    .free_region0(free_region0),
    .free_region1(free_region1),
    .free_two(free_two)
  );

  pa_conn_store u_conn_store (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write(conn_write),
    .write_word(conn_write_word),
    .write_both(conn_write_both),
    .write_low(conn_write_low),
    .write_high(conn_write_high),
    .allocate(allocate),
    .allocate_entries(allocate_entries),
    .room(conn_room),
    .read_request(read_request),
    .read_word(read_word),
    .read_offset(read_offset),
    .read_lanes(read_lanes),
    .read_grant(read_grant),
    .read_return(read_return),
    .read_data(read_data),
    .oldest_finished(oldest_finished),
    .oldest_entries(oldest_entries),
    .pop(pop)
  );

  for (genvar queue = 0; queue < 4; queue++) begin : g_queue
    pa_dispatch_queue u_dispatch_queue (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .push(release_queue[queue]),
      .push_header(header),
      .push_start(header_start),
      .slot_free(queue_slot_free[queue]),
      .credit(dispatch_credit_in[queue]),
      .read_request(read_request[queue]),
      .read_word(read_word[queue*WORD_W +: WORD_W]),
      .read_offset(read_offset[queue*2 +: 2]),
      .read_lanes(read_lanes[queue*3 +: 3]),
      .read_grant(read_grant[queue]),
      .read_return(read_return[queue]),
      .read_data(read_data),
      .oldest_finished(oldest_finished[queue]),
      .oldest_entries(oldest_entries[queue*9 +: 9]),
      .pop(pop[queue]),
      .empty(queue_empty[queue]),
      .dispatch_valid(dispatch_valid[queue]),
      .dispatch_header(dispatch_header[queue]),
      .dispatch_data(dispatch_data[queue*64 +: 64])
    );
  end

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= window_count == 7'd0 && !done_due && queue_empty == 4'b1111;
    end
  end

endmodule

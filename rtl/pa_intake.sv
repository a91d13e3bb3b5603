// Descriptor intake
module pa_intake
  import pa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [63:0]               desc_data,

  input  logic                      intake_enable,
  input  logic                      seq_check_enable,
  input  logic [6:0]                window_limit,
  input  logic [6:0]                window_count,
  input  logic [CONN_PTR_W:0]       conn_room,

  output logic [1:0]                region_slice,
  output logic [(1 << REGION_W)-1:0] region_exclude,
  input  logic                      region_have_one,
  input  logic                      region_have_two,
  input  logic [(1 << REGION_W)-1:0] region_lowest,
  output logic [(1 << REGION_W)-1:0] region_take_mask,

  output logic                      allocate,
  output logic [8:0]                allocate_entries,
  output logic [1:0]                batch_slice,
  output logic [TAG_W-1:0]          batch_tag,
  output logic [REGION_W-1:0]       batch_region0,
  output logic [REGION_W-1:0]       batch_region1,
  output logic [3:0]                batch_vertices,
  output logic                      alloc_valid,
  output logic [1:0]                alloc_slice,
  output logic [TAG_W-1:0]          alloc_tag,
  output logic [REGION_W-1:0]       alloc_region0,
  output logic [REGION_W-1:0]       alloc_region1,
  output logic [3:0]                alloc_vertices,
  input  logic [3:0]                alloc_ack,

  output logic                      conn_write,
  output logic [CONN_PTR_W-3:0]     conn_write_word,
  output logic                      conn_write_both,
  output logic [63:0]               conn_write_low,
  output logic [63:0]               conn_write_high,

  output logic                      finish,
  output logic [15:0]               finish_seq,
  output logic [1:0]                finish_type,
  output logic [8:0]                finish_entries,
  output logic [7:0]                finish_triangles,
  output logic                      finish_refs_prev,

  output logic                      seq_error
);

  localparam int REGIONS = 1 << REGION_W;

  typedef enum logic [1:0] {
    WAIT,
    ALLOCATE,
    TAKE
  } state_t;

  state_t              state;

  logic                port_valid;
  logic                port_taken;
  logic                port_last;
  logic [63:0]         port_data;

  logic [15:0]         desc_seq;
  logic [1:0]          desc_cluster;
  logic [3:0]          desc_vertices;
  logic [1:0]          desc_type;
  logic [8:0]          desc_entries;
  logic                desc_refs_prev;
  logic [7:0]          desc_beats;

  logic [6:0]          limit;
  logic                offered;
  logic                fits;
  logic [REGIONS-1:0]  first_region;
  logic [REGIONS-1:0]  second_region;
  logic [TAG_W-1:0]    next_tag;
  logic [1:0]          allocate_slice;
  logic [TAG_W-1:0]    allocate_tag;
  logic [REGION_W-1:0] allocate_region0;
  logic [REGION_W-1:0] allocate_region1;
  logic [3:0]          allocate_vertices;
  logic                batch_clk;
  logic                alloc_clk;

  logic                take;
  logic [7:0]          beats_left;
  logic                ack_seen;
  logic                acked;
  logic                ready_next;

  logic                expect_descriptor;
  logic                conn_beat;
  logic [8:0]          entries_left;
  logic [2:0]          lanes;
  logic [CONN_PTR_W-1:0] write_pointer;
  logic [1:0]          offset;
  logic [63:0]         rotated;
  logic [63:0]         partial_word;
  logic                partial_clk;
  logic [1:0]          run;
  logic [1:0]          run_next;
  logic [2:0]          beat_triangles;
  logic [2:0]          beat_triangles_next;
  logic [7:0]          triangle_count;
  logic [15:0]         seq_expected;
  logic                seq_known;

  function automatic logic [REGION_W-1:0] region_index(input logic [REGIONS-1:0] onehot);
    region_index = '0;
    for (int region = 0; region < REGIONS; region++) begin
      if (onehot[region]) begin
        region_index |= REGION_W'(region);
      end
    end
  endfunction

  // descriptor port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= desc_valid;
      port_taken <= desc_valid && desc_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= desc_data;
  end

  assign desc_seq = port_data[15:0];
  assign desc_cluster = port_data[17:16];
  assign desc_vertices = port_data[21:18];
  assign desc_type = port_data[23:22] == 2'd3 ? TYPE_LIST : port_data[23:22];
  assign desc_entries = port_data[32:24];
  assign desc_refs_prev = port_data[33];
  assign desc_beats = 8'd1 + 8'((10'(desc_entries) + 10'd3) >> 2);

  // map the limit once, 0 or above the depth means the depth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 7'(WINDOW_DEPTH);
    end else if (window_limit == 7'd0 || window_limit > 7'(WINDOW_DEPTH)) begin
      limit <= 7'(WINDOW_DEPTH);
    end else begin
      limit <= window_limit;
    end
  end

  // Read the offered descriptor while ready is low. With ready low the
  // beat in the port register has not been taken and is still held.
  assign offered = state == WAIT && port_valid && !port_taken;

  assign region_slice = desc_cluster;
  assign region_exclude = state == ALLOCATE ? first_region : '0;

  assign fits = intake_enable
             && window_count < limit
             && conn_room >= (CONN_PTR_W+1)'(desc_entries)
             && (desc_vertices[3] ? region_have_two : region_have_one);

  // intake sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
    end else begin
      case (state)
        WAIT: begin
          if (offered && fits) begin
            state <= ALLOCATE;
          end
        end
        ALLOCATE: begin
          state <= TAKE;
        end
        default: begin
          if (take && beats_left == 8'd1) begin
            state <= WAIT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      first_region <= region_lowest;
    end
  end

  // allocation, valid while allocate is set
  assign allocate = state == ALLOCATE;
  assign allocate_entries = desc_entries;
  assign allocate_slice = desc_cluster;
  assign allocate_tag = next_tag;
  assign allocate_region0 = region_index(first_region);
  assign allocate_region1 = desc_vertices[3] ? region_index(region_lowest) : '0;
  assign allocate_vertices = desc_vertices;

  // record the batch until it is written
  pa_clock_gate u_batch_gate (
    .clk(clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    batch_slice <= allocate_slice;
    batch_tag <= allocate_tag;
    batch_region0 <= allocate_region0;
    batch_region1 <= allocate_region1;
    batch_vertices <= allocate_vertices;
    second_region <= desc_vertices[3] ? region_lowest : '0;
    finish_seq <= desc_seq;
    finish_type <= desc_type;
    finish_entries <= desc_entries;
    finish_refs_prev <= desc_refs_prev;
  end

  // Register the allocation ports on their own clock gate, apart from the batch copies that the
  // window and the region lists read, so that the port pins carry no internal load. The separate
  // gate also stops synthesis from merging the two sets.
  pa_clock_gate u_alloc_gate (
    .clk(clk),
    .enable(allocate),
    .test_enable(scan_en),
    .gated_clk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_slice <= allocate_slice;
    alloc_tag <= allocate_tag;
    alloc_region0 <= allocate_region0;
    alloc_region1 <= allocate_region1;
    alloc_vertices <= allocate_vertices;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      next_tag <= '0;
    end else begin
      alloc_valid <= allocate;
      if (allocate) begin
        next_tag <= next_tag == TAG_W'(WINDOW_DEPTH - 1) ? '0 : next_tag + TAG_W'(1);
      end
    end
  end

  assign region_take_mask = first_region | second_region;

  // Take the beats. The last one waits for the slice's acknowledge, and
  // ready for it is decided from the beats taken at the port this cycle.
  assign take = desc_valid && desc_ready;
  assign acked = ack_seen || alloc_ack[batch_slice];

  always_comb begin
    ready_next = 1'b0;
    if (state == ALLOCATE) begin
      ready_next = desc_entries != 9'd0;
    end else if (state == TAKE) begin
      if (beats_left > 8'd2) begin
        ready_next = 1'b1;
      end else if (beats_left == 8'd2) begin
        ready_next = !take || acked;
      end else if (beats_left == 8'd1) begin
        ready_next = !take && acked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      beats_left <= '0;
      ack_seen <= 1'b0;
      port_last <= 1'b0;
    end else begin
      desc_ready <= ready_next;
      port_last <= take && beats_left == 8'd1;
      if (allocate) begin
        beats_left <= desc_beats;
        ack_seen <= 1'b0;
      end else begin
        beats_left <= beats_left - 8'(take);
        ack_seen <= acked;
      end
    end
  end

  // Register the store's write request a cycle ahead, apart from the beat's other loads, so that
  // the bank operation select starts from a flop of its own.
  logic expect_next;

  assign expect_next = allocate || (expect_descriptor && !port_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conn_write <= 1'b0;
    end else begin
      conn_write <= take && !expect_next;
    end
  end

  // sequence check on the taken descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_descriptor <= 1'b0;
      seq_known <= 1'b0;
      seq_error <= 1'b0;
    end else begin
      seq_error <= 1'b0;
      if (allocate) begin
        expect_descriptor <= 1'b1;
      end else if (port_taken && expect_descriptor) begin
        expect_descriptor <= 1'b0;
        seq_known <= 1'b1;
        seq_error <= seq_check_enable && seq_known && desc_seq != seq_expected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_taken && expect_descriptor) begin
      seq_expected <= desc_seq + 16'd1;
    end
  end

  // connectivity beat, entries past the count are dropped
  assign conn_beat = port_taken && !expect_descriptor;
  assign lanes = entries_left > 9'd4 ? 3'd4 : entries_left[2:0];
  assign offset = write_pointer[1:0];

  // count triangles, a restart clears the run
  always_comb begin
    run_next = run;
    beat_triangles_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < lanes) begin
        if (port_data[16*lane +: 16] == RESTART) begin
          run_next = 2'd0;
        end else if (run_next == 2'd2) begin
          beat_triangles_next = beat_triangles_next + 3'd1;
          run_next = finish_type == TYPE_LIST ? 2'd0 : 2'd2;
        end else begin
          run_next = run_next + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entries_left <= desc_entries;
      run <= 2'd0;
      beat_triangles <= '0;
      triangle_count <= '0;
    end else begin
      if (conn_beat) begin
        entries_left <= entries_left - 9'(lanes);
        run <= run_next;
      end
      beat_triangles <= conn_beat ? beat_triangles_next : '0;
      triangle_count <= triangle_count + 8'(beat_triangles);
    end
  end

  // Pack the entries into whole words. A beat that crosses a word boundary
  // completes word w and starts word w + 1, and both are written at once.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [1:0] source;
      source = 2'(lane) - offset;
      rotated[16*lane +: 16] = port_data[16*source +: 16];
    end
  end

  assign conn_write_word = write_pointer[CONN_PTR_W-1:2];
  assign conn_write_both = 3'(offset) + lanes > 3'd4;
  assign conn_write_high = rotated;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      conn_write_low[16*lane +: 16] = lane < offset ? partial_word[16*lane +: 16] : rotated[16*lane +: 16];
    end
  end

  pa_clock_gate u_partial_gate (
    .clk(clk),
    .enable(conn_beat),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_word <= 3'(offset) + lanes >= 3'd4 ? conn_write_high : conn_write_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (conn_beat) begin
      write_pointer <= write_pointer + CONN_PTR_W'(lanes);
    end
  end

  // batch written once its last beat is in the store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= port_taken && port_last;
    end
  end

  assign finish_triangles = triangle_count + 8'(beat_triangles);

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(offered && desc_entries > 9'd256))
        else $error("descriptor with more than 256 entries");
      assert (conn_write == conn_beat) else $error("store write look-ahead differs from the taken beat");
      assert (alloc_ack == '0 || (state == TAKE && !ack_seen && alloc_ack == 4'(1) << batch_slice))
        else $error("unexpected allocation acknowledge %b", alloc_ack);
    end
  end
`endif

endmodule

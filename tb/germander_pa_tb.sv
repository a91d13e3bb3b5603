// Germander-PA top-level testbench
`timescale 1ns/1ps

module germander_pa_tb;

  import pa_pkg::*;
  import pa_ref_model::*;
  import pa_tb_stimulus::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_WINDOW_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_BATCHES = 8'h10;
  localparam logic [7:0] ADDR_TRIANGLES = 8'h14;
  localparam logic [7:0] ADDR_RETURN_ERRORS = 8'h18;
  localparam logic [7:0] ADDR_SEQ_ERRORS = 8'h1C;

  localparam logic [31:0] ID_VALUE = 32'h4750_0000 | 32'(WINDOW_DEPTH);
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0100;

  localparam int ERROR_LIMIT = 8;
  localparam int STALL_LIMIT = 4000;
  localparam int APB_TIMEOUT = 200;

  // generate clocks and resets
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: clk period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // start pclk on an odd phase so that its edges never meet clk's
  localparam real PCLK_NS = 5.0;

  initial begin
    #1.37;
    forever begin
      #(PCLK_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // connect the design ports
  logic             desc_valid;
  logic             desc_ready;
  logic [63:0]      desc_data;
  logic [3:0]       ret_valid;
  logic [3:0]       ret_ready;
  logic [127:0]     ret_data [LINKS];
  logic [TAG_W-1:0] ret_tag [LINKS];
  logic [3:0]       ret_vertex [LINKS];
  logic [3:0]       ret_last;
  logic [3:0]       setup_valid;
  logic [3:0]       setup_ready;
  logic [511:0]     setup_data [LINKS];
  logic [15:0]      setup_seq [LINKS];
  logic [3:0]       setup_tri;
  logic [3:0]       setup_end;
  logic             apb_psel;
  logic             apb_penable;
  logic             apb_pwrite;
  logic [7:0]       apb_paddr;
  logic [31:0]      apb_pwdata;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic [9:0]       scan_out;
  logic             scan_mode = 1'b0;

  // gate the bench drivers off while the traffic is stopped
  bit               traffic_on = 1'b0;
  logic             desc_valid_q = 1'b0;
  logic [63:0]      desc_data_q = '0;
  logic [3:0]       ret_valid_q = '0;
  logic [127:0]     ret_data_q [LINKS] = '{default: '0};
  logic [TAG_W-1:0] ret_tag_q [LINKS] = '{default: '0};
  logic [3:0]       ret_vertex_q [LINKS] = '{default: '0};
  logic [3:0]       ret_last_q = '0;
  logic [3:0]       setup_ready_q = '0;

  assign desc_valid = desc_valid_q & traffic_on;
  assign desc_data = desc_data_q;
  assign ret_valid = ret_valid_q & {LINKS{traffic_on}};
  assign ret_data = ret_data_q;
  assign ret_tag = ret_tag_q;
  assign ret_vertex = ret_vertex_q;
  assign ret_last = ret_last_q;
  assign setup_ready = setup_ready_q & {LINKS{traffic_on}};

  germander_pa dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .ret0_valid(ret_valid[0]),
    .ret0_ready(ret_ready[0]),
    .ret0_data(ret_data[0]),
    .ret0_tag(ret_tag[0]),
    .ret0_vertex(ret_vertex[0]),
    .ret0_last(ret_last[0]),
    .ret1_valid(ret_valid[1]),
    .ret1_ready(ret_ready[1]),
    .ret1_data(ret_data[1]),
    .ret1_tag(ret_tag[1]),
    .ret1_vertex(ret_vertex[1]),
    .ret1_last(ret_last[1]),
    .ret2_valid(ret_valid[2]),
    .ret2_ready(ret_ready[2]),
    .ret2_data(ret_data[2]),
    .ret2_tag(ret_tag[2]),
    .ret2_vertex(ret_vertex[2]),
    .ret2_last(ret_last[2]),
    .ret3_valid(ret_valid[3]),
    .ret3_ready(ret_ready[3]),
    .ret3_data(ret_data[3]),
    .ret3_tag(ret_tag[3]),
    .ret3_vertex(ret_vertex[3]),
    .ret3_last(ret_last[3]),
    .setup0_valid(setup_valid[0]),
    .setup0_ready(setup_ready[0]),
    .setup0_data(setup_data[0]),
    .setup0_seq(setup_seq[0]),
    .setup0_tri(setup_tri[0]),
    .setup0_end(setup_end[0]),
    .setup1_valid(setup_valid[1]),
    .setup1_ready(setup_ready[1]),
    .setup1_data(setup_data[1]),
    .setup1_seq(setup_seq[1]),
    .setup1_tri(setup_tri[1]),
    .setup1_end(setup_end[1]),
    .setup2_valid(setup_valid[2]),
    .setup2_ready(setup_ready[2]),
    .setup2_data(setup_data[2]),
    .setup2_seq(setup_seq[2]),
    .setup2_tri(setup_tri[2]),
    .setup2_end(setup_end[2]),
    .setup3_valid(setup_valid[3]),
    .setup3_ready(setup_ready[3]),
    .setup3_data(setup_data[3]),
    .setup3_seq(setup_seq[3]),
    .setup3_tri(setup_tri[3]),
    .setup3_end(setup_end[3]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // hold the run state
  string           test_name = "workload";
  int              seed = 1;
  pa_tb_random     rng;
  pa_tb_generator  gen;
  pa_model         model;
  longint          cycle = 0;
  longint          cycle_limit = 60000;
  int              errors = 0;

  // track the descriptor link
  pa_batch         desc_queue[$];
  pa_batch         desc_current = null;
  int              desc_beat = 0;
  int              desc_gap_left = 0;
  int              desc_gap_percent = 0;
  int              desc_gap_max = 1;
  int              desc_stride = 0;
  int              inflight_limit = 0;
  bit              desc_waiting = 1'b0;
  logic [63:0]     desc_offered = '0;
  logic            desc_valid_next = 1'b0;
  logic [63:0]     desc_data_next = '0;
  int              descriptors_taken = 0;
  int              batches_taken = 0;
  int              batches_ended = 0;
  longint          progress_cycle = 0;

  // track the return links
  pa_tb_return_job return_pool [LINKS][$];
  pa_tb_return_job return_job [LINKS];
  int              ret_beat [LINKS];
  int              ret_gap_left [LINKS];
  bit              ret_waiting [LINKS];
  logic [132+TAG_W:0] ret_offered [LINKS];
  int              ret_beats_taken [LINKS];
  int              ret_beats_scheduled [LINKS];
  logic [3:0]      ret_valid_next = '0;
  logic [127:0]    ret_data_next [LINKS];
  logic [TAG_W-1:0] ret_tag_next [LINKS];
  logic [3:0]      ret_vertex_next [LINKS];
  logic [3:0]      ret_last_next = '0;
  int              ret_latency_min = 20;
  int              ret_latency_max = 40;
  bit              ret_mix = 1'b0;
  bit              ret_shuffle = 1'b1;
  bit              ret_hold = 1'b0;
  int              ret_gap_percent = 0;
  int              ret_gap_max = 1;

  // track the setup links
  bit              setup_waiting [LINKS];
  logic [529:0]    setup_offered [LINKS];
  int              setup_ready_percent [LINKS];
  int              setup_stall_percent [LINKS];
  int              setup_stall_max [LINKS];
  int              setup_stall_left [LINKS];
  bit              setup_force_low [LINKS];
  logic [3:0]      setup_ready_next = '0;
  int              setup_transfers [LINKS];
  longint          triangles_total = 0;

  // hold back the last vertex of chosen batches until they reach the head of the window
  localparam int LATE_HOLD_LIMIT = 3000;
  localparam int LATE_BUSY_WAIT = 64;

  pa_tb_return_job late_jobs[$];
  pa_batch         late_batches[$];
  longint          late_since[$];
  longint          late_head_since[$];
  int              late_total = 0;
  int              late_reached = 0;
  int              late_forced = 0;
  int              late_busy[LINKS+1];
  bit              batch_started[int];
  int              batch_cluster[int];
  pa_batch         batch_by_serial[int];
  int              vertices_in[int];
  int              setup_batch_transfers[LINKS];
  int              setup_batch_serial[LINKS];

  // time the transfers of one chosen batch on each setup link
  int              rate_serial[LINKS];
  int              rate_transfers[LINKS];
  longint          rate_first_cycle[LINKS];
  longint          rate_last_cycle[LINKS];

  // time every batch of a run of lists
  bit              run_watch[int];
  int              run_transfers[int];
  longint          run_first_cycle[int];
  longint          run_last_cycle[int];

  // Mark the throughput window by batches ended. It opens when steady_from_batch batches have
  // ended and closes at the last batch end before the first beat of the run's last descriptor is
  // taken: after that no return write meets the slices' reads and the drain would lift the figure.
  int              steady_from_batch = -1;
  int              steady_to_batch = -1;
  int              steady_min_batches = 0;
  bit              steady_closed = 1'b0;
  longint          last_descriptor_cycle = 0;
  longint          steady_start_cycle = 0;
  longint          steady_end_cycle = 0;
  longint          steady_start_triangles = 0;
  longint          steady_end_triangles = 0;
  realtime         steady_start_time = 0;
  realtime         steady_end_time = 0;

  // Watch the core reset. The ports must be quiet from the value seen at the fourth clk edge
  // after rst_n falls, and the readies for READY_LOW_EDGES edges after it rises. The core counts
  // as out of reset once all four retN_ready are high. desc_ready joins them only while a
  // descriptor is offered, because the core keeps it low on an empty link.
  localparam int RESET_QUIET_EDGE = 4;
  localparam int READY_LOW_EDGES = 34;
  localparam int RESET_EXIT_LIMIT = 64;

  // bound the APB accesses around a core reset, in pclk cycles
  localparam int REFUSE_CYCLES = 5;
  localparam int TAKEN_CYCLES = 4;
  localparam int LEARN_CYCLES = 2;

  bit              reset_open = 1'b0;
  bit              reset_released = 1'b0;
  int              reset_fall_edges = 0;
  int              reset_rise_edges = 0;
  int              reset_exit_edge = 0;
  int              reset_exit_min = 0;
  int              reset_exit_max = 0;
  int              core_resets = 0;
  realtime         reset_fall_time = 0;
  realtime         reset_rise_time = 0;
  bit              readies_dropped = 1'b0;
  bit              readies_up = 1'b1;
  realtime         readies_time = 0;
  event            readies_rose;

  always @(negedge rst_n) begin
    if (!scan_mode) begin
      reset_open = 1'b1;
      reset_released = 1'b0;
      reset_fall_edges = 0;
      reset_rise_edges = 0;
      reset_fall_time = $realtime;
      readies_dropped = (ret_ready == 4'h0);
      readies_up = 1'b0;
    end
  end

  always @(posedge rst_n) begin
    reset_released = 1'b1;
    reset_rise_edges = 0;
    reset_rise_time = $realtime;
  end

  // stamp the moment the readies rise again, from which the model lets writes take effect
  always @(desc_ready or desc_valid or ret_ready) begin
    if (!readies_up && ret_ready == 4'h0) begin
      readies_dropped = 1'b1;
    end
    if (reset_released && readies_dropped && !readies_up && (desc_ready || !desc_valid)
        && ret_ready == 4'hF) begin
      readies_up = 1'b1;
      readies_time = $realtime;
      -> readies_rose;
      if (model != null) begin
        model.leave_reset();
      end
    end
  end

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      return_job[link] = null;
      ret_beat[link] = 0;
      ret_gap_left[link] = 0;
      ret_waiting[link] = 1'b0;
      ret_offered[link] = '0;
      ret_beats_taken[link] = 0;
      ret_beats_scheduled[link] = 0;
      ret_data_next[link] = '0;
      ret_tag_next[link] = '0;
      ret_vertex_next[link] = '0;
      setup_waiting[link] = 1'b0;
      setup_offered[link] = '0;
      setup_ready_percent[link] = 100;
      setup_stall_percent[link] = 0;
      setup_stall_max[link] = 1;
      setup_stall_left[link] = 0;
      setup_force_low[link] = 1'b0;
      setup_transfers[link] = 0;
      setup_batch_transfers[link] = 0;
      setup_batch_serial[link] = -1;
      rate_serial[link] = -1;
      rate_transfers[link] = 0;
      rate_first_cycle[link] = 0;
      rate_last_cycle[link] = 0;
    end
    for (int links = 0; links <= LINKS; links++) begin
      late_busy[links] = 0;
    end
  end

  // report errors
  function automatic void dump_state();
    $display("bench state at cycle %0d: descriptors %0d, batches taken %0d, ended %0d, queued %0d",
             cycle, descriptors_taken, batches_taken, batches_ended, desc_queue.size());
    for (int link = 0; link < LINKS; link++) begin
      $display("  link %0d: setup expected %0d, return jobs waiting %0d, ret beats %0d of %0d, ready %0b valid %0b",
               link, model.pending(link), return_pool[link].size(), ret_beats_taken[link],
               ret_beats_scheduled[link], ret_ready[link], setup_valid[link]);
    end
    if (late_jobs.size() > 0) begin
      $display("  %0d vertices held back for the head of the window", late_jobs.size());
    end
  endfunction

  function automatic void fail_now(string message);
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    dump_state();
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void error(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      fail_now($sformatf("%0d errors, stopping", errors));
    end
  endfunction

  // Schedule the returns of a batch when its last descriptor beat is taken. Malformed groups
  // go right behind the first good vertex, while the batch is still open.
  function automatic void schedule_returns(pa_batch batch);
    int              order[$];
    pa_tb_return_job scheduled[$];
    pa_tb_return_job job;
    longint          ready;
    int              link;

    link = int'(batch.cluster);
    for (int vertex = 0; vertex < batch.vertices; vertex++) begin
      if (vertex != batch.late_vertex) begin
        order.push_back(vertex);
      end
    end

    // shuffle the vertex order
    if (ret_shuffle) begin
      for (int position = order.size() - 1; position > 0; position--) begin
        int other;
        int swap;
        other = rng.below(position + 1);
        swap = order[position];
        order[position] = order[other];
        order[other] = swap;
      end
    end

    // keep the late vertex out of the pool until step_late releases it
    if (batch.late_vertex >= 0 && batch.late_vertex < batch.vertices) begin
      job = make_job(batch.tag, 4'(batch.late_vertex),
                     vertex_data(batch.serial, batch.seq, 4'(batch.late_vertex)), cycle,
                     batch.serial);
      job.late = 1'b1;
      late_jobs.push_back(job);
      late_batches.push_back(batch);
      late_since.push_back(cycle);
      late_head_since.push_back(-1);
      late_total++;
      ret_beats_scheduled[link] += job.beats;
    end

    ready = cycle + longint'(rng.range(ret_latency_min, ret_latency_max));
    foreach (order[position]) begin
      if (ret_mix) begin
        ready = cycle + longint'(rng.range(ret_latency_min, ret_latency_max));
      end
      job = make_job(batch.tag, 4'(order[position]),
                     vertex_data(batch.serial, batch.seq, 4'(order[position])), ready, batch.serial);
      scheduled.push_back(job);
    end

    // repeat the first vertex with other data
    if (batch.inject_duplicate != 0) begin
      job = make_job(batch.tag, scheduled[0].vertex, junk(), ready, batch.serial);
      job.errors = 1;
      scheduled.insert(1, job);
    end

    // name a vertex at or above the count
    if (batch.inject_out_of_range != 0 && batch.vertices < 16) begin
      job = make_job(batch.tag, 4'(rng.range(batch.vertices, 15)), junk(), ready,
                batch.serial);
      job.errors = 1;
      scheduled.insert(1, job);
    end

    // set the last flag on the first, second or third beat
    if (batch.inject_early_last != 0) begin
      job = make_job(batch.tag, 4'(rng.below(batch.vertices)), junk(), ready,
                batch.serial);
      job.beats = rng.range(1, 3);
      job.errors = 1;
      scheduled.insert(1, job);
    end

    // send four beats without the last flag and up to eight more, the last flag on the final
    // one, which are one dropped vertex
    if (batch.inject_late_last != 0) begin
      job = make_job(batch.tag, 4'(rng.below(batch.vertices)), junk(), ready,
                batch.serial);
      job.beats = batch.inject_late_last;
      job.errors = 1;
      scheduled.insert(1, job);
    end

    // send the tag on a link whose slice does not hold it
    if (batch.inject_foreign_tag == 1) begin
      int other_link;
      other_link = (link + rng.range(1, 3)) % LINKS;
      job = make_job(batch.tag, 4'(rng.below(batch.vertices)), junk(), cycle,
                batch.serial);
      job.errors = 1;
      return_pool[other_link].push_back(job);
      ret_beats_scheduled[other_link] += job.beats;
    end

    // send a tag that no batch holds, half a window away
    if (batch.inject_foreign_tag == 2) begin
      job = make_job((batch.tag + WINDOW_DEPTH / 2) % WINDOW_DEPTH, 4'(rng.below(16)),
                junk(), ready, batch.serial);
      job.errors = 1;
      scheduled.insert(1, job);
    end

    // send a vertex 1 of eight beats, the data twice and the last flag on the eighth only,
    // ahead of every good vertex, which is one dropped vertex
    if (batch.inject_overrun != 0) begin
      job = make_job(batch.tag, 4'd1, junk(), ready, batch.serial);
      job.beats = batch.inject_overrun;
      job.errors = 1;
      scheduled.push_front(job);
    end

    foreach (scheduled[position]) begin
      return_pool[link].push_back(scheduled[position]);
      ret_beats_scheduled[link] += scheduled[position].beats;
    end
  endfunction

  // Make jobs here because Verilator 5.046 drops constructor arguments that are function calls.
  function automatic pa_tb_return_job make_job(int tag, logic [3:0] vertex, logic [511:0] data,
                                               longint ready, logic [31:0] serial);
    pa_tb_return_job job;
    job = new(tag, vertex, data, ready, serial);
    return job;
  endfunction

  function automatic logic [511:0] junk();
    logic [511:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[64*lane +: 64] = rng.next64();
    end
    return value;
  endfunction

  function automatic pa_tb_return_job pick_return(int link);
    int eligible[$];
    int choice;
    pa_tb_return_job job;
    if (return_pool[link].size() == 0) begin
      return null;
    end
    if (!ret_mix) begin
      if (return_pool[link][0].ready_cycle > cycle) begin
        return null;
      end
      return return_pool[link].pop_front();
    end
    foreach (return_pool[link][position]) begin
      if (return_pool[link][position].ready_cycle <= cycle) begin
        eligible.push_back(position);
      end
    end
    if (eligible.size() == 0) begin
      return null;
    end
    choice = eligible[rng.below(eligible.size())];
    job = return_pool[link][choice];
    return_pool[link].delete(choice);
    return job;
  endfunction

  // drive the descriptor link
  function automatic void step_descriptor();
    bit taken;
    bit may_start;
    taken = desc_valid && desc_ready;

    if (desc_waiting && (!desc_valid || desc_data != desc_offered)) begin
      error("bench descriptor beat withdrawn before it was taken");
    end

    if (taken) begin
      progress_cycle = cycle;
      if (desc_current == null) begin
        fail_now("descriptor beat taken with no batch in progress");
      end
      if (desc_beat == 0) begin
        model.take(desc_current);
        descriptors_taken++;
        if (desc_queue.size() == 0 && steady_from_batch >= 0 && !steady_closed) begin
          steady_closed = 1'b1;
          last_descriptor_cycle = cycle;
        end
      end
      desc_beat++;
      if (desc_beat == desc_current.beat_count()) begin
        batches_taken++;
        model.open(desc_current);
        batch_cluster[int'(desc_current.serial)] = int'(desc_current.cluster);
        batch_by_serial[int'(desc_current.serial)] = desc_current;
        schedule_returns(desc_current);
        desc_current = null;
      end
      if (desc_stride > 1) begin
        desc_gap_left = desc_stride - 1;
      end
    end
    desc_waiting = desc_valid && !desc_ready;
    desc_offered = desc_data;

    if (desc_valid_next && !taken) begin
      return;
    end

    may_start = desc_queue.size() > 0
                && (inflight_limit == 0 || batches_taken - batches_ended < inflight_limit);
    // keep two ifs because Verilator 5.046 miscompiles a handle compare joined by &&
    if (desc_current == null) begin
      if (may_start) begin
        desc_current = desc_queue.pop_front();
        desc_beat = 0;
      end
    end

    if (desc_current == null) begin
      desc_valid_next = 1'b0;
    end else if (desc_gap_left > 0) begin
      desc_gap_left--;
      desc_valid_next = 1'b0;
    end else if (rng.chance(desc_gap_percent)) begin
      desc_gap_left = rng.range(0, desc_gap_max - 1);
      desc_valid_next = 1'b0;
    end else begin
      desc_valid_next = 1'b1;
      desc_data_next = desc_current.beat(desc_beat);
      end
  endfunction

  // count the setup links in the middle of a batch of one cluster
  function automatic int links_mid_batch(int cluster);
    int count;
    count = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (setup_batch_transfers[link] > 0 && batch_cluster.exists(setup_batch_serial[link])) begin
        if (batch_cluster[setup_batch_serial[link]] == cluster) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // let the model judge a group of beats that a link has taken
  function automatic void finish_return(int link, pa_tb_return_job job);
    int drops;
    int busy;
    drops = model.return_group(link, job.tag, int'(job.vertex), job.beats);
    if (drops != job.errors) begin
      error($sformatf("ret%0d tag %0d vertex %0d, %0d beats: the model drops %0d vertices, the stimulus meant %0d",
                      link, job.tag, job.vertex, job.beats, drops, job.errors));
    end
    if (drops == 0) begin
      if (vertices_in.exists(int'(job.serial))) begin
        vertices_in[int'(job.serial)]++;
      end else begin
        vertices_in[int'(job.serial)] = 1;
      end
    end

    // count a late vertex taken while other batches of its slice are read
    if (job.late) begin
      busy = links_mid_batch(link);
      late_busy[busy]++;
      if (busy > 0 && !batch_started.exists(int'(job.serial))) begin
        late_reached++;
      end
    end
  endfunction

  // check that the batches taken after this one have all their vertices
  function automatic bit followers_in(pa_batch batch);
    for (int offset = 1; offset < LINKS; offset++) begin
      int serial;
      serial = int'(batch.serial) + offset;
      if (batch_by_serial.exists(serial)) begin
        if (!vertices_in.exists(serial)) begin
          return 1'b0;
        end
        if (vertices_in[serial] != batch_by_serial[serial].vertices) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Release a held vertex once the batch before it has reached setup, so that its own batch is
  // the head, and the batches after it are complete, so that they follow it in a burst. Wait
  // for two setup links in the middle of batches of the same slice, and lower that by one every
  // LATE_BUSY_WAIT cycles, because nothing else is released while the vertex is held.
  function automatic void step_late();
    int position;
    position = 0;
    while (position < late_jobs.size()) begin
      pa_batch         batch;
      pa_tb_return_job job;
      bit              head;
      bit              rest;
      bit              forced;
      int              busy;
      int              wanted;
      batch = late_batches[position];
      job = late_jobs[position];
      head = 1'b1;
      if (batch.previous != null) begin
        head = batch_started.exists(int'(batch.previous.serial));
      end
      rest = (batch.vertices == 1);
      if (vertices_in.exists(int'(batch.serial))) begin
        rest = (vertices_in[int'(batch.serial)] == batch.vertices - 1);
      end
      rest = rest && followers_in(batch);
      forced = (cycle - late_since[position] > longint'(LATE_HOLD_LIMIT));
      if (head && rest && late_head_since[position] < 0) begin
        late_head_since[position] = cycle;
      end
      busy = links_mid_batch(int'(batch.cluster));
      wanted = 2;
      if (late_head_since[position] >= 0) begin
        wanted -= int'((cycle - late_head_since[position]) / longint'(LATE_BUSY_WAIT));
      end
      if ((head && rest && busy >= wanted) || forced) begin
        if (forced) begin
          late_forced++;
          $display("bench: vertex %0d of batch %0d sent after %0d cycles without reaching the head",
                   job.vertex, batch.serial, LATE_HOLD_LIMIT);
        end
        job.ready_cycle = cycle;
        return_pool[int'(batch.cluster)].push_front(job);
        late_jobs.delete(position);
        late_batches.delete(position);
        late_since.delete(position);
        late_head_since.delete(position);
      end else begin
        position++;
      end
    end
  endfunction

  // drive one return link
  function automatic void step_return(int link);
    bit taken;
    logic [132+TAG_W:0] offered;
    pa_tb_return_job job;
    taken = ret_valid[link] && ret_ready[link];
    offered = {ret_data[link], ret_tag[link], ret_vertex[link], ret_last[link]};

    if (ret_waiting[link] && (!ret_valid[link] || offered != ret_offered[link])) begin
      error($sformatf("bench ret%0d beat withdrawn before it was taken", link));
    end

    if (taken) begin
      progress_cycle = cycle;
      ret_beats_taken[link]++;
      ret_beat[link]++;
      if (ret_beat[link] == return_job[link].beats) begin
        finish_return(link, return_job[link]);
        return_job[link] = null;
      end
    end
    ret_waiting[link] = ret_valid[link] && !ret_ready[link];
    ret_offered[link] = offered;

    if (ret_valid_next[link] && !taken) begin
      return;
    end

    // keep two ifs because Verilator 5.046 miscompiles a handle compare joined by &&
    if (return_job[link] == null) begin
      if (!ret_hold) begin
        return_job[link] = pick_return(link);
        ret_beat[link] = 0;
      end
    end
    job = return_job[link];

    if (job == null) begin
      ret_valid_next[link] = 1'b0;
    end else if (ret_gap_left[link] > 0) begin
      ret_gap_left[link]--;
      ret_valid_next[link] = 1'b0;
    end else if (rng.chance(ret_gap_percent)) begin
      ret_gap_left[link] = rng.range(0, ret_gap_max - 1);
      ret_valid_next[link] = 1'b0;
    end else begin
      ret_valid_next[link] = 1'b1;
      ret_data_next[link] = job.data[128*(ret_beat[link] % 4) +: 128];
      ret_tag_next[link] = TAG_W'(job.tag);
      ret_vertex_next[link] = job.vertex;
      ret_last_next[link] = (ret_beat[link] == job.beats - 1);
    end
  endfunction

  // check one setup link against the model and drive its ready
  function automatic void step_setup(int link);
    logic [529:0]    offered;
    setup_transfer_t wanted;
    string           message;
    offered = {setup_data[link], setup_seq[link], setup_tri[link], setup_end[link]};

    if (setup_waiting[link] && !setup_valid[link]) begin
      error($sformatf("setup%0d_valid fell before its transfer was taken (seq 0x%04h)", link,
                      setup_offered[link][17:2]));
    end else if (setup_waiting[link] && offered != setup_offered[link]) begin
      error($sformatf("setup%0d changed while waiting: seq 0x%04h tri %0b end %0b -> seq 0x%04h tri %0b end %0b%s",
                      link, setup_offered[link][17:2], setup_offered[link][1],
                      setup_offered[link][0], setup_seq[link], setup_tri[link], setup_end[link],
                      (setup_offered[link][529:18] != setup_data[link]) ? ", data changed" : ""));
    end

    if (setup_valid[link] && model.pending(link) == 0) begin
      error($sformatf("setup%0d_valid high with no transfer expected (seq 0x%04h tri %0b end %0b)",
                      link, setup_seq[link], setup_tri[link], setup_end[link]));
    end else if (setup_valid[link] && setup_ready[link]) begin
      progress_cycle = cycle;
      setup_transfers[link]++;
      message = model.compare(link, setup_data[link], setup_seq[link], setup_tri[link],
                              setup_end[link], wanted);
      if (message != "") begin
        error(message);
      end
      if (wanted.closes_triangle) begin
        triangles_total++;
      end
      batch_started[int'(wanted.serial)] = 1'b1;
      if (int'(wanted.serial) == rate_serial[link]) begin
        if (rate_transfers[link] == 0) begin
          rate_first_cycle[link] = cycle;
        end
        rate_last_cycle[link] = cycle;
        rate_transfers[link]++;
      end
      if (run_watch.exists(int'(wanted.serial))) begin
        if (run_transfers[int'(wanted.serial)] == 0) begin
          run_first_cycle[int'(wanted.serial)] = cycle;
        end
        run_last_cycle[int'(wanted.serial)] = cycle;
        run_transfers[int'(wanted.serial)]++;
      end
      setup_batch_serial[link] = int'(wanted.serial);
      setup_batch_transfers[link]++;
      if (wanted.last) begin
        setup_batch_transfers[link] = 0;
        batches_ended++;
        if (batches_ended % 100 == 0) begin
          $display("bench: %0d batches and %0d triangles through setup at cycle %0d",
                   batches_ended, triangles_total, cycle);
        end
      end
    end
    setup_waiting[link] = setup_valid[link] && !setup_ready[link];
    setup_offered[link] = offered;

    // choose the ready for the next edge
    if (setup_stall_left[link] > 0) begin
      setup_stall_left[link]--;
      setup_ready_next[link] = 1'b0;
    end else if (setup_force_low[link]) begin
      setup_ready_next[link] = 1'b0;
    end else if (rng.chance(setup_stall_percent[link])) begin
      setup_stall_left[link] = rng.range(0, setup_stall_max[link] - 1);
      setup_ready_next[link] = 1'b0;
    end else begin
      setup_ready_next[link] = rng.chance(setup_ready_percent[link]);
    end
  endfunction

  function automatic void check_reset_ports();
    if (scan_mode) begin
      reset_open = 1'b0;
      return;
    end
    if (!reset_open) begin
      return;
    end
    reset_fall_edges++;
    if (reset_released) begin
      reset_rise_edges++;
    end

    // note the edge at which the core comes back
    if (reset_released && reset_rise_edges > READY_LOW_EDGES && (desc_ready || !desc_valid)
        && ret_ready == 4'hF) begin
      reset_open = 1'b0;
      reset_exit_edge = reset_rise_edges;
      if (core_resets == 0 || reset_exit_edge < reset_exit_min) begin
        reset_exit_min = reset_exit_edge;
      end
      if (reset_exit_edge > reset_exit_max) begin
        reset_exit_max = reset_exit_edge;
      end
      core_resets++;
      return;
    end

    if (reset_fall_edges >= RESET_QUIET_EDGE
        && (!reset_released || reset_rise_edges <= READY_LOW_EDGES)) begin
      if (desc_ready || ret_ready != 0 || setup_valid != 0) begin
        if (reset_released) begin
          error($sformatf("edge %0d after rst_n rose: desc_ready %0b ret_ready %04b setup_valid %04b",
                          reset_rise_edges, desc_ready, ret_ready, setup_valid));
        end else begin
          error($sformatf("edge %0d after rst_n fell: desc_ready %0b ret_ready %04b setup_valid %04b",
                          reset_fall_edges, desc_ready, ret_ready, setup_valid));
        end
      end
    end
    if (reset_released && reset_rise_edges >= RESET_EXIT_LIMIT) begin
      error($sformatf("desc_ready %0b ret_ready %04b at edge %0d after rst_n rose, the core has not come back",
                      desc_ready, ret_ready, reset_rise_edges));
      reset_open = 1'b0;
    end
  endfunction

  function automatic void stop_drivers();
    desc_current = null;
    desc_waiting = 1'b0;
    desc_gap_left = 0;
    desc_valid_next = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      return_job[link] = null;
      ret_waiting[link] = 1'b0;
      ret_gap_left[link] = 0;
      ret_valid_next[link] = 1'b0;
      setup_waiting[link] = 1'b0;
      setup_stall_left[link] = 0;
      setup_ready_next[link] = 1'b0;
      setup_batch_transfers[link] = 0;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    check_reset_ports();

    if (!traffic_on) begin
      stop_drivers();
      progress_cycle = cycle;
    end else begin
      step_descriptor();
      for (int link = 0; link < LINKS; link++) begin
        step_return(link);
        step_setup(link);
      end
      step_late();

      // stamp the throughput window
      if (steady_from_batch >= 0 && batches_ended >= steady_from_batch
          && steady_start_cycle == 0) begin
        steady_start_cycle = cycle;
        steady_start_triangles = triangles_total;
        steady_start_time = $realtime;
      end
      if (steady_start_cycle != 0 && !steady_closed && batches_ended > steady_to_batch) begin
        steady_to_batch = batches_ended;
        steady_end_cycle = cycle;
        steady_end_triangles = triangles_total;
        steady_end_time = $realtime;
      end

      if (cycle - progress_cycle > longint'(STALL_LIMIT) && work_left()) begin
        fail_now($sformatf("no transfer on any link for %0d cycles with work left", STALL_LIMIT));
      end
    end

    if (cycle > cycle_limit) begin
      fail_now($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    end

    desc_valid_q <= desc_valid_next;
    desc_data_q <= desc_data_next;
    ret_valid_q <= ret_valid_next;
    ret_last_q <= ret_last_next;
    setup_ready_q <= setup_ready_next;
    for (int link = 0; link < LINKS; link++) begin
      ret_data_q[link] <= ret_data_next[link];
      ret_tag_q[link] <= ret_tag_next[link];
      ret_vertex_q[link] <= ret_vertex_next[link];
    end
  end

  function automatic bit work_left();
    if (desc_current != null) begin
      return 1'b1;
    end
    if (desc_queue.size() > 0 || model.pending_total() > 0 || late_jobs.size() > 0) begin
      return 1'b1;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (return_job[link] != null) begin
        return 1'b1;
      end
      if (return_pool[link].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // run the APB master, one access at a time
  int          apb_requests = 0;
  int          apb_completions = 0;
  bit          apb_request_write = 1'b0;
  logic [7:0]  apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_result_data = '0;
  bit          apb_result_error = 1'b0;
  bit          apb_result_aborted = 1'b0;
  int          apb_phase = 0;
  int          apb_wait = 0;
  int          apb_timeout = APB_TIMEOUT;
  realtime     apb_setup_time = 0;
  realtime     apb_enable_time = 0;
  realtime     apb_done_time = 0;
  realtime     apb_pready_time = 0;
  int          apb_reset_edges = 0;
  int          apb_reset_check_from = 4;
  logic        apb_psel_q = 1'b0;
  logic        apb_penable_q = 1'b0;
  logic        apb_pwrite_q = 1'b0;
  logic [7:0]  apb_paddr_q = '0;
  logic [31:0] apb_pwdata_q = '0;

  assign apb_psel = apb_psel_q;
  assign apb_penable = apb_penable_q;
  assign apb_pwrite = apb_pwrite_q;
  assign apb_paddr = apb_paddr_q;
  assign apb_pwdata = apb_pwdata_q;

  always @(posedge apb_pready) begin
    apb_pready_time = $realtime;
  end

  always @(posedge pclk) begin
    if (!presetn && !scan_mode) begin
      apb_reset_edges++;
      if (apb_reset_edges >= apb_reset_check_from && apb_pready) begin
        error("apb_pready high while presetn is low");
      end
      if (apb_phase != 0) begin
        apb_result_aborted = 1'b1;
        apb_result_error = 1'b0;
        apb_completions++;
        apb_phase = 0;
      end
      apb_psel_q <= 1'b0;
      apb_penable_q <= 1'b0;
    end else begin
      apb_reset_edges = 0;
      case (apb_phase)
        0: begin
          if (apb_requests != apb_completions) begin
            apb_psel_q <= 1'b1;
            apb_penable_q <= 1'b0;
            apb_pwrite_q <= apb_request_write;
            apb_paddr_q <= apb_request_address;
            apb_pwdata_q <= apb_request_data;
            apb_setup_time = $realtime;
            apb_phase = 1;
          end
        end
        1: begin
          apb_penable_q <= 1'b1;
          apb_wait = 0;
          apb_enable_time = $realtime;
          apb_phase = 2;
        end
        default: begin
          if (apb_pready) begin
            apb_result_data = apb_prdata;
            apb_result_error = apb_pslverr;
            apb_result_aborted = 1'b0;
            apb_psel_q <= 1'b0;
            apb_penable_q <= 1'b0;
            apb_done_time = $realtime;
            apb_completions++;
            apb_phase = 0;
          end else begin
            apb_wait++;
            if (apb_wait > apb_timeout) begin
              fail_now($sformatf("APB access to 0x%02h took more than %0d pclk cycles",
                                 apb_request_address, apb_timeout));
            end
          end
        end
      endcase
    end
  end

  task automatic apb_post(bit write, logic [7:0] address, logic [31:0] data);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_requests++;
  endtask

  task automatic apb_finish(output logic [31:0] data, output bit failed, output bit aborted);
    wait (apb_completions == apb_requests);
    data = apb_result_data;
    failed = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_access(bit write, logic [7:0] address, logic [31:0] write_data,
                            output logic [31:0] data, output bit failed);
    bit aborted;

    // Start no sooner than LEARN_CYCLES after the readies rise, because the APB side may
    // refuse an access until then.
    if (readies_up && $realtime < readies_time + LEARN_CYCLES * PCLK_NS) begin
      #(readies_time + LEARN_CYCLES * PCLK_NS - $realtime);
    end
    apb_post(write, address, write_data);
    apb_finish(data, failed, aborted);
    if (aborted) begin
      error($sformatf("APB access to 0x%02h cut off with presetn high", address));
    end
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] data);
    bit failed;
    apb_access(1'b0, address, '0, data, failed);
    if (failed) begin
      error($sformatf("APB read of 0x%02h ended with PSLVERR", address));
    end
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit failed;
    apb_access(1'b1, address, data, ignored, failed);
    if (failed) begin
      error($sformatf("APB write of 0x%08h to 0x%02h ended with PSLVERR", data, address));
    end else begin
      model.write_register(address, data);
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) begin
      error($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", name, address, data,
                      expected));
    end
  endtask

  // write CONTROL and steer the model's sequence check with it
  task automatic write_control(logic [31:0] value);
    apb_write(ADDR_CONTROL, value);
    model.seq_check_enable = value[1];
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(string phase);
    while (work_left()) begin
      @(posedge clk);
    end
    wait_cycles(4);
    $display("bench: %s drained at cycle %0d (%0d batches, %0d triangles)", phase, cycle,
             batches_ended, triangles_total);
  endtask

  // wait until the descriptor link has stopped taking beats for a while
  task automatic wait_intake_blocked(int quiet);
    int last_count;
    int still;
    still = 0;
    last_count = -1;
    while (still < quiet) begin
      @(posedge clk);
      if (descriptors_taken == last_count && desc_valid) begin
        still++;
      end else begin
        still = 0;
      end
      last_count = descriptors_taken;
    end
  endtask

  task automatic expect_idle();
    logic [31:0] status;
    int          polls;
    polls = 0;
    apb_read(ADDR_STATUS, status);
    while (status != STATUS_IDLE && polls < 20) begin
      wait_cycles(20);
      apb_read(ADDR_STATUS, status);
      polls++;
    end
    if (status != STATUS_IDLE) begin
      error($sformatf("STATUS reads 0x%08h after the stream ended, expected 0x%08h", status,
                      STATUS_IDLE));
    end
  endtask

  task automatic expect_counters();
    expect_register(ADDR_BATCHES, model.batches, "BATCHES");
    expect_register(ADDR_TRIANGLES, model.triangles, "TRIANGLES");
    expect_register(ADDR_RETURN_ERRORS, model.return_errors, "RETURN_ERRORS");
    expect_register(ADDR_SEQ_ERRORS, model.seq_errors, "SEQ_ERRORS");
  endtask

  task automatic finish_run();
    wait_drained("stream");
    expect_idle();
    expect_counters();
    for (int link = 0; link < LINKS; link++) begin
      $display("bench: ret%0d took %0d of %0d beats, setup%0d took %0d transfers", link,
               ret_beats_taken[link], ret_beats_scheduled[link], link, setup_transfers[link]);
      if (ret_beats_taken[link] != ret_beats_scheduled[link]) begin
        error($sformatf("ret%0d took %0d beats of %0d", link, ret_beats_taken[link],
                        ret_beats_scheduled[link]));
      end
    end
    $display("bench: %0d batches, %0d triangles, %0d return errors, %0d sequence errors",
             model.batches, model.triangles, model.return_errors, model.seq_errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // reset and bring up both clock domains
  task automatic power_on();
    #0.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    apb_reset_check_from = 2;
    wait_cycles(16);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_cycles(40);
    traffic_on = 1'b1;
    $display("bench: out of reset at cycle %0d", cycle);
  endtask

  // drop every batch in flight, as the front end does when the core is reset
  function automatic void abandon_stream();
    desc_queue.delete();
    for (int link = 0; link < LINKS; link++) begin
      return_pool[link].delete();
      ret_beats_taken[link] = 0;
      ret_beats_scheduled[link] = 0;
    end
    late_jobs.delete();
    late_batches.delete();
    late_since.delete();
    late_head_since.delete();
    model.reset();
    gen.restart();
    descriptors_taken = 0;
    batches_taken = 0;
    batches_ended = 0;
    triangles_total = 0;
  endfunction

  function automatic void set_ready_all(int percent, int stall_percent, int stall_max);
    for (int link = 0; link < LINKS; link++) begin
      setup_ready_percent[link] = percent;
      setup_stall_percent[link] = stall_percent;
      setup_stall_max[link] = stall_max;
    end
  endfunction

  // give each link its own random ready pattern
  function automatic void set_ready_random();
    for (int link = 0; link < LINKS; link++) begin
      setup_ready_percent[link] = 55 + 12 * link;
      setup_stall_percent[link] = 1 + link;
      setup_stall_max[link] = 10 + 20 * link;
    end
  endfunction

  function automatic void push(pa_batch batch);
    desc_queue.push_back(batch);
  endfunction

  function automatic void print_throughput(string figure);
    longint window_cycles;
    longint window_triangles;
    window_cycles = steady_end_cycle - steady_start_cycle;
    window_triangles = steady_end_triangles - steady_start_triangles;
    if (steady_start_cycle == 0 || steady_end_cycle == 0 || window_cycles <= 0) begin
      error($sformatf("throughput window was not reached (last descriptor taken at cycle %0d)",
                      last_descriptor_cycle));
      return;
    end
    if (!steady_closed) begin
      error("throughput window: the run's last descriptor was never taken");
      return;
    end
    if (steady_to_batch - steady_from_batch < steady_min_batches) begin
      error($sformatf("throughput window spans %0d batches, under %0d, before the last descriptor",
                      steady_to_batch - steady_from_batch, steady_min_batches));
      return;
    end
    $display("bench: %0d triangles in %0d cycles between batch %0d and batch %0d", window_triangles,
             window_cycles, steady_from_batch, steady_to_batch);
    $display("bench: window closed at cycle %0d, the last descriptor taken at cycle %0d",
             steady_end_cycle, last_descriptor_cycle);
    $display("FIGURE %s %0d", figure, (window_triangles * 1000) / window_cycles);
    if (test_name == "workload") begin
      $display("FIGURE steady_start_ns %0.1f", steady_start_time);
      $display("FIGURE steady_end_ns %0.1f", steady_end_time);
    end
  endfunction

  // Send a tube of 16-vertex rings, one ring per batch, clusters in turn. Every batch, the first
  // too, is the band between the previous ring and its own with refs_prev set; the first batch's
  // entries that name the batch before give vertices of unspecified value. Each batch's returns
  // are offered from the cycle after its last descriptor beat is taken, as fast as the link takes
  // them, and all four setup links are ready.
  task automatic run_tube(int count, bit as_list, string figure);
    gen.junk = 1'b0;
    gen.next_seq = 16'h0100;
    ret_latency_min = 0;
    ret_latency_max = 0;
    ret_mix = 1'b0;
    set_ready_all(100, 0, 1);
    steady_from_batch = 16;
    steady_to_batch = 16;
    steady_min_batches = 24;
    steady_closed = 1'b0;
    last_descriptor_cycle = 0;
    for (int ring = 0; ring < count; ring++) begin
      push(gen.tube_batch(ring % LINKS, as_list));
    end
    wait_drained("tube");
    print_throughput(figure);
  endtask

  // Give each assembler a long list whose vertices lie in a slice that no other assembler reads,
  // and hold the returns until all four descriptors are in, so that no bank sees a write or a
  // second reader. With setup ready, every link must then send one vertex a cycle from the
  // first transfer of its list to the last.
  task automatic expect_peak_rate(int entries);
    pa_batch batch;
    int      start_count;
    longint  span;

    $display("bench: one list per assembler at the peak rate");
    while ((model.taken + desc_queue.size()) % LINKS != 0) begin
      push(gen.empty_batch(0));
    end
    ret_mix = 1'b0;
    ret_latency_min = 1;
    ret_latency_max = 2;
    set_ready_all(100, 0, 1);

    // build the four lists
    start_count = batches_taken;
    ret_hold = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      batch = gen.start((link + 1) % LINKS, 16, TYPE_LIST, 1'b0);
      for (int position = 0; position < entries; position++) begin
        batch.entries.push_back(16'(rng.below(16)));
      end
      gen.finish(batch);
      rate_serial[link] = int'(batch.serial);
      rate_transfers[link] = 0;
      push(batch);
    end
    while (batches_taken - start_count < LINKS) begin
      @(posedge clk);
    end
    ret_hold = 1'b0;
    wait_drained("peak rate");

    // expect no idle cycle inside any list
    for (int link = 0; link < LINKS; link++) begin
      span = rate_last_cycle[link] - rate_first_cycle[link] + 1;
      $display("bench: setup%0d sent %0d list transfers in %0d cycles", link,
               rate_transfers[link], span);
      if (rate_transfers[link] != entries || span != longint'(entries)) begin
        error($sformatf("setup%0d sent %0d transfers of a %0d-entry list in %0d cycles with setup ready, expected one a cycle",
                        link, rate_transfers[link], entries, span));
      end
      rate_serial[link] = -1;
    end
  endtask

  task automatic test_random_traffic(int count);
    gen.min_vertices = 1;
    gen.max_vertices = 16;
    gen.min_entries = 0;
    gen.max_entries = 60;
    gen.stray_percent = 3;
    desc_gap_percent = 20;
    desc_gap_max = 6;
    ret_mix = 1'b1;
    ret_latency_min = 2;
    ret_latency_max = 150;
    ret_gap_percent = 20;
    ret_gap_max = 5;
    set_ready_random();
    for (int number = 0; number < count; number++) begin
      push(gen.random_batch());
    end
  endtask

  // hold every return, offer more batches than fit and count those taken
  task automatic expect_capacity(int offered, int fits, string resource);
    int start_count;
    int start_descriptors;
    logic [31:0] status;
    start_count = batches_taken;
    start_descriptors = descriptors_taken;
    ret_hold = 1'b1;
    for (int number = 0; number < offered; number++) begin
      push(gen.random_batch());
    end
    wait_intake_blocked(300);
    $display("bench: %s full with %0d batches taken", resource, batches_taken - start_count);
    if (batches_taken - start_count != fits || descriptors_taken - start_descriptors != fits) begin
      error($sformatf("%s: %0d batches taken (%0d descriptors) while returns were held, expected %0d",
                      resource, batches_taken - start_count, descriptors_taken - start_descriptors,
                      fits));
    end
    apb_read(ADDR_STATUS, status);
    if (status != 32'(fits)) begin
      error($sformatf("%s: STATUS reads 0x%08h with %0d batches in the window", resource, status,
                      fits));
    end
    ret_hold = 1'b0;
    wait_drained(resource);
  endtask

  task automatic test_random_seed2();
    // fill the window entries
    gen.cluster = -1;
    gen.min_vertices = 1;
    gen.max_vertices = 8;
    gen.min_entries = 0;
    gen.max_entries = 8;
    ret_mix = 1'b1;
    ret_latency_min = 1;
    ret_latency_max = 40;
    set_ready_random();
    expect_capacity(WINDOW_DEPTH + 6, WINDOW_DEPTH, "window");

    // fill the vertex regions of each slice
    for (int step = 0; step < LINKS; step++) begin
      expect_regions((step + 1) % LINKS, 16);
    end

    // fill the connectivity store
    gen.cluster = -1;
    gen.min_vertices = 1;
    gen.max_vertices = 8;
    gen.min_entries = 200;
    gen.max_entries = 200;
    gen.restart_percent = 0;
    expect_capacity(13, 10, "connectivity store");
    gen.restart_percent = 6;

    // fill the window behind one stalled setup link
    $display("bench: setup2 stalled");
    gen.min_entries = 0;
    gen.max_entries = 40;
    gen.max_vertices = 16;
    desc_gap_percent = 10;
    desc_gap_max = 4;
    setup_force_low[2] = 1'b1;
    for (int number = 0; number < 120; number++) begin
      push(gen.random_batch());
    end
    wait_intake_blocked(200);
    $display("bench: intake blocked with %0d batches taken, releasing setup2", batches_taken);
    setup_force_low[2] = 1'b0;
    wait_drained("setup stall");

    // slow the returns down
    $display("bench: slow returns");
    ret_latency_min = 100;
    ret_latency_max = 900;
    for (int number = 0; number < 100; number++) begin
      push(gen.random_batch());
    end
    wait_drained("slow returns");

    // every region must have come back after the traffic
    ret_latency_min = 1;
    ret_latency_max = 40;
    gen.min_entries = 0;
    for (int slice = 0; slice < LINKS; slice++) begin
      expect_regions(slice, 9);
    end
  endtask

  // fill the regions of one slice behind a separator batch that holds a region of another
  task automatic expect_regions(int slice, int most_vertices);
    gen.cluster = (slice + LINKS - 1) % LINKS;
    gen.min_vertices = 1;
    gen.max_vertices = 1;
    gen.max_entries = 0;
    push(gen.random_batch());
    wait_drained("separator");
    gen.cluster = slice;
    gen.min_vertices = 9;
    gen.max_vertices = most_vertices;
    gen.max_entries = 6;
    expect_capacity(20, 16, $sformatf("regions of slice %0d", slice));
  endtask

  task automatic test_empty();
    int shape;
    gen.min_entries = 3;
    gen.max_entries = 24;
    gen.restart_percent = 3;
    ret_mix = 1'b1;
    ret_latency_min = 2;
    ret_latency_max = 60;
    set_ready_all(80, 2, 12);
    shape = 0;
    push(gen.empty_batch(shape++));
    for (int number = 0; number < 90; number++) begin
      if (number >= 40 && number < 52) begin
        push(gen.empty_batch(shape++));
      end else if (rng.chance(40)) begin
        push(gen.empty_batch(shape++));
      end else begin
        push(gen.random_batch());
      end
    end
    push(gen.empty_batch(0));
    wait_drained("empty batches");
    $display("bench: %0d of %0d batches gave no triangle", model.empty_batches, model.taken);
    if (model.empty_batches < 12) begin
      error("too few batches without a triangle");
    end
    push_done_backlog();
  endtask

  // Give assembler 0 a long list and then three batches with no entries, while the other
  // assemblers run short lists on the same slice, so that its fetches wait at the bank and the
  // three batches are decoded before the list's last fetch returns.
  task automatic push_done_backlog();
    pa_batch batch;
    $display("bench: batches without fetches behind a slow list");
    ret_mix = 1'b0;
    ret_latency_min = 1;
    ret_latency_max = 2;
    set_ready_all(100, 0, 1);
    while ((model.taken + desc_queue.size()) % LINKS != 0) begin
      push(gen.empty_batch(0));
    end
    for (int number = 0; number < 4 * LINKS; number++) begin
      if (number == 0) begin
        batch = gen.start(0, 2, TYPE_LIST, 1'b0);
        for (int position = 0; position < 60; position++) begin
          batch.entries.push_back(16'(rng.below(2)));
        end
      end else if (number % LINKS == 0) begin
        batch = gen.start(1 + rng.below(LINKS - 1), 1, TYPE_LIST, 1'b0);
      end else begin
        batch = gen.start(0, 2, TYPE_LIST, 1'b0);
        for (int position = 0; position < 28; position++) begin
          batch.entries.push_back(16'(rng.below(2)));
        end
      end
      gen.finish(batch);
      push(batch);
    end
    wait_drained("fetchless batches");
  endtask

  task automatic test_bank_stress();
    gen.cluster = 0;
    gen.kind = int'(TYPE_LIST);
    gen.min_vertices = 16;
    gen.max_vertices = 16;
    gen.min_entries = 54;
    gen.max_entries = 60;
    gen.restart_percent = 0;
    gen.refs_prev_percent = 60;
    gen.prev_percent = 40;
    ret_mix = 1'b0;
    ret_latency_min = 1;
    ret_latency_max = 3;
    set_ready_all(100, 0, 1);
    for (int number = 0; number < 80; number++) begin
      push(gen.random_batch());
    end
    wait_drained("bank stress");

    test_late_head_vertex(24);

    // Keep setup slower than the return link, so that slice 0 runs out of regions and each
    // freed region is reused at once while the next batch may still read it.
    $display("bench: back references under region pressure");
    gen.min_vertices = 9;
    gen.max_vertices = 9;
    gen.refs_prev_percent = 50;
    gen.prev_percent = 50;
    gen.min_entries = 100;
    gen.max_entries = 120;
    set_ready_all(40, 2, 20);
    for (int number = 0; number < 60; number++) begin
      push(gen.random_batch());
    end
  endtask

  // Every fourth batch is a short list that names its vertex 15 in every triangle, and that
  // vertex is held back until the batch is the head of the window and the three long lists
  // before it are read from slice 0 on the other assemblers. A completion sent before the
  // vertex is in the bank would give setup the slot's old contents.
  task automatic test_late_head_vertex(int rounds);
    int start_total;
    int start_reached;
    int start_forced;
    int reached;
    $display("bench: late last vertex of the head batch");
    start_total = late_total;
    start_reached = late_reached;
    start_forced = late_forced;
    for (int links = 0; links <= LINKS; links++) begin
      late_busy[links] = 0;
    end

    // make the long lists outlast the return link, so that the late batch's other vertices
    // are in by the time it reaches the head
    gen.cluster = 0;
    gen.kind = int'(TYPE_LIST);
    gen.min_vertices = 16;
    gen.max_vertices = 16;
    gen.min_entries = 150;
    gen.max_entries = 180;
    gen.restart_percent = 0;
    gen.refs_prev_percent = 60;
    gen.prev_percent = 40;
    inflight_limit = 0;
    ret_mix = 1'b0;
    ret_shuffle = 1'b1;
    ret_latency_min = 1;
    ret_latency_max = 3;
    set_ready_all(100, 0, 1);
    for (int round = 0; round < rounds; round++) begin
      for (int number = 1; number < LINKS; number++) begin
        push(gen.random_batch());
      end
      push(gen.late_batch(0, 12));
    end
    wait_drained("late head vertices");

    reached = late_reached - start_reached;
    $display("bench: %0d of %0d late vertices written while setup links were in the middle of slice 0 batches, %0d sent without reaching the head",
             reached, late_total - start_total, late_forced - start_forced);
    $display("bench: setup links in the middle of a slice 0 batch as the late vertex was taken: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d",
             late_busy[0], late_busy[1], late_busy[2], late_busy[3], late_busy[4]);
    if (late_total - start_total != rounds || reached * 4 < rounds * 3) begin
      error($sformatf("late head vertex reached %0d times for %0d batches", reached, rounds));
    end
  endtask

  task automatic test_seq_wrap();
    gen.next_seq = 16'hFFFF - 16'd90;
    gen.min_entries = 6;
    gen.max_entries = 40;
    ret_mix = 1'b1;
    ret_latency_min = 2;
    ret_latency_max = 250;
    ret_gap_percent = 10;
    ret_gap_max = 3;
    set_ready_random();
    if (gen.next_seq + 16'd220 > gen.next_seq) begin
      error("the sequence numbers of this stream do not wrap");
    end
    for (int number = 0; number < 220; number++) begin
      gen.cluster = rng.below(2);
      if (rng.chance(80)) begin
        gen.min_vertices = 9;
        gen.max_vertices = 16;
      end else begin
        gen.min_vertices = 1;
        gen.max_vertices = 8;
      end
      push(gen.random_batch());
    end
  endtask

  task automatic test_slow_conn();
    gen.min_vertices = 2;
    gen.max_vertices = 5;
    gen.min_entries = 48;
    gen.max_entries = 64;
    gen.restart_percent = 3;
    desc_gap_percent = 70;
    desc_gap_max = 12;
    ret_mix = 1'b0;
    ret_latency_min = 1;
    ret_latency_max = 2;
    set_ready_all(100, 0, 1);
    for (int number = 0; number < 40; number++) begin
      push(gen.random_batch());
    end
  endtask

  // offer one stray vertex on a link, which the slice must drop and count
  function automatic void push_stray(int link, int tag, logic [3:0] vertex);
    pa_tb_return_job job;
    job = make_job(tag, vertex, junk(), cycle, 32'hFFFF_FFFF);
    job.errors = 1;
    return_pool[link].push_back(job);
    ret_beats_scheduled[link] += job.beats;
  endfunction

  // Send every tag on every link while no batch is in the window. Each vertex must be dropped,
  // whether its tag was never allocated in that slice or all its vertices have arrived.
  task automatic expect_tags_closed(string phase);
    logic [31:0] errors_start;
    if (work_left()) begin
      error($sformatf("%s: stray vertices sent while batches are in flight", phase));
    end
    errors_start = model.return_errors;
    for (int tag = 0; tag < WINDOW_DEPTH; tag++) begin
      for (int link = 0; link < LINKS; link++) begin
        push_stray(link, tag, 4'd0);
        push_stray(link, tag, 4'(rng.range(1, 15)));
      end
    end
    wait_drained(phase);
    wait_cycles(20);
    $display("bench: %s: %0d stray vertices sent", phase, model.return_errors - errors_start);
    expect_counters();
  endtask

  // Cycle each tag through every slice, then repeat the tags once all their vertices are in.
  task automatic test_closed_tags();
    pa_batch batch;
    $display("bench: returns after completion for every tag and slice");
    inflight_limit = 0;
    ret_mix = 1'b0;
    ret_latency_min = 0;
    ret_latency_max = 4;
    for (int round = 0; round < LINKS; round++) begin
      for (int number = 0; number < WINDOW_DEPTH; number++) begin
        batch = gen.start((model.taken + desc_queue.size() + round) % LINKS, rng.range(1, 16),
                          2'(rng.below(4)), 1'b0);
        for (int position = rng.below(7); position > 0; position--) begin
          batch.entries.push_back(gen.random_vertex(batch));
        end
        gen.finish(batch);
        push(batch);
      end
      wait_drained($sformatf("tag round %0d", round));
      expect_tags_closed($sformatf("closed tags, round %0d", round));
    end
  endtask

  // From reset: eight beats of vertex 1 of tag 0 on ret1, the last flag on the eighth only, then
  // the batch's four vertices. The eight beats are one dropped vertex, nothing of them is written,
  // and setup0 sends V0, V1, V2.
  task automatic test_framing_overrun();
    pa_batch batch;
    $display("bench: eight beats with the last flag on the eighth only, from reset");
    ret_mix = 1'b0;
    ret_shuffle = 1'b0;
    ret_latency_min = 0;
    ret_latency_max = 0;
    set_ready_all(100, 0, 1);
    gen.junk = 1'b0;
    gen.next_seq = 16'h0000;
    batch = gen.start(1, 4, TYPE_LIST, 1'b0);
    batch.entries.push_back(16'h0000);
    batch.entries.push_back(16'h0001);
    batch.entries.push_back(16'h0002);
    gen.finish(batch);
    batch.inject_overrun = 8;
    push(batch);
    wait_drained("eight-beat vertex");
    if (batch.tag != 0 || batch.assembler != 0 || batch.triangles != 1) begin
      error($sformatf("eight-beat vertex: the batch took tag %0d, assembler %0d, %0d triangles, expected tag 0, assembler 0, one triangle",
                      batch.tag, batch.assembler, batch.triangles));
    end
    if (model.return_errors != 1) begin
      error($sformatf("eight-beat vertex: the model counts %0d return errors, expected 1",
                      model.return_errors));
    end
    expect_register(ADDR_RETURN_ERRORS, 32'd1, "RETURN_ERRORS");
    gen.junk = 1'b1;
  endtask

  task automatic test_errors();
    pa_batch batch;

    test_framing_overrun();

    // no tag is open before the first descriptor
    $display("bench: stray vertices before any allocation");
    expect_tags_closed("tags never allocated");

    // mix malformed returns with good ones
    gen.min_vertices = 1;
    gen.max_vertices = 15;
    gen.max_entries = 30;
    inflight_limit = 8;
    ret_mix = 1'b0;
    ret_shuffle = 1'b1;
    ret_latency_min = 0;
    ret_latency_max = 0;
    set_ready_random();
    for (int number = 0; number < 80; number++) begin
      batch = gen.random_batch();
      batch.inject_duplicate = int'(rng.chance(30));
      batch.inject_out_of_range = int'(rng.chance(30));
      batch.inject_foreign_tag = rng.chance(30) ? rng.range(1, 2) : 0;
      batch.inject_early_last = int'(rng.chance(20));
      batch.inject_late_last = rng.chance(15) ? rng.range(5, 12) : 0;
      push(batch);
    end
    wait_drained("return errors");
    if (model.return_errors == 0) begin
      error("no return error was injected");
    end
    expect_counters();

    // break the sequence with the check on
    $display("bench: sequence breaks with the check on");
    for (int number = 0; number < 30; number++) begin
      if (rng.chance(25)) begin
        gen.next_seq += 16'(rng.range(2, 60000));
      end
      push(gen.random_batch());
    end
    wait_drained("checked sequence");
    if (model.seq_errors == 0) begin
      error("no sequence break was injected");
    end
    expect_register(ADDR_SEQ_ERRORS, model.seq_errors, "SEQ_ERRORS");

    // break the sequence with the check off
    $display("bench: sequence breaks with the check off");
    write_control(32'h1);
    for (int number = 0; number < 30; number++) begin
      if (rng.chance(25)) begin
        gen.next_seq -= 16'(rng.range(1, 9));
      end
      push(gen.random_batch());
    end
    wait_drained("unchecked sequence");
    write_control(32'h3);
    for (int number = 0; number < 10; number++) begin
      if (number == 3) begin
        gen.next_seq += 16'd7;
      end
      push(gen.random_batch());
    end
    wait_drained("sequence check restored");

    // return every vertex from the cycle after the last beat is taken
    $display("bench: returns right behind the last descriptor beat");
    gen.min_entries = 0;
    gen.max_entries = 4;
    inflight_limit = 0;
    ret_shuffle = 1'b0;
    set_ready_all(100, 0, 1);
    for (int number = 0; number < 40; number++) begin
      push(gen.random_batch());
    end
    wait_drained("early returns");
    expect_counters();

    test_closed_tags();
  endtask

  // keep some of the returns that a core reset cuts off, to offer them again afterwards
  function automatic void keep_stale_returns(ref pa_tb_return_job stale[$], ref int stale_links[$]);
    pa_tb_return_job job;
    pa_tb_return_job copy;
    int              left;
    stale.delete();
    stale_links.delete();
    for (int link = 0; link < LINKS; link++) begin
      // keep the rest of a vertex cut off between its beats
      job = return_job[link];
      if (job != null) begin
        left = job.beats - ret_beat[link];
        if (left > 0 && left <= 4) begin
          copy = make_job(job.tag, job.vertex, job.data >> (128 * ret_beat[link]), 0, job.serial);
          copy.beats = left;
          copy.errors = 1;
          stale.push_back(copy);
          stale_links.push_back(link);
        end
      end

      // keep two whole vertices that were still waiting
      for (int position = 0; position < 2 && position < return_pool[link].size(); position++) begin
        job = return_pool[link][position];
        copy = make_job(job.tag, job.vertex, job.data, 0, job.serial);
        copy.errors = 1;
        stale.push_back(copy);
        stale_links.push_back(link);
      end
    end

    // add vertex 0 of tag 0, which the first new batch will use
    copy = make_job(0, 4'd0, junk(), 0, 32'hFFFF_FFFF);
    copy.errors = 1;
    stale.push_back(copy);
    stale_links.push_back(0);
  endfunction

  // Offer the stale returns before the first new descriptor. No tag is open, so each group
  // of beats is one dropped vertex.
  task automatic send_stale_returns(pa_tb_return_job stale[$], int stale_links[$]);
    int beats;
    if (model.taken != 0 || desc_queue.size() != 0) begin
      error("stale returns sent after a descriptor");
    end
    beats = 0;
    foreach (stale[position]) begin
      stale[position].ready_cycle = cycle;
      return_pool[stale_links[position]].push_back(stale[position]);
      ret_beats_scheduled[stale_links[position]] += stale[position].beats;
      beats += stale[position].beats;
    end
    wait_drained("stale returns");
    wait_cycles(20);
    $display("bench: %0d stale vertices (%0d beats) offered after the core reset", stale.size(),
             beats);
    if (stale.size() < 4) begin
      error($sformatf("only %0d stale vertices were left at the core reset", stale.size()));
    end
    if (model.return_errors != 32'(stale.size())) begin
      error($sformatf("the model counts %0d drops for %0d stale vertices", model.return_errors,
                      stale.size()));
    end
    expect_register(ADDR_RETURN_ERRORS, 32'(stale.size()), "RETURN_ERRORS after stale returns");
  endtask

  // Judge the access that has just ended against the last core reset and return 1 when it
  // completed normally. An access waiting as rst_n fell may complete only if its PREADY rose
  // within TAKEN_CYCLES of the fall. An access that starts before the readies rise must be
  // refused, one that starts up to LEARN_CYCLES after them may be, and a later one must
  // complete. Every refusal ends within REFUSE_CYCLES of the fall or of its own start.
  function automatic bit judge_reset_access(string name, bit failed);
    realtime after_fall;
    realtime took;
    realtime after_readies;
    after_fall = apb_done_time - reset_fall_time;
    took = apb_done_time - apb_setup_time;
    after_readies = apb_setup_time - readies_time;

    // waiting as rst_n fell
    if (apb_setup_time < reset_fall_time && apb_done_time > reset_fall_time) begin
      if (failed && after_fall > REFUSE_CYCLES * PCLK_NS) begin
        error($sformatf("%s waiting when rst_n fell ended with PSLVERR %0.1f ns after the fall, more than %0d pclk cycles",
                        name, after_fall, REFUSE_CYCLES));
      end else if (!failed && apb_pready_time - reset_fall_time > TAKEN_CYCLES * PCLK_NS) begin
        error($sformatf("%s waiting when rst_n fell completed normally, PREADY rose %0.1f ns after the fall, more than %0d pclk cycles",
                        name, apb_pready_time - reset_fall_time, TAKEN_CYCLES));
      end
      return !failed;
    end

    // started with the core in reset
    if (apb_setup_time > reset_fall_time && (!readies_up || after_readies < 0.0)) begin
      if (!failed) begin
        error($sformatf("%s started %0.1f ns after rst_n fell, with the core in reset, ended without PSLVERR",
                        name, apb_setup_time - reset_fall_time));
      end else if (took > REFUSE_CYCLES * PCLK_NS) begin
        error($sformatf("%s started with the core in reset ended with PSLVERR %0.1f ns after it started, more than %0d pclk cycles",
                        name, took, REFUSE_CYCLES));
      end
      return !failed;
    end

    // started while the APB side may not yet know that the core is back
    if (apb_setup_time > reset_fall_time && after_readies <= LEARN_CYCLES * PCLK_NS) begin
      if (failed && took > REFUSE_CYCLES * PCLK_NS) begin
        error($sformatf("%s started %0.1f ns after the readies rose ended with PSLVERR %0.1f ns after it started, more than %0d pclk cycles",
                        name, after_readies, took, REFUSE_CYCLES));
      end
      return !failed;
    end

    if (failed) begin
      error($sformatf("%s started %0.1f ns after the readies rose, more than %0d pclk cycles, ended with PSLVERR",
                      name, after_readies, LEARN_CYCLES));
    end
    return !failed;
  endfunction

  // tally the accesses around the core resets
  int      waiting_taken = 0;
  int      waiting_refused = 0;
  realtime idle_delay = 0;
  realtime follow_delay = 0;
  int      probes[LEARN_CYCLES+2];
  int      probes_refused[LEARN_CYCLES+2];

  // Start an access to WINDOW_LIMIT at pclk edge edge_number after the readies rise. It may be
  // refused up to LEARN_CYCLES after them, and must complete after that.
  task automatic probe_after_reset(bit write, logic [31:0] value, int edge_number);
    logic [31:0] data;
    bit          failed;
    bit          aborted;
    string       access;
    realtime     after_readies;
    access = "read";
    if (write) begin
      access = "write";
    end
    if (!readies_up) begin
      @(readies_rose);
    end
    for (int edge_count = 1; edge_count < edge_number; edge_count++) begin
      @(posedge pclk);
      #0.1;
    end
    apb_post(write, ADDR_WINDOW_LIMIT, value);
    apb_finish(data, failed, aborted);
    after_readies = apb_setup_time - readies_time;
    $display("bench: %s of WINDOW_LIMIT started at pclk edge %0d, %0.1f ns after the readies rose and %0.1f ns after rst_n rose: PSLVERR %0b",
             access, edge_number, after_readies, apb_setup_time - reset_rise_time, failed);

    // make sure the access started at the edge meant
    if (after_readies <= real'(edge_number - 1) * PCLK_NS
        || after_readies > real'(edge_number) * PCLK_NS) begin
      error($sformatf("%s of WINDOW_LIMIT meant for pclk edge %0d after the readies started %0.1f ns after them",
                      access, edge_number, after_readies));
    end
    probes[edge_number]++;
    if (failed) begin
      probes_refused[edge_number]++;
    end

    if (aborted) begin
      error($sformatf("%s of WINDOW_LIMIT after the core reset cut off", access));
    end else if (judge_reset_access($sformatf("%s of WINDOW_LIMIT", access), failed)) begin
      if (write) begin
        model.write_register(ADDR_WINDOW_LIMIT, value);
      end else if (data != model.register_value(ADDR_WINDOW_LIMIT)) begin
        error($sformatf("WINDOW_LIMIT reads 0x%08h after the core reset, expected 0x%08h", data,
                        model.register_value(ADDR_WINDOW_LIMIT)));
      end
    end
  endtask

  // Read WINDOW_LIMIT back to back from inside the core's reset until a read completes.
  task automatic poll_until_back(int limit);
    logic [31:0] data;
    bit          failed;
    bit          aborted;
    int          refused;
    refused = 0;
    failed = 1'b1;
    while (failed && refused < limit) begin
      apb_post(1'b0, ADDR_WINDOW_LIMIT, '0);
      apb_finish(data, failed, aborted);
      if (aborted) begin
        error("poll of WINDOW_LIMIT cut off");
      end
      if (judge_reset_access("poll of WINDOW_LIMIT", failed)) begin
        if (data != model.register_value(ADDR_WINDOW_LIMIT)) begin
          error($sformatf("WINDOW_LIMIT reads 0x%08h after the core reset, expected 0x%08h", data,
                          model.register_value(ADDR_WINDOW_LIMIT)));
        end
      end else begin
        refused++;
      end
    end
    $display("bench: %0d polls refused, the first completed poll started %0.1f ns after the readies rose",
             refused, apb_setup_time - readies_time);
    if (failed) begin
      error($sformatf("no poll of WINDOW_LIMIT completed in %0d tries", limit));
    end
  endtask

  // Pulse rst_n low for 1 ns, offset ns after PENABLE rises on an APB access (before it, in
  // the SETUP phase, when negative), which follows a read of ID at once when follow is set.
  // Then start a CONTROL write inside the core's reset and a probe at pclk edge probe_edge
  // after the readies rise, and expect reset values and no lasting effect of any write made
  // before the core was back.
  task automatic pulse_reset_in_access(bit write, real offset, bit follow, int probe_edge,
                                       int number);
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] batches_low;
    logic [31:0] batches_high;
    bit          failed;
    bit          aborted;
    realtime     fall_time;
    int          in_flight;
    string       access;
    string       kind;

    access = "read";
    if (write) begin
      access = "write";
    end
    kind = "";
    if (follow) begin
      kind = " on a following access";
    end
    address = write ? ADDR_WINDOW_LIMIT : ADDR_BATCHES;
    if (follow) begin
      expect_register(ADDR_ID, ID_VALUE, "ID before the pulse");
    end
    batches_low = model.batches;
    apb_post(write, address, 32'(3 + number));
    wait (apb_phase == 1);
    #(PCLK_NS + offset);
    if (!apb_psel || apb_penable != (offset > 0.0) || apb_pready) begin
      error($sformatf("pulse %0d: the access to 0x%02h is not waiting (PSEL %0b PENABLE %0b PREADY %0b)",
                      number, address, apb_psel, apb_penable, apb_pready));
    end
    fall_time = $realtime;
    in_flight = batches_taken - batches_ended;
    batches_high = model.batches + 32'(in_flight);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    abandon_stream();
    #1.0;
    rst_n = 1'b1;
    apb_finish(data, failed, aborted);
    $display("bench: pulse %0d at %0.1f ns, %0.1f ns from the PENABLE edge%s, %0d batches in flight: %s of 0x%02h ended %0.1f ns later, PSLVERR %0b",
             number, fall_time, offset, kind, in_flight, access,
             address, apb_done_time - fall_time, failed);
    $display("bench: pulse %0d: PREADY rose %0.1f ns after the fall, and about %0.1f ns after it without a reset",
             number, apb_pready_time - fall_time,
             apb_enable_time + (follow ? follow_delay : idle_delay) - fall_time);

    // a write taken before the fall is cleared by the reset, a read returns the old count
    if (aborted) begin
      error($sformatf("pulse %0d: %s of 0x%02h cut off", number, access, address));
    end else if (judge_reset_access($sformatf("pulse %0d: %s of 0x%02h", number, access, address),
                                    failed)) begin
      waiting_taken++;
      if (write) begin
        model.write_register(address, 32'(3 + number));
      end else begin
        $display("bench: pulse %0d: BATCHES read before the reset returned %0d, %0d to %0d expected",
                 number, data, batches_low, batches_high);
        if (data < batches_low || data > batches_high) begin
          error($sformatf("pulse %0d: BATCHES read before the reset returned %0d, expected %0d to %0d",
                          number, data, batches_low, batches_high));
        end
      end
    end else begin
      waiting_refused++;
    end

    // start an access well inside the 32 cycles that the core stays in reset
    apb_post(1'b1, ADDR_CONTROL, 32'h0);
    apb_finish(data, failed, aborted);
    $display("bench: CONTROL write started %0.1f ns after rst_n rose: PSLVERR %0b, ended %0.1f ns after it started",
             apb_setup_time - reset_rise_time, failed, apb_done_time - apb_setup_time);
    if (apb_setup_time > reset_rise_time + 30.0 * period_ns) begin
      error($sformatf("pulse %0d: CONTROL write started %0.1f ns after rst_n rose, too late to fall inside the reset",
                      number, apb_setup_time - reset_rise_time));
    end
    if (judge_reset_access($sformatf("pulse %0d: CONTROL write", number), failed)) begin
      model.write_register(ADDR_CONTROL, 32'h0);
    end

    // probe as the core comes back, then expect reset values and no effect of the writes
    if (write) begin
      probe_after_reset(1'b0, '0, probe_edge);
    end else begin
      probe_after_reset(1'b1, 32'(20 + number), probe_edge);
    end
    expect_register(ADDR_WINDOW_LIMIT, model.register_value(ADDR_WINDOW_LIMIT),
                    "WINDOW_LIMIT after the pulse");
    expect_register(ADDR_CONTROL, model.register_value(ADDR_CONTROL), "CONTROL after the pulse");
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after the pulse");
    expect_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0]     data;
    bit              failed;
    bit              aborted;
    pa_tb_return_job stale[$];
    int              stale_links[$];
    real             idle_offsets[7];
    real             follow_offsets[4];

    apb_timeout = 64;
    apb_write(ADDR_WINDOW_LIMIT, 32'd40);
    test_random_traffic(200);
    while (!(batches_ended >= 30)) begin
      @(posedge clk);
    end

    // reset the core while a CONTROL write waits for it
    $display("bench: core reset at cycle %0d with %0d batches ended", cycle, batches_ended);
    apb_post(1'b1, ADDR_CONTROL, 32'h0);
    @(posedge pclk);
    @(posedge clk);
    #(period_ns * 0.3);
    keep_stale_returns(stale, stale_links);
    rst_n = 1'b0;
    traffic_on = 1'b0;
    abandon_stream();
    $display("bench: rst_n low at %0.1f ns, front end tag count back at %0d", $realtime,
             model.taken);
    apb_finish(data, failed, aborted);
    $display("bench: CONTROL write waiting when rst_n fell ended %0.1f ns after the fall: PSLVERR %0b",
             apb_done_time - reset_fall_time, failed);
    if (aborted) begin
      error("CONTROL write waiting when the core entered reset cut off");
    end else if (judge_reset_access("CONTROL write", failed)) begin
      model.write_register(ADDR_CONTROL, 32'h0);
    end

    // access the registers while the core is in reset
    apb_access(1'b1, ADDR_WINDOW_LIMIT, 32'd5, data, failed);
    void'(judge_reset_access("WINDOW_LIMIT write during core reset", failed));
    apb_access(1'b0, ADDR_ID, '0, data, failed);
    void'(judge_reset_access("ID read during core reset", failed));
    wait_cycles(8);

    // start an access in the first pclk cycle after rst_n rises, still inside the core's reset
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    $display("bench: core reset released at cycle %0d", cycle);
    apb_post(1'b1, ADDR_WINDOW_LIMIT, 32'd9);
    apb_finish(data, failed, aborted);
    $display("bench: WINDOW_LIMIT write started %0.1f ns after rst_n rose: PSLVERR %0b",
             apb_setup_time - reset_rise_time, failed);
    void'(judge_reset_access("WINDOW_LIMIT write right after rst_n rose", failed));

    // poll across the core's return to the ports
    poll_until_back(40);
    wait_cycles(40);

    // expect reset values and no effect of the writes during the reset
    expect_register(ADDR_CONTROL, model.register_value(ADDR_CONTROL), "CONTROL");
    expect_register(ADDR_WINDOW_LIMIT, model.register_value(ADDR_WINDOW_LIMIT), "WINDOW_LIMIT");
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS");
    expect_counters();

    // offer returns cut off by the reset, then every tag, before the first new descriptor
    traffic_on = 1'b1;
    send_stale_returns(stale, stale_links);
    expect_tags_closed("tags after core reset");

    // send a fresh stream from tag 0 and assembler 0
    $display("bench: fresh stream after core reset");
    test_random_traffic(40);
    wait_drained("stream after core reset");
    expect_counters();

    // time PREADY from PENABLE on an access from idle and on one that follows another
    wait_cycles(50);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    idle_delay = apb_pready_time - apb_enable_time;
    expect_register(ADDR_ID, ID_VALUE, "ID right after another access");
    follow_delay = apb_pready_time - apb_enable_time;
    $display("bench: PREADY rises %0.1f ns after PENABLE from idle and %0.1f ns on a following access",
             idle_delay, follow_delay);

    // Pulse rst_n during APB accesses, most of them with traffic in flight. Late pulses find
    // accesses that the core has already taken. A following access waits longer for the
    // handshake, so pulsed in its SETUP phase its PREADY would rise after the window in which
    // the core may already have taken it.
    idle_offsets = '{0.3, 1.3, 2.3, 3.3, 4.3, 7.3, 9.3};
    follow_offsets = '{2.3, 0.3, -4.7, -2.7};
    for (int number = 0; number < 22; number++) begin
      if (number % 3 != 0) begin
        traffic_on = 1'b1;
        test_random_traffic(16);
        while (!(batches_ended >= 3)) begin
          @(posedge clk);
        end
      end
      if (number < 14) begin
        pulse_reset_in_access(number % 2 == 0, idle_offsets[number / 2], 1'b0, 1 + number % 3,
                              number);
      end else begin
        pulse_reset_in_access(number % 2 == 0, follow_offsets[(number - 14) / 2], 1'b1,
                              1 + number % 3, number);
      end
    end
    $display("bench: %0d core resets, the readies seen high at edge %0d to %0d after rst_n rose",
             core_resets, reset_exit_min, reset_exit_max);
    $display("bench: %0d accesses waiting as rst_n fell completed and %0d were refused",
             waiting_taken, waiting_refused);
    for (int edge_number = 1; edge_number <= LEARN_CYCLES + 1; edge_number++) begin
      $display("bench: %0d of %0d probes at pclk edge %0d after the readies rose were refused",
               probes_refused[edge_number], probes[edge_number], edge_number);
    end

    // send a fresh stream after the last pulse
    $display("bench: fresh stream after the pulses");
    traffic_on = 1'b1;
    test_random_traffic(120);
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] batches_before;
    bit          failed;
    bit          aborted;

    apb_write(ADDR_WINDOW_LIMIT, 32'd24);
    test_random_traffic(220);
    while (!(batches_ended >= 40)) begin
      @(posedge clk);
    end
    apb_read(ADDR_BATCHES, batches_before);

    // reset the APB side in the middle of an access
    $display("bench: APB reset at cycle %0d", cycle);
    apb_post(1'b0, ADDR_STATUS, '0);
    @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    apb_finish(data, failed, aborted);
    repeat (6) @(posedge pclk);
    #1.1;
    presetn = 1'b1;

    // read right after presetn rises
    apb_access(1'b0, ADDR_WINDOW_LIMIT, '0, data, failed);
    if (failed || data != 32'd24) begin
      error($sformatf("first access after APB reset: WINDOW_LIMIT 0x%08h%s, expected 24", data,
                      failed ? " with PSLVERR" : ""));
    end
    expect_register(ADDR_CONTROL, 32'h3, "CONTROL");
    apb_read(ADDR_BATCHES, data);
    if (data < batches_before) begin
      error($sformatf("BATCHES went from %0d to %0d across the APB reset", batches_before, data));
    end
    wait_drained("APB reset traffic");

    // hold both resets off with scan_mode, then access the registers under them
    $display("bench: presetn and rst_n low with scan_mode high");
    scan_mode = 1'b1;
    repeat (3) @(posedge pclk);
    #1.1;
    presetn = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    expect_register(ADDR_ID, ID_VALUE, "ID with both resets held off");
    expect_register(ADDR_WINDOW_LIMIT, 32'd24, "WINDOW_LIMIT with both resets held off");
    expect_register(ADDR_CONTROL, 32'h3, "CONTROL with both resets held off");
    expect_counters();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    #1.1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    scan_mode = 1'b0;
    expect_register(ADDR_WINDOW_LIMIT, 32'd24, "WINDOW_LIMIT after scan_mode falls");

    // keep the stream going across the held resets
    test_random_traffic(20);
  endtask

  // Stall one setup link under a list whose words all fit the assembler, then expect STATUS
  // to show an empty window and no idle until the link runs again.
  task automatic expect_held_not_idle(int link);
    pa_batch     batch;
    logic [31:0] status;
    int          polls;
    while ((model.taken + desc_queue.size()) % LINKS != link) begin
      push(gen.empty_batch(0));
    end
    batch = gen.start(rng.below(LINKS), 16, TYPE_LIST, 1'b0);
    for (int position = 0; position < 28; position++) begin
      batch.entries.push_back(16'(rng.below(16)));
    end
    gen.finish(batch);
    setup_force_low[link] = 1'b1;
    push(batch);

    // wait for the release, then let the dispatch words settle
    while (batch.index < 0) begin
      @(posedge clk);
    end
    polls = 0;
    apb_read(ADDR_STATUS, status);
    while (status[6:0] != 7'd0 && polls < 40) begin
      wait_cycles(20);
      apb_read(ADDR_STATUS, status);
      polls++;
    end
    wait_cycles(100);
    for (int poll = 0; poll < 3; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status != 32'h0) begin
        error($sformatf("STATUS reads 0x%08h with a batch held behind setup%0d, expected 0x00000000",
                        status, link));
      end
      wait_cycles(30);
    end
    setup_force_low[link] = 1'b0;
    wait_drained("held batch");
    expect_idle();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit          failed;
    int          start_count;
    longint      upper_triangles;
    longint      lower_triangles;
    int          upper_batches;
    int          lower_batches;
    pa_tb_return_job job;

    // check reset values and address decode
    $display("bench: reset values");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(8'h03, ID_VALUE, "ID at offset 0x03");
    expect_register(ADDR_CONTROL, 32'h3, "CONTROL");
    expect_register(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH), "WINDOW_LIMIT");
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS");
    expect_counters();

    // write the read-only registers
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS after a write");

    // stop and restart the intake
    $display("bench: CONTROL");
    write_control(32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'h3, "CONTROL after writing all ones");
    write_control(32'h2);
    expect_register(ADDR_CONTROL, 32'h2, "CONTROL");
    wait_cycles(10);
    ret_latency_min = 5;
    ret_latency_max = 30;
    ret_mix = 1'b1;
    start_count = descriptors_taken;
    for (int number = 0; number < 4; number++) begin
      push(gen.random_batch());
    end
    wait_cycles(200);
    if (descriptors_taken != start_count || !desc_valid) begin
      error($sformatf("%0d descriptors taken with intake_enable clear", descriptors_taken - start_count));
    end
    expect_register(ADDR_STATUS, STATUS_IDLE, "STATUS with intake stopped");
    write_control(32'h3);
    wait_drained("intake resumed");

    // limit the window
    $display("bench: WINDOW_LIMIT");
    apb_write(ADDR_WINDOW_LIMIT, 32'd4);
    expect_register(ADDR_WINDOW_LIMIT, 32'd4, "WINDOW_LIMIT");
    gen.max_entries = 12;
    expect_capacity(9, 4, "window limited to 4");
    apb_write(ADDR_WINDOW_LIMIT, 32'd0);
    expect_register(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH), "WINDOW_LIMIT written 0");
    apb_write(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH + 1));
    expect_register(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH), "WINDOW_LIMIT written depth + 1");
    apb_write(ADDR_WINDOW_LIMIT, 32'h7F);
    expect_register(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH), "WINDOW_LIMIT written 0x7F");
    apb_write(ADDR_WINDOW_LIMIT, 32'hFFFF_FF81);
    expect_register(ADDR_WINDOW_LIMIT, 32'd1, "WINDOW_LIMIT written 0xFFFFFF81");
    expect_capacity(3, 1, "window limited to 1");
    apb_write(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH - 1));
    expect_register(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH - 1), "WINDOW_LIMIT");
    apb_write(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH));
    expect_register(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH), "WINDOW_LIMIT");

    // make every counter non-zero, then clear them one at a time
    $display("bench: counters");
    gen.next_seq += 16'd5;
    push(gen.random_batch());
    wait_drained("sequence break");
    job = make_job(5, 4'd0, '0, cycle, 32'hFFFF_FFFF);
    job.errors = 1;
    return_pool[2].push_back(job);
    ret_beats_scheduled[2] += job.beats;
    wait_drained("stray vertex");
    wait_cycles(20);
    expect_counters();
    if (model.batches == 0 || model.triangles == 0 || model.return_errors == 0
        || model.seq_errors == 0) begin
      error("a counter is still zero before the clear test");
    end
    apb_write(ADDR_BATCHES, 32'hDEAD_BEEF);
    model.batches = 0;
    expect_counters();
    apb_write(ADDR_TRIANGLES, 32'h0);
    model.triangles = 0;
    expect_counters();
    apb_write(ADDR_RETURN_ERRORS, 32'h1);
    model.return_errors = 0;
    expect_counters();
    apb_write(ADDR_SEQ_ERRORS, 32'hFFFF_FFFF);
    model.seq_errors = 0;
    expect_counters();

    // Clear while triangles flow. The count afterwards must lie between the triangles taken
    // after the write completed and those taken shortly before it started.
    $display("bench: counter clear with traffic");
    gen.max_entries = 60;
    gen.min_entries = 20;
    ret_latency_min = 5;
    ret_latency_max = 20;
    for (int number = 0; number < 60; number++) begin
      push(gen.random_batch());
    end
    while (!(batches_ended >= 10)) begin
      @(posedge clk);
    end
    upper_triangles = triangles_total;
    upper_batches = batches_ended;
    wait_cycles(16);
    apb_write(ADDR_TRIANGLES, 32'h0);
    lower_triangles = triangles_total;
    apb_write(ADDR_BATCHES, 32'h0);
    lower_batches = batches_taken;
    if (!work_left()) begin
      error("stream ended before the counters were cleared");
    end
    wait_drained("clear with traffic");
    wait_cycles(20);
    apb_read(ADDR_TRIANGLES, data);
    if (longint'(data) < triangles_total - lower_triangles
        || longint'(data) > triangles_total - upper_triangles) begin
      error($sformatf("TRIANGLES reads %0d after a clear in traffic, expected %0d to %0d", data,
                      triangles_total - lower_triangles, triangles_total - upper_triangles));
    end
    model.triangles = data;
    apb_read(ADDR_BATCHES, data);
    if (int'(data) < batches_taken - lower_batches || int'(data) > batches_ended - upper_batches)
    begin
      error($sformatf("BATCHES reads %0d after a clear in traffic, expected %0d to %0d", data,
                      batches_taken - lower_batches, batches_ended - upper_batches));
    end
    model.batches = data;

    // A batch whose fetches wait behind a stalled setup link is dispatched and not yet done.
    $display("bench: STATUS with a batch held behind setup1");
    expect_held_not_idle(1);

    // access unmapped offsets
    $display("bench: unmapped offsets");
    for (int offset = 32; offset < 256; offset += 4) begin
      apb_access(1'b0, 8'(offset), '0, data, failed);
      if (!failed || data != 0) begin
        error($sformatf("read of unmapped offset 0x%02h: data 0x%08h, PSLVERR %0b", offset, data,
                        failed));
      end
    end
    for (int offset = 32; offset < 256; offset += 36) begin
      apb_access(1'b1, 8'(offset), 32'h0, data, failed);
      if (!failed) begin
        error($sformatf("write to unmapped offset 0x%02h ended without PSLVERR", offset));
      end
    end
    expect_register(ADDR_CONTROL, 32'h3, "CONTROL after unmapped writes");
    expect_register(ADDR_WINDOW_LIMIT, 32'(WINDOW_DEPTH), "WINDOW_LIMIT after unmapped writes");
  endtask

  // Watch the descriptor hold. The allocation goes out to the slice and its acknowledge comes
  // back across the spine and four partition boundaries, a register at each, so the last beat
  // of a batch can never be taken within ACK_EDGES edges of the first offer of its descriptor.
  localparam int ACK_EDGES = 8;

  longint watch_edge = 0;
  longint hold_offered_edge = -1;
  int     hold_beats_left = 0;
  int     hold_shortest = -1;

  always @(posedge clk) begin
    watch_edge++;
    if (!rst_n || !traffic_on || scan_mode) begin
      hold_offered_edge = -1;
      hold_beats_left = 0;
    end else begin
      if (desc_valid && hold_beats_left == 0 && hold_offered_edge < 0) begin
        hold_offered_edge = watch_edge;
      end
      if (desc_valid && desc_ready) begin
        if (hold_beats_left == 0) begin
          hold_beats_left = 1 + (int'(desc_data[32:24]) + 3) / 4;
        end
        hold_beats_left--;
        if (hold_beats_left == 0) begin
          if (hold_shortest < 0 || watch_edge - hold_offered_edge < longint'(hold_shortest)) begin
            hold_shortest = int'(watch_edge - hold_offered_edge);
          end
          if (watch_edge - hold_offered_edge < longint'(ACK_EDGES)) begin
            error($sformatf("last beat of a batch taken %0d edges after its descriptor was offered, before the slice can have acknowledged the allocation",
                            watch_edge - hold_offered_edge));
          end
          hold_offered_edge = -1;
        end
      end
    end
  end

  // Watch each return link's ready while it takes good vertices back to back. A staged vertex
  // waits for its bank write, which needs the write request to reach the top's arbiter and the
  // grant to come back, so ready must fall well within RETURN_RUN_LIMIT beats. A dropped vertex
  // leaves its staging register at once, so its beats end the run. The beats are judged at the
  // falling edge, where the job on each link is the one whose beat the next rising edge takes.
  localparam int RETURN_RUN_LIMIT = 16;

  int return_run [LINKS] = '{default: 0};
  int return_run_longest [LINKS] = '{default: 0};

  always @(negedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      bit good;
      good = 1'b0;
      if (ret_valid[link] && ret_ready[link]) begin
        if (return_job[link] != null) begin
          good = return_job[link].errors == 0;
        end
      end
      if (good) begin
        return_run[link]++;
        if (return_run[link] > return_run_longest[link]) begin
          return_run_longest[link] = return_run[link];
        end
        if (return_run[link] == RETURN_RUN_LIMIT + 1) begin
          error($sformatf("ret%0d took %0d beats of good vertices back to back without lowering ready",
                          link, return_run[link]));
        end
      end else begin
        return_run[link] = 0;
      end
    end
  end

  // Time the gaps inside each batch on the setup links. Only the phases below watch them,
  // because they keep every setup ready high.
  int turn_gap_limit = 40;
  bit turn_watch = 1'b0;
  bit turn_inside [LINKS] = '{default: 1'b0};
  int turn_gap [LINKS] = '{default: 0};
  int turn_gap_longest [LINKS] = '{default: 0};
  int turn_transfers [LINKS] = '{default: 0};
  int turn_cycles = 0;

  always @(posedge clk) begin
    if (turn_watch) begin
      turn_cycles++;
    end
    for (int link = 0; link < LINKS; link++) begin
      if (!turn_watch) begin
        turn_inside[link] = 1'b0;
        turn_gap[link] = 0;
      end else if (setup_valid[link] && setup_ready[link]) begin
        turn_inside[link] = !setup_end[link];
        turn_gap[link] = 0;
        turn_transfers[link]++;
      end else if (turn_inside[link]) begin
        turn_gap[link]++;
        if (turn_gap[link] > turn_gap_longest[link]) begin
          turn_gap_longest[link] = turn_gap[link];
        end
        if (turn_gap[link] == turn_gap_limit + 1) begin
          error($sformatf("setup%0d idle for %0d cycles inside a batch", link, turn_gap[link]));
        end
      end
    end
  end

  task automatic report_turns(string phase);
    $display("bench: %s: setup0 to setup3 took %0d %0d %0d %0d transfers in %0d cycles, longest gaps inside a batch %0d %0d %0d %0d",
             phase, turn_transfers[0], turn_transfers[1], turn_transfers[2], turn_transfers[3],
             turn_cycles, turn_gap_longest[0], turn_gap_longest[1], turn_gap_longest[2],
             turn_gap_longest[3]);
    turn_cycles = 0;
    for (int link = 0; link < LINKS; link++) begin
      turn_gap_longest[link] = 0;
      turn_transfers[link] = 0;
    end
  endtask

  // build a list on its own vertices, with restarts after each triangle
  function automatic pa_batch long_list(int cluster, int count, int restarts);
    pa_batch batch;
    batch = gen.start(cluster, 16, TYPE_LIST, 1'b0);
    while (batch.entries.size() < count) begin
      for (int corner = 0; corner < 3; corner++) begin
        batch.entries.push_back(16'(rng.below(16)));
      end
      for (int position = 0; position < restarts; position++) begin
        batch.entries.push_back(RESTART);
      end
    end
    gen.finish(batch);
    return batch;
  endfunction

  task automatic wait_vertices(pa_batch batches[$]);
    foreach (batches[position]) begin
      while (!vertices_in.exists(int'(batches[position].serial))
             || vertices_in[int'(batches[position].serial)] != batches[position].vertices) begin
        @(posedge clk);
      end
    end
  endtask

  function automatic void align_assembler(int assembler);
    while ((model.taken + desc_queue.size()) % LINKS != assembler) begin
      push(gen.empty_batch(0));
    end
  endfunction

  function automatic void set_fast_returns();
    ret_mix = 1'b0;
    ret_shuffle = 1'b1;
    ret_latency_min = 1;
    ret_latency_max = 4;
    ret_gap_percent = 0;
    desc_gap_percent = 0;
    inflight_limit = 0;
    set_ready_all(100, 0, 1);
  endfunction

  // Three assemblers read one slice, more than its read port serves. Their setup links are held
  // until the vertex buffers are full and then opened in the same cycle. With reads taking turns
  // each gets about a third of the port, and no link stops inside its batch.
  task automatic expect_read_turns(int slice);
    pa_batch batches[$];
    int      first;
    first = (slice + 1) % LINKS;
    $display("bench: assemblers %0d to %0d read slice %0d together", first, (first + 2) % LINKS,
             slice);
    wait_drained("before read turns");
    gen.cluster = (slice + 2) % LINKS;
    align_assembler(first);
    for (int number = 0; number < 3; number++) begin
      setup_force_low[(first + number) % LINKS] = 1'b1;
      batches.push_back(long_list(slice, 240, 0));
      push(batches[number]);
    end
    wait_vertices(batches);
    wait_cycles(150);
    turn_watch = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      setup_force_low[link] = 1'b0;
    end
    wait_drained($sformatf("read turns on slice %0d", slice));
    turn_watch = 1'b0;
    gen.cluster = -1;
    report_turns($sformatf("slice %0d read by three assemblers", slice));
  endtask

  // Allow for the fetch round trip, which is far longer than the wait for a turn.
  task automatic test_read_turns();
    set_fast_returns();
    turn_gap_limit = 40;
    for (int slice = 0; slice < LINKS; slice++) begin
      expect_read_turns(slice);
    end
  endtask

  // Every assembler streams a list that is mostly restarts, so that each would take about a
  // word every four cycles, while the descriptor link writes the connectivity store in every
  // other cycle. The reads left between the writes must take turns among the four dispatch
  // queues, which gives each a word every eight cycles and a triangle every 32.
  task automatic test_conn_turns();
    pa_batch batches[$];
    $display("bench: dispatch reads between connectivity writes in every other cycle");
    wait_drained("before dispatch turns");
    set_fast_returns();
    turn_gap_limit = 64;

    // fill every assembler's buffers behind held setup links
    for (int link = 0; link < LINKS; link++) begin
      setup_force_low[link] = 1'b1;
    end
    for (int number = 0; number < LINKS; number++) begin
      batches.push_back(long_list((model.taken + desc_queue.size()) % LINKS, 240, 13));
      push(batches[number]);
    end
    wait_vertices(batches);
    wait_cycles(200);

    // write more such lists at half rate while the held batches stream
    desc_stride = 2;
    for (int number = 0; number < 2 * LINKS; number++) begin
      push(long_list((model.taken + desc_queue.size()) % LINKS, 240, 13));
    end
    while (!desc_valid) begin
      @(posedge clk);
    end
    wait_cycles(40);
    turn_watch = 1'b1;
    for (int link = 0; link < LINKS; link++) begin
      setup_force_low[link] = 1'b0;
    end
    wait_drained("dispatch turns");
    turn_watch = 1'b0;
    desc_stride = 0;
    report_turns("dispatch reads between writes");
  endtask

  // Give each assembler several lists in a row, each on the vertices of a slice that no other
  // assembler reads, and hold setup until every vertex is in. Once setup is ready, the later
  // lists must go out at one vertex a cycle like the first, so the done of each list must not
  // wait for the fetches of the lists behind it.
  task automatic expect_peak_run(int rounds, int entries);
    pa_batch batch;
    pa_batch batches[$];
    int      serial;
    int      sent;
    longint  span;
    longint  longest;
    int      slow;

    $display("bench: %0d lists in a row on each assembler at the peak rate", rounds);
    wait_drained("before list runs");
    set_fast_returns();
    align_assembler(0);

    // queue the lists behind held setup links
    for (int link = 0; link < LINKS; link++) begin
      setup_force_low[link] = 1'b1;
    end
    for (int round = 0; round < rounds; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        batch = gen.start((link + 1) % LINKS, 16, TYPE_LIST, 1'b0);
        for (int position = 0; position < entries; position++) begin
          batch.entries.push_back(16'(rng.below(16)));
        end
        gen.finish(batch);
        run_watch[int'(batch.serial)] = 1'b1;
        run_transfers[int'(batch.serial)] = 0;
        batches.push_back(batch);
        push(batch);
      end
    end
    wait_vertices(batches);
    wait_cycles(150);

    // open every link in one cycle
    for (int link = 0; link < LINKS; link++) begin
      setup_force_low[link] = 1'b0;
    end
    wait_drained("list runs");

    // expect no idle cycle inside any list
    sent = entries - entries % 3;
    longest = 0;
    slow = 0;
    foreach (batches[position]) begin
      serial = int'(batches[position].serial);
      span = run_last_cycle[serial] - run_first_cycle[serial] + 1;
      if (span > longest) begin
        longest = span;
      end
      if (run_transfers[serial] != sent || span != longint'(sent)) begin
        slow++;
        error($sformatf("list %0d of setup%0d (seq 0x%04h) sent %0d transfers of %0d in %0d cycles with setup ready, expected one a cycle",
                        position / LINKS, position % LINKS, batches[position].seq,
                        run_transfers[serial], sent, span));
      end
      run_watch.delete(serial);
    end
    $display("bench: %0d lists of %0d entries, %0d slower than one vertex a cycle, longest took %0d cycles",
             batches.size(), entries, slow, longest);
  endtask

  task automatic report_watches();
    $display("bench: shortest hold of a last descriptor beat %0d edges, longest good return runs %0d %0d %0d %0d beats",
             hold_shortest, return_run_longest[0], return_run_longest[1], return_run_longest[2],
             return_run_longest[3]);
  endtask

  // add phases to existing runs
  task automatic run_added_phases();
    case (test_name)
      "bank_stress": begin
        test_read_turns();
        report_watches();
      end
      "slow_conn": begin
        test_conn_turns();
        report_watches();
      end
      "list_mesh": begin
        expect_peak_run(6, 36);
      end
      default: begin
      end
    endcase
  endtask

  // run the selected test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(longint'(seed));
    gen = new(rng);
    model = new();
    $display("bench: test %s, seed %0d", test_name, seed);

    power_on();

    case (test_name)
      "workload": begin
        cycle_limit = 30000;
        run_tube(128, 1'b0, "triangles_per_kcycle");
      end
      "list_mesh": begin
        cycle_limit = 30000;
        run_tube(128, 1'b1, "list_triangles_per_kcycle");
        expect_peak_rate(240);
      end
      "random": begin
        cycle_limit = 60000;
        if (seed == 2) begin
          test_random_seed2();
        end else begin
          test_random_traffic(300);
        end
      end
      "empty": begin
        test_empty();
      end
      "bank_stress": begin
        test_bank_stress();
      end
      "seq_wrap": begin
        test_seq_wrap();
      end
      "slow_conn": begin
        test_slow_conn();
      end
      "errors": begin
        test_errors();
      end
      "core_reset": begin
        test_core_reset();
      end
      "apb_reset": begin
        test_apb_reset();
      end
      "registers": begin
        test_registers();
      end
      default: begin
        fail_now($sformatf("unknown test %s", test_name));
      end
    endcase
    run_added_phases();

    finish_run();
  end

endmodule

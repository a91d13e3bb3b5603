// Germander-PA top level
module germander_pa (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [9:0]                scan_in,
  output logic [9:0]                scan_out,
  input  logic                      desc_valid,
  output logic                      desc_ready,
  input  logic [63:0]               desc_data,
  input  logic                      ret0_valid,
  output logic                      ret0_ready,
  input  logic [127:0]              ret0_data,
  input  logic [pa_pkg::TAG_W-1:0]  ret0_tag,
  input  logic [3:0]                ret0_vertex,
  input  logic                      ret0_last,
  input  logic                      ret1_valid,
  output logic                      ret1_ready,
  input  logic [127:0]              ret1_data,
  input  logic [pa_pkg::TAG_W-1:0]  ret1_tag,
  input  logic [3:0]                ret1_vertex,
  input  logic                      ret1_last,
  input  logic                      ret2_valid,
  output logic                      ret2_ready,
  input  logic [127:0]              ret2_data,
  input  logic [pa_pkg::TAG_W-1:0]  ret2_tag,
  input  logic [3:0]                ret2_vertex,
  input  logic                      ret2_last,
  input  logic                      ret3_valid,
  output logic                      ret3_ready,
  input  logic [127:0]              ret3_data,
  input  logic [pa_pkg::TAG_W-1:0]  ret3_tag,
  input  logic [3:0]                ret3_vertex,
  input  logic                      ret3_last,
  output logic                      setup0_valid,
  input  logic                      setup0_ready,
  output logic [511:0]              setup0_data,
  output logic [15:0]               setup0_seq,
  output logic                      setup0_tri,
  output logic                      setup0_end,
  output logic                      setup1_valid,
  input  logic                      setup1_ready,
  output logic [511:0]              setup1_data,
  output logic [15:0]               setup1_seq,
  output logic                      setup1_tri,
  output logic                      setup1_end,
  output logic                      setup2_valid,
  input  logic                      setup2_ready,
  output logic [511:0]              setup2_data,
  output logic [15:0]               setup2_seq,
  output logic                      setup2_tri,
  output logic                      setup2_end,
  output logic                      setup3_valid,
  input  logic                      setup3_ready,
  output logic [511:0]              setup3_data,
  output logic [15:0]               setup3_seq,
  output logic                      setup3_tri,
  output logic                      setup3_end,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [7:0]                apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr
);

  localparam int TAG_W = pa_pkg::TAG_W;
  localparam int ALLOC_W = TAG_W + 18;
  localparam int UP_W = TAG_W + 4;

  logic                  core_rst_n;
  logic [4:0]            partition_rst_n;

  logic                  alloc_valid;
  logic [1:0]            alloc_slice;
  logic [TAG_W-1:0]      alloc_tag;
  logic [4:0]            alloc_region0;
  logic [4:0]            alloc_region1;
  logic [3:0]            alloc_vertices;
  logic [3:0]            alloc_ack;
  logic [3:0]            complete_valid;
  logic [4*TAG_W-1:0]    complete_tag;
  logic [3:0]            dispatch_valid;
  logic [3:0]            dispatch_header;
  logic [255:0]          dispatch_data;
  logic [3:0]            dispatch_credit;
  logic [3:0]            done;
  logic                  intake_enable;
  logic                  seq_check_enable;
  logic [6:0]            window_limit;
  logic [6:0]            window_count;
  logic                  idle;
  logic                  batch_released;
  logic                  seq_error;

  logic [3:0]            slice_alloc_valid;
  logic [TAG_W-1:0]      slice_alloc_tag;
  logic [4:0]            slice_alloc_region0;
  logic [4:0]            slice_alloc_region1;
  logic [3:0]            slice_alloc_vertices;
  logic [3:0]            slice_alloc_ack;
  logic [3:0]            slice_complete_valid;
  logic [3:0][TAG_W-1:0] slice_complete_tag;
  logic [3:0]            slice_dispatch_valid;
  logic [3:0]            slice_dispatch_header;
  logic [3:0][63:0]      slice_dispatch_data;
  logic [3:0]            slice_dispatch_credit;
  logic [3:0]            slice_done;
  logic [3:0]            slice_write_request;
  logic [3:0]            slice_fetch_valid;
  logic [3:0][1:0]       slice_fetch_slice;
  logic [3:0][7:0]       slice_fetch_slot;
  logic [3:0][3:0]       slice_fetch_buffer;
  logic [3:0]            slice_fetch_credit;
  logic [3:0]            fetch_pop;
  logic [3:0]            bank_valid;
  logic [3:0]            bank_write;
  logic [3:0][7:0]       bank_slot;
  logic [3:0][1:0]       bank_requester;
  logic [3:0][3:0]       bank_buffer;
  logic [3:0]            slice_read_valid;
  logic [3:0][1:0]       slice_read_requester;
  logic [3:0][3:0]       slice_read_buffer;
  logic [3:0][511:0]     slice_read_data;
  logic [3:0]            vertex_valid;
  logic [3:0][3:0]       vertex_buffer;
  logic [3:0][511:0]     vertex_data;
  logic [3:0]            slice_return_error;
  logic [3:0]            slice_triangle_sent;

  logic                  apb_request;
  logic                  apb_acknowledge;
  logic                  apb_held_write;
  logic [4:2]            apb_held_address;
  logic [6:0]            apb_held_data;
  logic                  core_active;
  logic [31:0]           core_read_data;

  // synchronize and fan out the core reset
  pa_core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .partition_rst_n(partition_rst_n)
  );

  // place the partitions
  pa_reorder u_reorder (
    .clk(clk),
    .rst_n(partition_rst_n[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .alloc_valid(alloc_valid),
    .alloc_slice(alloc_slice),
    .alloc_tag(alloc_tag),
    .alloc_region0(alloc_region0),
    .alloc_region1(alloc_region1),
    .alloc_vertices(alloc_vertices),
    .alloc_ack(alloc_ack),
    .complete_valid(complete_valid),
    .complete_tag(complete_tag),
    .dispatch_valid(dispatch_valid),
    .dispatch_header(dispatch_header),
    .dispatch_data(dispatch_data),
    .dispatch_credit(dispatch_credit),
    .done(done),
    .intake_enable(intake_enable),
    .seq_check_enable(seq_check_enable),
    .window_limit(window_limit),
    .window_count(window_count),
    .idle(idle),
    .batch_released(batch_released),
    .seq_error(seq_error)
  );

  pa_slice u_slice0 (
    .clk(clk),
    .rst_n(partition_rst_n[1]),
    .slice_id(2'd0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .ret_valid(ret0_valid),
    .ret_ready(ret0_ready),
    .ret_data(ret0_data),
    .ret_tag(ret0_tag),
    .ret_vertex(ret0_vertex),
    .ret_last(ret0_last),
    .alloc_valid(slice_alloc_valid[0]),
    .alloc_tag(slice_alloc_tag),
    .alloc_region0(slice_alloc_region0),
    .alloc_region1(slice_alloc_region1),
    .alloc_vertices(slice_alloc_vertices),
    .alloc_ack(slice_alloc_ack[0]),
    .complete_valid(slice_complete_valid[0]),
    .complete_tag(slice_complete_tag[0]),
    .write_request(slice_write_request[0]),
    .bank_valid(bank_valid[0]),
    .bank_write(bank_write[0]),
    .bank_slot(bank_slot[0]),
    .bank_requester(bank_requester[0]),
    .bank_buffer(bank_buffer[0]),
    .read_valid(slice_read_valid[0]),
    .read_requester(slice_read_requester[0]),
    .read_buffer(slice_read_buffer[0]),
    .read_data(slice_read_data[0]),
    .fetch_valid(slice_fetch_valid[0]),
    .fetch_slice(slice_fetch_slice[0]),
    .fetch_slot(slice_fetch_slot[0]),
    .fetch_buffer(slice_fetch_buffer[0]),
    .fetch_credit(slice_fetch_credit[0]),
    .vertex_valid(vertex_valid[0]),
    .vertex_buffer(vertex_buffer[0]),
    .vertex_data(vertex_data[0]),
    .dispatch_valid(slice_dispatch_valid[0]),
    .dispatch_header(slice_dispatch_header[0]),
    .dispatch_data(slice_dispatch_data[0]),
    .dispatch_credit(slice_dispatch_credit[0]),
    .done(slice_done[0]),
    .setup_valid(setup0_valid),
    .setup_ready(setup0_ready),
    .setup_data(setup0_data),
    .setup_seq(setup0_seq),
    .setup_tri(setup0_tri),
    .setup_end(setup0_end),
    .return_error(slice_return_error[0]),
    .triangle_sent(slice_triangle_sent[0])
  );

  pa_slice u_slice1 (
    .clk(clk),
    .rst_n(partition_rst_n[2]),
    .slice_id(2'd1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .ret_valid(ret1_valid),
    .ret_ready(ret1_ready),
    .ret_data(ret1_data),
    .ret_tag(ret1_tag),
    .ret_vertex(ret1_vertex),
    .ret_last(ret1_last),
    .alloc_valid(slice_alloc_valid[1]),
    .alloc_tag(slice_alloc_tag),
    .alloc_region0(slice_alloc_region0),
    .alloc_region1(slice_alloc_region1),
    .alloc_vertices(slice_alloc_vertices),
    .alloc_ack(slice_alloc_ack[1]),
    .complete_valid(slice_complete_valid[1]),
    .complete_tag(slice_complete_tag[1]),
    .write_request(slice_write_request[1]),
    .bank_valid(bank_valid[1]),
    .bank_write(bank_write[1]),
    .bank_slot(bank_slot[1]),
    .bank_requester(bank_requester[1]),
    .bank_buffer(bank_buffer[1]),
    .read_valid(slice_read_valid[1]),
    .read_requester(slice_read_requester[1]),
    .read_buffer(slice_read_buffer[1]),
    .read_data(slice_read_data[1]),
    .fetch_valid(slice_fetch_valid[1]),
    .fetch_slice(slice_fetch_slice[1]),
    .fetch_slot(slice_fetch_slot[1]),
    .fetch_buffer(slice_fetch_buffer[1]),
    .fetch_credit(slice_fetch_credit[1]),
    .vertex_valid(vertex_valid[1]),
    .vertex_buffer(vertex_buffer[1]),
    .vertex_data(vertex_data[1]),
    .dispatch_valid(slice_dispatch_valid[1]),
    .dispatch_header(slice_dispatch_header[1]),
    .dispatch_data(slice_dispatch_data[1]),
    .dispatch_credit(slice_dispatch_credit[1]),
    .done(slice_done[1]),
    .setup_valid(setup1_valid),
    .setup_ready(setup1_ready),
    .setup_data(setup1_data),
    .setup_seq(setup1_seq),
    .setup_tri(setup1_tri),
    .setup_end(setup1_end),
    .return_error(slice_return_error[1]),
    .triangle_sent(slice_triangle_sent[1])
  );

  pa_slice u_slice2 (
    .clk(clk),
    .rst_n(partition_rst_n[3]),
    .slice_id(2'd2),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .ret_valid(ret2_valid),
    .ret_ready(ret2_ready),
    .ret_data(ret2_data),
    .ret_tag(ret2_tag),
    .ret_vertex(ret2_vertex),
    .ret_last(ret2_last),
    .alloc_valid(slice_alloc_valid[2]),
    .alloc_tag(slice_alloc_tag),
    .alloc_region0(slice_alloc_region0),
    .alloc_region1(slice_alloc_region1),
    .alloc_vertices(slice_alloc_vertices),
    .alloc_ack(slice_alloc_ack[2]),
    .complete_valid(slice_complete_valid[2]),
    .complete_tag(slice_complete_tag[2]),
    .write_request(slice_write_request[2]),
    .bank_valid(bank_valid[2]),
    .bank_write(bank_write[2]),
    .bank_slot(bank_slot[2]),
    .bank_requester(bank_requester[2]),
    .bank_buffer(bank_buffer[2]),
    .read_valid(slice_read_valid[2]),
    .read_requester(slice_read_requester[2]),
    .read_buffer(slice_read_buffer[2]),
    .read_data(slice_read_data[2]),
    .fetch_valid(slice_fetch_valid[2]),
    .fetch_slice(slice_fetch_slice[2]),
    .fetch_slot(slice_fetch_slot[2]),
    .fetch_buffer(slice_fetch_buffer[2]),
    .fetch_credit(slice_fetch_credit[2]),
    .vertex_valid(vertex_valid[2]),
    .vertex_buffer(vertex_buffer[2]),
    .vertex_data(vertex_data[2]),
    .dispatch_valid(slice_dispatch_valid[2]),
    .dispatch_header(slice_dispatch_header[2]),
    .dispatch_data(slice_dispatch_data[2]),
    .dispatch_credit(slice_dispatch_credit[2]),
    .done(slice_done[2]),
    .setup_valid(setup2_valid),
    .setup_ready(setup2_ready),
    .setup_data(setup2_data),
    .setup_seq(setup2_seq),
    .setup_tri(setup2_tri),
    .setup_end(setup2_end),
    .return_error(slice_return_error[2]),
    .triangle_sent(slice_triangle_sent[2])
  );

  pa_slice u_slice3 (
    .clk(clk),
    .rst_n(partition_rst_n[4]),
    .slice_id(2'd3),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .ret_valid(ret3_valid),
    .ret_ready(ret3_ready),
    .ret_data(ret3_data),
    .ret_tag(ret3_tag),
    .ret_vertex(ret3_vertex),
    .ret_last(ret3_last),
    .alloc_valid(slice_alloc_valid[3]),
    .alloc_tag(slice_alloc_tag),
    .alloc_region0(slice_alloc_region0),
    .alloc_region1(slice_alloc_region1),
    .alloc_vertices(slice_alloc_vertices),
    .alloc_ack(slice_alloc_ack[3]),
    .complete_valid(slice_complete_valid[3]),
    .complete_tag(slice_complete_tag[3]),
    .write_request(slice_write_request[3]),
    .bank_valid(bank_valid[3]),
    .bank_write(bank_write[3]),
    .bank_slot(bank_slot[3]),
    .bank_requester(bank_requester[3]),
    .bank_buffer(bank_buffer[3]),
    .read_valid(slice_read_valid[3]),
    .read_requester(slice_read_requester[3]),
    .read_buffer(slice_read_buffer[3]),
    .read_data(slice_read_data[3]),
    .fetch_valid(slice_fetch_valid[3]),
    .fetch_slice(slice_fetch_slice[3]),
    .fetch_slot(slice_fetch_slot[3]),
    .fetch_buffer(slice_fetch_buffer[3]),
    .fetch_credit(slice_fetch_credit[3]),
    .vertex_valid(vertex_valid[3]),
    .vertex_buffer(vertex_buffer[3]),
    .vertex_data(vertex_data[3]),
    .dispatch_valid(slice_dispatch_valid[3]),
    .dispatch_header(slice_dispatch_header[3]),
    .dispatch_data(slice_dispatch_data[3]),
    .dispatch_credit(slice_dispatch_credit[3]),
    .done(slice_done[3]),
    .setup_valid(setup3_valid),
    .setup_ready(setup3_ready),
    .setup_data(setup3_data),
    .setup_seq(setup3_seq),
    .setup_tri(setup3_tri),
    .setup_end(setup3_end),
    .return_error(slice_return_error[3]),
    .triangle_sent(slice_triangle_sent[3])
  );

  // send each allocation to its own slice
  pa_spine_link #(
    .WIDTH(ALLOC_W),
    .RESET_W(4)
  ) u_alloc_link (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_data({alloc_vertices, alloc_region1, alloc_region0, alloc_tag, {4{alloc_valid}} & (4'b0001 << alloc_slice)}),
    .out_data({slice_alloc_vertices, slice_alloc_region1, slice_alloc_region0, slice_alloc_tag, slice_alloc_valid})
  );

  // link the reorder and each slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_link
    pa_spine_link #(
      .WIDTH(UP_W),
      .RESET_W(4)
    ) u_up_link (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_data({slice_complete_tag[slice], slice_done[slice], slice_dispatch_credit[slice], slice_complete_valid[slice], slice_alloc_ack[slice]}),
      .out_data({complete_tag[slice*TAG_W +: TAG_W], done[slice], dispatch_credit[slice], complete_valid[slice], alloc_ack[slice]})
    );

    pa_spine_link #(
      .WIDTH(66),
      .RESET_W(1)
    ) u_dispatch_link (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_data({dispatch_data[64*slice +: 64], dispatch_header[slice], dispatch_valid[slice]}),
      .out_data({slice_dispatch_data[slice], slice_dispatch_header[slice], slice_dispatch_valid[slice]})
    );

    pa_spine_link #(
      .WIDTH(1),
      .RESET_W(1)
    ) u_credit_link (
      .clk(clk),
      .rst_n(core_rst_n),
      .in_data(fetch_pop[slice]),
      .out_data(slice_fetch_credit[slice])
    );
  end

  // route fetches and read data
  pa_request_network u_request_network (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .fetch_valid(slice_fetch_valid),
    .fetch_slice(slice_fetch_slice),
    .fetch_slot(slice_fetch_slot),
    .fetch_buffer(slice_fetch_buffer),
    .write_request(slice_write_request),
    .fetch_pop(fetch_pop),
    .bank_valid(bank_valid),
    .bank_write(bank_write),
    .bank_slot(bank_slot),
    .bank_requester(bank_requester),
    .bank_buffer(bank_buffer)
  );

  pa_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_valid(slice_read_valid),
    .read_requester(slice_read_requester),
    .read_buffer(slice_read_buffer),
    .read_data(slice_read_data),
    .vertex_valid(vertex_valid),
    .vertex_buffer(vertex_buffer),
    .vertex_data(vertex_data)
  );

  // cross APB accesses into the core
  pa_apb_slave u_apb_slave (
    .pclk(pclk),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata[6:0]),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .request(apb_request),
    .acknowledge(apb_acknowledge),
    .core_active(core_active),
    .core_read_data(core_read_data),
    .held_write(apb_held_write),
    .held_address(apb_held_address),
    .held_data(apb_held_data)
  );

  pa_apb_core u_apb_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request(apb_request),
    .acknowledge(apb_acknowledge),
    .core_active(core_active),
    .apb_pwrite(apb_held_write),
    .apb_paddr(apb_held_address),
    .apb_pwdata(apb_held_data),
    .read_data(core_read_data),
    .intake_enable(intake_enable),
    .seq_check_enable(seq_check_enable),
    .window_limit(window_limit),
    .window_count(window_count),
    .idle(idle),
    .batch_released(batch_released),
    .seq_error(seq_error),
    .triangle_sent(slice_triangle_sent),
    .return_error(slice_return_error)
  );

endmodule

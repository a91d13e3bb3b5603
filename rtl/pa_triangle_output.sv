// Triangle output stage
module pa_triangle_output
  import pa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   batch_push,
  input  logic [25:0]            batch_info,
  output logic                   batch_full,

  input  logic                   token_push,
  input  logic [2:0]             token,
  output logic                   token_full,

  input  logic                   head_filled,
  input  logic [VERTEX_BITS-1:0] head_data,
  output logic                   release_head,

  output logic                   setup_valid,
  input  logic                   setup_ready,
  output logic [VERTEX_BITS-1:0] setup_data,
  output logic [15:0]            setup_seq,
  output logic                   setup_tri,
  output logic                   setup_end,
  output logic                   triangle_sent
);

  localparam logic [1:0] TOKEN_VERTEX = 2'd0;
  localparam logic [1:0] TOKEN_RESTART = 2'd1;

  localparam logic [1:0] FROM_BUFFER = 2'd0;
  localparam logic [1:0] FROM_HOLD0 = 2'd1;
  localparam logic [1:0] FROM_HOLD1 = 2'd2;

  // batch queue
  logic [0:0][25:0] batch_head;
  logic [2:0]       batch_count;
  logic             batch_pop;
  logic [15:0]      seq;
  logic [1:0]       kind;
  logic [7:0]       triangles;

  pa_slice_queue #(
    .WIDTH(26),
    .DEPTH(4),
    .PEEK(1)
  ) u_batches (
    .clk(clk),
    .rst_n(rst_n),
    .push(batch_push),
    .push_data(batch_info),
    .pop(batch_pop),
    .front(batch_head),
    .count(batch_count),
    .full(batch_full)
  );

  assign {seq, kind, triangles} = batch_head[0];

  // entry token queue with two tokens of lookahead
  logic [2:0][2:0] tokens;
  logic [4:0]      token_count;
  logic            token_pop;

  pa_slice_queue #(
    .WIDTH(3),
    .DEPTH(16),
    .PEEK(3)
  ) u_tokens (
    .clk(clk),
    .rst_n(rst_n),
    .push(token_push),
    .push_data(token),
    .pop(token_pop),
    .front(tokens),
    .count(token_count),
    .full(token_full)
  );

  // Keep the queue depth up to three as a thermometer in flops, so that the action below does not
  // wait for a compare of the count.
  logic [2:0] token_depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_depth <= '0;
    end else if (token_push && !token_pop) begin
      token_depth <= {token_depth[1:0], 1'b1};
    end else if (token_pop && !token_push) begin
      token_depth <= {token_count > 5'd3, token_depth[2:1]};
    end
  end

  // primitive state
  logic [1:0] phase;
  logic [1:0] step;
  logic       parity;
  logic [7:0] triangle_count;

  // decode the head token
  logic       head_valid;
  logic       head_last;
  logic [1:0] head_kind;
  logic       strip;
  logic       fan;
  logic       paired;
  logic       final_triangle;
  logic       lookahead_known;
  logic       lookahead_complete;

  assign head_valid = token_depth[0];
  assign head_kind = tokens[0][1:0];
  assign head_last = tokens[0][2];
  assign strip = kind == TYPE_STRIP;
  assign fan = kind == TYPE_FAN;
  assign paired = strip || fan;
  assign final_triangle = triangle_count + 8'd1 == triangles;

  // A primitive starts only when the next two entries are vertices of it, so that no vertex is sent for a triangle that never completes.
  always_comb begin
    lookahead_known = 1'b1;
    lookahead_complete = 1'b0;
    if (head_last) begin
      lookahead_complete = 1'b0;
    end else if (!token_depth[1]) begin
      lookahead_known = 1'b0;
    end else if (tokens[1][1:0] != TOKEN_VERTEX || tokens[1][2]) begin
      lookahead_complete = 1'b0;
    end else if (!token_depth[2]) begin
      lookahead_known = 1'b0;
    end else begin
      lookahead_complete = tokens[2][1:0] == TOKEN_VERTEX;
    end
  end

  // choose the action
  logic       act;
  logic       send;
  logic [1:0] source;
  logic       send_tri;
  logic       send_end;
  logic       send_third;
  logic       take_vertex;
  logic       load0;
  logic       load1;
  logic [1:0] phase_next;
  logic [1:0] step_next;
  logic       parity_next;
  logic       count_triangle;
  logic       replace1;

  // strip triangles alternate the vertex they replace, fans always keep the first
  assign replace1 = fan || parity;

  always_comb begin
    act = 1'b0;
    send = 1'b0;
    source = FROM_BUFFER;
    send_tri = 1'b0;
    send_end = 1'b0;
    send_third = 1'b0;
    take_vertex = 1'b0;
    load0 = 1'b0;
    load1 = 1'b0;
    phase_next = phase;
    step_next = step;
    parity_next = parity;
    count_triangle = 1'b0;

    if (head_valid) begin
      case (head_kind)
        TOKEN_VERTEX: begin
          case (phase)
            2'd0: begin
              if (lookahead_known && lookahead_complete) begin
                act = head_filled;
                send = 1'b1;
                send_tri = 1'b1;
                take_vertex = 1'b1;
                load0 = paired;
                phase_next = 2'd1;
              end else if (lookahead_known) begin
                act = head_filled;
                send = head_last && triangles == '0;
                send_end = 1'b1;
                take_vertex = 1'b1;
              end
            end
            2'd1: begin
              act = head_filled;
              send = 1'b1;
              send_tri = 1'b1;
              take_vertex = 1'b1;
              load1 = paired;
              phase_next = 2'd2;
            end
            2'd2: begin
              act = head_filled;
              send = 1'b1;
              send_tri = 1'b1;
              send_end = final_triangle;
              send_third = 1'b1;
              take_vertex = 1'b1;
              load0 = paired && !replace1;
              load1 = paired && replace1;
              phase_next = paired ? 2'd3 : 2'd0;
              parity_next = strip;
              count_triangle = 1'b1;
            end
            default: begin
              send = 1'b1;
              send_tri = 1'b1;
              if (step == 2'd0) begin
                act = 1'b1;
                source = FROM_HOLD0;
                step_next = 2'd1;
              end else if (step == 2'd1) begin
                act = 1'b1;
                source = FROM_HOLD1;
                step_next = 2'd2;
              end else begin
                act = head_filled;
                send_end = final_triangle;
                send_third = 1'b1;
                take_vertex = 1'b1;
                load0 = !replace1;
                load1 = replace1;
                step_next = 2'd0;
                parity_next = strip && !parity;
                count_triangle = 1'b1;
              end
            end
          endcase
        end
        TOKEN_RESTART: begin
          act = 1'b1;
          send = head_last && triangles == '0;
          send_end = 1'b1;
          phase_next = 2'd0;
          step_next = 2'd0;
          parity_next = 1'b0;
        end
        // batch with no entries
        default: begin
          act = 1'b1;
          send = 1'b1;
          send_end = 1'b1;
        end
      endcase
    end
  end

  // advance while the skid register is empty
  logic skid_valid;
  logic go;
  logic offer;

  assign go = act && (!skid_valid || !send);
  assign offer = go && send;
  assign token_pop = go && (take_vertex || head_kind != TOKEN_VERTEX);
  assign release_head = go && take_vertex;
  assign batch_pop = token_pop && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      step <= '0;
      parity <= 1'b0;
      triangle_count <= '0;
    end else if (batch_pop) begin
      phase <= '0;
      step <= '0;
      parity <= 1'b0;
      triangle_count <= '0;
    end else if (go) begin
      phase <= phase_next;
      step <= step_next;
      parity <= parity_next;
      triangle_count <= triangle_count + 8'(count_triangle);
    end
  end

  // held vertices
  logic [VERTEX_BITS-1:0] hold0;
  logic [VERTEX_BITS-1:0] hold1;
  logic                   hold0_clk;
  logic                   hold1_clk;

  pa_clock_gate u_hold0_gate (
    .clk(clk),
    .enable(go && load0),
    .test_enable(scan_en),
    .gated_clk(hold0_clk)
  );

  pa_clock_gate u_hold1_gate (
    .clk(clk),
    .enable(go && load1),
    .test_enable(scan_en),
    .gated_clk(hold1_clk)
  );

  always_ff @(posedge hold0_clk) begin
    hold0 <= head_data;
  end

  always_ff @(posedge hold1_clk) begin
    hold1 <= head_data;
  end

  // select the offered vertex
  logic [VERTEX_BITS-1:0] item_data;

  always_comb begin
    case (source)
      FROM_HOLD0: item_data = hold0;
      FROM_HOLD1: item_data = hold1;
      default: item_data = head_data;
    endcase
  end

  // Catch the offered transfer in the skid register while setup stalls the port register. The
  // stage above then waits on skid_valid alone, so setup_ready reaches only the registers below.
  logic                   advance;
  logic                   skid_load;
  logic                   skid_clk;
  logic [VERTEX_BITS-1:0] skid_data;
  logic [15:0]            skid_seq;
  logic                   skid_tri;
  logic                   skid_end;
  logic                   skid_third;
  logic                   setup_third;
  logic                   setup_clk;

  assign advance = !setup_valid || setup_ready;
  assign skid_load = setup_valid && !setup_ready && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
      skid_valid <= 1'b0;
      triangle_sent <= 1'b0;
    end else begin
      triangle_sent <= setup_valid && setup_ready && setup_third;
      skid_valid <= setup_valid && !setup_ready && (skid_valid || offer);
      if (advance) begin
        setup_valid <= skid_valid || offer;
      end
    end
  end

  // skid register, read only while skid_valid is set
  pa_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= item_data;
    skid_seq <= seq;
    skid_tri <= send_tri;
    skid_end <= send_end;
    skid_third <= send_third;
  end

  // Gate the port register and its flags with the advance so that setup_ready reaches one clock
  // gate instead of 515 muxes. Reset opens the gate as well, so that the flags start cleared.
  pa_clock_gate u_setup_gate (
    .clk(clk),
    .enable(advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      setup_tri <= 1'b0;
      setup_end <= 1'b0;
      setup_third <= 1'b0;
    end else if (skid_valid) begin
      setup_tri <= skid_tri;
      setup_end <= skid_end;
      setup_third <= skid_third;
    end else begin
      setup_tri <= send_tri;
      setup_end <= send_end;
      setup_third <= send_third;
    end
  end

  always_ff @(posedge setup_clk) begin
    if (skid_valid) begin
      setup_data <= skid_data;
      setup_seq <= skid_seq;
    end else begin
      setup_data <= item_data;
      setup_seq <= seq;
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // batch order
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(head_valid && batch_count == '0)) else $error("entry token with no batch");
      assert (token_depth == {token_count > 5'd2, token_count > 5'd1, token_count > 5'd0})
        else $error("token depth look-ahead differs from the count");
      assert (!(skid_valid && !setup_valid)) else $error("skid register holds a transfer behind an empty port register");
    end
  end
`endif

endmodule

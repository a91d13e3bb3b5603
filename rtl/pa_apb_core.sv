// APB registers, clk side
module pa_apb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  output logic        acknowledge,
  output logic        core_active,
  input  logic        apb_pwrite,
  input  logic [4:2]  apb_paddr,
  input  logic [6:0]  apb_pwdata,
  output logic [31:0] read_data,
  output logic        intake_enable,
  output logic        seq_check_enable,
  output logic [6:0]  window_limit,
  input  logic [6:0]  window_count,
  input  logic        idle,
  input  logic        batch_released,
  input  logic        seq_error,
  input  logic [3:0]  triangle_sent,
  input  logic [3:0]  return_error
);

  localparam int WINDOW_DEPTH = pa_pkg::WINDOW_DEPTH;

  typedef enum logic [1:0] {
    SETTLE,
    ARM,
    IDLE,
    BUSY
  } state_t;

  logic request_sync;
  state_t state;
  logic [1:0] settle_count;
  logic access;
  logic write;
  logic write_control;
  logic write_limit;
  logic [3:0] clear_counter;
  logic [1:0] control;
  logic [31:0] batches;
  logic [31:0] triangles;
  logic [31:0] return_errors;
  logic [31:0] seq_errors;
  logic [6:0] status_count;
  logic status_idle;
  logic batch_event;
  logic seq_event;
  logic [3:0] triangle_event;
  logic [3:0] return_event;
  logic [2:0] triangle_step;
  logic [2:0] return_step;
  logic [6:0] limit_value;
  logic [31:0] read_select;
  logic read_clk;

  pa_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // flag the core out of reset for the pclk side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // Take a request only once it has risen after reset. Address and data are
  // held in pclk flops from before the request rises until the next access,
  // so they cross unsynchronized.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      settle_count <= '0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd2) begin
            state <= ARM;
          end
        end
        ARM: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_sync) begin
            acknowledge <= 1'b1;
            state <= BUSY;
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign access = (state == IDLE) && request_sync;
  assign write = access && apb_pwrite;
  assign write_control = write && apb_paddr == 3'd1;
  assign write_limit = write && apb_paddr == 3'd2;
  assign clear_counter = {4{write && apb_paddr[4]}} & (4'b0001 << apb_paddr[3:2]);

  // store a window limit of 0 or above the depth as the depth
  assign limit_value = (apb_pwdata == '0 || apb_pwdata > 7'(WINDOW_DEPTH)) ?
    7'(WINDOW_DEPTH) : apb_pwdata;

  // write configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= 2'b11;
      window_limit <= 7'(WINDOW_DEPTH);
    end else begin
      if (write_control) begin
        control <= apb_pwdata[1:0];
      end
      if (write_limit) begin
        window_limit <= limit_value;
      end
    end
  end

  assign intake_enable = control[0];
  assign seq_check_enable = control[1];

  // register events and status once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_event <= 1'b0;
      seq_event <= 1'b0;
      triangle_event <= '0;
      return_event <= '0;
    end else begin
      batch_event <= batch_released;
      seq_event <= seq_error;
      triangle_event <= triangle_sent;
      return_event <= return_error;
    end
  end

  always_ff @(posedge clk) begin
    status_count <= window_count;
    status_idle <= idle;
  end

  assign triangle_step = 3'(triangle_event[0]) + 3'(triangle_event[1]) + 3'(triangle_event[2]) + 3'(triangle_event[3]);
  assign return_step = 3'(return_event[0]) + 3'(return_event[1]) + 3'(return_event[2]) + 3'(return_event[3]);

  // count events, a write clears and drops that cycle's event
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counter[0]) begin
      batches <= '0;
    end else begin
      batches <= batches + 32'(batch_event);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counter[1]) begin
      triangles <= '0;
    end else begin
      triangles <= triangles + 32'(triangle_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counter[2]) begin
      return_errors <= '0;
    end else begin
      return_errors <= return_errors + 32'(return_step);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counter[3]) begin
      seq_errors <= '0;
    end else begin
      seq_errors <= seq_errors + 32'(seq_event);
    end
  end

  // capture read data, held while acknowledge is high
  always_comb begin
    case (apb_paddr)
      3'd0: read_select = {16'h4750, 16'(WINDOW_DEPTH)};
      3'd1: read_select = {30'd0, control};
      3'd2: read_select = {25'd0, window_limit};
      3'd3: read_select = {23'd0, status_idle, 1'b0, status_count};
      3'd4: read_select = batches;
      3'd5: read_select = triangles;
      3'd6: read_select = return_errors;
      default: read_select = seq_errors;
    endcase
  end

  pa_clock_gate u_read_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_select;
  end

endmodule

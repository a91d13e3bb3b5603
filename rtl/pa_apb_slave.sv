// APB slave, pclk side
module pa_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [6:0]  apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  input  logic        acknowledge,
  input  logic        core_active,
  input  logic [31:0] core_read_data,
  output logic        held_write,
  output logic [4:2]  held_address,
  output logic [6:0]  held_data
);

  typedef enum logic [2:0] {
    SETTLE,
    DRAIN,
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  logic apb_rst_n;
  logic acknowledge_sync;
  logic core_active_sync;
  state_t state;
  logic [1:0] settle_count;
  logic error;
  logic capture;

  pa_reset_sync u_reset_sync (
    .clk(pclk),
    .async_rst_n(presetn),
    .scan_mode(scan_mode),
    .sync_rst_n(apb_rst_n)
  );

  // synchronize the handshake from the clk domain
  pa_sync u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  pa_sync u_core_active_sync (
    .clk(pclk),
    .async_in(core_active),
    .sync_out(core_active_sync)
  );

  // The core read data is held while acknowledge is high, so it is captured
  // without a synchronizer once the synchronized acknowledge is seen.
  assign capture = (state == WAIT) && acknowledge_sync && core_active_sync;

  always_ff @(posedge pclk) begin
    apb_prdata <= capture ? core_read_data : '0;
  end

  // Hold the access in pclk flops from the request until the next access.
  // The clk side reads them as held data, and an APB reset cannot change
  // them while a request may still be seen.
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr[4:2];
      held_data <= apb_pwdata;
    end
  end

  // sequence each access
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      state <= SETTLE;
      settle_count <= '0;
      request <= 1'b0;
      error <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd2) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (apb_psel) begin
            if (!core_active_sync || apb_paddr[7:5] != '0) begin
              error <= 1'b1;
              state <= RESPOND;
            end else begin
              request <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!core_active_sync) begin
            request <= 1'b0;
            error <= 1'b1;
            state <= RESPOND;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        default: begin
          error <= 1'b0;
          state <= DRAIN;
        end
      endcase
    end
  end

  // check that the master holds the access until ready
  always_ff @(posedge pclk) begin
    if (apb_rst_n && state == RESPOND) begin
      assert (apb_psel && apb_penable)
        else $error("APB access dropped before ready");
    end
  end

  // drop ready at once with the APB reset
  assign apb_pready = (state == RESPOND) && apb_rst_n;
  assign apb_pslverr = error;

endmodule

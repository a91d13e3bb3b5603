// Retired batch queues
module pa_retired_queues
  import pa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          push,
  input  logic [1:0]          push_slice,
  input  logic [REGION_W-1:0] push_region0,
  input  logic [REGION_W-1:0] push_region1,
  input  logic                push_two,
  input  logic                push_refs_prev,

  input  logic [3:0]          done,
  output logic [3:0]          room,
  output logic                done_due,

  output logic                free,
  output logic [1:0]          free_slice,
  output logic [REGION_W-1:0] free_region0,
  output logic [REGION_W-1:0] free_region1,
  output logic                free_two
);

  // Every batch holds at least one of the 128 regions, and the retired
  // batches are consecutive in API order, so one queue holds at most 32.
  localparam int DEPTH = 1 << REGION_W;
  localparam int INDEX_W = REGION_W;
  localparam int LEVEL_W = REGION_W + 1;

  localparam int DATA_W = 2 + 2*REGION_W + 2;

  logic [DATA_W-1:0]   push_data;
  logic [DATA_W-1:0]   stored [4][DEPTH];
  logic [DATA_W-1:0]   queue_oldest [4];
  logic [3:0]          head_refs_prev;

  logic [INDEX_W-1:0]  head [4];
  logic [INDEX_W-1:0]  tail [4];
  logic [LEVEL_W-1:0]  count [4];
  logic [LEVEL_W-1:0]  done_count [4];

  logic [1:0]          turn;
  logic [1:0]          next_turn;
  logic                free_now;
  logic [3:0]          pop;
  logic [3:0]          done_taken;

  assign push_data = {push_slice, push_region0, push_region1, push_two, push_refs_prev};

  for (genvar queue = 0; queue < 4; queue++) begin : g_queue

    // region sets, one clock gate per entry
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic              entry_clk;
      logic [DATA_W-1:0] data;

      pa_clock_gate u_gate (
        .clk(clk),
        .enable(push[queue] && tail[queue] == index),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= push_data;
      end

      assign stored[queue][index] = data;
    end

    // Done only marks the oldest batch that is not done yet. Entries from
    // head up to head + done_count are done.
    assign done_taken[queue] = done[queue] && done_count[queue] != count[queue];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[queue] <= '0;
        tail[queue] <= '0;
        count[queue] <= '0;
        done_count[queue] <= '0;
      end else begin
        if (push[queue]) begin
          tail[queue] <= tail[queue] + INDEX_W'(1);
        end
        if (pop[queue]) begin
          head[queue] <= head[queue] + INDEX_W'(1);
        end
        count[queue] <= count[queue] + LEVEL_W'(push[queue]) - LEVEL_W'(pop[queue]);
        done_count[queue] <= done_count[queue] + LEVEL_W'(done_taken[queue]) - LEVEL_W'(pop[queue]);
      end
    end

    assign room[queue] = count[queue] != LEVEL_W'(DEPTH);

    // Keep the head batch's refs_prev in a flop, so that the freeing
    // decision needs no 32-way select.
    assign queue_oldest[queue] = stored[queue][head[queue]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_refs_prev[queue] <= 1'b0;
      end else if (count[queue] == LEVEL_W'(pop[queue])) begin
        head_refs_prev[queue] <= push_refs_prev;
      end else if (pop[queue]) begin
        head_refs_prev[queue] <= stored[queue][head[queue] + INDEX_W'(1)][0];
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
        assert (!done[queue] || done_taken[queue])
          else $error("done on assembler %0d with no batch outstanding", queue);
        assert (!push[queue] || room[queue])
          else $error("retired queue %0d overflow", queue);
        assert (count[queue] == '0 || head_refs_prev[queue] == queue_oldest[queue][0])
          else $error("retired queue %0d head flag differs from its entry", queue);
      end
    end
`else
    // Synthesis reads these checks as they stood at RTL freeze, since without them its
    // numbering and so the frozen netlist would change
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!done[queue] || done_taken[queue])
          else $error("done on assembler %0d with no batch outstanding", queue);
        assert (!push[queue] || room[queue])
          else $error("retired queue %0d overflow", queue);
        assert (count[queue] == '0 || head_refs_prev[queue] == queue_oldest[queue][0])
          else $error("retired queue %0d head flag differs from its entry", queue);
      end
    end
`endif
  end

  // Free batch k once it is done and batch k + 1 is released and is done
  // or does not read batch k.
  assign next_turn = turn + 2'd1;
  assign free_now = done_count[turn] != '0
                 && count[next_turn] != '0
                 && (done_count[next_turn] != '0 || !head_refs_prev[next_turn]);
  assign pop = free_now ? 4'(1) << turn : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      free <= 1'b0;
    end else begin
      free <= free_now;
      if (free_now) begin
        turn <= next_turn;
      end
    end
  end

  // region set of the oldest batch, qualified by free
  always_ff @(posedge clk) begin
    {free_slice, free_region0, free_region1, free_two} <= queue_oldest[turn][DATA_W-1:1];
  end

  // batches whose done is still due
  assign done_due = done_count[0] != count[0]
                 || done_count[1] != count[1]
                 || done_count[2] != count[2]
                 || done_count[3] != count[3];

endmodule

// Free-region lists
module pa_region_lists
  import pa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [1:0]          query_slice,
  input  logic [(1 << REGION_W)-1:0] query_exclude,
  output logic                have_one,
  output logic                have_two,
  output logic [(1 << REGION_W)-1:0] lowest,

  input  logic                take,
  input  logic [1:0]          take_slice,
  input  logic [(1 << REGION_W)-1:0] take_regions,

  input  logic                free,
  input  logic [1:0]          free_slice,
  input  logic [REGION_W-1:0] free_region0,
  input  logic [REGION_W-1:0] free_region1,
  input  logic                free_two
);

  localparam int REGIONS = 1 << REGION_W;

  logic [REGIONS-1:0] free_mask [4];
  logic [REGIONS-1:0] candidates;
  logic [REGIONS-1:0] below [REGION_W+1];
  logic [REGIONS-1:0] returned;

  // lowest free region by a parallel prefix OR
  assign candidates = free_mask[query_slice] & ~query_exclude;

  always_comb begin
    below[0] = candidates << 1;
    for (int level = 0; level < REGION_W; level++) begin
      below[level+1] = below[level] | (below[level] << (1 << level));
    end
  end

  assign have_one = |candidates;
  assign have_two = |(candidates & below[REGION_W]);
  assign lowest = candidates & ~below[REGION_W];

  // regions of a freed batch
  always_comb begin
    returned = '0;
    returned[free_region0] = 1'b1;
    if (free_two) begin
      returned[free_region1] = 1'b1;
    end
  end

  // update the four masks
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [REGIONS-1:0] taken;
    logic [REGIONS-1:0] given;

    assign taken = (take && take_slice == slice) ? take_regions : '0;
    assign given = (free && free_slice == slice) ? returned : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_mask[slice] <= '1;
      end else begin
        free_mask[slice] <= (free_mask[slice] & ~taken) | given;
      end
    end
  end

`ifndef SYNTHESIS
  // Hold assertions until a reset has been seen, since registers may start at any value
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // a region has one owner at a time
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && take) begin
      assert ((free_mask[take_slice] & take_regions) == take_regions)
        else $error("region taken twice in slice %0d", take_slice);
    end
    if (rst_n && reset_seen && free) begin
      assert ((free_mask[free_slice] & returned) == '0)
        else $error("region freed twice in slice %0d", free_slice);
    end
  end
`else
  // Synthesis reads these checks as they stood at RTL freeze, since without them its
  // numbering and so the frozen netlist would change
  // a region has one owner at a time
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert ((free_mask[take_slice] & take_regions) == take_regions)
        else $error("region taken twice in slice %0d", take_slice);
    end
    if (rst_n && free) begin
      assert ((free_mask[free_slice] & returned) == '0)
        else $error("region freed twice in slice %0d", free_slice);
    end
  end
`endif

endmodule

// Germander-PA shared sizes
package pa_pkg;

  // reorder window, accepted range 32 to 96
  localparam int WINDOW_DEPTH = 32;
  localparam int TAG_W = $clog2(WINDOW_DEPTH);
  localparam int COUNT_W = $clog2(WINDOW_DEPTH + 1);

  // vertex storage per slice
  localparam int SLOT_W = 8;
  localparam int REGION_W = 5;
  localparam int VERTEX_BITS = 512;
  localparam int BEAT_BITS = 128;

  // assembler vertex buffer
  localparam int VBUF_DEPTH = 12;
  localparam int VBUF_W = 4;

  // connectivity store, 2,048 entries in two interleaved banks
  localparam int CONN_ENTRIES = 2048;
  localparam int CONN_PTR_W = 11;

  // flow-control depths across the spine
  localparam int FETCH_CREDITS = 8;
  localparam int DISPATCH_CREDITS = 8;

  // scan chains per partition and at the top
  localparam int PART_CHAINS = 2;
  localparam int TOP_CHAINS = 10;

  // primitive types
  localparam logic [1:0] TYPE_LIST = 2'd0;
  localparam logic [1:0] TYPE_STRIP = 2'd1;
  localparam logic [1:0] TYPE_FAN = 2'd2;

  localparam logic [15:0] RESTART = 16'hFFFF;

endpackage

// Germander-PA bench stimulus
package pa_tb_stimulus;

  import pa_pkg::*;
  import pa_ref_model::*;

  // use xorshift64* so that a seed gives the same run on every simulator start
  class pa_tb_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function logic [31:0] next32();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function logic [63:0] next64();
      return {next32(), next32()};
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next32() % 32'(limit));
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // hold one vertex, or one malformed group of beats, for a return link
  class pa_tb_return_job;
    int           tag;
    logic [3:0]   vertex;
    logic [511:0] data;
    int           beats;
    int           errors;
    longint       ready_cycle;
    logic [31:0]  serial;
    bit           late;

    function new(int tag_value, logic [3:0] vertex_number, logic [511:0] vertex_value,
                 longint ready, logic [31:0] batch_serial);
      tag = tag_value;
      vertex = vertex_number;
      data = vertex_value;
      beats = 4;
      errors = 0;
      ready_cycle = ready;
      serial = batch_serial;
      late = 1'b0;
    endfunction
  endclass

  class pa_tb_generator;
    pa_tb_random rng;
    logic [31:0] serial;
    logic [15:0] next_seq;
    pa_batch     last;

    // shape the random batches
    int          min_vertices;
    int          max_vertices;
    int          min_entries;
    int          max_entries;
    int          cluster;
    int          kind;
    int          restart_percent;
    int          refs_prev_percent;
    int          prev_percent;
    int          stray_percent;
    bit          junk;

    function new(pa_tb_random source);
      rng = source;
      serial = 0;
      next_seq = 0;
      last = null;
      min_vertices = 1;
      max_vertices = 16;
      min_entries = 0;
      max_entries = 60;
      cluster = -1;
      kind = -1;
      restart_percent = 6;
      refs_prev_percent = 50;
      prev_percent = 30;
      stray_percent = 0;
      junk = 1;
    endfunction

    // start a fresh stream after a core reset
    function void restart();
      last = null;
    endfunction

    function pa_batch start(int cluster_number, int vertices, logic [1:0] kind_code,
                            bit refs_prev);
      pa_batch batch;
      batch = new();
      batch.serial = serial;
      batch.seq = next_seq;
      batch.cluster = cluster_number[1:0];
      batch.vertices = vertices;
      batch.kind = kind_code;
      batch.refs_prev = refs_prev;
      if (junk) begin
        batch.reserved = 30'(rng.next32());
        for (int slot = 0; slot < 3; slot++) begin
          batch.padding[slot] = 16'(rng.next32());
        end
      end
      serial++;
      next_seq++;
      return batch;
    endfunction

    function void finish(pa_batch batch);
      last = batch;
    endfunction

    // build the band between the previous ring and this one, 32 triangles
    function pa_batch tube_batch(int cluster_number, bit as_list);
      pa_batch batch;
      logic [15:0] strip[$];
      for (int vertex = 0; vertex < 16; vertex++) begin
        strip.push_back(16'h10 | 16'(vertex));
        strip.push_back(16'(vertex));
      end
      strip.push_back(16'h10);
      strip.push_back(16'h00);
      batch = start(cluster_number, 16, as_list ? TYPE_LIST : TYPE_STRIP, 1'b1);
      fill(batch, strip, as_list);
      finish(batch);
      return batch;
    endfunction

    // build a short list that names vertex 15 in every triangle and hold that vertex back
    function pa_batch late_batch(int cluster_number, int count);
      pa_batch batch;
      batch = start(cluster_number, 16, TYPE_LIST, 1'b0);
      for (int position = 0; position < count; position++) begin
        if (position % 3 == 0) begin
          batch.entries.push_back(16'd15);
        end else begin
          batch.entries.push_back(16'(rng.below(15)));
        end
      end
      batch.late_vertex = 15;
      finish(batch);
      return batch;
    endfunction

    // turn the strip into a list of the same triangles in the same order
    function void fill(pa_batch batch, logic [15:0] strip[$], bit as_list);
      int corners[$];
      if (!as_list) begin
        batch.entries = strip;
        return;
      end
      form_triangles(TYPE_STRIP, strip, corners);
      foreach (corners[corner]) begin
        batch.entries.push_back(strip[corners[corner]]);
      end
    endfunction

    function logic [15:0] random_entry(pa_batch batch);
      int previous_vertices;
      previous_vertices = (last == null) ? 0 : last.vertices;
      if (rng.chance(restart_percent)) begin
        return RESTART;
      end
      if (rng.chance(stray_percent)) begin
        // name a vertex that has no defined value at setup
        if (batch.vertices < 16 && rng.chance(50)) begin
          return 16'(rng.range(batch.vertices, 15));
        end
        if (!batch.refs_prev || previous_vertices == 0) begin
          return 16'h10 | 16'(rng.below(16));
        end
        return 16'(rng.below(batch.vertices));
      end
      if (batch.refs_prev && previous_vertices > 0 && rng.chance(prev_percent)) begin
        return 16'h10 | 16'(rng.below(previous_vertices));
      end
      return 16'(rng.below(batch.vertices));
    endfunction

    function pa_batch random_batch();
      pa_batch batch;
      int cluster_number;
      int kind_code;
      int count;
      cluster_number = (cluster < 0) ? rng.below(4) : cluster;
      kind_code = (kind < 0) ? rng.below(4) : kind;
      batch = start(cluster_number, rng.range(min_vertices, max_vertices), 2'(kind_code),
                    rng.chance(refs_prev_percent));
      count = rng.range(min_entries, max_entries);
      for (int position = 0; position < count; position++) begin
        batch.entries.push_back(random_entry(batch));
      end
      finish(batch);
      return batch;
    endfunction

    // build a batch that gives no triangle, by shape number
    function pa_batch empty_batch(int shape);
      pa_batch batch;
      int cluster_number;
      int runs;
      int length;
      cluster_number = (cluster < 0) ? rng.below(4) : cluster;
      batch = start(cluster_number, rng.range(1, 16), 2'(rng.below(4)), rng.chance(50));
      case (shape % 7)
        0: begin
        end
        1: begin
          batch.entries.push_back(random_vertex(batch));
        end
        2: begin
          batch.entries.push_back(random_vertex(batch));
          batch.entries.push_back(random_vertex(batch));
        end
        3: begin
          // put one or two list vertices between restarts
          batch.kind = rng.chance(50) ? TYPE_LIST : TYPE_RESERVED;
          runs = rng.range(1, 5);
          for (int run = 0; run < runs; run++) begin
            length = rng.range(1, 2);
            for (int vertex = 0; vertex < length; vertex++) begin
              batch.entries.push_back(random_vertex(batch));
            end
            batch.entries.push_back(RESTART);
          end
          if (rng.chance(50)) begin
            batch.entries.push_back(random_vertex(batch));
          end
        end
        4: begin
          // send nothing but restarts
          batch.kind = rng.chance(50) ? TYPE_STRIP : TYPE_FAN;
          length = rng.range(1, 12);
          for (int position = 0; position < length; position++) begin
            batch.entries.push_back(RESTART);
          end
        end
        5: begin
          // put two strip or fan vertices between restarts
          batch.kind = rng.chance(50) ? TYPE_STRIP : TYPE_FAN;
          runs = rng.range(1, 6);
          for (int run = 0; run < runs; run++) begin
            batch.entries.push_back(RESTART);
            batch.entries.push_back(random_vertex(batch));
            batch.entries.push_back(random_vertex(batch));
          end
        end
        default: begin
          // send a list of two vertices
          batch.kind = TYPE_LIST;
          batch.entries.push_back(random_vertex(batch));
          batch.entries.push_back(random_vertex(batch));
        end
      endcase
      finish(batch);
      return batch;
    endfunction

    function logic [15:0] random_vertex(pa_batch batch);
      int previous_vertices;
      previous_vertices = (last == null) ? 0 : last.vertices;
      if (batch.refs_prev && previous_vertices > 0 && rng.chance(prev_percent)) begin
        return 16'h10 | 16'(rng.below(previous_vertices));
      end
      return 16'(rng.below(batch.vertices));
    endfunction
  endclass

endpackage

// Germander-PA reference model
package pa_ref_model;

  import pa_pkg::*;

  localparam int LINKS = 4;

  // name the reserved type code
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  typedef struct packed {
    logic [511:0] data;
    logic         data_known;
    logic [15:0]  seq;
    logic         triangle;
    logic         last;
    logic         closes_triangle;
    logic [31:0]  serial;
  } setup_transfer_t;

  // Key vertex data on the bench-wide serial as well as seq and vertex number, so that
  // batches that share a sequence number still carry different vertices.
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] vertex_data(logic [31:0] serial, logic [15:0] seq,
                                               logic [3:0] vertex);
    logic [511:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[64*lane +: 64] = mix64({serial, seq, vertex, 9'd0, lane[2:0]});
    end
    return data;
  endfunction

  class pa_batch;
    logic [31:0] serial;
    logic [15:0] seq;
    logic [1:0]  cluster;
    int          vertices;
    logic [1:0]  kind;
    bit          refs_prev;
    logic [15:0] entries[$];

    // fill ignored bits so that a design that reads them shows
    logic [29:0] reserved;
    logic [15:0] padding[3];

    // set these when the descriptor beat is taken
    int          index;
    int          tag;
    int          assembler;
    int          triangles;
    pa_batch     previous;

    // schedule return errors for this batch
    int          inject_duplicate;
    int          inject_out_of_range;
    int          inject_foreign_tag;
    int          inject_early_last;
    int          inject_late_last;
    int          inject_overrun;

    // hold this vertex back until the batch reaches the head of the window
    int          late_vertex;

    function new();
      serial = 0;
      seq = 0;
      cluster = 0;
      vertices = 1;
      kind = TYPE_LIST;
      refs_prev = 0;
      reserved = 0;
      padding = '{default: 16'h0};
      index = -1;
      tag = -1;
      assembler = -1;
      triangles = 0;
      previous = null;
      inject_duplicate = 0;
      inject_out_of_range = 0;
      inject_foreign_tag = 0;
      inject_early_last = 0;
      inject_late_last = 0;
      inject_overrun = 0;
      late_vertex = -1;
    endfunction

    function int beat_count();
      return 1 + (entries.size() + 3) / 4;
    endfunction

    function int regions();
      return (vertices > 8) ? 2 : 1;
    endfunction

    function logic [63:0] beat(int number);
      logic [63:0] word;
      if (number == 0) begin
        word[15:0] = seq;
        word[17:16] = cluster;
        word[21:18] = 4'(vertices - 1);
        word[23:22] = kind;
        word[32:24] = 9'(entries.size());
        word[33] = refs_prev;
        word[63:34] = reserved;
        return word;
      end

      // pad entries beyond the count
      for (int slot = 0; slot < 4; slot++) begin
        int position;
        position = 4 * (number - 1) + slot;
        if (position < entries.size()) begin
          word[16*slot +: 16] = entries[position];
        end else begin
          word[16*slot +: 16] = padding[slot - (entries.size() % 4)];
        end
      end
      return word;
    endfunction
  endclass

  // list triangle corners as entry indices, three per triangle, in setup order
  function automatic void form_triangles(logic [1:0] kind, const ref logic [15:0] entries[$],
                                         ref int corners[$]);
    int run[$];
    corners.delete();
    foreach (entries[position]) begin
      int count;
      if (entries[position] == RESTART) begin
        run.delete();
        continue;
      end
      run.push_back(position);
      count = run.size();
      case (kind)
        TYPE_STRIP: begin
          if (count >= 3) begin
            if (count % 2 == 1) begin
              corners.push_back(run[count-3]);
              corners.push_back(run[count-2]);
            end else begin
              corners.push_back(run[count-2]);
              corners.push_back(run[count-3]);
            end
            corners.push_back(run[count-1]);
          end
        end
        TYPE_FAN: begin
          if (count >= 3) begin
            corners.push_back(run[0]);
            corners.push_back(run[count-2]);
            corners.push_back(run[count-1]);
          end
        end
        default: begin
          if (count % 3 == 0) begin
            corners.push_back(run[count-3]);
            corners.push_back(run[count-2]);
            corners.push_back(run[count-1]);
          end
        end
      endcase
    end
  endfunction

  class pa_model;
    int               taken;
    int               empty_batches;
    pa_batch          previous;
    bit               seq_known;
    logic [15:0]      seq_expected;
    bit               seq_check_enable;
    setup_transfer_t  expected[LINKS][$];

    // expect these counter values since reset or the last clear
    logic [31:0]      batches;
    logic [31:0]      triangles;
    logic [31:0]      return_errors;
    logic [31:0]      seq_errors;

    // configuration registers, held at their reset values while the core is in reset
    logic [31:0]      control;
    logic [31:0]      window_limit;
    bit               in_reset;

    // open batches of every slice, keyed on link * WINDOW_DEPTH + tag
    int               open_vertices[int];
    logic [15:0]      open_arrived[int];

    function new();
      seq_check_enable = 1;
      reset();
    endfunction

    // clear everything on a core reset, CONTROL included
    function void reset();
      in_reset = 1;
      taken = 0;
      empty_batches = 0;
      previous = null;
      seq_known = 0;
      seq_expected = 0;
      seq_check_enable = 1;
      control = 32'h3;
      window_limit = 32'(WINDOW_DEPTH);
      for (int link = 0; link < LINKS; link++) begin
        expected[link].delete();
      end
      open_vertices.delete();
      open_arrived.delete();
      clear_counters();
    endfunction

    // the core is back at its ports once the readies rise
    function void leave_reset();
      in_reset = 0;
    endfunction

    // Apply a write that ended without PSLVERR. A write that ends normally while the core is
    // in reset was taken just before rst_n fell, and the reset clears it with the rest.
    function void write_register(logic [7:0] address, logic [31:0] data);
      if (in_reset) begin
        return;
      end
      case (address[7:2])
        6'h01: begin
          control = data & 32'h3;
          seq_check_enable = data[1];
        end
        6'h02: begin
          if (data[6:0] == 7'd0 || int'(data[6:0]) > WINDOW_DEPTH) begin
            window_limit = 32'(WINDOW_DEPTH);
          end else begin
            window_limit = 32'(data[6:0]);
          end
        end
        6'h04: batches = 0;
        6'h05: triangles = 0;
        6'h06: return_errors = 0;
        6'h07: seq_errors = 0;
        default: begin
        end
      endcase
    endfunction

    // give the value a read must return, for every register but STATUS
    function logic [31:0] register_value(logic [7:0] address);
      case (address[7:2])
        6'h00: return 32'h4750_0000 | 32'(WINDOW_DEPTH);
        6'h01: return control;
        6'h02: return window_limit;
        6'h04: return batches;
        6'h05: return triangles;
        6'h06: return return_errors;
        6'h07: return seq_errors;
        default: return 32'h0;
      endcase
    endfunction

    // open the batch's tag in its slice once its last descriptor beat is taken
    function void open(pa_batch batch);
      int key;
      key = int'(batch.cluster) * WINDOW_DEPTH + batch.tag;
      open_vertices[key] = batch.vertices;
      open_arrived[key] = '0;
    endfunction

    // Count the vertices dropped by one group of beats that a link took, the last flag on the
    // final beat only. A group longer than four beats is one vertex, dropped at its fourth beat,
    // where the flag is clear; the beats after it, up to the one with the flag, belong to it.
    function int return_group(int link, int tag, int vertex, int beats);
      int key;
      int drops;
      drops = 0;
      key = link * WINDOW_DEPTH + tag;
      if (beats != 4) begin
        drops++;
      end else if (!open_vertices.exists(key)) begin
        drops++;
      end else if (vertex >= open_vertices[key] || open_arrived[key][vertex]) begin
        drops++;
      end else begin
        open_arrived[key][vertex] = 1'b1;
        if (open_arrived[key] == 16'((32'd1 << open_vertices[key]) - 1)) begin
          open_vertices.delete(key);
          open_arrived.delete(key);
        end
      end
      return_errors += 32'(drops);
      return drops;
    endfunction

    function void clear_counters();
      batches = 0;
      triangles = 0;
      return_errors = 0;
      seq_errors = 0;
    endfunction

    function int pending(int link);
      return expected[link].size();
    endfunction

    function int pending_total();
      int total;
      total = 0;
      for (int link = 0; link < LINKS; link++) begin
        total += expected[link].size();
      end
      return total;
    endfunction

    // resolve one entry to the vertex that setup must see
    function void resolve(pa_batch batch, logic [15:0] entry, output logic [511:0] data,
                          output bit known);
      data = '0;
      known = 0;
      if (entry[4]) begin
        // keep two ifs because Verilator 5.046 miscompiles a handle compare joined by &&
        if (batch.previous != null) begin
          if (batch.refs_prev && int'(entry[3:0]) < batch.previous.vertices) begin
            data = vertex_data(batch.previous.serial, batch.previous.seq, entry[3:0]);
            known = 1;
          end
        end
      end else if (int'(entry[3:0]) < batch.vertices) begin
        data = vertex_data(batch.serial, batch.seq, entry[3:0]);
        known = 1;
      end
    endfunction

    // record a taken descriptor with its tag, assembler, sequence check and setup stream
    function void take(pa_batch batch);
      int corners[$];
      setup_transfer_t transfer;

      batch.index = taken;
      batch.tag = taken % WINDOW_DEPTH;
      batch.assembler = taken % LINKS;
      batch.previous = previous;

      if (seq_known && batch.seq != seq_expected && seq_check_enable) begin
        seq_errors++;
      end
      seq_known = 1;
      seq_expected = batch.seq + 16'd1;

      form_triangles(batch.kind, batch.entries, corners);
      batch.triangles = corners.size() / 3;

      if (corners.size() == 0) begin
        empty_batches++;
        transfer = '0;
        transfer.seq = batch.seq;
        transfer.last = 1'b1;
        transfer.serial = batch.serial;
        expected[batch.assembler].push_back(transfer);
      end

      foreach (corners[corner]) begin
        logic [511:0] data;
        bit known;
        resolve(batch, batch.entries[corners[corner]], data, known);
        transfer.data = data;
        transfer.data_known = known;
        transfer.seq = batch.seq;
        transfer.triangle = 1'b1;
        transfer.closes_triangle = (corner % 3 == 2);
        transfer.last = (corner == corners.size() - 1);
        transfer.serial = batch.serial;
        expected[batch.assembler].push_back(transfer);
      end

      previous = batch;
      taken++;
    endfunction

    // check one transfer taken on a setup link and return a message, empty when it matches
    function string compare(int link, logic [511:0] data, logic [15:0] seq, logic triangle,
                            logic last, output setup_transfer_t wanted);
      wanted = '0;
      if (expected[link].size() == 0) begin
        return $sformatf("setup%0d transfer with none expected (seq 0x%04h tri %0b end %0b)",
                         link, seq, triangle, last);
      end
      wanted = expected[link].pop_front();
      if (seq != wanted.seq || triangle != wanted.triangle || last != wanted.last) begin
        return $sformatf("setup%0d batch %0d: got seq 0x%04h tri %0b end %0b, expected seq 0x%04h tri %0b end %0b",
                         link, wanted.serial, seq, triangle, last, wanted.seq, wanted.triangle,
                         wanted.last);
      end
      if (wanted.data_known && data != wanted.data) begin
        for (int beat = 0; beat < 4; beat++) begin
          if (data[128*beat +: 128] != wanted.data[128*beat +: 128]) begin
            return $sformatf("setup%0d batch %0d seq 0x%04h: data bits %0d:%0d got %032h expected %032h",
                             link, wanted.serial, seq, 128*beat+127, 128*beat,
                             data[128*beat +: 128], wanted.data[128*beat +: 128]);
          end
        end
      end
      if (wanted.closes_triangle) begin
        triangles++;
      end
      if (wanted.last) begin
        batches++;
      end
      return "";
    endfunction
  endclass

endpackage

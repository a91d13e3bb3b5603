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

    function new();
      seq_check_enable = 1;
      reset();
    endfunction

    // clear everything on a core reset, CONTROL included
    function void reset();
      taken = 0;
      empty_batches = 0;
      previous = null;
      seq_known = 0;
      seq_expected = 0;
      seq_check_enable = 1;
      for (int link = 0; link < LINKS; link++) begin
        expected[link].delete();
      end
      clear_counters();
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

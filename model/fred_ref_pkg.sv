// ----------------------------------------------------------------------------
// fred_ref_pkg.sv
// Transaction-level reference model of the redistributor
// ----------------------------------------------------------------------------

package fred_ref_pkg;

  // ==========================================================================
  // Formats and mapping
  // ==========================================================================

  localparam int          REF_SOURCES   = 4;
  localparam int          REF_DESTS     = 4;
  localparam int          REF_MAX_SLOTS = 128;
  localparam logic [31:0] REF_TABLE_RESET = 32'he4e4_e4e4;

  function automatic logic [127:0] make_record(bit marker, logic [11:0] tile_y, logic [11:0] tile_x,
                                               logic [3:0] quad_y, logic [3:0] quad_x,
                                               logic [15:0] coverage, logic [15:0] seq,
                                               logic [31:0] depth, logic [30:0] attribute);
    return {marker, tile_y, tile_x, quad_y, quad_x, coverage, seq, depth, attribute};
  endfunction

  function automatic logic [39:0] make_ticket(logic [11:0] tile_y, logic [11:0] tile_x, logic [15:0] seq);
    return {tile_y, tile_x, seq};
  endfunction

  function automatic bit record_is_marker(logic [127:0] record);
    return record[127];
  endfunction

  function automatic logic [11:0] record_tile_y(logic [127:0] record);
    return record[126:115];
  endfunction

  function automatic logic [11:0] record_tile_x(logic [127:0] record);
    return record[114:103];
  endfunction

  function automatic logic [15:0] record_sequence(logic [127:0] record);
    return record[78:63];
  endfunction

  function automatic int table_index(logic [11:0] tile_y, logic [11:0] tile_x);
    return int'({tile_y[2:0], tile_x[2:0]});
  endfunction

  // The low tile bits, with all higher bits folded in by XOR modulo the slot width
  function automatic int resident_slot(logic [11:0] tile_y, logic [11:0] tile_x, int slot_bits);
    int          low_y_bits;
    int          upper_bits;
    logic [23:0] upper;
    logic [6:0]  fold;
    logic [6:0]  low;
    low_y_bits = slot_bits - 3;
    upper_bits = (12 - low_y_bits) + 9;
    upper      = '0;
    for (int i = 0; i < 9; i++) begin
      upper[i] = tile_x[3 + i];
    end
    for (int i = 0; i < 12 - low_y_bits; i++) begin
      upper[9 + i] = tile_y[low_y_bits + i];
    end
    fold = '0;
    for (int i = 0; i < upper_bits; i++) begin
      fold[i % slot_bits] ^= upper[i];
    end
    low = '0;
    for (int i = 0; i < 3; i++) begin
      low[i] = tile_x[i];
    end
    for (int i = 0; i < low_y_bits; i++) begin
      low[3 + i] = tile_y[i];
    end
    return int'(low ^ fold);
  endfunction

  // ==========================================================================
  // Records of one sequence in one tile
  // ==========================================================================

  class fred_ref_run;
    logic [11:0]  tile_y;
    logic [11:0]  tile_x;
    logic [15:0]  seq;
    int           dest;
    int           slot;
    int           source;
    bit           ticketed;
    bit           closed;
    logic [127:0] pending[$];
    int           sent;

    function new(logic [11:0] tile_y, logic [11:0] tile_x, logic [15:0] seq, int dest, int slot);
      this.tile_y   = tile_y;
      this.tile_x   = tile_x;
      this.seq = seq;
      this.dest     = dest;
      this.slot     = slot;
      this.source   = -1;
      this.ticketed = 0;
      this.closed   = 0;
      this.sent     = 0;
    endfunction

    function string name();
      return $sformatf("tile (%0d,%0d) seq %0d", tile_y, tile_x, seq);
    endfunction
  endclass

  // ==========================================================================
  // Model of one block
  // ==========================================================================

  class fred_ref_model;
    int           slot_bits;
    logic [1:0]   interleave[64];

    // Runs by {tile_y, tile_x, seq}, oldest first
    fred_ref_run  runs[logic [39:0]][$];

    // Ticket ring of every slot, oldest first
    fred_ref_run  rings[REF_DESTS][REF_MAX_SLOTS][$];

    // Open run of each source, for the contiguity rule
    fred_ref_run  open_run[REF_SOURCES];

    // Statistics
    int unsigned  records_accepted[REF_SOURCES];
    int unsigned  tickets_accepted;
    int unsigned  quads_sent[REF_DESTS];
    int unsigned  markers_sent[REF_DESTS];
    int unsigned  records_pending;
    int unsigned  tickets_pending;
    string        stimulus_errors[$];

    // Retires of every slot, and those with another ticket behind in the ring
    int unsigned  retires[REF_DESTS][REF_MAX_SLOTS];
    int unsigned  crowded_retires[REF_DESTS][REF_MAX_SLOTS];
    int unsigned  deepest_ring;

    function new(int slot_bits);
      this.slot_bits = slot_bits;
      reset();
    endfunction

    // Core reset drops everything in flight and restores the table
    function void reset();
      runs.delete();
      for (int d = 0; d < REF_DESTS; d++) begin
        for (int x = 0; x < REF_MAX_SLOTS; x++) begin
          rings[d][x].delete();
          retires[d][x]         = 0;
          crowded_retires[d][x] = 0;
        end
        quads_sent[d]   = 0;
        markers_sent[d] = 0;
      end
      for (int s = 0; s < REF_SOURCES; s++) begin
        open_run[s]         = null;
        records_accepted[s] = 0;
      end
      tickets_accepted = 0;
      deepest_ring     = 0;
      records_pending  = 0;
      tickets_pending  = 0;
      for (int w = 0; w < 4; w++) begin
        set_table_word(w, REF_TABLE_RESET);
      end
    endfunction

    function void set_table_word(int word, logic [31:0] value);
      for (int i = 0; i < 16; i++) begin
        interleave[16 * word + i] = value[2 * i +: 2];
      end
    endfunction

    function int dest_of(logic [11:0] tile_y, logic [11:0] tile_x);
      return int'(interleave[table_index(tile_y, tile_x)]);
    endfunction

    function int slot_of(logic [11:0] tile_y, logic [11:0] tile_x);
      return resident_slot(tile_y, tile_x, slot_bits);
    endfunction

    // ------------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------------

    function fred_ref_run find_run(logic [11:0] tile_y, logic [11:0] tile_x, logic [15:0] seq, bit by_ticket);
      logic [39:0] key;
      fred_ref_run run;
      key = {tile_y, tile_x, seq};
      if (runs.exists(key)) begin
        for (int i = 0; i < runs[key].size(); i++) begin
          run = runs[key][i];
          if (by_ticket ? !run.ticketed : !run.closed) begin
            return run;
          end
        end
      end
      run = new(tile_y, tile_x, seq, dest_of(tile_y, tile_x), slot_of(tile_y, tile_x));
      runs[key].push_back(run);
      return run;
    endfunction

    function void accept_record(int source, logic [127:0] record);
      fred_ref_run run;
      run = find_run(record_tile_y(record), record_tile_x(record), record_sequence(record), 0);
      if (run.source < 0) begin
        run.source = source;
      end else if (run.source != source) begin
        stimulus_errors.push_back($sformatf("%s sent by sources %0d and %0d", run.name(), run.source, source));
      end
      if (open_run[source] != null && open_run[source] != run) begin
        stimulus_errors.push_back($sformatf("source %0d interleaves %s into %s", source, run.name(), open_run[source].name()));
      end
      run.pending.push_back(record);
      records_pending++;
      records_accepted[source]++;
      if (record_is_marker(record)) begin
        run.closed       = 1;
        open_run[source] = null;
      end else begin
        open_run[source] = run;
      end
    endfunction

    function void accept_ticket(logic [39:0] ticket);
      fred_ref_run run;
      run = find_run(ticket[39:28], ticket[27:16], ticket[15:0], 1);
      run.ticketed = 1;
      rings[run.dest][run.slot].push_back(run);
      if (rings[run.dest][run.slot].size() > deepest_ring) begin
        deepest_ring = rings[run.dest][run.slot].size();
      end
      tickets_accepted++;
      tickets_pending++;
    endfunction

    // ------------------------------------------------------------------------
    // Egress check, empty for a flit that the rules allow
    // ------------------------------------------------------------------------

    function string check_flit(int dest, logic [127:0] flit);
      logic [11:0] tile_y;
      logic [11:0] tile_x;
      logic [15:0] seq;
      int          slot;
      fred_ref_run head;
      logic [39:0] key;
      tile_y   = record_tile_y(flit);
      tile_x   = record_tile_x(flit);
      seq = record_sequence(flit);
      if (dest_of(tile_y, tile_x) != dest) begin
        return $sformatf("flit of tile (%0d,%0d) on qout%0d, table gives qout%0d", tile_y, tile_x, dest, dest_of(tile_y, tile_x));
      end
      slot = slot_of(tile_y, tile_x);
      if (rings[dest][slot].size() == 0) begin
        return $sformatf("flit of tile (%0d,%0d) seq %0d on qout%0d with no ticket in slot %0d", tile_y, tile_x, seq, dest, slot);
      end
      head = rings[dest][slot][0];
      if (head.tile_y != tile_y || head.tile_x != tile_x || head.seq != seq) begin
        return $sformatf("flit of tile (%0d,%0d) seq %0d on qout%0d while slot %0d waits for %s", tile_y, tile_x, seq, dest, slot, head.name());
      end
      if (head.pending.size() == 0) begin
        return $sformatf("flit of %s on qout%0d beyond the %0d records accepted", head.name(), dest, head.sent);
      end
      if (head.pending[0] !== flit) begin
        return $sformatf("flit %032h of %s on qout%0d, expected record %0d: %032h", flit, head.name(), dest, head.sent, head.pending[0]);
      end
      void'(head.pending.pop_front());
      head.sent++;
      records_pending--;
      if (record_is_marker(flit)) begin
        markers_sent[dest]++;
        retires[dest][slot]++;
        if (rings[dest][slot].size() > 1) begin
          crowded_retires[dest][slot]++;
        end
        void'(rings[dest][slot].pop_front());
        tickets_pending--;
        key = {tile_y, tile_x, seq};
        for (int i = 0; i < runs[key].size(); i++) begin
          if (runs[key][i] == head) begin
            runs[key].delete(i);
            break;
          end
        end
        if (runs[key].size() == 0) begin
          runs.delete(key);
        end
      end else begin
        quads_sent[dest]++;
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // End of a run
    // ------------------------------------------------------------------------

    function int unsigned expected_flits();
      return records_pending;
    endfunction

    function bit drained();
      return records_pending == 0 && tickets_pending == 0 && runs.size() == 0;
    endfunction

    // Lists what is still expected: records accepted and not sent, tickets
    // without their run, and runs without their ticket
    function void leftovers(ref string lines[$]);
      foreach (runs[key]) begin
        for (int i = 0; i < runs[key].size(); i++) begin
          fred_ref_run run;
          run = runs[key][i];
          lines.push_back($sformatf("%s at qout%0d slot %0d: %0d records not sent, ticket %0s, marker %0s",
                                    run.name(), run.dest, run.slot, run.pending.size(),
                                    run.ticketed ? "accepted" : "missing", run.closed ? "accepted" : "missing"));
        end
      end
    endfunction
  endclass

endpackage

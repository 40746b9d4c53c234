// ----------------------------------------------------------------------------
// fred_release.sv
// Head buffers with ticket copies and release arbitration
// ----------------------------------------------------------------------------

module fred_release
  import fred_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,

  // Staging reads
  input  logic                   read_valid [2],
  input  logic                   read_queue [2],
  input  logic [RECORD_BITS-1:0] read_data  [2],
  output logic                   pop        [4],

  // Scoreboard
  output logic                   lookup_valid,
  output logic [SLOT_BITS-1:0]   lookup_slot,
  input  logic                   result_valid,
  input  logic [SLOT_BITS-1:0]   result_slot,
  input  logic [63:0]            result_word,
  input  logic [1:0]             result_ptr,
  input  logic [2:0]             result_count,
  input  logic                   insert_valid,
  input  logic [SLOT_BITS-1:0]   insert_slot,
  input  logic [1:0]             insert_lane,
  input  logic [SEQ_BITS-1:0]    insert_sequence,
  output logic                   retire_valid,
  output logic [SLOT_BITS-1:0]   retire_slot,

  // Egress
  input  logic                   enable,
  input  logic                   credit_available,
  output logic                   send_valid,
  output logic [RECORD_BITS-1:0] send_data,

  // Status
  output logic                   empty,
  output logic                   ticket_wait,
  output logic                   credit_wait
);

  localparam int QUEUES    = SOURCES;
  localparam int PAIRS     = SOURCES / 2;
  localparam int DEPTH     = HEAD_DEPTH;
  localparam int WORD_BITS = LANES * SEQ_BITS;

  // Helpers
  function automatic logic [DEPTH-1:0] next_position(input logic [DEPTH-1:0] position);
    return {position[DEPTH-2:0], position[DEPTH-1]};
  endfunction

  function automatic logic [DEPTH-1:0] previous_position(input logic [DEPTH-1:0] position);
    return {position[0], position[DEPTH-1:1]};
  endfunction

  function automatic logic [QUEUES-1:0] round_robin(input logic [QUEUES-1:0] request,
                                                    input logic [QUEUES-1:0] last);
    logic [QUEUES-1:0]         grant;
    logic                      taken;
    logic [$clog2(QUEUES)-1:0] candidate;
    grant = '0;
    for (int winner = 0; winner < QUEUES; winner++) begin
      taken = 1'b0;
      for (int offset = 1; offset <= QUEUES; offset++) begin
        candidate        = $clog2(QUEUES)'((winner + offset) % QUEUES);
        grant[candidate] = grant[candidate] | (last[winner] & request[candidate] & !taken);
        taken            = taken | request[candidate];
      end
    end
    return grant;
  endfunction

  function automatic logic [WORD_BITS-1:0] with_insert(input logic [WORD_BITS-1:0] word,
                                                       input logic                 hit,
                                                       input logic [1:0]           lane,
                                                       input logic [SEQ_BITS-1:0]  value);
    logic [WORD_BITS-1:0] lane_mask;
    lane_mask = {{(WORD_BITS-SEQ_BITS){1'b0}}, {SEQ_BITS{hit}}} << (lane * SEQ_BITS);
    return (word & ~lane_mask) | ({LANES{value}} & lane_mask);
  endfunction

  // Lane flags with one lane replaced. Written with a mask, because synthesis
  // front ends have read a variable-index write followed by a read of the
  // same vector differently from the simulator.
  function automatic logic [LANES-1:0] with_lane(input logic [LANES-1:0] match,
                                                 input logic             hit,
                                                 input logic [1:0]       lane,
                                                 input logic             value);
    logic [LANES-1:0] lane_mask;
    lane_mask = {{(LANES-1){1'b0}}, hit} << lane;
    return (match & ~lane_mask) | ({LANES{value}} & lane_mask);
  endfunction

  function automatic logic [LANES-1:0] lane_equal(input logic [WORD_BITS-1:0] word,
                                                  input logic [SEQ_BITS-1:0]  value);
    logic [LANES-1:0] equal;
    for (int lane = 0; lane < LANES; lane++) begin
      equal[lane] = (word[lane*SEQ_BITS +: SEQ_BITS] == value);
    end
    return equal;
  endfunction

  // The count already holds this cycle's insert. The retire arrives last in
  // the cycle, so both outcomes are formed before it selects one.
  function automatic logic oldest_after(input logic [LANES-1:0] match,
                                        input logic [1:0]       ptr,
                                        input logic [2:0]       count,
                                        input logic             retire);
    logic stay;
    logic advance;
    stay    = (count != 3'd0) && match[ptr];
    advance = (count >  3'd1) && match[ptr + 2'd1];
    return retire ? advance : stay;
  endfunction

  // A retire hits a slot when the winning head is a marker of that slot. The
  // slot compares run against the registered head slots, in parallel with
  // the arbitration, so that only an AND-OR follows the grant.
  function automatic logic retire_on(input logic [QUEUES-1:0]    grant,
                                     input logic [SLOT_BITS-1:0] slot,
                                     input logic [SLOT_BITS-1:0] heads [QUEUES]);
    logic hit;
    hit = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      hit = hit | (grant[q] & (heads[q] == slot));
    end
    return hit;
  endfunction

  // Head buffer state
  // A copy keeps, for each lane, whether that lane holds the entry's own
  // sequence, with the slot's pointer and count. Only the youngest entry of a
  // queue keeps the ticket word itself, for the next record to inherit.
  logic [DEPTH-1:0]       entry_valid   [QUEUES];
  logic [RECORD_BITS-1:0] entry_record  [QUEUES][DEPTH];
  logic [SLOT_BITS-1:0]   entry_slot    [QUEUES][DEPTH];
  logic [DEPTH-1:0]       copy_valid    [QUEUES];
  logic [LANES-1:0]       copy_match    [QUEUES][DEPTH];
  logic [1:0]             copy_ptr      [QUEUES][DEPTH];
  logic [2:0]             copy_count    [QUEUES][DEPTH];
  logic [DEPTH-1:0]       oldest_match  [QUEUES];
  logic [DEPTH-1:0]       head          [QUEUES];
  logic [DEPTH-1:0]       tail          [QUEUES];
  logic [SLOT_BITS-1:0]   youngest_slot [QUEUES];
  logic [WORD_BITS-1:0]   youngest_word [QUEUES];
  logic [QUEUES-1:0]      head_oldest;
  logic [QUEUES-1:0]      head_marker;
  logic [SLOT_BITS-1:0]   head_slot [QUEUES];
  logic [QUEUES-1:0]      release_last;
  logic [QUEUES-1:0]      lookup_last;

  // Next state
  logic [DEPTH-1:0]       entry_valid_next  [QUEUES];
  logic [DEPTH-1:0]       copy_valid_next   [QUEUES];
  logic [LANES-1:0]       copy_match_next   [QUEUES][DEPTH];
  logic [1:0]             copy_ptr_next     [QUEUES][DEPTH];
  logic [2:0]             copy_count_next   [QUEUES][DEPTH];
  logic [DEPTH-1:0]       oldest_match_next [QUEUES];

  logic [QUEUES-1:0]      head_oldest_next;
  logic [QUEUES-1:0]      head_marker_next;
  logic [SLOT_BITS-1:0]   head_slot_next [QUEUES];

  // Heads and release
  logic [QUEUES-1:0]      head_waits;
  logic [RECORD_BITS-1:0] head_record [QUEUES];
  logic [QUEUES-1:0]      release_request;
  logic [QUEUES-1:0]      release_grant;
  logic [QUEUES-1:0]      retire_grant;

  // Loads from the staging reads
  logic                   load              [QUEUES];
  logic [SLOT_BITS-1:0]   load_slot         [PAIRS];
  logic [WORD_BITS-1:0]   load_word         [PAIRS];
  logic [LANES-1:0]       load_match        [PAIRS];
  logic [1:0]             load_ptr          [PAIRS];
  logic [2:0]             load_count        [PAIRS];
  logic                   load_copy_valid   [PAIRS];
  logic                   load_oldest       [PAIRS];
  logic                   load_needs_lookup [PAIRS];

  // Youngest entry of each queue
  logic [DEPTH-1:0]       youngest            [QUEUES];
  logic                   youngest_present    [QUEUES];
  logic                   youngest_copy_valid [QUEUES];
  logic [1:0]             youngest_ptr        [QUEUES];
  logic [2:0]             youngest_count      [QUEUES];
  logic                   youngest_update     [QUEUES];
  logic [WORD_BITS-1:0]   youngest_word_next  [QUEUES];

  // Lookup fill
  logic                   fill_insert;
  logic                   fill_retire;
  logic [WORD_BITS-1:0]   fill_word;
  logic [2:0]             fill_count_inserted;
  logic [1:0]             fill_ptr;
  logic [2:0]             fill_count;

  // Lookup request
  logic [DEPTH-1:0]       result_hit         [QUEUES];
  logic [DEPTH-1:0]       pending            [QUEUES];
  logic [QUEUES-1:0]      queue_pending;
  logic [SLOT_BITS-1:0]   queue_pending_slot [QUEUES];
  logic [QUEUES-1:0]      lookup_grant;

  // Heads
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      head_waits[q]  = |(head[q] & entry_valid[q] & copy_valid[q] & ~oldest_match[q]);
      head_record[q] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_record[q] = head_record[q] | ({RECORD_BITS{head[q][i]}} & entry_record[q][i]);
      end
    end
  end

  // Release arbitration
  always_comb begin
    release_request = head_oldest & {QUEUES{enable && credit_available}};
    release_grant   = round_robin(release_request, release_last);
    send_valid      = |release_request;
    retire_grant    = release_grant & head_marker;
    retire_valid    = |retire_grant;
    retire_slot     = '0;
    send_data       = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pop[q]      = release_grant[q];
      retire_slot = retire_slot | ({SLOT_BITS{release_grant[q]}} & head_slot[q]);
      send_data   = send_data   | ({RECORD_BITS{release_grant[q]}} & head_record[q]);
    end
  end

  // Youngest entries
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      youngest[q]            = previous_position(tail[q]);
      youngest_present[q]    = |(youngest[q] & entry_valid[q]);
      youngest_copy_valid[q] = |(youngest[q] & copy_valid[q]);
      youngest_ptr[q]        = '0;
      youngest_count[q]      = '0;
      for (int i = 0; i < DEPTH; i++) begin
        youngest_ptr[q]   = youngest_ptr[q]   | ({2{youngest[q][i]}} & copy_ptr[q][i]);
        youngest_count[q] = youngest_count[q] | ({3{youngest[q][i]}} & copy_count[q][i]);
      end
    end
  end

  // Lookup fill, common to every waiting entry of the result slot
  always_comb begin
    fill_insert         = insert_valid && (insert_slot == result_slot);
    fill_retire         = retire_on(retire_grant, result_slot, head_slot);
    fill_word           = with_insert(result_word, fill_insert, insert_lane, insert_sequence);
    fill_count_inserted = result_count + 3'(fill_insert);
    fill_ptr            = result_ptr + 2'(fill_retire);
    fill_count          = fill_count_inserted - 3'(fill_retire);
  end

  // Staging read data entering the head buffers. The record's sequence is
  // compared with both candidate words before the slot compares pick one.
  always_comb begin
    logic                   target;
    logic [SEQ_BITS-1:0]    record_sequence;
    logic                   target_present;
    logic                   target_copy_valid;
    logic [SLOT_BITS-1:0]   target_slot;
    logic [WORD_BITS-1:0]   target_word;
    logic [1:0]             target_ptr;
    logic [2:0]             target_count;
    logic                   inherit;
    logic                   filled;
    logic [LANES-1:0]       result_equal;
    logic [LANES-1:0]       target_equal;
    logic                   insert_equal;
    logic [1:0]             source_ptr;
    logic [2:0]             source_count;
    logic                   hit_insert;
    logic                   hit_retire;
    logic [2:0]             count_inserted;

    for (int q = 0; q < QUEUES; q++) begin
      load[q] = read_valid[q/2] && (read_queue[q/2] == q[0]);
    end

    for (int p = 0; p < PAIRS; p++) begin
      target            = read_queue[p];
      record_sequence   = read_data[p][SEQ_MSB:SEQ_LSB];
      target_present    = target ? youngest_present[2*p+1]    : youngest_present[2*p];
      target_copy_valid = target ? youngest_copy_valid[2*p+1] : youngest_copy_valid[2*p];
      target_slot       = target ? youngest_slot[2*p+1]       : youngest_slot[2*p];
      target_word       = target ? youngest_word[2*p+1]       : youngest_word[2*p];
      target_ptr        = target ? youngest_ptr[2*p+1]        : youngest_ptr[2*p];
      target_count      = target ? youngest_count[2*p+1]      : youngest_count[2*p];

      load_slot[p] = slot_of(read_data[p][TILE_Y_MSB:TILE_Y_LSB], read_data[p][TILE_X_MSB:TILE_X_LSB]);
      inherit      = target_present && (target_slot == load_slot[p]);
      filled       = result_valid && (result_slot == load_slot[p]);
      hit_insert   = insert_valid && (insert_slot == load_slot[p]);
      hit_retire   = retire_on(retire_grant, load_slot[p], head_slot);

      load_copy_valid[p]   = filled || (inherit && target_copy_valid);
      load_needs_lookup[p] = read_valid[p] && !filled && !inherit;

      result_equal = lane_equal(result_word, record_sequence);
      target_equal = lane_equal(target_word, record_sequence);
      insert_equal = (insert_sequence == record_sequence);
      load_match[p] = with_lane(filled ? result_equal : target_equal, hit_insert, insert_lane, insert_equal);

      load_word[p]   = with_insert(filled ? result_word : target_word, hit_insert, insert_lane, insert_sequence);
      source_ptr     = filled ? result_ptr   : target_ptr;
      source_count   = filled ? result_count : target_count;
      count_inserted = source_count + 3'(hit_insert);
      load_ptr[p]    = source_ptr + 2'(hit_retire);
      load_count[p]  = count_inserted - 3'(hit_retire);
      load_oldest[p] = load_copy_valid[p] && oldest_after(load_match[p], source_ptr, count_inserted, hit_retire);
    end
  end

  // Entry updates: load, pop, lookup fill, insert and retire broadcasts
  always_comb begin
    logic                popped;
    logic                loaded;
    logic                insert_hit;
    logic                retire_hit;
    logic                insert_equal;
    logic [SEQ_BITS-1:0] record_sequence;
    logic [2:0]          count_inserted;
    logic [LANES-1:0]    fill_match;

    for (int q = 0; q < QUEUES; q++) begin
      for (int i = 0; i < DEPTH; i++) begin
        record_sequence  = entry_record[q][i][SEQ_MSB:SEQ_LSB];
        popped           = pop[q] && head[q][i];
        loaded           = load[q] && tail[q][i];
        insert_hit       = insert_valid && (insert_slot == entry_slot[q][i]);
        retire_hit       = retire_on(retire_grant, entry_slot[q][i], head_slot);
        result_hit[q][i] = result_valid && (result_slot == entry_slot[q][i]);
        insert_equal     = (insert_sequence == record_sequence);
        count_inserted   = copy_count[q][i] + 3'(insert_hit);
        fill_match       = with_lane(lane_equal(result_word, record_sequence), fill_insert, insert_lane, insert_equal);

        entry_valid_next[q][i]  = entry_valid[q][i];
        copy_valid_next[q][i]   = copy_valid[q][i];
        copy_match_next[q][i]   = copy_match[q][i];
        copy_ptr_next[q][i]     = copy_ptr[q][i];
        copy_count_next[q][i]   = copy_count[q][i];
        oldest_match_next[q][i] = oldest_match[q][i];

        if (loaded) begin
          entry_valid_next[q][i]  = 1'b1;
          copy_valid_next[q][i]   = load_copy_valid[q/2];
          copy_match_next[q][i]   = load_match[q/2];
          copy_ptr_next[q][i]     = load_ptr[q/2];
          copy_count_next[q][i]   = load_count[q/2];
          oldest_match_next[q][i] = load_oldest[q/2];
        end else if (!entry_valid[q][i] || popped) begin
          entry_valid_next[q][i]  = 1'b0;
          copy_valid_next[q][i]   = 1'b0;
          oldest_match_next[q][i] = 1'b0;
        end else if (copy_valid[q][i]) begin
          copy_match_next[q][i]   = with_lane(copy_match[q][i], insert_hit, insert_lane, insert_equal);
          copy_ptr_next[q][i]     = copy_ptr[q][i] + 2'(retire_hit);
          copy_count_next[q][i]   = count_inserted - 3'(retire_hit);
          oldest_match_next[q][i] = oldest_after(copy_match_next[q][i], copy_ptr[q][i], count_inserted, retire_hit);
        end else if (result_hit[q][i]) begin
          copy_valid_next[q][i]   = 1'b1;
          copy_match_next[q][i]   = fill_match;
          copy_ptr_next[q][i]     = fill_ptr;
          copy_count_next[q][i]   = fill_count;
          oldest_match_next[q][i] = oldest_after(fill_match, result_ptr, fill_count_inserted, fill_retire);
        end
      end
    end
  end

  // Registered view of each head, so that arbitration starts from flops
  always_comb begin
    logic [DEPTH-1:0]     position;
    logic [SLOT_BITS-1:0] slot_next;
    logic                 marker_next;
    for (int q = 0; q < QUEUES; q++) begin
      position            = pop[q] ? next_position(head[q]) : head[q];
      head_oldest_next[q] = |(position & oldest_match_next[q]);
      head_marker_next[q] = 1'b0;
      head_slot_next[q]   = '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot_next   = (load[q] && tail[q][i]) ? load_slot[q/2] : entry_slot[q][i];
        marker_next = (load[q] && tail[q][i]) ? read_data[q/2][KIND_BIT] : entry_record[q][i][KIND_BIT];
        head_marker_next[q] = head_marker_next[q] | (position[i] & marker_next);
        head_slot_next[q]   = head_slot_next[q] | ({SLOT_BITS{position[i]}} & slot_next);
      end
    end
  end

  // Word of the youngest copy, kept for the next record to inherit
  always_comb begin
    logic filled;
    logic inserted;
    for (int q = 0; q < QUEUES; q++) begin
      filled   = youngest_present[q] && !youngest_copy_valid[q] && result_valid && (result_slot == youngest_slot[q]);
      inserted = youngest_copy_valid[q] && insert_valid && (insert_slot == youngest_slot[q]);
      youngest_update[q] = load[q] || filled || inserted;
      if (load[q]) begin
        youngest_word_next[q] = load_word[q/2];
      end else if (filled) begin
        youngest_word_next[q] = fill_word;
      end else begin
        youngest_word_next[q] = with_insert(youngest_word[q], 1'b1, insert_lane, insert_sequence);
      end
    end
  end

  // Lookup request: waiting entries first, oldest first within a queue,
  // round robin across queues, then the records arriving this cycle
  always_comb begin
    logic [DEPTH-1:0] first;
    logic [DEPTH-1:0] second;
    logic [DEPTH-1:0] third;
    logic [DEPTH-1:0] choice;

    for (int q = 0; q < QUEUES; q++) begin
      pending[q]       = entry_valid[q] & ~copy_valid[q] & ~result_hit[q];
      queue_pending[q] = |pending[q];
      first            = head[q] & pending[q];
      second           = next_position(head[q]) & pending[q];
      third            = previous_position(head[q]) & pending[q];
      choice           = (|first) ? first : ((|second) ? second : third);
      queue_pending_slot[q] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_pending_slot[q] = queue_pending_slot[q] | ({SLOT_BITS{choice[i]}} & entry_slot[q][i]);
      end
    end

    lookup_grant = round_robin(queue_pending, lookup_last);
    lookup_valid = (|queue_pending) || load_needs_lookup[0] || load_needs_lookup[1];
    if (|queue_pending) begin
      lookup_slot = '0;
      for (int q = 0; q < QUEUES; q++) begin
        lookup_slot = lookup_slot | ({SLOT_BITS{lookup_grant[q]}} & queue_pending_slot[q]);
      end
    end else if (load_needs_lookup[0]) begin
      lookup_slot = load_slot[0];
    end else begin
      lookup_slot = load_slot[1];
    end
  end

  // Status
  always_comb begin
    logic any_valid;
    any_valid = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      any_valid = any_valid | (|entry_valid[q]);
    end
    empty       = !any_valid;
    ticket_wait = !send_valid && (|head_waits);
    credit_wait = (|head_oldest) && !credit_available;
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int q = 0; q < QUEUES; q++) begin
        entry_valid[q]  <= '0;
        copy_valid[q]   <= '0;
        oldest_match[q] <= '0;
        head[q]         <= DEPTH'(1);
        tail[q]         <= DEPTH'(1);
        for (int i = 0; i < DEPTH; i++) begin
          copy_ptr[q][i]   <= '0;
          copy_count[q][i] <= '0;
        end
      end
      head_oldest  <= '0;
      release_last <= QUEUES'(1) << (QUEUES - 1);
      lookup_last  <= QUEUES'(1) << (QUEUES - 1);
    end else begin
      head_oldest <= head_oldest_next;
      for (int q = 0; q < QUEUES; q++) begin
        entry_valid[q]  <= entry_valid_next[q];
        copy_valid[q]   <= copy_valid_next[q];
        oldest_match[q] <= oldest_match_next[q];
        for (int i = 0; i < DEPTH; i++) begin
          copy_ptr[q][i]   <= copy_ptr_next[q][i];
          copy_count[q][i] <= copy_count_next[q][i];
        end
        if (pop[q]) begin
          head[q] <= next_position(head[q]);
        end
        if (load[q]) begin
          tail[q] <= next_position(tail[q]);
        end
      end
      if (send_valid) begin
        release_last <= release_grant;
      end
      if (|queue_pending) begin
        lookup_last <= lookup_grant;
      end
    end
  end

  // Copy lanes, head and youngest slots
  always_ff @(posedge clk) begin
    head_marker <= head_marker_next;
    for (int q = 0; q < QUEUES; q++) begin
      head_slot[q] <= head_slot_next[q];
      for (int i = 0; i < DEPTH; i++) begin
        copy_match[q][i] <= copy_match_next[q][i];
      end
      if (load[q]) begin
        youngest_slot[q] <= load_slot[q/2];
      end
    end
  end

  // Gated payload registers
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic                 word_clk;
    logic [WORD_BITS-1:0] word;

    fred_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (youngest_update[q]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= youngest_word_next[q];
    end

    assign youngest_word[q] = word;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic                   payload_clk;
      logic [RECORD_BITS-1:0] record;
      logic [SLOT_BITS-1:0]   slot;

      fred_clock_gate u_payload_gate (
        .clk         (clk),
        .enable      (load[q] && tail[q][i]),
        .test_enable (test_enable),
        .gated_clk   (payload_clk)
      );

      always_ff @(posedge payload_clk) begin
        record <= read_data[q/2];
        slot   <= load_slot[q/2];
      end

      assign entry_record[q][i] = record;
      assign entry_slot[q][i]   = slot;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// fred_tb_pkg.sv
// Source, ticket, adapter and bus models of the testbench
// ----------------------------------------------------------------------------

package fred_tb_pkg;

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // The bench draws from its own generator so that traffic depends on the
  // seed alone, also where the simulator reseeds $urandom.
  class fred_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      reseed(seed);
    endfunction

    function void reseed(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int numerator, int denominator);
      return (next() % 32'(denominator)) < 32'(numerator);
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // Valid/ready source (records or tickets)
  // ==========================================================================

  class fred_source;
    logic [127:0] items[$];
    int unsigned  not_before[$];
    fred_random   rng;

    // Stall window and random bursts
    int unsigned  window_start;
    int unsigned  window_end;
    int           burst_numerator;
    int           burst_denominator;
    int           burst_longest;
    int           stall_left;

    // Offer for the coming cycle
    bit           valid;
    logic [127:0] data;

    function new(bit [63:0] seed);
      rng = new(seed);
      reset();
    endfunction

    function void reset();
      items.delete();
      not_before.delete();
      window_start      = 0;
      window_end        = 0;
      burst_numerator   = 0;
      burst_denominator = 1;
      burst_longest     = 1;
      stall_left        = 0;
      valid             = 0;
      data              = rng.wide();
    endfunction

    function void push(logic [127:0] item, int unsigned earliest = 0);
      items.push_back(item);
      not_before.push_back(earliest);
    endfunction

    function int unsigned backlog();
      return items.size();
    endfunction

    function void stall_bursts(int numerator, int denominator, int longest);
      burst_numerator   = numerator;
      burst_denominator = denominator;
      burst_longest     = longest;
    endfunction

    // Called at every clock edge with the handshake seen there. Sets the
    // offer for the cycle that starts at this edge.
    function void step(int unsigned cycle, bit transfer);
      if (transfer && items.size() > 0) begin
        void'(items.pop_front());
        void'(not_before.pop_front());
      end

      // An offer stands, with its data, until it is taken
      if (valid && !transfer && items.size() > 0) begin
        data = items[0];
        return;
      end

      if (stall_left > 0) begin
        stall_left--;
      end else if (burst_numerator > 0 && rng.chance(burst_numerator, burst_denominator)) begin
        stall_left = rng.range(1, burst_longest);
      end

      valid = items.size() > 0
              && stall_left == 0
              && !(cycle >= window_start && cycle < window_end)
              && cycle >= not_before[0];
      data  = valid ? items[0] : rng.wide();
    endfunction
  endclass

  // ==========================================================================
  // Die-to-die adapter with credit return
  // ==========================================================================

  class fred_adapter;
    fred_random  rng;
    int          delay_low;
    int          delay_high;
    bit          hold;
    int          owed;
    int          extra;
    bit          due[int unsigned];

    // Drive for the coming cycle
    bit          credit;
    bit          credit_extra;

    function new(bit [63:0] seed);
      rng = new(seed);
      delay_low  = 4;
      delay_high = 4;
      reset();
    endfunction

    function void reset();
      due.delete();
      hold         = 0;
      owed         = 0;
      extra        = 0;
      credit       = 0;
      credit_extra = 0;
    endfunction

    function void schedule(int unsigned cycle);
      while (due.exists(cycle)) begin
        cycle++;
      end
      due[cycle] = 1;
    endfunction

    // A flit seen at edge `cycle`, credited a random delay later
    function void receive(int unsigned cycle);
      if (hold) begin
        owed++;
      end else begin
        schedule(cycle + 32'(rng.range(delay_low, delay_high)));
      end
    endfunction

    // Return up to `count` withheld credits, one a cycle from `cycle` on
    function void give(int count, int unsigned cycle);
      for (int i = 0; i < count && owed > 0; i++) begin
        owed--;
        schedule(cycle + 32'(i));
      end
    endfunction

    function void release_all(int unsigned cycle);
      hold = 0;
      give(owed, cycle);
    endfunction

    function bit idle();
      return due.size() == 0 && owed == 0 && extra == 0;
    endfunction

    function void step(int unsigned cycle);
      credit       = 0;
      credit_extra = 0;
      if (due.exists(cycle)) begin
        due.delete(cycle);
        credit = 1;
      end else if (extra > 0 && due.size() == 0 && owed == 0) begin
        extra--;
        credit       = 1;
        credit_extra = 1;
      end
    endfunction
  endclass

  // ==========================================================================
  // AHB-Lite request
  // ==========================================================================

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  class fred_ahb_request;
    // Address phase as driven
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;

    // Another slave on the bus and its wait states
    bit          foreign;
    int          foreign_waits;

    // Present the address phase during the data phase of the one before
    bit          pipelined;

    // Earliest fabric edge at which the address phase is driven
    int unsigned drive_edge;

    // Driven for one cycle while the fabric reset is asserted
    bit          in_reset_probe;

    // Outcome
    bit          done;
    bit          lost;
    bit          error;
    logic [31:0] rdata;
    int unsigned address_edge;
    int unsigned done_edge;
    int unsigned address_core_cycle;
    int unsigned done_core_cycle;

    function new(bit write, logic [11:0] address, logic [31:0] wdata);
      this.select        = 1;
      this.trans         = HTRANS_NONSEQ;
      this.write         = write;
      this.address       = address;
      this.size          = 3'b010;
      this.wdata         = wdata;
      this.foreign       = 0;
      this.foreign_waits = 0;
      this.pipelined     = 0;
      this.drive_edge    = 0;
      this.in_reset_probe = 0;
      this.done          = 0;
      this.lost          = 0;
      this.error         = 0;
      this.rdata         = '0;
    endfunction

    function bit is_transfer();
      return select && trans[1];
    endfunction

    function string name();
      return $sformatf("%s 0x%03h%s", write ? "write" : "read", address,
                       (size != 3'b010) ? $sformatf(" size %0d", size) :
                       (trans != HTRANS_NONSEQ) ? $sformatf(" htrans %02b", trans) : "");
    endfunction
  endclass

endpackage

diff -ruN a/tb/fred_tb.sv b/tb/fred_tb.sv
--- a/tb/fred_tb.sv
+++ b/tb/fred_tb.sv
@@ -40,6 +40,7 @@
   localparam logic [31:0] CTRL_CLEAR      = 32'h0001_0000;
   localparam logic [31:0] STATUS_IDLE     = 32'h0001_1fff;
   localparam logic [31:0] STATUS_EMPTY    = 32'h0000_1fff;
+  localparam logic [31:0] STATUS_CREDIT_ERROR = 32'h0002_0000;
   localparam logic [31:0] TABLE_RESET     = 32'he4e4_e4e4;
 
   // Cycles without progress, with flits expected, before a run counts as hung
@@ -218,6 +219,8 @@
   int unsigned     count_records [4];
   int unsigned     count_tickets;
   int unsigned     count_credit_errors [4];
+  int unsigned     credit_error_cycle [4];
+  bit              credit_flag = 0;
   int unsigned     quads_history [4][1024];
   int unsigned     records_history [4][1024];
 
@@ -355,6 +358,7 @@
         intake_closed_at[s] = cycle;
       end
       count_tickets     = 0;
+      credit_flag       = 0;
       tickets_closed    = 1;
       tickets_closed_at = cycle;
       ctrl_shadow       = CTRL_RESET;
@@ -473,6 +477,8 @@
       end
       if (adapter[d].credit && adapter[d].credit_extra) begin
         count_credit_errors[d]++;
+        credit_error_cycle[d] = cycle;
+        credit_flag           = 1;
       end
     end
 
@@ -735,6 +741,7 @@
       count_records[s] = 0;
     end
     count_tickets = 0;
+    credit_flag   = 0;
   endfunction
 
   task automatic write_ctrl(logic [31:0] value);
@@ -776,7 +783,8 @@
   // Drained block: every part empty, IDLE exactly when ENABLE is clear
   task automatic check_end_state();
     settle();
-    expect_read(STATUS, ctrl_shadow[0] ? STATUS_EMPTY : STATUS_IDLE, "at the end of the run");
+    expect_read(STATUS, (ctrl_shadow[0] ? STATUS_EMPTY : STATUS_IDLE) | (credit_flag ? STATUS_CREDIT_ERROR : 32'h0),
+                "at the end of the run");
     expect_read(CTRL, ctrl_shadow, "at the end of the run");
     check_counters("at the end of the run");
   endtask
@@ -1955,8 +1963,8 @@
       expect_read(CREDIT_ERRORS0 + 12'(4 * d), errors_expected[d], $sformatf("CREDIT_ERRORS_%0d after over-return", d));
     end
 
-    // Bit 17 of STATUS is reserved at this level and reads 0 after credit errors
-    expect_read(STATUS, STATUS_EMPTY, "STATUS after over-returns");
+    // Bit 17 of STATUS flags the credit errors
+    expect_read(STATUS, STATUS_EMPTY | STATUS_CREDIT_ERROR, "STATUS after over-returns");
 
     send_ticket(0, 2, 21);
     wait_cycles(30);
@@ -2016,6 +2024,369 @@
   endtask
 
   // ==========================================================================
+  // Credit error flag run
+  // ==========================================================================
+
+  int unsigned flag_sequence = 3000;
+
+  // One return beyond 8 on `d`, given once every credit of the port is home
+  task automatic over_return(int d);
+    adapter[d].extra = 1;
+    settle();
+  endtask
+
+  // STATUS with the flag that the case expects. The bench's own record of
+  // errors and clears must agree, because the end-of-run checks rely on it.
+  task automatic expect_flag(logic [31:0] others, bit flag, string what);
+    if (credit_flag != flag) begin
+      fail($sformatf("bench holds the credit error flag at %0d %s, expected %0d", credit_flag, what, flag));
+    end
+    expect_read(STATUS, others | (flag ? STATUS_CREDIT_ERROR : 32'h0), $sformatf("STATUS %s", what));
+  endtask
+
+  // Reads while traffic moves, of which only the flag is known
+  task automatic expect_flag_moving(bit flag, int reads, string what);
+    logic [31:0] value;
+    for (int i = 0; i < reads; i++) begin
+      read_value(STATUS, value);
+      if (value[17] !== flag || value[16] !== 1'b0) begin
+        fail($sformatf("STATUS %s, read %0d: %08h, expected bit 17 at %0d and IDLE clear", what, i + 1, value, flag));
+      end
+    end
+  endtask
+
+  function automatic void feed_port(int s, int d, int runs, int quads);
+    for (int r = 0; r < runs; r++) begin
+      logic [11:0] tile_y, tile_x;
+      tile_of_dest(d, 40, r, tile_y, tile_x);
+      send_ticket(tile_y, tile_x, 16'(flag_sequence));
+      send_run(s, tile_y, tile_x, 16'(flag_sequence), quads);
+      flag_sequence++;
+    end
+  endfunction
+
+  // An over-return on each port alone sets the flag, and repeated reads
+  // leave it set
+  task automatic flag_each_port();
+    for (int d = 0; d < 4; d++) begin
+      write_ctrl(CTRL_RUN | CTRL_CLEAR);
+      expect_flag(STATUS_EMPTY, 0, $sformatf("after a CLEAR, before an over-return on qout%0d", d));
+      over_return(d);
+      for (int i = 0; i < 3; i++) begin
+        expect_flag(STATUS_EMPTY, 1, $sformatf("read %0d after an over-return on qout%0d", i + 1, d));
+      end
+      check_counters($sformatf("after an over-return on qout%0d alone", d));
+    end
+  endtask
+
+  // Only a CLEAR clears the flag. The flag takes no part in IDLE, so a table
+  // write is still accepted while it is set.
+  task automatic flag_other_writes();
+    write_ctrl(CTRL_RUN);
+    expect_flag(STATUS_EMPTY, 1, "after a CTRL write without CLEAR");
+    expect_write(THROTTLE, 32'h0, 0, "THROTTLE with the flag set");
+    expect_write(STATUS, 32'hffff_ffff, 1, "STATUS with the flag set");
+    bus_probe(1, HTRANS_NONSEQ, 1, CTRL, CTRL_RUN | CTRL_CLEAR, 3'b001, 1, "CLEAR written as a halfword");
+    bus_probe(1, HTRANS_SEQ, 1, CTRL, CTRL_RUN | CTRL_CLEAR, 3'b010, 1, "CLEAR written as SEQ");
+    bus_probe(1, HTRANS_NONSEQ, 1, CTRL + 12'h2, CTRL_RUN | CTRL_CLEAR, 3'b010, 1, "CLEAR written unaligned");
+    expect_flag(STATUS_EMPTY, 1, "after refused writes");
+    check_counters("after refused writes");
+
+    write_ctrl(CTRL_RESET);
+    expect_flag(STATUS_IDLE, 1, "disabled and drained");
+    write_table(0, TABLE_RESET);
+    write_ctrl(CTRL_RESET | CTRL_CLEAR);
+    expect_flag(STATUS_IDLE, 0, "after a CLEAR while disabled");
+    over_return(2);
+    expect_flag(STATUS_IDLE, 1, "after an over-return while disabled");
+    write_ctrl(CTRL_RUN);
+    expect_flag(STATUS_EMPTY, 1, "enabled again");
+  endtask
+
+  // The flag through traffic, set before it or by an over-return on an
+  // idle port in its midst, and never set by credits returned within 8
+  task automatic flag_in_traffic();
+    set_credit_delay(1, 8);
+    background_traffic(8, 30);
+    wait_mid_traffic(20);
+    expect_flag_moving(1, 6, "in traffic with the flag set");
+    drain(20000, "traffic with the flag set");
+    settle();
+    expect_flag(STATUS_EMPTY, 1, "after traffic with the flag set");
+
+    // Records held for credits on qout1
+    feed_port(1, 1, 1, 20);
+    adapter[1].hold = 1;
+    wait_cycles(150);
+    expect_flag(STATUS_EMPTY & ~32'h0000_0220, 1, "with qout1 out of credits");
+    adapter[1].release_all(cycle + 1);
+    drain(2000, "qout1 out of credits");
+    settle();
+
+    write_ctrl(CTRL_RUN | CTRL_CLEAR);
+    for (int d = 0; d < 3; d++) begin
+      feed_port(d, d, 4, 60);
+    end
+    wait_mid_traffic(20);
+    expect_flag_moving(0, 4, "in traffic after a CLEAR");
+    adapter[3].extra = 1;
+    wait_cycles(8);
+    expect_flag_moving(1, 4, "in traffic after an over-return on idle qout3");
+    drain(20000, "traffic around an over-return");
+    settle();
+    expect_flag(STATUS_EMPTY, 1, "after traffic around an over-return");
+    check_counters("after traffic around an over-return");
+    set_credit_delay(4, 4);
+  endtask
+
+  // CLEAR against an over-return given 0 to 7 cycles after the address
+  // phase, which sweeps it across the cycle in which the CLEAR acts. A
+  // source enable cleared by the same write marks that cycle at qin_ready,
+  // as in the counter case of the register run. The error counts, and sets
+  // the flag, from the cycle of the access on. An earlier error on another
+  // port sets the flag beforehand, so that a CLEAR that fails to act is seen.
+  task automatic flag_clear_sweep();
+    int same, earlier, later;
+    same    = 0;
+    earlier = 0;
+    later   = 0;
+    for (int pass = 0; pass < 3; pass++) begin
+      for (int lead = 0; lead < 8; lead++) begin
+        fred_ahb_request request;
+        logic [31:0]     value;
+        int              d, s, distance;
+        int unsigned     ready_low, access;
+        bit              counted;
+
+        d     = (lead + pass) % 4;
+        s     = (lead + 2 * pass + 1) % 4;
+        value = (CTRL_RUN & ~(32'h10 << s)) | CTRL_CLEAR;
+        over_return((d + 1) % 4);
+        if (qin_ready[s] !== 1'b1) begin
+          fail($sformatf("qin%0d not ready before the CLEAR", s));
+          return;
+        end
+
+        request   = new(1, CTRL, value);
+        ready_low = 0;
+        ahb_queue.push_back(request);
+        fork
+          begin
+            while (request.address_core_cycle == 0 || cycle < request.address_core_cycle + 32'(lead)) begin
+              @(core_tick);
+            end
+            adapter[d].extra = 1;
+          end
+          for (int i = 0; i < 600 && ready_low == 0; i++) begin
+            @(negedge clk_core);
+            if (qin_ready[s] !== 1'b1) begin
+              ready_low = cycle;
+            end
+          end
+          while (!request.done) begin
+            @(fabric_tick);
+          end
+        join
+        settle();
+        if (request.error || ready_low == 0) begin
+          fail($sformatf("CLEAR with qin%0d disabled: %s, qin%0d_ready %s", s, request.error ? "ERROR" : "OKAY",
+                         s, ready_low == 0 ? "did not fall" : "fell"));
+          return;
+        end
+
+        // The over-return is on the port two cycles after the bench gives it
+        access   = ready_low - 1;
+        distance = int'(credit_error_cycle[d] + 2) - int'(access);
+        counted  = distance >= 0;
+        same    += distance == 0;
+        earlier += distance == -1;
+        later   += distance > 0;
+        ctrl_written(value);
+        if (counted) begin
+          count_credit_errors[d] = 1;
+          credit_flag            = 1;
+        end
+        expect_flag(STATUS_EMPTY, counted,
+                    $sformatf("after a CLEAR with an over-return on qout%0d %0d cycles from its access", d, distance));
+        for (int port = 0; port < 4; port++) begin
+          expect_read(CREDIT_ERRORS0 + 12'(4 * port), count_credit_errors[port],
+                      $sformatf("CREDIT_ERRORS_%0d after a CLEAR with an over-return on qout%0d %0d cycles from its access",
+                                port, d, distance));
+        end
+        write_ctrl(CTRL_RUN);
+      end
+    end
+    note($sformatf("over-return against a CLEAR: %0d in the cycle of the access, %0d in the cycle before, %0d later",
+                   same, earlier, later));
+    if (same == 0 || earlier == 0) begin
+      fail("over-return never in the cycle of a CLEAR or the one before");
+    end
+  endtask
+
+  // Fabric reset at its minimum length, with a STATUS read in the first
+  // address phase that the slave takes after it
+  task automatic fabric_reset_read(int error_port, output fred_ahb_request first);
+    int unsigned fall_cycle, fall_edge, release_edge;
+    assert_fabric_reset();
+    fall_cycle = cycle;
+    fall_edge  = fabric_edge;
+    if (error_port >= 0) begin
+      adapter[error_port].extra = 1;
+    end
+    release_fabric_reset(fall_cycle, fall_edge, release_edge);
+    first = new(0, STATUS, '0);
+    first.drive_edge = release_edge + 3;
+    ahb_run(first);
+    if (first.address_edge != release_edge + 4 || first.error) begin
+      fail($sformatf("STATUS read after a fabric reset addressed %0d edges after the release: %s",
+                     first.address_edge - release_edge, first.error ? "ERROR" : "OKAY"));
+    end
+  endtask
+
+  // The fabric reset alone keeps the flag, set or clear, and an over-return
+  // while it lasts sets the flag
+  task automatic flag_fabric_reset();
+    for (int mode = 0; mode < 3; mode++) begin
+      fred_ahb_request first;
+      bit              flag;
+
+      if (mode == 0) begin
+        over_return(3);
+      end else begin
+        write_ctrl(CTRL_RUN | CTRL_CLEAR);
+      end
+      fabric_reset_read((mode == 2) ? 1 : -1, first);
+      flag = mode != 1;
+      if (!first.error && first.rdata !== (STATUS_EMPTY | (flag ? STATUS_CREDIT_ERROR : 32'h0))) begin
+        fail($sformatf("STATUS in the first access after a fabric reset: %08h, expected the flag at %0d", first.rdata, flag));
+      end
+      expect_flag(STATUS_EMPTY, flag, "after a fabric reset");
+      check_counters("after a fabric reset");
+    end
+  endtask
+
+  // A CLEAR cut by a fabric reset in every cycle of its transfer. The write
+  // was addressed before the reset fell, so it must take effect.
+  task automatic flag_fabric_reset_cut();
+    fred_ahb_request probe;
+    int              cycles;
+
+    probe = new(0, ID, '0);
+    ahb_run(probe);
+    cycles = probe.done_edge - probe.address_edge;
+    for (int k = 0; k <= cycles + 1; k++) begin
+      fred_ahb_request cut;
+      fred_ahb_request first;
+
+      over_return(k % 4);
+      cut = new(1, CTRL, CTRL_RUN | CTRL_CLEAR);
+      ahb_queue.push_back(cut);
+      while (cut.address_edge == 0 || fabric_edge < cut.address_edge + 32'(k)) begin
+        @(fabric_tick);
+      end
+      #(fabric_ns * (0.1 + 0.8 * ((k * 37) % 10) / 10.0));
+      fabric_reset_read(-1, first);
+      ctrl_written(CTRL_RUN | CTRL_CLEAR);
+      if (!first.error && first.rdata !== STATUS_EMPTY) begin
+        fail($sformatf("STATUS after a CLEAR cut by a fabric reset %0d fabric cycles after its address phase: %08h, expected %08h",
+                       k, first.rdata, STATUS_EMPTY));
+      end
+      check_counters($sformatf("after a CLEAR cut by a fabric reset %0d fabric cycles after its address phase", k));
+    end
+  endtask
+
+  // The core reset alone clears the flag. A STATUS read addressed at each
+  // of the first ten fabric edges after the release may get ERROR within 8
+  // cycles, and with OKAY must find the flag clear.
+  task automatic flag_core_reset_sweep();
+    int okay, refused;
+    okay    = 0;
+    refused = 0;
+    for (int k = 1; k <= 10; k++) begin
+      fred_ahb_request first;
+      int unsigned     release_edge;
+
+      over_return(k % 4);
+      expect_flag(STATUS_EMPTY, 1, "before a core reset");
+      assert_core_reset();
+      while (!(core_since_fall >= 32 && fabric_edge - fabric_edge_at_core_fall >= 16)) begin
+        @(fabric_tick);
+      end
+      first = new(0, STATUS, '0);
+      first.drive_edge = fabric_edge + 32'(k);
+      ahb_queue.push_back(first);
+      @(fabric_tick);
+      release_edge = fabric_edge;
+      #((k % 2) ? 0.9 * fabric_ns : 0.1);
+      release_core_reset();
+      while (!first.done) begin
+        @(fabric_tick);
+      end
+      if (first.address_edge != release_edge + 32'(k)) begin
+        fail($sformatf("STATUS read after a core reset addressed %0d fabric edges after the release, expected %0d",
+                       first.address_edge - release_edge, k));
+      end
+      if (first.error) begin
+        refused++;
+        if (k > 8) begin
+          fail($sformatf("STATUS read %0d fabric edges after a core reset: ERROR", k));
+        end
+      end else begin
+        okay++;
+        if (first.rdata !== STATUS_IDLE) begin
+          fail($sformatf("STATUS read %0d fabric edges after a core reset: %08h, expected %08h", k, first.rdata, STATUS_IDLE));
+        end
+      end
+      while (fabric_edge < release_edge + 9) begin
+        @(fabric_tick);
+      end
+      expect_flag(STATUS_IDLE, 0, "after a core reset");
+      check_counters("after a core reset");
+      write_ctrl(CTRL_RUN);
+    end
+    note($sformatf("STATUS read in the first fabric cycles after a core reset: %0d OKAY, %0d ERROR", okay, refused));
+  endtask
+
+  task automatic flag_both_resets();
+    fred_ahb_request first;
+    int unsigned     fall_cycle, fall_edge, release_edge;
+
+    over_return(0);
+    assert_fabric_reset();
+    assert_core_reset();
+    fall_cycle = cycle;
+    fall_edge  = fabric_edge;
+    wait_core_reset_length();
+    release_fabric_reset(fall_cycle, fall_edge, release_edge);
+    release_core_reset();
+    first = new(0, STATUS, '0);
+    first.drive_edge = release_edge + 3;
+    ahb_run(first);
+    if (first.address_edge != release_edge + 4) begin
+      fail($sformatf("STATUS read after both resets addressed %0d edges after the release", first.address_edge - release_edge));
+    end
+    if (!first.error && first.rdata !== STATUS_IDLE) begin
+      fail($sformatf("STATUS in the first access after both resets: %08h, expected %08h", first.rdata, STATUS_IDLE));
+    end
+    repeat (10) @(fabric_tick);
+    expect_flag(STATUS_IDLE, 0, "after both resets");
+    write_ctrl(CTRL_RUN);
+    over_return(1);
+    expect_flag(STATUS_EMPTY, 1, "after an over-return that follows both resets");
+  endtask
+
+  task automatic run_credit_flag();
+    flag_each_port();
+    flag_other_writes();
+    flag_in_traffic();
+    flag_clear_sweep();
+    flag_fabric_reset();
+    flag_fabric_reset_cut();
+    flag_core_reset_sweep();
+    flag_both_resets();
+  endtask
+
+  // ==========================================================================
   // Register run
   // ==========================================================================
 
@@ -2870,6 +3241,7 @@
       "fabric_reset": fabric_phase_ns = 0.777;
       "both_resets":  fabric_phase_ns = 1.501;
       "throttle":     fabric_phase_ns = 0.613;
+      "credit_flag":  fabric_phase_ns = 0.839;
       default:        fabric_phase_ns = 0.500;
     endcase
     fabric_phase_ns += 0.173 * (seed - 1);
@@ -2961,6 +3333,11 @@
             u_throttle.both_resets_case();
           end
           "throttle":     u_throttle.run_throttle();
+          "credit_flag": begin
+            run_credits();
+            u_throttle.credit_case();
+            run_credit_flag();
+          end
           default:        fail($sformatf("unknown test %s", test_name));
         endcase
         if (!model.drained()) begin

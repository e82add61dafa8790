diff -ruN a/designs/fse_top_metal.json b/designs/fse_top_metal.json
--- a/designs/fse_top_metal.json
+++ b/designs/fse_top_metal.json
@@ -0,0 +1,104 @@
+{
+  "top": "fse_top",
+  "files": [
+    "build/metal/src/rtl/fse_pkg.sv",
+    "build/metal/src/rtl/fse_sram.sv",
+    "build/metal/src/rtl/fse_clock_gate.sv",
+    "build/metal/src/rtl/fse_sync.sv",
+    "build/metal/src/rtl/fse_reset_sync.sv",
+    "build/metal/src/rtl/fse_fifo.sv",
+    "build/metal/src/rtl/fse_size_bin.sv",
+    "build/metal/src/rtl/fse_gap_bin.sv",
+    "build/metal/src/rtl/fse_bank_update.sv",
+    "build/metal/src/rtl/fse_bank.sv",
+    "build/metal/src/rtl/fse_bank_steer.sv",
+    "build/metal/src/rtl/fse_drain.sv",
+    "build/metal/src/rtl/fse_slice_regs.sv",
+    "build/metal/src/rtl/fse_slice.sv",
+    "build/metal/src/rtl/fse_reset_ctrl.sv",
+    "build/metal/src/rtl/fse_cfg_front.sv",
+    "build/metal/src/rtl/fse_cfg_regs.sv",
+    "build/metal/src/rtl/fse_record_port.sv",
+    "build/metal/src/rtl/fse_slice_arbiter.sv",
+    "build/metal/src/rtl/fse_link_stage.sv",
+    "build/metal/src/rtl/fse_time_base.sv",
+    "build/metal/src/rtl/fse_sweep.sv",
+    "build/metal/src/rtl/fse_drain_buffer.sv",
+    "build/metal/src/rtl/fse_drain_merge.sv",
+    "build/metal/src/rtl/fse_vector_buffer.sv",
+    "build/metal/src/rtl/fse_axis_out.sv",
+    "build/metal/src/rtl/fse_top.sv"
+  ],
+  "inc": [],
+  "clocks": [
+    {
+      "port": "clk",
+      "period_ns": 0.74074,
+      "target_ns": 0.74074
+    },
+    {
+      "port": "cfg_clk",
+      "period_ns": 4.0,
+      "target_ns": 4.0
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "more_resets": [
+    {
+      "port": "cfg_rst_n",
+      "active": "low",
+      "sync": false
+    }
+  ],
+  "bench": {
+    "top": "fse_tb",
+    "files": [
+      "build/metal/src/model/fse_model.sv",
+      "build/metal/src/tb/fse_scoreboard.sv",
+      "build/metal/src/tb/fse_axis_sink.sv",
+      "build/metal/src/tb/fse_tb.sv"
+    ],
+    "inc": [],
+    "data": [],
+    "seconds": 40,
+    "plusargs": [
+      "+test=workload",
+      "+test=random_rate",
+      "+test=same_flow",
+      "+test=flush_traffic",
+      "+test=time_base",
+      "+test=drain_one_slice",
+      "+test=long_flow",
+      "+test=axis_backpressure",
+      "+test=resets",
+      "+test=reset_cfg_cycles",
+      "+test=model_cases",
+      "+test=registers"
+    ]
+  },
+  "spec": "doc/spec.rst",
+  "model": "build/metal/src/model/fse_model.sv",
+  "macros": [
+    "fakeram_256x128",
+    "fse_slice"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/fse_top.vars.tcl",
+    "sdc": [
+      "constraints/fse_top.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_records_per_cycle",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
diff -ruN a/model/fse_model.sv b/model/fse_model.sv
--- a/model/fse_model.sv
+++ b/model/fse_model.sv
@@ -342,6 +342,7 @@
   localparam bit [7:0] M_ADDR_VECTOR_COUNT   = 8'h11;
 
   localparam bit [31:0] M_ID_BASE            = 32'h4653_4501;
+  localparam bit [31:0] M_ID_METAL           = 32'h4653_4511;
   localparam bit [31:0] M_CONTROL_RESET      = 32'h0000_01FF;
   localparam bit [31:0] M_NS_PER_CYCLE_RESET = 32'h00BD_9C54;
   localparam bit [31:0] M_TIMEOUT_RESET      = 32'h05F5_E100;
@@ -352,6 +353,7 @@
   localparam int M_STATUS_INIT_DONE     = 0;
   localparam int M_STATUS_NOW_LOADED    = 1;
   localparam int M_STATUS_FLUSH_BUSY    = 2;
+  localparam int M_STATUS_VECTOR_FULL   = 3;
   localparam int M_STATUS_LEVEL_LSB     = 8;
 
   // Registers whose value the model holds exactly; the others count or
@@ -361,6 +363,7 @@
     bit [31:0] ns_per_cycle;
     bit [31:0] timeout_ns;
     bit [31:0] sweep_interval;
+    bit        vector_full;
 
     function new();
       reset();
@@ -371,6 +374,7 @@
       ns_per_cycle   = M_NS_PER_CYCLE_RESET;
       timeout_ns     = M_TIMEOUT_RESET;
       sweep_interval = M_SWEEP_RESET;
+      vector_full    = 1'b0;
     endfunction
 
     function bit is_mapped(bit [7:0] address);
@@ -397,14 +401,27 @@
         M_ADDR_NS_PER_CYCLE:   ns_per_cycle   = data;
         M_ADDR_TIMEOUT_NS:     timeout_ns     = {2'd0, data[29:0]};
         M_ADDR_SWEEP_INTERVAL: sweep_interval = {8'd0, data[23:0]};
+        M_ADDR_STATUS:         vector_full    = vector_full && !data[M_STATUS_VECTOR_FULL];
         default: ;
       endcase
     endfunction
 
+    // VECTOR_FULL is set by any cycle at 256, which the bench reports when
+    // it knows of one, and reads as the flag or the level's bit 8. A
+    // clearing write that met a cycle at 256 is reported after it.
+    function void level_at(bit [8:0] level);
+      if (level[8])
+        vector_full = 1'b1;
+    endfunction
+
+    function bit vector_full_read(bit [8:0] level);
+      return vector_full || level[8];
+    endfunction
+
     // Expected read of a static register, FLUSH read as 0
     function bit [31:0] read(bit [7:0] address);
       case (address)
-        M_ADDR_ID:             return M_ID_BASE;
+        M_ADDR_ID:             return M_ID_METAL;
         M_ADDR_CONTROL:        return control;
         M_ADDR_NS_PER_CYCLE:   return ns_per_cycle;
         M_ADDR_TIMEOUT_NS:     return timeout_ns;
diff -ruN a/rtl/fse_cfg_regs.sv b/rtl/fse_cfg_regs.sv
--- a/rtl/fse_cfg_regs.sv
+++ b/rtl/fse_cfg_regs.sv
@@ -55,7 +55,7 @@
   localparam logic [7:0]  ADDR_DROP_COUNT     = 8'h10;
   localparam logic [7:0]  ADDR_VECTOR_COUNT   = 8'h11;
 
-  localparam logic [31:0] ID_VALUE            = 32'h4653_4501;
+  localparam logic [31:0] ID_VALUE            = 32'h4653_4511;
   localparam logic [31:0] NS_PER_CYCLE_RESET  = 32'h00BD_9C54;
   localparam logic [23:0] SWEEP_RESET         = 24'h00_0400;
 
@@ -224,6 +224,21 @@
   end
 
   // --------------------------------------------------------------------------
+  // Vector buffer full flag
+  // --------------------------------------------------------------------------
+
+  logic vector_full_q;
+
+  // A clearing write in a cycle at 256 leaves the flag set
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      vector_full_q <= 1'b0;
+    end else begin
+      vector_full_q <= vector_level[8] || (vector_full_q && !(write_strobe && addr_q == ADDR_STATUS && wdata_q[3]));
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read data
   // --------------------------------------------------------------------------
 
@@ -234,12 +249,14 @@
   // A write of FLUSH reads back 1 in the cycle before the sweep unit starts
   assign flush_running = flush_busy || flush_start_q;
 
+  // The flag is set one edge after the level reaches 256, so VECTOR_FULL
+  // also reads the level's bit 8 to be seen in that first cycle
   always_comb begin
     read_value = 32'd0;
     case (addr_q)
       ADDR_ID:             read_value = ID_VALUE;
       ADDR_CONTROL:        read_value = {22'd0, flush_running, sweep_enable_q, port_enable_q};
-      ADDR_STATUS:         read_value = {15'd0, vector_level, 5'd0, flush_running, now_loaded, init_done};
+      ADDR_STATUS:         read_value = {15'd0, vector_level, 4'd0, vector_full_q || vector_level[8], flush_running, now_loaded, init_done};
       ADDR_NS_PER_CYCLE:   read_value = ns_per_cycle_q;
       ADDR_TIMEOUT_NS:     read_value = {2'b00, timeout_q};
       ADDR_SWEEP_INTERVAL: read_value = {8'd0, interval_q};
diff -ruN a/tb/fse_tb.sv b/tb/fse_tb.sv
--- a/tb/fse_tb.sv
+++ b/tb/fse_tb.sv
@@ -158,6 +158,13 @@
   bit           record_vector_flows;
   bit [11:0]    vector_flows[$];
 
+  // VECTOR_FULL cases
+  longint       clk_rises;
+  int           full_cases;
+  int           full_case_errors;
+  string        full_case_name;
+  int           full_flows;
+
   fse_axis_sink u_sink (
     .clk           (clk),
     .rst_n         (rst_n),
@@ -268,6 +275,10 @@
     end
   end
 
+  // Rises of clk, against which accesses are timed
+  always @(posedge clk)
+    clk_rises++;
+
   // Edges seen while each reset is asserted
   always @(posedge clk)
     if (rst_n === 1'b0)
@@ -1369,7 +1380,7 @@
         // An access in the first cfg_clk cycle after the reset
         @(negedge cfg_clk);
         cfg_access(1'b0, M_ADDR_ID, 32'd0, data, done);
-        if (!done || data != M_ID_BASE)
+        if (!done || data != M_ID_METAL)
           fail($sformatf("reset kind %0d step %0d: ID read returned %08h", kind, step, data));
         if (kind != 1)
           wait (port_live);
@@ -1834,6 +1845,435 @@
         fail($sformatf("slice %0d: %0d of 16 aged flows timed out in the walk", s, count[s]));
   endtask
 
+  // --------------------------------------------------------------------------
+  // registers: VECTOR_FULL
+  // --------------------------------------------------------------------------
+
+  task automatic full_case_start(string name);
+    full_case_name   = name;
+    full_case_errors = errors + board.errors + sink_errors;
+  endtask
+
+  task automatic full_case_end();
+    int found;
+    found = errors + board.errors + sink_errors - full_case_errors;
+    if (found == 0) begin
+      full_cases++;
+      $display("vector_full case %s: passed", full_case_name);
+    end else begin
+      $display("vector_full case %s: %0d errors", full_case_name, found);
+    end
+  endtask
+
+  function automatic bit [8:0] level_of(bit [31:0] status);
+    return status[M_STATUS_LEVEL_LSB +: 9];
+  endfunction
+
+  // A read of STATUS, whose bit 3 the register model predicts while the
+  // bench alone moves the level
+  task automatic status_check(string where, output bit [31:0] status);
+    reg_read(M_ADDR_STATUS, status);
+    regs.level_at(level_of(status));
+    if (status[M_STATUS_VECTOR_FULL] != regs.vector_full_read(level_of(status)))
+      fail($sformatf("%s: STATUS %08h, VECTOR_FULL expected %0d", where, status,
+                     regs.vector_full_read(level_of(status))));
+  endtask
+
+  // With the export held the level does not move during the write, so the
+  // level returned is the one that the write met
+  task automatic status_write(string where, bit [31:0] data, output bit [31:0] status);
+    bit done;
+    regs.write(M_ADDR_STATUS, data);
+    cfg_access(1'b1, M_ADDR_STATUS, data, status, done);
+    regs.level_at(level_of(status));
+    if (!done)
+      fail($sformatf("%s: write of %08h to STATUS not acknowledged", where, data));
+    else if (status[M_STATUS_VECTOR_FULL] != regs.vector_full_read(level_of(status)))
+      fail($sformatf("%s: write of %08h to STATUS returned %08h, VECTOR_FULL expected %0d", where,
+                     data, status, regs.vector_full_read(level_of(status))));
+  endtask
+
+  // Beats let out through the held export, three to a vector
+  task automatic export_beats(int beats);
+    @(posedge clk);
+    hold_off = 1'b0;
+    repeat (beats) @(posedge clk);
+    hold_off = 1'b1;
+  endtask
+
+  // The level once two reads 100 cycles apart agree
+  task automatic settled_level(output int level);
+    bit [31:0] status;
+    int        previous;
+    int        rounds;
+    status_check("level", status);
+    rounds = 0;
+    do begin
+      previous = level_of(status);
+      repeat (100) @(negedge clk);
+      status_check("level", status);
+      rounds++;
+    end while (level_of(status) != previous && rounds < 20);
+    level = level_of(status);
+  endtask
+
+  // With the export held, end-of-flow records of new flows raise the level
+  // and whole vectors let out lower it
+  task automatic level_to(int target);
+    int level;
+    int rounds;
+
+    settled_level(level);
+    rounds = 0;
+    while (level != target && rounds < 8) begin
+      if (level < target) begin
+        for (int i = 0; i < target - level; i++) begin
+          port_q[full_flows % 8].push_back(entry(flow_addr(full_flows % 4, (full_flows / 4) % 4,
+                                                           128 + (full_flows / 16) % 64),
+                                                 14'd64, 1'b1, 0, 0));
+          full_flows++;
+        end
+        credits_home();
+      end else begin
+        export_beats(3 * (level - target));
+      end
+      settled_level(level);
+      rounds++;
+    end
+    if (level != target)
+      fail($sformatf("VECTOR_LEVEL %0d, not brought to %0d", level, target));
+  endtask
+
+  // One STATUS access timed against an event on clk, and the offset in clk
+  // rises from the event to the rise that first samples the request. The
+  // record event sends a record to a buffer one short of full, at a rise
+  // that is a multiple of 16, so that the banks' slots meet it alike every
+  // time, and the request follows lead rises later. The export event lets
+  // two vectors out of a full buffer lead rises after the request is
+  // raised. The phase of cfg_clk moves the offset by a rise or two between
+  // calls with the same lead.
+  task automatic timed_status(bit write, bit let_out, int lead, output bit [31:0] status,
+                              output int offset);
+    longint event_rise;
+    longint request_rise;
+    bit     done;
+
+    if (!let_out) begin
+      do begin
+        @(posedge clk);
+        #(0.05);
+      end while (clk_rises % 16 != 15);
+      event_rise = clk_rises + 1;
+      port_q[0].push_back(entry(flow_addr(0, 0, 250), 14'd64, 1'b1, 0, 0));
+      repeat (lead) @(posedge clk);
+    end
+
+    @(negedge cfg_clk);
+    if (write)
+      regs.write(M_ADDR_STATUS, 32'h0000_0008);
+    fork
+      cfg_access(write, M_ADDR_STATUS, 32'h0000_0008, status, done);
+      begin
+        @(posedge cfg_clk);
+        #(0.01);
+        request_rise = clk_rises + 1;
+      end
+      if (let_out) begin
+        repeat (lead) @(posedge clk);
+        #(0.05);
+        event_rise = clk_rises + 1;
+        hold_off   = 1'b0;
+        repeat (6) @(posedge clk);
+        hold_off = 1'b1;
+      end
+    join
+    offset = int'(request_rise - event_rise);
+    if (!done)
+      fail($sformatf("timed access at offset %0d not acknowledged", offset));
+  endtask
+
+  // The access swept over the level's step, one offset at a time, until
+  // two neighbouring offsets straddle it. Kind 0 is a read and kind 1 a
+  // clearing write as the level rises to 256 with the flag clear, kind 2 a
+  // clearing write as it falls from 256 with the flag set.
+  task automatic full_sweep(int kind);
+    bit [31:0] status;
+    bit [31:0] after;
+    int        offset;
+    int        lead;
+    int        tries;
+    bit        found;
+    bit        beyond;
+    bit        expected;
+    int        level_seen[int];
+    bit        bit_seen[int];
+    bit        after_seen[int];
+    int        lowest;
+    int        highest;
+
+    lead  = (kind == 2) ? 0 : 16;
+    tries = 0;
+    found = 1'b0;
+    while (!found && tries < 60) begin
+      if (kind == 2) begin
+        level_to(256);
+      end else begin
+        level_to(255);
+        status_write("sweep start", 32'h0000_0008, status);
+      end
+
+      timed_status(kind != 0, kind == 2, lead, status, offset);
+      if (level_seen.exists(offset) && level_seen[offset] != level_of(status))
+        fail($sformatf("sweep %0d: offset %0d returned level %0d, before %0d", kind, offset,
+                       level_of(status), level_seen[offset]));
+      level_seen[offset] = level_of(status);
+      bit_seen[offset]   = status[M_STATUS_VECTOR_FULL];
+      lowest             = (tries == 0 || offset < lowest) ? offset : lowest;
+      highest            = (tries == 0 || offset > highest) ? offset : highest;
+      note($sformatf("sweep %0d: lead %0d offset %0d STATUS %08h", kind, lead, offset, status));
+
+      // Rising with the flag clear, bit 3 follows the level exactly
+      if (kind != 2) begin
+        if (status[M_STATUS_VECTOR_FULL] != (level_of(status) == 9'd256))
+          fail($sformatf("sweep %0d: offset %0d returned STATUS %08h", kind, offset, status));
+        regs.level_at(level_of(status));
+        beyond = level_of(status) == 9'd256;
+      end else begin
+        repeat (60) @(negedge clk);
+        reg_read(M_ADDR_STATUS, after);
+        after_seen[offset] = after[M_STATUS_VECTOR_FULL];
+        regs.vector_full   = after[M_STATUS_VECTOR_FULL];
+        beyond = level_of(status) == 9'd256;
+      end
+
+      foreach (level_seen[o])
+        if (level_seen.exists(o - 1) && (level_seen[o - 1] == 256) != (level_seen[o] == 256))
+          found = 1'b1;
+      if (kind == 2)
+        lead = beyond ? lead - 2 : lead + 1;
+      else
+        lead = beyond ? lead - 2 : lead + ((tries < 4 || lead < 8) ? 4 : 1);
+      lead = (lead < 0) ? 0 : lead;
+      tries++;
+    end
+    if (!found)
+      fail($sformatf("sweep %0d: no two neighbouring offsets straddle the level's step in %0d tries",
+                     kind, tries));
+
+    // Falling, the write keeps the flag exactly when its strobe met a cycle
+    // at 256, which is the cycle that the access one offset earlier returned
+    if (kind == 2)
+      foreach (level_seen[o]) begin
+        if (level_seen.exists(o - 1))
+          expected = level_seen[o - 1] == 9'd256;
+        else if (level_seen[o] == 9'd256)
+          expected = 1'b1;
+        else
+          continue;
+        if (bit_seen[o] != expected || after_seen[o] != expected)
+          fail($sformatf("sweep 2: offset %0d returned level %0d and bit 3 %0d, then read %0d, expected %0d",
+                         o, level_seen[o], bit_seen[o], after_seen[o], expected));
+      end
+    $display("vector_full sweep %0d: %0d tries, offsets %0d to %0d", kind, tries, lowest, highest);
+  endtask
+
+  // A clearing write with cfg_rst_n asserted at each point of it. A write
+  // whose request no cfg_clk edge sampled cannot reach the core, and one
+  // that was acknowledged has taken effect. In between either outcome is
+  // allowed, so the master reads STATUS before it repeats the write.
+  task automatic full_cfg_reset_sweep();
+    bit [31:0] status;
+    bit        done;
+    bit        sampled;
+    bit        sampled_before;
+    bit        acked_before;
+    int        kept;
+    int        cleared;
+    int        unsampled;
+    int        acked;
+
+    kept      = 0;
+    cleared   = 0;
+    unsampled = 0;
+    acked     = 0;
+    for (int step = 0; step < 40; step++) begin
+      level_to(256);
+      level_to(255);
+      @(negedge cfg_clk);
+      sampled = 1'b0;
+      fork
+        cfg_access(1'b1, M_ADDR_STATUS, 32'h0000_0008, status, done);
+        begin
+          fork
+            begin
+              @(posedge cfg_clk);
+              sampled = 1'b1;
+            end
+          join_none
+          #(0.25 + 1.1 * step);
+          sampled_before = sampled;
+          acked_before   = cfg_ack_seen;
+          cfg_reset();
+        end
+      join
+
+      @(negedge cfg_clk);
+      reg_read(M_ADDR_STATUS, status);
+      if (!sampled_before && !status[M_STATUS_VECTOR_FULL])
+        fail($sformatf("cfg_rst_n step %0d: a write cut off before its request was sampled cleared VECTOR_FULL",
+                       step));
+      if (acked_before && status[M_STATUS_VECTOR_FULL])
+        fail($sformatf("cfg_rst_n step %0d: VECTOR_FULL set after the clearing write was acknowledged",
+                       step));
+      unsampled += !sampled_before;
+      acked     += acked_before;
+      regs.vector_full = status[M_STATUS_VECTOR_FULL];
+      if (status[M_STATUS_VECTOR_FULL]) begin
+        kept++;
+        status_write("repeated clear", 32'h0000_0008, status);
+      end else begin
+        cleared++;
+      end
+    end
+    $display("vector_full cfg_rst_n sweep: %0d steps, %0d kept, %0d cleared, %0d before the request was sampled, %0d after the acknowledge",
+             kept + cleared, kept, cleared, unsampled, acked);
+    if (unsampled == 0 || acked == 0 || unsampled + acked == kept + cleared)
+      fail("cfg_rst_n sweep: the steps do not span the write");
+  endtask
+
+  task automatic check_vector_full();
+    bit [31:0] data;
+    bit [31:0] status;
+    bit [31:0] previous;
+
+    // Sweeps off, so that nothing but the bench's records reaches the banks
+    reg_write(M_ADDR_CONTROL, 32'h0000_00FF);
+    hold_off = 1'b1;
+
+    full_case_start("ID of the metal change");
+    reg_read(M_ADDR_ID, data);
+    if (data != 32'h4653_4511)
+      fail($sformatf("ID %08h", data));
+    full_case_end();
+
+    full_case_start("set by a full buffer");
+    status_check("empty", status);
+    if (status[M_STATUS_VECTOR_FULL])
+      fail($sformatf("VECTOR_FULL set after reset, STATUS %08h", status));
+    level_to(256);
+    status_check("full", status);
+    if (!status[M_STATUS_VECTOR_FULL])
+      fail($sformatf("VECTOR_FULL clear with the buffer full, STATUS %08h", status));
+    full_case_end();
+
+    full_case_start("held after the buffer drains");
+    hold_off = 1'b0;
+    export_quiet(100);
+    hold_off = 1'b1;
+    status_check("drained", status);
+    if (!status[M_STATUS_VECTOR_FULL] || level_of(status) != 0)
+      fail($sformatf("STATUS %08h after the buffer drained", status));
+    full_case_end();
+
+    full_case_start("kept by reads");
+    for (int i = 0; i < 3; i++)
+      status_check("read again", status);
+    full_case_end();
+
+    full_case_start("kept by writes of 0 to bit 3");
+    status_check("before", previous);
+    status_write("write of 0", 32'h0000_0000, status);
+    if (status != previous)
+      fail($sformatf("write of 0 to STATUS returned %08h, read before %08h", status, previous));
+    status_write("write of all but bit 3", 32'hFFFF_FFF7, status);
+    if (status != previous)
+      fail($sformatf("write of fffffff7 to STATUS returned %08h, read before %08h", status, previous));
+    status_check("after", status);
+    if (status != previous)
+      fail($sformatf("STATUS %08h after writes of 0 to bit 3, before %08h", status, previous));
+    full_case_end();
+
+    full_case_start("kept by writes to other registers");
+    reg_write(M_ADDR_ID, 32'hFFFF_FFFF);
+    reg_write(M_ADDR_CONTROL, 32'h0000_00FF);
+    reg_write(M_ADDR_SWEEP_INTERVAL, 32'h0000_0008);
+    reg_write(M_ADDR_BURST_GAP_NS, 32'hFFFF_FFFF);
+    reg_write(M_ADDR_NOW, 32'hFFFF_FFFF);
+    reg_write(8'h12, 32'hFFFF_FFFF);
+    reg_write(8'h82, 32'hFFFF_FFFF);
+    reg_write(8'hFF, 32'hFFFF_FFFF);
+    status_check("other writes", status);
+    if (!status[M_STATUS_VECTOR_FULL])
+      fail($sformatf("STATUS %08h after writes to other registers", status));
+    full_case_end();
+
+    full_case_start("cleared by a write of 1");
+    status_write("clear", 32'h0000_0008, status);
+    if (status[M_STATUS_VECTOR_FULL])
+      fail($sformatf("clearing write returned %08h", status));
+    status_check("cleared", status);
+    full_case_end();
+
+    full_case_start("set again by a refill");
+    level_to(256);
+    level_to(255);
+    status_check("refilled", status);
+    if (!status[M_STATUS_VECTOR_FULL])
+      fail($sformatf("STATUS %08h after a refill", status));
+    status_write("clear", 32'h0000_0008, status);
+    full_case_end();
+
+    full_case_start("kept by a clearing write while full");
+    level_to(256);
+    status_write("clear while full", 32'h0000_0008, status);
+    if (!status[M_STATUS_VECTOR_FULL])
+      fail($sformatf("clearing write with the buffer full returned %08h", status));
+    level_to(255);
+    status_check("after the write while full", status);
+    if (!status[M_STATUS_VECTOR_FULL])
+      fail($sformatf("STATUS %08h after a clearing write met a full buffer", status));
+    full_case_end();
+
+    full_case_start("read in the first cycle at 256");
+    full_sweep(0);
+    full_case_end();
+
+    full_case_start("clearing write in the first cycle at 256");
+    full_sweep(1);
+    full_case_end();
+
+    full_case_start("clearing write in the last cycle at 256");
+    full_sweep(2);
+    full_case_end();
+
+    full_case_start("kept by cfg_rst_n alone");
+    level_to(256);
+    level_to(255);
+    cfg_reset();
+    @(negedge cfg_clk);
+    status_check("after cfg_rst_n", status);
+    if (!status[M_STATUS_VECTOR_FULL])
+      fail($sformatf("STATUS %08h after cfg_rst_n alone", status));
+    full_case_end();
+
+    full_case_start("cfg_rst_n in each cycle of a clearing write");
+    full_cfg_reset_sweep();
+    full_case_end();
+
+    full_case_start("cleared by rst_n");
+    level_to(256);
+    level_to(255);
+    core_reset();
+    wait (port_live);
+    hold_off = 1'b0;
+    status_check("after rst_n", status);
+    if (status != 32'h0000_0001)
+      fail($sformatf("STATUS %08h after rst_n", status));
+    full_case_end();
+
+    $display("FIGURE vector_full_cases %0d", full_cases);
+  endtask
+
   task automatic run_registers();
     bit [31:0] data;
     bit [31:0] now_first;
@@ -1932,6 +2372,7 @@
     if (board.outstanding() != 0)
       fail("aged flows not swept with SWEEP_INTERVAL 0");
     check_sweep_order();
+    check_vector_full();
     drain_all("registers");
   endtask
 
@@ -1981,6 +2422,9 @@
     record_vector_times = 1'b0;
     record_vector_flows = 1'b0;
     now_load_ts         = '0;
+    clk_rises           = 0;
+    full_cases          = 0;
+    full_flows          = 0;
     for (int n = 0; n < 8; n++) begin
       credits[n]     = 0;
       init_pulses[n] = 0;
@@ -2015,7 +2459,7 @@
       "resets":            begin budget = cycle + 40000;  run_resets();            end
       "reset_cfg_cycles":  begin budget = cycle + 100000; run_reset_cfg_cycles();  end
       "model_cases":       begin budget = cycle + 60000;  run_model_cases();       end
-      "registers":         begin budget = cycle + 40000;  run_registers();         end
+      "registers":         begin budget = cycle + 120000; run_registers();         end
       default:
         fail($sformatf("unknown test %s", test));
     endcase
diff -ruN a/tb/fse_xcheck_tb.sv b/tb/fse_xcheck_tb.sv
--- a/tb/fse_xcheck_tb.sv
+++ b/tb/fse_xcheck_tb.sv
@@ -235,7 +235,7 @@
     // Initialisation, an access, traffic with end-of-flow records
     wait_credits(8);
     cfg_access(1'b0, M_ADDR_ID, 32'd0, data);
-    if (data !== M_ID_BASE)
+    if (data !== M_ID_METAL)
       fail($sformatf("ID %h", data));
     cfg_access(1'b1, M_ADDR_TIMEOUT_NS, 32'd600, data);
     fork

--- a/design_x4.json
+++ b/design_x4.json
@@ -63,12 +63,12 @@
       "+test=workload",
       "+test=resets +verilator+rand+reset+2",
       "+test=apb,err_carry +regfile_preload=u_counters:tests/cases/x4/err_carry.hex",
-      "+case=x4/cm_error",
-      "+case=x4/dead_channel",
+      "+case=x4/cm_error,x4/metal_trigger",
+      "+case=x4/dead_channel,x4/metal_reset",
       "+case=x4/every_channel",
       "+case=x4/errors",
-      "+case=x4/frame_pulse",
-      "+case=x4/gmp_edges",
+      "+case=x4/frame_pulse,x4/metal_disarm",
+      "+case=x4/gmp_edges,x4/metal_meet",
       "+case=x4/restart",
       "+case=x4/swap_resize",
       "+case=x4/trace_basic"
--- a/tb/canopy_tse_tb.sv
+++ b/tb/canopy_tse_tb.sv
@@ -56,7 +56,7 @@
   localparam logic [15:0] REG_CONFIG = 16'h3F04;
   localparam logic [15:0] REG_SCRATCH = 16'h3F08;
   localparam logic [15:0] REG_CORE_STATUS = 16'h3F0C;
-  localparam logic [31:0] ID_VALUE = 32'h5453_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4502;
 
   // ports
   logic clk = 1'b0;
@@ -176,6 +176,9 @@
     end
   end
 
+  // time of a rising edge of pclk that the bench has moved, 0 for none
+  realtime pclk_rise_at = 0.0;
+
   // pclk starts at a random phase, so runs cross the domains differently
   initial begin
     #(0.05 + ($urandom % 3900) * 0.001);
@@ -193,6 +196,15 @@
         presetn_falls++;
       #(pclk_period / 2.0);
       pclk = 1'b0;
+
+      // stretch the low phase up to a moved rising edge
+      if (pclk_rise_at > 0.0) begin
+        if (pclk_rise_at - $realtime < pclk_period / 2.0)
+          fail("a pinned transfer came too late to move pclk");
+        else
+          #(pclk_rise_at - $realtime - pclk_period / 2.0);
+        pclk_rise_at = 0.0;
+      end
     end
   end
 
@@ -2790,6 +2802,8 @@
         count = $sscanf(line, "%s %h %d %h", tag, lane, cycle, cm);
         case_cm[longint'(lane) * 64'h1_0000_0000 + cycle] = cm[15:0];
       end
+      else if (is_metal_record(tag))
+        read_metal_record(tag, line, path, live);
       else if (tag == "G") begin
         count = $sscanf(line, "%s %h %d %h %h %h %h %h", tag, lane, cycle, fs, valid, channel, cm, wide);
         if (count != 8)
@@ -2803,6 +2817,9 @@
           count = $sscanf(line, "%s %h", tag, addr);
           data = '0;
         end
+        // The cases of the derivative read its ID, and this revision answers with its own.
+        if (tag == "R" && addr[15:0] == REG_ID)
+          data = ID_VALUE;
         item.cycle = (tag == "RE") ? 1 : 0;
         item.addr = addr[15:0];
         item.data = data;
@@ -2820,6 +2837,7 @@
     end
     $display("case %s: %0d records, %0d cycles, delay %0d, %0d setup writes, %0d live writes, %0d expected words",
              case_name, records, case_cycles, loop_delay, setup.size(), live.size(), case_expect.size());
+    scoreboard_for_case();
 
     foreach (setup[i])
       reg_write(setup[i].addr, setup[i].data);
@@ -2831,6 +2849,8 @@
 
     foreach (live[i]) begin
       wait (clk_edges >= traffic_base + live[i].cycle);
+      if (case_pinned.exists(live[i].cycle))
+        pin_next_transfer();
       apb_transfer(1'b1, live[i].addr, live[i].data, rdata, slverr, completed);
       if (completed && !slverr) begin
         effect.edge_no = traffic_base + live[i].cycle + 40;
@@ -2852,6 +2872,160 @@
     end
   endtask
 
+  // metal revision cases
+
+  // reads during traffic
+  typedef struct {
+    int cycle;
+    logic [15:0] addr;
+    logic [31:0] data;
+    bit error;
+  } live_read_t;
+
+  live_read_t case_reads[$];
+
+  // resets during traffic, of rst_n (core) or presetn
+  typedef struct {
+    int first;
+    int count;
+    bit core;
+  } case_reset_t;
+
+  case_reset_t case_resets[$];
+
+  // live writes whose landing the bench pins
+  bit case_pinned[int];
+
+  // REVISION metal: a case of this revision
+  // AP cycle addr data: a live write whose setup edge the bench aligns with clk
+  // L cycle addr data: a read at that traffic edge returns data; LE cycle addr: it ends with PSLVERR
+  // N first count, Q first count: rst_n or presetn is low at count traffic edges from first
+  task automatic read_metal_record(input string tag, input string line, input string path, ref case_write_t live[$]);
+    string revision;
+    int at;
+    int first;
+    int count;
+    logic [31:0] addr;
+    logic [31:0] data;
+    live_read_t item;
+    case_reset_t low;
+    case_write_t write;
+    if (tag == "REVISION") begin
+      if ($sscanf(line, "%s %s", tag, revision) != 2 || revision != "metal")
+        fail($sformatf("%s: a case of another revision: %s", path, line));
+      return;
+    end
+    if (tag == "AP") begin
+      if ($sscanf(line, "%s %d %h %h", tag, first, addr, data) != 4 || first < 0) begin
+        fail($sformatf("%s: bad %s record: %s", path, tag, line));
+        return;
+      end
+      write.cycle = first;
+      write.addr = addr[15:0];
+      write.data = data;
+      live.push_back(write);
+      case_pinned[first] = 1'b1;
+      return;
+    end
+    if (tag == "N" || tag == "Q") begin
+      if ($sscanf(line, "%s %d %d", tag, first, count) != 3 || first < 0 || count < 8) begin
+        fail($sformatf("%s: bad %s record: %s", path, tag, line));
+        return;
+      end
+      low.first = first;
+      low.count = count;
+      low.core = (tag == "N");
+
+      // keep the resets of both kinds in the order of their edges
+      at = case_resets.size();
+      while (at > 0 && case_resets[at - 1].first > first)
+        at--;
+      case_resets.insert(at, low);
+      return;
+    end
+    item.data = '0;
+    item.error = (tag == "LE");
+    if (tag == "L")
+      count = $sscanf(line, "%s %d %h %h", tag, item.cycle, addr, item.data);
+    else
+      count = $sscanf(line, "%s %d %h", tag, item.cycle, addr) + 1;
+    if (count != 4 || item.cycle < 0) begin
+      fail($sformatf("%s: bad %s record: %s", path, tag, line));
+      return;
+    end
+    item.addr = addr[15:0];
+    case_reads.push_back(item);
+  endtask
+
+  function automatic bit is_metal_record(input string tag);
+    return tag == "REVISION" || tag == "AP" || tag == "L" || tag == "LE" || tag == "N" || tag == "Q";
+  endfunction
+
+  // Pin the landing of the next transfer
+  // The rising edge of pclk after its next fall moves to a fixed phase after a fixed clk edge, so the transfer
+  // crosses to the core at the same edges whatever the phase of pclk was. Only that low phase is stretched, by
+  // less than 4.5 ns.
+  task automatic pin_next_transfer();
+    int edges;
+    edges = $rtoi($ceil((1.5 * pclk_period + 0.05) / clk_period));
+    pclk_rise_at = clk_rose + edges * clk_period + 0.4 * clk_period;
+  endtask
+
+  // issue the reads of the L and LE records, each at its traffic edge
+  // The case spaces them from the live writes, so that one APB transfer runs at a time.
+  task automatic run_live_reads();
+    logic [31:0] rdata;
+    bit slverr;
+    bit completed;
+    int issued;
+    wait (case_checking);
+    foreach (case_reads[i]) begin
+      wait (clk_edges >= traffic_base + case_reads[i].cycle);
+      issued = clk_edges;
+      apb_transfer(1'b0, case_reads[i].addr, '0, rdata, slverr, completed);
+      if (!completed || slverr != case_reads[i].error || (!slverr && rdata !== case_reads[i].data))
+        fail($sformatf("read at %h, traffic edge %0d: got %h with PSLVERR %b, expected %h with PSLVERR %b",
+                       case_reads[i].addr, case_reads[i].cycle, rdata, slverr, case_reads[i].data, case_reads[i].error));
+      else
+        $display("case %s: read at %h, traffic edge %0d, answered after %0d clk edges", case_name,
+                 case_reads[i].addr, case_reads[i].cycle, clk_edges - issued);
+    end
+  endtask
+
+  // Turn the bench's own scoreboard off in a case with a core reset
+  // Its generator model does not follow a core reset in mid-case, so such a case rests on its G records alone.
+  task automatic scoreboard_for_case();
+    foreach (case_resets[i])
+      if (case_resets[i].core)
+        scoreboard_on = 1'b0;
+  endtask
+
+  // wait for the sample point before traffic edge t
+  task automatic wait_traffic_edge(input int t);
+    do
+      @(clk_sample);
+    while (clk_edges + 1 < traffic_base + t);
+    if (clk_edges + 1 != traffic_base + t)
+      fail($sformatf("traffic edge %0d passed before the bench could drive it", t));
+  endtask
+
+  // pull rst_n or presetn low at the traffic edges of the N and Q records
+  // The pin changes at the sample point before the edge, so that the first synchronizer stage takes it there.
+  task automatic run_case_resets();
+    wait (case_checking);
+    foreach (case_resets[i]) begin
+      wait_traffic_edge(case_resets[i].first);
+      if (case_resets[i].core)
+        drive_resets(1'b0, presetn);
+      else
+        drive_resets(rst_n, 1'b0);
+      wait_traffic_edge(case_resets[i].first + case_resets[i].count);
+      drive_resets(1'b1, 1'b1);
+      $display("case %s: %s low at traffic edges %0d to %0d", case_name, case_resets[i].core ? "rst_n" : "presetn",
+               case_resets[i].first, case_resets[i].first + case_resets[i].count - 1);
+    end
+  endtask
+
   // both resets between two cases, so that each starts as the model does
   task automatic next_case();
     traffic_on = 1'b0;
@@ -2860,6 +3034,9 @@
     case_mask.delete();
     case_cm.delete();
     case_pulse.delete();
+    case_reads.delete();
+    case_resets.delete();
+    case_pinned.delete();
     effects.delete();
     for (int lane = 0; lane < LANES; lane++) begin
       recv_frames[lane] = 0;
@@ -2892,10 +3069,16 @@
       if (i > 0)
         next_case();
       case_name = names[i];
+      scoreboard_on = 1'b1;
+      fork
+        run_live_reads();
+        run_case_resets();
+      join_none
       run_case();
       if (errors > 0)
         break;
     end
+    scoreboard_on = 1'b1;
     if (names.size() > 1)
       $display("%0d cases run", names.size());
   endtask

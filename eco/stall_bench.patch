--- a/design.json
+++ b/design.json
@@ -53,25 +53,26 @@
     "files": [
       "tb/canopy_tse_tb.sv"
     ],
-    "inc": [],
+    "inc": [
+      "tb"
+    ],
     "data": [
       "tests/cases",
       "tb/err_carry.hex"
     ],
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=resets +verilator+rand+reset+2",
+      "+test=workload +revision=stall",
+      "+test=resets +revision=stall +verilator+rand+reset+2",
       "+test=apb,err_carry +regfile_preload=u_counters:tb/err_carry.hex",
-      "+case=cm_error,cm_error_sharp",
-      "+case=dead_channel,dead_channel_sharp",
+      "+case=trace_basic,trace_basic_sharp",
       "+case=every_channel,resync_bits",
-      "+case=errors,errors_sharp",
-      "+case=frame_pulse,frame_pulse_sharp",
-      "+case=gmp_edges,gmp_edges_sharp",
-      "+case=restart,restart_sharp",
-      "+case=swap_resize,swap_resize_sharp",
-      "+case=trace_basic,trace_basic_sharp"
+      "+case=cm_error,dead_channel,frame_pulse,gmp_edges,cm_error_sharp,dead_channel_sharp,frame_pulse_sharp,gmp_edges_sharp",
+      "+case=errors,restart,swap_resize,errors_sharp,restart_sharp,swap_resize_sharp",
+      "+case=stall_mid_frame,stall_consecutive,stall_frame_edges",
+      "+case=stall_spare,stall_loop,stall_reset",
+      "+case=stall_swap,stall_resize,stall_restart,stall_restart_other",
+      "+case=stall_frame_pulse,stall_idle_slot,stall_one_lane,stall_software,stall_commit"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/canopy_tse_tb.sv
+++ b/tb/canopy_tse_tb.sv
@@ -710,7 +710,7 @@
       if (case_expect.exists(key))
         expected = case_expect[key];
       seen = {s_start[lane], s_valid[lane], s_channel[lane], s_cm[lane], s_data[lane]};
-      if (seen !== expected) begin
+      if ((seen & case_compared(key)) !== expected) begin
         errors = errors + 1;
         $display("ERROR: case %s, lane %0d, traffic edge %0d: gen outputs differ", case_name, lane, t);
         $display("  got      fs %b valid %b channel %h cm %h data %h", seen[152], seen[151], seen[150:144], seen[143:128], seen[127:0]);
@@ -775,6 +775,8 @@
       first_pulse_edge = edge_no;
     if (random_hold)
       mux_hold = $urandom;
+    else if (case_mode)
+      mux_hold = case_hold_at(t);
 
     slot = edge_no % 256;
     read_slot = (edge_no - loop_delay + 256) % 256;
@@ -1337,7 +1339,7 @@
     int latency;
     $display("workload: programming %0d lanes", LANES);
     make_plan();
-    random_hold = 1'b1;
+    random_hold = !stall_revision();
     start_traffic(1'b1);
     enable_checkers();
 
@@ -2000,6 +2002,8 @@
     stop_traffic();
     check_checkers();
     traffic_on = 1'b0;
+    if (stall_revision())
+      presetn_over_held_write();
 
     // the first access after each reset
     $display("resets: first access after rst_n");
@@ -2790,6 +2794,8 @@
         count = $sscanf(line, "%s %h %d %h", tag, lane, cycle, cm);
         case_cm[longint'(lane) * 64'h1_0000_0000 + cycle] = cm[15:0];
       end
+      else if (tag == "H" || tag == "V" || tag == "L" || tag == "LE" || tag == "N")
+        read_stall_record(tag, line, path);
       else if (tag == "G") begin
         count = $sscanf(line, "%s %h %d %h %h %h %h %h", tag, lane, cycle, fs, valid, channel, cm, wide);
         if (count != 8)
@@ -2852,6 +2858,8 @@
     end
   endtask
 
+  `include "canopy_tse_stall.svh"
+
   // both resets between two cases, so that each starts as the model does
   task automatic next_case();
     traffic_on = 1'b0;
@@ -2860,6 +2868,10 @@
     case_mask.delete();
     case_cm.delete();
     case_pulse.delete();
+    case_hold.delete();
+    case_held.delete();
+    case_reads.delete();
+    case_resets.delete();
     effects.delete();
     for (int lane = 0; lane < LANES; lane++) begin
       recv_frames[lane] = 0;
@@ -2892,10 +2904,17 @@
       if (i > 0)
         next_case();
       case_name = names[i];
+      // The bench's own generator model knows no hold, so it is off in a stall case, whose records check every word.
+      scoreboard_on = !is_stall_case(case_name);
+      fork
+        run_live_reads();
+        run_core_resets();
+      join_none
       run_case();
       if (errors > 0)
         break;
     end
+    scoreboard_on = 1'b1;
     if (names.size() > 1)
       $display("%0d cases run", names.size());
   endtask
--- /dev/null
+++ b/tb/canopy_tse_stall.svh
@@ -0,0 +1,206 @@
+// Canopy-TSE stall revision cases
+
+  // held samples and held output cycles of the running case, by lane and traffic edge
+  bit case_hold[longint];
+  bit case_held[longint];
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
+  // core resets during traffic
+  typedef struct {
+    int first;
+    int count;
+  } core_reset_t;
+
+  core_reset_t case_resets[$];
+
+  // the DUT is the stall revision, which acts on mux_hold
+  function automatic bit stall_revision();
+    return $test$plusargs("revision=stall");
+  endfunction
+
+  // H lane first count: mux_hold of the lane is high at count traffic edges from first
+  // V lane first count: the lane shows held cycles there, with gen_valid and gen_frame_start low
+  // L cycle addr data: a read at that traffic edge returns data; LE cycle addr: it ends with PSLVERR
+  // N first count: rst_n is low at count traffic edges from first
+  task automatic read_stall_record(input string tag, input string line, input string path);
+    int lane;
+    int first;
+    int count;
+    longint key;
+    logic [31:0] addr;
+    live_read_t item;
+    core_reset_t pin;
+    if (tag == "N") begin
+      if ($sscanf(line, "%s %d %d", tag, first, count) != 3 || first < 0 || count < 32) begin
+        fail($sformatf("%s: bad %s record: %s", path, tag, line));
+        return;
+      end
+      pin.first = first;
+      pin.count = count;
+      case_resets.push_back(pin);
+      return;
+    end
+    if (tag == "L" || tag == "LE") begin
+      item.data = '0;
+      item.error = (tag == "LE");
+      if (tag == "L")
+        count = $sscanf(line, "%s %d %h %h", tag, item.cycle, addr, item.data);
+      else
+        count = $sscanf(line, "%s %d %h", tag, item.cycle, addr) + 1;
+      if (count != 4 || item.cycle < 0) begin
+        fail($sformatf("%s: bad %s record: %s", path, tag, line));
+        return;
+      end
+      item.addr = addr[15:0];
+      case_reads.push_back(item);
+      return;
+    end
+    if ($sscanf(line, "%s %h %d %d", tag, lane, first, count) != 4 || lane >= LANES || first < 0 || count < 1) begin
+      fail($sformatf("%s: bad %s record: %s", path, tag, line));
+      return;
+    end
+    for (int cycle = first; cycle < first + count; cycle++) begin
+      key = longint'(lane) * 64'h1_0000_0000 + cycle;
+      if (tag == "H")
+        case_hold[key] = 1'b1;
+      else
+        case_held[key] = 1'b1;
+    end
+  endtask
+
+  // outputs compared at a traffic edge
+  // The multiplexer ignores gen_data, gen_channel and gen_cm in a held cycle, so only gen_frame_start and gen_valid count there.
+  function automatic logic [152:0] case_compared(input longint key);
+    if (case_held.exists(key))
+      return {2'b11, 151'd0};
+    return '1;
+  endfunction
+
+  // mux_hold to drive before traffic edge t
+  function automatic logic [LANES-1:0] case_hold_at(input int t);
+    logic [LANES-1:0] hold;
+    hold = '0;
+    if (traffic_on && t >= 0 && t < case_cycles)
+      for (int lane = 0; lane < LANES; lane++)
+        hold[lane] = case_hold.exists(longint'(lane) * 64'h1_0000_0000 + t);
+    return hold;
+  endfunction
+
+  function automatic bit is_stall_case(input string name);
+    return name.len() > 6 && name.substr(0, 5) == "stall_";
+  endfunction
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
+  // wait for the sample point before traffic edge t
+  task automatic wait_traffic_edge(input int t);
+    do
+      @(clk_sample);
+    while (clk_edges + 1 < traffic_base + t);
+    if (clk_edges + 1 != traffic_base + t)
+      fail($sformatf("traffic edge %0d passed before the bench could drive it", t));
+  endtask
+
+  // pull rst_n low at the traffic edges of the N records
+  // The pin changes at the sample point before the edge, so that the first synchronizer stage takes it there.
+  task automatic run_core_resets();
+    wait (case_checking);
+    foreach (case_resets[i]) begin
+      wait_traffic_edge(case_resets[i].first);
+      drive_resets(1'b0, presetn);
+      wait_traffic_edge(case_resets[i].first + case_resets[i].count);
+      drive_resets(1'b1, presetn);
+      $display("case %s: rst_n low at traffic edges %0d to %0d", case_name, case_resets[i].first,
+               case_resets[i].first + case_resets[i].count - 1);
+    end
+  endtask
+
+  // presetn while a GEN_RATE high-half write waits for its held lane
+  // The write is abandoned and must never be executed, and the lane answers the next access at once.
+  task automatic presetn_over_held_write();
+    logic [31:0] rdata;
+    bit slverr;
+    bit completed;
+    logic [63:0] old_value;
+    logic [63:0] new_value;
+    logic [63:0] entry;
+    int lane;
+    int c;
+    int released;
+    lane = LAST;
+    c = spare_channel(lane, 5);
+    old_value = {7'd0, 25'($urandom), $urandom};
+    new_value = ~old_value & 64'h01FF_FFFF_FFFF_FFFF;
+    $display("resets: presetn while a GEN_RATE write waits for a held lane");
+    write_rate(lane, REG_GEN_RATE, c, old_value);
+
+    // A held lane shows held cycles, which the bench's generator model does not know.
+    scoreboard_on = 1'b0;
+    @(clk_sample);
+    mux_hold[lane] = 1'b1;
+    wait_clk(4);
+    reg_write(lane_reg(lane, REG_GEN_RATE + 14'(8 * c)), new_value[31:0]);
+    fork
+      apb_transfer(1'b1, lane_reg(lane, REG_GEN_RATE + 14'(8 * c + 4)), new_value[63:32], rdata, slverr, completed);
+      begin
+        wait (apb_sel === 1'b1);
+        @(posedge pclk);
+        repeat (100) @(posedge clk);
+        pulse_reset(1'b0, 1'b1, 3, 3);
+        released = clk_edges;
+      end
+    join
+    if (completed)
+      fail("the GEN_RATE write to a held lane ended before presetn");
+
+    // the first access after presetn, while the lane is still held for 300 cycles
+    fork
+      begin
+        reg_check(lane_reg(lane, REG_CTRL), m_ctrl[lane]);
+        $display("resets: CTRL read with %0d wait states after presetn, the lane held", apb_waits);
+        if (apb_waits > FIRST_ACCESS_WAITS)
+          fail($sformatf("the first access after presetn took %0d wait states, at most %0d expected", apb_waits, FIRST_ACCESS_WAITS));
+      end
+      begin
+        wait (clk_edges >= released + 300);
+        @(clk_sample);
+        mux_hold[lane] = 1'b0;
+      end
+    join
+
+    // the abandoned write never lands
+    wait_clk(20);
+    reg_read64(lane_reg(lane, REG_GEN_RATE + 14'(8 * c)), entry);
+    if (entry !== old_value)
+      fail($sformatf("GEN_RATE[%0d] reads %h after the hold, the write that presetn abandoned was %h and the old value %h",
+                     c, entry, new_value, old_value));
+    scoreboard_on = 1'b1;
+  endtask

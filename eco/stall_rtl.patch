--- a/rtl/canopy_tse.sv
+++ b/rtl/canopy_tse.sv
@@ -166,6 +166,7 @@
     .gen_valid(gen_valid[0]),
     .gen_frame_start(gen_frame_start[0]),
     .gen_cm(gen_cm[16*0 +: 16]),
+    .mux_hold(mux_hold[0]),
     .chk_data(chk_data[128*0 +: 128]),
     .chk_channel(chk_channel[7*0 +: 7]),
     .chk_valid(chk_valid[0]),
@@ -191,6 +192,7 @@
     .gen_valid(gen_valid[1]),
     .gen_frame_start(gen_frame_start[1]),
     .gen_cm(gen_cm[16*1 +: 16]),
+    .mux_hold(mux_hold[1]),
     .chk_data(chk_data[128*1 +: 128]),
     .chk_channel(chk_channel[7*1 +: 7]),
     .chk_valid(chk_valid[1]),
@@ -217,6 +219,7 @@
       .gen_valid(gen_valid[2]),
       .gen_frame_start(gen_frame_start[2]),
       .gen_cm(gen_cm[16*2 +: 16]),
+      .mux_hold(mux_hold[2]),
       .chk_data(chk_data[128*2 +: 128]),
       .chk_channel(chk_channel[7*2 +: 7]),
       .chk_valid(chk_valid[2]),
@@ -244,6 +247,7 @@
       .gen_valid(gen_valid[3]),
       .gen_frame_start(gen_frame_start[3]),
       .gen_cm(gen_cm[16*3 +: 16]),
+      .mux_hold(mux_hold[3]),
       .chk_data(chk_data[128*3 +: 128]),
       .chk_channel(chk_channel[7*3 +: 7]),
       .chk_valid(chk_valid[3]),
--- a/rtl/tse_lane.sv
+++ b/rtl/tse_lane.sv
@@ -11,6 +11,7 @@
   output         gen_valid,
   output         gen_frame_start,
   output [15:0]  gen_cm,
+  input          mux_hold,
   input  [127:0] chk_data,
   input  [6:0]   chk_channel,
   input          chk_valid,
@@ -58,6 +59,7 @@
   wire         gen_stage_busy;
   wire         gen_stage_clear;
   wire         restart_req;
+  wire         restart_defer;
   wire [6:0]   restart_ch;
   wire         gen_rate_wr_req;
   wire         gen_rate_wr_ack;
@@ -141,7 +143,9 @@
     .gen_channel(gen_channel),
     .gen_valid(gen_valid),
     .gen_frame_start(gen_frame_start),
-    .gen_cm(gen_cm)
+    .gen_cm(gen_cm),
+    .mux_hold(mux_hold),
+    .restart_defer(restart_defer)
   );
 
   tse_chk u_chk (
@@ -211,6 +215,7 @@
     .gen_stage_busy(gen_stage_busy),
     .gen_stage_clear(gen_stage_clear),
     .restart_req(restart_req),
+    .restart_defer(restart_defer),
     .restart_ch(restart_ch),
     .gen_rate_wr_req(gen_rate_wr_req),
     .gen_rate_wr_ack(gen_rate_wr_ack),
--- a/rtl/tse_lane_regs.sv
+++ b/rtl/tse_lane_regs.sv
@@ -31,6 +31,7 @@
   input          gen_stage_busy,
   input          gen_stage_clear,
   output         restart_req,
+  input          restart_defer,
   output [6:0]   restart_ch,
   output         gen_rate_wr_req,
   input          gen_rate_wr_ack,
@@ -449,7 +450,10 @@
           state <= SELECT;
         end
         SELECT: begin
-          state <= FETCH;
+          // Hold back the next request while a generator restart is carried, so that it cannot change the channel
+          if (~(restart_q & restart_defer)) begin
+            state <= FETCH;
+          end
         end
         FETCH: begin
           state <= EXECUTE;
@@ -636,7 +640,7 @@
       cal_wr_en_q <= 1'b0;
     end else begin
       swap_request_q <= write_swap & cmd_wdata[0];
-      restart_q <= write_restart & cmd_wdata[8];
+      restart_q <= (write_restart & cmd_wdata[8]) | (restart_q & restart_defer);
       resync_q <= write_restart & cmd_wdata[9];
       ring_clear_q <= write_ring_ptr;
       cal_wr_en_q <= write_shadow;
--- a/rtl/tse_gen.sv
+++ b/rtl/tse_gen.sv
@@ -40,7 +40,9 @@
   output logic [6:0]   gen_channel,
   output logic         gen_valid,
   output logic         gen_frame_start,
-  output logic [15:0]  gen_cm
+  output logic [15:0]  gen_cm,
+  input  logic         mux_hold,
+  output logic         restart_defer
 );
 
   localparam logic [1:0] STAGE_IDLE     = 2'd0;
@@ -83,7 +85,18 @@
   logic [7:0]  first_shadow;
   logic [7:0]  entry_next;
 
-  assign g0_advance = 1'b1;
+  // Register the multiplexer hold
+  logic hold_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      hold_q <= 1'b0;
+    end else begin
+      hold_q <= mux_hold;
+    end
+  end
+
+  assign g0_advance = ~hold_q;
   assign g0_gate_en = g0_advance | rst;
 
   tse_clock_gate u_g0_gate (
@@ -132,12 +145,24 @@
     end
   end
 
-  // Track the pending pulse, the frame and the swap
-  // The length is taken only at a frame start, so word 0 compares with the CTRL field while last_word loads.
-  always_ff @(posedge g0_clk) begin
+  // Take frame pulses and swap requests at every edge
+  // These flags run on the core clock because a held edge stops the G0 clock, and only their clearing waits for an edge that is not held.
+  always_ff @(posedge clk) begin
     if (rst) begin
       pending        <= 1'b0;
       overrun        <= 1'b0;
+      swap_requested <= 1'b0;
+    end else begin
+      pending        <= frame_pulse | (pending & ~(frame_begin & g0_advance));
+      overrun        <= frame_pulse & pending & ~(frame_begin & g0_advance);
+      swap_requested <= (swap_requested & ~(swap_accept & g0_advance)) | swap_request;
+    end
+  end
+
+  // Track the frame and the swap
+  // The length is taken only at a frame start, so word 0 compares with the CTRL field while last_word loads.
+  always_ff @(posedge g0_clk) begin
+    if (rst) begin
       g0_active      <= 1'b0;
       g0_last        <= 1'b0;
       g0_start       <= 1'b0;
@@ -145,7 +170,6 @@
       g0_word        <= 10'd0;
       g0_slot        <= 7'd0;
       last_word      <= 10'd1023;
-      swap_requested <= 1'b0;
       swap_accepted  <= 1'b0;
       stage_phase    <= STAGE_IDLE;
       stage_clear_q  <= 1'b0;
@@ -153,15 +177,12 @@
       commit_wait    <= 1'b0;
       commit_now     <= 1'b0;
     end else begin
-      pending        <= frame_pulse | (pending & ~frame_begin);
-      overrun        <= frame_pulse & pending & ~frame_begin;
       g0_active      <= frame_begin | frame_continue;
       g0_last        <= frame_begin ? (frame_words == 10'd1) : (word_next == last_word);
       g0_start       <= frame_begin;
       g0_valid       <= (frame_begin | frame_continue) & entry_next[7];
       g0_word        <= word_next;
       g0_slot        <= frame_begin ? 7'd0 : slot_next;
-      swap_requested <= (swap_requested & ~swap_accept) | swap_request;
       swap_accepted  <= (swap_accepted & ~swap_apply) | swap_accept;
       stage_clear_q  <= frame_begin & (stage_phase == STAGE_APPLIED);
       commit_wait    <= frame_begin & (stage_phase == STAGE_ACCEPTED);
@@ -189,7 +210,10 @@
   logic        stage_clk;
   logic [6:0]  staged_ch;
   logic [63:0] staged_rate;
+  logic        stage_load;
 
+  // Keep the base's term for the rate bypass, which is read only at edges that are not held
+  assign stage_load    = stage_take | rst;
   assign stage_gate_en = (g0_advance & stage_take) | rst;
 
   tse_clock_gate u_stage_gate (
@@ -205,11 +229,13 @@
   end
 
   assign swap_pending      = swap_requested | swap_accepted;
-  assign stage_busy        = (stage_phase != STAGE_IDLE);
-  assign stage_clear       = stage_clear_q;
+  assign stage_clear       = stage_clear_q & g0_advance;
   assign pulse_overrun_set = overrun;
   assign frame_no          = frame_count;
 
+  // Stay busy while a hold delays the clear of the staging valid bit, so that no staging write lands before it
+  assign stage_busy = (stage_phase != STAGE_IDLE) | (stage_clear_q & ~g0_advance);
+
   // Restart and cold flags, first-word bitmap
 
   logic         flag_gate_en;
@@ -233,7 +259,15 @@
   assign g0_cold    = g0_restart & cold[g0_ch];
   assign take_hot   = g0_restart ? g0_hot : 128'd0;
 
-  assign flag_gate_en = g0_active | restart_req | rst;
+  // Clock the flags at a held edge only for a request of the waiting word's own channel, which clears no other flag
+  // A request for another channel is carried by the register file to the next edge that is not held, because the
+  // waiting word could take and clear its own flag at a held edge. The word's restart term is too late for a clock
+  // gate, so the channel compare stands in for it.
+  logic restart_same;
+
+  assign restart_same  = (restart_ch == g0_ch);
+  assign flag_gate_en  = (g0_active & g0_advance) | (restart_req & (g0_advance | restart_same)) | rst;
+  assign restart_defer = hold_q & ~restart_same;
 
   tse_clock_gate u_flag_gate (
     .clk         (clk),
@@ -270,7 +304,7 @@
   logic       g0_stage_accepted;
   logic       g0_stage_applied;
 
-  assign g1_gate_en        = g0_active | g1_active | rst;
+  assign g1_gate_en        = ((g0_active | g1_active) & g0_advance) | rst;
   assign g0_staged         = g0_valid & (g0_ch == staged_ch);
   assign g0_stage_accepted = g0_staged & (stage_phase == STAGE_ACCEPTED);
   assign g0_stage_applied  = g0_staged & (stage_phase == STAGE_APPLIED);
@@ -353,10 +387,11 @@
   logic [63:0] gm_rate;
 
   // Give the rate write port to the staged commit first
-  assign rate_mem_wr_en   = commit_now | rate_wr_req;
+  // A software write reaches the memory only at the edge that takes it, so that one abandoned in a hold never lands.
+  assign rate_mem_wr_en   = commit_now | (rate_wr_req & g0_advance);
   assign rate_mem_wr_addr = commit_now ? staged_ch : rate_wr_ch;
   assign rate_mem_wr_data = commit_now ? staged_rate : rate_wr_data;
-  assign rate_wr_ack      = rate_wr_req & ~commit_now;
+  assign rate_wr_ack      = rate_wr_req & ~commit_now & g0_advance;
 
   // Skip the state read that meets its own write-back, the bypass covers it
   assign state_hit        = g3_valid & (g3_ch == g1_ch);
@@ -376,12 +411,22 @@
   // Read the rate memory from G0, a cycle ahead of the state memory, so that the rate terms get a cycle of their own.
   // A cycle without a G0 word reads the software channel ahead of its request, because a software rate read issues only when G1 is empty.
   // rd_ch and rd_sel must therefore be stable for a cycle before rd_req rises.
-  assign rate_rd_addr = g0_valid ? g0_ch : rd_ch;
-  assign rate_rd_want = g0_valid ? ~g0_stage_applied : ~rd_sel;
-  assign rate_meet    = rate_mem_wr_en & (rate_mem_wr_addr == rate_rd_addr);
-  assign rate_rd_en   = rate_rd_want & ~rate_meet;
+  // A held edge reads only the software channel and only while G1 is empty, so that the G1 word keeps its rate.
+  // It needs no check against a write, because a write at a held edge is repeated at the next edge that is not held.
+  (* keep *) logic [6:0] rate_rd_ch;
+  (* keep *) logic       rate_rd_go;
+  (* keep *) logic       state_rd_go;
 
-  assign state_rd_en   = traffic_state_rd | state_sw_issue;
+  assign rate_rd_ch   = g0_valid ? g0_ch : rd_ch;
+  assign rate_rd_addr = g0_advance ? rate_rd_ch : rd_ch;
+  assign rate_rd_want = g0_valid ? ~g0_stage_applied : ~rd_sel;
+  assign rate_meet    = rate_mem_wr_en & (rate_mem_wr_addr == rate_rd_ch);
+  assign rate_rd_go   = rate_rd_want & ~rate_meet;
+  assign rate_rd_en   = g0_advance ? rate_rd_go : (~g1_valid & ~rd_sel);
+
+  // Writes go on at a held edge, because they repeat at the next edge from frozen registers
+  assign state_rd_go   = traffic_state_rd | state_sw_issue;
+  assign state_rd_en   = state_rd_go & g0_advance;
   assign state_rd_addr = g1_valid ? g1_ch : rd_ch;
 
   // Write back the loop result one edge after the G3 register
@@ -414,7 +459,7 @@
   logic forward_gate_en;
   logic forward_clk;
 
-  assign forward_gate_en = rate_mem_wr_en | g1_forward | rst;
+  assign forward_gate_en = ((rate_mem_wr_en | g1_forward) & g0_advance) | rst;
 
   tse_clock_gate u_forward_gate (
     .clk         (clk),
@@ -445,10 +490,10 @@
 
   assign late_forward      = rate_forward | g1_forward;
   assign late_forward_data = rate_forward ? rate_mem_wr_data : g1_forward_data;
-  assign staged_rate_next  = stage_gate_en ? stage_rate : staged_rate;
+  assign staged_rate_next  = stage_load ? stage_rate : staged_rate;
   assign rate_from_memory  = ~g1_stage_applied & ~late_forward;
   assign rate_override     = g1_stage_applied ? staged_rate_next : late_forward_data;
-  assign rate_gate_en      = g1_active | rd_req | rst;
+  assign rate_gate_en      = ((g1_active | rd_req) & g0_advance) | rst;
 
   tse_clock_gate u_rate_gate (
     .clk         (clk),
@@ -465,7 +510,8 @@
   logic rd_gate_en;
   logic rd_clk;
 
-  assign rd_gate_en = rd_req | rd_capture | rd_ack_q | rst;
+  // Serve software reads at edges that are not held, but end an acknowledge or an aborted read at any edge
+  assign rd_gate_en = ((rd_req | rd_capture) & g0_advance) | rd_ack_q | rd_abort | rst;
 
   tse_clock_gate u_rd_gate (
     .clk         (clk),
@@ -511,7 +557,7 @@
   logic        gm_stage_accepted;
   logic        gm_stage_applied;
 
-  assign gm_gate_en = g1_active | gm_active | rst;
+  assign gm_gate_en = ((g1_active | gm_active) & g0_advance) | rst;
 
   tse_clock_gate u_gm_gate (
     .clk         (clk),
@@ -580,7 +626,7 @@
   logic [2:0]   match;
   logic [3:0]   pick;
 
-  assign g2_gate_en = gm_active | g2_active | rst;
+  assign g2_gate_en = ((gm_active | g2_active) & g0_advance) | rst;
 
   tse_clock_gate u_g2_gate (
     .clk         (clk),
@@ -690,7 +736,7 @@
   logic [4:0]  loop_bytes;
   logic        loop_rate_error;
 
-  assign g3_gate_en = g2_active | g3_active | rst;
+  assign g3_gate_en = ((g2_active | g3_active) & g0_advance) | rst;
 
   tse_clock_gate u_g3_gate (
     .clk         (clk),
@@ -745,7 +791,7 @@
     g3_cm_base     <= g2_cm_base;
   end
 
-  assign rate_error_set = g3_valid & g3_rate_error;
+  assign rate_error_set = g3_valid & g3_rate_error & g0_advance;
 
   // G4 sequence expansion
 
@@ -758,7 +804,7 @@
   logic [15:0]  g4_cm;
   logic [127:0] expand_seq;
 
-  assign g4_gate_en = g3_active | g4_active | rst;
+  assign g4_gate_en = ((g3_active | g4_active) & g0_advance) | rst;
 
   tse_clock_gate u_g4_gate (
     .clk         (clk),
@@ -804,7 +850,7 @@
   logic [15:0]  g5_cm;
   logic [127:0] packed_data;
 
-  assign g5_gate_en = g4_active | g5_active | rst;
+  assign g5_gate_en = ((g4_active | g5_active) & g0_advance) | rst;
 
   tse_clock_gate u_g5_gate (
     .clk         (clk),
@@ -860,8 +906,8 @@
       gen_frame_start <= 1'b0;
     end else begin
       g6_active       <= g5_active;
-      gen_valid       <= g5_valid;
-      gen_frame_start <= g5_start;
+      gen_valid       <= g5_valid & g0_advance;
+      gen_frame_start <= g5_start & g0_advance;
     end
   end
 

// Metal revision delta

// The terms that the metal revision adds to the routed derivative, written over nets that the layout already has.
// Inputs ending in _qn are the inverted outputs of existing registers (every scan flop has QN only), inputs ending
// in _d are the nets at existing registers' D pins, and the bindings to layout objects are in metal_delta.tsv.
module metal_delta #(
  parameter int LANES = 4
) (
  // Lane registers
  input  [LANES-1:0] rst_regs_qn,
  input  [LANES-1:0] executing_qn,
  input  [LANES-1:0] fixed_err_qn,
  input  [LANES-1:0] swap_guard_qn,
  input  [LANES-1:0] swap_pending_qn,
  input  [LANES-1:0] arm_guard_qn,
  input  [LANES-1:0] chk_stage_arm_qn,
  input  [LANES-1:0] rate_guard_qn,
  input  [LANES-1:0] stage_busy_qn,
  input  [LANES-1:0] dec_control_qn,
  input  [LANES-1:0] cmd_write_qn,
  input  [LANES-1:0] dec_index0_qn,
  input  [LANES-1:0] dec_index1_qn,
  input  [LANES-1:0] dec_index2_qn,
  input  [LANES-1:0] dec_index3_qn,
  input  [LANES-1:0] dec_index4_qn,
  input  [LANES-1:0] dec_index5_qn,
  input  [LANES-1:0] cmd_wdata1_qn,
  input  [LANES-1:0] cmd_wdata2_qn,
  input  [LANES-1:0] freeze_qn,
  input  [LANES-1:0] control1_d,
  input  [LANES-1:0] control2_d,

  // Ring write of the cycle, after the ring's freeze input takes the new term
  input  [LANES-1:0] ring_written_d,

  // New registers
  input  [LANES-1:0] trigger_qn,
  input  [LANES-1:0] triggered_qn,
  output [LANES-1:0] trigger_d,
  output [LANES-1:0] triggered_d,

  // New terms in front of existing pins
  output [LANES-1:0] control1_d_new,
  output [LANES-1:0] control2_d_new,
  output [LANES-1:0] ring_freeze_qn,
  output [LANES-1:0] ring_freeze_q,

  // APB slave
  input              busy_qn,
  input              addr3_qn,
  input              rdata0_d,
  input              rdata1_d,
  output             rdata0_d_new,
  output             rdata1_d_new
);

  // Lane terms
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire rst = ~rst_regs_qn[lane];
    wire trigger = ~trigger_qn[lane];
    // Give the register-side terms their own copy of triggered, so that the spare flop drives only the ring's stop
    // cells and this buffer. On one far group its inverted output carried 12.6 fF and the stop term was 15 ps late.
    wire triggered_qn_copy;
    BUFx2_ASAP7_75t_R u_triggered_copy (
      .A(triggered_qn[lane]),
      .Y(triggered_qn_copy)
    );
    wire triggered = ~triggered_qn_copy;

    // Decode a RING_CTRL write as the lane registers do
    wire [5:0] index = ~{dec_index5_qn[lane], dec_index4_qn[lane], dec_index3_qn[lane], dec_index2_qn[lane],
                         dec_index1_qn[lane], dec_index0_qn[lane]};
    wire ring_ctrl = index == 6'd20;
    wire swap_pending = ~swap_pending_qn[lane];
    wire exec_err = ~fixed_err_qn[lane] | (~swap_guard_qn[lane] & swap_pending) |
                    (~arm_guard_qn[lane] & ~chk_stage_arm_qn[lane]) |
                    (~rate_guard_qn[lane] & (swap_pending | ~stage_busy_qn[lane]));
    wire control_write = ~executing_qn[lane] & ~exec_err & ~dec_control_qn[lane] & ~cmd_write_qn[lane];
    wire write_ring_ctrl = control_write & ring_ctrl;

    // Next state of the two bits
    assign trigger_d[lane] = ~rst & (write_ring_ctrl ? ~cmd_wdata1_qn[lane] : trigger);
    assign triggered_d[lane] = ~rst & ((ring_written_d[lane] & trigger) |
                                      (triggered & ~(write_ring_ctrl & ~cmd_wdata2_qn[lane])));

    // Read the two bits, which read 0 at this index before
    // The old read data arrives late, so each term passes one cell on its late input. Bit 1 takes an AO21, because
    // the layout has no inverted copy of it, and an inverter and a NAND2 there were 58 ps late on two far spares.
    // Bit 2 takes a NAND2 from the inverted copy behind the read multiplexer's last inverter, which the patch finds
    // in place of the inverter here, because its AO21 behind that inverter was 30 ps late.
    AO21x1_ASAP7_75t_R u_read1 (
      .A1(ring_ctrl),
      .A2(trigger),
      .B(control1_d[lane]),
      .Y(control1_d_new[lane])
    );
    wire read2_term_n = ~(ring_ctrl & triggered);
    wire read2_old_n;
    INVx1_ASAP7_75t_R u_read2_old (
      .A(control2_d[lane]),
      .Y(read2_old_n)
    );
    NAND2x1_ASAP7_75t_R u_read2 (
      .A(read2_old_n),
      .B(read2_term_n),
      .Y(control2_d_new[lane])
    );

    // Stop the ring while either bit holds it
    // Both polarities are given, because some ring loads take the freeze through an inverter that the lane
    // registers share. Each polarity is one cell from the registers, placed by hand, because the ring's drop
    // count has little time left. The NAND2 and inverter that synthesis shares for area were 10 ps late there.
    NAND2x1_ASAP7_75t_R u_stop (
      .A(freeze_qn[lane]),
      .B(triggered_qn[lane]),
      .Y(ring_freeze_q[lane])
    );
    AND2x2_ASAP7_75t_R u_stop_inverse (
      .A(freeze_qn[lane]),
      .B(triggered_qn[lane]),
      .Y(ring_freeze_qn[lane])
    );
  end

  // ID read
  // The low two bits of ID change from 01 to 10, so an ID read clears bit 0 and sets bit 1 of the read data.
  // The read is found from the old read data instead of the address decode. The APB slave loads its read data
  // with bit 0 set, while busy is clear, only in a global register read at offset 0x0 (ID was 0x54534501) or 0x4
  // (CONFIG, whose bit 0 is LANES bit 0, which is 0 with four lanes), and a core read loads it only while busy is
  // set; address bit 3 tells offset 0x0 from 0x8 and 0xC. In reset the old read data is 0. So the term needs
  // neither the reset nor test_mode, whose branch to a far spare broke the slew limit, nor the address compare.
  wire id_read = rdata0_d & busy_qn & addr3_qn;
  assign rdata0_d_new = rdata0_d & ~(busy_qn & addr3_qn);
  assign rdata1_d_new = rdata1_d | id_read;

endmodule

// Controller for the stall copies, memory pointers, drains and level pipelines.
module pipe_ctrl (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       scan_en,
  input  logic       stall,
  output logic       stall_l1,
  output logic       stall_l2,
  output logic       stall_l3,
  output logic       stall_ctrl,

  // SAMPLE PORT
  input  logic       smp_valid,
  input  logic       smp_fs,
  output logic       scale_enable,      // gate enable of the scale port register
  output logic       frame_start,       // taken frame start in the port registers

  // STATUS CROSSING
  output logic       fs_request,
  output logic       fs_clear,          // held with the request: clear, not set, the ring's bit
  input  logic       fs_acknowledge,    // ring register, asynchronous here

  // PARAMETER SETS
  input  logic       live,
  input  logic       apply,
  input  logic       drain1,
  input  logic       apply_tag,
  input  logic [8:0] active_d1,
  input  logic [8:0] active_d2,
  input  logic       drain2,
  input  logic       pop1_tag,
  output logic       pop1,
  output logic       pop2,
  output logic       clear1,
  output logic       clear1_tag,
  output logic       clear2,
  output logic       clear2_tag,

  // LEVEL CONTROL
  output logic [2:0] stage1_control,    // {new set, frame start, valid} into stage 1
  input  logic [2:0] stage1_returned,
  output logic       level2_copy,        // the level-2 builder's copy of the active set
  output logic       level2_frame_start, // level-2 thresholds, with the lane product
  output logic       level2_stage,       // level-2 half differences, with the comparisons
  output logic [1:0] stage2_control,    // {frame start, valid} into stage 2
  output logic       stage2_new_set,
  input  logic [1:0] stage2_returned,
  input  logic       stage2_returned_new_set,
  output logic       transport_frame_start,
  output logic       transport_new_set,
  output logic       level3_frame_start,
  output logic       llr1_valid,
  output logic       llr1_fs,
  output logic       llr2_valid,
  output logic       llr2_fs,
  output logic       llr3_valid,
  output logic       llr3_fs,

  // DATA GATE ENABLES
  output logic       sample_load,        // sample port register
  output logic [2:0] level1_lane_load,   // product, metrics, minima and LLR
  output logic [1:0] level1_out_load,    // repeat and output registers
  output logic       stage1_out_load,    // copy of stage 1's output
  output logic       carry_load,
  output logic [2:0] level2_lane_load,   // product, comparisons and LLR
  output logic       level2_out_load,    // output register
  output logic [1:0] stage2_out_load,    // transport, copy of stage 2's output
  output logic [2:0] level3_lane_load,   // product, candidates and LLR
  output logic [2:0] level3_out_load,    // two repeaters and the output register

  // MEMORY POINTERS
  output logic       phase,
  output logic [7:0] word_count,
  output logic [7:0] address1,
  output logic [7:0] address2,
  output logic       late1,
  output logic       late2,
  output logic       mask1,
  output logic       mask2
);

  logic stall_copy_l1;
  logic stall_copy_l2;
  logic stall_copy_l3;
  logic stall_copy_ctrl;
  logic level1_clk;
  logic level2_clk;
  logic level2_late_clk;
  logic level3_clk;
  logic control_clk;
  logic stage1_offset_clk;
  logic stage2_offset_clk;
  logic accept;
  logic frame_start_take;
  logic sample_valid;
  logic fs_close;
  logic fs_clear_pending;
  logic fs_error;
  logic fs_send;
  logic fs_acknowledge_seen;

  // Level-1 pipeline, index = transfers since the port register
  logic [7:2] level1_valid;
  logic [7:2] level1_fs;
  logic [7:2] level1_drain;
  logic [7:2] level1_tag;

  // Level-2 pipeline, index 0 = the copy of stage 1's output, 4 = the lane product
  logic [3:0] level2_valid;
  logic [3:0] level2_fs;
  logic [3:0] level2_new;
  logic [3:0] level2_drain;
  logic [7:4] level2_late_valid;
  logic [7:4] level2_late_fs;
  logic [7:4] level2_late_drain;
  logic [7:0] level2_tag;

  // Level-3 pipeline, index 0 = the copy of stage 2's output, after the transport register
  logic       transport_valid;
  logic       transport_fs;
  logic       transport_new;
  logic [6:0] level3_valid;
  logic [6:0] level3_fs;
  logic [1:0] level3_new;

  logic       event1;
  logic       event2;
  logic [7:0] read_step1;
  logic [7:0] read_step2;
  logic       blocked1;
  logic       blocked2;
  logic [8:0] drain_count1;
  logic [8:0] drain_count2;

  // STALL COPIES
  // The copies follow the port in reset too, so the first edge after a core reset is a transfer only if the
  // stall was low at the edge before. Every gate whose registers take the synchronous reset opens with it.
  always_ff @(posedge clk) begin
    stall_copy_l1 <= stall;
    stall_copy_l2 <= stall;
    stall_copy_l3 <= stall;
    stall_copy_ctrl <= stall;
  end

  assign stall_l1 = stall_copy_l1;
  assign stall_l2 = stall_copy_l2;
  assign stall_l3 = stall_copy_l3;
  assign stall_ctrl = stall_copy_ctrl;

  // CLOCK GATES
  clock_gate u_level1_gate (
    .clk      (clk),
    .enable   (~stall_copy_l1 | core_reset),
    .scan_en  (scan_en),
    .gated_clk(level1_clk)
  );

  clock_gate u_level2_gate (
    .clk      (clk),
    .enable   (~stall_copy_l2 | core_reset),
    .scan_en  (scan_en),
    .gated_clk(level2_clk)
  );

  clock_gate u_level2_late_gate (
    .clk      (clk),
    .enable   (~stall_copy_l3 | core_reset),
    .scan_en  (scan_en),
    .gated_clk(level2_late_clk)
  );

  clock_gate u_level3_gate (
    .clk      (clk),
    .enable   (~stall_copy_l3 | core_reset),
    .scan_en  (scan_en),
    .gated_clk(level3_clk)
  );

  clock_gate u_control_gate (
    .clk      (clk),
    .enable   (~stall_copy_ctrl | core_reset),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  // PORT REGISTERS
  // A frame start right after a taken one is an ordinary sample.
  assign accept = ~core_reset;
  assign frame_start_take = smp_fs & smp_valid & ~frame_start & accept;
  assign scale_enable = ~stall_copy_l1 & frame_start_take;

  always_ff @(posedge level1_clk) begin
    if (core_reset) begin
      sample_valid <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      sample_valid <= smp_valid & accept;
      frame_start <= frame_start_take;
    end
  end

  // STATUS CROSSING
  // A frame-start error waits in fs_close until a four-phase request carries it to the ring, and after a
  // core reset a request that clears the ring's bit goes first. The side runs on the free clock so that a
  // stall cannot hold an error back. The request has no reset: only the acknowledge takes it down, so a
  // reset never cuts a handshake.
  assign fs_error = smp_fs & smp_valid & frame_start & accept & ~stall_copy_l1;
  assign fs_send = (fs_close | fs_clear_pending) & ~fs_request & ~fs_acknowledge_seen & ~core_reset;

  sync_2ff u_fs_acknowledge_sync (
    .clk     (clk),
    .async_in(fs_acknowledge),
    .sync_out(fs_acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fs_close <= 1'b0;
      fs_clear_pending <= 1'b1;
    end else begin
      fs_close <= (fs_close & ~(fs_send & ~fs_clear_pending)) | fs_error;
      fs_clear_pending <= fs_clear_pending & ~fs_send;
    end
  end

  always_ff @(posedge clk) begin
    fs_request <= fs_send | (fs_request & ~fs_acknowledge_seen);
  end

  always_ff @(posedge clk) begin
    if (fs_send) begin
      fs_clear <= fs_clear_pending;
    end
  end

  // LEVEL 1
  assign stage1_control = {apply, frame_start, sample_valid & (live | apply)};

  always_ff @(posedge level1_clk) begin
    if (core_reset) begin
      level1_valid <= '0;
      level1_fs <= '0;
      level1_drain <= '0;
    end else begin
      level1_valid <= {level1_valid[6:2], sample_valid & (live | apply)};
      level1_fs <= {level1_fs[6:2], frame_start};
      level1_drain <= {level1_drain[6:2], apply & drain1};
    end
  end

  always_ff @(posedge level1_clk) begin
    level1_tag <= {level1_tag[6:2], apply_tag};
  end

  assign llr1_valid = level1_valid[7];
  assign llr1_fs = level1_fs[7];

  // Stage 1 switches its offset and starts masking a transfer after a set with a new D1 applies.
  // Older queue entries are cleared at the transfer that takes the frame start's level-1 LLR.
  assign event1 = level1_drain[2];
  assign clear1 = level1_drain[7];
  assign clear1_tag = level1_tag[7];

  // LEVEL 2
  always_ff @(posedge level2_clk) begin
    if (core_reset) begin
      level2_valid <= '0;
      level2_fs <= '0;
      level2_new <= '0;
      level2_drain <= '0;
    end else begin
      level2_valid <= {level2_valid[2:0], stage1_returned[0]};
      level2_fs <= {level2_fs[2:0], stage1_returned[1]};
      level2_new <= {level2_new[2:0], stage1_returned[2]};
      level2_drain <= {level2_drain[2:0], pop1 & drain2};
    end
  end

  always_ff @(posedge level2_late_clk) begin
    if (core_reset) begin
      level2_late_valid <= '0;
      level2_late_fs <= '0;
      level2_late_drain <= '0;
    end else begin
      level2_late_valid <= {level2_late_valid[6:4], level2_valid[3]};
      level2_late_fs <= {level2_late_fs[6:4], level2_fs[3]};
      level2_late_drain <= {level2_late_drain[6:4], level2_drain[3]};
    end
  end

  always_ff @(posedge level2_clk) begin
    level2_tag <= {level2_tag[6:0], pop1_tag};
  end

  // A frame start pops from the stage-1 queue when the stage returns it, so its entry is the head then.
  // The lane starts at the third hop, in step with the decision, and its tables follow it.
  assign level2_copy = level2_fs[1];
  assign level2_frame_start = level2_fs[3];
  assign level2_stage = level2_late_fs[4];
  assign pop1 = stage1_returned[0] & stage1_returned[2];
  assign stage2_control = {level2_fs[3], level2_valid[3]};
  assign stage2_new_set = level2_new[3];
  assign llr2_valid = level2_late_valid[7];
  assign llr2_fs = level2_late_fs[7];

  // Stage 2 switches as the frame start's level-1 decision is taken, and clears as its level-2 LLR is taken.
  assign event2 = level2_drain[2];
  assign clear2 = level2_late_drain[7];
  assign clear2_tag = level2_tag[7];

  // LEVEL 3
  always_ff @(posedge level3_clk) begin
    if (core_reset) begin
      transport_valid <= 1'b0;
      transport_fs <= 1'b0;
      transport_new <= 1'b0;
      level3_valid <= '0;
      level3_fs <= '0;
      level3_new <= '0;
    end else begin
      transport_valid <= stage2_returned[0];
      transport_fs <= stage2_returned[1];
      transport_new <= stage2_returned[1] & stage2_returned_new_set;
      level3_valid <= {level3_valid[5:0], transport_valid};
      level3_fs <= {level3_fs[5:0], transport_fs};
      level3_new <= {level3_new[0], transport_new};
    end
  end

  assign transport_frame_start = transport_fs;
  assign transport_new_set = transport_new;

  assign level3_frame_start = level3_fs[0];
  assign pop2 = level3_valid[1] & level3_new[1];
  assign llr3_valid = level3_valid[6];
  assign llr3_fs = level3_fs[6];

  // DATA GATE ENABLES
  // A data register loads only at a transfer that brings it valid data, by the valid bit that travels beside
  // that data, so its clock stops while its level carries no samples. A gate shared by two stages opens when
  // either stage has valid data. The control pipelines above keep their own gates.
  assign sample_load = ~stall_copy_l1 & smp_valid;
  assign level1_lane_load[0] = ~stall_copy_l1 & sample_valid;
  assign level1_lane_load[1] = ~stall_copy_l1 & level1_valid[2];
  assign level1_lane_load[2] = ~stall_copy_l1 & (level1_valid[3] | level1_valid[4]);
  assign level1_out_load[0] = ~stall_copy_l1 & level1_valid[5];
  assign level1_out_load[1] = ~stall_copy_l1 & level1_valid[6];

  assign stage1_out_load = ~stall_copy_l2 & stage1_returned[0];
  assign carry_load = ~stall_copy_l2 & (level2_valid[0] | level2_valid[1] | level2_valid[2]);
  assign level2_lane_load[0] = ~stall_copy_l2 & level2_valid[3];
  assign level2_lane_load[1] = ~stall_copy_l2 & level2_late_valid[4];
  assign level2_lane_load[2] = ~stall_copy_l2 & level2_late_valid[5];
  assign level2_out_load = ~stall_copy_l3 & level2_late_valid[6];

  assign stage2_out_load[0] = ~stall_copy_l3 & stage2_returned[0];
  assign stage2_out_load[1] = ~stall_copy_l3 & transport_valid;
  assign level3_lane_load[0] = ~stall_copy_l3 & level3_valid[0];
  assign level3_lane_load[1] = ~stall_copy_l3 & level3_valid[1];
  assign level3_lane_load[2] = ~stall_copy_l3 & level3_valid[2];
  assign level3_out_load[0] = ~stall_copy_l3 & level3_valid[3];
  assign level3_out_load[1] = ~stall_copy_l3 & level3_valid[4];
  assign level3_out_load[2] = ~stall_copy_l3 & level3_valid[5];

  // WORD COUNTER AND PHASE
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      phase <= 1'b0;
      word_count <= 8'd0;
    end else begin
      phase <= ~phase;
      if (!phase) begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  // READ OFFSETS
  // Stage 1 delays its input by D1+3 transfers and stage 2 by D2+1. A word is read K words after its write
  // and its low half leaves 2K+4 (early) or 2K+5 (late) transfers after it came in. A read slot follows a
  // write, which moves the word count on, so its address is the count before that write plus 1-K.
  clock_gate u_stage1_offset_gate (
    .clk      (clk),
    .enable   (~stall_copy_ctrl & event1),
    .scan_en  (scan_en),
    .gated_clk(stage1_offset_clk)
  );

  clock_gate u_stage2_offset_gate (
    .clk      (clk),
    .enable   (~stall_copy_ctrl & event2),
    .scan_en  (scan_en),
    .gated_clk(stage2_offset_clk)
  );

  always_ff @(posedge stage1_offset_clk) begin
    read_step1 <= 8'(9'd1 - ((active_d1 - 9'd1) >> 1));
    late1 <= ~active_d1[0];
  end

  always_ff @(posedge stage2_offset_clk) begin
    read_step2 <= 8'(9'd1 - ((active_d2 - 9'd3) >> 1));
    late2 <= ~active_d2[0];
  end

  // The memory addresses come straight from registers, loaded for the slot that follows.
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      address1 <= 8'd0;
      address2 <= 8'd0;
    end else if (phase) begin
      address1 <= word_count;
      address2 <= word_count;
    end else begin
      address1 <= word_count + read_step1;
      address2 <= word_count + read_step2;
    end
  end

  // DRAINS
  // A drain masks the stage output for D transfers, from the first symbol whose old decision is due at or
  // after the new frame start's LLR up to the symbol before that frame start. A new drain restarts the count.
  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      blocked1 <= 1'b1;
      drain_count1 <= 9'd0;
    end else if (event1) begin
      blocked1 <= 1'b0;
      drain_count1 <= active_d1;
    end else if (drain_count1 != 9'd0) begin
      drain_count1 <= drain_count1 - 9'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      blocked2 <= 1'b1;
      drain_count2 <= 9'd0;
    end else if (event2) begin
      blocked2 <= 1'b0;
      drain_count2 <= active_d2;
    end else if (drain_count2 != 9'd0) begin
      drain_count2 <= drain_count2 - 9'd1;
    end
  end

  assign mask1 = blocked1 | (drain_count1 != 9'd0);
  assign mask2 = blocked2 | (drain_count2 != 9'd0);

endmodule

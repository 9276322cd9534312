  // SIGNALS OF THE ORIGINAL
  wire       transfer = ~`ORIGINAL_CTRL.stall_ctrl;
  wire       pop1 = `ORIGINAL_CTRL.pop1;
  wire       pop2 = `ORIGINAL_CTRL.pop2;
  wire [2:0] returned1 = `ORIGINAL_STAGE1.half_out[2:0];
  wire       active2_valid = `ORIGINAL_BIAS.active2_valid;
  wire [1:0] count1 = `ORIGINAL_BIAS.u_queue1.count;
  wire [1:0] count2 = `ORIGINAL_BIAS.u_queue2.count;
  wire       level3_load = `ORIGINAL_CTRL.transport_frame_start & `ORIGINAL_CTRL.transport_new_set;

  // RESET
  logic [2:0] reset_edges = 3'd0;  // consecutive edges in reset, up to 4
  logic       started = 1'b0;       // the power-up reset is over
  logic       reset_seen = 1'b0;    // an edge of the power-up reset has acted on every register
  logic       first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    reset_edges <= !core_reset ? 3'd0 : (reset_edges == 3'd4) ? 3'd4 : reset_edges + 3'd1;
    if (core_reset && reset_edges == 3'd3) started <= 1'b1;
    if (core_reset) reset_seen <= 1'b1;
  end

  // The first cycle enables the common start of both copies (miter_prep.py).
  always @(posedge clk) begin
    assert (first_cycle == (!started && reset_edges == 3'd0));
    assert (reset_edges <= 3'd4 && (started || reset_edges != 3'd4));
  end

  always @(posedge clk) begin
    // Specification, Resets: the core is in reset at power-up.
    if (!started) assume (core_reset);
`ifndef WITHOUT_RESET_LENGTH
    // Specification, Resets: rst_n low for at least 4 clk cycles, so the core is in reset at 4 or more edges.
    if (reset_edges != 3'd0 && reset_edges != 3'd4) assume (core_reset);
`endif
  end

  // STAGE RETURNS
  // The stages return what the controller wrote into them. These are the properties of the returned streams
  // that the argument needs, each a rule of the specification for the symbols that leave a stage.
  logic      fs_before = 1'b0;  // stage 1 returned a frame start at the last transfer
  logic [6:0] head_age = 7'd0;  // transfers since the push of the stage-1 queue head, up to 127
  logic [6:0] second_age = 7'd0;
  logic       head_fresh = 1'b0;  // the stage-1 queue head was written at the last transfer

  function automatic logic [6:0] older(input logic [6:0] age);
    return (age == 7'd127) ? age : age + 7'd1;
  endfunction

  // The queue counts clear at every reset edge, stalled or not, so the trackers follow reset edges too.
  always_ff @(posedge clk) begin
    if (transfer || core_reset) begin
      fs_before <= returned1[1];
      if (`ORIGINAL_BIAS.u_queue1.write_first)
        head_age <= `ORIGINAL_BIAS.u_queue1.land_first ? 7'd0 : older(second_age);
      else
        head_age <= older(head_age);
      second_age <= `ORIGINAL_BIAS.u_queue1.write_second ? 7'd0 : older(second_age);
      head_fresh <= `ORIGINAL_BIAS.u_queue1.write_first;
    end
  end

  always @(posedge clk) begin
    if (started) begin
      // Specification, Parameter sets: a set pops from a queue only after its push, and a frame start
      // whose set was cleared is dropped, so it pops nothing.
      assume (!pop1 || count1 != 2'd0);
      assume (!pop2 || count2 != 2'd0);
      // Specification, Parameter sets: level 3 takes the set of a frame start from the stage-2 queue two
      // transfers before its pop, as the head or, if the frame before pops at that edge, as the second entry.
      assume (!level3_load || (count2 != 2'd0 && (!pop2 || count2 == 2'd2)));
      // Specification, Parameter sets and Latency changes and drains: after a core reset the symbols before
      // the first applied frame start are dropped, so the first frame start to leave stage 1 carries that set.
      if (!core_reset && !active2_valid) assume (!returned1[1] || (returned1[0] && returned1[2]));
      // Specification, Parameter sets: a set stays live from the first applied frame start on, so every later
      // frame start is taken valid. From release 3.0 the copy of stage 1's output and the carry chain load only
      // with a valid symbol, and a frame start without its valid bit would leave its scale behind.
      if (!core_reset) assume (!returned1[1] || returned1[0]);
      // Specification, Parameter sets: a frame start carries the new-set flag of its set.
      assume (!returned1[2] || returned1[1]);
      // Specification, Frame starts: frame starts are at least two transfers apart, and stage 1 keeps their spacing.
      if (transfer) assume (!(returned1[1] && fs_before));
`ifndef WITHOUT_POP_AGE
      // Specification, Pipeline: a frame start leaves stage 1 D1+3 transfers after its set was pushed, and D1 is
      // at least 64.
      if (pop1) assume (head_age >= 7'd64);
`endif
    end
  end

  // LEMMAS OF THE ORIGINAL
  // Facts of the original alone that make the relations below inductive.
`ifndef WITHOUT_LEMMAS
  always @(posedge clk) begin
    assert (reset_seen || !started);
    // The reset clears the control pipelines at every edge, stalled or not.
    if (reset_edges != 3'd0) begin
      assert (!`ORIGINAL_CTRL.sample_valid && !`ORIGINAL_CTRL.frame_start);
      assert (`ORIGINAL_CTRL.level1_valid == '0 && `ORIGINAL_CTRL.level1_fs == '0 && `ORIGINAL_CTRL.level1_drain == '0);
      assert (`ORIGINAL_CTRL.level2_valid == '0 && `ORIGINAL_CTRL.level2_fs == '0 && `ORIGINAL_CTRL.level2_new == '0
              && `ORIGINAL_CTRL.level2_drain == '0);
      assert (`ORIGINAL_CTRL.level2_late_valid == '0 && `ORIGINAL_CTRL.level2_late_fs == '0
              && `ORIGINAL_CTRL.level2_late_drain == '0);
      assert (!`ORIGINAL_CTRL.transport_valid && !`ORIGINAL_CTRL.transport_fs && !`ORIGINAL_CTRL.transport_new);
      assert (`ORIGINAL_CTRL.level3_valid == '0 && `ORIGINAL_CTRL.level3_fs == '0 && `ORIGINAL_CTRL.level3_new == '0);
    end
    if (reset_edges >= 3'd2) begin
      assert (reset_seen);
      assert (`ORIGINAL_STAGE1.output_control == '0 && count1 == 2'd0 && count2 == 2'd0);
      assert (!active2_valid && !`ORIGINAL_BIAS.pending_valid && !`ORIGINAL_BIAS.live && `ORIGINAL_BIAS.room);
      assert (`ORIGINAL_CTRL.blocked1 && `ORIGINAL_CTRL.blocked2);
    end
    if (reset_seen)
      assert (`ORIGINAL_CTRL.stall_l1 == `ORIGINAL_CTRL.stall_ctrl && `ORIGINAL_CTRL.stall_l2 == `ORIGINAL_CTRL.stall_ctrl
              && `ORIGINAL_CTRL.stall_l3 == `ORIGINAL_CTRL.stall_ctrl);
    if (reset_seen) begin
      if (|`ORIGINAL_CTRL.level2_drain || |`ORIGINAL_CTRL.level2_late_drain) assert (active2_valid);
      if (`ORIGINAL_CTRL.level2_fs[0] || `ORIGINAL_CTRL.level2_fs[1]) assert (active2_valid);
      assert (3'(count1) + 3'(count2) <= 3'd2);
      assert (`ORIGINAL_BIAS.room == (3'(count1) + 3'(count2) < 3'd2));
    end
    if (started) begin
      // A frame start moves through level 2 with its valid bit.
      assert ((`ORIGINAL_CTRL.level2_fs & ~`ORIGINAL_CTRL.level2_valid) == '0);
      assert ((`ORIGINAL_CTRL.level2_late_fs & ~`ORIGINAL_CTRL.level2_late_valid) == '0);
      // The stage-1 head changes at a push into the empty queue, at a pop, which returned a frame start, or at a
      // clear, which leaves the set of a recent frame start at the head.
      if (head_fresh) assert (fs_before || head_age < 7'd64);
      if (count1 == 2'd2) assert (head_age > second_age || head_age == 7'd127);
      // A set that drains stage 1 sits in the stage-1 queue from its push on, which the level-1 drain
      // pipeline follows stage by stage.
      for (int index = 2; index < 8; index++) begin
        if (`ORIGINAL_CTRL.level1_drain[index])
          assert ((count1 != 2'd0 && head_age == 7'(index - 2)
                   && `ORIGINAL_BIAS.u_queue1.head_tag == `ORIGINAL_CTRL.level1_tag[index])
                  || (count1 == 2'd2 && second_age == 7'(index - 2)
                      && `ORIGINAL_BIAS.u_queue1.second_tag == `ORIGINAL_CTRL.level1_tag[index]));
      end
    end
  end
`endif

  // Mutant 92 writes the stage-2 queue head at every transfer while that queue is empty, so its head is
  // the stage-1 head unless that changed at the last transfer. A reset edge in a stall empties the queue
  // without a write, so the relation holds again from the next transfer on.
  if (MUTANT == 92) begin : g_mutant92
    logic written = 1'b0;  // a transfer since the last reset edge in a stall

    always_ff @(posedge clk) begin
      if (transfer) written <= 1'b1;
      else if (core_reset) written <= 1'b0;
    end

    always @(posedge clk) begin
      if (reset_seen && !written) assert (count1 == 2'd0 && count2 == 2'd0);
      if (reset_seen && written && !core_reset && count2 == 2'd0 && !head_fresh) begin
        assert (`MUTANT_BIAS.u_queue2.head == `MUTANT_BIAS.u_queue1.head[63:0]);
        assert (`MUTANT_BIAS.u_queue2.head_tag == `MUTANT_BIAS.u_queue1.head_tag);
      end
    end
  end

  // REGISTERS THAT MAY DIFFER
  // Every other register pair is asserted equal by miter_prep.py. These hold data that nothing reads while
  // the flag beside them is low.
  always @(posedge clk) begin
    // Mutant 7 loads the output control at one reset edge, and the next edge, still in reset, clears it.
    if (MUTANT != 7 || !core_reset) assert (`ORIGINAL_STAGE1.output_control == `MUTANT_STAGE1.output_control);
    if (`ORIGINAL_BIAS.pending_valid) begin
      assert (`ORIGINAL_BIAS.pending_priors == `MUTANT_BIAS.pending_priors);
      assert (`ORIGINAL_BIAS.pending_d1 == `MUTANT_BIAS.pending_d1);
      assert (`ORIGINAL_BIAS.pending_d2 == `MUTANT_BIAS.pending_d2);
    end
    if (active2_valid) begin
      assert (`ORIGINAL_BIAS.active2_priors == `MUTANT_BIAS.active2_priors);
      assert (`ORIGINAL_BIAS.active_d2 == `MUTANT_BIAS.active_d2);
    end
    if (count1 != 2'd0) begin
      assert (`ORIGINAL_BIAS.u_queue1.head == `MUTANT_BIAS.u_queue1.head);
      assert (`ORIGINAL_BIAS.u_queue1.head_tag == `MUTANT_BIAS.u_queue1.head_tag);
    end
    if (count1 == 2'd2) begin
      assert (`ORIGINAL_BIAS.u_queue1.second == `MUTANT_BIAS.u_queue1.second);
      assert (`ORIGINAL_BIAS.u_queue1.second_tag == `MUTANT_BIAS.u_queue1.second_tag);
    end
    if (count2 != 2'd0) begin
      assert (`ORIGINAL_BIAS.u_queue2.head == `MUTANT_BIAS.u_queue2.head);
      assert (`ORIGINAL_BIAS.u_queue2.head_tag == `MUTANT_BIAS.u_queue2.head_tag);
    end
    if (count2 == 2'd2) begin
      assert (`ORIGINAL_BIAS.u_queue2.second == `MUTANT_BIAS.u_queue2.second);
      assert (`ORIGINAL_BIAS.u_queue2.second_tag == `MUTANT_BIAS.u_queue2.second_tag);
    end
    for (int index = 0; index < 4; index++) begin
      if (`ORIGINAL_CTRL.level2_drain[index])
        assert (`ORIGINAL_CTRL.level2_tag[index] == `MUTANT_CTRL.level2_tag[index]);
    end
    for (int index = 4; index < 8; index++) begin
      if (`ORIGINAL_CTRL.level2_late_drain[index])
        assert (`ORIGINAL_CTRL.level2_tag[index] == `MUTANT_CTRL.level2_tag[index]);
    end
  end

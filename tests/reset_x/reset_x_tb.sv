// Four-state check that no control output, status bit, crossing register or valid LLR is unknown after reset.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int LANES = 8;
  localparam int BYTES = 13;
  localparam int MAX_REPORTS = 20;
  localparam logic [8:0] D1 = 9'd96;
  localparam logic [8:0] D2 = 9'd300;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               ring_rst_n = 1'b0;
  logic               stall = 1'b1;
  logic [6*LANES-1:0] smp_data = '0;
  logic               smp_valid = 1'b0;
  logic               smp_fs = 1'b0;
  logic [7:0]         smp_scale = 8'd64;
  logic [LANES-1:0]   dec1_bits = '0;
  logic [LANES-1:0]   dec2_bits = '0;
  logic [7:0]         ring_in = '0;
  logic               ring_shift = 1'b0;
  logic               ring_update = 1'b0;
  logic               ring_capture = 1'b0;
  logic [6*LANES-1:0] llr1_data;
  logic [6*LANES-1:0] llr2_data;
  logic [6*LANES-1:0] llr3_data;
  logic               llr1_valid;
  logic               llr1_fs;
  logic               llr2_valid;
  logic               llr2_fs;
  logic               llr3_valid;
  logic               llr3_fs;
  logic [7:0]         ring_out;
  logic [8:0]         scan_out;
  logic               checking = 1'b0;
  int                 errors = 0;
  int                 valid_count [3] = '{0, 0, 0};  // cycles with a valid LLR, by level

  logic [7:0]         written [BYTES];
  logic [7:0]         read_back [BYTES];

  always #0.4545 clk = ~clk;
  always #5.13 ring_clk = ~ring_clk;

  mld_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_fs      (smp_fs),
    .smp_scale   (smp_scale),
    .llr1_data   (llr1_data),
    .llr1_valid  (llr1_valid),
    .llr1_fs     (llr1_fs),
    .dec1_bits   (dec1_bits),
    .llr2_data   (llr2_data),
    .llr2_valid  (llr2_valid),
    .llr2_fs     (llr2_fs),
    .llr3_data   (llr3_data),
    .llr3_valid  (llr3_valid),
    .llr3_fs     (llr3_fs),
    .dec2_bits   (dec2_bits),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_capture(ring_capture),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // RESET-LESS CROSSING REGISTERS
  // These registers of both crossings have no reset. In silicon their power-up value drains within the
  // power-up reset, but an unknown never drains in a four-state simulation. They are held at 0 through the
  // first round of the power-up reset, as the integration notes ask of a four-state simulation, because
  // until the reset synchronizers have taken the reset the logic in front of them is unknown too. Every
  // other register starts unknown. RESET_X_UNSET leaves them unknown, and the check must then fail.
`ifndef RESET_X_UNSET
  initial begin
    force dut.u_handshake.request = 1'b0;
    force dut.u_handshake.u_request_sync.stage1 = 1'b0;
    force dut.u_handshake.u_request_sync.stage2 = 1'b0;
    force dut.u_handshake.acknowledge = 1'b0;
    force dut.u_handshake.u_acknowledge_sync.stage1 = 1'b0;
    force dut.u_handshake.u_acknowledge_sync.stage2 = 1'b0;
    force dut.u_ctrl.fs_request = 1'b0;
    force dut.u_ctrl.fs_clear = 1'b0;
    force dut.u_ring.u_fs_close_sync.stage1 = 1'b0;
    force dut.u_ring.u_fs_close_sync.stage2 = 1'b0;
    force dut.u_ring.fs_acknowledge = 1'b0;
    force dut.u_ctrl.u_fs_acknowledge_sync.stage1 = 1'b0;
    force dut.u_ctrl.u_fs_acknowledge_sync.stage2 = 1'b0;
    repeat (4) @(posedge clk);
    repeat (4) @(posedge ring_clk);
    release dut.u_handshake.request;
    release dut.u_handshake.u_request_sync.stage1;
    release dut.u_handshake.u_request_sync.stage2;
    release dut.u_handshake.acknowledge;
    release dut.u_handshake.u_acknowledge_sync.stage1;
    release dut.u_handshake.u_acknowledge_sync.stage2;
    release dut.u_ctrl.fs_request;
    release dut.u_ctrl.fs_clear;
    release dut.u_ring.u_fs_close_sync.stage1;
    release dut.u_ring.u_fs_close_sync.stage2;
    release dut.u_ring.fs_acknowledge;
    release dut.u_ctrl.u_fs_acknowledge_sync.stage1;
    release dut.u_ctrl.u_fs_acknowledge_sync.stage2;
  end
`endif

  // Only the first reports are printed, and every one is counted by what was unknown.
  int unknown_count [string];

  function automatic void unknown(string what, string detail = "");
    errors++;
    unknown_count[what]++;
    if (errors <= MAX_REPORTS) begin
      $error("unknown %s at %0t %s", what, $realtime, detail);
    end
  endfunction

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown(name);
    end
  endfunction

  // CORE OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({llr1_valid, llr2_valid, llr3_valid, scan_out})) begin
        unknown("valid", $sformatf("%b %b %b %b", llr1_valid, llr2_valid, llr3_valid, scan_out));
      end
      if ($isunknown({llr1_fs && llr1_valid, llr2_fs && llr2_valid, llr3_fs && llr3_valid})) begin
        unknown("frame start");
      end
    end
  end

  // LLR DATA
  // From release 3.0 the lane registers load only with valid data, so they stay unknown after reset until
  // the first valid sample reaches them. Only an LLR whose valid is high must be known.
  always @(negedge clk) begin
    if (checking) begin
      if (llr1_valid === 1'b1) begin
        valid_count[0]++;
        if ($isunknown(llr1_data)) unknown("llr1_data", $sformatf("%b", llr1_data));
      end
      if (llr2_valid === 1'b1) begin
        valid_count[1]++;
        if ($isunknown(llr2_data)) unknown("llr2_data", $sformatf("%b", llr2_data));
      end
      if (llr3_valid === 1'b1) begin
        valid_count[2]++;
        if ($isunknown(llr3_data)) unknown("llr3_data", $sformatf("%b", llr3_data));
      end
    end
  end

  // RING OUTPUT
  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out)) begin
      unknown("ring_out", $sformatf("%b", ring_out));
    end
  end

  // CROSSING REGISTERS ON CLK
  always @(negedge clk) begin
    if (checking) begin
      check_known("u_handshake.acknowledge", dut.u_handshake.acknowledge);
      check_known("u_handshake.want", dut.u_handshake.want);
      check_known("u_handshake.u_request_sync.stage1", dut.u_handshake.u_request_sync.stage1);
      check_known("u_handshake.u_request_sync.stage2", dut.u_handshake.u_request_sync.stage2);
      check_known("u_ctrl.fs_request", dut.u_ctrl.fs_request);
      check_known("u_ctrl.fs_clear", dut.u_ctrl.fs_clear);
      check_known("u_ctrl.u_fs_acknowledge_sync.stage1", dut.u_ctrl.u_fs_acknowledge_sync.stage1);
      check_known("u_ctrl.u_fs_acknowledge_sync.stage2", dut.u_ctrl.u_fs_acknowledge_sync.stage2);
    end
  end

  // CROSSING REGISTERS ON RING_CLK
  always @(negedge ring_clk) begin
    if (checking) begin
      check_known("u_handshake.request", dut.u_handshake.request);
      check_known("u_handshake.u_acknowledge_sync.stage1", dut.u_handshake.u_acknowledge_sync.stage1);
      check_known("u_handshake.u_acknowledge_sync.stage2", dut.u_handshake.u_acknowledge_sync.stage2);
      check_known("u_handshake.u_want_sync.stage1", dut.u_handshake.u_want_sync.stage1);
      check_known("u_handshake.u_want_sync.stage2", dut.u_handshake.u_want_sync.stage2);
      check_known("u_ring.u_fs_close_sync.stage1", dut.u_ring.u_fs_close_sync.stage1);
      check_known("u_ring.u_fs_close_sync.stage2", dut.u_ring.u_fs_close_sync.stage2);
      check_known("u_ring.fs_acknowledge", dut.u_ring.fs_acknowledge);
      check_known("u_ring.fs_close", dut.u_ring.fs_close);
      check_known("u_ring.shadow_valid", dut.u_ring.shadow_valid);
    end
  end

  // RING COMMANDS
  // A command set up after a falling edge acts at the next rising edge.
  task automatic ring_cycle(logic shift, logic update, logic capture, logic [7:0] data);
    @(negedge ring_clk);
    ring_shift = shift;
    ring_update = update;
    ring_capture = capture;
    ring_in = data;
  endtask

  task automatic ring_write();
    for (int address = 0; address < BYTES; address++) begin
      ring_cycle(1'b1, 1'b0, 1'b0, written[address]);
    end
    ring_cycle(1'b0, 1'b1, 1'b0, 8'h00);
    ring_cycle(1'b0, 1'b0, 1'b0, 8'h00);
  endtask

  // Captures, then shifts the chain out with address 0 first.
  task automatic ring_read();
    ring_cycle(1'b0, 1'b0, 1'b1, 8'h00);
    for (int address = 0; address < BYTES; address++) begin
      ring_cycle(address < BYTES - 1, 1'b0, 1'b0, 8'h00);
      read_back[address] = ring_out;
    end
  endtask

  task automatic expect_read(logic [7:0] status, string what);
    logic [7:0] expected [BYTES];
    logic       match;

    expected = written;
    expected[BYTES-1] = status;
    match = 1'b1;
    for (int address = 0; address < BYTES; address++) begin
      match &= (read_back[address] === expected[address]);
    end

    if ($isunknown(read_back[BYTES-1][0])) begin
      unknown("fs_close read back", what);
    end
    if (!match) begin
      errors++;
      $error("ring read back %s as %p, expected %p", what, read_back, expected);
    end
  endtask

  // SET
  // Priors of any value, latencies inside 64 to 500 so that clamped stays low.
  initial begin
    for (int address = 0; address < 8; address++) begin
      written[address] = 8'h11 * (address + 1);
    end
    written[8] = D1[7:0];
    written[9] = {7'b0000000, D1[8]};
    written[10] = D2[7:0];
    written[11] = {7'b0000000, D2[8]};
    written[12] = 8'h00;
  end

  initial begin
    // POWER-UP RESET
    repeat (2) begin
      repeat (4) @(posedge clk);
      repeat (4) @(posedge ring_clk);
    end
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    // STALL AFTER RESET
    // The decoders hold the stall through reset, so every gated register must
    // still be reset with its clock gate opened by the reset.
    repeat (600) @(posedge clk);

    // SHADOW TRANSFER
    ring_write();
    repeat (12) ring_cycle(1'b0, 1'b0, 1'b0, 8'h00);

    // FRAMES
    // Frame starts are 16 transfers apart, and the first one applies the set.
    @(posedge clk);
    stall <= 1'b0;
    for (int cycle = 0; cycle < 160; cycle++) begin
      @(posedge clk);
      smp_valid <= 1'b1;
      smp_fs <= (cycle % 16 == 0);
      smp_data <= {$urandom, $urandom};
    end
    repeat (16) begin
      @(posedge clk);
      smp_fs <= 1'b0;
      smp_data <= {$urandom, $urandom};
    end
    ring_read();
    expect_read(8'b0010_1000, "after the set was applied");

    // FIRST FRAME-START ERROR
    // A frame start at the transfer right after a taken one.
    @(posedge clk);
    smp_fs <= 1'b1;
    repeat (2) @(posedge clk);
    smp_fs <= 1'b0;
    repeat (20) ring_cycle(1'b0, 1'b0, 1'b0, 8'h00);
    ring_read();
    expect_read(8'b0010_1001, "after the first frame-start error");
    ring_read();
    expect_read(8'b0010_1000, "after the capture that cleared fs_close");

    // TRAFFIC
    // Gaps in smp_valid leave the lane registers holding old or unknown data under a low valid.
    repeat (1200) begin
      @(posedge clk);
      stall <= ($urandom_range(0, 3) == 0);
      smp_valid <= ($urandom_range(0, 3) != 0);
      smp_fs <= ($urandom_range(0, 31) == 0);
      smp_data <= {$urandom, $urandom};
      dec1_bits <= $urandom;
      dec2_bits <= $urandom;
    end

    // DRAIN
    @(posedge clk);
    stall <= 1'b0;
    smp_valid <= 1'b0;
    smp_fs <= 1'b0;
    repeat (1000) @(posedge clk);

    foreach (unknown_count[what]) begin
      $display("NOTE %s unknown at %0d checks", what, unknown_count[what]);
    end
    $display("NOTE valid LLRs checked in %0d, %0d and %0d cycles at levels 1, 2 and 3", valid_count[0],
             valid_count[1], valid_count[2]);

    // A level without a valid LLR would leave its data unchecked.
    for (int level = 0; level < 3; level++) begin
      if (valid_count[level] == 0) begin
        errors++;
        $error("no valid LLR at level %0d", level + 1);
      end
    end
    if (errors == 0 && llr1_valid === 1'b0 && llr2_valid === 1'b0 && llr3_valid === 1'b0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d unknown or wrong values, valids %b %b %b", errors, llr1_valid, llr2_valid,
             llr3_valid);
    end
    $finish;
  end

endmodule

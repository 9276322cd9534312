// SRAM delay stage that stores two transfers a word.
module delay_stage #(
  parameter int HALF_WIDTH    = 59,
  parameter int CONTROL_WIDTH = 3,   // low bits of a half that the mask clears
  parameter int SHARED_WIDTH  = 0,   // once-a-word field, taken from the half that loads it
  localparam int SHARED_PORT  = (SHARED_WIDTH > 0) ? SHARED_WIDTH : 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   write_stall,
  input  logic                   read_stall,
  input  logic                   ram_stall,
  input  logic                   phase,          // 0: write slot, 1: read slot
  input  logic                   word_bit,       // word counter LSB
  input  logic [7:0]             address,
  input  logic                   late,
  input  logic                   mask,
  input  logic [HALF_WIDTH-1:0]  half_in,
  input  logic [SHARED_PORT-1:0] shared_in,
  input  logic                   shared_load,
  output logic [HALF_WIDTH-1:0]  half_out,
  output logic [SHARED_PORT-1:0] shared_out
);

  localparam int WORD_WIDTH = 2 * HALF_WIDTH + SHARED_WIDTH;

  logic                   low_clk;
  logic                   high_clk;
  logic                   capture_a_clk;
  logic                   capture_b_clk;
  logic                   select_clk;
  logic                   output_clk;
  logic                   data_clk;
  logic [HALF_WIDTH-1:0]  assembly_low;
  logic [HALF_WIDTH-1:0]  assembly_high;
  logic [127:0]           write_word;
  logic [127:0]           read_word;
  logic                   chip_enable;
  logic                   write_enable;
  logic                   read_done;
  logic [WORD_WIDTH-1:0]  capture_a;
  logic [WORD_WIDTH-1:0]  capture_b;
  logic                   next_phase;
  logic                   next_word_bit;
  logic                   select_b;
  logic                   select_high;
  logic [WORD_WIDTH-1:0]  selected_word;
  logic [HALF_WIDTH-1:0]  selected_half;
  logic [HALF_WIDTH-1:CONTROL_WIDTH] output_data;
  logic [CONTROL_WIDTH-1:0] output_control;

  // WRITE ASSEMBLY
  clock_gate u_low_gate (
    .clk      (clk),
    .enable   (~write_stall & ~phase),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk      (clk),
    .enable   (~write_stall & phase),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    assembly_low <= half_in;
  end

  always_ff @(posedge high_clk) begin
    assembly_high <= half_in;
  end

  if (SHARED_WIDTH > 0) begin : g_shared
    logic                    shared_clk;
    logic [SHARED_WIDTH-1:0] assembly_shared;

    clock_gate u_shared_gate (
      .clk      (clk),
      .enable   (~write_stall & shared_load),
      .scan_en  (scan_en),
      .gated_clk(shared_clk)
    );

    always_ff @(posedge shared_clk) begin
      assembly_shared <= shared_in;
    end

    assign write_word = 128'({assembly_shared, assembly_high, assembly_low});
  end else begin : g_no_shared
    assign write_word = 128'({assembly_high, assembly_low});
  end

  // MEMORY PAIR
  // The pair writes the finished word at the edge that starts the next one and reads in the slot between.
  assign chip_enable = ~ram_stall;
  assign write_enable = ~phase;

  sram_256x64 u_ram_lo (
    .rd_out (read_word[63:0]),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_word[63:0]),
    .clk    (clk),
    .ce_in  (chip_enable)
  );

  sram_256x64 u_ram_hi (
    .rd_out (read_word[127:64]),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_word[127:64]),
    .clk    (clk),
    .ce_in  (chip_enable)
  );

  // CAPTURE REGISTERS
  // The memory need not hold its output, so the word is taken in the cycle after the read even if a stall
  // has begun. Reads alternate between the two registers by the word counter, which a stall freezes.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= chip_enable & phase;
    end
  end

  clock_gate u_capture_a_gate (
    .clk      (clk),
    .enable   (read_done & ~word_bit),
    .scan_en  (scan_en),
    .gated_clk(capture_a_clk)
  );

  clock_gate u_capture_b_gate (
    .clk      (clk),
    .enable   (read_done & word_bit),
    .scan_en  (scan_en),
    .gated_clk(capture_b_clk)
  );

  always_ff @(posedge capture_a_clk) begin
    capture_a <= read_word[WORD_WIDTH-1:0];
  end

  always_ff @(posedge capture_b_clk) begin
    capture_b <= read_word[WORD_WIDTH-1:0];
  end

  // HALF SELECT
  // A word read at transfer m is in its capture register from transfer m+2 on. A stall after transfer m+4
  // can let the next read into the same register replace it, so the low half is taken at m+2 (early) or
  // m+3 (late) by the parity of the delay, and the high half one transfer later.
  clock_gate u_select_gate (
    .clk      (clk),
    .enable   (~read_stall),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  assign next_phase = ~phase;
  assign next_word_bit = phase ? word_bit : ~word_bit;

  always_ff @(posedge select_clk) begin
    if (late) begin
      select_b <= ~(next_word_bit ^ next_phase);
      select_high <= next_phase;
    end else begin
      select_b <= ~next_word_bit;
      select_high <= ~next_phase;
    end
  end

  assign selected_word = select_b ? capture_b : capture_a;
  assign selected_half = select_high ? selected_word[2*HALF_WIDTH-1:HALF_WIDTH] : selected_word[HALF_WIDTH-1:0];

  // OUTPUT REGISTER
  clock_gate u_output_gate (
    .clk      (clk),
    .enable   (~read_stall | reset),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  // Bit 0 of a half is its valid bit. The data and the shared field load only with a valid half, and the
  // control bits at every transfer.
  clock_gate u_data_gate (
    .clk      (clk),
    .enable   (~read_stall & selected_half[0]),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    output_data <= selected_half[HALF_WIDTH-1:CONTROL_WIDTH];
  end

  always_ff @(posedge output_clk) begin
    if (reset | mask) begin
      output_control <= '0;
    end else begin
      output_control <= selected_half[CONTROL_WIDTH-1:0];
    end
  end

  assign half_out = {output_data, output_control};

  if (SHARED_WIDTH > 0) begin : g_shared_out
    always_ff @(posedge data_clk) begin
      shared_out <= selected_word[WORD_WIDTH-1:2*HALF_WIDTH];
    end
  end else begin : g_no_shared_out
    assign shared_out = 1'b0;
  end

endmodule

// ============================================================================
// scd_ring.sv : reference ring banks, write buffer and captures
// ============================================================================

module scd_ring
  import scd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          advance,
  input  logic                          scan_en,
  input  logic                          busy,

  input  logic [BANKS-1:0]              read_enable,
  input  logic [BANKS-1:0]              read_upper,
  input  logic [7:0]                    read_address_upper,
  input  logic [7:0]                    read_address_lower,
  input  logic                          write_slot,

  input  logic                          dw_valid,
  input  logic [8:0]                    dw_pos,
  input  logic [8:0]                    dw_x,
  input  logic [7:0]                    dw_data,

  output logic                          write_pending,
  output logic [BANKS-1:0][31:0][7:0]   capture
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic gclk_ring;

  scd_clock_gate u_cg_ring (
    .clk         (clk),
    .enable      ((advance & busy) | rst),
    .test_enable (scan_en),
    .gclk        (gclk_ring)
  );

  // ==========================================================================
  // Sample register
  // ==========================================================================

  // Samples are registered once before the bank split, which is too deep to
  // follow the decimation register in the same cycle.
  logic        sample_valid_q;
  logic [8:0]  sample_position_q;
  logic [8:0]  sample_column_q;
  logic [7:0]  sample_data_q;

  always_ff @(posedge gclk_ring) begin
    if (rst)
      sample_valid_q <= 1'b0;
    else
      sample_valid_q <= dw_valid;
  end

  always_ff @(posedge gclk_ring) begin
    if (dw_valid) begin
      sample_position_q <= dw_pos;
      sample_column_q   <= dw_x;
      sample_data_q     <= dw_data;
    end
  end

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  // Every sample is written through at once with the whole buffer word. Lanes
  // not yet filled for this row carry stale samples, which the row's later
  // writes replace and the column clamp never reads.
  logic [31:0][7:0] buffer_q;

  for (genvar lane = 0; lane < SAMPLES_PER_WORD; lane++) begin : u_lane
    logic gclk_lane;

    scd_clock_gate u_cg_lane (
      .clk         (clk),
      .enable      ((advance & sample_valid_q & (sample_column_q[4:0] == 5'(lane))) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_lane)
    );

    // The lane holds the complement, which the macro takes from the QN pins.
    logic [7:0] sample_n_q;

    always_ff @(posedge gclk_lane) begin
      sample_n_q <= ~sample_data_q;
    end

    assign buffer_q[lane] = ~sample_n_q;
  end

  // ==========================================================================
  // Write address
  // ==========================================================================

  logic [ROWS_PER_BANK:0] write_above;
  logic [4:0]             write_bank;
  logic [4:0]             write_row;
  logic [7:0]             write_address;

  // Row index and bank
  always_comb begin
    for (int n = 0; n <= ROWS_PER_BANK; n++)
      write_above[n] = (sample_position_q >= 9'(n * BANKS));
    write_row  = '0;
    write_bank = '0;
    for (int n = 0; n < ROWS_PER_BANK; n++) begin
      if (write_above[n] && !write_above[n + 1]) begin
        write_row  = write_row | 5'(n);
        write_bank = write_bank | (sample_position_q[4:0] - 5'(n * BANKS));
      end
    end
  end

  assign write_address = 8'(write_row) * 8'(WORDS_PER_ROW) + 8'(sample_column_q[8:5]);

  // ==========================================================================
  // Pending writes
  // ==========================================================================

  logic [BANKS-1:0]       pending_q;
  logic [BANKS-1:0][7:0]  pending_address_q;
  logic [BANKS-1:0]       write_issue;
  logic [BANKS-1:0]       write_arrive;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_issue[b]  = write_slot & pending_q[b];
      write_arrive[b] = sample_valid_q & (write_bank == 5'(b));
    end
  end

  always_ff @(posedge gclk_ring) begin
    if (rst)
      pending_q <= '0;
    else
      pending_q <= (pending_q & ~write_issue) | write_arrive;
  end

  always_ff @(posedge gclk_ring) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_arrive[b])
        pending_address_q[b] <= write_address;
    end
  end

  assign write_pending = sample_valid_q | (|pending_q);

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  logic [BANKS-1:0]       enable_q;
  logic [BANKS-1:0]       write_q;
  logic [BANKS-1:0][7:0]  address_q;
  logic [BANKS-1:0]       read_q;

  always_ff @(posedge gclk_ring) begin
    if (rst) begin
      enable_q <= '0;
      write_q  <= '0;
      read_q   <= '0;
    end
    else begin
      enable_q <= read_enable | write_issue;
      write_q  <= write_issue;
      read_q   <= enable_q & ~write_q;
    end
  end

  // Bank addresses are held as complements, which the macros take from the
  // QN pins.
  logic [BANKS-1:0][7:0]  address_n_q;

  always_ff @(posedge gclk_ring) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_enable[b])
        address_n_q[b] <= ~(read_upper[b] ? read_address_upper : read_address_lower);
      else
        address_n_q[b] <= ~pending_address_q[b];
    end
  end

  assign address_q = ~address_n_q;

  // ==========================================================================
  // Banks and capture registers
  // ==========================================================================

  // The macro clock is the ring's gated clock, so a stall holds the read data.
  // The capture register loads only on the edge after a read was issued.
  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic [255:0] read_data;
    logic         gclk_capture;

    scd_sram_256x256 u_sram (
      .clk   (gclk_ring),
      .ce    (enable_q[b]),
      .we    (write_q[b]),
      .addr  (address_q[b]),
      .wdata (buffer_q),
      .rdata (read_data)
    );

    scd_clock_gate u_cg_capture (
      .clk         (clk),
      .enable      ((advance & busy & read_q[b]) | rst),
      .test_enable (scan_en),
      .gclk        (gclk_capture)
    );

    logic [255:0] capture_q;

    always_ff @(posedge gclk_capture) begin
      capture_q <= read_data;
    end

    assign capture[b] = capture_q;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [3:0] buffer_word_q;

  always_ff @(posedge gclk_ring) begin
    if (sample_valid_q)
      buffer_word_q <= sample_column_q[8:5];
  end

  always_ff @(posedge gclk_ring) begin
    if (!rst && sample_valid_q) begin
      assert (!(pending_q[write_bank] && !write_issue[write_bank]
                && (pending_address_q[write_bank] != write_address)))
        else $error("ring write to bank %0d replaces a pending write", write_bank);
      assert (!((|pending_q) && (sample_column_q[8:5] != buffer_word_q)))
        else $error("ring buffer moves to word %0d with a write pending", sample_column_q[8:5]);
      assert (sample_position_q < 9'(RING_ROWS))
        else $error("ring position %0d out of range", sample_position_q);
    end
  end

endmodule

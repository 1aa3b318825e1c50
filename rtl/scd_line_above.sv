// ============================================================================
// scd_line_above.sv : line store and open region sum words
// ============================================================================

module scd_line_above (
  input  logic         clk,
  input  logic         rst,
  input  logic         advance,
  input  logic         scan_en,

  input  logic         lb_valid,
  input  logic [31:0]  lb_data,
  input  logic [3:0]   lb_beat,
  input  logic [9:0]   lb_bx,

  output logic         top_valid,
  output logic [127:0] top_samples,
  output logic [7:0]   corner_sample,

  input  logic         sum_read,
  input  logic         sum_write,
  input  logic [4:0]   sum_word,
  input  logic [2:0]   sum_field,
  input  logic [20:0]  sum_value,
  output logic         sum_done,
  output logic [20:0]  sum_old
);

  import scd_pkg::*;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic line_read_q;
  logic line_capture_q;
  logic line_write_q;
  logic sum_read_q;
  logic sum_write_q;
  logic sum_capture_q;
  logic gclk;
  logic gate_enable;

  assign gate_enable = (advance & (lb_valid | sum_read | sum_write | line_read_q | line_capture_q
                                   | line_write_q | sum_read_q | sum_write_q | sum_capture_q
                                   | top_valid | sum_done))
                       | rst;

  scd_clock_gate u_cg_line (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Line requests from the beat counter
  // ==========================================================================

  logic       take_read;
  logic       take_write;
  logic [7:0] read_address_q [2];
  logic       read_odd_q;
  logic       read_bank_q;
  logic       capture_odd_q;
  logic       capture_bank_q;
  logic [8:0] write_group_q;
  logic [8:0] group;

  assign group      = lb_bx[9:1];
  assign take_read  = lb_valid & (lb_beat == 4'd0);
  assign take_write = lb_valid & (lb_beat == 4'd15) & lb_bx[0];

  // Groups g and g + 1 of block bx sit in different macros, so macro 0
  // takes the even one of the pair and macro 1 the odd one.
  always_ff @(posedge gclk) begin
    if (take_read) begin
      read_address_q[0] <= group[0] ? (group[8:1] + 8'd1) : group[8:1];
      read_address_q[1] <= group[8:1];
      read_odd_q        <= lb_bx[0];
      read_bank_q       <= group[0];
    end
    if (take_write)
      write_group_q <= group;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      line_read_q    <= 1'b0;
      line_capture_q <= 1'b0;
      line_write_q   <= 1'b0;
    end
    else begin
      line_read_q    <= take_read;
      line_capture_q <= line_read_q;
      line_write_q   <= take_write;
    end
  end

  // ==========================================================================
  // Bottom row collection
  // ==========================================================================

  logic [127:0] write_row_q;

  // The word is decoded rather than written through a variable part-select.
  // Yosys turns that select into a shift by a negative amount, and Verilator
  // reads the netlist it writes back as zero for every word but the first.
  always_ff @(posedge gclk) begin
    if (lb_valid && lb_beat[3:1] == 3'd7)
      for (int word = 0; word < 4; word++)
        if ({lb_bx[0], lb_beat[0]} == 2'(word))
          write_row_q[32 * word +: 32] <= lb_data;
  end

  // ==========================================================================
  // Sum request registers
  // ==========================================================================

  logic [4:0]   word_q;
  logic [2:0]   field_q;
  logic [127:0] sum_data_q;
  logic         line_busy;
  logic         sum_issue_read;
  logic         sum_issue_write;

  // A sum access takes only a cycle with no line access on either macro, so
  // both macros can share one write data bus.
  assign line_busy       = line_read_q | line_write_q;
  assign sum_issue_read  = sum_read_q & ~line_busy;
  assign sum_issue_write = sum_write_q & ~line_busy & ~sum_read_q;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sum_read_q    <= 1'b0;
      sum_write_q   <= 1'b0;
      sum_capture_q <= 1'b0;
      sum_done      <= 1'b0;
    end
    else begin
      sum_read_q    <= sum_read | (sum_read_q & ~sum_issue_read);
      sum_write_q   <= sum_write | (sum_write_q & ~sum_issue_write);
      sum_capture_q <= sum_issue_read;
      sum_done      <= sum_capture_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_read) begin
      word_q  <= sum_word;
      field_q <= sum_field;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         ce       [2];
  logic         we       [2];
  logic [7:0]   address  [2];
  logic [127:0] rdata    [2];
  logic [127:0] wdata;

  assign wdata = line_write_q ? write_row_q : sum_data_q;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic line_write_here;
    logic sum_here;

    assign line_write_here = line_write_q & (write_group_q[0] == bank[0]);
    assign sum_here        = (sum_issue_read | sum_issue_write) & (word_q[0] == bank[0]);

    assign ce[bank]      = line_read_q | line_write_here | sum_here;
    assign we[bank]      = line_write_here | (sum_issue_write & (word_q[0] == bank[0]));
    assign address[bank] = line_read_q     ? read_address_q[bank] :
                           line_write_here ? write_group_q[8:1] :
                                             8'(LINE_SUM_BASE) + {4'd0, word_q[4:1]};

    scd_sram_256x128 u_sram (
      .clk   (gclk),
      .ce    (ce[bank]),
      .we    (we[bank]),
      .addr  (address[bank]),
      .wdata (wdata),
      .rdata (rdata[bank])
    );
  end

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic [127:0] even_word;
  logic [63:0]  odd_word;

  always_ff @(posedge gclk) begin
    if (line_read_q) begin
      capture_odd_q  <= read_odd_q;
      capture_bank_q <= read_bank_q;
    end
  end

  // Group g of the pair is in macro capture_bank_q, group g + 1 in the other.
  assign even_word = capture_bank_q ? rdata[1] : rdata[0];
  assign odd_word  = capture_bank_q ? rdata[0][63:0] : rdata[1][63:0];

  always_ff @(posedge gclk) begin
    if (line_capture_q) begin
      top_samples   <= capture_odd_q ? {odd_word[63:0], even_word[127:64]} : even_word;
      corner_sample <= top_samples[63:56];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      top_valid <= 1'b0;
    else
      top_valid <= line_capture_q;
  end

  // ==========================================================================
  // Sum word read and merge
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (sum_capture_q)
      sum_data_q <= word_q[0] ? rdata[1] : rdata[0];
    else if (sum_write)
      for (int field = 0; field < SUMS_PER_WORD; field++)
        if (field_q == 3'(field))
          sum_data_q[REGION_SUM_BITS * field +: REGION_SUM_BITS] <= sum_value;
  end

  always_comb begin
    sum_old = '0;
    for (int field = 0; field < SUMS_PER_WORD; field++)
      if (field_q == 3'(field))
        sum_old = sum_data_q[REGION_SUM_BITS * field +: REGION_SUM_BITS];
  end

  // ==========================================================================
  // Contract checks
  // ==========================================================================

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(line_read_q && line_write_q))
        else $error("line read and line write in one cycle");
      assert (!(sum_read && (sum_read_q || sum_write_q || sum_capture_q || sum_done)))
        else $error("region sum read while another sum access is open");
      assert (!(sum_write && (sum_read_q || sum_write_q || sum_capture_q)))
        else $error("region sum write before its read returned");
    end
  end

endmodule

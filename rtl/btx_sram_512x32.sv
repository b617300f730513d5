// Symbol bank: one 512x32 single-port SRAM macro with registered inputs at its pins.
module btx_sram_512x32 #(
  parameter int DATA_BITS = 32   // data bits written; the macro's upper bits are written as zero
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        load,     // pin registers load; set whenever men is
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [DATA_BITS-1:0] din,
  output logic [31:0] dout
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [DATA_BITS-1:0] din_q;
  logic        macro_enable;

  // PIN REGISTERS
  // The macro reads its address and data only while enabled, so those registers load only when
  // an access may come. Their gate takes load, which the caller sets from registers alone, since
  // the access decision itself is too deep for the gate's early clock. The enable, write and read
  // registers stay on the free clock, because the macro enable must fall in the cycle after an
  // access.
  logic pin_clk;

  btx_clock_gate u_pin_gate (
    .clk    (clk),
    .enable (load),
    .scan_en(scan_en),
    .gclk   (pin_clk)
  );

  always_ff @(posedge clk) begin
    men_q <= men;
    wen_q <= wen;
    ren_q <= ren;
  end

  always_ff @(posedge pin_clk) begin
    addr_q <= addr;
    din_q  <= din;
  end

  // The pin registers take scan data during shift, so the enable is forced low after them.
  assign macro_enable = men_q & ~scan_en;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (macro_enable),
    .A_WEN      (wen_q),
    .A_REN      (ren_q),
    .A_ADDR     (addr_q),
    .A_DIN      (32'(din_q)),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

endmodule

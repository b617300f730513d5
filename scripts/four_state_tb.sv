// Four-state reset check: every control and DAC output is known once both resets have acted.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real SAMPLE_HALF_NS = 4.34;
  localparam real FABRIC_HALF_NS = 10.0;
  localparam int RESET_FABRIC_CYCLES = 10;   // the specification's minimum is 8
  localparam int CHECK_SAMPLE_CYCLES = 400;

  logic        clk_sample = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        tref_load = 1'b0;
  logic [47:0] tref_time;
  logic        sym_valid = 1'b0;
  logic [23:0] sym_data;
  logic        sym_ready;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic        dac_txen;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  btx dut (
    .clk_sample   (clk_sample),
    .clk_fabric   (clk_fabric),
    .rst_sample_n (rst_sample_n),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tref_load    (tref_load),
    .tref_time    (tref_time),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_ready    (sym_ready),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .dac_txen     (dac_txen),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq          (irq)
  );

  always #(SAMPLE_HALF_NS) clk_sample = ~clk_sample;
  always #(FABRIC_HALF_NS) clk_fabric = ~clk_fabric;

  // IDLE DATA
  // Data inputs carry known random values while every valid and select stays low.
  always @(negedge clk_sample) begin
    scan_in   <= $random;
    tref_time <= {$random, $random};
    sym_data  <= $random;
  end

  always @(negedge clk_fabric) begin
    ahb_haddr  <= $random;
    ahb_hwdata <= $random;
  end

  initial begin
    scan_in    = '0;
    tref_time  = '0;
    sym_data   = '0;
    ahb_haddr  = '0;
    ahb_hwdata = '0;
  end

  // RESET AND CHECK
  int unknown_cycles = 0;

  task automatic check_outputs(input int cycle);
    // Reduction XOR, because Icarus reports every concatenation as unknown to $isunknown.
    if ((^{sym_ready, dac_txen, ahb_hreadyout, ahb_hresp, irq, scan_out, dac_i, dac_q}) === 1'bx) begin
      if (unknown_cycles < 8)
        $display("cycle %0d: sym_ready %b dac_txen %b ahb_hreadyout %b ahb_hresp %b irq %b scan_out %b dac_i %b dac_q %b",
                 cycle, sym_ready, dac_txen, ahb_hreadyout, ahb_hresp, irq, scan_out, dac_i, dac_q);
      unknown_cycles++;
    end
  endtask

  initial begin
    repeat (RESET_FABRIC_CYCLES) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_sample_n = 1'b1;
    rst_fabric_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_SAMPLE_CYCLES; cycle++) begin
      @(negedge clk_sample);
      check_outputs(cycle);
    end
    $display("outputs checked over %0d sample cycles after release, %0d with an unknown bit",
             CHECK_SAMPLE_CYCLES, unknown_cycles);
    if (unknown_cycles == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule

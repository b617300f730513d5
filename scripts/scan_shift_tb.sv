// Shift testbench for the stitched netlist: random bits through all eight chains at once.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;

  logic        clk_sample = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_sample_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        tref_load = 1'b0;
  logic [47:0] tref_time = '0;
  logic        sym_valid = 1'b0;
  logic [23:0] sym_data = '0;
  logic        sym_ready;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic        dac_txen;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  btx dut (.*);

  // Both clocks run in phase at the shift period.
  always #(HALF_PERIOD_NS) clk_sample = ~clk_sample;
  always #(HALF_PERIOD_NS) clk_fabric = ~clk_fabric;

  int length [CHAINS];
  int invert [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int cycles;
  int seed;
  bit failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // The first bits fill every chain, and the rest are compared at the far end.
    cycles = 2 * longest + 64;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_sample);
      if (cycle > 1)
        for (int chain = 0; chain < CHAINS; chain++)
          if (cycle - 1 >= length[chain]) begin
            bit expected;
            expected = sent[chain][cycle - 1 - length[chain]] ^ invert[chain][0];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
              if (errors[chain] < 4)
                $display("chain %0d: bit %0d came out as %b, expected %b", chain,
                         cycle - 1 - length[chain], scan_out[chain], expected);
              errors[chain]++;
            end
          end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = 1'($urandom);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0)
        failed = 1;
    end
    if (!failed)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule

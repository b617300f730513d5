module btx_tb;
  import btx_tb_pkg::*;
  import btx_tb_tests_pkg::*;

  // CLOCKS
  logic clk_sample = 0;
  logic clk_fabric = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", sample_period));
    void'($value$plusargs("fabric_phase_ns=%f", fabric_phase));
    forever #(sample_period / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #(fabric_phase);
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_sample)
    sample_cycle = sample_cycle + 1;

  always @(posedge clk_fabric)
    fabric_cycle = fabric_cycle + 1;

  btx_tb_if bus (
    .clk_sample (clk_sample),
    .clk_fabric (clk_fabric)
  );

  // RESET VIEW
  // Two-stage copies of the reset synchronizers give the first cycle of each domain out of
  // reset. The time counter is 0 in the first such cycle of the sample domain.
  logic [1:0] sample_sync = '0;
  logic [1:0] fabric_sync = '0;

  always @(posedge clk_sample or negedge bus.rst_sample_n)
    if (!bus.rst_sample_n)
      sample_sync <= '0;
    else
      sample_sync <= {sample_sync[0], 1'b1};

  always @(posedge clk_fabric or negedge bus.rst_fabric_n)
    if (!bus.rst_fabric_n)
      fabric_sync <= '0;
    else
      fabric_sync <= {fabric_sync[0], 1'b1};

  always @(negedge clk_sample) begin
    if (sample_sync[1] && !sample_up) begin
      sample_up_cycle = sample_cycle;
      counter_segment(sample_cycle, 0);
    end
    sample_up = sample_sync[1];
  end

  always @(negedge clk_fabric) begin
    if (fabric_sync[1] && !fabric_up)
      fabric_up_cycle = fabric_cycle;
    fabric_up = fabric_sync[1];
  end

  always @(negedge bus.rst_sample_n)
    sample_up = 0;

  always @(negedge bus.rst_fabric_n)
    fabric_up = 0;

  // DUT
  logic        sym_valid;
  logic [23:0] sym_data;
  logic        sym_ready;
  logic [13:0] dac_i;
  logic [13:0] dac_q;
  logic        dac_txen;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [7:0]  scan_out;

  btx dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .rst_sample_n  (bus.rst_sample_n),
    .rst_fabric_n  (bus.rst_fabric_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .tref_load     (bus.tref_load),
    .tref_time     (bus.tref_time),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_ready     (sym_ready),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_txen      (dac_txen),
    .ahb_hsel      (bus.hsel),
    .ahb_haddr     (bus.haddr),
    .ahb_htrans    (bus.htrans),
    .ahb_hwrite    (bus.hwrite),
    .ahb_hsize     (bus.hsize),
    .ahb_hburst    (bus.hburst),
    .ahb_hprot     (bus.hprot),
    .ahb_hwdata    (bus.hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  assign bus.hreadyout = ahb_hreadyout;
  assign bus.hresp = ahb_hresp;
  assign bus.hrdata = ahb_hrdata;
  assign bus.irq = irq;
  assign bus.dac_txen = dac_txen;

  btx_tb_mapper u_mapper (
    .clk       (clk_sample),
    .rst_n     (bus.rst_sample_n),
    .sym_ready (sym_ready),
    .sym_valid (sym_valid),
    .sym_data  (sym_data)
  );

  btx_tb_dac_check u_dac_check (
    .clk      (clk_sample),
    .rst_n    (bus.rst_sample_n),
    .dac_i    (dac_i),
    .dac_q    (dac_q),
    .dac_txen (dac_txen)
  );

  // FABRIC PORT MONITOR
  always @(negedge clk_fabric) begin
    if (!bus.rst_fabric_n || !fabric_up || fabric_cycle == fabric_up_cycle) begin
      if (irq)
        fail("irq high while the fabric domain is in reset");
      if (!ahb_hreadyout || ahb_hresp)
        fail("HREADYOUT low or HRESP high while the fabric domain is in reset");
    end else if (irq_quiet && irq) begin
      fail("irq raised with no event");
    end
  end

  // TESTS
  initial begin
    btx_tb_tests tests = new(bus);
    tests.main();
  end

endmodule

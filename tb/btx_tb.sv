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

  // The fabric clock's period and phase are read here as well, before its first edge, since
  // the two processes start in either order. The fabric period may lie 0 to 1% above 20 ns.
  initial begin
    void'($value$plusargs("fabric_ns=%f", fabric_period));
    void'($value$plusargs("fabric_phase_ns=%f", fabric_phase));
    walk_check = $test$plusargs("walk");
    if (fabric_period < 20.0 || fabric_period > 20.2)
      fail($sformatf("fabric period %0.4f ns outside 20 to 20.2 ns", fabric_period));
    #(fabric_phase);
    forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_sample)
    sample_rise = $realtime;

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

  // PHASE WALK MONITOR
  // A transfer's address phase is taken at the rising fabric edge where HSEL, a NONSEQ or SEQ
  // transfer and HREADY are all high.
  always @(posedge clk_fabric)
    if (hsel_pin && htrans_pin[1] && ahb_hreadyout)
      transfer_bins[phase_bin($realtime)]++;

  always @(bus.rst_sample_n or bus.rst_fabric_n)
    reset_bins[phase_bin($realtime)]++;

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

  // PORT DRIVES
  // The tests write these through a virtual interface, and Verilator does not always wake the logic
  // that reads such a signal, so one process copies them to the ports in the same time step.
  logic        rst_sample_n_pin;
  logic        rst_fabric_n_pin;
  logic        test_mode_pin;
  logic        tref_load_pin;
  logic [47:0] tref_time_pin;
  logic        hsel_pin;
  logic [11:0] haddr_pin;
  logic [1:0]  htrans_pin;
  logic        hwrite_pin;
  logic [2:0]  hsize_pin;
  logic [2:0]  hburst_pin;
  logic [3:0]  hprot_pin;
  logic [31:0] hwdata_pin;

  always begin
    rst_sample_n_pin = bus.rst_sample_n;
    rst_fabric_n_pin = bus.rst_fabric_n;
    test_mode_pin = bus.test_mode;
    tref_load_pin = bus.tref_load;
    tref_time_pin = bus.tref_time;
    hsel_pin = bus.hsel;
    haddr_pin = bus.haddr;
    htrans_pin = bus.htrans;
    hwrite_pin = bus.hwrite;
    hsize_pin = bus.hsize;
    hburst_pin = bus.hburst;
    hprot_pin = bus.hprot;
    hwdata_pin = bus.hwdata;
    @(bus.rst_sample_n or bus.rst_fabric_n or bus.test_mode or bus.tref_load or bus.tref_time or bus.hsel or bus.haddr or bus.htrans or bus.hwrite or bus.hsize or bus.hburst or bus.hprot or bus.hwdata);
  end

  btx dut (
    .clk_sample    (clk_sample),
    .clk_fabric    (clk_fabric),
    .rst_sample_n  (rst_sample_n_pin),
    .rst_fabric_n  (rst_fabric_n_pin),
    .scan_en       (1'b0),
    .test_mode     (test_mode_pin),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .tref_load     (tref_load_pin),
    .tref_time     (tref_time_pin),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_ready     (sym_ready),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_txen      (dac_txen),
    .ahb_hsel      (hsel_pin),
    .ahb_haddr     (haddr_pin),
    .ahb_htrans    (htrans_pin),
    .ahb_hwrite    (hwrite_pin),
    .ahb_hsize     (hsize_pin),
    .ahb_hburst    (hburst_pin),
    .ahb_hprot     (hprot_pin),
    .ahb_hwdata    (hwdata_pin),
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
    .rst_n     (rst_sample_n_pin),
    .sym_ready (sym_ready),
    .sym_valid (sym_valid),
    .sym_data  (sym_data)
  );

  btx_tb_dac_check u_dac_check (
    .clk      (clk_sample),
    .rst_n    (rst_sample_n_pin),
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

interface btx_tb_if (
  input logic clk_sample,
  input logic clk_fabric
);
  // driven by the bench
  logic        rst_sample_n = 1;
  logic        rst_fabric_n = 1;
  logic        test_mode = 0;
  logic        tref_load = 0;
  logic [47:0] tref_time = '0;
  logic        hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = '0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;

  // driven by the design
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        dac_txen;
endinterface

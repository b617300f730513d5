// AHB-Lite register slave with descriptor staging, event counts and the interrupt.
module btx_ahb_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // AHB-Lite
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             irq,

  // Crossing
  output logic             host_request,
  output logic             host_push,
  output logic [3:0]       host_command,
  output logic [255:0]     stage_data,
  input  logic             request_pending,
  input  logic             resync_busy,
  input  logic             sample_in_reset,
  input  logic [6:0]       level,
  input  logic             full,
  input  logic             ack_done,
  input  logic             ack_refused,
  input  logic             ack_snapshot,
  input  logic [47:0]      snapshot,
  input  logic [5:0][3:0]  event_step,
  input  logic             engine_enabled,
  input  logic             burst_active,
  input  logic             flush_active,
  input  logic [15:0]      last_tag
);

  localparam logic [31:0] ID_VALUE = 32'h4254_5801;

  localparam logic [4:0] REG_ID         = 5'h00;
  localparam logic [4:0] REG_CTRL       = 5'h01;
  localparam logic [4:0] REG_STATUS     = 5'h02;
  localparam logic [4:0] REG_IRQ_STATUS = 5'h03;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'h04;
  localparam logic [4:0] REG_SNAP_LO    = 5'h05;
  localparam logic [4:0] REG_SNAP_HI    = 5'h06;
  localparam logic [4:0] REG_LAST_TAG   = 5'h07;
  localparam logic [4:0] REG_EVENTS0    = 5'h08;
  localparam logic [4:0] REG_EVENTS1    = 5'h09;
  localparam logic [4:0] REG_PUSH       = 5'h18;

  // ADDRESS PHASE
  logic       data_write_q;    // an accepted write is in its data phase
  logic       data_read_q;     // an accepted read is in its data phase
  logic       data_mapped_q;
  logic [4:0] data_index_q;
  logic       error_first_q;   // first cycle of an ERROR response
  logic       hold_q;          // wait state of a CTRL write that may be refused
  logic       hreadyout_q;
  logic       hresp_q;

  logic       transfer;
  logic       word_access;
  logic       mapped;
  logic [4:0] index;
  logic       is_ctrl;
  logic       is_push;
  logic       is_stage;
  logic       pending_now;
  logic       request_blocked;
  logic       push_refused;
  logic       stage_refused;
  logic       refuse;
  logic       hold_for_data;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && hreadyout_q;
  assign word_access = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00;
  assign mapped = ahb_haddr[11:7] == 5'd0;
  assign index = ahb_haddr[6:2];
  assign is_ctrl = mapped && index == REG_CTRL;
  assign is_push = mapped && index == REG_PUSH;
  assign is_stage = mapped && index[4:3] == 2'b10;

  // A request issued by the write in its data phase counts as pending for the transfer behind it.
  // Whether a CTRL write issues one depends on its data, so this term comes from hwdata.
  assign pending_now = request_pending || host_request;
  assign request_blocked = pending_now || resync_busy || sample_in_reset;

  assign push_refused = ahb_hwrite && is_push && (request_blocked || full);
  assign stage_refused = ahb_hwrite && is_stage && pending_now;
  assign refuse = !word_access || push_refused || stage_refused;

  // Whether a blocked CTRL write is refused depends on its data, which arrives in the data phase,
  // so such a write gets one wait state and then OKAY or ERROR.
  assign hold_for_data = ahb_hwrite && is_ctrl && request_blocked;

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_write_q <= 1'b0;
      data_read_q <= 1'b0;
      data_mapped_q <= 1'b0;
      data_index_q <= '0;
      error_first_q <= 1'b0;
      hold_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else if (hold_q) begin
      hold_q <= 1'b0;
      error_first_q <= ahb_hwdata[3:0] != 4'd0;
      hreadyout_q <= ahb_hwdata[3:0] == 4'd0;
      hresp_q <= ahb_hwdata[3:0] != 4'd0;
    end else if (error_first_q) begin
      error_first_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b1;
    end else begin
      data_write_q <= transfer && !refuse && !hold_for_data && ahb_hwrite;
      data_read_q <= transfer && !refuse && !ahb_hwrite;
      if (transfer) begin
        data_mapped_q <= mapped;
        data_index_q <= index;
      end
      error_first_q <= transfer && refuse;
      hold_q <= transfer && !refuse && hold_for_data;
      hreadyout_q <= !(transfer && (refuse || hold_for_data));
      hresp_q <= transfer && refuse;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // WRITES
  logic       write_ctrl;
  logic       write_push;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic [7:0] stage_write;

  assign write_ctrl = data_write_q && data_mapped_q && data_index_q == REG_CTRL;
  assign write_push = data_write_q && data_mapped_q && data_index_q == REG_PUSH;
  assign write_irq_status = data_write_q && data_mapped_q && data_index_q == REG_IRQ_STATUS;
  assign write_irq_enable = data_write_q && data_mapped_q && data_index_q == REG_IRQ_ENABLE;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      stage_write[w] = data_write_q && data_mapped_q && data_index_q == 5'(16 + w);
    end
  end

  // Requests to the crossing
  assign host_request = write_push || (write_ctrl && ahb_hwdata[3:0] != 4'd0);
  assign host_push = write_push;
  assign host_command = ahb_hwdata[3:0];

  // Staging
  logic             running_q;
  logic             stage_clear;
  logic [7:0][31:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  // The staging registers are held crossing data and have no reset, because a push that the sample
  // side has started still reads them after a fabric reset arrives. They are cleared in the first
  // cycle after the reset ends, and the minimum reset length keeps that clear of the read.
  assign stage_clear = rst_n && !running_q;

  for (genvar w = 0; w < 8; w++) begin : gen_stage
    logic        stage_clk;
    logic [31:0] word_q;

    btx_clock_gate u_gate (
      .clk    (clk),
      .enable (stage_write[w] || stage_clear),
      .scan_en(scan_en),
      .gclk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word_q <= stage_write[w] ? ahb_hwdata : '0;
    end

    assign stage_q[w] = word_q;
  end

  assign stage_data = stage_q;

  // Interrupt status, enable and event counts
  logic [7:0]      irq_status_q;
  logic [7:0]      irq_enable_q;
  logic [7:0]      irq_set;
  logic [5:0][7:0] event_count_q;
  logic            snap_valid_q;
  logic            irq_q;

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      irq_set[e] = event_step[e] != 4'd0;
    end
    irq_set[6] = ack_done;
    irq_set[7] = ack_refused;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      event_count_q <= '0;
      snap_valid_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status_q <= (irq_status_q & ~ahb_hwdata[7:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      if (write_irq_enable) begin
        irq_enable_q <= ahb_hwdata[7:0];
      end
      for (int e = 0; e < 6; e++) begin
        event_count_q[e] <= event_count_q[e] + 8'(event_step[e]);
      end
      if (write_ctrl && ahb_hwdata[3]) begin
        snap_valid_q <= 1'b0;
      end else if (ack_snapshot) begin
        snap_valid_q <= 1'b1;
      end
      irq_q <= (irq_status_q & irq_enable_q) != 8'd0;
    end
  end

  assign irq = irq_q;

  // READS
  always_comb begin
    ahb_hrdata = '0;
    if (data_read_q && data_mapped_q) begin
      case (data_index_q)
        REG_ID:         ahb_hrdata = ID_VALUE;
        REG_CTRL:       ahb_hrdata = {29'd0, flush_active, burst_active, engine_enabled};
        REG_STATUS:     ahb_hrdata = {19'd0, snap_valid_q, full, resync_busy, sample_in_reset, request_pending, 1'b0, level};
        REG_IRQ_STATUS: ahb_hrdata = {24'd0, irq_status_q};
        REG_IRQ_ENABLE: ahb_hrdata = {24'd0, irq_enable_q};
        REG_SNAP_LO:    ahb_hrdata = snapshot[31:0];
        REG_SNAP_HI:    ahb_hrdata = {16'd0, snapshot[47:32]};
        REG_LAST_TAG:   ahb_hrdata = {16'd0, last_tag};
        REG_EVENTS0:    ahb_hrdata = {event_count_q[3], event_count_q[2], event_count_q[1], event_count_q[0]};
        REG_EVENTS1:    ahb_hrdata = {16'd0, event_count_q[5], event_count_q[4]};
        5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15, 5'h16, 5'h17: ahb_hrdata = stage_q[data_index_q[2:0]];
        default:        ahb_hrdata = '0;
      endcase
    end
  end

endmodule

// MF-TDMA burst transmit engine, top level.
module btx #(
  parameter int SPAN = 6
) (
  input  logic        clk_sample,
  input  logic        clk_fabric,
  input  logic        rst_sample_n,
  input  logic        rst_fabric_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        tref_load,
  input  logic [47:0] tref_time,
  input  logic        sym_valid,
  input  logic [23:0] sym_data,
  output logic        sym_ready,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  output logic        dac_txen,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq
);

  // RESETS
  // Each synchronized reset is also sent as a level into the other domain.
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sample_sync_n;
  logic rst_fabric_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  btx_reset_sync u_rst_sample_sync (
    .clk      (clk_sample),
    .rst_n_in (rst_sample_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sample_sync_n)
  );

  btx_reset_sync u_rst_fabric_sync (
    .clk      (clk_fabric),
    .rst_n_in (rst_fabric_n),
    .test_mode(test_mode),
    .rst_n_out(rst_fabric_sync_n)
  );

  // SCAN
  // The chains are stitched after synthesis, which also drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

  // FABRIC REGISTERS
  // The slave ignores HBURST and HPROT.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] ahb_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  host_request;
  logic                  host_push;
  logic [3:0]            host_command;
  logic [255:0]          stage_data;
  logic                  request_pending;
  logic                  resync_busy;
  logic                  sample_in_reset;
  logic [6:0]            level;
  logic                  full;
  logic                  ack_done;
  logic                  ack_refused;
  logic                  ack_snapshot;
  logic [47:0]           snapshot;
  logic [5:0][3:0]       event_step;
  logic                  engine_enabled_fabric;
  logic                  burst_active_fabric;
  logic                  flush_active_fabric;
  logic [15:0]           last_tag;

  assign ahb_unused = {ahb_hburst, ahb_hprot};

  btx_ahb_regs u_ahb_regs (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_sync_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .host_request   (host_request),
    .host_push      (host_push),
    .host_command   (host_command),
    .stage_data     (stage_data),
    .request_pending(request_pending),
    .resync_busy    (resync_busy),
    .sample_in_reset(sample_in_reset),
    .level          (level),
    .full           (full),
    .ack_done       (ack_done),
    .ack_refused    (ack_refused),
    .ack_snapshot   (ack_snapshot),
    .snapshot       (snapshot),
    .event_step     (event_step),
    .engine_enabled (engine_enabled_fabric),
    .burst_active   (burst_active_fabric),
    .flush_active   (flush_active_fabric),
    .last_tag       (last_tag)
  );

  // CROSSINGS
  logic         push_start;
  logic [255:0] push_data;
  logic         push_busy;
  logic         push_done;
  logic         push_ok;
  logic [6:0]   write_count;
  logic [6:0]   pop_count;
  logic         enable_set;
  logic         enable_clear;
  logic         flush_request;
  logic [47:0]  time_count;
  logic         event_started;
  logic         event_done;
  logic         event_late;
  logic         event_invalid;
  logic         event_underrun;
  logic [15:0]  armed_tag;
  logic         engine_enabled;
  logic         burst_active;
  logic         flushing;

  btx_desc_cdc u_desc_cdc (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_sync_n),
    .host_request   (host_request),
    .host_push      (host_push),
    .host_command   (host_command),
    .stage_data     (stage_data),
    .request_pending(request_pending),
    .resync_busy    (resync_busy),
    .sample_in_reset(sample_in_reset),
    .level          (level),
    .full           (full),
    .ack_done       (ack_done),
    .ack_refused    (ack_refused),
    .ack_snapshot   (ack_snapshot),
    .snapshot       (snapshot),
    .event_step     (event_step),
    .engine_enabled (engine_enabled_fabric),
    .burst_active   (burst_active_fabric),
    .flush_active   (flush_active_fabric),
    .last_tag       (last_tag),
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_sync_n),
    .scan_en        (scan_en),
    .push_start     (push_start),
    .push_data      (push_data),
    .push_busy      (push_busy),
    .push_done      (push_done),
    .push_ok        (push_ok),
    .write_count    (write_count),
    .pop_count      (pop_count),
    .enable_set     (enable_set),
    .enable_clear   (enable_clear),
    .flush_start    (flush_request),
    .time_count     (time_count),
    .event_pulse    ({event_underrun, event_invalid, event_late, event_done, event_started}),
    .started_tag    (armed_tag),
    .status_enabled (engine_enabled),
    .status_active  (burst_active),
    .status_flushing(flushing)
  );

  // DESCRIPTOR QUEUE
  logic        engine_enable;
  logic        flush_start;
  logic        flush_busy;
  logic        shadow_take;
  logic        shadow_ready;
  logic        shadow_valid;
  logic        shadow_cancel;
  logic [47:0] shadow_start;
  logic [31:0] shadow_rate;
  logic [31:0] shadow_freq;
  logic [23:0] shadow_doppler;
  logic [15:0] shadow_gain;
  logic [15:0] shadow_length;
  logic [7:0]  shadow_ramp;
  logic [15:0] shadow_tag;
  logic        shadow_invert;
  logic [31:0] shadow_seed;
  logic [22:0] shadow_duration;
  logic [24:0] shadow_ramp_step;

  btx_desc_queue #(
    .SPAN(SPAN)
  ) u_desc_queue (
    .clk             (clk_sample),
    .rst_n           (rst_sample_sync_n),
    .scan_en         (scan_en),
    .push_start      (push_start),
    .stage_data      (push_data),
    .push_busy       (push_busy),
    .push_done       (push_done),
    .push_ok         (push_ok),
    .write_count     (write_count),
    .pop_count       (pop_count),
    .engine_enable   (engine_enable),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .shadow_take     (shadow_take),
    .shadow_ready    (shadow_ready),
    .shadow_valid    (shadow_valid),
    .shadow_cancel   (shadow_cancel),
    .shadow_start    (shadow_start),
    .shadow_rate     (shadow_rate),
    .shadow_freq     (shadow_freq),
    .shadow_doppler  (shadow_doppler),
    .shadow_gain     (shadow_gain),
    .shadow_length   (shadow_length),
    .shadow_ramp     (shadow_ramp),
    .shadow_tag      (shadow_tag),
    .shadow_invert   (shadow_invert),
    .shadow_seed     (shadow_seed),
    .shadow_duration (shadow_duration),
    .shadow_ramp_step(shadow_ramp_step)
  );

  // SLOT TIMER
  logic        restart_next;
  logic        start_reached;
  logic        late_q;
  logic        armed;
  logic [47:0] armed_start;
  logic        restart_allow;

  btx_slot_timer u_slot_timer (
    .clk          (clk_sample),
    .rst_n        (rst_sample_sync_n),
    .tref_load    (tref_load),
    .tref_time    (tref_time),
    .armed        (armed),
    .armed_start  (armed_start),
    .restart_allow(restart_allow),
    .time_count   (time_count),
    .restart_next (restart_next),
    .start_reached(start_reached),
    .late_q       (late_q),
    .event_started(event_started)
  );

  assign event_late = late_q;

  // BURST CONTROL
  logic [31:0] armed_seed;
  logic [31:0] armed_rate;
  logic [31:0] armed_freq;
  logic [23:0] armed_doppler;
  logic [15:0] armed_gain;
  logic [7:0]  armed_ramp;
  logic [24:0] armed_ramp_step;
  logic [22:0] armed_duration;
  logic        sym_strobe;
  logic        sym_take;
  logic        sample_valid;
  logic        sample_invert;
  logic [23:0] sym_head;
  logic        sym_head_valid;
  logic        gap_zero;
  logic [22:0] discard_total;
  logic        burst_taking;
  logic        strobe_missed;
  logic        burst_last;
  logic        discard_add;
  logic [15:0] discard_length;

  btx_burst_ctrl u_burst_ctrl (
    .clk             (clk_sample),
    .rst_n           (rst_sample_sync_n),
    .scan_en         (scan_en),
    .enable_set      (enable_set),
    .enable_clear    (enable_clear),
    .flush_request   (flush_request),
    .shadow_ready    (shadow_ready),
    .shadow_valid    (shadow_valid),
    .shadow_cancel   (shadow_cancel),
    .shadow_start    (shadow_start),
    .shadow_rate     (shadow_rate),
    .shadow_freq     (shadow_freq),
    .shadow_doppler  (shadow_doppler),
    .shadow_gain     (shadow_gain),
    .shadow_length   (shadow_length),
    .shadow_ramp     (shadow_ramp),
    .shadow_tag      (shadow_tag),
    .shadow_invert   (shadow_invert),
    .shadow_seed     (shadow_seed),
    .shadow_duration (shadow_duration),
    .shadow_ramp_step(shadow_ramp_step),
    .flush_busy      (flush_busy),
    .shadow_take     (shadow_take),
    .engine_enable   (engine_enable),
    .flush_start     (flush_start),
    .restart_next    (restart_next),
    .start_reached   (start_reached),
    .late_q          (late_q),
    .armed           (armed),
    .armed_start     (armed_start),
    .restart_allow   (restart_allow),
    .armed_seed      (armed_seed),
    .armed_rate      (armed_rate),
    .armed_freq      (armed_freq),
    .armed_doppler   (armed_doppler),
    .armed_gain      (armed_gain),
    .armed_ramp      (armed_ramp),
    .armed_ramp_step (armed_ramp_step),
    .armed_duration  (armed_duration),
    .sym_strobe      (sym_strobe),
    .sym_take        (sym_take),
    .sample_valid    (sample_valid),
    .sample_invert   (sample_invert),
    .sym_head_valid  (sym_head_valid),
    .gap_zero        (gap_zero),
    .discard_total   (discard_total),
    .burst_taking    (burst_taking),
    .strobe_missed   (strobe_missed),
    .burst_last      (burst_last),
    .discard_add     (discard_add),
    .discard_length  (discard_length),
    .event_done      (event_done),
    .event_invalid   (event_invalid),
    .event_underrun  (event_underrun),
    .engine_enabled  (engine_enabled),
    .burst_active    (burst_active),
    .flushing        (flushing),
    .armed_tag       (armed_tag)
  );

  // SYMBOL BUFFER
  btx_sym_buffer u_sym_buffer (
    .clk           (clk_sample),
    .rst_n         (rst_sample_sync_n),
    .scan_en       (scan_en),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .sym_ready     (sym_ready),
    .sym_take      (sym_take),
    .sym_head      (sym_head),
    .sym_head_valid(sym_head_valid),
    .burst_taking  (burst_taking),
    .strobe_missed (strobe_missed),
    .burst_last    (burst_last),
    .discard_add   (discard_add),
    .discard_length(discard_length),
    .discard_total (discard_total),
    .gap_zero      (gap_zero)
  );

  // DATAPATH
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic        z_valid;
  logic        z_invert;
  logic [15:0] carrier_cos;
  logic [15:0] carrier_sin;

  btx_shaper #(
    .SPAN(SPAN)
  ) u_shaper (
    .clk         (clk_sample),
    .rst_n       (rst_sample_sync_n),
    .scan_en     (scan_en),
    .restart_next(restart_next),
    .seed        (armed_seed),
    .rate        (armed_rate),
    .sym_take    (sym_take),
    .sym_head    (sym_head),
    .sym_strobe  (sym_strobe),
    .y_i         (y_i),
    .y_q         (y_q)
  );

  btx_ramp_gain u_ramp_gain (
    .clk         (clk_sample),
    .rst_n       (rst_sample_sync_n),
    .scan_en     (scan_en),
    .restart_next(restart_next),
    .ramp_len    (armed_ramp),
    .ramp_step   (armed_ramp_step),
    .duration    (armed_duration),
    .gain        (armed_gain),
    .sample_valid(sample_valid),
    .sample_invert(sample_invert),
    .y_i         (y_i),
    .y_q         (y_q),
    .z_i         (z_i),
    .z_q         (z_q),
    .z_valid     (z_valid),
    .z_invert    (z_invert)
  );

  btx_nco u_nco (
    .clk         (clk_sample),
    .rst_n       (rst_sample_sync_n),
    .scan_en     (scan_en),
    .restart_next(restart_next),
    .freq        (armed_freq),
    .doppler     (armed_doppler),
    .cos_out     (carrier_cos),
    .sin_out     (carrier_sin)
  );

  btx_mixer u_mixer (
    .clk     (clk_sample),
    .rst_n   (rst_sample_sync_n),
    .z_i     (z_i),
    .z_q     (z_q),
    .z_valid (z_valid),
    .z_invert(z_invert),
    .cos_in  (carrier_cos),
    .sin_in  (carrier_sin),
    .dac_i   (dac_i),
    .dac_q   (dac_q),
    .dac_txen(dac_txen)
  );

endmodule

// Burst control: arming, restart bookkeeping, symbol and sample counts, discards and events.
module btx_burst_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable_set,
  input  logic        enable_clear,
  input  logic        flush_request,

  input  logic        shadow_ready,
  input  logic        shadow_valid,
  input  logic        shadow_cancel,
  input  logic [47:0] shadow_start,
  input  logic [31:0] shadow_rate,
  input  logic [31:0] shadow_freq,
  input  logic [23:0] shadow_doppler,
  input  logic [15:0] shadow_gain,
  input  logic [15:0] shadow_length,
  input  logic [7:0]  shadow_ramp,
  input  logic [15:0] shadow_tag,
  input  logic        shadow_invert,
  input  logic [31:0] shadow_seed,
  input  logic [22:0] shadow_duration,
  input  logic [24:0] shadow_ramp_step,
  input  logic        flush_busy,
  output logic        shadow_take,
  output logic        engine_enable,
  output logic        flush_start,

  input  logic        restart_next,
  input  logic        start_reached,
  input  logic        late_q,
  output logic        armed,
  output logic [47:0] armed_start,
  output logic        restart_allow,

  output logic [31:0] armed_seed,
  output logic [31:0] armed_rate,
  output logic [31:0] armed_freq,
  output logic [23:0] armed_doppler,
  output logic [15:0] armed_gain,
  output logic [7:0]  armed_ramp,
  output logic [24:0] armed_ramp_step,
  output logic [22:0] armed_duration,
  input  logic        sym_strobe,
  output logic        sym_take,
  output logic        sample_valid,
  output logic        sample_invert,

  input  logic        sym_head_valid,
  input  logic        gap_zero,
  input  logic [22:0] discard_total,
  output logic        burst_taking,
  output logic        strobe_missed,
  output logic        burst_last,
  output logic        discard_add,
  output logic [15:0] discard_length,

  output logic        event_done,
  output logic        event_invalid,
  output logic        event_underrun,
  output logic        engine_enabled,
  output logic        burst_active,
  output logic        flushing,
  output logic [15:0] armed_tag
);

  // Restart loads, in the order of the copies that own them. A counter bit that loads a
  // start value is a multiplexer with two restart inputs, so it takes two of the 20 slots
  // of a copy; a set or clear takes one.
  localparam int LOAD_SAMPLES  = 0;  // samples_left_q, 23 bits
  localparam int LOAD_SYMBOLS  = 46; // symbols_left_q, 16 bits
  localparam int LOAD_VALID    = 78; // sample_valid_q
  localparam int LOAD_TAKING   = 79; // taking_q
  localparam int LOAD_UNDERRUN = 80; // underrun_seen_q
  localparam int LOAD_ALLOW    = 81; // restart_allow_q
  localparam int LOAD_HOLD     = 82; // hold_q, 2 bits
  localparam int LOAD_INVERT   = 84; // sample_invert_q

  localparam int RESTART_LOADS  = 86;
  localparam int RESTART_COPIES = (RESTART_LOADS + 19) / 20;

  localparam logic [24:0] DISCARD_MAX = 25'h7F_FFFF; // largest value of either count
  localparam logic [1:0]  HOLD_CYCLES = 2'd2;

  (* keep *) logic [RESTART_COPIES-1:0] restart_copy_q;
  logic [RESTART_LOADS-1:0] restart_load;

  logic        enabled_q;
  logic        armed_q;
  logic        armed_leave_q;
  logic        flush_armed_q;
  logic        restart_allow_q;
  logic [47:0] armed_start_q;
  logic [31:0] armed_rate_q;
  logic [31:0] armed_seed_q;
  logic [31:0] armed_freq_q;
  logic [23:0] armed_doppler_q;
  logic [15:0] armed_gain_q;
  logic [15:0] armed_length_q;
  logic [7:0]  armed_ramp_q;
  logic [15:0] armed_tag_q;
  logic        armed_invert_q;
  logic [22:0] armed_duration_q;
  logic [24:0] armed_ramp_step_q;

  logic [22:0] samples_left_q;
  logic        sample_valid_q;
  logic        sample_invert_q;
  logic [15:0] symbols_left_q;
  logic        taking_q;
  logic        underrun_seen_q;
  logic [1:0]  hold_q;
  logic [24:0] discard_sum_q;
  logic        discard_add_q;
  logic [15:0] discard_length_q;
  logic        event_done_q;
  logic        event_invalid_q;
  logic        event_underrun_q;

  logic        slot_occupied;
  logic        sum_fresh;
  logic        shadow_room;
  logic        shadow_leaving;
  logic        arm_go;
  logic        armed_leave_go;
  logic        shadow_leave_go;
  logic        armed_cancel;
  logic        armed_next;
  logic        leave_go;
  logic        strobe_taking;
  logic [22:0] samples_left_count;
  logic [22:0] samples_left_next;
  logic [15:0] symbols_left_count;
  logic [15:0] symbols_left_next;
  logic [1:0]  hold_count;
  logic [1:0]  hold_base;
  logic [1:0]  hold_next;
  logic [24:0] armed_reserve;
  logic        armed_gclk_start;
  logic        armed_gclk_phase;
  logic        armed_gclk_carrier;
  logic        armed_gclk_burst;

  // RESTART COPIES
  // The keep attribute on each process stops synthesis from merging the copies.
  for (genvar copy = 0; copy < RESTART_COPIES; copy++) begin : gen_restart_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart_copy_q[copy] <= 1'b0;
      end else begin
        restart_copy_q[copy] <= restart_next;
      end
    end
  end

  for (genvar i = 0; i < RESTART_LOADS; i++) begin : gen_restart_load
    assign restart_load[i] = restart_copy_q[i / 20];
  end

  // ENGINE ENABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_q <= 1'b0;
    end else if (enable_set != enable_clear) begin
      enabled_q <= enable_set;
    end
  end

  assign engine_enable  = enabled_q;
  assign engine_enabled = enabled_q;
  assign flush_start    = flush_request;

  // SLOT ARBITRATION
  // The armed slot counts as occupied in the cycle after a late decision too, because
  // its length is still to be discarded. A shadow leaves only through an empty slot,
  // so that every discard is applied in stream order.
  assign slot_occupied  = armed_q | armed_leave_q | late_q;
  assign sum_fresh      = hold_q == 2'd0;
  assign shadow_room    = discard_sum_q + {9'd0, shadow_length} <= DISCARD_MAX;
  assign shadow_leaving = shadow_cancel | ~shadow_valid;

  assign armed_leave_go  = armed_leave_q & sum_fresh;
  assign shadow_leave_go = shadow_ready & shadow_leaving & ~slot_occupied & sum_fresh & shadow_room & ~flush_request;
  assign arm_go          = shadow_ready & ~shadow_leaving & ~slot_occupied & sum_fresh & shadow_room & ~flush_request;
  assign shadow_take     = shadow_leave_go | arm_go;
  assign leave_go        = armed_leave_go | shadow_leave_go;

  // A flush cancels the armed descriptor unless this cycle already decides it.
  assign armed_cancel = armed_q & ~start_reached & flush_request;
  assign armed_next   = (armed_q & ~start_reached & ~flush_request) | arm_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q         <= 1'b0;
      armed_leave_q   <= 1'b0;
      flush_armed_q   <= 1'b0;
      restart_allow_q <= 1'b0;
    end else begin
      armed_q         <= armed_next;
      armed_leave_q   <= (armed_leave_q & ~armed_leave_go) | late_q | armed_cancel;
      flush_armed_q   <= (flush_armed_q & ~armed_leave_go) | armed_cancel;
      restart_allow_q <= ~restart_load[LOAD_ALLOW] & armed_next & (samples_left_q <= 23'd3);
    end
  end

  assign armed         = armed_q;
  assign restart_allow = restart_allow_q;
  assign flushing      = flush_busy | flush_armed_q;

  // ARMED SLOT
  btx_clock_gate u_armed_gate_start (
    .clk    (clk),
    .enable (arm_go),
    .scan_en(scan_en),
    .gclk   (armed_gclk_start)
  );

  btx_clock_gate u_armed_gate_phase (
    .clk    (clk),
    .enable (arm_go),
    .scan_en(scan_en),
    .gclk   (armed_gclk_phase)
  );

  btx_clock_gate u_armed_gate_carrier (
    .clk    (clk),
    .enable (arm_go),
    .scan_en(scan_en),
    .gclk   (armed_gclk_carrier)
  );

  btx_clock_gate u_armed_gate_burst (
    .clk    (clk),
    .enable (arm_go),
    .scan_en(scan_en),
    .gclk   (armed_gclk_burst)
  );

  always_ff @(posedge armed_gclk_start) begin
    armed_start_q <= shadow_start;
  end

  always_ff @(posedge armed_gclk_phase) begin
    armed_rate_q <= shadow_rate;
    armed_seed_q <= shadow_seed;
  end

  always_ff @(posedge armed_gclk_carrier) begin
    armed_freq_q    <= shadow_freq;
    armed_doppler_q <= shadow_doppler;
  end

  always_ff @(posedge armed_gclk_burst) begin
    armed_gain_q      <= shadow_gain;
    armed_length_q    <= shadow_length;
    armed_ramp_q      <= shadow_ramp;
    armed_tag_q       <= shadow_tag;
    armed_invert_q    <= shadow_invert;
    armed_duration_q  <= shadow_duration;
    armed_ramp_step_q <= shadow_ramp_step;
  end

  assign armed_start     = armed_start_q;
  assign armed_seed      = armed_seed_q;
  assign armed_rate      = armed_rate_q;
  assign armed_freq      = armed_freq_q;
  assign armed_doppler   = armed_doppler_q;
  assign armed_gain      = armed_gain_q;
  assign armed_ramp      = armed_ramp_q;
  assign armed_ramp_step = armed_ramp_step_q;
  assign armed_duration  = armed_duration_q;
  assign armed_tag       = armed_tag_q;

  // SAMPLE COUNT
  assign samples_left_count = samples_left_q == 23'd0 ? 23'd0 : samples_left_q - 23'd1;

  always_comb begin
    for (int b = 0; b < 23; b++) begin
      samples_left_next[b] = restart_load[LOAD_SAMPLES + 2 * b] ? armed_duration_q[b] : samples_left_count[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_left_q <= '0;
      sample_valid_q <= 1'b0;
      event_done_q   <= 1'b0;
    end else begin
      samples_left_q <= samples_left_next;
      sample_valid_q <= restart_load[LOAD_VALID] | (samples_left_q > 23'd1);
      event_done_q   <= sample_valid_q & (samples_left_q == 23'd1);
    end
  end

  assign sample_valid = sample_valid_q;
  assign burst_active = sample_valid_q;

  // SPECTRAL INVERSION FLAG
  // Loaded at the edge that makes the burst's first sample valid and held to the next restart,
  // so it travels beside sample_valid and each sample carries its own burst's flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_invert_q <= 1'b0;
    end else if (restart_load[LOAD_INVERT]) begin
      sample_invert_q <= armed_invert_q;
    end
  end

  assign sample_invert = sample_invert_q;

  // SYMBOL COUNT
  // Strobes 1 to L of a burst each take the buffer's head, or a zero when it is
  // empty or a gap discard is still open.
  assign strobe_taking = sym_strobe & taking_q;
  assign sym_take      = strobe_taking & sym_head_valid & gap_zero;
  assign strobe_missed = strobe_taking & ~(sym_head_valid & gap_zero);
  assign burst_last    = strobe_taking & (symbols_left_q == 16'd1);

  assign symbols_left_count = strobe_taking ? symbols_left_q - 16'd1 : symbols_left_q;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      symbols_left_next[b] = restart_load[LOAD_SYMBOLS + 2 * b] ? armed_length_q[b] : symbols_left_count[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_left_q   <= '0;
      taking_q         <= 1'b0;
      underrun_seen_q  <= 1'b0;
      event_underrun_q <= 1'b0;
    end else begin
      symbols_left_q   <= symbols_left_next;
      taking_q         <= restart_load[LOAD_TAKING] | (taking_q & ~burst_last);
      underrun_seen_q  <= ~restart_load[LOAD_UNDERRUN] & (underrun_seen_q | strobe_missed);
      event_underrun_q <= strobe_missed & ~underrun_seen_q;
    end
  end

  assign burst_taking = taking_q;

  // DISCARD ACCOUNTING
  // The armed descriptor's length is reserved in the sum, so that a late or cancelled
  // descriptor can always leave and a restart can never overfill the counts. Every
  // change of the sum other than a decrement is followed by two cycles without a
  // check, until the registered sum has caught up.
  assign armed_reserve = slot_occupied ? {9'd0, armed_length_q} : 25'd0;
  assign hold_count    = hold_q == 2'd0 ? 2'd0 : hold_q - 2'd1;

  assign hold_base = leave_go | arm_go ? HOLD_CYCLES : hold_count;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      hold_next[b] = restart_load[LOAD_HOLD + b] ? HOLD_CYCLES[b] : hold_base[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q           <= 2'd0;
      discard_sum_q    <= '0;
      discard_add_q    <= 1'b0;
      discard_length_q <= '0;
      event_invalid_q  <= 1'b0;
    end else begin
      hold_q           <= hold_next;
      discard_sum_q    <= {2'd0, discard_total} + {9'd0, symbols_left_q} + armed_reserve;
      discard_add_q    <= leave_go;
      discard_length_q <= armed_leave_go ? armed_length_q : shadow_length;
      event_invalid_q  <= shadow_leave_go & ~shadow_cancel;
    end
  end

  assign discard_add    = discard_add_q;
  assign discard_length = discard_length_q;

  // EVENTS
  assign event_done     = event_done_q;
  assign event_invalid  = event_invalid_q;
  assign event_underrun = event_underrun_q;

endmodule

// Descriptor queue: SRAM store, prefetch into the shadow and derivation of the burst values.
module btx_desc_queue #(
  parameter int SPAN = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_start,
  input  logic [255:0] stage_data,
  output logic         push_busy,
  output logic         push_done,
  output logic         push_ok,
  output logic [6:0]   write_count,
  output logic [6:0]   pop_count,

  input  logic         engine_enable,
  input  logic         flush_start,
  output logic         flush_busy,

  input  logic         shadow_take,
  output logic         shadow_ready,
  output logic         shadow_valid,
  output logic         shadow_cancel,
  output logic [47:0]  shadow_start,
  output logic [31:0]  shadow_rate,
  output logic [31:0]  shadow_freq,
  output logic [23:0]  shadow_doppler,
  output logic [15:0]  shadow_gain,
  output logic [15:0]  shadow_length,
  output logic [7:0]   shadow_ramp,
  output logic [15:0]  shadow_tag,
  output logic         shadow_invert,
  output logic [31:0]  shadow_seed,
  output logic [22:0]  shadow_duration,
  output logic [24:0]  shadow_ramp_step
);

  // Derivation steps
  localparam logic [5:0] STEP_MUL_LAST   = 6'd16;
  localparam logic [5:0] STEP_SEED       = 6'd17;
  localparam logic [5:0] STEP_SETUP      = 6'd18;
  localparam logic [5:0] STEP_DIV_LAST   = 6'd41;
  localparam logic [5:0] STEP_CEIL       = 6'd42;
  localparam logic [5:0] STEP_RAMP_LAST  = 6'd25;
  localparam logic [5:0] STEP_RAMP_ROUND = 6'd26;

  localparam logic [31:0] RATE_MIN = 32'h0400_0000;
  localparam logic [31:0] RATE_MAX = 32'h4000_0000;
  localparam logic [16:0] SPAN_SYMBOLS = 17'(SPAN);

  logic [6:0]  wr_ptr_q;
  logic [6:0]  rd_ptr_q;
  logic        queue_full;
  logic        push_active_q;
  logic [1:0]  push_word_q;
  logic        push_done_q;
  logic        push_ok_q;
  logic        push_accept;

  logic        flushing_q;
  logic [6:0]  flush_end_q;
  logic        flush_range;

  logic        shadow_busy_q;
  logic [2:0]  read_word_q;
  // Kept as written, because a re-encoded copy leaves sign-off's RTL comparison without a partner.
  (* fsm_encoding = "none" *)
  logic [3:0]  words_loaded_q;
  logic        shadow_cancel_q;
  logic        shadow_valid_q;
  logic        derived_q;
  logic        deriving_q;
  logic [5:0]  step_q;
  logic        load_start;
  logic        read_issue;
  logic        read_last;
  logic [2:0]  read_stage_valid_q;
  logic [2:0][1:0] read_stage_word_q;
  logic [63:0] read_capture_q;
  logic [3:0]  word_load;

  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [63:0] sram_din;
  logic [63:0] sram_dout;

  logic [63:0] word0_q;
  logic [63:0] word1_q;
  logic [63:0] word2_q;
  logic [15:0] word3_q;
  logic        word3_invert_q;
  logic [3:0]  word_gclk;

  logic [32:0] work_hi_q;
  logic [22:0] work_lo_q;
  logic [31:0] seed_q;
  logic        seed_zero_q;
  logic [7:0]  ramp_rem_q;
  logic [24:0] ramp_quot_q;
  logic        work_gclk;
  logic        seed_gclk;
  logic        seed_enable;

  logic [15:0] frac;
  logic [31:0] rate;
  logic [15:0] length;
  logic [7:0]  ramp;
  logic        desc_valid;
  logic [32:0] mul_sum;
  logic [31:0] seed_sum;
  logic [31:0] seed_half;
  logic [31:0] seed_carry;
  logic        seed_zero;
  logic [16:0] length_span;
  logic [16:0] numerator_top;
  logic [31:0] div_trial;
  logic        div_fits;
  logic [32:0] work_hi_next;
  logic [22:0] work_lo_next;
  logic [8:0]  ramp_trial;
  logic        ramp_fits;
  logic        ramp_round;
  logic [7:0]  ramp_rem_next;
  logic [24:0] ramp_quot_next;

  // PUSH
  assign queue_full  = wr_ptr_q - rd_ptr_q == 7'd64;
  assign push_accept = push_start & ~queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q      <= '0;
      push_active_q <= 1'b0;
      push_word_q   <= '0;
      push_done_q   <= 1'b0;
      push_ok_q     <= 1'b0;
    end else begin
      if (push_accept) begin
        push_active_q <= 1'b1;
      end else if (push_word_q == 2'd3) begin
        push_active_q <= 1'b0;
      end
      if (push_active_q) begin
        push_word_q <= push_word_q + 2'd1;
      end
      if (push_active_q && push_word_q == 2'd3) begin
        wr_ptr_q <= wr_ptr_q + 7'd1;
      end
      push_done_q <= (push_start & queue_full) | (push_active_q & push_word_q == 2'd3);
      if (push_start) begin
        push_ok_q <= ~queue_full;
      end
    end
  end

  assign push_busy      = push_active_q;
  assign push_done      = push_done_q;
  assign push_ok        = push_ok_q;
  assign write_count    = wr_ptr_q;
  assign pop_count      = rd_ptr_q;

  // FLUSH
  // Every entry up to the write pointer at the flush is cancelled as it is read.
  assign flush_range = flushing_q & (rd_ptr_q != flush_end_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing_q  <= 1'b0;
      flush_end_q <= '0;
    end else if (flush_start) begin
      flushing_q  <= 1'b1;
      flush_end_q <= wr_ptr_q;
    end else if (rd_ptr_q == flush_end_q) begin
      flushing_q  <= 1'b0;
    end
  end

  assign flush_busy = flushing_q | (shadow_busy_q & shadow_cancel_q);

  // PREFETCH
  // Push writes own the SRAM port, so a read waits for every cycle of a push.
  assign load_start = (~shadow_busy_q | shadow_take) & (rd_ptr_q != wr_ptr_q) & (engine_enable | flush_start | flush_range);
  assign read_issue = shadow_busy_q & ~read_word_q[2] & ~push_active_q;
  assign read_last  = read_issue & (read_word_q[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr_q           <= '0;
      shadow_busy_q      <= 1'b0;
      read_word_q        <= '0;
      words_loaded_q     <= '0;
      shadow_cancel_q    <= 1'b0;
      read_stage_valid_q <= '0;
    end else begin
      if (load_start) begin
        shadow_busy_q <= 1'b1;
      end else if (shadow_take) begin
        shadow_busy_q <= 1'b0;
      end
      if (load_start) begin
        read_word_q <= '0;
      end else if (read_issue) begin
        read_word_q <= read_word_q + 3'd1;
      end
      if (read_last) begin
        rd_ptr_q <= rd_ptr_q + 7'd1;
      end
      if (load_start) begin
        words_loaded_q <= '0;
      end else begin
        words_loaded_q <= words_loaded_q | word_load;
      end
      if (load_start) begin
        shadow_cancel_q <= flush_start | flush_range;
      end else if (flush_start) begin
        shadow_cancel_q <= shadow_cancel_q | shadow_busy_q;
      end
      read_stage_valid_q <= {read_stage_valid_q[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_word_q[0] <= read_word_q[1:0];
    read_stage_word_q[1] <= read_stage_word_q[0];
    read_stage_word_q[2] <= read_stage_word_q[1];
  end

  // SRAM PORT
  assign sram_men  = push_active_q | read_issue;
  assign sram_wen  = push_active_q;
  assign sram_ren  = read_issue;
  assign sram_addr = push_active_q ? {wr_ptr_q[5:0], push_word_q} : {rd_ptr_q[5:0], read_word_q[1:0]};

  // The staged words come from the fabric clock and are held for the whole push;
  // the write enable qualifies them before the data register at the macro.
  always_comb begin
    sram_din = '0;
    if (push_active_q) begin
      sram_din = stage_data[64 * push_word_q +: 64];
    end
  end

  btx_sram_256x64 u_desc_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .men    (sram_men),
    .wen    (sram_wen),
    .ren    (sram_ren),
    .addr   (sram_addr),
    .din    (sram_din),
    .dout   (sram_dout)
  );

  // Captured at the macro pins in every cycle, with no logic in front.
  always_ff @(posedge clk) begin
    read_capture_q <= sram_dout;
  end

  // SHADOW WORDS
  for (genvar w = 0; w < 4; w++) begin : gen_word_gate
    assign word_load[w] = read_stage_valid_q[2] & (read_stage_word_q[2] == 2'(w));

    btx_clock_gate u_gate (
      .clk    (clk),
      .enable (word_load[w]),
      .scan_en(scan_en),
      .gclk   (word_gclk[w])
    );
  end

  always_ff @(posedge word_gclk[0]) begin
    word0_q <= read_capture_q;
  end

  always_ff @(posedge word_gclk[1]) begin
    word1_q <= read_capture_q;
  end

  always_ff @(posedge word_gclk[2]) begin
    word2_q <= read_capture_q;
  end

  always_ff @(posedge word_gclk[3]) begin
    word3_q        <= read_capture_q[15:0];
    word3_invert_q <= read_capture_q[16];
  end

  assign frac   = word0_q[63:48];
  assign rate   = word1_q[31:0];
  assign length = word2_q[55:40];
  assign ramp   = word2_q[63:56];

  assign desc_valid = (rate >= RATE_MIN) & (rate <= RATE_MAX) & (length != 16'd0);

  // DERIVATION CONTROL
  // Seed, duration and ramp step are derived from step 0 to STEP_CEIL, one step a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deriving_q     <= 1'b0;
      derived_q      <= 1'b0;
      step_q         <= '0;
      shadow_valid_q <= 1'b0;
    end else begin
      if (load_start) begin
        derived_q <= 1'b0;
      end else if (deriving_q && (step_q == STEP_CEIL || (step_q == 6'd0 && !desc_valid))) begin
        derived_q <= 1'b1;
      end
      if (word_load[2] && !shadow_cancel_q) begin
        deriving_q <= 1'b1;
      end else if (shadow_cancel_q || step_q == STEP_CEIL || (step_q == 6'd0 && !desc_valid)) begin
        deriving_q <= 1'b0;
      end
      if (!deriving_q) begin
        step_q <= '0;
      end else begin
        step_q <= step_q + 6'd1;
      end
      if (deriving_q && step_q == 6'd0) begin
        shadow_valid_q <= desc_valid;
      end
    end
  end

  // SEED AND DURATION
  // The seed is -(R + round(f * R, 16)), from a shift-and-add multiply of f by R.
  // N = ceil(((L + SPAN) * 2**32 - seed) / R) by restoring division, one quotient bit a step.
  assign mul_sum       = work_hi_q + (work_lo_q[0] ? {1'b0, rate} : 33'd0);
  assign seed_sum      = rate + work_hi_q[31:0] + {31'd0, work_lo_q[15]};
  assign length_span   = {1'b0, length} + SPAN_SYMBOLS;
  assign numerator_top = seed_zero_q ? length_span : length_span - 17'd1;

  // The seed step also notes whether its sum is zero, without waiting for the carry. A sum of
  // a + b + c is zero in every bit exactly when the carry into each bit equals a ^ b there, and
  // the carry out of a bit whose sum is zero is a | b, so the test is a ^ b against
  // {a | b shifted up by one, c}, one gate level per bit and a 32-input AND.
  assign seed_half  = rate ^ work_hi_q[31:0];
  assign seed_carry = {rate[30:0] | work_hi_q[30:0], work_lo_q[15]};
  assign seed_zero  = seed_half == seed_carry;
  assign div_trial     = {work_hi_q[30:0], work_lo_q[22]};
  assign div_fits      = div_trial >= rate;

  always_comb begin
    work_hi_next = work_hi_q;
    work_lo_next = work_lo_q;
    if (step_q == 6'd0) begin
      work_hi_next = '0;
      work_lo_next = {7'd0, frac};
    end else if (step_q <= STEP_MUL_LAST) begin
      work_hi_next = {1'b0, mul_sum[32:1]};
      work_lo_next = {7'd0, mul_sum[0], work_lo_q[15:1]};
    end else if (step_q == STEP_SETUP) begin
      // The numerator's low word is 2**32 - seed, which is the sum held in seed_q.
      work_hi_next = {7'd0, numerator_top, seed_q[31:23]};
      work_lo_next = seed_q[22:0];
    end else if (step_q > STEP_SETUP && step_q <= STEP_DIV_LAST) begin
      work_hi_next = {1'b0, div_fits ? div_trial - rate : div_trial};
      work_lo_next = {work_lo_q[21:0], div_fits};
    end else if (step_q == STEP_CEIL) begin
      work_lo_next = work_lo_q + {22'd0, work_hi_q[31:0] != 32'd0};
    end
  end

  btx_clock_gate u_work_gate (
    .clk    (clk),
    .enable (deriving_q),
    .scan_en(scan_en),
    .gclk   (work_gclk)
  );

  always_ff @(posedge work_gclk) begin
    work_hi_q   <= work_hi_next;
    work_lo_q   <= work_lo_next;
    ramp_rem_q  <= ramp_rem_next;
    ramp_quot_q <= ramp_quot_next;
  end

  assign seed_enable = deriving_q & (step_q == STEP_SEED | step_q == STEP_SETUP);

  btx_clock_gate u_seed_gate (
    .clk    (clk),
    .enable (seed_enable),
    .scan_en(scan_en),
    .gclk   (seed_gclk)
  );

  always_ff @(posedge seed_gclk) begin
    if (step_q == STEP_SEED) begin
      seed_q      <= seed_sum;
      seed_zero_q <= seed_zero;
    end else begin
      seed_q <= -seed_q;
    end
  end

  // RAMP STEP
  // S = round(2**24 / K) as floor(2**24 / K) plus one where twice the remainder reaches K.
  assign ramp_trial = {ramp_rem_q, step_q == 6'd1};
  assign ramp_fits  = ramp_trial >= {1'b0, ramp};
  assign ramp_round = {ramp_rem_q, 1'b0} >= {1'b0, ramp};

  always_comb begin
    ramp_rem_next  = ramp_rem_q;
    ramp_quot_next = ramp_quot_q;
    if (step_q == 6'd0) begin
      ramp_rem_next  = '0;
      ramp_quot_next = '0;
    end else if (step_q <= STEP_RAMP_LAST) begin
      ramp_rem_next  = ramp_fits ? 8'(ramp_trial - {1'b0, ramp}) : ramp_trial[7:0];
      ramp_quot_next = {ramp_quot_q[23:0], ramp_fits};
    end else if (step_q == STEP_RAMP_ROUND) begin
      ramp_quot_next = ramp == 8'd0 ? 25'd0 : ramp_quot_q + {24'd0, ramp_round};
    end
  end

  // SHADOW OUTPUTS
  assign shadow_ready     = shadow_busy_q & (words_loaded_q == 4'hF) & (derived_q | shadow_cancel_q);
  assign shadow_valid     = shadow_valid_q;
  assign shadow_cancel    = shadow_cancel_q;
  assign shadow_start     = word0_q[47:0];
  assign shadow_rate      = rate;
  assign shadow_freq      = word1_q[63:32];
  assign shadow_doppler   = word2_q[23:0];
  assign shadow_gain      = word2_q[39:24];
  assign shadow_length    = length;
  assign shadow_ramp      = ramp;
  assign shadow_tag       = word3_q;
  assign shadow_invert    = word3_invert_q;
  assign shadow_seed      = seed_q;
  assign shadow_duration  = work_lo_q;
  assign shadow_ramp_step = ramp_quot_q;

endmodule

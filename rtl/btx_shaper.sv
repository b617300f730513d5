// Farrow root-raised-cosine interpolator: phase, symbol history, branch filters and Horner stages.
module btx_shaper #(
  parameter int SPAN = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart_next,
  input  logic [31:0] seed,
  input  logic [31:0] rate,
  input  logic        sym_take,
  input  logic [23:0] sym_head,
  output logic        sym_strobe,
  output logic [15:0] y_i,
  output logic [15:0] y_q
);

  localparam int HISTORY_BITS = 24 * SPAN;
  localparam int LOAD_GATE = HISTORY_BITS;                  // history gate enables
  localparam int LOAD_PHASE = (HISTORY_BITS + SPAN + 1) / 2 * 2;
  localparam int LOAD_STROBE = LOAD_PHASE + 64;
  localparam int LOAD_MU = LOAD_STROBE + 2;
  localparam int LOAD_RATE = LOAD_MU + 32;                   // rate gate enable
  localparam int RESTART_LOADS = LOAD_RATE + 1;
  localparam int RESTART_COPIES = (RESTART_LOADS + 19) / 20;
  localparam int MU_DELAY = 8;                               // mu for step C is recoded in stage 6
  localparam int WIDTH = 35;                                 // exact a * mu + v * 2^16
  localparam int DIGITS = 9;                                 // radix-4 digits of unsigned mu
  localparam int ROWS = DIGITS + 3;
  localparam int SPLIT = 27;                                 // step sums: bits below in the step's second stage

  // RESTART COPIES

  // A load that takes a start value from an input becomes a multiplexer with two restart inputs,
  // so it has two of the 20 slots of a copy; a cleared load or a gate enable has one.
  (* keep *) logic [RESTART_COPIES-1:0] restart_copy_q;

  // Each copy has its own process with the keep attribute, which stops synthesis from merging
  // the copies; the attribute on the declaration alone does not.
  for (genvar copy = 0; copy < RESTART_COPIES; copy++) begin : gen_restart_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart_copy_q[copy] <= 1'b0;
      end else begin
        restart_copy_q[copy] <= restart_next;
      end
    end
  end

  // SYMBOL RATE

  logic        rate_clk;
  logic [31:0] rate_q;

  btx_clock_gate u_rate_gate (
    .clk    (clk),
    .enable (restart_copy_q[LOAD_RATE / 20]),
    .scan_en(scan_en),
    .gclk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_q <= rate;
  end

  // PHASE AND STROBE
  // The accumulator runs one sample ahead, so its carry is the registered strobe c(n+1) and its
  // previous value gives mu(n).

  logic [32:0] phase_start;
  logic [32:0] phase_next;
  logic [31:0] phase_q;
  logic        strobe_q;
  logic [15:0] mu_q;

  assign phase_start = {1'b0, seed} + {1'b0, rate};
  assign phase_next = {1'b0, phase_q} + {1'b0, rate_q};

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_phase
    always_ff @(posedge clk) begin
      if (restart_copy_q[(LOAD_PHASE + 2 * bit_index) / 20]) begin
        phase_q[bit_index] <= phase_start[bit_index];
      end else begin
        phase_q[bit_index] <= phase_next[bit_index];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else if (restart_copy_q[LOAD_STROBE / 20]) begin
      strobe_q <= phase_start[32];
    end else begin
      strobe_q <= phase_next[32];
    end
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_mu
    always_ff @(posedge clk) begin
      if (restart_copy_q[(LOAD_MU + 2 * bit_index) / 20]) begin
        mu_q[bit_index] <= seed[16 + bit_index];
      end else begin
        mu_q[bit_index] <= phase_q[16 + bit_index];
      end
    end
  end

  assign sym_strobe = strobe_q;

  // HISTORY
  // Position 0 is the newest symbol; each position is {I, Q} behind its own clock gate.

  logic [SPAN-1:0][23:0] history;
  logic [23:0]           history_in;

  assign history_in = sym_take ? sym_head : 24'd0;

  for (genvar position = 0; position < SPAN; position++) begin : gen_history
    logic        history_clk;
    logic [23:0] shift_in;
    logic [23:0] history_q;

    btx_clock_gate u_history_gate (
      .clk    (clk),
      .enable (strobe_q | restart_copy_q[(LOAD_GATE + position) / 20]),
      .scan_en(scan_en),
      .gclk   (history_clk)
    );

    if (position == 0) begin : gen_newest
      assign shift_in = history_in;
    end else begin : gen_older
      assign shift_in = history[position - 1];
    end

    for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : gen_bit
      always_ff @(posedge history_clk) begin
        if (restart_copy_q[(24 * position + bit_index) / 20]) begin
          history_q[bit_index] <= 1'b0;
        end else begin
          history_q[bit_index] <= shift_in[bit_index];
        end
      end
    end

    assign history[position] = history_q;
  end

  // BRANCH FILTER LOADS
  // A history load in one cycle is taken by branch stage 1 in the next, and each later stage one
  // cycle after the stage before it.

  logic [3:1] branch_load_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_load_q <= '0;
    end else begin
      branch_load_q <= {branch_load_q[2:1], strobe_q | restart_copy_q[LOAD_GATE / 20]};
    end
  end

  // MU DELAY

  logic [MU_DELAY:1][15:0] mu_delay_q;

  always_ff @(posedge clk) begin
    mu_delay_q[1] <= mu_q;
    for (int stage = 2; stage <= MU_DELAY; stage++) begin
      mu_delay_q[stage] <= mu_delay_q[stage - 1];
    end
  end

  // RADIX-4 BOOTH

  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};   // negative, double, single
  endfunction

  function automatic logic [DIGITS-1:0][2:0] booth_digits(logic [15:0] mu);
    logic [DIGITS-1:0][2:0] digits;
    logic [18:0]            extended;
    extended = {2'b00, mu, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      digits[digit] = booth_digit(extended[2 * digit +: 3]);
    end
    return digits;
  endfunction

  // The top digit of an unsigned value is {0, 0, bit 15}, the sign of the digit below it, so a
  // register holds only the lower digits and this adds the top one back.
  function automatic logic [DIGITS-1:0][2:0] with_top_digit(logic [DIGITS-2:0][2:0] lower);
    return {{2'b00, lower[DIGITS-2][2]}, lower};
  endfunction

  // Step B's digits: each sign from an odd bit of mu, each magnitude from its register
  function automatic logic [DIGITS-1:0][2:0] step_b_digits(logic [15:0] mu, logic [DIGITS-2:0][1:0] magnitude);
    logic [DIGITS-1:0][2:0] digits;
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      digits[digit] = {mu[2 * digit + 1], magnitude[digit]};
    end
    digits[DIGITS-1] = {2'b00, mu[15]};
    return digits;
  endfunction

  // Rows of a * mu + v * 2^16 + 2^15, with every sign bit inverted; the sign extensions fold
  // into the constant row.
  function automatic logic [ROWS-1:0][WIDTH-1:0] step_rows(logic [17:0] a, logic [DIGITS-1:0][2:0] digits, logic [17:0] v);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [18:0]                magnitude;
    logic [18:0]                row;
    logic [WIDTH-1:0]           negative;
    logic [WIDTH-1:0]           constant;
    negative = '0;
    constant = WIDTH'(1) << 15;
    for (int digit = 0; digit < DIGITS; digit++) begin
      magnitude = digits[digit][0] ? {a[17], a} : 19'd0;
      magnitude = digits[digit][1] ? {a, 1'b0} : magnitude;
      row = digits[digit][2] ? ~magnitude : magnitude;
      rows[digit] = WIDTH'({~row[18], row[17:0]}) << (2 * digit);
      negative[2 * digit] = digits[digit][2];
      constant = constant - (WIDTH'(1) << (18 + 2 * digit));
    end
    rows[DIGITS] = negative;
    rows[DIGITS + 1] = WIDTH'({~v[17], v[16:0]}) << 16;
    rows[DIGITS + 2] = constant - (WIDTH'(1) << 33);
    return rows;
  endfunction

  function automatic logic [WIDTH-1:0] carry_row(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 3:2 levels from 12 rows down to 3
  function automatic logic [7:0][WIDTH-1:0] level12(logic [11:0][WIDTH-1:0] rows);
    logic [7:0][WIDTH-1:0] result;
    for (int group = 0; group < 4; group++) begin
      result[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      result[2 * group + 1] = carry_row(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    return result;
  endfunction

  function automatic logic [5:0][WIDTH-1:0] level8(logic [7:0][WIDTH-1:0] rows);
    logic [5:0][WIDTH-1:0] result;
    for (int group = 0; group < 2; group++) begin
      result[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      result[2 * group + 1] = carry_row(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    result[4] = rows[6];
    result[5] = rows[7];
    return result;
  endfunction

  function automatic logic [3:0][WIDTH-1:0] level6(logic [5:0][WIDTH-1:0] rows);
    logic [3:0][WIDTH-1:0] result;
    for (int group = 0; group < 2; group++) begin
      result[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      result[2 * group + 1] = carry_row(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    return result;
  endfunction

  function automatic logic [2:0][WIDTH-1:0] level4(logic [3:0][WIDTH-1:0] rows);
    return {rows[3], carry_row(rows[0], rows[1], rows[2]), rows[0] ^ rows[1] ^ rows[2]};
  endfunction

  function automatic logic [2:0][WIDTH-1:0] tree_to_three(logic [11:0][WIDTH-1:0] rows);
    return level4(level6(level8(level12(rows))));
  endfunction

  function automatic logic [1:0][WIDTH-1:0] last_level(logic [2:0][WIDTH-1:0] rows);
    return {carry_row(rows[0], rows[1], rows[2]), rows[0] ^ rows[1] ^ rows[2]};
  endfunction

  function automatic logic [17:0] saturate18(logic [18:0] value);
    if (value[18] == value[17]) begin
      return value[17:0];
    end
    return {value[18], {17{~value[18]}}};
  endfunction

  function automatic logic [15:0] saturate16(logic [18:0] value);
    if (value[18:15] == '0 || value[18:15] == '1) begin
      return value[15:0];
    end
    return {value[18], {15{~value[18]}}};
  endfunction

  // BRANCH FILTERS AND HORNER STAGES
  // Each step takes three stages: Booth rows and the 3:2 levels, the lower part of the sum, then
  // the upper part and saturation. Step A has a Booth recoding of mu ahead of its rows, so its last
  // 3:2 level moves to the second stage.

  logic [DIGITS-1:0][2:0] next_digits_b;
  logic [DIGITS-1:0][2:0] next_digits_c;
  logic [2*DIGITS-3:1]    horner_stage3_magnitude_q;  // double and single of mu for step B
  logic [DIGITS-2:0][2:0] horner_stage6_digit_q;      // lower digits of mu for step C
  logic [1:0][15:0]       y;

  assign next_digits_b = booth_digits(mu_delay_q[5]);
  assign next_digits_c = booth_digits(mu_delay_q[8]);

  // In step B mu_delay_q[6] already holds each digit's sign (an odd bit of mu) and the single of
  // digit 0 (bit 0 of mu). The magnitudes leave that single out, because synthesis would merge it.
  always_ff @(posedge clk) begin
    horner_stage3_magnitude_q[1] <= next_digits_b[0][1];
    for (int digit = 1; digit < DIGITS - 1; digit++) begin
      horner_stage3_magnitude_q[2 * digit +: 2] <= next_digits_b[digit][1:0];
    end
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      horner_stage6_digit_q[digit] <= next_digits_c[digit];
    end
  end

  for (genvar rail = 0; rail < 2; rail++) begin : gen_rail

    logic [SPAN-1:0][11:0] taps;
    logic [3:0][17:0]      v;

    for (genvar position = 0; position < SPAN; position++) begin : gen_tap
      assign taps[position] = rail == 0 ? history[position][23:12] : history[position][11:0];
    end

    for (genvar m = 0; m < 4; m++) begin : gen_branch
      btx_shaper_branch #(
        .SPAN(SPAN),
        .M   (m)
      ) u_branch (
        .clk       (clk),
        .scan_en   (scan_en),
        .stage_load(branch_load_q),
        .history   (taps),
        .v         (v[m])
      );
    end

    // Stage 1: a3 * mu + v2, Booth rows and four 3:2 levels
    logic [2:0][WIDTH-1:0]      rows_a;
    logic [2:0][WIDTH-1:1]      horner_stage1_row_q;
    logic [17:0]                horner_stage1_v1_q;
    logic [17:0]                horner_stage1_v0_q;

    // The digits of each step go straight into its rows. A named digit wire would alias bits of
    // mu_delay_q and the digit registers, and synthesis could name those registers after it.
    assign rows_a = tree_to_three(step_rows(v[3], booth_digits(mu_delay_q[3]), v[2]));

    // Bit 0 is not registered. The carry rows are 0 there, so the sum row's bit 0 carries into
    // nothing that the stage keeps.
    always_ff @(posedge clk) begin
      for (int row = 0; row < 3; row++) begin
        horner_stage1_row_q[row] <= rows_a[row][WIDTH-1:1];
      end
      horner_stage1_v1_q <= v[1];
      horner_stage1_v0_q <= v[0];
    end

    // Stage 2: last level and the lower part of the sum
    logic [1:0][WIDTH-1:0]      sum_a;
    logic [SPLIT-16:0]          low_a;
    logic [WIDTH-SPLIT-1:0]     horner_stage2_sum_q;
    logic [WIDTH-SPLIT-1:0]     horner_stage2_carry_q;
    logic [SPLIT-16:0]          horner_stage2_low_q;
    logic [17:0]                horner_stage2_v1_q;
    logic [17:0]                horner_stage2_v0_q;

    assign sum_a = last_level({{horner_stage1_row_q[2], 1'b0}, {horner_stage1_row_q[1], 1'b0}, {horner_stage1_row_q[0], 1'b0}});
    assign low_a = (SPLIT - 15)'(({1'b0, sum_a[0][SPLIT-1:0]} + {1'b0, sum_a[1][SPLIT-1:0]}) >> 16);

    always_ff @(posedge clk) begin
      horner_stage2_sum_q <= sum_a[0][WIDTH-1:SPLIT];
      horner_stage2_carry_q <= sum_a[1][WIDTH-1:SPLIT];
      horner_stage2_low_q <= low_a;
      horner_stage2_v1_q <= horner_stage1_v1_q;
      horner_stage2_v0_q <= horner_stage1_v0_q;
    end

    // Stage 3: upper part of the sum and saturation give a2
    logic [WIDTH-SPLIT-1:0]     high_a;
    logic [17:0]                horner_stage3_a2_q;
    logic [17:0]                horner_stage3_v1_q;
    logic [17:0]                horner_stage3_v0_q;

    assign high_a = horner_stage2_sum_q + horner_stage2_carry_q + (WIDTH - SPLIT)'(horner_stage2_low_q[SPLIT-16]);

    always_ff @(posedge clk) begin
      horner_stage3_a2_q <= saturate18({high_a, horner_stage2_low_q[SPLIT-17:0]});
      horner_stage3_v1_q <= horner_stage2_v1_q;
      horner_stage3_v0_q <= horner_stage2_v0_q;
    end

    // Stage 4: a2 * mu + v1, Booth rows and five 3:2 levels
    logic [1:0][WIDTH-1:0]      rows_b;
    logic [1:0][WIDTH-1:2]      horner_stage4_row_q;
    logic [17:0]                horner_stage4_v0_q;

    assign rows_b = last_level(tree_to_three(step_rows(horner_stage3_a2_q, step_b_digits(mu_delay_q[6], {horner_stage3_magnitude_q, mu_delay_q[6][0]}), horner_stage3_v1_q)));

    // Bits 1 and 0 are not registered. The carry row is 0 there, so the sum row's two low bits
    // carry into nothing that the next stage keeps.
    always_ff @(posedge clk) begin
      horner_stage4_row_q[0] <= rows_b[0][WIDTH-1:2];
      horner_stage4_row_q[1] <= rows_b[1][WIDTH-1:2];
      horner_stage4_v0_q <= horner_stage3_v0_q;
    end

    // Stage 5: lower part of the sum
    logic [SPLIT-16:0]          low_b;
    logic [WIDTH-SPLIT-1:0]     horner_stage5_sum_q;
    logic [WIDTH-SPLIT-1:0]     horner_stage5_carry_q;
    logic [SPLIT-16:0]          horner_stage5_low_q;
    logic [17:0]                horner_stage5_v0_q;

    assign low_b = (SPLIT - 15)'(({1'b0, horner_stage4_row_q[0][SPLIT-1:2]} + {1'b0, horner_stage4_row_q[1][SPLIT-1:2]}) >> 14);

    always_ff @(posedge clk) begin
      horner_stage5_sum_q <= horner_stage4_row_q[0][WIDTH-1:SPLIT];
      horner_stage5_carry_q <= horner_stage4_row_q[1][WIDTH-1:SPLIT];
      horner_stage5_low_q <= low_b;
      horner_stage5_v0_q <= horner_stage4_v0_q;
    end

    // Stage 6: upper part of the sum and saturation give a1
    logic [WIDTH-SPLIT-1:0]     high_b;
    logic [17:0]                horner_stage6_a1_q;
    logic [17:0]                horner_stage6_v0_q;

    assign high_b = horner_stage5_sum_q + horner_stage5_carry_q + (WIDTH - SPLIT)'(horner_stage5_low_q[SPLIT-16]);

    always_ff @(posedge clk) begin
      horner_stage6_a1_q <= saturate18({high_b, horner_stage5_low_q[SPLIT-17:0]});
      horner_stage6_v0_q <= horner_stage5_v0_q;
    end

    // Stage 7: a1 * mu + v0, Booth rows and five 3:2 levels
    logic [1:0][WIDTH-1:0]      rows_c;
    logic [1:0][WIDTH-1:2]      horner_stage7_row_q;

    assign rows_c = last_level(tree_to_three(step_rows(horner_stage6_a1_q, with_top_digit(horner_stage6_digit_q), horner_stage6_v0_q)));

    // Bits 1 and 0 are left out as in stage 4
    always_ff @(posedge clk) begin
      horner_stage7_row_q[0] <= rows_c[0][WIDTH-1:2];
      horner_stage7_row_q[1] <= rows_c[1][WIDTH-1:2];
    end

    // Stage 8: lower part of the sum
    logic [SPLIT-16:0]          low_c;
    logic [WIDTH-SPLIT-1:0]     horner_stage8_sum_q;
    logic [WIDTH-SPLIT-1:0]     horner_stage8_carry_q;
    logic [SPLIT-16:0]          horner_stage8_low_q;

    assign low_c = (SPLIT - 15)'(({1'b0, horner_stage7_row_q[0][SPLIT-1:2]} + {1'b0, horner_stage7_row_q[1][SPLIT-1:2]}) >> 14);

    always_ff @(posedge clk) begin
      horner_stage8_sum_q <= horner_stage7_row_q[0][WIDTH-1:SPLIT];
      horner_stage8_carry_q <= horner_stage7_row_q[1][WIDTH-1:SPLIT];
      horner_stage8_low_q <= low_c;
    end

    // Stage 9: upper part of the sum and saturation give y
    logic [WIDTH-SPLIT-1:0]     high_c;
    logic [15:0]                horner_stage9_y_q;

    assign high_c = horner_stage8_sum_q + horner_stage8_carry_q + (WIDTH - SPLIT)'(horner_stage8_low_q[SPLIT-16]);

    always_ff @(posedge clk) begin
      horner_stage9_y_q <= saturate16({high_c, horner_stage8_low_q[SPLIT-17:0]});
    end

    assign y[rail] = horner_stage9_y_q;
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule

// Raised-cosine burst ramp times burst gain, applied to the shaped sample.
module btx_ramp_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart_next,
  input  logic [7:0]  ramp_len,
  input  logic [24:0] ramp_step,
  input  logic [22:0] duration,
  input  logic [15:0] gain,
  input  logic        sample_valid,
  input  logic        sample_invert,
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  output logic [15:0] z_i,
  output logic [15:0] z_q,
  output logic        z_valid,
  output logic        z_invert
);

  localparam int LOAD_DOWN = 8;
  localparam int LOAD_LEVEL = 54;
  localparam int LOAD_RISING = 122;
  localparam int LOAD_FALLING = 124;
  localparam int LOAD_FLAT = 126;
  localparam int LOAD_STEP = 128;      // gate enables and the pulse delay, one slot each
  localparam int LOAD_GAIN = 129;
  localparam int LOAD_PULSE = 130;
  localparam int RESTART_LOADS = 131;
  localparam int RESTART_COPIES = (RESTART_LOADS + 19) / 20;
  localparam int INDEX_DELAY = 9;      // index at stage 1, table and product from stage 10
  localparam int VALID_DELAY = 14;
  localparam int WIDTH = 32;           // exact 16 x 16 products with the rounding half
  localparam int DIGITS = 9;           // radix-4 digits of an unsigned 16-bit multiplier
  localparam int ROWS = DIGITS + 2;
  localparam int RAMP_SPLIT = 22;      // ramp times gain: bits below are added one stage early
  localparam int BLOCK = 4;            // gain product: carry-select block of the final sum
  localparam int LOW_BLOCKS = (15 - 2 + BLOCK - 1) / BLOCK;
  localparam int HIGH_BLOCKS = (WIDTH - 15 + BLOCK - 1) / BLOCK;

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

  // BURST PARAMETERS

  logic        step_clk;
  logic        gain_clk;
  logic [24:0] step_q;
  logic [15:0] gain_q;

  btx_clock_gate u_step_gate (
    .clk    (clk),
    .enable (restart_copy_q[LOAD_STEP / 20]),
    .scan_en(scan_en),
    .gclk   (step_clk)
  );

  btx_clock_gate u_gain_gate (
    .clk    (clk),
    .enable (restart_copy_q[LOAD_GAIN / 20]),
    .scan_en(scan_en),
    .gclk   (gain_clk)
  );

  always_ff @(posedge step_clk) begin
    step_q <= ramp_step;
  end

  always_ff @(posedge gain_clk) begin
    gain_q <= gain;
  end

  // RAMP LEVEL
  // Sample n needs T[index(min(n, N-1-n))], because the table and the index are monotonic.
  // The level counts j = min(n, N-1-n, 255), and the accumulator holds (2j+1) * S + 2^17 so that
  // its bits 33:18 are the rounded index. For every ramp length, j = 255 already gives 128.
  // Whether j rises or falls at the next sample is decided a cycle early from the counters.

  logic [7:0]  up_count_q;                  // min(n, 255)
  logic [22:0] down_count_q;                // N - 1 - n
  logic [33:0] level_q;
  logic        flat_q;
  logic [7:0]  up_next;
  logic [22:0] down_start;
  logic [22:0] down_next;
  logic [33:0] level_start;
  logic        rising_q;
  logic        falling_q;
  logic        rising_next;
  logic        falling_next;
  logic [33:0] level_step;
  logic [33:0] level_next;

  assign up_next = up_count_q + 8'(up_count_q != 8'd255);
  assign down_start = duration - 23'd1;
  assign down_next = down_count_q - 23'd1;
  assign level_start = {9'd0, ramp_step} + 34'd131072;
  assign rising_next = up_next != 8'd255 && down_next > {14'd0, up_next} + 23'd1;
  assign falling_next = down_next <= {15'd0, up_next};
  assign level_step = rising_q ? {8'd0, step_q, 1'b0} : (falling_q ? -{8'd0, step_q, 1'b0} : 34'd0);
  assign level_next = level_q + level_step;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_up
    always_ff @(posedge clk) begin
      if (restart_copy_q[bit_index / 20]) begin
        up_count_q[bit_index] <= 1'b0;
      end else begin
        up_count_q[bit_index] <= up_next[bit_index];
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : gen_down
    always_ff @(posedge clk) begin
      if (restart_copy_q[(LOAD_DOWN + 2 * bit_index) / 20]) begin
        down_count_q[bit_index] <= down_start[bit_index];
      end else begin
        down_count_q[bit_index] <= down_next[bit_index];
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 34; bit_index++) begin : gen_level
    always_ff @(posedge clk) begin
      if (restart_copy_q[(LOAD_LEVEL + 2 * bit_index) / 20]) begin
        level_q[bit_index] <= level_start[bit_index];
      end else begin
        level_q[bit_index] <= level_next[bit_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart_copy_q[LOAD_RISING / 20]) begin
      rising_q <= duration > 23'd2;
    end else begin
      rising_q <= rising_next;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_copy_q[LOAD_FALLING / 20]) begin
      falling_q <= duration == 23'd1;
    end else begin
      falling_q <= falling_next;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_copy_q[LOAD_FLAT / 20]) begin
      flat_q <= ramp_len == 8'd0;
    end
  end

  // RESTART PULSE DELAY
  // The gain copy ahead of the product is loaded at the edge that ends cycle M+9, so every
  // sample meets the gain of its own burst. A burst lasts at least 24 samples, so gain_q
  // still holds this burst's gain at that edge.

  logic [INDEX_DELAY:1] pulse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_q <= '0;
    end else begin
      pulse_q <= {pulse_q[INDEX_DELAY-1:1], restart_copy_q[LOAD_PULSE / 20]};
    end
  end

  // INDEX DELAY

  logic [INDEX_DELAY:1][7:0] index_q;

  always_ff @(posedge clk) begin
    index_q[1] <= flat_q || level_q[33:25] != '0 ? 8'd128 : {1'b0, level_q[24:18]};
    for (int stage = 2; stage <= INDEX_DELAY; stage++) begin
      index_q[stage] <= index_q[stage - 1];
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

  function automatic logic [DIGITS-1:0][2:0] booth_digits(logic [15:0] value);
    logic [DIGITS-1:0][2:0] digits;
    logic [18:0]            extended;
    extended = {2'b00, value, 1'b0};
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

  // Rows of a * b + 2^14 for a 17-bit signed multiplicand and the digits of an unsigned b,
  // each sign bit inverted, with the sign extensions folded into the constant row.
  function automatic logic [ROWS-1:0][WIDTH-1:0] product_rows(logic [16:0] a, logic [DIGITS-1:0][2:0] digits);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [17:0]                magnitude;
    logic [17:0]                row;
    logic [WIDTH-1:0]           negative;
    logic [WIDTH-1:0]           constant;
    negative = '0;
    constant = WIDTH'(1) << 14;
    for (int digit = 0; digit < DIGITS; digit++) begin
      magnitude = digits[digit][0] ? {a[16], a} : 18'd0;
      magnitude = digits[digit][1] ? {a, 1'b0} : magnitude;
      row = digits[digit][2] ? ~magnitude : magnitude;
      rows[digit] = WIDTH'({~row[17], row[16:0]}) << (2 * digit);
      negative[2 * digit] = digits[digit][2];
      constant = constant - (WIDTH'(1) << (17 + 2 * digit));
    end
    rows[DIGITS] = negative;
    rows[DIGITS + 1] = constant;
    return rows;
  endfunction

  function automatic logic [WIDTH-1:0] carry_row(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 3:2 levels from 11 rows down to 2
  function automatic logic [7:0][WIDTH-1:0] level11(logic [10:0][WIDTH-1:0] rows);
    logic [7:0][WIDTH-1:0] result;
    for (int group = 0; group < 3; group++) begin
      result[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      result[2 * group + 1] = carry_row(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    result[6] = rows[9];
    result[7] = rows[10];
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

  function automatic logic [1:0][WIDTH-1:0] level4(logic [3:0][WIDTH-1:0] rows);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = rows[0] ^ rows[1] ^ rows[2];
    carry = carry_row(rows[0], rows[1], rows[2]);
    return {carry_row(sum, carry, rows[3]), sum ^ carry ^ rows[3]};
  endfunction

  // RAMP TABLE AND RAMP TIMES GAIN

  logic [15:0] ramp_table [128];

  for (genvar entry = 0; entry < 128; entry++) begin : gen_ramp_table
    localparam logic [15:0] VALUE = btx_tables_pkg::ramp_table(entry);
    assign ramp_table[entry] = VALUE;
  end

  logic                       gain_copy_clk;
  logic [DIGITS-1:0][2:0]     gain_digits;
  logic [DIGITS-2:0][2:0]     gain_digit_q;
  logic [15:0]                ramp;
  logic [ROWS-1:0][WIDTH-1:0] ramp_stage10_row_q;

  btx_clock_gate u_gain_copy_gate (
    .clk    (clk),
    .enable (pulse_q[INDEX_DELAY]),
    .scan_en(scan_en),
    .gclk   (gain_copy_clk)
  );

  assign gain_digits = booth_digits(gain_q);

  always_ff @(posedge gain_copy_clk) begin
    gain_digit_q <= gain_digits[DIGITS-2:0];
  end

  assign ramp = index_q[INDEX_DELAY][7] ? 16'd32768 : ramp_table[index_q[INDEX_DELAY][6:0]];

  always_ff @(posedge clk) begin
    ramp_stage10_row_q <= product_rows({1'b0, ramp}, with_top_digit(gain_digit_q));
  end

  logic [1:0][WIDTH-1:0]       ramp_sum;
  logic [RAMP_SPLIT-15:0]      ramp_low;
  logic [WIDTH-RAMP_SPLIT-1:0] ramp_stage11_sum_q;
  logic [WIDTH-RAMP_SPLIT-1:0] ramp_stage11_carry_q;
  logic [RAMP_SPLIT-15:0]      ramp_stage11_low_q;

  assign ramp_sum = level4(level6(level8(level11(ramp_stage10_row_q))));
  assign ramp_low = (RAMP_SPLIT - 14)'(({1'b0, ramp_sum[0][RAMP_SPLIT-1:0]} + {1'b0, ramp_sum[1][RAMP_SPLIT-1:0]}) >> 15);

  always_ff @(posedge clk) begin
    ramp_stage11_sum_q <= ramp_sum[0][WIDTH-1:RAMP_SPLIT];
    ramp_stage11_carry_q <= ramp_sum[1][WIDTH-1:RAMP_SPLIT];
    ramp_stage11_low_q <= ramp_low;
  end

  logic [WIDTH-RAMP_SPLIT-1:0] ramp_high;
  logic [WIDTH-16:0]           ramp_gain;
  logic [15:0]                 ramp_product;
  logic [DIGITS-1:0][2:0]      product_digits;
  logic [DIGITS-2:0][2:0]      ramp_stage12_digit_q;

  assign ramp_high = ramp_stage11_sum_q + ramp_stage11_carry_q + (WIDTH - RAMP_SPLIT)'(ramp_stage11_low_q[RAMP_SPLIT-15]);
  assign ramp_gain = {ramp_high, ramp_stage11_low_q[RAMP_SPLIT-16:0]};

  assign ramp_product = ramp_gain[WIDTH-16] ? 16'hffff : ramp_gain[15:0];

  assign product_digits = booth_digits(ramp_product);

  always_ff @(posedge clk) begin
    ramp_stage12_digit_q <= product_digits[DIGITS-2:0];
  end

  // GAIN

  logic [1:0][15:0]       sample;
  logic [1:0][15:0]       gained;

  assign sample = {y_q, y_i};

  for (genvar rail = 0; rail < 2; rail++) begin : gen_rail
    logic [1:0][WIDTH-1:0]       gain_rows;
    logic [LOW_BLOCKS-1:0]       gain_stage1_low_carry_q;
    logic [LOW_BLOCKS-1:1]       gain_stage1_low_carry_in_q;
    logic [WIDTH-1:15]           gain_stage1_sum_q;
    logic [WIDTH-1:15]           gain_stage1_sum_in_q;
    logic [HIGH_BLOCKS-2:0]      gain_stage1_carry_q;
    logic [HIGH_BLOCKS-2:0]      gain_stage1_carry_in_q;
    logic [LOW_BLOCKS+HIGH_BLOCKS-2:0] block_carry;
    logic [WIDTH-16:0]           rounded;
    logic [15:0]                 gain_stage2_z_q;

    assign gain_rows = level4(level6(level8(level11(product_rows({sample[rail][15], sample[rail]}, with_top_digit(ramp_stage12_digit_q))))));

    // STAGE 1 BLOCK SUMS
    // Each block of the final sum is added twice, without and with a carry in, so that stage 2 only
    // selects. Bits below 15 give only the carry into bit 15, and bits 1 and 0 none at all, because
    // the carry row is 0 there.
    for (genvar block = 0; block < LOW_BLOCKS; block++) begin : gen_low_block
      localparam int LSB = 2 + block * BLOCK;
      localparam int MSB = LSB + BLOCK - 1 < 14 ? LSB + BLOCK - 1 : 14;
      logic [MSB-LSB+1:0] sum;
      logic [MSB-LSB+1:0] sum_in;

      assign sum = {1'b0, gain_rows[0][MSB:LSB]} + {1'b0, gain_rows[1][MSB:LSB]};
      assign sum_in = {1'b0, gain_rows[0][MSB:LSB]} + {1'b0, gain_rows[1][MSB:LSB]} + 1'b1;

      always_ff @(posedge clk) begin
        gain_stage1_low_carry_q[block] <= sum[MSB-LSB+1];
      end
      if (block > 0) begin : gen_carry_in
        always_ff @(posedge clk) begin
          gain_stage1_low_carry_in_q[block] <= sum_in[MSB-LSB+1];
        end
      end
    end

    for (genvar block = 0; block < HIGH_BLOCKS; block++) begin : gen_high_block
      localparam int LSB = 15 + block * BLOCK;
      localparam int MSB = LSB + BLOCK - 1 < WIDTH - 1 ? LSB + BLOCK - 1 : WIDTH - 1;
      logic [MSB-LSB+1:0] sum;
      logic [MSB-LSB+1:0] sum_in;

      assign sum = {1'b0, gain_rows[0][MSB:LSB]} + {1'b0, gain_rows[1][MSB:LSB]};
      assign sum_in = {1'b0, gain_rows[0][MSB:LSB]} + {1'b0, gain_rows[1][MSB:LSB]} + 1'b1;

      always_ff @(posedge clk) begin
        gain_stage1_sum_q[MSB:LSB] <= sum[MSB-LSB:0];
        gain_stage1_sum_in_q[MSB:LSB] <= sum_in[MSB-LSB:0];
      end
      if (block < HIGH_BLOCKS - 1) begin : gen_carry
        always_ff @(posedge clk) begin
          gain_stage1_carry_q[block] <= sum[MSB-LSB+1];
          gain_stage1_carry_in_q[block] <= sum_in[MSB-LSB+1];
        end
      end
    end

    // STAGE 2 CARRY SELECT
    assign block_carry[0] = gain_stage1_low_carry_q[0];
    for (genvar block = 1; block < LOW_BLOCKS; block++) begin : gen_low_select
      assign block_carry[block] = block_carry[block-1] ? gain_stage1_low_carry_in_q[block] : gain_stage1_low_carry_q[block];
    end
    for (genvar block = 0; block < HIGH_BLOCKS; block++) begin : gen_high_select
      localparam int LSB = 15 + block * BLOCK;
      localparam int MSB = LSB + BLOCK - 1 < WIDTH - 1 ? LSB + BLOCK - 1 : WIDTH - 1;

      assign rounded[MSB-15:LSB-15] = block_carry[LOW_BLOCKS+block-1] ? gain_stage1_sum_in_q[MSB:LSB] : gain_stage1_sum_q[MSB:LSB];
      if (block < HIGH_BLOCKS - 1) begin : gen_carry
        assign block_carry[LOW_BLOCKS+block] = block_carry[LOW_BLOCKS+block-1] ? gain_stage1_carry_in_q[block] : gain_stage1_carry_q[block];
      end
    end

    always_ff @(posedge clk) begin
      if (rounded[WIDTH-16] == rounded[15]) begin
        gain_stage2_z_q <= rounded[15:0];
      end else begin
        gain_stage2_z_q <= {rounded[WIDTH-16], {15{~rounded[WIDTH-16]}}};
      end
    end

    assign gained[rail] = gain_stage2_z_q;
  end

  assign z_i = gained[0];
  assign z_q = gained[1];

  // VALID DELAY

  logic [VALID_DELAY:1] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[VALID_DELAY-1:1], sample_valid};
    end
  end

  assign z_valid = valid_q[VALID_DELAY];

  // INVERSION FLAG DELAY

  logic [VALID_DELAY:1] invert_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invert_q <= '0;
    end else begin
      invert_q <= {invert_q[VALID_DELAY-1:1], sample_invert};
    end
  end

  assign z_invert = invert_q[VALID_DELAY];

endmodule

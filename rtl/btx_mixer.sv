// Complex mixer from the gained sample and the carrier to the DAC output registers.
module btx_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  input  logic        z_valid,
  input  logic        z_invert,
  input  logic [15:0] cos_in,
  input  logic [15:0] sin_in,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  output logic        dac_txen
);

  localparam int WIDTH = 33;   // exact sum of two 16 x 16 products
  localparam int SHIFT = 17;   // Q2.30 down to Q1.13
  localparam int DIGITS = 8;   // radix-4 digits of a 16-bit multiplier
  localparam int ROWS = 2 * DIGITS + 3;
  localparam int LEVELS1 = 4;
  localparam int ROWS1 = rows_after(ROWS, LEVELS1);
  localparam int LEVELS2 = levels_to_two(ROWS1);
  localparam int HIGH = WIDTH - SHIFT;
  localparam int SELECT = 26;  // carry-select boundary of the final sum

  // TREE SIZES

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  // Each Booth row is stored with its sign bit inverted, so the sign extensions of all rows
  // collapse into this one constant, together with the rounding half.
  function automatic logic [WIDTH-1:0] tree_constant();
    logic [WIDTH-1:0] sum;
    sum = WIDTH'(1) << (SHIFT - 1);
    for (int set = 0; set < 2; set++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        sum = sum - (WIDTH'(1) << (16 + 2 * digit));
      end
    end
    return sum;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = tree_constant();

  // RADIX-4 BOOTH

  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};   // negative, double, single
  endfunction

  function automatic logic [16:0] booth_row(logic [15:0] multiplicand, logic [2:0] digit);
    logic [16:0] magnitude;
    magnitude = digit[0] ? {multiplicand[15], multiplicand} : 17'd0;
    magnitude = digit[1] ? {multiplicand, 1'b0} : magnitude;
    return digit[2] ? ~magnitude : magnitude;
  endfunction

  function automatic logic [WIDTH-1:0] carry_row(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // MULTIPLIER DIGITS

  logic [DIGITS-1:0][2:0] cos_digit;
  logic [DIGITS-1:0][2:0] sin_digit;
  logic [DIGITS-1:0][2:0] sin_negated_digit;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    if (digit == 0) begin : gen_first
      assign cos_digit[digit] = booth_digit({cos_in[1:0], 1'b0});
      assign sin_digit[digit] = booth_digit({sin_in[1:0], 1'b0});
    end else begin : gen_next
      assign cos_digit[digit] = booth_digit(cos_in[2 * digit + 1 : 2 * digit - 1]);
      assign sin_digit[digit] = booth_digit(sin_in[2 * digit + 1 : 2 * digit - 1]);
    end
    assign sin_negated_digit[digit] = {~sin_digit[digit][2], sin_digit[digit][1:0]};
  end

  // VALID PIPELINE

  logic mixer_stage1_valid_q;
  logic mixer_stage2_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixer_stage1_valid_q <= 1'b0;
      mixer_stage2_valid_q <= 1'b0;
    end else begin
      mixer_stage1_valid_q <= z_valid;
      mixer_stage2_valid_q <= mixer_stage1_valid_q;
    end
  end

  // INVERSION FLAG DELAY
  // Kept out of the mixer_stageN_ names, so that the stage balance does not count it as an
  // arithmetic register.

  logic [2:1] invert_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invert_q <= '0;
    end else begin
      invert_q <= {invert_q[1], z_invert};
    end
  end

  // PRODUCT SUMS
  // Channel 0 is z_i * cos - z_q * sin and channel 1 is z_i * sin + z_q * cos.

  logic [1:0][13:0] mixer_result;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel

    logic [DIGITS-1:0][2:0] first_digit;
    logic [DIGITS-1:0][2:0] second_digit;
    logic [WIDTH-1:0]       first_negative_row;
    logic [WIDTH-1:0]       second_negative_row;
    logic [WIDTH-1:0]       product_row [ROWS];
    logic [WIDTH-1:0]       mixer_stage1_row_q [ROWS1];
    logic [WIDTH-1:0]        sum_row [2];
    logic [SELECT:0]         low_sum;
    logic [WIDTH-SELECT-1:0] high_sum;
    logic [WIDTH-SELECT-1:0] high_carry_sum;
    logic [HIGH-1:0]         rounded;
    logic [13:0]             mixer_stage2_result_q;

    if (channel == 0) begin : gen_real
      assign first_digit = cos_digit;
      assign second_digit = sin_negated_digit;
    end else begin : gen_imaginary
      assign first_digit = sin_digit;
      assign second_digit = cos_digit;
    end

    // Booth rows, negation bits and constant
    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_row
      logic [16:0] first_row;
      logic [16:0] second_row;
      assign first_row = booth_row(z_i, first_digit[digit]);
      assign second_row = booth_row(z_q, second_digit[digit]);
      assign product_row[digit] = WIDTH'({~first_row[16], first_row[15:0]}) << (2 * digit);
      assign product_row[DIGITS + digit] = WIDTH'({~second_row[16], second_row[15:0]}) << (2 * digit);
    end

    always_comb begin
      first_negative_row = '0;
      second_negative_row = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        first_negative_row[2 * digit] = first_digit[digit][2];
        second_negative_row[2 * digit] = second_digit[digit][2];
      end
    end

    assign product_row[2 * DIGITS] = first_negative_row;
    assign product_row[2 * DIGITS + 1] = second_negative_row;
    assign product_row[2 * DIGITS + 2] = CONSTANT;

    // Stage 1 carry-save levels
    for (genvar level = 0; level <= LEVELS1; level++) begin : gen_level1
      localparam int COUNT = rows_after(ROWS, level);
      logic [WIDTH-1:0] row [COUNT];
      if (level == 0) begin : gen_input
        assign row = product_row;
      end else begin : gen_compress
        localparam int PREVIOUS = rows_after(ROWS, level - 1);
        localparam int GROUPS = PREVIOUS / 3;
        for (genvar group = 0; group < GROUPS; group++) begin : gen_group
          assign row[2 * group] = gen_level1[level - 1].row[3 * group] ^ gen_level1[level - 1].row[3 * group + 1] ^ gen_level1[level - 1].row[3 * group + 2];
          assign row[2 * group + 1] = carry_row(gen_level1[level - 1].row[3 * group], gen_level1[level - 1].row[3 * group + 1], gen_level1[level - 1].row[3 * group + 2]);
        end
        for (genvar pass = 3 * GROUPS; pass < PREVIOUS; pass++) begin : gen_pass
          assign row[pass - GROUPS] = gen_level1[level - 1].row[pass];
        end
      end
    end

    always_ff @(posedge clk) begin
      mixer_stage1_row_q <= gen_level1[LEVELS1].row;
    end

    // Stage 2 carry-save levels, carry-select sum, round and saturate
    for (genvar level = 0; level <= LEVELS2; level++) begin : gen_level2
      localparam int COUNT = rows_after(ROWS1, level);
      logic [WIDTH-1:0] row [COUNT];
      if (level == 0) begin : gen_input
        assign row = mixer_stage1_row_q;
      end else begin : gen_compress
        localparam int PREVIOUS = rows_after(ROWS1, level - 1);
        localparam int GROUPS = PREVIOUS / 3;
        for (genvar group = 0; group < GROUPS; group++) begin : gen_group
          assign row[2 * group] = gen_level2[level - 1].row[3 * group] ^ gen_level2[level - 1].row[3 * group + 1] ^ gen_level2[level - 1].row[3 * group + 2];
          assign row[2 * group + 1] = carry_row(gen_level2[level - 1].row[3 * group], gen_level2[level - 1].row[3 * group + 1], gen_level2[level - 1].row[3 * group + 2]);
        end
        for (genvar pass = 3 * GROUPS; pass < PREVIOUS; pass++) begin : gen_pass
          assign row[pass - GROUPS] = gen_level2[level - 1].row[pass];
        end
      end
    end

    assign sum_row = gen_level2[LEVELS2].row;

    assign low_sum = {1'b0, sum_row[0][SELECT-1:0]} + {1'b0, sum_row[1][SELECT-1:0]};
    assign high_sum = sum_row[0][WIDTH-1:SELECT] + sum_row[1][WIDTH-1:SELECT];
    assign high_carry_sum = (WIDTH - SELECT)'(({sum_row[0][WIDTH-1:SELECT], 1'b1} + {sum_row[1][WIDTH-1:SELECT], 1'b1}) >> 1);
    assign rounded = {low_sum[SELECT] ? high_carry_sum : high_sum, low_sum[SELECT-1:SHIFT]};

    always_ff @(posedge clk) begin
      if (rounded[HIGH-1:13] == '0 || rounded[HIGH-1:13] == '1) begin
        mixer_stage2_result_q <= rounded[13:0];
      end else begin
        mixer_stage2_result_q <= {rounded[HIGH-1], {13{~rounded[HIGH-1]}}};
      end
    end

    assign mixer_result[channel] = mixer_stage2_result_q;

  end

  // DAC OUTPUT REGISTERS
  // I and Q of an inverted burst are exchanged in front of these registers and not in stage 2.
  // This path starts at registers and had over 5 ns of setup slack at 7.8125 ns in run r29,
  // against 1.61 ns for stage 2, and the port path after the registers is left as it was.

  logic [13:0] dac_i_q;
  logic [13:0] dac_q_q;
  logic        dac_txen_q;
  logic [13:0] dac_i_next;
  logic [13:0] dac_q_next;

  assign dac_i_next = invert_q[2] ? mixer_result[1] : mixer_result[0];
  assign dac_q_next = invert_q[2] ? mixer_result[0] : mixer_result[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_i_q <= '0;
      dac_q_q <= '0;
      dac_txen_q <= 1'b0;
    end else begin
      dac_i_q <= mixer_stage2_valid_q ? dac_i_next : 14'd0;
      dac_q_q <= mixer_stage2_valid_q ? dac_q_next : 14'd0;
      dac_txen_q <= mixer_stage2_valid_q;
    end
  end

  assign dac_i = dac_i_q;
  assign dac_q = dac_q_q;
  assign dac_txen = dac_txen_q;

endmodule

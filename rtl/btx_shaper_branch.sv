// Constant-coefficient branch filter m of the Farrow shaper for one rail.
module btx_shaper_branch #(
  parameter int SPAN = 8,
  parameter int M    = 0
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [3:1]            stage_load,   // stage k takes its input in this cycle
  input  logic [SPAN-1:0][11:0] history,
  output logic [17:0]           v
);

  localparam int SHIFT = 10;   // Q3.25 sum down to Q3.15
  localparam int SPLIT = 20;   // bits of the sum added in stage 2

  // COEFFICIENTS

  function automatic int coeff(int k);
    return int'(btx_tables_pkg::shaper_coeff(SPAN, M, k));
  endfunction

  // An antisymmetric row, C[k] = -C[SPAN-1-k], is applied to the differences of mirrored symbols,
  // which halves its terms.
  function automatic bit mirrored();
    bit result;
    result = 1'b1;
    for (int k = 0; k < SPAN; k++) begin
      if (coeff(k) != -coeff(SPAN - 1 - k)) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  localparam bit MIRRORED = mirrored();
  localparam int INPUTS = MIRRORED ? SPAN / 2 : SPAN;
  localparam int INPUT_WIDTH = MIRRORED ? 13 : 12;

  // Canonical signed digits of a coefficient, as {negative[16:0], nonzero[16:0]}
  function automatic logic [33:0] csd(int value);
    logic [16:0] nonzero;
    logic [16:0] negative;
    int rest;
    int digit;
    nonzero = '0;
    negative = '0;
    rest = value;
    for (int j = 0; j <= 16; j++) begin
      if (rest % 2 == 0) begin
        digit = 0;
      end else begin
        digit = 2 - (((rest % 4) + 4) % 4);
      end
      nonzero[j] = digit != 0;
      negative[j] = digit < 0;
      rest = (rest - digit) / 2;
    end
    return {negative, nonzero};
  endfunction

  function automatic int term_count();
    logic [33:0] digits;
    int count;
    count = 0;
    for (int k = 0; k < INPUTS; k++) begin
      digits = csd(coeff(k));
      for (int j = 0; j <= 16; j++) begin
        count += int'(digits[j]);
      end
    end
    return count;
  endfunction

  // Input, shift and sign of term t, packed as input * 64 + shift * 2 + negative.
  function automatic int term_code(int t);
    logic [33:0] digits;
    int index;
    int code;
    index = 0;
    code = 0;
    for (int k = 0; k < INPUTS; k++) begin
      digits = csd(coeff(k));
      for (int j = 0; j <= 16; j++) begin
        if (digits[j]) begin
          if (index == t) begin
            code = k * 64 + j * 2 + int'(digits[17 + j]);
          end
          index++;
        end
      end
    end
    return code;
  endfunction

  localparam int TERMS = term_count();

  function automatic longint magnitude_sum();
    longint sum;
    longint value;
    sum = 0;
    for (int k = 0; k < INPUTS; k++) begin
      value = longint'(coeff(k));
      sum += value < 0 ? -value : value;
    end
    return sum * (longint'(1) << (INPUT_WIDTH - 1)) + (longint'(1) << (SHIFT - 1));
  endfunction

  function automatic int sum_width();
    int width;
    width = SHIFT + 19;
    while ((longint'(1) << (width - 1)) <= magnitude_sum()) begin
      width++;
    end
    return width;
  endfunction

  localparam int WIDTH = sum_width();
  localparam int HIGH = WIDTH - SHIFT;
  localparam int ROWS = TERMS + 1;

  // Every term row is stored with its sign bit inverted, so all sign extensions, the ones of the
  // negated terms and the rounding half fold into this constant.
  function automatic logic [WIDTH-1:0] tree_constant();
    logic [WIDTH-1:0] sum;
    logic [33:0]      digits;
    sum = WIDTH'(1) << (SHIFT - 1);
    for (int k = 0; k < INPUTS; k++) begin
      digits = csd(coeff(k));
      for (int j = 0; j <= 16; j++) begin
        if (digits[j]) begin
          sum = sum - (WIDTH'(1) << (INPUT_WIDTH - 1 + j));
        end
        if (digits[17 + j]) begin
          sum = sum + (WIDTH'(1) << j);
        end
      end
    end
    return sum;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = tree_constant();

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

  localparam int LEVELS = levels_to_two(ROWS);
  localparam int LEVELS2 = LEVELS > 6 ? 4 : LEVELS / 2;
  localparam int LEVELS1 = LEVELS - LEVELS2;
  localparam int ROWS1 = rows_after(ROWS, LEVELS1);

  function automatic logic [WIDTH-1:0] carry_row(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // STAGE CLOCK GATES
  // The history changes at most every fourth clock, so each stage is clocked only in the cycle
  // after its input changed and holds its value otherwise.

  logic [3:1] stage_clk;

  for (genvar stage = 1; stage <= 3; stage++) begin : gen_stage_gate
    btx_clock_gate u_gate (
      .clk    (clk),
      .enable (stage_load[stage]),
      .scan_en(scan_en),
      .gclk   (stage_clk[stage])
    );
  end

  // FILTER INPUTS

  logic [INPUTS-1:0][INPUT_WIDTH-1:0] tap;

  for (genvar k = 0; k < INPUTS; k++) begin : gen_tap
    if (MIRRORED) begin : gen_difference
      assign tap[k] = {history[k][11], history[k]} - {history[SPAN-1-k][11], history[SPAN-1-k]};
    end else begin : gen_direct
      assign tap[k] = history[k];
    end
  end

  // TERM ROWS

  logic [WIDTH-1:0] term_row [ROWS];

  for (genvar t = 0; t < TERMS; t++) begin : gen_term
    localparam int CODE = term_code(t);
    localparam int INPUT = CODE / 64;
    localparam int OFFSET = (CODE % 64) / 2;
    logic [INPUT_WIDTH-1:0] bits;
    if (CODE % 2 == 1) begin : gen_negative
      assign bits = ~tap[INPUT];
    end else begin : gen_positive
      assign bits = tap[INPUT];
    end
    assign term_row[t] = WIDTH'({~bits[INPUT_WIDTH-1], bits[INPUT_WIDTH-2:0]}) << OFFSET;
  end

  assign term_row[TERMS] = CONSTANT;

  // STAGE 1 CARRY-SAVE LEVELS

  logic [WIDTH-1:0] branch_stage1_row_q [ROWS1];

  for (genvar level = 0; level <= LEVELS1; level++) begin : gen_level1
    localparam int COUNT = rows_after(ROWS, level);
    logic [WIDTH-1:0] row [COUNT];
    if (level == 0) begin : gen_input
      assign row = term_row;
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

  always_ff @(posedge stage_clk[1]) begin
    branch_stage1_row_q <= gen_level1[LEVELS1].row;
  end

  // STAGE 2 CARRY-SAVE LEVELS AND LOWER SUM

  logic [WIDTH-1:0]       sum_row [2];
  logic [SPLIT-SHIFT:0]   low_sum;
  logic [WIDTH-SPLIT-1:0] branch_stage2_sum_q;
  logic [WIDTH-SPLIT-1:0] branch_stage2_carry_q;
  logic [SPLIT-SHIFT:0]   branch_stage2_low_q;

  for (genvar level = 0; level <= LEVELS2; level++) begin : gen_level2
    localparam int COUNT = rows_after(ROWS1, level);
    logic [WIDTH-1:0] row [COUNT];
    if (level == 0) begin : gen_input
      assign row = branch_stage1_row_q;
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
  assign low_sum = (SPLIT - SHIFT + 1)'(({1'b0, sum_row[0][SPLIT-1:0]} + {1'b0, sum_row[1][SPLIT-1:0]}) >> SHIFT);

  always_ff @(posedge stage_clk[2]) begin
    branch_stage2_sum_q <= sum_row[0][WIDTH-1:SPLIT];
    branch_stage2_carry_q <= sum_row[1][WIDTH-1:SPLIT];
    branch_stage2_low_q <= low_sum;
  end

  // STAGE 3 UPPER SUM AND SATURATION

  logic [WIDTH-SPLIT-1:0] high_sum;
  logic [HIGH-1:0]        rounded;
  logic [17:0]            branch_stage3_v_q;

  assign high_sum = branch_stage2_sum_q + branch_stage2_carry_q + (WIDTH - SPLIT)'(branch_stage2_low_q[SPLIT-SHIFT]);
  assign rounded = {high_sum, branch_stage2_low_q[SPLIT-SHIFT-1:0]};

  always_ff @(posedge stage_clk[3]) begin
    if (rounded[HIGH-1:17] == '0 || rounded[HIGH-1:17] == '1) begin
      branch_stage3_v_q <= rounded[17:0];
    end else begin
      branch_stage3_v_q <= {rounded[HIGH-1], {17{~rounded[HIGH-1]}}};
    end
  end

  assign v = branch_stage3_v_q;

endmodule

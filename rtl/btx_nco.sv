// Doppler-stepped carrier NCO with a pipelined rotation-mode CORDIC.
module btx_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart_next,
  input  logic [31:0] freq,
  input  logic [23:0] doppler,
  output logic [15:0] cos_out,
  output logic [15:0] sin_out
);

  localparam int LOAD_FREQUENCY = 16;                      // upper frequency bits, two slots each
  localparam int LOAD_THETA = 80;
  localparam int LOAD_DOPPLER = 112;                       // Doppler gate enable
  localparam int RESTART_LOADS = 113;
  localparam int RESTART_COPIES = (RESTART_LOADS + 19) / 20;
  localparam int STEPS = 16;
  localparam int WIDTH = 20;                               // x and y, Q2.18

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

  // DOPPLER RATE

  logic        doppler_clk;
  logic [23:0] doppler_q;

  btx_clock_gate u_doppler_gate (
    .clk    (clk),
    .enable (restart_copy_q[LOAD_DOPPLER / 20]),
    .scan_en(scan_en),
    .gclk   (doppler_clk)
  );

  always_ff @(posedge doppler_clk) begin
    doppler_q <= doppler;
  end

  // FREQUENCY AND PHASE ACCUMULATORS
  // The phase register holds theta + 2^9, so its bits 31:10 are theta rounded to 22 bits.

  logic [47:0] frequency_q;
  logic [31:0] theta_q;
  logic [47:0] frequency_start;
  logic [47:0] frequency_next;
  logic [31:0] theta_next;

  assign frequency_start = {freq, 16'd0};
  assign frequency_next = frequency_q + {{24{doppler_q[23]}}, doppler_q};
  assign theta_next = theta_q + frequency_q[47:16];

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : gen_frequency
    localparam int SLOT = bit_index < 16 ? bit_index : LOAD_FREQUENCY + 2 * (bit_index - 16);
    always_ff @(posedge clk) begin
      if (restart_copy_q[SLOT / 20]) begin
        frequency_q[bit_index] <= frequency_start[bit_index];
      end else begin
        frequency_q[bit_index] <= frequency_next[bit_index];
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_theta
    always_ff @(posedge clk) begin
      if (restart_copy_q[(LOAD_THETA + bit_index) / 20]) begin
        theta_q[bit_index] <= bit_index == 9;
      end else begin
        theta_q[bit_index] <= theta_next[bit_index];
      end
    end
  end

  // CORDIC CONSTANTS

  function automatic int angle(int i);
    return int'(btx_tables_pkg::cordic_angle(i));
  endfunction

  function automatic int round_shift(int value, int i);
    return i == 0 ? value : (value + (1 << (i - 1))) >>> i;
  endfunction

  // Residual angle z(i) lies within +-angle(i - 1) for every 22-bit phase, so it is kept in the
  // fewest bits that hold that bound.
  function automatic int residual_width(int i);
    int bound;
    int width;
    bound = angle(i - 1);
    width = 1;
    while ((1 << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  // Steps 0 to 4 start from an axis and depend only on the quadrant and the directions of steps
  // 1 to 4, so their result is a table indexed by {quadrant, d1, d2, d3, d4}.
  function automatic logic [2*WIDTH-1:0] start_vector(int entry);
    int x;
    int y;
    int x_next;
    int start;
    start = int'(btx_tables_pkg::cordic_start());
    case (entry / 16)
      0: begin
        x = start;
        y = 0;
      end
      1: begin
        x = 0;
        y = start;
      end
      2: begin
        x = -start;
        y = 0;
      end
      default: begin
        x = 0;
        y = -start;
      end
    endcase
    x_next = x - y;
    y = y + x;
    x = x_next;
    for (int i = 1; i < 5; i++) begin
      if ((entry >> (4 - i)) % 2 == 1) begin
        x_next = x - round_shift(y, i);
        y = y + round_shift(x, i);
      end else begin
        x_next = x + round_shift(y, i);
        y = y - round_shift(x, i);
      end
      x = x_next;
    end
    return {WIDTH'(x), WIDTH'(y)};
  endfunction

  // CORDIC STEPS

  // One rotation step i >= 1. Rounding adds bit i-1 of the shifted operand, which is carried in.
  function automatic logic [2*WIDTH-1:0] rotate(logic [2*WIDTH-1:0] vector, int i, logic positive_turn);
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] x_shift;
    logic [WIDTH-1:0] y_shift;
    logic [WIDTH:0]   x_sum;
    logic [WIDTH:0]   y_sum;
    x = vector[2*WIDTH-1:WIDTH];
    y = vector[WIDTH-1:0];
    x_shift = WIDTH'($signed(x) >>> i);
    y_shift = WIDTH'($signed(y) >>> i);
    x_sum = {x, 1'b1} + {y_shift ^ {WIDTH{positive_turn}}, y[i-1] ^ positive_turn};
    y_sum = {y, 1'b1} + {x_shift ^ {WIDTH{~positive_turn}}, x[i-1] ^ ~positive_turn};
    return {WIDTH'(x_sum >> 1), WIDTH'(y_sum >> 1)};
  endfunction

  // Residual step i: z(i+1) = z(i) -+ angle(i). Only the bits that z(i+1) needs are used, so
  // synthesis keeps the adder at that width.
  function automatic logic [WIDTH:0] residual(logic [WIDTH:0] z, int i);
    logic [WIDTH:0] step;
    step = (WIDTH + 1)'(angle(i));
    return z[WIDTH] ? z + step : z - step;
  endfunction

  function automatic logic [WIDTH:0] narrow(logic [WIDTH:0] z, int width);
    return (WIDTH + 1)'($signed(z << (WIDTH + 1 - width)) >>> (WIDTH + 1 - width));
  endfunction

  function automatic logic positive(logic [WIDTH:0] z, int width);
    return ~z[width - 1];
  endfunction

  // Two residual steps in one stage. The second step's direction comes from a compare of z with
  // the first angle, and either outcome is z plus one constant, so the stage holds one adder.
  function automatic logic [WIDTH:0] pair_residual(logic [WIDTH:0] z, int i, logic second_positive);
    logic [WIDTH:0] first_step;
    logic [WIDTH:0] second_step;
    first_step = (WIDTH + 1)'(angle(i));
    second_step = (WIDTH + 1)'(angle(i + 1));
    first_step = z[WIDTH] ? first_step : -first_step;
    return second_positive ? z + first_step - second_step : z + first_step + second_step;
  endfunction

  // PHASE DELAY
  // The gained sample reaches the mixer 15 cycles after the match, so the rounded phase waits one
  // cycle ahead of the CORDIC.

  logic [21:0] phase_delay_q;

  always_ff @(posedge clk) begin
    phase_delay_q <= theta_q[31:10];
  end

  // STAGE 1: RESIDUALS OF STEPS 1 AND 2

  logic [WIDTH:0] z1;
  logic           direction2;
  logic [1:0]     cordic_stage1_quadrant_q;
  logic [1:0]     cordic_stage1_direction_q;

  // Each residual register holds z at its own width, so that no register repeats a sign bit, and
  // is signed so that a cast to WIDTH + 1 bits sign-extends it.
  logic signed [residual_width(3)-1:0] cordic_stage1_z_q;

  assign z1 = {1'b0, phase_delay_q[19:0]} - (WIDTH + 1)'(angle(0));
  assign direction2 = positive(narrow(residual(z1, 1), residual_width(2)), residual_width(2));

  always_ff @(posedge clk) begin
    cordic_stage1_quadrant_q <= phase_delay_q[21:20];
    cordic_stage1_direction_q <= {phase_delay_q[19], direction2};
    cordic_stage1_z_q <= (residual_width(3))'(pair_residual(z1, 1, direction2));
  end

  // STAGE 2: RESIDUALS OF STEPS 3 AND 4

  logic           direction4;
  logic [1:0]     cordic_stage2_quadrant_q;
  logic [3:0]     cordic_stage2_direction_q;
  logic signed [residual_width(5)-1:0] cordic_stage2_z_q;

  assign direction4 = positive(narrow(residual((WIDTH + 1)'(cordic_stage1_z_q), 3), residual_width(4)), residual_width(4));

  always_ff @(posedge clk) begin
    cordic_stage2_quadrant_q <= cordic_stage1_quadrant_q;
    cordic_stage2_direction_q <= {cordic_stage1_direction_q, positive((WIDTH + 1)'(cordic_stage1_z_q), residual_width(3)), direction4};
    cordic_stage2_z_q <= (residual_width(5))'(pair_residual((WIDTH + 1)'(cordic_stage1_z_q), 3, direction4));
  end

  // STAGE 3: START TABLE, STEP 5

  logic [2*WIDTH-1:0]    start_table [64];
  logic [2*WIDTH-1:0]    start;
  logic [2*WIDTH-1:0]    start_rotated;
  logic [1:0][WIDTH-2:0] cordic_stage3_vector_q;   // x and y without bit 19
  logic [2*WIDTH-1:0]    stage3_vector;
  logic signed [residual_width(6)-1:0] cordic_stage3_z_q;

  for (genvar entry = 0; entry < 64; entry++) begin : gen_start
    localparam logic [2*WIDTH-1:0] VALUE = start_vector(entry);
    assign start_table[entry] = VALUE;
  end

  assign start = start_table[{cordic_stage2_quadrant_q, cordic_stage2_direction_q}];

  assign start_rotated = rotate(start, 5, positive((WIDTH + 1)'(cordic_stage2_z_q), residual_width(5)));

  // After step 5 every table entry has x and y below 2^18 in magnitude, so bit 19 of each repeats
  // bit 18. Bit 19 is rebuilt from bit 18 rather than registered, because synthesis merges the two.
  always_ff @(posedge clk) begin
    cordic_stage3_vector_q <= {start_rotated[2*WIDTH-2:WIDTH], start_rotated[WIDTH-2:0]};
    cordic_stage3_z_q <= (residual_width(6))'(residual((WIDTH + 1)'(cordic_stage2_z_q), 5));
  end

  assign stage3_vector = {cordic_stage3_vector_q[1][WIDTH-2], cordic_stage3_vector_q[1],
                          cordic_stage3_vector_q[0][WIDTH-2], cordic_stage3_vector_q[0]};

  // STAGE 4: STEP 6

  logic [2*WIDTH-1:0] cordic_stage4_vector_q;
  logic signed [residual_width(7)-1:0] cordic_stage4_z_q;

  always_ff @(posedge clk) begin
    cordic_stage4_vector_q <= rotate(stage3_vector, 6, positive((WIDTH + 1)'(cordic_stage3_z_q), residual_width(6)));
    cordic_stage4_z_q <= (residual_width(7))'(residual((WIDTH + 1)'(cordic_stage3_z_q), 6));
  end

  // STAGE 5: STEP 7

  logic [2*WIDTH-1:0] cordic_stage5_vector_q;
  logic signed [residual_width(8)-1:0] cordic_stage5_z_q;

  always_ff @(posedge clk) begin
    cordic_stage5_vector_q <= rotate(cordic_stage4_vector_q, 7, positive((WIDTH + 1)'(cordic_stage4_z_q), residual_width(7)));
    cordic_stage5_z_q <= (residual_width(8))'(residual((WIDTH + 1)'(cordic_stage4_z_q), 7));
  end

  // STAGE 6: STEP 8

  logic [2*WIDTH-1:0] cordic_stage6_vector_q;
  logic signed [residual_width(9)-1:0] cordic_stage6_z_q;

  always_ff @(posedge clk) begin
    cordic_stage6_vector_q <= rotate(cordic_stage5_vector_q, 8, positive((WIDTH + 1)'(cordic_stage5_z_q), residual_width(8)));
    cordic_stage6_z_q <= (residual_width(9))'(residual((WIDTH + 1)'(cordic_stage5_z_q), 8));
  end

  // STAGE 7: STEP 9

  logic [2*WIDTH-1:0] cordic_stage7_vector_q;
  logic signed [residual_width(10)-1:0] cordic_stage7_z_q;

  always_ff @(posedge clk) begin
    cordic_stage7_vector_q <= rotate(cordic_stage6_vector_q, 9, positive((WIDTH + 1)'(cordic_stage6_z_q), residual_width(9)));
    cordic_stage7_z_q <= (residual_width(10))'(residual((WIDTH + 1)'(cordic_stage6_z_q), 9));
  end

  // STAGE 8: STEP 10

  logic [2*WIDTH-1:0] cordic_stage8_vector_q;
  logic signed [residual_width(11)-1:0] cordic_stage8_z_q;

  always_ff @(posedge clk) begin
    cordic_stage8_vector_q <= rotate(cordic_stage7_vector_q, 10, positive((WIDTH + 1)'(cordic_stage7_z_q), residual_width(10)));
    cordic_stage8_z_q <= (residual_width(11))'(residual((WIDTH + 1)'(cordic_stage7_z_q), 10));
  end

  // STAGE 9: STEP 11

  logic [2*WIDTH-1:0] cordic_stage9_vector_q;
  logic signed [residual_width(12)-1:0] cordic_stage9_z_q;

  always_ff @(posedge clk) begin
    cordic_stage9_vector_q <= rotate(cordic_stage8_vector_q, 11, positive((WIDTH + 1)'(cordic_stage8_z_q), residual_width(11)));
    cordic_stage9_z_q <= (residual_width(12))'(residual((WIDTH + 1)'(cordic_stage8_z_q), 11));
  end

  // STAGE 10: STEP 12

  logic [2*WIDTH-1:0] cordic_stage10_vector_q;
  logic signed [residual_width(13)-1:0] cordic_stage10_z_q;

  always_ff @(posedge clk) begin
    cordic_stage10_vector_q <= rotate(cordic_stage9_vector_q, 12, positive((WIDTH + 1)'(cordic_stage9_z_q), residual_width(12)));
    cordic_stage10_z_q <= (residual_width(13))'(residual((WIDTH + 1)'(cordic_stage9_z_q), 12));
  end

  // STAGE 11: STEP 13

  logic [2*WIDTH-1:0] cordic_stage11_vector_q;
  logic signed [residual_width(14)-1:0] cordic_stage11_z_q;

  always_ff @(posedge clk) begin
    cordic_stage11_vector_q <= rotate(cordic_stage10_vector_q, 13, positive((WIDTH + 1)'(cordic_stage10_z_q), residual_width(13)));
    cordic_stage11_z_q <= (residual_width(14))'(residual((WIDTH + 1)'(cordic_stage10_z_q), 13));
  end

  // STAGE 12: STEP 14

  logic [2*WIDTH-1:0] cordic_stage12_vector_q;
  logic               cordic_stage12_direction_q;

  always_ff @(posedge clk) begin
    cordic_stage12_vector_q <= rotate(cordic_stage11_vector_q, 14, positive((WIDTH + 1)'(cordic_stage11_z_q), residual_width(14)));
    cordic_stage12_direction_q <= positive(residual((WIDTH + 1)'(cordic_stage11_z_q), 14), residual_width(15));
  end

  // STAGE 13: STEP 15, ROUND AND SATURATE
  // The rounding half of the output is added in the same sum as the last step.

  logic [WIDTH-3:0] cos_rounded;
  logic [WIDTH-3:0] sin_rounded;
  logic [15:0]      cordic_stage13_cos_q;
  logic [15:0]      cordic_stage13_sin_q;

  function automatic logic [2*(WIDTH-2)-1:0] last_step(logic [2*WIDTH-1:0] vector, logic positive_turn);
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] x_shift;
    logic [WIDTH-1:0] y_shift;
    logic [WIDTH:0]   x_sum;
    logic [WIDTH:0]   y_sum;
    x = vector[2*WIDTH-1:WIDTH];
    y = vector[WIDTH-1:0];
    x_shift = WIDTH'($signed(x) >>> (STEPS - 1));
    y_shift = WIDTH'($signed(y) >>> (STEPS - 1));
    x_sum = {x, 1'b1} + {y_shift ^ {WIDTH{positive_turn}}, y[STEPS-2] ^ positive_turn} + (WIDTH + 1)'(8);
    y_sum = {y, 1'b1} + {x_shift ^ {WIDTH{~positive_turn}}, x[STEPS-2] ^ ~positive_turn} + (WIDTH + 1)'(8);
    return {(WIDTH - 2)'($signed(x_sum) >>> 4), (WIDTH - 2)'($signed(y_sum) >>> 4)};
  endfunction

  function automatic logic [15:0] saturate(logic [WIDTH-3:0] value);
    if (value[WIDTH-3:15] == '0 || value[WIDTH-3:15] == '1) begin
      return value[15:0];
    end
    return {value[WIDTH-3], {15{~value[WIDTH-3]}}};
  endfunction

  assign {cos_rounded, sin_rounded} = last_step(cordic_stage12_vector_q, cordic_stage12_direction_q);

  always_ff @(posedge clk) begin
    cordic_stage13_cos_q <= saturate(cos_rounded);
    cordic_stage13_sin_q <= saturate(sin_rounded);
  end

  assign cos_out = cordic_stage13_cos_q;
  assign sin_out = cordic_stage13_sin_q;

endmodule

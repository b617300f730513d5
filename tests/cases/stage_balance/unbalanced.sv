// Two arithmetic stages of very different depth, for the stage-balance test.
module unbalanced (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product,
  output logic [15:0] mixed
);

  logic [15:0] a_q;
  logic [15:0] b_q;
  logic [31:0] alpha_stage1_q;
  logic [15:0] beta_stage1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      alpha_stage1_q <= '0;
      beta_stage1_q <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
      alpha_stage1_q <= a_q * b_q;
      beta_stage1_q <= a_q ^ b_q;
    end
  end

  assign product = alpha_stage1_q;
  assign mixed = beta_stage1_q;

endmodule

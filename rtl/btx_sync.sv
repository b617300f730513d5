// Multi-stage flip-flop synchronizer for signals from another clock domain.
module btx_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear, // synchronous, from the other domain's reset level
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] sync_stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage_q <= '0;
    end else if (clear) begin
      sync_stage_q <= '0;
    end else begin
      sync_stage_q <= {sync_stage_q[STAGES-2:0], d};
    end
  end

  assign q = sync_stage_q[STAGES-1];

endmodule

module btx_tb_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_ready,
  output logic        sym_valid,
  output logic [23:0] sym_data
);
  import btx_tb_pkg::*;

  bit offered = 0;        // valid and ready both high at the coming edge

  initial begin
    sym_valid = 0;
    sym_data = '0;
  end

  // The stream is reset by the same rst_n as the sample domain, so it restarts with the first
  // descriptor pushed after the reset. Ready is registered, so its value in this cycle is the
  // one that the coming edge sees.
  always @(negedge clk) begin
    if (sym_ready && (!rst_n || !sample_up || sample_cycle == sample_up_cycle))
      fail("sym_ready high while the sample domain is in reset");

    if (!rst_n) begin
      sym_valid = 0;
      offered = 0;
    end else begin

      // TRANSFER AT THE LAST EDGE
      if (offered) begin
        symbols_sent++;
        segment_position++;
        if (segment_position == segment_count[0]) begin
          void'(segment_start.pop_front());
          void'(segment_count.pop_front());
          segment_position = 0;
        end
        sym_valid = 0;
      end

      // NEXT SYMBOL
      if (!sym_valid && !mapper_hold && segment_count.size() > 0 && $urandom_range(99) >= mapper_stall_percent) begin
        sym_valid = 1;
        sym_data = symbol_mem[segment_start[0] + segment_position];
      end
      offered = sym_valid && sym_ready;
    end
  end

endmodule

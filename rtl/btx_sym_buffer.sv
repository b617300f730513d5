// Symbol buffer: mapper stream into four interleaved SRAM banks, prefetch and discard counts.
module btx_sym_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sym_valid,
  input  logic [23:0] sym_data,
  output logic        sym_ready,

  input  logic        sym_take,
  output logic [23:0] sym_head,
  output logic        sym_head_valid,

  input  logic        burst_taking,
  input  logic        strobe_missed,
  input  logic        burst_last,
  input  logic        discard_add,
  input  logic [15:0] discard_length,
  output logic [22:0] discard_total,
  output logic        gap_zero
);

  localparam logic [11:0] FILL_ONE_FREE = 12'd2047;
  localparam logic [11:0] FILL_TWO_FREE = 12'd2046;
  localparam logic [3:0]  READ_CREDIT   = 4'd6;    // reads in the stages and the FIFO

  logic        ready_q;
  logic        in_valid_q;
  logic [23:0] in_data_q;
  logic        accept;
  logic [11:0] wr_ptr_q;
  logic [11:0] rd_ptr_q;
  logic [11:0] occupancy;

  logic        read_issue;
  logic        read_credit;
  logic [11:0] unread;
  logic [4:0]  ahead;
  logic        skip_one;
  logic        skip_two;
  logic [3:0]  skipped_q;
  logic [2:0]  read_stage_valid_q;
  logic [2:0][1:0] read_stage_bank_q;
  logic [3:0]  outstanding;
  logic [3:0][23:0] bank_read;
  logic [23:0] fifo_in;

  logic [7:0][23:0] fifo_entry;
  logic [2:0]  fifo_wr_q;
  logic [2:0]  fifo_rd_q;
  logic [3:0]  fifo_count_q;
  logic        fifo_push;
  logic        fifo_pop;

  logic [23:0] head_q;
  logic        head_valid_q;
  logic        head_pop;
  logic        head_gclk;
  logic        drop;
  logic        drop_head;
  logic        drop_skipped;

  logic [22:0] total_q;
  logic [22:0] burst_q;
  logic [22:0] gap_q;
  logic [22:0] add_length;
  logic [22:0] total_step;
  logic [22:0] total_next;
  logic [22:0] burst_next;

  // MAPPER STREAM
  // sym_ready is a register, so it must already leave room for a symbol accepted in
  // the cycle that it falls.
  assign accept    = sym_valid & ready_q;
  assign occupancy = wr_ptr_q - rd_ptr_q + {11'd0, in_valid_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      ready_q    <= accept ? (occupancy <= FILL_TWO_FREE) : (occupancy <= FILL_ONE_FREE);
      in_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= sym_data;
  end

  assign sym_ready = ready_q;

  // BANK ACCESS
  // A write always wins its bank, and the read waits a cycle. Symbols that the gap count
  // will drop are not read but skipped, up to two a cycle, and counted in skipped_q until
  // their drops are counted. A symbol at the read pointer will be dropped when the gap
  // count exceeds the symbols ahead of it, which are those in the read stages, the
  // prefetch FIFO and the head, and the skipped ones. With six reads in the stages and
  // the FIFO, the first kept symbol behind a drain of any length is read at least a cycle
  // before it is due, even when a write makes it wait.
  assign outstanding = fifo_count_q + {3'd0, read_stage_valid_q[0]} + {3'd0, read_stage_valid_q[1]} + {3'd0, read_stage_valid_q[2]};
  assign ahead       = {1'd0, outstanding} + {4'd0, head_valid_q} + {1'd0, skipped_q};
  assign unread      = wr_ptr_q - rd_ptr_q;
  assign skip_one    = unread != 12'd0 & gap_q > {18'd0, ahead} & skipped_q != 4'd15;
  assign skip_two    = skip_one & unread != 12'd1 & gap_q > {18'd0, ahead} + 23'd1 & skipped_q != 4'd14;
  assign read_credit = outstanding < READ_CREDIT | (fifo_pop & outstanding == READ_CREDIT);
  assign read_issue  = unread != 12'd0 & ~skip_one & read_credit & ~(in_valid_q & wr_ptr_q[1:0] == rd_ptr_q[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q           <= '0;
      rd_ptr_q           <= '0;
      read_stage_valid_q <= '0;
      skipped_q          <= '0;
    end else begin
      if (in_valid_q) begin
        wr_ptr_q <= wr_ptr_q + 12'd1;
      end
      if (read_issue || skip_one) begin
        rd_ptr_q <= rd_ptr_q + {10'd0, skip_two, ~skip_two};
      end
      read_stage_valid_q <= {read_stage_valid_q[1:0], read_issue};
      skipped_q          <= skipped_q + {3'd0, skip_one} + {3'd0, skip_two} - {3'd0, drop_skipped};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_bank_q[0] <= rd_ptr_q[1:0];
    read_stage_bank_q[1] <= read_stage_bank_q[0];
    read_stage_bank_q[2] <= read_stage_bank_q[1];
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic        write;
    logic        read;
    // Bits 31:24 of every word are written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] dout;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0] bank_capture_q;

    assign write = in_valid_q & (wr_ptr_q[1:0] == 2'(b));
    assign read  = read_issue & (rd_ptr_q[1:0] == 2'(b));

    btx_sram_512x32 #(
      .DATA_BITS(24)
    ) u_bank (
      .clk    (clk),
      .scan_en(scan_en),
      .men    (write | read),
      .load   (write | (unread != 12'd0 & rd_ptr_q[1:0] == 2'(b))),
      .wen    (write),
      .ren    (read),
      .addr   (write ? wr_ptr_q[10:2] : rd_ptr_q[10:2]),
      .din    (in_data_q),
      .dout   (dout)
    );

    // Captured at the macro pins in every cycle, with no logic in front.
    always_ff @(posedge clk) begin
      bank_capture_q <= dout[23:0];
    end

    assign bank_read[b] = bank_capture_q;
  end

  // PREFETCH FIFO
  assign fifo_in   = bank_read[read_stage_bank_q[2]];
  assign fifo_push = read_stage_valid_q[2];
  assign fifo_pop  = (fifo_count_q != 4'd0) & (~head_valid_q | head_pop);

  for (genvar e = 0; e < 8; e++) begin : gen_fifo
    logic        gclk;
    logic [23:0] entry_q;

    btx_clock_gate u_gate (
      .clk    (clk),
      .enable (fifo_push & (fifo_wr_q == 3'(e))),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= fifo_in;
    end

    assign fifo_entry[e] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_q    <= '0;
      fifo_rd_q    <= '0;
      fifo_count_q <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wr_q <= fifo_wr_q + 3'd1;
      end
      if (fifo_pop) begin
        fifo_rd_q <= fifo_rd_q + 3'd1;
      end
      fifo_count_q <= fifo_count_q + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  // HEAD
  // One symbol is dropped per cycle, from the head while it holds one that the gap count
  // covers, and otherwise from the skipped ones. A drop waits in the cycle of a new
  // discard length, so that each count takes one addend a cycle.
  assign drop_head    = head_valid_q & gap_q > {19'd0, skipped_q} & ~burst_taking & ~discard_add;
  assign drop_skipped = ~drop_head & skipped_q != 4'd0 & ~burst_taking & ~discard_add;
  assign drop         = drop_head | drop_skipped;
  assign head_pop     = sym_take | drop_head;

  btx_clock_gate u_head_gate (
    .clk    (clk),
    .enable (fifo_pop),
    .scan_en(scan_en),
    .gclk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_q <= fifo_entry[fifo_rd_q];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= fifo_pop | (head_valid_q & ~head_pop);
    end
  end

  assign sym_head       = head_q;
  assign sym_head_valid = head_valid_q;

  // DISCARD COUNTS
  // The total is the gap count plus the burst count, and the burst count is zero while
  // no burst takes symbols, so the gap count is their difference. The burst count then
  // moves into the gap count by clearing at the burst's last strobe. gap_q holds the
  // difference, which stays put while a burst takes symbols, since nothing is dropped then
  // and both counts take the same addends.
  assign add_length = discard_add ? {7'd0, discard_length} : 23'd0;
  assign total_step = drop ? 23'h7F_FFFF : add_length;
  assign total_next = total_q + total_step + {22'd0, strobe_missed};
  assign burst_next = (!burst_taking || burst_last) ? 23'd0 : burst_q + add_length + {22'd0, strobe_missed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_q <= '0;
      burst_q <= '0;
      gap_q   <= '0;
    end else begin
      total_q <= total_next;
      burst_q <= burst_next;
      if (!burst_taking || burst_last) begin
        gap_q <= total_next;
      end
    end
  end

  assign gap_zero      = total_q == burst_q;
  assign discard_total = total_q;

endmodule

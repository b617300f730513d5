// Slot timer: network time counter, start-time comparison and the restart decision.
module btx_slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tref_load,
  input  logic [47:0] tref_time,
  input  logic        armed,
  input  logic [47:0] armed_start,
  input  logic        restart_allow,
  output logic [47:0] time_count,
  output logic        restart_next,
  output logic        start_reached,
  output logic        late_q,
  output logic        event_started
);

  localparam int RESTART_LOADS  = 9; // started event count and tag capture in the crossing
  localparam int RESTART_COPIES = (RESTART_LOADS + 19) / 20;
  // The load register selects 48 bits of each multiplexer below, each bit taking up to three gate
  // inputs, so it is kept in copies of six bits each, within the restart path's 24 sinks.
  localparam int LOAD_BITS   = 6;
  localparam int LOAD_COPIES = 48 / LOAD_BITS;

  logic        tref_port_load_q;
  logic [47:0] tref_port_time_q;
  logic [47:0] tref_load_bits;
  logic [47:0] tref_ahead_bits;
  logic [47:0] tref_time_q;
  logic [47:0] tref_ahead_q;
  logic [47:0] time_count_q;
  logic [47:0] time_ahead_q;
  logic [47:0] count_next;
  logic        start_equal;
  logic        start_passed;
  logic        late_next;

  (* keep *) logic [RESTART_COPIES-1:0] restart_copy_q;
  (* keep *) logic [LOAD_COPIES-1:0]    tref_load_q;
  (* keep *) logic [LOAD_COPIES-1:0]    tref_ahead_load_q;

  // TIME REFERENCE INPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tref_port_load_q <= 1'b0;
    end else begin
      tref_port_load_q <= tref_load;
    end
  end

  // Copies of the load register: tref_load_q selects the count's multiplexer in the restart path,
  // tref_ahead_load_q the incremented count's. The keep attribute on each process stops synthesis
  // from merging the copies.
  for (genvar copy = 0; copy < LOAD_COPIES; copy++) begin : gen_load_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tref_load_q[copy]       <= 1'b0;
        tref_ahead_load_q[copy] <= 1'b0;
      end else begin
        tref_load_q[copy]       <= tref_port_load_q;
        tref_ahead_load_q[copy] <= tref_port_load_q;
      end
    end
    assign tref_load_bits[copy*LOAD_BITS +: LOAD_BITS]  = {LOAD_BITS{tref_load_q[copy]}};
    assign tref_ahead_bits[copy*LOAD_BITS +: LOAD_BITS] = {LOAD_BITS{tref_ahead_load_q[copy]}};
  end

  always_ff @(posedge clk) begin
    tref_port_time_q <= tref_time;
    tref_time_q      <= tref_port_time_q;
    tref_ahead_q     <= tref_port_time_q + 48'd1;
  end

  // TIME COUNTER
  // The incremented count is kept in a register of its own, so that the restart path
  // holds only the load multiplexer ahead of the comparison. The loaded value is
  // incremented a stage earlier, so that no multiplexer stands in front of the adder.
  assign count_next = (tref_load_bits & tref_time_q) | (~tref_load_bits & time_ahead_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count_q <= 48'd0;
      time_ahead_q <= 48'd1;
    end else begin
      time_count_q <= count_next;
      time_ahead_q <= (tref_ahead_bits & tref_ahead_q) | (~tref_ahead_bits & (time_ahead_q + 48'd1));
    end
  end

  assign time_count = time_count_q;

  // RESTART PATH
  // Only the restart copies of every unit may load from restart_next, to keep this
  // single cycle of logic free of extra fanout.
  assign start_equal  = count_next == armed_start;
  assign restart_next = start_equal & restart_allow;

  // The keep attribute on each process stops synthesis from merging the copies.
  for (genvar copy = 0; copy < RESTART_COPIES; copy++) begin : gen_restart_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart_copy_q[copy] <= 1'b0;
      end else begin
        restart_copy_q[copy] <= restart_next;
      end
    end
  end

  assign event_started = restart_copy_q[0];

  // LATE DETECTION
  // Magnitude comparisons of their own, so that the equality above drives nothing else.
  assign start_passed  = count_next > armed_start;
  assign start_reached = armed & (count_next >= armed_start);
  assign late_next     = armed & (start_passed | (start_reached & ~restart_allow));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q <= 1'b0;
    end else begin
      late_q <= late_next;
    end
  end

endmodule

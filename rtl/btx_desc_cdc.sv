// Both halves of the crossings between the fabric registers and the sample-domain control.
module btx_desc_cdc (
  // FABRIC SIDE
  input  logic             clk_fabric,
  input  logic             rst_fabric_n,     // synchronized fabric reset
  input  logic             host_request,     // issue a push or a command
  input  logic             host_push,
  input  logic [3:0]       host_command,     // enable, disable, flush, snapshot
  input  logic [255:0]     stage_data,       // staging registers, stable while pending
  output logic             request_pending,
  output logic             resync_busy,
  output logic             sample_in_reset,
  output logic [6:0]       level,
  output logic             full,
  output logic             ack_done,         // a push, command or resync was acknowledged
  output logic             ack_refused,      // with ack_done: the sample side refused the push
  output logic             ack_snapshot,     // with ack_done: snapshot holds a new time
  output logic [47:0]      snapshot,
  output logic [5:0][3:0]  event_step,       // started, done, late, invalid, underrun, overflow
  output logic             engine_enabled,
  output logic             burst_active,
  output logic             flush_active,
  output logic [15:0]      last_tag,

  // SAMPLE SIDE
  input  logic             clk_sample,
  input  logic             rst_sample_n,     // synchronized sample reset
  input  logic             scan_en,
  output logic             push_start,
  output logic [255:0]     push_data,
  input  logic             push_busy,
  input  logic             push_done,
  input  logic             push_ok,
  input  logic [6:0]       write_count,
  input  logic [6:0]       pop_count,
  output logic             enable_set,
  output logic             enable_clear,
  output logic             flush_start,
  input  logic [47:0]      time_count,
  input  logic [4:0]       event_pulse,      // started, done, late, invalid, underrun
  input  logic [15:0]      started_tag,      // tag of the burst that starts with event_pulse[0]
  input  logic             status_enabled,
  input  logic             status_active,
  input  logic             status_flushing
);

  localparam logic [1:0] KIND_RESYNC  = 2'd0;
  localparam logic [1:0] KIND_PUSH    = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;

  localparam int EVENTS = 6;

  function automatic logic [6:0] binary_to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // A Gray count's top bit equals the binary count's top bit, so the event counts send that bit
  // from event_count_q and register only the lower Gray bits. Synthesis would merge a second copy.
  function automatic logic [EVENTS-1:0][3:0] event_gray_counts(input logic [EVENTS-1:0][3:0] count,
                                                               input logic [EVENTS-1:0][2:0] gray);
    logic [EVENTS-1:0][3:0] counts;
    for (int e = 0; e < EVENTS; e++) begin
      counts[e] = {count[e][3], gray[e]};
    end
    return counts;
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // Signals that cross, named by the domain that drives them
  logic                   request_toggle_q;
  logic [1:0]             request_kind_q;
  logic [3:0]             request_command_q;
  logic                   ack_toggle_q;
  logic                   result_ok_q;
  logic [47:0]            snapshot_held_q;
  logic [15:0]            tag_held_q;
  logic [6:0]             write_gray_q;
  logic [6:0]             pop_gray_q;
  logic [EVENTS-1:0][3:0] event_count_q;
  logic [EVENTS-1:0][2:0] event_gray_q;
  logic [2:0]             status_q;

  // FABRIC SIDE

  // Sample reset level
  logic sample_ready_f;
  logic clear_f;

  // The level and count synchronizers of the fabric half have no reset of their own, so that they
  // follow the sample side through a fabric reset and hold valid values from its first cycle.
  btx_sync #(
    .STAGES(2),
    .WIDTH (1)
  ) u_sample_reset_sync (
    .clk  (clk_fabric),
    .rst_n(1'b1),
    .clear(1'b0),
    .d    (rst_sample_n),
    .q    (sample_ready_f)
  );

  assign clear_f = !sample_ready_f;

  // Status levels
  btx_sync #(
    .STAGES(2),
    .WIDTH (3)
  ) u_status_sync (
    .clk  (clk_fabric),
    .rst_n(1'b1),
    .clear(clear_f),
    .d    (status_q),
    .q    ({flush_active, burst_active, engine_enabled})
  );

  // Write and pop counts
  logic [6:0] write_gray_f;
  logic [6:0] pop_gray_f;
  logic [6:0] write_binary_q;
  logic [6:0] pop_binary_q;

  btx_sync #(
    .STAGES(2),
    .WIDTH (14)
  ) u_count_sync (
    .clk  (clk_fabric),
    .rst_n(1'b1),
    .clear(clear_f),
    .d    ({write_gray_q, pop_gray_q}),
    .q    ({write_gray_f, pop_gray_f})
  );

  // A count can read a mix of old and reset bits in the cycle before the sample reset is seen. It is
  // registered once more, so that such a value reaches the level only when pushes are refused.
  always_ff @(posedge clk_fabric) begin
    if (clear_f) begin
      write_binary_q <= '0;
      pop_binary_q <= '0;
    end else begin
      write_binary_q <= gray_to_binary(write_gray_f);
      pop_binary_q <= gray_to_binary(pop_gray_f);
    end
  end

  // Request issue
  logic       ack_event;
  logic       ack_done_q;
  logic       ack_ok_q;
  logic       request_pending_q;
  logic       resync_busy_q;
  logic       issue_host;
  logic       issue_resync;
  logic       issue;
  logic [1:0] issue_kind;

  assign issue_host = host_request && !clear_f && !request_pending_q && !resync_busy_q;
  assign issue_resync = resync_busy_q && !request_pending_q && !clear_f;
  assign issue = issue_host || issue_resync;

  always_comb begin
    issue_kind = KIND_RESYNC;
    if (issue_host) begin
      issue_kind = host_push ? KIND_PUSH : KIND_COMMAND;
    end
  end

  // Kind and command are held crossing data, so they have no reset.
  always_ff @(posedge clk_fabric) begin
    if (issue) begin
      request_kind_q <= issue_kind;
      request_command_q <= host_command;
    end
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      request_toggle_q <= 1'b0;
      request_pending_q <= 1'b0;
      resync_busy_q <= 1'b1;
    end else if (clear_f) begin
      request_toggle_q <= 1'b0;
      request_pending_q <= 1'b0;
      resync_busy_q <= 1'b1;
    end else begin
      if (issue) begin
        request_toggle_q <= !request_toggle_q;
        request_pending_q <= 1'b1;
      end else if (ack_done_q) begin
        request_pending_q <= 1'b0;
      end
      if (ack_done_q && request_kind_q == KIND_RESYNC) begin
        resync_busy_q <= 1'b0;
      end
    end
  end

  assign request_pending = request_pending_q;
  assign resync_busy = resync_busy_q;
  assign sample_in_reset = clear_f;

  // Acknowledge
  logic ack_sync_f;
  logic ack_seen_q;

  btx_sync #(
    .STAGES(4),
    .WIDTH (1)
  ) u_ack_sync (
    .clk  (clk_fabric),
    .rst_n(rst_fabric_n),
    .clear(clear_f),
    .d    (ack_toggle_q),
    .q    (ack_sync_f)
  );

  assign ack_event = ack_sync_f != ack_seen_q && request_pending_q && !clear_f;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      ack_seen_q <= 1'b0;
      ack_done_q <= 1'b0;
    end else if (clear_f) begin
      ack_seen_q <= 1'b0;
      ack_done_q <= 1'b0;
    end else begin
      ack_seen_q <= ack_sync_f;
      ack_done_q <= ack_event;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (ack_event) begin
      ack_ok_q <= result_ok_q;
    end
  end

  assign ack_done = ack_done_q;
  assign ack_refused = ack_done_q && request_kind_q == KIND_PUSH && !ack_ok_q;
  assign ack_snapshot = ack_done_q && request_kind_q == KIND_COMMAND && request_command_q[3];

  // Snapshot capture
  logic        snapshot_load;
  logic        snapshot_clk;
  logic [47:0] snapshot_q;

  assign snapshot_load = ack_event && request_kind_q == KIND_COMMAND && request_command_q[3];

  // The gate opens during reset as well, so that a simulation whose reset net starts low, with no
  // falling edge, still clears the register on the first clock.
  btx_clock_gate u_snapshot_gate (
    .clk    (clk_fabric),
    .enable (snapshot_load || !rst_fabric_n),
    .scan_en(scan_en),
    .gclk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      snapshot_q <= '0;
    end else begin
      snapshot_q <= snapshot_held_q;
    end
  end

  assign snapshot = snapshot_q;

  // Push count and level
  logic [6:0] push_count_q;
  logic [6:0] push_count_d;
  logic [6:0] level_d;
  logic [6:0] level_q;

  // During a resync the count follows the write count. The sample side answers only when no push
  // is in progress, so the value taken with the acknowledge counts every descriptor written.
  always_comb begin
    push_count_d = push_count_q;
    if (resync_busy_q) begin
      push_count_d = write_binary_q;
    end else begin
      if (issue_host && host_push) begin
        push_count_d = push_count_d + 7'd1;
      end
      if (ack_done_q && request_kind_q == KIND_PUSH && !ack_ok_q) begin
        push_count_d = push_count_d - 7'd1;
      end
    end
  end

  assign level_d = push_count_d - pop_binary_q;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      push_count_q <= '0;
      level_q <= '0;
    end else begin
      push_count_q <= push_count_d;
      level_q <= level_d;
    end
  end

  assign level = level_q;
  assign full = level_q[6];

  // Event counts
  logic [EVENTS-1:0][3:0] event_gray_f;
  logic [EVENTS-1:0][3:0] event_binary_q;
  logic [EVENTS-1:0][3:0] event_seen_q;

  btx_sync #(
    .STAGES(2),
    .WIDTH (EVENTS * 4)
  ) u_event_sync (
    .clk  (clk_fabric),
    .rst_n(1'b1),
    .clear(clear_f),
    .d    (event_gray_counts(event_count_q, event_gray_q)),
    .q    (event_gray_f)
  );

  // The extra register and the clear_f term keep a count read half reset, in the cycle before the
  // sample reset is seen, from raising an event. The seen counts have no reset and track the
  // synchronized counts through a fabric reset, so counting restarts with no false event.
  always_ff @(posedge clk_fabric) begin
    for (int e = 0; e < EVENTS; e++) begin
      if (clear_f) begin
        event_binary_q[e] <= '0;
      end else begin
        event_binary_q[e] <= 4'(gray_to_binary({3'b000, event_gray_f[e]}));
      end
      event_seen_q[e] <= event_binary_q[e];
    end
  end

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      event_step[e] = clear_f ? 4'd0 : event_binary_q[e] - event_seen_q[e];
    end
  end

  // Last tag capture
  logic        tag_load;
  logic        tag_clk;
  logic [15:0] last_tag_q;

  assign tag_load = event_step[0] != 4'd0;

  btx_clock_gate u_tag_gate (
    .clk    (clk_fabric),
    .enable (tag_load || !rst_fabric_n),
    .scan_en(scan_en),
    .gclk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      last_tag_q <= '0;
    end else begin
      last_tag_q <= tag_held_q;
    end
  end

  assign last_tag = last_tag_q;

  // SAMPLE SIDE

  // Fabric reset level
  logic fabric_ready_s;
  logic clear_s;

  btx_sync #(
    .STAGES(2),
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk  (clk_sample),
    .rst_n(rst_sample_n),
    .clear(1'b0),
    .d    (rst_fabric_n),
    .q    (fabric_ready_s)
  );

  assign clear_s = !fabric_ready_s;

  // Request event
  logic       request_sync_s;
  logic       request_seen_q;
  logic       request_event;
  logic       request_start_q;
  logic [1:0] handle_kind_q;
  logic [3:0] handle_command_q;

  btx_sync #(
    .STAGES(4),
    .WIDTH (1)
  ) u_request_sync (
    .clk  (clk_sample),
    .rst_n(rst_sample_n),
    .clear(clear_s),
    .d    (request_toggle_q),
    .q    (request_sync_s)
  );

  assign request_event = request_sync_s != request_seen_q && !clear_s;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      request_seen_q <= 1'b0;
      request_start_q <= 1'b0;
      handle_kind_q <= KIND_RESYNC;
      handle_command_q <= '0;
    end else begin
      request_seen_q <= clear_s ? 1'b0 : request_sync_s;
      request_start_q <= request_event;
      if (request_event) begin
        handle_kind_q <= request_kind_q;
        handle_command_q <= request_command_q;
      end
    end
  end

  // Request decode
  logic command_start;
  logic resync_start;
  logic snapshot_take;

  assign push_start = request_start_q && handle_kind_q == KIND_PUSH;
  assign command_start = request_start_q && handle_kind_q == KIND_COMMAND;
  assign resync_start = request_start_q && handle_kind_q == KIND_RESYNC;
  assign enable_set = command_start && handle_command_q[0] && !handle_command_q[1];
  assign enable_clear = command_start && handle_command_q[1] && !handle_command_q[0];
  assign flush_start = command_start && handle_command_q[2];
  assign snapshot_take = command_start && handle_command_q[3];
  assign push_data = stage_data;

  // Push and resync progress
  logic push_active_q;
  logic push_owed_q;
  logic resync_wait_q;
  logic resync_answer;
  logic ack_now;

  // A push that reached this side completes even if the fabric resets meanwhile, but only a push
  // whose fabric was up throughout is acknowledged; the resync after the reset waits for it.
  assign resync_answer = (resync_start || resync_wait_q) && !push_active_q && !push_busy;
  assign ack_now = command_start || (push_done && push_owed_q) || resync_answer;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      push_active_q <= 1'b0;
      push_owed_q <= 1'b0;
      resync_wait_q <= 1'b0;
      ack_toggle_q <= 1'b0;
    end else begin
      if (push_start) begin
        push_active_q <= 1'b1;
      end else if (push_done) begin
        push_active_q <= 1'b0;
      end
      if (clear_s) begin
        push_owed_q <= 1'b0;
        resync_wait_q <= 1'b0;
        ack_toggle_q <= 1'b0;
      end else begin
        if (push_start) begin
          push_owed_q <= 1'b1;
        end else if (push_done) begin
          push_owed_q <= 1'b0;
        end
        resync_wait_q <= (resync_start || resync_wait_q) && !resync_answer;
        if (ack_now) begin
          ack_toggle_q <= !ack_toggle_q;
        end
      end
    end
  end

  // Held result and snapshot, no reset
  always_ff @(posedge clk_sample) begin
    if (ack_now) begin
      result_ok_q <= !push_done || push_ok;
    end
  end

  logic snapshot_clk_s;

  btx_clock_gate u_snapshot_held_gate (
    .clk    (clk_sample),
    .enable (snapshot_take),
    .scan_en(scan_en),
    .gclk   (snapshot_clk_s)
  );

  always_ff @(posedge snapshot_clk_s) begin
    snapshot_held_q <= time_count;
  end

  logic tag_clk_s;

  btx_clock_gate u_tag_held_gate (
    .clk    (clk_sample),
    .enable (event_pulse[0]),
    .scan_en(scan_en),
    .gclk   (tag_clk_s)
  );

  always_ff @(posedge tag_clk_s) begin
    tag_held_q <= started_tag;
  end

  // Event Gray counts
  logic [EVENTS-1:0]      event_in;
  logic [EVENTS-1:0][3:0] event_count_d;

  assign event_in = {push_done && !push_ok, event_pulse};

  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      event_count_d[e] = event_count_q[e] + 4'(event_in[e]);
    end
  end

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      event_count_q <= '0;
      event_gray_q <= '0;
    end else begin
      for (int e = 0; e < EVENTS; e++) begin
        event_count_q[e] <= event_count_d[e];
        event_gray_q[e] <= 3'(binary_to_gray({3'b000, event_count_d[e]}));
      end
    end
  end

  // Count and status registers ahead of the synchronizers
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      write_gray_q <= '0;
      pop_gray_q <= '0;
      status_q <= '0;
    end else begin
      write_gray_q <= binary_to_gray(write_count);
      pop_gray_q <= binary_to_gray(pop_count);
      status_q <= {status_flushing, status_active, status_enabled};
    end
  end

endmodule

package btx_tb_pkg;

  // CASE DATA
  localparam int MAX_DESC = 1024;
  localparam int MAX_EXPECT = 1024;
  localparam int MAX_SYMBOL = 1 << 17;
  localparam int MAX_SAMPLE = 1 << 19;
  localparam int NO_EXPECT = 16'hFFFF;

  localparam int SPEC_LATENCY = 18;     // match cycle to sample 0 at the DAC port
  localparam int SPEC_QUEUE_DEPTH = 64;

  // Descriptor line: the 256-bit descriptor, then symbol offset (32), expectation (16), underrun
  // variant expectation (16), duration N (32), symbols present before the variant's underrun (16)
  // and flags (16: bit 0 valid, bit 1 symbols in the case, bit 15 present).
  logic [383:0] desc_mem [MAX_DESC];
  logic [63:0]  expect_mem [MAX_EXPECT]; // sample offset, sample count
  logic [23:0]  symbol_mem [MAX_SYMBOL];
  logic [27:0]  sample_mem [MAX_SAMPLE]; // dac_i, dac_q

  function automatic logic [255:0] desc_words(int d);
    return desc_mem[d][383:128];
  endfunction

  function automatic int desc_symbol_offset(int d);
    return int'(desc_mem[d][127:96]);
  endfunction

  function automatic int desc_expect(int d);
    return int'(desc_mem[d][95:80]);
  endfunction

  function automatic int desc_variant(int d);
    return int'(desc_mem[d][79:64]);
  endfunction

  function automatic int desc_duration(int d);
    return int'(desc_mem[d][63:32]);
  endfunction

  function automatic int desc_variant_cut(int d);
    return int'(desc_mem[d][31:16]);
  endfunction

  function automatic bit desc_valid(int d);
    return desc_mem[d][0];
  endfunction

  function automatic bit desc_has_symbols(int d);
    return desc_mem[d][1];
  endfunction

  function automatic bit desc_present(int d);
    return d >= 0 && d < MAX_DESC && desc_mem[d][15];
  endfunction

  function automatic int desc_length(int d);
    logic [255:0] w = desc_words(d);
    return int'(w[128+55:128+40]);
  endfunction

  function automatic int desc_tag(int d);
    logic [255:0] w = desc_words(d);
    return int'(w[207:192]);
  endfunction

  function automatic int expect_offset(int e);
    return int'(expect_mem[e][63:32]);
  endfunction

  function automatic int expect_count(int e);
    return int'(expect_mem[e][31:0]);
  endfunction

  // CLOCK AND RESET VIEW
  // Cycle k of a domain runs from its rising edge k to edge k + 1. The up flags copy a two-stage
  // reset synchronizer, so they are high from the first cycle in which the domain is out of reset.
  longint sample_cycle = 0;
  longint fabric_cycle = 0;
  bit sample_up = 0;
  bit fabric_up = 0;
  longint sample_up_cycle = -1;     // first cycle out of the latest reset
  longint fabric_up_cycle = -1;
  real sample_period = 8.68;
  real fabric_period = 20.0;
  real fabric_phase = 3.1;
  bit irq_quiet = 0;                // no event may raise irq now

  // PHASE WALK
  // clk_fabric and clk_sample are asynchronous. A fabric period of exactly 20 ns against a
  // sample period of 7.8125 ns repeats its alignment every 500 ns and takes only 25 phases,
  // so runs that cross clocks may set the fabric period slightly above 20 ns (+fabric_ns) and
  // the phase of its first edge (+fabric_phase_ns), which walks the alignment through the
  // whole sample period. Each fabric edge that takes an AHB address phase, and each edge of a
  // reset pin, is binned by its position after the latest rising edge of clk_sample. With +walk
  // a run fails unless bus transfers fell in every bin.
  localparam int PHASE_BINS = 32;
  int transfer_bins [PHASE_BINS];
  int reset_bins [PHASE_BINS];
  bit walk_check = 0;
  real sample_rise = 0.0;           // time of the latest rising edge of clk_sample

  function automatic int phase_bin(real t);
    real offset = t - sample_rise;
    int bin;
    if (offset < 0.0)
      offset = 0.0;
    bin = int'($floor(offset / sample_period * PHASE_BINS));
    if (bin >= PHASE_BINS)
      bin = PHASE_BINS - 1;
    return bin;
  endfunction


  // The fabric clock falls at fabric_phase + k * fabric_period and rises half a period later.
  function automatic real fabric_position(real t);
    return t - fabric_phase - fabric_period * $floor((t - fabric_phase + 0.001) / fabric_period);
  endfunction

  // First falling edge of clk_fabric strictly after t.
  function automatic real fabric_fall_after(real t);
    return fabric_phase + fabric_period * ($floor((t - fabric_phase + 0.001) / fabric_period) + 1.0);
  endfunction

  // ERRORS AND STATISTICS
  int errors = 0;
  int max_errors = 20;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (sample cycle %0d, fabric cycle %0d, %0t)", message, sample_cycle, fabric_cycle, $realtime);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: too many errors in %s", test_name);
      $finish;
    end
  endfunction

  function automatic void phase_walk_report();
    int transfers = 0;
    int resets = 0;
    foreach (transfer_bins[i]) begin
      if (transfer_bins[i] > 0)
        transfers++;
      if (reset_bins[i] > 0)
        resets++;
    end
    $display("phase walk: fabric period %0.4f ns, fabric phase %0.3f ns; bus transfers in %0d and reset pin edges in %0d of %0d bins of the sample period",
             fabric_period, fabric_phase, transfers, resets, PHASE_BINS);
    if (walk_check && transfers < PHASE_BINS)
      fail($sformatf("phase walk: bus transfers fell in only %0d of %0d bins of the sample period", transfers, PHASE_BINS));
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // TIME COUNTER MODEL
  // Each segment gives the counter value v in its first cycle a; it counts on by one each cycle
  // until the next segment takes effect.
  longint segment_cycle [$];
  longint segment_value [$];

  function automatic void counter_clear();
    segment_cycle.delete();
    segment_value.delete();
  endfunction

  function automatic void counter_segment(longint first_cycle, longint value);
    segment_cycle.push_back(first_cycle);
    segment_value.push_back(value);
  endfunction

  function automatic bit counter_known(longint cycle);
    return segment_cycle.size() > 0 && segment_cycle[0] <= cycle;
  endfunction

  function automatic longint counter_at(longint cycle);
    for (int i = segment_cycle.size() - 1; i >= 0; i--)
      if (segment_cycle[i] <= cycle)
        return segment_value[i] + (cycle - segment_cycle[i]);
    return -1;
  endfunction

  // Latest cycle no later than limit in which the counter equals start, or -1.
  function automatic longint match_cycle(longint start, longint limit);
    for (int i = segment_cycle.size() - 1; i >= 0; i--) begin
      longint first = segment_cycle[i];
      longint candidate = first + (start - segment_value[i]);
      bit before_next = (i == segment_cycle.size() - 1) || (candidate < segment_cycle[i + 1]);
      if (start >= segment_value[i] && before_next && candidate <= limit)
        return candidate;
    end
    return -1;
  endfunction

  // EXPECTED BURSTS
  typedef struct {
    int expect_id;
    int desc;
    longint start;
  } burst_t;

  burst_t burst_queue [$];
  int bursts_started = 0;
  int burst_sample_index = 0;       // samples of the active burst checked so far
  int bursts_finished = 0;
  bit burst_active = 0;
  longint samples_scheduled = 0;
  longint samples_matched = 0;
  int latency_first = -1;
  int latency_max = -1;
  longint last_burst_end = 0;       // sample cycle after the last sample of the latest burst

  function automatic void expect_burst(int expect_id, int desc, longint start);
    burst_t b;
    b.expect_id = expect_id;
    b.desc = desc;
    b.start = start;
    burst_queue.push_back(b);
  endfunction

  // AHB TRANSFERS
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam int MAX_SEQUENCE = 16;

  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
  } transfer_t;

  typedef transfer_t transfer_list_t [MAX_SEQUENCE];

  function automatic transfer_t bus_word(logic [11:0] addr, logic write, logic [31:0] data);
    transfer_t t;
    t.addr = addr;
    t.write = write;
    t.data = data;
    t.size = 3'd2;
    t.trans = HTRANS_NONSEQ;
    t.select = 1;
    return t;
  endfunction

  // MAPPER STREAM
  int segment_start [$];
  int segment_count [$];
  int segment_position = 0;
  int mapper_stall_percent = 0;
  bit mapper_hold = 0;
  longint symbols_sent = 0;

  function automatic void mapper_append(int first, int count);
    if (count <= 0)
      return;
    segment_start.push_back(first);
    segment_count.push_back(count);
  endfunction

  function automatic int mapper_backlog();
    int total = 0;
    foreach (segment_count[i])
      total += segment_count[i];
    return total - segment_position;
  endfunction

  function automatic void mapper_clear();
    segment_start.delete();
    segment_count.delete();
    segment_position = 0;
  endfunction

  // A sample reset discards the queue, the buffered symbols and the burst in progress, and
  // restarts the mapper's stream.
  function automatic void discard_sample_domain();
    burst_queue.delete();
    mapper_clear();
    counter_clear();
  endfunction

endpackage

module btx_tb_dac_check (
  input logic        clk,
  input logic        rst_n,
  input logic [13:0] dac_i,
  input logic [13:0] dac_q,
  input logic        dac_txen
);
  import btx_tb_pkg::*;

  burst_t current;
  int sample_count = 0;
  int sample_base = 0;
  int mismatches = 0;
  bit stray = 0;          // an unexpected burst, skipped until dac_txen falls
  bit verbose = 0;

  initial begin
    current = '{expect_id: 0, desc: 0, start: 0};
    verbose = $test$plusargs("verbose");
  end

  function automatic void start_burst();
    longint match;
    int latency;
    string joined = (bursts_finished > 0 && last_burst_end == sample_cycle) ?
                    $sformatf(", with no gap after burst %0d (or dac_txen did not fall after its samples)", bursts_started) : "";

    if (burst_queue.size() == 0) begin
      fail({"burst with no descriptor expected", joined});
      stray = 1;
      return;
    end
    current = burst_queue.pop_front();
    sample_base = expect_offset(current.expect_id);
    sample_count = expect_count(current.expect_id);
    burst_sample_index = 0;
    mismatches = 0;
    burst_active = 1;
    bursts_started++;
    samples_scheduled += sample_count;

    // LATENCY FROM THE MATCH CYCLE
    match = match_cycle(current.start, sample_cycle);
    if (match < 0) begin
      fail($sformatf("burst %0d (descriptor %0d): the counter never reached start %0d%s", bursts_started, current.desc, current.start, joined));
      return;
    end
    latency = int'(sample_cycle - match);
    if (verbose)
      note($sformatf("burst %0d: descriptor %0d, %0d samples, match cycle %0d, latency %0d", bursts_started, current.desc, sample_count, match, latency));
    if (latency != SPEC_LATENCY)
      fail($sformatf("burst %0d (descriptor %0d): latency %0d, the specification gives %0d%s", bursts_started, current.desc, latency, SPEC_LATENCY, joined));
    if (latency_first < 0)
      latency_first = latency;
    else if (latency != latency_first)
      fail($sformatf("burst %0d (descriptor %0d): latency %0d differs from the first burst's %0d", bursts_started, current.desc, latency, latency_first));
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  function automatic void check_sample();
    logic [27:0] expected = sample_mem[sample_base + burst_sample_index];

    if (!dac_txen) begin
      fail($sformatf("burst %0d (descriptor %0d): dac_txen fell after %0d of %0d samples", bursts_started, current.desc, burst_sample_index, sample_count));
      burst_active = 0;
      bursts_finished++;
      return;
    end
    if ({dac_i, dac_q} == expected) begin
      samples_matched++;
    end else begin
      mismatches++;
      if (mismatches <= 3)
        fail($sformatf("burst %0d (descriptor %0d) sample %0d: dac_i %0d dac_q %0d, expected %0d %0d", bursts_started, current.desc, burst_sample_index,
                       $signed(dac_i), $signed(dac_q), $signed(expected[27:14]), $signed(expected[13:0])));
    end
    burst_sample_index++;
    if (burst_sample_index == sample_count) begin
      burst_active = 0;
      bursts_finished++;
      last_burst_end = sample_cycle + 1;
      if (mismatches > 3)
        fail($sformatf("burst %0d (descriptor %0d): %0d of %0d samples differ", bursts_started, current.desc, mismatches, sample_count));
    end
  endfunction

  // A burst ends after exactly its N samples. If dac_txen is still high in the next cycle, that
  // cycle is the first sample of the next burst (a gap of zero).
  always @(negedge clk) begin
    if (!rst_n || !sample_up) begin
      if (dac_txen || dac_i != '0 || dac_q != '0)
        fail("DAC port not idle while the sample domain is in reset");
      if (burst_active)
        samples_scheduled -= sample_count - burst_sample_index;
      burst_active = 0;
      stray = 0;
    end else if (stray) begin
      stray = dac_txen;
    end else if (burst_active) begin
      check_sample();
    end else if (dac_txen) begin
      start_burst();
      if (burst_active)
        check_sample();
    end else if (dac_i != '0 || dac_q != '0) begin
      fail($sformatf("dac_i %0d dac_q %0d outside a burst", $signed(dac_i), $signed(dac_q)));
    end
  end

endmodule

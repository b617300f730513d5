package btx_tb_tests_pkg;
  import btx_tb_pkg::*;
  import btx_tb_ahb_pkg::*;

  class btx_tb_tests;
    virtual btx_tb_if bus;
    btx_tb_ahb_master ahb;
    bit verbose = $test$plusargs("verbose");

    function new(virtual btx_tb_if bus);
      this.bus = bus;
      ahb = new(bus);
    endfunction

    // REGISTER MAP
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CTRL = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] REG_SNAP_LO = 12'h014;
    localparam logic [11:0] REG_SNAP_HI = 12'h018;
    localparam logic [11:0] REG_LAST_TAG = 12'h01C;
    localparam logic [11:0] REG_EVENTS0 = 12'h020;
    localparam logic [11:0] REG_EVENTS1 = 12'h024;
    localparam logic [11:0] REG_STAGE0 = 12'h040;
    localparam logic [11:0] REG_PUSH = 12'h060;

    localparam logic [31:0] ID_VALUE = 32'h4254_5801;

    localparam logic [31:0] CTRL_ENABLE = 32'h1;
    localparam logic [31:0] CTRL_DISABLE = 32'h2;
    localparam logic [31:0] CTRL_FLUSH = 32'h4;
    localparam logic [31:0] CTRL_SNAPSHOT = 32'h8;

    localparam int IRQ_STARTED = 0;
    localparam int IRQ_DONE = 1;
    localparam int IRQ_LATE = 2;
    localparam int IRQ_INVALID = 3;
    localparam int IRQ_UNDERRUN = 4;
    localparam int IRQ_OVERFLOW = 5;
    localparam int IRQ_REQ_DONE = 6;
    localparam int IRQ_REFUSED = 7;
    localparam logic [31:0] IRQ_EVENT_MASK = 32'hBF;   // every sample-domain event and REFUSED

    localparam longint TIME_BASE = 64'd1_000_000;
    localparam int DISCARD_DESC = 0;           // 65,535 symbols, late

    typedef enum int {SEND, DROP, SILENT} fate_t;
    typedef enum int {RESET_SAMPLE, RESET_FABRIC, RESET_BOTH} reset_kind_t;

    // BUS ACCESS
    task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, output logic resp);
      logic [31:0] unused;
      ahb.single(bus_word(addr, 1, data), resp, unused);
    endtask

    task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
      logic resp;
      ahb.single(bus_word(addr, 0, '0), resp, data);
      if (resp)
        fail($sformatf("read of 0x%03x got ERROR", addr));
    endtask

    task automatic write_okay(input logic [11:0] addr, input logic [31:0] data, input string what);
      logic resp;
      bus_write(addr, data, resp);
      if (resp)
        fail($sformatf("%s: write of 0x%08x to 0x%03x got ERROR", what, data, addr));
    endtask

    task automatic write_error(input logic [11:0] addr, input logic [31:0] data, input string what);
      logic resp;
      bus_write(addr, data, resp);
      if (!resp)
        fail($sformatf("%s: write of 0x%08x to 0x%03x got OKAY, the register map refuses it", what, data, addr));
    endtask

    task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask, input string what);
      logic [31:0] data;
      bus_read(addr, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, addr, data, value, mask));
    endtask

    // STATUS
    logic [31:0] status = '0;

    function automatic int status_level();
      return int'(status[6:0]);
    endfunction

    function automatic bit status_pending();
      return status[8];
    endfunction

    function automatic bit status_sample_reset();
      return status[9];
    endfunction

    function automatic bit status_resync();
      return status[10];
    endfunction

    function automatic bit status_full();
      return status[11];
    endfunction

    function automatic bit status_snap_valid();
      return status[12];
    endfunction

    task automatic read_status();
      bus_read(REG_STATUS, status);
      if (status_level() > SPEC_QUEUE_DEPTH)
        fail($sformatf("STATUS.LEVEL reads %0d, above the queue's 64", status_level()));
      if (status_full() != (status_level() == SPEC_QUEUE_DEPTH))
        fail($sformatf("STATUS.FULL is %0d with LEVEL %0d", status_full(), status_level()));
    endtask

    task automatic wait_request_done(input string what);
      int polls = 0;
      do begin
        read_status();
        polls++;
      end while (status_pending() && polls < 200);
      if (status_pending())
        fail($sformatf("%s: STATUS.PENDING does not clear", what));
    endtask

    // After a reset of either domain the fabric side refuses requests until its resync is done.
    // RESYNC stays set until the resync acknowledge, so once the reset is seen no request can be
    // outstanding without it (the host has none). Called at once after the release, the wait must
    // see SAMPLE_RESET or RESYNC.
    task automatic wait_resync(input string what, input bit at_release = 1);
      int polls = 0;
      bit seen = 0;
      // reads are not taken until the fabric synchronizer releases
      while (!fabric_up || fabric_cycle <= fabric_up_cycle)
        @(negedge bus.clk_fabric);
      do begin
        read_status();
        polls++;
        if (status_sample_reset() || status_resync())
          seen = 1;
        else if (seen && status_pending())
          fail($sformatf("%s: STATUS 0x%08x, RESYNC cleared before the resync acknowledge", what, status));
      end while ((status_pending() || status_sample_reset() || status_resync()) && polls < 400);
      if (status_pending() || status_sample_reset() || status_resync())
        fail($sformatf("%s: the fabric side does not leave SAMPLE_RESET, RESYNC or PENDING (STATUS 0x%08x)", what, status));
      if (at_release && !seen)
        fail($sformatf("%s: RESYNC never set after the reset", what));
    endtask

    task automatic wait_level(input int level, input string what);
      int polls = 0;
      do begin
        read_status();
        polls++;
      end while (status_level() != level && polls < 400);
      if (status_level() != level)
        fail($sformatf("%s: LEVEL reads %0d, expected %0d", what, status_level(), level));
    endtask

    task automatic command(input logic [31:0] bits, input string what);
      write_okay(REG_CTRL, bits, what);
      wait_request_done(what);
    endtask

    // TIME
    task automatic sample_cycles(input int count);
      repeat (count) @(negedge bus.clk_sample);
    endtask

    task automatic fabric_cycles(input int count);
      repeat (count) @(negedge bus.clk_fabric);
    endtask

    function automatic longint now();
      if (!counter_known(sample_cycle)) begin
        fail("the bench has no time reference to schedule from");
        return 0;
      end
      return counter_at(sample_cycle);
    endfunction

    // tref_load is high at the edge that ends this cycle, so the counter holds the value two
    // cycles after that edge. Returns once the value is in the counter.
    task automatic load_time(input longint value);
      @(negedge bus.clk_sample);
      bus.tref_time = value[47:0];
      bus.tref_load = 1;
      counter_segment(sample_cycle + 3, value);
      @(negedge bus.clk_sample);
      bus.tref_load = 0;
      bus.tref_time = '0;
      sample_cycles(2);
    endtask

    // Delay to an absolute time that is not within 30 ps of an edge of either clock.
    task automatic delay_clear_of_edges(input real delay);
      real target = $realtime + delay;
      for (int tries = 0; tries < 8; tries++) begin
        real sample_edge = target - sample_period / 2.0 * $floor(target / (sample_period / 2.0));
        real fabric_offset = target - fabric_phase;
        real fabric_edge = fabric_offset - fabric_period / 2.0 * $floor(fabric_offset / (fabric_period / 2.0));
        if (sample_edge > 0.03 && sample_edge < sample_period / 2.0 - 0.03 && fabric_edge > 0.03 && fabric_edge < fabric_period / 2.0 - 0.03)
          break;
        target += 0.07;
      end
      if (target > $realtime)
        #(target - $realtime);
    endtask

    // EVENTS
    // Counts are checked as changes from a baseline: read at a quiet moment, or zero right after a
    // fabric reset clears them.
    int started_base = 0;
    int finished_base = 0;
    logic [31:0] events0_base = '0;
    logic [31:0] events1_base = '0;
    int late_expected = 0;
    int invalid_expected = 0;
    int underrun_expected = 0;

    task automatic check_events(input string what);
      logic [31:0] events0;
      logic [31:0] events1;
      logic [7:0] started = 8'(bursts_started - started_base);
      logic [7:0] done = 8'(bursts_finished - finished_base);
      logic [7:0] got_started, got_done, got_late, got_invalid, got_underrun, got_overflow;
      bus_read(REG_EVENTS0, events0);
      bus_read(REG_EVENTS1, events1);
      got_started = events0[7:0] - events0_base[7:0];
      got_done = events0[15:8] - events0_base[15:8];
      got_late = events0[23:16] - events0_base[23:16];
      got_invalid = events0[31:24] - events0_base[31:24];
      got_underrun = events1[7:0] - events1_base[7:0];
      got_overflow = events1[15:8] - events1_base[15:8];
      if (got_started != started || got_done != done || got_late != 8'(late_expected) || got_invalid != 8'(invalid_expected) ||
          got_underrun != 8'(underrun_expected) || got_overflow != 0)
        fail($sformatf("%s: events started %0d done %0d late %0d invalid %0d underrun %0d overflow %0d, expected %0d %0d %0d %0d %0d 0",
                       what, got_started, got_done, got_late, got_invalid, got_underrun, got_overflow,
                       started, done, 8'(late_expected), 8'(invalid_expected), 8'(underrun_expected)));
    endtask

    task automatic forget_events(input bit cleared);
      started_base = bursts_started;
      finished_base = bursts_finished;
      late_expected = 0;
      invalid_expected = 0;
      underrun_expected = 0;
      if (cleared) begin
        events0_base = '0;
        events1_base = '0;
      end else begin
        bus_read(REG_EVENTS0, events0_base);
        bus_read(REG_EVENTS1, events1_base);
      end
    endtask

    // REGISTERS AFTER A FABRIC RESET
    // With bursts still running, events and LAST_TAG may have moved on since the reset.
    task automatic check_fabric_reset_values(input string what, input bit traffic = 0);
      read_expect(REG_ID, ID_VALUE, '1, what);
      read_expect(REG_IRQ_ENABLE, 0, 32'hFF, what);
      read_expect(REG_SNAP_LO, 0, '1, what);
      read_expect(REG_SNAP_HI, 0, 32'hFFFF, what);
      read_expect(REG_PUSH, 0, '1, what);
      if (!traffic) begin
        read_expect(REG_IRQ_STATUS, 0, 32'hBF, what);
        read_expect(REG_LAST_TAG, 0, 32'hFFFF, what);
        read_expect(REG_EVENTS0, 0, '1, what);
        read_expect(REG_EVENTS1, 0, 32'hFFFF, what);
      end
      read_status();
      if (status_snap_valid())
        fail($sformatf("%s: SNAP_VALID set after the fabric reset", what));
    endtask

    task automatic check_stage_clear(input int first, input string what);
      for (int i = first; i < 8; i++)
        read_expect(REG_STAGE0 + 12'(4 * i), 0, '1, $sformatf("%s, STAGE%0d", what, i));
    endtask

    // PUSH
    int pushes_accepted = 0;
    int push_refusals = 0;

    task automatic stage(input int d, input longint start);
      transfer_list_t list;
      logic [255:0] words = desc_words(d);
      if (!desc_present(d))
        fail($sformatf("descriptor %0d is not in the case files", d));
      words[47:0] = start[47:0];
      for (int i = 0; i < 8; i++)
        list[i] = bus_word(REG_STAGE0 + 12'(4 * i), 1, words[32 * i +: 32]);
      ahb.run(list, 8);
      for (int i = 0; i < 8; i++)
        if (ahb.result_resp[i] && ahb.result_up[i])
          fail($sformatf("descriptor %0d: STAGE%0d write got ERROR", d, i));
    endtask

    // Staging and the push write go back to back. Symbols are given to the mapper as soon as the
    // push is accepted, except for SILENT, whose outcome the caller settles.
    task automatic push(input int d, input longint start, input fate_t fate, output bit accepted);
      transfer_list_t list;
      logic [255:0] words = desc_words(d);
      if (!desc_present(d))
        fail($sformatf("descriptor %0d is not in the case files", d));
      if (fate == SEND && (!desc_valid(d) || desc_expect(d) == NO_EXPECT))
        fail($sformatf("descriptor %0d has no expected burst", d));
      words[47:0] = start[47:0];
      for (int i = 0; i < 8; i++)
        list[i] = bus_word(REG_STAGE0 + 12'(4 * i), 1, words[32 * i +: 32]);
      list[8] = bus_word(REG_PUSH, 1, 32'h1);
      ahb.run(list, 9);
      for (int i = 0; i < 8; i++)
        if (ahb.result_resp[i])
          fail($sformatf("descriptor %0d: STAGE%0d write got ERROR", d, i));
      accepted = !ahb.result_resp[8];
      if (!accepted) begin
        push_refusals++;
        return;
      end
      settle_push(d, start, fate);
      wait_request_done($sformatf("push of descriptor %0d", d));
    endtask

    function automatic void settle_push(input int d, input longint start, input fate_t fate);
      pushes_accepted++;
      if (fate != SILENT && desc_has_symbols(d))
        mapper_append(desc_symbol_offset(d), desc_length(d));
      if (fate == SEND)
        expect_burst(desc_expect(d), d, start);
    endfunction

    task automatic push_okay(input int d, input longint start, input fate_t fate);
      bit accepted;
      push(d, start, fate, accepted);
      if (!accepted)
        fail($sformatf("push of descriptor %0d got ERROR", d));
    endtask

    task automatic push_again(output bit accepted);
      logic resp;
      bus_write(REG_PUSH, 32'h1, resp);
      accepted = !resp;
      if (!accepted)
        push_refusals++;
    endtask

    // BURSTS
    task automatic wait_bursts(input int limit_cycles, input string what);
      int waited = 0;
      if (limit_cycles < 1000)
        limit_cycles = 1000;
      while ((burst_queue.size() > 0 || burst_active) && waited < limit_cycles) begin
        @(negedge bus.clk_sample);
        waited++;
      end
      if (burst_queue.size() > 0 || burst_active)
        fail($sformatf("%s: %0d expected bursts never came", what, burst_queue.size() + burst_active));
    endtask

    task automatic wait_finished(input int count, input int limit_cycles, input string what);
      int waited = 0;
      while (bursts_finished < count && waited < limit_cycles) begin
        @(negedge bus.clk_sample);
        waited++;
      end
      if (bursts_finished < count)
        fail($sformatf("%s: burst %0d did not finish", what, count));
    endtask

    // Burst b is the (b + 1)-th burst of the run.
    task automatic wait_started_sample(input int burst, input int sample, input int limit_cycles, input string what);
      int waited = 0;
      while (!(bursts_started > burst + 1 || (bursts_started == burst + 1 && (!burst_active || burst_sample_index >= sample))) && waited < limit_cycles) begin
        @(negedge bus.clk_sample);
        waited++;
      end
      if (waited >= limit_cycles)
        fail($sformatf("%s: burst %0d did not reach sample %0d", what, burst, sample));
    endtask

    function automatic longint after(input int d, input longint start, input int gap);
      return start + longint'(desc_duration(d)) + gap;
    endfunction

    // RESETS
    longint reset_assert_cycle = 0;

    task automatic assert_reset(input reset_kind_t kind);
      reset_assert_cycle = sample_cycle;
      if (kind != RESET_FABRIC) begin
        bus.rst_sample_n = 0;
        discard_sample_domain();
      end
      if (kind != RESET_SAMPLE) begin
        bus.rst_fabric_n = 0;
        forget_events(1);
      end
    endtask

    task automatic release_reset();
      bus.rst_sample_n = 1;
      bus.rst_fabric_n = 1;
    endtask

    // Each reset is held for exactly its minimum length, 8 fabric cycles, unless a longer one
    // leaves room for accesses during it.
    task automatic pulse_reset(input reset_kind_t kind);
      assert_reset(kind);
      #(8.0 * fabric_period);
      release_reset();
    endtask

    task automatic reset_background(input reset_kind_t kind, input real length);
      assert_reset(kind);
      fork
        begin
          #(length);
          release_reset();
        end
      join_none
    endtask

    task automatic wait_release();
      wait (bus.rst_sample_n && bus.rst_fabric_n);
    endtask

    function automatic string kind_name(input reset_kind_t kind);
      case (kind)
        RESET_SAMPLE: return "sample reset";
        RESET_FABRIC: return "fabric reset";
        default: return "both resets";
      endcase
    endfunction

    // Writes to STAGE0..3 from the first fabric edge after the release. A write is taken only
    // once the fabric domain's synchronizer has released it, and is then either done or refused
    // with no effect while the resync request is outstanding.
    task automatic access_after_release(input string what);
      transfer_list_t list;
      logic [31:0] data;
      for (int i = 0; i < 4; i++)
        list[i] = bus_word(REG_STAGE0 + 12'(4 * i), 1, 32'hA5A5_0000 + i);
      ahb.run(list, 4);
      for (int i = 0; i < 4; i++) begin
        bit taken = ahb.result_up[i];
        bus_read(REG_STAGE0 + 12'(4 * i), data);
        if (!taken && ahb.result_resp[i])
          fail($sformatf("%s: STAGE%0d write at fabric edge %0d, still in reset, got ERROR", what, i, ahb.result_edge[i]));
        if (!taken && data != 0)
          fail($sformatf("%s: STAGE%0d write at fabric edge %0d, still in reset, was taken", what, i, ahb.result_edge[i]));
        if (taken && !ahb.result_resp[i] && data != 32'hA5A5_0000 + i)
          fail($sformatf("%s: STAGE%0d write at fabric edge %0d, out of reset, got OKAY but was not taken", what, i, ahb.result_edge[i]));
        if (taken && ahb.result_resp[i] && data != 0)
          fail($sformatf("%s: STAGE%0d write at fabric edge %0d got ERROR but was taken", what, i, ahb.result_edge[i]));
      end
    endtask

    task automatic start_up();
      #0.5;
      bus.rst_sample_n = 0;
      bus.rst_fabric_n = 0;
      delay_clear_of_edges(8.0 * fabric_period);
      release_reset();
      fabric_cycles(3);
      wait_resync("start-up");
      check_fabric_reset_values("start-up");
      check_stage_clear(0, "start-up");
      read_expect(REG_CTRL, 0, 32'h7, "start-up CTRL");
      read_status();
      if (status_level() != 0)
        fail("LEVEL is not 0 after start-up");
    endtask

    // irq is registered, so it falls one cycle after the clear.
    task automatic quiet_irq();
      write_okay(REG_IRQ_STATUS, 32'hFF, "IRQ_STATUS clear");
      fabric_cycles(2);
      irq_quiet = 1;
    endtask

    task automatic enable_irq_watch();
      write_okay(REG_IRQ_ENABLE, IRQ_EVENT_MASK, "IRQ_ENABLE");
    endtask

    // SNAPSHOT
    task automatic snapshot_check(input string what);
      longint earliest;
      longint latest;
      logic [31:0] low;
      logic [31:0] high;
      longint value;
      earliest = now();
      command(CTRL_SNAPSHOT, what);
      latest = now();
      read_status();
      if (!status_snap_valid())
        fail($sformatf("%s: SNAP_VALID not set after the acknowledge", what));
      bus_read(REG_SNAP_LO, low);
      bus_read(REG_SNAP_HI, high);
      value = {high[15:0], low};
      if (value < earliest || value > latest)
        fail($sformatf("%s: snapshot %0d outside the counter's %0d to %0d while it was requested", what, value, earliest, latest));
    endtask

    // A snapshot command, issued at or after earliest and acknowledged by now, holds a counter
    // value from that span, whatever transfers followed the command's write.
    task automatic snapshot_taken(input longint earliest, input string what);
      longint latest = now();
      logic [31:0] low;
      logic [31:0] high;
      longint value;
      read_status();
      if (!status_snap_valid())
        fail($sformatf("%s: SNAP_VALID not set after the acknowledge", what));
      bus_read(REG_SNAP_LO, low);
      bus_read(REG_SNAP_HI, high);
      value = {high[15:0], low};
      if (value < earliest || value > latest)
        fail($sformatf("%s: snapshot %0d outside the counter's %0d to %0d while it was requested", what, value, earliest, latest));
    endtask

    // FINAL CHECKS
    task automatic final_checks(input string what);
      logic [31:0] irq_status;
      fabric_cycles(12);
      bus_read(REG_IRQ_STATUS, irq_status);
      if (irq_status[IRQ_OVERFLOW] || irq_status[IRQ_REFUSED])
        fail($sformatf("%s: the sample side refused a push (IRQ_STATUS 0x%02x)", what, irq_status[7:0]));
    endtask

    function automatic int case_count();
      int count = 0;
      while (desc_present(count))
        count++;
      return count;
    endfunction

    // WORKLOAD
    // The descriptors are sent in order, mostly with no gap, while the host keeps the queue
    // topped up as in service.
    task automatic test_workload();
      int count = case_count();
      int sent = 0;
      longint start;
      int gap;
      logic [31:0] irq_status;

      start_up();
      write_okay(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
      mapper_stall_percent = 20;
      load_time(TIME_BASE);
      command(CTRL_ENABLE, "enable");
      forget_events(0);
      start = now() + 1500;

      while (sent < count) begin
        read_status();
        if (status_level() < 12) begin
          gap = ($urandom_range(3) == 0) ? int'($urandom_range(40)) : 0;
          push_okay(sent, start, SEND);
          start = after(sent, start, gap);
          sent++;
        end else begin
          bus_read(REG_IRQ_STATUS, irq_status);
          if (irq_status[1:0] != 0 && !bus.irq)
            fail("irq low with STARTED or DONE pending and enabled");
          write_okay(REG_IRQ_STATUS, irq_status, "IRQ_STATUS clear");
          if ($urandom_range(7) == 0)
            snapshot_check("workload snapshot");
          fabric_cycles(int'($urandom_range(60, 20)));
        end
      end
      wait_bursts(int'(start - now()) + 200, "workload");
      fabric_cycles(12);
      check_events("workload");
      read_expect(REG_LAST_TAG, desc_tag(count - 1), 32'hFFFF, "workload LAST_TAG");
      read_expect(REG_CTRL, 32'h1, 32'h7, "workload CTRL");
      final_checks("workload");
      $display("FIGURE throughput_pct %0d", samples_scheduled == 0 ? 0 : (100 * samples_matched) / samples_scheduled);
      $display("FIGURE cycles %0d", sample_cycle);
    endtask

    // BUS RULES
    // Sizes, alignment, transfer types, unmapped addresses, and the writes that the register
    // map refuses while a request is outstanding.
    task automatic bus_rules();
      transfer_t t;
      logic resp;
      logic [31:0] data;

      read_expect(REG_ID, ID_VALUE, '1, "ID");
      for (int i = 0; i < 8; i++)
        write_okay(REG_STAGE0 + 12'(4 * i), 32'h1357_9BDF ^ (32'h1111_1111 * i), "STAGE write");
      for (int i = 0; i < 8; i++)
        read_expect(REG_STAGE0 + 12'(4 * i), 32'h1357_9BDF ^ (32'h1111_1111 * i), '1, "STAGE readback");
      write_okay(REG_IRQ_ENABLE, 32'h5A, "IRQ_ENABLE");
      read_expect(REG_IRQ_ENABLE, 32'h5A, 32'hFF, "IRQ_ENABLE readback");
      write_okay(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");

      // bad size and alignment
      t = bus_word(REG_STAGE0 + 12'd1, 1, 32'hFFFF_FFFF);
      ahb.single(t, resp, data);
      if (!resp)
        fail("unaligned write got OKAY");
      t = bus_word(REG_STAGE0 + 12'd4, 1, 32'hFFFF_FFFF);
      t.size = 3'd0;
      ahb.single(t, resp, data);
      if (!resp)
        fail("byte write got OKAY");
      t = bus_word(REG_STAGE0 + 12'd8, 1, 32'hFFFF_FFFF);
      t.size = 3'd1;
      ahb.single(t, resp, data);
      if (!resp)
        fail("halfword write got OKAY");
      t = bus_word(REG_CTRL + 12'd2, 1, CTRL_ENABLE);
      ahb.single(t, resp, data);
      if (!resp)
        fail("unaligned CTRL write got OKAY");
      read_expect(REG_STAGE0, 32'h1357_9BDF, '1, "STAGE0 after the unaligned write");
      read_expect(REG_STAGE0 + 12'd4, 32'h1357_9BDF ^ 32'h1111_1111, '1, "STAGE1 after the byte write");
      read_expect(REG_STAGE0 + 12'd8, 32'h1357_9BDF ^ 32'h2222_2222, '1, "STAGE2 after the halfword write");
      read_status();
      if (status_pending())
        fail("the unaligned CTRL write issued a request");
      read_expect(REG_CTRL, 0, 32'h7, "CTRL after the unaligned write");

      // IDLE, BUSY and unselected transfers
      t = bus_word(REG_STAGE0 + 12'd12, 1, 32'h0);
      t.trans = HTRANS_IDLE;
      ahb.single(t, resp, data);
      t.trans = HTRANS_BUSY;
      ahb.single(t, resp, data);
      t.trans = HTRANS_NONSEQ;
      t.select = 0;
      ahb.single(t, resp, data);
      read_expect(REG_STAGE0 + 12'd12, 32'h1357_9BDF ^ 32'h3333_3333, '1, "STAGE3 after IDLE, BUSY and unselected writes");
      t = bus_word(REG_STAGE0 + 12'd16, 1, 32'h0BAD_F00D);
      t.trans = HTRANS_SEQ;
      ahb.single(t, resp, data);
      if (resp)
        fail("SEQ write got ERROR");
      read_expect(REG_STAGE0 + 12'd16, 32'h0BAD_F00D, '1, "STAGE4 after a SEQ write");

      // unmapped addresses
      write_okay(12'h028, 32'hFFFF_FFFF, "unmapped write");
      write_okay(12'h100, 32'hFFFF_FFFF, "unmapped write");
      write_okay(12'hFFC, 32'hFFFF_FFFF, "unmapped write");
      read_expect(12'h028, 0, '1, "unmapped read");
      read_expect(12'h064, 0, '1, "unmapped read");
      read_expect(12'h100, 0, '1, "unmapped read");
      read_expect(12'hFFC, 0, '1, "unmapped read");
      read_expect(REG_PUSH, 0, '1, "PUSH read");

      // commands that change nothing
      command(32'h0, "CTRL write of 0");
      command(CTRL_ENABLE | CTRL_DISABLE, "CTRL ENABLE with DISABLE");
      read_expect(REG_CTRL, 0, 32'h1, "ENABLE with DISABLE leaves the engine disabled");
      command(CTRL_ENABLE, "enable");
      command(CTRL_ENABLE | CTRL_DISABLE, "CTRL ENABLE with DISABLE");
      read_expect(REG_CTRL, 1, 32'h1, "ENABLE with DISABLE leaves the engine enabled");

      // writes refused while a request is outstanding
      begin
        transfer_list_t list;
        longint earliest = now();
        list[0] = bus_word(REG_CTRL, 1, CTRL_SNAPSHOT);
        list[1] = bus_word(REG_STAGE0, 1, 32'h0);
        list[2] = bus_word(REG_CTRL, 1, CTRL_DISABLE);
        list[3] = bus_word(REG_PUSH, 1, 32'h1);
        ahb.run(list, 4);
        if (ahb.result_resp[0])
          fail("snapshot command got ERROR");
        if (!ahb.result_resp[1])
          fail("STAGE0 write while PENDING got OKAY");
        if (!ahb.result_resp[2])
          fail("CTRL write while PENDING got OKAY");
        if (!ahb.result_resp[3])
          fail("PUSH while PENDING got OKAY");
        wait_request_done("snapshot");
        read_expect(REG_STAGE0, 32'h1357_9BDF, '1, "STAGE0 after a refused write");
        read_expect(REG_CTRL, 1, 32'h1, "the refused DISABLE changed the enable");
        read_status();
        if (status_level() != 0)
          fail("the refused PUSH was counted");
        snapshot_taken(earliest, "snapshot followed by refused writes");
      end
      command(CTRL_DISABLE, "disable");

      // a CTRL write of 0 is taken while PENDING; a refused ENABLE or FLUSH does nothing
      begin
        transfer_list_t list;
        longint earliest = now();
        list[0] = bus_word(REG_CTRL, 1, CTRL_SNAPSHOT);
        list[1] = bus_word(REG_CTRL, 1, 32'h0);
        list[2] = bus_word(REG_CTRL, 1, CTRL_ENABLE);
        list[3] = bus_word(REG_CTRL, 1, 32'h0);
        list[4] = bus_word(REG_CTRL, 1, CTRL_FLUSH);
        ahb.run(list, 5);
        if (ahb.result_resp[1] || ahb.result_resp[3])
          fail("CTRL write of 0 while PENDING got ERROR");
        if (!ahb.result_resp[2] || !ahb.result_resp[4])
          fail("CTRL command while PENDING got OKAY");
        wait_request_done("snapshot");
        fabric_cycles(20);
        read_status();
        if (status_pending())
          fail("a refused command left a request outstanding");
        snapshot_taken(earliest, "snapshot followed by CTRL writes of 0 and refused commands");
      end

      // A CTRL write that is not a word is refused at once with a plain two-cycle ERROR, also
      // while a request is outstanding, where a word write would wait for its data; the master
      // fails a longer ERROR or one that ends with HRESP low.
      begin
        transfer_list_t list;
        longint earliest = now();
        list[0] = bus_word(REG_CTRL, 1, CTRL_SNAPSHOT);
        list[1] = bus_word(REG_CTRL, 1, CTRL_ENABLE);
        list[1].size = 3'd0;
        list[2] = bus_word(REG_CTRL + 12'd2, 1, CTRL_FLUSH);
        list[3] = bus_word(REG_CTRL, 1, 32'h0);
        list[3].size = 3'd1;
        list[4] = bus_word(REG_CTRL, 1, CTRL_ENABLE);
        list[4].size = 3'd1;
        ahb.run(list, 5);
        if (ahb.result_resp[0])
          fail("snapshot command got ERROR");
        for (int i = 1; i < 5; i++)
          if (!ahb.result_resp[i])
            fail($sformatf("CTRL write of size %0d at 0x%03x while PENDING got OKAY", list[i].size, list[i].addr));
        wait_request_done("snapshot before CTRL writes that are not words");
        snapshot_taken(earliest, "snapshot followed by CTRL writes that are not words");
        read_expect(REG_CTRL, 0, 32'h7, "CTRL writes that are not words took effect");
      end
      read_expect(REG_CTRL, 0, 32'h7, "disabled");
      read_expect(REG_IRQ_STATUS, 32'h40, 32'hFF, "IRQ_STATUS after requests");
      write_okay(REG_IRQ_STATUS, 32'h40, "REQ_DONE clear");
      read_expect(REG_IRQ_STATUS, 0, 32'hFF, "IRQ_STATUS after the clear");
    endtask

    // Refused commands while a push is outstanding must leave the push and the engine alone.
    task automatic test_bus();
      transfer_list_t list;
      logic [255:0] words;
      longint start;
      start_up();
      bus_rules();
      load_time(TIME_BASE);
      snapshot_check("snapshot");
      forget_events(0);
      start = now() + 2000;
      words = desc_words(0);
      words[47:0] = start[47:0];
      for (int i = 0; i < 8; i++)
        list[i] = bus_word(REG_STAGE0 + 12'(4 * i), 1, words[32 * i +: 32]);
      list[8] = bus_word(REG_PUSH, 1, 32'h1);
      list[9] = bus_word(REG_CTRL, 1, CTRL_FLUSH);
      list[10] = bus_word(REG_CTRL, 1, CTRL_ENABLE);
      list[11] = bus_word(REG_CTRL, 1, CTRL_SNAPSHOT);
      list[12] = bus_word(REG_STAGE0 + 12'd8, 1, 32'h0);
      ahb.run(list, 13);
      if (ahb.result_resp[8])
        fail("push got ERROR");
      for (int i = 9; i < 13; i++)
        if (!ahb.result_resp[i])
          fail($sformatf("write of 0x%03x while a push is outstanding got OKAY", list[i].addr));
      settle_push(0, start, SEND);
      wait_request_done("push with refused commands");
      read_status();
      if (status_level() != 1)
        fail($sformatf("LEVEL %0d after a push with refused commands", status_level()));
      read_expect(REG_CTRL, 0, 32'h7, "refused ENABLE or FLUSH took effect");
      read_expect(REG_STAGE0 + 12'd8, words[95:64], '1, "refused STAGE2 write took effect");

      // A refused SNAPSHOT has no effect, and only an accepted one clears SNAP_VALID (Interface,
      // AHB-Lite slave and STATUS).
      if (!status_snap_valid())
        fail("the refused SNAPSHOT cleared SNAP_VALID");
      command(CTRL_ENABLE, "enable");
      wait_bursts(int'(after(0, start, 0) - now()) + 300, "burst after refused commands");
      fabric_cycles(12);
      check_events("bus rules");
      final_checks("bus rules");
    endtask

    // RATES AND FRACTIONS (design review R4), RATE LIMITS, INVALID DESCRIPTORS
    // The case holds rates Fs/4, Fs/8 and Fs/64, each with fractions 0, 2**-16, 0.5 and
    // 1 - 2**-16, then valid rates at and between the limits and invalid descriptors, each
    // followed by a valid one.
    task automatic test_rates();
      int count = case_count();
      longint start;
      logic [31:0] irq_status;

      start_up();
      load_time(TIME_BASE);
      snapshot_check("snapshot before traffic");
      write_okay(REG_IRQ_STATUS, 32'hFF, "IRQ_STATUS clear");
      write_okay(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
      fabric_cycles(2);
      if (bus.irq)
        fail("irq high with nothing pending");
      command(CTRL_ENABLE, "enable");
      forget_events(0);

      start = now() + 60 * count + 1000;
      for (int d = 0; d < count; d++) begin
        if (desc_valid(d)) begin
          push_okay(d, start, SEND);
          start = after(d, start, 30);
        end else begin
          push_okay(d, start, DROP);
          invalid_expected++;
        end
      end

      // interrupt: STARTED alone enabled
      wait_started_sample(0, 1, 8000, "first burst");
      fabric_cycles(4);
      bus_read(REG_IRQ_STATUS, irq_status);
      if (!irq_status[IRQ_STARTED])
        fail("IRQ_STATUS.STARTED not set after a burst started");
      if (!bus.irq)
        fail("irq low with STARTED pending and enabled");
      write_okay(REG_IRQ_STATUS, 32'h1, "STARTED clear");
      fabric_cycles(1);
      if (bus.irq)
        fail("irq still high after STARTED was cleared");
      read_expect(REG_IRQ_STATUS, 0, 32'h1, "STARTED after the clear");
      write_okay(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");

      wait_bursts(int'(start - now()) + 200, "rates");
      fabric_cycles(12);
      check_events("rates");
      read_expect(REG_IRQ_STATUS, 32'h0B, 32'h3F, "IRQ_STATUS after rates");
      read_expect(REG_LAST_TAG, desc_tag(count - 1), 32'hFFFF, "LAST_TAG after rates");
      snapshot_check("snapshot after traffic");

      // disable stops only the taking of new descriptors
      begin
        int base = bursts_finished;
        start = now() + 1500;
        forget_events(0);
        for (int d = 0; d < 5; d++) begin
          push_okay(d, start, SEND);
          start = after(d, start, 50) + (d == 1 ? 4000 : 0);
        end
        wait_level(3, "two descriptors taken while enabled");
        command(CTRL_DISABLE, "disable");
        sample_cycles(200);
        read_status();
        if (status_level() != 3)
          fail($sformatf("LEVEL %0d after disable, expected 3", status_level()));
        wait_finished(base + 2, 6000, "armed and shadow bursts after disable");
        sample_cycles(200);
        read_status();
        if (status_level() != 3)
          fail($sformatf("the disabled engine took a descriptor: LEVEL %0d", status_level()));
        read_expect(REG_CTRL, 0, 32'h3, "CTRL while disabled and idle");
        command(CTRL_ENABLE, "enable");
        wait_bursts(int'(start - now()) + 200, "bursts after enable");
      end
      fabric_cycles(12);
      check_events("rates after disable");
      final_checks("rates");
    endtask

    // BACK TO BACK WITH DIFFERENT PARAMETERS (design review R6)
    // Each descriptor follows the one before with a gap of 0 to 12 samples, changing gain, ramp,
    // rate and Doppler every time.
    task automatic test_params();
      int count = case_count();
      longint start;

      start_up();
      load_time(TIME_BASE);
      command(CTRL_ENABLE, "enable");
      forget_events(0);
      mapper_stall_percent = 30;
      start = now() + 60 * count + 800;
      for (int d = 0; d < count; d++) begin
        push_okay(d, start, SEND);
        start = after(d, start, d % 13);
      end
      wait_bursts(int'(start - now()) + 200, "params");
      fabric_cycles(12);
      check_events("params");
      final_checks("params");
    endtask

    // OVERLAP, BACK TO BACK, FLUSH, UNDERRUN, TIME LOADS (design review R3)
    // Each case is followed by a bit-exact burst. A late descriptor or a flush must not take
    // symbols from the burst being sent, and a time load that puts the next start inside a burst
    // makes that descriptor late while later ones stay aligned.
    localparam int OV_A = 0;       // long burst
    localparam int OV_B = 1;       // starts halfway through A: late
    localparam int OV_C = 2;
    localparam int OV_D = 3;       // exactly N after C
    localparam int OV_E = 4;       // N - 1 after D: late
    localparam int OV_F = 5;
    localparam int OV_G = 6;       // long burst during which the flush comes
    localparam int OV_H = 7;       // flushed with part of its symbols delivered
    localparam int OV_I = 8;       // flushed
    localparam int OV_J = 9;       // pushed after the flush
    localparam int OV_K = 10;      // flushed while idle
    localparam int OV_L = 11;      // flushed while idle
    localparam int OV_M = 12;
    localparam int OV_P = 13;      // underrun
    localparam int OV_Q = 14;
    localparam int OV_R = 15;      // long burst during which the time is loaded
    localparam int OV_S = 16;      // made late by the load
    localparam int OV_T = 17;
    localparam int OV_U = 18;
    localparam int OV_V = 19;      // made late by a load past its start
    localparam int OV_W = 20;
    localparam int OV_X = 21;      // invalid, its symbols buffered before it is taken
    localparam int OV_Y = 22;
    localparam int OV_Z = 23;      // late, its symbols buffered before it is taken
    localparam int OV_Z2 = 24;
    localparam int OV_LONG = 25;   // invalid, 1,600 symbols buffered before it is taken
    localparam int OV_NEXT = 26;   // starts just after the discard of OV_LONG
    localparam int OV_PARTIAL = 200;   // symbols of H delivered before the flush

    task automatic test_overlap();
      longint start_a, start_b, start_c, start_d, start_e, start_f;
      longint start;
      int first;

      start_up();
      load_time(TIME_BASE);
      command(CTRL_ENABLE, "enable");
      forget_events(0);

      // OVERLAPPING START
      note("overlapping start");
      start_a = now() + 1000;
      start_b = start_a + desc_duration(OV_A) / 2;
      start_c = after(OV_A, start_a, 40);
      push_okay(OV_A, start_a, SEND);
      push_okay(OV_B, start_b, DROP);
      push_okay(OV_C, start_c, SEND);
      late_expected++;

      // EXACTLY BACK TO BACK, AND ONE SAMPLE CLOSER
      note("back-to-back start");
      start_d = after(OV_C, start_c, 0);
      start_e = after(OV_D, start_d, -1);
      start_f = after(OV_D, start_d, 30);
      push_okay(OV_D, start_d, SEND);
      push_okay(OV_E, start_e, DROP);
      push_okay(OV_F, start_f, SEND);
      late_expected++;
      wait_bursts(int'(after(OV_F, start_f, 0) - now()) + 200, "overlap and back to back");
      fabric_cycles(12);
      check_events("after overlap and back to back");

      // FLUSH DURING A BURST, WITH PART OF THE NEXT BURST'S SYMBOLS DELIVERED
      note("flush during a burst");
      first = bursts_started;
      start = now() + 1000;
      push_okay(OV_G, start, SEND);
      push_okay(OV_H, after(OV_G, start, 100), SILENT);
      mapper_append(desc_symbol_offset(OV_H), OV_PARTIAL);
      push_okay(OV_I, after(OV_H, after(OV_G, start, 100), 100), SILENT);
      wait_started_sample(first, desc_duration(OV_G) / 3, int'(start - now()) + 2000, "flush burst");
      write_okay(REG_CTRL, CTRL_FLUSH, "flush");
      mapper_append(desc_symbol_offset(OV_H) + OV_PARTIAL, desc_length(OV_H) - OV_PARTIAL);
      mapper_append(desc_symbol_offset(OV_I), desc_length(OV_I));
      wait_request_done("flush");
      push_okay(OV_J, after(OV_G, start, desc_length(OV_H) + desc_length(OV_I) + 600), SEND);
      wait_bursts(desc_duration(OV_G) + desc_duration(OV_J) + 3000, "flush during a burst");
      fabric_cycles(12);
      check_events("after the flush during a burst");
      read_expect(REG_CTRL, 32'h1, 32'h7, "CTRL after the flush");

      // FLUSH WHILE IDLE
      note("flush while idle");
      start = now() + 4000;
      push_okay(OV_K, start, DROP);
      push_okay(OV_L, after(OV_K, start, 100), DROP);
      sample_cycles(300);
      command(CTRL_FLUSH, "flush");
      push_okay(OV_M, now() + desc_length(OV_K) + desc_length(OV_L) + 800, SEND);
      wait_bursts(8000, "flush while idle");
      fabric_cycles(12);
      check_events("after the flush while idle");
      read_status();
      if (status_level() != 0)
        fail("LEVEL not 0 after the flushes");

      // UNDERRUN IN MID-BURST
      // The mapper holds back the symbols from the cut on until the burst has ended, so the
      // burst's later strobes find none and take zeros.
      note("underrun");
      first = bursts_finished;
      start = now() + 1500;
      push_okay(OV_P, start, SILENT);
      mapper_append(desc_symbol_offset(OV_P), desc_variant_cut(OV_P));
      expect_burst(desc_variant(OV_P), OV_P, start);
      underrun_expected++;
      wait_finished(first + 1, int'(start - now()) + desc_duration(OV_P) + 500, "underrun burst");
      mapper_append(desc_symbol_offset(OV_P) + desc_variant_cut(OV_P), desc_length(OV_P) - desc_variant_cut(OV_P));
      push_okay(OV_Q, now() + desc_length(OV_P) + 800, SEND);
      wait_bursts(8000, "after the underrun");
      fabric_cycles(12);
      check_events("after the underrun");

      // TIME LOAD DURING A BURST MAKES THE NEXT START FALL INSIDE IT
      note("time load during a burst");
      begin
        longint start_r = now() + 1000;
        longint start_s = after(OV_R, start_r, 100);
        longint start_t = start_s + 2 * desc_duration(OV_R);
        longint start_u = after(OV_T, start_t, 20);
        first = bursts_started;
        push_okay(OV_R, start_r, SEND);
        push_okay(OV_S, start_s, DROP);
        push_okay(OV_T, start_t, SEND);
        push_okay(OV_U, start_u, SEND);
        late_expected++;
        wait_started_sample(first, desc_duration(OV_R) / 4, 4000, "time load burst");
        load_time(start_s - 50);
        wait_bursts(3 * desc_duration(OV_R) + desc_duration(OV_T) + desc_duration(OV_U) + 2000, "time load during a burst");
      end

      // TIME LOAD PAST THE ARMED START
      note("time load past the start");
      begin
        longint start_v = now() + 1500;
        push_okay(OV_V, start_v, DROP);
        sample_cycles(300);
        load_time(start_v + 100);
        late_expected++;
        push_okay(OV_W, now() + desc_length(OV_V) + 1000, SEND);
        wait_bursts(6000, "time load past the start");
      end

      // DISCARDS FROM A FULL BUFFER
      // The engine is disabled until every symbol is buffered, so the discard runs at one symbol
      // a cycle and stops with the next burst's symbols right behind it.
      note("discard from a full buffer");
      for (int k = 0; k < 2; k++) begin
        int dropped = k == 0 ? OV_X : OV_Z;
        int kept = k == 0 ? OV_Y : OV_Z2;
        command(CTRL_DISABLE, "disable");
        start = now() + 2500;
        push_okay(dropped, k == 0 ? start : 0, DROP);
        push_okay(kept, start, SEND);
        if (k == 0)
          invalid_expected++;
        else
          late_expected++;
        sample_cycles(desc_length(dropped) + desc_length(kept) + 400);
        command(CTRL_ENABLE, "enable");
        wait_bursts(int'(after(kept, start, 0) - now()) + 300, "after a discard from a full buffer");
      end

      // DISCARD RATE
      // The buffer drops one symbol a cycle while the gap count is nonzero (Specification, Symbol
      // accounting). The engine is enabled 250 cycles more than the discard before the next start,
      // which leaves over 200 cycles for the enable, the prefetch and the leaving descriptor, while
      // a discard at four symbols in five cycles would still run 150 cycles into the burst.
      note("discard rate");
      begin
        longint enable_at;
        command(CTRL_DISABLE, "disable");
        start = now() + desc_length(OV_LONG) + 4000;
        push_okay(OV_LONG, start, DROP);
        push_okay(OV_NEXT, start, SEND);
        invalid_expected++;
        enable_at = start - desc_length(OV_LONG) - 250;
        while (now() < enable_at)
          @(negedge bus.clk_sample);
        if (mapper_backlog() != 0)
          fail("discard rate: symbols still to be buffered before the enable");
        command(CTRL_ENABLE, "enable");
        if (now() > enable_at + 120)
          fail($sformatf("discard rate: the enable took %0d cycles", now() - enable_at));
        wait_bursts(int'(after(OV_NEXT, start, 0) - now()) + 300, "after the discard at one symbol a cycle");
      end
      fabric_cycles(12);
      check_events("overlap");
      final_checks("overlap");
    endtask

    // SAMPLE RESET ALONE (design review R2; mid-traffic; first access; counter restart)
    localparam int SR_A = 0;       // long burst cut by the reset
    localparam int SR_B = 1;
    localparam int SR_C = 2;
    localparam int SR_D = 3;       // first descriptor after the reset
    localparam int SR_E = 4;
    localparam int SR_F = 5;       // queued when the idle reset comes
    localparam int SR_G = 6;
    localparam int SR_H = 7;
    localparam int SR_I = 8;       // pushed just before a reset
    localparam int SR_J = 9;
    localparam int SR_CUT = 10;    // Fs/64, cut by the reset at each cycle of a symbol period
    localparam int SR_EARLY = 11;  // started as early as the host can after the reset

    // The events counted before the reset must stay as they are. A reset long enough for
    // accesses also has a push and a command refused while the fabric side sees it.
    task automatic sample_reset_with_access(input string what, input int next_desc, input int length_cycles);
      logic [31:0] events0;
      logic [31:0] events1;
      logic [31:0] check0;
      logic [31:0] check1;
      logic [31:0] tag;

      fabric_cycles(12);
      bus_read(REG_EVENTS0, events0);
      bus_read(REG_EVENTS1, events1);
      bus_read(REG_LAST_TAG, tag);
      delay_clear_of_edges(real'($urandom_range(900)) / 100.0 + 0.1);
      reset_background(RESET_SAMPLE, length_cycles * fabric_period);
      if (next_desc >= 0)
        mapper_append(desc_symbol_offset(next_desc), desc_length(next_desc));
      if (length_cycles >= 30) begin
        int polls = 0;
        do begin
          read_status();
          polls++;
        end while (!status_sample_reset() && polls < 10);
        if (!status_sample_reset())
          fail($sformatf("%s: STATUS.SAMPLE_RESET not set", what));
        write_error(REG_PUSH, 32'h1, $sformatf("%s: PUSH during the sample reset", what));
        write_error(REG_CTRL, CTRL_ENABLE, $sformatf("%s: CTRL during the sample reset", what));
        begin
          transfer_t t = bus_word(REG_CTRL, 1, CTRL_ENABLE);
          logic resp;
          logic [31:0] unused;
          t.size = 3'd0;
          ahb.single(t, resp, unused);
          if (!resp)
            fail($sformatf("%s: byte write to CTRL during the sample reset got OKAY", what));
        end
        write_okay(REG_STAGE0 + 12'd28, 32'h0000_7777, $sformatf("%s: STAGE7 during the sample reset", what));
      end
      wait_release();
      write_error(REG_PUSH, 32'h1, $sformatf("%s: PUSH in the first fabric cycle after the sample reset", what));
      wait_resync(what);
      if (length_cycles >= 30)
        read_expect(REG_STAGE0 + 12'd28, 32'h0000_7777, '1, $sformatf("%s: STAGE7 kept", what));
      read_status();
      if (status_level() != 0)
        fail($sformatf("%s: LEVEL %0d after the sample reset, the queue is discarded", what, status_level()));
      read_expect(REG_CTRL, 0, 32'h7, $sformatf("%s: the sample reset clears the enable", what));
      read_expect(REG_LAST_TAG, tag, 32'hFFFF, $sformatf("%s: LAST_TAG kept", what));
      sample_cycles(100);
      bus_read(REG_EVENTS0, check0);
      bus_read(REG_EVENTS1, check1);
      if (check0 != events0 || check1[15:0] != events1[15:0])
        fail($sformatf("%s: events changed across the sample reset: 0x%08x 0x%04x, before 0x%08x 0x%04x", what, check0, check1[15:0], events0, events1[15:0]));
    endtask

    task automatic push_first(input int d, input longint start, input string what);
      bit accepted;
      push(d, start, SILENT, accepted);
      if (!accepted)
        fail($sformatf("%s: push got ERROR", what));
      expect_burst(desc_expect(d), d, start);
    endtask

    task automatic test_sample_reset();
      longint start;
      int first;

      start_up();
      load_time(TIME_BASE);
      command(CTRL_ENABLE, "enable");
      mapper_stall_percent = 10;

      // MID-BURST, WITH TWO MORE QUEUED
      note("sample reset in mid-burst");
      start = now() + 1000;
      first = bursts_started;
      push_okay(SR_A, start, SEND);
      push_okay(SR_B, after(SR_A, start, 20), SEND);
      push_okay(SR_C, after(SR_B, after(SR_A, start, 20), 20), SEND);
      wait_started_sample(first, desc_duration(SR_A) / 2, 8000, "reset burst");
      enable_irq_watch();
      quiet_irq();
      sample_reset_with_access("sample reset in mid-burst", SR_D, 40);
      read_expect(REG_IRQ_STATUS, 0, IRQ_EVENT_MASK, "IRQ_STATUS after the sample reset");
      irq_quiet = 0;
      write_okay(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");

      // COUNTER RESTARTED AT 0; NEW DESCRIPTORS BIT-EXACT
      forget_events(0);
      start = now() + 1500;
      push_first(SR_D, start, "first push after the sample reset");
      push_okay(SR_E, after(SR_D, start, 0), SEND);
      command(CTRL_ENABLE, "enable");
      snapshot_check("snapshot after the sample reset");
      wait_bursts(int'(after(SR_E, after(SR_D, start, 0), 0) - now()) + 300, "after the sample reset");
      fabric_cycles(12);
      check_events("after the sample reset in mid-burst");

      // IDLE, WITH DESCRIPTORS QUEUED AND SYMBOLS BUFFERED
      note("sample reset while idle");
      start = now() + 20000;
      push_okay(SR_F, start, SEND);
      push_okay(SR_G, after(SR_F, start, 0), SEND);
      sample_cycles(600);
      sample_reset_with_access("sample reset while idle", SR_H, 8);
      load_time(TIME_BASE * 3);
      forget_events(0);
      start = now() + 1000;
      push_first(SR_H, start, "push after the idle sample reset");
      command(CTRL_ENABLE, "enable");
      wait_bursts(int'(after(SR_H, start, 0) - now()) + 300, "after the idle sample reset");

      // JUST AFTER A PUSH
      note("sample reset just after a push");
      push_okay(SR_I, now() + 5000, SEND);
      sample_reset_with_access("sample reset just after a push", SR_J, 8);
      start = now() + 1000;
      push_first(SR_J, start, "push after the sample reset after a push");
      command(CTRL_ENABLE, "enable");
      wait_bursts(int'(after(SR_J, start, 0) - now()) + 300, "after the sample reset after a push");

      fabric_cycles(12);
      check_events("sample reset just after a push");

      // EARLIEST BURST AFTER A SAMPLE RESET
      // The history keeps its symbols through a reset, and the strobes go on at the cut burst's
      // rate, so a burst that starts within two strobes of the release finds stale symbols there.
      // Its restart must clear them (Specification, History). The reset is swept over every cycle
      // of a symbol period at Fs/64, and the next start is 70 cycles after the enable, a few more
      // than the host and the prefetch need. A descriptor that still misses it is late.
      note("earliest burst after a sample reset");
      begin
        int early = 0;
        forget_events(0);
        for (int k = 0; k < 64; k++) begin
          string what = $sformatf("earliest burst after a sample reset %0d cycles into a symbol", k);
          transfer_list_t list;
          longint early_start;
          start = now() + 400;
          first = bursts_started;
          push_okay(SR_CUT, start, SEND);
          stage(SR_EARLY, 0);
          wait_started_sample(first, 300 + k, 2000, what);
          delay_clear_of_edges(1.0);
          pulse_reset(RESET_SAMPLE);
          mapper_append(desc_symbol_offset(SR_EARLY), desc_length(SR_EARLY));
          wait_resync(what);
          command(CTRL_ENABLE, what);
          early_start = now() + 70;
          list[0] = bus_word(REG_STAGE0, 1, early_start[31:0]);
          list[1] = bus_word(REG_PUSH, 1, 32'h1);
          ahb.run(list, 2);
          if (ahb.result_resp[0] || ahb.result_resp[1])
            fail($sformatf("%s: push got ERROR", what));
          settle_push(SR_EARLY, early_start, SILENT);
          expect_burst(desc_expect(SR_EARLY), SR_EARLY, early_start);
          wait_request_done(what);
          sample_cycles(int'(after(SR_EARLY, early_start, 0) - now()) + 60);
          if (burst_queue.size() > 0) begin
            burst_queue.delete();
            late_expected++;
          end else begin
            early++;
          end
        end
        note($sformatf("earliest burst after a sample reset: %0d of 64 started, the rest late", early));
      end

      // RESET AROUND THE RESTART CYCLE
      // The pin falls at quarter-period steps from the middle of the cycle before the match cycle
      // M to late in M, while the restart registers are high. The reset discards the descriptor,
      // so its burst never reaches the DAC port and raises no started event, and the next burst
      // is bit-exact.
      note("sample reset around the restart cycle");
      for (int k = 0; k < 6; k++) begin
        real offset = sample_period * real'(k - 2) / 4.0;
        string what = $sformatf("sample reset %0.2f ns from the start of the match cycle", offset);
        longint match;
        start = now() + 400;
        push_okay(SR_CUT, start, SEND);
        match = match_cycle(start, sample_cycle + 1000);
        if (match < 0 || sample_cycle >= match - 1)
          fail($sformatf("%s: the match cycle is not ahead", what));
        while (sample_cycle < match - 1)
          @(negedge bus.clk_sample);
        delay_clear_of_edges(sample_period * real'(k) / 4.0);
        pulse_reset(RESET_SAMPLE);
        mapper_append(desc_symbol_offset(SR_EARLY), desc_length(SR_EARLY));
        wait_resync(what);
        command(CTRL_ENABLE, what);
        start = now() + 600;
        push_first(SR_EARLY, start, what);
        wait_bursts(int'(after(SR_EARLY, start, 0) - now()) + 300, what);
      end

      // RESET IN EACH CYCLE OF THE RESTART WINDOW
      // The pin falls in each cycle from M - 1 to M + 19, at a quarter, half or three quarters
      // of the cycle: before the restart loads, while the delayed restart copies load the later
      // stages, and once the burst has reached the DAC port (M + 18). Up to the edge that ends
      // M the reset discards the descriptor and no started event is counted. Later the burst
      // has restarted, and its started event may be lost with the reset only while it crosses:
      // the count rises by 0 or 1, by 1 if the burst reached the DAC port, and LAST_TAG
      // follows the count. The next burst is bit-exact.
      note("sample reset in each cycle of the restart window");
      for (int j = -1; j <= 19; j++) begin
        real fraction = 0.25 * real'(1 + (j + 1) % 3);
        string what = $sformatf("sample reset %0.2f cycles into cycle M%s%0d", fraction, j < 0 ? "" : "+", j);
        longint match;
        logic [31:0] events_before;
        logic [31:0] events_after;
        logic [31:0] tag_before;
        logic [31:0] tag_after;
        int seen_before;
        int counted;
        int seen;
        fabric_cycles(12);
        bus_read(REG_EVENTS0, events_before);
        bus_read(REG_LAST_TAG, tag_before);
        seen_before = bursts_started;
        start = now() + 400;
        push_okay(SR_CUT, start, SEND);
        match = match_cycle(start, sample_cycle + 1000);
        if (match < 0 || sample_cycle >= match - 1)
          fail($sformatf("%s: the match cycle is not ahead", what));
        while (sample_cycle < match - 1)
          @(negedge bus.clk_sample);
        delay_clear_of_edges(sample_period * (0.5 + real'(j) + fraction));
        seen = bursts_started - seen_before;
        pulse_reset(RESET_SAMPLE);
        mapper_append(desc_symbol_offset(SR_EARLY), desc_length(SR_EARLY));
        wait_resync(what);
        sample_cycles(100);
        bus_read(REG_EVENTS0, events_after);
        bus_read(REG_LAST_TAG, tag_after);
        counted = int'(8'(events_after[7:0] - events_before[7:0]));
        if ((j <= 0 && counted != 0) || counted > 1 || counted < seen || (j >= 19 && seen != 1))
          fail($sformatf("%s: started count rose by %0d, with %0d bursts seen at the DAC port", what, counted, seen));
        if (events_after[31:8] != events_before[31:8] || (counted == 0 && tag_after[15:0] != tag_before[15:0]) ||
            (counted == 1 && tag_after[15:0] != 16'(desc_tag(SR_CUT))))
          fail($sformatf("%s: EVENTS0 0x%08x and LAST_TAG 0x%04x after, 0x%08x and 0x%04x before", what,
                         events_after, tag_after[15:0], events_before, tag_before[15:0]));
        started_base += seen - counted;
        command(CTRL_ENABLE, what);
        start = now() + 600;
        push_first(SR_EARLY, start, what);
        wait_bursts(int'(after(SR_EARLY, start, 0) - now()) + 300, what);
      end

      // TIME LOADS AT THE RELEASE OF A SAMPLE RESET
      // The counter is 0 in the first cycle after the reset (Specification, Time counter). The
      // edge that releases the reset ends the last cycle in reset, and a load there is not taken;
      // a load at the next edge, the first that ends a cycle out of reset, is. The pin falls
      // clear of edges, so the second rising edge after it releases the synchronizer.
      note("time loads at the release of a sample reset");
      for (int k = 0; k < 2; k++) begin
        string what = k == 0 ? "time load at the edge that releases a sample reset" : "time load at the first edge after a sample reset";
        fabric_cycles(12);
        delay_clear_of_edges(1.0);
        assert_reset(RESET_SAMPLE);
        #(8.0 * fabric_period);
        delay_clear_of_edges(1.0);
        release_reset();
        @(posedge bus.clk_sample);
        @(negedge bus.clk_sample);
        #0.1;
        if (sample_up)
          fail($sformatf("%s: the domain left reset at the first edge after the pin", what));
        bus.tref_time = TIME_BASE * 5;
        bus.tref_load = k == 0;
        @(negedge bus.clk_sample);
        #0.1;
        if (!sample_up || sample_cycle != sample_up_cycle)
          fail($sformatf("%s: the domain did not leave reset at the second edge after the pin", what));
        bus.tref_load = k == 1;
        if (k == 1)
          counter_segment(sample_cycle + 3, TIME_BASE * 5);
        @(negedge bus.clk_sample);
        #0.1;
        bus.tref_load = 0;
        bus.tref_time = '0;
        wait_resync(what);
        snapshot_check(what);
      end

      // EARLIEST BURST WITH ITS START STAGED BEFORE THE RESET
      // The host stages the next descriptor before the reset, with a start counted from the
      // counter's restart at 0. After the release it repeats the ENABLE write, then the PUSH
      // write, until each is taken; a refused write has no effect. The strobes go on at Fs/64
      // after the release, so a burst that restarts within two of them finds the cut burst's
      // symbols in the newest history positions, and its restart must clear them (Specification,
      // History). The staged start moves one cycle earlier after a burst that started and two
      // later after a late one, so it stays at the earliest start that the engine meets while
      // the reset sweeps each cycle of a symbol period, twice.
      note("earliest burst with its start staged before the reset");
      begin
        int staged_start = 140;
        int early = 0;
        int earliest_met = 1 << 30;
        command(CTRL_ENABLE, "enable");
        for (int k = 0; k < 128; k++) begin
          string what = $sformatf("burst staged before a sample reset %0d cycles into a symbol, start %0d", k % 64, staged_start);
          logic resp;
          int tries;
          int this_start = staged_start;
          start = now() + 400;
          first = bursts_started;
          push_okay(SR_CUT, start, SEND);
          stage(SR_EARLY, this_start);
          wait_started_sample(first, 300 + k % 64, 2000, what);
          delay_clear_of_edges(1.0);
          pulse_reset(RESET_SAMPLE);
          mapper_append(desc_symbol_offset(SR_EARLY), desc_length(SR_EARLY));
          tries = 0;
          do begin
            bus_write(REG_CTRL, CTRL_ENABLE, resp);
            tries++;
          end while (resp && tries < 100);
          if (resp)
            fail($sformatf("%s: ENABLE still refused after %0d writes", what, tries));
          tries = 0;
          do begin
            bus_write(REG_PUSH, 32'h1, resp);
            tries++;
          end while (resp && tries < 100);
          if (resp)
            fail($sformatf("%s: PUSH still refused after %0d writes", what, tries));
          settle_push(SR_EARLY, this_start, SILENT);
          expect_burst(desc_expect(SR_EARLY), SR_EARLY, this_start);
          wait_request_done(what);
          sample_cycles(int'(after(SR_EARLY, this_start, 0) - now()) + 60);
          if (burst_queue.size() > 0) begin
            burst_queue.delete();
            late_expected++;
            staged_start += 2;
          end else begin
            early++;
            staged_start -= 1;
            if (this_start < earliest_met)
              earliest_met = this_start;
          end
        end
        note($sformatf("earliest burst with its start staged: %0d of 128 started, the earliest at counter value %0d", early, earliest_met));
        if (early == 0)
          fail("no burst staged before a sample reset started");
      end
      fabric_cycles(12);
      check_events("sample reset");
      final_checks("sample reset");
    endtask

    // FABRIC RESET ALONE (mid-traffic; first access; 40 queued; just after a push)
    localparam int FR_RUN = 0;     // 0..4: bursts that run through the reset
    localparam int FR_QUEUE = 5;   // 5..69: short bursts for the queue of 40 and the fill to 64
    localparam int FR_AFTER = 70;  // 70..75: pushes with a reset just after them

    // The reset starts just after a falling edge, so its release is followed by a rising edge
    // that the first access can use. Writes during the reset must have no effect.
    task automatic fabric_reset_aligned(input string what);
      @(negedge bus.clk_fabric);
      #1.1;
      reset_background(RESET_FABRIC, 8.0 * fabric_period);
      fabric_cycles(1);
      write_okay(REG_IRQ_ENABLE, 32'hFF, $sformatf("%s: IRQ_ENABLE during the reset", what));
      write_okay(REG_STAGE0 + 12'd20, 32'h5555_AAAA, $sformatf("%s: STAGE5 during the reset", what));
      wait_release();
      access_after_release(what);
      wait_resync(what, 0);
      check_fabric_reset_values(what);
      check_stage_clear(4, what);
    endtask

    task automatic test_fabric_reset();
      longint start;
      int first;
      int queued;
      bit accepted;

      start_up();
      load_time(TIME_BASE);
      command(CTRL_ENABLE, "enable");
      forget_events(0);
      mapper_stall_percent = 20;

      // MID-BURST WITH FOUR MORE QUEUED: BURSTS GO ON, ON TIME
      note("fabric reset in mid-burst");
      start = now() + 1000;
      first = bursts_started;
      for (int d = FR_RUN; d < FR_RUN + 5; d++) begin
        push_okay(d, start, SEND);
        start = after(d, start, d == FR_RUN + 2 ? 0 : 60);
      end
      wait_started_sample(first, desc_duration(FR_RUN) / 3, 6000, "fabric reset burst");
      fabric_reset_aligned("fabric reset in mid-burst");
      read_expect(REG_CTRL, 32'h3, 32'h7, "the engine stays enabled and busy through a fabric reset");
      read_status();
      if (status_level() != 2)
        fail($sformatf("LEVEL %0d after the fabric reset, expected 2 (one active, one armed, one in the shadow)", status_level()));
      wait_bursts(int'(start - now()) + 300, "bursts through the fabric reset");
      fabric_cycles(12);
      check_events("after the fabric reset in mid-burst");
      read_expect(REG_LAST_TAG, desc_tag(FR_RUN + 4), 32'hFFFF, "LAST_TAG");

      // 40 QUEUED, THEN A FILL TO EXACTLY 64
      note("fabric reset with 40 queued");
      command(CTRL_DISABLE, "disable");
      forget_events(0);
      start = TIME_BASE * 4;
      for (int d = FR_QUEUE; d < FR_QUEUE + 40; d++) begin
        push_okay(d, start, SEND);
        start = after(d, start, 40);
      end
      fabric_reset_aligned("fabric reset with 40 queued");
      read_expect(REG_CTRL, 32'h0, 32'h7, "the engine stays disabled through a fabric reset");
      read_status();
      if (status_level() != 40)
        fail($sformatf("LEVEL %0d after the fabric reset with 40 queued", status_level()));
      for (int d = FR_QUEUE + 40; d < FR_QUEUE + 64; d++) begin
        push(d, start, SEND, accepted);
        if (!accepted)
          fail($sformatf("push %0d of 64 got ERROR after the fabric reset", d - FR_QUEUE + 1));
        start = after(d, start, 40);
      end
      read_status();
      if (status_level() != 64 || !status_full())
        fail($sformatf("LEVEL %0d after 64 pushes", status_level()));
      push(FR_QUEUE + 64, start, SEND, accepted);
      if (accepted)
        fail("the 65th push got OKAY");
      load_time(TIME_BASE * 4 - 800);
      command(CTRL_ENABLE, "enable");
      wait_bursts(int'(start - now()) + 300, "the 64 queued bursts");
      fabric_cycles(12);
      check_events("after the 64 queued bursts");

      // JUST AFTER A PUSH: NEVER PUSHED TWICE
      note("fabric reset just after a push");
      command(CTRL_DISABLE, "disable");
      queued = 0;
      start = TIME_BASE * 6;
      for (int k = 0; k < 6; k++) begin
        int d = FR_AFTER + k;
        logic resp;
        logic [31:0] unused;
        stage(d, start);
        ahb.single(bus_word(REG_PUSH, 1, 32'h1), resp, unused);
        if (resp)
          fail($sformatf("push of descriptor %0d got ERROR", d));
        if (k == 5)
          wait_request_done("push before the reset");
        else
          fabric_cycles(2 * k);
        delay_clear_of_edges(3.3);
        pulse_reset(RESET_FABRIC);
        wait_resync("fabric reset just after a push");
        read_status();
        if (status_level() == queued + 1) begin
          settle_push(d, start, SEND);
          queued++;
          start = after(d, start, 40);
        end else if (status_level() != queued) begin
          fail($sformatf("LEVEL %0d after a fabric reset just after a push, expected %0d or %0d", status_level(), queued, queued + 1));
        end else if (k == 5) begin
          fail("a push whose acknowledge had returned was lost by the fabric reset");
        end
        check_fabric_reset_values("fabric reset just after a push");
      end
      load_time(TIME_BASE * 6 - 800);
      command(CTRL_ENABLE, "enable");
      wait_bursts(int'(start - now()) + 300, "bursts pushed before fabric resets");
      fabric_cycles(12);
      check_events("fabric reset");

      // THE FABRIC RESET IN THE TEST MODE
      // In the test mode the reset synchronizers are bypassed (Specification, Resets), so the
      // fabric domain leaves reset with its pin: a write at the first fabric edge after the
      // release is taken, where in the functional mode the first two edges still fall in reset
      // (the runs' other fabric resets). IRQ_ENABLE takes a write while the resync request is
      // outstanding. The mode is changed with both pins high and the synchronizers released.
      note("fabric reset in the test mode");
      begin
        logic resp;
        logic [31:0] unused;
        longint released_edge;
        @(negedge bus.clk_fabric);
        bus.test_mode = 1;
        fabric_cycles(2);
        @(negedge bus.clk_fabric);
        #1.1;
        reset_background(RESET_FABRIC, 8.0 * fabric_period);
        fabric_cycles(1);
        write_okay(REG_IRQ_ENABLE, 32'hFF, "test mode: IRQ_ENABLE during the reset");
        wait_release();
        released_edge = fabric_cycle + 1;
        ahb.single(bus_word(REG_IRQ_ENABLE, 1, 32'h5A), resp, unused);
        if (resp || ahb.result_edge[0] != released_edge)
          fail($sformatf("test mode: IRQ_ENABLE write at fabric edge %0d, the first after the release is %0d, response %0d", ahb.result_edge[0], released_edge, resp));
        read_expect(REG_IRQ_ENABLE, 32'h5A, 32'hFF, "test mode: IRQ_ENABLE written at the first fabric edge after the release");
        read_expect(REG_ID, ID_VALUE, '1, "test mode: ID");
        write_okay(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
        @(negedge bus.clk_fabric);
        bus.test_mode = 0;
        wait_resync("fabric reset in the test mode", 0);
        check_fabric_reset_values("fabric reset in the test mode");
        read_expect(REG_CTRL, 32'h1, 32'h7, "the engine stays enabled through a fabric reset in the test mode");
        start = now() + 1000;
        push_okay(FR_AFTER, start, SEND);
        wait_bursts(int'(after(FR_AFTER, start, 0) - now()) + 300, "burst after the fabric reset in the test mode");
        fabric_cycles(12);
        check_events("fabric reset in the test mode");
      end
      final_checks("fabric reset");
    endtask

    // QUEUE FULL (design review R1)
    // Pushes at levels 62 to 64 back to back, with the phase between the clocks swept; then a
    // sustained fill against an engine that takes one descriptor each burst.
    task automatic test_queue_full();
      int count = case_count();
      longint start;
      longint period = 0;
      int next = 0;
      int refused = 0;
      bit accepted;

      start_up();
      for (int d = 0; d < count; d++)
        if (desc_duration(d) > period)
          period = desc_duration(d);
      period += 40;
      start = TIME_BASE;
      load_time(TIME_BASE - 100000);
      forget_events(0);

      // LEVEL 62
      for (; next < 62; next++) begin
        push_okay(next, start, SEND);
        start += period;
      end

      for (int trial = 0; trial < 6; trial++) begin
        note($sformatf("queue full trial %0d", trial));
        fabric_cycles(1 + 3 * trial);
        sample_cycles(trial);
        push_okay(next, start, SEND);
        start += period;
        next++;

        // 63 to 64, then at once a push while PENDING
        begin
          transfer_list_t list;
          logic [255:0] words = desc_words(next);
          words[47:0] = start[47:0];
          for (int i = 0; i < 8; i++)
            list[i] = bus_word(REG_STAGE0 + 12'(4 * i), 1, words[32 * i +: 32]);
          list[8] = bus_word(REG_PUSH, 1, 32'h1);
          list[9] = bus_word(REG_PUSH, 1, 32'h1);
          ahb.run(list, 10);
          if (ahb.result_resp[8])
            fail($sformatf("push at level 63 got ERROR (trial %0d)", trial));
          else
            settle_push(next, start, SEND);
          if (!ahb.result_resp[9])
            fail($sformatf("push while PENDING got OKAY (trial %0d)", trial));
          start += period;
          next++;
        end
        wait_request_done("push to 64");

        // the 65th, at once and a few cycles on
        for (int k = 0; k < 4; k++) begin
          push(next, start, SEND, accepted);
          if (accepted) begin
            fail($sformatf("push at level 64 got OKAY (trial %0d, attempt %0d)", trial, k));
            start += period;
            next++;
          end
          fabric_cycles(k);
        end
        read_status();
        if (status_level() != 64)
          fail($sformatf("LEVEL %0d with 64 queued", status_level()));

        // two leave the queue for the armed slot and the shadow
        if (trial > 0) begin
          load_time(burst_queue[0].start - 300);
          wait_finished(bursts_finished + 2, int'(2 * period) + 1000, "armed and shadow bursts");
        end
        load_time(burst_queue[0].start - 2000);
        command(CTRL_ENABLE, "enable");
        wait_level(62, "two descriptors taken");
        command(CTRL_DISABLE, "disable");
      end

      // SUSTAINED: ONE PUSH FITS EACH TIME A BURST STARTS
      note("queue full sustained");
      load_time(burst_queue[0].start - 300);
      command(CTRL_ENABLE, "enable");
      while (next < count) begin
        push(next, start, SEND, accepted);
        while (!accepted) begin
          refused++;
          push_again(accepted);
          if (accepted) begin
            settle_push(next, start, SEND);
            wait_request_done("push to a full queue");
          end else begin
            read_status();
          end
        end
        start += period;
        next++;
      end
      if (refused == 0)
        fail("the sustained fill never found the queue full");
      note($sformatf("sustained fill: %0d pushes refused while full", refused));
      wait_bursts(int'(start - now()) + 500, "queue full");
      fabric_cycles(12);
      check_events("queue full");
      final_checks("queue full");
    endtask

    // RESET IN EACH CYCLE OF A PUSH AND OF A SNAPSHOT (design review R5)
    // The reset falls at steps of 7.3 ns, shorter than both periods, from 15 ns before the
    // request's write to after its acknowledge.
    localparam real SWEEP_STEP = 7.3;
    localparam int SWEEP_PUSH_STEPS = 56;
    localparam real SWEEP_FIRST = -15.0;

    logic [31:0] sweep_events0 = '0;
    logic [31:0] sweep_events1 = '0;

    task automatic after_sweep_reset(input reset_kind_t kind, input string what);
      if (kind != RESET_SAMPLE)
        access_after_release(what);
      else
        write_error(REG_PUSH, 32'h1, $sformatf("%s: PUSH in the first fabric cycle after the release", what));
      wait_resync(what, kind == RESET_SAMPLE);
      if (kind != RESET_SAMPLE) begin
        check_fabric_reset_values(what);
        enable_irq_watch();
      end else begin
        read_expect(REG_IRQ_ENABLE, IRQ_EVENT_MASK, 32'hFF, $sformatf("%s: IRQ_ENABLE kept", what));
      end
      if (kind != RESET_FABRIC)
        read_expect(REG_CTRL, 0, 32'h7, $sformatf("%s: CTRL", what));
      sample_cycles(40);
      read_expect(REG_EVENTS0, kind == RESET_SAMPLE ? sweep_events0 : 0, '1, $sformatf("%s: EVENTS0", what));
      read_expect(REG_EVENTS1, kind == RESET_SAMPLE ? sweep_events1 : 0, 32'hFFFF, $sformatf("%s: EVENTS1", what));
      read_expect(REG_IRQ_STATUS, 0, IRQ_EVENT_MASK, what);
    endtask

    // Whether a request completes depends on two sample-clock edges: the one that sees its toggle
    // and the one that sees the reset. Both move with the phase between the clocks, which differs
    // from step to step, so outcomes may mix only within two sample periods.
    function automatic void check_transition(input string what, input real last_lost, input real first_done);
      if (first_done > 1.0e8)
        fail($sformatf("%s: no request completed in the sweep", what));
      else if (last_lost > first_done + 2.0 * sample_period + 1.0)
        fail($sformatf("%s: lost at %0.1f ns although completed at %0.1f ns", what, last_lost, first_done));
    endfunction

    task automatic push_sweep(input reset_kind_t kind, input int first_desc, input int steps);
      int queued = 0;
      real last_lost = -1.0e9;
      real first_done = 1.0e9;
      longint start = TIME_BASE * 2;
      bus_read(REG_EVENTS0, sweep_events0);
      bus_read(REG_EVENTS1, sweep_events1);
      for (int k = 0; k < steps; k++) begin
        int d = first_desc + k;
        string what = $sformatf("%s at %0.1f ns in a push", kind_name(kind), SWEEP_FIRST + SWEEP_STEP * k);
        logic resp;
        logic [31:0] unused;
        real address_edge;
        stage(d, start);
        address_edge = fabric_fall_after($realtime) + fabric_period / 2.0;
        fork
          begin
            @(negedge bus.clk_fabric);
            ahb.single(bus_word(REG_PUSH, 1, 32'h1), resp, unused);
          end
          begin
            delay_clear_of_edges(address_edge + SWEEP_FIRST + SWEEP_STEP * k + 0.01 - $realtime);
            pulse_reset(kind);
          end
        join
        after_sweep_reset(kind, what);
        read_status();
        if (kind == RESET_FABRIC) begin
          if (status_level() == queued + 1) begin
            settle_push(d, start, SEND);
            queued++;
            start = after(d, start, 40);
            if (first_done > 1.0e8)
              first_done = SWEEP_FIRST + SWEEP_STEP * k;
          end else if (status_level() != queued) begin
            fail($sformatf("%s: LEVEL %0d, expected %0d or %0d", what, status_level(), queued, queued + 1));
          end else begin
            last_lost = SWEEP_FIRST + SWEEP_STEP * k;
          end
        end else if (status_level() != 0) begin
          fail($sformatf("%s: LEVEL %0d, the sample reset discards the queue", what, status_level()));
        end
        if (verbose)
          note($sformatf("%s: LEVEL %0d", what, status_level()));
      end
      if (kind == RESET_FABRIC) begin
        check_transition("fabric reset sweep of a push", last_lost, first_done);
        note($sformatf("fabric reset sweep: pushes lost up to %0.1f ns, complete from %0.1f ns", last_lost, first_done));
        irq_quiet = 0;
        forget_events(1);
        load_time(TIME_BASE * 2 - 800);
        command(CTRL_ENABLE, "enable");
        wait_bursts(int'(start - now()) + 300, "bursts pushed during the fabric reset sweep");
        command(CTRL_DISABLE, "disable");
        fabric_cycles(12);
        check_events("fabric reset sweep");
        quiet_irq();
      end
    endtask

    task automatic snapshot_sweep(input reset_kind_t kind, input int steps);
      real last_lost = -1.0e9;
      real first_done = 1.0e9;
      bus_read(REG_EVENTS0, sweep_events0);
      bus_read(REG_EVENTS1, sweep_events1);
      for (int k = 0; k < steps; k++) begin
        string what = $sformatf("%s at %0.1f ns in a snapshot", kind_name(kind), SWEEP_FIRST + SWEEP_STEP * k);
        logic resp;
        logic [31:0] unused;
        logic [31:0] low;
        logic [31:0] high;
        longint earliest;
        longint reset_time = 0;
        real address_edge;
        load_time(TIME_BASE * (k + 2));
        earliest = now();
        @(negedge bus.clk_fabric);
        address_edge = fabric_fall_after($realtime) + fabric_period / 2.0;
        fork
          begin
            @(negedge bus.clk_fabric);
            ahb.single(bus_word(REG_CTRL, 1, CTRL_SNAPSHOT), resp, unused);
          end
          begin
            delay_clear_of_edges(address_edge + SWEEP_FIRST + SWEEP_STEP * k + 0.01 - $realtime);
            reset_time = now();
            pulse_reset(kind);
          end
        join
        after_sweep_reset(kind, what);
        read_status();
        bus_read(REG_SNAP_LO, low);
        bus_read(REG_SNAP_HI, high);
        if (kind != RESET_SAMPLE) begin
          if (status_snap_valid() || low != 0 || high[15:0] != 0)
            fail($sformatf("%s: snapshot left after the fabric reset", what));
        end else if (status_snap_valid()) begin
          longint value = {high[15:0], low};
          if (value < earliest || value > reset_time)
            fail($sformatf("%s: snapshot %0d outside the counter's %0d to %0d", what, value, earliest, reset_time));
          if (first_done > 1.0e8)
            first_done = SWEEP_FIRST + SWEEP_STEP * k;
        end else begin
          last_lost = SWEEP_FIRST + SWEEP_STEP * k;
        end
        snapshot_check($sformatf("%s, next snapshot", what));
      end
      if (kind == RESET_SAMPLE) begin
        check_transition("sample reset sweep of a snapshot", last_lost, first_done);
        note($sformatf("sample reset sweep: snapshots lost up to %0.1f ns, complete from %0.1f ns", last_lost, first_done));
      end
    endtask

    task automatic test_reset_push();
      longint start;
      start_up();
      enable_irq_watch();
      irq_quiet = 1;
      push_sweep(RESET_FABRIC, 0, SWEEP_PUSH_STEPS);
      push_sweep(RESET_SAMPLE, SWEEP_PUSH_STEPS, SWEEP_PUSH_STEPS);
      push_sweep(RESET_BOTH, 2 * SWEEP_PUSH_STEPS, SWEEP_PUSH_STEPS);
      snapshot_sweep(RESET_FABRIC, 40);
      snapshot_sweep(RESET_SAMPLE, 40);
      snapshot_sweep(RESET_BOTH, 40);
      irq_quiet = 0;

      // the engine works after the sweeps
      load_time(TIME_BASE);
      command(CTRL_ENABLE, "enable");
      start = now() + 1000;
      push_okay(3 * SWEEP_PUSH_STEPS, start, SEND);
      wait_bursts(int'(after(3 * SWEEP_PUSH_STEPS, start, 0) - now()) + 300, "after the reset sweeps");
      final_checks("reset sweeps");
    endtask

    // RESETS FROM A RANDOM STATE
    // Random traffic, then one reset at its minimum length at a random moment: each reset alone
    // and both together, twice each. A dropped descriptor's symbols are discarded at one a cycle
    // between bursts, so the next burst starts its length plus a margin later.
    int pool_count = 0;       // descriptors 0..pool_count-1 are valid bursts
    int pool_invalid = 0;     // then invalid ones with symbols
    int pool_empty = 0;       // then invalid ones of length 0
    bit traffic_stop = 0;
    int traffic_pushes = 0;

    // The host's side of the traffic: snapshots, pushes of empty invalid descriptors, staging and
    // reads. A reset can fall anywhere in it, so nothing here is judged.
    task automatic random_traffic();
      transfer_list_t list;
      logic resp;
      logic [31:0] data;
      while (!traffic_stop) begin
        int pick = int'($urandom_range(4));
        bus_read(REG_STATUS, data);
        if (!data[8]) begin
          case (pick)
            0: begin
              ahb.single(bus_word(REG_CTRL, 1, CTRL_SNAPSHOT), resp, data);
            end
            1: begin
              logic [255:0] words = desc_words(pool_count + pool_invalid + int'($urandom_range(pool_empty - 1)));
              for (int i = 0; i < 8; i++)
                list[i] = bus_word(REG_STAGE0 + 12'(4 * i), 1, words[32 * i +: 32]);
              list[8] = bus_word(REG_PUSH, 1, 32'h1);
              ahb.run(list, 9);
              if (!ahb.result_resp[8])
                traffic_pushes++;
            end
            2: begin
              ahb.single(bus_word(REG_STAGE0 + 12'(4 * $urandom_range(7)), 1, $urandom), resp, data);
            end
            default: begin
              bus_read(REG_EVENTS0, data);
            end
          endcase
        end
        fabric_cycles(int'($urandom_range(3)));
      end
    endtask

    task automatic random_round(input reset_kind_t kind, input int round);
      longint start;
      longint span;
      int batch = 4 + int'($urandom_range(2));
      int started_at_reset;
      int finished_at_reset;
      int late_in_round;
      int invalid_in_round;
      string what = $sformatf("round %0d, %s from a random state", round, kind_name(kind));

      note(what);
      if (!counter_known(sample_cycle))
        load_time(TIME_BASE);
      command(CTRL_ENABLE, "enable");
      write_okay(REG_IRQ_STATUS, 32'hFF, "IRQ_STATUS clear");
      fabric_cycles(12);
      forget_events(0);
      start = now() + 1500;
      mapper_stall_percent = int'($urandom_range(40));
      for (int i = 0; i < batch; i++) begin
        int choice = int'($urandom_range(9));
        if (choice < 7) begin
          int d = int'($urandom_range(pool_count - 1));
          if (verbose) note($sformatf("%s: descriptor %0d sent at %0d", what, d, start));
          push_okay(d, start, SEND);
          start = after(d, start, int'($urandom_range(30)));
        end else if (choice == 7) begin
          int d = int'($urandom_range(pool_count - 1));
          if (verbose) note($sformatf("%s: descriptor %0d late, length %0d", what, d, desc_length(d)));
          push_okay(d, 0, DROP);
          late_expected++;
          start += desc_length(d) + 40;
        end else begin
          int d = pool_count + int'($urandom_range(pool_invalid - 1));
          if (verbose) note($sformatf("%s: descriptor %0d invalid, length %0d", what, d, desc_length(d)));
          push_okay(d, start, DROP);
          invalid_expected++;
          start += desc_length(d) + 40;
        end
      end
      span = start - now();
      late_in_round = late_expected;
      invalid_in_round = invalid_expected;

      // traffic, and the reset at a random moment while bursts run
      traffic_stop = 0;
      traffic_pushes = 0;
      fork
        random_traffic();
        begin
          sample_cycles(int'($urandom_range(int'(span), 1200)));
          delay_clear_of_edges(real'($urandom_range(1000)) / 100.0);
          started_at_reset = bursts_started;
          finished_at_reset = bursts_finished;
          traffic_stop = 1;
          pulse_reset(kind);
        end
      join
      note($sformatf("%s: reset at sample cycle %0d with %0d bursts still expected", what, reset_assert_cycle, burst_queue.size() + burst_active));
      wait_resync(what);

      if (kind == RESET_FABRIC) begin
        logic [31:0] events0;
        logic [31:0] events1;
        check_fabric_reset_values(what, 1);
        read_expect(REG_CTRL, 1, 32'h1, $sformatf("%s: the engine stays enabled", what));
        wait_bursts(int'(span) + 2000, what);
        sample_cycles(400);
        bus_read(REG_EVENTS0, events0);
        bus_read(REG_EVENTS1, events1);
        if (events0[7:0] > bursts_started - started_at_reset)
          fail($sformatf("%s: %0d started events after the reset, only %0d bursts started", what, events0[7:0], bursts_started - started_at_reset));
        if (events0[15:8] > bursts_finished - finished_at_reset + burst_active)
          fail($sformatf("%s: %0d done events after the reset, only %0d bursts ended", what, events0[15:8], bursts_finished - finished_at_reset));
        if (events0[23:16] > late_in_round || events0[31:24] > invalid_in_round + traffic_pushes + 1)
          fail($sformatf("%s: late %0d invalid %0d after the reset", what, events0[23:16], events0[31:24]));
        if (events1[15:0] != 0)
          fail($sformatf("%s: underrun or overflow counted (0x%04x)", what, events1[15:0]));
      end else begin
        logic [31:0] events0;
        logic [31:0] events1;
        logic [31:0] later0;
        logic [31:0] later1;
        read_status();
        if (status_level() != 0)
          fail($sformatf("%s: LEVEL %0d, the queue is discarded", what, status_level()));
        read_expect(REG_CTRL, 0, 32'h7, $sformatf("%s: the engine is disabled", what));
        if (kind == RESET_BOTH)
          check_fabric_reset_values(what);
        bus_read(REG_EVENTS0, events0);
        bus_read(REG_EVENTS1, events1);
        sample_cycles(300);
        bus_read(REG_EVENTS0, later0);
        bus_read(REG_EVENTS1, later1);
        if (later0 != events0 || later1 != events1)
          fail($sformatf("%s: events counted with the engine idle after the reset", what));
        if (kind == RESET_BOTH && (later0 != 0 || later1[15:0] != 0))
          fail($sformatf("%s: events counted after both resets", what));
        load_time(TIME_BASE);
      end

      // the engine works after the reset
      write_okay(REG_IRQ_STATUS, 32'hFF, "IRQ_STATUS clear");
      command(CTRL_ENABLE, "enable");
      forget_events(0);
      mapper_stall_percent = 0;
      start = now() + 1200;
      for (int i = 0; i < 2; i++) begin
        int d = int'($urandom_range(pool_count - 1));
        push_okay(d, start, SEND);
        start = after(d, start, 0);
      end
      wait_bursts(int'(start - now()) + 400, what);
      fabric_cycles(12);
      check_events($sformatf("%s, bursts after the reset", what));
    endtask

    task automatic test_reset_random();
      int count = case_count();
      while (desc_present(pool_count) && desc_valid(pool_count))
        pool_count++;
      while (desc_present(pool_count + pool_invalid) && desc_length(pool_count + pool_invalid) > 0)
        pool_invalid++;
      pool_empty = count - pool_count - pool_invalid;
      if (pool_count == 0 || pool_invalid == 0 || pool_empty == 0)
        fail("the random reset case needs valid, invalid and empty descriptors");
      start_up();
      for (int round = 0; round < 6; round++)
        random_round(reset_kind_t'(round % 3), round);
      final_checks("random resets");
    endtask

    // DISCARD COUNT LIMIT (late descriptors of 65,535 symbols)
    // With the mapper stalled, the gap count stops them at its 23 bits, the queue fills and
    // pushes are refused; a sample reset clears it all.
    task automatic test_discard_wrap();
      int accepted_count = 0;
      bit accepted;
      bit full_seen = 0;
      logic [31:0] events0;
      logic [31:0] events1;
      longint start;
      longint start2;
      longint start3;

      start_up();
      if (desc_length(DISCARD_DESC) != 65535)
        fail("descriptor 0 of the discard case is not 65,535 symbols long");
      mapper_hold = 1;
      load_time(TIME_BASE);
      command(CTRL_ENABLE, "enable");
      while (!full_seen && accepted_count < 260) begin
        push(DISCARD_DESC, 0, SILENT, accepted);
        if (accepted) begin
          accepted_count++;
        end else begin
          read_status();
          if (status_full()) begin
            sample_cycles(600);
            read_status();
            full_seen = status_full();
          end
        end
      end
      note($sformatf("discard limit: %0d pushes accepted before the queue stayed full", accepted_count));
      if (!full_seen)
        fail("the queue never filled latest descriptors waiting on the discard count");
      if (accepted_count != 128 + 64 + 1 && accepted_count != 128 + 64 + 2)
        fail($sformatf("%0d pushes accepted: 128 descriptors of 65,535 fit the 23-bit count, then one or two wait and 64 queue", accepted_count));
      push(DISCARD_DESC, 0, SILENT, accepted);
      if (accepted)
        fail("push to the full queue got OKAY");
      fabric_cycles(12);
      bus_read(REG_EVENTS0, events0);
      bus_read(REG_EVENTS1, events1);
      if (events0[23:16] != 8'd128 && events0[23:16] != 8'd129)
        fail($sformatf("late count %0d, expected 128 (129 if the waiting one is counted)", events0[23:16]));
      if (events1[15:8] != 0)
        fail("overflow counted while the fabric side refused the pushes");

      // a sample reset clears the counts, and the engine then works
      mapper_hold = 0;
      sample_reset_with_access("sample reset with the discard count full", 1, 8);
      forget_events(0);
      start = now() + 1200;
      start2 = after(1, start, 0);
      start3 = after(2, start2, 5);
      push_first(1, start, "push after the sample reset");
      push_okay(2, start2, SEND);
      push_okay(3, start3, SEND);
      command(CTRL_ENABLE, "enable");
      wait_bursts(int'(after(3, start3, 0) - now()) + 400, "after the discard limit");
      fabric_cycles(12);
      check_events("after the discard limit");
      final_checks("discard limit");
    endtask

    // MAIN
    function automatic bit load_cases(string name);
      string folder = "tests/cases";
      string base;
      int file;
      void'($value$plusargs("cases=%s", folder));
      base = $sformatf("%s/%s", folder, name);
      foreach (desc_mem[i])
        desc_mem[i] = '0;
      file = $fopen({base, "_desc.hex"}, "r");
      if (file == 0) begin
        fail($sformatf("no case files for %s in %s", name, folder));
        return 0;
      end
      $fclose(file);
      $readmemh({base, "_desc.hex"}, desc_mem);
      $readmemh({base, "_expect.hex"}, expect_mem);
      $readmemh({base, "_symbol.hex"}, symbol_mem);
      $readmemh({base, "_sample.hex"}, sample_mem);
      return 1;
    endfunction

    task automatic main();
      int seed = 1;
      int limit_us = 4000;
      string test = "";
      if (!$value$plusargs("test=%s", test))
        test = "workload";
      test_name = test;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      void'($value$plusargs("timeout_us=%d", limit_us));
      fork
        begin
          #(1000.0 * limit_us);
          fail($sformatf("watchdog: %s still running after %0d us", test, limit_us));
          $display("BENCH FAIL");
          $finish;
        end
      join_none

      if (load_cases(test)) begin
        case (test)
          "workload": test_workload();
          "bus": test_bus();
          "rates": test_rates();
          "params": test_params();
          "overlap": test_overlap();
          "sample_reset": test_sample_reset();
          "fabric_reset": test_fabric_reset();
          "queue_full": test_queue_full();
          "reset_push": test_reset_push();
          "reset_random": test_reset_random();
          "discard_wrap": test_discard_wrap();
          default: fail($sformatf("unknown test %s", test));
        endcase
      end

      phase_walk_report();
      if (bursts_started > 0)
        $display("FIGURE burst_latency_cycles %0d", latency_max);
      $display("%s: %0d bursts checked, %0d of %0d samples matched, %0d sample cycles, %0d errors",
               test, bursts_finished, samples_matched, samples_scheduled, sample_cycle, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage

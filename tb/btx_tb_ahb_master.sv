package btx_tb_ahb_pkg;
  import btx_tb_pkg::*;

  class btx_tb_ahb_master;
    virtual btx_tb_if bus;

    // Results of the latest sequence
    logic        result_resp [MAX_SEQUENCE];
    logic [31:0] result_data [MAX_SEQUENCE];
    longint      result_edge [MAX_SEQUENCE];   // fabric cycle that took the address phase
    bit          result_up [MAX_SEQUENCE];     // fabric domain out of reset at that edge
    bit          busy = 0;
    bit          trace = 0;

    function new(virtual btx_tb_if bus);
      this.bus = bus;
      trace = $test$plusargs("ahb_trace");
      foreach (result_resp[i]) begin
        result_resp[i] = 0;
        result_data[i] = '0;
        result_edge[i] = 0;
        result_up[i] = 0;
      end
    endfunction

    // Pipelined transfers: the address phase of one overlaps the data phase of the one before.
    // Signals change at the falling edge and the slave's outputs are read just after it, so each
    // reading tells what the coming rising edge will do. HREADY is the slave's own HREADYOUT.
    task automatic run(input transfer_list_t list, input int count);
      int next = 0;
      int address = -1;     // transfer in the address phase
      int data = -1;        // transfer in the data phase
      int completed = 0;
      int waits = 0;        // wait states of the data phase
      bit ready = 1;
      bit error_first = 0;

      if (busy)
        fail("overlapping AHB sequences in the bench");
      busy = 1;
      // Start at once early in the low phase (just after a reset release, for one), else at the
      // next falling edge.
      if (fabric_position($realtime) > 4.0)
        @(negedge bus.clk_fabric);
      while (completed < count) begin
        // DRIVE FOR THE COMING EDGE
        if (address < 0 && next < count) begin
          address = next;
          next++;
        end
        if (address >= 0) begin
          bus.hsel = list[address].select;
          bus.haddr = list[address].addr;
          bus.htrans = list[address].trans;
          bus.hwrite = list[address].write;
          bus.hsize = list[address].size;
        end else begin
          bus.hsel = 0;
          bus.htrans = HTRANS_IDLE;
        end
        if (data >= 0)
          bus.hwdata = list[data].write ? list[data].data : 32'hDEAD_BEEF;

        // RESPONSE
        #1;
        ready = bus.hreadyout;
        if (trace)
          $display("[%0t] AHB edge %0d: address %0d (0x%03x %s), data %0d, HREADYOUT %0d HRESP %0d HRDATA 0x%08x",
                   $realtime, fabric_cycle + 1, address, bus.haddr, bus.hwrite ? "write" : "read", data, bus.hreadyout, bus.hresp, bus.hrdata);
        if (data >= 0) begin
          // OKAY has no wait state, except a CTRL write while a request is blocked, which is
          // decided on HWDATA and gets one. ERROR is HREADYOUT low with HRESP high, then both
          // high, after at most one wait state.
          if (!ready && !bus.hresp && error_first)
            fail($sformatf("AHB ERROR on 0x%03x: HRESP fell in its second cycle", list[data].addr));
          if (!ready && !bus.hresp)
            waits++;
          if (!ready && bus.hresp && error_first)
            fail($sformatf("AHB ERROR on 0x%03x longer than two cycles", list[data].addr));
          if (!ready && bus.hresp)
            error_first = 1;
          if (ready && bus.hresp && !error_first)
            fail($sformatf("AHB ERROR on 0x%03x without its first cycle", list[data].addr));
          if (ready && !bus.hresp && error_first)
            fail($sformatf("AHB ERROR on 0x%03x ends with HRESP low", list[data].addr));
          if (ready && !bus.hresp && waits > (list[data].write && list[data].addr == 12'h004 ? 1 : 0))
            fail($sformatf("AHB OKAY on the %s of 0x%03x after %0d wait states; the register map allows none", list[data].write ? "write" : "read", list[data].addr, waits));
          if (ready && bus.hresp && waits > 1)
            fail($sformatf("AHB ERROR on 0x%03x after %0d wait states", list[data].addr, waits));
          if (ready) begin
            result_resp[data] = bus.hresp;
            result_data[data] = bus.hrdata;
            completed++;
            data = -1;
            error_first = 0;
            waits = 0;
          end else if (waits > 8) begin
            fail("AHB data phase does not end");
            break;
          end
        end else if (!ready) begin
          fail("HREADYOUT low with no transfer in its data phase");
        end
        if (ready && address >= 0) begin
          result_edge[address] = fabric_cycle + 1;
          result_up[address] = fabric_up;
          if (list[address].select && list[address].trans[1]) begin
            data = address;
          end else begin
            result_resp[address] = 0;
            result_data[address] = '0;
            completed++;
          end
          address = -1;
        end
        @(negedge bus.clk_fabric);
      end
      bus.hsel = 0;
      bus.htrans = HTRANS_IDLE;
      busy = 0;
    endtask

    task automatic single(input transfer_t t, output logic resp, output logic [31:0] rdata);
      transfer_list_t list;
      list[0] = t;
      run(list, 1);
      resp = result_resp[0];
      rdata = result_data[0];
    endtask

  endclass

endpackage

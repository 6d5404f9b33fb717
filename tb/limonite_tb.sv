// Limonite top-level testbench
`timescale 1ns/1ps

module limonite_tb;

  localparam int FIRST_WORD_LATENCY = 4496;
  localparam int LAST_WORD_LATENCY = 4518;
  localparam int RECORD_WORDS = 23;
  localparam int MAX_RECORDS = 64;
  localparam int STIMULUS_DEPTH = 65536;
  localparam int EVENT_DEPTH = 4096;
  localparam int EXPECTED_DEPTH = 1 + MAX_RECORDS * (RECORD_WORDS + 1);

  localparam real REG_CLK_PERIOD = 40.0;
  localparam real REG_CLK_PHASE = 7.3;
  localparam real DRIVE_DELAY = 1.0;

  localparam int ACK_TIMEOUT = 256;
  localparam int RELEASE_TIMEOUT = 64;
  localparam int STATUS_POLLS = 64;
  localparam int SETTLE_CYCLES = 240;
  localparam int WATCHDOG_CYCLES = 2000;

  // The core latches the resend no sooner than five clk cycles after rst_n rises (two in its
  // reset synchronizer, two in the request's and one to answer), and its answer reaches the
  // register side two reg_clk edges later. A core access acknowledged within three edges of the
  // rise was therefore acknowledged on an answer from before the reset.
  localparam int RESEND_EDGES = 3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_UW_3 = 8'h07;
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h0A;
  localparam logic [7:0] ADDR_COMMIT = 8'h0F;
  localparam logic [7:0] ADDR_SLOTS = 8'h10;
  localparam logic [7:0] ADDR_OFF_GRID = 8'h18;

  localparam logic [15:0] ID_VALUE = 16'h4C4D;
  localparam logic [15:0] UW_3_RESET = 16'hE26A;

  localparam logic [7:0] EVENT_WRITE = 8'h01;
  localparam logic [7:0] EVENT_READ_CHECK = 8'h02;
  localparam logic [7:0] EVENT_READ = 8'h03;
  localparam logic [7:0] EVENT_CORE_RESET = 8'h10;
  localparam logic [7:0] EVENT_PORT_RESET = 8'h11;
  localparam logic [7:0] EVENT_CORE_RESET_IN_ACCESS = 8'h12;
  localparam logic [7:0] EVENT_END = 8'hFF;

  // design under test
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_start = 1'b0;
  logic [23:0] smp_data = '0;
  logic [7:0]  smp_tag = '0;
  logic        res_valid;
  logic [31:0] res_data;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        scan_enable = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  limonite dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_start    (smp_start),
    .smp_data     (smp_data),
    .smp_tag      (smp_tag),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_enable  (scan_enable),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  function automatic real period_plusarg();
    real period;
    if (!$value$plusargs("period_ns=%f", period) || period <= 0.0)
      period = 12.195;
    return period;
  endfunction

  // run settings
  string test_name = "";
  string cases_folder = "tests/cases";
  real   clk_period = period_plusarg();
  real   clk_high = $floor(clk_period * 500.0) / 1000.0;

  // case files
  logic [35:0] stimulus [STIMULUS_DEPTH];
  logic [63:0] events [EVENT_DEPTH];
  logic [31:0] expected [EXPECTED_DEPTH];
  int          event_count = 0;
  int          record_count = 0;
  int          end_cycle = 0;
  int          core_release_cycle = 0;

  // traffic state
  bit          failed = 1'b0;
  bit          judge_outputs = 1'b0;
  bit          traffic_requested = 1'b0;
  bit          traffic_on = 1'b0;
  int          cycle = 0;
  int          event_index = 0;
  int          record_index = 0;
  int          word_index = 0;
  int          records_seen = 0;
  int          latency_min = 0;
  int          latency_max = 0;
  int          first_word_cycle = 0;
  int          slot_period_min = 0;

  // register host state
  logic [63:0] pending_accesses [$];
  bit          host_busy = 1'b0;
  bit          access_open = 1'b0;
  bit          access_write = 1'b0;
  bit          access_core = 1'b0;
  bit          access_raised_in_core_reset = 1'b0;
  int          port_resets = 0;
  bit          port_reset_last_edge = 1'b0;
  int          file_latency = 0;
  int          edges_since_port_release = 1000;
  int          core_reset_edges = 0;
  bit          ack_previous = 1'b0;
  bit          port_reset_previous = 1'b0;
  logic [15:0] rdata_previous = '0;

  // core reset inside an open access
  bit          reset_plan_armed = 1'b0;
  int          reset_plan_edges = 0;
  int          reset_plan_cycles = 0;
  bit          reset_watch = 1'b0;
  logic [7:0]  reset_watch_address = '0;
  int          core_release_edges = 0;

  // $finish still lets the current time step complete, so only the first failure is printed
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit is_core_access(input bit write, input logic [7:0] address);
    return write ? (address == ADDR_COMMIT) : (address >= ADDR_SLOTS && address <= ADDR_OFF_GRID);
  endfunction

  function automatic bit is_file_access(input bit write, input logic [7:0] address);
    if (address >= 8'h04 && address <= ADDR_LLR_SCALE)
      return 1'b1;
    return !write && (address == ADDR_ID || address == ADDR_STATUS);
  endfunction

  // clocks
  initial begin
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #(REG_CLK_PHASE);
    forever #(REG_CLK_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // case files
  initial begin
    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < EVENT_DEPTH; i++)
      events[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = '1;
    load_cases();
  end

  task automatic load_cases();
    if (!$value$plusargs("test=%s", test_name) || test_name == "") begin
      fail("no +test=<run> given");
      return;
    end
    void'($value$plusargs("cases=%s", cases_folder));
    $readmemh($sformatf("%s/%s/stimulus.hex", cases_folder, test_name), stimulus);
    $readmemh($sformatf("%s/%s/events.hex", cases_folder, test_name), events);
    $readmemh($sformatf("%s/%s/expected.hex", cases_folder, test_name), expected);

    if (expected[0] > MAX_RECORDS) begin
      fail($sformatf("expected.hex of %s missing or over %0d records", test_name, MAX_RECORDS));
      return;
    end
    record_count = int'(expected[0]);
    for (int i = 0; i < EVENT_DEPTH && event_count == 0; i++) begin
      if (events[i][31:24] == EVENT_END) begin
        event_count = i + 1;
        end_cycle = int'(events[i][63:32]);
      end
      else if (events[i][31:24] == 8'h00 || (i > 0 && events[i][63:32] < events[i - 1][63:32])) begin
        fail($sformatf("events.hex of %s missing, out of cycle order or without an end event", test_name));
        return;
      end
    end
    if (event_count == 0) begin
      fail("events.hex has no end event");
      return;
    end
    for (int r = 0; r < record_count; r++)
      if (int'(expected[1 + r * (RECORD_WORDS + 1)]) + LAST_WORD_LATENCY > end_cycle) begin
        fail($sformatf("expected record %0d ends after the end event", r));
        return;
      end
    $display("run %s: %0d records, %0d events, end at cycle %0d, clk %.3f ns", test_name, record_count,
             event_count, end_cycle, clk_period);
  endtask

  // watchdog
  initial begin
    #1;
    #(50000.0 + real'(end_cycle + WATCHDOG_CYCLES) * clk_period);
    fail($sformatf("watchdog: no verdict by cycle %0d (end event at %0d)", cycle, end_cycle));
  end

  // register access, four-phase, returns with reg_ack low again
  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  task automatic register_access(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                                 output logic [15:0] rdata, output bit aborted, output int latency);
    int resets_at_start;
    int waited;
    bit relaxed;

    aborted = 1'b0;
    latency = 0;
    rdata = '0;
    resets_at_start = port_resets;
    relaxed = !reg_rst_n || edges_since_port_release < 4;
    #(DRIVE_DELAY);
    access_write = write;
    access_core = is_core_access(write, address);
    access_raised_in_core_reset = !rst_n;
    access_open = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    if (reset_plan_armed) begin
      reset_plan_armed = 1'b0;
      fork
        core_reset_in_access(reset_plan_edges, reset_plan_cycles, address);
      join_none
    end

    waited = 0;
    forever begin
      @(posedge reg_clk);
      latency++;
      if (port_resets != resets_at_start) begin
        // the port reset ends the access; the host drops it without waiting for reg_ack
        aborted = 1'b1;
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        access_open = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited = (rst_n && reg_rst_n) ? waited + 1 : 0;
      if (waited > ACK_TIMEOUT)
        fail($sformatf("register %s of 0x%02h not acknowledged in %0d reg_clk cycles (traffic cycle %0d)",
                       access_name(write), address, ACK_TIMEOUT, cycle));
    end
    rdata = reg_rdata;
    if (reset_watch) begin
      $display("cycle %0d: 0x%02h acknowledged %0d reg_clk cycles after its request, %0d after rst_n rose",
               cycle, address, latency, core_release_edges);
      reset_watch = 1'b0;
    end
    if (is_file_access(write, address) && file_latency != 0 && !relaxed && latency != file_latency)
      fail($sformatf("register %s of 0x%02h took %0d reg_clk cycles, not %0d (traffic cycle %0d)",
                     access_name(write), address, latency, file_latency, cycle));
    #(DRIVE_DELAY);
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0 || port_resets != resets_at_start)
        break;
      waited++;
      if (waited > RELEASE_TIMEOUT)
        fail($sformatf("reg_ack of 0x%02h still high %0d reg_clk cycles after reg_req fell", address, waited));
    end
    access_open = 1'b0;
  endtask

  function automatic bit access_due(input int horizon);
    if (pending_accesses.size() != 0)
      return 1'b1;
    for (int i = event_index; i < event_count && int'(events[i][63:32]) <= cycle + horizon; i++)
      if (events[i][31:24] == EVENT_WRITE || events[i][31:24] == EVENT_READ_CHECK || events[i][31:24] == EVENT_READ)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic checked_read(input logic [7:0] address, input logic [15:0] mask, input logic [15:0] value,
                              input string when);
    logic [15:0] rdata;
    bit aborted;
    int latency;
    register_access(1'b0, address, '0, rdata, aborted, latency);
    if (!aborted && (rdata & mask) !== (value & mask))
      fail($sformatf("read of 0x%02h %s gave 0x%04h, expected 0x%04h under mask 0x%04h", address, when, rdata,
                     value, mask));
  endtask

  task automatic run_event_access(input logic [63:0] entry);
    logic [63:0] access;
    logic [7:0] kind;
    logic [7:0] address;
    logic [15:0] data;
    logic [15:0] rdata;
    bit aborted;
    int latency;

    // a planned core reset belongs to the access queued after it
    access = entry;
    if (entry[31:24] == EVENT_CORE_RESET_IN_ACCESS) begin
      if (pending_accesses.size() == 0) begin
        fail($sformatf("core reset planned at cycle %0d with no access after it", int'(entry[63:32])));
        return;
      end
      reset_plan_armed = 1'b1;
      reset_plan_edges = int'(entry[15:8]);
      reset_plan_cycles = int'(entry[7:0]);
      access = pending_accesses.pop_front();
    end

    kind = access[31:24];
    address = access[23:16];
    data = access[15:0];
    register_access(kind == EVENT_WRITE, address, data, rdata, aborted, latency);
    if (aborted)
      $display("note: access to 0x%02h of cycle %0d ended by the register-port reset", address,
               int'(access[63:32]));
    else if (kind == EVENT_READ_CHECK && rdata !== data)
      fail($sformatf("read of 0x%02h (event at cycle %0d) gave 0x%04h, expected 0x%04h", address,
                     int'(access[63:32]), rdata, data));
  endtask

  // start-up and register host
  initial begin
    logic [15:0] rdata;
    bit aborted;
    int latency;
    int polls;
    bit core_reset_served;
    bit port_reset_seen;

    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    judge_outputs = 1'b1;
    repeat (12) @(posedge clk);
    #(DRIVE_DELAY) rst_n = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_DELAY) reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    @(posedge reg_clk);
    register_access(1'b0, ADDR_ID, '0, rdata, aborted, latency);
    if (rdata !== ID_VALUE)
      fail($sformatf("ID read 0x%04h", rdata));
    file_latency = latency;
    $display("register file access takes %0d reg_clk cycles", file_latency);

    polls = 0;
    do begin
      @(posedge reg_clk);
      register_access(1'b0, ADDR_STATUS, '0, rdata, aborted, latency);
      polls++;
      if (polls > STATUS_POLLS)
        fail($sformatf("STATUS bit 0 still low after %0d polls", STATUS_POLLS));
    end while (rdata[0] !== 1'b1);
    if (rdata[7:4] !== 4'd0)
      fail($sformatf("STATUS 0x%04h after reset, set number not 0", rdata));
    traffic_requested = 1'b1;

    core_reset_served = 1'b0;
    port_reset_seen = 1'b0;
    forever begin
      @(posedge reg_clk);
      host_busy = 1'b0;

      // request held through the port reset, dropped as the reset ends
      if (!reg_rst_n) begin
        port_reset_seen = 1'b1;
        #(DRIVE_DELAY);
        if (port_reset_last_edge) begin
          reg_req = 1'b0;
          access_open = 1'b0;
        end
        else if (!reg_req) begin
          $display("cycle %0d: STATUS read raised during reg_rst_n", cycle);
          access_write = 1'b0;
          access_core = 1'b0;
          access_raised_in_core_reset = !rst_n;
          access_open = 1'b1;
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = ADDR_STATUS;
          reg_wdata = '0;
        end
        continue;
      end

      // first cycle after the port reset, unless the case has its own access there
      if (port_reset_seen) begin
        port_reset_seen = 1'b0;
        if (!access_due(16)) begin
          host_busy = 1'b1;
          $display("cycle %0d: STATUS and UW_3 read in the first cycle after reg_rst_n", cycle);
          checked_read(ADDR_STATUS, 16'h00F0, 16'h0000, "after reg_rst_n");
          @(posedge reg_clk);
          checked_read(ADDR_UW_3, '1, UW_3_RESET, "after reg_rst_n");
          host_busy = 1'b0;
          continue;
        end
      end

      if (!rst_n && !core_reset_served && !access_due(core_release_cycle - cycle + 60)) begin
        // The register file serves at once while the core is in reset, and a counter read waits for the
        // resend. A short reset has room for the counter read alone, so it goes first there.
        core_reset_served = 1'b1;
        host_busy = 1'b1;
        if (core_release_cycle - cycle > 40) begin
          $display("cycle %0d: ID read during rst_n, then SLOTS", cycle);
          checked_read(ADDR_ID, '1, ID_VALUE, "during rst_n");
          @(posedge reg_clk);
          checked_read(ADDR_SLOTS, '1, 16'h0000, "after rst_n");
        end
        else begin
          $display("cycle %0d: SLOTS read during rst_n, then ID", cycle);
          checked_read(ADDR_SLOTS, '1, 16'h0000, "after rst_n");
          @(posedge reg_clk);
          checked_read(ADDR_ID, '1, ID_VALUE, "after rst_n");
        end
        host_busy = 1'b0;
        continue;
      end
      if (rst_n)
        core_reset_served = 1'b0;

      if (pending_accesses.size() != 0) begin
        host_busy = 1'b1;
        run_event_access(pending_accesses.pop_front());
        host_busy = 1'b0;
      end
    end
  end

  // register port protocol
  always @(posedge reg_clk) begin
    if (judge_outputs) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (reg_ack && (!reg_rst_n || port_reset_previous))
        fail($sformatf("reg_ack high while the register port is in reset (traffic cycle %0d)", cycle));
      if (reg_ack && !ack_previous) begin
        if (!reg_req)
          fail($sformatf("reg_ack rose without reg_req (traffic cycle %0d)", cycle));
        // An answer that the core gave just before rst_n fell may still be crossing, so an access raised
        // before the reset gets four edges of grace.
        if (access_core && !rst_n && (access_raised_in_core_reset || core_reset_edges >= 4))
          fail($sformatf("reg_ack for core access 0x%02h while rst_n is low (traffic cycle %0d)", reg_addr,
                         cycle));
      end
      if (reg_ack && ack_previous && !access_write && reg_rdata !== rdata_previous)
        fail($sformatf("reg_rdata changed from 0x%04h to 0x%04h while reg_ack was high", rdata_previous,
                       reg_rdata));
    end
    ack_previous = reg_ack;
    rdata_previous = reg_rdata;
    port_reset_previous = !reg_rst_n;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    core_release_edges = rst_n ? core_release_edges + 1 : 0;
    edges_since_port_release = !reg_rst_n ? 0 : edges_since_port_release + 1;
  end

  always @(negedge reg_rst_n)
    port_resets++;

  // a reset shorter than a reg_clk period falls between two edges
  always @(negedge rst_n)
    core_release_edges = 0;

  // An access cut by a core reset is acknowledged only after the resend has been latched, so
  // reg_ack stays low through the reset and for the resend's crossing after it.
  always @(posedge reg_ack) begin
    if (reset_watch && !rst_n)
      fail($sformatf("reg_ack for 0x%02h while rst_n is low (traffic cycle %0d)", reset_watch_address, cycle));
    else if (reset_watch && core_release_edges <= RESEND_EDGES)
      fail($sformatf("reg_ack for 0x%02h %0d reg_clk edges after rst_n rose, before the resent set can have been latched (traffic cycle %0d)",
                     reset_watch_address, core_release_edges, cycle));
  end

  // result checking, one pass per core edge
  always @(posedge clk) begin
    if (judge_outputs) begin
      if ($isunknown(res_valid))
        fail("res_valid unknown after reset");
      if (!res_valid && res_data !== 32'h0)
        fail($sformatf("res_data 0x%08h while res_valid is low (traffic cycle %0d)", res_data, cycle));
    end

    if (traffic_on) begin
      // this edge ends traffic cycle 'cycle'
      check_result();
      if (cycle == end_cycle)
        finish_run();
      cycle++;
    end
    else begin
      if (judge_outputs && res_valid)
        fail("res_valid high before traffic started");
      if (traffic_requested) begin
        traffic_on = 1'b1;
        cycle = 0;
      end
    end
  end

  task automatic check_result();
    int start;
    int due;
    logic [31:0] word;

    start = record_index < record_count ? int'(expected[1 + record_index * (RECORD_WORDS + 1)]) : 0;
    due = start + FIRST_WORD_LATENCY + word_index;
    if (!res_valid) begin
      if (record_index < record_count && cycle == due)
        fail($sformatf("word %0d of record %0d (slot start %0d) missing at cycle %0d", word_index, record_index,
                       start, cycle));
      return;
    end

    if (record_index >= record_count) begin
      fail($sformatf("record beyond the %0d expected, at cycle %0d", record_count, cycle));
      return;
    end
    if (cycle != due) begin
      fail($sformatf("word %0d of record %0d (slot start %0d) at cycle %0d, expected at cycle %0d", word_index,
                     record_index, start, cycle, due));
      return;
    end
    word = expected[2 + record_index * (RECORD_WORDS + 1) + word_index];
    if (res_data !== word) begin
      fail($sformatf("word %0d of record %0d (slot start %0d) is 0x%08h, expected 0x%08h", word_index,
                     record_index, start, res_data, word));
      return;
    end

    if (word_index == 0) begin
      if (records_seen > 0 && (slot_period_min == 0 || cycle - first_word_cycle < slot_period_min))
        slot_period_min = cycle - first_word_cycle;
      first_word_cycle = cycle;
    end
    word_index++;
    if (word_index == RECORD_WORDS) begin
      if (records_seen == 0 || cycle - start < latency_min)
        latency_min = cycle - start;
      if (records_seen == 0 || cycle - start > latency_max)
        latency_max = cycle - start;
      records_seen++;
      record_index++;
      word_index = 0;
    end
  endtask

  task automatic finish_run();
    if (record_index != record_count || word_index != 0) begin
      fail($sformatf("%0d of %0d records complete at the end event (cycle %0d)", record_index, record_count,
                     cycle));
      return;
    end
    if (host_busy || access_open || pending_accesses.size() != 0) begin
      fail($sformatf("register accesses still open at the end event (cycle %0d)", cycle));
      return;
    end
    if (test_name == "workload" && records_seen < 2) begin
      fail("workload run saw fewer than two records");
      return;
    end
    if (failed)
      return;

    if (records_seen > 0) begin
      $display("FIGURE latency_cycles %0d", latency_min);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (test_name == "workload")
      $display("FIGURE slot_period_cycles %0d", slot_period_min);
    $display("%0d records checked, %0d events", records_seen, event_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // stimulus and events, a little after the edge that starts each cycle
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (traffic_on) begin
      if (cycle < STIMULUS_DEPTH)
        {smp_valid, smp_start, smp_tag, smp_data} = stimulus[cycle][33:0];
      else
        {smp_valid, smp_start, smp_tag, smp_data} = '0;
      while (event_index < event_count && int'(events[event_index][63:32]) == cycle) begin
        run_event(events[event_index]);
        event_index++;
      end
      if (event_index < event_count && int'(events[event_index][63:32]) < cycle)
        fail($sformatf("event %0d of cycle %0d was missed", event_index, int'(events[event_index][63:32])));
    end
  end

  task automatic run_event(input logic [63:0] entry);
    case (entry[31:24])
      EVENT_WRITE, EVENT_READ_CHECK, EVENT_READ, EVENT_CORE_RESET_IN_ACCESS:
        pending_accesses.push_back(entry);
      EVENT_CORE_RESET: begin
        if (entry[15:0] == 0)
          fail("core reset event of length 0");
        core_release_cycle = cycle + int'(entry[15:0]);
        fork
          core_reset_pulse(int'(entry[15:0]));
        join_none
      end
      EVENT_PORT_RESET: begin
        if (entry[15:0] == 0)
          fail("register-port reset event of length 0");
        fork
          port_reset_pulse(int'(entry[15:0]));
        join_none
      end
      EVENT_END: ;
      default:
        fail($sformatf("unknown event kind 0x%02h at cycle %0d", entry[31:24], cycle));
    endcase
  endtask

  task automatic core_reset_in_access(input int edges, input int cycles, input logic [7:0] address);
    repeat (edges) @(posedge reg_clk);
    #(DRIVE_DELAY);
    if (reg_ack !== 1'b0 || !access_open) begin
      fail($sformatf("access to 0x%02h acknowledged before the core reset %0d reg_clk cycles after its request",
                     address, edges));
      return;
    end
    $display("cycle %0d: rst_n falls %0d reg_clk cycles after the request for 0x%02h, for %0d clk cycles", cycle,
             edges, address, cycles);
    reset_watch = 1'b1;
    reset_watch_address = address;
    core_release_cycle = cycle + cycles;
    core_reset_pulse(cycles);
  endtask

  task automatic core_reset_pulse(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY) rst_n = 1'b1;
  endtask

  task automatic port_reset_pulse(input int cycles);
    reg_rst_n = 1'b0;
    port_reset_last_edge = 1'b0;
    repeat (cycles - 1) @(posedge reg_clk);
    @(posedge reg_clk);
    port_reset_last_edge = 1'b1;
    #(DRIVE_DELAY) reg_rst_n = 1'b1;
  endtask

endmodule

// Self-checking top-level testbench of dedup_top.
module dedup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sha256_pkg::*;
  import chunk_model_pkg::*;
  import stimulus_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS          = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS     = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h008;
  localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h00C;
  localparam logic [11:0] MALFORMED_ADDRESS   = 12'h010;
  localparam logic [11:0] PAGE_COUNT_ADDRESS  = 12'h014;
  localparam logic [11:0] DESC_COUNT_ADDRESS  = 12'h018;
  localparam logic [11:0] BIST_CYCLES_ADDRESS = 12'h01C;
  localparam logic [11:0] ENGINES_ADDRESS     = 12'h020;
  localparam logic [11:0] LANE_PAGES_ADDRESS  = 12'h024;

  localparam logic [31:0] ID_VALUE      = 32'h44454450;
  localparam int          ENGINES_RESET = 8;
  localparam int          LANES         = 4;

  localparam int BIST_BUSY    = 0;
  localparam int BIST_DONE    = 1;
  localparam int BIST_FAIL    = 2;
  localparam int INGEST_ERROR = 3;
  localparam int CHUNK_LOST   = 4;

  localparam int SRAMS                = 22;
  localparam int BIST_CYCLE_LIMIT     = 20000;
  localparam int SECOND_START_CYCLES  = 1500;   // into an idle BIST, inside its March
  localparam int BIST_OVERHEAD_CYCLES = 1000;   // start, drain and done crossings, polling

  // RUN LIMITS
  localparam longint WATCHDOG_CYCLES = 250000;
  localparam int     DRAIN_PATIENCE  = 40000;   // four page hashes of one context
  localparam int     BIST_PATIENCE   = 100000;
  localparam int     CFG_PATIENCE    = 400;     // cfg_clk cycles
  localparam int     ERROR_LIMIT     = 20;
  localparam int     CFG_PERIOD_PS   = 5000;
  localparam int     CFG_PHASE_PS    = 1370;

  // SRAM INSTANCES
  // Path below the testbench of the SRAM behind each BIST_RESULT bit. A
  // +sram_fault pattern selects every path that contains it, as the SRAM
  // models do with their own instance path.
  function automatic string sram_name(input int index);
    if (index == 0) begin
      return "dut.u_chunker.u_hash_ram.u_ram";
    end
    if (index == 1) begin
      return "dut.u_chunker.u_length_ram.u_ram";
    end
    if (index < 18) begin
      return $sformatf("dut.u_lane%0d.g_buffer[%0d].u_page.u_ram", (index - 2) / 4, (index - 2) % 4);
    end
    return $sformatf("dut.u_context_store.g_ram[%0d].u_ram", index - 18);
  endfunction

  // A netlist flattened for simulation renames the instances on the way to
  // an SRAM (u_hash_ram.u_ram.u_ram becomes u_u_hash_ram.u_ram), so a model's
  // path is matched by the names that survive: the level's instance and the
  // SRAM's own.
  function automatic bit sram_at(input string path, input int index);
    if (index < 2) begin
      return contains(path, "u_chunker.") && contains(path, index == 0 ? "hash_ram" : "length_ram");
    end
    if (index < 18) begin
      return contains(path, $sformatf("u_lane%0d.", (index - 2) / 4))
             && contains(path, $sformatf("g_buffer[%0d]", (index - 2) % 4));
    end
    return contains(path, "u_context_store") && contains(path, $sformatf("g_ram[%0d]", index - 18));
  endfunction

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata;
  logic [5:0]   s_axis_tid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         desc_valid;
  logic         desc_ready;
  logic [319:0] desc_data;
  logic         cfg_req;
  logic         cfg_we;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         test_mode;
  logic [156:0] scan_out;

  dedup_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (157'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  chunk_model model = new();
  prng        rng = new(1);         // page contents and plans
  prng        gap_rng = new(2);     // tvalid pauses
  prng        ready_rng = new(3);   // desc_ready pattern
  string      test_name = "";
  int         seed = 1;
  int         period_ps = 943;
  int         errors = 0;
  bit         finished = 1'b0;
  longint     cycle = 0;
  bit         checks_armed = 1'b0;
  bit         cfg_checks_armed = 1'b0;
  int         core_resets = 0;
  int         cfg_resets = 0;

  function automatic int clock_period_ps();
    real period_ns;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    return int'(period_ns * 1000.0);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("checked %0d descriptors of %0d good pages, %0d malformed pages since the last core reset",
               descriptors_seen, good_pages, malformed_pages);
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  endfunction

  function automatic bit contains(input string text, input string pattern);
    for (int i = 0; i + pattern.len() <= text.len(); i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CLOCKS
  initial begin
    int high_ps;
    int low_ps;
    high_ps = clock_period_ps() / 2;
    low_ps = clock_period_ps() - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Odd start phase, so that the two clocks have no fixed relation
  initial begin
    cfg_clk = 1'b0;
    #(CFG_PHASE_PS * 1ps);
    forever begin
      cfg_clk = 1'b1;
      #((CFG_PERIOD_PS / 2) * 1ps);
      cfg_clk = 1'b0;
      #((CFG_PERIOD_PS / 2) * 1ps);
    end
  end

  // INGEST DRIVER
  int valid_gap_percent = 0;
  bit hold_last_beat = 1'b0;
  bit ingest_fire = 1'b0;   // a beat moved at the last clk edge

  // Called at a falling edge of clk. Returns early when rst_n is asserted.
  task automatic send_page(input ingest_page page);
    int epoch;

    if (rst_n !== 1'b1) begin
      wait (rst_n === 1'b1);
      @(negedge clk);
    end
    epoch = core_resets;

    for (int b = 0; b < page.beats.size(); b++) begin
      while ((valid_gap_percent > 0 && gap_rng.chance(valid_gap_percent))
             || (hold_last_beat && b == page.beats.size() - 1)) begin
        s_axis_tvalid = 1'b0;
        @(negedge clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = page.beats[b];
      s_axis_tid = 6'((page.switch_beat >= 0 && b >= page.switch_beat) ? page.other_context : page.context_id);
      s_axis_tlast = b == page.last_beat;
      s_axis_tuser = page.close && b == page.beats.size() - 1;
      do begin
        @(negedge clk);
      end while (!ingest_fire && epoch == core_resets);
      if (epoch != core_resets) begin
        break;
      end
    end

    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
  endtask

  task automatic send_all(input ingest_page pages [$]);
    foreach (pages[i]) begin
      send_page(pages[i]);
    end
  endtask

  task automatic send_until_reset(input ingest_page pages [$]);
    int epoch;
    epoch = core_resets;
    foreach (pages[i]) begin
      if (core_resets != epoch) begin
        break;
      end
      send_page(pages[i]);
    end
  endtask

  task automatic pause_ingest(input int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  // DESCRIPTOR READY
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 100;

  initial begin
    desc_ready = 1'b0;
    forever begin
      @(negedge clk);
      case (ready_mode)
        READY_HIGH: desc_ready = 1'b1;
        READY_LOW: desc_ready = 1'b0;
        default: desc_ready = ready_rng.chance(ready_percent);
      endcase
    end
  end

  task automatic set_ready(input ready_mode_t mode, input int percent);
    ready_mode = mode;
    ready_percent = percent;
  endtask

  // CORE DOMAIN MONITOR
  logic [63:0]  page_beats [PAGE_BEATS];
  int           page_beat_count = 0;
  int           page_context = 0;
  bit           page_switched = 1'b0;
  longint       page_first_cycle = 0;
  longint       page_start_cycles [$];   // good pages since the last core reset
  longint       page_end_cycles [$];
  int           good_pages = 0;
  int           malformed_pages = 0;
  int           descriptors_seen = 0;
  longint       last_desc_cycle = 0;
  longint       context_desc_cycle [CONTEXTS];   // last descriptor of each context
  longint       context_desc_gap [CONTEXTS];     // cycles since the one before
  bit           desc_waiting = 1'b0;     // valid without ready at the last edge
  logic [319:0] desc_held = '0;
  logic [4:0]   status_expected = '0;
  logic [4:0]   status_unknown = '0;     // bits that a run leaves open
  logic [21:0]  bist_result_expected = '0;

  function automatic page_t collected_page();
    page_t data;
    for (int b = 0; b < PAGE_BEATS; b++) begin
      for (int j = 0; j < 8; j++) begin
        data[8*b + j] = page_beats[b][8*j +: 8];
      end
    end
    return data;
  endfunction

  // Pages end at tlast or at the 512th beat, as ingest cuts them
  function automatic void take_beat();
    if (page_beat_count == 0) begin
      page_context = int'(s_axis_tid);
      page_switched = 1'b0;
      page_first_cycle = cycle;
    end else if (int'(s_axis_tid) != page_context) begin
      page_switched = 1'b1;
    end
    page_beats[page_beat_count] = s_axis_tdata;
    page_beat_count++;

    if (s_axis_tlast === 1'b1 || page_beat_count == PAGE_BEATS) begin
      if (s_axis_tlast === 1'b1 && page_beat_count == PAGE_BEATS && !page_switched) begin
        model.add_page(page_context, collected_page(), s_axis_tuser === 1'b1);
        good_pages++;
        page_start_cycles.push_back(page_first_cycle);
        page_end_cycles.push_back(cycle);
      end else begin
        malformed_pages++;
        status_expected[INGEST_ERROR] = 1'b1;
      end
      page_beat_count = 0;
    end
  endfunction

  function automatic void take_descriptor();
    string message;
    int    context_id;
    context_id = descriptor_context(desc_data);
    context_desc_gap[context_id] = cycle - context_desc_cycle[context_id];
    context_desc_cycle[context_id] = cycle;
    message = model.check(desc_data);
    if (message != "") begin
      fail(message);
    end
    descriptors_seen++;
    last_desc_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    cycle++;
    ingest_fire = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;

    if (checks_armed && rst_n !== 1'b1) begin
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is not low while rst_n is asserted");
      end
      if (desc_valid !== 1'b0) begin
        fail("desc_valid is not low while rst_n is asserted");
      end
      desc_waiting = 1'b0;
    end

    if (checks_armed && rst_n === 1'b1) begin
      if ($isunknown(s_axis_tready) || $isunknown(desc_valid)) begin
        fail($sformatf("unknown output: s_axis_tready %b desc_valid %b", s_axis_tready, desc_valid));
      end
      if (desc_waiting && (desc_valid !== 1'b1 || desc_data !== desc_held)) begin
        fail($sformatf("desc_valid fell or desc_data changed before desc_ready: held %s",
                       describe(desc_held)));
      end
      if (ingest_fire) begin
        take_beat();
      end
      if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
        take_descriptor();
      end
      desc_waiting = desc_valid === 1'b1 && desc_ready !== 1'b1;
      desc_held = desc_data;
    end

    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end in time");
    end
    if (errors >= ERROR_LIMIT || cycle >= WATCHDOG_CYCLES) begin
      finish_run();
    end
  end

  // REGISTER PORT MONITOR
  bit          cfg_ack_seen = 1'b0;
  bit          cfg_ack_before = 1'b0;
  logic [31:0] cfg_rdata_seen = '0;
  longint      cfg_ack_cycle = 0;   // core cycle of the last acknowledge
  realtime     cfg_ack_time = 0.0;  // cfg_clk edge that saw it

  always @(posedge cfg_clk) begin
    cfg_ack_seen = cfg_ack === 1'b1;
    cfg_rdata_seen = cfg_rdata;

    if (cfg_checks_armed && cfg_rst_n !== 1'b1 && cfg_ack !== 1'b0) begin
      fail("cfg_ack is not low while cfg_rst_n is asserted");
    end
    if (cfg_checks_armed && cfg_rst_n === 1'b1) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end
      if (cfg_ack_seen && cfg_req !== 1'b1) begin
        fail("cfg_ack without a request");
      end
      if (cfg_ack_seen && cfg_ack_before) begin
        fail("cfg_ack high for more than one cycle");
      end
      if (cfg_ack_seen && cfg_we === 1'b1 && cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg_rdata %h on a write acknowledge", cfg_rdata));
      end
      if (cfg_ack_seen && $isunknown(cfg_rdata)) begin
        fail("cfg_rdata is unknown on an acknowledge");
      end
    end

    cfg_ack_before = cfg_ack_seen;
    if (cfg_ack_seen) begin
      cfg_ack_cycle = cycle;
      cfg_ack_time = $realtime;
    end
  end

  // REGISTER ACCESS
  bit cfg_free = 1'b1;
  bit cfg_aborted = 1'b0;   // the last access was cut by cfg_rst_n

  // The request rises at a falling edge of cfg_clk and falls at the falling
  // edge after the acknowledge, so back-to-back accesses have exactly one
  // cycle with cfg_req low between them.
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int epoch;
    int waited;

    wait (cfg_free);
    cfg_free = 1'b0;
    if (cfg_rst_n !== 1'b1) begin
      wait (cfg_rst_n === 1'b1);
    end
    epoch = cfg_resets;

    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!cfg_ack_seen && epoch == cfg_resets && waited < CFG_PATIENCE);

    result = cfg_rdata_seen;
    cfg_aborted = epoch != cfg_resets;
    if (!cfg_aborted && !cfg_ack_seen) begin
      fail($sformatf("no cfg_ack within %0d cycles for %s of address %h", CFG_PATIENCE,
                     write ? "a write" : "a read", address));
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_free = 1'b1;
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    cfg_access(1'b1, address, value, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    cfg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (address %h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  task automatic check_status();
    logic [31:0] value;
    cfg_read(STATUS_ADDRESS, value);
    if (value[31:5] !== 27'd0 || ((value[4:0] ^ status_expected) & ~status_unknown) !== 5'd0) begin
      fail($sformatf("STATUS reads %h, expected %h (bits %b left open)", value, status_expected,
                     status_unknown));
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] lane_total;

    expect_register(PAGE_COUNT_ADDRESS, 32'(good_pages), "PAGE_COUNT");
    expect_register(DESC_COUNT_ADDRESS, 32'(descriptors_seen), "DESC_COUNT");
    expect_register(MALFORMED_ADDRESS, 32'(malformed_pages), "MALFORMED_COUNT");
    expect_register(BIST_RESULT_ADDRESS, 32'(bist_result_expected), "BIST_RESULT");

    lane_total = 32'd0;
    for (int i = 0; i < LANES; i++) begin
      cfg_read(LANE_PAGES_ADDRESS + 12'(4 * i), value);
      lane_total += value;
    end
    if (lane_total !== 32'(good_pages)) begin
      fail($sformatf("LANE_PAGES add up to %0d, expected %0d good pages", lane_total, good_pages));
    end
    check_status();
  endtask

  // RESETS
  always @(negedge rst_n) begin
    core_resets++;
    model.flush_expected();
    void'(model.restart_all());
    page_beat_count = 0;
    page_start_cycles.delete();
    page_end_cycles.delete();
    good_pages = 0;
    malformed_pages = 0;
    descriptors_seen = 0;
    desc_waiting = 1'b0;
    status_expected = 5'd0;
    bist_result_expected = 22'd0;
    #1ps;
    if (checks_armed && (s_axis_tready !== 1'b0 || desc_valid !== 1'b0)) begin
      fail("s_axis_tready or desc_valid did not fall when rst_n was asserted");
    end
  end

  always @(negedge cfg_rst_n) begin
    cfg_resets++;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    #1ps;
    if (cfg_checks_armed && cfg_ack !== 1'b0) begin
      fail("cfg_ack did not fall when cfg_rst_n was asserted");
    end
  end

  // Resets change between two edges of their own clock
  task automatic set_core_reset(input logic value);
    @(posedge clk);
    #((period_ps * 3 / 10) * 1ps);
    rst_n = value;
  endtask

  task automatic set_cfg_reset(input logic value);
    @(posedge cfg_clk);
    #((CFG_PERIOD_PS / 4) * 1ps);
    cfg_rst_n = value;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    checks_armed = 1'b1;
    cfg_checks_armed = 1'b1;
    repeat (2) @(posedge cfg_clk);
    set_cfg_reset(1'b1);
    set_core_reset(1'b1);
    repeat (8) @(negedge clk);
  endtask

  // Waits until every expected descriptor has been seen
  task automatic drain();
    int     pending;
    longint progress_cycle;

    set_ready(READY_HIGH, 100);
    pending = model.pending();
    progress_cycle = cycle;
    while (model.pending() > 0) begin
      @(negedge clk);
      if (model.pending() != pending) begin
        pending = model.pending();
        progress_cycle = cycle;
      end
      if (cycle - progress_cycle > DRAIN_PATIENCE) begin
        for (int c = 0; c < CONTEXTS; c++) begin
          if (model.expected[c].size() > 0) begin
            fail($sformatf("%0d descriptors never came, first %s", model.expected[c].size(),
                           describe(model.expected[c][0])));
          end
        end
        model.flush_expected();
      end
    end
    repeat (100) @(negedge clk);
  endtask

  // STIMULUS HELPERS
  function automatic void pick_contexts(output int chosen [$], input int count, input int avoid);
    chosen.delete();
    while (chosen.size() < count) begin
      int candidate;
      bit taken;
      candidate = rng.below(CONTEXTS);
      taken = candidate == avoid;
      foreach (chosen[i]) begin
        taken |= chosen[i] == candidate;
      end
      if (!taken) begin
        chosen.push_back(candidate);
      end
    end
  endfunction

  function automatic ingest_page random_good_page(input int context_id, input bit close);
    return good_page(context_id, random_page(rng), close);
  endfunction

  // WORKLOAD
  localparam int WORKLOAD_CONTEXTS = 16;
  localparam int WORKLOAD_PAGES    = 320;
  // The 16 staging buffers can absorb a hashing deficit for about 200 pages,
  // so the rate is taken over the last 80 pages, after they have filled.
  localparam int WORKLOAD_SKIP     = 240;

  task automatic run_workload();
    int          contexts [$];
    real         rate;
    real         limit;
    logic [31:0] engines;
    logic [31:0] value;

    pick_contexts(contexts, WORKLOAD_CONTEXTS, -1);
    for (int p = 0; p < WORKLOAD_PAGES; p++) begin
      send_page(random_good_page(contexts[p % WORKLOAD_CONTEXTS], p >= WORKLOAD_PAGES - WORKLOAD_CONTEXTS));
    end

    rate = real'((WORKLOAD_PAGES - WORKLOAD_SKIP) * PAGE_BYTES)
         / real'(page_end_cycles[WORKLOAD_PAGES - 1] - page_start_cycles[WORKLOAD_SKIP] + 1);
    $display("FIGURE bytes_per_cycle %0.3f", rate);

    cfg_read(ENGINES_ADDRESS, engines);
    $display("FIGURE sha_engines %0d", engines);
    for (int i = 0; i < LANES; i++) begin
      cfg_read(LANE_PAGES_ADDRESS + 12'(4 * i), value);
      $display("FIGURE lane%0d_pages %0d", i, value);
      if (value == 32'd0) begin
        fail($sformatf("lane %0d received no page", i));
      end
    end

    limit = 0.95 * ((0.95 * real'(engines) < 8.0) ? 0.95 * real'(engines) : 8.0);
    if (rate < limit) begin
      fail($sformatf("throughput %0.3f bytes per cycle is below %0.3f", rate, limit));
    end
  endtask

  // SINGLE CONTEXT
  localparam int SINGLE_PAGES = 4;

  task automatic run_single();
    int  contexts [$];
    real rate;

    pick_contexts(contexts, 1, -1);
    for (int p = 0; p < SINGLE_PAGES; p++) begin
      send_page(random_good_page(contexts[0], p == SINGLE_PAGES - 1));
    end
    drain();

    // Pages of one context are hashed in turn, so the last descriptor times the hash rate
    rate = real'(SINGLE_PAGES * PAGE_BYTES) / real'(last_desc_cycle - page_start_cycles[0] + 1);
    $display("FIGURE single_bytes_per_cycle %0.3f", rate);
    if (rate < 0.80) begin
      fail($sformatf("one context runs at %0.3f bytes per cycle, below 0.80", rate));
    end

    run_grant_window();
  endtask

  // PAGE READY IN A GRANT WINDOW
  // Pages go to the lanes in turn, so every fourth page lands in one lane.
  // There page x of context a is refused while the page before it of a is
  // hashed, and asks again until that page's store frees a. The first page
  // is constant 0xF1, whose four chunks take equal times, so its last
  // descriptor and the grant of x that follows can be foreseen from the
  // others. It leaves a open at offset 4096, and x closes a in one chunk.
  // The last beat of page y of context b is held until shortly before, so
  // that y becomes ready while x is being granted. y then comes first in the
  // lane's round robin, but the engine must still load x.
  localparam int GRANT_LEADS [5] = '{13, 10, 7, 4, 1};   // cycles before the last descriptor

  task automatic run_grant_window();
    int          contexts [$];
    int          no_ends [$];
    ingest_page  plan [$];
    ingest_page  late;
    longint      release_cycle;

    foreach (GRANT_LEADS[i]) begin
      pick_contexts(contexts, 8, -1);
      plan.delete();
      plan.push_back(good_page(contexts[0], constant_page(8'hF1), 1'b0));
      for (int f = 2; f < 5; f++) begin
        plan.push_back(random_good_page(contexts[f], 1'b1));
      end
      plan.push_back(good_page(contexts[0], page_of(shaped_write(rng, PAGE_BYTES, no_ends), 0), 1'b1));
      for (int f = 5; f < 8; f++) begin
        plan.push_back(random_good_page(contexts[f], 1'b1));
      end
      late = random_good_page(contexts[1], 1'b1);

      send_all(plan);
      hold_last_beat = 1'b1;
      fork
        send_page(late);
        begin
          while (model.expected[contexts[0]].size() > 2) begin
            @(negedge clk);
          end
          release_cycle = context_desc_cycle[contexts[0]] + context_desc_gap[contexts[0]] - GRANT_LEADS[i];
          while (cycle < release_cycle) begin
            @(negedge clk);
          end
          hold_last_beat = 1'b0;
        end
      join
      drain();
    end
  endtask

  // DESCRIPTOR BACKPRESSURE
  // After the last-slot case below, as just after reset, the first five pages
  // go to lanes 0, 1, 2, 3 and 0, and every lane queue starts at its first slot. The second descriptor of
  // context a then waits in lane 0 behind a full output stage while the other
  // engine there pushes one of context b. If lane 0 sent the store of a
  // early, the next page of a in lane 3 would be granted and its first
  // descriptor would leave ahead.
  localparam int OVERTAKE_HOLD = 6000;   // cycles with desc_ready low

  task automatic run_overtake();
    int          contexts [$];
    byte_queue_t first_write;
    ingest_page  plan [$];
    int          seen_before;

    pick_contexts(contexts, 4, -1);
    first_write = shaped_write(rng, 2 * PAGE_BYTES, {1023, 2500, PAGE_BYTES + 50});
    plan.push_back(good_page(contexts[0], page_of(first_write, 0), 1'b0));
    plan.push_back(good_page(contexts[1], page_of(shaped_write(rng, PAGE_BYTES, {1023}), 0), 1'b0));
    plan.push_back(good_page(contexts[2], page_of(shaped_write(rng, PAGE_BYTES, {1023}), 0), 1'b0));
    plan.push_back(good_page(contexts[0], page_of(first_write, 1), 1'b1));
    plan.push_back(good_page(contexts[3], page_of(shaped_write(rng, PAGE_BYTES, {1023}), 0), 1'b0));

    set_ready(READY_HIGH, 100);
    seen_before = descriptors_seen;
    fork
      send_all(plan);
      begin
        wait (descriptors_seen == seen_before + 1);
        set_ready(READY_LOW, 0);
        repeat (OVERTAKE_HOLD) @(negedge clk);
        set_ready(READY_HIGH, 100);
      end
    join
    drain();
  endtask

  // The same hazard in a lane queue's last slot. Eight pages after reset go
  // to lanes 0 to 3 twice, and each lane pushes exactly five descriptors, so
  // every queue is back at its first slot for the case above. Lane 0's first
  // engine pushes four of context x into slots 0 to 3, and its second engine
  // then the first of context c into slot 4, because that chunk ends late in
  // a page that reaches the lane later. The next page of c, with the other
  // four descriptors of c, waits in lane 1 for the grant, which lane 0's
  // store of c must hold back until slot 4 has left, however long desc_ready
  // stays low. Lane 1 has nothing else queued by then, so a descriptor of
  // that page would leave ahead of slot 4.
  localparam int LAST_SLOT_HOLD = 16000;   // cycles with desc_ready low

  task automatic run_last_slot();
    int          contexts [$];
    int          four_ends [$];
    int          no_ends [$];
    byte_queue_t writes [5];
    int          lengths [5][$];
    ingest_page  plan [$];

    four_ends = {1023, 2047, 3071, 4095};
    writes[0] = shaped_write(rng, PAGE_BYTES, four_ends);
    lengths[0] = {1024, 1024, 1024, 1024};
    writes[1] = shaped_write(rng, PAGE_BYTES, no_ends);
    lengths[1] = {PAGE_BYTES};
    writes[2] = shaped_write(rng, 2 * PAGE_BYTES, four_ends);
    lengths[2] = {1024, 1024, 1024, 1024, PAGE_BYTES};
    writes[3] = shaped_write(rng, 2 * PAGE_BYTES, four_ends);
    lengths[3] = {1024, 1024, 1024, 1024, PAGE_BYTES};
    writes[4] = shaped_write(rng, 2 * PAGE_BYTES, {4000, PAGE_BYTES + 1000, PAGE_BYTES + 2100, PAGE_BYTES + 3200});
    lengths[4] = {4001, 1096, 1100, 1100, 895};
    for (int w = 0; w < 5; w++) begin
      if (!lengths_match(writes[w], lengths[w], $sformatf("last slot write %0d", w))) begin
        fail($sformatf("the crafted data for last slot write %0d does not give the intended chunks", w));
      end
    end

    pick_contexts(contexts, 5, -1);
    plan.push_back(good_page(contexts[0], page_of(writes[0], 0), 1'b1));
    plan.push_back(good_page(contexts[1], page_of(writes[1], 0), 1'b1));
    plan.push_back(good_page(contexts[2], page_of(writes[2], 0), 1'b0));
    plan.push_back(good_page(contexts[3], page_of(writes[3], 0), 1'b0));
    plan.push_back(good_page(contexts[4], page_of(writes[4], 0), 1'b0));
    plan.push_back(good_page(contexts[4], page_of(writes[4], 1), 1'b1));
    plan.push_back(good_page(contexts[2], page_of(writes[2], 1), 1'b1));
    plan.push_back(good_page(contexts[3], page_of(writes[3], 1), 1'b1));

    set_ready(READY_LOW, 0);
    send_all(plan);
    repeat (LAST_SLOT_HOLD) @(negedge clk);
    drain();
  endtask

  task automatic run_backpressure();
    int         contexts [$];
    ingest_page plan [$];
    bit         traffic_done;

    run_last_slot();
    run_overtake();

    pick_contexts(contexts, 2, -1);
    plan.push_back(random_good_page(contexts[0], 1'b0));
    plan.push_back(random_good_page(contexts[0], 1'b0));
    plan.push_back(random_good_page(contexts[0], 1'b0));
    plan.push_back(random_good_page(contexts[1], 1'b0));
    plan.push_back(random_good_page(contexts[0], 1'b0));
    plan.push_back(random_good_page(contexts[0], 1'b0));
    plan.push_back(random_good_page(contexts[1], 1'b1));
    plan.push_back(random_good_page(contexts[0], 1'b1));

    traffic_done = 1'b0;
    fork
      begin
        send_all(plan);
        traffic_done = 1'b1;
      end
      begin
        set_ready(READY_LOW, 0);
        repeat (6000) @(negedge clk);
        set_ready(READY_RANDOM, 40);
        repeat (1500) @(negedge clk);
        set_ready(READY_LOW, 0);
        repeat (5000) @(negedge clk);
        set_ready(READY_RANDOM, 15);
        repeat (3000) @(negedge clk);
        while (!traffic_done || model.pending() > 0) begin
          set_ready(READY_LOW, 0);
          repeat (2000 + ready_rng.below(2000)) @(negedge clk);
          set_ready(READY_RANDOM, 50);
          repeat (1000) @(negedge clk);
        end
      end
    join
  endtask

  // CHUNK ENDS AT PAGE AND WRITE ENDS
  function automatic bit lengths_match(input byte_queue_t data, input int expected [$], input string name);
    chunk_model  scratch;
    int          seen [$];
    string       text;

    scratch = new();
    for (int p = 0; p < data.size() / PAGE_BYTES; p++) begin
      scratch.add_page(0, page_of(data, p), p == data.size() / PAGE_BYTES - 1);
    end
    text = "";
    for (int i = 0; i < scratch.expected[0].size(); i++) begin
      seen.push_back(descriptor_length(scratch.expected[0][i]));
      text = {text, $sformatf(" %0d", seen[i])};
    end
    $display("%s: chunk lengths%s", name, text);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (seen[i]) begin
      if (seen[i] != expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic byte_queue_t constant_write(input byte unsigned value, input int pages);
    byte_queue_t data;
    repeat (pages * PAGE_BYTES) data.push_back(value);
    return data;
  endfunction

  localparam int FIXED_WRITES  = 6;
  localparam int CLOSE_WRITES  = FIXED_WRITES + 8;
  localparam int FORCED_PAGES  = 6;

  task automatic run_close();
    byte_queue_t writes [CLOSE_WRITES];
    string       names [CLOSE_WRITES];
    int          lengths [CLOSE_WRITES][$];
    int          contexts [$];
    int          no_ends [$];
    ingest_page  plan [$];

    // Four content ends in the close page, then the close
    writes[0] = shaped_write(rng, 2 * PAGE_BYTES, {1500, 4696, 5720, 6744, 7768});
    names[0] = "four ends and close";
    lengths[0] = {1501, 3196, 1024, 1024, 1024, 423};

    writes[1] = shaped_write(rng, PAGE_BYTES, {4092});
    names[1] = "content end in the last beat";
    lengths[1] = {4093, 3};

    writes[2] = shaped_write(rng, PAGE_BYTES, {2000, 4095});
    names[2] = "content end on the last byte";
    lengths[2] = {2001, 2095};

    // The hash of constant data settles at minus the byte's gear value after
    // 32 bytes. Only 0xF1 passes the mask there, so it cuts every 1 KiB, and
    // every other value runs to the forced end at 16 KiB.
    writes[3] = constant_write(8'hF1, 2);
    names[3] = "constant 0xF1";
    lengths[3] = {1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024};

    writes[4] = constant_write(8'h00, 5);
    names[4] = "constant 0x00";
    lengths[4] = {16384, 4096};

    writes[5] = shaped_write(rng, 5 * PAGE_BYTES, no_ends);
    names[5] = "no content end";
    lengths[5] = {16384, 4096};

    // The first chunk leaves 16383 - k bytes open at the start of page 5, so
    // the forced end falls on byte k of that page's first beat, where the
    // chunker compares the length loaded from its state SRAM.
    for (int k = 0; k < 8; k++) begin
      writes[FIXED_WRITES + k] = shaped_write(rng, FORCED_PAGES * PAGE_BYTES, {4096 + k});
      names[FIXED_WRITES + k] = $sformatf("forced end on byte %0d of a page", k);
      lengths[FIXED_WRITES + k] = {4097 + k, MAX_CHUNK, 4095 - k};
    end

    for (int w = 0; w < CLOSE_WRITES; w++) begin
      if (!lengths_match(writes[w], lengths[w], names[w])) begin
        fail($sformatf("the crafted data for case '%s' does not give the intended chunks", names[w]));
      end
    end

    // Round robin over the writes, one page at a time
    pick_contexts(contexts, CLOSE_WRITES, -1);
    for (int p = 0; p < FORCED_PAGES; p++) begin
      for (int w = 0; w < CLOSE_WRITES; w++) begin
        int pages;
        pages = writes[w].size() / PAGE_BYTES;
        if (p < pages) begin
          plan.push_back(good_page(contexts[w], page_of(writes[w], p), p == pages - 1));
        end
      end
    end
    send_all(plan);

    // The last forced-end write left 16376 bytes in its context's state
    // SRAM, which no later load may see.
    run_isolation(contexts[CLOSE_WRITES - 1]);
  endtask

  // CONTEXT ISOLATION
  // Every context opens a write and then closes it in the reverse order, so
  // each close page loads its state right after another context's close.
  // The chunk end on byte 100 of that page is only legal with the loaded
  // length of 2000. The context that closes first opens last, right after
  // the other 63 have opened, while its SRAM word still holds the stale state.
  task automatic run_isolation(input int last_context);
    byte_queue_t data;
    int          order [$];
    ingest_page  plan [$];

    data = shaped_write(rng, 2 * PAGE_BYTES, {2095, 4196});
    if (!lengths_match(data, {2096, 2101, 3995}, "isolation")) begin
      fail("the crafted data for the isolation case does not give the intended chunks");
    end

    for (int i = 1; i <= CONTEXTS; i++) begin
      order.push_back((last_context + i) % CONTEXTS);
    end
    foreach (order[i]) begin
      plan.push_back(good_page(order[i], page_of(data, 0), 1'b0));
    end
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      plan.push_back(good_page(order[i], page_of(data, 1), 1'b1));
    end
    send_all(plan);
  endtask

  // MALFORMED PAGES
  localparam int MALFORMED_PLANNED = 9;

  // A write without the W1C bit leaves INGEST_ERROR set (the BIST bits are
  // read-only), and the W1C leaves MALFORMED_COUNT as it was
  task automatic clear_ingest_error();
    check_status();
    cfg_write(STATUS_ADDRESS, 32'h7);
    check_status();
    cfg_write(STATUS_ADDRESS, 32'(1 << INGEST_ERROR));
    status_expected[INGEST_ERROR] = 1'b0;
    check_status();
    expect_register(MALFORMED_ADDRESS, 32'(malformed_pages), "MALFORMED_COUNT");
  endtask

  task automatic run_malformed();
    int         contexts [$];
    ingest_page plan [$];
    int         a;
    int         b;
    int         c;

    pick_contexts(contexts, 3, -1);
    a = contexts[0];
    b = contexts[1];
    c = contexts[2];

    plan.push_back(random_good_page(a, 1'b0));
    plan.push_back(short_page(rng, a, 300, 1'b0));
    plan.push_back(random_good_page(a, 1'b0));        // must start from the state before the short page
    plan.push_back(short_page(rng, b, 1, 1'b0));      // one beat of another context between two pages of a
    plan.push_back(random_good_page(a, 1'b0));
    plan.push_back(random_good_page(b, 1'b0));
    plan.push_back(long_page(rng, b, 600));           // two pages: 512 beats, then 88
    plan.push_back(random_good_page(a, 1'b0));
    plan.push_back(switching_page(rng, a, c, 200));
    plan.push_back(random_good_page(c, 1'b0));
    plan.push_back(short_page(rng, a, 1, 1'b0));
    plan.push_back(short_page(rng, b, 1, 1'b0));
    plan.push_back(short_page(rng, c, 1, 1'b0));
    plan.push_back(random_good_page(b, 1'b0));
    plan.push_back(short_page(rng, a, 100, 1'b1));    // tuser must not close the write
    plan.push_back(random_good_page(a, 1'b0));
    send_all(plan);

    repeat (50) @(negedge clk);
    if (malformed_pages != MALFORMED_PLANNED) begin
      fail($sformatf("the testbench cut %0d malformed pages, %0d planned", malformed_pages,
                     MALFORMED_PLANNED));
    end
    expect_register(MALFORMED_ADDRESS, 32'(malformed_pages), "MALFORMED_COUNT");
    clear_ingest_error();

    plan.delete();
    plan.push_back(random_good_page(a, 1'b1));
    plan.push_back(random_good_page(b, 1'b1));
    plan.push_back(random_good_page(c, 1'b1));
    send_all(plan);
  endtask

  // CORE RESET IN TRAFFIC
  logic [31:0] held_value = '0;
  bit          held_done = 1'b0;
  longint      held_ack_cycle = 0;

  task automatic start_held_read(input logic [11:0] address);
    held_done = 1'b0;
    fork
      begin
        cfg_read(address, held_value);
        held_ack_cycle = cfg_ack_cycle;
        held_done = 1'b1;
      end
    join_none
  endtask

  // Checked after the falling edge of clk, once the driver has put up the
  // beat for the next rising edge
  function automatic bit transfers_waiting(input int minimum_pages);
    return good_pages >= minimum_pages && page_beat_count >= 64 && page_beat_count < 448
        && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && desc_valid === 1'b1;
  endfunction

  task automatic wait_for_transfers(input int minimum_pages);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #((period_ps * 7 / 10) * 1ps);
      waited++;
    end while (!transfers_waiting(minimum_pages) && waited < 50000);
    if (waited >= 50000) begin
      fail("no cycle with both a beat and a descriptor waiting came before the reset");
    end
  endtask

  // rst_n falls between the driver's falling edge and the rising edge that
  // would move the waiting beat. desc_ready rises in the same instant, so
  // only the reset can stop the waiting descriptor too.
  task automatic reset_in_traffic(input int minimum_pages, input int hold_cycles, input bit read_before);
    longint release_cycle;

    set_ready(READY_LOW, 0);
    wait_for_transfers(minimum_pages);
    if (read_before) begin
      start_held_read(PAGE_COUNT_ADDRESS);
      wait (cfg_req === 1'b1);
      @(posedge cfg_clk);
      wait_for_transfers(minimum_pages);
      if (held_done) begin
        fail("the register read ended before rst_n was asserted");
      end
    end
    set_ready(READY_HIGH, 100);
    desc_ready = 1'b1;
    rst_n = 1'b0;
    $display("rst_n asserted at cycle %0d with a beat and a descriptor waiting", cycle);

    if (!read_before) begin
      repeat (2) @(posedge cfg_clk);
      start_held_read(DESC_COUNT_ADDRESS);
    end
    repeat (hold_cycles) @(posedge clk);
    if (held_done) begin
      fail("a register access completed while rst_n was asserted");
    end
    set_core_reset(1'b1);
    release_cycle = cycle;

    wait (held_done);
    if (held_ack_cycle < release_cycle) begin
      fail("the held register access was acknowledged before rst_n was released");
    end
    if (held_value !== 32'd0) begin
      fail($sformatf("the register read held by the reset returned %h, not the post-reset 0", held_value));
    end
  endtask

  task automatic run_reset_core();
    int         contexts [$];
    ingest_page opening [$];
    ingest_page middle [$];
    ingest_page closing [$];

    pick_contexts(contexts, 2, -1);
    for (int p = 0; p < 6; p++) begin
      opening.push_back(random_good_page(contexts[0], 1'b0));
      opening.push_back(random_good_page(contexts[1], 1'b0));
      if (p == 1) begin
        opening.push_back(short_page(rng, contexts[0], 40, 1'b0));
      end
    end
    for (int p = 0; p < 8; p++) begin
      middle.push_back(random_good_page(contexts[p % 2], 1'b0));
    end
    closing.push_back(random_good_page(contexts[0], 1'b0));
    closing.push_back(random_good_page(contexts[1], 1'b1));
    closing.push_back(random_good_page(contexts[0], 1'b1));

    // Pauses on tvalid keep pages in flight until descriptors wait
    valid_gap_percent = 40;
    fork
      begin
        send_until_reset(opening);
        send_until_reset(middle);
        send_all(closing);
      end
      begin
        reset_in_traffic(3, 24, 1'b1);
        set_ready(READY_RANDOM, 30);
        repeat (1000) @(negedge clk);
        reset_in_traffic(1, 30, 1'b0);
        set_ready(READY_RANDOM, 70);
      end
    join
    valid_gap_percent = 0;

    // The first episode stops the second engine of each lane, whose page
    // comes later. In the second the first pages drain before desc_ready
    // falls, so the first engine stops on its next page.
    reset_with_digests(LANES * 2, 0);
    reset_with_digests(LANES * 3, LANES * 2);

    closing.delete();
    closing.push_back(random_good_page(contexts[0], 1'b0));
    closing.push_back(random_good_page(contexts[0], 1'b1));
    send_all(closing);
  endtask

  // RESET WITH DIGESTS WAITING
  // Constant 0xF1 cuts every 1 KiB. With desc_ready low the lane queues fill
  // and an engine stops on a finished digest, which the reset must drop.
  localparam int DIGEST_WAIT = 6000;   // the last page's engine fills its queue

  task automatic reset_with_digests(input int pages, input int ready_pages);
    int contexts [$];

    pick_contexts(contexts, pages, -1);
    for (int p = 0; p < pages; p++) begin
      set_ready(p < ready_pages ? READY_HIGH : READY_LOW, 0);
      send_page(good_page(contexts[p], constant_page(8'hF1), 1'b0));
    end
    repeat (DIGEST_WAIT) @(negedge clk);

    set_core_reset(1'b0);
    repeat (20) @(negedge clk);
    set_core_reset(1'b1);
    set_ready(READY_HIGH, 100);
    repeat (100) @(negedge clk);
  endtask

  // CORE RESET PULSES
  // Each pulse falls and rises between two rising clk edges, while the lanes
  // hold finished descriptors and desc_ready is low. The block must clear as
  // for a long reset, and every descriptor of the pages after it must leave.
  // The third pulse spans the falling edge, where the drivers change.
  localparam int PULSE_OFFSETS [4] = '{100, 700, 300, 520};   // ps after a rising clk edge
  localparam int PULSE_WIDTHS  [4] = '{50, 20, 400, 400};     // ps

  task automatic pulse_core_reset(input int offset_ps, input int width_ps);
    if (offset_ps + width_ps >= period_ps) begin
      fail($sformatf("a %0d ps rst_n pulse %0d ps after a rising edge would span the next one", width_ps,
                     offset_ps));
      return;
    end
    @(posedge clk);
    #(offset_ps * 1ps);
    rst_n = 1'b0;
    #(width_ps * 1ps);
    rst_n = 1'b1;
    $display("rst_n pulse of %0d ps, %0d ps after the rising clk edge of cycle %0d", width_ps, offset_ps, cycle);
  endtask

  task automatic reset_pulse(input int offset_ps, input int width_ps);
    int         contexts [$];
    ingest_page plan [$];

    // Queued descriptors
    pick_contexts(contexts, 3, -1);
    set_ready(READY_LOW, 0);
    for (int p = 0; p < 3; p++) begin
      send_page(good_page(contexts[p], constant_page(8'hF1), 1'b0));
    end
    repeat (DIGEST_WAIT) @(negedge clk);
    if (desc_valid !== 1'b1) begin
      fail("no descriptor was waiting at desc_valid before the rst_n pulse");
    end

    pulse_core_reset(offset_ps, width_ps);
    set_ready(READY_HIGH, 100);
    repeat (20) @(negedge clk);
    check_counters();

    // Traffic after the pulse
    pick_contexts(contexts, 3, -1);
    for (int p = 0; p < 6; p++) begin
      plan.push_back(random_good_page(contexts[p % 3], p >= 3));
    end
    send_all(plan);
    drain();
    check_counters();
  endtask

  // The sweep stops at the first pulse that leaves a fault, because the
  // traffic of the next one would meet a stuck block. A BIST must still
  // complete after it.
  task automatic run_reset_pulse();
    int errors_before;
    int march_cycles;

    foreach (PULSE_WIDTHS[i]) begin
      errors_before = errors;
      reset_pulse(PULSE_OFFSETS[i], PULSE_WIDTHS[i]);
      if (errors > errors_before) begin
        break;
      end
    end
    run_bist(22'd0, good_pages, 1'b0, march_cycles);
  endtask

  // REGISTER PORT RESET IN TRAFFIC
  // Starts an access and asserts cfg_rst_n between cfg_clk edges, either two
  // cycles into it or just after cfg_ack rose, and then makes the first
  // access after the release in its first cycle.
  task automatic cfg_reset_during_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                         input bit at_acknowledge);
    bit done;
    done = 1'b0;
    fork
      begin
        logic [31:0] ignored;
        cfg_access(write, address, data, ignored);
        done = 1'b1;
      end
    join_none
    wait (cfg_req === 1'b1);
    if (at_acknowledge) begin
      do begin
        @(posedge cfg_clk);
        #1ps;
      end while (cfg_ack !== 1'b1 && !done);
    end else begin
      repeat (2) @(posedge cfg_clk);
    end
    #((CFG_PERIOD_PS / 4) * 1ps);
    cfg_rst_n = 1'b0;
    wait (done);
    if (!cfg_aborted) begin
      fail("the register access was acknowledged although cfg_rst_n fell before its acknowledge edge");
    end
    repeat (6) @(posedge cfg_clk);
    set_cfg_reset(1'b1);

    expect_register(ID_ADDRESS, ID_VALUE, "ID after cfg_rst_n");
  endtask

  // A cfg_rst_n pulse that falls and rises between two cfg_clk edges must
  // still cut the access in flight, and an acknowledge that was already high
  // must not come back after it. Each read takes one pulse, a cycle later
  // each time.
  localparam int PULSE_DELAYS = 10;   // cfg_clk cycles after the request

  task automatic cfg_reset_pulses();
    for (int delay = 1; delay <= PULSE_DELAYS; delay++) begin
      bit done;
      done = 1'b0;
      fork
        begin
          logic [31:0] ignored;
          cfg_access(1'b0, ID_ADDRESS, 32'd0, ignored);
          done = 1'b1;
        end
      join_none
      wait (cfg_req === 1'b1);
      repeat (delay) @(posedge cfg_clk);
      #1ps;
      if (!done) begin
        #((CFG_PERIOD_PS / 4) * 1ps);
        cfg_rst_n = 1'b0;
        #((CFG_PERIOD_PS / 8) * 1ps);
        cfg_rst_n = 1'b1;
        #1ps;
        if (cfg_ack !== 1'b0) begin
          fail("cfg_ack is high again after a short cfg_rst_n pulse");
        end
      end
      wait (done);
      repeat (4) @(posedge cfg_clk);
    end
    expect_register(ID_ADDRESS, ID_VALUE, "ID after short cfg_rst_n pulses");
  endtask

  task automatic run_reset_cfg();
    int         contexts [$];
    ingest_page plan [$];

    pick_contexts(contexts, 3, -1);
    plan.push_back(short_page(rng, contexts[2], 77, 1'b0));
    for (int p = 0; p < 12; p++) begin
      plan.push_back(random_good_page(contexts[p % 3], p >= 9));
    end

    set_ready(READY_RANDOM, 80);
    fork
      send_all(plan);
      begin
        repeat (1500) @(negedge clk);
        cfg_reset_during_access(1'b0, PAGE_COUNT_ADDRESS, 32'd0, 1'b0);
        expect_register(ENGINES_ADDRESS, ENGINES_RESET, "ENGINES after cfg_rst_n");

        // A write cut by the reset takes effect completely or not at all
        status_unknown[INGEST_ERROR] = 1'b1;
        cfg_reset_during_access(1'b1, STATUS_ADDRESS, 32'(1 << INGEST_ERROR), 1'b1);
        check_status();
        cfg_write(STATUS_ADDRESS, 32'(1 << INGEST_ERROR));
        status_expected[INGEST_ERROR] = 1'b0;
        status_unknown[INGEST_ERROR] = 1'b0;
        check_status();

        cfg_reset_pulses();
      end
    join
  endtask

  // REGISTER ACCESS ACROSS A CORE RESET
  // rst_n falls a set time after the edge that raises cfg_req and is released
  // HELD_RESET_PS later. The fall steps by a quarter cfg_clk period from an
  // eighth past the request edge, so that it keeps clear of the cfg_clk edges,
  // to a period past the acknowledge of an access without a reset.
  localparam int HELD_RESET_PS      = 40000;
  localparam int IDLE_BIST_PATIENCE = BIST_CYCLE_LIMIT + BIST_OVERHEAD_CYCLES;

  realtime request_time = 0.0;
  realtime reset_time = 0.0;
  realtime release_time = 0.0;

  task automatic access_across_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     input int offset_ps, output logic [31:0] value);
    logic [31:0] result;
    fork
      cfg_access(write, address, data, result);
      begin
        wait (cfg_req === 1'b1);
        request_time = $realtime;
        #(offset_ps * 1ps);
        rst_n = 1'b0;
        reset_time = $realtime;
        #(HELD_RESET_PS * 1ps);
        set_core_reset(1'b1);
        release_time = $realtime;
      end
    join
    value = result;
  endtask

  // An access acknowledged before the fall is over and keeps its pre-reset
  // answer. Any other must wait for the release and see the cleared block.
  task automatic read_across_reset(input int context_id, input int offset_ps);
    logic [31:0] value;
    logic [31:0] pages;
    string       access;

    send_page(random_good_page(context_id, 1'b0));
    repeat (20) @(negedge clk);
    pages = 32'(good_pages);
    access_across_reset(1'b0, PAGE_COUNT_ADDRESS, 32'd0, offset_ps, value);
    access = $sformatf("a read of PAGE_COUNT with rst_n asserted %0.3f ns after the request",
                       offset_ps / 1000.0);

    if (cfg_ack_time < request_time) begin
      return;
    end
    if (cfg_ack_time < reset_time) begin
      if (value !== pages) begin
        fail($sformatf("%s was acknowledged before the reset with %h, not %h", access, value, pages));
      end
    end else if (cfg_ack_time < release_time) begin
      fail($sformatf("%s was acknowledged %0.3f ns into the reset with %h", access, cfg_ack_time - reset_time,
                     value));
    end else if (value !== 32'd0) begin
      fail($sformatf("%s returned %h after the release, not the post-reset 0", access, value));
    end
  endtask

  task automatic bist_across_reset(input int offset_ps);
    logic [31:0] value;
    longint      start_cycle;
    string       access;

    access_across_reset(1'b1, CONTROL_ADDRESS, 32'd1, offset_ps, value);
    access = $sformatf("a BIST start with rst_n asserted %0.3f ns after the request", offset_ps / 1000.0);

    if (cfg_ack_time < request_time) begin
      return;
    end
    if (cfg_ack_time < reset_time) begin
      check_status();
      return;
    end
    if (cfg_ack_time < release_time) begin
      fail($sformatf("%s was acknowledged %0.3f ns into the reset", access, cfg_ack_time - reset_time));
    end

    cfg_read(STATUS_ADDRESS, value);
    if (!value[BIST_BUSY] && !value[BIST_DONE]) begin
      fail($sformatf("STATUS reads %h after %s, so the start was lost", value, access));
      return;
    end
    start_cycle = cycle;
    while ((value[BIST_BUSY] || !value[BIST_DONE]) && cycle - start_cycle < IDLE_BIST_PATIENCE) begin
      cfg_read(STATUS_ADDRESS, value);
    end
    if (value[BIST_BUSY] || !value[BIST_DONE]) begin
      fail($sformatf("the BIST after %s did not finish within %0d cycles", access, IDLE_BIST_PATIENCE));
      return;
    end

    if (model.restart_all()) begin
      status_expected[CHUNK_LOST] = 1'b1;
    end
    status_expected[BIST_DONE] = 1'b1;
    check_status();
    expect_register(BIST_RESULT_ADDRESS, 32'd0, "BIST_RESULT after a start held by rst_n");
  endtask

  task automatic run_reset_register();
    int contexts [$];
    int usual_ps;
    int last_ps;

    // Access without a reset
    pick_contexts(contexts, 1, -1);
    send_page(random_good_page(contexts[0], 1'b0));
    repeat (20) @(negedge clk);
    fork
      expect_register(PAGE_COUNT_ADDRESS, 32'(good_pages), "PAGE_COUNT after one page");
      begin
        wait (cfg_req === 1'b1);
        request_time = $realtime;
      end
    join
    usual_ps = int'((cfg_ack_time - request_time) * 1000.0);
    $display("a register access without a reset is acknowledged %0d ps after its request", usual_ps);
    last_ps = usual_ps + CFG_PERIOD_PS;

    for (int offset_ps = CFG_PERIOD_PS / 8; offset_ps <= last_ps; offset_ps += CFG_PERIOD_PS / 4) begin
      read_across_reset(contexts[0], offset_ps);
    end
    for (int offset_ps = CFG_PERIOD_PS / 8; offset_ps <= last_ps; offset_ps += CFG_PERIOD_PS / 4) begin
      bist_across_reset(offset_ps);
    end
  endtask

  // MEMORY BIST
  // Faulty SRAMs from +sram_fault, by the same substring rule as the models
  function automatic logic [21:0] fault_bits();
    string       patterns;
    string       pattern;
    int          first;
    bit          matched;
    logic [21:0] bits;

    bits = 22'd0;
    if (!$value$plusargs("sram_fault=%s", patterns)) begin
      return bits;
    end
    first = 0;
    for (int i = 0; i <= patterns.len(); i++) begin
      if (i == patterns.len() || patterns[i] == ",") begin
        pattern = patterns.substr(first, i - 1);
        matched = 1'b0;
        for (int s = 0; s < SRAMS; s++) begin
          if (pattern.len() > 0 && contains(sram_name(s), pattern)) begin
            bits[s] = 1'b1;
            matched = 1'b1;
          end
        end
        if (!matched) begin
          fail($sformatf("fault pattern '%s' names no SRAM of the testbench's list", pattern));
        end
        first = i + 1;
      end
    end
    return bits;
  endfunction

  // Returns the March length read from BIST_CYCLES. With second_start, a
  // start written well into the March must be ignored, so the whole run
  // may take the March and a little overhead only.
  task automatic run_bist(input logic [21:0] expected, input int pages_before, input bit second_start,
                          output int march_cycles);
    logic [31:0] value;
    bit          busy_seen;
    bit          second_sent;
    longint      start_cycle;
    longint      done_cycle;

    cfg_write(CONTROL_ADDRESS, 32'd1);
    start_cycle = cycle;
    $display("BIST started at cycle %0d after %0d pages", cycle, good_pages);
    busy_seen = 1'b0;
    second_sent = !second_start;
    do begin
      cfg_read(STATUS_ADDRESS, value);
      busy_seen |= value[BIST_BUSY];
      if (value[BIST_BUSY] && !second_sent && cycle - start_cycle >= SECOND_START_CYCLES) begin
        cfg_write(CONTROL_ADDRESS, 32'd1);
        second_sent = 1'b1;
      end
    end while ((value[BIST_BUSY] || !value[BIST_DONE]) && cycle - start_cycle < BIST_PATIENCE);
    done_cycle = cycle;
    $display("BIST_DONE read at cycle %0d", cycle);
    if (!busy_seen) begin
      fail("STATUS.BIST_BUSY was never seen set");
    end
    if (done_cycle - start_cycle >= BIST_PATIENCE) begin
      fail("BIST did not finish");
    end

    // Pages after the start wait for the end, so the model still holds the pre-BIST state
    if (good_pages > pages_before) begin
      fail($sformatf("%0d pages were accepted during BIST", good_pages - pages_before));
    end
    if (model.restart_all()) begin
      status_expected[CHUNK_LOST] = 1'b1;
    end
    status_expected[BIST_DONE] = 1'b1;
    status_expected[BIST_FAIL] = |expected;
    bist_result_expected = expected;

    check_status();
    expect_register(BIST_RESULT_ADDRESS, 32'(expected), "BIST_RESULT");
    expect_register(CONTROL_ADDRESS, 32'd0, "CONTROL");
    cfg_read(BIST_CYCLES_ADDRESS, value);
    march_cycles = int'(value);
    $display("FIGURE bist_cycles %0d", value);
    if (value == 32'd0 || value > BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST_CYCLES is %0d, expected 1 to %0d", value, BIST_CYCLE_LIMIT));
    end
    if (second_start && done_cycle - start_cycle > longint'(march_cycles) + BIST_OVERHEAD_CYCLES) begin
      fail($sformatf("BIST took %0d cycles for a %0d-cycle March, so the second start was not ignored",
                     done_cycle - start_cycle, march_cycles));
    end
  endtask

  // MARCH AT THE SRAM PINS
  // The SRAM models log their enabled cycles. In an idle block each SRAM must
  // see the March alone, 10 operations a word, and the partitions' Marches
  // must start in the same cycle. The top's own controller starts a cycle
  // ahead, because the partitions register bist_start at their pins.
  localparam int TOP_LEAD_CYCLES = 1;

  task automatic run_idle_bist(input logic [21:0] expected, input bit second_start, output int march_cycles);
    longint      start [SRAMS];
    int          count [SRAMS];
    int          words [SRAMS];
    logic [21:0] seen;

    sram_test_pkg::start_log();
    run_bist(expected, good_pages, second_start, march_cycles);
    sram_test_pkg::logging = 1'b0;

    seen = '0;
    foreach (sram_test_pkg::accesses[path]) begin
      for (int s = 0; s < SRAMS; s++) begin
        if (sram_at(path, s)) begin
          seen[s] = 1'b1;
          start[s] = sram_test_pkg::first_access[path] + (s >= 18 ? TOP_LEAD_CYCLES : 0);
          count[s] = sram_test_pkg::accesses[path];
          words[s] = sram_test_pkg::words[path];
        end
      end
    end

    for (int s = 0; s < SRAMS; s++) begin
      if (!seen[s]) begin
        fail($sformatf("%s was not enabled during BIST", sram_name(s)));
      end else begin
        if (count[s] != 10 * words[s]) begin
          fail($sformatf("%s was enabled in %0d cycles of an idle BIST, the March needs %0d", sram_name(s),
                         count[s], 10 * words[s]));
        end
        if (seen[0] && start[s] != start[0]) begin
          fail($sformatf("the March of %s started %0d cycles after that of %s", sram_name(s),
                         start[s] - start[0], sram_name(0)));
        end
      end
    end
  endtask

  // FAULT KINDS
  // Each faulty SRAM then takes a stuck bit in each sixteen-bit compare
  // group in turn, so that no group of the comparator is left unchecked, and
  // last a coupling fault that only the March's downward elements find.
  localparam int STUCK_PASSES = 16;
  localparam int STUCK_STRIDE = 17;   // one bit in each group of a 256-bit word

  task automatic run_fault_kinds(input logic [21:0] expected);
    int march_cycles;

    for (int pass = 0; pass < STUCK_PASSES; pass++) begin
      sram_test_pkg::stuck_bit = STUCK_STRIDE * pass;
      run_idle_bist(expected, 1'b0, march_cycles);
    end
    sram_test_pkg::fault_kind = sram_test_pkg::FAULT_COUPLING;
    run_idle_bist(expected, 1'b0, march_cycles);

    sram_test_pkg::fault_kind = sram_test_pkg::FAULT_STUCK;
    sram_test_pkg::stuck_bit = 0;
  endtask

  // The injected fault is bit 0 of word 1 stuck at 1, and it stays after
  // BIST. Traffic here avoids context 1 and keeps bit 0 of the first 64
  // bytes of every page at 1, so that the fault cannot change a descriptor.
  function automatic ingest_page fault_safe_page(input int context_id, input bit close);
    page_t data;
    data = random_page(rng);
    for (int i = 0; i < 64; i++) begin
      data[i][0] = 1'b1;
    end
    return good_page(context_id, data, close);
  endfunction

  // Contexts one address bit away from context 1 run two pages of constant
  // 0xF1, which leave an open length of zero after the first page. One that
  // reached the faulty word 1 would load a length of 1 and cut a byte early.
  task automatic run_fault_neighbours();
    ingest_page plan [$];

    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 6; b++) begin
        plan.push_back(good_page(1 ^ (1 << b), constant_page(8'hF1), p == 1));
      end
    end
    send_all(plan);
    drain();
  endtask

  task automatic run_mbist();
    logic [21:0] expected;
    int          contexts [$];
    ingest_page  opening [$];
    ingest_page  closing [$];
    int          march_cycles;
    int          stop_page;

    expected = fault_bits();
    $display("BIST_RESULT expected %h", expected);

    // IDLE
    run_idle_bist(expected, 1'b1, march_cycles);
    repeat (3000) @(negedge clk);
    check_status();

    // IN TRAFFIC
    pick_contexts(contexts, 2, 1);
    for (int p = 0; p < 3; p++) begin
      opening.push_back(fault_safe_page(contexts[0], 1'b0));
      opening.push_back(fault_safe_page(contexts[1], 1'b0));
    end
    closing.push_back(fault_safe_page(contexts[1], 1'b0));
    closing.push_back(fault_safe_page(contexts[0], 1'b0));
    closing.push_back(fault_safe_page(contexts[1], 1'b1));
    closing.push_back(fault_safe_page(contexts[0], 1'b1));
    stop_page = opening.size();

    set_ready(READY_RANDOM, 70);
    fork
      begin
        send_all(opening);
        send_all(closing);
      end
      begin
        while (!(good_pages == stop_page - 1 && page_beat_count >= 64)) begin
          @(negedge clk);
        end
        run_bist(expected, stop_page, 1'b0, march_cycles);
      end
    join

    // The flop on s_axis_tready can let the first beat of the next page in
    // at the boundary, so the check is on that page's end
    if (page_end_cycles[stop_page] - page_end_cycles[stop_page - 1] < march_cycles) begin
      fail($sformatf("the page after the BIST start ended %0d cycles after the one before, within the %0d-cycle March",
                     page_end_cycles[stop_page] - page_end_cycles[stop_page - 1], march_cycles));
    end
    drain();
    check_status();
    cfg_write(STATUS_ADDRESS, 32'(1 << CHUNK_LOST));
    status_expected[CHUNK_LOST] = 1'b0;

    if (expected != 22'd0) begin
      run_fault_neighbours();
    end

    // SCAN BYPASS OF THE READ DATA
    // With test_mode high every SRAM read returns the write data registered a
    // cycle earlier, which for a March read is the value that the read
    // expects. BIST must then pass on all 22 SRAMs, faulty ones included, so
    // this checks each wrapper's bypass register bit by bit.
    @(negedge clk);
    test_mode = 1'b1;
    run_idle_bist(22'd0, 1'b0, march_cycles);
    @(negedge clk);
    test_mode = 1'b0;

    if (expected != 22'd0) begin
      run_fault_kinds(expected);
    end
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    int          contexts [$];

    // Reset values
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(CONTROL_ADDRESS, 32'd0, "CONTROL");
    check_status();
    expect_register(ENGINES_ADDRESS, ENGINES_RESET, "ENGINES");
    expect_register(BIST_CYCLES_ADDRESS, 32'd0, "BIST_CYCLES");
    check_counters();

    // Read-only registers ignore writes
    read_only = {ID_ADDRESS, BIST_RESULT_ADDRESS, MALFORMED_ADDRESS, PAGE_COUNT_ADDRESS,
                  DESC_COUNT_ADDRESS, BIST_CYCLES_ADDRESS, ENGINES_ADDRESS, LANE_PAGES_ADDRESS,
                  LANE_PAGES_ADDRESS + 12'h4, LANE_PAGES_ADDRESS + 12'h8, LANE_PAGES_ADDRESS + 12'hC};
    foreach (read_only[i]) begin
      cfg_write(read_only[i], 32'hFFFFFFFF);
    end
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    expect_register(ENGINES_ADDRESS, ENGINES_RESET, "ENGINES after a write");
    expect_register(BIST_CYCLES_ADDRESS, 32'd0, "BIST_CYCLES after a write");
    check_counters();

    // CONTROL bits other than BIST_START do nothing
    cfg_write(CONTROL_ADDRESS, 32'hFFFFFFFE);
    expect_register(CONTROL_ADDRESS, 32'd0, "CONTROL");
    check_status();

    // Unmapped addresses read zero and ignore writes
    unmapped = {12'h034, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFFFFFF);
      expect_register(unmapped[i], 32'd0, "unmapped address");
    end
    expect_register(12'h002, 32'd0, "unaligned address");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after unmapped writes");
    check_status();

    // W1C of INGEST_ERROR
    send_page(short_page(rng, 5, 10, 1'b0));
    repeat (50) @(negedge clk);
    clear_ingest_error();

    // Counters follow traffic
    pick_contexts(contexts, 1, -1);
    send_page(random_good_page(contexts[0], 1'b0));
    send_page(random_good_page(contexts[0], 1'b1));
    drain();
    check_counters();

    // Back-to-back accesses
    for (int i = 0; i < 8; i++) begin
      cfg_write(12'h0F0, 32'(i));
      expect_register(ID_ADDRESS, ID_VALUE, "ID in back-to-back accesses");
      expect_register(ENGINES_ADDRESS, ENGINES_RESET, "ENGINES in back-to-back accesses");
    end
  endtask

  function automatic int counted(input logic [11:0] address);
    return (address == PAGE_COUNT_ADDRESS) ? good_pages : descriptors_seen;
  endfunction

  // A counter read in traffic gives a value that it held during the access.
  // One count of slack below allows for the counter's own pipeline.
  task automatic expect_counter(input logic [11:0] address, input string name);
    int          low;
    logic [31:0] value;

    low = counted(address);
    cfg_read(address, value);
    if (value + 32'd1 < 32'(low) || value > 32'(counted(address))) begin
      fail($sformatf("%s reads %0d in traffic, outside %0d to %0d", name, value, low, counted(address)));
    end
  endtask

  // RANDOM TRAFFIC
  localparam int RANDOM_PAGES = 40;

  task automatic run_random();
    int         contexts [$];
    bit         open [int];
    ingest_page plan [$];
    int         context_id;
    bit         traffic_done;

    pick_contexts(contexts, 6, -1);
    context_id = contexts[0];
    for (int p = 0; p < RANDOM_PAGES; p++) begin
      bit close;
      if (rng.chance(50)) begin
        context_id = contexts[rng.below(contexts.size())];
      end
      close = rng.chance(20);
      plan.push_back(random_good_page(context_id, close));
      if (close) begin
        open.delete(context_id);
      end else begin
        open[context_id] = 1'b1;
      end
    end
    foreach (open[c]) begin
      plan.push_back(random_good_page(c, 1'b1));
    end

    valid_gap_percent = 5;
    traffic_done = 1'b0;
    fork
      begin
        foreach (plan[i]) begin
          if (rng.chance(20)) begin
            pause_ingest(50 + rng.below(300));
          end
          send_page(plan[i]);
        end
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        case (ready_rng.below(3))
          0: set_ready(READY_HIGH, 100);
          1: set_ready(READY_LOW, 0);
          default: set_ready(READY_RANDOM, 20 + ready_rng.below(70));
        endcase
        repeat (300 + ready_rng.below(2500)) @(negedge clk);
      end
      while (!traffic_done) begin
        expect_counter(PAGE_COUNT_ADDRESS, "PAGE_COUNT");
        expect_counter(DESC_COUNT_ADDRESS, "DESC_COUNT");
        repeat (150) @(negedge cfg_clk);
      end
    join
    valid_gap_percent = 0;
  endtask

  // MAIN
  initial begin
    string test_names [$];
    int    first;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    gap_rng = new(seed + 1);
    ready_rng = new(seed + 2);
    period_ps = clock_period_ps();

    test_mode = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'd0;
    s_axis_tid = 6'd0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 12'd0;
    cfg_wdata = 32'd0;
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    if (!sha256_pkg::self_test()) begin
      fail("the SHA-256 reference does not give the FIPS 180-4 example digests");
    end

    // A run may name several tests, separated by commas, which follow each
    // other without a reset. Sign-off allows only twelve runs of the bench.
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    start_up();
    foreach (test_names[i]) begin
      case (test_names[i])
        "workload": run_workload();
        "single": run_single();
        "backpressure": run_backpressure();
        "close": run_close();
        "malformed": run_malformed();
        "reset_core": run_reset_core();
        "reset_cfg": run_reset_cfg();
        "reset_pulse": run_reset_pulse();
        "reset_register": run_reset_register();
        "mbist": run_mbist();
        "registers": run_registers();
        "random": run_random();
        default: fail($sformatf("unknown test '%s'", test_names[i]));
      endcase

      drain();
      check_counters();
    end
    finish_run();
  end

endmodule

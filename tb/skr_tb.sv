module skr_tb;
  import skr_tb_pkg::*;

  localparam int CSR_READY_LIMIT = 8;
  localparam int ENABLE_DELAY    = 8;

  // A reset pin reaches the logic through the second synchroniser flop, and the handshake outputs
  // fall after the edge that loads it, so transfers can happen at the first two edges of a reset
  // and none after. On release the logic leaves reset at the second edge and sweeps during the
  // 256 cycles after it, so every core output is low up to edge 258 and fill_ready is high at
  // edge 259.
  localparam int SWEEP_END_EDGE = RESET_SYNC_STAGES + CORE_SWEEP_CYCLES;

  // CLOCKS AND RESETS
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  real  period_ns;
  real  half_low_ns;
  real  half_high_ns;
  real  control_ns;
  real  lead_ns;

  // DUT PORTS
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [159:0] fill_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [39:0]  miss_data;
  logic         pair_valid;
  logic         pair_ready;
  logic [191:0] pair_data;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  skr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_data   (miss_data),
    .pair_valid  (pair_valid),
    .pair_ready  (pair_ready),
    .pair_data   (pair_data),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  skr_tb_fetch u_fetch (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_data  (miss_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data)
  );

  skr_tb_pairs u_pairs (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_ready (pair_ready),
    .pair_data  (pair_data)
  );

  skr_tb_axi u_axi (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp)
  );

  // CLOCK GENERATION
  // cfg_clk toggles at every clk rising edge, so it rises at every other one.
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    half_low_ns  = (period_ps / 2) / 1000.0;
    half_high_ns = (period_ps - period_ps / 2) / 1000.0;
    control_ns   = half_high_ns / 4.0;
    lead_ns      = half_low_ns / 8.0;
    clk          = 1'b0;
    cfg_clk      = 1'b0;
    forever begin
      #(half_low_ns);
      clk     = 1'b1;
      cfg_clk = !cfg_clk;
      #(half_high_ns);
      clk     = 1'b0;
    end
  end

  // Test code runs a little after each rising edge, drivers at the falling edge, and monitors
  // sample at the rising edge. Verilator lets a suspended process's assignment reach a flop at
  // the same edge, so nothing is driven at a rising edge.
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(control_ns);
  endtask

  // CASE DATA
  string        case_folder;
  string        case_name;
  logic [143:0] requests [0:4095];
  int           request_count;
  logic [15:0]  request_tag [0:4095];
  int           accept_cycle [0:4095];

  function automatic void load_requests(input string name);
    string path;
    int    handle;
    path   = {case_folder, "/", name, "/requests.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_error($sformatf("case %s: cannot open %s", name, path));
      request_count = 0;
      return;
    end
    $fclose(handle);
    for (int line = 0; line < 4096; line++) requests[line] = '0;
    $readmemh(path, requests);
    request_count = -1;
    for (int line = 0; line < 4096; line++) begin
      if (&requests[line]) begin
        request_count = line;
        break;
      end
    end
    if (request_count < 0) begin
      bench_error($sformatf("case %s: requests.hex has no end mark", name));
      request_count = 0;
    end
  endfunction

  task automatic load_case(input string name);
    case_name = name;
    load_requests(name);
    u_fetch.load(case_folder, name);
    u_pairs.load(case_folder, name, request_count);
  endtask

  // REQUEST DRIVER
  int          offer_list [$];
  bit          offering;
  bit          request_taken;
  bit          gap_loaded;
  int          gap_left;
  bit          ignore_gaps;
  bit          hold_offers;
  int          fixed_gap;   // idle cycles between offers, or -1 for the case's own gaps
  int          offer_request;
  logic [15:0] offer_tag;
  logic [15:0] tag_counter;

  // Tags step by an odd constant, so every tag bit toggles and none repeats within 65,536 offers.
  function automatic logic [15:0] new_tag();
    logic [15:0] tag;
    do begin
      tag_counter = tag_counter + 16'd1;
      tag         = tag_counter * 16'h9E37;
    end while (u_pairs.tag_state[tag] != 0);
    return tag;
  endfunction

  always @(negedge clk) begin
    if (request_taken) begin
      offering      = 1'b0;
      request_taken = 1'b0;
    end
    if (!offering && !hold_offers && offer_list.size() > 0) begin
      if (!gap_loaded) begin
        gap_left   = ignore_gaps ? 0 :
                     (fixed_gap >= 0 ? fixed_gap : int'(requests[offer_list[0]][143:128]));
        gap_loaded = 1'b1;
      end
      if (ignore_gaps) gap_left = 0;
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        offer_request = offer_list.pop_front();
        offer_tag     = new_tag();
        req_data      = {offer_tag, requests[offer_request][111:0]};
        offering      = 1'b1;
        gap_loaded    = 1'b0;
      end
    end
    req_valid = offering;
  end

  function automatic void offer(input int first, input int count);
    for (int index = first; index < first + count; index++) offer_list.push_back(index);
  endfunction

  // REVOKED ITEM
  // Requests taken while an item is being revoked may still use it, and those taken after its
  // invalidation was answered must end in its error pair alone.
  byte        fault_mode;
  logic [3:0] fault_code;
  int         fault_requests [3];   // taken in each fault mode

  // CORE PORT MONITOR
  int  cycle;
  int  requests_accepted;
  int  lookup_requests;
  bit  requests_disabled;
  int  core_reset_edges;
  int  sweep_edges;
  bit  sweeping;
  bit  core_ready;
  int  sweep_length;
  int  last_accept_cycle;
  bit  edge_one_busy;
  string edge_one_ports;
  int  early_transfers;
  int  first_accept_sweep;
  bit  valid_at_sweep_end;
  int  rise_cycle;

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (settled_seen && req_ready != settled_ready)
      bench_error("req_ready changed between clk edges");

    if (req_valid && req_ready) begin
      u_pairs.start(offer_tag, offer_request, cycle);
      u_pairs.expect_fault(offer_tag, fault_mode, fault_code);
      fault_requests[fault_mode]++;
      request_tag[offer_request]  = offer_tag;
      accept_cycle[offer_request] = cycle;
      requests_accepted++;
      if (requests[offer_request][15:0] != 16'd0) lookup_requests++;
      request_taken     = 1'b1;
      last_accept_cycle = cycle;
      if (first_accept_sweep < 0) first_accept_sweep = cycle;
      if (requests_disabled)
        bench_error($sformatf("request tag %h accepted while CTRL.ENABLE is 0", offer_tag));
    end else if (requests_disabled && req_ready) begin
      bench_error("req_ready high while CTRL.ENABLE is 0");
    end

    if (!rst_n) begin
      core_reset_edges++;
      sweeping    = 1'b1;
      core_ready  = 1'b0;
      sweep_edges = 0;
      if (core_reset_edges == 1) begin
        edge_one_busy  = req_valid && fill_valid && miss_valid && miss_ready && pair_valid &&
                         pair_ready;
        edge_one_ports = $sformatf("req_valid %0d fill_valid %0d miss_valid %0d miss_ready %0d pair_valid %0d pair_ready %0d",
                                   req_valid, fill_valid, miss_valid, miss_ready, pair_valid,
                                   pair_ready);
      end
      if (core_reset_edges <= RESET_SYNC_STAGES)
        early_transfers += int'(req_valid && req_ready) + int'(fill_valid && fill_ready) +
                           int'(miss_valid && miss_ready) + int'(pair_valid && pair_ready);
      if (core_reset_edges > RESET_SYNC_STAGES &&
          (req_ready || fill_ready || miss_valid || pair_valid))
        bench_error($sformatf("clk edge %0d of rst_n low: req_ready %0d fill_ready %0d miss_valid %0d pair_valid %0d",
                              core_reset_edges, req_ready, fill_ready, miss_valid, pair_valid));
    end else begin
      core_reset_edges = 0;
      if (sweeping) begin
        sweep_edges++;
        if (sweep_edges == 1) begin
          rise_cycle         = cycle;
          requests_accepted  = 0;
          lookup_requests    = 0;
          first_accept_sweep = -1;
        end
        if (req_ready || fill_ready || miss_valid || pair_valid) begin
          if (sweep_edges <= SWEEP_END_EDGE) begin
            bench_error($sformatf("clk edge %0d after rst_n rose, inside the sweep: req_ready %0d fill_ready %0d miss_valid %0d pair_valid %0d",
                                  sweep_edges, req_ready, fill_ready, miss_valid, pair_valid));
            sweeping = 1'b0;
          end else if (fill_ready) begin
            sweeping           = 1'b0;
            core_ready         = 1'b1;
            sweep_length       = sweep_edges;
            valid_at_sweep_end = req_valid;
          end
        end
        if (sweeping && sweep_edges == SWEEP_END_EDGE + 1) begin
          bench_error($sformatf("fill_ready still low at clk edge %0d after rst_n rose, the first edge after the sweep",
                                sweep_edges));
          sweeping = 1'b0;
        end
      end else if (!fill_ready) begin
        bench_error("fill_ready low outside a core reset and its sweep");
      end
    end
  end

  real settle_ns;
  bit  settled_ready;
  bit  settled_seen;

  always @(posedge clk) begin
    #(settle_ns);
    settled_ready = req_ready;
    settled_seen  = 1'b1;
  end

  // RESETS
  // Handshake outputs may change only after a clock edge, never at a reset pin.
  task automatic assert_resets(input bit core, input bit configuration);
    logic [3:0] core_outputs;
    logic [4:0] csr_outputs;
    #(period_ns - control_ns - lead_ns);
    core_outputs = {req_ready, fill_ready, miss_valid, pair_valid};
    csr_outputs  = {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid};
    if (core) rst_n = 1'b0;
    if (configuration) cfg_rst_n = 1'b0;
    #(lead_ns / 2.0);
    if ({req_ready, fill_ready, miss_valid, pair_valid} != core_outputs)
      bench_error($sformatf("core handshake outputs changed when a reset pin fell, before any clk edge: req_ready fill_ready miss_valid pair_valid %b became %b",
                            core_outputs, {req_ready, fill_ready, miss_valid, pair_valid}));
    if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} != csr_outputs)
      bench_error($sformatf("csr handshake outputs changed when a reset pin fell, before any clock edge: awready wready arready bvalid rvalid %b became %b",
                            csr_outputs,
                            {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid}));
    step(1);
  endtask

  task automatic release_resets(input bit core, input bit configuration);
    #(period_ns - control_ns - lead_ns);
    if (core) rst_n = 1'b1;
    if (configuration) cfg_rst_n = 1'b1;
    step(1);
  endtask

  // next clk edge also a cfg_clk edge
  task automatic align_cfg();
    if (cfg_clk) step(1);
  endtask

  task automatic wait_core_ready(input int limit = 600);
    int waited;
    waited = 0;
    while (!core_ready) begin
      step(1);
      waited++;
      if (waited > limit) begin
        bench_error("core not ready after its reset");
        return;
      end
    end
  endtask

  // Fills are held from two cycles before the reset, so none meets the reset in flight.
  task automatic core_reset(input int low_cycles = 8, input bit with_config = 1'b0);
    u_fetch.pause = 1'b1;
    step(2);
    if (with_config) align_cfg();
    assert_resets(1'b1, with_config);
    step(low_cycles);
    if (with_config) align_cfg();
    release_resets(1'b1, with_config);
    u_fetch.pause = 1'b0;
    wait_core_ready();
  endtask

  task automatic config_reset(input int low_cycles = 8);
    align_cfg();
    assert_resets(1'b0, 1'b1);
    step(2 * low_cycles);
    align_cfg();
    release_resets(1'b0, 1'b1);
  endtask

  // WAITING
  task automatic wait_offered(input int limit);
    int waited;
    waited = 0;
    while (offer_list.size() > 0 || offering) begin
      step(1);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("case %s: %0d requests still not accepted after %0d cycles",
                              case_name, offer_list.size() + offering, limit));
        return;
      end
    end
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    // A miss can still wait to be sent after the request that made it has ended on an earlier
    // fault, so the port is drained too.
    while (offer_list.size() > 0 || offering || u_pairs.active_count > 0 || !u_fetch.idle() ||
           miss_valid) begin
      step(1);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("case %s: not finished after %0d cycles: %0d to offer, %0d in flight:%s; fetch %s",
                              case_name, limit, offer_list.size() + offering,
                              u_pairs.active_count, u_pairs.active_summary(),
                              u_fetch.record_summary()));
        return;
      end
    end
    step(24);
    if (pair_valid || !req_ready)
      bench_error($sformatf("case %s: every request finished, yet pair_valid %0d req_ready %0d",
                            case_name, pair_valid, req_ready));
  endtask

  task automatic play(input int first, input int count, input int limit);
    offer(first, count);
    wait_quiet(limit);
  endtask

  // REGISTERS
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    u_axi.read(address, value, response);
    if (response != RESP_OKAY)
      bench_error($sformatf("csr read of %h: response %0d", address, response));
  endtask

  task automatic expect_counter(input logic [11:0] address, input string name, input int value);
    logic [31:0] data;
    read_register(address, data);
    if (data != value)
      bench_error($sformatf("case %s: %s reads %0d, the bench counted %0d", case_name, name, data,
                            value));
  endtask

  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] key_misses;
    logic [31:0] page_misses;
    logic [31:0] miss_status;

    step(16);
    expect_counter(REG_REQUESTS, "REQUESTS", requests_accepted);
    expect_counter(REG_PAIRS, "PAIRS", u_pairs.pairs);
    expect_counter(REG_ERROR_PAIRS, "ERROR_PAIRS", u_pairs.error_pairs);
    expect_counter(REG_MISSES, "MISSES", u_fetch.misses);
    expect_counter(REG_FILLS, "FILLS", u_fetch.fills_taken);
    expect_counter(REG_FILLS_DROPPED, "FILLS_DROPPED", u_fetch.fills_dropped);
    read_register(REG_KCC_HITS, hits);
    read_register(REG_KCC_MISSES, key_misses);
    read_register(REG_PTC_MISSES, page_misses);
    if (key_misses < u_fetch.misses_by_kind[KIND_KEY])
      bench_error($sformatf("case %s: KCC_MISSES %0d below the %0d key misses sent", case_name,
                            key_misses, u_fetch.misses_by_kind[KIND_KEY]));
    if (page_misses < u_fetch.misses_by_kind[KIND_TRANSLATION])
      bench_error($sformatf("case %s: PTC_MISSES %0d below the %0d translation misses sent",
                            case_name, page_misses, u_fetch.misses_by_kind[KIND_TRANSLATION]));
    if (hits + key_misses < lookup_requests)
      bench_error($sformatf("case %s: %0d key lookups counted for %0d requests", case_name,
                            hits + key_misses, lookup_requests));
    read_register(REG_MISS_STATUS, miss_status);
    if (int'(miss_status[4:0]) != u_fetch.tags_in_use() || miss_status[9:8] != u_fetch.epoch)
      bench_error($sformatf("case %s: MISS_STATUS %h, the bench has %0d tags in use in epoch %0d",
                            case_name, miss_status, u_fetch.tags_in_use(), u_fetch.epoch));
    $display("case %s: %0d requests, %0d pairs (%0d errors), %0d misses, %0d fills, %0d dropped, counters match",
             case_name, requests_accepted, u_pairs.pairs, u_pairs.error_pairs, u_fetch.misses,
             u_fetch.fills_taken, u_fetch.fills_dropped);
  endtask

  // cold and warm pass
  task automatic run_case(input string name, input int limit, input int passes = 2);
    bit          warm;
    logic [31:0] hits [2];
    logic [31:0] key_misses [2];
    logic [31:0] page_misses [2];
    int          misses_before;
    int          lookups;
    string       culprit;

    core_reset();
    load_case(name);
    u_fetch.clear_item_counts();
    play(0, request_count, limit);
    if (passes > 1) begin
      warm = warm_pass_fits();
      if (warm) read_lookup_counters(hits[0], key_misses[0], page_misses[0]);
      misses_before = u_fetch.misses;
      play(0, request_count, limit);
      if (warm) begin
        read_lookup_counters(hits[1], key_misses[1], page_misses[1]);
        lookups = 0;
        for (int request = 0; request < request_count; request++)
          lookups += key_lookups(request);
        if (u_fetch.misses != misses_before || key_misses[1] != key_misses[0] ||
            page_misses[1] != page_misses[0] || hits[1] - hits[0] != lookups) begin
          first_extra_lookup_search(culprit);
          bench_error($sformatf("case %s warm pass: %0d misses sent, %0d key and %0d translation misses counted, %0d hits for %0d key lookups%s",
                                name, u_fetch.misses - misses_before,
                                key_misses[1] - key_misses[0], page_misses[1] - page_misses[0],
                                hits[1] - hits[0], lookups, culprit));
        end else
          $display("case %s warm pass: no miss, %0d key lookups all hits", name, lookups);
      end
    end
    check_counters();
  endtask

  // lookup culprit search
  task automatic first_extra_lookup_search(output string found);
    logic [31:0] opening [3];
    logic [31:0] closing [3];
    found = "; each request alone makes exactly its own lookups, so the extra ones come from requests that meet";
    for (int request = 0; request < request_count; request++) begin
      read_lookup_counters(opening[0], opening[1], opening[2]);
      play(request, 1, 20000);
      read_lookup_counters(closing[0], closing[1], closing[2]);
      if (closing[0] - opening[0] != key_lookups(request) || closing[1] != opening[1] ||
          closing[2] != opening[2]) begin
        found = $sformatf("; first: request %0d (key %h offset %h length %0d) alone made %0d hits, %0d key and %0d translation misses for %0d key lookups",
                          request, requests[request][111:80], requests[request][79:16],
                          requests[request][15:0], closing[0] - opening[0], closing[1] - opening[1],
                          closing[2] - opening[2], key_lookups(request));
        return;
      end
    end
  endtask

  task automatic read_lookup_counters(output logic [31:0] hits, output logic [31:0] key_misses,
                                      output logic [31:0] page_misses);
    read_register(REG_KCC_HITS, hits);
    read_register(REG_KCC_MISSES, key_misses);
    read_register(REG_PTC_MISSES, page_misses);
  endtask

  // A warm pass must hit everything when the case expects no error pair, no fill of its cold pass
  // failed, and the items it used fit the caches: at most four keys per KCC set, and one layout
  // or translation per LDC or PTC entry.
  function automatic bit warm_pass_fits();
    int           keys_in_set [int];
    bit           entry_used [int];
    logic [1:0]   kind;
    logic [31:0]  id;
    logic [175:0] word;
    int           entry;

    for (int line = 0; line < u_pairs.expected_count; line++)
      if (u_pairs.expected[line][167:164] != 0) return 1'b0;
    foreach (u_fetch.item_misses[item]) begin
      kind = item[33:32];
      id   = item[31:0];
      word = u_fetch.item_word(kind, id);
      if (word[167:160] != 0) return 1'b0;
      if (kind == KIND_TRANSLATION && word[51:40] != 0) return 1'b0;
      if (kind == KIND_KEY) begin
        entry = int'(id[7:0]);
        keys_in_set[entry] = keys_in_set.exists(entry) ? keys_in_set[entry] + 1 : 1;
        if (keys_in_set[entry] > 4) return 1'b0;
      end else begin
        entry = (kind == KIND_LAYOUT) ? int'(id[8:0]) : 4096 + int'(id[9:0]);
        if (entry_used.exists(entry)) return 1'b0;
        entry_used[entry] = 1'b1;
      end
    end
    return 1'b1;
  endfunction

  // CONTEXT DECODING
  // key lookups of one request
  function automatic int key_lookups(input int request);
    logic [127:0] context0;
    logic [127:0] context1;
    logic [127:0] layout0;
    logic [127:0] layout1;
    int           count;
    context0 = u_fetch.payload(KIND_KEY, requests[request][111:80]);
    count    = 1;
    if (context0[127:126] != 2'd2) return count;
    layout0  = u_fetch.payload(KIND_LAYOUT, context0[125:94]);
    context1 = u_fetch.payload(KIND_KEY, context0[93:62]);
    count    = count + 1 + layout0[2];
    if (context1[127:126] != 2'd2) return count;
    layout1  = u_fetch.payload(KIND_LAYOUT, context1[125:94]);
    return count + 1 + layout1[2];
  endfunction

  // FIGURES
  // Steady state runs from the 100th to the last-but-100th request completion of a pass, so
  // the pipeline fill at the start and the drain at the end are left out.
  function automatic int completions_per_kcycle();
    int count;
    int first;
    int last;
    count = u_pairs.done_cycles.size();
    if (count < 300) return 0;
    first = 99;
    last  = count - 101;
    return ((last - first) * 1000) / (u_pairs.done_cycles[last] - u_pairs.done_cycles[first]);
  endfunction

  function automatic int pairs_per_kcycle();
    int count;
    int start;
    int stop;
    int pairs_inside;
    count = u_pairs.done_cycles.size();
    if (count < 300) return 0;
    start        = u_pairs.done_cycles[99];
    stop         = u_pairs.done_cycles[count - 101];
    pairs_inside = 0;
    foreach (u_pairs.pair_cycles[index])
      if (u_pairs.pair_cycles[index] > start && u_pairs.pair_cycles[index] <= stop)
        pairs_inside++;
    return (pairs_inside * 1000) / (stop - start);
  endfunction

  `include "skr_tb_tests.svh"

  // WATCHDOG
  initial begin
    int watchdog_cycles;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 400000;
    repeat (watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL watchdog: still running after %0d cycles", watchdog_cycles);
    $finish;
  end

  // MAIN SEQUENCE
  string test_name;

  initial begin
    logic [31:0] seed;

    rst_n              = 1'b0;
    cfg_rst_n          = 1'b0;
    req_valid          = 1'b0;
    req_data           = '0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    offering           = 1'b0;
    request_taken      = 1'b0;
    gap_loaded         = 1'b0;
    gap_left           = 0;
    ignore_gaps        = 1'b0;
    hold_offers        = 1'b0;
    fixed_gap          = -1;
    offer_request      = 0;
    offer_tag          = '0;
    tag_counter        = '0;
    cycle              = 0;
    requests_accepted  = 0;
    lookup_requests    = 0;
    requests_disabled  = 1'b0;
    core_reset_edges   = 0;
    sweep_edges        = 0;
    sweeping           = 1'b1;
    core_ready         = 1'b0;
    sweep_length       = 0;
    last_accept_cycle  = 0;
    edge_one_busy      = 1'b0;
    edge_one_ports     = "";
    early_transfers    = 0;
    first_accept_sweep = -1;
    valid_at_sweep_end = 1'b0;
    rise_cycle         = 0;
    settle_ns          = 0.05;
    settled_ready      = 1'b0;
    settled_seen       = 1'b0;
    request_count      = 0;
    case_name          = "none";
    fault_mode         = FAULT_NONE;
    fault_code         = 4'd0;
    fault_requests     = '{0, 0, 0};
    for (int index = 0; index < 4096; index++) begin
      request_tag[index]  = '0;
      accept_cycle[index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "examples";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 32'd1;
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 1;
    u_fetch.set_seed(seed);
    u_pairs.ready_gen.state = seed ^ 32'h1F2E3D4C;
    u_axi.b_ready_gen.mode  = READY_HIGH;
    u_axi.r_ready_gen.mode  = READY_HIGH;

    // power-up reset
    #(1.0);
    u_fetch.settle_ns = control_ns / 2.0;
    u_pairs.settle_ns = control_ns / 2.0;
    u_axi.settle_ns   = control_ns / 2.0;
    settle_ns         = control_ns / 2.0;
    step(8);
    align_cfg();
    release_resets(1'b1, 1'b1);
    wait_core_ready();

    case (test_name)
      "examples":     test_examples();
      "layouts":      test_layouts();
      "errors":       test_errors();
      "misses":       test_misses();
      "backpressure": test_backpressure();
      "resets":       test_resets();
      "csr":          test_csr();
      "workload":     test_workload();
      "latency":      test_latency();
      "dr10":         test_dr10();
      "separate":     test_separate();
      "random":       test_random();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors", test_name, error_count);
    end
    $finish;
  end

endmodule

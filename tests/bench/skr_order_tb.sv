// Testbench for the KCC victim order and the kinds of layout misses.
module skr_order_tb;
  import skr_tb_pkg::*;

  localparam int FILL_DELAY   = 4;
  localparam int QUIET_CYCLES = 24;
  localparam int PHASE_LIMIT  = 3000;
  localparam int SWEEP_LIMIT  = 12000;
  localparam int SWEEP_PASSES = 10;
  localparam int ROUNDS       = 14;

  // CLOCKS AND RESETS
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  real  period_ns;
  real  half_low_ns;
  real  half_high_ns;
  real  control_ns;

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

  // CLOCK GENERATION
  // cfg_clk toggles at every clk rising edge, so it rises at every other one.
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    half_low_ns  = (period_ps / 2) / 1000.0;
    half_high_ns = (period_ps - period_ps / 2) / 1000.0;
    control_ns   = half_high_ns / 4.0;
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

  // Test code runs a little after each rising edge and drivers change inputs at the falling
  // edge, so no input moves at a rising edge.
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #(control_ns);
  endtask

  // ITEM STORE
  logic [127:0] key_context [logic [31:0]];
  logic [63:0]  layout_word [logic [31:0]];
  logic [39:0]  frame_of    [logic [31:0]];

  function automatic logic [127:0] direct_context(input logic [31:0] page_list,
                                                  input logic [16:0] start);
    return {2'd1, 5'd12, page_list, 40'd1048576, start, 32'd0};
  endfunction

  function automatic logic [127:0] signature_context(input logic [31:0] layout,
                                                     input logic [31:0] data_key,
                                                     input logic [31:0] guard_key);
    return {2'd2, layout, data_key, guard_key, 30'd16};
  endfunction

  // CACHE MODEL
  // The KCC tree bits of a set are {upper, lower, pair}. The pair bit points at ways 0 and 1
  // when 0, lower at way 1 when 1, upper at way 3 when 1.
  logic [31:0] kcc_key   [256][4];
  bit          kcc_valid [256][4];
  logic [2:0]  kcc_bits  [256];
  logic [31:0] ldc_id    [512];
  bit          ldc_valid [512];
  logic [31:0] ptc_id    [1024];
  bit          ptc_valid [1024];
  string       model_note;

  function automatic void clear_model();
    for (int set = 0; set < 256; set++) begin
      kcc_bits[set] = 3'b000;
      for (int way = 0; way < 4; way++) begin
        kcc_key[set][way]   = '0;
        kcc_valid[set][way] = 1'b0;
      end
    end
    for (int entry = 0; entry < 512; entry++) ldc_valid[entry] = 1'b0;
    for (int entry = 0; entry < 1024; entry++) ptc_valid[entry] = 1'b0;
  endfunction

  function automatic int kcc_way(input logic [31:0] key);
    for (int way = 0; way < 4; way++)
      if (kcc_valid[key[7:0]][way] && kcc_key[key[7:0]][way] == key) return way;
    return -1;
  endfunction

  function automatic int kcc_victim(input logic [7:0] set);
    if (!kcc_bits[set][0]) return kcc_bits[set][1] ? 1 : 0;
    return kcc_bits[set][2] ? 3 : 2;
  endfunction

  function automatic void kcc_access(input logic [7:0] set, input int way);
    if (way < 2) begin
      kcc_bits[set][0] = 1'b1;
      kcc_bits[set][1] = (way == 0);
    end else begin
      kcc_bits[set][0] = 1'b0;
      kcc_bits[set][2] = (way == 2);
    end
  endfunction

  function automatic string describe_set(input logic [7:0] set);
    string text;
    text = $sformatf("set %02h ways", set);
    for (int way = 0; way < 4; way++)
      text = {text, kcc_valid[set][way] ? $sformatf(" %h", kcc_key[set][way]) : " empty"};
    return {text, $sformatf(", victim way %0d", kcc_victim(set))};
  endfunction

  // EXPECTED MISSES
  // Each entry is {kind, identifier}, in the order the model meets them.
  logic [33:0] expected_misses [$];

  function automatic void look_up_key(input logic [31:0] key);
    logic [7:0] set;
    int         way;
    set = key[7:0];
    way = kcc_way(key);
    if (way >= 0) begin
      kcc_access(set, way);
      return;
    end
    way = kcc_victim(set);
    if (kcc_valid[set][way])
      model_note = {model_note, $sformatf("; the model put key %h into set %02h way %0d over %h",
                                          key, set, way, kcc_key[set][way])};
    kcc_key[set][way]   = key;
    kcc_valid[set][way] = 1'b1;
    kcc_access(set, way);
    expected_misses.push_back({KIND_KEY, key});
  endfunction

  function automatic void look_up_layout(input logic [31:0] layout);
    if (ldc_valid[layout[8:0]] && ldc_id[layout[8:0]] == layout) return;
    ldc_valid[layout[8:0]] = 1'b1;
    ldc_id[layout[8:0]]    = layout;
    expected_misses.push_back({KIND_LAYOUT, layout});
  endfunction

  function automatic void look_up_translation(input logic [31:0] id);
    if (ptc_valid[id[9:0]] && ptc_id[id[9:0]] == id) return;
    ptc_valid[id[9:0]] = 1'b1;
    ptc_id[id[9:0]]    = id;
    expected_misses.push_back({KIND_TRANSLATION, id});
  endfunction

  // Every page here is 4 KiB, and every range stays inside one page.
  function automatic logic [63:0] physical(input logic [127:0] direct, input logic [63:0] offset);
    logic [63:0] address;
    logic [31:0] id;
    address = {43'd0, direct[48:32], 4'd0} + offset;
    id      = direct[120:89] + 32'(address >> 12);
    look_up_translation(id);
    return {12'd0, frame_of[id], 12'd0} + (address & 64'hFFF);
  endfunction

  // Only 512 B blocks are used, and every request lies inside block 0 of its key.
  function automatic logic [191:0] resolve(input logic [15:0] tag, input logic [31:0] key,
                                           input logic [63:0] offset, input logic [15:0] length);
    logic [127:0] outer;
    logic [127:0] data;
    logic [127:0] guard;
    logic [63:0]  layout;
    logic [63:0]  data_address;
    logic [63:0]  guard_address;
    logic [15:0]  guard_length;

    outer = key_context[key];
    look_up_key(key);
    if (outer[127:126] == 2'd1)
      return {tag, 8'd0, 4'd0, 2'd0, 1'b0, 1'b1, physical(outer, offset), 64'd0, length, 16'd0};

    layout = layout_word[outer[125:94]];
    look_up_layout(outer[125:94]);
    data = key_context[outer[93:62]];
    look_up_key(outer[93:62]);
    guard_length = layout[1] ? 16'd16 : 16'd8;
    data_address = physical(data, offset);
    if (layout[2]) begin
      guard = key_context[outer[61:30]];
      look_up_key(outer[61:30]);
      guard_address = physical(guard, 64'd0);
    end else begin
      guard_address = physical(data, 64'd512);
    end
    return {tag, 8'd0, 4'd0, 2'd1, 1'b0, 1'b1, data_address, guard_address, length, guard_length};
  endfunction

  // REQUEST DRIVER
  logic [127:0] offer_words [$];
  int           offer_gaps  [$];
  bit           request_taken;
  logic [15:0]  tag_counter;

  always @(negedge clk) begin
    if (request_taken) begin
      req_valid     = 1'b0;
      request_taken = 1'b0;
    end
    if (!req_valid && offer_words.size() > 0) begin
      if (offer_gaps[0] > 0) begin
        offer_gaps[0] = offer_gaps[0] - 1;
      end else begin
        req_data  = offer_words.pop_front();
        void'(offer_gaps.pop_front());
        req_valid = 1'b1;
      end
    end
  end

  // PAIR CHECKER
  logic [191:0] expected_pair [logic [15:0]];
  int           pairs_open;
  int           pairs_seen;

  task automatic send(input logic [31:0] key, input logic [63:0] offset, input logic [15:0] length,
                      input int gap = 0);
    logic [15:0] tag;
    tag_counter = tag_counter + 16'd1;
    tag         = tag_counter * 16'h9E37;
    expected_pair[tag] = resolve(tag, key, offset, length);
    pairs_open++;
    offer_words.push_back({tag, key, offset, length});
    offer_gaps.push_back(gap);
  endtask

  // FETCH MODEL
  logic [159:0] fill_queue [$];
  int           fill_due   [$];
  bit           fill_taken;
  bit           fills_held;
  bit           tag_busy   [16];
  logic [39:0]  miss_log   [$];
  int           cycle;

  function automatic logic [127:0] fill_payload(input logic [1:0] kind, input logic [31:0] id);
    case (kind)
      KIND_KEY:    return key_context[id];
      KIND_LAYOUT: return {64'd0, layout_word[id]};
      default:     return {76'd0, 12'd0, frame_of[id]};
    endcase
  endfunction

  function automatic bit stored(input logic [1:0] kind, input logic [31:0] id);
    case (kind)
      KIND_KEY:         return key_context.exists(id);
      KIND_LAYOUT:      return layout_word.exists(id);
      KIND_TRANSLATION: return frame_of.exists(id);
      default:          return 1'b0;
    endcase
  endfunction

  // Keys, layouts and translations here never share an identifier.
  function automatic string identifier_owner(input logic [31:0] id);
    if (key_context.exists(id)) return "a key, whose misses have kind 0";
    if (layout_word.exists(id)) return "a layout, whose misses have kind 1";
    if (frame_of.exists(id)) return "a translation, whose misses have kind 2";
    return "which names no item";
  endfunction

  // PORT MONITORS
  always @(posedge clk) begin
    logic [1:0]  kind;
    logic [3:0]  index;
    logic [31:0] id;
    logic [15:0] tag;

    cycle = cycle + 1;

    if (req_valid && req_ready) request_taken = 1'b1;

    if (fill_valid && fill_ready) begin
      fill_taken                  = 1'b1;
      tag_busy[fill_data[155:152]] = 1'b0;
    end

    if (miss_valid && miss_ready) begin
      kind  = miss_data[39:38];
      index = miss_data[35:32];
      id    = miss_data[31:0];
      miss_log.push_back(miss_data);
      if (!stored(kind, id))
        bench_error($sformatf("miss %h has kind %0d and identifier %h, %s", miss_data, kind, id,
                              identifier_owner(id)));
      if (miss_data[37:36] != 2'd0)
        bench_error($sformatf("miss %h carries epoch %0d, expected 0", miss_data,
                              miss_data[37:36]));
      if (tag_busy[index])
        bench_error($sformatf("miss %h uses index %0d, which is still outstanding", miss_data,
                              index));
      tag_busy[index] = 1'b1;
      fill_queue.push_back({miss_data[39:32], 8'h00, 16'h0000, fill_payload(kind, id)});
      fill_due.push_back(cycle + FILL_DELAY);
    end

    if (pair_valid && pair_ready) begin
      tag = pair_data[191:176];
      pairs_seen++;
      if (!expected_pair.exists(tag)) begin
        bench_error($sformatf("pair with no open request: %s", describe_pair(pair_data)));
      end else begin
        if (pair_data != expected_pair[tag])
          bench_error($sformatf("pair %s, expected %s", describe_pair(pair_data),
                                describe_pair(expected_pair[tag])));
        expected_pair.delete(tag);
        pairs_open--;
      end
    end
  end

  always @(negedge clk) begin
    if (fill_taken) begin
      fill_valid = 1'b0;
      fill_taken = 1'b0;
    end
    if (!fill_valid && !fills_held && fill_queue.size() > 0 && fill_due[0] <= cycle) begin
      fill_data  = fill_queue.pop_front();
      void'(fill_due.pop_front());
      fill_valid = 1'b1;
    end
  end

  // PHASE CHECKS
  int phase_start;

  function automatic void begin_phase();
    expected_misses.delete();
    model_note  = "";
    phase_start = miss_log.size();
  endfunction

  function automatic bit busy();
    return offer_words.size() > 0 || req_valid || pairs_open > 0 || fill_queue.size() > 0 ||
           fill_valid || miss_valid;
  endfunction

  function automatic string describe_item(input logic [33:0] item);
    case (item[33:32])
      KIND_KEY:    return $sformatf("key %h (%s)", item[31:0], describe_set(item[7:0]));
      KIND_LAYOUT: return $sformatf("layout %h", item[31:0]);
      default:     return $sformatf("translation %h", item[31:0]);
    endcase
  endfunction

  // Each expected miss must be sent exactly once, and no other miss.
  task automatic end_phase(input string name, input int limit = PHASE_LIMIT);
    int  quiet;
    int  waited;
    int  seen;
    bit  found;
    logic [33:0] item;

    quiet  = 0;
    waited = 0;
    while (quiet < QUIET_CYCLES) begin
      step(1);
      quiet = busy() ? 0 : quiet + 1;
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%s: not finished after %0d cycles, %0d pairs open, %0d fills queued",
                              name, limit, pairs_open, fill_queue.size()));
        return;
      end
    end

    foreach (expected_misses[position]) begin
      seen = 0;
      for (int line = phase_start; line < miss_log.size(); line++)
        if ({miss_log[line][39:38], miss_log[line][31:0]} == expected_misses[position]) seen++;
      if (seen != 1)
        bench_error($sformatf("%s: %0d misses for %s, expected exactly one%s", name, seen,
                              describe_item(expected_misses[position]), model_note));
    end
    for (int line = phase_start; line < miss_log.size(); line++) begin
      item  = {miss_log[line][39:38], miss_log[line][31:0]};
      found = 1'b0;
      foreach (expected_misses[position])
        if (expected_misses[position] == item) found = 1'b1;
      if (!found)
        bench_error($sformatf("%s: miss %h for %s, which the model holds%s", name, miss_log[line],
                              describe_item(item), model_note));
    end
  endtask

  // VICTIM ORDER
  function automatic logic [31:0] set_key(input logic [7:0] set, input int number);
    return {16'hA5C3, 8'(number), set};
  endfunction

  task automatic make_set_keys(input logic [7:0] set, input int count);
    for (int number = 0; number < count; number++)
      key_context[set_key(set, number)] = direct_context(32'h0000_7000, 17'(8 * number + 1));
  endtask

  task automatic touch(input logic [7:0] set, input int number, input string purpose);
    string name;
    name = $sformatf("%s, lookup of key %h", purpose, set_key(set, number));
    begin_phase();
    send(set_key(set, number), 64'd16, 16'd64);
    end_phase(name);
  endtask

  // Set A's order is shaped by hits, set B of the same key[7:4] is then used, and the next fill
  // of set A must evict the key that A's own bits name.
  task automatic check_pair_of_sets(input logic [7:0] set_a, input logic [7:0] set_b,
                                    input int a_hits [], input int b_keys [],
                                    input int b_hits []);
    make_set_keys(set_a, 5);
    make_set_keys(set_b, 6);

    // fill set A
    for (int number = 0; number < 4; number++) touch(set_a, number, "first fills of set A");
    foreach (a_hits[position]) touch(set_a, a_hits[position], "hits in set A");

    // use set B
    foreach (b_keys[position]) touch(set_b, b_keys[position], "set B");
    foreach (b_hits[position]) touch(set_b, b_hits[position], "hits in set B");

    // fifth fill of set A
    $display("before the fifth fill: %s", describe_set(set_a));
    touch(set_a, 4, "fifth fill of set A");
    $display("after the fifth fill: %s", describe_set(set_a));

    // A's survivors first, then the evicted key
    for (int number = 0; number < 5; number++)
      if (kcc_way(set_key(set_a, number)) >= 0)
        touch(set_a, number, "set A after its fifth fill");
    for (int number = 0; number < 5; number++)
      if (kcc_way(set_key(set_a, number)) < 0)
        touch(set_a, number, "evicted key of set A");

    // set B untouched by A
    for (int number = 0; number < 6; number++)
      if (kcc_way(set_key(set_b, number)) >= 0) touch(set_b, number, "set B after set A");
  endtask

  // SET SWEEP
  // Each pass shapes the victim of all 256 sets, then fills a new key into the sets of every group
  // one position at a time. A set whose bits also took the fill of the set before it would then
  // evict a different key. A set whose bits followed other sets from its first fill holds its keys
  // in swapped ways, and is caught only when the set before it had the other victim, so some
  // passes give alternate positions the same victim and others alternate it.
  function automatic logic [31:0] sweep_key(input logic [7:0] set, input int number);
    logic [31:0] key;
    key = {16'h6B2D, 8'(number), set};
    if (!key_context.exists(key))
      key_context[key] = direct_context(32'h0000_7000, 17'(8 * number + 1));
    return key;
  endfunction

  // One call site of send keeps the compiled bench small.
  task automatic run_phase(input logic [31:0] keys [$], input string name);
    begin_phase();
    foreach (keys[position]) send(keys[position], 64'd16, 16'd64);
    end_phase(name, SWEEP_LIMIT);
  endtask

  task automatic sweep_first_fills();
    logic [31:0] keys [$];
    for (int number = 0; number < 4; number++) begin
      keys.delete();
      for (int set = 0; set < 256; set++) keys.push_back(sweep_key(8'(set), number));
      run_phase(keys, $sformatf("sweep, fill %0d of every set", number + 1));
    end
  endtask

  // The first hit sets the bit of the victim's pair, the second points the pair bit at it. Keys of
  // one set are always sent 256 apart, because a hit that finds no lane free is repeated later
  // and close lookups of one set may reach the bits in either order.
  task automatic sweep_pass(input int pass, input int even_victim, input int odd_victim,
                            input bit descending);
    logic [31:0] keys    [$];
    logic [31:0] evicted [$];
    int          victim  [256];
    int          set;
    string       name;

    name = $sformatf("sweep pass %0d (victim ways %0d and %0d, sets of a group %s)", pass,
                     even_victim, odd_victim, descending ? "from 15 down" : "from 0 up");
    for (set = 0; set < 256; set++)
      victim[set] = ((descending ? 15 - set % 16 : set % 16) % 2) ? odd_victim : even_victim;

    // Steps 1 to 16 fill one position each. Misses leave in the rotating order of their tags, so
    // fills of one group sent in one phase could reach the cache in either order.
    for (int step = 0; step < 19; step++) begin
      keys.delete();
      if (step == 0) begin
        for (set = 0; set < 256; set++) keys.push_back(kcc_key[set][victim[set] ^ 1]);
        for (set = 0; set < 256; set++)
          keys.push_back(kcc_key[set][(victim[set] < 2 ? 2 : 0) + set % 2]);
      end else if (step <= 16) begin
        for (int group = 0; group < 16; group++) begin
          set = 16 * group + (descending ? 16 - step : step - 1);
          evicted.push_back(kcc_key[set][kcc_victim(8'(set))]);
          keys.push_back(sweep_key(8'(set), 4 + pass));
        end
      end else if (step == 17) begin
        for (int way = 0; way < 4; way++)
          for (set = 0; set < 256; set++) keys.push_back(kcc_key[set][way]);
      end else begin
        keys = evicted;
      end
      run_phase(keys, $sformatf("%s, %s", name, step == 0 ? "hits" : step <= 16 ?
                                $sformatf("new keys at position %0d", step - 1) :
                                step == 17 ? "survivors" : "evicted keys"));
    end
  endtask

  // victims of even and odd positions
  int sweep_victims [SWEEP_PASSES][2] = '{'{1, 1}, '{0, 0}, '{3, 3}, '{2, 2}, '{0, 1}, '{1, 0},
                                          '{2, 3}, '{3, 2}, '{1, 3}, '{2, 0}};

  task automatic test_victim_order();
    frame_of[32'h0000_7000] = 40'h00_0012_3450;
    check_pair_of_sets(8'h35, 8'h3A, '{3, 0}, '{0, 1, 2}, '{2, 0});
    check_pair_of_sets(8'hC4, 8'hC9, '{2, 1}, '{0, 1, 2, 3, 4}, '{});
    check_pair_of_sets(8'h70, 8'h7F, '{1, 3, 2}, '{0, 1, 2, 3}, '{3, 1, 0});

    // The first set of a group in a pass follows no new key, so each pattern runs in both orders.
    sweep_first_fills();
    for (int pass = 0; pass < SWEEP_PASSES; pass++)
      sweep_pass(pass, sweep_victims[pass][0], sweep_victims[pass][1], pass % 2 == 1);
  endtask

  // LAYOUT MISSES
  int key_count;
  int layout_count;

  function automatic logic [31:0] new_direct_key();
    logic [31:0] key;
    logic [31:0] page_list;
    key_count++;
    key       = {16'h5A17 + 16'(key_count / 256), 8'(key_count), 8'(key_count)};
    page_list = 32'h0300_0000 + 32'(key_count << 2);
    key_context[key]    = direct_context(page_list, 17'((key_count * 3) % 200));
    frame_of[page_list] = 40'h00_0010_0000 + 40'(key_count * 32'h111);
    return key;
  endfunction

  function automatic logic [31:0] new_signature_key(input logic [31:0] layout,
                                                    input logic [31:0] data_key,
                                                    input logic [31:0] guard_key);
    logic [31:0] key;
    key_count++;
    key = {16'h5A17 + 16'(key_count / 256), 8'(key_count), 8'(key_count)};
    key_context[key] = signature_context(layout, data_key, guard_key);
    return key;
  endfunction

  // Two layouts of one round share their LDC entry and differ in tag.
  function automatic logic [31:0] new_layout(input logic [22:0] tag, input logic [8:0] entry,
                                             input bit guard_16, input bit separate);
    logic [31:0] layout;
    layout = {tag, entry};
    layout_word[layout] = {61'd0, separate, guard_16, 1'b0};
    return layout;
  endfunction

  // A round first warms S, whose layout L then loses its LDC entry to a second layout, so the
  // next request on S misses on L alone. That request goes next to a cold request whose first
  // lookup misses, 0 to 6 idle cycles apart and in either order.
  task automatic layout_round(input int round);
    logic [31:0] data_key;
    logic [31:0] guard_key;
    logic [31:0] layout;
    logic [31:0] rival_layout;
    logic [31:0] shared_layout;
    logic [31:0] outer_key;
    logic [31:0] rival_key;
    logic [31:0] cold_key;
    logic [31:0] cold_data;
    int          gap;
    bit          cold_first;

    gap        = round % 7;
    cold_first = round >= 7;
    layout_count++;
    data_key     = new_direct_key();
    guard_key    = new_direct_key();
    layout       = new_layout(23'h000123, 9'(layout_count), round[0], round[1]);
    rival_layout = new_layout(23'h000456, 9'(layout_count), !round[0], 1'b0);
    outer_key    = new_signature_key(layout, data_key, guard_key);
    rival_key    = new_signature_key(rival_layout, data_key, 32'h0);

    // key, then data key and layout together
    begin_phase();
    send(outer_key, 64'(8 * round), 16'd64);
    end_phase($sformatf("round %0d cold request", round));

    // layout miss alone, evicting the first layout
    begin_phase();
    send(rival_key, 64'd0, 16'd200);
    end_phase($sformatf("round %0d rival layout", round));

    // layout miss next to a key miss
    if (round % 3 == 2) begin
      layout_count++;
      cold_data = new_direct_key();
      cold_key  = new_signature_key(new_layout(23'h000789, 9'(layout_count), 1'b1, 1'b0),
                                    cold_data, 32'h0);
    end else begin
      cold_key = new_direct_key();
    end
    begin_phase();
    if (cold_first) begin
      send(cold_key, 64'd32, 16'd96);
      send(outer_key, 64'd64, 16'd128, gap);
    end else begin
      send(outer_key, 64'd64, 16'd128);
      send(cold_key, 64'd32, 16'd96, gap);
    end
    end_phase($sformatf("round %0d layout miss and a cold key %s it, %0d idle cycles apart", round,
                        cold_first ? "ahead of" : "behind", gap));

    // two cold keys waiting on one layout
    if (gap == 0) begin
      layout_count++;
      shared_layout = new_layout(23'h000ABC, 9'(layout_count), 1'b0, 1'b0);
      begin_phase();
      send(new_signature_key(shared_layout, data_key, 32'h0), 64'd0, 16'd32);
      send(new_signature_key(shared_layout, new_direct_key(), 32'h0), 64'd0, 16'd32);
      end_phase($sformatf("round %0d shared layout", round));
    end
  endtask

  // A direct key on a page already translated, so its request misses on the key alone.
  function automatic logic [31:0] new_key_on_page(input logic [31:0] page_list);
    logic [31:0] key;
    key_count++;
    key = {16'h5A17 + 16'(key_count / 256), 8'(key_count), 8'(key_count)};
    key_context[key] = direct_context(page_list, 17'd0);
    return key;
  endfunction

  task automatic wait_for_misses(input int count, input string name);
    int waited;
    waited = 0;
    while (miss_log.size() < phase_start + count) begin
      step(1);
      waited++;
      if (waited > 400) begin
        bench_error($sformatf("%s: %0d of %0d misses sent after %0d cycles", name,
                              miss_log.size() - phase_start, count, waited));
        return;
      end
    end
  endtask

  // Fills of the earlier key misses are held back, so the layout miss takes the free tag of
  // lowest index. With 15 misses held no further miss is sent, so index 15 is reached by evicting
  // the data key as well. Its miss comes in the same cycle as the layout miss and takes index 14.
  task automatic layout_tag_round(input int index);
    logic [31:0] data_key;
    logic [31:0] layout;
    logic [31:0] outer_key;
    logic [31:0] rival_key;
    logic [31:0] keys [$];
    bit          data_evicted;
    int          held;
    int          position;
    string       name;

    data_evicted = index == 15;
    held         = data_evicted ? 14 : index;
    name = $sformatf("layout miss at index %0d behind %0d held key misses", index, held);
    layout_count++;
    data_key  = new_direct_key();
    layout    = new_layout(23'h000321, 9'(layout_count), index[0], 1'b0);
    outer_key = new_signature_key(layout, data_key, 32'h0);
    rival_key = new_signature_key(new_layout(23'h000654, 9'(layout_count), index[1], 1'b0),
                                  data_key, 32'h0);

    // warm, then lose the layout
    keys = '{outer_key, rival_key};
    if (data_evicted)
      for (int number = 0; number < 4; number++) begin
        keys.push_back({16'h5A27, 8'(number), data_key[7:0]});
        key_context[keys[$]] = key_context[data_key];
      end
    foreach (keys[number]) begin
      begin_phase();
      send(keys[number], 64'd0, 16'd64);
      end_phase($sformatf("%s, warming request %0d", name, number));
    end

    // held misses, then the layout miss
    begin_phase();
    fills_held = 1'b1;
    for (int number = 0; number < held; number++)
      send(new_key_on_page(key_context[data_key][120:89]), 64'd0, 16'd16);
    wait_for_misses(held, name);
    send(outer_key, 64'd0, 16'd64);
    wait_for_misses(data_evicted ? held + 2 : held + 1, name);
    position = phase_start;
    while (position < miss_log.size() - 1 && miss_log[position][31:0] != layout) position++;
    if (miss_log[position][39:38] != KIND_LAYOUT || miss_log[position][35:32] != 4'(index) ||
        miss_log[position][31:0] != layout)
      bench_error($sformatf("%s: miss %h, expected kind %0d, index %0d and identifier %h", name,
                            miss_log[position], KIND_LAYOUT, index, layout));
    fills_held = 1'b0;
    end_phase(name);
  endtask

  task automatic test_layout_misses();
    for (int round = 0; round < ROUNDS; round++) layout_round(round);
    for (int index = 0; index < 16; index++) layout_tag_round(index);
  endtask

  // WATCHDOG
  initial begin
    int watchdog_cycles;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 150000;
    repeat (watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL watchdog: still running after %0d cycles", watchdog_cycles);
    $finish;
  end

  // MAIN SEQUENCE
  string test_name;

  initial begin
    int waited;

    rst_n         = 1'b0;
    cfg_rst_n     = 1'b0;
    req_valid     = 1'b0;
    req_data      = '0;
    fill_valid    = 1'b0;
    fill_data     = '0;
    miss_ready    = 1'b1;
    pair_ready    = 1'b1;
    csr_awvalid   = 1'b0;
    csr_awaddr    = '0;
    csr_wvalid    = 1'b0;
    csr_wdata     = '0;
    csr_wstrb     = '0;
    csr_bready    = 1'b1;
    csr_arvalid   = 1'b0;
    csr_araddr    = '0;
    csr_rready    = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    request_taken = 1'b0;
    fill_taken    = 1'b0;
    fills_held    = 1'b0;
    tag_counter   = '0;
    pairs_open    = 0;
    pairs_seen    = 0;
    cycle         = 0;
    phase_start   = 0;
    key_count     = 0;
    layout_count  = 0;
    model_note    = "";
    for (int index = 0; index < 16; index++) tag_busy[index] = 1'b0;
    clear_model();

    if (!$value$plusargs("test=%s", test_name)) test_name = "victim_order";
    if (!$value$plusargs("errors=%d", error_limit)) error_limit = 1;

    // both resets, released before a shared clk and cfg_clk edge
    step(8);
    if (cfg_clk) step(1);
    @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    waited    = 0;
    while (!fill_ready) begin
      step(1);
      waited++;
      if (waited > 600) bench_error("fill_ready still low 600 cycles after reset");
    end

    case (test_name)
      "victim_order":  test_victim_order();
      "layout_misses": test_layout_misses();
      default:         bench_error($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d pairs, %0d misses, %0d cycles", test_name, pairs_seen, miss_log.size(),
             cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule

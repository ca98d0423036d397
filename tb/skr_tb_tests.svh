// HELPERS

task automatic set_latency(input int minimum, input int maximum, input bit reorder);
  u_fetch.latency_min = minimum;
  u_fetch.latency_max = maximum;
  u_fetch.reorder     = reorder;
endtask

task automatic wait_until_outstanding(input int count, input int limit);
  int waited;
  waited = 0;
  while (u_fetch.outstanding_now() < count) begin
    step(1);
    waited++;
    if (waited > limit) begin
      bench_error($sformatf("case %s: %0d misses outstanding after %0d cycles, expected %0d",
                            case_name, u_fetch.outstanding_now(), limit, count));
      return;
    end
  end
endtask

task automatic wait_until_tags(input int count, input int limit);
  int waited;
  waited = 0;
  while (u_fetch.tags_in_use() != count) begin
    step(1);
    waited++;
    if (waited > limit) begin
      bench_error($sformatf("case %s: %0d miss tags in use after %0d cycles, expected %0d (%s)",
                            case_name, u_fetch.tags_in_use(), limit, count,
                            u_fetch.record_summary()));
      return;
    end
  end
endtask

function automatic int first_request_with_key_error();
  logic [31:0]  key;
  logic [175:0] word;
  for (int request = 0; request < request_count; request++) begin
    key  = requests[request][111:80];
    word = u_fetch.item_word(KIND_KEY, key);
    if (requests[request][15:0] != 0 && u_fetch.has_item(KIND_KEY, key) && word[167:160] != 0)
      return request;
  end
  return -1;
endfunction

// First request of the loaded case at the given level whose pairs, between the given counts,
// carry no error, or -1.
function automatic int first_clean_request(input int level, input int fewest, input int most);
  logic [191:0] pair;
  int           count;
  for (int request = 0; request < request_count; request++) begin
    count = u_pairs.line_count[request];
    pair  = u_pairs.expected[u_pairs.first_line[request] + count - 1];
    if (count >= fewest && count <= most && pair[167:164] == 0 && int'(pair[163:162]) == level)
      return request;
  end
  return -1;
endfunction

// Translation identifier of the first byte of a level-0 or level-1 request. Bit 32 is set when
// the request is nested or its contexts are missing.
function automatic logic [32:0] first_translation(input int request);
  logic [127:0] direct;
  logic [127:0] signature;
  logic [127:0] layout;
  logic [63:0]  offset;
  logic [63:0]  block;
  logic [63:0]  stride;
  logic [63:0]  address;

  signature = u_fetch.payload(KIND_KEY, requests[request][111:80]);
  offset    = requests[request][79:16];
  if (signature[127:126] == 2'd1) begin
    direct = signature;
  end else if (signature[127:126] == 2'd2) begin
    layout = u_fetch.payload(KIND_LAYOUT, signature[125:94]);
    direct = u_fetch.payload(KIND_KEY, signature[93:62]);
    if (direct[127:126] != 2'd1) return '1;
    block  = layout[0] ? 64'd4096 : 64'd512;
    stride = block + (layout[2] ? 64'd0 : (layout[1] ? 64'd16 : 64'd8));
    offset = (offset / block) * stride + offset % block;
  end else begin
    return '1;
  end
  address = {43'h0, direct[48:32], 4'h0} + offset;
  return {1'b0, direct[120:89] + 32'(address >> direct[125:121])};
endfunction

// EXAMPLES
task automatic test_examples();
  set_latency(0, 6, 1'b0);
  run_case("examples", 20000);
  run_case("nested_pairs", 20000);
endtask

// LAYOUTS
task automatic test_layouts();
  set_latency(0, 24, 1'b1);
  u_pairs.ready_gen.mode        = READY_RANDOM;
  u_pairs.ready_gen.low_percent = 15;
  run_case("layouts", 60000);
  run_case("direct", 60000);
  run_case("nesting", 60000);
endtask

// ERRORS
task automatic test_errors();
  set_latency(0, 16, 1'b1);
  run_case("errors", 60000);
  set_latency(0, 0, 1'b0);
  run_case("errors", 60000, 1);
  parked_error_fill();
  error_fill_meets_new_request();
  error_fill_meets_returning_requests();
  fill_meets_w1_miss(1'b1);
  fault_order_layout();
  set_latency(0, 16, 1'b1);
  run_case("dr12", 20000);
  error_fill_meets_replay_in_flight();
endtask

// two requests parked on an error fill
task automatic parked_error_fill();
  int          request;
  logic [31:0] key;

  core_reset();
  load_case("errors");
  request = first_request_with_key_error();
  if (request < 0) begin
    bench_error("case errors: no request whose key fill reports an error");
    return;
  end
  key = requests[request][111:80];
  if (u_pairs.line_count[request] != 1 ||
      u_pairs.expected[u_pairs.first_line[request]][167:164] != ERROR_FILL) begin
    bench_error($sformatf("case errors: request %0d does not expect one fill_error pair", request));
    return;
  end

  set_latency(0, 0, 1'b0);
  u_fetch.hold_new = 1'b1;
  u_fetch.clear_item_counts();
  ignore_gaps = 1'b1;
  offer(request, 1);
  offer(request, 1);
  wait_offered(400);
  step(40);
  if (u_fetch.item_miss_count(KIND_KEY, key) != 1)
    bench_error($sformatf("two requests waiting on key %h sent %0d misses", key,
                          u_fetch.item_miss_count(KIND_KEY, key)));
  u_fetch.hold_new = 1'b0;
  wait_quiet(2000);
  ignore_gaps = 1'b0;
  if (u_fetch.item_miss_count(KIND_KEY, key) != 1)
    bench_error($sformatf("error fill for key %h was followed by another miss", key));
  $display("parked error fill: key %h, %0d miss, both requests ended with fill_error", key,
           u_fetch.item_miss_count(KIND_KEY, key));
  check_counters();
endtask

// Four long requests hold their lanes behind a low pair_ready, and three requests on one key
// whose fill fails wait on its one miss: the first keeps the last lane, the others park. A new
// request on warm keys then finds no lane and must return to its slot. The error fill is moved
// across the edges around that request's handshake, so that it also meets the request between
// its handshake and its first lookup. Only the three end in fill_error.
task automatic error_fill_meets_new_request();
  int          long_request;
  int          warm_request;
  int          error_request;
  logic [31:0] key;
  int          release_edge;
  int          fill_edge;
  int          offsets_seen [int];

  set_latency(0, 0, 1'b0);
  core_reset();
  load_case("random");
  long_request  = first_clean_request(0, 6, 64);
  warm_request  = first_clean_request(1, 1, 1);
  error_request = first_request_with_key_error();
  if (long_request < 0 || warm_request < 0 || error_request < 0) begin
    bench_error("case random lacks a long level-0 request, a one-pair level-1 request or a failing key");
    return;
  end
  key = requests[error_request][111:80];
  play(long_request, 1, 4000);
  play(warm_request, 1, 4000);

  for (int offset = -4; offset <= 4; offset++) begin
    u_fetch.clear_item_counts();
    u_fetch.fill_cycles.delete();
    u_fetch.fill_words.delete();
    ignore_gaps            = 1'b1;
    u_pairs.ready_gen.mode = READY_LOW;
    for (int copy = 0; copy < 4; copy++) offer(long_request, 1);
    wait_offered(400);
    step(8);
    u_fetch.hold_new = 1'b1;
    for (int copy = 0; copy < 3; copy++) offer(error_request, 1);
    wait_offered(400);
    wait_until_outstanding(1, 400);
    step(8);

    // The new request is raised at the next falling edge and taken at the edge after it.
    release_edge = cycle + offset;
    if (offset < 0) begin
      u_fetch.hold_new = 1'b0;
      step(-offset);
      offer(warm_request, 1);
    end else begin
      offer(warm_request, 1);
      while (cycle < release_edge) step(1);
      u_fetch.hold_new = 1'b0;
    end
    step(40);
    u_pairs.ready_gen.mode = READY_HIGH;
    wait_quiet(4000);
    ignore_gaps = 1'b0;

    if (u_fetch.item_miss_count(KIND_KEY, key) != 1)
      bench_error($sformatf("error_fill_meets_new_request: %0d misses for key %h, expected 1",
                            u_fetch.item_miss_count(KIND_KEY, key), key));
    fill_edge = -1;
    foreach (u_fetch.fill_words[position])
      if (fill_edge < 0 && u_fetch.fill_words[position][159:158] == KIND_KEY)
        fill_edge = u_fetch.fill_cycles[position];
    if (fill_edge < 0) begin
      bench_error($sformatf("error_fill_meets_new_request: no fill for key %h", key));
      return;
    end
    offsets_seen[fill_edge - accept_cycle[warm_request]] = 1;
    $display("error_fill_meets_new_request: new request taken at edge %0d, error fill of key %h at %0d (%0d edges after it)",
             accept_cycle[warm_request], key, fill_edge, fill_edge - accept_cycle[warm_request]);
  end
  for (int edge_offset = -2; edge_offset <= 2; edge_offset++)
    if (!offsets_seen.exists(edge_offset))
      bench_error($sformatf("error_fill_meets_new_request: no error fill %0d edges after the new request",
                            edge_offset));
  check_counters();
endtask

// Five long requests hold every lane behind a low pair_ready, so forty requests on warm keys keep
// returning to their slots. A request on a key whose fill fails then misses among them and parks,
// at a sweep of edges. Its error fill ends that request alone, and every returning request still
// gives its own pair.
task automatic error_fill_meets_returning_requests();
  int          long_request;
  int          warm_request;
  int          error_request;
  logic [31:0] key;

  set_latency(0, 0, 1'b0);
  core_reset();
  load_case("random");
  long_request  = first_clean_request(0, 6, 64);
  warm_request  = first_clean_request(1, 1, 1);
  error_request = first_request_with_key_error();
  if (long_request < 0 || warm_request < 0 || error_request < 0) begin
    bench_error("case random lacks a long level-0 request, a one-pair level-1 request or a failing key");
    return;
  end
  key = requests[error_request][111:80];
  play(long_request, 1, 4000);
  play(warm_request, 1, 4000);

  for (int delay = 0; delay < 8; delay++) begin
    u_fetch.clear_item_counts();
    ignore_gaps            = 1'b1;
    u_pairs.ready_gen.mode = READY_LOW;
    for (int copy = 0; copy < 5; copy++) offer(long_request, 1);
    wait_offered(400);
    step(8);
    for (int copy = 0; copy < 40; copy++) offer(warm_request, 1);
    wait_offered(400);
    step(delay);
    offer(error_request, 1);
    wait_offered(400);
    step(120);
    u_pairs.ready_gen.mode = READY_HIGH;
    wait_quiet(8000);
    ignore_gaps = 1'b0;
    if (u_fetch.item_miss_count(KIND_KEY, key) != 1)
      bench_error($sformatf("error_fill_meets_returning_requests, delay %0d: %0d misses for key %h, expected 1",
                            delay, u_fetch.item_miss_count(KIND_KEY, key), key));
  end
  $display("error_fill_meets_returning_requests: key %h failed among forty returning requests at 8 delays",
           key);
  check_counters();
endtask

// Five long requests hold every lane behind a low pair_ready while nine requests on warm keys keep
// returning to their slots. A request on a failing key then parks among them. Its fill latency is
// stepped over more than a round of their replays, so that the error fill also arrives while one
// of them is between the read of its slot and its next first lookup. Only the failing request
// ends in fill_error.
task automatic error_fill_meets_replay_in_flight();
  int          long_request;
  int          warm_request;
  int          error_request;
  logic [31:0] key;
  int          release_edge;
  int          fill_edge;

  set_latency(0, 0, 1'b0);
  core_reset();
  load_case("random");
  long_request  = first_clean_request(0, 6, 64);
  warm_request  = first_clean_request(1, 1, 1);
  error_request = first_request_with_key_error();
  if (long_request < 0 || warm_request < 0 || error_request < 0) begin
    bench_error("case random lacks a long level-0 request, a one-pair level-1 request or a failing key");
    return;
  end
  key = requests[error_request][111:80];
  play(long_request, 1, 4000);
  play(warm_request, 1, 4000);

  for (int latency = 0; latency < 24; latency++) begin
    set_latency(latency, latency, 1'b0);
    u_fetch.clear_item_counts();
    u_fetch.fill_cycles.delete();
    u_fetch.fill_words.delete();
    ignore_gaps            = 1'b1;
    u_pairs.ready_gen.mode = READY_LOW;
    for (int copy = 0; copy < 5; copy++) offer(long_request, 1);
    wait_offered(400);
    step(8);
    for (int copy = 0; copy < 9; copy++) offer(warm_request, 1);
    offer(error_request, 1);
    wait_offered(400);
    step(latency + 60);
    release_edge           = cycle;
    u_pairs.ready_gen.mode = READY_HIGH;
    wait_quiet(4000);
    ignore_gaps = 1'b0;

    if (u_fetch.item_miss_count(KIND_KEY, key) != 1)
      bench_error($sformatf("error_fill_meets_replay_in_flight, latency %0d: %0d misses for key %h, expected 1",
                            latency, u_fetch.item_miss_count(KIND_KEY, key), key));
    fill_edge = -1;
    foreach (u_fetch.fill_words[position])
      if (fill_edge < 0 && u_fetch.fill_words[position][159:158] == KIND_KEY)
        fill_edge = u_fetch.fill_cycles[position];
    if (fill_edge < 0 || fill_edge >= release_edge)
      bench_error($sformatf("error_fill_meets_replay_in_flight, latency %0d: error fill of key %h at edge %0d, expected before edge %0d, after which pair_ready rose",
                            latency, key, fill_edge, release_edge));
  end
  $display("error_fill_meets_replay_in_flight: key %h failed among nine returning requests at fill latencies 0 to 23",
           key);
  check_counters();
endtask

// MISSES
task automatic test_misses();
  int latencies [3] = '{0, 6, 30};
  foreach (latencies[index]) begin
    set_latency(latencies[index], latencies[index], 1'b0);
    run_case("dr9", 20000, 1);
  end
  set_latency(10, 60, 1'b1);
  u_fetch.ready_gen.mode    = READY_RUNS;
  u_fetch.ready_gen.run_max = 30;
  run_case("set_conflict", 40000);
  u_fetch.ready_gen.mode = READY_HIGH;
  u_fetch.newest_first   = 1'b1;
  set_latency(20, 30, 1'b0);
  run_case("set_conflict", 40000, 1);
  u_fetch.newest_first = 1'b0;
  set_replacement();
  every_set_replacement();
  w1_queue_port_taken();
  w1_queue_invalidation();
  fill_meets_w1_miss(1'b0);
  replay_before_new();
  tags_exhausted();
  duplicate_fill();
  foreign_fills();
  translation_meets_layout_miss();
  shared_identifier();
  miss_drain_order();
  lane_resume();
  layout_miss_before_translation();
  credit_against_translation_miss();
endtask

// SHARED IDENTIFIER
// A key, a layout and a translation with one identifier are missed together and filled in every
// order, once with the fills eight cycles apart and once on consecutive edges. The bench relabels
// the examples case: a level-0 request's key, a level-1 request's layout and the pages of another
// level-1 request's data key take new identifiers, the first of those pages the shared one, with
// every word unchanged. No pair carries an identifier, so each request's expected pairs stay
// those of the case.
task automatic shared_identifier();
  int           key_request;
  int           layout_request;
  int           page_request;
  logic [31:0]  shared;
  logic [31:0]  key;
  logic [127:0] signature;
  logic [127:0] other;
  logic [127:0] data;
  logic [175:0] word;
  logic [32:0]  first;
  logic [31:0]  old_list;
  logic [31:0]  new_list;
  int           pages;
  int           waited;
  int           order;
  int           spacing;
  logic [1:0]   kinds [3] = '{KIND_KEY, KIND_LAYOUT, KIND_TRANSLATION};
  int           orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1},
                                  '{2, 1, 0}};

  core_reset();
  load_case("examples");
  key_request    = first_clean_request(0, 1, 64);
  layout_request = first_clean_request(1, 1, 64);
  page_request   = -1;
  signature      = u_fetch.payload(KIND_KEY, requests[layout_request][111:80]);
  for (int request = layout_request + 1; request < request_count && page_request < 0; request++) begin
    other = u_fetch.payload(KIND_KEY, requests[request][111:80]);
    first = first_translation(request);
    if (u_pairs.expected[u_pairs.first_line[request]][167:164] == 0 && other[127:126] == 2'd2 &&
        u_pairs.expected[u_pairs.first_line[request]][163:162] == 2'd1 && !first[32] &&
        other[125:94] != signature[125:94] && other[93:62] != signature[93:62] &&
        other[93:62] != requests[key_request][111:80])
      page_request = request;
  end
  if (key_request < 0 || layout_request < 0 || page_request < 0) begin
    bench_error("case examples lacks a level-0 request and two level-1 requests on their own keys");
    return;
  end

  shared = 32'h6D2F_41C8;
  other  = u_fetch.payload(KIND_KEY, requests[page_request][111:80]);
  data   = u_fetch.payload(KIND_KEY, other[93:62]);
  first  = first_translation(page_request);
  old_list = data[120:89];
  new_list = shared - (first[31:0] - old_list);
  pages    = 0;
  while (pages < 1024 && u_fetch.has_item(KIND_TRANSLATION, old_list + pages)) pages++;
  for (int page = 0; page < pages; page++)
    if (u_fetch.has_item(KIND_TRANSLATION, new_list + page))
      bench_error($sformatf("shared_identifier: translation %h already in the case",
                            new_list + page));
  if (u_fetch.has_item(KIND_KEY, shared) || u_fetch.has_item(KIND_LAYOUT, shared)) begin
    bench_error($sformatf("shared_identifier: identifier %h already in the case", shared));
    return;
  end

  // key
  key     = requests[key_request][111:80];
  word    = u_fetch.item_word(KIND_KEY, key);
  u_fetch.put_item(KIND_KEY, shared, word[167:160], word[127:0]);
  requests[key_request][111:80] = shared;

  // layout
  word = u_fetch.item_word(KIND_LAYOUT, signature[125:94]);
  u_fetch.put_item(KIND_LAYOUT, shared, word[167:160], word[127:0]);
  signature[125:94] = shared;
  u_fetch.put_item(KIND_KEY, requests[layout_request][111:80], 8'h00, signature);

  // translations
  for (int page = 0; page < pages; page++) begin
    word = u_fetch.item_word(KIND_TRANSLATION, old_list + page);
    u_fetch.put_item(KIND_TRANSLATION, new_list + page, word[167:160], word[127:0]);
  end
  data[120:89] = new_list;
  u_fetch.put_item(KIND_KEY, other[93:62], 8'h00, data);

  set_latency(0, 0, 1'b0);
  for (int round = 0; round < 12; round++) begin
    order   = round % 6;
    spacing = round < 6 ? 8 : 1;
    core_reset();
    u_fetch.clear_item_counts();
    u_fetch.hold_new = 1'b1;
    fixed_gap        = 4;
    offer(key_request, 1);
    offer(layout_request, 1);
    offer(page_request, 1);

    // Everything else is returned as soon as it is missed, until the three misses on the shared
    // identifier are outstanding together.
    waited = 0;
    while (!(u_fetch.is_outstanding(KIND_KEY, shared) &&
             u_fetch.is_outstanding(KIND_LAYOUT, shared) &&
             u_fetch.is_outstanding(KIND_TRANSLATION, shared))) begin
      u_fetch.release_others(shared);
      step(1);
      waited++;
      if (waited > 2000) begin
        bench_error($sformatf("shared_identifier: the misses on %h are never outstanding together (%s)",
                              shared, u_fetch.record_summary()));
        u_fetch.hold_new = 1'b0;
        fixed_gap        = -1;
        return;
      end
    end
    fixed_gap = -1;

    for (int position = 0; position < 3; position++) begin
      u_fetch.release_item(kinds[orders[order][position]], shared);
      step(spacing);
    end
    u_fetch.hold_new = 1'b0;
    wait_quiet(4000);
    foreach (kinds[kind])
      if (u_fetch.item_miss_count(kinds[kind], shared) != 1)
        bench_error($sformatf("shared_identifier: kind %0d identifier %h missed %0d times",
                              kinds[kind], shared, u_fetch.item_miss_count(kinds[kind], shared)));
    $display("shared_identifier: key, layout and translation %h outstanding together, filled in the kind order %0d %0d %0d %s",
             shared, kinds[orders[order][0]], kinds[orders[order][1]], kinds[orders[order][2]],
             spacing > 1 ? "eight cycles apart" : "on consecutive edges");
  end
  check_counters();
endtask

// MISS DRAIN ORDER
// Sixteen requests on cold keys take every miss tag while miss_ready is low, so no miss has left.
// miss_ready then opens for two cycles in every 22, while a stream of requests on further cold keys
// frees tags and takes them again. Send-pending tags leave in rotating order, so no tag waits
// behind others that are reused. Each of the fifteen other tags can then leave at most once ahead
// of a waiting tag, and each of the sixteen first misses must be among the first sixteen
// transfers.
localparam int DRAIN_BOUND = 16;

task automatic miss_drain_order();
  logic [31:0] first_keys [16];
  bit          first_sent [16];
  logic [31:0] miss_status;
  logic [39:0] miss;
  int          waited;
  int          sent;
  int          seen;
  int          opportunities;
  int          start_cycle;
  int          last_transfer;
  int          last_opportunities;
  int          last_cycles;
  logic [3:0]  last_index;
  int          passed_lower;

  set_latency(1, 4, 1'b0);
  core_reset();
  load_case("every_set");
  u_fetch.ready_gen.mode = READY_LOW;
  fixed_gap              = 4;
  offer(0, 16);
  wait_offered(400);
  fixed_gap = -1;
  step(20);
  read_register(REG_MISS_STATUS, miss_status);
  if (miss_status[4:0] != 5'd16 || u_fetch.misses != 0) begin
    bench_error($sformatf("miss_drain_order: MISS_STATUS %h and %0d misses sent with miss_ready low, expected 16 tags in use and none sent",
                          miss_status, u_fetch.misses));
    u_fetch.ready_gen.mode = READY_HIGH;
    return;
  end
  for (int request = 0; request < 16; request++) begin
    first_keys[request] = requests[request][111:80];
    first_sent[request] = 1'b0;
  end

  u_fetch.miss_cycles.delete();
  u_fetch.miss_words.delete();
  u_fetch.ready_gen.low_cycles  = 20;
  u_fetch.ready_gen.high_cycles = 2;
  u_fetch.ready_gen.phase       = 0;
  u_fetch.ready_gen.mode        = READY_WINDOWS;
  ignore_gaps = 1'b1;
  offer(16, 240);

  start_cycle   = cycle;
  waited        = 0;
  sent          = 0;
  seen          = 0;
  opportunities = 0;
  last_transfer = 0;
  while (sent < 16 && waited < 40000) begin
    step(1);
    waited++;
    if (u_fetch.miss_ready) opportunities++;
    while (seen < u_fetch.miss_words.size()) begin
      miss = u_fetch.miss_words[seen];
      seen++;
      for (int request = 0; request < 16; request++) begin
        if (!first_sent[request] && miss[39:38] == KIND_KEY && miss[31:0] == first_keys[request]) begin
          first_sent[request] = 1'b1;
          sent++;
          if (sent == 16) begin
            last_transfer      = seen;
            last_index         = miss[35:32];
            last_opportunities = opportunities;
            last_cycles        = cycle - start_cycle;
          end
        end
      end
    end
  end

  passed_lower = 0;
  for (int position = 0; position < last_transfer; position++)
    if (u_fetch.miss_words[position][35:32] < last_index) passed_lower++;
  if (sent == 16)
    $display("miss_drain_order: the last of the sixteen first misses held index %0d and left as transfer %0d, %0d cycles and %0d edges with miss_ready high after the port opened; %0d misses on lower indices left before it",
             last_index, last_transfer, last_cycles, last_opportunities, passed_lower);

  u_fetch.ready_gen.mode = READY_HIGH;
  wait_quiet(40000);
  ignore_gaps = 1'b0;
  check_counters();
  if (sent < 16)
    bench_error($sformatf("miss_drain_order: %0d of the sixteen first misses still not sent %0d cycles after the port opened",
                          16 - sent, waited));
  else if (last_transfer > DRAIN_BOUND)
    bench_error($sformatf("miss_drain_order: a send-pending miss on index %0d waited %0d cycles, through %0d transfers and %0d edges with miss_ready high, while %0d later misses passed it; bound %0d transfers",
                          last_index, last_cycles, last_transfer, last_opportunities,
                          last_transfer - 16, DRAIN_BOUND));
endtask

// A level-0 request walks onto pages that are not in the PTC while a level-1 request on cold keys
// misses on its layout. The level-1 request starts at a sweep of edges after the walk, so that its
// layout miss lands among the walk's translation misses. Every item is missed exactly once.
task automatic translation_meets_layout_miss();
  int walk_request;
  int layout_request;
  int layout_edge;
  int nearest;
  int distance;
  int met;

  set_latency(0, 0, 1'b0);
  core_reset();
  load_case("random");
  walk_request   = first_clean_request(0, 6, 64);
  layout_request = first_clean_request(1, 1, 1);
  if (walk_request < 0 || layout_request < 0) begin
    bench_error("case random lacks a long level-0 request or a one-pair level-1 request");
    return;
  end

  met = 0;
  for (int offset = 0; offset < 40; offset++) begin
    core_reset();
    u_fetch.clear_item_counts();
    u_fetch.miss_cycles.delete();
    u_fetch.miss_words.delete();
    ignore_gaps = 1'b1;
    offer(walk_request, 1);
    step(offset);
    offer(layout_request, 1);
    wait_quiet(4000);
    ignore_gaps = 1'b0;

    foreach (u_fetch.item_misses[item])
      if (u_fetch.item_misses[item] != 1)
        bench_error($sformatf("translation_meets_layout_miss, offset %0d: kind %0d identifier %h missed %0d times",
                              offset, item[33:32], item[31:0], u_fetch.item_misses[item]));

    // Misses made in one cycle leave on consecutive edges.
    layout_edge = -1;
    foreach (u_fetch.miss_words[position])
      if (u_fetch.miss_words[position][39:38] == KIND_LAYOUT) layout_edge = u_fetch.miss_cycles[position];
    if (layout_edge < 0) begin
      bench_error($sformatf("translation_meets_layout_miss, offset %0d: no layout miss", offset));
      return;
    end
    nearest = 1 << 20;
    foreach (u_fetch.miss_words[position]) begin
      distance = u_fetch.miss_cycles[position] - layout_edge;
      if (distance < 0) distance = -distance;
      if (u_fetch.miss_words[position][39:38] == KIND_TRANSLATION && distance < nearest)
        nearest = distance;
    end
    if (nearest <= 1) met++;
    $display("translation_meets_layout_miss: level-1 request %0d edges after the walk, layout miss %0d edges from the nearest translation miss",
             offset, nearest);
  end
  if (met == 0)
    bench_error("translation_meets_layout_miss: no layout miss left next to a translation miss");
  check_counters();
endtask

// LANE RESUME
// Five level-0 requests on pages of their own are taken back to back while every fill is held, so
// all five hold a lane at once and each walks into translation misses. The held fills then return
// oldest first, one every RESUME_SPACING cycles, so no other lane steps while one resumes. The
// pair of each repeated step must be accepted exactly RESUME_EDGES edges after its translation
// fill, with no pair in between.
localparam int LANES          = 5;
localparam int RESUME_EDGES   = 8;
localparam int RESUME_SPACING = 25;
localparam int RESUME_PAIRS   = 32;   // most pairs of a chosen request

// Translation identifier of one pair of a level-0 request. Every pair after the first starts at a
// page edge.
function automatic logic [31:0] pair_translation(input int request, input int pair);
  logic [127:0] direct;
  logic [63:0]  address;
  direct  = u_fetch.payload(KIND_KEY, requests[request][111:80]);
  address = {43'h0, direct[48:32], 4'h0} + requests[request][79:16];
  for (int line = 0; line < pair; line++)
    address += 64'(u_pairs.expected[u_pairs.first_line[request] + line][31:16]);
  return direct[120:89] + 32'(address >> direct[125:121]);
endfunction

task automatic lane_resume();
  int           chosen [LANES];
  logic [15:0]  tags [LANES];
  int           pair_counts [LANES];
  logic [31:0]  pages [LANES][RESUME_PAIRS];
  int           edge_counts [LANES];
  int           pair_edges [LANES][RESUME_PAIRS];
  int           first_miss [LANES];
  int           last_fill [LANES];
  int           found;
  bit           clash;
  logic [191:0] last;
  logic [31:0]  key;
  logic [31:0]  fresh;
  logic [175:0] word;
  logic [31:0]  id;
  bit           id_found;
  int           pair_mark;
  int           since_release;
  int           waited;
  int           expected;
  int           checked;
  int           on_time;
  int           fill_edge;
  int           pair_edge;
  int           owner;
  int           pair;
  int           between;
  int           latest_miss;
  int           earliest_fill;

  set_latency(0, 0, 1'b0);
  core_reset();
  load_case("random");

  // requests on pages of their own
  // Pages and pair edges are kept in fixed arrays, because Verilator 5.046 gives a queue in an
  // array of queues, pushed at a variable index, the elements of the queues before it as well.
  found = 0;
  for (int request = 0; request < request_count && found < LANES; request++) begin
    last = u_pairs.expected[u_pairs.first_line[request] + u_pairs.line_count[request] - 1];
    if (u_pairs.line_count[request] < 3 || u_pairs.line_count[request] > RESUME_PAIRS ||
        last[167:164] != 0 || last[163:162] != 0)
      continue;
    clash = 1'b0;
    for (int line = 0; line < u_pairs.line_count[request]; line++)
      for (int other = 0; other < found; other++)
        for (int position = 0; position < pair_counts[other]; position++)
          if (pages[other][position] == pair_translation(request, line)) clash = 1'b1;
    if (clash) continue;
    chosen[found]      = request;
    pair_counts[found] = u_pairs.line_count[request];
    edge_counts[found] = 0;
    for (int line = 0; line < pair_counts[found]; line++)
      pages[found][line] = pair_translation(request, line);
    found++;
  end
  if (found < LANES) begin
    bench_error($sformatf("lane_resume: case random has %0d clean level-0 requests of three or more pairs on pages of their own, %0d needed",
                          found, LANES));
    return;
  end

  // A request whose key an earlier one uses gets a copy of the key under a new identifier, so
  // that each request misses on its own key.
  for (int index = 1; index < LANES; index++) begin
    key   = requests[chosen[index]][111:80];
    clash = 1'b0;
    for (int other = 0; other < index; other++)
      if (requests[chosen[other]][111:80] == key) clash = 1'b1;
    if (!clash) continue;
    fresh = key;
    do fresh = fresh + 32'h0100_0001; while (u_fetch.has_item(KIND_KEY, fresh));
    word = u_fetch.item_word(KIND_KEY, key);
    u_fetch.put_item(KIND_KEY, fresh, word[167:160], word[127:0]);
    requests[chosen[index]][111:80] = fresh;
  end

  // The fill and pair logs must count the same edges.
  if (u_fetch.cycle != cycle || u_pairs.cycle != cycle)
    bench_error($sformatf("lane_resume: edge counts differ: bench %0d, fetch %0d, pairs %0d",
                          cycle, u_fetch.cycle, u_pairs.cycle));

  // all five taken with fills held
  u_fetch.ready_gen.mode = READY_HIGH;
  u_pairs.ready_gen.mode = READY_HIGH;
  u_fetch.fill_cycles.delete();
  u_fetch.fill_words.delete();
  u_fetch.miss_cycles.delete();
  u_fetch.miss_words.delete();
  pair_mark        = u_pairs.pair_cycles.size();
  u_fetch.hold_new = 1'b1;
  ignore_gaps      = 1'b1;
  foreach (chosen[index]) offer(chosen[index], 1);
  wait_offered(400);
  foreach (chosen[index]) tags[index] = request_tag[chosen[index]];

  // held fills released one at a time
  since_release = 0;
  waited        = 0;
  while (u_pairs.active_count > 0) begin
    if (since_release >= RESUME_SPACING && u_fetch.pending.size() > 0) begin
      u_fetch.release_item(u_fetch.pending[0].item[33:32], u_fetch.pending[0].item[31:0]);
      since_release = 0;
    end
    step(1);
    since_release++;
    waited++;
    foreach (tags[index])
      while (edge_counts[index] < u_pairs.tag_line[tags[index]] - u_pairs.first_line[chosen[index]]) begin
        pair_edges[index][edge_counts[index]] = u_pairs.cycle;
        edge_counts[index]++;
      end
    if (waited > 4000) begin
      bench_error($sformatf("lane_resume: %0d requests unfinished after %0d cycles:%s; fetch %s",
                            u_pairs.active_count, waited, u_pairs.active_summary(),
                            u_fetch.record_summary()));
      break;
    end
  end
  u_fetch.hold_new = 1'b0;
  ignore_gaps      = 1'b0;

  // first translation miss of each request
  foreach (chosen[index]) begin
    first_miss[index] = -1;
    last_fill[index]  = -1;
  end
  foreach (u_fetch.miss_words[position]) begin
    if (u_fetch.miss_words[position][39:38] != KIND_TRANSLATION) continue;
    foreach (chosen[index])
      for (int line = 0; line < pair_counts[index]; line++)
        if (pages[index][line] == u_fetch.miss_words[position][31:0] && first_miss[index] < 0)
          first_miss[index] = u_fetch.miss_cycles[position];
  end

  // resume edge after every translation fill
  expected = 0;
  foreach (chosen[index]) expected += u_pairs.line_count[chosen[index]];
  checked = 0;
  on_time = 0;
  foreach (u_fetch.fill_words[position]) begin
    if (u_fetch.fill_words[position][159:158] != KIND_TRANSLATION) continue;
    fill_edge = u_fetch.fill_cycles[position];

    // The fill names its tag index only, so the identifier comes from the last miss on it.
    id_found = 1'b0;
    foreach (u_fetch.miss_words[miss])
      if (u_fetch.miss_cycles[miss] < fill_edge &&
          u_fetch.miss_words[miss][39:38] == KIND_TRANSLATION &&
          u_fetch.miss_words[miss][35:32] == u_fetch.fill_words[position][155:152]) begin
        id       = u_fetch.miss_words[miss][31:0];
        id_found = 1'b1;
      end
    if (!id_found) begin
      bench_error($sformatf("lane_resume: translation fill at edge %0d answers no translation miss",
                            fill_edge));
      continue;
    end
    owner = -1;
    foreach (chosen[index])
      for (int line = 0; line < pair_counts[index]; line++)
        if (pages[index][line] == id) begin
          owner = index;
          pair  = line;
        end
    if (owner < 0) begin
      bench_error($sformatf("lane_resume: translation %h filled at edge %0d is no page of the five requests",
                            id, fill_edge));
      continue;
    end
    if (fill_edge > last_fill[owner]) last_fill[owner] = fill_edge;

    // A lane waits on the page while the pair that needs it is still to come.
    if (pair >= edge_counts[owner] || pair_edges[owner][pair] <= fill_edge) continue;
    checked++;
    pair_edge = pair_edges[owner][pair];
    between   = 0;
    for (int index = pair_mark; index < u_pairs.pair_cycles.size(); index++)
      if (u_pairs.pair_cycles[index] > fill_edge &&
          u_pairs.pair_cycles[index] < fill_edge + RESUME_EDGES)
        between++;
    if (pair_edge == fill_edge + RESUME_EDGES && between == 0)
      on_time++;
    else
      bench_error($sformatf("lane_resume: translation %h filled at edge %0d, pair %0d of %0d of request %0d (tag %h) accepted at edge %0d, expected %0d, %0d other pairs in between",
                            id, fill_edge, pair + 1, u_pairs.line_count[chosen[owner]],
                            chosen[owner], tags[owner], pair_edge, fill_edge + RESUME_EDGES,
                            between));
  end

  // A lane is held from before its first translation miss until after its last translation
  // fill, so the five requests held five lanes together if every such span overlaps.
  latest_miss   = first_miss[0];
  earliest_fill = last_fill[0];
  foreach (chosen[index]) begin
    if (first_miss[index] > latest_miss) latest_miss = first_miss[index];
    if (last_fill[index] < earliest_fill) earliest_fill = last_fill[index];
  end
  $display("lane_resume: %0d resumes checked of %0d translation fills expected, %0d pairs accepted %0d edges after their fill; requests %0d %0d %0d %0d %0d held %0d lanes together from edge %0d to %0d",
           checked, expected, on_time, RESUME_EDGES, chosen[0], chosen[1], chosen[2], chosen[3],
           chosen[4], LANES, latest_miss, earliest_fill);
  foreach (chosen[index])
    if (first_miss[index] < 0 || last_fill[index] < 0)
      bench_error($sformatf("lane_resume: request %0d sent no translation miss or got no fill",
                            chosen[index]));
  if (latest_miss >= earliest_fill)
    bench_error($sformatf("lane_resume: the five requests never held lanes together (last first miss at edge %0d, first last fill at %0d)",
                          latest_miss, earliest_fill));
  if (checked != expected)
    bench_error($sformatf("lane_resume: %0d resumes checked, expected %0d, one for each pair of the five requests",
                          checked, expected));

  wait_quiet(4000);
  check_counters();
endtask

// LAYOUT MISS BEFORE TRANSLATION
// A level-1 request whose layout misses meets a level-0 walk that steps onto a page missing from
// the PTC. Every other item is cached, every miss tag is free and tag 0 was the last one moved. No
// translation miss is granted in a cycle in which a layout lookup misses, so the two misses take
// tags 0 and 1 in different cycles, and the miss on tag 0 must leave first. Had both taken their
// tags in one cycle, tag 1 would leave first, since it lies above the tag moved last. The level-1
// request is moved over a sweep of edges after the walk, so that its layout miss falls before, on
// and after the cycle of the walk's translation miss. The layout miss reaches the port 7 edges
// after its request and the translation miss 15 edges after the walk, so the two meet near an
// offset of 8. The test fails if the sweep no longer puts the layout miss on both sides.
localparam int LAYOUT_OFFSET_FIRST = 1;   // level-1 handshake edge less the walk's
localparam int LAYOUT_OFFSET_LAST  = 16;

task automatic layout_miss_before_translation();
  int           walk_request;
  int           layout_request;
  logic [127:0] signature;
  logic [31:0]  layout;
  logic [31:0]  page;
  logic [31:0]  miss_status;
  logic [39:0]  first;
  logic [39:0]  second;
  int           first_edge;
  int           second_edge;
  int           distance;
  int           expected;
  int           checked;
  int           consecutive;
  int           layout_first;
  int           translation_first;

  set_latency(0, 0, 1'b0);
  u_fetch.ready_gen.mode = READY_HIGH;
  u_pairs.ready_gen.mode = READY_HIGH;
  core_reset();
  load_case("random");
  walk_request   = first_clean_request(0, 6, 64);
  layout_request = first_clean_request(1, 1, 1);
  if (walk_request < 0 || layout_request < 0) begin
    bench_error("layout_miss_before_translation: case random lacks a long level-0 request or a one-pair level-1 request");
    return;
  end
  signature = u_fetch.payload(KIND_KEY, requests[layout_request][111:80]);
  layout    = signature[125:94];
  page      = pair_translation(walk_request, 1);
  play(walk_request, 1, 4000);
  play(layout_request, 1, 4000);

  expected          = 0;
  checked           = 0;
  consecutive       = 0;
  layout_first      = 0;
  translation_first = 0;
  for (int offset = LAYOUT_OFFSET_FIRST; offset <= LAYOUT_OFFSET_LAST; offset++) begin
    expected++;

    // One translation miss alone leaves every tag free and tag 0 the last one moved.
    u_axi.expect_write(REG_INV_TRANSLATION, page, 4'hF, ORDER_TOGETHER, RESP_OKAY);
    u_fetch.miss_cycles.delete();
    u_fetch.miss_words.delete();
    play(walk_request, 1, 4000);
    read_register(REG_MISS_STATUS, miss_status);
    if (u_fetch.miss_words.size() != 1 || miss_status[4:0] != 5'd0 ||
        u_fetch.miss_words[0][39:38] != KIND_TRANSLATION ||
        u_fetch.miss_words[0][35:32] != 4'd0 || u_fetch.miss_words[0][31:0] != page) begin
      bench_error($sformatf("layout_miss_before_translation, offset %0d: start state not reached: the walk with translation %h invalidated sent %0d misses (first %h), then MISS_STATUS %h; expected that miss alone, on index 0, and no tag in use",
                            offset, page, u_fetch.miss_words.size(),
                            u_fetch.miss_words.size() > 0 ? u_fetch.miss_words[0] : 40'h0,
                            miss_status));
      continue;
    end

    // two misses
    u_axi.expect_write(REG_INV_LAYOUT, layout, 4'hF, ORDER_TOGETHER, RESP_OKAY);
    u_axi.expect_write(REG_INV_TRANSLATION, page, 4'hF, ORDER_TOGETHER, RESP_OKAY);
    u_fetch.miss_cycles.delete();
    u_fetch.miss_words.delete();
    step(2);

    // Fills are held until both misses are out, so tag 0 is still in use when the second miss
    // takes its tag.
    u_fetch.hold_new = 1'b1;
    ignore_gaps      = 1'b1;
    offer(walk_request, 1);
    step(offset);
    offer(layout_request, 1);
    wait_until_outstanding(2, 400);
    u_fetch.hold_new = 1'b0;
    wait_quiet(4000);
    ignore_gaps = 1'b0;

    distance = accept_cycle[layout_request] - accept_cycle[walk_request];
    if (distance != offset) begin
      bench_error($sformatf("layout_miss_before_translation, offset %0d: the level-1 request was taken %0d edges after the walk",
                            offset, distance));
      continue;
    end
    if (u_fetch.miss_words.size() != 2) begin
      bench_error($sformatf("layout_miss_before_translation, offset %0d: %0d misses sent, expected layout %h and translation %h",
                            offset, u_fetch.miss_words.size(), layout, page));
      continue;
    end
    first       = u_fetch.miss_words[0];
    second      = u_fetch.miss_words[1];
    first_edge  = u_fetch.miss_cycles[0] - accept_cycle[walk_request];
    second_edge = u_fetch.miss_cycles[1] - accept_cycle[walk_request];
    if (!(first[39:38] == KIND_LAYOUT && first[31:0] == layout &&
          second[39:38] == KIND_TRANSLATION && second[31:0] == page) &&
        !(first[39:38] == KIND_TRANSLATION && first[31:0] == page &&
          second[39:38] == KIND_LAYOUT && second[31:0] == layout)) begin
      bench_error($sformatf("layout_miss_before_translation, offset %0d: misses %h and %h sent, expected layout %h and translation %h",
                            offset, first, second, layout, page));
      continue;
    end
    if (first[35:32] != 4'd0 || second[35:32] != 4'd1) begin
      bench_error($sformatf("layout_miss_before_translation, offset %0d: kind %0d index %0d left at walk + %0d, then kind %0d index %0d at walk + %0d; expected indices 0 and 1 with index 0 first",
                            offset, first[39:38], first[35:32], first_edge, second[39:38],
                            second[35:32], second_edge));
      continue;
    end
    checked++;
    if (second_edge == first_edge + 1) consecutive++;
    if (first[39:38] == KIND_LAYOUT) layout_first++;
    else translation_first++;
  end

  $display("layout_miss_before_translation: %0d of %0d offsets checked (level-1 request %0d to %0d edges after the walk), index 0 on the layout miss at %0d and on the translation miss at %0d, the two misses on consecutive edges at %0d",
           checked, expected, LAYOUT_OFFSET_FIRST, LAYOUT_OFFSET_LAST, layout_first,
           translation_first, consecutive);
  if (checked != expected)
    bench_error($sformatf("layout_miss_before_translation: %0d of %0d offsets checked", checked,
                          expected));
  if (layout_first == 0 || translation_first == 0)
    bench_error("layout_miss_before_translation: the sweep never put the layout miss on both sides of the translation miss");
  check_counters();
endtask

// KCC SET REPLACEMENT
// One KCC set modelled as a tree pseudo-LRU: bit 0 picks the half, bits 1 and 2 the way inside
// it, and every hit or fill points them away from the way it used. Which key a fill evicts does
// not depend on the bits the set starts with, because four fills from empty overwrite them all.
logic [31:0] model_key [4];
bit          model_valid [4];
bit          model_tree [3];

function automatic bit model_access(input logic [31:0] key);
  int way;
  bit missed;
  way    = -1;
  missed = 1'b0;
  for (int index = 0; index < 4; index++)
    if (model_valid[index] && model_key[index] == key) way = index;
  if (way < 0) begin
    way              = model_tree[0] ? (model_tree[2] ? 3 : 2) : (model_tree[1] ? 1 : 0);
    model_key[way]   = key;
    model_valid[way] = 1'b1;
    missed           = 1'b1;
  end
  model_tree[0] = (way < 2);
  if (way < 2) model_tree[1] = (way == 0);
  else model_tree[2] = (way == 2);
  return missed;
endfunction

task automatic set_replacement();
  int           order [13] = '{0, 1, 0, 2, 0, 1, 3, 2, 4, 0, 4, 3, 1};
  logic [31:0]  keys [2];
  logic [127:0] signature;
  int           predicted;
  int           key_misses_before;
  logic [31:0]  opening [3];
  logic [31:0]  closing [3];
  int           total;

  set_latency(0, 2, 1'b0);
  core_reset();
  load_case("set_conflict");
  for (int index = 0; index < 4; index++) begin
    model_valid[index] = 1'b0;
    model_key[index]   = '0;
  end
  for (int index = 0; index < 3; index++) model_tree[index] = 1'b0;

  total = 0;
  foreach (order[position]) begin
    keys[0]   = requests[order[position]][111:80];
    signature = u_fetch.payload(KIND_KEY, keys[0]);
    keys[1]   = signature[93:62];
    if (key_lookups(order[position]) != 2 || keys[0][7:0] != keys[1][7:0] ||
        keys[0][7:0] != requests[0][87:80]) begin
      bench_error("case set_conflict: a request is not a signature key over a direct key in the shared set");
      return;
    end
    predicted = int'(model_access(keys[0])) + int'(model_access(keys[1]));
    total += predicted;
    read_lookup_counters(opening[0], opening[1], opening[2]);
    key_misses_before = u_fetch.misses_by_kind[KIND_KEY];
    play(order[position], 1, 4000);
    read_lookup_counters(closing[0], closing[1], closing[2]);
    if (u_fetch.misses_by_kind[KIND_KEY] - key_misses_before != predicted ||
        closing[1] - opening[1] != predicted || closing[0] - opening[0] != 2 - predicted)
      bench_error($sformatf("KCC replacement, step %0d (request %0d, keys %h %h): %0d key misses sent, %0d hits and %0d misses counted, expected %0d misses",
                            position, order[position], keys[0], keys[1],
                            u_fetch.misses_by_kind[KIND_KEY] - key_misses_before,
                            closing[0] - opening[0], closing[1] - opening[1], predicted));
  end
  $display("KCC replacement: %0d requests on one set, %0d key misses as the pseudo-LRU predicts",
           $size(order), total);
  check_counters();
endtask

// EVERY SET REPLACEMENT
// The same access order runs in all 256 sets at once, one round of 256 requests per step, from
// the bits the sweep leaves. Every set is then in the same state, so a round is all hits or all
// misses, and no hit meets a fill of another set. A second pass after another core reset checks
// that the sweep clears what the first pass left.
logic [31:0] set_key [256][4];
bit          set_valid [256][4];
bit          set_tree [256][3];

function automatic bit set_access(input int set, input logic [31:0] key);
  int way;
  bit missed;
  way    = -1;
  missed = 1'b0;
  for (int index = 0; index < 4; index++)
    if (set_valid[set][index] && set_key[set][index] == key) way = index;
  if (way < 0) begin
    way                 = set_tree[set][0] ? (set_tree[set][2] ? 3 : 2) : (set_tree[set][1] ? 1 : 0);
    set_key[set][way]   = key;
    set_valid[set][way] = 1'b1;
    missed              = 1'b1;
  end
  set_tree[set][0] = (way < 2);
  if (way < 2) set_tree[set][1] = (way == 0);
  else set_tree[set][2] = (way == 2);
  return missed;
endfunction

task automatic every_set_replacement();
  int           order [12] = '{0, 1, 2, 3, 0, 4, 3, 1, 2, 4, 0, 3};
  int           predicted;
  int           key_misses_before;
  logic [31:0]  opening [3];
  logic [31:0]  closing [3];
  int           total;

  set_latency(0, 2, 1'b0);
  for (int pass = 0; pass < 2; pass++) begin
    core_reset();
    load_case("every_set");
    for (int set = 0; set < 256; set++)
      for (int index = 0; index < 4; index++) begin
        set_valid[set][index] = 1'b0;
        set_key[set][index]   = '0;
        if (index < 3) set_tree[set][index] = 1'b0;
      end

    total = 0;
    foreach (order[position]) begin
      predicted = 0;
      for (int set = 0; set < 256; set++)
        predicted += int'(set_access(set, requests[256 * order[position] + set][111:80]));
      total += predicted;
      read_lookup_counters(opening[0], opening[1], opening[2]);
      key_misses_before = u_fetch.misses_by_kind[KIND_KEY];
      play(256 * order[position], 256, 40000);
      read_lookup_counters(closing[0], closing[1], closing[2]);
      if (u_fetch.misses_by_kind[KIND_KEY] - key_misses_before != predicted ||
          closing[1] - opening[1] != predicted)
        bench_error($sformatf("KCC replacement in every set, pass %0d, step %0d (key D%0d): %0d key misses sent and %0d counted, expected %0d",
                              pass, position, order[position],
                              u_fetch.misses_by_kind[KIND_KEY] - key_misses_before,
                              closing[1] - opening[1], predicted));
    end
    $display("KCC replacement in every set, pass %0d: %0d requests, %0d key misses as the pseudo-LRU predicts",
             pass, 256 * $size(order), total);
    check_counters();
  end
endtask

// fills that answer nothing
task automatic foreign_fills();
  logic [3:0]   index;
  logic [127:0] word;

  core_reset();
  load_case("examples");
  set_latency(0, 2, 1'b0);
  u_fetch.hold_new = 1'b1;
  offer(0, 1);
  wait_until_outstanding(1, 400);
  index = u_fetch.last_miss[35:32];
  word  = u_fetch.payload(KIND_KEY, requests[1][111:80]);
  u_fetch.inject({KIND_LAYOUT, u_fetch.epoch, index, 8'h00, 16'h0000, word});
  u_fetch.inject({KIND_TRANSLATION, u_fetch.epoch, index, 8'h00, 16'h0000, word});
  u_fetch.inject({KIND_NONE, u_fetch.epoch, index, 8'h00, 16'h0000, word});
  u_fetch.inject({KIND_KEY, u_fetch.epoch, index + 4'd1, 8'h00, 16'h0000, word});
  u_fetch.inject({KIND_KEY, u_fetch.epoch + 2'd1, index, 8'h00, 16'h0000, word});
  step(30);
  if (u_fetch.outstanding_now() != 1)
    bench_error("foreign fills: the bench counted one of them as taken");
  u_fetch.hold_new = 1'b0;
  wait_quiet(4000);
  $display("foreign fills: %0d dropped, request answered by its own fill", u_fetch.fills_dropped);
  if (u_fetch.fills_dropped != 5)
    bench_error($sformatf("foreign fills: bench counted %0d dropped, expected 5",
                          u_fetch.fills_dropped));
  check_counters();
endtask

// Requests A and B issue back to back while a key fill for a third request C arrives. The fill
// is moved across the edges after A's handshake so that one of them takes the cache port at the
// edge where A's second-level lookups read the first-level result.
task automatic w1_queue_port_taken();
  int          offsets_seen [int];
  int          other;
  int          release_edge;
  int          fill_edge;
  logic [31:0] key;
  logic [3:0]  index;
  int          found;

  set_latency(0, 0, 1'b0);
  for (int offset = -1; offset <= 6; offset++) begin
    core_reset();
    load_case("examples");
    play(0, 2, 3000);

    other = 2 + (offset + 1) % (request_count - 2);
    key   = requests[other][111:80];
    u_fetch.hold_new = 1'b1;
    offer(other, 1);
    wait_until_outstanding(1, 400);
    index = u_fetch.last_miss[35:32];
    u_fetch.fill_cycles.delete();
    u_fetch.fill_words.delete();

    // A is raised at the next falling edge and taken at the edge after it, so releasing the
    // fill in the control slot of edge X puts it on the port at edge X + 1.
    ignore_gaps  = 1'b1;
    release_edge = cycle + offset;
    if (offset < 0) begin
      u_fetch.hold_new = 1'b0;
      step(-offset);
      offer(0, 1);
      offer(1, 1);
    end else begin
      offer(0, 1);
      offer(1, 1);
      while (cycle < release_edge) step(1);
    end
    u_fetch.hold_new = 1'b0;
    wait_quiet(4000);
    ignore_gaps = 1'b0;

    found = 0;
    foreach (u_fetch.fill_words[position]) begin
      if (found == 0 && u_fetch.fill_words[position][159:158] == KIND_KEY &&
          u_fetch.fill_words[position][155:152] == index) begin
        fill_edge = u_fetch.fill_cycles[position];
        found     = 1;
      end
    end
    if (found == 0) begin
      bench_error($sformatf("fill for key %h not seen", key));
      return;
    end
    offsets_seen[fill_edge - accept_cycle[0]] = 1;
    $display("w1_queue_port_taken: A taken at edge %0d, B at %0d, key fill for C at %0d (A + %0d)",
             accept_cycle[0], accept_cycle[1], fill_edge, fill_edge - accept_cycle[0]);
  end
  for (int edge_offset = 1; edge_offset <= 5; edge_offset++)
    if (!offsets_seen.exists(edge_offset))
      bench_error($sformatf("w1_queue_port_taken: no fill arrived %0d edges after A", edge_offset));
  check_counters();
endtask

// The same with an invalidation of a third cached key X, written on the csr port at a sweep of
// offsets before A, since its crossing to the core has no fixed latency.
task automatic w1_queue_invalidation();
  logic [31:0] key;

  set_latency(0, 0, 1'b0);
  core_reset();
  load_case("examples");
  play(0, 3, 4000);
  key = requests[2][111:80];
  for (int offset = 0; offset < 16; offset++) begin
    fork
      u_axi.expect_write(REG_INV_KEY, key, 4'hF, ORDER_TOGETHER, RESP_OKAY);
      begin
        step(offset);
        ignore_gaps = 1'b1;
        offer(0, 1);
        offer(1, 1);
      end
    join
    wait_quiet(4000);
    ignore_gaps = 1'b0;
    u_fetch.clear_item_counts();
    play(2, 1, 4000);
    if (u_fetch.item_miss_count(KIND_KEY, key) != 1)
      bench_error($sformatf("w1_queue_port_taken: key %h sent %0d misses after its invalidation",
                            key, u_fetch.item_miss_count(KIND_KEY, key)));
  end
  $display("w1_queue_port_taken: invalidation of key %h at 16 offsets around A and B", key);
  check_counters();
endtask

// R1 waits on a missing key X. R2 on X reads the set while X's fill takes the port, so it must
// take the fill's data (or its error) and send no second miss.
task automatic fill_meets_w1_miss(input bit error_fill);
  string       name;
  int          request;
  logic [31:0] key;
  int          release_edge;
  int          fill_edge;

  name = error_fill ? "error_fill_meets_w1_miss" : "fill_meets_w1_miss";
  set_latency(0, 0, 1'b0);
  for (int offset = -1; offset <= 4; offset++) begin
    core_reset();
    load_case(error_fill ? "errors" : "examples");
    request = error_fill ? first_request_with_key_error() : 0;
    if (request < 0) begin
      bench_error($sformatf("%s: no request whose key fill fails", name));
      return;
    end
    key = requests[request][111:80];
    u_fetch.clear_item_counts();
    u_fetch.hold_new = 1'b1;
    offer(request, 1);
    wait_until_outstanding(1, 400);
    u_fetch.fill_cycles.delete();
    u_fetch.fill_words.delete();

    // R2 is raised at the next falling edge and taken at the edge after it.
    ignore_gaps  = 1'b1;
    release_edge = cycle + offset;
    if (offset < 0) begin
      u_fetch.hold_new = 1'b0;
      step(-offset);
      offer(request, 1);
    end else begin
      offer(request, 1);
      while (cycle < release_edge) step(1);
      u_fetch.hold_new = 1'b0;
    end
    wait_quiet(4000);
    ignore_gaps = 1'b0;

    fill_edge = -1;
    foreach (u_fetch.fill_words[position])
      if (fill_edge < 0 && u_fetch.fill_words[position][159:158] == KIND_KEY)
        fill_edge = u_fetch.fill_cycles[position];
    // An error fill is not cached, so a lookup that reads the set after it took the port misses
    // again. Only a fill at R2's W1 edge or later must answer R2 as well.
    if (u_fetch.item_miss_count(KIND_KEY, key) != 1 &&
        !(error_fill && fill_edge - accept_cycle[request] <= 0 &&
          u_fetch.item_miss_count(KIND_KEY, key) == 2))
      bench_error($sformatf("%s: %0d misses for key %h, fill %0d edges after R2", name,
                            u_fetch.item_miss_count(KIND_KEY, key), key,
                            fill_edge - accept_cycle[request]));
    $display("%s: R2 taken at edge %0d, fill of key %h at %0d (R2 + %0d)", name,
             accept_cycle[request], key, fill_edge, fill_edge - accept_cycle[request]);
  end
  check_counters();
endtask

// A parked request must replay ahead of a stream of new requests on keys of its set.
task automatic replay_before_new();
  logic [31:0] key;
  logic [15:0] tag;
  int          last_stream_accept;

  set_latency(10, 20, 1'b0);
  core_reset();
  load_case("set_conflict");
  u_fetch.hold_new = 1'b1;
  offer(0, 1);
  wait_until_outstanding(1, 400);
  offer(1, 1);
  wait_until_outstanding(2, 400);
  key = requests[1][111:80];
  tag = request_tag[1];

  fixed_gap = 1;
  for (int round = 0; round < 16; round++) offer(2, 3);
  step(6);
  u_fetch.release_item(KIND_KEY, key);
  step(1);
  u_fetch.hold_new = 1'b0;
  wait_offered(20000);
  last_stream_accept = last_accept_cycle;
  wait_quiet(20000);
  fixed_gap = -1;
  if (u_pairs.tag_done[tag] < 0 || u_pairs.tag_done[tag] > last_stream_accept)
    bench_error($sformatf("replay_before_new: parked request on key %h finished at edge %0d, after the stream ended at %0d",
                          key, u_pairs.tag_done[tag], last_stream_accept));
  $display("replay_before_new: parked request finished at edge %0d, stream ran to %0d",
           u_pairs.tag_done[tag], last_stream_accept);
  check_counters();
endtask

// With every tag outstanding and fills held, no further miss goes out, and all finishes once the
// fills return.
task automatic tags_exhausted();
  logic [31:0] miss_status;

  set_latency(2, 10, 1'b0);
  core_reset();
  load_case("random");
  play(0, 30, 20000);
  u_fetch.hold_new = 1'b1;
  offer(30, 120);
  wait_until_outstanding(16, 4000);
  offer(0, 30);
  step(400);
  read_register(REG_MISS_STATUS, miss_status);
  if (miss_status[4:0] != 5'd16 || u_fetch.outstanding_now() != 16)
    bench_error($sformatf("tags_exhausted: MISS_STATUS %h, %0d misses outstanding", miss_status,
                          u_fetch.outstanding_now()));
  u_fetch.hold_new = 1'b0;
  wait_quiet(40000);
  $display("tags_exhausted: 16 misses held, no seventeenth, all finished after the fills");
  check_counters();
endtask

// A second copy of a fill already taken is dropped and counted.
task automatic duplicate_fill();
  logic [159:0] word;

  set_latency(0, 2, 1'b0);
  core_reset();
  load_case("examples");
  u_fetch.hold_new = 1'b1;
  offer(0, 1);
  wait_until_outstanding(1, 400);
  word = u_fetch.held_word(KIND_KEY, requests[0][111:80]);
  u_fetch.hold_new = 1'b0;
  wait_quiet(4000);
  u_fetch.inject(word);
  step(20);
  if (u_fetch.fills_dropped != 1)
    bench_error("duplicate_fill: the bench did not count the copy as dropped");
  play(0, 1, 4000);
  check_counters();
endtask

// The layout L of signature key S fails and its data key D is invalid. D's fill comes first, yet
// the code is L's fill_error. With L's fill successful the code is D's invalid_key.
task automatic fault_order_layout();
  logic [127:0] signature;
  logic [175:0] layout;
  logic [175:0] data;
  logic [175:0] own;
  logic [3:0]   code;
  int           found [int];

  set_latency(0, 0, 1'b0);
  core_reset();
  load_case("errors");
  for (int request = 0; request < request_count; request++) begin
    own       = u_fetch.item_word(KIND_KEY, requests[request][111:80]);
    signature = own[127:0];
    if (requests[request][15:0] == 0 || signature[127:126] != 2'd2 || own[167:160] != 0)
      continue;
    layout = u_fetch.item_word(KIND_LAYOUT, signature[125:94]);
    data   = u_fetch.item_word(KIND_KEY, signature[93:62]);
    code   = u_pairs.expected[u_pairs.first_line[request]][167:164];
    if (data[127:126] == 2'd1 || data[127:126] == 2'd2 || data[167:160] != 0 ||
        u_pairs.line_count[request] != 1)
      continue;
    if ((layout[167:160] != 0 && code == 4'd4) || (layout[167:160] == 0 && code == 4'd1))
      if (!found.exists(int'(code))) found[int'(code)] = request;
  end
  if (!found.exists(4) || !found.exists(1)) begin
    bench_error("fault_order_layout: case errors lacks a failing or a good layout over an invalid data key");
    return;
  end

  foreach (found[code_found]) begin
    core_reset();
    signature = u_fetch.payload(KIND_KEY, requests[found[code_found]][111:80]);
    u_fetch.hold_new = 1'b1;
    offer(found[code_found], 1);
    wait_until_outstanding(1, 400);
    u_fetch.release_item(KIND_KEY, requests[found[code_found]][111:80]);
    wait_until_outstanding(2, 400);
    if (!u_fetch.is_outstanding(KIND_LAYOUT, signature[125:94]) ||
        !u_fetch.is_outstanding(KIND_KEY, signature[93:62]))
      bench_error($sformatf("fault_order_layout: layout %h and data key %h not both missing",
                            signature[125:94], signature[93:62]));
    u_fetch.release_item(KIND_KEY, signature[93:62]);
    step(20);
    u_fetch.release_item(KIND_LAYOUT, signature[125:94]);
    u_fetch.hold_new = 1'b0;
    wait_quiet(4000);
    $display("fault_order_layout: data key fill first, then layout fill, code %0d", code_found);
  end
  check_counters();
endtask

// BACKPRESSURE
task automatic test_backpressure();
  int          third;
  logic [31:0] miss_status;
  int          in_use;

  core_reset();
  load_case("random");
  third = request_count / 3;

  // Misses wait behind a low miss_ready while their fills are held, until the miss tags run out.
  set_latency(0, 10, 1'b1);
  u_fetch.hold_new          = 1'b1;
  u_fetch.ready_gen.mode    = READY_LOW;
  u_pairs.ready_gen.mode    = READY_LOW;
  offer(0, third);
  step(600);
  read_register(REG_MISS_STATUS, miss_status);
  in_use = int'(miss_status[4:0]);
  u_fetch.ready_gen.mode    = READY_RUNS;
  u_fetch.ready_gen.run_max = 20;
  step(400);
  if (u_fetch.outstanding_now() != in_use)
    bench_error($sformatf("MISS_STATUS showed %0d tags in use, %0d misses came out", in_use,
                          u_fetch.outstanding_now()));
  if (in_use < 12)
    bench_error($sformatf("only %0d miss tags in use with misses and fills held", in_use));
  $display("tags in use with miss_ready and fills held: %0d", in_use);

  // fills while both outputs stall
  u_fetch.ready_gen.mode = READY_LOW;
  u_fetch.hold_new       = 1'b0;
  step(300);
  if (u_fetch.fills_taken + u_fetch.fills_dropped < in_use)
    bench_error("fills held up while miss_ready and pair_ready were low");
  u_fetch.ready_gen.mode    = READY_RUNS;
  u_fetch.ready_gen.run_max = 300;
  u_pairs.ready_gen.mode    = READY_RUNS;
  u_pairs.ready_gen.run_max = 300;
  wait_quiet(100000);

  // single-cycle drops
  set_latency(0, 20, 1'b1);
  u_fetch.ready_gen.mode        = READY_RANDOM;
  u_fetch.ready_gen.low_percent = 30;
  u_pairs.ready_gen.mode        = READY_RANDOM;
  u_pairs.ready_gen.low_percent = 30;
  play(third, third, 100000);

  // long stalls
  u_fetch.ready_gen.mode    = READY_RUNS;
  u_fetch.ready_gen.run_max = 300;
  u_pairs.ready_gen.mode    = READY_RUNS;
  u_pairs.ready_gen.run_max = 300;
  play(2 * third, request_count - 2 * third, 100000);
  check_counters();
endtask

// RESETS
task automatic test_resets();
  set_latency(4, 30, 1'b1);
  core_reset_with_every_port_busy();
  stale_fill_after_core_reset();
  orphan_across_epoch_wrap();
  core_resets_in_traffic();
  config_reset_with_every_port_busy();
  config_reset_restores_enable();
  both_resets_in_traffic();
  reset_with_miss_in_buffer();
  double_reset_old_fill();
  core_registers_during_reset();
  fill_at_core_reset(1);
  fill_at_core_reset(2);
endtask

// Misses still waiting in the miss port at a core reset are dropped with their tags.
task automatic reset_with_miss_in_buffer();
  logic [31:0] miss_status;

  set_latency(2, 10, 1'b0);
  core_reset();
  load_case("random");
  u_fetch.ready_gen.mode = READY_LOW;
  offer(0, 30);
  wait_offered(4000);
  step(100);
  if (!miss_valid) begin
    bench_error("reset_with_miss_in_buffer: no miss waiting");
    return;
  end
  core_reset();
  u_fetch.ready_gen.mode = READY_HIGH;
  step(100);
  read_register(REG_MISS_STATUS, miss_status);
  if (u_fetch.misses != 0 || miss_status[4:0] != 0)
    bench_error($sformatf("reset_with_miss_in_buffer: %0d misses offered after the reset, MISS_STATUS %h",
                          u_fetch.misses, miss_status));
  u_fetch.hold_new = 1'b1;
  offer(30, 120);
  wait_until_outstanding(16, 4000);
  u_fetch.hold_new = 1'b0;
  wait_quiet(40000);
  check_counters();
endtask

// A fill held across a double reset arrives for a free tag of epoch 0, and is dropped.
task automatic double_reset_old_fill();
  logic [159:0] word;

  set_latency(0, 2, 1'b0);
  core_reset(8, 1'b1);
  load_case("examples");
  u_fetch.hold_new = 1'b1;
  offer(0, 1);
  wait_until_outstanding(1, 400);
  word = u_fetch.held_word(KIND_KEY, requests[0][111:80]);
  core_reset(8, 1'b1);
  u_fetch.hold_new = 1'b0;
  u_fetch.inject(word);
  step(20);
  if (word[157:156] != 2'd0 || u_fetch.fills_dropped != 1)
    bench_error($sformatf("double_reset_old_fill: fill of epoch %0d, %0d dropped by the bench's count",
                          word[157:156], u_fetch.fills_dropped));
  play(0, 1, 4000);
  check_counters();
endtask

// core reset with every port busy
task automatic core_reset_with_every_port_busy();
  int waited;

  core_reset();
  load_case("random");
  set_latency(2, 10, 1'b0);
  play(0, 40, 20000);

  // Both outputs stall. Cold requests leave misses waiting, and warm ones behind them leave pairs
  // waiting, while the rest of the case follows.
  ignore_gaps            = 1'b1;
  u_fetch.ready_gen.mode = READY_LOW;
  u_pairs.ready_gen.mode = READY_LOW;
  offer(40, 20);
  offer(0, 40);
  offer(60, request_count - 60);
  waited = 0;
  while (!miss_valid || !pair_valid) begin
    step(1);
    waited++;
    if (waited > 3000) begin
      bench_error("reset test: pair and miss ports never both waiting");
      return;
    end
  end
  u_fetch.pause = 1'b1;
  u_fetch.junk  = 1'b1;
  step(3);
  u_fetch.ready_gen.mode = READY_HIGH;
  u_pairs.ready_gen.mode = READY_HIGH;
  early_transfers        = 0;
  assert_resets(1'b1, 1'b0);
  step(11);
  if (!edge_one_busy)
    bench_error($sformatf("reset test: not every core port busy at the first edge of rst_n: %s",
                          edge_one_ports));
  release_resets(1'b1, 1'b0);
  u_fetch.pause = 1'b0;
  u_fetch.junk  = 1'b0;
  ignore_gaps   = 1'b0;
  wait_core_ready();
  step(2);
  $display("core reset with every port busy: %0d transfers at the two edges before it took effect, fill_ready up at edge %0d after rst_n rose, first request taken at edge %0d",
           early_transfers, sweep_length, first_accept_sweep - rise_cycle + 1);

  // Every slot is free after the reset, so the request held raised through it must be taken at
  // the edge where fill_ready rises.
  if (!valid_at_sweep_end)
    bench_error("reset test: no request raised when the sweep ended");
  else if (first_accept_sweep - rise_cycle + 1 != sweep_length)
    bench_error($sformatf("reset test: request raised through the core reset taken at edge %0d after rst_n rose, while fill_ready rose at edge %0d",
                          first_accept_sweep - rise_cycle + 1, sweep_length));
  u_fetch.ready_gen.mode = READY_RANDOM;
  u_pairs.ready_gen.mode = READY_RANDOM;
  wait_quiet(100000);
  u_fetch.ready_gen.mode = READY_HIGH;
  u_pairs.ready_gen.mode = READY_HIGH;
  check_counters();
endtask

// A miss outstanding at a core reset is orphaned. A new miss must not take its index, its late
// fill is dropped, and a fill of the old epoch for a reused index is dropped too.
task automatic stale_fill_after_core_reset();
  logic [3:0]   old_index;
  logic [1:0]   old_epoch;
  logic [3:0]   new_index;
  logic [127:0] foreign;

  core_reset();
  load_case("examples");
  set_latency(0, 2, 1'b0);
  u_fetch.hold_new = 1'b1;
  u_fetch.hold_old = 1'b1;
  offer(0, 1);
  wait_until_outstanding(1, 400);
  old_index = u_fetch.last_miss[35:32];
  old_epoch = u_fetch.last_miss[37:36];
  foreign   = u_fetch.payload(KIND_KEY, u_fetch.last_miss[31:0]);

  core_reset();
  offer(1, 1);
  wait_until_outstanding(1, 400);
  u_fetch.hold_old = 1'b0;
  wait_until_tags(1, 400);

  offer(2, 1);
  wait_until_outstanding(2, 400);
  new_index = u_fetch.last_miss[35:32];
  u_fetch.inject({KIND_KEY, old_epoch, new_index, 8'h00, 16'h0000, foreign});
  step(20);
  u_fetch.hold_new = 1'b0;
  wait_quiet(4000);
  $display("stale fill: orphan index %0d epoch %0d, new miss index %0d%s, both stale fills dropped",
           old_index, old_epoch, new_index, new_index == old_index ? " (reused)" : "");
  if (u_fetch.fills_dropped != 2)
    bench_error($sformatf("stale fills: %0d dropped by the bench's count, expected 2",
                          u_fetch.fills_dropped));
  check_counters();
endtask

// The 2-bit epoch comes round again after four core resets. The orphan of the first keeps its
// index throughout, so its fill can't answer a newer miss.
task automatic orphan_across_epoch_wrap();
  logic [3:0]  orphan_index;
  logic [1:0]  orphan_epoch;
  logic [31:0] miss_status;

  core_reset();
  load_case("examples");
  u_fetch.hold_new = 1'b1;
  u_fetch.hold_old = 1'b1;
  offer(3, 1);
  wait_until_outstanding(1, 400);
  orphan_index = u_fetch.last_miss[35:32];
  orphan_epoch = u_fetch.last_miss[37:36];
  for (int round = 0; round < 4; round++) begin
    core_reset();
    read_register(REG_MISS_STATUS, miss_status);
    if (miss_status[9:8] != u_fetch.epoch)
      bench_error($sformatf("MISS_STATUS epoch %0d after a core reset, expected %0d",
                            miss_status[9:8], u_fetch.epoch));
  end
  if (u_fetch.epoch != orphan_epoch)
    bench_error("bench: epoch did not come round");
  offer(4, 1);
  wait_until_outstanding(1, 400);
  u_fetch.hold_old = 1'b0;
  wait_until_tags(1, 400);
  u_fetch.hold_new = 1'b0;
  wait_quiet(4000);
  $display("epoch wrap: orphan index %0d epoch %0d dropped after four core resets", orphan_index,
           orphan_epoch);
  if (u_fetch.fills_dropped != 1)
    bench_error($sformatf("epoch wrap: %0d fills dropped, expected 1", u_fetch.fills_dropped));
  check_counters();
endtask

task automatic core_resets_in_traffic();
  core_reset();
  load_case("random");
  set_latency(10, 60, 1'b1);
  u_fetch.ready_gen.mode        = READY_RANDOM;
  u_fetch.ready_gen.low_percent = 20;
  offer(0, request_count);
  step(700);
  core_reset();
  step(900);
  core_reset(3);
  wait_quiet(200000);
  u_fetch.ready_gen.mode = READY_HIGH;
  check_counters();
endtask

// configuration reset with every channel busy
task automatic config_reset_with_every_port_busy();
  logic [4:0] csr_outputs;

  core_reset();
  load_case("random");
  set_latency(4, 30, 1'b1);
  offer(0, request_count);
  step(100);
  u_axi.busy_before_reset();
  #(half_low_ns + period_ns - lead_ns);
  csr_outputs = {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid};
  cfg_rst_n   = 1'b0;
  #(lead_ns / 2.0);
  if ({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid} != csr_outputs)
    bench_error($sformatf("csr handshake outputs changed when cfg_rst_n fell, before any clock edge: %b became %b",
                          csr_outputs, {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid}));
  fork
    u_axi.first_access_after_reset(CSR_READY_LIMIT);
    begin
      step(16);
      align_cfg();
      release_resets(1'b0, 1'b1);
    end
  join
  u_axi.expect_read(REG_CTRL, 32'h1, RESP_OKAY);
  wait_quiet(200000);
  check_counters();
endtask

// configuration reset restores ENABLE
task automatic config_reset_restores_enable();
  core_reset();
  load_case("examples");
  play(0, request_count, 20000);
  u_axi.expect_write(REG_CTRL, 32'h0, 4'h1, ORDER_AW_FIRST, RESP_OKAY);
  step(ENABLE_DELAY);
  requests_disabled = 1'b1;
  offer(0, request_count);
  step(200);
  align_cfg();
  assert_resets(1'b0, 1'b1);
  requests_disabled = 1'b0;
  step(16);
  align_cfg();
  release_resets(1'b0, 1'b1);
  wait_quiet(20000);
  u_axi.expect_read(REG_CTRL, 32'h1, RESP_OKAY);
  check_counters();
endtask

task automatic both_resets_in_traffic();
  logic [31:0] miss_status;
  int          waited;

  core_reset();
  load_case("random");
  set_latency(10, 60, 1'b1);
  offer(0, request_count);
  step(500);

  // New requests wait until the tag record has been read. A request already raised is taken
  // first, since it would otherwise be taken after the sweep and make a miss before the read.
  hold_offers = 1'b1;
  waited      = 0;
  while (offering && waited < 4000) begin
    step(1);
    waited++;
  end
  if (offering)
    bench_error("both_resets_in_traffic: the raised request not taken in 4,000 cycles");
  core_reset(8, 1'b1);
  read_register(REG_MISS_STATUS, miss_status);
  if (miss_status[9:0] != 10'd0)
    bench_error($sformatf("MISS_STATUS %h after both resets, expected 0", miss_status));
  u_axi.expect_read(REG_CTRL, 32'h1, RESP_OKAY);
  hold_offers = 1'b0;
  wait_quiet(200000);
  check_counters();
endtask

// core-side registers during reset and sweep
task automatic core_registers_during_reset();
  fork
    core_reset(200);
    begin
      step(40);
      u_axi.expect_read(REG_REQUESTS, 32'h0, RESP_SLVERR);
      u_axi.expect_read(REG_MISS_STATUS, 32'h0, RESP_SLVERR);
      u_axi.expect_write(REG_INV_KEY, 32'h0, 4'hF, ORDER_TOGETHER, RESP_SLVERR);
      u_axi.expect_read(REG_ID, ID_VALUE, RESP_OKAY);
      u_axi.expect_read(REG_CTRL, 32'h1, RESP_OKAY);
      u_axi.expect_read(REG_STATUS, 32'h0, RESP_OKAY);
      while (rst_n == 1'b0) step(1);
      step(60);
      u_axi.expect_read(REG_PAIRS, 32'h0, RESP_SLVERR);
      u_axi.expect_read(REG_STATUS, 32'h0, RESP_OKAY);
      u_axi.expect_write(REG_INV_LAYOUT, 32'h0, 4'hF, ORDER_W_FIRST, RESP_SLVERR);
    end
  join
  u_axi.expect_read(REG_STATUS, 32'h1, RESP_OKAY);
  u_axi.expect_read(REG_REQUESTS, 32'h0, RESP_OKAY);
endtask

// REGISTERS
task automatic test_csr();
  logic [31:0] value;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  int          write_cycle;
  int          read_cycle;

  core_reset();
  load_case("examples");
  set_latency(0, 6, 1'b0);

  // identity and reset values
  u_axi.expect_read(REG_ID, ID_VALUE, RESP_OKAY);
  u_axi.expect_read(REG_ID | 12'h003, ID_VALUE, RESP_OKAY);
  u_axi.expect_read(REG_CTRL, 32'h1, RESP_OKAY);
  u_axi.expect_read(REG_STATUS, 32'h1, RESP_OKAY);
  u_axi.expect_read(REG_MISS_STATUS, {22'h0, u_fetch.epoch, 8'h0}, RESP_OKAY);

  // access faults
  u_axi.expect_write(REG_ID, 32'h0, 4'hF, ORDER_TOGETHER, RESP_SLVERR);
  u_axi.expect_write(REG_STATUS, 32'h0, 4'hF, ORDER_AW_FIRST, RESP_SLVERR);
  u_axi.expect_write(REG_REQUESTS, 32'h5, 4'hF, ORDER_W_FIRST, RESP_SLVERR);
  u_axi.expect_write(REG_MISS_STATUS, 32'h0, 4'hF, ORDER_TOGETHER, RESP_SLVERR);
  u_axi.expect_read(REG_ID, ID_VALUE, RESP_OKAY);
  u_axi.expect_read(REG_REQUESTS, 32'h0, RESP_OKAY);
  read_and_expect_response(REG_INV_KEY, RESP_SLVERR);
  read_and_expect_response(REG_INV_LAYOUT, RESP_SLVERR);
  read_and_expect_response(REG_INV_TRANSLATION, RESP_SLVERR);
  read_and_expect_response(12'h00C, RESP_DECERR);
  read_and_expect_response(12'h020, RESP_DECERR);
  read_and_expect_response(12'h0FC, RESP_DECERR);
  read_and_expect_response(12'h124, RESP_DECERR);
  read_and_expect_response(12'h800, RESP_DECERR);
  read_and_expect_response(12'hFFC, RESP_DECERR);
  u_axi.expect_write(12'h00C, 32'h1, 4'hF, ORDER_TOGETHER, RESP_DECERR);
  u_axi.expect_write(12'h124, 32'h1, 4'hF, ORDER_AW_FIRST, RESP_DECERR);
  u_axi.expect_write(12'hFFC, 32'h1, 4'hF, ORDER_W_FIRST, RESP_DECERR);

  // strobes select the bytes of CTRL, and its other bits read 0
  u_axi.expect_write(REG_CTRL, 32'h0, 4'h0, ORDER_TOGETHER, RESP_OKAY);
  u_axi.expect_read(REG_CTRL, 32'h1, RESP_OKAY);
  u_axi.expect_write(REG_CTRL, 32'h0, 4'hE, ORDER_TOGETHER, RESP_OKAY);
  u_axi.expect_read(REG_CTRL, 32'h1, RESP_OKAY);
  u_axi.expect_write(REG_CTRL, 32'hFFFF_FFFE, 4'hF, ORDER_TOGETHER, RESP_OKAY);
  u_axi.expect_read(REG_CTRL, 32'h0, RESP_OKAY);
  u_axi.expect_write(REG_CTRL, 32'hFFFF_FFFF, 4'h1, ORDER_W_FIRST, RESP_OKAY);
  u_axi.expect_read(REG_CTRL, 32'h1, RESP_OKAY);

  cold_request_counters();

  // traffic with slow response readers
  u_axi.b_ready_gen.mode    = READY_RUNS;
  u_axi.b_ready_gen.run_max = 6;
  u_axi.r_ready_gen.mode    = READY_RUNS;
  u_axi.r_ready_gen.run_max = 6;
  play(0, request_count, 20000);
  check_counters();
  play(0, request_count, 20000);
  check_counters();

  // CTRL.ENABLE stops and resumes requests
  u_axi.expect_write(REG_CTRL, 32'h0, 4'h1, ORDER_AW_FIRST, RESP_OKAY);
  u_axi.expect_read(REG_CTRL, 32'h0, RESP_OKAY);
  step(ENABLE_DELAY);
  requests_disabled = 1'b1;
  offer(0, request_count);
  step(300);
  requests_disabled = 1'b0;
  u_axi.expect_write(REG_CTRL, 32'h1, 4'hF, ORDER_W_FIRST, RESP_OKAY);
  wait_quiet(20000);
  check_counters();

  // a write and a read of CTRL raised together
  u_axi.b_ready_gen.mode = READY_HIGH;
  u_axi.r_ready_gen.mode = READY_HIGH;
  for (int round = 0; round < 2; round++) begin
    u_axi.write_and_read(REG_CTRL, round, value, write_response, read_response, write_cycle,
                         read_cycle);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      bench_error($sformatf("CTRL write and read together: responses %0d and %0d",
                            write_response, read_response));
    else if (read_cycle >= write_cycle && value != round)
      bench_error($sformatf("CTRL read taken with or after its write returned %h, expected %h",
                            value, round));
    else if (read_cycle < write_cycle && value != 1 - round)
      bench_error($sformatf("CTRL read taken before its write returned %h", value));
    $display("CTRL write taken at cfg_clk edge %0d, read at %0d, read returned %h", write_cycle,
             read_cycle, value);
  end

  invalidations();
  invalidation_race();
  invalidation_meets_fill();
  tags_in_use_while_held();
  core_registers_during_reset();
endtask

// One request alone on cold caches misses on each key once, with no replay, because the only
// lane waiting on a first-lookup miss keeps its request.
task automatic cold_request_counters();
  logic [31:0] hits;
  logic [31:0] key_misses;
  logic [31:0] page_misses;

  play(0, 1, 4000);
  read_lookup_counters(hits, key_misses, page_misses);
  if (hits != 0 || key_misses != key_lookups(0) || page_misses < 1)
    bench_error($sformatf("one cold request: %0d hits, %0d key misses for %0d lookups, %0d translation misses",
                          hits, key_misses, key_lookups(0), page_misses));
  check_counters();
endtask

task automatic read_and_expect_response(input logic [11:0] address, input logic [1:0] wanted);
  logic [31:0] data;
  logic [1:0]  response;
  u_axi.read(address, data, response);
  if (response != wanted)
    bench_error($sformatf("csr read of %h: response %0d, expected %0d", address, response,
                          wanted));
endtask

// warm hits and invalidations
task automatic invalidations();
  logic [31:0]  before_hits;
  logic [31:0]  before_key_misses;
  logic [31:0]  before_page_misses;
  logic [31:0]  after_hits;
  logic [31:0]  after_key_misses;
  logic [31:0]  after_page_misses;
  logic [127:0] signature;
  logic [32:0]  translation;
  int           misses_before;

  play(0, 1, 4000);
  read_register(REG_KCC_HITS, before_hits);
  read_register(REG_KCC_MISSES, before_key_misses);
  read_register(REG_PTC_MISSES, before_page_misses);
  misses_before = u_fetch.misses;
  play(0, 1, 4000);
  read_register(REG_KCC_HITS, after_hits);
  read_register(REG_KCC_MISSES, after_key_misses);
  read_register(REG_PTC_MISSES, after_page_misses);
  if (after_hits - before_hits != key_lookups(0) || after_key_misses != before_key_misses ||
      after_page_misses != before_page_misses || u_fetch.misses != misses_before)
    bench_error($sformatf("warm request: %0d hits (expected %0d), %0d key misses, %0d translation misses, %0d misses sent",
                          after_hits - before_hits, key_lookups(0),
                          after_key_misses - before_key_misses,
                          after_page_misses - before_page_misses, u_fetch.misses - misses_before));

  signature   = u_fetch.payload(KIND_KEY, requests[0][111:80]);
  translation = first_translation(0);
  invalidate_and_replay(REG_INV_KEY, KIND_KEY, requests[0][111:80], 4'h0);
  if (signature[127:126] == 2'd2)
    invalidate_and_replay(REG_INV_LAYOUT, KIND_LAYOUT, signature[125:94], 4'h1);
  if (!translation[32])
    invalidate_and_replay(REG_INV_TRANSLATION, KIND_TRANSLATION, translation[31:0], 4'h8);
  check_counters();
endtask

// A stream of copies of one warm level-1 request runs while software revokes one of its items.
// From some cycle into the stream context fetch answers the item with an error status, and its
// invalidation is written. A lookup issued after an invalidation misses, and the write is answered
// only once the core has taken it, so a request taken after the write response must end in
// exactly one fill_error pair. One taken before may give its own pairs or end in that pair. The
// write is moved over a sweep of cycles into the stream, for the request's key, its layout and its
// first translation.
task automatic invalidation_race();
  int           request;
  logic [31:0]  key;
  logic [127:0] signature;
  logic [32:0]  translation;
  logic [1:0]   kinds [3] = '{KIND_KEY, KIND_LAYOUT, KIND_TRANSLATION};
  logic [11:0]  addresses [3] = '{REG_INV_KEY, REG_INV_LAYOUT, REG_INV_TRANSLATION};
  logic [31:0]  ids [3];
  logic [175:0] word;
  int           before_normal;
  int           before_error;
  int           after;
  int           endings;

  set_latency(0, 4, 1'b0);
  load_case("examples");
  request = first_clean_request(1, 1, 8);
  if (request < 0) begin
    bench_error("case examples lacks a short level-1 request");
    return;
  end
  key         = requests[request][111:80];
  signature   = u_fetch.payload(KIND_KEY, key);
  translation = first_translation(request);
  if (translation[32]) begin
    bench_error("invalidation_race: the request is not over a direct key");
    return;
  end
  ids = '{key, signature[125:94], translation[31:0]};

  before_normal = 0;
  before_error  = 0;
  after         = 0;
  foreach (kinds[kind]) begin
    for (int offset = 0; offset < 16; offset += 2) begin
      load_case("examples");
      play(request, 1, 4000);
      if (u_fetch.is_outstanding(kinds[kind], ids[kind]) || u_fetch.is_queued(kinds[kind], ids[kind])) begin
        bench_error($sformatf("invalidation_race: kind %0d identifier %h still has a fill coming",
                              kinds[kind], ids[kind]));
        return;
      end

      fault_code     = ERROR_FILL;
      fault_mode     = FAULT_MAY_END;
      fault_requests = '{0, 0, 0};
      endings        = u_pairs.fault_endings;
      u_fetch.clear_item_counts();
      ignore_gaps    = 1'b1;
      for (int copy = 0; copy < 40; copy++) offer(request, 1);
      step(offset);
      word = u_fetch.item_word(kinds[kind], ids[kind]);
      u_fetch.put_item(kinds[kind], ids[kind], 8'h01, word[127:0]);
      u_axi.expect_write(addresses[kind], ids[kind], 4'hF, ORDER_TOGETHER, RESP_OKAY);
      fault_mode = FAULT_ONLY;
      wait_quiet(8000);
      fault_mode  = FAULT_NONE;
      ignore_gaps = 1'b0;

      if (fault_requests[FAULT_ONLY] == 0)
        bench_error($sformatf("invalidation_race: no request taken after the invalidation of kind %0d answered",
                              kinds[kind]));

      // The error pairs must come from a new miss on the item, since nothing else returns its
      // error status.
      if (u_fetch.item_miss_count(kinds[kind], ids[kind]) == 0)
        bench_error($sformatf("invalidation_race: kind %0d identifier %h not missed after its invalidation, offset %0d",
                              kinds[kind], ids[kind], offset));
      after         += fault_requests[FAULT_ONLY];
      before_error  += u_pairs.fault_endings - endings - fault_requests[FAULT_ONLY];
      before_normal += fault_requests[FAULT_MAY_END] -
                       (u_pairs.fault_endings - endings - fault_requests[FAULT_ONLY]);
    end
  end
  $display("invalidation_race: %0d requests taken after the write response each gave one fill_error pair; of those taken before, %0d used the old item and %0d ended in fill_error",
           after, before_normal, before_error);

  // The sweep must place the invalidation among requests in flight, so some taken before the
  // response still use the item and others already end in the error.
  if (before_normal == 0 || before_error == 0)
    bench_error("invalidation_race: the invalidation never fell among requests in flight");
  load_case("examples");
  check_counters();
endtask

// An invalidation meets the fill of an outstanding miss on its own item. A fill taken before the
// write is raised is written first and then cleared, so the next lookup misses. A fill taken
// after the write response finds the miss untouched and is cached, so the next lookup hits. In
// between either may happen. The fill is moved over a sweep of cycles around the write, for the
// key, the layout and the first translation of a warm level-1 request.
task automatic invalidation_meets_fill();
  int           request;
  logic [127:0] signature;
  logic [32:0]  translation;
  logic [1:0]   kinds [3] = '{KIND_KEY, KIND_LAYOUT, KIND_TRANSLATION};
  logic [11:0]  addresses [3] = '{REG_INV_KEY, REG_INV_LAYOUT, REG_INV_TRANSLATION};
  logic [31:0]  ids [3];
  int           index;
  int           raise_edge;
  int           response_edge;
  int           fill_edge;
  int           misses;
  int           outcomes [3];   // fill before the write, inside it, after its response
  int           inside_misses;

  set_latency(0, 0, 1'b0);
  load_case("examples");
  request     = first_clean_request(1, 1, 8);
  signature   = u_fetch.payload(KIND_KEY, requests[request][111:80]);
  translation = first_translation(request);
  if (request < 0 || translation[32]) begin
    bench_error("invalidation_meets_fill: case examples lacks a short level-1 request over a direct key");
    return;
  end
  ids = '{requests[request][111:80], signature[125:94], translation[31:0]};
  play(request, 1, 4000);

  foreach (kinds[kind]) begin
    outcomes      = '{0, 0, 0};
    inside_misses = 0;
    for (int delay = 0; delay < 32; delay += 2) begin
      u_axi.expect_write(addresses[kind], ids[kind], 4'hF, ORDER_TOGETHER, RESP_OKAY);
      u_fetch.clear_item_counts();
      u_fetch.fill_cycles.delete();
      u_fetch.fill_words.delete();
      u_fetch.hold_new = 1'b1;
      offer(request, 1);
      wait_until_outstanding(1, 400);
      index = -1;
      for (int slot = 0; slot < 16; slot++)
        if (u_fetch.tag_state[slot] == 1 && u_fetch.tag_kind[slot] == kinds[kind] &&
            u_fetch.tag_id[slot] == ids[kind])
          index = slot;
      if (index < 0 || u_fetch.outstanding_now() != 1) begin
        bench_error($sformatf("invalidation_meets_fill: kind %0d identifier %h not the one miss after its invalidation (%s)",
                              kinds[kind], ids[kind], u_fetch.record_summary()));
        u_fetch.hold_new = 1'b0;
        return;
      end

      fork
        begin
          step(12);
          raise_edge = cycle;
          u_axi.expect_write(addresses[kind], ids[kind], 4'hF, ORDER_TOGETHER, RESP_OKAY);
          response_edge = cycle;
        end
        begin
          step(delay);
          u_fetch.release_item(kinds[kind], ids[kind]);
        end
      join
      u_fetch.hold_new = 1'b0;
      wait_quiet(4000);

      fill_edge = -1;
      foreach (u_fetch.fill_words[position])
        if (u_fetch.fill_words[position][159:158] == kinds[kind] &&
            u_fetch.fill_words[position][155:152] == index)
          fill_edge = u_fetch.fill_cycles[position];
      if (fill_edge < 0) begin
        bench_error($sformatf("invalidation_meets_fill: no fill for kind %0d identifier %h",
                              kinds[kind], ids[kind]));
        return;
      end

      play(request, 1, 4000);
      misses = u_fetch.item_miss_count(kinds[kind], ids[kind]) - 1;
      if (fill_edge <= raise_edge) begin
        outcomes[0]++;
        if (misses != 1)
          bench_error($sformatf("invalidation_meets_fill: kind %0d fill at edge %0d, invalidation raised at %0d, then %0d misses, expected 1",
                                kinds[kind], fill_edge, raise_edge, misses));
      end else if (fill_edge > response_edge) begin
        outcomes[2]++;
        if (misses != 0)
          bench_error($sformatf("invalidation_meets_fill: kind %0d fill at edge %0d, invalidation answered at %0d, then %0d misses, expected none",
                                kinds[kind], fill_edge, response_edge, misses));
      end else begin
        outcomes[1]++;
        inside_misses += misses;
        if (misses > 1)
          bench_error($sformatf("invalidation_meets_fill: kind %0d fill at edge %0d, inside the invalidation (%0d to %0d), then %0d misses",
                                kinds[kind], fill_edge, raise_edge, response_edge, misses));
      end
    end
    $display("invalidation_meets_fill: kind %0d, fill before the write %0d times, inside it %0d (%0d then missed), after its response %0d",
             kinds[kind], outcomes[0], outcomes[1], inside_misses, outcomes[2]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
      bench_error($sformatf("invalidation_meets_fill: kind %0d, the sweep missed a side of the write",
                            kinds[kind]));
  end
  check_counters();
endtask

// INV_* ignore the strobes, so each write leaves most of them low.
task automatic invalidate_and_replay(input logic [11:0] address, input logic [1:0] kind,
                                     input logic [31:0] id, input logic [3:0] strobe);
  int misses_before;
  u_axi.expect_write(address, id, strobe, ORDER_TOGETHER, RESP_OKAY);
  u_fetch.clear_item_counts();
  misses_before = u_fetch.misses;
  play(0, 1, 4000);
  if (u_fetch.misses - misses_before != 1 || u_fetch.item_miss_count(kind, id) != 1)
    bench_error($sformatf("after invalidating kind %0d identifier %h: %0d misses, %0d for it",
                          kind, id, u_fetch.misses - misses_before,
                          u_fetch.item_miss_count(kind, id)));
endtask

task automatic tags_in_use_while_held();
  logic [31:0] miss_status;
  core_reset();
  u_fetch.hold_new = 1'b1;
  offer(0, request_count);
  step(200);
  read_register(REG_MISS_STATUS, miss_status);
  if (int'(miss_status[4:0]) != u_fetch.tags_in_use() || miss_status[4:0] == 0)
    bench_error($sformatf("MISS_STATUS %h with fills held, the bench has %0d tags in use",
                          miss_status, u_fetch.tags_in_use()));
  u_fetch.hold_new = 1'b0;
  wait_quiet(20000);
  check_counters();
endtask

// WORKLOAD
// Each workload case holds a warm-up pass in its first half and the measured pass in its second.
task automatic test_workload();
  int half;
  int misses_before;

  set_latency(0, 4, 1'b0);
  core_reset();
  load_case("workload_sig");
  half = request_count / 2;
  play(0, half, 40000);
  u_pairs.clear_logs();
  misses_before = u_fetch.misses;
  play(half, request_count - half, 40000);
  if (u_fetch.misses != misses_before)
    bench_error("workload_sig: the measured pass missed");
  $display("FIGURE sig_requests_per_kcycle %0d", completions_per_kcycle());
  check_counters();

  core_reset();
  load_case("workload_multi");
  half = request_count / 2;
  play(0, half, 40000);
  u_pairs.clear_logs();
  misses_before = u_fetch.misses;
  play(half, request_count - half, 40000);
  if (u_fetch.misses != misses_before)
    bench_error("workload_multi: the measured pass missed");
  $display("FIGURE pairs_per_kcycle %0d", pairs_per_kcycle());
  check_counters();
endtask

// LATENCY
task automatic test_latency();
  int measured;
  int latency;
  int misses_before;

  set_latency(0, 2, 1'b0);
  core_reset();
  load_case("latency");
  measured = request_count - 1;
  play(0, measured, 4000);
  misses_before = u_fetch.misses;
  play(measured, 1, 4000);
  if (u_fetch.misses != misses_before)
    bench_error("latency: the measured request missed");
  latency = u_pairs.tag_first[request_tag[measured]];
  $display("FIGURE first_pair_latency_cycles %0d", latency);
  if (latency < 1 || latency > 12)
    bench_error($sformatf("latency: first pair %0d cycles after the request, bound 12", latency));
  check_counters();
endtask

// DR10
// The figure counts the second, warm request from its first pair to its last.
task automatic test_dr10();
  logic [15:0] tag;
  int          span;
  int          rate;
  int          misses_before;

  set_latency(0, 4, 1'b0);
  core_reset();
  load_case("dr10");
  play(0, 1, 8000);
  misses_before = u_fetch.misses;
  play(1, 1, 8000);
  if (u_fetch.misses != misses_before)
    bench_error("dr10: the second pass missed");
  tag  = request_tag[1];
  span = u_pairs.tag_done[tag] - (u_pairs.tag_start[tag] + u_pairs.tag_first[tag]);
  rate = span > 0 ? ((u_pairs.line_count[1] - 1) * 1000) / span : 0;
  $display("FIGURE dr10_pairs_per_kcycle %0d", rate);
  // One pair per cycle less one cycle per guard page is about 985; the fault case gave 800.
  if (rate < 900)
    bench_error($sformatf("dr10: %0d pairs per 1,000 cycles, expected at least 900", rate));
  check_counters();
endtask

// RANDOM
task automatic test_random();
  set_latency(0, 40, 1'b1);
  u_fetch.ready_gen.mode        = READY_RANDOM;
  u_fetch.ready_gen.low_percent = 10;
  u_pairs.ready_gen.mode        = READY_RANDOM;
  u_pairs.ready_gen.low_percent = 10;
  run_case("random", 200000);
endtask

// MISS TAGS
function automatic bit clean_request(input int request, input int level, input int most);
  logic [191:0] pair;
  int           count;
  count = u_pairs.line_count[request];
  pair  = u_pairs.expected[u_pairs.first_line[request] + count - 1];
  return count >= 1 && count <= most && pair[167:164] == 0 && int'(pair[163:162]) == level;
endfunction

// TAG CREDIT AGAINST A TRANSLATION MISS
// A signature key S hits while its layout L and data key D miss, 14 miss tags are held by key
// misses, and one or two lanes on a direct key A walk onto pages missing from the PTC. The lane
// translation misses are granted between S's credit check at K1 and its misses at W2, so they
// must leave the two free tags to L and D, or wait. Every item must be missed exactly once, no
// index may leave twice while outstanding, and every request must end once the fills return.
// Distances are counted in edges between handshakes. The rounds with two walks put the second
// walk 9 to 12 edges ahead of S, where both lane misses can fall inside S's window.
localparam int CREDIT_HELD    = 14;
localparam int CREDIT_HOLD    = 150;    // cycles from S's handshake to the release of the fills
localparam int CREDIT_FINISH  = 3000;

task automatic credit_against_translation_miss();
  int           signature_request;
  int           direct_request;
  int           walk_requests [2];
  int           cold_requests [CREDIT_HELD];
  logic [31:0]  cold_keys [CREDIT_HELD];
  logic [31:0]  walk_pages [2];
  logic [31:0]  direct_key;
  logic [127:0] signature;
  logic [127:0] layout;
  logic [127:0] data;
  logic [127:0] direct;
  logic [31:0]  layout_id;
  logic [31:0]  data_key;
  logic [31:0]  key;
  logic [31:0]  fresh;
  logic [175:0] word;
  logic [32:0]  page;
  bit           set_used [256];
  bit           clash;
  int           found;
  int           walks [9]     = '{1, 2, 2, 2, 2, 2, 2, 2, 2};
  int           spacings [9]  = '{0, 3, 3, 3, 3, 4, 4, 4, 4};
  int           distances [9] = '{8, 12, 13, 14, 15, 13, 14, 15, 16};

  set_latency(0, 0, 1'b0);
  u_fetch.ready_gen.mode = READY_HIGH;
  u_pairs.ready_gen.mode = READY_HIGH;
  core_reset();
  load_case("random");

  // S: one pair, interleaved layout over a direct key
  signature_request = -1;
  for (int request = 0; request < request_count && signature_request < 0; request++) begin
    if (!clean_request(request, 1, 1)) continue;
    signature = u_fetch.payload(KIND_KEY, requests[request][111:80]);
    layout    = u_fetch.payload(KIND_LAYOUT, signature[125:94]);
    data      = u_fetch.payload(KIND_KEY, signature[93:62]);
    if (signature[127:126] == 2'd2 && !layout[2] && data[127:126] == 2'd1)
      signature_request = request;
  end
  if (signature_request < 0) begin
    bench_error("credit: case random lacks a one-pair request on an interleaved layout over a direct key");
    return;
  end
  signature = u_fetch.payload(KIND_KEY, requests[signature_request][111:80]);
  layout_id = signature[125:94];
  data_key  = signature[93:62];

  // A: 4 KiB pages, one request to cache it and two that start on pages it leaves out
  direct_request = -1;
  for (int request = 0; request < request_count && direct_request < 0; request++) begin
    key    = requests[request][111:80];
    direct = u_fetch.payload(KIND_KEY, key);
    if (!clean_request(request, 0, 8) || direct[125:121] != 5'd12 || key == data_key) continue;
    found = 0;
    for (int other = 0; other < request_count && found < 2; other++) begin
      if (other == request || requests[other][111:80] != key || !clean_request(other, 0, 8))
        continue;
      page  = first_translation(other);
      clash = page[31:0] == first_translation(signature_request);
      for (int line = 0; line < u_pairs.line_count[request]; line++)
        if (pair_translation(request, line) == page[31:0]) clash = 1'b1;
      if (found == 1 && walk_pages[0] == page[31:0]) clash = 1'b1;
      if (clash) continue;
      walk_requests[found] = other;
      walk_pages[found]    = page[31:0];
      found++;
    end
    if (found == 2) direct_request = request;
  end
  if (direct_request < 0) begin
    bench_error("credit: case random lacks a direct key with 4 KiB pages and three requests on distinct pages");
    return;
  end
  direct_key = requests[direct_request][111:80];

  // Each held request gets a copy of its key in a KCC set of its own, so nothing it fills can
  // evict S, D or A.
  set_used[direct_key[7:0]]                        = 1'b1;
  set_used[requests[signature_request][87:80]]     = 1'b1;
  set_used[data_key[7:0]]                          = 1'b1;
  found = 0;
  for (int request = 0; request < request_count && found < CREDIT_HELD; request++) begin
    key = requests[request][111:80];
    if (!clean_request(request, 0, 4) || key == direct_key || key == data_key) continue;
    fresh = {16'hC7ED, 8'(found), 8'h00};
    while (set_used[fresh[7:0]]) fresh[7:0] = fresh[7:0] + 8'd1;
    if (u_fetch.has_item(KIND_KEY, fresh)) begin
      bench_error($sformatf("credit: key %h already in case random", fresh));
      return;
    end
    set_used[fresh[7:0]] = 1'b1;
    word = u_fetch.item_word(KIND_KEY, key);
    u_fetch.put_item(KIND_KEY, fresh, word[167:160], word[127:0]);
    requests[request][111:80] = fresh;
    cold_requests[found]      = request;
    cold_keys[found]          = fresh;
    found++;
  end
  if (found < CREDIT_HELD) begin
    bench_error($sformatf("credit: case random has %0d short level-0 requests off keys A and D, %0d needed",
                          found, CREDIT_HELD));
    return;
  end

  foreach (walks[round])
    credit_round(walks[round], spacings[round], distances[round], signature_request,
                 direct_request,
                 walk_requests, walk_pages, cold_requests, cold_keys, layout_id, data_key);
  check_counters();
endtask

task automatic credit_round(input int walks, input int spacing, input int distance,
                            input int signature_request,
                            input int direct_request, input int walk_requests [2],
                            input logic [31:0] walk_pages [2],
                            input int cold_requests [CREDIT_HELD],
                            input logic [31:0] cold_keys [CREDIT_HELD],
                            input logic [31:0] layout_id, input logic [31:0] data_key);
  string name;
  int    waited;
  int    seen;

  if (walks > 1)
    name = $sformatf("credit, walks %0d edges apart, S %0d edges after the first", spacing,
                     distance);
  else
    name = $sformatf("credit, one walk, S %0d edges after it", distance);

  // S and A cached, then L, D and the walks' first pages dropped
  core_reset();
  play(direct_request, 1, 4000);
  play(signature_request, 1, 4000);
  u_axi.expect_write(REG_INV_LAYOUT, layout_id, 4'hF, ORDER_TOGETHER, RESP_OKAY);
  u_axi.expect_write(REG_INV_KEY, data_key, 4'hF, ORDER_TOGETHER, RESP_OKAY);
  for (int walk = 0; walk < walks; walk++)
    u_axi.expect_write(REG_INV_TRANSLATION, walk_pages[walk], 4'hF, ORDER_TOGETHER, RESP_OKAY);

  // 14 tags held
  u_fetch.clear_item_counts();
  u_fetch.hold_new = 1'b1;
  ignore_gaps      = 1'b1;
  foreach (cold_requests[index]) offer(cold_requests[index], 1);
  wait_offered(400);
  wait_until_outstanding(CREDIT_HELD, 400);
  step(4);
  if (u_fetch.tags_in_use() != CREDIT_HELD) begin
    bench_error($sformatf("%s: %0d tags in use after the held requests, expected %0d (%s)", name,
                          u_fetch.tags_in_use(), CREDIT_HELD, u_fetch.record_summary()));
    u_fetch.hold_new = 1'b0;
    ignore_gaps      = 1'b0;
    return;
  end

  // walks, then S
  offer(walk_requests[0], 1);
  if (walks > 1) begin
    step(spacing);
    offer(walk_requests[1], 1);
    step(distance - spacing);
  end else begin
    step(distance);
  end
  offer(signature_request, 1);
  wait_offered(400);
  if (accept_cycle[signature_request] - accept_cycle[walk_requests[0]] != distance)
    bench_error($sformatf("%s: S taken %0d edges after the first walk", name,
                          accept_cycle[signature_request] - accept_cycle[walk_requests[0]]));
  step(CREDIT_HOLD);
  u_fetch.hold_new = 1'b0;

  waited = 0;
  while ((u_pairs.active_count > 0 || !u_fetch.idle() || miss_valid) && waited < CREDIT_FINISH) begin
    step(1);
    waited++;
  end
  ignore_gaps = 1'b0;

  // one miss for each missing item
  if (u_fetch.item_miss_count(KIND_LAYOUT, layout_id) != 1)
    bench_error($sformatf("%s: layout %h of S missed %0d times, expected once", name, layout_id,
                          u_fetch.item_miss_count(KIND_LAYOUT, layout_id)));
  if (u_fetch.item_miss_count(KIND_KEY, data_key) != 1)
    bench_error($sformatf("%s: data key %h of S missed %0d times, expected once", name, data_key,
                          u_fetch.item_miss_count(KIND_KEY, data_key)));
  for (int walk = 0; walk < walks; walk++)
    if (u_fetch.item_miss_count(KIND_TRANSLATION, walk_pages[walk]) != 1)
      bench_error($sformatf("%s: translation %h of walk %0d missed %0d times, expected once", name,
                            walk_pages[walk], walk,
                            u_fetch.item_miss_count(KIND_TRANSLATION, walk_pages[walk])));
  foreach (cold_keys[index])
    if (u_fetch.item_miss_count(KIND_KEY, cold_keys[index]) != 1)
      bench_error($sformatf("%s: held key %h missed %0d times, expected once", name,
                            cold_keys[index], u_fetch.item_miss_count(KIND_KEY, cold_keys[index])));
  seen = 0;
  foreach (u_fetch.item_misses[item]) begin
    seen++;
    if (u_fetch.item_misses[item] != 1)
      bench_error($sformatf("%s: kind %0d identifier %h missed %0d times, expected once", name,
                            item[33:32], item[31:0], u_fetch.item_misses[item]));
  end

  // every request ended
  if (u_pairs.active_count > 0)
    bench_error($sformatf("%s: %0d requests unfinished %0d cycles after the fills were released:%s; fetch %s",
                          name, u_pairs.active_count, CREDIT_FINISH, u_pairs.active_summary(),
                          u_fetch.record_summary()));
  $display("%s: %0d items missed once each, S ended at edge %0d, %0d after its handshake",
           name, seen, u_pairs.tag_done[request_tag[signature_request]],
           u_pairs.tag_done[request_tag[signature_request]] - accept_cycle[signature_request]);
endtask

// FILL AT A CORE RESET
// rst_n falls between two clk edges, and a transfer can still complete at the two edges after
// it. A translation fill taken at either edge answers its outstanding miss, so once the sweep
// has ended MISS_STATUS must show no tag in use and the next epoch.
task automatic fill_at_core_reset(input int fill_edge);
  string       name;
  int          request;
  logic [32:0] page;
  logic [31:0] miss_status;
  logic [1:0]  epoch_before;
  int          first_edge;
  int          taken_edge;

  name = $sformatf("fill at edge %0d of a core reset", fill_edge);
  set_latency(0, 0, 1'b0);
  u_fetch.ready_gen.mode = READY_HIGH;
  u_pairs.ready_gen.mode = READY_HIGH;
  core_reset();
  load_case("examples");
  request = first_clean_request(0, 1, 64);
  page    = first_translation(request);
  if (request < 0 || page[32]) begin
    bench_error("fill at a core reset: case examples lacks a level-0 request");
    return;
  end

  // one translation miss outstanding, its fill held
  play(request, 1, 4000);
  u_axi.expect_write(REG_INV_TRANSLATION, page[31:0], 4'hF, ORDER_TOGETHER, RESP_OKAY);
  u_fetch.fill_cycles.delete();
  u_fetch.fill_words.delete();
  u_fetch.hold_new = 1'b1;
  offer(request, 1);
  wait_until_outstanding(1, 400);
  step(4);
  if (!u_fetch.is_outstanding(KIND_TRANSLATION, page[31:0]) || u_fetch.tags_in_use() != 1) begin
    bench_error($sformatf("%s: start state not reached, expected translation %h alone outstanding (%s)",
                          name, page[31:0], u_fetch.record_summary()));
    u_fetch.hold_new = 1'b0;
    return;
  end
  epoch_before = u_fetch.epoch;

  // The fill is raised at the falling edge ahead of the edge that should take it.
  u_fetch.reset_fills = 1'b1;
  if (fill_edge == 1) u_fetch.release_item(KIND_TRANSLATION, page[31:0]);
  assert_resets(1'b1, 1'b0);
  first_edge = cycle;
  if (fill_edge == 2) u_fetch.release_item(KIND_TRANSLATION, page[31:0]);
  step(5);
  release_resets(1'b1, 1'b0);
  u_fetch.reset_fills = 1'b0;
  u_fetch.hold_new    = 1'b0;
  wait_core_ready();

  taken_edge = -1;
  foreach (u_fetch.fill_cycles[position])
    if (u_fetch.fill_words[position][159:158] == KIND_TRANSLATION)
      taken_edge = u_fetch.fill_cycles[position] - first_edge + 1;
  if (taken_edge != fill_edge) begin
    bench_error($sformatf("%s: translation fill taken at edge %0d after rst_n fell, expected %0d",
                          name, taken_edge, fill_edge));
    return;
  end
  read_register(REG_MISS_STATUS, miss_status);
  if (miss_status[4:0] != 5'd0 || miss_status[9:8] != epoch_before + 2'd1)
    bench_error($sformatf("%s: MISS_STATUS %h after the sweep, %0d tags in use in epoch %0d; expected no tag in use in epoch %0d",
                          name, miss_status, miss_status[4:0], miss_status[9:8],
                          epoch_before + 2'd1));
  $display("%s: MISS_STATUS %h after the sweep", name, miss_status);
  play(request, 1, 4000);
  check_counters();
endtask

// SEPARATE GUARD RATE
// Single-block requests on four signature keys with separate guard keys, one for each block and
// guard size, offered in every cycle with every item cached. The rate is measured twice, with the
// page lists of the data and guard keys moved so that the data and guard translations of every
// request fall in one PTC bank, and then in different banks. The lower rate is the figure. Each
// key keeps the requests whose data and guard pages differ by one amount modulo 4, since one
// page list offset can put only those in one bank. The moved lists take PTC entries of their own.
localparam int          SEPARATE_KEYS     = 4;
localparam int          SEPARATE_MOST     = 8;      // requests kept per key
localparam int          SEPARATE_WARM     = 400;
localparam int          SEPARATE_WINDOW   = 3000;
localparam int          SEPARATE_GOAL     = 333;    // one request every three cycles
localparam logic [31:0] SEPARATE_LISTS    = 32'h3A5C_0000;
localparam int          SEPARATE_SPAN     = 256;    // translation identifiers per key
localparam int          SEPARATE_GUARD_AT = 128;    // guard list offset inside the span

int          separate_requests [SEPARATE_KEYS][SEPARATE_MOST];
int          separate_counts [SEPARATE_KEYS];
logic [1:0]  separate_offsets [SEPARATE_KEYS];
logic [31:0] separate_data_keys [SEPARATE_KEYS];
logic [31:0] separate_guard_keys [SEPARATE_KEYS];
logic [31:0] separate_data_lists [SEPARATE_KEYS];
logic [31:0] separate_guard_lists [SEPARATE_KEYS];
int          separate_data_pages [SEPARATE_KEYS];
int          separate_guard_pages [SEPARATE_KEYS];

task automatic test_separate();
  int rates [2];
  int rate;

  set_latency(0, 4, 1'b0);
  u_fetch.ready_gen.mode = READY_HIGH;
  u_pairs.ready_gen.mode = READY_HIGH;
  core_reset();
  load_case("layouts");
  if (!separate_choose()) return;
  for (int banks = 0; banks < 2; banks++) begin
    separate_move_lists(banks == 0);
    separate_stream(banks == 0 ? "one bank" : "two banks", rates[banks]);
  end
  rate = rates[0] < rates[1] ? rates[0] : rates[1];
  $display("FIGURE sep_requests_per_kcycle %0d", rate);
  if (rate < SEPARATE_GOAL)
    bench_error($sformatf("separate guards: %0d requests per 1,000 cycles (%0d with data and guard translations in one PTC bank, %0d in two), expected at least %0d",
                          rate, rates[0], rates[1], SEPARATE_GOAL));
  check_counters();
endtask

// One key for each block and guard size, each with its one-pair clean requests whose data and
// guard pages differ by the most common amount modulo 4.
function automatic bit separate_choose();
  logic [127:0] signature;
  logic [127:0] layout;
  logic [127:0] data;
  logic [127:0] guard;
  logic [63:0]  offset;
  logic [63:0]  block;
  logic [63:0]  guard_size;
  logic [31:0]  data_page;
  logic [31:0]  guard_page;
  logic [1:0]   difference;
  int           size;
  int           tally [SEPARATE_KEYS][4];
  int           best;

  for (int size_index = 0; size_index < SEPARATE_KEYS; size_index++) begin
    separate_counts[size_index]     = 0;
    separate_data_keys[size_index]  = '0;
    separate_guard_keys[size_index] = '0;
    for (int amount = 0; amount < 4; amount++) tally[size_index][amount] = 0;
  end

  // two passes: tally the amounts, then keep the requests of the most common one
  for (int pass = 0; pass < 2; pass++) begin
    for (int request = 0; request < request_count; request++) begin
      if (!clean_request(request, 1, 1)) continue;
      signature = u_fetch.payload(KIND_KEY, requests[request][111:80]);
      layout    = u_fetch.payload(KIND_LAYOUT, signature[125:94]);
      data      = u_fetch.payload(KIND_KEY, signature[93:62]);
      guard     = u_fetch.payload(KIND_KEY, signature[61:30]);
      if (signature[127:126] != 2'd2 || !layout[2] || data[127:126] != 2'd1 ||
          guard[127:126] != 2'd1 || data[125:121] != 5'd12 || guard[125:121] != 5'd12)
        continue;
      size = int'(layout[1:0]);
      if (separate_data_keys[size] == 0) begin
        separate_data_keys[size]  = signature[93:62];
        separate_guard_keys[size] = signature[61:30];
      end
      if (separate_data_keys[size] != signature[93:62] ||
          separate_guard_keys[size] != signature[61:30])
        continue;
      offset     = requests[request][79:16];
      block      = layout[0] ? 64'd4096 : 64'd512;
      guard_size = layout[1] ? 64'd16 : 64'd8;
      data_page  = 32'(({43'h0, data[48:32], 4'h0} + offset) >> 12);
      guard_page = 32'(({43'h0, guard[48:32], 4'h0} + (offset / block) * guard_size) >> 12);
      difference = 2'(data_page - guard_page);
      if (pass == 0) begin
        tally[size][difference]++;
      end else begin
        best = 0;
        for (int amount = 1; amount < 4; amount++)
          if (tally[size][amount] > tally[size][best]) best = amount;
        if (int'(difference) == best && separate_counts[size] < SEPARATE_MOST) begin
          separate_offsets[size] = 2'(best);
          separate_requests[size][separate_counts[size]] = request;
          separate_counts[size]++;
        end
      end
    end
  end

  for (int size_index = 0; size_index < SEPARATE_KEYS; size_index++) begin
    if (separate_counts[size_index] == 0) begin
      bench_error($sformatf("separate guards: case layouts lacks a one-pair request with block and guard size %0d over direct keys with 4 KiB pages",
                            size_index));
      return 1'b0;
    end
    data  = u_fetch.payload(KIND_KEY, separate_data_keys[size_index]);
    guard = u_fetch.payload(KIND_KEY, separate_guard_keys[size_index]);
    separate_data_lists[size_index]  = data[120:89];
    separate_guard_lists[size_index] = guard[120:89];
    separate_data_pages[size_index]  = 0;
    separate_guard_pages[size_index] = 0;
    while (separate_data_pages[size_index] < SEPARATE_SPAN &&
           u_fetch.has_item(KIND_TRANSLATION,
                            data[120:89] + 32'(separate_data_pages[size_index])))
      separate_data_pages[size_index]++;
    while (separate_guard_pages[size_index] < SEPARATE_SPAN &&
           u_fetch.has_item(KIND_TRANSLATION,
                            guard[120:89] + 32'(separate_guard_pages[size_index])))
      separate_guard_pages[size_index]++;
    if (separate_data_pages[size_index] > SEPARATE_GUARD_AT ||
        separate_guard_pages[size_index] > SEPARATE_SPAN - SEPARATE_GUARD_AT - 4) begin
      bench_error($sformatf("separate guards: keys %h and %h have %0d and %0d pages, more than a span holds",
                            separate_data_keys[size_index], separate_guard_keys[size_index],
                            separate_data_pages[size_index], separate_guard_pages[size_index]));
      return 1'b0;
    end
  end
  for (int id = 0; id < SEPARATE_KEYS * SEPARATE_SPAN; id++)
    if (u_fetch.has_item(KIND_TRANSLATION, SEPARATE_LISTS + 32'(id))) begin
      bench_error($sformatf("separate guards: translation %h already in case layouts",
                            SEPARATE_LISTS + 32'(id)));
      return 1'b0;
    end
  return 1'b1;
endfunction

// Copies every page of the chosen data and guard keys to the key's span and points the keys at
// the copies. The frames are unchanged, so the expected pairs stay those of the case.
function automatic void separate_move_lists(input bit one_bank);
  logic [127:0] context_word;
  logic [175:0] word;
  logic [31:0]  data_list;
  logic [31:0]  guard_list;

  for (int size_index = 0; size_index < SEPARATE_KEYS; size_index++) begin
    data_list  = SEPARATE_LISTS + 32'(size_index * SEPARATE_SPAN);
    guard_list = data_list + 32'(SEPARATE_GUARD_AT) + 32'(separate_offsets[size_index]) +
                 (one_bank ? 32'd0 : 32'd1);
    for (int page = 0; page < separate_data_pages[size_index]; page++) begin
      word = u_fetch.item_word(KIND_TRANSLATION, separate_data_lists[size_index] + 32'(page));
      u_fetch.put_item(KIND_TRANSLATION, data_list + 32'(page), word[167:160], word[127:0]);
    end
    for (int page = 0; page < separate_guard_pages[size_index]; page++) begin
      word = u_fetch.item_word(KIND_TRANSLATION, separate_guard_lists[size_index] + 32'(page));
      u_fetch.put_item(KIND_TRANSLATION, guard_list + 32'(page), word[167:160], word[127:0]);
    end
    word = u_fetch.item_word(KIND_KEY, separate_data_keys[size_index]);
    context_word = word[127:0];
    context_word[120:89] = data_list;
    u_fetch.put_item(KIND_KEY, separate_data_keys[size_index], word[167:160], context_word);
    word = u_fetch.item_word(KIND_KEY, separate_guard_keys[size_index]);
    context_word = word[127:0];
    context_word[120:89] = guard_list;
    u_fetch.put_item(KIND_KEY, separate_guard_keys[size_index], word[167:160], context_word);
  end
endfunction

// Requests are taken in turn from the four keys. The rate counts requests whose last pair was
// accepted inside the window.
task automatic separate_stream(input string name, output int rate);
  int misses_before;
  int accepted_before;
  int start;
  int done;
  int pairs_inside;
  int offers;

  core_reset();
  for (int size_index = 0; size_index < SEPARATE_KEYS; size_index++)
    for (int index = 0; index < separate_counts[size_index]; index++)
      play(separate_requests[size_index][index], 1, 4000);
  misses_before = u_fetch.misses;

  ignore_gaps = 1'b1;
  offers      = SEPARATE_WARM + SEPARATE_WINDOW;
  for (int position = 0; position < offers; position++)
    offer(separate_requests[position % SEPARATE_KEYS]
                           [(position / SEPARATE_KEYS) % separate_counts[position % SEPARATE_KEYS]],
          1);
  step(SEPARATE_WARM);
  start           = cycle;
  accepted_before = requests_accepted;
  step(SEPARATE_WINDOW);
  if (offer_list.size() == 0)
    bench_error($sformatf("separate guards, %s: the offers ran out inside the window", name));
  done         = 0;
  pairs_inside = 0;
  foreach (u_pairs.done_cycles[index])
    if (u_pairs.done_cycles[index] > start && u_pairs.done_cycles[index] <= start + SEPARATE_WINDOW)
      done++;
  foreach (u_pairs.pair_cycles[index])
    if (u_pairs.pair_cycles[index] > start && u_pairs.pair_cycles[index] <= start + SEPARATE_WINDOW)
      pairs_inside++;
  $display("separate guards, %s: %0d requests taken, %0d ended and %0d pairs in %0d cycles",
           name, requests_accepted - accepted_before, done, pairs_inside, SEPARATE_WINDOW);
  offer_list.delete();
  wait_quiet(8000);
  ignore_gaps = 1'b0;
  if (u_fetch.misses != misses_before)
    bench_error($sformatf("separate guards, %s: %0d misses after every item was cached, expected none",
                          name, u_fetch.misses - misses_before));
  rate = (done * 1000) / SEPARATE_WINDOW;
endtask

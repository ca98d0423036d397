module skr_tb_fetch
  import skr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [39:0]  miss_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [159:0] fill_data
);

  typedef struct {
    logic [159:0] data;
    int           due;
    logic [39:0]  item;    // kind and identifier of its miss
    bit           stale;   // its miss was sent before the last core reset
    bit           forced;  // sent whatever the holds say
  } fill_entry;

  // CONTEXT FETCH STORE
  logic [175:0] store [0:4095];
  int           store_count;
  int           store_index [logic [39:0]];

  // MISS TAG RECORD
  // State of each index as the specification defines it: 0 free, 1 outstanding, 2 orphaned.
  int           tag_state [0:15];
  logic [1:0]   tag_epoch [0:15];
  logic [1:0]   tag_kind [0:15];
  logic [31:0]  tag_id [0:15];
  logic [1:0]   epoch;

  // FILL QUEUE AND CONTROLS
  fill_entry    pending [$];
  int           latency_min;
  int           latency_max;
  bit           reorder;
  bit           newest_first;
  bit           hold_new;
  bit           hold_old;
  bit           pause;
  bit           reset_fills;   // offer fills while rst_n is low
  bit           junk;
  logic [31:0]  random_state;
  ready_pattern ready_gen;

  // COUNTS SINCE THE LAST CORE RESET
  int           misses;
  int           misses_by_kind [0:3];
  int           fills_taken;
  int           fills_dropped;
  int           outstanding;
  int           outstanding_peak;
  int           item_misses [logic [39:0]];
  logic [39:0]  last_miss;
  int           fill_cycles [$];
  logic [159:0] fill_words [$];
  int           miss_cycles [$];
  logic [39:0]  miss_words [$];

  int           cycle;
  bit           in_reset;
  bit           powered;   // the power-up reset has ended
  bit           both_in_reset;
  bit           offering_real;
  bit           fill_accepted;
  bit           held_valid;
  logic [39:0]  held_data;
  real          settle_ns;
  logic [41:0]  settled_outputs;
  bit           settled_seen;
  int           fill_wait;

  initial begin
    store_count    = 0;
    epoch          = 2'd0;
    latency_min    = 1;
    latency_max    = 4;
    reorder        = 1'b0;
    newest_first   = 1'b0;
    hold_new       = 1'b0;
    hold_old       = 1'b0;
    pause          = 1'b0;
    reset_fills    = 1'b0;
    junk           = 1'b0;
    random_state   = 32'h6A09E667;
    ready_gen      = new(32'h3C6EF372);
    cycle          = 0;
    in_reset       = 1'b0;
    powered        = 1'b0;
    both_in_reset  = 1'b0;
    offering_real  = 1'b0;
    fill_accepted  = 1'b0;
    held_valid     = 1'b0;
    held_data      = '0;
    settle_ns      = 0.05;
    settled_outputs = '0;
    settled_seen   = 1'b0;
    fill_wait      = 0;
    miss_ready     = 1'b0;
    fill_valid     = 1'b0;
    fill_data      = '0;
    last_miss      = '0;
    for (int index = 0; index < 16; index++) begin
      tag_state[index] = 0;
      tag_epoch[index] = 2'd0;
      tag_kind[index]  = 2'd0;
      tag_id[index]    = '0;
    end
    clear_counts();
  end

  function automatic void clear_counts();
    misses           = 0;
    fills_taken      = 0;
    fills_dropped    = 0;
    outstanding_peak = outstanding_now();
    for (int kind = 0; kind < 4; kind++) misses_by_kind[kind] = 0;
  endfunction

  function automatic int outstanding_now();
    int count;
    count = 0;
    for (int index = 0; index < 16; index++)
      if (tag_state[index] == 1) count++;
    return count;
  endfunction

  function automatic int tags_in_use();
    int count;
    count = 0;
    for (int index = 0; index < 16; index++)
      if (tag_state[index] != 0) count++;
    return count;
  endfunction

  function automatic void set_seed(input logic [31:0] seed);
    random_state    = seed ^ 32'h6A09E667;
    ready_gen.state = seed ^ 32'h3C6EF372;
  endfunction

  // STORE LOADING
  function automatic void load(input string folder, input string name);
    string       path;
    int          handle;
    logic [39:0] item;

    path   = {folder, "/", name, "/store.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_error($sformatf("case %s: cannot open %s", name, path));
      return;
    end
    $fclose(handle);
    for (int line = 0; line < 4096; line++) store[line] = '0;
    $readmemh(path, store);

    store_index.delete();
    store_count = -1;
    for (int line = 0; line < 4096; line++) begin
      if (&store[line]) begin
        store_count = line;
        break;
      end
      item = {store[line][175:168], store[line][159:128]};
      store_index[item] = line;
    end
    if (store_count < 0) bench_error($sformatf("case %s: store.hex has no end mark", name));
  endfunction

  function automatic bit has_item(input logic [1:0] kind, input logic [31:0] id);
    return store_index.exists({6'd0, kind, id});
  endfunction

  function automatic logic [175:0] item_word(input logic [1:0] kind, input logic [31:0] id);
    if (!store_index.exists({6'd0, kind, id})) return '0;
    return store[store_index[{6'd0, kind, id}]];
  endfunction

  function automatic logic [127:0] payload(input logic [1:0] kind, input logic [31:0] id);
    logic [175:0] word;
    word = item_word(kind, id);
    return word[127:0];
  endfunction

  // Changes what context fetch returns for an item from now on, as software would change the
  // item in memory. Fills already queued keep what their miss read.
  function automatic void put_item(input logic [1:0] kind, input logic [31:0] id,
                                   input logic [7:0] status, input logic [127:0] payload);
    logic [39:0] item;
    item = {6'd0, kind, id};
    if (!store_index.exists(item)) begin
      if (store_count >= 4095) begin
        bench_error("bench: case store full");
        return;
      end
      store_index[item] = store_count;
      store_count++;
    end
    store[store_index[item]] = {6'd0, kind, status, id, payload};
  endfunction

  function automatic bit is_queued(input logic [1:0] kind, input logic [31:0] id);
    foreach (pending[position])
      if (pending[position].item == {6'd0, kind, id}) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int item_miss_count(input logic [1:0] kind, input logic [31:0] id);
    if (!item_misses.exists({6'd0, kind, id})) return 0;
    return item_misses[{6'd0, kind, id}];
  endfunction

  function automatic void clear_item_counts();
    item_misses.delete();
  endfunction

  // stale and foreign fills
  function automatic void inject(input logic [159:0] data);
    fill_entry entry;
    entry.data   = data;
    entry.item   = '1;
    entry.due    = cycle;
    entry.stale  = 1'b0;
    entry.forced = 1'b1;
    pending.push_back(entry);
  endfunction

  // Sends the held fill of one item whatever the holds say.
  function automatic void release_item(input logic [1:0] kind, input logic [31:0] id);
    foreach (pending[position])
      if (pending[position].item == {6'd0, kind, id}) pending[position].forced = 1'b1;
  endfunction

  // Sends every held fill but those of one identifier.
  function automatic void release_others(input logic [31:0] id);
    foreach (pending[position])
      if (pending[position].item[31:0] != id) pending[position].forced = 1'b1;
  endfunction

  function automatic logic [159:0] held_word(input logic [1:0] kind, input logic [31:0] id);
    foreach (pending[position])
      if (pending[position].item == {6'd0, kind, id}) return pending[position].data;
    return '0;
  endfunction

  function automatic bit is_outstanding(input logic [1:0] kind, input logic [31:0] id);
    for (int index = 0; index < 16; index++)
      if (tag_state[index] == 1 && tag_kind[index] == kind && tag_id[index] == id) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int free_index();
    for (int index = 0; index < 16; index++)
      if (tag_state[index] == 0) return index;
    return 0;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !offering_real;
  endfunction

  function automatic string record_summary();
    string text;
    text = $sformatf("epoch %0d, tags", epoch);
    for (int index = 0; index < 16; index++)
      if (tag_state[index] != 0)
        text = {text, $sformatf(" %0d:%s e%0d k%0d id %h", index,
                                tag_state[index] == 1 ? "outstanding" : "orphaned",
                                tag_epoch[index], tag_kind[index], tag_id[index])};
    return {text, $sformatf(", %0d fills queued", pending.size())};
  endfunction

  // MISS AND FILL HANDSHAKES
  always @(posedge clk) begin
    logic [1:0]  kind;
    logic [1:0]  miss_epoch;
    logic [3:0]  index;
    logic [31:0] id;
    fill_entry    entry;
    int           latency;
    logic [175:0] word;

    cycle = cycle + 1;

    if (settled_seen && ({miss_valid, fill_ready} != settled_outputs[41:40] ||
                         (miss_valid && miss_data != settled_outputs[39:0])))
      bench_error($sformatf("miss_valid, miss_data or fill_ready changed between clk edges: %h became %h",
                            settled_outputs, {miss_valid, fill_ready, miss_data}));

    if (held_valid && rst_n) begin
      if (!miss_valid)
        bench_error($sformatf("miss_valid fell without a transfer (miss %h)", held_data));
      else if (miss_data != held_data)
        bench_error($sformatf("miss_data changed while miss_ready was low: %h became %h",
                              held_data, miss_data));
    end
    held_valid = miss_valid && !miss_ready && rst_n;
    held_data  = miss_data;

    if (miss_valid && miss_ready && powered) begin
      kind       = miss_data[39:38];
      miss_epoch = miss_data[37:36];
      index      = miss_data[35:32];
      id         = miss_data[31:0];
      if (kind == KIND_NONE)
        bench_error($sformatf("miss %h has kind 3", miss_data));
      if (miss_epoch != epoch)
        bench_error($sformatf("miss %h carries epoch %0d, expected %0d", miss_data, miss_epoch,
                              epoch));
      if (tag_state[index] != 0)
        bench_error($sformatf("miss %h uses index %0d, which is still %s (%s)", miss_data, index,
                              tag_state[index] == 1 ? "outstanding" : "orphaned by a core reset",
                              record_summary()));
      for (int other = 0; other < 16; other++)
        if (tag_state[other] == 1 && tag_kind[other] == kind && tag_id[other] == id)
          bench_error($sformatf("miss %h repeats the outstanding miss of index %0d", miss_data,
                                other));
      if (!has_item(kind, id))
        bench_error($sformatf("miss %h: kind %0d identifier %h is not in the case store",
                              miss_data, kind, id));

      tag_state[index] = 1;
      tag_epoch[index] = miss_epoch;
      tag_kind[index]  = kind;
      tag_id[index]    = id;
      misses++;
      misses_by_kind[kind]++;
      last_miss = miss_data;
      miss_cycles.push_back(cycle);
      miss_words.push_back(miss_data);
      if (item_misses.exists({6'd0, kind, id})) item_misses[{6'd0, kind, id}]++;
      else item_misses[{6'd0, kind, id}] = 1;
      outstanding = outstanding_now();
      if (outstanding > outstanding_peak) outstanding_peak = outstanding;

      random_state = next_random(random_state);
      latency      = latency_min + int'(random_state % (latency_max - latency_min + 1));
      word         = item_word(kind, id);
      entry.data   = {kind, miss_epoch, index, word[167:160], 16'h0000, word[127:0]};
      entry.item   = {6'd0, kind, id};
      entry.due    = cycle + latency;
      entry.stale  = 1'b0;
      entry.forced = 1'b0;
      pending.push_back(entry);
    end

    fill_accepted = fill_valid && fill_ready;
    if (fill_accepted) begin
      fill_cycles.push_back(cycle);
      fill_words.push_back(fill_data);
      kind       = fill_data[159:158];
      miss_epoch = fill_data[157:156];
      index      = fill_data[155:152];
      if (kind != KIND_NONE && tag_state[index] == 1 && tag_epoch[index] == miss_epoch &&
          tag_kind[index] == kind) begin
        fills_taken++;
        tag_state[index] = 0;
      end else begin
        fills_dropped++;
        if (kind != KIND_NONE && tag_state[index] == 2 && tag_epoch[index] == miss_epoch)
          tag_state[index] = 0;
      end
      outstanding = outstanding_now();
    end

    if (!rst_n) begin
      in_reset = 1'b1;
      if (!cfg_rst_n) both_in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      powered  = 1'b1;
      if (both_in_reset) begin
        for (int slot = 0; slot < 16; slot++) tag_state[slot] = 0;
        epoch = 2'd0;
        pending.delete();
      end else begin
        for (int slot = 0; slot < 16; slot++)
          if (tag_state[slot] == 1) tag_state[slot] = 2;
        epoch = epoch + 2'd1;
        foreach (pending[position]) pending[position].stale = 1'b1;
      end
      both_in_reset = 1'b0;
      outstanding   = 0;
      clear_counts();
    end
  end

  // OUTPUTS AFTER EACH EDGE
  always @(posedge clk) begin
    #(settle_ns);
    settled_outputs = {miss_valid, fill_ready, miss_data};
    settled_seen    = 1'b1;
  end

  // FILL AND READY DRIVE
  function automatic bit eligible(input fill_entry entry);
    if (entry.forced) return 1'b1;
    if (entry.due > cycle) return 1'b0;
    return entry.stale ? !hold_old : !hold_new;
  endfunction

  always @(negedge clk) begin
    int choice;
    int count;

    miss_ready = ready_gen.next();

    if (fill_accepted) begin
      fill_valid    = 1'b0;
      offering_real = 1'b0;
      fill_accepted = 1'b0;
    end

    if (!fill_valid && !pause && (rst_n || reset_fills)) begin
      choice = -1;
      count  = 0;
      foreach (pending[position]) begin
        if (eligible(pending[position])) begin
          count++;
          if (newest_first) begin
            choice = position;
          end else if (reorder) begin
            random_state = next_random(random_state);
            if (random_state % count == 0) choice = position;
          end else if (choice < 0 || pending[position].due < pending[choice].due) begin
            choice = position;
          end
        end
      end
      if (choice >= 0) begin
        fill_data     = pending[choice].data;
        fill_valid    = 1'b1;
        offering_real = 1'b1;
        pending.delete(choice);
      end
    end

    if (!fill_valid && junk) begin
      fill_data  = {KIND_NONE, epoch, 4'(free_index()), 8'h00, 144'h0};
      fill_valid = 1'b1;
    end
  end

endmodule

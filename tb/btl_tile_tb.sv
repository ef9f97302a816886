// Self-checking testbench of btl_tile
`timescale 1ns / 1ps

module btl_tile_tb;

  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h04;
  localparam logic [15:0] REG_STATUS = 16'h08;
  localparam logic [15:0] REG_BASE_LO = 16'h10;
  localparam logic [15:0] REG_BASE_HI = 16'h14;
  localparam logic [15:0] REG_ROOT = 16'h18;
  localparam logic [15:0] REG_PINNED = 16'h1C;
  localparam logic [31:0] ID_VALUE = 32'h42544C31;

  localparam int IDLE = 0;
  localparam int TREE_VALID = 1;
  localparam int PRELOAD_BUSY = 2;
  localparam int REFUSED = 8;
  localparam int PRELOAD_ERROR = 9;

  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int MISS_BOUND = 360;
  localparam int BATCH_GOAL = 300;
  localparam int STEP_GOAL = 11;
  localparam int STREAM_DEPTH = 40;
  // All 256 contexts parked about 280 cycles after the last query was taken.
  localparam int PARK_WAIT = 600;
  localparam int IN_PROGRESS = 256;
  localparam int INTAKE_DEPTH = 256;

  // clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  bit cfg_clock_on = 1'b1;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A stopped cfg_clk rests low and starts again on its own grid.
  initial begin
    #1.7;
    forever begin
      #2.5;
      if (cfg_clock_on || cfg_clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tile ports
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic query_valid = 1'b0;
  logic query_ready;
  logic [143:0] query_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [127:0] result_data;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [3:0] axi_rid;
  logic [511:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  // The lane level runs the tile's copy that carries a monitor beside each lane.
`ifdef LANE_MONITORS
  btl_tile_shell dut (
`else
  btl_tile dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .query_valid(query_valid),
    .query_ready(query_ready),
    .query_data(query_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  btl_axi_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  btl_cfg_host cfg (
    .cfg_clk(cfg_clk),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // scoreboard
  int unsigned reference_path [0:15];
  int reference_depth = 0;
  bit tag_busy [256];
  bit queued [256];
  bit outstanding [256];
  bit dropped [256];
  bit check_bound [256];
  logic [127:0] expected [256];
  int unsigned tag_path [256][4];
  int tag_depth [256];
  longint issued_cycle [256];
  int taken_index [256];
  int latency_of [256];
  int busy_tags = 0;
  int queries_taken = 0;
  int buffered_takes = 0;
  int results_seen = 0;
  int excused_errors = 0;
  int bound_checked = 0;
  int bound_worst_margin = 1 << 30;
  int dispatch_allowance = 0;
  int latency_max = 0;
  longint latency_sum = 0;
  int latency_count = 0;
  longint first_query_cycle = -1;
  longint last_query_cycle = -1;
  longint last_result_cycle = -1;
  logic [143:0] query_queue [$];
  int next_tag = 0;
  int offer_percent = 100;
  int ready_percent = 100;
  bit ready_wander = 1'b0;
  bit port_checks = 1'b0;
  longint watchdog_cycles = 60000;

  // Only the run that fills the intake buffer lets several queries hold one
  // tag. Their expected words wait in the order of submission, and the first
  // shared_taken[tag] of them belong to queries that the tile has taken.
  logic [127:0] shared_words [256][$];
  int shared_taken [256];
  int shared_count = 0;

  // failures
  string test_name = "workload";
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    if (failures >= 100) begin
      $display("BENCH FAIL test=%s: stopping after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void finish_run();
    int total;
    check_monitors();
    total = failures + memory.failures;
    $display("INFO test=%s cycles %0d queries %0d results %0d ARs %0d beats %0d error beats %0d",
             test_name, cycle, queries_taken, results_seen, memory.ar_total,
             memory.beats_total, memory.error_beats);
    $display("INFO test=%s repeated reads checked against the present copy %0d", test_name,
             memory.repeats_checked);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, total);
    end
    $finish;
  endfunction

  // At the lane level a boundary monitor watches each lane's ports and counts
  // its checks here. A monitor that checked nothing has not run, and that
  // counts as a failure.
  int monitor_steps [4] = '{default: 0};
  int monitor_replies [4] = '{default: 0};
  int monitor_misses [4] = '{default: 0};
  int monitor_free [4] = '{default: 0};

  function automatic void check_monitors();
`ifdef LANE_MONITORS
    for (int lane = 0; lane < 4; lane++) begin
      $display("INFO lane %0d monitor: %0d steps, %0d bank replies, %0d miss requests, %0d cycles of fill_free checked",
               lane, monitor_steps[lane], monitor_replies[lane], monitor_misses[lane],
               monitor_free[lane]);
      check(monitor_free[lane] > 0, $sformatf("the monitor of lane %0d never ran", lane));
      check(queries_taken == 0 || monitor_steps[lane] > 0 || monitor_replies[lane] > 0,
            $sformatf("the monitor of lane %0d checked no step", lane));
    end
`endif
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // tree image
  logic [1535:0] image [int unsigned];
  logic [39:0] tree_base = '0;
  int unsigned tree_root = 0;
  int unsigned tree_pinned = 0;
  int unsigned leaf_ids [$];
  bit leaf_used [int unsigned];
  bit eco_revision = 1'b0;

  logic [63:0] config_words [0:7];
  logic [1567:0] tree_records [0:511];
  logic [399:0] query_records [0:255];

  function automatic int unsigned line_of(int unsigned node);
    return int'(tree_base[39:8]) + node;
  endfunction

  function automatic int node_count(int unsigned node);
    return int'(image[node][1475:1472]);
  endfunction

  function automatic bit node_is_leaf(int unsigned node);
    return image[node][1476];
  endfunction

  function automatic logic [63:0] node_key(int unsigned node, int k);
    return image[node][64 * k +: 64];
  endfunction

  function automatic bit pinned_node(int unsigned node);
    return node == tree_root || (node >= 1 && node <= tree_pinned);
  endfunction

  task automatic load_tree(string name);
    int count;
    for (int i = 0; i < 8; i++) begin
      config_words[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".config.hex"}, config_words);
    $readmemh({"tests/cases/", name, ".tree.hex"}, tree_records);
    tree_base = config_words[0][39:0];
    tree_root = int'(config_words[1][31:0]);
    tree_pinned = int'(config_words[2][31:0]);
    count = int'(config_words[3][31:0]);
    check(count > 0 && count <= 512, $sformatf("tree %s has %0d nodes", name, count));

    image.delete();
    memory.clear();
    leaf_used.delete();
    for (int i = 0; i < count; i++) begin
      image[tree_records[i][1567:1536]] = tree_records[i][1535:0];
      memory.load_line(line_of(tree_records[i][1567:1536]), tree_records[i][1535:0]);
    end
    collect_leaves();
    $display("INFO tree %s: %0d nodes, %0d leaves, root %0d, pinned %0d, base %h",
             name, count, leaf_ids.size(), tree_root, tree_pinned, tree_base);
  endtask

  // Leaves in key order, by a walk from the root.
  function automatic void collect_leaves();
    int unsigned stack [$];
    int unsigned node;
    leaf_ids.delete();
    stack.push_back(tree_root);
    while (stack.size() > 0) begin
      node = stack.pop_back();
      if (!image.exists(node)) begin
        fail($sformatf("tree names node %0d, which it does not hold", node));
        continue;
      end
      if (node_is_leaf(node)) begin
        leaf_ids.push_back(node);
      end else begin
        for (int s = node_count(node); s >= 0; s--) begin
          stack.push_back(image[node][960 + 32 * s +: 32]);
        end
      end
    end
  endfunction

  // reference lookup

  function automatic logic [127:0] fetch_error_word(logic [7:0] tag);
    return {117'd0, 1'b1, 2'b00, tag};
  endfunction

  function automatic logic [127:0] reference(logic [143:0] query);
    logic [63:0] low = query[63:0];
    logic [63:0] high = query[136] ? query[127:64] : query[63:0];
    bit lower_bound = eco_revision && query[137];
    int unsigned node = tree_root;
    int count;
    int child;
    bit done = 1'b0;
    logic [63:0] separator;
    logic [14:0] mask = '0;
    logic [31:0] value = '0;
    logic [31:0] cursor;
    bit continues;

    reference_depth = 0;
    while (!done) begin
      if (!image.exists(node) || reference_depth == 16) begin
        fail($sformatf("reference descent lost at node %0d", node));
        return '1;
      end
      reference_path[reference_depth] = node;
      reference_depth++;
      count = node_count(node);
      if (node_is_leaf(node)) begin
        done = 1'b1;
      end else begin
        child = 0;
        for (int k = 0; k < count; k++) begin
          separator = node_key(node, k);
          if (lower_bound ? separator < low : separator <= low) begin
            child++;
          end
        end
        node = image[node][960 + 32 * child +: 32];
      end
    end

    for (int k = count - 1; k >= 0; k--) begin
      separator = node_key(node, k);
      if (separator >= low && separator <= high) begin
        mask[k] = 1'b1;
        value = image[node][960 + 32 * k +: 32];
      end
    end
    cursor = image[node][960 + 32 * 15 +: 32];
    continues = query[136] && node_key(node, count - 1) <= high && cursor != 0;
    return {node, cursor, value, 1'b0, mask, 5'd0, 1'b0, continues, mask != 0,
            query[135:128]};
  endfunction

  initial begin
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      queued[t] = 1'b0;
      outstanding[t] = 1'b0;
      dropped[t] = 1'b0;
      check_bound[t] = 1'b0;
      expected[t] = '0;
      tag_depth[t] = 0;
      issued_cycle[t] = 0;
      taken_index[t] = 0;
      latency_of[t] = 0;
      shared_taken[t] = 0;
    end
  end

  function automatic void clear_batch_marks();
    first_query_cycle = -1;
    last_query_cycle = -1;
    last_result_cycle = -1;
  endfunction

  function automatic bit tag_free(int tag);
    return !tag_busy[tag] && shared_words[tag].size() == 0;
  endfunction

  task automatic send(logic [143:0] query, logic [127:0] expect_word);
    int tag = int'(query[135:128]);
    while (!tag_free(tag)) begin
      @(posedge clk);
    end
    tag_busy[tag] = 1'b1;
    queued[tag] = 1'b1;
    dropped[tag] = 1'b0;
    check_bound[tag] = 1'b0;
    expected[tag] = expect_word;
    tag_depth[tag] = reference_depth < 4 ? reference_depth : 4;
    for (int i = 0; i < 4; i++) begin
      tag_path[tag][i] = i < reference_depth ? reference_path[i] : 0;
    end
    busy_tags++;
    query_queue.push_back(query);
  endtask

  task automatic take_tag(output int tag);
    longint start = cycle;
    tag = -1;
    while (tag < 0) begin
      for (int i = 0; i < 256 && tag < 0; i++) begin
        if (tag_free((next_tag + i) % 256)) begin
          tag = (next_tag + i) % 256;
        end
      end
      if (tag < 0) begin
        @(posedge clk);
        if (cycle - start > 20000) begin
          fail("no tag came free in 20000 cycles");
          finish_run();
        end
      end
    end
    next_tag = (tag + 1) % 256;
  endtask

  // Tag the query, work out its result and queue it.
  task automatic submit(logic [143:0] query, output int tag);
    take_tag(tag);
    query[135:128] = 8'(tag);
    send(query, reference(query));
  endtask

  task automatic submit_expecting_error(logic [143:0] query, output int tag);
    take_tag(tag);
    query[135:128] = 8'(tag);
    void'(reference(query));
    send(query, fetch_error_word(8'(tag)));
  endtask

  // queries sharing a tag
  function automatic void send_shared(logic [143:0] query);
    int tag = int'(query[135:128]);
    check(!tag_busy[tag], $sformatf("tag %0d is shared while a query of its own holds it", tag));
    shared_words[tag].push_back(reference(query));
    shared_count++;
    query_queue.push_back(query);
  endfunction

  // A result of a shared tag answers the oldest of the tag's queries in
  // flight whose word it matches. A result that matches none of them answers
  // the oldest, so that the counts stay right after the failure.
  function automatic void check_shared(logic [127:0] word);
    int tag = int'(word[7:0]);
    int match = -1;
    string words = "";
    for (int i = 0; i < shared_taken[tag]; i++) begin
      words = {words, $sformatf(" %h", shared_words[tag][i])};
      if (match < 0 && word === shared_words[tag][i]) begin
        match = i;
      end
    end
    if (match < 0) begin
      fail($sformatf("tag %0d: got %h, expected the word of one of its queries in flight:%s",
                     tag, word, words));
      match = 0;
    end
    shared_words[tag].delete(match);
    shared_taken[tag]--;
    shared_count--;
    results_seen++;
    last_result_cycle = cycle;
  endfunction

  // A query may come back with fetch error instead of its result only when
  // a read of a node on its path ended with an error while it was in flight.
  function automatic bit error_excused(int tag);
    longint when;
    for (int i = 0; i < tag_depth[tag]; i++) begin
      when = memory.errored_at(line_of(tag_path[tag][i]));
      if (when >= issued_cycle[tag] && when <= cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Answer order over a long stream. A query is overtaken by every query
  // taken after it whose result comes first.
  bit order_watch = 1'b0;
  int order_first = 0;
  bit order_answered [];
  int order_answers = 0;
  int order_worst_wait = 0;
  int order_worst_overtaken = 0;
  int order_slowest_index = -1;
  int order_overtaken_index = -1;

  function automatic void start_order(int count);
    order_first = queries_taken;
    order_answered = new[count];
    order_answers = 0;
    order_worst_wait = 0;
    order_worst_overtaken = 0;
    order_slowest_index = -1;
    order_overtaken_index = -1;
    order_watch = 1'b1;
  endfunction

  function automatic void note_order(int tag);
    int index = taken_index[tag] - order_first;
    int earlier = 0;
    int overtaken;
    if (index < 0 || index >= order_answered.size()) begin
      fail($sformatf("tag %0d taken as query %0d, outside the stream", tag, taken_index[tag]));
      return;
    end
    for (int i = 0; i < index; i++) begin
      earlier += order_answered[i];
    end
    overtaken = order_answers - earlier;
    order_answered[index] = 1'b1;
    order_answers++;
    if (latency_of[tag] > order_worst_wait) begin
      order_worst_wait = latency_of[tag];
      order_slowest_index = index;
    end
    if (overtaken > order_worst_overtaken) begin
      order_worst_overtaken = overtaken;
      order_overtaken_index = index;
    end
  endfunction

  function automatic void check_result(logic [127:0] word);
    int tag = int'(word[7:0]);
    int unsigned leaf;
    longint fetch_end;
    longint bound;

    if ($isunknown(word)) begin
      fail($sformatf("result word has unknown bits: %h", word));
      return;
    end
    if (shared_taken[tag] > 0) begin
      check_shared(word);
      return;
    end
    if (!outstanding[tag]) begin
      fail($sformatf("result for tag %0d, which has no query in flight%s: %h", tag,
                     dropped[tag] ? " (dropped by reset)" : "", word));
      return;
    end

    if (word !== expected[tag]) begin
      if (word === fetch_error_word(8'(tag)) && error_excused(tag)) begin
        excused_errors++;
      end else begin
        fail($sformatf("tag %0d issued at cycle %0d: expected %h got %h", tag,
                       issued_cycle[tag], expected[tag], word));
      end
    end

    outstanding[tag] = 1'b0;
    tag_busy[tag] = 1'b0;
    busy_tags--;
    results_seen++;
    last_result_cycle = cycle;
    latency_of[tag] = int'(cycle - issued_cycle[tag]);
    latency_sum += latency_of[tag];
    latency_count++;
    if (latency_of[tag] > latency_max) begin
      latency_max = latency_of[tag];
    end
    if (order_watch) begin
      note_order(tag);
    end

    if (check_bound[tag]) begin
      leaf = tag_path[tag][tag_depth[tag] - 1];
      fetch_end = memory.ended_at(line_of(leaf));
      if (fetch_end >= issued_cycle[tag]) begin
        bound = memory.latency_of(line_of(leaf)) + MISS_BOUND + dispatch_allowance;
        bound_checked++;
        if (bound - latency_of[tag] < bound_worst_margin) begin
          bound_worst_margin = int'(bound - latency_of[tag]);
        end
        check(latency_of[tag] <= bound,
              $sformatf("tag %0d missed on node %0d and took %0d cycles, bound %0d",
                        tag, leaf, latency_of[tag], bound));
      end
    end
  endfunction

  // query driver and result monitor
  always @(posedge clk) begin
    int tag;
    if (port_checks && rst_n) begin
      if ($isunknown({query_ready, result_valid, axi_arvalid, axi_rready, cfg_ack})) begin
        fail("a handshake output of the tile is unknown");
      end
    end

    if (query_valid && query_ready === 1'b1) begin
      tag = int'(query_data[135:128]);
      if (shared_taken[tag] < shared_words[tag].size()) begin
        shared_taken[tag]++;
      end else begin
        check(queued[tag], $sformatf("bench lost track of tag %0d", tag));
        queued[tag] = 1'b0;
        outstanding[tag] = 1'b1;
        issued_cycle[tag] = cycle;
        taken_index[tag] = queries_taken;
      end

      // With more than 258 queries in the tile, at least two of them wait in
      // the intake buffer, so this one is written behind them. Queries dropped
      // by a reset stay in the count, so it holds only in runs without one.
      if (queries_taken - results_seen > IN_PROGRESS + 2) begin
        buffered_takes++;
      end
      queries_taken++;
      if (first_query_cycle < 0) begin
        first_query_cycle = cycle;
      end
      last_query_cycle = cycle;
      void'(query_queue.pop_front());
      query_valid <= 1'b0;
      if (query_queue.size() > 0 && chance(offer_percent)) begin
        query_valid <= 1'b1;
        query_data <= query_queue[0];
      end
    end else if (!query_valid && query_queue.size() > 0 && chance(offer_percent)) begin
      query_valid <= 1'b1;
      query_data <= query_queue[0];
    end

    if (result_valid === 1'b1 && result_ready) begin
      check_result(result_data);
    end
    if (ready_wander && cycle % 256 == 0) begin
      case (random_below(4))
        0: ready_percent = 100;
        1: ready_percent = 70;
        2: ready_percent = 30;
        default: ready_percent = 0;
      endcase
    end
    result_ready <= chance(ready_percent);
  end

  // reads of one node seen at the AR and R channels
  bit watch_on = 1'b0;
  int unsigned watch_line = 0;
  logic [1:0] watch_bank = '0;
  longint watch_ar [$];
  longint watch_end [$];
  int watch_neighbours = 0;
  int unsigned id_line [16];
  int id_beats [16];

  always @(posedge clk) begin
    if (rst_n) begin
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        id_beats[axi_rid]++;
        if (watch_on && id_beats[axi_rid] == 3 && id_line[axi_rid] == watch_line) begin
          watch_end.push_back(cycle);
        end
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        id_line[axi_arid] = int'(axi_araddr[39:8]);
        id_beats[axi_arid] = 0;
        if (watch_on && int'(axi_araddr[39:8]) == watch_line) begin
          watch_ar.push_back(cycle);
        end else if (watch_on && 2'(axi_araddr[39:8] - tree_base[39:8]) == watch_bank) begin
          watch_neighbours++;
        end
      end
    end
  end

  function automatic void watch_node(int unsigned node);
    watch_line = line_of(node);
    watch_bank = node[1:0];
    watch_ar.delete();
    watch_end.delete();
    watch_neighbours = 0;
    watch_on = 1'b1;
  endfunction

  // Wait for every queued query's result.
  task automatic drain(int limit, string what);
    longint start = cycle;
    int missing;
    while ((busy_tags > 0 || shared_count > 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (busy_tags > 0 || shared_count > 0) begin
      missing = 0;
      for (int t = 0; t < 256; t++) begin
        if (tag_busy[t] && missing < 8) begin
          fail($sformatf("%s: tag %0d (%s, issued cycle %0d) has no result after %0d cycles",
                         what, t, queued[t] ? "never taken" : "taken", issued_cycle[t],
                         limit));
          missing++;
        end else if (shared_words[t].size() > 0 && missing < 8) begin
          fail($sformatf("%s: tag %0d has %0d shared queries without a result after %0d cycles, %0d of them taken",
                         what, t, shared_words[t].size(), limit, shared_taken[t]));
          missing++;
        end
      end
      fail($sformatf("%s: %0d queries unanswered", what, busy_tags + shared_count));
      finish_run();
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // registers
  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data,
                            output logic [31:0] read_data);
    bit ok;
    cfg.access(write, address, data, read_data, ok);
    check(ok, $sformatf("register %s of %h got no acknowledge", write ? "write" : "read",
                        address));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    if (address == REG_CONTROL && data[0]) begin
      memory.preload_started(line_of(0), tree_root, tree_pinned);
    end
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask,
                            string what);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: register %h reads %h, want %h under mask %h", what, address, data,
                    value, mask));
  endtask

  task automatic status_expect(int bit_index, bit value, string what);
    reg_expect(REG_STATUS, 32'(value) << bit_index, 32'd1 << bit_index, what);
  endtask

  task automatic configure(int pinned_write = -1);
    reg_write(REG_BASE_LO, tree_base[31:0]);
    reg_write(REG_BASE_HI, {24'd0, tree_base[39:32]});
    reg_write(REG_ROOT, tree_root);
    reg_write(REG_PINNED, pinned_write < 0 ? tree_pinned : pinned_write);
  endtask

  task automatic preload(bit expect_error = 1'b0);
    logic [31:0] status;
    longint start = cycle;
    int ar_before = memory.ar_total;
    int reads;

    reg_write(REG_CONTROL, 32'd1);
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > 20000) begin
        fail("preload did not end in 20000 cycles");
        finish_run();
      end
    end while (status[PRELOAD_BUSY] || !(status[TREE_VALID] || status[PRELOAD_ERROR]));

    check(status[TREE_VALID] == !expect_error,
          $sformatf("TREE_VALID is %0d after the preload", status[TREE_VALID]));
    check(status[PRELOAD_ERROR] == expect_error,
          $sformatf("PRELOAD_ERROR is %0d after the preload", status[PRELOAD_ERROR]));
    if (!expect_error) begin
      check(memory.fetch_count(line_of(tree_root)) > 0, "the preload did not read the root");
      for (int unsigned node = 1; node <= tree_pinned; node++) begin
        check(memory.fetch_count(line_of(node)) > 0,
              $sformatf("the preload did not read pinned node %0d", node));
      end
      reads = memory.ar_total - ar_before;
      check(reads <= tree_pinned + 2,
            $sformatf("the preload made %0d reads for %0d pinned nodes", reads, tree_pinned));
    end
  endtask

  // Both resets fall after time 0, so that their asynchronous assertion acts
  // before the first clock edge.
  task automatic reset_tile();
    #(period_ns * 0.1);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cfg.abandon();
    #(period_ns * 0.2);
    port_checks = 1'b1;
    check(query_ready === 1'b0 && result_valid === 1'b0 && axi_arvalid === 1'b0
          && axi_rready === 1'b0 && cfg_ack === 1'b0,
          "handshake outputs are not 0 in reset");
    repeat (8) @(posedge clk);
    @(posedge cfg_clk);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    check_release_quiet();
    repeat (4) @(posedge clk);
  endtask

  // The handshake outputs stay 0 for three clk cycles after rst_n rises,
  // so they are still 0 after the second edge.
  task automatic check_release_quiet();
    for (int edge_index = 0; edge_index <= 2; edge_index++) begin
      if (edge_index > 0) begin
        @(posedge clk);
        @(negedge clk);
      end
      check(query_ready === 1'b0 && result_valid === 1'b0 && axi_arvalid === 1'b0
            && axi_rready === 1'b0,
            $sformatf("handshake outputs %b after clock edge %0d after rst_n rose",
                      {query_ready, result_valid, axi_arvalid, axi_rready}, edge_index));
    end
  endtask

  // query builders
  function automatic logic [143:0] make_query(logic [63:0] low, logic [63:0] high,
                                              bit range_query, bit lower_bound = 1'b0,
                                              logic [5:0] reserved = '0);
    return {reserved, lower_bound, range_query, 8'd0, high, low};
  endfunction

  function automatic logic [63:0] random_key_of(int unsigned leaf);
    return node_key(leaf, random_below(node_count(leaf)));
  endfunction

  function automatic logic [143:0] point_on(int unsigned leaf);
    return make_query(random_key_of(leaf), random64(), 1'b0);
  endfunction

  function automatic logic [143:0] random_query();
    int unsigned leaf = leaf_ids[random_below(leaf_ids.size())];
    logic [63:0] key = random_key_of(leaf);
    logic [63:0] low;
    logic [63:0] high = random64();
    bit range_query = 1'b0;
    int kind = random_below(100);
    if (kind < 45) begin
      low = key;
    end else if (kind < 60) begin
      low = chance(50) ? key + 64'd1 : key - 64'd1;
    end else if (kind < 85) begin
      low = key - 64'(random_below(3));
      high = key + (random64() >> random_below(64));
      range_query = 1'b1;
    end else begin
      low = random64();
      range_query = chance(50);
    end
    return make_query(low, high, range_query, chance(30), 6'(random_below(64)));
  endfunction

  function automatic bit leaf_fresh(int unsigned leaf);
    return !pinned_node(leaf) && !leaf_used.exists(leaf)
        && memory.fetch_count(line_of(leaf)) == 0;
  endfunction

  // An unpinned leaf of the bank that has not been read since the preload.
  function automatic int unsigned take_fresh_leaf(int bank);
    foreach (leaf_ids[i]) begin
      if (leaf_ids[i] % 4 == bank && leaf_fresh(leaf_ids[i])) begin
        leaf_used[leaf_ids[i]] = 1'b1;
        return leaf_ids[i];
      end
    end
    fail($sformatf("the tree has no fresh leaf left in bank %0d", bank));
    finish_run();
    return 0;
  endfunction

  function automatic int unsigned pinned_leaf_of_bank(int bank);
    foreach (leaf_ids[i]) begin
      if (leaf_ids[i] % 4 == bank && pinned_node(leaf_ids[i])) begin
        return leaf_ids[i];
      end
    end
    fail($sformatf("the tree has no pinned leaf in bank %0d", bank));
    return 0;
  endfunction

  task automatic send_case(string name);
    int count = 0;
    logic [143:0] query;
    logic [127:0] from_file;
    logic [127:0] from_reference;
    for (int i = 0; i < 256; i++) begin
      query_records[i] = '1;
    end
    $readmemh({"tests/cases/", name, ".query.hex"}, query_records);
    while (count < 256 && query_records[count] !== '1) begin
      count++;
    end
    check(count > 0, $sformatf("case %s holds no queries", name));
    for (int i = 0; i < count; i++) begin
      query = query_records[i][143:0];
      from_file = eco_revision ? query_records[i][399:272] : query_records[i][271:144];
      from_reference = reference(query);
      check(from_reference === from_file,
            $sformatf("case %s query %0d: model %h, bench reference %h", name, i, from_file,
                      from_reference));
      send(query, from_file);
    end
    $display("INFO case %s: %0d queries", name, count);
  endtask

  task automatic set_memory_calm();
    memory.latency_min = 4;
    memory.latency_max = 12;
    memory.gap_percent = 0;
    memory.arready_percent = 100;
    memory.exokay_percent = 0;
    memory.error_permille = 0;
    memory.interleave = 1'b1;
    memory.alternate = 1'b0;
    memory.in_order = 1'b0;
    memory.gate = 1'b0;
    memory.gather = 0;
  endtask

  task automatic set_memory_rough();
    memory.latency_min = 1;
    memory.latency_max = 120;
    memory.gap_percent = 20;
    memory.arready_percent = 60;
    memory.exokay_percent = 20;
    memory.interleave = 1'b1;
  endtask

  task automatic start_tree(string name, int pinned_write = -1);
    load_tree(name);
    configure(pinned_write);
    preload();
  endtask

  // The root and pinned nodes must serve a whole batch with no fetch.
  task automatic run_resident_batch(string name, string figure);
    int ar_before = memory.ar_total;
    int batch;
    clear_batch_marks();
    ready_percent = 100;
    offer_percent = 100;
    wait_cycles(2);
    send_case(name);
    drain(5000, name);
    batch = int'(last_result_cycle - first_query_cycle);
    $display("FIGURE %s %0d", figure, batch);
    check(batch <= BATCH_GOAL, $sformatf("%s took %0d cycles, goal %0d", figure, batch,
                                         BATCH_GOAL));
    check(last_query_cycle - first_query_cycle == 255,
          $sformatf("256 queries were taken over %0d cycles, want 256 consecutive cycles",
                    last_query_cycle - first_query_cycle + 1));
    check(memory.ar_total == ar_before,
          $sformatf("%0d reads during a batch on resident nodes", memory.ar_total - ar_before));
  endtask

  // workload
  task automatic test_workload();
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_STATUS, 32'h1, '1, "STATUS after reset");
    start_tree("two_level");
    reg_expect(REG_STATUS, 32'h3, '1, "STATUS after the preload");
    run_resident_batch("workload", "batch_cycles");
    wait_cycles(20);
    status_expect(IDLE, 1'b1, "IDLE after the batch");
  endtask

  // step latency and the leaf compare
  task automatic single_latency(logic [143:0] query, output int latency);
    int tag;
    wait_cycles(30);
    submit(query, tag);
    drain(2000, "single query");
    latency = latency_of[tag];
  endtask

  task automatic test_step();
    int one_level;
    int two_level;
    int step;
    int latency;

    start_tree("dr1_leaf");
    for (int i = 0; i < 3; i++) begin
      single_latency(make_query(64'd40, '0, 1'b0), latency);
      one_level = i == 0 ? latency : (latency < one_level ? latency : one_level);
    end
    send_case("dr1");
    drain(2000, "dr1");

    start_tree("two_level");
    for (int i = 0; i < 3; i++) begin
      single_latency(point_on(leaf_ids[i * 5]), latency);
      two_level = i == 0 ? latency : (latency < two_level ? latency : two_level);
    end

    step = two_level - one_level;
    $display("INFO one level %0d cycles, two levels %0d cycles", one_level, two_level);
    $display("FIGURE step_cycles %0d", step);
    check(step > 0 && step <= STEP_GOAL,
          $sformatf("a node step takes %0d cycles, goal %0d", step, STEP_GOAL));
  endtask

  // A tree of three levels whose inner nodes and leaves have ids with high
  // bits set or clear, all fetched on demand. The base keeps every address
  // within 40 bits for ids up to 0xEFFFFFFF.
  function automatic logic [1535:0] random_node();
    logic [1535:0] node;
    for (int w = 0; w < 24; w++) begin
      node[64 * w +: 64] = random64();
    end
    return node;
  endfunction

  function automatic int unsigned high_id(int index);
    int unsigned id;
    do begin
      id = (32'(index % 15) << 28) | (32'(random64()) & 32'h0FFF_FFFC) | 32'(index % 4);
    end while (id < 8 || image.exists(id));
    return id;
  endfunction

  task automatic start_high_tree();
    int unsigned inner [8];
    int unsigned leaves [64];
    logic [63:0] first_key [64];
    logic [1535:0] node;

    image.delete();
    memory.clear();
    leaf_used.delete();
    tree_base = 40'h00_0000_4000;
    tree_root = 5;
    tree_pinned = 0;
    image[tree_root] = '0;
    for (int i = 0; i < 8; i++) begin
      inner[i] = high_id(i + 3);
      image[inner[i]] = '0;
    end
    for (int j = 0; j < 64; j++) begin
      leaves[j] = high_id(j);
      image[leaves[j]] = '0;
    end

    // leaves
    for (int j = 0; j < 64; j++) begin
      node = random_node();
      for (int k = 0; k < 8; k++) begin
        node[64 * k +: 64] = (64'(j + 1) << 40) | (64'(k) << 16) | 64'(random_below(60000));
      end
      first_key[j] = node[63:0];
      node[960 + 32 * 15 +: 32] = j == 63 ? 32'd0 : leaves[j + 1];
      node[1475:1472] = 4'd8;
      node[1476] = 1'b1;
      image[leaves[j]] = node;
    end

    // inner nodes and root
    for (int i = 0; i < 8; i++) begin
      node = random_node();
      for (int k = 0; k < 8; k++) begin
        node[960 + 32 * k +: 32] = leaves[8 * i + k];
      end
      for (int k = 0; k < 7; k++) begin
        node[64 * k +: 64] = first_key[8 * i + k + 1];
      end
      node[1475:1472] = 4'd7;
      node[1476] = 1'b0;
      image[inner[i]] = node;
    end
    node = random_node();
    for (int k = 0; k < 8; k++) begin
      node[960 + 32 * k +: 32] = inner[k];
    end
    for (int k = 0; k < 7; k++) begin
      node[64 * k +: 64] = first_key[8 * (k + 1)];
    end
    node[1475:1472] = 4'd7;
    node[1476] = 1'b0;
    image[tree_root] = node;

    foreach (image[id]) begin
      memory.load_line(line_of(id), image[id]);
    end
    collect_leaves();
    $display("INFO tree with high node ids: %0d nodes, %0d leaves", image.size(), leaf_ids.size());
    configure();
    preload();
  endtask

  // A tree at base 0 with root 0 and PINNED 188 whose inner nodes all lie in
  // the pinned range and whose leaves of three keys, ids from 189 up, are all
  // fetched on demand. Pinned ids that the tree does not use hold spare
  // leaves, since the preload reads every one of them.
  task automatic start_pinned_tree(int leaves);
    int unsigned level [$];
    int unsigned upper [$];
    logic [63:0] level_key [$];
    logic [63:0] upper_key [$];
    int unsigned next_inner = 1;
    int unsigned id;
    int children;
    logic [1535:0] node;

    image.delete();
    memory.clear();
    leaf_used.delete();
    tree_base = '0;
    tree_root = 0;
    tree_pinned = 188;

    // leaves
    for (int j = 0; j < leaves; j++) begin
      level.push_back(tree_pinned + 1 + j);
    end
    for (int j = 0; j < leaves; j++) begin
      node = '0;
      for (int k = 0; k < 3; k++) begin
        node[64 * k +: 64] = (64'(j + 1) << 20) | (64'(k) << 8) | 64'(random_below(256));
        node[960 + 32 * k +: 32] = 32'(random64());
      end
      node[960 + 32 * 15 +: 32] = j + 1 < leaves ? level[j + 1] : 32'd0;
      node[1475:1472] = 4'd3;
      node[1476] = 1'b1;
      image[level[j]] = node;
      level_key.push_back(node[63:0]);
    end

    // inner levels up to the root
    while (level.size() > 1) begin
      upper.delete();
      upper_key.delete();
      for (int first = 0; first < level.size(); first += 16) begin
        children = level.size() - first < 16 ? level.size() - first : 16;
        check(children > 1, "pinned tree: an inner node with one child");
        id = tree_root;
        if (level.size() > 16) begin
          id = next_inner;
          next_inner++;
        end
        node = '0;
        for (int c = 0; c < children; c++) begin
          node[960 + 32 * c +: 32] = level[first + c];
          if (c > 0) begin
            node[64 * (c - 1) +: 64] = level_key[first + c];
          end
        end
        node[1475:1472] = 4'(children - 1);
        node[1476] = 1'b0;
        image[id] = node;
        upper.push_back(id);
        upper_key.push_back(level_key[first]);
      end
      level = upper;
      level_key = upper_key;
    end
    check(next_inner <= tree_pinned + 1,
          $sformatf("pinned tree: %0d inner nodes do not fit below PINNED", next_inner));

    // spare leaves
    for (int unsigned spare = next_inner; spare <= tree_pinned; spare++) begin
      node = '0;
      node[1475:1472] = 4'd1;
      node[1476] = 1'b1;
      image[spare] = node;
    end

    foreach (image[node_id]) begin
      memory.load_line(line_of(node_id), image[node_id]);
    end
    collect_leaves();
    $display("INFO pinned tree: %0d nodes, %0d leaves, %0d inner nodes", image.size(),
             leaf_ids.size(), next_inner);
    configure();
    preload();
  endtask

  // Range and point queries whose results differ when the kind is taken
  // wrongly: ranges that continue and ranges that stop short of the last key,
  // and point queries on the last key of a leaf with a next leaf.
  function automatic logic [143:0] kind_query(int kind);
    int unsigned leaf = leaf_ids[random_below(leaf_ids.size())];
    int last = node_count(leaf) - 1;
    case (kind)
      0: return make_query(random_key_of(leaf), '1, 1'b1);
      1: return make_query(node_key(leaf, 0), node_key(leaf, last) - 64'd1, 1'b1);
      2: return make_query(node_key(leaf, last), '1, 1'b0);
      default: return make_query(random_key_of(leaf), random64(), 1'b0);
    endcase
  endfunction

  // Rounds of 256 mixed queries taken with result_ready at 0, so that every
  // context of every lane is filled with both kinds while the other kind is
  // being dispatched.
  task automatic mixed_kinds(int rounds);
    int tag;
    int taken_before;
    longint start;
    for (int round = 0; round < rounds; round++) begin
      taken_before = queries_taken;
      ready_percent = 0;
      for (int i = 0; i < 256; i++) begin
        submit(kind_query(random_below(4)), tag);
      end
      start = cycle;
      while (queries_taken - taken_before < 256 && cycle - start < 3000) begin
        @(posedge clk);
      end
      check(queries_taken - taken_before == 256,
            $sformatf("only %0d of 256 mixed queries taken with result_ready low",
                      queries_taken - taken_before));
      wait_cycles(100);
      ready_percent = round % 2 == 0 ? 100 : 40;
      drain(10000, "mixed range and point queries");
    end
    ready_percent = 100;
  endtask

  // range queries
  task automatic test_range();
    logic [63:0] key;
    int tag;

    start_tree("range");
    ready_percent = 80;
    send_case("range");
    drain(5000, "range");

    start_tree("big");
    set_memory_rough();
    for (int i = 0; i < 200; i++) begin
      key = random_key_of(leaf_ids[random_below(leaf_ids.size())]);
      submit(make_query(key - 64'(random_below(2)), key + (random64() >> random_below(64)),
                        1'b1, chance(50), 6'(random_below(64))), tag);
    end
    drain(10000, "ranges on a tree with misses");
    ready_percent = 100;

    // the kind of each query kept apart in every context
    start_tree("big");
    memory.latency_min = 20;
    memory.latency_max = 150;
    mixed_kinds(8);

    // node ids with high bits, all missed
    start_high_tree();
    set_memory_rough();
    for (int i = 0; i < 400; i++) begin
      submit(i % 2 == 0 ? random_query() : kind_query(i % 8 / 2), tag);
    end
    drain(20000, "queries on a tree with high node ids");
  endtask

  // misses, merges, duplicates and interleaved fills
  task automatic probe_duplicate(int bank, int delay, bit with_error, output bit duplicate);
    int unsigned leaf = take_fresh_leaf(bank);
    int unsigned line = line_of(leaf);
    int unsigned other = take_fresh_leaf(bank);
    int unsigned other_line = line_of(other);
    int first_tag;
    int second_tag;
    int third_tag;
    int other_tag;
    longint start;

    // The first fetch is held before its last beat. The second fetch of the
    // node, if the tile makes one, can be made to end with SLVERR.
    memory.set_hold(line, 1'b1);
    if (with_error) begin
      memory.inject(line, 1, random_below(3), SLVERR);
    end
    submit(point_on(leaf), first_tag);
    start = cycle;
    while (memory.beats_of(line) < 2 && cycle - start < 2000) begin
      @(posedge clk);
    end
    check(memory.beats_of(line) == 2, $sformatf("node %0d was not fetched", leaf));

    // A fetch into the same bank whose beats all wait until the probed
    // node's last beat, so that a later miss on the node reads it again.
    memory.set_hold_data(other_line, 1'b1);
    submit(point_on(other), other_tag);
    start = cycle;
    while (memory.fetch_count(other_line) == 0 && cycle - start < 2000) begin
      @(posedge clk);
    end
    check(memory.fetch_count(other_line) > 0, $sformatf("node %0d was not fetched", other));

    submit(point_on(leaf), second_tag);
    while (queued[second_tag]) begin
      @(posedge clk);
    end
    wait_cycles(delay);
    memory.set_hold(line, 1'b0);
    start = cycle;
    while (memory.beats_of(line) < 3 && cycle - start < 2000) begin
      @(posedge clk);
    end
    memory.set_hold_data(other_line, 1'b0);
    drain(3000, "duplicate probe");
    duplicate = memory.fetch_count(line) > 1;

    submit(point_on(leaf), third_tag);
    drain(3000, "node after a duplicate fetch");
  endtask

  // A second query on a node whose last beat is held, released a sweep of
  // delays later, so that some land just before the fill completes.
  task automatic sweep_duplicates(bit with_error, output int hits [$]);
    bit duplicate;
    hits.delete();
    for (int delay = 0; delay < 40; delay++) begin
      probe_duplicate(delay % 2 == 0 ? 0 : 2, delay, with_error, duplicate);
      if (duplicate) begin
        hits.push_back(delay);
      end
    end
    $display("INFO duplicate fetches at delays %p", hits);
  endtask

  // Sixteen misses on distinct nodes of one bank. The memory holds their data
  // until 16 fetches are in flight, which needs every tracker entry.
  task automatic sixteen_fills(int bank, string what);
    int tag;
    int timeouts = memory.gather_timeouts;
    memory.gather = 16;
    for (int i = 0; i < 16; i++) begin
      submit(point_on(take_fresh_leaf(bank)), tag);
    end
    drain(5000, what);
    check(memory.gather_timeouts == timeouts,
          $sformatf("%s: at most %0d fetches in flight, want 16", what, memory.gather_reached));
  endtask

  // The memory holds the data until every fetch is in flight and then sends
  // all first beats before any second beat, so each fetch needs its own slot
  // at the same time.
  task automatic fills_at_once(int unsigned nodes [$], bit with_error, string what);
    int tag;
    int timeouts = memory.gather_timeouts;
    memory.gather = nodes.size();
    memory.alternate = 1'b1;
    foreach (nodes[i]) begin
      if (with_error) begin
        memory.inject_next(line_of(nodes[i]), i % 3, i % 2 == 0 ? SLVERR : DECERR);
        submit_expecting_error(point_on(nodes[i]), tag);
      end else begin
        submit(point_on(nodes[i]), tag);
      end
    end
    drain(5000, what);
    memory.alternate = 1'b0;
    check(memory.gather_timeouts == timeouts,
          $sformatf("%s: at most %0d fetches in flight, want %0d", what, memory.gather_reached,
                    nodes.size()));
  endtask

  task automatic fresh_fills_at_once(int bank, string what);
    int unsigned nodes [$];
    for (int i = 0; i < 16; i++) begin
      nodes.push_back(take_fresh_leaf(bank));
    end
    fills_at_once(nodes, 1'b0, what);
  endtask

  // Right after a preload every fill slot is empty, so 16 nodes of a bank
  // fetched one after another must all stay cached.
  task automatic keep_sixteen(int bank);
    int unsigned nodes [$];
    int tag;
    int ar_before;
    for (int i = 0; i < 16; i++) begin
      nodes.push_back(take_fresh_leaf(bank));
      submit(point_on(nodes[i]), tag);
      drain(2000, "a fill into an empty slot");
    end
    ar_before = memory.ar_total;
    foreach (nodes[i]) begin
      submit(point_on(nodes[i]), tag);
    end
    drain(2000, "sixteen cached nodes");
    check(memory.ar_total == ar_before,
          $sformatf("%0d reads for 16 nodes of bank %0d that were fetched into empty slots",
                    memory.ar_total - ar_before, bank));
  endtask

  // Fills far beyond the 16 slots of each bank, three queries on each fetch.
  // A slot whose hold is never released stays taken, and the sixteen fills
  // that follow then wait for ever.
  task automatic churn_fills(int rounds);
    int unsigned pool [$];
    int unsigned picked [8];
    int tag;
    int next = 0;
    for (int i = 0; i < 24; i++) begin
      for (int bank = 0; bank < 4; bank++) begin
        pool.push_back(take_fresh_leaf(bank));
      end
    end
    for (int round = 0; round < rounds; round++) begin
      if (round == rounds / 2) begin
        set_memory_rough();
      end
      for (int i = 0; i < 8; i++) begin
        picked[i] = pool[next];
        next = (next + 1) % pool.size();
      end
      for (int copy = 0; copy < 3; copy++) begin
        foreach (picked[i]) begin
          submit(point_on(picked[i]), tag);
        end
      end
      while (busy_tags >= 48) begin
        @(posedge clk);
      end
    end
    drain(10000, "fills beyond the slots of every bank");
    set_memory_calm();
    for (int bank = 0; bank < 4; bank++) begin
      sixteen_fills(bank, $sformatf("sixteen fills into bank %0d after the churn", bank));
    end
  endtask

  // Distinct misses in all banks offered back to back, then a second query on
  // each, so that every lane has many contexts waiting on fetches at once.
  task automatic miss_burst(int count);
    int unsigned nodes [$];
    int tag;
    for (int i = 0; i < count; i++) begin
      nodes.push_back(take_fresh_leaf(i % 4));
      submit(point_on(nodes[i]), tag);
    end
    foreach (nodes[i]) begin
      submit(point_on(nodes[i]), tag);
    end
    drain(10000, "a burst of distinct misses");
  endtask

  // Every miss on a node in flight merges. With the read data held back
  // until all queries are parked, each node is read exactly once, whichever
  // order the fetches end in.
  task automatic gated_merges(int rounds);
    int unsigned nodes [$];
    int tag;
    int ar_before;
    longint start;
    for (int round = 0; round < rounds; round++) begin
      nodes.delete();
      for (int i = 0; i < 16; i++) begin
        nodes.push_back(take_fresh_leaf(i % 4));
      end
      ar_before = memory.ar_total;
      memory.gate = 1'b1;
      for (int copy = 0; copy < 3; copy++) begin
        foreach (nodes[i]) begin
          submit(point_on(nodes[i]), tag);
        end
      end
      start = cycle;
      while ((query_queue.size() > 0 || memory.ar_total - ar_before < 16)
             && cycle - start < 3000) begin
        @(posedge clk);
      end
      wait_cycles(150);
      memory.gate = 1'b0;
      drain(3000, "misses merged while the data was held back");
      foreach (nodes[i]) begin
        check(memory.fetch_count(line_of(nodes[i])) == 1,
              $sformatf("node %0d was read %0d times for one miss episode", nodes[i],
                        memory.fetch_count(line_of(nodes[i]))));
      end
    end
  endtask

  // Between 5 and 100 queries parked on one fetch, whose last beat is held
  // until they are all taken. Every hold must be released afterwards, so the
  // bank can then take 16 fills at once.
  task automatic merged_holds(int bank);
    int counts [4] = '{5, 30, 70, 100};
    int unsigned leaf;
    int unsigned line;
    int tag;
    longint start;
    foreach (counts[i]) begin
      leaf = take_fresh_leaf(bank);
      line = line_of(leaf);
      memory.set_hold(line, 1'b1);
      for (int q = 0; q < counts[i]; q++) begin
        submit(point_on(leaf), tag);
      end
      start = cycle;
      while ((query_queue.size() > 0 || memory.beats_of(line) < 2) && cycle - start < 3000) begin
        @(posedge clk);
      end
      wait_cycles(150);
      memory.set_hold(line, 1'b0);
      drain(3000, $sformatf("%0d queries merged on one fetch", counts[i]));
    end
    fresh_fills_at_once(bank, $sformatf("sixteen fills into bank %0d after merged holds", bank));
  endtask

  // Every miss on a node that is being fetched merges. First the memory holds
  // the leaf's data until 40 cycles after the last of 256 queries on it was
  // taken, then it answers every read after 200 cycles while 400 queries on
  // another leaf keep coming.
  task automatic fetch_merges();
    int unsigned leaf;
    int unsigned line;
    int tag;
    int taken_before;
    longint start;

    set_memory_calm();
    start_pinned_tree(16);
    memory.latency_min = 4;
    memory.latency_max = 30;
    leaf = leaf_ids[random_below(leaf_ids.size())];
    line = line_of(leaf);
    memory.set_hold_data(line, 1'b1);
    wait_cycles(2);
    clear_batch_marks();
    taken_before = queries_taken;
    for (int i = 0; i < 256; i++) begin
      submit(point_on(leaf), tag);
    end
    start = cycle;
    while (queries_taken - taken_before < 256 && cycle - start < 2000) begin
      @(posedge clk);
    end
    check(queries_taken - taken_before == 256,
          $sformatf("only %0d of 256 queries on leaf %0d taken", queries_taken - taken_before,
                    leaf));
    check(last_query_cycle - first_query_cycle == 255,
          $sformatf("256 queries on one leaf were taken over %0d cycles, want 256 consecutive cycles",
                    last_query_cycle - first_query_cycle + 1));
    while (cycle < last_query_cycle + 40) begin
      @(posedge clk);
    end
    check(memory.fetch_count(line) > 0 && memory.beats_of(line) == 0,
          $sformatf("leaf %0d: %0d reads and %0d beats before its data was let go", leaf,
                    memory.fetch_count(line), memory.beats_of(line)));
    memory.set_hold_data(line, 1'b0);
    drain(3000, "queries on a leaf whose data was held");
    check(memory.fetch_count(line) == 1,
          $sformatf("leaf %0d was read %0d times for 256 queries on its held fetch", leaf,
                    memory.fetch_count(line)));

    memory.latency_min = 200;
    memory.latency_max = 200;
    leaf = take_fresh_leaf(random_below(4));
    line = line_of(leaf);
    for (int i = 0; i < 400; i++) begin
      submit(point_on(leaf), tag);
    end
    drain(5000, "queries on a leaf read after 200 cycles");
    check(memory.fetch_count(line) == 1,
          $sformatf("leaf %0d was read %0d times for 400 queries with 200-cycle reads", leaf,
                    memory.fetch_count(line)));
    set_memory_calm();
  endtask

  // Every second query goes to one leaf and the others to distinct leaves of
  // the other three banks, offered one a cycle. The other fetches keep the
  // tracker busy while no other fetch goes into the leaf's bank, so each miss
  // on the leaf either merges with its fetch or finds the fetch ended and the
  // present copy still there. The leaf must be read exactly once.
  task automatic present_copy_trial(int unsigned leaf, int latency);
    int unsigned others [$];
    int unsigned swap;
    int leaf_tags [$];
    int pick;
    int tag;
    int longest = 0;
    int late = 0;
    longint answered;
    string reads = "";

    set_memory_calm();
    preload();
    foreach (leaf_ids[i]) begin
      if (leaf_ids[i] % 4 != leaf % 4) begin
        others.push_back(leaf_ids[i]);
      end
    end
    for (int k = others.size() - 1; k > 0; k--) begin
      pick = random_below(k + 1);
      swap = others[k];
      others[k] = others[pick];
      others[pick] = swap;
    end

    memory.set_fixed_latency(latency);
    watch_node(leaf);
    wait_cycles(2);
    for (int i = 0; i < 192; i++) begin
      if (i % 2 == 0) begin
        submit(point_on(leaf), tag);
        leaf_tags.push_back(tag);
      end else begin
        submit(point_on(others[i / 2]), tag);
      end
    end
    drain(10000, "misses on one leaf among misses in the other banks");
    watch_on = 1'b0;

    foreach (leaf_tags[i]) begin
      if (latency_of[leaf_tags[i]] > longest) begin
        longest = latency_of[leaf_tags[i]];
      end
    end
    foreach (watch_ar[i]) begin
      reads = {reads, $sformatf(" AR %0d last beat %0d", watch_ar[i],
                                i < watch_end.size() ? watch_end[i] : -1)};
    end
    $display("INFO present copy: leaf %0d of bank %0d with %0d-cycle reads, %0d reads:%s, longest wait on the leaf %0d cycles",
             leaf, leaf % 4, latency, watch_ar.size(), reads, longest);

    // queries held back by a second read
    if (watch_end.size() > 1) begin
      foreach (leaf_tags[i]) begin
        answered = issued_cycle[leaf_tags[i]] + latency_of[leaf_tags[i]];
        if (issued_cycle[leaf_tags[i]] < watch_end[0] && answered > watch_end[1]) begin
          late++;
        end
      end
    end
    check(watch_neighbours == 0,
          $sformatf("%0d reads of other nodes of bank %0d, which no query named",
                    watch_neighbours, leaf % 4));
    check(watch_ar.size() == 1,
          $sformatf("leaf %0d of bank %0d was read %0d times with %0d-cycle reads and no other fetch into its bank:%s. %0d queries on it taken before the first last beat were answered after the second",
                    leaf, leaf % 4, watch_ar.size(), latency, reads, late));
    set_memory_calm();
  endtask

  // Each round parks misses on 16 fresh leaves, one on each entry, with their
  // last beats held. Misses on 15 more fresh leaves with all beats held are
  // refused and stall the lanes, and eight queries on each of the 16 leaves
  // queue behind them. The last beats then go one leaf every 8 cycles, each
  // freed entry goes to a stalled lane, and the queued misses mostly reach the
  // tracker after their leaf's fetch has ended with no first beat into any
  // bank since, so they must use the present copy. The banks turn by one
  // entry each round.
  task automatic present_marks(int rounds);
    int unsigned leaves [16];
    int unsigned stalls [15];
    int tag;
    int ar_before = memory.ar_total;
    longint start = cycle;

    set_memory_calm();
    for (int round = 0; round < rounds; round++) begin
      foreach (leaves[k]) begin
        leaves[k] = take_fresh_leaf((k + round) % 4);
        memory.set_hold(line_of(leaves[k]), 1'b1);
        submit(point_on(leaves[k]), tag);
      end
      wait_cycles(80);
      foreach (stalls[k]) begin
        stalls[k] = take_fresh_leaf(k % 4);
        memory.set_hold_data(line_of(stalls[k]), 1'b1);
        submit(point_on(stalls[k]), tag);
      end
      for (int i = 0; i < 128; i++) begin
        submit(point_on(leaves[i % 16]), tag);
      end
      wait_cycles(150);

      foreach (leaves[k]) begin
        memory.set_hold(line_of(leaves[k]), 1'b0);
        wait_cycles(8);
      end
      wait_cycles(200);
      foreach (stalls[k]) begin
        memory.set_hold_data(line_of(stalls[k]), 1'b0);
      end
      drain(5000, $sformatf("present marks, round %0d", round));
    end
    $display("INFO present marks: %0d rounds in %0d cycles, %0d reads for %0d fresh leaves",
             rounds, cycle - start, memory.ar_total - ar_before, 31 * rounds);
  endtask

  // The first six leaves, 189 to 194, take the banks in turn.
  task automatic present_copy_merges();
    int latencies [6] = '{60, 60, 200, 200, 40, 100};

    set_memory_calm();
    foreach (latencies[t]) begin
      present_copy_trial(leaf_ids[t], latencies[t]);
    end
  endtask

  task automatic test_miss();
    int tag;
    int hits [$];
    int unsigned hot;

    start_tree("big");
    set_memory_rough();
    send_case("miss");
    drain(20000, "miss batch");
    $display("INFO miss batch: %0d reads for 256 queries", memory.ar_total);

    set_memory_calm();
    sweep_duplicates(1'b0, hits);

    // fills next to steps in every bank
    for (int bank = 0; bank < 4; bank++) begin
      hot = pinned_leaf_of_bank(bank);
      for (int i = 0; i < 120; i++) begin
        submit(point_on(i % 30 == 7 ? take_fresh_leaf(bank) : hot), tag);
        while (busy_tags >= STREAM_DEPTH) begin
          @(posedge clk);
        end
      end
    end
    drain(5000, "fills next to steps");

    // Node 0 is an inner child of root 250, so it is fetched like any other.
    load_tree("wide");
    configure(255);
    reg_expect(REG_PINNED, 32'd188, 32'hFF, "PINNED above 188");
    preload();
    set_memory_rough();
    send_case("rootnz");
    drain(10000, "rootnz");
    check(memory.fetch_count(line_of(0)) > 0, "node 0 was never fetched");

    // empty slots first, then churn
    start_tree("big");
    set_memory_calm();
    for (int bank = 0; bank < 4; bank++) begin
      keep_sixteen(bank);
    end
    memory.latency_min = 20;
    memory.latency_max = 80;
    churn_fills(40);

    // Bursts of distinct misses. The long ones keep up to 256 queries in
    // flight, so that the contexts of every lane are in use.
    start_tree("big");
    set_memory_calm();
    memory.latency_min = 1;
    memory.latency_max = 4;
    miss_burst(64);
    memory.latency_min = 60;
    memory.latency_max = 200;
    miss_burst(176);
    start_tree("big");
    set_memory_rough();
    miss_burst(240);

    // slots claimed all at once, merges and released holds
    start_tree("big");
    set_memory_calm();
    for (int bank = 0; bank < 4; bank++) begin
      fresh_fills_at_once(bank, $sformatf("sixteen fills at once into empty bank %0d", bank));
    end
    gated_merges(2);
    for (int bank = 0; bank < 4; bank++) begin
      merged_holds(bank);
    end

    fetch_merges();
    start_pinned_tree(256);
    present_marks(4);
    present_copy_merges();
  endtask

  // Misses on distinct leaves offered one a cycle, with every read answered
  // 300 cycles after its AR, so that the tracker stays full and most misses
  // are refused at first. No query may wait longer than STREAM_WAIT_LIMIT
  // from its handshake, nor be overtaken by more than STREAM_OVERTAKE_LIMIT
  // queries taken after it. A count above the 2800 leaves makes a second pass.
  localparam int STREAM_LEAVES = 2800;
  localparam int STREAM_COUNT = 700;
  localparam int STREAM_WAIT_LIMIT = 20000;
  localparam int STREAM_OVERTAKE_LIMIT = 512;

  task automatic refused_stream(int count);
    int unsigned order [$];
    int unsigned leaf;
    int unsigned swap;
    int pick;
    int tag;

    set_memory_calm();
    start_pinned_tree(STREAM_LEAVES);
    memory.latency_min = 300;
    memory.latency_max = 300;
    watchdog_cycles = cycle + 64'(count) * 40 + 40000;
    start_order(count);
    for (int i = 0; i < count; i++) begin
      if (i % leaf_ids.size() == 0) begin
        order = leaf_ids;
        for (int k = order.size() - 1; k > 0; k--) begin
          pick = random_below(k + 1);
          swap = order[k];
          order[k] = order[pick];
          order[pick] = swap;
        end
      end
      leaf = order[i % order.size()];
      submit(make_query(node_key(leaf, 0), '0, 1'b0), tag);
    end
    drain(60000, "stream of refused misses");
    order_watch = 1'b0;

    $display("INFO refused misses: %0d queries, longest wait %0d cycles (query %0d), most overtaken %0d (query %0d)",
             order_answers, order_worst_wait, order_slowest_index, order_worst_overtaken,
             order_overtaken_index);
    check(order_answers == count,
          $sformatf("%0d of %0d stream queries answered", order_answers, count));
    check(order_worst_wait <= STREAM_WAIT_LIMIT,
          $sformatf("stream query %0d waited %0d cycles for its result, limit %0d",
                    order_slowest_index, order_worst_wait, STREAM_WAIT_LIMIT));
    check(order_worst_overtaken <= STREAM_OVERTAKE_LIMIT,
          $sformatf("stream query %0d was answered after %0d queries taken later, limit %0d",
                    order_overtaken_index, order_worst_overtaken, STREAM_OVERTAKE_LIMIT));
    set_memory_calm();
  endtask

  // interleaved read data
  task automatic test_interleave();
    int tag;
    int interleaved_before;

    start_tree("big");
    set_memory_calm();
    memory.alternate = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      interleaved_before = memory.interleaved_beats;
      memory.gather = 2;
      submit(point_on(take_fresh_leaf(bank)), tag);
      submit(point_on(take_fresh_leaf(bank)), tag);
      drain(3000, "two fills into one bank");
      check(memory.interleaved_beats > interleaved_before,
            $sformatf("the beats of two fetches into bank %0d did not interleave", bank));
    end

    // eight fetches into two banks, beats in random order
    memory.alternate = 1'b0;
    interleaved_before = memory.interleaved_beats;
    memory.gather = 8;
    for (int i = 0; i < 8; i++) begin
      submit(point_on(take_fresh_leaf(i % 2 == 0 ? 0 : 3)), tag);
    end
    drain(3000, "eight fills");
    check(memory.interleaved_beats > interleaved_before, "the beats of eight fetches did not interleave");

    // a batch with random gaps on both channels
    set_memory_rough();
    memory.latency_max = 40;
    memory.gap_percent = 40;
    for (int i = 0; i < 300; i++) begin
      submit(random_query(), tag);
    end
    drain(10000, "batch with interleaved beats");
    $display("INFO %0d of %0d beats interleaved", memory.interleaved_beats, memory.beats_total);

    refused_stream(STREAM_COUNT);
  endtask

  // bus errors
  task automatic test_errors();
    int tag;
    int unsigned failed [$];
    int unsigned leaf;
    int hits [$];
    int bank_duplicates = 0;
    bit duplicate;

    start_tree("big");
    set_memory_calm();

    // Errors on duplicate fetches of resident nodes, 17 of them in bank 1,
    // must not use up that bank's fill slots.
    sweep_duplicates(1'b1, hits);
    check(hits.size() > 0, "no delay made a duplicate fetch, so its error case did not run");
    for (int i = 0; i < 30 && hits.size() > 0 && bank_duplicates < 17; i++) begin
      probe_duplicate(1, hits[i % hits.size()], 1'b1, duplicate);
      bank_duplicates += duplicate;
    end
    $display("INFO %0d duplicate fetches with errors in bank 1", bank_duplicates);
    check(hits.size() == 0 || bank_duplicates >= 17,
          $sformatf("only %0d duplicate fetches in bank 1", bank_duplicates));
    sixteen_fills(1, "sixteen fills into bank 1");

    // SLVERR on the third beat, 17 times in bank 3
    for (int i = 0; i < 17; i++) begin
      leaf = take_fresh_leaf(3);
      failed.push_back(leaf);
      memory.inject_next(line_of(leaf), 2, SLVERR);
      submit_expecting_error(point_on(leaf), tag);
      if (i % 6 == 5) begin
        drain(3000, "errors in bank 3");
      end
    end
    drain(3000, "errors in bank 3");
    submit(point_on(take_fresh_leaf(3)), tag);
    drain(3000, "a miss in bank 3 after 17 errors");
    foreach (failed[i]) begin
      submit(point_on(failed[i]), tag);
    end
    drain(3000, "nodes fetched again after errors");
    foreach (failed[i]) begin
      check(memory.fetch_count(line_of(failed[i])) >= 2,
            $sformatf("node %0d was not fetched again after its error", failed[i]));
    end

    // other beats and DECERR in the other banks
    for (int i = 0; i < 12; i++) begin
      leaf = take_fresh_leaf(i % 3);
      memory.inject_next(line_of(leaf), i % 3, i % 2 == 0 ? DECERR : SLVERR);
      submit_expecting_error(point_on(leaf), tag);
      submit(point_on(leaf), tag);
    end
    drain(3000, "errors in banks 0 to 2");

    // every fill slot of bank 3 still free
    sixteen_fills(3, "sixteen fills into bank 3");

    // an error while the root is preloaded
    memory.inject_next(line_of(tree_root), 1, SLVERR);
    preload(1'b1);
    status_expect(PRELOAD_BUSY, 1'b0, "PRELOAD_BUSY after a failed preload");
    for (int i = 0; i < 8; i++) begin
      submit_expecting_error(point_on(leaf_ids[i * 30]), tag);
    end
    drain(2000, "queries after a failed preload");
    reg_write(REG_STATUS, 32'h100);
    status_expect(PRELOAD_ERROR, 1'b1, "PRELOAD_ERROR after clearing REFUSED only");
    reg_write(REG_STATUS, 32'h200);
    status_expect(PRELOAD_ERROR, 1'b0, "PRELOAD_ERROR after its clear");

    // an error on a pinned node
    memory.inject_next(line_of(7), 0, DECERR);
    preload(1'b1);
    reg_write(REG_STATUS, 32'h200);
    preload();
    for (int i = 0; i < 64; i++) begin
      submit(random_query(), tag);
    end
    drain(5000, "queries after a good preload");

    // Sixteen fetches of bank 2 fail with every slot claimed, and one more
    // alone. The failed slots must all be free again for fresh nodes and for
    // the failed nodes themselves.
    start_tree("big");
    set_memory_calm();
    failed.delete();
    for (int i = 0; i < 16; i++) begin
      failed.push_back(take_fresh_leaf(2));
    end
    fills_at_once(failed, 1'b1, "sixteen failed fills at once in bank 2");
    leaf = take_fresh_leaf(2);
    memory.inject_next(line_of(leaf), 0, SLVERR);
    submit_expecting_error(point_on(leaf), tag);
    drain(3000, "one more failed fill in bank 2");
    fresh_fills_at_once(2, "sixteen fills at once into bank 2 after failed fills");
    fills_at_once(failed, 1'b0, "failed nodes of bank 2 fetched again at once");
  endtask

  // Nodes already in fill slots get new values in memory and in the image.
  int unsigned rewritten [$];

  function automatic void rewrite_resident_leaves();
    int unsigned leaf;
    rewritten.delete();
    foreach (leaf_ids[i]) begin
      leaf = leaf_ids[i];
      if (!pinned_node(leaf) && memory.fetch_count(line_of(leaf)) > 0 && rewritten.size() < 24) begin
        for (int k = 0; k < 15; k++) begin
          image[leaf][960 + 32 * k +: 32] = ~image[leaf][960 + 32 * k +: 32];
        end
        memory.load_line(line_of(leaf), image[leaf]);
        rewritten.push_back(leaf);
      end
    end
    check(rewritten.size() > 0, "no fetched leaf to rewrite");
  endfunction

  // configuration while busy
  task automatic test_config();
    logic [31:0] value;
    logic [15:0] unused_addresses [5] = '{16'h0000, 16'h0003, 16'h000C, 16'h0020, 16'hFFFC};
    int tag;
    int ar_before;

    // register file basics
    reg_expect(REG_ID, ID_VALUE, '1, "ID");
    reg_expect(REG_ID | 16'h3, ID_VALUE, '1, "ID with address bits 1:0 set");
    reg_expect(REG_CONTROL, 32'h0, '1, "CONTROL");
    reg_expect(16'h000C, 32'h0, '1, "unused address 0x0C");
    reg_expect(16'h0020, 32'h0, '1, "unused address 0x20");
    reg_expect(16'hFFFC, 32'h0, '1, "unused address 0xFFFC");
    reg_expect(REG_BASE_LO, 32'h0, '1, "TREE_BASE_LO after reset");
    reg_expect(REG_BASE_HI, 32'h0, 32'hFF, "TREE_BASE_HI after reset");
    reg_expect(REG_ROOT, 32'h0, '1, "ROOT after reset");
    reg_expect(REG_PINNED, 32'h0, 32'hFF, "PINNED after reset");
    reg_write(16'h0020, 32'hFFFF_FFFF);
    reg_expect(16'h0020, 32'h0, '1, "unused address 0x20 after a write");
    reg_write(REG_STATUS, 32'h0000_0007);
    reg_expect(REG_STATUS, 32'h1, '1, "STATUS after a write to its read-only bits");
    reg_write(REG_PINNED, 32'd200);
    reg_expect(REG_PINNED, 32'd188, 32'hFF, "PINNED after writing 200");
    reg_write(REG_PINNED, 32'd188);
    reg_expect(REG_PINNED, 32'd188, 32'hFF, "PINNED after writing 188");
    reg_write(REG_ROOT, 32'hDEAD_BEEF);
    reg_expect(REG_ROOT | 16'h1, 32'hDEAD_BEEF, '1, "ROOT with address bit 0 set");

    load_tree("big");
    reg_write(REG_BASE_LO, tree_base[31:0] | 32'hA5);
    reg_expect(REG_BASE_LO, tree_base[31:0], '1, "TREE_BASE_LO with bits 7:0 written");
    reg_write(REG_BASE_HI, {24'd0, tree_base[39:32]});
    reg_expect(REG_BASE_HI, {24'd0, tree_base[39:32]}, 32'hFF, "TREE_BASE_HI");
    reg_write(REG_ROOT, tree_root);
    reg_write(REG_PINNED, tree_pinned);
    preload();

    // refused while busy
    memory.latency_min = 150;
    memory.latency_max = 300;
    for (int i = 0; i < 200; i++) begin
      submit(random_query(), tag);
    end
    wait_cycles(40);
    check(busy_tags > 0, "the batch ended before the writes");
    status_expect(IDLE, 1'b0, "IDLE during a batch");
    reg_write(REG_BASE_LO, tree_base[31:0] + 32'h100);
    reg_write(REG_BASE_HI, 32'h7F);
    reg_write(REG_ROOT, 32'd5);
    reg_write(REG_PINNED, 32'd3);
    ar_before = memory.fetch_count(line_of(tree_root));
    reg_write(REG_CONTROL, 32'd1);
    check(busy_tags > 0, "the batch ended during the writes, so their refusal was not seen");
    reg_read(REG_STATUS, value);
    check(value[REFUSED] && value[TREE_VALID] && !value[IDLE],
          $sformatf("STATUS %h after writes in a batch, want REFUSED and TREE_VALID", value));

    // A clear of REFUSED is taken even while busy.
    reg_write(REG_STATUS, 32'h100);
    reg_read(REG_STATUS, value);
    check(busy_tags > 0, "the batch ended before the clear, so it was not tried while busy");
    check(!value[REFUSED], $sformatf("STATUS %h after clearing REFUSED in a batch", value));
    reg_write(REG_ROOT, 32'd5);
    drain(20000, "batch with refused writes");
    check(memory.fetch_count(line_of(tree_root)) == ar_before,
          "a refused preload read the root");
    reg_expect(REG_BASE_LO, tree_base[31:0], '1, "TREE_BASE_LO after a refused write");
    reg_expect(REG_BASE_HI, {24'd0, tree_base[39:32]}, 32'hFF,
               "TREE_BASE_HI after a refused write");
    reg_expect(REG_ROOT, tree_root, '1, "ROOT after a refused write");
    reg_expect(REG_PINNED, tree_pinned, 32'hFF, "PINNED after a refused write");
    wait_cycles(10);
    reg_expect(REG_STATUS, 32'h103, '1, "STATUS after the batch");
    reg_write(REG_STATUS, 32'h200);
    reg_expect(REG_STATUS, 32'h103, '1, "STATUS after clearing PRELOAD_ERROR only");
    reg_write(REG_STATUS, 32'h100);
    reg_expect(REG_STATUS, 32'h3, '1, "STATUS after clearing REFUSED");
    set_memory_calm();

    // A preload must drop every filled node, so new contents are seen.
    rewrite_resident_leaves();
    preload();
    foreach (rewritten[i]) begin
      submit(point_on(rewritten[i]), tag);
    end
    drain(3000, "rewritten nodes after a preload");

    // Each accepted tree write drops TREE_VALID until the next preload.
    for (int which = 0; which < 4; which++) begin
      case (which)
        0: reg_write(REG_PINNED, tree_pinned);
        1: reg_write(REG_ROOT, tree_root);
        2: reg_write(REG_BASE_LO, tree_base[31:0]);
        default: reg_write(REG_BASE_HI, {24'd0, tree_base[39:32]});
      endcase
      reg_expect(REG_STATUS, 32'h1, '1, $sformatf("STATUS after tree write %0d", which));
      ar_before = memory.ar_total;
      for (int i = 0; i < 16; i++) begin
        submit_expecting_error(random_query(), tag);
      end
      drain(2000, "queries with the tree not valid");
      check(memory.ar_total == ar_before, "a query read memory with the tree not valid");
      preload();
      for (int i = 0; i < 16; i++) begin
        submit(random_query(), tag);
      end
      drain(3000, "queries after a new preload");
    end

    // refused during a preload, and queries answered at once meanwhile
    memory.gate = 1'b1;
    reg_write(REG_CONTROL, 32'd1);
    reg_read(REG_STATUS, value);
    check(value[PRELOAD_BUSY] && !value[TREE_VALID] && !value[IDLE],
          $sformatf("STATUS %h during a preload", value));
    reg_write(REG_ROOT, 32'd9);
    reg_write(REG_CONTROL, 32'd1);
    reg_read(REG_STATUS, value);
    check(value[REFUSED] && value[PRELOAD_BUSY],
          $sformatf("STATUS %h after writes during a preload", value));
    for (int i = 0; i < 8; i++) begin
      submit_expecting_error(random_query(), tag);
    end
    drain(1000, "queries during a preload");
    memory.gate = 1'b0;
    do begin
      reg_read(REG_STATUS, value);
    end while (value[PRELOAD_BUSY]);
    check(value[TREE_VALID] && value[REFUSED] && !value[PRELOAD_ERROR],
          $sformatf("STATUS %h after the preload", value));
    reg_expect(REG_ROOT, tree_root, '1, "ROOT after a write refused during a preload");
    reg_write(REG_STATUS, 32'h100);
    for (int i = 0; i < 32; i++) begin
      submit(random_query(), tag);
    end
    drain(3000, "queries after the preload");
    reg_expect(REG_STATUS, 32'h3, '1, "STATUS at the end");

    // Writes to ID and to unused addresses leave both sticky bits set.
    memory.inject_next(line_of(tree_root), 0, SLVERR);
    memory.gate = 1'b1;
    reg_write(REG_CONTROL, 32'd1);
    reg_write(REG_ROOT, 32'd9);
    memory.gate = 1'b0;
    do begin
      reg_read(REG_STATUS, value);
    end while (value[PRELOAD_BUSY]);
    check(value === 32'h301, $sformatf("STATUS %h after a refused write and a failed preload",
                                       value));
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], 32'hFFFF_FFFF);
      reg_expect(REG_STATUS, 32'h301, '1,
                 $sformatf("STATUS after all ones were written to %h", unused_addresses[i]));
    end
    reg_expect(REG_ID, ID_VALUE, '1, "ID after all ones were written to it");
    reg_expect(REG_CONTROL, 32'h0, '1, "CONTROL after writes to other addresses");
    reg_expect(REG_BASE_LO, tree_base[31:0], '1, "TREE_BASE_LO after writes to other addresses");
    reg_expect(REG_BASE_HI, {24'd0, tree_base[39:32]}, 32'hFF,
               "TREE_BASE_HI after writes to other addresses");
    reg_expect(REG_ROOT, tree_root, '1, "ROOT after writes to other addresses");
    reg_expect(REG_PINNED, tree_pinned, 32'hFF, "PINNED after writes to other addresses");
    reg_write(REG_STATUS, 32'h300);
    reg_expect(REG_STATUS, 32'h1, '1, "STATUS after clearing both sticky bits");
    preload();
    reg_expect(REG_STATUS, 32'h3, '1, "STATUS after the last preload");
  endtask

  // resets
  task automatic drop_in_flight();
    for (int t = 0; t < 256; t++) begin
      if (outstanding[t]) begin
        outstanding[t] = 1'b0;
        tag_busy[t] = 1'b0;
        dropped[t] = 1'b1;
        busy_tags--;
      end else if (queued[t]) begin
        expected[t] = fetch_error_word(8'(t));
      end
    end
  endtask

  task automatic test_reset_clk();
    int tag;
    bit seen;
    bit released;
    logic [31:0] value;
    logic [4:0] high_before;

    start_tree("big");
    set_memory_rough();
    for (int i = 0; i < 100; i++) begin
      submit(random_query(), tag);
    end
    wait_results(20, 5000);

    // Results and reads are held back so that every handshake output is 1.
    ready_percent = 0;
    memory.arready_percent = 0;
    cfg.raise(1'b0, REG_ID, '0);
    cfg.wait_ack(seen, value);
    check(seen, "no acknowledge before the reset");
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      if (query_ready === 1'b1 && result_valid === 1'b1 && axi_arvalid === 1'b1) begin
        break;
      end
      if (query_queue.size() == 0) begin
        submit(random_query(), tag);
      end
    end
    #(period_ns * 0.3);
    high_before = {query_ready, result_valid, axi_arvalid, axi_rready, cfg_ack};
    rst_n = 1'b0;
    #(period_ns * 0.05);
    check({query_ready, result_valid, axi_arvalid, axi_rready, cfg_ack} === 5'b0,
          $sformatf("outputs %b (query_ready, result_valid, arvalid, rready, cfg_ack) were %b and did not fall with rst_n",
                    {query_ready, result_valid, axi_arvalid, axi_rready, cfg_ack}, high_before));
    check(high_before[4:2] == 3'b111 && high_before[0],
          $sformatf("outputs %b were not all high before the reset", high_before));
    drop_in_flight();
    ready_percent = 100;
    memory.arready_percent = 100;
    for (int i = 0; i < 4; i++) begin
      submit_expecting_error(random_query(), tag);
    end
    repeat (5) begin
      @(posedge clk);
      check({query_ready, result_valid, axi_arvalid, axi_rready, cfg_ack} === 5'b0,
            "a handshake output is 1 during rst_n");
    end
    #(period_ns * 0.4);
    rst_n = 1'b1;
    check_release_quiet();

    // The held read is served afresh, and queued queries find no tree.
    cfg.wait_ack(seen, value);
    check(seen && value === ID_VALUE,
          $sformatf("read held over the reset: acknowledge %0d data %h", seen, value));
    cfg.lower(released);
    check(released, "cfg_ack did not fall after the reset");
    drain(5000, "queries taken after the reset");
    reg_expect(REG_ROOT, 32'h0, '1, "ROOT after rst_n");
    reg_expect(REG_PINNED, 32'h0, 32'hFF, "PINNED after rst_n");
    reg_expect(REG_BASE_LO, 32'h0, '1, "TREE_BASE_LO after rst_n");
    reg_expect(REG_STATUS, 32'h1, '1, "STATUS after rst_n");

    // The tile works as before on a new preload.
    start_tree("big");
    set_memory_rough();
    for (int i = 0; i < 200; i++) begin
      submit(random_query(), tag);
    end
    drain(10000, "queries after rst_n");

    requests_over_reset();
  endtask

  // A register write that meets rst_n. The tile takes the request at the
  // cfg_clk edge after it is raised. Variants 0 to 2 lower rst_n 0.1 to 0.3 ns
  // after that edge or one of the next two, before the acknowledge, for 1.0 to
  // 1.5 ns. The host holds the request through the reset in variant 0 and
  // drops it as rst_n falls in variants 1 and 2. Variant 3 stops cfg_clk one
  // to three edges after the take and holds rst_n low for 5 to 60 clk cycles
  // before cfg_clk runs again. After rst_n every register is 0, a held request
  // is carried out once and a dropped one not at all.
  localparam int REQUEST_TRIALS = 4;
  localparam int STOPPED_CLOCK_TRIALS = 8;
  localparam logic [31:0] ROOT_PATTERN = 32'h8D01BC65;

  task automatic request_over_reset(int variant, int trial);
    bit write_root = variant == 1;
    bit host_drops = variant == 1 || variant == 2;
    bit clock_stops = variant == 3;
    int edges = clock_stops ? 1 + random_below(3) : random_below(3);
    int offset_ps = 100 + random_below(201);
    int low_ps = 1000 + random_below(501);
    int low_cycles = 5 + random_below(56);
    int ar_before;
    int polls = 0;
    bit seen;
    bit released;
    logic [31:0] value;
    string register_name = write_root ? "ROOT" : "CONTROL";
    string request_fate = host_drops ? "dropped" : "held";
    string what;

    if (clock_stops) begin
      what = $sformatf("held CONTROL write, trial %0d, cfg_clk stopped after the take edge plus %0d, rst_n low %0d cycles",
                       trial, edges, low_cycles);
    end else begin
      what = $sformatf("%s %s write, trial %0d, rst_n %0d ps after the take edge plus %0d, low %0d ps",
                       request_fate, register_name, trial, offset_ps, edges, low_ps);
    end

    if (!write_root) begin
      memory.preload_started(line_of(0), tree_root, tree_pinned);
    end
    cfg.raise(1'b1, write_root ? REG_ROOT : REG_CONTROL, write_root ? ROOT_PATTERN : 32'd1);
    @(posedge cfg_clk);
    repeat (edges) @(posedge cfg_clk);

    // reset
    if (clock_stops) begin
      cfg_clock_on = 1'b0;
      #5.0;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      repeat (low_cycles) @(posedge clk);
      #(period_ns * 0.4);
      rst_n = 1'b1;
      ar_before = memory.ar_total;
      wait_cycles(1 + random_below(20));
      cfg_clock_on = 1'b1;
    end else begin
      check(cfg_ack === 1'b0, $sformatf("%s: acknowledged before rst_n fell", what));
      #(offset_ps / 1000.0);
      rst_n = 1'b0;
      if (host_drops) begin
        cfg.abandon();
      end
      #(low_ps / 1000.0);
      rst_n = 1'b1;
      ar_before = memory.ar_total;
    end

    // outcome
    if (host_drops) begin
      wait_cycles(200);
      if (write_root) begin
        reg_expect(REG_ROOT, 32'h0, '1, what);
      end else begin
        reg_expect(REG_STATUS, 32'h1, '1, what);
      end
      check(memory.ar_total == ar_before,
            $sformatf("%s: %0d reads after rst_n", what, memory.ar_total - ar_before));
    end else begin
      cfg.wait_ack(seen, value);
      check(seen, $sformatf("%s: no acknowledge after rst_n", what));
      cfg.lower(released);
      do begin
        reg_read(REG_STATUS, value);
        polls++;
      end while (value[PRELOAD_BUSY] && polls < 40);
      check(value === 32'h3,
            $sformatf("%s: STATUS reads %h after the preload, want 00000003", what, value));
      check(memory.ar_total - ar_before == 1,
            $sformatf("%s: %0d reads of the root after rst_n, want 1", what,
                      memory.ar_total - ar_before));
    end
  endtask

  // A write taken before rst_n may start a preload of the loaded tree, and a
  // preload after rst_n reads node 0 at base 0, so the memory holds both.
  task automatic requests_over_reset();
    set_memory_calm();
    memory.load_line(0, image[tree_root]);
    for (int variant = 0; variant < 4; variant++) begin
      for (int trial = 0; trial < (variant == 3 ? STOPPED_CLOCK_TRIALS : REQUEST_TRIALS);
           trial++) begin
        request_over_reset(variant, trial);
      end
    end
  endtask

  task automatic test_reset_cfg();
    int tag;
    bit seen;
    logic [31:0] value;

    start_tree("big");
    set_memory_rough();
    for (int i = 0; i < 200; i++) begin
      submit(random_query(), tag);
    end
    for (int variant = 0; variant < 3; variant++) begin
      wait_cycles(50 + random_below(50));
      cfg.raise(1'b0, REG_ID, '0);
      if (variant == 0) begin
        repeat (1 + random_below(2)) @(posedge cfg_clk);
      end else begin
        cfg.wait_ack(seen, value);
        check(seen, "no acknowledge before the cfg reset");
      end
      #1.1;
      check(variant == 0 || cfg_ack === 1'b1, "cfg_ack fell before cfg_rst_n");
      cfg_rst_n = 1'b0;
      cfg.abandon();
      #0.2;
      check(cfg_ack === 1'b0, "cfg_ack did not fall with cfg_rst_n");
      repeat (3) @(posedge cfg_clk);
      check(cfg_ack === 1'b0, "cfg_ack rose during cfg_rst_n");
      #1.3;
      cfg_rst_n = 1'b1;
      if (variant == 2) begin
        reg_expect(REG_ROOT, tree_root, '1, "ROOT right after cfg_rst_n");
      end else begin
        reg_expect(REG_ID, ID_VALUE, '1, "ID right after cfg_rst_n");
      end
    end
    drain(20000, "queries across cfg_rst_n");

    // an abandoned write may or may not take effect
    cfg.raise(1'b1, REG_PINNED, 32'd9);
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b0;
    cfg.abandon();
    repeat (2) @(posedge cfg_clk);
    #1.3;
    cfg_rst_n = 1'b1;
    reg_read(REG_PINNED, value);
    check(value[7:0] == 8'(tree_pinned) || value[7:0] == 8'd9,
          $sformatf("PINNED reads %0d after an abandoned write of 9", value[7:0]));
    configure();
    preload();
    for (int i = 0; i < 100; i++) begin
      submit(random_query(), tag);
    end
    drain(10000, "queries after both resets");
  endtask

  task automatic wait_results(int count, int limit);
    longint start = cycle;
    while (results_seen < count && cycle - start < limit) begin
      @(posedge clk);
    end
    check(results_seen >= count, $sformatf("%0d results not seen in %0d cycles", count, limit));
  endtask

  // hot leaf
  task automatic test_hotleaf();
    int tag;
    int unsigned hot;
    int latency;

    start_tree("two_level");
    run_resident_batch("hotleaf", "hotleaf_cycles");

    // The miss bound counts from dispatch, which the ports do not show. Each
    // miss gets the idle tile's latency beyond its two steps on top, which is
    // at least the wait from the query handshake to dispatch.
    single_latency(point_on(leaf_ids[3]), latency);
    dispatch_allowance = latency > 2 * STEP_GOAL ? latency - 2 * STEP_GOAL : 0;
    $display("INFO two-level latency %0d cycles, dispatch allowance %0d cycles", latency,
             dispatch_allowance);

    // A stream on one pinned leaf per bank, with misses into the same bank.
    // At most STREAM_DEPTH queries are in flight, so that each is dispatched
    // as it is taken and the miss bound can be timed from the handshake,
    // while the hot bank still gets a step in nearly every cycle.
    start_tree("big");
    set_memory_calm();
    memory.latency_min = 20;
    memory.latency_max = 80;
    latency_sum = 0;
    latency_count = 0;
    latency_max = 0;
    for (int phase = 0; phase < 8; phase++) begin
      if (phase == 4) begin
        memory.latency_min = 40;
        memory.latency_max = 160;
      end
      hot = pinned_leaf_of_bank(phase % 4);
      for (int i = 0; i < 300; i++) begin
        if (i % 25 == 10) begin
          submit(point_on(take_fresh_leaf(phase % 4)), tag);
          check_bound[tag] = 1'b1;
        end else if (i % 25 == 11) begin
          submit(point_on(tag_path[tag][tag_depth[tag] - 1]), tag);
          check_bound[tag] = 1'b1;
        end else begin
          submit(point_on(hot), tag);
        end
        while (busy_tags >= STREAM_DEPTH) begin
          @(posedge clk);
        end
      end
    end
    drain(5000, "hot stream");
    $display("INFO hot stream: %0d missed queries checked, least margin %0d cycles",
             bound_checked, bound_worst_margin);
    $display("INFO hot stream: latency mean %0d, most %0d cycles",
             latency_sum / latency_count, latency_max);
    check(bound_checked >= 16, $sformatf("only %0d missed queries were timed", bound_checked));

    held_slots();
  endtask

  // Each fill slot of each bank is filled once after a preload, and every
  // query of the round is parked on its fetch before the last beat is let go.
  // One bank's node takes 160 queries and the other three 32, so every slot
  // position carries a hold above 128 in one of the banks.
  task automatic held_slots();
    int unsigned nodes [4];
    int counts [4];
    int tag;

    start_tree("big");
    set_memory_calm();
    for (int round = 0; round < 16; round++) begin
      for (int bank = 0; bank < 4; bank++) begin
        nodes[bank] = take_fresh_leaf(bank);
        counts[bank] = bank == round % 4 ? 160 : 32;
        memory.set_hold(line_of(nodes[bank]), 1'b1);
      end
      for (int q = 0; q < 160; q++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (q < counts[bank]) begin
            submit(point_on(nodes[bank]), tag);
          end
        end
      end

      while (query_queue.size() > 0) begin
        @(posedge clk);
      end
      wait_cycles(PARK_WAIT);
      foreach (nodes[bank]) begin
        memory.set_hold(line_of(nodes[bank]), 1'b0);
      end
      drain(3000, $sformatf("round %0d of held slots", round));
      foreach (nodes[bank]) begin
        check(memory.fetch_count(line_of(nodes[bank])) == 1,
              $sformatf("node %0d was read %0d times for one round", nodes[bank],
                        memory.fetch_count(line_of(nodes[bank]))));
      end
    end
  endtask

  // A query on a stored key whose word depends on every field that the
  // intake buffer holds. Ranges end on a later key of the leaf, past the leaf
  // or at random. The first key of every leaf but the first is a separator,
  // on which the lower-bound bit takes the ECO revision to another leaf.
  function automatic logic [143:0] buffer_query(int tag);
    int unsigned leaf = leaf_ids[random_below(leaf_ids.size())];
    int last = node_count(leaf) - 1;
    int slot = chance(25) ? 0 : random_below(last + 1);
    logic [63:0] low = node_key(leaf, slot);
    logic [63:0] high;
    bit range_query = 1'b1;
    logic [143:0] query;
    case (random_below(4))
      0: begin
        high = random64();
        range_query = 1'b0;
      end
      1: high = node_key(leaf, slot + random_below(last - slot + 1));
      2: high = '1;
      default: high = low + (random64() >> random_below(64));
    endcase
    query = make_query(low, high, range_query, chance(50), 6'(random_below(64)));
    query[135:128] = 8'(tag);
    return query;
  endfunction

  // Each query's word differs from the words of the other queries that hold
  // its tag, so that no result can pass for another's.
  task automatic submit_shared(int tag);
    logic [143:0] query;
    logic [127:0] word;
    bit clash;
    int tries = 0;
    do begin
      query = buffer_query(tag);
      word = reference(query);
      clash = 1'b0;
      for (int i = 0; i < shared_words[tag].size(); i++) begin
        clash |= shared_words[tag][i] === word;
      end
      tries++;
    end while (clash && tries < 100);
    check(!clash, $sformatf("no query for tag %0d differs from the others that hold it", tag));
    send_shared(query);
  endtask

  // The tile takes exactly 512 queries while result_ready is 0, 256 in
  // progress and 256 in the intake buffer. Tags repeat, since 256 tags can't
  // cover them.
  localparam int FILL_OFFERED = 600;
  localparam int FULL_WAIT = 1000;

  task automatic fill_intake();
    int taken_before = queries_taken;
    int results_before = results_seen;
    int buffered_before = buffered_takes;
    int count = 0;
    int ready_cycles = 0;
    longint start;

    // filled with results held back
    ready_percent = 0;
    offer_percent = 100;
    wait_cycles(2);
    repeat (FILL_OFFERED) begin
      submit_shared(count % 256);
      count++;
    end
    start = cycle;
    while (queries_taken - taken_before < IN_PROGRESS + INTAKE_DEPTH && cycle - start < 2000) begin
      @(posedge clk);
    end
    for (int i = 0; i < FULL_WAIT; i++) begin
      @(negedge clk);
      ready_cycles += query_ready === 1'b1;
    end
    check(queries_taken - taken_before == IN_PROGRESS + INTAKE_DEPTH,
          $sformatf("%0d of %0d queries taken with result_ready low, want %0d",
                    queries_taken - taken_before, FILL_OFFERED, IN_PROGRESS + INTAKE_DEPTH));
    check(ready_cycles == 0,
          $sformatf("query_ready was 1 in %0d of %0d cycles with the intake buffer full",
                    ready_cycles, FULL_WAIT));
    check(results_seen == results_before, "results were taken with result_ready low");
    ready_percent = 50;
    drain(20000, "queries through the full intake buffer");

    // Several rounds of the buffer with dispatch held up by results waiting
    // for the host, so that the head register is refilled from regfile reads.
    // The last pattern offers slower than results leave, so the buffer also
    // runs empty.
    for (int pattern = 0; pattern < 3; pattern++) begin
      ready_percent = pattern == 0 ? 50 : (pattern == 1 ? 20 : 90);
      offer_percent = pattern == 2 ? 40 : 100;
      repeat (pattern == 2 ? 300 : 500) begin
        submit_shared(count % 256);
        count++;
        while (query_queue.size() > 16) begin
          @(posedge clk);
        end
      end
    end
    drain(20000, "queries sharing tags under backpressure");
    ready_percent = 100;
    offer_percent = 100;
    $display("INFO intake buffer: %0d queries sharing tags, %0d taken behind two or more in the buffer",
             count, buffered_takes - buffered_before);
    check(buffered_takes - buffered_before > 2 * INTAKE_DEPTH,
          $sformatf("only %0d queries were taken behind others in the intake buffer",
                    buffered_takes - buffered_before));
  endtask

  // backpressure on results
  task automatic test_backpressure();
    int tag;
    longint start;
    logic [31:0] value;

    start_tree("big");
    set_memory_rough();
    ready_percent = 0;
    for (int i = 0; i < 256; i++) begin
      submit(random_query(), tag);
    end
    start = cycle;
    while (queries_taken < 256 && cycle - start < 2000) begin
      @(posedge clk);
    end
    check(queries_taken == 256,
          $sformatf("only %0d of 256 queries taken with result_ready low", queries_taken));
    wait_cycles(400);
    check(results_seen == 0, "results were taken with result_ready low");

    // Results waiting for the host keep the tile busy.
    reg_read(REG_STATUS, value);
    check(!value[IDLE], $sformatf("STATUS %h with results waiting", value));
    reg_write(REG_ROOT, tree_root + 1);
    reg_expect(REG_ROOT, tree_root, '1, "ROOT after a write with results waiting");
    status_expect(REFUSED, 1'b1, "REFUSED after a write with results waiting");
    ready_percent = 100;
    drain(10000, "batch after a long stall");
    reg_write(REG_STATUS, 32'h100);

    for (int pattern = 0; pattern < 3; pattern++) begin
      ready_percent = pattern == 0 ? 50 : (pattern == 1 ? 10 : 90);
      offer_percent = pattern == 2 ? 40 : 100;
      for (int i = 0; i < 300; i++) begin
        submit(random_query(), tag);
      end
      drain(20000, "batch under backpressure");
    end
    ready_percent = 100;
    offer_percent = 100;

    fill_intake();
  endtask

  // random mixes
  task automatic random_phase(int count);
    int tag;
    memory.latency_min = 1;
    memory.latency_max = 20 + random_below(150);
    memory.gap_percent = random_below(40);
    memory.arready_percent = 30 + random_below(71);
    memory.exokay_percent = random_below(30);
    memory.interleave = chance(80);
    ready_wander = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (i % 100 == 0) begin
        offer_percent = 20 + random_below(81);
      end
      submit(random_query(), tag);
      while (query_queue.size() > 4) begin
        @(posedge clk);
      end
    end
    ready_wander = 1'b0;
    ready_percent = 100;
    offer_percent = 100;
    drain(20000, "random mix");
  endtask

  task automatic test_random();
    start_tree("big");
    random_phase(800);

    load_tree("wide");
    configure(255);
    preload();
    random_phase(600);

    // read errors, and RLAST that the tile must not read
    start_tree("big");
    memory.error_permille = 20;
    memory.rlast_noise = 1'b1;
    random_phase(800);
    check(excused_errors > 0, "no query met an injected read error");
    $display("INFO random mix: %0d fetch errors excused by injected read errors",
             excused_errors);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // run selection
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    eco_revision = $test$plusargs("eco");
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    memory.seed(64'(seed) * 64'h100000001B3);
    set_memory_calm();
    $display("INFO test=%s seed=%0d clk %0.3f ns eco %0d", test_name, seed, period_ns,
             eco_revision);

    reset_tile();
    case (test_name)
      "workload": test_workload();
      "step": test_step();
      "range": test_range();
      "miss": test_miss();
      "errors": test_errors();
      "config": test_config();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "interleave": test_interleave();
      "hotleaf": test_hotleaf();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    check(busy_tags == 0 && shared_count == 0, "queries left at the end");
    finish_run();
  end

endmodule

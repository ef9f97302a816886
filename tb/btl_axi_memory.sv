// AXI4 read slave serving node images, with random timing and injected faults
`timescale 1ns / 1ps
module btl_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [511:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam int TABLE = 64;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] EXOKAY = 2'd1;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // settings
  int latency_min = 2;
  int latency_max = 20;
  int gap_percent = 0;
  int arready_percent = 100;
  int exokay_percent = 0;
  int error_permille = 0;
  bit interleave = 1'b1;
  bit alternate = 1'b0;
  bit in_order = 1'b0;
  bit gate = 1'b0;
  bit rlast_noise = 1'b0;
  int gather = 0;
  int gather_limit = 300;

  // contents and faults
  logic [1535:0] lines [int unsigned];
  bit hold_last [int unsigned];
  bit hold_data [int unsigned];
  logic [3:0] faults [longint unsigned];

  // statistics
  int failures = 0;
  int ar_total = 0;
  int beats_total = 0;
  int error_beats = 0;
  int interleaved_beats = 0;
  int outstanding = 0;
  int gather_reached = 0;
  int gather_timeouts = 0;
  int fetches [int unsigned];
  int beats_sent [int unsigned];
  longint end_cycle [int unsigned];
  longint end_latency [int unsigned];
  longint error_cycle [int unsigned];

  // fetch table
  bit busy [TABLE];
  logic [3:0] fetch_id [TABLE];
  int unsigned fetch_line [TABLE];
  longint ready_cycle [TABLE];
  longint ar_cycle [TABLE];
  longint arrival [TABLE];
  longint served_cycle [TABLE];
  int beat [TABLE];
  int fault_beat [TABLE];
  logic [1:0] fault_resp [TABLE];
  bit errored [TABLE];

  longint cycle = 0;
  longint gather_since = -1;
  longint arrivals = 0;
  int presenting = -1;
  logic [1:0] presenting_resp = OKAY;
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  bit ar_waiting = 1'b0;
  logic [3:0] waiting_id = '0;
  logic [39:0] waiting_addr = '0;

  // present copies
  int unsigned tree_line = 0;
  int unsigned tree_root = 0;
  int unsigned tree_pinned = 0;
  longint last_beat_cycle [int unsigned];
  bit clean_fetch [int unsigned];
  longint first_beat_cycle [4] = '{default: -1};
  int repeats_checked = 0;

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = OKAY;
    axi_rlast = 1'b0;
    for (int f = 0; f < TABLE; f++) begin
      busy[f] = 1'b0;
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL memory cycle %0d: %s", cycle, message);
  endfunction

  // random numbers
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

  function automatic void seed(logic [63:0] value);
    random_state = value ^ 64'h2545F4914F6CDD1D;
    if (random_state == '0) begin
      random_state = 64'd1;
    end
  endfunction

  // present copies
  // A miss on a node whose last fetch ended clean must not read it again until
  // a fetch of another node into its bank has sent its first beat, since that
  // beat is what may take the node's fill slot. Beats reach the fill bus in R
  // order and a miss is looked up before its AR, so a read that breaks this is
  // an error whatever the tile's timing.
  function automatic void forget();
    last_beat_cycle.delete();
    clean_fetch.delete();
    for (int bank = 0; bank < 4; bank++) begin
      first_beat_cycle[bank] = -1;
    end
  endfunction

  // The bench calls this as it writes CONTROL.PRELOAD, since the preload
  // empties every fill slot.
  function automatic void preload_started(int unsigned base_line, int unsigned root,
                                          int unsigned pinned);
    tree_line = base_line;
    tree_root = root;
    tree_pinned = pinned;
    forget();
  endfunction

  function automatic int unsigned node_of(int unsigned line);
    return line - tree_line;
  endfunction

  function automatic bit kept_node(int unsigned node);
    return node == tree_root || (node >= 1 && node <= tree_pinned);
  endfunction

  function automatic void check_repeat(int unsigned line);
    int unsigned node = node_of(line);
    int bank = int'(node[1:0]);

    if (!last_beat_cycle.exists(line) || !clean_fetch[line]) begin
      return;
    end
    repeats_checked++;
    if (first_beat_cycle[bank] <= last_beat_cycle[line]) begin
      fail($sformatf("AR of node %0d (bank %0d) reads it again: its last fetch ended clean in cycle %0d, and no fetch into bank %0d has sent a first beat since (latest in cycle %0d)",
                     node, bank, last_beat_cycle[line], bank, first_beat_cycle[bank]));
    end
  endfunction

  // contents
  function automatic void clear();
    forget();
    lines.delete();
    hold_last.delete();
    hold_data.delete();
    faults.delete();
    fetches.delete();
    beats_sent.delete();
    end_cycle.delete();
    end_latency.delete();
    error_cycle.delete();
  endfunction

  function automatic void load_line(int unsigned line, logic [1535:0] data);
    lines[line] = data;
  endfunction

  function automatic int fetch_count(int unsigned line);
    return fetches.exists(line) ? fetches[line] : 0;
  endfunction

  function automatic int beats_of(int unsigned line);
    return beats_sent.exists(line) ? beats_sent[line] : 0;
  endfunction

  function automatic longint ended_at(int unsigned line);
    return end_cycle.exists(line) ? end_cycle[line] : -1;
  endfunction

  function automatic longint latency_of(int unsigned line);
    return end_latency.exists(line) ? end_latency[line] : -1;
  endfunction

  function automatic longint errored_at(int unsigned line);
    return error_cycle.exists(line) ? error_cycle[line] : -1;
  endfunction

  // Every read is answered the given number of cycles after its AR, oldest
  // first, with the three beats of a burst back to back. A burst that finds
  // the data channel busy goes out as soon as the one before it has ended.
  function automatic void set_fixed_latency(int cycles);
    latency_min = cycles;
    latency_max = cycles;
    interleave = 1'b0;
    alternate = 1'b0;
    in_order = 1'b1;
  endfunction

  // The fault hits the given fetch of the line, counted from 0 since clear().
  function automatic void inject(int unsigned line, int ordinal, int beat_index,
                                 logic [1:0] resp);
    faults[{32'(line), 32'(ordinal)}] = {2'(beat_index), resp};
  endfunction

  function automatic void inject_next(int unsigned line, int beat_index, logic [1:0] resp);
    inject(line, fetch_count(line), beat_index, resp);
  endfunction

  function automatic void set_hold(int unsigned line, bit value);
    hold_last[line] = value;
  endfunction

  // Every beat of the line waits, the first one included.
  function automatic void set_hold_data(int unsigned line, bit value);
    hold_data[line] = value;
  endfunction

  // address channel
  function automatic void accept_address();
    int unsigned line = int'(axi_araddr[39:8]);
    int slot = -1;
    longint unsigned key;

    ar_total++;
    if (axi_arlen !== 8'd2 || axi_arsize !== 3'd6 || axi_arburst !== 2'd1) begin
      fail($sformatf("AR id %0d addr %h: ARLEN %0d ARSIZE %0d ARBURST %0d, want 2, 6, 1",
                     axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    end
    if (axi_araddr[7:0] !== 8'h00) begin
      fail($sformatf("AR addr %h is not on a node boundary", axi_araddr));
    end
    if (!lines.exists(line)) begin
      fail($sformatf("AR addr %h reads no node of the tree", axi_araddr));
    end
    for (int f = 0; f < TABLE; f++) begin
      if (busy[f] && fetch_line[f] == line) begin
        fail($sformatf("AR addr %h while a fetch of that node is in flight", axi_araddr));
      end
      if (!busy[f] && slot < 0) begin
        slot = f;
      end
    end
    if (slot < 0) begin
      fail("fetch table overflow");
      return;
    end

    // Only a preload reads the root or a pinned node, and it has emptied
    // every fill slot before its first AR.
    if (kept_node(node_of(line))) begin
      forget();
    end else begin
      check_repeat(line);
    end

    busy[slot] = 1'b1;
    fetch_id[slot] = axi_arid;
    fetch_line[slot] = line;
    ar_cycle[slot] = cycle;
    ready_cycle[slot] = cycle + latency_min + random_below(latency_max - latency_min + 1);
    arrival[slot] = arrivals;
    served_cycle[slot] = arrivals - 64'd1000000000;
    arrivals++;
    beat[slot] = 0;
    errored[slot] = 1'b0;
    fault_beat[slot] = -1;
    fault_resp[slot] = OKAY;
    key = {32'(line), 32'(fetch_count(line))};
    if (faults.exists(key)) begin
      fault_beat[slot] = int'(faults[key][3:2]);
      fault_resp[slot] = faults[key][1:0];
    end else if (error_permille > 0 && random_below(1000) < error_permille) begin
      fault_beat[slot] = random_below(3);
      fault_resp[slot] = chance(50) ? SLVERR : DECERR;
    end
    fetches[line] = fetch_count(line) + 1;
    beats_sent[line] = 0;
    outstanding++;
  endfunction

  // data channel
  function automatic void finish_beat();
    int f = presenting;
    int unsigned line = fetch_line[f];

    if (presenting_resp[1]) begin
      errored[f] = 1'b1;
      error_beats++;
    end
    for (int g = 0; g < TABLE; g++) begin
      if (g != f && busy[g] && beat[g] > 0 && beat[g] < 3) begin
        interleaved_beats++;
        break;
      end
    end
    if (beat[f] == 0) begin
      first_beat_cycle[node_of(line) % 4] = cycle;
    end
    beat[f]++;
    beats_total++;
    served_cycle[f] = cycle;
    beats_sent[line] = beat[f];
    if (beat[f] == 3) begin
      last_beat_cycle[line] = cycle;
      clean_fetch[line] = !errored[f];
      end_cycle[line] = cycle;
      end_latency[line] = cycle - ar_cycle[f];
      if (errored[f]) begin
        error_cycle[line] = cycle;
      end
      busy[f] = 1'b0;
      outstanding--;
    end
    presenting = -1;
  endfunction

  function automatic bit eligible(int f);
    if (!busy[f] || ready_cycle[f] > cycle) begin
      return 1'b0;
    end
    if (beat[f] == 2 && hold_last.exists(fetch_line[f]) && hold_last[fetch_line[f]]) begin
      return 1'b0;
    end
    if (hold_data.exists(fetch_line[f]) && hold_data[fetch_line[f]]) begin
      return 1'b0;
    end
    // Beats of one ID return in order.
    for (int g = 0; g < TABLE; g++) begin
      if (busy[g] && fetch_id[g] == fetch_id[f] && arrival[g] < arrival[f]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void choose_beat();
    int candidates [$];
    int chosen = -1;

    if (gate) begin
      return;
    end
    // Beats wait until the given number of fetches is in flight, or for a
    // while, so that a tile that issues fewer still gets its data.
    if (gather > 0) begin
      if (gather_since < 0) begin
        gather_since = cycle;
      end
      if (outstanding < gather && cycle - gather_since < gather_limit) begin
        return;
      end
      gather_reached = outstanding;
      if (outstanding < gather) begin
        gather_timeouts++;
      end
      gather = 0;
      gather_since = -1;
      for (int f = 0; f < TABLE; f++) begin
        if (busy[f] && ready_cycle[f] > cycle) begin
          ready_cycle[f] = cycle;
        end
      end
    end
    if (chance(gap_percent)) begin
      return;
    end

    for (int f = 0; f < TABLE; f++) begin
      if (eligible(f)) begin
        candidates.push_back(f);
        if (!interleave && beat[f] > 0) begin
          chosen = f;
        end
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    if (chosen < 0 && in_order) begin
      chosen = candidates[0];
      foreach (candidates[i]) begin
        if (arrival[candidates[i]] < arrival[chosen]) begin
          chosen = candidates[i];
        end
      end
    end
    if (chosen < 0 && alternate) begin
      chosen = candidates[0];
      foreach (candidates[i]) begin
        if (served_cycle[candidates[i]] < served_cycle[chosen]) begin
          chosen = candidates[i];
        end
      end
    end
    if (chosen < 0) begin
      chosen = candidates[random_below(candidates.size())];
    end

    presenting = chosen;
    if (fault_beat[chosen] == beat[chosen]) begin
      presenting_resp = fault_resp[chosen];
    end else begin
      presenting_resp = chance(exokay_percent) ? EXOKAY : OKAY;
    end
  endfunction

  function automatic void abandon();
    forget();
    for (int f = 0; f < TABLE; f++) begin
      busy[f] = 1'b0;
    end
    outstanding = 0;
    presenting = -1;
    ar_waiting = 1'b0;
  endfunction

  // The tile's rst_n is also ARESETn, so every read is dropped with it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandon();
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin
      cycle++;

      if (ar_waiting && (axi_arvalid !== 1'b1 || axi_arid !== waiting_id
                         || axi_araddr !== waiting_addr)) begin
        fail($sformatf("AR id %0d addr %h changed or dropped before ARREADY",
                       waiting_id, waiting_addr));
      end
      ar_waiting = axi_arvalid === 1'b1 && !axi_arready;
      waiting_id = axi_arid;
      waiting_addr = axi_araddr;
      if (axi_arvalid === 1'b1 && axi_arready) begin
        accept_address();
      end

      if (axi_rvalid && axi_rready === 1'b1) begin
        finish_beat();
      end
      if (presenting < 0) begin
        choose_beat();
      end

      axi_arready <= outstanding < TABLE - 1 && chance(arready_percent);
      axi_rvalid <= presenting >= 0;
      if (presenting >= 0) begin
        axi_rid <= fetch_id[presenting];
        axi_rdata <= lines.exists(fetch_line[presenting])
                   ? lines[fetch_line[presenting]][512 * beat[presenting] +: 512]
                   : {8{64'hDEAD_BEEF_DEAD_BEEF}};
        axi_rresp <= presenting_resp;
        axi_rlast <= rlast_noise ? random64() % 2 == 1 : beat[presenting] == 2;
      end else begin
        axi_rlast <= 1'b0;
      end
    end
  end

endmodule

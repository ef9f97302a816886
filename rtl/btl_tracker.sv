// Fetch tracker, AXI read port and fill bus
//
// A lane's miss is merged into an open fetch of the same node, or claims one
// of 16 entries, which issues a three-beat burst with ARID set to the entry.
// Beats may interleave across IDs and go down the fill bus one a cycle, the
// first beat of a node fetch only once its bank has a free fill slot. One
// cycle after the third beat we wake the parked queries and free the entry.
// A later miss on a node that was just written, with no other fill started in
// its bank since, is served by a fill of the present copy without a read. The
// mark that a node is present is kept apart from its entry, which lanes soon
// claim again, in a place of its own for each bank and entry.
// While lanes wait for an entry, freed entries go to them in turn.
module btl_tracker
  import btl_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic [31:0] tree_base_page,
  input  logic [31:0] tree_root,
  input  logic [7:0] tree_pinned,
  input  logic preload_start,
  output logic preload_done,
  output logic preload_error,

  input  logic [LANES-1:0] miss_valid,
  input  logic [LANES-1:0][5:0] miss_context,
  input  logic [LANES-1:0][31:0] miss_node,
  output logic [LANES-1:0] miss_resp_valid,
  output logic [5:0] miss_resp_context,
  output logic miss_resp_accept,
  output logic [3:0] miss_resp_entry,

  output logic wake_valid,
  output logic [3:0] wake_entry,
  output logic wake_error,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [39:0] axi_araddr,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [BEAT_BITS-1:0] axi_rdata,
  // OKAY and EXOKAY are both good, so only bit 1 of the response is read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0] axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LANES-1:0][4:0] fill_free,
  output logic fill_valid,
  output logic [1:0] fill_kind,
  output logic [1:0] fill_bank,
  output logic [3:0] fill_entry,
  output logic [1:0] fill_beat,
  output logic fill_error,
  output logic [31:0] fill_node,
  output logic [8:0] fill_hold,
  output logic [BEAT_BITS-1:0] fill_data,
  output logic [LANES-1:0] fill_load,
  input  logic [LANES-1:0] second_pass
);

  // Checks start once a reset has been seen, since state before it is
  // arbitrary in simulation.
  bit checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  // A first beat shows in its lane's fill_free, as registered here, five
  // cycles after it is sent. We count it against its bank for ten.
  localparam int FILL_FREE_WINDOW = 10;

  typedef enum logic [1:0] {
    PRELOAD_IDLE,
    PRELOAD_FLUSH,
    PRELOAD_ISSUE,
    PRELOAD_WAIT
  } preload_state_t;

  // entries
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0][31:0] entry_node;
  logic [ENTRIES-1:0][1:0] entry_kind;
  logic [ENTRIES-1:0] entry_ar_pending;
  logic [ENTRIES-1:0][1:0] entry_beats;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0][8:0] entry_hold;
  logic [ENTRIES-1:0] entry_closed;
  logic [ENTRIES-1:0] entry_copy;
  logic [ENTRIES-1:0] entry_marks;

  // present marks
  logic [LANES-1:0][ENTRIES-1:0] mark_valid;
  logic [LANES-1:0][ENTRIES-1:0][29:0] mark_node;
  logic [LANES-1:0] marked;
  logic mark_write;

  // miss requests, one place per lane
  logic [LANES-1:0] request_valid;
  logic [LANES-1:0][5:0] request_context;
  logic [LANES-1:0][31:0] request_node;
  logic [LANES-1:0] lane_grant;

  logic lookup_valid;
  logic [5:0] lookup_context;
  logic [31:0] lookup_node;
  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] match;
  logic hit;
  logic [ENTRIES-1:0] free_onehot;
  logic any_free;
  logic claim;
  logic merge;
  logic [3:0] match_index;
  logic [3:0] free_index;
  logic [ENTRIES-1:0] node_equal;
  logic [ENTRIES-1:0] written;
  logic reuse;
  logic refused;
  logic claim_allowed;
  logic owner_claims;
  logic [LANES-1:0] lane_waiting;
  logic [1:0] claim_owner;
  logic [1:0] owner_next;

  // copy stage
  logic [ENTRIES-1:0] copy_request;
  logic [ENTRIES-1:0] copy_grant;
  logic [3:0] copy_index;
  logic copy_load;
  logic copy_go;
  logic copy_cancel;
  logic copy_valid_q;
  logic [3:0] copy_entry_q;
  logic [1:0] copy_beat_q;
  logic [1:0] copy_bank_q;
  logic fill_started;

  // preload
  preload_state_t preload_state;
  logic [7:0] preload_index;
  logic [4:0] preload_outstanding;
  logic preload_failed;
  logic preload_claim;
  logic [31:0] preload_node;
  logic [1:0] preload_kind;
  logic preload_release;
  logic flush_send;
  logic preload_done_q;
  logic preload_error_q;

  // read beat stage
  logic r_valid_q;
  logic [3:0] r_entry_q;
  logic [1:0] r_beat_q;
  logic r_error_q;
  logic [BEAT_BITS-1:0] r_data_q;
  logic [1:0] r_kind_q;
  logic [1:0] r_bank_q;
  logic r_takes_slot_q;
  logic r_accept;
  logic r_go;

  // fill register
  logic fill_valid_q;
  logic [1:0] fill_kind_q;
  logic [1:0] fill_bank_q;
  logic [3:0] fill_entry_q;
  logic [1:0] fill_beat_q;
  logic fill_error_q;
  logic [31:0] fill_node_q;
  logic [8:0] fill_hold_q;
  logic [BEAT_BITS-1:0] fill_data_q;
  logic release_now;

  // miss request registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        request_valid[lane] <= 1'b0;
      end else if (miss_valid[lane]) begin
        request_valid[lane] <= 1'b1;
      end else if (lane_grant[lane]) begin
        request_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (miss_valid[lane]) begin
        request_context[lane] <= miss_context[lane];
        request_node[lane] <= miss_node[lane];
      end
    end

    one_miss_outstanding: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
      !(miss_valid[lane] && request_valid[lane]));
  end

  btl_round_robin #(
    .WIDTH(LANES)
  ) u_request_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(request_valid),
    .advance(1'b1),
    .grant  (lane_grant)
  );

  assign lookup_valid = request_valid != '0;

  always_comb begin
    lookup_context = '0;
    lookup_node = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_context |= {6{lane_grant[lane]}} & request_context[lane];
      lookup_node |= {32{lane_grant[lane]}} & request_node[lane];
    end
  end

  // lookup and allocate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign closing[entry] = r_go && r_beat_q == 2'd2 && r_entry_q == 4'(entry)
      || copy_go && copy_beat_q == 2'd2 && copy_entry_q == 4'(entry);
    assign node_equal[entry] = entry_node[entry] == lookup_node;
    assign match[entry] = entry_busy[entry] && entry_kind[entry] == FILL_NODE
      && !entry_closed[entry] && !closing[entry] && node_equal[entry];
    assign written[entry] = node_equal[entry] && entry_kind[entry] == FILL_NODE && !entry_error[entry]
      && (closing[entry] || entry_busy[entry] && entry_closed[entry]);
  end

  // A node is marked one cycle after its last beat, so the entry that wrote it
  // stands in for the mark in the closing cycle and the one after.
  for (genvar bank = 0; bank < LANES; bank++) begin : g_marked
    logic [ENTRIES-1:0] mark_equal;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_place
      assign mark_equal[entry] = mark_valid[bank][entry] && mark_node[bank][entry] == lookup_node[31:2];
    end

    assign marked[bank] = mark_equal != '0;
  end

  assign free_onehot = ~entry_busy & (entry_busy + ENTRIES'(1));
  assign any_free = ~entry_busy != '0;
  assign hit = match != '0;
  assign reuse = (marked[lookup_node[1:0]] || written != '0)
    && !(fill_started && r_bank_q == lookup_node[1:0]);
  assign claim_allowed = lane_waiting == '0 || (lane_grant & lane_waiting & (LANES'(1) << claim_owner)) != '0;
  assign merge = lookup_valid & hit;
  assign claim = lookup_valid & ~hit & any_free & claim_allowed;
  assign refused = lookup_valid & ~hit & ~(any_free & claim_allowed);
  assign owner_claims = claim & lane_grant[claim_owner];
  assign preload_claim = (preload_state == PRELOAD_ISSUE) & ~lookup_valid & any_free;

  always_comb begin
    match_index = '0;
    free_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match_index |= {4{match[entry]}} & 4'(entry);
      free_index |= {4{free_onehot[entry]}} & 4'(entry);
    end
  end

  // claim order
  // While lanes wait for an entry, a freed entry is kept for one of them, in
  // turn, so that a refused miss is not passed over by later ones.
  always_comb begin
    owner_next = claim_owner;
    if (!lane_waiting[claim_owner] || owner_claims) begin
      for (int step = LANES - 1; step > 0; step--) begin
        if (lane_waiting[claim_owner + 2'(step)]) begin
          owner_next = claim_owner + 2'(step);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_waiting <= '0;
      claim_owner <= '0;
    end else begin
      claim_owner <= owner_next;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lookup_valid && lane_grant[lane]) begin
          lane_waiting[lane] <= refused;
        end
      end
    end
  end

  assign preload_node = (preload_index == '0) ? tree_root : 32'(preload_index);
  assign preload_kind = (preload_index == '0) ? FILL_ROOT : FILL_PINNED;

  // answer to the lane
  logic [LANES-1:0] miss_resp_valid_q;
  logic [5:0] miss_resp_context_q;
  logic miss_resp_accept_q;
  logic [3:0] miss_resp_entry_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_resp_valid_q <= '0;
    end else begin
      miss_resp_valid_q <= lookup_valid ? lane_grant : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      miss_resp_context_q <= lookup_context;
      miss_resp_accept_q <= hit | (any_free & claim_allowed);
      miss_resp_entry_q <= hit ? match_index : free_index;
    end
  end

  assign miss_resp_valid = miss_resp_valid_q;
  assign miss_resp_context = miss_resp_context_q;
  assign miss_resp_accept = miss_resp_accept_q;
  assign miss_resp_entry = miss_resp_entry_q;

  // address channel
  // The entry is chosen one cycle and its address added the next, since the
  // choice, the node mux and the 32-bit add do not fit one cycle together.
  logic [ENTRIES-1:0] ar_request;
  logic [ENTRIES-1:0] ar_grant;
  logic ar_load;
  logic ar_advance;
  logic [3:0] ar_index;
  logic [31:0] ar_node;
  logic ar_stage_valid;
  logic [3:0] ar_stage_index;
  logic [31:0] ar_stage_node;
  logic axi_arvalid_q;
  logic [3:0] axi_arid_q;
  logic [31:0] axi_arpage_q;

  assign ar_request = entry_busy & entry_ar_pending;
  assign ar_advance = ar_stage_valid & (~axi_arvalid_q | axi_arready);
  assign ar_load = (ar_request != '0) & (~ar_stage_valid | ar_advance);

  btl_round_robin #(
    .WIDTH(ENTRIES)
  ) u_ar_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(ar_request),
    .advance(ar_load),
    .grant  (ar_grant)
  );

  always_comb begin
    ar_index = '0;
    ar_node = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ar_index |= {4{ar_grant[entry]}} & 4'(entry);
      ar_node |= {32{ar_grant[entry]}} & entry_node[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_stage_valid <= 1'b0;
    end else if (ar_load) begin
      ar_stage_valid <= 1'b1;
    end else if (ar_advance) begin
      ar_stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_stage_index <= ar_index;
      ar_stage_node <= ar_node;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_arvalid_q <= 1'b0;
    end else if (ar_advance) begin
      axi_arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_advance) begin
      axi_arid_q <= ar_stage_index;
      axi_arpage_q <= tree_base_page + ar_stage_node;
    end
  end

  assign axi_arvalid = axi_arvalid_q;
  assign axi_arid = axi_arid_q;
  assign axi_araddr = {axi_arpage_q, 8'h00};

  // read beat stage
  logic [FILL_FREE_WINDOW-1:0] history_valid;
  logic [FILL_FREE_WINDOW-1:0][1:0] history_bank;
  logic [LANES-1:0][3:0] recent_count;
  logic [LANES-1:0][4:0] fill_free_q;
  logic [LANES-1:0] slot_ok_q;

  // The beat's kind and bank are looked up on arrival, so that the go
  // decision, which also blocks the step crossbar, starts from flops.
  logic bank_busy;

  assign bank_busy = (r_kind_q == FILL_ROOT) ? (|second_pass) : second_pass[r_bank_q];
  assign r_go = r_valid_q & (~r_takes_slot_q | slot_ok_q[r_bank_q]) & ~bank_busy;
  assign axi_rready = ~r_valid_q | r_go;
  assign r_accept = axi_rvalid & axi_rready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid_q <= 1'b0;
    end else if (r_accept) begin
      r_valid_q <= 1'b1;
    end else if (r_go) begin
      r_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_accept) begin
      r_entry_q <= axi_rid;
      r_beat_q <= entry_beats[axi_rid];
      r_error_q <= axi_rresp[1];
      r_kind_q <= entry_kind[axi_rid];
      r_bank_q <= entry_node[axi_rid][1:0];
      r_takes_slot_q <= entry_beats[axi_rid] == 2'd0 && entry_kind[axi_rid] == FILL_NODE;
    end
  end

  logic r_gated_clk;

  btl_clock_gate u_r_data_gate (
    .clk      (clk),
    .enable   (r_accept),
    .scan_en  (scan_en),
    .gated_clk(r_gated_clk)
  );

  always_ff @(posedge r_gated_clk) begin
    r_data_q <= axi_rdata;
  end

  // fill slot accounting
  logic slot_beat;
  logic [1:0] slot_bank;

  assign fill_started = r_go & r_takes_slot_q;
  assign slot_beat = fill_started | (copy_go & copy_beat_q == 2'd0);
  assign slot_bank = r_go ? r_bank_q : copy_bank_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[FILL_FREE_WINDOW-2:0], slot_beat};
    end
  end

  always_ff @(posedge clk) begin
    history_bank <= {history_bank[FILL_FREE_WINDOW-2:0], slot_bank};
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_slot
    logic [3:0] count_next;

    assign count_next = recent_count[bank]
      + 4'(slot_beat && slot_bank == 2'(bank))
      - 4'(history_valid[FILL_FREE_WINDOW-1] && history_bank[FILL_FREE_WINDOW-1] == 2'(bank));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        recent_count[bank] <= '0;
        fill_free_q[bank] <= '0;
        slot_ok_q[bank] <= 1'b0;
      end else begin
        recent_count[bank] <= count_next;
        fill_free_q[bank] <= fill_free[bank];
        slot_ok_q[bank] <= fill_free_q[bank] > 5'(count_next);
      end
    end
  end

  // fills of a present copy
  // A copy's beats go from their own stage to the fill register in cycles that
  // the read beat stage leaves free. They carry no data, since the bank finds
  // the node present at the first beat and drops them, and only the hold count
  // of the last beat is used. A real first beat into the same bank may replace
  // the node, so a copy whose first beat has not gone turns into a read.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_copy
    assign copy_request[entry] = entry_busy[entry] && entry_copy[entry] && entry_beats[entry] != 2'd3;
  end

  btl_round_robin #(
    .WIDTH(ENTRIES)
  ) u_copy_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(copy_request),
    .advance(copy_load),
    .grant  (copy_grant)
  );

  always_comb begin
    copy_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      copy_index |= {4{copy_grant[entry]}} & 4'(entry);
    end
  end

  assign copy_cancel = copy_valid_q && copy_beat_q == 2'd0 && fill_started && r_bank_q == copy_bank_q;
  assign copy_go = copy_valid_q & ~r_go & ~second_pass[copy_bank_q]
    & (copy_beat_q != 2'd0 | slot_ok_q[copy_bank_q]);
  assign copy_load = (copy_request != '0) & (~copy_valid_q | copy_go) & ~fill_started;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copy_valid_q <= 1'b0;
    end else if (copy_load) begin
      copy_valid_q <= 1'b1;
    end else if (copy_go || copy_cancel) begin
      copy_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      copy_entry_q <= copy_index;
      copy_beat_q <= entry_beats[copy_index];
      copy_bank_q <= entry_node[copy_index][1:0];
    end
  end

  // fill register
  assign flush_send = (preload_state == PRELOAD_FLUSH) & ~r_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= r_go | flush_send | copy_go;
    end
  end

  always_ff @(posedge clk) begin
    if (r_go) begin
      fill_kind_q <= r_kind_q;
      fill_bank_q <= r_bank_q;
      fill_entry_q <= r_entry_q;
      fill_beat_q <= r_beat_q;
      fill_error_q <= r_error_q;
      fill_node_q <= entry_node[r_entry_q];
      fill_hold_q <= entry_hold[r_entry_q];
    end else if (flush_send) begin
      fill_kind_q <= FILL_FLUSH;
      fill_bank_q <= '0;
      fill_entry_q <= '0;
      fill_beat_q <= '0;
      fill_error_q <= 1'b0;
      fill_node_q <= '0;
      fill_hold_q <= '0;
    end else if (copy_go) begin
      fill_kind_q <= FILL_NODE;
      fill_bank_q <= copy_bank_q;
      fill_entry_q <= copy_entry_q;
      fill_beat_q <= copy_beat_q;
      fill_error_q <= 1'b0;
      fill_node_q <= entry_node[copy_entry_q];
      fill_hold_q <= entry_hold[copy_entry_q];
    end
  end

  logic fill_gated_clk;

  btl_clock_gate u_fill_data_gate (
    .clk      (clk),
    .enable   (r_go),
    .scan_en  (scan_en),
    .gated_clk(fill_gated_clk)
  );

  always_ff @(posedge fill_gated_clk) begin
    fill_data_q <= r_data_q;
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_fill_load
    assign fill_load[bank] = r_go && (r_kind_q == FILL_ROOT || r_bank_q == 2'(bank))
      || copy_go && copy_bank_q == 2'(bank);
  end

  assign fill_valid = fill_valid_q;
  assign fill_kind = fill_kind_q;
  assign fill_bank = fill_bank_q;
  assign fill_entry = fill_entry_q;
  assign fill_beat = fill_beat_q;
  assign fill_error = fill_error_q;
  assign fill_node = fill_node_q;
  assign fill_hold = fill_hold_q;
  assign fill_data = fill_data_q;

  // wake and release
  // The wake leaves one cycle after the third beat. By the time a woken step
  // reaches a bank, the beat has long been written.
  logic wake_valid_q;
  logic [3:0] wake_entry_q;
  logic wake_error_q;

  assign release_now = fill_valid_q && fill_kind_q != FILL_FLUSH && fill_beat_q == 2'd2;
  assign preload_release = release_now && fill_kind_q != FILL_NODE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_valid_q <= 1'b0;
    end else begin
      wake_valid_q <= release_now && fill_kind_q == FILL_NODE;
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      wake_entry_q <= fill_entry_q;
      wake_error_q <= entry_error[fill_entry_q];
    end
  end

  assign wake_valid = wake_valid_q;
  assign wake_entry = wake_entry_q;
  assign wake_error = wake_error_q;

  // present marks
  // A node stays in its bank from its last beat until a real first beat into
  // that bank may have replaced it. Only the node's own entry writes its place
  // again, and a read's first beat into the bank has cleared it by then.
  assign mark_write = release_now && fill_kind_q == FILL_NODE && !entry_error[fill_entry_q]
    && entry_marks[fill_entry_q];

  for (genvar bank = 0; bank < LANES; bank++) begin : g_mark_bank
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_mark
      logic place_write;

      assign place_write = mark_write && fill_bank_q == 2'(bank) && fill_entry_q == 4'(entry);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          mark_valid[bank][entry] <= 1'b0;
        end else if (flush_send || fill_started && r_bank_q == 2'(bank)) begin
          mark_valid[bank][entry] <= 1'b0;
        end else if (place_write) begin
          mark_valid[bank][entry] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (place_write) begin
          mark_node[bank][entry] <= fill_node_q[31:2];
        end
      end

      mark_place_free: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
        !(place_write && mark_valid[bank][entry]));
    end
  end

  // entry state
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic claimed;
    logic beat_in;
    logic copy_in;
    logic copy_lost;
    logic released;

    assign claimed = (claim | preload_claim) & free_onehot[entry];
    assign beat_in = r_accept && axi_rid == 4'(entry);
    assign copy_in = copy_load && copy_index == 4'(entry);
    assign copy_lost = entry_busy[entry] && entry_copy[entry] && entry_beats[entry] == 2'd0
      && fill_started && r_bank_q == entry_node[entry][1:0]
      || copy_cancel && copy_entry_q == 4'(entry);
    assign released = release_now && fill_entry_q == 4'(entry);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_busy[entry] <= 1'b0;
        entry_ar_pending[entry] <= 1'b0;
        entry_closed[entry] <= 1'b0;
        entry_copy[entry] <= 1'b0;
        entry_marks[entry] <= 1'b0;
      end else begin
        if (claimed) begin
          entry_busy[entry] <= 1'b1;
        end else if (released) begin
          entry_busy[entry] <= 1'b0;
        end

        if (claimed) begin
          entry_ar_pending[entry] <= ~(claim & reuse);
          entry_copy[entry] <= claim & reuse;
        end else if (copy_lost) begin
          entry_ar_pending[entry] <= 1'b1;
          entry_copy[entry] <= 1'b0;
        end else if (ar_load && ar_grant[entry]) begin
          entry_ar_pending[entry] <= 1'b0;
        end

        // A read marks its node when it ends. A copy's node keeps its mark,
        // unless a read into the bank has cleared the bank's marks since the
        // copy was claimed.
        if (claimed) begin
          entry_marks[entry] <= ~(claim & reuse);
        end else if (fill_started && r_bank_q == entry_node[entry][1:0]) begin
          entry_marks[entry] <= 1'b1;
        end

        if (claimed) begin
          entry_closed[entry] <= 1'b0;
        end else if (closing[entry]) begin
          entry_closed[entry] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (claimed) begin
        entry_node[entry] <= preload_claim ? preload_node : lookup_node;
        entry_kind[entry] <= preload_claim ? preload_kind : FILL_NODE;
      end
    end

    always_ff @(posedge clk) begin
      if (claimed) begin
        entry_hold[entry] <= preload_claim ? 9'd0 : 9'd1;
      end else if (merge && match[entry]) begin
        entry_hold[entry] <= entry_hold[entry] + 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (claimed || copy_lost) begin
        entry_beats[entry] <= '0;
        entry_error[entry] <= 1'b0;
      end else if (beat_in || copy_in) begin
        entry_beats[entry] <= entry_beats[entry] + 2'd1;
        entry_error[entry] <= entry_error[entry] | (beat_in && axi_rresp[1]);
      end
    end

    beat_for_open_fetch: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
      !(beat_in && (!entry_busy[entry] || entry_ar_pending[entry] || entry_copy[entry]
        || entry_beats[entry] == 2'd3)));
  end

  // preload sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      preload_state <= PRELOAD_IDLE;
      preload_index <= '0;
      preload_outstanding <= '0;
      preload_failed <= 1'b0;
      preload_done_q <= 1'b0;
      preload_error_q <= 1'b0;
    end else begin
      preload_done_q <= 1'b0;
      preload_outstanding <= preload_outstanding + 5'(preload_claim) - 5'(preload_release);

      if (preload_release && entry_error[fill_entry_q]) begin
        preload_failed <= 1'b1;
      end

      case (preload_state)
        PRELOAD_IDLE: begin
          if (preload_start) begin
            preload_state <= PRELOAD_FLUSH;
            preload_index <= '0;
            preload_failed <= 1'b0;
          end
        end

        PRELOAD_FLUSH: begin
          if (flush_send) begin
            preload_state <= PRELOAD_ISSUE;
          end
        end

        PRELOAD_ISSUE: begin
          if (preload_claim) begin
            if (preload_index == tree_pinned) begin
              preload_state <= PRELOAD_WAIT;
            end else begin
              preload_index <= preload_index + 8'd1;
            end
          end
        end

        PRELOAD_WAIT: begin
          if (preload_outstanding == '0) begin
            preload_state <= PRELOAD_IDLE;
            preload_done_q <= 1'b1;
            preload_error_q <= preload_failed;
          end
        end

        default: begin
          preload_state <= PRELOAD_IDLE;
        end
      endcase
    end
  end

  assign preload_done = preload_done_q;
  assign preload_error = preload_error_q;

  // checks
  preload_from_idle: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(preload_start && preload_state != PRELOAD_IDLE));
  first_beat_has_slot: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(r_go && r_takes_slot_q && fill_free_q[r_bank_q] == '0));
  flush_alone: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(flush_send && r_go));
  copy_first_beat_has_slot: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(copy_go && copy_beat_q == 2'd0 && fill_free_q[copy_bank_q] == '0));
  flush_without_copies: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(flush_send && copy_valid_q));

endmodule

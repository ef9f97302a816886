// Boundary monitor of one lane, on the nets of the lane's ports
module btl_lane_monitor (
  input logic clk,
  input logic lane_reset,
  input logic [1:0] lane_index,
  input logic [31:0] tree_root,
  input logic [7:0] tree_pinned,
  input logic disp_valid,
  input logic disp_fault,
  input logic [143:0] disp_query,
  input logic step_valid,
  input logic [1:0] step_bank,
  input logic [169:0] step_data,
  input logic step_credit_valid,
  input logic [1:0] step_credit_bank,
  input logic bank_valid,
  input logic [1:0] bank_lane,
  input logic [169:0] bank_data,
  input logic bank_reply_valid,
  input logic [1:0] bank_reply_lane,
  input logic [119:0] bank_reply_data,
  input logic reply_valid,
  input logic [119:0] reply_data,
  input logic miss_valid,
  input logic [5:0] miss_context,
  input logic [31:0] miss_node,
  input logic miss_resp_valid,
  input logic [5:0] miss_resp_context,
  input logic miss_resp_accept,
  input logic [3:0] miss_resp_entry,
  input logic wake_valid,
  input logic [3:0] wake_entry,
  input logic wake_error,
  input logic result_valid,
  input logic result_credit,
  input logic fill_in_valid,
  input logic [1:0] fill_in_kind,
  input logic [1:0] fill_in_bank,
  input logic [3:0] fill_in_entry,
  input logic [1:0] fill_in_beat,
  input logic fill_in_error,
  input logic [31:0] fill_in_node,
  input logic [8:0] fill_in_hold,
  input logic [4:0] fill_free
);

  // step and reply word fields
  localparam int CONTEXT_LSB = 0;
  localparam int NODE_LSB = 6;
  localparam int ROOT_BIT = 38;
  localparam int WOKEN_BIT = 39;
  localparam int RANGE_BIT = 40;
  localparam int LOWER_BOUND_BIT = 41;
  localparam int LOW_LSB = 42;
  localparam int HIGH_LSB = 106;

  localparam int KIND_LSB = 6;
  localparam int REPLY_NODE_LSB = 8;
  localparam int MASK_LSB = 40;
  localparam int VALUE_LSB = 55;
  localparam int CURSOR_LSB = 87;
  localparam int CONTINUES_BIT = 119;

  localparam logic [1:0] CHILD = 2'd0;
  localparam logic [1:0] LEAF = 2'd1;
  localparam logic [1:0] MISS = 2'd2;

  localparam logic [1:0] FILL_NODE = 2'd0;
  localparam logic [1:0] FILL_FLUSH = 2'd3;

  localparam int FILL_SLOTS = 16;
  localparam int STEP_CREDITS = 2;
  localparam int RESULT_CREDITS = 2;

  // A bank reply leaves four cycles after its step arrives at the pins
  // (cycles 4 to 8 of the step pipeline). A fill beat on fill_in in cycle f
  // is written at the end of cycle f + 1 and a woken step's tag check is one
  // cycle after its arrival, so both show in fill_free three cycles later.
  localparam int REPLY_DELAY = 4;
  localparam int FREE_DELAY = 3;

  longint cycle = 0;
  int reset_run = 0;
  bit armed = 1'b0;
  bit after_reset = 1'b0;

  function automatic void fail(string message);
    btl_tile_tb.fail($sformatf("lane %0d: %s", lane_index, message));
  endfunction

  // contexts
  typedef enum {
    C_FREE,
    C_WAIT,
    C_NEXT,
    C_MISS,
    C_ASKED,
    C_PARKED,
    C_WOKEN,
    C_ERROR,
    C_DONE
  } context_state_t;

  typedef struct {
    logic [63:0] low;
    logic [63:0] high;
    bit range_query;
    bit lower_bound;
  } query_t;

  context_state_t state [64];
  query_t bound [64];
  logic [31:0] next_node [64];
  logic [3:0] parked_entry [64];
  query_t pending [$];

  int step_credit [4];
  int result_out = 0;
  bit miss_out = 1'b0;

  // fill slots of this lane's bank
  bit entry_active [16];
  int entry_next_beat [16];
  logic [31:0] entry_node [16];
  bit entry_error [16];
  int hold [logic [31:0]];
  int free_expected [FREE_DELAY];
  bit free_known [FREE_DELAY];

  // bank replies due
  typedef struct {
    longint due;
    logic [1:0] lane;
    logic [169:0] step;
    bit must_hit;
  } reply_due_t;

  reply_due_t replies_due [$];

  function automatic string state_name(context_state_t value);
    case (value)
      C_FREE: return "free";
      C_WAIT: return "waiting for its reply";
      C_NEXT: return "due for a step";
      C_MISS: return "due for a miss request";
      C_ASKED: return "waiting for the tracker";
      C_PARKED: return "parked";
      C_WOKEN: return "woken";
      C_ERROR: return "retiring with fetch error";
      default: return "done";
    endcase
  endfunction

  function automatic void clear_model();
    for (int c = 0; c < 64; c++) begin
      state[c] = C_FREE;
    end
    pending.delete();
    for (int b = 0; b < 4; b++) begin
      step_credit[b] = STEP_CREDITS;
    end
    result_out = 0;
    miss_out = 1'b0;
    for (int e = 0; e < 16; e++) begin
      entry_active[e] = 1'b0;
    end
    hold.delete();
    replies_due.delete();
  endfunction

  function automatic bit pinned(logic [31:0] node);
    return node != 0 && node <= 32'(tree_pinned);
  endfunction

  function automatic int slots_taken();
    int taken = 0;
    for (int e = 0; e < 16; e++) begin
      taken += int'(entry_active[e]);
    end
    foreach (hold[node]) begin
      if (hold[node] > 0 && !fetching(node)) begin
        taken++;
      end
    end
    return taken;
  endfunction

  function automatic bit fetching(logic [31:0] node);
    for (int e = 0; e < 16; e++) begin
      if (entry_active[e] && entry_node[e] == node) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int held(logic [31:0] node);
    return hold.exists(node) ? hold[node] : 0;
  endfunction

  // dispatch and step words
  function automatic query_t query_of(logic [143:0] word);
    query_t query;
    query.low = word[63:0];
    query.range_query = word[136];
    query.high = word[136] ? word[127:64] : word[63:0];
    query.lower_bound = word[137];
    return query;
  endfunction

  function automatic bit step_carries(logic [169:0] step, query_t query);
    return step[LOW_LSB +: 64] === query.low && step[HIGH_LSB +: 64] === query.high
        && step[RANGE_BIT] === query.range_query && step[LOWER_BOUND_BIT] === query.lower_bound;
  endfunction

  function automatic string step_text(logic [169:0] step);
    return $sformatf("context %0d node %0d root %0d woken %0d range %0d lower-bound %0d low %h high %h",
                     step[CONTEXT_LSB +: 6], step[NODE_LSB +: 32], step[ROOT_BIT],
                     step[WOKEN_BIT], step[RANGE_BIT], step[LOWER_BOUND_BIT],
                     step[LOW_LSB +: 64], step[HIGH_LSB +: 64]);
  endfunction

  function automatic void take_step();
    int c = int'(step_data[CONTEXT_LSB +: 6]);
    logic [31:0] node = step_data[NODE_LSB +: 32];
    int match = -1;

    if ($isunknown({step_bank, step_data})) begin
      fail($sformatf("step word with unknown bits: %h", step_data));
      return;
    end
    if (step_credit[step_bank] == 0) begin
      fail($sformatf("step to bank %0d with no request credit left", step_bank));
    end else begin
      step_credit[step_bank]--;
    end

    if (step_data[ROOT_BIT]) begin
      if (node !== tree_root) begin
        fail($sformatf("root step names node %0d, the root is %0d", node, tree_root));
      end
      if (step_data[WOKEN_BIT]) begin
        fail($sformatf("root step marked woken: %s", step_text(step_data)));
      end
      if (!(state[c] inside {C_FREE, C_DONE, C_ERROR})) begin
        fail($sformatf("root step for context %0d, which is %s: %s", c, state_name(state[c]),
                       step_text(step_data)));
      end
      foreach (pending[i]) begin
        if (match < 0 && step_carries(step_data, pending[i])) begin
          match = i;
        end
      end
      if (match < 0) begin
        fail($sformatf("root step matches no query dispatched to the lane: %s",
                       step_text(step_data)));
        state[c] = C_FREE;
        return;
      end
      bound[c] = pending[match];
      pending.delete(match);
      btl_tile_tb.monitor_steps[lane_index]++;
      next_node[c] = node;
      state[c] = C_WAIT;
      return;
    end

    if (step_bank !== node[1:0]) begin
      fail($sformatf("step for node %0d sent to bank %0d", node, step_bank));
    end
    if (state[c] == C_NEXT || state[c] == C_WOKEN) begin
      if (node !== next_node[c]) begin
        fail($sformatf("context %0d steps to node %0d, want %0d", c, node, next_node[c]));
      end
      if (step_data[WOKEN_BIT] !== (state[c] == C_WOKEN)) begin
        fail($sformatf("context %0d %s has woken bit %0d: %s", c, state_name(state[c]),
                       step_data[WOKEN_BIT], step_text(step_data)));
      end
      if (!step_carries(step_data, bound[c])) begin
        fail($sformatf("context %0d step fields differ from its query (low %h high %h range %0d lower-bound %0d): %s",
                       c, bound[c].low, bound[c].high, bound[c].range_query,
                       bound[c].lower_bound, step_text(step_data)));
      end
      btl_tile_tb.monitor_steps[lane_index]++;
      state[c] = C_WAIT;
    end else begin
      fail($sformatf("step for context %0d, which is %s: %s", c, state_name(state[c]),
                     step_text(step_data)));
    end
  endfunction

  function automatic void take_reply();
    int c = int'(reply_data[CONTEXT_LSB +: 6]);
    if (state[c] != C_WAIT) begin
      fail($sformatf("reply for context %0d, which is %s", c, state_name(state[c])));
      return;
    end
    case (reply_data[KIND_LSB +: 2])
      CHILD: begin
        next_node[c] = reply_data[REPLY_NODE_LSB +: 32];
        state[c] = C_NEXT;
      end
      LEAF: state[c] = C_DONE;
      MISS: state[c] = C_MISS;
      default: fail($sformatf("reply of kind 3 for context %0d", c));
    endcase
  endfunction

  function automatic void take_miss();
    int c = int'(miss_context);
    if (miss_out) begin
      fail($sformatf("miss request for context %0d while another waits for its answer", c));
    end
    miss_out = 1'b1;
    if (state[c] != C_MISS) begin
      fail($sformatf("miss request for context %0d, which is %s", c, state_name(state[c])));
      return;
    end
    if (miss_node !== next_node[c]) begin
      fail($sformatf("miss request for context %0d names node %0d, its step missed on %0d", c,
                     miss_node, next_node[c]));
    end
    btl_tile_tb.monitor_misses[lane_index]++;
    state[c] = C_ASKED;
  endfunction

  function automatic void take_miss_answer();
    int c = int'(miss_resp_context);
    miss_out = 1'b0;
    if (state[c] != C_ASKED) begin
      fail($sformatf("tracker answer for context %0d, which is %s", c, state_name(state[c])));
      return;
    end
    if (miss_resp_accept) begin
      parked_entry[c] = miss_resp_entry;
      state[c] = C_PARKED;
    end else begin
      state[c] = C_MISS;
    end
  endfunction

  function automatic void take_wake();
    for (int c = 0; c < 64; c++) begin
      if (state[c] == C_PARKED && parked_entry[c] == wake_entry) begin
        state[c] = wake_error ? C_ERROR : C_WOKEN;
      end
    end
  endfunction

  // fill beats of this bank
  function automatic void take_fill();
    int e = int'(fill_in_entry);
    if (fill_in_kind == FILL_FLUSH) begin
      for (int i = 0; i < 16; i++) begin
        entry_active[i] = 1'b0;
      end
      hold.delete();
      return;
    end
    if (fill_in_kind != FILL_NODE || fill_in_bank != lane_index) begin
      return;
    end

    if (fill_in_beat == 2'd0) begin
      if (entry_active[e]) begin
        fail($sformatf("first beat of entry %0d while its fill of node %0d is open", e,
                       entry_node[e]));
      end
      entry_active[e] = 1'b1;
      entry_node[e] = fill_in_node;
      entry_error[e] = fill_in_error;
      entry_next_beat[e] = 1;
      return;
    end

    if (!entry_active[e] || entry_next_beat[e] != int'(fill_in_beat)) begin
      fail($sformatf("beat %0d of entry %0d out of order", fill_in_beat, e));
      return;
    end
    entry_error[e] |= fill_in_error;
    entry_next_beat[e]++;
    if (fill_in_beat == 2'd2) begin
      entry_active[e] = 1'b0;
      if (!entry_error[e] && fill_in_hold != '0) begin
        hold[entry_node[e]] = held(entry_node[e]) + int'(fill_in_hold);
      end
    end
  endfunction

  // steps into this bank
  function automatic void take_bank_step();
    reply_due_t due;
    logic [31:0] node = bank_data[NODE_LSB +: 32];
    bit fill_node = !bank_data[ROOT_BIT] && !pinned(node);

    due.due = cycle + REPLY_DELAY;
    due.lane = bank_lane;
    due.step = bank_data;
    due.must_hit = !fill_node || bank_data[WOKEN_BIT] || held(node) > 0;

    if (fill_node && bank_data[WOKEN_BIT]) begin
      if (held(node) == 0) begin
        fail($sformatf("woken step for node %0d from lane %0d, which no query holds", node,
                       bank_lane));
      end else begin
        hold[node]--;
        if (hold[node] == 0) begin
          hold.delete(node);
        end
      end
    end
    replies_due.push_back(due);
  endfunction

  // The expected reply of a step that finds its node, by the lookup rules.
  function automatic void check_hit(reply_due_t due);
    logic [31:0] node = due.step[NODE_LSB +: 32];
    logic [63:0] low = due.step[LOW_LSB +: 64];
    logic [63:0] high = due.step[HIGH_LSB +: 64];
    bit lower_bound = btl_tile_tb.eco_revision && due.step[LOWER_BOUND_BIT];
    logic [1535:0] content;
    int count;
    int child = 0;
    logic [14:0] mask = '0;
    logic [31:0] value = '0;
    logic [31:0] cursor;
    logic [63:0] key;
    bit continues;

    if (!btl_tile_tb.image.exists(node)) begin
      fail($sformatf("step to node %0d, which the tree does not hold", node));
      return;
    end
    content = btl_tile_tb.image[node];
    count = int'(content[1475:1472]);

    if (!content[1476]) begin
      for (int k = 0; k < count; k++) begin
        key = content[64 * k +: 64];
        if (lower_bound ? key < low : key <= low) begin
          child++;
        end
      end
      if (bank_reply_data[KIND_LSB +: 2] !== CHILD
          || bank_reply_data[REPLY_NODE_LSB +: 32] !== content[960 + 32 * child +: 32]) begin
        fail($sformatf("reply %h to %s: want child %0d", bank_reply_data, step_text(due.step),
                       content[960 + 32 * child +: 32]));
      end
      return;
    end

    for (int k = count - 1; k >= 0; k--) begin
      key = content[64 * k +: 64];
      if (key >= low && key <= high) begin
        mask[k] = 1'b1;
        value = content[960 + 32 * k +: 32];
      end
    end
    cursor = content[960 + 32 * 15 +: 32];
    continues = due.step[RANGE_BIT] && content[64 * (count - 1) +: 64] <= high && cursor != 0;
    if (bank_reply_data[KIND_LSB +: 2] !== LEAF || bank_reply_data[REPLY_NODE_LSB +: 32] !== node
        || bank_reply_data[MASK_LSB +: 15] !== mask || bank_reply_data[VALUE_LSB +: 32] !== value
        || bank_reply_data[CURSOR_LSB +: 32] !== cursor
        || bank_reply_data[CONTINUES_BIT] !== continues) begin
      fail($sformatf("reply %h to %s: want leaf %0d mask %h value %h cursor %h continues %0d",
                     bank_reply_data, step_text(due.step), node, mask, value, cursor, continues));
    end
  endfunction

  function automatic void check_bank_reply();
    reply_due_t due;
    logic [31:0] node;

    if (replies_due.size() > 0 && replies_due[0].due < cycle) begin
      fail($sformatf("no bank reply %0d cycles after %s", REPLY_DELAY,
                     step_text(replies_due[0].step)));
      void'(replies_due.pop_front());
    end
    if (bank_reply_valid !== 1'b1) begin
      if (bank_reply_valid !== 1'b0) begin
        fail("bank_reply_valid is unknown");
      end
      return;
    end
    if (replies_due.size() == 0 || replies_due[0].due != cycle) begin
      fail($sformatf("bank reply %h with no step %0d cycles before", bank_reply_data,
                     REPLY_DELAY));
      return;
    end
    due = replies_due.pop_front();
    node = due.step[NODE_LSB +: 32];
    btl_tile_tb.monitor_replies[lane_index]++;
    if (bank_reply_lane !== due.lane
        || bank_reply_data[CONTEXT_LSB +: 6] !== due.step[CONTEXT_LSB +: 6]) begin
      fail($sformatf("bank reply for lane %0d context %0d to a step of lane %0d context %0d",
                     bank_reply_lane, bank_reply_data[CONTEXT_LSB +: 6], due.lane,
                     due.step[CONTEXT_LSB +: 6]));
    end
    if (bank_reply_data[KIND_LSB +: 2] === MISS) begin
      if (due.must_hit) begin
        fail($sformatf("miss reply to a step that must find its node: %s",
                       step_text(due.step)));
      end
      if (bank_reply_data[REPLY_NODE_LSB +: 32] !== node) begin
        fail($sformatf("miss reply names node %0d for a step to node %0d",
                       bank_reply_data[REPLY_NODE_LSB +: 32], node));
      end
    end else begin
      check_hit(due);
    end
  endfunction

  function automatic void check_fill_free();
    if (!free_known[FREE_DELAY - 1]) begin
      return;
    end
    btl_tile_tb.monitor_free[lane_index]++;
    if (fill_free !== 5'(free_expected[FREE_DELAY - 1])) begin
      fail($sformatf("fill_free is %0d, want %0d", fill_free, free_expected[FREE_DELAY - 1]));
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    int taken;

    // Lane outputs in the cycle after a reset cycle still come from before it.
    if (armed && !after_reset) begin
      check_fill_free();
      check_bank_reply();
    end

    for (int i = FREE_DELAY - 1; i > 0; i--) begin
      free_expected[i] = free_expected[i - 1];
      free_known[i] = free_known[i - 1];
    end

    if (lane_reset === 1'b1) begin
      reset_run = reset_run < 3 ? reset_run + 1 : 3;
      armed = armed || reset_run == 3;
      after_reset = 1'b1;
      clear_model();
      free_expected[0] = FILL_SLOTS;
      free_known[0] = armed;
    end else if (armed) begin
      reset_run = 0;

      // outputs
      if (!after_reset) begin
        if (step_valid === 1'b1) begin
          take_step();
        end
        if (miss_valid === 1'b1) begin
          take_miss();
        end
        if (result_valid === 1'b1) begin
          if (result_out == RESULT_CREDITS) begin
            fail("result with no result credit left");
          end
          result_out++;
        end
      end
      after_reset = 1'b0;

      // inputs
      if (disp_valid === 1'b1 && disp_fault !== 1'b1) begin
        pending.push_back(query_of(disp_query));
      end
      if (reply_valid === 1'b1) begin
        take_reply();
      end
      if (miss_resp_valid === 1'b1) begin
        take_miss_answer();
      end
      if (wake_valid === 1'b1) begin
        take_wake();
      end
      if (step_credit_valid === 1'b1) begin
        step_credit[step_credit_bank]++;
        if (step_credit[step_credit_bank] > STEP_CREDITS) begin
          fail($sformatf("request credit of bank %0d returned with none taken", step_credit_bank));
        end
      end
      if (result_credit === 1'b1) begin
        if (result_out == 0) begin
          fail("result credit returned with none taken");
        end else begin
          result_out--;
        end
      end
      if (fill_in_valid === 1'b1) begin
        take_fill();
      end
      if (bank_valid === 1'b1) begin
        take_bank_step();
      end

      taken = slots_taken();
      if (taken > FILL_SLOTS) begin
        fail($sformatf("%0d fill slots taken in a bank of %0d", taken, FILL_SLOTS));
      end
      free_expected[0] = FILL_SLOTS - taken;
      free_known[0] = 1'b1;
    end else begin
      reset_run = 0;
      free_known[0] = 1'b0;
    end
  end

endmodule

// Query contexts of the lane
//
// Keys live in two regfiles written at dispatch, and the current node id in a
// third written at each child reply. Every context also has flops for its
// state, the bank of its next step, its tracker entry, its tag and opcode and
// two flags: root (the next step starts at the root) and woken (the next step
// repeats one that missed). We read the regfiles for the picked context in the
// cycle after the pick, so the data reaches the step output flops one cycle
// later. Misses are asked of the tracker in the order they came back, and a
// refused miss is asked again before any later one.
module btl_context_store
  import btl_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // dispatch
  input  logic dispatch_valid,
  input  logic dispatch_fault,
  input  logic [Q_LOWER_BOUND:0] dispatch_query,

  // picker
  output logic [CONTEXTS-1:0] step_request,
  output logic [CONTEXTS-1:0] miss_request,
  output logic [CONTEXTS-1:0] error_request,
  output logic [CONTEXTS-1:0] root_step,
  output logic [1:0] target_bank [CONTEXTS],
  input  logic [CONTEXTS-1:0] pick,
  input  logic pick_step,
  input  logic pick_miss,
  input  logic [5:0] pick_context,
  input  logic [1:0] pick_bank,

  // issue
  output logic issue_step,
  output logic issue_miss,
  output logic [5:0] issue_context,
  output logic [1:0] issue_bank,
  output logic issue_root,
  output logic issue_woken,
  output logic issue_range,
  output logic issue_lower_bound,
  output logic [63:0] issue_low_key,
  output logic [63:0] issue_high_key,
  output logic [31:0] issue_node,

  // replies
  input  logic reply_valid,
  input  logic [5:0] reply_context,
  input  logic [1:0] reply_kind,
  input  logic [31:0] reply_node,

  // tracker
  input  logic miss_resp_valid,
  input  logic [5:0] miss_resp_context,
  input  logic miss_resp_accept,
  input  logic [3:0] miss_resp_entry,
  input  logic wake_valid,
  input  logic [3:0] wake_entry,
  input  logic wake_error,

  // retire
  input  logic free_valid,
  input  logic [5:0] free_context,
  output logic [7:0] tag [CONTEXTS]
);

  // Checks start once the lane's reset has been high for three edges in a
  // row. State before it is arbitrary in simulation, and a random start can
  // fake at most the first edges of the registered reset.
  bit [1:0] reset_edges;
  bit checks_on;

  initial reset_edges = 2'd0;
  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset !== 1'b1) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (reset_edges == 2'd3) begin
      checks_on <= 1'b1;
    end
  end

  typedef enum logic [2:0] {
    FREE,
    STEP,
    BUSY,
    MISS,
    ASKED,
    PARKED,
    ERROR,
    DONE
  } context_state_t;

  context_state_t context_state [CONTEXTS];
  logic [1:0] bank [CONTEXTS];
  logic [3:0] entry [CONTEXTS];
  logic [CONTEXTS-1:0] range;
  logic [CONTEXTS-1:0] lower_bound;
  logic [CONTEXTS-1:0] root;
  logic [CONTEXTS-1:0] woken;

  // miss queue
  logic [5:0] miss_queue [CONTEXTS];
  logic [5:0] queue_head;
  logic [6:0] queue_count;
  logic [6:0] queue_count_next;
  logic [5:0] queue_tail;
  logic [5:0] head_context_next;
  logic [CONTEXTS-1:0] queue_first;
  logic queue_push;
  logic queue_pop;

  // requests
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      step_request[c] = context_state[c] == STEP;
      miss_request[c] = context_state[c] == MISS && queue_first[c];
      error_request[c] = context_state[c] == ERROR;
    end
  end

  assign root_step = root;
  assign target_bank = bank;

  // lowest free context
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] dispatch_select;
  logic [5:0] dispatch_context;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      free[c] = context_state[c] == FREE;
    end
  end

  btl_find_first #(
    .WIDTH(CONTEXTS)
  ) u_first_free (
    .bits (free),
    .first(dispatch_select)
  );

  always_comb begin
    dispatch_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      dispatch_context = dispatch_context | (6'(c) & {6{dispatch_select[c]}});
    end
  end

  // context state
  logic child_reply;

  assign child_reply = reply_valid && reply_kind == REPLY_CHILD;

  logic wake_with_answer;

  // Taken care of in case an answer and the wake of its entry arrive together.
  assign wake_with_answer = wake_valid && miss_resp_accept && wake_entry == miss_resp_entry;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        context_state[c] <= FREE;
      end else begin
        case (context_state[c])
          FREE: begin
            if (dispatch_valid && dispatch_select[c]) begin
              context_state[c] <= dispatch_fault ? ERROR : STEP;
            end
          end
          STEP: begin
            if (pick[c]) begin
              context_state[c] <= BUSY;
            end
          end
          BUSY: begin
            if (reply_valid && reply_context == 6'(c)) begin
              case (reply_kind)
                REPLY_CHILD: context_state[c] <= STEP;
                REPLY_LEAF: context_state[c] <= DONE;
                default: context_state[c] <= MISS;
              endcase
            end
          end
          MISS: begin
            if (pick[c]) begin
              context_state[c] <= ASKED;
            end
          end
          ASKED: begin
            if (miss_resp_valid && miss_resp_context == 6'(c)) begin
              if (!miss_resp_accept) begin
                context_state[c] <= MISS;
              end else if (wake_with_answer) begin
                context_state[c] <= wake_error ? ERROR : STEP;
              end else begin
                context_state[c] <= PARKED;
              end
            end
          end
          PARKED: begin
            if (wake_valid && entry[c] == wake_entry) begin
              context_state[c] <= wake_error ? ERROR : STEP;
            end
          end
          ERROR: begin
            if (pick[c]) begin
              context_state[c] <= DONE;
            end
          end
          DONE: begin
            if (free_valid && free_context == 6'(c)) begin
              context_state[c] <= FREE;
            end
          end
          default: context_state[c] <= FREE;
        endcase
      end
    end
  end

  // miss queue
  // Only the context at the head is ever asked, so an accepted answer always
  // belongs to it. The head's one-hot select is a register, so that the picker
  // starts from flops.
  assign queue_push = reply_valid && reply_kind != REPLY_CHILD && reply_kind != REPLY_LEAF;
  assign queue_pop = miss_resp_valid && miss_resp_accept;
  assign queue_tail = queue_head + queue_count[5:0];
  assign queue_count_next = queue_count + 7'(queue_push) - 7'(queue_pop);

  always_comb begin
    if (queue_pop) begin
      head_context_next = queue_count == 7'd1 ? reply_context : miss_queue[queue_head + 6'd1];
    end else begin
      head_context_next = queue_count == 7'd0 ? reply_context : miss_queue[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_count <= '0;
      queue_first <= '0;
    end else begin
      queue_head <= queue_head + 6'(queue_pop);
      queue_count <= queue_count_next;
      for (int c = 0; c < CONTEXTS; c++) begin
        queue_first[c] <= queue_count_next != 7'd0 && head_context_next == 6'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      miss_queue[queue_tail] <= reply_context;
    end
  end

  // context flops
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_state[c] == FREE && dispatch_valid && dispatch_select[c]) begin
        tag[c] <= dispatch_query[Q_TAG +: 8];
        range[c] <= dispatch_query[Q_RANGE];
        lower_bound[c] <= dispatch_query[Q_LOWER_BOUND];
        root[c] <= 1'b1;
        woken[c] <= 1'b0;
      end

      if (context_state[c] == BUSY && reply_valid && reply_context == 6'(c)) begin
        woken[c] <= 1'b0;
        if (reply_kind == REPLY_CHILD) begin
          root[c] <= 1'b0;
          bank[c] <= reply_node[1:0];
        end
      end

      if (context_state[c] == ASKED && miss_resp_valid && miss_resp_context == 6'(c)) begin
        entry[c] <= miss_resp_entry;
        woken[c] <= wake_with_answer && !wake_error;
      end

      if (context_state[c] == PARKED && wake_valid && entry[c] == wake_entry) begin
        woken[c] <= !wake_error;
      end
    end
  end

  // regfiles
  logic dispatch_write;

  assign dispatch_write = dispatch_valid && |free;

  btl_rf_64x64 u_low_key_rf (
    .clk          (clk),
    .read_enable  (pick_step),
    .read_address (pick_context),
    .read_data    (issue_low_key),
    .write_enable (dispatch_write),
    .write_address(dispatch_context),
    .write_data   (dispatch_query[Q_LOW +: 64])
  );

  // A point query compares its low key on both sides.
  btl_rf_64x64 u_high_key_rf (
    .clk          (clk),
    .read_enable  (pick_step),
    .read_address (pick_context),
    .read_data    (issue_high_key),
    .write_enable (dispatch_write),
    .write_address(dispatch_context),
    .write_data   (dispatch_query[Q_RANGE] ? dispatch_query[Q_HIGH +: 64] : dispatch_query[Q_LOW +: 64])
  );

  // The upper half of the state word is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state_word;
  /* verilator lint_on UNUSEDSIGNAL */

  btl_rf_64x64 u_state_rf (
    .clk          (clk),
    .read_enable  (pick_step || pick_miss),
    .read_address (pick_context),
    .read_data    (state_word),
    .write_enable (child_reply),
    .write_address(reply_context),
    .write_data   ({32'd0, reply_node})
  );

  assign issue_node = state_word[31:0];

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_step <= 1'b0;
      issue_miss <= 1'b0;
    end else begin
      issue_step <= pick_step;
      issue_miss <= pick_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_step || pick_miss) begin
      issue_context <= pick_context;
      issue_bank <= pick_bank;
      issue_root <= root[pick_context];
      issue_woken <= woken[pick_context];
      issue_range <= range[pick_context];
      issue_lower_bound <= lower_bound[pick_context];
    end
  end

  // checks
  logic [CONTEXTS-1:0] reply_to_idle;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      reply_to_idle[c] = reply_valid && reply_context == 6'(c) && context_state[c] != BUSY;
    end
  end

  dispatch_has_room: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    !dispatch_valid || |free);

  reply_to_busy_context: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    !(|reply_to_idle));

  reply_kind_known: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    !reply_valid || reply_kind != 2'd3);

  // A regfile read of the word written in the same cycle returns undefined data.
  key_read_write_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    !(pick_step && dispatch_write && pick_context == dispatch_context));

  answer_to_queue_head: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    !miss_resp_valid || (queue_count != 7'd0 && miss_resp_context == miss_queue[queue_head]));

  queue_head_selected: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    queue_first == (queue_count == 7'd0 ? '0 : CONTEXTS'(1) << miss_queue[queue_head]));

  state_read_write_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    !((pick_step || pick_miss) && child_reply && pick_context == reply_context));

endmodule

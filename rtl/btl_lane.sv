// Lane partition: 64 query contexts and node cache bank lane_index
//
// The lane picks one of its contexts a cycle, reads its keys and node and
// sends the step out to the bank that holds the node, while its own bank
// serves steps from all four lanes. Replies come back to the context store,
// which either issues the next step, asks the tracker for a missing node or
// retires the query. Every port has its own flop. The fill bus comes from the
// top into every lane, so all four banks write a beat on the same cycle.
module btl_lane
  import btl_pkg::*;
(
  input  logic clk,
  input  logic lane_reset,
  input  logic [1:0] lane_index,

  // scan
  input  logic scan_en,
  // Chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  // configuration
  input  logic [31:0] tree_root,
  input  logic [7:0] tree_pinned,

  // dispatch
  input  logic disp_valid,
  input  logic disp_fault,
  // Opcode bits 7:2 are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUERY_W-1:0] disp_query,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic disp_release,

  // steps out
  output logic step_valid,
  output logic [1:0] step_bank,
  output logic [STEP_W-1:0] step_data,
  input  logic step_credit_valid,
  input  logic [1:0] step_credit_bank,

  // bank
  input  logic bank_valid,
  input  logic [1:0] bank_lane,
  input  logic [STEP_W-1:0] bank_data,
  output logic bank_reply_valid,
  output logic [1:0] bank_reply_lane,
  output logic [REPLY_W-1:0] bank_reply_data,

  // replies in
  input  logic reply_valid,
  input  logic [REPLY_W-1:0] reply_data,

  // tracker
  output logic miss_valid,
  output logic [5:0] miss_context,
  output logic [31:0] miss_node,
  input  logic miss_resp_valid,
  input  logic [5:0] miss_resp_context,
  input  logic miss_resp_accept,
  input  logic [3:0] miss_resp_entry,
  input  logic wake_valid,
  input  logic [3:0] wake_entry,
  input  logic wake_error,

  // results
  output logic result_valid,
  output logic [RESULT_W-1:0] result_data,
  input  logic result_credit,

  // fill bus
  input  logic fill_in_valid,
  input  logic [1:0] fill_in_kind,
  input  logic [1:0] fill_in_bank,
  input  logic [3:0] fill_in_entry,
  input  logic [1:0] fill_in_beat,
  input  logic fill_in_error,
  input  logic [31:0] fill_in_node,
  input  logic [8:0] fill_in_hold,
  input  logic [BEAT_BITS-1:0] fill_in_data,
  output logic [4:0] fill_free
);

  assign scan_out = '0;

  // input flops
  logic reset;
  logic [1:0] lane_index_q;
  logic [31:0] tree_root_q;
  logic [7:0] tree_pinned_q;
  logic disp_valid_q;
  logic disp_fault_q;
  logic step_credit_valid_q;
  logic [1:0] step_credit_bank_q;
  logic bank_valid_q;
  logic reply_valid_q;
  logic miss_resp_valid_q;
  logic [5:0] miss_resp_context_q;
  logic miss_resp_accept_q;
  logic [3:0] miss_resp_entry_q;
  logic wake_valid_q;
  logic [3:0] wake_entry_q;
  logic wake_error_q;
  logic result_credit_q;
  logic fill_valid_q;
  logic [1:0] fill_kind_q;
  logic [1:0] fill_bank_q;
  logic [3:0] fill_entry_q;
  logic [1:0] fill_beat_q;
  logic fill_error_q;
  logic [31:0] fill_node_q;
  logic [8:0] fill_hold_q;
  logic [BEAT_BITS-1:0] fill_data_q;

  always_ff @(posedge clk) begin
    reset <= lane_reset;
    lane_index_q <= lane_index;
    tree_root_q <= tree_root;
    tree_pinned_q <= tree_pinned;
    disp_valid_q <= disp_valid;
    disp_fault_q <= disp_fault;
    step_credit_valid_q <= step_credit_valid;
    step_credit_bank_q <= step_credit_bank;
    bank_valid_q <= bank_valid;
    reply_valid_q <= reply_valid;
    miss_resp_valid_q <= miss_resp_valid;
    miss_resp_context_q <= miss_resp_context;
    miss_resp_accept_q <= miss_resp_accept;
    miss_resp_entry_q <= miss_resp_entry;
    wake_valid_q <= wake_valid;
    wake_entry_q <= wake_entry;
    wake_error_q <= wake_error;
    result_credit_q <= result_credit;
    fill_valid_q <= fill_in_valid;
  end

  // wide input flops, clocked only with their valid
  logic disp_clk;
  logic bank_clk;
  logic reply_clk;
  logic fill_clk;
  logic [Q_LOWER_BOUND:0] disp_query_q;
  logic [1:0] bank_lane_q;
  logic [STEP_W-1:0] bank_data_q;
  logic [REPLY_W-1:0] reply_data_q;

  btl_clock_gate u_disp_gate (
    .clk      (clk),
    .enable   (disp_valid),
    .scan_en  (scan_en),
    .gated_clk(disp_clk)
  );

  btl_clock_gate u_bank_gate (
    .clk      (clk),
    .enable   (bank_valid),
    .scan_en  (scan_en),
    .gated_clk(bank_clk)
  );

  btl_clock_gate u_reply_gate (
    .clk      (clk),
    .enable   (reply_valid),
    .scan_en  (scan_en),
    .gated_clk(reply_clk)
  );

  btl_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_in_valid),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_query_q <= disp_query[Q_LOWER_BOUND:0];
  end

  always_ff @(posedge bank_clk) begin
    bank_lane_q <= bank_lane;
    bank_data_q <= bank_data;
  end

  always_ff @(posedge reply_clk) begin
    reply_data_q <= reply_data;
  end

  always_ff @(posedge fill_clk) begin
    fill_kind_q <= fill_in_kind;
    fill_bank_q <= fill_in_bank;
    fill_entry_q <= fill_in_entry;
    fill_beat_q <= fill_in_beat;
    fill_error_q <= fill_in_error;
    fill_node_q <= fill_in_node;
    fill_hold_q <= fill_in_hold;
    fill_data_q <= fill_in_data;
  end

  // reply decode
  logic [1:0] reply_kind;
  logic leaf_reply;

  assign reply_kind = reply_data_q[P_KIND +: 2];
  assign leaf_reply = reply_valid_q && reply_kind == REPLY_LEAF;

  // contexts
  logic [CONTEXTS-1:0] step_request;
  logic [CONTEXTS-1:0] miss_request;
  logic [CONTEXTS-1:0] error_request;
  logic [CONTEXTS-1:0] root_step;
  logic [1:0] target_bank [CONTEXTS];
  logic [CONTEXTS-1:0] pick;
  logic reserve;
  logic pick_step;
  logic pick_miss;
  logic pick_error;
  logic [5:0] pick_context;
  logic [1:0] pick_bank;
  logic retire_space;
  logic issue_step;
  logic issue_miss;
  logic [5:0] issue_context;
  logic [1:0] issue_bank;
  logic issue_root;
  logic issue_woken;
  logic issue_range;
  logic issue_lower_bound;
  logic [63:0] issue_low_key;
  logic [63:0] issue_high_key;
  logic [31:0] issue_node;
  logic send;
  logic [5:0] send_context;
  logic [RESULT_W-1:0] result;
  logic [7:0] tag [CONTEXTS];

  btl_picker u_picker (
    .clk           (clk),
    .reset         (reset),
    .step_request  (step_request),
    .miss_request  (miss_request),
    .error_request (error_request),
    .root_step     (root_step),
    .target_bank   (target_bank),
    .credit_valid  (step_credit_valid_q),
    .credit_bank   (step_credit_bank_q),
    .miss_answered (miss_resp_valid_q),
    .retire_space  (retire_space),
    .pick          (pick),
    .reserve       (reserve),
    .pick_step_q   (pick_step),
    .pick_miss_q   (pick_miss),
    .pick_error_q  (pick_error),
    .pick_context_q(pick_context),
    .pick_bank_q   (pick_bank)
  );

  btl_context_store u_context_store (
    .clk              (clk),
    .reset            (reset),
    .dispatch_valid   (disp_valid_q),
    .dispatch_fault   (disp_fault_q),
    .dispatch_query   (disp_query_q),
    .step_request     (step_request),
    .miss_request     (miss_request),
    .error_request    (error_request),
    .root_step        (root_step),
    .target_bank      (target_bank),
    .pick             (pick),
    .pick_step        (pick_step),
    .pick_miss        (pick_miss),
    .pick_context     (pick_context),
    .pick_bank        (pick_bank),
    .issue_step       (issue_step),
    .issue_miss       (issue_miss),
    .issue_context    (issue_context),
    .issue_bank       (issue_bank),
    .issue_root       (issue_root),
    .issue_woken      (issue_woken),
    .issue_range      (issue_range),
    .issue_lower_bound(issue_lower_bound),
    .issue_low_key    (issue_low_key),
    .issue_high_key   (issue_high_key),
    .issue_node       (issue_node),
    .reply_valid      (reply_valid_q),
    .reply_context    (reply_data_q[P_CONTEXT +: 6]),
    .reply_kind       (reply_kind),
    .reply_node       (reply_data_q[P_NODE +: 32]),
    .miss_resp_valid  (miss_resp_valid_q),
    .miss_resp_context(miss_resp_context_q),
    .miss_resp_accept (miss_resp_accept_q),
    .miss_resp_entry  (miss_resp_entry_q),
    .wake_valid       (wake_valid_q),
    .wake_entry       (wake_entry_q),
    .wake_error       (wake_error_q),
    .free_valid       (send),
    .free_context     (send_context),
    .tag              (tag)
  );

  btl_retire u_retire (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .leaf_valid    (leaf_reply),
    .leaf_context  (reply_data_q[P_CONTEXT +: 6]),
    .leaf_mask     (reply_data_q[P_MASK +: KEYS]),
    .leaf_value    (reply_data_q[P_VALUE +: 32]),
    .leaf_cursor   (reply_data_q[P_CURSOR +: 32]),
    .leaf_node     (reply_data_q[P_NODE +: 32]),
    .leaf_continues(reply_data_q[P_CONTINUES]),
    .error_valid   (pick_error),
    .error_context (pick_context),
    .reserve       (reserve),
    .give_back     (reply_valid_q && !leaf_reply),
    .space         (retire_space),
    .result_credit (result_credit_q),
    .tag           (tag),
    .send          (send),
    .send_context  (send_context),
    .result        (result)
  );

  // bank
  logic bank_out_valid;
  logic [1:0] bank_out_lane;
  logic [REPLY_W-1:0] bank_out_data;
  logic [4:0] free_slots;

  btl_bank u_bank (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lane_index (lane_index_q),
    .tree_pinned(tree_pinned_q),
    .step_valid (bank_valid_q),
    .step_lane  (bank_lane_q),
    .step_data  (bank_data_q),
    .reply_valid(bank_out_valid),
    .reply_lane (bank_out_lane),
    .reply_data (bank_out_data),
    .fill_valid (fill_valid_q),
    .fill_kind  (fill_kind_q),
    .fill_bank  (fill_bank_q),
    .fill_entry (fill_entry_q),
    .fill_beat  (fill_beat_q),
    .fill_error (fill_error_q),
    .fill_node  (fill_node_q),
    .fill_hold  (fill_hold_q),
    .fill_data  (fill_data_q),
    .fill_free  (free_slots)
  );

  // output flops
  logic step_clk;
  logic result_clk;
  logic bank_reply_clk;
  logic [31:0] step_node;

  assign step_node = issue_root ? tree_root_q : issue_node;

  btl_clock_gate u_step_gate (
    .clk      (clk),
    .enable   (issue_step),
    .scan_en  (scan_en),
    .gated_clk(step_clk)
  );

  btl_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (send),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  btl_clock_gate u_bank_reply_gate (
    .clk      (clk),
    .enable   (bank_out_valid),
    .scan_en  (scan_en),
    .gated_clk(bank_reply_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      miss_valid <= 1'b0;
      bank_reply_valid <= 1'b0;
      result_valid <= 1'b0;
      disp_release <= 1'b0;
    end else begin
      step_valid <= issue_step;
      miss_valid <= issue_miss;
      bank_reply_valid <= bank_out_valid;
      result_valid <= send;
      disp_release <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_miss) begin
      miss_context <= issue_context;
      miss_node <= issue_node;
    end
    fill_free <= free_slots;
  end

  always_ff @(posedge step_clk) begin
    step_bank <= issue_bank;
    step_data <= {issue_high_key, issue_low_key, issue_lower_bound, issue_range,
                  issue_woken, issue_root, step_node, issue_context};
  end

  always_ff @(posedge result_clk) begin
    result_data <= result;
  end

  always_ff @(posedge bank_reply_clk) begin
    bank_reply_lane <= bank_out_lane;
    bank_reply_data <= bank_out_data;
  end

endmodule

// Bench copy of the tile with a boundary monitor beside every lane,
// written by tb/make_tile_shell.py from rtl/btl_tile.sv. Do not edit.
module btl_tile_shell
  import btl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  input  logic query_valid,
  output logic query_ready,
  input  logic [QUERY_W-1:0] query_data,

  output logic result_valid,
  input  logic result_ready,
  output logic [RESULT_W-1:0] result_data,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [3:0] axi_arid,
  output logic [39:0] axi_araddr,
  output logic [7:0] axi_arlen,
  output logic [2:0] axi_arsize,
  output logic [1:0] axi_arburst,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [3:0] axi_rid,
  input  logic [BEAT_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  // The tile counts three beats for each ID and does not read RLAST.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic scan_en,
  // Chains 16 to 20 are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out
);

  // resets
  logic reset_n;
  logic cfg_reset_n;
  logic [LANES-1:0] lane_reset_q;

  btl_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_n_out(reset_n)
  );

  // The register port handshake is reset by either reset, so that cfg_ack
  // falls at once with rst_n as well.
  btl_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .reset_n_in (cfg_rst_n & rst_n),
    .reset_n_out(cfg_reset_n)
  );

  always_ff @(posedge clk) begin
    lane_reset_q <= {LANES{~reset_n}};
  end

  // lane signals
  logic [LANES-1:0] disp_valid;
  logic disp_fault;
  logic [QUERY_W-1:0] disp_query;
  logic [LANES-1:0] disp_release;

  logic [LANES-1:0] step_valid;
  logic [LANES-1:0][1:0] step_bank;
  logic [LANES-1:0][STEP_W-1:0] step_data;
  logic [LANES-1:0] step_credit_valid;
  logic [LANES-1:0][1:0] step_credit_bank;
  logic [LANES-1:0] bank_valid;
  logic [LANES-1:0][1:0] bank_lane;
  logic [LANES-1:0][STEP_W-1:0] bank_data;

  logic [LANES-1:0] bank_reply_valid;
  logic [LANES-1:0][1:0] bank_reply_lane;
  logic [LANES-1:0][REPLY_W-1:0] bank_reply_data;
  logic [LANES-1:0] reply_valid;
  logic [LANES-1:0][REPLY_W-1:0] reply_data;

  logic [LANES-1:0] miss_valid;
  logic [LANES-1:0][5:0] miss_context;
  logic [LANES-1:0][31:0] miss_node;
  logic [LANES-1:0] miss_resp_valid;
  logic [5:0] miss_resp_context;
  logic miss_resp_accept;
  logic [3:0] miss_resp_entry;
  logic wake_valid;
  logic [3:0] wake_entry;
  logic wake_error;

  logic [LANES-1:0] lane_result_valid;
  logic [LANES-1:0][RESULT_W-1:0] lane_result_data;
  logic [LANES-1:0] result_credit;

  logic [LANES-1:0][4:0] fill_free;
  logic [LANES-1:0] fill_load;
  logic [LANES-1:0] second_pass;

  // fill bus, from one top register to every lane
  logic top_fill_valid;
  logic [1:0] top_fill_kind;
  logic [1:0] top_fill_bank;
  logic [3:0] top_fill_entry;
  logic [1:0] top_fill_beat;
  logic top_fill_error;
  logic [31:0] top_fill_node;
  logic [8:0] top_fill_hold;
  logic [BEAT_BITS-1:0] top_fill_data;


  // configuration
  logic [31:0] tree_base_page;
  logic [31:0] tree_root;
  logic [7:0] tree_pinned;
  logic tree_valid;
  logic preload_start;
  logic preload_done;
  logic preload_error;

  // register port
  logic csr_access;
  logic csr_write;
  logic [15:0] csr_address;
  logic [31:0] csr_write_data;
  logic [31:0] csr_read_data;

  btl_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .clk        (clk),
    .reset_n    (reset_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .access     (csr_access),
    .write      (csr_write),
    .address    (csr_address),
    .write_data (csr_write_data),
    .read_data  (csr_read_data)
  );

  // query and result ports
  logic intake_ready;
  logic buffer_result_valid;
  logic reserve;
  logic reserve_ready;

  // The handshake outputs are forced low by the synchronizer's output, which
  // falls with rst_n before any clock edge.
  assign query_ready = intake_ready & reset_n;
  assign result_valid = buffer_result_valid & reset_n;

  btl_csr u_csr (
    .clk           (clk),
    .reset_n       (reset_n),
    .access        (csr_access),
    .write         (csr_write),
    .address       (csr_address),
    .write_data    (csr_write_data),
    .read_data     (csr_read_data),
    .query_accept  (query_valid & query_ready),
    .result_accept (result_valid & result_ready),
    .tree_base_page(tree_base_page),
    .tree_root     (tree_root),
    .tree_pinned   (tree_pinned),
    .tree_valid    (tree_valid),
    .preload_start (preload_start),
    .preload_done  (preload_done),
    .preload_error (preload_error)
  );

  btl_intake u_intake (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .query_valid  (query_valid),
    .query_ready  (intake_ready),
    .query_data   (query_data),
    .tree_valid   (tree_valid),
    .reserve_ready(reserve_ready),
    .reserve      (reserve),
    .disp_valid   (disp_valid),
    .disp_fault   (disp_fault),
    .disp_query   (disp_query),
    .disp_release (disp_release)
  );

  btl_result u_result (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .lane_result_valid(lane_result_valid),
    .lane_result_data (lane_result_data),
    .result_credit    (result_credit),
    .result_valid     (buffer_result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .reserve          (reserve),
    .reserve_ready    (reserve_ready)
  );

  // crossbars
  btl_step_xbar u_step_xbar (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .step_valid       (step_valid),
    .step_bank        (step_bank),
    .step_data        (step_data),
    .step_credit_valid(step_credit_valid),
    .step_credit_bank (step_credit_bank),
    .fill_load        (fill_load),
    .second_pass      (second_pass),
    .bank_valid       (bank_valid),
    .bank_lane        (bank_lane),
    .bank_data        (bank_data)
  );

  btl_reply_xbar u_reply_xbar (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .bank_reply_valid(bank_reply_valid),
    .bank_reply_lane (bank_reply_lane),
    .bank_reply_data (bank_reply_data),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data)
  );

  // tracker and AXI read port
  logic tracker_arvalid;
  logic tracker_rready;

  assign axi_arvalid = tracker_arvalid & reset_n;
  assign axi_rready = tracker_rready & reset_n;
  assign axi_arlen = 8'd2;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'd1;

  btl_tracker u_tracker (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .tree_base_page   (tree_base_page),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .preload_start    (preload_start),
    .preload_done     (preload_done),
    .preload_error    (preload_error),
    .miss_valid       (miss_valid),
    .miss_context     (miss_context),
    .miss_node        (miss_node),
    .miss_resp_valid  (miss_resp_valid),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .axi_arvalid      (tracker_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (tracker_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .fill_free        (fill_free),
    .fill_valid       (top_fill_valid),
    .fill_kind        (top_fill_kind),
    .fill_bank        (top_fill_bank),
    .fill_entry       (top_fill_entry),
    .fill_beat        (top_fill_beat),
    .fill_error       (top_fill_error),
    .fill_node        (top_fill_node),
    .fill_hold        (top_fill_hold),
    .fill_data        (top_fill_data),
    .fill_load        (fill_load),
    .second_pass      (second_pass)
  );

  // scan port stages
  // Every chain starts and ends on a flop beside the scan pins at the west
  // end, because the lanes and the top region lie up to 700 um away, more
  // than a port's share of the cycle covers. Chains 16 to 20 are stitched to
  // these flops in layout, so their far ends are tied low here.
  logic [15:0] lane_scan_out;
  logic [19:0] scan_out_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] scan_in_q;
  logic scan_in_cfg_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic scan_out_cfg_q;

  always_ff @(posedge clk) begin
    scan_in_q <= scan_in[19:0];
    scan_out_q <= {4'b0000, lane_scan_out};
  end

  always_ff @(posedge cfg_clk) begin
    scan_in_cfg_q <= scan_in[20];
    scan_out_cfg_q <= 1'b0;
  end

  assign scan_out = {scan_out_cfg_q, scan_out_q};

  // lanes
  /* verilator lint_off PINCONNECTEMPTY */
  btl_lane u_lane0 (
    .clk              (clk),
    .lane_reset       (lane_reset_q[0]),
    .lane_index       (2'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in_q[3:0]),
    .scan_out         (lane_scan_out[3:0]),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .disp_valid       (disp_valid[0]),
    .disp_fault       (disp_fault),
    .disp_query       (disp_query),
    .disp_release     (disp_release[0]),
    .step_valid       (step_valid[0]),
    .step_bank        (step_bank[0]),
    .step_data        (step_data[0]),
    .step_credit_valid(step_credit_valid[0]),
    .step_credit_bank (step_credit_bank[0]),
    .bank_valid       (bank_valid[0]),
    .bank_lane        (bank_lane[0]),
    .bank_data        (bank_data[0]),
    .bank_reply_valid (bank_reply_valid[0]),
    .bank_reply_lane  (bank_reply_lane[0]),
    .bank_reply_data  (bank_reply_data[0]),
    .reply_valid      (reply_valid[0]),
    .reply_data       (reply_data[0]),
    .miss_valid       (miss_valid[0]),
    .miss_context     (miss_context[0]),
    .miss_node        (miss_node[0]),
    .miss_resp_valid  (miss_resp_valid[0]),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .result_valid     (lane_result_valid[0]),
    .result_data      (lane_result_data[0]),
    .result_credit    (result_credit[0]),
    .fill_in_valid    (top_fill_valid),
    .fill_in_kind     (top_fill_kind),
    .fill_in_bank     (top_fill_bank),
    .fill_in_entry    (top_fill_entry),
    .fill_in_beat     (top_fill_beat),
    .fill_in_error    (top_fill_error),
    .fill_in_node     (top_fill_node),
    .fill_in_hold     (top_fill_hold),
    .fill_in_data     (top_fill_data),
    .fill_free        (fill_free[0])
  );

  btl_lane_monitor u_lane0_monitor (
    .clk              (clk),
    .lane_reset       (lane_reset_q[0]),
    .lane_index       (2'd0),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .disp_valid       (disp_valid[0]),
    .disp_fault       (disp_fault),
    .disp_query       (disp_query),
    .step_valid       (step_valid[0]),
    .step_bank        (step_bank[0]),
    .step_data        (step_data[0]),
    .step_credit_valid(step_credit_valid[0]),
    .step_credit_bank (step_credit_bank[0]),
    .bank_valid       (bank_valid[0]),
    .bank_lane        (bank_lane[0]),
    .bank_data        (bank_data[0]),
    .bank_reply_valid (bank_reply_valid[0]),
    .bank_reply_lane  (bank_reply_lane[0]),
    .bank_reply_data  (bank_reply_data[0]),
    .reply_valid      (reply_valid[0]),
    .reply_data       (reply_data[0]),
    .miss_valid       (miss_valid[0]),
    .miss_context     (miss_context[0]),
    .miss_node        (miss_node[0]),
    .miss_resp_valid  (miss_resp_valid[0]),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .result_valid     (lane_result_valid[0]),
    .result_credit    (result_credit[0]),
    .fill_in_valid    (top_fill_valid),
    .fill_in_kind     (top_fill_kind),
    .fill_in_bank     (top_fill_bank),
    .fill_in_entry    (top_fill_entry),
    .fill_in_beat     (top_fill_beat),
    .fill_in_error    (top_fill_error),
    .fill_in_node     (top_fill_node),
    .fill_in_hold     (top_fill_hold),
    .fill_free        (fill_free[0])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  btl_lane u_lane1 (
    .clk              (clk),
    .lane_reset       (lane_reset_q[1]),
    .lane_index       (2'd1),
    .scan_en          (scan_en),
    .scan_in          (scan_in_q[7:4]),
    .scan_out         (lane_scan_out[7:4]),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .disp_valid       (disp_valid[1]),
    .disp_fault       (disp_fault),
    .disp_query       (disp_query),
    .disp_release     (disp_release[1]),
    .step_valid       (step_valid[1]),
    .step_bank        (step_bank[1]),
    .step_data        (step_data[1]),
    .step_credit_valid(step_credit_valid[1]),
    .step_credit_bank (step_credit_bank[1]),
    .bank_valid       (bank_valid[1]),
    .bank_lane        (bank_lane[1]),
    .bank_data        (bank_data[1]),
    .bank_reply_valid (bank_reply_valid[1]),
    .bank_reply_lane  (bank_reply_lane[1]),
    .bank_reply_data  (bank_reply_data[1]),
    .reply_valid      (reply_valid[1]),
    .reply_data       (reply_data[1]),
    .miss_valid       (miss_valid[1]),
    .miss_context     (miss_context[1]),
    .miss_node        (miss_node[1]),
    .miss_resp_valid  (miss_resp_valid[1]),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .result_valid     (lane_result_valid[1]),
    .result_data      (lane_result_data[1]),
    .result_credit    (result_credit[1]),
    .fill_in_valid    (top_fill_valid),
    .fill_in_kind     (top_fill_kind),
    .fill_in_bank     (top_fill_bank),
    .fill_in_entry    (top_fill_entry),
    .fill_in_beat     (top_fill_beat),
    .fill_in_error    (top_fill_error),
    .fill_in_node     (top_fill_node),
    .fill_in_hold     (top_fill_hold),
    .fill_in_data     (top_fill_data),
    .fill_free        (fill_free[1])
  );

  btl_lane_monitor u_lane1_monitor (
    .clk              (clk),
    .lane_reset       (lane_reset_q[1]),
    .lane_index       (2'd1),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .disp_valid       (disp_valid[1]),
    .disp_fault       (disp_fault),
    .disp_query       (disp_query),
    .step_valid       (step_valid[1]),
    .step_bank        (step_bank[1]),
    .step_data        (step_data[1]),
    .step_credit_valid(step_credit_valid[1]),
    .step_credit_bank (step_credit_bank[1]),
    .bank_valid       (bank_valid[1]),
    .bank_lane        (bank_lane[1]),
    .bank_data        (bank_data[1]),
    .bank_reply_valid (bank_reply_valid[1]),
    .bank_reply_lane  (bank_reply_lane[1]),
    .bank_reply_data  (bank_reply_data[1]),
    .reply_valid      (reply_valid[1]),
    .reply_data       (reply_data[1]),
    .miss_valid       (miss_valid[1]),
    .miss_context     (miss_context[1]),
    .miss_node        (miss_node[1]),
    .miss_resp_valid  (miss_resp_valid[1]),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .result_valid     (lane_result_valid[1]),
    .result_credit    (result_credit[1]),
    .fill_in_valid    (top_fill_valid),
    .fill_in_kind     (top_fill_kind),
    .fill_in_bank     (top_fill_bank),
    .fill_in_entry    (top_fill_entry),
    .fill_in_beat     (top_fill_beat),
    .fill_in_error    (top_fill_error),
    .fill_in_node     (top_fill_node),
    .fill_in_hold     (top_fill_hold),
    .fill_free        (fill_free[1])
  );

  btl_lane u_lane2 (
    .clk              (clk),
    .lane_reset       (lane_reset_q[2]),
    .lane_index       (2'd2),
    .scan_en          (scan_en),
    .scan_in          (scan_in_q[11:8]),
    .scan_out         (lane_scan_out[11:8]),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .disp_valid       (disp_valid[2]),
    .disp_fault       (disp_fault),
    .disp_query       (disp_query),
    .disp_release     (disp_release[2]),
    .step_valid       (step_valid[2]),
    .step_bank        (step_bank[2]),
    .step_data        (step_data[2]),
    .step_credit_valid(step_credit_valid[2]),
    .step_credit_bank (step_credit_bank[2]),
    .bank_valid       (bank_valid[2]),
    .bank_lane        (bank_lane[2]),
    .bank_data        (bank_data[2]),
    .bank_reply_valid (bank_reply_valid[2]),
    .bank_reply_lane  (bank_reply_lane[2]),
    .bank_reply_data  (bank_reply_data[2]),
    .reply_valid      (reply_valid[2]),
    .reply_data       (reply_data[2]),
    .miss_valid       (miss_valid[2]),
    .miss_context     (miss_context[2]),
    .miss_node        (miss_node[2]),
    .miss_resp_valid  (miss_resp_valid[2]),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .result_valid     (lane_result_valid[2]),
    .result_data      (lane_result_data[2]),
    .result_credit    (result_credit[2]),
    .fill_in_valid    (top_fill_valid),
    .fill_in_kind     (top_fill_kind),
    .fill_in_bank     (top_fill_bank),
    .fill_in_entry    (top_fill_entry),
    .fill_in_beat     (top_fill_beat),
    .fill_in_error    (top_fill_error),
    .fill_in_node     (top_fill_node),
    .fill_in_hold     (top_fill_hold),
    .fill_in_data     (top_fill_data),
    .fill_free        (fill_free[2])
  );

  btl_lane_monitor u_lane2_monitor (
    .clk              (clk),
    .lane_reset       (lane_reset_q[2]),
    .lane_index       (2'd2),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .disp_valid       (disp_valid[2]),
    .disp_fault       (disp_fault),
    .disp_query       (disp_query),
    .step_valid       (step_valid[2]),
    .step_bank        (step_bank[2]),
    .step_data        (step_data[2]),
    .step_credit_valid(step_credit_valid[2]),
    .step_credit_bank (step_credit_bank[2]),
    .bank_valid       (bank_valid[2]),
    .bank_lane        (bank_lane[2]),
    .bank_data        (bank_data[2]),
    .bank_reply_valid (bank_reply_valid[2]),
    .bank_reply_lane  (bank_reply_lane[2]),
    .bank_reply_data  (bank_reply_data[2]),
    .reply_valid      (reply_valid[2]),
    .reply_data       (reply_data[2]),
    .miss_valid       (miss_valid[2]),
    .miss_context     (miss_context[2]),
    .miss_node        (miss_node[2]),
    .miss_resp_valid  (miss_resp_valid[2]),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .result_valid     (lane_result_valid[2]),
    .result_credit    (result_credit[2]),
    .fill_in_valid    (top_fill_valid),
    .fill_in_kind     (top_fill_kind),
    .fill_in_bank     (top_fill_bank),
    .fill_in_entry    (top_fill_entry),
    .fill_in_beat     (top_fill_beat),
    .fill_in_error    (top_fill_error),
    .fill_in_node     (top_fill_node),
    .fill_in_hold     (top_fill_hold),
    .fill_free        (fill_free[2])
  );

  /* verilator lint_off PINCONNECTEMPTY */
  btl_lane u_lane3 (
    .clk              (clk),
    .lane_reset       (lane_reset_q[3]),
    .lane_index       (2'd3),
    .scan_en          (scan_en),
    .scan_in          (scan_in_q[15:12]),
    .scan_out         (lane_scan_out[15:12]),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .disp_valid       (disp_valid[3]),
    .disp_fault       (disp_fault),
    .disp_query       (disp_query),
    .disp_release     (disp_release[3]),
    .step_valid       (step_valid[3]),
    .step_bank        (step_bank[3]),
    .step_data        (step_data[3]),
    .step_credit_valid(step_credit_valid[3]),
    .step_credit_bank (step_credit_bank[3]),
    .bank_valid       (bank_valid[3]),
    .bank_lane        (bank_lane[3]),
    .bank_data        (bank_data[3]),
    .bank_reply_valid (bank_reply_valid[3]),
    .bank_reply_lane  (bank_reply_lane[3]),
    .bank_reply_data  (bank_reply_data[3]),
    .reply_valid      (reply_valid[3]),
    .reply_data       (reply_data[3]),
    .miss_valid       (miss_valid[3]),
    .miss_context     (miss_context[3]),
    .miss_node        (miss_node[3]),
    .miss_resp_valid  (miss_resp_valid[3]),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .result_valid     (lane_result_valid[3]),
    .result_data      (lane_result_data[3]),
    .result_credit    (result_credit[3]),
    .fill_in_valid    (top_fill_valid),
    .fill_in_kind     (top_fill_kind),
    .fill_in_bank     (top_fill_bank),
    .fill_in_entry    (top_fill_entry),
    .fill_in_beat     (top_fill_beat),
    .fill_in_error    (top_fill_error),
    .fill_in_node     (top_fill_node),
    .fill_in_hold     (top_fill_hold),
    .fill_in_data     (top_fill_data),
    .fill_free        (fill_free[3])
  );

  btl_lane_monitor u_lane3_monitor (
    .clk              (clk),
    .lane_reset       (lane_reset_q[3]),
    .lane_index       (2'd3),
    .tree_root        (tree_root),
    .tree_pinned      (tree_pinned),
    .disp_valid       (disp_valid[3]),
    .disp_fault       (disp_fault),
    .disp_query       (disp_query),
    .step_valid       (step_valid[3]),
    .step_bank        (step_bank[3]),
    .step_data        (step_data[3]),
    .step_credit_valid(step_credit_valid[3]),
    .step_credit_bank (step_credit_bank[3]),
    .bank_valid       (bank_valid[3]),
    .bank_lane        (bank_lane[3]),
    .bank_data        (bank_data[3]),
    .bank_reply_valid (bank_reply_valid[3]),
    .bank_reply_lane  (bank_reply_lane[3]),
    .bank_reply_data  (bank_reply_data[3]),
    .reply_valid      (reply_valid[3]),
    .reply_data       (reply_data[3]),
    .miss_valid       (miss_valid[3]),
    .miss_context     (miss_context[3]),
    .miss_node        (miss_node[3]),
    .miss_resp_valid  (miss_resp_valid[3]),
    .miss_resp_context(miss_resp_context),
    .miss_resp_accept (miss_resp_accept),
    .miss_resp_entry  (miss_resp_entry),
    .wake_valid       (wake_valid),
    .wake_entry       (wake_entry),
    .wake_error       (wake_error),
    .result_valid     (lane_result_valid[3]),
    .result_credit    (result_credit[3]),
    .fill_in_valid    (top_fill_valid),
    .fill_in_kind     (top_fill_kind),
    .fill_in_bank     (top_fill_bank),
    .fill_in_entry    (top_fill_entry),
    .fill_in_beat     (top_fill_beat),
    .fill_in_error    (top_fill_error),
    .fill_in_node     (top_fill_node),
    .fill_in_hold     (top_fill_hold),
    .fill_free        (fill_free[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule

// Configuration and status registers
module btl_csr
  import btl_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic access,
  input  logic write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic query_accept,
  input  logic result_accept,

  output logic [31:0] tree_base_page,
  output logic [31:0] tree_root,
  output logic [7:0] tree_pinned,
  output logic tree_valid,

  output logic preload_start,
  input  logic preload_done,
  input  logic preload_error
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

  localparam logic [31:0] ID_VALUE = 32'h4254_4C31;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_TREE_BASE_LO = 6'h04;
  localparam logic [5:0] ADDRESS_TREE_BASE_HI = 6'h05;
  localparam logic [5:0] ADDRESS_ROOT = 6'h06;
  localparam logic [5:0] ADDRESS_PINNED = 6'h07;

  logic [23:0] base_low;
  logic [7:0] base_high;
  logic [31:0] root;
  logic [7:0] pinned;
  logic tree_valid_q;
  logic preload_busy;
  logic refused;
  logic preload_failed;
  logic [9:0] query_count;
  logic query_accept_q;
  logic result_accept_q;
  logic idle;

  logic in_range;
  logic [5:0] word;
  logic write_any;
  logic write_control;
  logic write_status;
  logic write_base_low;
  logic write_base_high;
  logic write_root;
  logic write_pinned;
  logic tree_write;
  logic taken;
  logic refuse;
  logic start;

  assign in_range = address[15:8] == '0;
  assign word = address[7:2];

  // queries in the tile
  // Both accepts come from port pins, so they are registered before the
  // count. A query in its register already makes the tile busy, and a result
  // in its register already counts as gone, so the tile turns idle in the
  // same cycle as at 1.0 GHz.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_accept_q <= 1'b0;
      result_accept_q <= 1'b0;
      query_count <= '0;
    end else begin
      query_accept_q <= query_accept;
      result_accept_q <= result_accept;
      query_count <= query_count + 10'(query_accept_q) - 10'(result_accept_q);
    end
  end

  assign idle = (query_count == 10'(result_accept_q)) & ~query_accept_q & ~preload_busy;

  // write decode
  assign write_any = access & write & in_range;
  assign write_control = write_any && word == ADDRESS_CONTROL;
  assign write_status = write_any && word == ADDRESS_STATUS;
  assign write_base_low = write_any && word == ADDRESS_TREE_BASE_LO;
  assign write_base_high = write_any && word == ADDRESS_TREE_BASE_HI;
  assign write_root = write_any && word == ADDRESS_ROOT;
  assign write_pinned = write_any && word == ADDRESS_PINNED;

  assign tree_write = write_base_low | write_base_high | write_root | write_pinned;
  assign taken = idle;
  assign refuse = (tree_write | write_control) & ~idle;
  assign start = write_control & taken & write_data[0];

  // tree configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_low <= '0;
      base_high <= '0;
      root <= '0;
      pinned <= '0;
    end else if (taken) begin
      if (write_base_low) begin
        base_low <= write_data[31:8];
      end
      if (write_base_high) begin
        base_high <= write_data[7:0];
      end
      if (write_root) begin
        root <= write_data;
      end
      if (write_pinned) begin
        pinned <= (write_data[7:0] > 8'(PINNED_MAX)) ? 8'(PINNED_MAX) : write_data[7:0];
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tree_valid_q <= 1'b0;
      preload_busy <= 1'b0;
      refused <= 1'b0;
      preload_failed <= 1'b0;
    end else begin
      if (start) begin
        preload_busy <= 1'b1;
      end else if (preload_done) begin
        preload_busy <= 1'b0;
      end

      if (start || (tree_write && taken)) begin
        tree_valid_q <= 1'b0;
      end else if (preload_done && !preload_error) begin
        tree_valid_q <= 1'b1;
      end

      // a set in the same cycle as a clear wins
      if (refuse) begin
        refused <= 1'b1;
      end else if (write_status && write_data[8]) begin
        refused <= 1'b0;
      end

      if (preload_done && preload_error) begin
        preload_failed <= 1'b1;
      end else if (write_status && write_data[9]) begin
        preload_failed <= 1'b0;
      end
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    if (in_range) begin
      case (word)
        ADDRESS_ID: read_data = ID_VALUE;
        ADDRESS_STATUS: read_data = {22'd0, preload_failed, refused, 5'd0, preload_busy, tree_valid_q, idle};
        ADDRESS_TREE_BASE_LO: read_data = {base_low, 8'd0};
        ADDRESS_TREE_BASE_HI: read_data = {24'd0, base_high};
        ADDRESS_ROOT: read_data = root;
        ADDRESS_PINNED: read_data = {24'd0, pinned};
        default: read_data = '0;
      endcase
    end
  end

  assign tree_base_page = {base_high, base_low};
  assign tree_root = root;
  assign tree_pinned = pinned;
  assign tree_valid = tree_valid_q;
  assign preload_start = start;

  preload_only_when_busy: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(preload_done && !preload_busy));
  result_after_query: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(result_accept_q && !query_accept_q && query_count == '0));

endmodule

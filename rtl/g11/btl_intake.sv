// Intake buffer and query dispatch
//
// A query is taken into a port register and enters a 256-deep FIFO in six
// regfiles in the next cycle. Queries leave the FIFO one a cycle, round-robin
// over the lanes that have a free context, whenever the result buffer can
// reserve a place for them. The front of the FIFO is a head register plus the
// regfile read in flight, and a query that finds the FIFO empty is written
// straight into the head register and dispatched in the cycle after.
module btl_intake
  import btl_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic query_valid,
  output logic query_ready,
  input  logic [QUERY_W-1:0] query_data,

  input  logic tree_valid,
  input  logic reserve_ready,
  output logic reserve,

  output logic [LANES-1:0] disp_valid,
  output logic disp_fault,
  output logic [QUERY_W-1:0] disp_query,
  input  logic [LANES-1:0] disp_release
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

  localparam int DEPTH = 256;
  localparam int HIGH_BITS = QUERY_W - 128;

  logic accept;
  logic query_ready_q;
  logic port_valid;
  logic [QUERY_W-1:0] port_query;
  logic port_gated_clk;
  logic [8:0] intake_count;
  logic [8:0] count_next;
  logic [8:0] stored_count;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic write;
  logic issue;
  logic read_pending;
  logic read_half;
  logic [QUERY_W-1:0] read_query;

  logic head_valid;
  logic [QUERY_W-1:0] head_query;
  logic head_from_read;
  logic bypass;
  logic head_gated_clk;

  logic front_valid;
  logic [QUERY_W-1:0] front_query;
  logic go;
  logic remain;

  logic [LANES-1:0][6:0] credit_count;
  logic [LANES-1:0] has_credit;
  logic [LANES-1:0] release_q;
  logic [LANES-1:0] lane_grant;
  logic [LANES-1:0] disp_valid_q;
  logic [QUERY_W-1:0] disp_query_q;
  logic disp_fault_q;
  logic disp_gated_clk;

  assign accept = query_valid & query_ready_q;
  assign query_ready = query_ready_q;

  // port register
  // The query pins drive only this register. Their 400 ps budget leaves too
  // little of a 0.909 ns cycle for the regfile write and its hold buffers.
  // The data register loads whenever the ready flop is set, so that its clock
  // gate sees no pin, and port_valid says whether it holds a query.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  btl_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (query_ready_q),
    .scan_en  (scan_en),
    .gated_clk(port_gated_clk)
  );

  always_ff @(posedge port_gated_clk) begin
    port_query <= query_data;
  end

  // front of the FIFO
  assign front_valid = head_valid | read_pending;
  assign front_query = head_valid ? head_query : read_query;
  assign go = front_valid & reserve_ready & (has_credit != '0);
  assign reserve = go;

  // A read is issued only when nothing is left in front after this cycle,
  // because the head register has room for exactly one query.
  assign remain = (head_valid & read_pending) | ((head_valid | read_pending) & ~go);
  assign issue = (stored_count != '0) & ~remain;
  assign bypass = port_valid & (stored_count == '0) & ~remain;
  assign write = port_valid & ~bypass;
  assign head_from_read = remain & (go | ~head_valid);

  // buffer pointers and counts
  // The intake count leaves out the port register, and the ready flop adds it
  // back with the query taken in this cycle. That query only selects between
  // two compares, so that query_valid meets no adder.
  assign count_next = intake_count + 9'(port_valid) - 9'(go);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intake_count <= '0;
      stored_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      read_half <= 1'b0;
      query_ready_q <= 1'b1;
      head_valid <= 1'b0;
    end else begin
      intake_count <= count_next;
      query_ready_q <= accept ? (count_next != 9'(DEPTH - 1)) : (count_next != 9'(DEPTH));
      stored_count <= stored_count + 9'(write) - 9'(issue);
      write_pointer <= write_pointer + 8'(write);
      read_pointer <= read_pointer + 8'(issue);
      read_pending <= issue;
      read_half <= read_pointer[7];
      head_valid <= remain | bypass;
    end
  end

  // head register
  btl_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_from_read | bypass),
    .scan_en  (scan_en),
    .gated_clk(head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head_query <= head_from_read ? read_query : port_query;
  end

  // buffer regfiles, three columns by two halves
  logic [5:0][63:0] rf_read_data;
  logic [2:0][63:0] column_write_data;

  assign column_write_data[0] = port_query[63:0];
  assign column_write_data[1] = port_query[127:64];
  assign column_write_data[2] = {{(64 - HIGH_BITS){1'b0}}, port_query[QUERY_W-1:128]};

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar column = 0; column < 3; column++) begin : g_column
      btl_rf_128x64 u_rf (
        .clk          (clk),
        .read_enable  (issue && read_pointer[7] == 1'(half)),
        .read_address (read_pointer[6:0]),
        .read_data    (rf_read_data[half*3+column]),
        .write_enable (write && write_pointer[7] == 1'(half)),
        .write_address(write_pointer[6:0]),
        .write_data   (column_write_data[column])
      );
    end
  end

  // The top 48 bits of the third column are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][63:0] half_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign half_read_data = read_half ? rf_read_data[5:3] : rf_read_data[2:0];
  assign read_query = {half_read_data[2][HIGH_BITS-1:0], half_read_data[1], half_read_data[0]};

  // context credits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    assign has_credit[lane] = credit_count[lane] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[lane] <= 7'(CONTEXTS);
        release_q[lane] <= 1'b0;
      end else begin
        credit_count[lane] <= credit_count[lane] + 7'(release_q[lane]) - 7'(go & lane_grant[lane]);
        release_q[lane] <= disp_release[lane];
      end
    end
  end

  btl_round_robin #(
    .WIDTH(LANES)
  ) u_lane_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(has_credit),
    .advance(go),
    .grant  (lane_grant)
  );

  // dispatch registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disp_valid_q <= '0;
    end else begin
      disp_valid_q <= go ? lane_grant : '0;
    end
  end

  btl_clock_gate u_disp_gate (
    .clk      (clk),
    .enable   (go),
    .scan_en  (scan_en),
    .gated_clk(disp_gated_clk)
  );

  always_ff @(posedge disp_gated_clk) begin
    disp_query_q <= front_query;
    disp_fault_q <= ~tree_valid;
  end

  assign disp_valid = disp_valid_q;
  assign disp_query = disp_query_q;
  assign disp_fault = disp_fault_q;

  // checks
  head_kept: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(head_valid && read_pending && !go));
  credit_bound: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    (credit_count[0] <= 7'(CONTEXTS)) && (credit_count[1] <= 7'(CONTEXTS))
    && (credit_count[2] <= 7'(CONTEXTS)) && (credit_count[3] <= 7'(CONTEXTS)));
  buffer_bound: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(write && stored_count == 9'(DEPTH)));
  intake_bound: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    (intake_count + 9'(port_valid)) <= 9'(DEPTH));

  // A regfile read of the word written in the same cycle returns undefined data.
  buffer_read_write_apart: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(issue && write && read_pointer == write_pointer));

endmodule

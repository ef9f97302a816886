// Result buffer and result port
//
// Lanes send results into two-place input queues under credits, and one a
// cycle is moved round-robin into a 256-deep FIFO in four regfiles, or
// straight to the output stage when the FIFO is empty. A two-place output
// stage prefetches the FIFO and feeds a two-place port stage, which drives the
// port and takes a result whenever its skid place is empty, so result_ready
// reaches only the port stage. We also keep the count of places reserved by
// dispatch, which covers every result until its handshake.
module btl_result
  import btl_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic [LANES-1:0] lane_result_valid,
  input  logic [LANES-1:0][RESULT_W-1:0] lane_result_data,
  output logic [LANES-1:0] result_credit,

  output logic result_valid,
  input  logic result_ready,
  output logic [RESULT_W-1:0] result_data,

  input  logic reserve,
  output logic reserve_ready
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

  // lane input queues
  logic [LANES-1:0][RESULT_CREDITS-1:0][RESULT_W-1:0] queue_data;
  logic [LANES-1:0][1:0] queue_count;
  logic [LANES-1:0] queue_write_pointer;
  logic [LANES-1:0] queue_read_pointer;
  logic [LANES-1:0] queue_nonempty;
  logic [LANES-1:0] lane_grant;
  logic [LANES-1:0] result_credit_q;
  logic take;
  logic [RESULT_W-1:0] taken_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    assign queue_nonempty[lane] = queue_count[lane] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        queue_count[lane] <= '0;
        queue_write_pointer[lane] <= 1'b0;
        queue_read_pointer[lane] <= 1'b0;
      end else begin
        queue_count[lane] <= queue_count[lane] + 2'(lane_result_valid[lane]) - 2'(lane_grant[lane]);
        queue_write_pointer[lane] <= queue_write_pointer[lane] ^ lane_result_valid[lane];
        queue_read_pointer[lane] <= queue_read_pointer[lane] ^ lane_grant[lane];
      end
    end

    for (genvar place = 0; place < RESULT_CREDITS; place++) begin : g_place
      logic place_gated_clk;
      logic [RESULT_W-1:0] place_data;

      btl_clock_gate u_place_gate (
        .clk      (clk),
        .enable   (lane_result_valid[lane] && queue_write_pointer[lane] == 1'(place)),
        .scan_en  (scan_en),
        .gated_clk(place_gated_clk)
      );

      always_ff @(posedge place_gated_clk) begin
        place_data <= lane_result_data[lane];
      end

      assign queue_data[lane][place] = place_data;
    end

    queue_overflow: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
      !(lane_result_valid[lane] && queue_count[lane] == 2'(RESULT_CREDITS)));
  end

  btl_round_robin #(
    .WIDTH(LANES)
  ) u_lane_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(queue_nonempty),
    .advance(1'b1),
    .grant  (lane_grant)
  );

  assign take = queue_nonempty != '0;

  always_comb begin
    taken_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken_data |= {RESULT_W{lane_grant[lane]}} & queue_data[lane][queue_read_pointer[lane]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_credit_q <= '0;
    end else begin
      result_credit_q <= lane_grant;
    end
  end

  assign result_credit = result_credit_q;

  // buffer FIFO and output stage
  logic [8:0] stored_count;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic write;
  logic issue;
  logic read_pending;
  logic read_half;
  logic [RESULT_W-1:0] read_result;
  logic bypass;

  logic out_valid;
  logic skid_valid;
  logic [RESULT_W-1:0] out_data;
  logic [RESULT_W-1:0] skid_data;
  logic pop;
  logic push;
  logic [RESULT_W-1:0] push_data;
  logic [1:0] held_after_pop;
  logic out_load;
  logic skid_load;

  logic port_valid;
  logic port_skid_valid;
  logic [RESULT_W-1:0] port_data;
  logic [RESULT_W-1:0] port_skid_data;
  logic port_hold;
  logic port_pop_q;

  // The output stage is popped into the port stage, by flops alone.
  assign pop = out_valid & ~port_skid_valid;
  assign held_after_pop = 2'(out_valid) + 2'(skid_valid) - 2'(pop);

  // A read lands in the output stage in the next cycle, so it is issued only
  // while at most one place will be taken by then.
  assign issue = (stored_count != '0) & ((held_after_pop + 2'(read_pending)) <= 2'd1);
  assign bypass = take & (stored_count == '0) & ~read_pending & (held_after_pop <= 2'd1);
  assign write = take & ~bypass;
  assign push = read_pending | bypass;
  assign push_data = read_pending ? read_result : taken_data;

  // output stage: out is the front, skid the place behind it
  assign out_load = (~out_valid | pop) & (skid_valid | push);
  assign skid_load = push & (skid_valid ? pop : (out_valid & ~pop));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      read_half <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      stored_count <= stored_count + 9'(write) - 9'(issue);
      write_pointer <= write_pointer + 8'(write);
      read_pointer <= read_pointer + 8'(issue);
      read_pending <= issue;
      read_half <= read_pointer[7];
      out_valid <= (out_valid & ~pop) | skid_valid | push;
      skid_valid <= held_after_pop + 2'(push) == 2'd2;
    end
  end

  logic out_gated_clk;
  logic skid_gated_clk;

  btl_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_gated_clk)
  );

  btl_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    out_data <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge skid_gated_clk) begin
    skid_data <= push_data;
  end

  // port stage
  // result_ready only selects whether the port place holds, so it meets one
  // mux in front of the flops. Both places load whenever they could take a
  // result, which keeps result_ready out of their clock gates, and the valid
  // flops say whether they did.
  assign port_hold = port_valid & ~result_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_skid_valid <= 1'b0;
      port_pop_q <= 1'b0;
    end else begin
      port_valid <= port_hold | port_skid_valid | pop;
      port_skid_valid <= port_hold & (port_skid_valid | pop);
      port_pop_q <= port_valid & result_ready;
    end
  end

  logic port_gated_clk;
  logic port_skid_gated_clk;

  btl_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (port_skid_valid | pop),
    .scan_en  (scan_en),
    .gated_clk(port_gated_clk)
  );

  btl_clock_gate u_port_skid_gate (
    .clk      (clk),
    .enable   (pop & port_valid),
    .scan_en  (scan_en),
    .gated_clk(port_skid_gated_clk)
  );

  always_ff @(posedge port_gated_clk) begin
    if (!port_hold) begin
      port_data <= port_skid_valid ? port_skid_data : out_data;
    end
  end

  always_ff @(posedge port_skid_gated_clk) begin
    port_skid_data <= out_data;
  end

  assign result_valid = port_valid;
  assign result_data = port_data;

  // buffer regfiles, two columns by two halves
  logic [3:0][63:0] rf_read_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar column = 0; column < 2; column++) begin : g_column
      btl_rf_128x64 u_rf (
        .clk          (clk),
        .read_enable  (issue && read_pointer[7] == 1'(half)),
        .read_address (read_pointer[6:0]),
        .read_data    (rf_read_data[half*2+column]),
        .write_enable (write && write_pointer[7] == 1'(half)),
        .write_address(write_pointer[6:0]),
        .write_data   (taken_data[column*64 +: 64])
      );
    end
  end

  assign read_result = read_half ? {rf_read_data[3], rf_read_data[2]} : {rf_read_data[1], rf_read_data[0]};

  // reservations
  // A place is given back one cycle after the handshake, from a flop, so the
  // count runs one high for a cycle.
  logic [8:0] reserved_count;
  logic reserve_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved_count <= '0;
      reserve_ready_q <= 1'b1;
    end else begin
      reserved_count <= reserved_count + 9'(reserve) - 9'(port_pop_q);
      reserve_ready_q <= (reserved_count + 9'(reserve) - 9'(port_pop_q)) != 9'(DEPTH);
    end
  end

  assign reserve_ready = reserve_ready_q;

  // checks
  output_stage_bound: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(push && held_after_pop == 2'd2));
  buffer_bound: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(write && stored_count == 9'(DEPTH)));
  reservation_held: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(port_pop_q && reserved_count == '0));
  port_skid_behind: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(port_skid_valid && !port_valid));

  // A regfile read of the word written in the same cycle returns undefined data.
  buffer_read_write_apart: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
    !(issue && write && read_pointer == write_pointer));

endmodule

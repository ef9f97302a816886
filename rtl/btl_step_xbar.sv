// Step request crossbar
//
// Steps wait in one two-place queue per lane and bank, and a step that
// arrives at an empty queue can be granted in its arrival cycle. Each cycle
// every lane offers one step, a waiting one before the one arriving, and every
// bank grants one offer round-robin into the crossbar register. A lane holds
// back its waiting root steps while it has any other step waiting, because a
// root step went to a bank with room and the others cannot move. A bank is
// held off in the cycle whose step would meet a fill write at its SRAMs.
module btl_step_xbar
  import btl_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic [LANES-1:0] step_valid,
  input  logic [LANES-1:0][1:0] step_bank,
  input  logic [LANES-1:0][STEP_W-1:0] step_data,
  output logic [LANES-1:0] step_credit_valid,
  output logic [LANES-1:0][1:0] step_credit_bank,

  input  logic [LANES-1:0] fill_load,
  output logic [LANES-1:0] second_pass,

  output logic [LANES-1:0] bank_valid,
  output logic [LANES-1:0][1:0] bank_lane,
  output logic [LANES-1:0][STEP_W-1:0] bank_data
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

  // queue state, indexed [lane][bank]
  logic [LANES-1:0][LANES-1:0][STEP_CREDITS-1:0][STEP_W-1:0] queue_data;
  logic [LANES-1:0][LANES-1:0][1:0] queue_count;
  logic [LANES-1:0][LANES-1:0] queue_write_pointer;
  logic [LANES-1:0][LANES-1:0] queue_read_pointer;
  logic [LANES-1:0][LANES-1:0] queue_nonempty;
  logic [LANES-1:0][LANES-1:0][STEP_W-1:0] queue_head;
  logic [LANES-1:0][LANES-1:0] arriving;

  // bank availability
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] available;

  // allocation
  logic [LANES-1:0][LANES-1:0] waiting_root;
  logic [LANES-1:0][LANES-1:0] waiting_other;
  logic [LANES-1:0] hold_roots;
  logic [LANES-1:0][LANES-1:0] waiting_offerable;
  logic [LANES-1:0][LANES-1:0] waiting_pick;
  logic [LANES-1:0] lane_has_waiting;
  logic [LANES-1:0][LANES-1:0] offer;
  logic [LANES-1:0][LANES-1:0] bank_request;
  logic [LANES-1:0][LANES-1:0] bank_grant;
  logic [LANES-1:0][LANES-1:0] grant;
  logic [LANES-1:0] lane_granted;
  logic [LANES-1:0] bank_granted;

  if (PASSES == 2) begin : g_two_pass
    logic [LANES-1:0] granted_q;

    // A two-pass step reads its bank again one cycle later, so the tracker
    // holds back a beat for a bank whose step is in its second pass.
    assign blocked = fill_load;
    assign second_pass = granted_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        granted_q <= '0;
      end else begin
        granted_q <= bank_granted;
      end
    end

    assign available = ~blocked & ~granted_q;
  end else begin : g_one_pass
    assign blocked = fill_load;
    assign second_pass = '0;
    assign available = ~blocked;
  end

  // lane offers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
      assign arriving[lane][bank] = step_valid[lane] && step_bank[lane] == 2'(bank);
      assign queue_nonempty[lane][bank] = queue_count[lane][bank] != '0;
      assign queue_head[lane][bank] = queue_data[lane][bank][queue_read_pointer[lane][bank]];
      assign waiting_root[lane][bank] = queue_nonempty[lane][bank] & queue_head[lane][bank][S_ROOT];
      assign waiting_other[lane][bank] = queue_nonempty[lane][bank] & ~queue_head[lane][bank][S_ROOT];
      assign waiting_offerable[lane][bank] = available[bank]
        & (waiting_other[lane][bank] | (waiting_root[lane][bank] & ~hold_roots[lane]));
    end

    // The hold comes from queue flops only, so the fill block is still the
    // last term into the offer.
    assign hold_roots[lane] = waiting_other[lane] != '0;
    assign lane_has_waiting[lane] = waiting_offerable[lane] != '0;

    btl_round_robin #(
      .WIDTH(LANES)
    ) u_offer_arbiter (
      .clk    (clk),
      .reset_n(reset_n),
      .request(waiting_offerable[lane]),
      .advance(lane_granted[lane] & lane_has_waiting[lane]),
      .grant  (waiting_pick[lane])
    );

    // The arriving step is offered only when nothing waits for an available
    // bank, which keeps the late step inputs off the offer arbiter. A held
    // root step can sit in the arriving step's queue, and the grant then
    // takes the root step from the head as usual.
    assign offer[lane] = lane_has_waiting[lane] ? waiting_pick[lane] : (arriving[lane] & available);
  end

  // bank grants
  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank_grant
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_request[bank][lane] = offer[lane][bank];
      assign grant[lane][bank] = bank_grant[bank][lane];
    end

    btl_round_robin #(
      .WIDTH(LANES)
    ) u_bank_arbiter (
      .clk    (clk),
      .reset_n(reset_n),
      .request(bank_request[bank]),
      .advance(1'b1),
      .grant  (bank_grant[bank])
    );

    assign bank_granted[bank] = bank_request[bank] != '0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_granted
    assign lane_granted[lane] = grant[lane] != '0;
  end

  // queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_lane
    for (genvar bank = 0; bank < LANES; bank++) begin : g_queue_bank
      logic pop;
      logic push;

      assign pop = grant[lane][bank] & queue_nonempty[lane][bank];
      assign push = arriving[lane][bank] & ~(grant[lane][bank] & ~queue_nonempty[lane][bank]);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          queue_count[lane][bank] <= '0;
          queue_write_pointer[lane][bank] <= 1'b0;
          queue_read_pointer[lane][bank] <= 1'b0;
        end else begin
          queue_count[lane][bank] <= queue_count[lane][bank] + 2'(push) - 2'(pop);
          queue_write_pointer[lane][bank] <= queue_write_pointer[lane][bank] ^ push;
          queue_read_pointer[lane][bank] <= queue_read_pointer[lane][bank] ^ pop;
        end
      end

      // The place under the write pointer is always free, because the lane
      // holds a credit for every step it sends. We write it on every arrival
      // so the clock gate enable does not wait for the grant.
      for (genvar place = 0; place < STEP_CREDITS; place++) begin : g_place
        logic place_gated_clk;
        logic [STEP_W-1:0] place_data;

        btl_clock_gate u_place_gate (
          .clk      (clk),
          .enable   (arriving[lane][bank] && queue_write_pointer[lane][bank] == 1'(place)),
          .scan_en  (scan_en),
          .gated_clk(place_gated_clk)
        );

        always_ff @(posedge place_gated_clk) begin
          place_data <= step_data[lane];
        end

        assign queue_data[lane][bank][place] = place_data;
      end

      queue_overflow: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
        !(arriving[lane][bank] && queue_count[lane][bank] == 2'(STEP_CREDITS)));
    end
  end

  // crossbar register
  logic [LANES-1:0] bank_valid_q;
  logic [LANES-1:0][1:0] bank_lane_q;
  logic [LANES-1:0][STEP_W-1:0] bank_data_q;
  logic [LANES-1:0] step_credit_valid_q;
  logic [LANES-1:0][1:0] step_credit_bank_q;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_register
    logic [1:0] granted_lane;
    logic [STEP_W-1:0] granted_data;
    logic data_gated_clk;
    logic [1:0] lane_q;
    logic [STEP_W-1:0] data_q;

    always_comb begin
      granted_lane = '0;
      granted_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        granted_lane |= {2{bank_grant[bank][lane]}} & 2'(lane);
        granted_data |= {STEP_W{bank_grant[bank][lane]}}
          & (queue_nonempty[lane][bank] ? queue_head[lane][bank] : step_data[lane]);
      end
    end

    btl_clock_gate u_data_gate (
      .clk      (clk),
      .enable   (bank_granted[bank]),
      .scan_en  (scan_en),
      .gated_clk(data_gated_clk)
    );

    always_ff @(posedge data_gated_clk) begin
      lane_q <= granted_lane;
      data_q <= granted_data;
    end

    assign bank_lane_q[bank] = lane_q;
    assign bank_data_q[bank] = data_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        step_credit_valid_q[lane] <= 1'b0;
        step_credit_bank_q[lane] <= '0;
      end else begin
        step_credit_valid_q[lane] <= lane_granted[lane];
        step_credit_bank_q[lane] <= {grant[lane][3] | grant[lane][2], grant[lane][3] | grant[lane][1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid_q <= '0;
    end else begin
      bank_valid_q <= bank_granted;
    end
  end

  assign bank_valid = bank_valid_q;
  assign bank_lane = bank_lane_q;
  assign bank_data = bank_data_q;
  assign step_credit_valid = step_credit_valid_q;
  assign step_credit_bank = step_credit_bank_q;

  // checks
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    one_grant_per_lane: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
      (grant[lane] & (grant[lane] - 4'd1)) == '0);
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_check_bank
    no_grant_when_blocked: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
      !(bank_granted[bank] && !available[bank]));
  end

endmodule

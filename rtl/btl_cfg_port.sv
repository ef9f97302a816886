// Register port handshake and its crossing into the clk domain
//
// The cfg_clk side captures an access into hold registers and raises a
// request level. The clk side sees it through a synchronizer, performs the
// access once and raises its acknowledge level, holding the read data until
// the request falls. The clk side only follows the request level, so a reset
// of cfg_clk alone can never leave it waiting.
module btl_cfg_port (
  input  logic cfg_clk,
  input  logic cfg_reset_n,
  input  logic clk,
  input  logic reset_n,

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic access,
  output logic write,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACK
  } port_state_t;

  // cfg_clk side
  port_state_t port_state;
  logic request_level;
  logic acknowledge_cfg;
  logic clk_ready_cfg;
  logic ack_q;
  logic start;
  logic hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_write_data;
  logic [31:0] rdata_q;

  // clk side
  logic request_clk;
  logic acknowledge_level;
  logic [31:0] read_hold;

  btl_sync u_clk_ready_sync (
    .clk     (cfg_clk),
    .data_in (reset_n),
    .data_out(clk_ready_cfg)
  );

  btl_sync u_acknowledge_sync (
    .clk     (cfg_clk),
    .data_in (acknowledge_level),
    .data_out(acknowledge_cfg)
  );

  assign start = port_state == PORT_IDLE && cfg_req && clk_ready_cfg && !acknowledge_cfg;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            port_state <= PORT_REQUEST;
            request_level <= 1'b1;
          end
        end

        PORT_REQUEST: begin
          if (acknowledge_cfg) begin
            port_state <= PORT_ACK;
            request_level <= 1'b0;
            ack_q <= 1'b1;
          end
        end

        PORT_ACK: begin
          if (!cfg_req) begin
            port_state <= PORT_IDLE;
            ack_q <= 1'b0;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // The hold registers have no reset. They are loaded only when a request
  // starts, so a reset in mid-access leaves the data the clk side may be
  // reading unchanged.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_write <= cfg_we;
      hold_address <= cfg_addr;
      hold_write_data <= cfg_wdata;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (port_state == PORT_REQUEST && acknowledge_cfg) begin
      rdata_q <= read_hold;
    end
  end

  // cfg_reset_n falls at once with either reset, so the acknowledge does too.
  assign cfg_ack = ack_q & cfg_reset_n & clk_ready_cfg;
  assign cfg_rdata = rdata_q;

  // clk side
  btl_sync u_request_sync (
    .clk     (clk),
    .data_in (request_level),
    .data_out(request_clk)
  );

  assign access = request_clk & ~acknowledge_level & reset_n;

  // The acknowledge resets high, so the clk side serves a request only after
  // it has seen the request level low. A request raised before rst_n may still
  // be high here until cfg_clk runs again, and the cfg_clk side starts it
  // afresh, once, after the reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_level <= 1'b1;
    end else begin
      acknowledge_level <= request_clk;
    end
  end

  // read_hold stays steady until the request falls, so it crosses unsynchronized
  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_data;
    end
  end

  assign write = hold_write;
  assign address = hold_address;
  assign write_data = hold_write_data;

endmodule

// Toggle-handshake mailbox that carries one request and its response between clk_aon and a domain clock.
module ec_mailbox #(
  parameter int REQ_WIDTH = 55,
  parameter int RSP_WIDTH = 33
) (
  // AON SIDE
  input  logic                 aon_clk,
  input  logic                 aon_rst_n,
  input  logic                 send,
  input  logic [REQ_WIDTH-1:0] request,
  output logic                 busy,
  output logic                 done,
  output logic [RSP_WIDTH-1:0] response,

  // DOMAIN SIDE
  input  logic                 domain_clk,
  input  logic                 domain_rst_n,
  output logic                 domain_req,
  output logic [REQ_WIDTH-1:0] domain_request,
  input  logic                 domain_done,
  input  logic [RSP_WIDTH-1:0] domain_response
);

  logic                 request_toggle_q;
  logic [REQ_WIDTH-1:0] request_q;
  logic                 request_sync;
  logic                 request_seen_q;
  logic                 acknowledge_toggle_q;
  logic [RSP_WIDTH-1:0] response_q;
  logic                 acknowledge_sync;
  logic                 acknowledge_seen_q;

  // REQUEST, AON SIDE
  always_ff @(posedge aon_clk or negedge aon_rst_n) begin
    if (!aon_rst_n) begin
      request_toggle_q <= 1'b0;
      request_q <= '0;
    end else if (send) begin
      request_toggle_q <= ~request_toggle_q;
      request_q <= request;
    end
  end

  // REQUEST, DOMAIN SIDE
  ec_sync u_request_sync (
    .clk   (domain_clk),
    .rst_n (domain_rst_n),
    .d     (request_toggle_q),
    .q     (request_sync)
  );

  always_ff @(posedge domain_clk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      request_seen_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
    end
  end

  assign domain_req = request_sync ^ request_seen_q;
  assign domain_request = request_q;

  // RESPONSE, DOMAIN SIDE
  always_ff @(posedge domain_clk or negedge domain_rst_n) begin
    if (!domain_rst_n) begin
      acknowledge_toggle_q <= 1'b0;
      response_q <= '0;
    end else if (domain_done) begin
      acknowledge_toggle_q <= ~acknowledge_toggle_q;
      response_q <= domain_response;
    end
  end

  // RESPONSE, AON SIDE
  ec_sync u_acknowledge_sync (
    .clk   (aon_clk),
    .rst_n (aon_rst_n),
    .d     (acknowledge_toggle_q),
    .q     (acknowledge_sync)
  );

  always_ff @(posedge aon_clk or negedge aon_rst_n) begin
    if (!aon_rst_n) begin
      acknowledge_seen_q <= 1'b0;
    end else begin
      acknowledge_seen_q <= acknowledge_sync;
    end
  end

  // Busy falls in the cycle of the done pulse so that the next request can leave in that cycle.
  assign busy = request_toggle_q ^ acknowledge_sync;
  assign done = acknowledge_sync ^ acknowledge_seen_q;
  assign response = response_q;

endmodule

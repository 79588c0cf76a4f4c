// Four-phase request handshake between clock domains

module cdc_handshake #(
  parameter int REQUEST_WIDTH  = 45,
  parameter int RESPONSE_WIDTH = 33
) (
  // Requesting side
  input  logic                      src_clk,
  input  logic                      src_reset_n,
  input  logic                      src_pin_reset_n,
  output logic                      src_ready,
  input  logic                      src_start,
  input  logic [REQUEST_WIDTH-1:0]  src_request,
  output logic                      src_done,
  output logic [RESPONSE_WIDTH-1:0] src_response,

  // Serving side
  input  logic                      dst_clk,
  input  logic                      dst_reset_n,
  input  logic                      dst_pin_reset_n,
  output logic                      dst_valid,
  output logic [REQUEST_WIDTH-1:0]  dst_request,
  input  logic                      dst_served,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  typedef enum logic [1:0] {
    SRC_IDLE,
    SRC_LAUNCH,
    SRC_WAIT
  } src_state_t;

  typedef enum logic [1:0] {
    DST_IDLE,
    DST_BUSY,
    DST_ACK
  } dst_state_t;

  src_state_t               src_state;
  logic                     src_req;
  logic                     src_ack_synced;
  logic [REQUEST_WIDTH-1:0] src_hold;

  dst_state_t               dst_state;
  logic                     dst_req_synced;
  logic                     dst_ack;

  // Synchronize request and acknowledge
  sync_cell #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (dst_clk),
    .data_in  (src_req),
    .data_out (dst_req_synced)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (src_clk),
    .data_in  (dst_ack),
    .data_out (src_ack_synced)
  );

  // Requesting side: a new request waits for the previous acknowledge to fall
  assign src_ready = (src_state == SRC_IDLE) && !src_ack_synced;
  assign src_done  = (src_state == SRC_WAIT) && src_ack_synced;

  always_ff @(posedge src_clk) begin
    if (!src_reset_n) begin
      src_state <= SRC_IDLE;
      src_req   <= 1'b0;
    end else begin
      case (src_state)
        SRC_IDLE: begin
          if (src_start && src_ready) begin
            src_state <= SRC_LAUNCH;
          end
        end
        SRC_LAUNCH: begin
          src_req   <= 1'b1;
          src_state <= SRC_WAIT;
        end
        SRC_WAIT: begin
          if (src_ack_synced) begin
            src_req   <= 1'b0;
            src_state <= SRC_IDLE;
          end
        end
        default: begin
          src_req   <= 1'b0;
          src_state <= SRC_IDLE;
        end
      endcase
    end
  end

  // Hold the request one cycle before the request line rises
  always_ff @(posedge src_clk) begin
    if (src_start && src_ready) begin
      src_hold <= src_request;
    end
  end

  // Capture the response after the synchronized acknowledge
  always_ff @(posedge src_clk) begin
    if (!src_reset_n) begin
      src_response <= '0;
    end else if (src_done) begin
      src_response <= dst_response;
    end
  end

  // Serving side
  always_ff @(posedge dst_clk) begin
    if (!dst_reset_n) begin
      dst_state <= DST_IDLE;
      dst_ack   <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= 1'b0;
      case (dst_state)
        DST_IDLE: begin
          if (dst_req_synced) begin
            dst_valid <= 1'b1;
            dst_state <= DST_BUSY;
          end
        end
        DST_BUSY: begin
          if (dst_served) begin
            dst_ack   <= 1'b1;
            dst_state <= DST_ACK;
          end
        end
        DST_ACK: begin
          if (!dst_req_synced) begin
            dst_ack   <= 1'b0;
            dst_state <= DST_IDLE;
          end
        end
        default: begin
          dst_ack   <= 1'b0;
          dst_state <= DST_IDLE;
        end
      endcase
    end
  end

  // Capture the held request once its line is seen
  always_ff @(posedge dst_clk) begin
    if ((dst_state == DST_IDLE) && dst_req_synced) begin
      dst_request <= src_hold;
    end
  end

  // Request held while its line is up; the pin resets cover the first edges, before the synchronized resets act
  assert property (@(posedge src_clk) disable iff (src_reset_n !== 1'b1 || src_pin_reset_n !== 1'b1)
                   src_req |=> $stable(src_hold));

  // Response held from the acknowledge until the requesting side can no longer capture it, through a core reset too;
  // only both pins low, as at power-up, leave nothing to capture it
  assert property (@(posedge dst_clk) disable iff (src_pin_reset_n !== 1'b1 && dst_pin_reset_n !== 1'b1)
                   (dst_ack || !dst_reset_n || src_ack_synced) |=> $stable(dst_response));

  // Served only when asked
  assert property (@(posedge dst_clk) disable iff (dst_reset_n !== 1'b1 || dst_pin_reset_n !== 1'b1)
                   dst_served |-> (dst_state == DST_BUSY));

  cover property (@(posedge dst_clk) disable iff (src_pin_reset_n !== 1'b1)
                  !dst_reset_n && src_ack_synced);
  cover property (@(posedge dst_clk) disable iff (src_pin_reset_n !== 1'b1)
                  !dst_reset_n && dst_req_synced);

endmodule

// APB slave for the register map

module apb_regs (
  input  logic        apb_clk,
  input  logic        reset_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        request_ready,
  output logic        request_start,
  output logic [44:0] request,
  input  logic        request_done,
  input  logic [32:0] response
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND,
    CLOSE
  } state_t;

  state_t      state;
  logic        psel_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  // Register the port inputs
  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      psel_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
    end
  end

  always_ff @(posedge apb_clk) begin
    paddr_q  <= apb_paddr;
    pwrite_q <= apb_pwrite;
    pwdata_q <= apb_pwdata;
  end

  // Start on any selected cycle, so that a setup phase lost in reset still starts the access
  assign request       = {pwrite_q, paddr_q, pwdata_q};
  assign request_start = ((state == IDLE) && psel_q) || (state == ISSUE);

  always_ff @(posedge apb_clk) begin
    if (!reset_n) begin
      state      <= IDLE;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (psel_q) begin
            state <= request_ready ? WAIT : ISSUE;
          end
        end
        ISSUE: begin
          if (request_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (request_done) begin
            apb_pready <= 1'b1;
            state      <= RESPOND;
          end
        end
        RESPOND: begin
          state <= CLOSE;
        end
        // The registered inputs still show the finished access for one cycle
        CLOSE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response flops sit in the handshake
  assign apb_prdata  = response[31:0];
  assign apb_pslverr = response[32];

endmodule

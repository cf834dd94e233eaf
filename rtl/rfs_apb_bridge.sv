// APB slave whose accesses cross to the clk-domain registers by a four-phase handshake.
module rfs_apb_bridge (
  input  logic                     pclk,
  input  logic                     presetn_sync,   // pclk domain, synchronous
  input  logic                     clk,
  input  logic                     reset_n,        // clk domain, synchronous
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:2]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready_reg, // gated with presetn_sync at the top
  output logic                     apb_pslverr,
  output logic                     access_valid,
  output logic                     access_write,
  output logic [9:0]               access_addr,
  output logic [31:0]              access_wdata,
  input  logic                     access_done,
  input  logic [31:0]              access_rdata,
  input  logic                     access_error
);

  // CROSSING NETS
  // Command and response words are held still while their request or acknowledge is
  // high, and each side reads them only a cycle after it sees that level.
  logic        request;
  logic        request_sync;
  logic [42:0] command;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [32:0] response;
  logic [32:0] response_sync;
  logic        clk_ready_sync;       // clk domain out of reset, seen in pclk

  // ---------------------------------------------------------------------------
  // PCLK HALF
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_SETTLE,
    APB_DONE
  } apb_state_t;

  apb_state_t apb_state;

  rfs_sync #(.WIDTH(35)) u_response_sync (
    .clk(pclk),
    .d  ({reset_n, acknowledge, response}),
    .q  ({clk_ready_sync, acknowledge_sync, response_sync})
  );

  // Access capture
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && apb_psel && !acknowledge_sync) begin
      command <= {apb_pwrite, apb_paddr, apb_pwdata};
    end
  end

  // A new access waits for the previous acknowledge to fall. While the clk domain is
  // in reset an access ends at once with an error, and a waiting one is aborted.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready_reg <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && !acknowledge_sync) begin
            if (clk_ready_sync) begin
              request <= 1'b1;
              apb_state <= APB_WAIT;
            end else begin
              apb_pready_reg <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_state <= APB_DONE;
            end
          end
        end

        APB_WAIT: begin
          if (!clk_ready_sync) begin
            request <= 1'b0;
            apb_pready_reg <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_state <= APB_DONE;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            apb_state <= APB_SETTLE;
          end
        end

        APB_SETTLE: begin
          apb_prdata <= response_sync[31:0];
          apb_pslverr <= response_sync[32];
          apb_pready_reg <= 1'b1;
          apb_state <= APB_DONE;
        end

        default: begin
          apb_prdata <= '0;
          apb_pslverr <= 1'b0;
          apb_pready_reg <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // CLK HALF
  // ---------------------------------------------------------------------------

  logic        busy;
  logic [42:0] command_sync;

  rfs_sync #(.WIDTH(44)) u_request_sync (
    .clk(clk),
    .d  ({request, command}),
    .q  ({request_sync, command_sync})
  );

  assign access_write = command_sync[42];
  assign access_addr = command_sync[41:32];
  assign access_wdata = command_sync[31:0];

  // Handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= request_sync & !busy & !acknowledge;
      if (request_sync && !busy && !acknowledge) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (busy && access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Response held for the pclk half
  always_ff @(posedge clk) begin
    if (busy && access_done) begin
      response <= {access_error, access_rdata};
    end
  end

endmodule

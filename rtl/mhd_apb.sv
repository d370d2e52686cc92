// APB3 slave on pclk and its four-phase request and acknowledge crossing into the core domain.
// The APB side holds the address, write flag and write data in registers and raises a request,
// and the core copies them, runs the access in the register file and acknowledges with the read
// data held. The core's busy level stays high from the accept until it sees the request fall,
// and the APB side launches nothing while busy or acknowledge is seen high, so an access after a
// short presetn never takes the answer of an old one.
module mhd_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    WAIT_ACK,
    RESPOND,
    RECOVER
  } apb_state_t;

  apb_state_t  state;
  logic        psel_reg;
  logic        penable_reg;
  logic        request;
  logic        hold_write;
  logic [11:2] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        busy_seen;
  logic        core_ready_seen;
  logic        start;
  logic        waiting;
  logic        launch;
  logic        refuse;
  logic        finish;
  logic        respond;

  logic        request_seen;
  logic        core_busy;
  logic        core_ack;
  logic        accept;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // APB side

  // Control registers at the port
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_reg <= 1'b0;
      penable_reg <= 1'b0;
    end else begin
      psel_reg <= apb_psel;
      penable_reg <= apb_penable;
    end
  end

  // Core levels seen on pclk
  // Busy resets high, so nothing is launched until the core has really been sampled. Core ready
  // resets high, so an access in the first cycles after presetn waits for that sample instead of
  // failing.
  mhd_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  mhd_sync #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_busy),
    .q     (busy_seen)
  );

  mhd_sync #(.RESET_VALUE(1'b1)) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_ready_seen)
  );

  // Transfer control
  // An access starts from its registered access phase, so a transfer whose setup cycle fell
  // inside the reset synchronizer's release is still served. RESPOND and RECOVER cover the
  // two cycles in which the port registers still show the transfer that has just ended.
  assign start = (state == IDLE) && psel_reg && penable_reg;
  assign waiting = start || (state == PENDING);
  assign launch = waiting && core_ready_seen && !busy_seen && !ack_seen;
  assign refuse = (waiting || (state == WAIT_ACK)) && !core_ready_seen;
  assign finish = (state == WAIT_ACK) && core_ready_seen && ack_seen;
  assign respond = refuse || finish;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (respond) begin
            state <= RESPOND;
          end else if (launch) begin
            state <= WAIT_ACK;
          end else if (start) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (respond) begin
            state <= RESPOND;
          end else if (launch) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (respond) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          state <= RECOVER;
        end
        // RECOVER, and the unused codes
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request level
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (respond) begin
      request <= 1'b0;
    end
  end

  // Held access
  // No reset, so that presetn cannot change them while the core may still be copying them.
  always_ff @(posedge pclk) begin
    if (launch) begin
      hold_addr <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // Response registers
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (respond) begin
      apb_pready <= 1'b1;
      apb_pslverr <= refuse || error_hold;
      apb_prdata <= (refuse || error_hold || hold_write) ? 32'd0 : rdata_hold;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end
  end

  // Core side

  // Request seen on core_clk
  mhd_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign accept = request_seen && !core_busy;

  // Handshake levels
  // A request withdrawn by presetn before the access is done gets no acknowledge, and busy
  // falls as soon as the register file has finished with it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      if (accept) begin
        core_busy <= 1'b1;
      end else if (core_ack && !request_seen) begin
        core_busy <= 1'b0;
        core_ack <= 1'b0;
      end else if (access_done && !request_seen) begin
        core_busy <= 1'b0;
      end else if (access_done) begin
        core_ack <= 1'b1;
      end
    end
  end

  // Copy of the held access
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_addr <= '0;
      access_write <= 1'b0;
      access_wdata <= 32'd0;
    end else if (accept) begin
      access_addr <= hold_addr;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end
  end

  // Held answer
  // No reset, so that a core reset cannot change them while the APB side may be copying them.
  always_ff @(posedge core_clk) begin
    if (access_done) begin
      rdata_hold <= access_rdata;
      error_hold <= access_error;
    end
  end

endmodule

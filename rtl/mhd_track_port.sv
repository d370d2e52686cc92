// Report queue and track port: one queued report behind the t_data register.
module mhd_track_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] report,
  output logic        room,
  output logic        busy,

  output logic [63:0] t_data,
  output logic        t_valid,
  input  logic        t_ready
);

  logic [63:0] queued_report;
  logic        queued;
  logic        take;

  // t_ready reaches only the load of the port register, so that the next report is on the
  // port in the cycle after the host took the previous one.
  assign take = queued && (!t_valid || t_ready);
  assign room = !queued;
  assign busy = queued || t_valid;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else if (take) begin
      t_valid <= 1'b1;
    end else if (t_ready) begin
      t_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_data <= '0;
    end else if (take) begin
      t_data <= queued_report;
    end
  end

  // queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
    end else if (push) begin
      queued <= 1'b1;
    end else if (take) begin
      queued <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_report <= '0;
    end else if (push) begin
      queued_report <= report;
    end
  end

endmodule

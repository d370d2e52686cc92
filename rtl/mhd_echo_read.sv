// Echo-history port and sample broadcast. Bank reads have the port whenever the sequencer asks
// for one, and the ingest's waiting word is written in any other cycle. A read lands in the
// word register at the macro pins two cycles later, and the even or odd sample of the word that
// the chip needs goes into the broadcast register at the spine one cycle after that.
module mhd_echo_read (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_req,
  input  logic [8:0]  read_addr,
  input  logic        chip_valid,
  input  logic        chip_odd,

  input  logic        write_req,
  input  logic [8:0]  write_addr,
  input  logic [47:0] write_data,
  input  logic [1:0]  write_mask,
  output logic        write_grant,

  output logic        echo_men,
  output logic        echo_wen,
  output logic        echo_ren,
  output logic [8:0]  echo_addr,
  output logic [63:0] echo_din,
  output logic [63:0] echo_bm,
  input  logic [47:0] echo_dout,

  output logic [23:0] sample
);

  logic [47:0] din_reg;
  logic [1:0]  mask_reg;
  logic        landing;
  logic [47:0] word;
  logic [3:1]  valid_pipe;
  logic [3:1]  odd_pipe;

  assign write_grant = write_req & ~read_req;

  // Macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_men <= 1'b0;
      echo_wen <= 1'b0;
      echo_ren <= 1'b0;
      echo_addr <= '0;
      mask_reg <= '0;
    end else begin
      echo_men <= read_req | write_req;
      echo_wen <= write_grant;
      echo_ren <= read_req;
      if (read_req) begin
        echo_addr <= read_addr;
      end else if (write_req) begin
        echo_addr <= write_addr;
      end
      if (write_grant) begin
        mask_reg <= write_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      din_reg <= write_data;
    end
  end

  assign echo_din = {16'd0, din_reg};
  assign echo_bm = {16'd0, {24{mask_reg[1]}}, {24{mask_reg[0]}}};

  // Read landing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing <= 1'b0;
      valid_pipe <= '0;
      odd_pipe <= '0;
    end else begin
      landing <= echo_ren;
      valid_pipe <= {valid_pipe[2:1], chip_valid};
      odd_pipe <= {odd_pipe[2:1], chip_odd};
    end
  end

  always_ff @(posedge clk) begin
    if (landing) begin
      word <= echo_dout;
    end
  end

  // Broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (valid_pipe[3]) begin
      sample <= odd_pipe[3] ? word[47:24] : word[23:0];
    end
  end

endmodule

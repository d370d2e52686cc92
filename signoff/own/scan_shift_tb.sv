// Scan shift through every chain of a netlist, with chain lengths given as plusargs

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int FLUSH_BITS = 64;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = FLUSH_BITS + RANDOM_BITS;

  logic        core_clk;
  logic        pclk;
  logic        core_rst_n;
  logic        presetn;
  logic [23:0] s_data;
  logic        s_valid;
  logic        s_start;
  logic [63:0] t_data;
  logic        t_valid;
  logic        t_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  mhd dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .s_data      (s_data),
    .s_valid     (s_valid),
    .s_start     (s_start),
    .t_data      (t_data),
    .t_valid     (t_valid),
    .t_ready     (t_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift mode from time zero
  // Both clocks run at 25 MHz in phase. No chain crosses between them, so their phase
  // does not matter to the shift.
  initial begin
    core_clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
      pclk = ~pclk;
    end
  end

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    s_data = '0;
    s_valid = 1'b0;
    s_start = 1'b0;
    t_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_in = '0;
  end

  // Chains and patterns
  int   length [CHAINS];
  bit   inverted [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  int   errors [CHAINS];
  int   longest;
  int   seed;

  initial begin
    int flag;
    bit failed;
    failed = 1'b0;
    longest = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), flag) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $error("SCAN FAIL");
        $finish;
      end
      inverted[chain] = flag[0];
      if (length[chain] > longest)
        longest = length[chain];
      errors[chain] = 0;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
        pattern[chain][bit_index] = bit_index < FLUSH_BITS ? bit_index[1] : 1'($urandom);
    end

    // Shift
    // At falling edge m, scan_in gets bit m, which the first flop takes at the next rising
    // edge. scan_out then shows bit m - length before bit m goes in.
    for (int edge_index = 0; edge_index < longest + PATTERN_BITS; edge_index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int out_index;
        out_index = edge_index - length[chain];
        if (out_index >= 0 && out_index < PATTERN_BITS &&
            scan_out[chain] !== (pattern[chain][out_index] ^ inverted[chain])) begin
          if (errors[chain] < 4)
            $display("chain %0d: scan_out %b at bit %0d, expected %b", chain, scan_out[chain],
                     out_index, pattern[chain][out_index] ^ inverted[chain]);
          errors[chain]++;
        end
        scan_in[chain] = edge_index < PATTERN_BITS ? pattern[chain][edge_index] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits shifted through, %0d wrong", chain, length[chain],
               PATTERN_BITS, errors[chain]);
      if (errors[chain] > 0)
        failed = 1'b1;
    end
    if (failed) begin
      $display("SCAN FAIL");
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule

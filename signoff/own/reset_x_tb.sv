// Both resets applied to a netlist that starts from X, then idle clocks and two APB reads

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_PHASE = 3.3;
  localparam real RESET_START_NS = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int APB_TIMEOUT = 200;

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

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Functional idle inputs
  initial begin
    core_rst_n = 1'b1;
    presetn = 1'b1;
    s_data = '0;
    s_valid = 1'b0;
    s_start = 1'b0;
    t_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Control outputs, from the release of both resets on
  logic released;
  int   t_valid_x;
  int   pready_x;
  int   pslverr_x;
  int   prdata_x;
  int   reads_done;

  initial begin
    released = 1'b0;
    t_valid_x = 0;
    pready_x = 0;
    pslverr_x = 0;
    prdata_x = 0;
    reads_done = 0;
  end

  always @(negedge core_clk) begin
    if (released && $isunknown(t_valid))
      t_valid_x++;
  end

  always @(negedge pclk) begin
    if (released && $isunknown(apb_pready))
      pready_x++;
    if (released && $isunknown(apb_pslverr))
      pslverr_x++;
  end

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        $display("read %h: no apb_pready after %0d pclk cycles", address, APB_TIMEOUT);
        break;
      end
    end
    if (apb_pready === 1'b1) begin
      if ($isunknown(apb_prdata))
        prdata_x++;
      $display("read %h gave %h, apb_pslverr %b, after %0d wait states", address, apb_prdata,
               apb_pslverr, waits);
      reads_done++;
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Reset, reads, idle
  real end_ns;

  initial begin
    if (!$value$plusargs("end_ns=%f", end_ns))
      end_ns = 4000.0;
    #(RESET_START_NS);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
    $display("resets released at %0t ps", $time);
    repeat (20) @(posedge pclk);
    apb_read(12'h000);
    apb_read(12'h020);
    #(end_ns - $realtime);

    $display("after reset: t_valid %b, apb_pready %b, apb_pslverr %b, scan_out %b", t_valid,
             apb_pready, apb_pslverr, scan_out);
    $display("X samples since release: t_valid %0d, apb_pready %0d, apb_pslverr %0d, apb_prdata with apb_pready %0d",
             t_valid_x, pready_x, pslverr_x, prdata_x);
    if (t_valid_x + pready_x + pslverr_x + prdata_x > 0 || reads_done != 2) begin
      $display("RESET OUTPUTS FAIL");
      $error("RESET OUTPUTS FAIL");
    end else begin
      $display("RESET OUTPUTS PASS");
    end
    $finish;
  end

endmodule

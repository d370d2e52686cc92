// COUNTS preload for the counter wrap run, bound into mhd by the counts build

module mhd_preload (
  input logic core_clk,
  input logic rst_n
);

  // +preload=FILE names a word {maps, pulses}. Both counters take it on the
  // first core_clk edge after the core first leaves reset, when no pulse
  // can be in flight.
  logic [31:0] value [1];
  string       path;
  logic        armed = 1'b0;
  logic        done = 1'b0;
  int          file;

  initial begin
    if ($value$plusargs("preload=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $error("COUNTS preload file %s cannot be read", path);
        $finish;
      end
      $fclose(file);
      $readmemh(path, value);
      armed = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (armed && !done && rst_n) begin
      u_regs.pulse_count <= value[0][15:0];
      u_regs.map_count <= value[0][31:16];
      done <= 1'b1;
      $display("COUNTS preloaded with maps %0d, pulses %0d", value[0][31:16], value[0][15:0]);
    end
  end

endmodule

bind mhd mhd_preload u_preload (
  .core_clk (core_clk),
  .rst_n    (core_rst_sync_n)
);

// Reset with asynchronous assertion and synchronized release
module mhd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  mhd_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan and test take the reset straight from the pin, so the tester controls it directly.
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule

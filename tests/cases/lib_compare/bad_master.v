// sg13g2_buf_99 exists in no revision of the standard cells, so the master check must fail on it.
module bad_master (a, y);
  input a;
  output y;
  wire n;

  sg13g2_buf_1 first (.A(a), .X(n));
  sg13g2_buf_99 second (.A(n), .X(y));
endmodule

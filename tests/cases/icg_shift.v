module icg_shift (
  input  clk,
  input  bus_in_valid,
  input  scan_en,
  input  scan_in,
  input  bus_in_data,
  output bus_out_data_n
);

  wire data_clk;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (bus_in_valid),
    .SE   (scan_en),
    .GCLK (data_clk)
  );

  SDFHx1_ASAP7_75t_R u_reg (
    .CLK (data_clk),
    .D   (bus_in_data),
    .SE  (scan_en),
    .SI  (scan_in),
    .QN  (bus_out_data_n)
  );

endmodule

// Functional model of the kit's integrated clock gate, which the Liberty reader leaves out.
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  /* verilator tracing_off */
  reg enable_latched;
  /* verilator tracing_on */

  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

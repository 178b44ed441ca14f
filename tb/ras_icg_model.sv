// Function of the kit's ICGx1 clock gate, for the white-box bench build
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

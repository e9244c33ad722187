// Integrated clock gate model

// Simulation stand-in for the library cell of the same name. The enable is
// latched while CLK is low, so GCLK never shortens a high phase.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

`timescale 1ns/1ps

// Behaviour of the kit cells that the RTL instantiates, for simulation only

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA || SE;
  end

  assign GCLK = CLK && enabled;

endmodule

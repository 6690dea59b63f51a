`timescale 1ns/1ps

// Behaviour of the kit cells that the RTL instantiates, for simulation only

module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;

  // set wins over reset
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  end

  assign QN = !state;

endmodule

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

module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule

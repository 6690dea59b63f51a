// Quantized fields of one pulse record on the half-octave scale.
module pulse_features (
  input  logic [31:0] pulse,
  output logic [1:0]  channel,
  output logic [3:0]  width_code,
  output logic [3:0]  amplitude_code,
  output logic [3:0]  ipd_code,
  output logic        valid
);

  assign channel = pulse[1:0];
  assign width_code = octave8(pulse[9:2]);
  assign amplitude_code = octave8(pulse[17:10]);
  assign ipd_code = octave10(pulse[27:18]);
  assign valid = pulse[28];

  function automatic logic [3:0] octave8(input logic [7:0] x);
    logic [3:0] code;
    code = {2'b00, x[1:0]};
    for (int e = 2; e < 8; e++) begin
      if (x[e])
        code = 4'(2 * e) + 4'(x[e - 1]);
    end
    return code;
  endfunction

  function automatic logic [3:0] octave10(input logic [9:0] y);
    logic [3:0] code;
    if (y[9:8] != 2'b00)
      code = 4'd15;
    else
      code = octave8(y[7:0]);
    return code;
  endfunction

endmodule

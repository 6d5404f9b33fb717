// Rate-1/2, constraint-length-7 encoder step (generators 171 and 133 octal)
module convolutional_encoder
  import limonite_pkg::*;
(
  input  logic [5:0] state,
  input  logic       data_bit,
  output logic       code0,
  output logic       code1,
  output logic [5:0] next_state
);

  logic [6:0] window;

  assign window = {data_bit, state};
  assign code0 = ^(window & 7'o171);
  assign code1 = ^(window & 7'o133);
  assign next_state = window[6:1];

endmodule

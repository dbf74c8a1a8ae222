// Dense node decode

module lpm_tile_decode_dense (
  input  logic [6:0]   chunk,
  input  logic [127:0] select,
  input  logic [127:0] result_valid,
  input  logic [127:0] child_valid,
  input  logic [12:0]  result_base,
  input  logic [8:0]   child_base,
  output logic         result_hit,
  output logic [12:0]  result,
  output logic         child_hit,
  output logic [8:0]   child
);

  // Index both arrays by the chunk's one-hot position
  assign result_hit = |(result_valid & select);
  assign child_hit = |(child_valid & select);

  // Offset both bases by the chunk
  assign result = result_base + {6'd0, chunk};
  assign child = child_base + {2'd0, chunk};

endmodule

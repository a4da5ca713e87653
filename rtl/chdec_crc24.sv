// CRC-24A or CRC-24B register advanced by BITS message bits, data[0] first.
module chdec_crc24 #(
  parameter int BITS = 1
) (
  input  logic [23:0]     state,
  input  logic [BITS-1:0] data,
  input  logic            poly_b,      // 0 CRC-24A, 1 CRC-24B
  output logic [23:0]     next
);

  // POLYNOMIALS WITHOUT THE X^24 TERM
  localparam logic [23:0] POLY_A = 24'h864CFB;
  localparam logic [23:0] POLY_B = 24'h800063;

  logic [23:0] poly;

  assign poly = poly_b ? POLY_B : POLY_A;

  // BIT STEPS
  always_comb begin
    logic [23:0] value;
    logic        feedback;
    value = state;
    for (int i = 0; i < BITS; i++) begin
      feedback = value[23] ^ data[i];
      value = {value[22:0], 1'b0} ^ (poly & {24{feedback}});
    end
    next = value;
  end

endmodule

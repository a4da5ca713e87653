// CRC-24 early-stopping check over the decisions read in a natural half-iteration.
module chdec_stop (
  input  logic        clk,
  input  logic        rst_n,

  // BLOCK SETUP
  input  logic        setup,
  input  logic [10:0] seg_len,        // S
  input  logic        crc_b,
  output logic        ready,

  // DECISIONS, TWO A CORE A CYCLE IN NATURAL ORDER
  input  logic        clear,
  input  logic        bits_valid,
  input  logic [3:0]  hd_even,        // core c in bit c
  input  logic [3:0]  hd_odd,
  output logic        pass
);

  // GENERATORS WITHOUT THE X^24 TERM
  localparam logic [23:0] POLY_A = 24'h864CFB;
  localparam logic [23:0] POLY_B = 24'h800063;

  logic [23:0] poly;
  logic [10:0] setup_left;
  logic        setup_busy;

  // Segment c enters multiplied by x^(24 + (3 - c) S) mod g, so the four registers add up to the
  // remainder of the whole block and no combine step is needed. Segment 3 uses x^24 mod g = poly.
  logic [23:0] weight [3];
  logic [23:0] remainder [4];
  logic [23:0] weight_of [4];
  logic [23:0] total;

  function automatic logic [23:0] times_x(input logic [23:0] value, input logic [23:0] generator);
    return {value[22:0], 1'b0} ^ (value[23] ? generator : 24'd0);
  endfunction

  // SEGMENT WEIGHTS
  // While the block loads, S steps of x^3, x^2 and x on weights that start at x^24 mod g.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poly <= POLY_A;
      setup_left <= 11'd0;
      setup_busy <= 1'b0;
      ready <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        weight[c] <= 24'd0;
      end
    end else if (setup) begin
      poly <= crc_b ? POLY_B : POLY_A;
      setup_left <= seg_len;
      setup_busy <= 1'b1;
      ready <= 1'b0;
      for (int c = 0; c < 3; c++) begin
        weight[c] <= crc_b ? POLY_B : POLY_A;
      end
    end else if (setup_busy) begin
      weight[0] <= times_x(times_x(times_x(weight[0], poly), poly), poly);
      weight[1] <= times_x(times_x(weight[1], poly), poly);
      weight[2] <= times_x(weight[2], poly);
      setup_left <= setup_left - 11'd1;
      if (setup_left == 11'd1) begin
        setup_busy <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // SEGMENT REMAINDERS
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      weight_of[c] = weight[c];
    end
    weight_of[3] = poly;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        remainder[c] <= 24'd0;
      end
    end else if (clear) begin
      for (int c = 0; c < 4; c++) begin
        remainder[c] <= 24'd0;
      end
    end else if (bits_valid) begin
      for (int c = 0; c < 4; c++) begin
        remainder[c] <= times_x(times_x(remainder[c], poly), poly)
                      ^ (hd_even[c] ? times_x(weight_of[c], poly) : 24'd0)
                      ^ (hd_odd[c] ? weight_of[c] : 24'd0);
      end
    end
  end

  // CHECK
  assign total = remainder[0] ^ remainder[1] ^ remainder[2] ^ remainder[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 1'b0;
    end else begin
      pass <= total == 24'd0;
    end
  end

endmodule

// Fixed-width product of a 15-bit coefficient magnitude and a 12-bit sample magnitude.
// Every kept partial-product row is a multiple of 2^11, so the rows are summed divided by 2^11,
// with the rounding constant as a carry-in, and halve the result: M = (T + 2^11) >> 12.
// The first stage compresses the rows to two, the second adds them.
module pec_fw_multiplier (
  input  logic        clk,
  input  logic [14:0] coeff_magnitude,
  input  logic [11:0] sample_magnitude,
  output logic [14:0] product
);

  typedef logic [15:0] vector_t;

  function automatic vector_t carries(input vector_t a, input vector_t b, input vector_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  vector_t rows [11];
  vector_t level1 [8];
  vector_t level2 [6];
  vector_t level3 [4];
  vector_t level4 [3];
  vector_t sum_q;
  vector_t carry_q;
  vector_t total;

  // kept rows
  // A sample magnitude of 2048 has bit 11 alone, so its row shares the slot of row 10.
  always_comb begin
    for (int j = 0; j < 10; j++) begin
      rows[j] = sample_magnitude[j] ? {1'b0, coeff_magnitude >> (11 - j)} : '0;
    end
    if (sample_magnitude[10]) begin
      rows[10] = {2'b00, coeff_magnitude[14:1]};
    end else if (sample_magnitude[11]) begin
      rows[10] = {1'b0, coeff_magnitude};
    end else begin
      rows[10] = '0;
    end
  end

  // carry-save reduction
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = carries(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[1][0] = 1'b1;
    level1[6] = rows[9];
    level1[7] = rows[10];
    for (int g = 0; g < 2; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = carries(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int g = 0; g < 2; g++) begin
      level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
      level3[2*g+1] = carries(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = carries(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  always_ff @(posedge clk) begin
    sum_q <= level4[0] ^ level4[1] ^ level4[2];
    carry_q <= carries(level4[0], level4[1], level4[2]);
  end

  // final add
  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    product <= total[15:1];
  end

endmodule

// Update product D = q * conj(x) for a sign-magnitude error q and a 12-bit complex sample.
// Each component is two products of a 3-bit magnitude and a sample, so six shifted rows;
// a negative q inverts its rows and adds its magnitude as the two's complement carry.
module pec_lane_step
  import pec_pkg::*;
(
  input  logic [7:0]              q,
  input  logic [SAMPLE_WIDTH-1:0] sample,
  output logic [15:0]             d_re,
  output logic [15:0]             d_im
);

  typedef logic [15:0] vector_t;

  function automatic vector_t carries(input vector_t a, input vector_t b, input vector_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // qa * xa + qb * xb
  function automatic vector_t dot(input logic [3:0] qa, input logic [11:0] xa,
                                  input logic [3:0] qb, input logic [11:0] xb);
    vector_t ya;
    vector_t yb;
    vector_t rows [6];
    vector_t correction;
    vector_t s1;
    vector_t k1;
    vector_t s2;
    vector_t k2;
    vector_t s3;
    vector_t k3;
    vector_t s4;
    vector_t k4;
    vector_t s5;
    vector_t k5;
    ya = {{4{xa[11]}}, xa} ^ {16{qa[3]}};
    yb = {{4{xb[11]}}, xb} ^ {16{qb[3]}};
    for (int k = 0; k < 3; k++) begin
      rows[k] = qa[k] ? ya << k : '0;
      rows[k+3] = qb[k] ? yb << k : '0;
    end
    correction = (qa[3] ? vector_t'(qa[2:0]) : '0) + (qb[3] ? vector_t'(qb[2:0]) : '0);
    s1 = rows[0] ^ rows[1] ^ rows[2];
    k1 = carries(rows[0], rows[1], rows[2]);
    s2 = rows[3] ^ rows[4] ^ rows[5];
    k2 = carries(rows[3], rows[4], rows[5]);
    s3 = s1 ^ k1 ^ s2;
    k3 = carries(s1, k1, s2);
    s4 = s3 ^ k3 ^ k2;
    k4 = carries(s3, k3, k2);
    s5 = s4 ^ k4 ^ correction;
    k5 = carries(s4, k4, correction);
    return s5 + k5;
  endfunction

  // re = qr xr + qi xi, im = qi xr - qr xi
  assign d_re = dot(q[3:0], sample[11:0], q[7:4], sample[23:12]);
  assign d_im = dot(q[7:4], sample[11:0], {~q[3], q[2:0]}, sample[23:12]);

endmodule

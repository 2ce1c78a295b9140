// Kogge-Stone adder with carry in
module copp_agg_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits  [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  // Bit 0 takes the carry in as its own generate term
  always_comb begin
    half_sum = a ^ b;
    generate_bits[0] = a & b;
    generate_bits[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
    propagate_bits[0] = half_sum;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          generate_bits[level+1][i] = generate_bits[level][i]
                                    | (propagate_bits[level][i] & generate_bits[level][i-(1<<level)]);
          propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-(1<<level)];
        end else begin
          generate_bits[level+1][i] = generate_bits[level][i];
          propagate_bits[level+1][i] = propagate_bits[level][i];
        end
      end
    end
    carry = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
    sum = half_sum ^ carry;
  end

endmodule

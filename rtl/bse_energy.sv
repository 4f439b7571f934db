// Energy of the closing partial, from the join of the slices to the broadcast.
module bse_energy #(
  parameter int SLICES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SLICES-1:0][21:0] closing_partial,
  output logic [15:0]             energy
);

  // JOIN

  // Only the slice that holds the closing offset has a nonzero closing partial.
  logic [21:0] joined_next;
  logic [21:0] joined;

  always_comb begin
    joined_next = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      joined_next = joined_next | closing_partial[slice];
    end
  end

  // SQUARES

  logic signed [10:0] in_phase;
  logic signed [10:0] quadrature;
  logic [18:0]        in_phase_product;
  logic [18:0]        quadrature_product;
  logic [18:0]        in_phase_square;
  logic [18:0]        quadrature_square;
  logic [19:0]        square_sum;

  assign in_phase = joined[10:0];
  assign quadrature = joined[21:11];
  // A window holds at most 20 correlations of magnitude 32 or less, so a partial
  // never exceeds 640 and its square fits 19 bits.
  assign in_phase_product = 19'(in_phase * in_phase);
  assign quadrature_product = 19'(quadrature * quadrature);

  assign square_sum = {1'b0, in_phase_square} + {1'b0, quadrature_square};

  // STAGES

  // These registers load every cycle, since their source holds still for a
  // whole group and the slices sample the energy at E6 only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joined <= '0;
      in_phase_square <= '0;
      quadrature_square <= '0;
      energy <= '0;
    end else begin
      joined <= joined_next;
      in_phase_square <= in_phase_product;
      quadrature_square <= quadrature_product;
      energy <= square_sum[19:4];
    end
  end

endmodule

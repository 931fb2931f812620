// ============================================================================
// bpe_csa_tree.sv : carry-save reduction of rows to two
// ============================================================================

module bpe_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int SPARE  = ROWS % 3;
  localparam int NEXT   = 2 * GROUPS + SPARE;

  if (ROWS == 1) begin : single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : reduce
    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    // Full adders, three rows in and two out
    for (genvar g = 0; g < GROUPS; g++) begin : compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x                = rows[3*g];
      assign y                = rows[3*g+1];
      assign z                = rows[3*g+2];
      assign majority         = (x & y) | (x & z) | (y & z);
      assign next_rows[2*g]   = x ^ y ^ z;
      assign next_rows[2*g+1] = majority << 1;
    end

    for (genvar s = 0; s < SPARE; s++) begin : pass
      assign next_rows[2*GROUPS+s] = rows[3*GROUPS+s];
    end

    bpe_csa_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule

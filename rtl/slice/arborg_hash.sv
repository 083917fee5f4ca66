// Condition key hash

module arborg_hash #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] key,
  output logic [21:0]      hash
);

  localparam logic [21:0] FIRST_COLUMN = 22'h16C3C5;
  localparam logic [21:0] FEEDBACK     = 22'h3197EF;

  // Build the matrix rows from the first column and the feedback
  function automatic logic [21:0][WIDTH-1:0] matrix_rows();
    logic [21:0][WIDTH-1:0] rows;
    logic [21:0]            column;
    rows   = '0;
    column = FIRST_COLUMN;
    for (int index = 0; index < WIDTH; index++) begin
      for (int row = 0; row < 22; row++) begin
        rows[row][index] = column[row];
      end
      column = {column[20:0], 1'b0} ^ (column[21] ? FEEDBACK : 22'h000000);
    end
    return rows;
  endfunction

  localparam logic [21:0][WIDTH-1:0] ROWS = matrix_rows();

  for (genvar row = 0; row < 22; row++) begin : gen_row
    assign hash[row] = ^(key & ROWS[row]);
  end

endmodule

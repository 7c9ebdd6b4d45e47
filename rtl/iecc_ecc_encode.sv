module iecc_ecc_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // code columns: weight-3 bytes in increasing order, then the first eight weight-5 bytes
  function automatic logic [63:0][7:0] code_columns();
    int unsigned count;
    int unsigned weight;
    count = 0;
    code_columns = '0;
    for (int unsigned pass = 3; pass <= 5; pass += 2) begin
      for (int unsigned value = 1; value < 256; value++) begin
        weight = 0;
        for (int unsigned position = 0; position < 8; position++) begin
          weight += (value >> position) & 1;
        end
        if (weight == pass && count < 64) begin
          code_columns[count] = 8'(value);
          count++;
        end
      end
    end
  endfunction

  function automatic logic [7:0][63:0] row_masks();
    logic [63:0][7:0] columns;
    columns = code_columns();
    for (int unsigned row = 0; row < 8; row++) begin
      for (int unsigned column = 0; column < 64; column++) begin
        row_masks[row][column] = columns[column][row];
      end
    end
  endfunction

  localparam logic [7:0][63:0] ROW_MASK = row_masks();

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW_MASK[row]);
    end
  end

endmodule

module iecc_ecc_correct (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // same column order as iecc_ecc_encode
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

  localparam logic [63:0][7:0] COLUMN = code_columns();

  logic [63:0] flip;
  logic [7:0]  check_bit_hit;
  logic        check_bit_error;

  // data bit in error
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      flip[column] = syndrome == COLUMN[column];
    end
  end

  // check bit in error
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check_bit_hit[row] = syndrome == 8'(1 << row);
    end
  end

  assign check_bit_error = |check_bit_hit;
  assign corrected_data = data ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule

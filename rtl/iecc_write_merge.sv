module iecc_write_merge (
  input  logic         ecc,
  input  logic [255:0] old_data,
  input  logic [3:0]   old_corrected,
  input  logic [3:0]   old_uncorrectable,
  input  logic [255:0] new_data,
  input  logic [31:0]  byte_enable,
  output logic [255:0] merged_data,
  input  logic [31:0]  encoded,
  output logic [31:0]  check,
  output logic [1:0]   status
);

  logic [3:0]  keeps_old;

  for (genvar b = 0; b < 32; b++) begin : g_byte
    assign merged_data[8 * b +: 8] = byte_enable[b] ? new_data[8 * b +: 8] : old_data[8 * b +: 8];
  end

  for (genvar w = 0; w < 4; w++) begin : g_word
    assign keeps_old[w] = !(&byte_enable[8 * w +: 8]);

    // a kept uncorrectable word is stored with syndrome 0x03 so that it stays uncorrectable
    assign check[8 * w +: 8] = encoded[8 * w +: 8] ^ ((keeps_old[w] && old_uncorrectable[w]) ? 8'h03 : 8'h00);
  end

  always_comb begin
    if (!ecc) begin
      status = 2'd0;
    end else if (|(keeps_old & old_uncorrectable)) begin
      status = 2'd2;
    end else if (|(keeps_old & old_corrected)) begin
      status = 2'd1;
    end else begin
      status = 2'd0;
    end
  end

endmodule

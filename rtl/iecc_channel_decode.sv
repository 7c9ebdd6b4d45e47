module iecc_channel_decode (
  input  logic         ecc,
  input  logic [255:0] data,
  input  logic [31:0]  encoded,
  input  logic [31:0]  stored,
  output logic [255:0] corrected_data,
  output logic [3:0]   corrected,
  output logic [3:0]   uncorrectable,
  output logic [1:0]   status
);

  logic [255:0] word_data;
  logic [3:0]   word_corrected;
  logic [3:0]   word_uncorrectable;

  // the recomputed bytes come from a register, so only the last syndrome level follows the SRAM
  for (genvar w = 0; w < 4; w++) begin : g_word
    iecc_ecc_correct u_correct (
      .data           (data[64 * w +: 64]),
      .syndrome       (encoded[8 * w +: 8] ^ stored[8 * w +: 8]),
      .corrected_data (word_data[64 * w +: 64]),
      .corrected      (word_corrected[w]),
      .uncorrectable  (word_uncorrectable[w])
    );
  end

  assign corrected_data = ecc ? word_data : data;
  assign corrected = ecc ? word_corrected : 4'd0;
  assign uncorrectable = ecc ? word_uncorrectable : 4'd0;

  always_comb begin
    if (|uncorrectable) begin
      status = 2'd2;
    end else if (|corrected) begin
      status = 2'd1;
    end else begin
      status = 2'd0;
    end
  end

endmodule

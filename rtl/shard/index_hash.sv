// Bucket index hash

module index_hash
  import siamang_pkg::*;
(
  input  logic [KEY_WIDTH-1:0]   key,
  input  logic [SEED_WIDTH-1:0]  seed0,
  input  logic [SEED_WIDTH-1:0]  seed1,
  output logic [INDEX_WIDTH-1:0] index0,
  output logic [INDEX_WIDTH-1:0] index1
);

  // Only the low byte of each CRC selects a bucket
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] crc0;
  logic [15:0] crc1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign crc0 = crc16(seed0, INDEX0_POLY, key);
  assign crc1 = crc16(seed1, INDEX1_POLY, key);
  assign index0 = crc0[INDEX_WIDTH-1:0];
  assign index1 = crc1[INDEX_WIDTH-1:0];

endmodule

// Parallel seeded CRC-16 of a key

module key_hash
  import siamang_pkg::*;
#(
  parameter logic [15:0] POLY = SHARD_POLY,
  parameter int          WIDTH = 16
) (
  input  logic [KEY_WIDTH-1:0]  key,
  input  logic [SEED_WIDTH-1:0] seed,
  output logic [WIDTH-1:0]      crc
);

  // Find the key bits that reach one CRC bit
  function automatic logic [KEY_WIDTH-1:0] find_key_mask(input logic [3:0] crc_bit);
    logic [KEY_WIDTH-1:0] mask;
    logic [15:0]          value;
    mask = '0;
    for (int key_bit = 0; key_bit < KEY_WIDTH; key_bit++) begin
      value = crc16(16'h0000, POLY, KEY_WIDTH'(1) << key_bit);
      mask[key_bit] = value[crc_bit];
    end
    return mask;
  endfunction

  // Find the seed bits that reach one CRC bit
  function automatic logic [SEED_WIDTH-1:0] find_seed_mask(input logic [3:0] crc_bit);
    logic [SEED_WIDTH-1:0] mask;
    logic [15:0]           value;
    mask = '0;
    for (int seed_bit = 0; seed_bit < SEED_WIDTH; seed_bit++) begin
      value = crc16(SEED_WIDTH'(1) << seed_bit, POLY, '0);
      mask[seed_bit] = value[crc_bit];
    end
    return mask;
  endfunction

  // The CRC is linear in the seed and the key, so each bit is one XOR tree
  // over its masked inputs. The bit-serial form would map to a chain about
  // a hundred gates deep.
  for (genvar crc_bit = 0; crc_bit < WIDTH; crc_bit++) begin : g_bit
    localparam logic [KEY_WIDTH-1:0] KEY_MASK = find_key_mask(4'(crc_bit));
    localparam logic [SEED_WIDTH-1:0] SEED_MASK = find_seed_mask(4'(crc_bit));

    assign crc[crc_bit] = ^(key & KEY_MASK) ^ ^(seed & SEED_MASK);
  end

endmodule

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

  typedef logic [WIDTH-1:0][KEY_WIDTH-1:0]  key_masks_t;
  typedef logic [WIDTH-1:0][SEED_WIDTH-1:0] seed_masks_t;

  // Find the key bits that reach each CRC bit
  function automatic key_masks_t find_key_masks();
    key_masks_t  masks;
    logic [15:0] value;
    masks = '0;
    for (int key_bit = 0; key_bit < KEY_WIDTH; key_bit++) begin
      value = crc16(16'h0000, POLY, KEY_WIDTH'(1) << key_bit);
      for (int crc_bit = 0; crc_bit < WIDTH; crc_bit++) begin
        masks[crc_bit][key_bit] = value[crc_bit];
      end
    end
    return masks;
  endfunction

  // Find the seed bits that reach each CRC bit
  function automatic seed_masks_t find_seed_masks();
    seed_masks_t masks;
    logic [15:0] value;
    masks = '0;
    for (int seed_bit = 0; seed_bit < SEED_WIDTH; seed_bit++) begin
      value = crc16(SEED_WIDTH'(1) << seed_bit, POLY, '0);
      for (int crc_bit = 0; crc_bit < WIDTH; crc_bit++) begin
        masks[crc_bit][seed_bit] = value[crc_bit];
      end
    end
    return masks;
  endfunction

  localparam key_masks_t KEY_MASKS = find_key_masks();
  localparam seed_masks_t SEED_MASKS = find_seed_masks();

  // The CRC is linear in the seed and the key, so each bit is one XOR tree
  // over its masked inputs. The bit-serial form would map to a chain about
  // a hundred gates deep.
  for (genvar crc_bit = 0; crc_bit < WIDTH; crc_bit++) begin : g_bit
    assign crc[crc_bit] = ^(key & KEY_MASKS[crc_bit]) ^ ^(seed & SEED_MASKS[crc_bit]);
  end

endmodule

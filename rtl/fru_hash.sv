// Atom ID hash

module fru_hash
  import fru_pkg::*;
(
  input  logic [ID_W-1:0]    id,
  output logic [BANK_W-1:0]  bank,
  output logic [INDEX_W-1:0] index
);

  logic [NODE_W-1:0]  home;
  logic [LOCAL_W-1:0] local_id;

  assign home = id[ID_W-1:LOCAL_W];
  assign local_id = id[LOCAL_W-1:0];

  if (NUM_BANKS == 8) begin : g_eight
    logic [12:0] key;
    logic [6:0]  key_high;
    logic [1:0]  third;

    // Bank from the low bits of local plus home
    assign bank = local_id[2:0] + home[2:0];

    // Key is local / 8 plus 7 * home
    assign key = 13'(local_id[LOCAL_W-1:3]) + 13'({home, 3'b000}) - 13'(home);

    // Split key % 192 into 64 * ((key >> 6) % 3) + key[5:0]
    assign key_high = key[12:6];
    assign third = 2'(key_high % 7'd3);
    assign index = {third, key[5:0]};
  end else begin : g_general
    assign bank = hash_bank(id);
    assign index = hash_index(id);
  end

  // Check against the package functions
  always_comb begin
    assert ($isunknown(id) || (bank == hash_bank(id) && index == hash_index(id)))
      else $error("fru_hash: %h gives bank %0d index %0d", id, bank, index);
  end

endmodule

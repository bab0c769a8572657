module ocu_splitter (
  input  logic [94:0] command,
  output logic [1:0]  opcode,
  output logic [1:0]  bank,
  output logic        pair,
  output logic [3:0]  bank_mask,
  output logic [3:0][7:0] bank_set,
  output logic [32:0] tag0,
  output logic        tag_carry,
  output logic [4:0]  first,
  output logic [4:0]  last0,
  output logic [4:0]  last1,
  output logic [23:0] pointer,
  output logic [15:0] piece_tag
);

  logic [4:0]  count_minus_one;
  logic [47:0] lba;
  logic [42:0] granule;
  logic [15:0] next_granule_high;
  logic [5:0]  end_block;
  logic [7:0]  set0;
  logic [7:0]  set1;

  assign opcode = command[1:0];
  assign count_minus_one = command[6:2];
  assign lba = command[54:7];
  assign pointer = command[78:55];
  assign piece_tag = command[94:79];

  assign granule = lba[47:5];
  assign bank = granule[1:0];
  assign set0 = granule[9:2] ^ granule[17:10];
  assign tag0 = granule[42:10];

  // second granule, wrapping at the top of the lba space
  assign next_granule_high = granule[17:2] + 16'(&granule[1:0]);
  assign set1 = next_granule_high[7:0] ^ next_granule_high[15:8];
  assign tag_carry = &granule[9:0];

  assign end_block = {1'b0, lba[4:0]} + {1'b0, count_minus_one};
  assign pair = end_block[5];
  assign first = lba[4:0];
  assign last0 = pair ? 5'd31 : end_block[4:0];
  assign last1 = end_block[4:0];

  // per-bank view, so that the scheduler indexes its maps straight from flops
  assign bank_mask = (4'b0001 << bank) | (pair ? (4'b0001 << (bank + 2'd1)) : 4'b0000);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_set[k] = (2'(k) == bank) ? set0 : set1;
    end
  end

endmodule

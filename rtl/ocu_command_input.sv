module ocu_command_input
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [94:0] cmd_data,
  input  logic        init_done,
  input  logic        accept_enable,
  input  logic        retire,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_opcode,
  output logic [1:0]  head_bank,
  output logic        head_pair,
  output logic [3:0]  head_bank_mask,
  output logic [3:0][7:0] head_bank_set,
  output logic [32:0] head_tag0,
  output logic        head_tag_carry,
  output logic [4:0]  head_first,
  output logic [4:0]  head_last0,
  output logic [4:0]  head_last1,
  output logic [23:0] head_pointer,
  output logic [15:0] head_piece_tag,
  output logic [10:0] occupancy,
  output logic        accepted,
  output logic        rejected,
  output logic        busy
);

  localparam int ENTRY_BITS = 130;

  logic [1:0]  split_opcode;
  logic [1:0]  split_bank;
  logic        split_pair;
  logic [3:0]  split_bank_mask;
  logic [3:0][7:0] split_bank_set;
  logic [32:0] split_tag0;
  logic        split_tag_carry;
  logic [4:0]  split_first;
  logic [4:0]  split_last0;
  logic [4:0]  split_last1;
  logic [23:0] split_pointer;
  logic [15:0] split_piece_tag;

  logic        ready_q;
  logic        transfer;
  logic        reserved;
  logic        allocate;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [10:0] occupancy_next;
  logic [10:0] occupancy_up;
  logic [10:0] occupancy_down;
  logic        full_next;
  logic [ENTRY_BITS-1:0] head_entry;

  // decode in front of the skid
  ocu_splitter u_splitter (
    .command   (cmd_data),
    .opcode    (split_opcode),
    .bank      (split_bank),
    .pair      (split_pair),
    .bank_mask (split_bank_mask),
    .bank_set  (split_bank_set),
    .tag0      (split_tag0),
    .tag_carry (split_tag_carry),
    .first     (split_first),
    .last0     (split_last0),
    .last1     (split_last1),
    .pointer   (split_pointer),
    .piece_tag (split_piece_tag)
  );

  // ready is gated by the asynchronously asserted reset so that no command transfers on a resetting edge
  assign cmd_ready = ready_q & reset_n;
  assign transfer = cmd_valid & cmd_ready;
  assign reserved = split_opcode == OPCODE_RESERVED;

  ocu_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (2)
  ) u_skid (
    .clk        (clk),
    .reset_n    (reset_n),
    .push       (transfer),
    .push_data  ({split_opcode, split_bank, split_pair, split_bank_mask, split_bank_set, split_tag0,
                  split_tag_carry, split_first, split_last0, split_last1, split_pointer,
                  split_piece_tag}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .count      (count)
  );

  assign {head_opcode, head_bank, head_pair, head_bank_mask, head_bank_set, head_tag0, head_tag_carry,
          head_first, head_last0, head_last1, head_pointer, head_piece_tag} = head_entry;

  // slots are counted from acceptance to the retire decision
  assign count_next = count + 2'(transfer) - 2'(pop);
  assign allocate = transfer & ~reserved;

  // the count steps up or down from sums of the register alone, and the full bit from the carry into bit 10:
  // through an adder, cmd_valid reached ready_q and the count over a ten-stage ripple chain and missed the
  // input budget
  assign occupancy_up = occupancy + 11'd1;
  assign occupancy_down = occupancy - 11'd1;
  assign occupancy_next = (allocate & ~retire) ? occupancy_up :
                          (retire & ~allocate) ? occupancy_down : occupancy;
  assign full_next = occupancy[10] ^ ((occupancy[9:0] == '1) & allocate & ~retire)
                                   ^ ((occupancy[9:0] == '0) & retire & ~allocate);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      occupancy <= '0;
      accepted <= 1'b0;
      rejected <= 1'b0;
    end else begin
      ready_q <= init_done & accept_enable & (count_next != 2'd2) & ~full_next;
      occupancy <= occupancy_next;
      accepted <= transfer;
      rejected <= transfer & reserved;
    end
  end

  assign busy = head_valid;

  count_step: assert property (@(posedge clk) disable iff (!reset_n)
    occupancy_next == occupancy + 11'(allocate) - 11'(retire) && full_next == occupancy_next[10]);

  occupancy_range: assert property (@(posedge clk) disable iff (!reset_n)
    occupancy <= 11'd1024 && !(retire && occupancy == '0));

endmodule

module ocu_result_queue
  import ocu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        hres_valid,
  input  logic [1:0]  hres_kind,
  input  logic [9:0]  hres_slot,
  input  logic [15:0] hres_tag,
  input  logic [1:0]  hres_opcode,
  input  logic [23:0] hres_pointer,
  input  logic [18:0] hres_location,
  input  logic [1:0]  hres_code,
  input  logic [9:0]  hres_blocker,
  input  logic [4:0]  hres_offset,
  input  logic        hres_fold_accept,
  input  logic [9:0]  hres_fold_slot,
  input  logic        hres_fold_valid,
  output logic        hres_credit,

  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [9:0]  head_slot,
  output logic [15:0] head_tag,
  output logic [1:0]  head_opcode,
  output logic [23:0] head_pointer,
  output logic [18:0] head_location,
  output logic [1:0]  head_code,
  output logic [9:0]  head_blocker,
  output logic [4:0]  head_offset,
  output logic        head_fold_valid,
  output logic        head_fold_accept,
  output logic [9:0]  head_fold_slot,

  output logic        busy
);

  localparam int WIDTH = 90;

  // the input register passes every result on, so the queue alone holds all credited results
  localparam int DEPTH = RESULT_QUEUE_DEPTH;

  logic             input_valid;
  logic [WIDTH-1:0] input_word;
  logic [23:0]      pointer_field;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [4:0]       count;
  logic             empty;
  logic             push;
  logic             take;
  logic [WIDTH-1:0] head_word;

  // a remove carries no pointer, so its fold fields ride in that field
  always_comb begin
    if (hres_kind == KIND_REMOVE) begin
      pointer_field = {12'b0, hres_fold_valid, hres_fold_accept, hres_fold_slot};
    end else begin
      pointer_field = hres_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= hres_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= {hres_offset, hres_blocker, hres_code, hres_location, pointer_field, hres_opcode, hres_tag, hres_slot, hres_kind};
  end

  assign empty = count == '0;
  assign push = input_valid & ~(empty & pop);
  assign take = pop & ~empty;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ocu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= input_word;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(take);
      count <= count + 5'(push) - 5'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hres_credit <= 1'b0;
    end else begin
      hres_credit <= pop;
    end
  end

  // an empty queue passes the input register straight to the head
  assign head_word = empty ? input_word : entry[read_pointer];
  assign head_valid = input_valid | ~empty;
  assign busy = head_valid;

  assign head_kind = head_word[1:0];
  assign head_slot = head_word[11:2];
  assign head_tag = head_word[27:12];
  assign head_opcode = head_word[29:28];
  assign head_pointer = head_word[53:30];
  assign head_location = head_word[72:54];
  assign head_code = head_word[74:73];
  assign head_blocker = head_word[84:75];
  assign head_offset = head_word[89:85];
  assign head_fold_slot = head_word[39:30];
  assign head_fold_accept = head_word[40];
  assign head_fold_valid = head_word[41];

  // checks sample on the falling edge, since a partition's reset synchronizer
  // whose input starts low is reset only at the first rising edge, where a check
  // would see the random start state
  a_no_overflow: assert property (@(negedge clk) disable iff (!rst_n)
    !(push && !take && count == 5'(DEPTH)));
  a_pop_valid: assert property (@(negedge clk) disable iff (!rst_n)
    !(pop && !head_valid));

endmodule

module ocu_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] write_index;

  assign write_index = pop ? count - 1'b1 : count;
  assign head_valid = count != '0;
  assign head_data = entry[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // the head always sits in entry 0, so a pop shifts every entry down
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_index == COUNT_BITS'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!reset_n)
    !(push && !pop && count == COUNT_BITS'(DEPTH)));

  underflow: assert property (@(posedge clk) disable iff (!reset_n)
    !(pop && count == '0));

endmodule

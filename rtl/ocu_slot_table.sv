module ocu_slot_table (
  input  logic            clk,
  input  logic [3:0]      enable,
  input  logic [3:0]      write,
  input  logic [3:0][7:0] row,
  input  logic [3:0][63:0] write_data,
  output logic [3:0][63:0] read_data
);

  for (genvar m = 0; m < 4; m++) begin : g_macro
    ocu_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (enable[m]),
      .write_enable (write[m]),
      .address      (row[m]),
      .write_data   (write_data[m]),
      .read_data    (read_data[m])
    );
  end

endmodule

// Formal model of the register file, whose read data is left free in every cycle.
module vdi_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  (* anyseq *) logic [63:0] free_data;

  assign read_data = free_data;

endmodule

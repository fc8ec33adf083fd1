// Monitor sample store, four 16-bit slots a word, written on obs_clk and read on core_clk.
module obs_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [1:0]  write_slot,
  input  logic [15:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  logic [63:0] wmask;

  assign wmask = {{16{write_slot == 2'd3}}, {16{write_slot == 2'd2}}, {16{write_slot == 2'd1}}, {16{write_slot == 2'd0}}};

  fakeregfile_128x64 u_samples (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  ({4{write_data}}),
    .wmask_in  (wmask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .wclk      (write_clk)
  );

endmodule

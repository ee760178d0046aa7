// Four interleaved sample banks of 256 chips each.
module sample_buffer (
  input          clk,
  input          test_enable,
  input          read_enable,
  input  [31:0]  read_addr,
  input          write_enable,
  input  [1:0]   write_bank,
  input  [7:0]   write_addr,
  input  [127:0] write_data,
  output [511:0] rdata
);

  // Reads go to all four banks at once, and a write only comes in a
  // cycle without reads.
  wire [3:0] write_select = {4{write_enable & ~read_enable}} & (4'd1 << write_bank);

  sram_256x128 u_bank_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (read_enable | write_select[0]),
    .we          (write_select[0]),
    .addr        (read_enable ? read_addr[7:0] : write_addr),
    .wdata       (write_data),
    .rdata       (rdata[127:0])
  );

  sram_256x128 u_bank_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (read_enable | write_select[1]),
    .we          (write_select[1]),
    .addr        (read_enable ? read_addr[15:8] : write_addr),
    .wdata       (write_data),
    .rdata       (rdata[255:128])
  );

  sram_256x128 u_bank_2 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (read_enable | write_select[2]),
    .we          (write_select[2]),
    .addr        (read_enable ? read_addr[23:16] : write_addr),
    .wdata       (write_data),
    .rdata       (rdata[383:256])
  );

  sram_256x128 u_bank_3 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (read_enable | write_select[3]),
    .we          (write_select[3]),
    .addr        (read_enable ? read_addr[31:24] : write_addr),
    .wdata       (write_data),
    .rdata       (rdata[511:384])
  );

endmodule

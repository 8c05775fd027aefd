// Register file macro, one read and one write port

module sram_dual_port #(
  parameter int WORDS = 64
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [63:0]              read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [63:0]              write_data
);

  if (WORDS == 128) begin : g_128
    fakeregfile_128x64 u_macro (
      .rclk     (clk),
      .wclk     (clk),
      .ren_in   (read_enable),
      .raddr_in (read_address),
      .rdata_out(read_data),
      .wen_in   (write_enable),
      .waddr_in (write_address),
      .wdata_in (write_data),
      .wmask_in ({64{1'b1}})
    );
  end else begin : g_64
    fakeregfile_64x64 u_macro (
      .rclk     (clk),
      .wclk     (clk),
      .ren_in   (read_enable),
      .raddr_in (read_address),
      .rdata_out(read_data),
      .wen_in   (write_enable),
      .waddr_in (write_address),
      .wdata_in (write_data),
      .wmask_in ({64{1'b1}})
    );
  end

endmodule

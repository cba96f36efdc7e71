// Slot memory, 128 x 64

module ina_sram_128x64 (
    input  wire        clk,
    input  wire        read_en,
    input  wire [6:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write_en,
    input  wire [6:0]  write_addr,
    input  wire [63:0] write_data
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .ren_in    (read_en),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wen_in    (write_en),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule

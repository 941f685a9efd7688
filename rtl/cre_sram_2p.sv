// Two-port 128x64 register file (one write, one read per cycle)
module cre_sram_2p (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    // Read data appears the cycle after read_enable and holds until the next read.
    // A read and a write of one entry in the same cycle return the old data.
    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data)
    );

endmodule

module ram_32x46 (
    // read port
    input         rclk,
    input         ren,
    input  [4:0]  raddr,
    output [45:0] rdata,

    // write port, whole words only
    input         wclk,
    input         wen,
    input  [4:0]  waddr,
    input  [45:0] wdata
);

    fakeregfile_32x46 macro (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .wdata_in  (wdata),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wmask_in  ({46{1'b1}}),
        .rclk      (rclk),
        .wclk      (wclk)
    );

endmodule

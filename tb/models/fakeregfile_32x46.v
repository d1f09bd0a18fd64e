module fakeregfile_32x46 (
    rdata_out,
    raddr_in,
    ren_in,
    wdata_in,
    waddr_in,
    wen_in,
    wmask_in,
    rclk,
    wclk
);

    parameter BITS = 46;
    parameter WORD_DEPTH = 32;
    parameter ADDR_WIDTH = 5;

    output reg [BITS-1:0]   rdata_out;
    input  [ADDR_WIDTH-1:0] raddr_in;
    input                   ren_in;
    input  [BITS-1:0]       wdata_in;
    input  [ADDR_WIDTH-1:0] waddr_in;
    input                   wen_in;
    input  [BITS-1:0]       wmask_in;
    input                   rclk;
    input                   wclk;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer word;

    // an unknown enable, or an unknown address on an enabled write, spoils every word
    always @(posedge wclk) begin
        if ((wen_in !== 1'b0 && wen_in !== 1'b1) || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
            for (word = 0; word < WORD_DEPTH; word = word + 1)
                mem[word] <= {BITS{1'bx}};
        end else if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    always @(posedge rclk)
        rdata_out <= ren_in ? mem[raddr_in] : {BITS{1'bx}};

endmodule

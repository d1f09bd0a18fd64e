module tx_ingress (
    input  wire        clk_h,
    input  wire        rst_cfg,
    input  wire        rst_dp,
    input  wire        link_enable,

    // framer transmit port
    input  wire [63:0] fr_tx_data,
    input  wire [7:0]  fr_tx_ctrl,
    input  wire        fr_tx_valid,
    output reg         fr_tx_ready,

    // head of the reserve, to encoder_66b
    output reg         enc_avail,
    output wire [63:0] enc_data,
    output wire [7:0]  enc_ctrl,
    input  wire        enc_take,

    // configuration requests, to link_registers
    output reg         req_valid,
    output reg  [63:0] req_word
);

    localparam DEPTH = 4;

    reg  [63:0] in_data;
    reg  [7:0]  in_ctrl;
    reg         in_valid;
    reg         in_ready;

    reg  [71:0] reserve [0:DEPTH-1];
    reg  [2:0]  count;

    wire        accepted;
    wire        is_request;
    wire        push;
    wire        take;
    wire [2:0]  count_next;
    wire [2:0]  committed;
    wire [2:0]  write_index;

    integer     i;

    // input registers
    always @(posedge clk_h) begin
        if (rst_cfg) begin
            in_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            in_valid <= fr_tx_valid;
            in_ready <= fr_tx_ready;
        end
        in_data <= fr_tx_data;
        in_ctrl <= fr_tx_ctrl;
    end

    // word classification
    assign accepted   = in_valid & in_ready;
    assign is_request = (in_ctrl == 8'h01) && (in_data[7:0] == 8'h5C);
    assign push       = accepted & ~is_request & link_enable & ~rst_dp;
    assign take       = enc_take & enc_avail;

    // request diversion
    always @(posedge clk_h) begin
        if (rst_cfg) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= accepted & is_request;
        end
        req_word <= in_data;
    end

    // reserve, head at entry 0
    assign count_next  = count + {2'b00, push} - {2'b00, take};
    assign write_index = count - {2'b00, take};

    always @(posedge clk_h) begin
        if (rst_cfg || rst_dp) begin
            count <= 3'd0;
        end else begin
            count <= count_next;
        end
    end

    always @(posedge clk_h) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (push && {29'd0, write_index} == i) begin
                reserve[i] <= {in_ctrl, in_data};
            end else if (take && i < DEPTH - 1) begin
                reserve[i] <= reserve[i + 1];
            end
        end
    end

    assign enc_data = reserve[0][63:0];
    assign enc_ctrl = reserve[0][71:64];

    always @(posedge clk_h) begin
        if (rst_cfg || rst_dp) begin
            enc_avail <= 1'b0;
        end else begin
            enc_avail <= count_next != 3'd0;
        end
    end

    // ready flow control
    // The word offered in this cycle is known only at the next edge, so it
    // is counted against the reserve as if it were a data word.
    assign committed = count_next + {2'b00, fr_tx_ready};

    always @(posedge clk_h) begin
        if (rst_cfg) begin
            fr_tx_ready <= 1'b0;
        end else if (!link_enable) begin
            fr_tx_ready <= 1'b1;
        end else begin
            fr_tx_ready <= ~rst_dp && committed < DEPTH;
        end
    end

endmodule

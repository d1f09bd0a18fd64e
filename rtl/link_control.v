module link_control (
    input  wire       clk_f,
    input  wire [1:0] phase,
    input  wire       test_mode,
    input  wire       block_rst,
    input  wire       link_rst_req,
    input  wire       link_enable,
    output wire       rst_cfg,
    output wire       rst_dp,
    output reg        gate_en
);

    localparam RUN      = 2'd0;
    localparam STOPPING = 2'd1;
    localparam STOPPED  = 2'd2;
    localparam STARTING = 2'd3;

    reg       link_hold;
    reg [2:0] link_count;
    reg [1:0] state;
    reg [2:0] state_count;
    reg       enable_f;
    reg       disable_hold;
    wire      cfg_reset;

    // link reset: held at least 8 cycles, released at the edge before a clk_q edge
    always @(posedge clk_f) begin
        if (link_rst_req) begin
            link_hold <= 1'b1;
            link_count <= 3'd0;
        end else if (block_rst) begin
            link_hold <= 1'b0;
            link_count <= 3'd0;
        end else if (link_hold) begin
            if (link_count != 3'd7) begin
                link_count <= link_count + 3'd1;
            end
            if (link_count == 3'd7 && phase == 2'd2) begin
                link_hold <= 1'b0;
            end
        end
    end

    assign cfg_reset = test_mode ? (block_rst | link_rst_req) : (block_rst | link_hold);

    assign rst_cfg = cfg_reset;

    // disable: datapath reset first, gates closed 8 cycles later; enable in reverse
    always @(posedge clk_f) begin
        enable_f <= link_enable;
    end

    always @(posedge clk_f) begin
        if (cfg_reset) begin
            state <= RUN;
            state_count <= 3'd0;
            disable_hold <= 1'b0;
            gate_en <= 1'b1;
        end else begin
            case (state)
                RUN: begin
                    state_count <= 3'd0;
                    if (!enable_f) begin
                        state <= STOPPING;
                        disable_hold <= 1'b1;
                    end
                end
                STOPPING: begin
                    state_count <= state_count + 3'd1;
                    if (state_count == 3'd7) begin
                        state <= STOPPED;
                        gate_en <= 1'b0;
                    end
                end
                STOPPED: begin
                    state_count <= 3'd0;
                    if (enable_f) begin
                        state <= STARTING;
                        gate_en <= 1'b1;
                    end
                end
                default: begin
                    if (state_count != 3'd7) begin
                        state_count <= state_count + 3'd1;
                    end
                    if (!enable_f) begin
                        state <= STOPPING;
                        state_count <= 3'd0;
                    end else if (state_count == 3'd7 && phase == 2'd2) begin
                        state <= RUN;
                        disable_hold <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign rst_dp = cfg_reset | disable_hold;

endmodule
